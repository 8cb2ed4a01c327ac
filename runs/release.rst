Release run
===========

Release 1.0 was built by ``make signoff TOOL_THREADS=8`` from a clean
checkout of commit ``cae2cdf`` with an empty build folder (run 20): synthesis,
layout and GDS in about eight minutes, sign-off in 30, then the project's own
checks. ``signoff run --release`` then ran on the same layout, and
``make views`` and ``make integration-tables`` wrote the hand-off views and
the integration notes' tables from it.

Run 19
------

Run 19, from commit ``ed72f0a``, signed off in the same way (SIGNOFF PASS, 28
checks passed), but the chain tracer of the hand-off views could not follow
chains 0 and 3 of the routed netlist:

.. code-block:: text

   trace: chain 0 broken 0 flops before scan_out[0]: net net12165 is driven by remap12583 (sg13g2_nand2_2)
   trace: FAIL, 3 faults in the chains

Repair after the clock tree had remapped the AND gate that ends each chain
into a NAND and an inverter. Sign-off's equivalence check compares the
functional mode only, and the scan shift check had only ever run on the
placed netlist, so nothing else saw it. The chain-end gates are now kept
from repair, and ``make signoff`` shifts the routed netlist without physical
cells, as handed off. Run 19 was not released.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable there only because the clean checkout had no locked
limits beside it; ``signoff run --only lock`` in the project checkout passes
2 of 2. ``signoff run --release`` on the same
layout then ended in ``SIGNOFF PASS``, 29 checks passed, its record check
matching all 17 figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ingoda_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   floorplan check: all passed
   scan_shift: PASS, 8 chains delivered 2620 bits each
   check-reset-x: PASS
   reset_domains: PASS
   FAIL correlation: capacitance: 68.6% of nets over 100 um within 10%, below 90%
   PASS margins: no endpoint that met its cts margin of 0.48 ns fails after extraction
   PASS hold margins: every stage carries its sized margin, and no endpoint that met the last stage's margin fails hold after extraction
   current_density: PASS

The correlation miss stays in ``signoff/pending``; the correlation and
margin record gives its cause and the figures of every other check above.

Figures
-------

=====================================  ==================  ==================
Figure                                 Run 13              Run 20 (release)
=====================================  ==================  ==================
Setup slack, slow corner               +1.136 ns           +0.856 ns
Hold slack, fast corner                +0.193 ns           +0.066 ns
Hold buffers                           8,361               836
Placed cells                           not recorded        62,283
Utilization, routed                    55.6%               52.4%
Power on the workload                  67.5 mW             67.8 mW
Static IR drop, worst rail             0.055%              0.056%
Capacitance correlation                67.3%               68.6%
WNS correlation                        0.045 ns            0.050 ns
Core reset depth                       5 to 17 buffers     6 levels
Scan enable depth                      not recorded        6 levels
Flow's final setup against sign-off    +1.418 / +1.136 ns  +0.772 / +0.856 ns
=====================================  ==================  ==================

Setup slack fell because repair now works on the Liberty that sign-off reads
and stops at the same margins (Closure runs). Recovery at the reset pins is
+3.77 ns at the slow corner and removal +0.35 ns at the fast corner, both in
the functional mode; the shift mode holds the resets inactive.

Hand-off views
--------------

``make views`` wrote every view, and their checks passed: the GDS holds no
shape in the keep-out and all six SRAMs drawn in full, the abstract reads
back with no obstruction or pin in the keep-out, both modes' SDC read
without a message, and each corner's timing model agrees with the block's
own port timing within 50 ps. The integration notes' tables were written
from this run.

Not checked
-----------

The kit's extra DRC rule sets were started on the release GDS at 14:15 UTC,
after sign-off (``make check-extra-rules TOOL_THREADS=6``). Sets 1, 2, 3 and
5 found no marker. Sets 0 and 4, which took 1 h 36 min and 2 h 12 min on run
13's layout, had not finished when the release landed, so they are unchecked
on this layout; on run 13's layout they found no marker (Extra DRC rule
sets). Density is not checked by
sign-off's default and was not asked for. Coupling noise is not analysed.
