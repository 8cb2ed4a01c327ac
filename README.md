# Ingoda-DFE

Ingoda-DFE is the decision-feedback equalizer of a 1xEV-DO handset modem. It takes two antennas of half-chip samples, filters them with 96 complex taps per antenna on two multiply-accumulate lanes, adds a 16-tap feedback filter driven by re-spread decisions, and delivers one equalized chip per chip period. The taps adapt by normalized LMS against pilot chips and data decisions. The block is one flat level, `ingoda_dfe`, on IHP SG13G2 with six kit SRAMs and a 133 MHz core clock.

![Routed layout](runs/images/routed.png)

The design is not signed off. The whole sign-off run on the rebuilt layout (run 10) passes every check of the sign-off command but DRC, whose 260 markers lie inside the SRAMs of the command's own altered copy of the layout and none on the block's GDS (a `tool:` row), and two of the project's own targets are open (see `signoff/pending`): the capacitance correlation reaches 68.0% of long nets within 10% against 90%, and the placement stage carries no setup margin sized from its drift.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV and extracted parasitics | 7.518 ns | +0.954 ns worst slack | Run 10, First sign-off |
| Hold at slow and fast corners, both modes | no violation | +0.225 ns worst slack | Run 10 |
| Scan shift mode at 25 MHz | met | met | Run 10 |
| Port budgets, slew, capacitance, fanout | the specification's limits | sdc, electrical and clocks checks pass | Run 10 |
| Latency, window's last sample to chip | 60 core cycles at most | 14 | sign-off bench check, run `test=workload` |
| Capacity, chip spacing | 72 core cycles at most | 72 | sign-off bench check, run `test=capacity` |
| Outline | 1.6 to 1 with the northeast keep-out | 2159.04 x 1349.46 um, keep-out 337.4 um | Run 10 |
| Utilization | 52% on the placed design | 52.1% placed; 56% after hold repair | Run 3, Run 8 |
| Size | about 31,000 instances planned | 50,968 synthesized (48,161 without buffers and ties); plan corrected | Run 1, First synthesis |
| Static IR drop | 3% per rail | 0.05% on VDD and VSS at 68.5 mW of workload power, fed at the chip's strap crossings | Run 10 |
| Current density | the kit's DC limits | worst 0.205 of the limit (Metal1) | Run 10, own check |
| Capacitance correlation, nets over 100 um | 90% within 10% | 68.0% (open) | Run 10, own check |
| WNS correlation, global route against extracted | within 0.376 ns | 0.108 ns | Run 10, own check |
| Margins: no endpoint meeting its clock-tree margin fails after extraction | none | none (margin 0.46 ns sized, 0.52 ns carried) | Run 10, own check |
| DRC, LVS, antennas | clean | LVS, antennas and router checks pass; DRC has 260 NW.b1 markers inside the history SRAMs of sign-off's copy of the layout, none on the block's own GDS (open, `tool:`) | Run 10, First sign-off |
| Scan | full scan, eight chains, none across domains | 7,974 scan flip-flops in 6 + 1 + 1 chains, shifted through | own checks |
| Equivalence and RTL comparison | equal | pass | Run 10 |
| Bench, coverage, mutants, gate-level | pass | pass (mutants 28 of 30 and 16 of 20) | Run 10 |

## RTL freeze

The RTL is frozen at commit `670b3f6` ("Add the RTL of every unit with the decision delay"), after the first full sign-off run on a routed layout found no fault that calls for an RTL change: bench, coverage, mutants, gate-level simulation on both netlists, equivalence and the RTL comparison pass. An RTL change from here on needs a reason from a report, a review or a failing test.

These changes were made after the freeze, each for the reason given:

| Commit | Change | Reason |
|---|---|---|
| `e4105c9` | strobes count only after a word has been taken; a foreign reset clears only a synchronizer's first stage, and the core's view of the sample reset comes through its own synchronizer | review cases R12 and R13 (design review), `test=strobe_discard` and `make check-reset-domains` failing on the frozen RTL |
| `457b968` | the ready views keep their last stage through their own domain's reset | `test=sample_reset` failing: the first capture after a sample reset came a sample clock late |
| `9a1aa47` | the synchronizer's last stage has no reset where none is wanted, in place of a clear tied high | the constant asynchronous clear in the RTL |
| `824eb48` | a strobe's offset and modulation are captured on every strobe | sign-off's RTL comparison left 3,352 registers unpaired (Review fixes and the full pass) |

The RTL as signed off is at the commit of the last run in the table of runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | flow library (`flow/lib`), this block's settings (`flow/ingoda_dfe`), kit cell lists (`flow/kit`) |
| `tools/` | the synthesis, layout, simulation and equivalence tools' commands; `tools/README.rst` names them, their versions and which step each runs |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift through every chain, the four-state reset check, reset domains, parasitic correlation and stage margins, supply feed points, the landing checks |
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

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (routed DEF, GDS and picture), `make views` (LEF, netlist, SPEF, a Liberty view per corner, GDS and SDC for hand-off), `make signoff` (rebuild, the whole sign-off run and the project's own checks), `make check-extra-rules` (the kit's extra DRC rule sets, which the main run leaves out as a release of this size does), and the project's own checks `make check-floorplan`, `check-scan`, `check-reset-x`, `check-reset-domains`, `check-correlation`, `check-margins`, `check-current-density`, each with a `-bad` twin that must see its check fail. Each stage writes its database under `build/ingoda_dfe/` and is redone only when the content of its inputs changes. The design has one level, so flat timing across a hierarchy does not apply.

Where the sign-off command does not measure a target, the project's own script stands in: the floorplan check for utilization with the keep-out, the keep-out, pin sides, macro orientation, chains and layers; the scan shift simulation; the four-state reset check; the reset domain check, which fails where another domain's reset can clear a register between its clock edges; the correlation and margin records; current density against the kit's DC limits. `make check-wells` runs the kit deck's well tables on the block's own GDS; it stood in for sign-off's DRC while that reported markers inside the kit's SRAMs, and is kept as a target.
