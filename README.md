# Ingoda-DFE

Ingoda-DFE is the decision-feedback equalizer of a 1xEV-DO handset modem. It takes two antennas of half-chip samples, filters them with 96 complex taps per antenna on two multiply-accumulate lanes, adds a 16-tap feedback filter driven by re-spread decisions, and delivers one equalized chip per chip period. The taps adapt by normalized LMS against pilot chips and data decisions. The block is one flat level, `ingoda_dfe`, on IHP SG13G2 with six kit SRAMs and a 133 MHz core clock.

![Routed layout](runs/images/routed.png)

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `cae2cdf` | 20 | `make signoff` and `signoff run --release`: SIGNOFF PASS; capacitance correlation 68.6% (open) | first release |
| 1.1 | `4d76aaa` | 31 | `make signoff`: SIGNOFF FAIL on the RTL comparison alone, a `tool:` row (see below); own checks pass but the capacitance correlation, 73.7% (open); `signoff run --release`: 28 passed, record 17 of 17, SIGNOFF FAIL on the same RTL comparison | estimates from the kit's extraction rules with fitted layer factors; the coupling check, with the trees' buffers held from repair, long tree branches repeated and the memories' clock taps spaced and strongly driven; scan shift timing models among the hand-off views |

Each release is named by the commit that its release run was built from: `make signoff` from a clean checkout of that commit with an empty build folder, then `signoff run --release` on the same layout. Later commits change only records and documents until the next release. Both releases build from their commits.

Release 1.1 is commit `4d76aaa`, rebuilt from a clean checkout with an empty build folder by `make signoff` (run 31, 6 threads). Sign-off passed 27 checks and failed one, its RTL comparison, which fell back to a reading of the RTL that left 3,352 registers unpaired and reported differences only through them. The same check passed on run 25 from the same synthesized netlist, sign-off's equivalence check proves run 31's final netlist equal to that netlist register by register, and `make equivalence-synth` proves the netlist equal to the RTL, so the comparison is a `tool:` row of `signoff/pending`, with those two checks standing in. The project's own checks passed on that run except the capacitance correlation: 73.7% of long nets' loads lie within 10% of extraction, against the specification's 90% (`signoff/pending`). The job's completion condition, a clean rebuild that signs off with the correlation and margin targets held, is therefore not met: the correlation target is missed and sign-off ends in SIGNOFF FAIL on a check that the project holds to be wrong here; the WNS correlation and every margin target are held.

For the chip team, the integration notes (`doc/integration.rst`) describe the hand-off views that `make views` builds, the pins, supplies, clocks, resets, scan and timing budgets. For the next block, the flow guide (`doc/flow_guide.rst`) lists the files that a block writes and what each stage of the flow library does with them. The correlation and margin record is `doc/correlation.rst`. The tools that the build needs and the step each runs are in `tools/README.rst`.

## Targets and results

