Designed core clock tree
========================

Release 1.2 clocks the core from a trunk that the clock tree stage builds
from the floorplan (``flow/lib/trunk.tcl`` with the settings of
``flow/ingoda_dfe/clock.tcl``), and synthesis turns the registers' enables
into clock gates (Clock gating in synthesis). The specification derives the
tree (Core clock tree). This record gives the attempts that led to it and the
figures before and after, release 1.1's run (run 31) against release 1.2's
(run 42).

.. image:: images/trunk.png

The picture shows the trunk of run 42 highlighted on the routed layout: the
feed from the port on the south edge, the root, the two H levels and the 16
taps, and the branches to the large gates and the SRAMs' buffers.

Attempts
--------

Every attempt below ran on the gated netlist from the placement of the tie
step (Tie cells by location) on, in a working copy with 8 threads. Figures
marked CTS are the clock tree stage's own, on estimated wires. The others
come from sign-off's ``slack``, ``clocks`` and ``electrical`` checks or from
``checks/clock`` on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Tree
     - Result
   * - 34
     - Port buffer, three repeaters every 400 um, 64 taps, every gate on a
       tap or the trunk, branches evened with delay cells
     - CTS: registers at 1.86 to 2.40 ns, 10 to 16 levels, 533 hold buffers.
       The delay cells overshot and set the aim ever later.
   * - 35
     - No port buffer, one repeater every 650 um, 16 taps; gates with more
       than eight loads on the H levels, small gates on the taps with a
       ``sg13g2_buf_4`` where their loads span over 80 um
     - setup +0.588 ns, hold +0.072 ns; clocks check failed: 151.5 ps at
       the typical corner on a register whose gate's loads lay 800 um apart
   * - 36
     - 35 with ``sg13g2_buf_8`` behind the spread gates
     - setup +0.636 ns, hold +0.088 ns; clocks check passed
   * - 37
     - a ``sg13g2_buf_8`` behind every small gate; branches evened with
       buffers only, at both corners
     - setup +0.940 ns, hold +0.076 ns, 672 hold buffers, registers at
       1.72 to 1.97 ns, spread 0.431 ns with derates, 43.9 mW
   * - 38
     - 37 with a hold margin of 0.10 ns behind the tree
     - setup +0.756 ns, 421 hold buffers
   * - 39
     - 38 with branches evened by their mean arrival
     - setup +0.822 ns, 402 hold buffers
   * - 40
     - 39 evened at the slow corner, bounded by the fast
     - setup +1.278 ns, hold +0.075 ns, 453 hold buffers
   * - 41
     - 40 with hold margins of 0.08 ns at global route and 0.13 ns at the
       SRAM inputs
     - setup +1.282 ns, hold +0.043 ns, 423 hold buffers

Run 42, the release run, is not a repeat of run 41. It was built from a
clean checkout on the new outline (specification, Floorplan) and with the
shift mode's functional inputs bounded again, and its setup slack is
+0.947 ns where run 41's was +1.282 ns.

Run 42's worst setup path
~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs' worst paths run from a lane's ``window_3`` register, on a tap
branch, through the multiplier to a product register behind the lane's
product gate, which hangs on an H level. Sign-off's report
(``timing/func/slow_1p08V_125C/setup.rpt``, run 42, cut to the clock pins):

.. code-block:: text

   0.8471 ^ core_trunk_h_2/X (sg13g2_buf_16)
   1.0560 ^ core_trunk_h_2_0/X (sg13g2_buf_16)
   1.1567 ^ clock_balance_32/X (sg13g2_buf_2)
   1.3025 ^ clock_balance_9/X (sg13g2_buf_2)
   1.9063 ^ g_lane[0].u_lane.window_3$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   7.6532 ^ g_lane[0].u_lane.product_qi_q[0][22]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   ...
   8.1758 ^ core_trunk_h_3/X (sg13g2_buf_16)
   8.4388 ^ g_lane[0].u_lane.u_gate_product.u_cell/GCLK (sg13g2_slgcp_1)
   8.5742 ^ clock_balance_29/X (sg13g2_buf_2)
   9.1170 ^ g_lane[0].u_lane.product_qi_q[0][22]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.0414    clock reconvergence pessimism
   0.9472    slack (MET)

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Run 41
     - Run 42
     - Slack lost
   * - Launch clock, late
     - 1.914 ns
     - 1.906 ns
     - -0.008 ns
   * - Capture clock, early, less the period
     - 1.723 ns
     - 1.599 ns
     - 0.124 ns
   * - Common path credit
     - 0.072 ns (to ``core_trunk_h_0``)
     - 0.041 ns (to the root)
     - 0.031 ns
   * - Data path, clock pin to D
     - 5.549 ns
     - 5.747 ns
     - 0.198 ns
   * - Setup time
     - 0.343 ns
     - 0.332 ns
     - -0.011 ns
   * - Slack
     - +1.282 ns
     - +0.947 ns
     - 0.334 ns

The 0.33 ns has three causes. On the new outline lane 0's window registers
and its product registers fall in different quadrants of the H-tree, so the
launch comes through ``core_trunk_h_2`` and the capture through
``core_trunk_h_3``, and the common path ends at the root, which halves the
credit for it. The product gate's branch ends 0.12 ns earlier against the
tap branches than in run 41: the branches were evened on the clock tree
stage's estimated wires, and on the routed trunk the gate's short branch
from the H level came out faster than the tap branches with their three
more buffers. The data path is 0.20 ns longer, 0.17 ns of it in the window
register's fanout: six repair inverters (``inv_2`` to ``inv_16``) take
0.68 ns from its output to the first partial product gate, where run 41's
four buffers and inverters took 0.49 ns. The first two causes lie in the
trunk's structure on the new outline and the third in the placement.
Global route repaired setup only to its 0.41 ns margin, so nothing took
the loss back. Release 1.3 keeps the structure and repairs setup at
global route to 1.0 ns, which recovers the slack (Release 1.3 run).

