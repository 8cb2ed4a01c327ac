# Ingoda-DFE

Ingoda-DFE is the decision-feedback equalizer of a 1xEV-DO handset modem. It takes two antennas of half-chip samples, filters them with 96 complex taps per antenna on two multiply-accumulate lanes, adds a 16-tap feedback filter driven by re-spread decisions, and delivers one equalized chip per chip period. The taps adapt by normalized LMS against pilot chips and data decisions. The block is one flat level, `ingoda_dfe`, on IHP SG13G2 with six kit SRAMs and a 133 MHz core clock.

![Routed layout](runs/images/routed.png)

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `cae2cdf` | 20 | `make signoff` and `signoff run --release`: SIGNOFF PASS; capacitance correlation 68.6% (open) | first release |
| 1.1 | `4d76aaa` | 31 | `make signoff`: SIGNOFF FAIL on the RTL comparison alone, then a `tool:` row (Release 1.1 run); own checks pass but the capacitance correlation, 73.7% (open); `signoff run --release`: 28 passed, record 17 of 17, SIGNOFF FAIL on the same RTL comparison | estimates from the kit's extraction rules with fitted layer factors; the coupling check, with the trees' buffers held from repair, long tree branches repeated and the memories' clock taps spaced and strongly driven; scan shift timing models among the hand-off views |
| 1.2 | `61b9ef8` | 42 | `make signoff`: SIGNOFF PASS, 28 passed; own checks pass but the capacitance correlation, 73.3% (open), and the coupling check, four nets (open); `signoff run --release`: SIGNOFF PASS, 29 passed, record 17 of 17 | clock gates inferred in synthesis; a designed core clock trunk with balanced branches; tie cells by location, kept from repair; outline sized anew for 52% utilization of the gated netlist |

Each release is named by the commit that its release run was built from: `make signoff` from a clean checkout of that commit with an empty build folder, then `signoff run --release` on the same layout. Later commits change only records and documents until the next release. All three releases build from their commits.

Release 1.2 is commit `61b9ef8`, rebuilt from a clean checkout with an empty build folder by `make signoff` (run 42, 10 threads): SIGNOFF PASS, 28 checks passed, its RTL comparison among them, so the `tool:` row of release 1.1 is gone. `signoff run --release` on the same layout: SIGNOFF PASS, 29 passed, its record check matching all 17 figures of `runs/signoff.csv`. The project's own checks passed except two: the capacitance correlation, 73.3% of long nets' loads within 10% of extraction against the specification's 90% (`signoff/pending`, as in release 1.1), and the coupling check, on which four of 5,461 tree nets come within the allowance (two nets of the new clock trunk and two of the scan enable tree; Known limitations). The job's completion condition, a rebuild that signs off with every own check passing, is therefore not met. Release 1.1's run is recorded in Release 1.1 run.

For the chip team, the integration notes (`doc/integration.rst`) describe the hand-off views that `make views` builds, the pins, supplies, clocks, resets, scan and timing budgets. For the next block, the flow guide (`doc/flow_guide.rst`) lists the files that a block writes and what each stage of the flow library does with them. The correlation and margin record is `doc/correlation.rst`. The tools that the build needs and the step each runs are in `tools/README.rst`.

## Targets and results

