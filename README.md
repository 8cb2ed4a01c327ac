# Ingoda-DFE

Ingoda-DFE is the decision-feedback equalizer of a 1xEV-DO handset modem. It takes two antennas of half-chip samples, filters them with 96 complex taps per antenna on two multiply-accumulate lanes, adds a 16-tap feedback filter driven by re-spread decisions, and delivers one equalized chip per chip period. The taps adapt by normalized LMS against pilot chips and data decisions. The block is one flat level, `ingoda_dfe`, on IHP SG13G2 with six kit SRAMs and a 133 MHz core clock.

![Routed layout of release 1.5, spare groups highlighted and the taken spares of releases 1.4 and 1.5 with their nets](runs/images/release_1_5.png)

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `cae2cdf` | 20 | `make signoff` and `signoff run --release`: SIGNOFF PASS; capacitance correlation 68.6% (open) | first release |
| 1.1 | `4d76aaa` | 31 | `make signoff`: SIGNOFF FAIL on the RTL comparison alone, then a `tool:` row (Release 1.1 run); own checks pass but the capacitance correlation, 73.7% (open); `signoff run --release`: 28 passed, record 17 of 17, SIGNOFF FAIL on the same RTL comparison | estimates from the kit's extraction rules with fitted layer factors; the coupling check, with the trees' buffers held from repair, long tree branches repeated and the memories' clock taps spaced and strongly driven; scan shift timing models among the hand-off views |
| 1.2 | `61b9ef8` | 42 | `make signoff`: SIGNOFF PASS, 28 passed; own checks pass but the capacitance correlation, 73.3% (open), and the coupling check, four nets (open); `signoff run --release`: SIGNOFF PASS, 29 passed, record 17 of 17 | clock gates inferred in synthesis; a designed core clock trunk with balanced branches; tie cells by location, kept from repair; outline sized anew for 52% utilization of the gated netlist |
| 1.3 | `45a9221` | 51 | `make signoff`: SIGNOFF PASS, 29 passed; own checks pass but the capacitance correlation, 72.0% (open), and the hold margin behind the clock tree, 0.14 ns carried against 0.15 ns sized (open); `signoff run --release`: SIGNOFF PASS, 30 passed, record 17 of 17 | spare cells in the placement; the engineering change stage; a shielded clock trunk and bounded tree leaves, so the coupling check passes on every tree, the sample and register clocks' among them; decap cells and fill for the kit's density rules |
| 1.4 | `e0a888e` | 56 | `make signoff`: release 1.3's layout rebuilt and signed off as before (SIGNOFF PASS, 29 passed), and the change on it: SIGNOFF PASS, 30 passed; own checks on the change pass but the two listed for release 1.3; `signoff run --release` on the change's configuration: SIGNOFF PASS, 31 passed, record 17 of 17 | release 1.3 with one functional change made in the metal layers alone, on three spares: a read clears `OVERRUNS` and `ERROR_DROPS`, and `REVISION` at 0x06 reads 1 |
| 1.5 | `eb7a762` | 59 | `make signoff`: release 1.3's layout rebuilt and signed off as before (SIGNOFF PASS, 29 passed), and the change on release 1.4's: SIGNOFF PASS, 30 passed; own checks on the change pass but the capacitance correlation and the hold margins, all listed; `signoff run --release` on the change's configuration: not finished (Release 1.5 run) | release 1.4 with the held sample word's reset removed in the metal layers alone, on four spare inverters; the flow adds the clock's hold uncertainty to the SRAMs' margin, and the block states the 0.09 ns that its layout carries |

Releases 1.0 to 1.3 have the same registers: a read of `OVERRUNS` or `ERROR_DROPS` leaves the count, only a write clears it, and address 0x06 reads 0. From release 1.4 a read returns the count and clears it in the same core cycle, and `REVISION` at 0x06 reads 1, so that software can tell the two apart (interface specification, Registers). From release 1.5 the sample reset clears the change flag of the sample crossing but not its held word, which the ports do not show (interface specification, Resets). The frozen RTL, model and testbench in `rtl/`, `model/` and `tb/` are release 1.3's, from which make rebuilds its layout. Release 1.4's change to them is the patch `eco/read_clear.patch`, and release 1.5's, `eco/held_word.patch`, follows it. make applies both, in that order, to a copy.

