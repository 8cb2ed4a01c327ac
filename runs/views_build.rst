Views build
===========

The layout of commit ``acbb6f1`` was rebuilt with ``make final`` on three
threads, synthesis to GDS in about four minutes, and the hand-off views
were written from it with ``make views``. Sign-off then ran its power and
IR checks alone on this layout (``signoff run --only power,ir``). Cell
area (1,578,510 um2, 56%), power (67.47 mW) and static drop (0.051% on
VDD, 0.055% on VSS) equal those of run 13, so this is run 13's layout.

.. code-block:: text

   final: func_slow  setup WNS   1.418 TNS     0.000, hold WNS   0.164 TNS     0.000
   final: func_fast  setup WNS   3.184 TNS     0.000, hold WNS   0.030 TNS     0.000
   PASS  power        5 of 5 items passed, 893 s
   PASS  ir           2 of 2 items passed, 1361 s

Abstract
--------

``write_abstract_lef -bloat_occupied_layers``, as the earlier views target
used it, blocked the whole outline on every layer from Metal1 to
TopMetal2, the keep-out included. The floorplan puts an obstruction on
every layer in the keep-out, and the grid fills the upper layers. The
abstract now keeps the obstructions on Metal1 to Metal5 less the keep-out
and adds an L-shaped overlap outline. ``make check-views-lef`` passes all
13 of its checks on it.

Keep-out in the GDS
-------------------

``make check-views-gds`` found the NWell of the cells at the ends of the
rows beside the keep-out inside it:

.. code-block:: text

   FAIL keepout/shapes: 87 shapes on layer 31/0 within (1821.675,1012.095;1821.84,1338.51)

The floorplan shortens those rows exactly at the keep-out's west edge, and
the cells' NWell reaches 0.165 um past their outline. The floorplan check
passes because it measures cell outlines. Stopping the rows one site short
of the keep-out would clear it. The layout was not changed here, and the
miss is listed in ``signoff/pending``.

Timing models
-------------

The first models kept the functional constraints' 5% derates, which the
layout tool applies to the model's checks but not to its clock-to-output
arcs. Compared port by port with the block at the slow corner, both with
every derate off, the largest difference in each group was:

=================================  ==============  ===================
Port group, slow corner            Derates kept    Derates taken off
=================================  ==============  ===================
Samples in                         148 ps          39 ps
Slot timing in                     275 ps          32 ps
Register port                      120 ps          11 ps
Equalized chips out                10 ps           10 ps
=================================  ==============  ===================

The models are now written without derates, and every corner lies within
39 ps of the block (``make check-views-timing``). Against the block's
``set_max_delay -ignore_clock_latency`` on the resets, the models'
recovery arcs differed by up to 3.5 ns, since a model measures them from
its clock pin. The comparison therefore times the resets as recovery
against their clocks, where they agree within 4 ps.

Parasitic corners
-----------------

The kit's max, nominal and min extraction rules gave this block 1,335,
1,196 and 1,055 pF, against 470 pF from the flow's rules, on which every
stage and sign-off's correlation rest. They were not used directly. Their
spread sets the slow and fast factors on the nominal extraction
(``flow/ingoda_dfe/views.tcl``).

Constraints read back
---------------------

Both mode files read in the open timer on the hand-off netlist and
parasitics without a message. Read once more by hand on the nominal
parasitics with the slow cells, the functional mode has +0.923 ns of
setup slack, where the stage's own summary above shows +1.418 ns. The
final stage runs ``extract_parasitics`` but neither ``write_spef`` nor
``read_spef``, and only those bring an extraction to the timer, so its
reports time estimated wires. This was not changed here.

Not checked in this build: LVS of either netlist, the current density
check, and a chip-level placement of the abstract.
