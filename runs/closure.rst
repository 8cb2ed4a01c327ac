Closure runs
============

Runs 14 to 18 took run 13's signed-off layout to the closure targets: a
fixed outline, hold margins sized from measurement, the flow's final timing
level with sign-off's, and a designed reset distribution. Each was built with
``make final`` from a clean clone of the commit named, six threads. The
"base" figures below come from run 13's commit rebuilt the same way, which
gives run 13's layout exactly (same cell area, power and sign-off slack).

=====  ===========  ===========================================================
Run    Commit       Change
=====  ===========  ===========================================================
14     ``a6cd4b2``  fixed outline, final timing on the extraction, sign-off's
                    Liberty, reset trees, hold margins 0.13/0.10/0.24 ns
15     ``7d9054c``  flow library made block-neutral, SRAM hold margin 0.16 ns
16     ``9b8bf8b``  reset trees with strong upper levels and double spacing
17     ``ac42c8d``  rows stop one site short of the keep-out
18     ``b03e610``  port nets held from repair, scan enable tree
=====  ===========  ===========================================================

Fixed outline
-------------

The locked limits hold the outline from RTL freeze as a goal
(``die_area_um2`` at most 2,914,000 um2). The floorplan now takes
2159.04 x 1349.46 um as a setting and reports the utilization that it gives
the netlist (52.0% with the placement allowance, 51.0% without, on every run
here), and the floorplan check fails when the die differs from it. Run 17
also stops the rows beside the keep-out 0.48 um short of it, because the
cells' NWell reached 0.165 um into it (``make check-views-gds``, 87 shapes;
none on run 17).

Flow timing against sign-off
----------------------------

On the base layout the flow's final stage read 1.418 ns of setup slack and
sign-off 1.136 ns. The final stage extracted the block but never read the
result, so its timer had no wire parasitics at all. Three smaller
differences were found by timing the base layout in the layout tool with one
change at a time:

=====================================================  ===========  ===========
Final-stage timing of the base layout                  Setup, slow  Hold, fast
=====================================================  ===========  ===========
As the flow reported it (no parasitics read)           +1.418       +0.030
Flow's extraction read, nominal at both corners        +0.923       +0.203
Flow's extraction scaled 1.12 slow, 0.88 fast          +0.839       +0.182
Sign-off's parasitics, the kit's Liberty               +0.921       +0.172
Sign-off's parasitics and Liberty                      +1.135       +0.192
Sign-off, run 13                                       +1.136       +0.193
=====================================================  ===========  ===========

Sign-off extracts with the same rules and via resistances as the flow,
scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and
times with the platform's cell Liberty, an earlier revision than the kit's
that reads about 0.2 ns faster on the worst path. The final stage now writes
its extraction, scales it per corner and reads it for each corner's scenes,
and every layout stage reads the platform's Liberty. What remains is the
layout tool's own extraction against sign-off's, about 0.08 ns of setup on
the base layout; the release run gives both figures (correlation and margin
record).

Hold margins and hold buffers
-----------------------------

Hold repair carried 0.25 ns after the clock tree and at global route and
0.5 ns at SRAM inputs. Each stage's endpoint hold slack is now written per
mode and corner, each in a session of its own, and compared with the
extraction at the same corner (``make check-hold-margins``). A stage's
margin is the largest loss of an endpoint that repair left within 0.1 ns of
that margin, rounded up to 10 ps, and SRAM inputs are sized apart. Only the
fast corner has such endpoints, since slow-corner hold slack is 0.3 ns or
more everywhere.

====================  ============  ==========  ==========  ===========
Largest loss (ns)     Base layout   Run 14      Carried     Was
====================  ============  ==========  ==========  ===========
After the clock tree  0.130         0.111       0.13        0.25
At global route       0.097         0.087       0.10        0.25
SRAM inputs           0.160         0.142       0.16        0.50
====================  ============  ==========  ==========  ===========

The hold buffers of the base layout and of run 14, by the class of the pins
that each serves:

