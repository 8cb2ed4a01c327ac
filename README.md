# Ingoda-DFE

Ingoda-DFE is the decision-feedback equalizer of a 1xEV-DO handset modem. It takes two antennas of half-chip samples, filters them with 96 complex taps per antenna on two multiply-accumulate lanes, adds a 16-tap feedback filter driven by re-spread decisions, and delivers one equalized chip per chip period. The taps adapt by normalized LMS against pilot chips and data decisions. The block is one flat level, `ingoda_dfe`, on IHP SG13G2 with six kit SRAMs and a 133 MHz core clock.

![Routed layout](runs/images/routed.png)

The sign-off command passes the block: `make signoff` from a clean checkout (run 13) ends in `SIGNOFF PASS`, with every check passed or not applicable, and so does the same layout under the release bars. Two of the project's own targets are open (see `signoff/pending`): the estimated capacitance of long nets lies within 10% of extraction for 67.3% of them, against 90%, and the NWell of the cells beside the keep-out reaches 0.165 um into it (views build, `make check-views-gds`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV and extracted parasitics | 7.518 ns | +1.136 ns worst slack | Run 13 |
| Hold at slow and fast corners, both modes | no violation | +0.193 ns worst slack | Run 13 |
| Scan shift mode at 25 MHz | met | met, +26.7 ns setup | Run 13 |
| Port budgets, slew, capacitance, fanout | the specification's limits | sdc, electrical and clocks checks pass | Run 13 |
| Latency, window's last sample to chip | 60 core cycles at most | 14 | Run 13, bench run `test=workload` |
| Capacity, chip spacing | 72 core cycles at most | 72 | Run 13, bench run `test=capacity` |
| Outline | 1.6 to 1 with the northeast keep-out | 2159.04 x 1349.46 um, keep-out 337.4 um | Run 13 |
| Utilization | 52% on the placed design | 52.3% placed; 55.6% after the clock trees and hold repair | Run 13 |
| Size | about 31,000 instances planned | 50,838 synthesized (47,759 without buffers and ties); plan corrected | Run 13, First synthesis |
| Power on the workload | no limit | 67.5 mW | Run 13 |
| Static IR drop | 3% per rail | 0.051% on VDD, 0.055% on VSS, fed at the chip's strap crossings | Run 13 |
| Current density | the kit's DC limits | worst 0.255 of the limit (Metal1) | Run 13, own check |
| Capacitance correlation, nets over 100 um | 90% within 10% | 67.3% (open) | Run 13, own check |
| WNS correlation, global route against extracted | within 0.376 ns | 0.045 ns | Run 13, own check |
| Margins: each stage carries its sized margin, and no endpoint meeting its clock-tree margin fails after extraction | none | met (placement, clock tree and global route carry 0.36, 0.52 and 0.41 ns) | Run 13, own check |
| DRC, LVS, antennas | clean | clean; sign-off takes the kit's SRAMs as black boxes and does not count the 260 NW.b1 markers that its copy of the layout shows inside the history SRAMs (the block's own GDS has none, `make check-wells`); density not checked; the kit's extra DRC rule sets run apart (`make check-extra-rules`): sets 1, 2, 3 and 5 clean, sets 0 and 4 not finished | Run 13 |
| Scan | full scan, eight chains, none across domains | 7,977 scan flip-flops in 6 + 1 + 1 chains, shifted through | Run 13, own checks |
| Resets | each domain cleared by its own reset only | no register cleared by another domain's reset, apart from synchronizer first stages | Run 13, own check |
| Equivalence and RTL comparison | equal | pass | Run 13 |
| Bench, coverage, mutants, gate-level | pass | pass (lines 98.6%, branches 97.2%, mutants 28 of 30 and 17 of 20) | Run 13 |

## Known limitations

- The feedback filter settles late if it adapts while the feedforward taps are still training, because it then learns from wrong decisions. On a channel whose strongest path comes three chips after the first, with both filters adapting from the same chip, the model's pilot signs agree on 60 to 88% of the chips of the first slot's second pilot burst, against 99 to 100% under the start-up sequence of the interface specification (Feedback adaptation on the late-path channel). The bench part `late_path_feedback` (run `test=saturation,then=late_path_feedback`) applies the sequence on that channel with the RTL and the model in agreement on every chip, and its pilot signs agree on 99.0% of the first slot's second burst and on 100% of both bursts of the second slot, against a bound of 95%. The bench run `test=late_path` runs with the feedback off.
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

Run 13 signed off the RTL of commit `fbbeb1a`, which holds all four.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes (`integration.rst`, with tables in `doc/generated/` written by `doc/integration_tables.py`), the flow guide for a new block (`flow_guide.rst`) |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | flow library (`flow/lib`), this block's settings (`flow/ingoda_dfe`), kit cell lists (`flow/kit`) |
| `tools/` | the synthesis, layout, simulation and equivalence tools' commands; `tools/README.rst` names them, their versions and which step each runs |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift through every chain, the four-state reset check, reset domains, parasitic correlation and stage margins, supply feed points, the hand-off views (`checks/views/`), the landing checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are tested with |

## Building and testing

You need the installed IHP SG13G2 kit (`PDK_ROOT`), the flow scripts' platform files (`FLOW_HOME`), the tools that `tools/README.rst` lists, OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

The test command is:

```
make ci
```

It runs `signoff run signoff/ingoda_dfe.toml --only lock,design,bench,coverage,mutants`, synthesis through global and detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its failure on a damaged layout, scan shift and the four-state reset check, the reset domain check, each with its failure on a bad case, the equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed DEF. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (routed DEF, GDS and picture), `make views` (for hand-off: GDS, abstract LEF, netlists with and without physical cells, SPEF and a timing model at the slow, typical and fast corners, and each mode's SDC), `make check-views-gds`, `check-views-lef`, `check-views-timing` and `check-views-sdc` (the views' own checks, each with a `-bad` twin), `make integration-tables INTEGRATION_RUN=NAME` (the integration notes' tables from the named build and its sign-off report), `make signoff` (rebuild, the whole sign-off run and the project's own checks), `make check-extra-rules` (the kit's extra DRC rule sets, which the main run leaves out as a release of this size does), and the project's own checks `make check-floorplan`, `check-scan`, `check-reset-x`, `check-reset-domains`, `check-correlation`, `check-margins`, `check-current-density`, each with a `-bad` twin that must see its check fail. Each stage writes its database under `build/ingoda_dfe/` and is redone only when the content of its inputs changes. The design has one level, so flat timing across a hierarchy does not apply.

Where the sign-off command does not measure a target, the project's own script stands in: the floorplan check for utilization with the keep-out, the keep-out, pin sides, macro orientation, chains and layers; the scan shift simulation; the four-state reset check; the reset domain check, which fails where another domain's reset can clear a register between its clock edges; the correlation and margin records; current density against the kit's DC limits. `make check-wells` runs the kit deck's well tables on the block's own GDS; it stood in for sign-off's DRC while that reported markers inside the kit's SRAMs, and is kept as a target.
