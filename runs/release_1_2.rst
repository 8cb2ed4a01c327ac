Release 1.2 run
===============

Release 1.2 was built by ``make signoff TOOL_THREADS=8`` from a clean
checkout of commit ``61b9ef8`` with an empty build folder (run 42).
``signoff run --release`` then ran on the same layout, ``make views`` and the
views' checks wrote and checked the hand-off views, ``make
integration-tables`` wrote the integration notes' tables and ``make
clock-baseline`` the clock tables of Designed core clock tree, all from that
checkout.

Release 1.2 changes three things against release 1.1: synthesis infers clock
gates (Clock gating in synthesis), the core clock comes through a designed
trunk (Designed core clock tree), and tie cells are placed by location and
kept from repair (Tie cells by location). Because the gates took 6.8% off the
cell area, the outline is sized anew for 52% utilization (specification,
Floorplan). Eleven registers and eight gates that a functional input alone
feeds lost their clocked path in the shift mode with their enable
multiplexers; the maximum delay on those inputs still times them, and the
flow's endpoint check now counts such an endpoint as constrained, as
sign-off does.

Candidates
----------

Four earlier clean builds were stopped:

- On release 1.1's outline the floorplan check failed (49.5% utilization
  against 52% within 2 points), and so did sign-off's RTL comparison, in the
  way release 1.1's did. The landing checks on that commit found the shift
  mode's 19 endpoints that only unclocked inputs reach.
- On the new outline the clock tree stage stopped: no H level had a load to
  spare for the Walsh gate, which now goes to the earliest level with one.
- With the functional inputs timed from their clocks in the shift mode,
  sign-off's sdc and constrained checks failed in the landing checks' early
  run: a clocked input may not have its hold cut, and the locked limits give
  those ports no budget in that mode. The bound by maximum delay came back.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 240 s
   PASS  bench        17 of 17 items passed, 248 s
   PASS  electrical   19 of 19 items passed, 430 s
   PASS  slack        39 of 39 items passed, 440 s
   PASS  clocks       22 of 22 items passed, 790 s
   PASS  sdc          22 of 22 items passed, 791 s
   PASS  power        5 of 5 items passed, 800 s
   PASS  lvs          11 of 11 items passed, 863 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  rtl          7 of 7 items passed, 1119 s
   PASS  gatesim      24 of 24 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1183 s
   PASS  mutants      2 of 2 items passed, 1237 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable there only because the clean checkout had no locked
limits beside it. Sign-off's RTL comparison passed, 7 of 7 items, where it
failed on release 1.1; the ``tool:`` row is gone from ``signoff/pending``.

``signoff run --release`` on the same layout passed 29 checks, its record
check matching all 17 figures of ``runs/signoff.csv``, which ``make
signoff`` had written:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1141 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ingoda_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   floorplan check: all passed
   PASS utilization: 51.9% of 2608466 um2 of core less keep-out (cells 870794 um2, macros 484043 um2), target 52% within 2 points
   scan_shift: PASS, 8 chains delivered 2620 bits each
   check-reset-x: PASS
   reset_domains: PASS
   correlation: WNS 0.848 ns at global route, 0.947 ns extracted, difference -0.100 ns (at most 0.376 ns, 5% of core_clk)
   FAIL correlation: capacitance: 73.3% of nets over 100 um within 10%, below 90%
   PASS margins: no endpoint that met its cts margin of 0.22 ns fails after extraction
   PASS hold margins: every stage carries its sized margin, and no endpoint that met the last stage's margin fails hold after extraction
   hold_buffers: 396 hold buffers in final
   current_density: PASS (29 s)
   FAIL coupling: core_trunk_h_1_net (core clock, held high) glitch 0.328 V against threshold 0.539 V at memory_clock_buffe...
   FAIL coupling: core_trunk_root_net (core clock, held high) glitch 0.322 V against threshold 0.571 V at g_lane[0].u_lane...
   FAIL coupling: scan_enable_tree_scan_en_1_835_net (scan enable, held high) glitch 0.372 V against threshold 0.584 V at c...
   FAIL coupling: scan_enable_tree_scan_en_1_233_net (scan enable, held high) glitch 0.331 V against threshold 0.584 V at g...
   FAIL coupling: 4 of 5461 nets within the allowance, see build/checks/coupling/nets.tsv

The correlation miss stays in ``signoff/pending``. The coupling check's
allowance is 20% of the supply (0.264 V) between the bound on a glitch and
the receiver's threshold; these four nets keep 0.21 to 0.25 V. The trunk's
root and first H level run about 1 mm each at twice the spacing, and the
scan enable tree now reaches the 1,093 inferred gates' test enables as well.
Neither was widened, shielded or repeated further in this release.

The hold buffers split into 162 on SRAM inputs, 154 on scan connections, 55
on register inputs and 25 shared by both.

Figures
-------

=====================================  ==================  ==================
Figure                                 Run 31 (1.1)        Run 42 (1.2)
=====================================  ==================  ==================
Setup slack, slow corner               +0.935 ns           +0.947 ns
Hold slack, fast corner                +0.075 ns           +0.053 ns
Hold buffers                           415                 396
Synthesized cells                      50,838              38,030
Outline                                2159.04 x 1349.46   2110.56 x 1319.22
Utilization, routed                    52.1%               52.2%
Power on the workload                  66.0 mW             43.1 mW
Clock network power                    16.5 mW             15.1 mW
Sequential power                       33.6 mW             12.3 mW
Static IR drop, worst rail             0.088%              0.070%
Clock pin slew, typical corner         not recorded        102 ps
Wire length                            3,045,708 um        2,680,082 um
Capacitance correlation                73.7%               73.3%
WNS correlation                        0.111 ns            0.100 ns
Flow's final setup against sign-off    +0.856 / +0.935 ns  +0.901 / +0.947 ns
Coupling check, failing nets           0                   4
=====================================  ==================  ==================

The clock network power is sign-off's own figure, which counts the gates
with the tree. Designed core clock tree gives the tree's figures before and
after, and the README the reasons for each change.

Hand-off views
--------------

``make views`` wrote every view, and their checks and their bad twins
passed: the GDS holds no shape in the keep-out, the abstract reads back with
no obstruction or pin in the keep-out, both modes' SDC read without a message
at both corners, and each timing model agrees with the block's own port
timing within the 50 ps tolerance:

==========================  ============  ========================================
Model                       Mode, corner  Largest difference, model less block
==========================  ============  ========================================
``ingoda_dfe_slow``         func, slow    +22.0 ps at ``chip_i[5]`` (setup)
``ingoda_dfe_typ``          func, typ     +15.5 ps at ``chip_q[6]`` (setup)
``ingoda_dfe_fast``         func, fast    +11.5 ps at ``chip_i[0]`` (setup)
``ingoda_dfe_shift_slow``   shift, slow   +22.0 ps at ``chip_i[7]`` (setup)
``ingoda_dfe_shift_fast``   shift, fast   +11.5 ps at ``chip_i[0]`` (setup)
==========================  ============  ========================================

The abstract and the views have the new outline, 2110.56 x 1319.22 um, so a
chip that placed release 1.1 needs the new abstract. The integration notes'
tables were written from this run.

Extra DRC rule sets
-------------------

The kit's extra rule sets were not run on this GDS: sets 0 and 4 take about
two hours each on one thread, and the run's time went to the candidates
above. They found no marker on the GDS of releases 1.0 and 1.1.
