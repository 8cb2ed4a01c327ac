Runs
====

Every run that decided something has a record beside this table. Slack
figures are at the slow corner (1.08 V, 125 C) with 5% derate, in ns.
Placement figures use ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - synthesis, 2 and 3 lanes
     - +0.16 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 1,276,128 um2 at 2 lanes
     - First synthesis and lane count
   * - 2
     - placement, stopped by the endpoint check
     - not reported
     - not reported
     - not timed
     - not routed
     - not routed
     - die 2159 x 1349 um
     - First placement
   * - 3
     - placement
     - +0.846
     - 0
     - not timed
     - not routed
     - not routed
     - cells 939,424 um2, macros 484,043 um2, 52.1%
     - First placement
   * - 4
     - global route, stopped on congestion
     - not reached
     - not recorded
     - 0.083 hold miss before repair
     - 53,607
     - not routed
     - 1,455,069 um2, 51%
     - First routed layouts
   * - 5
     - detailed route
     - +1.475 (flow)
     - 0
     - -0.108 at SRAM inputs
     - 6
     - 17,222 Via4 minimum cut
     - not recorded
     - First routed layouts
   * - 6
     - detailed route, partial sign-off
     - +1.475 (flow)
     - 0
     - +0.137 slow, +0.009 fast
     - 4
     - 0
     - 1,464,061 um2, 52%
     - First routed layouts
   * - 8
     - detailed route, partial sign-off
     - -0.042 (sign-off)
     - -0.08
     - met at every corner
     - 6
     - 0
     - 1,577,784 um2, 56%
     - First routed layouts
   * - 9
     - full sign-off
     - met (sign-off)
     - 0
     - met
     - not recorded
     - see record
     - not recorded
     - First sign-off
   * - 10
     - full sign-off
     - met (sign-off)
     - 0
     - met
     - not recorded
     - see record
     - not recorded
     - First sign-off
   * - 11
     - review fixes, sign-off without bench and DRC
     - +1.544 (flow)
     - 0
     - +0.184 slow, +0.057 fast (flow)
     - not recorded
     - not run
     - 1,576,648 um2, 56%
     - Review fixes and the full pass
   * - 12
     - placement repaired to 1.86 ns, to final
     - +1.292 (flow)
     - 0
     - +0.136 slow, +0.016 fast (flow)
     - not recorded
     - not run
     - 1,591,584 um2, 56%
     - Review fixes and the full pass
   * - 13
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +1.136 (sign-off)
     - 0
     - +0.193 (sign-off)
     - 2
     - 0
     - 1,578,510 um2, 56%
     - Review fixes and the full pass
   * - Views build
     - rebuild of ``acbb6f1`` with ``make final`` and ``make views``, sign-off's power and IR only
     - +1.418 (flow, estimated wires)
     - 0
     - +0.164 slow, +0.030 fast (flow)
     - 2
     - 0
     - 1,578,510 um2, 56%
     - Views build
   * - 14
     - closure flow, sign-off as a preview: electrical failed on an unbuffered reset port
     - +0.814 (sign-off), +0.741 (flow)
     - 0
     - +0.066 (sign-off)
     - 1
     - 0
     - 1,473,153 um2, 52%
     - Closure runs
   * - 15
     - flow library made block-neutral, SRAM hold margin 0.16 ns
     - +0.544 (flow)
     - 0
     - +0.085 fast (flow)
     - 2
     - 0
     - 1,472,991 um2, 52%
     - Closure runs
   * - 16
     - reset trees with strong upper levels
     - +0.547 (flow)
     - 0
     - +0.078 fast (flow)
     - 2
     - 0
     - 1,472,285 um2, 52%
     - Closure runs
   * - 17
     - rows short of the keep-out, hand-off views checked
     - +0.782 (flow)
     - 0
     - +0.087 fast (flow)
     - 1
     - 0
     - 1,474,426 um2, 52%
     - Closure runs
   * - 18
     - port nets held, scan enable tree, own checks
     - +1.086 (extracted), +1.022 (flow)
     - 0
     - +0.073 fast (extracted)
     - 3
     - 0
     - 1,486,363 um2, 52%
     - Closure runs
   * - 19
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; views' chain trace failed
     - +1.086 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 3
     - 0
     - 1,486,363 um2, 52%
     - Release run
   * - 20
     - release: ``make signoff`` from a clean checkout, SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - +0.856 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 3
     - 0
     - 1,487,151 um2, 52%
     - Release run, Clock tree and power baseline
   * - 21
     - rule-based estimates at every stage (from placement on run 20's netlist)
     - +0.890 (extracted)
     - 0
     - +0.068 fast (extracted)
     - 1
     - 0
     - 1,471,269 um2, 52%
     - Capacitance correlation attempts
   * - 22
     - 21 with lower setup and hold margins; margin check fails
     - +0.760 (extracted)
     - 0
     - +0.071 fast (extracted)
     - 2
     - 0
     - 1,471,063 um2, 52%
     - Capacitance correlation attempts
   * - 23
     - 21 with lower hold margins
     - +0.708 (extracted)
     - 0
     - +0.074 fast (extracted)
     - 1
     - 0
     - 1,469,188 um2, 52%
     - Capacitance correlation attempts
   * - 24
     - trees' buffers held, long branches repeated
     - +0.955 (extracted)
     - 0
     - +0.064 fast (extracted)
     - 2
     - 0
     - 1,475,435 um2, 52%
     - Capacitance correlation attempts, Coupling on the quiet trees
   * - S1, S2
     - trials of the long-net spacing rule on run 21's clock tree
     - +0.843, +0.755 (extracted)
     - 0
     - not measured
     - 270 before rerouting (S2)
     - 0
     - 52%
     - Capacitance correlation attempts
   * - 25
     - first release candidate, with the spacing rule; sign-off fails on an SRAM input's slew
     - +0.668 (extracted)
     - 0
     - +0.067 fast (extracted)
     - not recorded
     - 0
     - 1,483,370 um2, 52%
     - Capacitance correlation attempts, Coupling on the quiet trees
   * - 26
     - 25 with shorter tree branches and spaced memory taps; flow only
     - +0.753 (flow)
     - 0
     - +0.095 fast (flow)
     - not recorded
     - 0
     - 1,484,344 um2, 52%
     - Coupling on the quiet trees
   * - 28
     - 26 with detours routed again; margin, coupling and RTL comparison fail
     - +0.527 (extracted)
     - 0
     - +0.080 fast (flow)
     - not recorded
     - 0
     - 1,479,576 um2, 52%
     - Capacitance correlation attempts
   * - 29
     - candidate without the spacing rule; coupling fails on a memory tap net
     - +1.074 (extracted)
     - 0
     - +0.086 fast (flow)
     - 3
     - 0
     - 1,495,025 um2, 53%
     - Coupling on the quiet trees
   * - 30
     - 29 with the memory taps' drivers strengthened; RTL comparison fails
     - +1.159 (extracted)
     - 0
     - +0.062 fast (extracted)
     - not recorded
     - 0
     - 1,493,202 um2, 53%
     - Coupling on the quiet trees, Release 1.1 run
   * - 31
     - release 1.1: ``make signoff`` from a clean checkout; sign-off fails only on the RTL comparison (``tool:`` row)
     - +0.935 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 2
     - 0
     - 1,477,130 um2, 52%
     - Release 1.1 run
   * - 32
     - 31 with tie cells by location and kept from repair; flow only
     - +0.903 (extracted)
     - 0
     - +0.070 fast (extracted)
     - 3
     - 0
     - 1,481,630 um2, 52%
     - Tie cells by location
   * - 33
     - 32 with clock gates inferred in synthesis; flow and sign-off's rtl, equiv, power, slack and electrical checks
     - +0.723 (sign-off)
     - 0
     - +0.062 (sign-off)
     - not recorded
     - not recorded
     - 1,426,434 um2, 50%
     - Clock gating in synthesis
   * - 34
     - clock tree stage only: trunk with a port buffer, 64 taps, delay cells
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - Designed core clock tree
   * - 35
     - 16-tap trunk, buffers behind spread gates; sign-off's clocks check fails on one pin's slew
     - +0.588 (sign-off)
     - 0
     - +0.072 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Designed core clock tree
   * - 36
     - 35 with stronger buffers behind spread gates
     - +0.636 (sign-off)
     - 0
     - +0.088 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Designed core clock tree
   * - 37
     - a buffer behind every small gate, branches evened at both corners
     - +0.940 (sign-off)
     - 0
     - +0.076 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Designed core clock tree
   * - 38
     - 37 with a 0.10 ns hold margin behind the tree
     - +0.756 (sign-off)
     - 0
     - +0.089 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Designed core clock tree
   * - 39
     - 38 with branches evened by mean arrival
     - +0.822 (sign-off)
     - 0
     - +0.083 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Designed core clock tree
   * - 40
     - 39 evened at the slow corner, bounded by the fast
     - +1.278 (sign-off)
     - 0
     - +0.075 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Designed core clock tree
   * - 41
     - 40 with hold margins of 0.08 ns at global route and 0.13 ns at the SRAM inputs
     - +1.282 (sign-off)
     - 0
     - +0.043 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Designed core clock tree
   * - 42
     - release 1.2: ``make signoff`` from a clean checkout; SIGNOFF PASS, and ``signoff run --release`` passes; own checks fail on the capacitance correlation and the coupling check
     - +0.947 (sign-off)
     - 0
     - +0.053 (sign-off)
     - not recorded
     - 0
     - 1,414,747 um2, 52%
     - Release 1.2 run, Designed core clock tree
   * - 43
     - routed trial: clock gates placed before the reset and scan enable trees, tree leaves within 80 um, trunk at four times the spacing
     - +0.596 (flow)
     - 0
     - +0.071 (flow)
     - not recorded
     - 0
     - not recorded
     - Quiet trees and the trunk's shields
   * - 44
     - 43 with setup repaired to 1.0 ns at global route; sign-off slack, power, clocks and electrical
     - +1.316 (sign-off)
     - 0
     - +0.066 (sign-off)
     - not recorded
     - 0
     - not recorded
     - Quiet trees and the trunk's shields
   * - 45
     - 44 with the trunk at six times the spacing and tree leaves on ``sg13g2_buf_4``
     - +1.071 (flow)
     - 0
     - +0.011 (flow)
     - not recorded
     - 0
     - not recorded
     - Quiet trees and the trunk's shields
   * - 46
     - 43's layout with ground shields drawn beside the trunk, coupling check only
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 (router's check)
     - not recorded
     - Quiet trees and the trunk's shields
   * - 47
     - shields in the flow, four times the spacing, ``sg13g2_buf_4`` leaves, setup repaired to 1.0 ns; sign-off routing, drc, lvs, antenna, slack and power
     - +1.329 (sign-off)
     - 0
     - -0.004 (sign-off, one scan path)
     - not recorded
     - 0
     - not recorded
     - Quiet trees and the trunk's shields
   * - 48
     - 47 with the setup slack beyond 1.0 ns given back as smaller cells at global route; sign-off slack and power
     - +0.966 (sign-off)
     - 0
     - +0.006 (sign-off)
     - not recorded
     - 0
     - not recorded
     - Quiet trees and the trunk's shields
   * - 49
     - 48 with a hold repair on the extracted block (815 buffers for 23 endpoints, dropped); then 48 with a hold margin of 0.10 ns at global route; sign-off slack, power and RTL comparison
     - +1.005 (sign-off)
     - 0
     - +0.030 (sign-off)
     - not recorded
     - 0
     - not recorded
     - Quiet trees and the trunk's shields
   * - 50
     - first release 1.3 build, commit ``cf37647``, ``make signoff`` from a clean checkout: SIGNOFF FAIL on the RTL comparison alone (twice); own checks fail on the placement setup margin and the hold margins; 484 hold buffers; the extra rule sets pass, density fails on TM2.c alone
     - +1.094 (sign-off)
     - 0
     - +0.040 (sign-off)
     - not recorded
     - 0
     - 999,638 um2, 54.7%
     - Release 1.3 run
   * - 51
     - release 1.3: commit ``45a9221``, ``make signoff`` from a clean checkout: SIGNOFF PASS, 29 passed; ``signoff run --release`` on the same layout
     - +1.068 (sign-off)
     - 0
     - +0.021 (sign-off)
     - not recorded
     - 0
     - 995,434 um2, 54.6%
     - Release 1.3 run
   * - 52
     - ECO rehearsal, metal-only: a spare buffer takes half of a net's loads on run 51's layout; whole sign-off run of the metal-only configuration
     - +1.039 (sign-off)
     - 0
     - +0.013 (sign-off)
     - not recorded
     - 0
     - unchanged
     - ECO rehearsal
   * - 53
     - ECO rehearsal, all-layer: one register resized on run 51's layout; sign-off frozen, equiv, slack, lvs and drc
     - +1.012 (sign-off)
     - 0
     - +0.033 (sign-off)
     - not recorded
     - 0
     - 1 cell resized
     - ECO rehearsal
   * - 54
     - release 1.4's change ``read_clear`` on run 51's layout, in development: first with the router free (1,405 other nets rerouted), then with every other net held; sign-off in parts
     - +1.045 (sign-off)
     - 0
     - +0.022 (sign-off)
     - not recorded
     - 0
     - unchanged, three spares taken
     - Release 1.4 run
   * - 55
     - commit ``43d7185``, ``make signoff`` from a clean checkout: release 1.3's layout rebuilt as run 51 and signed off (29 passed), the change on it signed off (SIGNOFF PASS, 30 passed); its build folder was lost before its ``signoff run --release`` had finished
     - +1.045 (sign-off)
     - 0
     - +0.022 (sign-off)
     - not recorded
     - 0
     - 995,434 um2, three spares taken
     - Release 1.4 run
   * - 56
     - release 1.4: commit ``e0a888e``, ``make signoff`` from a clean checkout: release 1.3's layout rebuilt with run 51's figures and signed off (29 passed), the change on it signed off (SIGNOFF PASS, 30 passed), own checks with the counters' formal check; ``signoff run --release`` on the change
     - +1.045 (sign-off)
     - 0
     - +0.022 (sign-off)
     - not recorded
     - 0
     - 995,434 um2, three spares taken
     - Release 1.4 run
   * - 57
     - a new layout from the RTL with release 1.4's patch and the held word's mend merged and the fixed flow: routed, then sign-off's lock check failed on the changed model and testbench, which the specification locks; stopped
     - +1.040 (global route)
     - 0
     - +0.130 (global route)
     - not recorded
     - not signed off
     - not recorded
     - Release 1.5 run
   * - 58
     - release 1.3's layout rebuilt with the fixed flow library, byte for byte as before; the changes ``read_clear`` and ``held_word`` on it, the change's sign-off and own checks (trial of release 1.5)
     - +1.045 (sign-off)
     - 0
     - +0.022 (sign-off)
     - not recorded
     - 0
     - 995,434 um2, seven spares taken
     - Release 1.5 run
   * - 59
     - release 1.5: commit ``eb7a762``, ``make signoff`` from a clean checkout: release 1.3's layout rebuilt and signed off, the changes ``read_clear`` and ``held_word`` on it, the change signed off (SIGNOFF PASS, 30 passed), own checks; ``signoff run --release`` on the change, not finished
     - +1.045 (sign-off)
     - 0
     - +0.022 (sign-off)
     - not recorded
     - 0
     - 995,434 um2, seven spares taken
     - Release 1.5 run
