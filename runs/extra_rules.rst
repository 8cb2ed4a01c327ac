Extra DRC rule sets
===================

The kit's extra DRC rules ran on the routed layout of commit ``acbb6f1``,
built again in its own checkout with the flow and RTL of run 13, through
``make check-extra-rules TOOL_THREADS=4``. Every set finished and none
found a marker. Sign-off's drc check passed, with 862 KLayout rules run in
2 h 17 min.

Run
---

Sign-off cuts the kit's extra deck into six sets, each holding some rules
and the derived layers that they use, word for word. Each set runs flat on
one thread, and four run at a time. The main deck's rules follow in the
same check, their distance checks in tiles.

The run started at 10:02:35 UTC on 20 December 2026 and ended at 12:20:02.
The sets started at 10:08, and sets 3 and 5 as soon as a lane came free.
The machine was shared, with a load average of 8 to 27 on 15 cores, and
each set got 65 to 95% of a core.

On a die over 1 mm2 sign-off stops each tool after three hours. For this
run ``patience = 2`` was set in ``signoff/ingoda_dfe_extra.toml``, which
gives six, in case set 4 needed longer. It did not, but it came within 48
minutes of the default, so the setting is now kept in the configuration. A first start at 09:50 with the default was stopped after 12
minutes to add it.

.. list-table::
   :header-rows: 1

   * - Set
     - Rules
     - Started
     - Wall time
     - Markers
   * - 0
     - 179 device rules: wells, diffusion, thick oxide, gate poly, diffusion
       and poly fillers, implants, salicide block, contacts and contact
       bars, bipolar devices, resistors, pads, seal ring, MIM and backside
       etch
     - 10:08
     - 1 h 36 min
     - 0
   * - 1
     - LU.a, any P+ diffusion in an n-well within 20 um of an n-well tie
     - 10:08
     - 19 min
     - 0
   * - 2
     - LU.d, n-well tie diffusion at most 6 um beyond its contact
     - 10:08
     - 21 min
     - 0
   * - 3
     - LU.d1, substrate tie diffusion at most 6 um beyond its contact
     - 10:27
     - 17 min
     - 0
   * - 4
     - LU.c and LU.c1, an abutted n-well or substrate tie at most 6 um
       beyond its contact
     - 10:08
     - 2 h 12 min
     - 0
   * - 5
     - 88 back-end rules: metal enclosure and area, metal fillers, via
       enclosure and metal slits
     - 10:29
     - 10 min
     - 0

Sign-off printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8243 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

and set 4's log ended with:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 7920.26 seconds

.. list-table::
   :header-rows: 1

   * - Sets
     - Run 13 (Review fixes and the full pass)
     - This run
   * - 1, 2, 3 and 5
     - no marker
     - no marker
   * - 0
     - not finished after 2 h
     - no marker, 1 h 36 min
   * - 4
     - not finished after 2 h
     - no marker, 2 h 12 min

Why sets 0 and 4 take long
--------------------------

The kit's standard cells carry a tie diffusion under both rails across
their whole width, P+ under VSS and N+ in the n-well under VDD. Abutted
cells and fillers join these, so in a flat run the ties of a row become
one shape as long as the row. On this layout 381 such shapes are longer
than 400 um, the longest 2,139 um, and the largest has 13,182 vertices. A
check that compares small shapes with a merged layer measures each shape
beside a rail against the whole rail, so its time grows with the square of
the row length.

Set 4 spent nearly two hours in one derived layer, the N+ diffusion that
touches an abutted substrate tie, which tests each of 440,961 N+ shapes
against the rail beside it. Set 0 spent about an hour in Act.c, the drain
and source extension, which measures every gate against the diffusion
with the SRAM marker cut out. That layer is computed, so it is merged and
its rails come whole. Stack samples every ten minutes found each set in
that one step with its memory unchanged, and KLayout's verbose log of the
same rules named the step.

Timing probes on windows cut from the same GDS, 50 um high and starting
at x = 10 um, y = 300 um, show the square law. They ran on one thread on
the shared machine and are not results of the check. The Act.c probe
merged the diffusion first, as cutting out the SRAM marker does on the
whole die.

.. list-table::
   :header-rows: 1

   * - Window width
     - Act.c against merged diffusion
     - N+ diffusion touching an abutted substrate tie
   * - 250 um
     - 3.6 s
     - 5.9 s
   * - 500 um
     - 12.2 s
     - 13.5 s
   * - 1,000 um
     - 56 s
     - 58.6 s
   * - full width
     - not run
     - 233 s

In a window beside the history SRAM Act.c took 0.35 s against the
diffusion as drawn and 22 s against the same diffusion merged. A window
holding a whole two-port SRAM ran the complete extra deck in 21 s, so the
SRAMs' own shapes do not slow the sets.

Such a step grows with the number of rows times the square of the row
length. For a die of this shape and density that is the area to the power
1.5, so a die of twice the area takes about 2.8 times as long, where the
main deck in tiles grows with the area. Sign-off tiles the main deck's
distance checks for this reason, but runs the extra sets flat.

Shortening the run
------------------

