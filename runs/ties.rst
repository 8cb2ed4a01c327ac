Tie cells by location
=====================

Every flop of the kit has a reset pin, so a register without a reset has
its ``RESET_B`` tied high. Synthesis ties all constants to two tie cells, one
high and one low, which drive 3,922 pins between them: 2,669 reset pins,
1,248 unused and test inputs of the SRAMs, and five data inputs. Synthesis
put eight buffers on these nets, and timing-driven global placement grew
them to 856 buffers and inverters. Repair then split the tie nets into 1,248 new tie
cells and left 486 buffers and inverters behind them. Release 1.1 (run 31)
was routed with 1,250 tie cells and 487 buffers and inverters on their nets,
which hold area and placement sites and do nothing else.

Fix
---

After global placement, scan stitching and the reset and scan enable trees,
placement now takes every buffer and inverter off the tie nets. Their loads
move to a tie net of the value they saw. It then splits each tie net's loads
by location into groups of no more than eight pins (``tree_fanout``, the
Liberty fanout limit) within a half perimeter of 100 um
(``tie_span_limit``), and drives each group from a tie cell of the same kind
at the group's centre. Detailed placement legalizes the new cells. The
original tie cells are removed, and the new cells and nets are kept from
every later repair. The first try without the span limit left groups of
eight that spanned up to 849 um, so the limit was added. It costs 79 tie
cells.

Placement, global route and detailed route stop with a ``FAIL ties`` line
when a buffer or inverter sits on a tie net, when a tie cell drives more than
eight pins, or when a tie cell or net is open to repair. The global route
stage checks the clock tree stage's database as it opens it, so the clock
tree stage is checked without a change to its script. ``make check-ties``
runs the same check on the placed database, and ``make check-ties-bad`` must
see it fail on a copy with a buffer on a tie net, a tie cell driving 16 pins
and a tie net open to repair.

Run
---

The baseline was built on the parent commit in an empty build folder with
``make place TOOL_THREADS=4`` and then ``make final TOOL_THREADS=4``. Its tie
counts, placed area and clock tree equal those of release 1.1's databases.
Run 32 ran the same two commands with the tie step, from the floorplan on
and from the same synthesized netlist. The placement log reads::

  ties: 856 buffers and inverters taken off the tie nets
  ties: 2 tie cells replaced by 570, each driving at most 8 pins within 100 um

and every stage's tie report reads the same as the detailed route's::

  final: 570 tie cells, at most 8 pins each
  final: widest tie net spans 111.8 um
  final: 0 buffers and inverters on tie nets
  final: 0 tie cells over 8 pins
  final: 0 tie cells or nets open to repair

The widest span is measured after legalization, with the tie cell. Of the
570 tie cells 440 tie high and 130 tie low, and 454 of them drive eight pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Run 32
   * - Tie cells, placed and routed
     - 1,250
     - 570
   * - Buffers and inverters on tie nets, placed and routed
     - 486 and 487
     - 0 and 0
   * - Placed standard cell area
     - 952,845 um2
     - 945,248 um2
   * - Placed utilization, cells and SRAMs over the core
     - 50.63%
     - 50.37%
   * - Placement WNS, ideal clocks
     - +0.857
     - +0.900
   * - Clock tree WNS, setup at slow and hold at fast
     - +0.696, +0.130
     - +0.656, +0.130
   * - Clock buffers built, core clock
     - 2,327
     - 2,639
   * - Hold buffers at the clock tree stage
     - 411
     - 846
   * - Global route wire length
     - 4,247,236 um
     - 4,236,351 um
   * - Global route overflow
     - 2
     - 3
   * - Extracted WNS, setup at slow and hold at fast
     - +0.856, +0.079
     - +0.903, +0.070
   * - Routed cell area
     - 1,477,130 um2
     - 1,481,630 um2
   * - Detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - Stage wall time: place, clock tree, global route, detailed route
     - 16, 106, 34, 28 s
     - 20, 117, 33, 24 s

WNS figures are in ns with 5% derate and come from ``place_summary.rpt``,
``cts_summary.rpt`` and ``final_summary.rpt``. The electrical reports of the
clock tree, global route and detailed route stages list no slew,
capacitance or fanout violation, and the same report with placement
estimates, run by hand on the placed database, listed none either. The layout tool still warns that 184 tie cells hold too
many pins or too much wire and leaves them as they are. That is its own
preference for one tie cell per pin, not a limit of the library, whose only
limits on a tie output are 0.3 pF and a fanout of eight.

The clock tree and hold figures moved more than the tie cells explain. The
placement before the tie step is the same in both runs, and detailed
placement moved 1,823 of 8,006 flops by 0.49 um on average and 16.7 um at
most. Yet the tree builder made 312 more clock buffers and hold repair put
in twice as many buffers. Builds of this flow on earlier commits gave up to
2,830 clock buffers, which suggests that the tree builder reacts this
strongly to small moves. The cause was not examined further. Setup and hold
are met at every corner, and the routed cell area rose by 4,500 um2 (0.3%).
The stage times were taken from the logs of runs that other jobs slowed at
times, and are only a guide.

``make equivalence-place`` found the placed netlist equivalent to the RTL in
46 s, so the constants reached every former load of the removed buffers and
inverters with the right value.

Not checked
-----------

The coupling check covers the reset, scan enable and core clock trees and
was not run on the tie nets, whose wires the span limit keeps near a reset
tree leaf's length. Sign-off was not run on this layout. A tie net that also
drives a port keeps its original cell where it stands, and no tie net of
this block does.
