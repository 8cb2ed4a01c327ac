Release 1.1 run
===============

Release 1.1 was built by ``make signoff`` (6 threads, the default) from a
clean checkout of commit ``4d76aaa`` with an empty build folder (run 31):
synthesis, layout and GDS in about eight minutes, sign-off in 35, then the
project's own checks. ``signoff run --release`` then ran on the same layout,
``make views`` and the views' checks wrote and checked the hand-off views,
``make integration-tables`` wrote the integration notes' tables, and the
kit's extra DRC rule sets ran on the GDS, all from that checkout.

Candidates
----------

Runs 25 to 30 were built in the same way and not released:

- Run 25 kept the next track free beside long nets. Sign-off failed on the
  slew at one SRAM data input, whose net detailed routing had led four
  times its global route, and the placement margin and the coupling
  checks failed (Capacitance correlation attempts, Coupling on the quiet
  trees).
- Runs 26 to 28 repeated tree branches over 200 um, spaced the memories'
  clock taps and routed detoured nets again without the rule. The margin
  check, the coupling check and sign-off's RTL comparison failed on run 28.
  Run 27 was stopped in placement.
- Run 29 left the rule out; one memory's tapped clock net failed the
  coupling check. Run 30 drove the tapped nets strongly and passed every
  own check but the capacitance correlation; its RTL comparison failed.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 430 of 4636 registers' next states differ from the RTL: g_lane[0].u_lane.antenna_sum_i_q[0], ...
           note: 3352 registers of the RTL have no partner: u_feedback.history_q[175], ...
           note: every difference comes through those registers: rebuild if the RTL changed; ...
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ingoda_dfe (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable there only because the clean checkout had no locked
limits beside it; ``signoff lock`` in the project checkout passes. The RTL
comparison is a ``tool:`` row of ``signoff/pending``: the synthesized
netlist is byte for byte that of release 1.0 and of run 25, on both of
which the comparison passed; sign-off's equivalence check on this run
proves the final netlist equal to it, 7,988 of 7,988 registers and 1,540 of
1,540 SRAM inputs; and ``make equivalence-synth`` proves it equal to the RTL
(the equivalence check reports it equivalent in 25 s). Why the comparison falls
back to the reading that pairs nothing on runs 28, 30 and 31 was not found.

``signoff run --release`` on the same layout passed 28 checks, its record
check matching all 17 figures of ``runs/signoff.csv``, which ``make
signoff`` had written, and failed the RTL comparison in the same way:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3077 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL ingoda_dfe (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   floorplan check: all passed
   scan_shift: PASS, 8 chains delivered 2620 bits each
   check-reset-x: PASS
   reset_domains: PASS
   FAIL correlation: capacitance: 73.7% of nets over 100 um within 10%, below 90%
   PASS margins: no endpoint that met its cts margin of 0.25 ns fails after extraction
   PASS hold margins: every stage carries its sized margin, and no endpoint that met the last stage's margin fails hold after extraction
   current_density: PASS (39 s)
   coupling: PASS, 4375 nets, table in build/checks/coupling/nets.tsv

The correlation miss stays in ``signoff/pending``; the correlation and
margin record gives its cause and the figures of the other correlation
checks, and Coupling on the quiet trees the coupling figures.

Figures
-------

=====================================  ==================  ==================
Figure                                 Run 20 (1.0)        Run 31 (1.1)
=====================================  ==================  ==================
Setup slack, slow corner               +0.856 ns           +0.935 ns
Hold slack, fast corner                +0.066 ns           +0.075 ns
Hold buffers                           836                 415
Placed cells                           62,283              59,331
Utilization, routed                    52.4%               52.1%
Power on the workload                  67.8 mW             66.0 mW
Clock network power                    17.8 mW             16.5 mW
Static IR drop, worst rail             0.056%              0.088%
Wire length                            3,072,311 um        3,045,708 um
Capacitance correlation                68.6%               73.7%
WNS correlation                        0.050 ns            0.111 ns
Flow's final setup against sign-off    +0.772 / +0.856 ns  +0.856 / +0.935 ns
Coupling check, failing nets           41                  0
=====================================  ==================  ==================

The README gives the reasons for each change.

Hand-off views
--------------

``make views`` wrote every view, now with the scan shift mode's timing
models at the slow and fast corners, and their checks and their bad twins
passed: the GDS holds no shape in the keep-out, the abstract reads back
with no obstruction or pin in the keep-out, both modes' SDC read without a
message at both corners, and each timing model agrees with the block's own
port timing within the 50 ps tolerance:

==========================  ============  ========================================
Model                       Mode, corner  Largest difference, model less block
==========================  ============  ========================================
``ingoda_dfe_slow``         func, slow    +40.3 ps at ``sample_valid`` (hold)
``ingoda_dfe_typ``          func, typ     +25.5 ps at ``sample_valid`` (hold)
``ingoda_dfe_fast``         func, fast    +16.0 ps at ``sample_valid`` (hold)
``ingoda_dfe_shift_slow``   shift, slow   +11.5 ps at ``scan_out[1]`` (setup)
``ingoda_dfe_shift_fast``   shift, fast   +3.5 ps at ``scan_out[5]`` (setup)
==========================  ============  ========================================

The integration notes' tables were written from this run.

Extra DRC rule sets
-------------------

The six sets ran on the release GDS from 20:38 UTC, beside sign-off. All six found no marker, the last, set 4, after 1 h 56 min (Extra DRC rule sets).
