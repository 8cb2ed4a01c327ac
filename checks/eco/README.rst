Metal-only change check
=======================

A metal-only change must leave the layout's cells and everything under the interconnect as they were, so that
only the metal masks are made again. ``metal_only.py`` compares the result of a change with its start, the
frozen layout that ``make eco`` copies into the change's folder, and fails on any difference below Metal1.

Running
-------

Run the change first, then::

    make eco ECO=NAME TOOL_THREADS=4
    make check-metal-only ECO=NAME TOOL_THREADS=4

The check reads ``start.def``, ``start.gds``, ``eco.def`` and ``eco.gds`` in ``build/ingoda_dfe/eco/NAME`` and
writes its log to ``logs/metal_only.log`` there. On Ingoda-DFE it takes about a minute on four threads.

What is compared
----------------

Every component of the start's DEF must be in the result's with the same master, location and orientation, and
the result may hold no component that the start lacks. This covers fill, tie and spare cells as well as logic.

The two GDS files are then compared layer by layer with an XOR in KLayout, in tiles of 400 um. The
interconnect layers are those that the kit's layer map (``sg13g2.map`` of the flow's platform) gives to
Metal1 to Metal5, TopMetal1, TopMetal2, their vias and their labels. Every other layer that either file holds
is compared, and each is named from the kit's layer properties (``sg13g2.lyp``). On Ingoda-DFE these are:

==================  ===========  ================================================
Layer               GDS number   Drawn by
==================  ===========  ================================================
Activ               1/0          cells
GatPoly             5/0          cells
Cont                6/0          cells (contacts up to Metal1)
pSD                 14/0         cells
DigiBnd             16/0         cells (boundary of the digital area)
SRAM                25/0         memories
NWell               31/0         cells
Recog.diode         99/31        antenna diode cells
prBoundary          189/4        cell outlines and the die
==================  ===========  ================================================

A layer that appears in only one of the files is compared against an empty one. The check fails when a layer
differs anywhere, and prints the number of differing polygons and the box around them.

A check that can't run fails: a DEF without a ``COMPONENTS`` section, a component line that can't be read, a
layer map without Metal1, or a start GDS without Activ, GatPoly and Cont shapes.

Checking the checker
--------------------

``make check-metal-only-bad`` runs the check twice and passes only when both runs fail:

* on the all-layer rehearsal, which the target runs first where it is not current (``make eco ECO=resize``), and
  in which one cell takes a larger drive, so that its master and the layers under it differ, and
* on a copy of that rehearsal's start in which ``tests/cases/metal_only_bad/damage.py`` moves one logic cell by
  one site, with its GDS written by the flow's own GDS step.