===========================================  ============  ======
Class                                        Base layout   Run 14
===========================================  ============  ======
Scan connections (shift mode) alone          6,341         227
Scan connections shared with logic or SRAMs  1,310         28
Functional register to register              539           32
SRAM inputs                                  152           204
Crossings                                    5             0
Resets                                       0             0
Other                                        14            1
Total                                        8,361         492
===========================================  ============  ======

Scan connections dominated, but not through chain order or skew: before any
hold repair, nine in ten of them had between 0.13 and 0.25 ns of hold slack
in shift mode (median 0.20 ns on connections within one leaf of the clock
tree, 0.18 ns across leaves), so almost every one fell under the old
0.25 ns margin and almost none under a margin sized from the measured loss. Run 14's
extracted hold slack is +0.105 ns in the functional mode and +0.051 ns in
shift mode at the fast corner, and no endpoint that met the global-route
margin misses hold after extraction. SRAM inputs gained buffers because the
SRAM margin is now applied as an uncertainty at both stages.

Reset distribution
------------------

On the base layout, repair had buffered the core reset's 5,241 reset pins as
chains 5 to 17 buffers deep. The placement stage now rebuilds every reset
net that drives more than eight reset pins as a tree: median cuts across the
longer side group the pins eight to a leaf buffer and the leaves eight to
the next level, the upper levels take four on strong buffers, and a strong
buffer beside the synchronizer drives the top. The tree is then kept from
later repairs. In run 14 repair strung the first version out again to depth
17, before its nets were held, so the nets are now held from the moment the
tree is built.

The layout tool's repair warned that switching neighbours could pull the
long upper-level nets to 0.73 of the supply. Fan-out four with strong
buffers and double spacing on those nets (run 16) still leaves the warning
on the placement estimate (0.66 of the supply on the root net), which does
not count the spacing rule. Splitting the long branches with repeaters was
tried as well and took the depth to 10 with the warning unchanged, so it was
not kept. The routed nets are not judged by this estimate, and no sign-off
check covers coupling noise.

======================  ===================  =======================
Core reset              Base layout          Run 16
======================  ===================  =======================
Depth to a reset pin    5 to 17 buffers      6 levels, every pin
Buffers                 919                  768
======================  ===================  =======================

The release run gives the recovery and removal slack at both corners.

Setup on the new flow
---------------------

The flow's final stage reads +0.741, +0.544, +0.547, +0.782 and +1.022 ns
on runs 14 to 18, against +1.135 ns for the base layout timed as sign-off
does.
Repair now works on sign-off's Liberty, about 0.2 ns faster than the kit's on
which the base layout was repaired, so the same margins leave less slack. The
setup margins are still met at every stage (``make check-margins`` on run 14:
sized 0.36, 0.20 and 0.15 ns against 0.36, 0.52 and 0.41 ns carried). The
worst paths run through the 25-level clock tree, whose insertion delay of
3.3 ns costs the derates about 0.3 ns less what reconvergence gives back.

Sign-off preview on run 14
--------------------------

Sign-off ran in full on run 14. Setup slack was +0.814 ns against the flow's
+0.741 ns, and hold +0.066 ns against the flow's +0.066 ns, both at the
fast corner in shift mode. Two checks failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  record       14 of 17 items passed

Setup repair at placement had moved the first reset synchronizer stage back
onto the port ``core_rst_n``, behind which buffer_ports had left a single
buffer. The nets of every input but the clocks, and of every output, are now
kept from repair once buffered (run 18). The record check compares with
run 13's figures and is met by recording the release run.

Scan enable tree
----------------

CI on run 17's commit failed the floorplan check: repair had strung the scan
enable out as a chain of 32 buffers and inverters, past the depth to which
the check traces a scan enable pin to its port. The tree builder now serves
any net that drives more than eight pins of one name, so the scan enable
reaches its 7,995 pins (scan flip-flops and clock gates) through six levels,
like the core reset. The floorplan check's bad case also had to follow an
inverter pair that repair put behind the port buffer of ``scan_in[6]``.

Run 18 gives +1.086 ns of setup slack extracted as sign-off extracts
(+1.022 ns in the flow), +0.073 ns of hold, 887 hold buffers (660 on scan
connections), and passes the floorplan, margin and hold margin checks.

Not checked
-----------

Runs 15 to 18 were not signed off; the release record gives the signed-off
run.