Each release is named by the commit that its release run was built from: `make signoff` from a clean checkout of that commit with an empty build folder, then `signoff run --release` on the same layout. Release 1.5's run began from a clean checkout of `d8dfac8` and was advanced to `eb7a762`, which changes two own checks of a change alone, before the change's own checks ran (Release 1.5 run). Later commits change only records and documents until the next release; after release 1.3 they also highlight the spare groups in the layout picture, rename one cell in the spare check's bad twin, and have `make signoff-eco` record a change's figures. All six releases build from their commits.

Release 1.5 is commit `eb7a762`. `make signoff TOOL_THREADS=12` from a clean checkout with an empty build folder (run 59) rebuilt release 1.3's layout and signed it off (SIGNOFF PASS, 29 passed, run 51's figures to the last digit), ran its own checks, made release 1.4's change `read_clear` on it and then release 1.5's change `held_word` on that result, signed off the change with `signoff/ingoda_dfe_eco_metal.toml` (SIGNOFF PASS, 30 passed, release 1.4's figures) and ran the own checks on its result. `signoff run --release` on the change's configuration did not finish: a first one, started beside the change's sign-off, stopped without a verdict while the machine was short of memory, and a second, started once `make signoff` had finished, had passed the 16 checks that it had finished, the bench, RTL comparison, gate-level runs and mutants not among them when the work ended, so release 1.5 has no `--release` verdict. The change passes the metal-only check, its start matches release 1.3's recorded digest, and no instance was added, removed, moved or resized. The kit's extra DRC rule sets are clean on the change's GDS, and its density rules fail only on TopMetal2, as before. The own checks pass on the change but the capacitance correlation (71.9%), the hold margin behind the clock tree (0.15 ns sized against 0.14 ns carried) and the SRAM inputs' hold margin (0.09 ns carried, below the stages' 0.14 and 0.13 ns), all three listed in `signoff/pending`, so the job's completion condition is still not met. On release 1.3's layout, the start, the own checks also fail on the reset domain check, which names the held word there. The extended reset domain check, which release 1.4's layout fails, passes on the change. The faults, the gate-level change and the checks are in Release 1.5 run.

Release 1.4 is commit `e0a888e`. `make signoff TOOL_THREADS=12` from a clean checkout with an empty build folder (run 56) rebuilt release 1.3's layout, signed it off (SIGNOFF PASS, 29 passed, run 51's figures to the last digit; its start matches release 1.3's recorded digest) and ran its own checks, then made the change `read_clear` on it, signed off the change with `signoff/ingoda_dfe_eco_metal.toml` (SIGNOFF PASS, 30 passed) and ran the own checks on the change's result. `signoff run --release` on the change's configuration then gave SIGNOFF PASS, 31 passed, its record check matching all 17 figures of `runs/signoff.csv`. The change passes the metal-only check, its start matches release 1.3's recorded digest, and no instance was added, removed, moved or resized. The kit's extra DRC rule sets are clean on the change's GDS, and its density rules fail only on TopMetal2, as before. The own checks of release 1.3 pass again on the change but the two that release 1.3 lists, the capacitance correlation (71.9%) and the hold margin behind the clock tree (0.15 ns sized against 0.14 ns carried), so the job's completion condition is still not met. The gate-level patch, the spares and the tests are in Release 1.4 run. A first build of commit `43d7185` (run 55), which lacks only the counters' formal check among the change's own checks, gave the same figures, with a DEF and netlist of release 1.3's layout byte for byte those of run 51, but its build folder was lost before its `--release` run had finished.

Release 1.3 is commit `45a9221`, rebuilt from a clean checkout with an empty build folder by `make signoff` (run 51, 12 threads): SIGNOFF PASS, 29 checks passed. `signoff run --release` on the same layout: SIGNOFF PASS, 30 passed, its record check matching all 17 figures of `runs/signoff.csv`. The project's own checks passed except two: the capacitance correlation, 72.0% of long nets' loads within 10% of extraction against the specification's 90% (`signoff/pending`, as before), and the hold margin behind the clock tree, where the largest loss of a near-critical endpoint to extraction, 0.143 ns on one scan path, sizes 0.15 ns against the 0.14 ns carried (`signoff/pending`, Known limitations). The job's completion condition, a rebuild that signs off with every own check passing, is therefore not met. The kit's extra DRC rule sets passed on the release's GDS, and its density rules fail only on TopMetal2, which belongs to the chip. The first build of this release (run 50) failed sign-off's RTL comparison and two margin checks; both are recorded in Release 1.3 run, with releases 1.1 and 1.2 in their own records.