All figures are from the release 1.2 run (run 42) unless another run is named. Where a figure moved from release 1.1 (run 31), both are given.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV and extracted parasitics | 7.518 ns | +0.947 ns worst slack (release 1.1: +0.935) | sign-off |
| Hold at slow and fast corners, both modes, 50 ps uncertainty | no violation | +0.053 ns worst slack, fast corner (release 1.1: +0.075) | sign-off |
| Scan shift mode at 25 MHz | met | met | sign-off |
| Port budgets, slew, capacitance, fanout | the specification's limits | sdc, electrical and clocks checks pass; clock pin slew 102 ps at the typical corner against 150 | sign-off |
| Latency, window's last sample to chip | 60 core cycles at most | 14 | bench run `test=workload` |
| Capacity, chip spacing | 72 core cycles at most | 72 | bench run `test=capacity` |
| Outline | 1.6 to 1 with the northeast keep-out, at most 2,914,000 um2, 52% utilization | 2110.56 x 1319.22 um (2,784,293 um2), keep-out 329.8 um, nothing of the block in it (release 1.1: 2159.04 x 1349.46 um) | sign-off goals, own checks |
| Utilization | 52% on the placed design | 51.9% placed (own check); 52.2% routed (release 1.1: 52.1% on its outline) | own check, sign-off |
| Size | about 31,000 instances planned | 38,030 synthesized (release 1.1: 50,838); plan corrected | sign-off |
| Power on the workload | no limit; this release: at least 10% below release 1.1 | 43.1 mW, 34.7% below release 1.1's 66.0 mW | sign-off |
| Static IR drop | 3% per rail | 0.070% worst, fed at the chip's strap crossings (release 1.1: 0.088%) | sign-off |
| Current density | the kit's DC limits | within them | own check |
| Capacitance correlation, nets over 100 um | 90% within 10% | 73.3% (open; release 1.1: 73.7%) | own check |
| WNS correlation, global route against extracted | within 0.376 ns | 0.100 ns (release 1.1: 0.111) | own check |
| Setup margins: each stage carries its sized margin, and no endpoint meeting its clock-tree margin fails after extraction | none | met: placement, clock tree and global route carry 0.36, 0.52 and 0.41 ns against 0.31, 0.22 and 0.19 ns sized | own check |
| Hold margins sized from measurement, no endpoint meeting the global-route margin failing after extraction | none | met: 0.10, 0.08 and 0.13 ns (SRAM inputs) carried against 0.09, 0.06 and 0.11 ns sized | own check |
| Hold buffers | this release: at most release 1.1's 415 | 396 | own check |
| Core clock insertion delay, slow corner | this release: at most 2.2 ns to every register and SRAM clock pin | registers 1.695 to 1.896 ns, SRAMs 1.102 to 1.149 ns (release 1.1: 2.861 to 3.004 and 2.077 to 2.208 ns) | `make clock-baseline`, flow's extraction |
| Core clock depth | this release: at most 14 levels from the port | 7 to 12 buffers, with the gates at most 13 levels (release 1.1: 22 to 26 buffers) | `make clock-baseline` |
| Core clock skew with derates, slow corner | this release: at most 200 ps | 380 ps (missed; release 1.1: 437 ps), Designed core clock tree | `make clock-baseline` |
| DRC, LVS, antennas | clean | clean (main rule sets; sign-off takes the kit's SRAMs as black boxes); the kit's extra DRC rule sets were not run on release 1.2's GDS; density not checked | sign-off |
| Scan | full scan, eight chains, none across domains | 7,977 scan flip-flops in 6 + 1 + 1 chains, shifted through on the routed netlist; every clock gate opened by `scan_en` | own checks |
| Resets | each domain cleared by its own reset only; a designed distribution | no register cleared by another domain's reset apart from synchronizer first stages; core reset through a tree of buffers held from repair, branches over 300 um repeated | own checks |
| Equivalence and RTL comparison | equal | pass | sign-off |
| Bench, coverage, mutants, gate-level | pass | pass | sign-off |
| Coupling noise on the reset, scan enable and core clock trees | none in the specification | four of 5,461 nets within 20% of the supply of their receivers' threshold (release 1.1: none of 4,375) | own check |

### Changes from release 1.1

Synthesis now turns register enables into clock gates (`sg13g2_slgcp_1`, test enable on `scan_en`): 1,093 gates for 5,934 register bits, so 7,609 of the 7,864 core registers and 33 of the 37 sample registers lie behind a gate. The registers' power fell from 33.6 to 12.3 mW, and the block's from 66.0 to 43.1 mW (Clock gating in synthesis). The gates took 6.8% off the cell area, so the outline is sized anew for 52% utilization (specification, Floorplan).

The core clock comes through a trunk designed from the floorplan: strong buffers 650 um apart from the port to the middle of the registers, two four-way H levels on double-width Metal4 and Metal5 to 16 taps, the tree builder below the taps, a buffer behind each small gate and balancing buffers at the branch heads (specification, Core clock tree). Insertion delay fell from about 3.0 to 1.9 ns and depth from 22 to 26 buffers to 7 to 12. Setup slack rose by 12 ps to +0.947 ns and hold buffers fell from 415 to 396; hold slack fell from +0.075 to +0.053 ns with margins carried nearer their sized values. Skew with derates fell only from 437 to 380 ps (Designed core clock tree).

Tie cells are placed by location, at most eight pins within 100 um each, and kept from repair: 569 tie cells and no buffer or inverter on a tie net, where release 1.1 had 1,250 tie cells and 487 buffers and inverters (Tie cells by location). The shift mode's functional inputs are bounded as before, and the flow's endpoint check counts an endpoint that such a bound times as constrained, since the enable multiplexers that gave eleven registers and eight gates a clocked path are gone. Wire length fell by 12% to 2,680,080 um.

## Known limitations

- The capacitance correlation target is missed (73.3% against 90%). The rule-based estimate sees the neighbours of the global routes but not the coupling that detailed routing makes. Keeping the next track free beside long nets brought it to 92.8 and 93.1% on release 1.1's candidates, but its detours broke the placement margin, the coupling allowance and, on one candidate, an SRAM input's slew limit, so it is left unset (Capacitance correlation attempts).
- The coupling check fails on four of 5,461 nets. On the clock trunk's root and first H level, whose wires run about 1 mm on Metal4 and Metal5 at twice the spacing, the bound on the glitch comes to 0.31 to 0.33 V against thresholds of 0.54 to 0.57 V, so 0.21 to 0.25 V of margin against the 0.264 V allowance; two leaf nets of the scan enable tree, which now also reaches the 1,093 inferred gates, come within it in the same way. Wider spacing or shields on the trunk's upper levels and repeaters on those leaves were not tried.
- The skew target of this release, 200 ps with derates at the slow corner, is missed: 380 ps. With 5% derates late and early and no credit for the common trunk, two registers 1.9 ns from the port part by 0.19 ns before any real difference between their branches, and a gate stands in front of 97% of the registers. Three trees were tried (Designed core clock tree); the spread that is left, 0.20 ns, lies inside the taps' trees and between branches that end evenly at one corner and not at the other.
- The kit's extra DRC rule sets run apart from sign-off (`make check-extra-rules`), flat on one thread each; sets 0 and 4 take about 1.5 and 2 hours on this die. They found no marker on the GDS of releases 1.0 and 1.1 and were not run on release 1.2's, whose outline is new (Extra DRC rule sets).
- The coupling check takes every aggressor as switching at once, without timing windows, does not judge the sample and register clock trees, and does not follow a glitch through the next buffer (Coupling on the quiet trees).
- The feedback filter settles only under the start-up sequence of the interface specification: if it adapts while the feedforward taps are still training, it learns from wrong decisions. The bench part `late_path_feedback` (run `test=saturation,then=late_path_feedback`) applies the sequence on a channel whose strongest path comes three chips late, and its pilot signs agree on 99.0% of the first slot's second burst and on 100% of both bursts of the second slot, against a bound of 95% (Feedback adaptation on the late-path channel).
- Five mutants survive the mutant check, each unseen at the ports (Review fixes and the full pass).

## RTL freeze

The RTL is frozen at commit `670b3f6` ("Add the RTL of every unit with the decision delay"), after the first full sign-off run on a routed layout found no fault that calls for an RTL change: bench, coverage, mutants, gate-level simulation on both netlists, equivalence and the RTL comparison pass. An RTL change from here on needs a reason from a report, a review or a failing test.

These changes were made after the freeze, each for the reason given:

| Commit | Change | Reason |
|---|---|---|
| `e4105c9` | strobes count only after a word has been taken; a foreign reset clears only a synchronizer's first stage, and the core's view of the sample reset comes through its own synchronizer | review cases R12 and R13 (design review), `test=strobe_discard` and `make check-reset-domains` failing on the frozen RTL |
| `457b968` | the ready views keep their last stage through their own domain's reset | `test=sample_reset` failing: the first capture after a sample reset came a sample clock late |
| `9a1aa47` | the synchronizer's last stage has no reset where none is wanted, in place of a clear tied high | the constant asynchronous clear in the RTL |
| `824eb48` | a strobe's offset and modulation are captured on every strobe | sign-off's RTL comparison left 3,352 registers unpaired (Review fixes and the full pass) |

Run 13 signed off the RTL of commit `fbbeb1a`, which holds all four, and all three releases were built from the same RTL, unchanged since.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes (`integration.rst`, with tables in `doc/generated/` written by `doc/integration_tables.py`), the flow guide for a new block (`flow_guide.rst`), the correlation and margin record (`correlation.rst`) |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | flow library (`flow/lib`), this block's settings (`flow/ingoda_dfe`), kit cell lists (`flow/kit`) |
| `tools/` | the synthesis, layout, simulation and equivalence tools' commands; `tools/README.rst` names them, their versions and which step each runs |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift through every chain, the four-state reset check, reset domains, parasitic correlation and stage margins, supply feed points, the hand-off views (`checks/views/`), the clock tree and power baseline (`checks/clock/`), the landing checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are tested with |

## Building and testing

You need the installed IHP SG13G2 kit (`PDK_ROOT`), the flow scripts' platform files (`FLOW_HOME`), the tools that `tools/README.rst` lists, OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

The test command is:

```
make ci
```

It runs `signoff run signoff/ingoda_dfe.toml --only lock,design,bench,coverage,mutants`, synthesis through global and detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its failure on a damaged layout, scan shift through the placed netlist and the four-state reset check, the reset domain check, each with its failure on a bad case, the endpoint check's failure on shift constraints without the functional inputs' bound, the tie net check's failure on a damaged layout, the hold margin check's failure on a bad case, the clock baseline's power split failing on bad tables, the equivalence of the placed netlist with the RTL and the equivalence check's failure on a netlist with one gate's enable inverted, and `signoff run --early` on the placed DEF. It ends with a line `N passed, N failed`.

Other targets: `make synth` (with clock gates inferred from register enables; `CLOCK_GATING=0` leaves them out), `make floorplan`, `make place`, `make cts`, `make route`, `make final` (routed DEF, GDS with fill on the kit's filler layers, and picture; `make check-fill-bad` must see the fill step refuse settings outside the kit's fill rules), `make trunk-picture` (the core clock trunk on the routed layout), `make views` (for hand-off: GDS, abstract LEF, netlists with and without physical cells, SPEF and a timing model at the slow, typical and fast corners, a scan shift timing model at the slow and fast corners, and each mode's SDC), `make check-views-gds`, `check-views-lef`, `check-views-timing` (with the shift models' `check-views-timing-shift`) and `check-views-sdc` (the views' own checks, each with a `-bad` twin), `make integration-tables INTEGRATION_RUN=NAME` (the integration notes' tables from the named build and its sign-off report), `make signoff` (rebuild, the whole sign-off run and the project's own checks, the scan shift on the routed netlist), `make check-extra-rules` (the kit's extra DRC rule sets, which the main run leaves out as a release of this size does), `make clock-baseline` (the clock trees and power split of a routed build against its sign-off run, `checks/clock/README.rst`, with a `-bad` twin), and the project's own checks `make check-floorplan`, `check-scan`, `check-reset-x`, `check-reset-domains`, `check-ties`, `check-spares`, `check-correlation`, `check-margins`, `check-hold-margins`, `check-current-density`, `check-coupling`, each with a `-bad` twin that must see its check fail, and `make correlation-fit-rules` (the layer factors of the rule-based estimates). Engineering changes on the released layout run with `make eco ECO=NAME` (a change set of `flow/ingoda_dfe/eco.tcl` into `build/ingoda_dfe/eco/NAME/`), `make eco-synth ECO=NAME` (synthesis of a copy patched with `eco/NAME.patch`), `make signoff-eco ECO=NAME` and `make check-metal-only ECO=NAME` (cells and layers below Metal1 against the start, `checks/eco/README.rst`, with a `-bad` twin); the flow guide describes them. Each stage writes its database under `build/ingoda_dfe/` and is redone only when the content of its inputs changes. The design has one level, so flat timing across a hierarchy does not apply. make takes the block by the variable `DESIGN`; the flow guide says what a new block writes.

Where the sign-off command does not measure a target, the project's own script stands in: the floorplan check for utilization with the keep-out, the keep-out, pin sides, macro orientation, chains and layers; the scan shift simulation; the four-state reset check; the reset domain check, which fails where another domain's reset can clear a register between its clock edges; the correlation and margin records, with the hold margins; current density against the kit's DC limits; the coupling check, which bounds or simulates the glitch that neighbours can cause on each net of the reset, scan enable and core clock trees at the fast corner. `make equivalence-synth` proves the synthesized netlist equal to the RTL, with the clock gates that synthesis infers, and stood in for sign-off's RTL comparison while that failed on release 1.1. `make check-wells` runs the kit deck's well tables on the block's own GDS; it stood in for sign-off's DRC while that reported markers inside the kit's SRAMs, and is kept as a target.