More cores do not help. Each set runs on one thread, and sets 0 and 4
start first, so a larger ``-j`` can only start sets 3 and 5 sooner. Sign-off
documents no setting for threads or tiles in the extra sets, and tiling
them would mean changing the deck. ``patience`` only raises the time-out.
At the default of three hours set 4 finished with 48 minutes to spare on a
loaded machine. If a later layout or a busier machine needs longer,
``patience = 2`` in ``signoff/ingoda_dfe_extra.toml`` gives six hours at no
other cost.

Release 1.0's layout
--------------------

On the release run's GDS (run 20, the layout of commit ``cae2cdf``) sets 1,
2, 3 and 5 found no marker before release 1.0 landed, and sets 0 and 4 had
not finished. All six ran again on that GDS, unchanged, with
``signoff run signoff/ingoda_dfe_extra.toml --only drc -j 6`` in a checkout
of ``cae2cdf`` with the release build folder, from 16:17 UTC on 20 December
2026, beside other runs on the machine (load average 4 to 15).

.. list-table::
   :header-rows: 1

   * - Set
     - Wall time
     - Markers
   * - 0
     - 1 h 24 min
     - 0
   * - 1
     - 15 min
     - 0
   * - 2
     - 16 min
     - 0
   * - 3
     - 15 min
     - 0
   * - 4
     - 2 h 4 min
     - 0
   * - 5
     - 9 min
     - 0

Sign-off printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7718 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.0's layout is therefore clean in all six extra sets, as run 13's
was.

Release 1.1's layout
--------------------

All six sets ran on the release 1.1 run's GDS (run 31, commit ``4d76aaa``)
with ``signoff run signoff/ingoda_dfe_extra.toml --only drc -j 6`` in the
release checkout, started at 20:38 UTC on 20 December 2026, as soon as the
GDS was written, beside the release run's sign-off.

.. list-table::
   :header-rows: 1

   * - Set
     - Wall time
     - Markers
   * - 0
     - 1 h 28 min
     - 0
   * - 1
     - 15 min
     - 0
   * - 2
     - 17 min
     - 0
   * - 3
     - 15 min
     - 0
   * - 4
     - 1 h 56 min
     - 0
   * - 5
     - 8 min
     - 0

Sign-off printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7194 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.1's layout is therefore clean in all six extra sets, as release
1.0's is.

Release 1.2's layout
--------------------

All six sets ran on the release 1.2 run's GDS (run 42, commit
``61b9ef8``, whose outline is new) with ``signoff run
signoff/ingoda_dfe_extra.toml --only drc -j 6`` in a checkout of
``61b9ef8`` with run 42's build folder, from 04:51 UTC on 21 December 2026,
beside other runs on the machine (load average 9 to 13 on 15 cores).

.. list-table::
   :header-rows: 1

   * - Set
     - Wall time
     - Markers
   * - 0
     - 1 h 32 min
     - 0
   * - 1
     - 14 min
     - 0
   * - 2
     - 17 min
     - 0
   * - 3
     - 16 min
     - 0
   * - 4
     - 2 h 7 min
     - 0
   * - 5
     - 8 min
     - 0

Sign-off printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7862 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.2's layout is therefore clean in all six extra sets. The kit's
density rules, run on the same GDS in a configuration of their own
(``signoff/ingoda_dfe_density.toml``, ``--only drc -j 2``), failed on 13
rules, because the layout had no fill: the global minimum of Activ
(AFil.g, 30.3% against 35%), Metal1 to Metal5 (M1.j to M5.j, 11.2 to
25.4% against 35%) and TopMetal1 (TM1.c, 11.1% against 25%), the 800 um
window minimum of Metal1 to Metal5 (M1Fil.h in 4 windows, M2Fil.h to
M5Fil.h in 15 each), and TopMetal2 (TM2.c, 0%), which belongs to the chip.
Release 1.3 fills the rows with decap cells and adds fill on the filler
layers (specification, Fill; Release 1.2's layout with fill), which
leaves TM2.c alone.

Release 1.3's layout
--------------------

All six sets ran on the release 1.3 run's GDS (run 51, commit ``45a9221``)
in the release checkout from 07:42 UTC on 21 December 2026, and on the
first build's (run 50, commit ``cf37647``) from 06:47. Both passed with no
marker in any set:

.. list-table::
   :header-rows: 1

   * - Set
     - Run 50
     - Run 51
     - Markers
   * - 0
     - 35 min
     - 38 min
     - 0
   * - 1
     - 7 min
     - 7 min
     - 0
   * - 2
     - 20 min
     - 24 min
     - 0
   * - 3
     - 19 min
     - 18 min
     - 0
   * - 4
     - 13 min
     - 15 min
     - 0
   * - 5
     - 13 min
     - 11 min
     - 0

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2719 s

Sets 0 and 4 took a quarter and an eighth of their time on release 1.2's
GDS. The rows' gaps now hold decap cells in place of most fill cells,
which likely breaks up the merged tie diffusion rows described above; this
was not measured. The sets hold the fill's own width and spacing rules,
which the fill therefore meets. The density rules on run 51's GDS fail on
TM2.c alone (Release 1.3 run).

Not checked
-----------

Density was not checked, as sign-off's note says. The SRAMs are black
boxes. The main deck's rules in the same check found the 260 NW.b1 markers
inside the history SRAMs, all within their outlines, which sign-off does
not count, as in run 13.