For the chip team, the integration notes (`doc/integration.rst`) describe the hand-off views that `make views` builds, the pins, supplies, clocks, resets, scan and timing budgets. For the next block, the flow guide (`doc/flow_guide.rst`) lists the files that a block writes and what each stage of the flow library does with them. The correlation and margin record is `doc/correlation.rst`. The tools that the build needs and the step each runs are in `tools/README.rst`.

## Targets and results

Release 1.5's own targets were set for the change: SIGNOFF PASS on the change's configuration with `--release`, the metal-only check passing, no instance added, removed, moved or resized, setup at the slow corner within 50 ps of release 1.4, hold met, workload power within 0.5% of release 1.4's 44.305 mW, the extra DRC sets clean and density failing on nothing but TM2.c, the reset domain check passing with its new rule, the SRAM inputs' hold margin stated as repair applied it, every other own check passing but those listed, and the scan shift running through every chain of the change's netlist. All figures are from run 59.

| Target of release 1.5 | Bound | Measured | Source |
|---|---|---|---|
| Sign-off of the change | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, 30 passed; `--release` not finished (missed) | sign-off |
| Metal-only | cells and every layer below Metal1 as the start, base fill unchanged, metal fill redrawn only where the metal changed | passes; the start matches release 1.3's recorded digest | `make check-metal-only` |
| Instances | none added, removed, moved or resized | 154,148 before and after; four spares taken, seven with release 1.4's | metal-only check, sign-off's frozen table |
| Setup, slow corner | at least +0.995 ns | +1.045 ns (release 1.4: +1.045) | sign-off |
| Hold, both corners and modes | met | +0.022 ns (release 1.4: +0.022) | sign-off |
| Workload power | within 0.5% of 44.305 mW | 44.305 mW | sign-off |
| Extra DRC rule sets and density | clean; density fails only on TM2.c | clean; density fails only on TM2.c | `make eco-extra-rules`, `make eco-density` |
| Reset domains | no register cleared, or capturing data cleared, by another domain's reset outside a synchronizer | passes on the change; on release 1.4's layout it names `held_word_q` captured by `entry_data_q` | `make eco-checks`, `make check-reset-domains-frozen` |
| SRAM inputs' hold margin | as repair applied it, stated | 0.09 ns over the constraints behind the clock tree and at global route, against 0.07 ns sized and the stages' 0.14 and 0.13 ns (pending) | `make eco-checks` |
| Own checks | pass but those listed | pass but the capacitance correlation and the hold margins, as listed | `make eco-checks` |
| Scan shift | through every chain of the change's netlist | 7,977 flip-flops in 8 chains, 2,620 bits each | `make eco-checks` |
| Equivalence | with the changed RTL | the change's netlist equal to the changed RTL's synthesis, and sign-off's RTL comparison with the changed RTL passes | sign-off |
| Bench | release 1.4's tests, latency and capacity | pass; latency 14, chip spacing 72 core cycles | sign-off |