All figures are from the release 1.1 run (run 31) unless another run is named. Where a figure moved from release 1.0 (run 20), both are given.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV and extracted parasitics | 7.518 ns | +0.935 ns worst slack (release 1.0: +0.856) | sign-off |
| Hold at slow and fast corners, both modes, 50 ps uncertainty | no violation | +0.075 ns worst slack, fast corner (release 1.0: +0.066) | sign-off |
| Scan shift mode at 25 MHz | met | met, +26.7 ns setup | sign-off |
| Port budgets, slew, capacitance, fanout | the specification's limits | sdc, electrical and clocks checks pass | sign-off |
| Latency, window's last sample to chip | 60 core cycles at most | 14 | bench run `test=workload` |
| Capacity, chip spacing | 72 core cycles at most | 72 | bench run `test=capacity` |
| Outline | 1.6 to 1 with the northeast keep-out, at most 2,914,000 um2 | 2159.04 x 1349.46 um (2,913,538 um2), keep-out 337.4 um, nothing of the block in it | sign-off goals, own checks |
| Utilization | 52% on the placed design | 52.6% placed (own check); 52.1% routed (release 1.0: 52.4%) | own check, sign-off |
| Size | about 31,000 instances planned | 50,838 synthesized (47,759 without buffers and ties); plan corrected | First synthesis |
| Power on the workload | no limit | 66.0 mW (release 1.0: 67.8 mW) | sign-off |
| Static IR drop | 3% per rail | 0.088% worst, fed at the chip's strap crossings (release 1.0: 0.056%) | sign-off |
| Current density | the kit's DC limits | within them | own check |
| Capacitance correlation, nets over 100 um | 90% within 10% | 73.7% (open; release 1.0: 68.6%) | own check |
| WNS correlation, global route against extracted | within 0.376 ns | 0.111 ns (release 1.0: 0.050) | own check |
| Setup margins: each stage carries its sized margin, and no endpoint meeting its clock-tree margin fails after extraction | none | met: placement, clock tree and global route carry 0.36, 0.52 and 0.41 ns against 0.33, 0.25 and 0.25 ns sized | own check |
| Hold margins sized from measurement, no endpoint meeting the global-route margin failing after extraction | none | met: 0.13, 0.10 and 0.16 ns (SRAM inputs) carried against 0.08, 0.08 and 0.13 ns sized; 415 hold buffers (release 1.0: 836) | own check |
| DRC, LVS, antennas | clean | clean (main rule sets; sign-off takes the kit's SRAMs as black boxes); the kit's extra DRC rule sets, run apart: all six sets clean on release 1.1's and on release 1.0's layout; density not checked | sign-off, Extra DRC rule sets |
| Scan | full scan, eight chains, none across domains | 7,977 scan flip-flops in 6 + 1 + 1 chains, shifted through on the routed netlist | own checks |
| Resets | each domain cleared by its own reset only; a designed distribution | no register cleared by another domain's reset apart from synchronizer first stages; core reset to 5,241 pins through a tree of buffers held from repair, upper levels split in two, branches over 300 um repeated | own checks, Closure runs |
| Equivalence and RTL comparison | equal | equivalence passes; RTL comparison fails (`tool:` row), `make equivalence-synth` proves the synthesized netlist equal to the RTL | sign-off, own check |
| Bench, coverage, mutants, gate-level | pass | pass (lines 98.6%, branches 97.2%, mutants 28 of 30 and 17 of 20) | sign-off |
| Coupling noise on the reset, scan enable and core clock trees | none in the specification | every net's glitch at least 0.264 V (20% of the supply) below its receivers' threshold at the fast corner; 41 nets failed on release 1.0's layout | own check, Coupling on the quiet trees |

### Changes from release 1.0

Setup slack rose by 0.079 ns to +0.935 ns and hold slack by 9 ps to +0.075 ns. Every stage now estimates wires from the extraction rules, and the global-route WNS lies within 0.111 ns of the extracted one, so repair at each stage works on figures nearer the layout's own; the placement, clock tree and global route repair to the same margins as before. Hold buffers fell from 836 to 415, most of them on scan connections (630 in release 1.0, 198 plus 26 shared now): run 21, which changed only the estimates, already had 416, so the estimates before extraction, not the margins, set that count. Power fell by 1.8 mW (2.7%) to 66.0 mW, of it 1.3 mW in the clock network and 0.3 mW in logic, with 2,952 fewer placed cells, and utilization fell from 52.4% to 52.1% routed. The static IR drop rose from 0.056% to 0.088%, still under a thirtieth of the 3% limit; it depends on where the densest switching cells stand. Wire length fell by 0.9%.

## Known limitations

- The capacitance correlation target is missed (73.7% against 90%). The rule-based estimate sees the neighbours of the global routes but not the coupling that detailed routing makes. Keeping the next track free beside long nets brought it to 92.8 and 93.1% on release candidates, but its detours broke the placement margin, the coupling allowance and, on one candidate, an SRAM input's slew limit, so it is left unset (Capacitance correlation attempts).
- Sign-off's RTL comparison fails on release 1.1's layout (a `tool:` row of `signoff/pending`, reasons above). It passed on release 1.0 and on run 25, built from the same synthesized netlist.
- The kit's extra DRC rule sets run apart from sign-off (`make check-extra-rules`), flat on one thread each; sets 0 and 4 take about 1.5 and 2 hours on this die. On release 1.1's GDS they were started as soon as the GDS was written and all six found no marker, set 4 after 1 h 56 min; on release 1.0's GDS all six found no marker too (Extra DRC rule sets).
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

Run 13 signed off the RTL of commit `fbbeb1a`, which holds all four, and both releases were built from the same RTL, unchanged since.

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

It runs `signoff run signoff/ingoda_dfe.toml --only lock,design,bench,coverage,mutants`, synthesis through global and detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its failure on a damaged layout, scan shift through the placed netlist and the four-state reset check, the reset domain check, each with its failure on a bad case, the hold margin check's failure on a bad case, the clock baseline's power split failing on bad tables, the equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed DEF. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (routed DEF, GDS and picture), `make views` (for hand-off: GDS, abstract LEF, netlists with and without physical cells, SPEF and a timing model at the slow, typical and fast corners, a scan shift timing model at the slow and fast corners, and each mode's SDC), `make check-views-gds`, `check-views-lef`, `check-views-timing` (with the shift models' `check-views-timing-shift`) and `check-views-sdc` (the views' own checks, each with a `-bad` twin), `make integration-tables INTEGRATION_RUN=NAME` (the integration notes' tables from the named build and its sign-off report), `make signoff` (rebuild, the whole sign-off run and the project's own checks, the scan shift on the routed netlist), `make check-extra-rules` (the kit's extra DRC rule sets, which the main run leaves out as a release of this size does), `make clock-baseline` (the clock trees and power split of a routed build against its sign-off run, `checks/clock/README.rst`, with a `-bad` twin), and the project's own checks `make check-floorplan`, `check-scan`, `check-reset-x`, `check-reset-domains`, `check-ties`, `check-correlation`, `check-margins`, `check-hold-margins`, `check-current-density`, `check-coupling`, each with a `-bad` twin that must see its check fail, and `make correlation-fit-rules` (the layer factors of the rule-based estimates). Each stage writes its database under `build/ingoda_dfe/` and is redone only when the content of its inputs changes. The design has one level, so flat timing across a hierarchy does not apply. make takes the block by the variable `DESIGN`; the flow guide says what a new block writes.

Where the sign-off command does not measure a target, the project's own script stands in: the floorplan check for utilization with the keep-out, the keep-out, pin sides, macro orientation, chains and layers; the scan shift simulation; the four-state reset check; the reset domain check, which fails where another domain's reset can clear a register between its clock edges; the correlation and margin records, with the hold margins; current density against the kit's DC limits; the coupling check, which bounds or simulates the glitch that neighbours can cause on each net of the reset, scan enable and core clock trees at the fast corner. While sign-off's RTL comparison fails as the `tool:` row says, `make equivalence-synth` (the synthesized netlist against the RTL) together with sign-off's equivalence check (the final netlist against the synthesized one) stands in for it. `make check-wells` runs the kit deck's well tables on the block's own GDS; it stood in for sign-off's DRC while that reported markers inside the kit's SRAMs, and is kept as a target.