Cause and fix
-------------

In release 1.1 the clock crossed the die in a chain of single buffers about
150 um apart, and the tree builder then balanced every register to the
farthest. The trunk carries the clock in strong buffers 650 um apart on
double-width Metal4 and Metal5, and the tree builder only covers a tap's
quarter of a quarter. That halved the depth and took about 1.1 ns off the
insertion delay.

The tree builder balances each tap's tree on its own. Runs 34 to 36 showed
branches 0.3 to 0.9 ns apart, set by how many pins a tap holds, by the large
gates' own trees and by the weak gates driving their registers over long
wires. Each small gate now drives one buffer, which gives its registers a
sharp edge and the tree builder a gate delay that hardly varies. The large
gates move up the trunk by their branch's length, and early branches get
buffers at their head. Delay cells were dropped after run 34: their delay
changed with load, and at the fast corner in another proportion than the
buffers', so branches even at the slow corner were uneven at the fast one
and hold repair followed.

Skew set setup in runs 37 to 39. The worst path ran from a free register of
a tap branch to a register behind the lanes' product gate, whose branch
ended 0.2 to 0.27 ns earlier (``timing/func/slow_1p08V_125C/setup.rpt``,
run 39):

.. code-block:: text

   Startpoint: g_lane[1].u_lane.window_3$_DFF_PP0_
   Endpoint: g_lane[1].u_lane.product_ii_q[0][21]$_DFF_PP0_
      ...  1.9888 ^ g_lane[1].u_lane.window_3$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      ...  9.2420 ^ g_lane[1].u_lane.product_ii_q[0][21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                        0.8219   slack (MET)

Evening the branches by their mean arrival at the slow corner, as long as
no branch comes late at the fast one, brought that branch level with the
rest and setup to +1.28 ns.

Before and after
----------------

Release 1.1 is run 31's layout and sign-off folder, release 1.2 run 42's.
Insertion delay and spread are the flow's extraction of each layout at each
corner, timed by ``make clock-baseline``. Depth counts the buffers between
the port and a clock pin, without the gates. The spread with derates is the
latest late arrival less the earliest early one under the 5% derates, which
is how the tree builder's report measures skew.

=========================================  ====================  ====================
Figure                                     Release 1.1 (run 31)  Release 1.2 (run 42)
=========================================  ====================  ====================
Depth, buffers from port to register       22 to 26              7 to 12
Depth with the gates                       23 to 26              8 to 13
Insertion, registers, slow corner          2.861 to 3.004 ns     1.695 to 1.896 ns
Insertion, SRAMs, slow corner              2.077 to 2.208 ns     1.102 to 1.149 ns
Insertion, registers, fast corner          1.214 to 1.293 ns     0.715 to 0.848 ns
Spread, slow corner                        0.143 ns              0.201 ns
Spread with derates, slow corner           0.437 ns              0.380 ns
Spread with derates, fast corner           0.205 ns              0.211 ns
Core clock tree buffers                    2,333                 2,170
Clock gates                                18                    1,111
Clock tree buffers, power                  16.434 mW             12.977 mW
Clock gates, power                         0.073 mW              2.122 mW
Registers, power                           33.562 mW             12.332 mW
SRAMs, power                               9.130 mW              9.128 mW
Combinational logic, power                 6.813 mW              6.561 mW
Tie cells and their buffers                1,737, 0.000 mW       569, 0.000 mW
Power on the workload                      66.012 mW             43.120 mW (-34.7%)
Setup slack, slow corner (sign-off)        +0.935 ns             +0.947 ns
Hold slack, fast corner (sign-off)         +0.075 ns             +0.053 ns
Hold buffers                               415                   396
Utilization, routed                        52.1%                 52.2% (new outline)
Wire length                                3,045,708 um          2,680,082 um
=========================================  ====================  ====================

Power is sign-off's, at the typical corner with the workload's activity,
split by ``make clock-baseline``. The clock tree buffers include the
buffers behind the gates (1,093) and the trunk's (22). Release 1.1's depth
with the gates counts its one level of RTL gates; in release 1.2 1,024
registers lie behind two gates, the RTL's and an inferred one.

What was missed
---------------

- Skew. With derates and no credit for the common trunk, two registers at
  1.9 ns part by 0.19 ns before any real difference between their paths
  (Core clock tree). Three trees were tried: the 64-tap tree with delay
  cells (run 34, 0.755 ns at the clock tree stage), the 16-tap tree evened
  by branch (run 37, 0.431 ns) and evened by mean arrival at both corners
  (runs 39 to 42, 0.380 ns in run 42). The spread that is left lies inside the
  taps' trees and between a gate's registers and the free ones. A tree under
  1.6 ns with branches equal within 10 ps would be needed, and a gate stands
  in front of 97% of the registers.

The hold buffer target was met, 396 against 415, after three settings: the
0.13 ns margin of release 1.1 (run 37, 672), 0.10 ns behind the tree (runs
38 to 40, 402 to 453) and 0.08 and 0.13 ns at global route and the SRAM
inputs (runs 41 and 42, 423 and 396). The count moves by some 50 between
runs that differ only in the balance, so it is near its limit: 162 of the
396 are on SRAM inputs, 154 on scan connections, where the chains' order
takes no account of the clock branches, and the rest on short register
paths between branches.

Not run
-------

- The sample and register clocks keep the tree builder's trees (four to
  six levels, 0.45 to 0.55 ns); their spread with derates is under 75 ps,
  so no trunk was built for them.
- The runs before 42 ran only sign-off's slack, clocks, electrical and, for
  run 37, power checks.