The table below gives the specification's targets. Its figures are release 1.3's (run 51), which runs 56 and 59 rebuilt to the same sign-off figures and run 55 to the same DEF, netlist and GDS; where a change moved a figure, the table above gives it. Release 1.3's own targets were set for that release: setup at least release 1.2's, at most 420 hold buffers, power at most 1% above release 1.2's, and every own check passing but the capacitance correlation. Three of them were missed, and stay so (Known limitations).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV and extracted parasitics | 7.518 ns; this release: at least +0.947 ns | +1.068 ns worst slack (release 1.2: +0.947) | sign-off |
| Hold at slow and fast corners, both modes, 50 ps uncertainty | no violation | +0.021 ns worst slack, fast corner (release 1.2: +0.053) | sign-off |
| Scan shift mode at 25 MHz | met | met | sign-off |
| Port budgets, slew, capacitance, fanout | the specification's limits | sdc, electrical and clocks checks pass; clock pin slew 99 ps at the typical corner against 150 | sign-off |
| Latency, window's last sample to chip | 60 core cycles at most | 14 | bench run `test=workload` |
| Capacity, chip spacing | 72 core cycles at most | 72 | bench run `test=capacity` |
| Outline | 1.6 to 1 with the northeast keep-out, at most 2,914,000 um2, 52% utilization | 2110.56 x 1319.22 um (2,784,293 um2), keep-out 329.8 um, nothing of the block in it; release 1.2's outline kept | sign-off goals, own checks |
| Utilization | 52% on the placed design; this release: within 2 points with the spares | 53.7% placed with the spares (own check; release 1.2: 51.9%); 54.6% routed by sign-off's measure (52.2%) | own check, sign-off |
| Size | about 31,000 instances planned | 38,030 synthesized; plan corrected | sign-off |
| Power on the workload | no limit; this release: at most 1% above release 1.2's 43.1 mW | 44.3 mW, 2.8% above (missed, Known limitations) | sign-off |
| Static IR drop | 3% per rail | 0.095% worst, fed at the chip's strap crossings (release 1.2: 0.070%) | sign-off |
| Current density | the kit's DC limits | within them | own check |
| Capacitance correlation, nets over 100 um | 90% within 10% | 72.0% (open; release 1.2: 73.3%) | own check |
| WNS correlation, global route against extracted | within 0.376 ns | 0.123 ns (release 1.2: 0.100) | own check |
| Setup margins: each stage carries its sized margin, and no endpoint meeting its clock-tree margin fails after extraction | none | met: placement, clock tree and global route carry 0.40, 0.52 and 1.00 ns against 0.29, 0.20 and 0.22 ns sized | own check |
| Hold margins sized from measurement, no endpoint meeting the global-route margin failing after extraction | none | clock tree missed: 0.14 ns carried against 0.15 ns sized; global route 0.13 against 0.12 met; SRAM inputs 0.09 ns carried against 0.09 sized, below the stage margins (open; the record gave 0.14 while the SRAM pins' uncertainty replaced the clock's) | own check |
| Hold buffers | this release: at most 420 | 732 (missed, Known limitations; release 1.2: 396) | own check |
| Core clock insertion delay | release 1.2's: at most 2.2 ns | 2.02 ns mean latency at the slow corner by sign-off (release 1.2: 1.75 ns), the shields' load on the trunk; `make clock-baseline` was not run on this release | sign-off |
| Core clock skew with derates, slow corner | release 1.2's: at most 200 ps | 358 ps by sign-off's skew figure (release 1.2: 260 ps by that figure, 380 ps by `make clock-baseline`); missed as in release 1.2 (Designed core clock tree) | sign-off |
| DRC, LVS, antennas | clean | clean (main rule sets; sign-off takes the kit's SRAMs as black boxes); the kit's extra rule sets clean on the release's GDS | sign-off, `make check-extra-rules` |
| Density | the kit's rules, after fill | every rule passes but TM2.c (TopMetal2 0%, which belongs to the chip); release 1.2 failed 13 rules | `signoff/ingoda_dfe_density.toml` |
| Scan | full scan, eight chains, none across domains | 7,977 scan flip-flops in 6 + 1 + 1 chains, shifted through on the routed netlist; every clock gate opened by `scan_en`; 204 spare flip-flops tied off, on no chain | own checks |
| Resets | each domain cleared by its own reset only; a designed distribution | no register cleared by another domain's reset apart from synchronizer first stages; trees of buffers held from repair; the core takes the held sample word, which the sample reset clears, outside a synchronizer (mended in release 1.5) | own checks |
| Equivalence and RTL comparison | equal | pass | sign-off |
| Bench, coverage, mutants, gate-level | pass | pass | sign-off |
| Coupling noise on the quiet trees | none in the specification; this release: the check passes on every tree | passes on 5,907 nets; smallest margins 0.269 V core clock, 0.336 V register clock, 0.428 V sample clock, 0.270 V scan enable, 0.292 V core reset, 0.406 V register reset, 0.473 V sample reset, against 0.264 V (Coupling on the quiet trees) | own check |
| Spare cells | this release: a full group within a stated distance of every register | 1,530 spares in 102 groups of 15, 25,910 um2, 0.33 uW leakage at the typical corner; every register and clock gate within 147.0 um of a group | flow, own check |
| Engineering changes | the flow's ECO file per block | releases 1.4 and 1.5 are functional changes made on spares alone through `make eco-synth`, `make eco` and the change's own sign-off, release 1.5 following release 1.4 (Release 1.4 run, Release 1.5 run); rehearsed before on release 1.3's layout with a spare buffer and a resize (ECO rehearsal) | sign-off, own checks |

### Changes from release 1.4

The sample reset no longer clears the held sample word, only its change flag, so it can't change the word while the core takes it into its queue (interface specification, Resets; design review, D1). On the layout the 32 held word flip-flops' clear pins leave the sample reset tree's five leaves for four nets held at 1 by spare inverters whose inputs stay on their tie-low nets, eight pins to a net. The change set `held_word` follows `read_clear` and starts from its result, and its patched copy takes both patches. The reset domain check now also fails where a register, clock gate or SRAM captures, outside a synchronizer, data from a register that another domain's reset clears. It names `held_word_q` captured by `entry_data_q` on release 1.4's layout and netlist, and passes on the change.

The flow gives the SRAM clock pins the clock's own hold uncertainty plus the SRAMs' margin over the stage's while hold is repaired, because an uncertainty set on a pin replaces the clock's. Each stage writes the margins that it applied, and `make check-hold-margins` judges the SRAM inputs' margin from them. Release 1.3's layout was repaired with the uncertainty that replaced the clock's, so its SRAM inputs carry 0.09 ns where 0.14 ns was recorded. The release keeps that layout, and the block's setting states the 0.09 ns (design review, D2). The comment on the core clock trunk gives its 16 taps.

### Changes from release 1.3

A read of `OVERRUNS` or `ERROR_DROPS` returns the count and clears it in the same core cycle, and `REVISION` at 0x06 reads 1 (interface specification, Registers). The change was made on release 1.3's routed layout in the metal layers alone: two pins of the counters' clear gates move onto a spare inverter of `perform_access`, and the read data's address term for 0x00 moves onto a spare a21oi and nand2 that add 0x06 to it. The gate-level patch was derived from the two RTLs and held to release 1.3's nets by `expect` edits (Release 1.4 run). While the touched nets are routed, every other net is held as a special net, so that none of the 49,557 others moves. The change's GDS keeps release 1.3's fill and redraws the metal fill only near the changed metal. The taken spares leave the free count, and `make eco-checks` runs release 1.3's own checks on the result. `make check-eco-counters` proves the counters at the sequencer's ports, since no bench can place an event in the cycle of a clearing read. The hand-off views are written from the change's database, and the abstract equals release 1.3's.

### Changes from release 1.2

The placement holds 102 groups of spare cells on a 150 um grid, each of two scan flip-flops with reset, a mux2, three nand2, two nor2, an xor2, an a21oi, an o21ai, an a22oi, two inverters and a buffer of drive 4, fixed at legal sites with every input tied low (specification, Spare cells). Every stage stops on a spare that changed, moved or lost its tie, and repair, hold fixing and scan stitching leave them alone. `make eco` applies the block's change sets of `flow/ingoda_dfe/eco.tcl` to the routed database, either on spares alone (metal-only) or with cells added, removed or resized (all-layer), and its sign-off configurations hold the result to the release by their `[frozen]` tables (Flow guide, Engineering changes; ECO rehearsal).

The core clock trunk's upper levels are routed at four times the minimum spacing, and a ground wire beside each straight run is drawn after routing, tied to the Metal5 ground stripes. The first H level's glitch fell from 0.328 to 0.185 V (specification, Trunk wiring). The clock gates move among their registers before the reset and scan enable trees are built, and each tree leaf spans at most 80 um on a `sg13g2_buf_4` (specification, Reset and scan enable trees). The coupling check now judges the sample and register clock trees too, and passes on every tree (Quiet trees and the trunk's shields). The shields add 0.69 mW to the clock tree and delay its H levels.

Global route repairs setup to 1.0 ns and gives the slack beyond it back as smaller cells, which brings setup to +1.068 ns where release 1.2's global route repaired only to 0.41 ns (Designed core clock tree). The rows' gaps take the kit's decap cells before detailed routing, and the GDS gets fill on the kit's filler layers, so that the density rules pass (specification, Fill; Release 1.2's layout with fill). The stages carry the margins that this release's first build sized (Release 1.3 run).

## Known limitations

- The capacitance correlation target is missed (72.0% against 90%). The rule-based estimate sees the neighbours of the global routes but not the coupling that detailed routing makes. Keeping the next track free beside long nets brought it to 92.8 and 93.1% on release 1.1's candidates, but its detours broke the placement margin, the coupling allowance and, on one candidate, an SRAM input's slew limit, so it is left unset (Capacitance correlation attempts).
- The hold margin behind the clock tree is missed by 10 ps: the largest loss of a near-critical endpoint from the clock tree stage to extraction, 0.143 ns on the scan path into `g_lane[1].u_lane.acc_q_q[7]`, sizes 0.15 ns against the 0.14 ns carried. The trunk's shields are drawn after routing, so no estimate before them sees their load, and scan paths between gates hung on different trunk levels lose hold at the fast corner when they come. Carrying 0.10 ns sized 0.13 ns (run 50); carrying 0.14 ns sized 0.15 ns (run 51), since the margin moves which endpoints are near-critical.
- At most 420 hold buffers, this release's target, is missed: 732 buffers for the hold margins above (run 51), 484 at 0.10 ns at global route (run 50) and 329 at 0.08 ns, where sign-off's hold failed by 4 ps (run 47). The cause is the same late load of the shields.
- Power on the workload is 2.8% above release 1.2 against the 1% allowed: 44.3 against 43.1 mW. The clock tree takes 0.69 mW more, the shields' capacitance and the slower edges it gives the taps' trees, setup repair to 1.0 ns 0.36 mW and the hold buffers 0.08 mW; the decap cells leak 0.06 mW and the spares 0.3 uW. Giving the slack beyond 1.0 ns back as smaller cells held a trial without spares or decap cells to 0.5% (run 49); with them both builds of this release came to 2.8% (runs 50 and 51).
- The skew target of release 1.2, 200 ps with derates at the slow corner, stays missed: with 5% derates late and early and no credit for the common trunk, two registers 2 ns from the port part by 0.2 ns before any real difference between their branches (Designed core clock tree).
- Sign-off's RTL comparison failed on the first build of this release twice in a row and passed on the release build, with the same RTL and flow but for the margins. When it fails it reads the RTL a second time, optimised, and pairs none of the registers of two-dimensional arrays (3,352 in all). The first build's final netlist was proved equal to the RTL by the project's equivalence check (Release 1.3 run).
- The fill is drawn in the GDS alone, after the flow's extraction. Timing, the coupling check and sign-off extract the routed DEF without it, so the fill's capacitance, kept the kit's fill spacing from every drawn wire, is not in any timing or noise figure.
- The coupling check takes every aggressor as switching at once, without timing windows, and does not follow a glitch through the next buffer (Coupling on the quiet trees).
- The feedback filter settles only under the start-up sequence of the interface specification: if it adapts while the feedforward taps are still training, it learns from wrong decisions. The bench part `late_path_feedback` (run `test=saturation,then=late_path_feedback`) applies the sequence on a channel whose strongest path comes three chips late, and its pilot signs agree on 99.0% of the first slot's second burst and on 100% of both bursts of the second slot, against a bound of 95% (Feedback adaptation on the late-path channel).
- The frozen bench's 16-QAM symbols never put a despread value on a slicer threshold, so a fault at -320 or 320 passed it. The slicer threshold bench puts -321, -320, -319, -1, 0, 319, 320 and 321 on the I and Q parts of even and odd codes of a 16-QAM slot, with adaptation off and the first feedback tap adding each chip's re-spread decision to the chip 20 later, so that every decision shows at `chip_i` and `chip_q`; the reference model plans the words and its decisions are checked against the specification's levels. It fails at the chip outputs on a slicer that gives -15 at -320 (`make check-slicer-bad`), and, run by hand, on the same fault in the Q part and on a slicer that gives 5 at 320. Since it sits beside the frozen bench, `signoff run --release` does not count it.
- Five mutants survive the mutant check, each unseen at the ports (Review fixes and the full pass). On release 1.5's change a sixth survives in the changed logic, `u_sample_input.held_word_q[9]` stuck at 1 on its hold path, which no legal stream shows, because the core takes every word before the next sample clock edge (Release 1.5 run). The release run of release 1.4 listed `u_sequencer.slot_valid_q` never reset, which the change's first sign-off run of the same design had proved equivalent; in that release run the proof reached its processor limit without an answer (Release 1.4 run).
- No bench run can place an overrun in the cycle of a clearing read or write, and none drops an error, so the clearing counters' rule for that cycle and every `ERROR_DROPS` count rest on the formal check at the sequencer's ports (`make check-eco-counters`) alone (design review, C4, C10, C12 to C15).
- A read of a counter that a register-domain reset abandons after the core has performed it clears the count, which is then lost. The interface specification says so; no bench run abandons such a read (design review, C11).
- The SRAM inputs carry 0.09 ns of hold margin over their constraints behind the clock tree and at global route, below the stages' 0.14 and 0.13 ns, because release 1.3's layout was repaired while the SRAM pins' uncertainty replaced the clock's, and releases 1.4 and 1.5 keep its cells. Measured on the change, their largest loss to extraction sizes 0.07 ns, so they meet their own sized margin (`signoff/pending`, Release 1.5 run).
- The four nets that hold the held word's clear pins at 1 reach up to 134 um from their spare inverters (`sg13g2_inv_1`), where tie nets keep within about 100 um. The coupling check takes a clear pin behind a tie cell, through inverters, as tied off and does not judge these nets.
- Release 1.3's layout, which `make signoff` rebuilds as the start, fails the reset domain check on the held word, as it should; only the change's result passes it.
- The floorplan check's utilization judges placed cells, so on the change's routed layout it is reported and not judged; the placed figure of release 1.3, 53.7%, stands for the change, which keeps every cell.
- The change's SDC views name another reference pin for the register clock's port budgets than release 1.3's (`hold_addr[0]` for `hold_wdata[31]`), since the budgets count from the registers' mean clock arrival and the change's parasitics move which register stands for it; the files are otherwise equal line for line, and their read-back check passes.

## RTL freeze

The RTL is frozen at commit `670b3f6` ("Add the RTL of every unit with the decision delay"), after the first full sign-off run on a routed layout found no fault that calls for an RTL change: bench, coverage, mutants, gate-level simulation on both netlists, equivalence and the RTL comparison pass. An RTL change from here on needs a reason from a report, a review or a failing test.

These changes were made after the freeze, each for the reason given:

| Commit | Change | Reason |
|---|---|---|
| `e4105c9` | strobes count only after a word has been taken; a foreign reset clears only a synchronizer's first stage, and the core's view of the sample reset comes through its own synchronizer | review cases R12 and R13 (design review), `test=strobe_discard` and `make check-reset-domains` failing on the frozen RTL |
| `457b968` | the ready views keep their last stage through their own domain's reset | `test=sample_reset` failing: the first capture after a sample reset came a sample clock late |
| `9a1aa47` | the synchronizer's last stage has no reset where none is wanted, in place of a clear tied high | the constant asynchronous clear in the RTL |
| `824eb48` | a strobe's offset and modulation are captured on every strobe | sign-off's RTL comparison left 3,352 registers unpaired (Review fixes and the full pass) |

Run 13 signed off the RTL of commit `fbbeb1a`, which holds all four, and releases 1.0 to 1.3 were built from the same RTL, unchanged since. Releases 1.4 and 1.5 keep it too: their changes are the patches `eco/read_clear.patch`, for the interface specification's changed registers, and `eco/held_word.patch`, for the held word that the sample reset cleared while the core took it, which make applies to a copy of the project.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes (`integration.rst`, with tables in `doc/generated/` written by `doc/integration_tables.py`), the flow guide for a new block (`flow_guide.rst`), the correlation and margin record (`correlation.rst`) |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it |
| `eco/` | the RTL, model and testbench patch of each functional change (`read_clear.patch`, release 1.4; `held_word.patch`, release 1.5) |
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

It runs `signoff run signoff/ingoda_dfe.toml --only lock,design,bench,coverage,mutants`, whose bench and mutant runs include the 16-QAM slicer's threshold bench (`tests/bench/ingoda_dfe_slicer_tb.sv`, an extra bench that counts for coverage and mutants but not at a release), that bench's failure on a slicer that gives -15 at a despread value of -320 (`make check-slicer-bad`), synthesis through global and detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its failure on a damaged layout, scan shift through the placed netlist and the four-state reset check, each with its failure on a bad case, the reset domain check on the frozen RTL's placement, where it must name the held sample word, on the release's change synthesized from its patches, where it must pass, and on that netlist damaged, the endpoint check's failure on shift constraints without the functional inputs' bound, the tie net check's failure on a damaged layout, the hold margin check's failure on two bad cases, one with an SRAM pin uncertainty that replaces the clock's, the clock baseline's power split failing on bad tables, the equivalence of the placed netlist with the RTL and the equivalence check's failure on a netlist with one gate's enable inverted, and `signoff run --early` on the placed DEF. It ends with a line `N passed, N failed`.

Other targets: `make synth` (with clock gates inferred from register enables; `CLOCK_GATING=0` leaves them out), `make floorplan`, `make place`, `make cts`, `make route`, `make final` (routed DEF, GDS with fill on the kit's filler layers, and picture; `make check-fill-bad` must see the fill step refuse settings outside the kit's fill rules), `make trunk-picture` (the core clock trunk on the routed layout), `make views` (for hand-off, from the current release's change, or with `VIEW_SOURCE=build/ingoda_dfe/final` from the release's layout: GDS, abstract LEF, netlists with and without physical cells, SPEF and a timing model at the slow, typical and fast corners, a scan shift timing model at the slow and fast corners, and each mode's SDC), `make check-views-gds`, `check-views-lef`, `check-views-timing` (with the shift models' `check-views-timing-shift`) and `check-views-sdc` (the views' own checks, each with a `-bad` twin), `make integration-tables INTEGRATION_RUN=NAME` (the integration notes' tables from the named build and its sign-off report), `make signoff` (rebuild, the whole sign-off run and the project's own checks, the scan shift on the routed netlist, then the current release's change `RELEASE_ECO`: its sign-off run and the own checks on its result), `make check-extra-rules` (the kit's extra DRC rule sets, which the main run leaves out as a release of this size does), `make clock-baseline` (the clock trees and power split of a routed build against its sign-off run, `checks/clock/README.rst`, with a `-bad` twin), and the project's own checks `make check-floorplan`, `check-scan`, `check-reset-x`, `check-reset-domains`, `check-ties`, `check-spares`, `check-correlation`, `check-margins`, `check-hold-margins`, `check-current-density`, `check-coupling`, each with a `-bad` twin that must see its check fail, and `make correlation-fit-rules` (the layer factors of the rule-based estimates). Engineering changes on the released layout run with `make eco ECO=NAME` (a change set of `flow/ingoda_dfe/eco.tcl` into `build/ingoda_dfe/eco/NAME/`), `make eco-synth ECO=NAME` (synthesis of a copy patched with `eco/NAME.patch`, after the patch of the change that it follows), `make signoff-eco ECO=NAME` and `make check-metal-only ECO=NAME` (the start against release 1.3's recorded digest, then cells, layers below Metal1 and metal fill against the start, `checks/eco/README.rst`, with a `-bad` twin, as have `check-eco-fill-bad` and `check-digest-bad`; `make digest-record` records a release's digest in `runs/`), `make eco-checks ECO=NAME` (release 1.3's own checks on the change's result, with the formal check of the clearing counters `check-eco-counters` and its `-bad` twin), `make eco-views ECO=NAME` (the change's hand-off views with their checks and the abstract held equal to release 1.3's), `make eco-extra-rules` and `make eco-density` (the kit's extra rule sets and density rules on the change's GDS) and `make signoff-eco-release ECO=NAME` (the release bars on the change's configuration); the flow guide and `checks/eco/README.rst` describe them. Each stage writes its database under `build/ingoda_dfe/` and is redone only when the content of its inputs changes. The design has one level, so flat timing across a hierarchy does not apply. make takes the block by the variable `DESIGN`; the flow guide says what a new block writes.

Where the sign-off command does not measure a target, the project's own script stands in: the floorplan check for utilization with the keep-out, the keep-out, pin sides, macro orientation, chains and layers; the scan shift simulation; the four-state reset check; the reset domain check, which fails where another domain's reset can clear a register between its clock edges, or clear a register whose data another domain captures outside a synchronizer (`make check-reset-domains-change` runs it on the release's change, `check-reset-domains-frozen` on the frozen RTL); the correlation and margin records, with the hold margins; current density against the kit's DC limits; the coupling check, which bounds or simulates the glitch that neighbours can cause on each net of the reset, scan enable and clock trees at the fast corner. The kit's density rules run on the filled GDS with `signoff run signoff/ingoda_dfe_density.toml --only drc` (its own folder through `--out`), apart from the main run, like the extra rule sets. `make equivalence-synth` proves the synthesized netlist equal to the RTL, with the clock gates that synthesis infers, and stood in for sign-off's RTL comparison while that failed on release 1.1. `make check-wells` runs the kit deck's well tables on the block's own GDS; it stood in for sign-off's DRC while that reported markers inside the kit's SRAMs, and is kept as a target.
