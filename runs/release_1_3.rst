Release 1.3 run
===============

Release 1.3 is commit ``45a9221``, built in a clean checkout beside the
locked limits, with an empty build folder, by ``make signoff
TOOL_THREADS=12`` (run 51), then ``signoff run signoff/ingoda_dfe.toml
--release`` on the same layout. It adds spare cells, the engineering change
stage, the trunk's shields, bounded tree leaves and fill to release 1.2
(commit ``61b9ef8``, run 42). ``runs/signoff.csv`` is run 51's record.

.. image:: images/routed.png

The picture shows run 51's routed layout with the 102 spare groups
highlighted.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 485 s
   PASS  power        5 of 5 items passed, 1054 s
   PASS  lvs          11 of 11 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1353 s
   PASS  rtl          7 of 7 items passed, 1452 s
   PASS  routing      6 of 6 items passed, 2681 s
   figures: ... power_mw=44.312 period_ns=7.518 setup_slack_ns=1.0682 hold_slack_ns=0.021394 ...
   SIGNOFF PASS ingoda_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/ingoda_dfe.toml --release -j 8`` on the same layout,
with its own output folder:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1862 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ingoda_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in ``make signoff`` gave:

.. code-block:: text

   PASS utilization: 53.7% of 2608466 um2 of core less keep-out (cells 916653 um2, macros 484043 um2), target 52% within 2 points
   trace: PASS, 7977 scan flops on 8 chains
   scan_shift: PASS, 8 chains delivered 2620 bits each
   reset_domains: 7988 registers with an asynchronous clear, and 204 spare flops tied off
   correlation: WNS 0.946 ns at global route, 1.068 ns extracted, difference -0.123 ns (at most 0.376 ns, 5% of core_clk)
   FAIL correlation: capacitance: 72.0% of nets over 100 um within 10%, below 90%
   margins: extracted WNS 1.068 ns, 0 endpoints fail after extraction
   hold margins: cts: largest loss of a near-critical endpoint 0.143 ns at g_lane[1].u_lane.acc_q_q[7]$_DFF_PP0_/SCD (func_fast), sized 0.15 ns, carried 0.14 ns
   FAIL hold margins: cts carries 0.14 ns, less than its sized 0.15 ns
   current_density: PASS (70 s)
   coupling: PASS, 5907 nets, table in build/checks/coupling/nets.tsv

The capacitance correlation stays in ``signoff/pending`` as before, and the
hold margin behind the clock tree joins it.

The first build
---------------

Run 50 built commit ``cf37647`` the same way, with the margins of release
1.2's derivation (0.36 ns setup at placement, 0.10 ns hold behind the tree
and at global route). Sign-off failed on the RTL comparison alone, and the
check failed again, alone, on the same layout in a folder of its own:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2099 s
           note: 3352 registers of the RTL have no partner: u_feedback.history_q[175], ...
           note: 3352 registers of the final netlist have no partner: g_lane[0].u_lane.combine_i_q[0][0], ...
   SIGNOFF FAIL ingoda_dfe (not signed off): 28 passed; failed: rtl

After a first reading of the RTL the check reads it again optimised, and in
that reading the registers of two-dimensional arrays carry other names, so
none of them is paired. The same failure came on the spare cell trial and
on a trial with spares and shields, and not on the trials without spares
nor on run 51, so its trigger is not known; the spare cell trial's
netlist, with every spare removed, still failed. The project's equivalence
check proved run 50's final netlist equal to the RTL
(``make equivalence-place PLACED_NETLIST=build/ingoda_dfe/final.v``, which
the equivalence check reports equivalent in 126 s). Its own checks failed on the placement
setup margin (0.36 ns carried, 0.39 ns sized) and the hold margins (0.10 ns
carried behind the tree and at global route, 0.13 and 0.12 ns sized), and
it had 484 hold buffers. Run 51 carries 0.40 ns of setup at placement and
0.14 and 0.13 ns of hold, which passed every margin but the one behind the
tree and took 732 hold buffers. The kit's extra rule sets and density rules
passed on run 50's GDS as on run 51's.

Before and after
----------------

=========================================  ====================  ====================
Figure                                     Release 1.2 (run 42)  Release 1.3 (run 51)
=========================================  ====================  ====================
Setup slack, slow corner (sign-off)        +0.947 ns             +1.068 ns
Hold slack, fast corner (sign-off)         +0.053 ns             +0.021 ns
Hold buffers                               396                   732
Power on the workload                      43.120 mW             44.312 mW (+2.8%)
Clock tree buffers, power                  12.977 mW             13.665 mW
Clock gates, power                         2.122 mW              2.123 mW
Registers, power                           12.332 mW             12.339 mW
SRAMs, power                               9.128 mW              9.120 mW
Other logic, power                         6.480 mW              6.842 mW
Hold buffers, power                        0.080 mW              0.160 mW
Decap cells, power (leakage)               none                  0.062 mW
Spares, power (leakage)                    none                  0.3 uW
Utilization, placed (own check)            51.9%                 53.7%
Utilization, routed (sign-off)             52.2%                 54.6%
Cell area (sign-off)                       930,704 um2           995,434 um2
Wire length                                2,680,082 um          2,710,734 um
Static IR drop                             0.070%                0.095%
Clock latency, mean, slow corner           1.746 ns              2.024 ns
Coupling, core clock (smallest margin)     0.211 V (2 nets in)   0.269 V
Coupling, register clock                   0.420 V               0.336 V
Coupling, sample clock                     0.429 V               0.428 V
Coupling, scan enable                      0.212 V (2 nets in)   0.270 V
Coupling, core reset                       0.264 V               0.292 V
Coupling, register reset                   0.298 V               0.406 V
Coupling, sample reset                     0.489 V               0.473 V
Trunk root / first H level glitch          0.322 / 0.328 V       0.169 / 0.185 V
Spare cells                                none                  1,530 in 102 groups, 25,910 um2
Farthest register from a spare group       none                  147.0 um
Router DRC                                 0                     0
Sign-off DRC, LVS                          clean                 clean
The kit's extra rule sets                  clean                 clean
Density rules                              13 failing            TM2.c only
=========================================  ====================  ====================

Release 1.2's coupling margins are the extended check's on its layout
(Coupling on the quiet trees). The smallest allowed margin is 0.264 V.

Per power group (sign-off's instance power on the workload), the clock tree
gained 0.69 mW: the shields add about 230 to 280 fF to each of the trunk's
upper nets (the root's load rose from 433 to 665 fF and the first H level's
from 402 to 677 fF), the trunk's own buffers took 0.15 mW more, and the
taps' trees 0.56 mW more, fed by slower edges (the root's and first H
level's slew at the slow corner rose from 0.16 to 0.17 ns to 0.23 to
0.25 ns). Setup repair to 1.0 ns took the
other logic 0.36 mW up.

Spare cells
-----------

Placement fixed 102 groups of 15 spares on the 14 x 9 grid (24 grid cells
lie in an SRAM, a halo or the keep-out), and every stage reported
``0 spares changed or gone``. Area from the kit's LEF, leakage from its
Liberty at the typical corner (1.20 V, 25 C):

==============  =====================  =====  ==========  ============
Kind            Cell                   Count  Area, um2   Leakage, nW
==============  =====================  =====  ==========  ============
``sdfrbpq``     ``sg13g2_sdfrbpq_1``   204    12,954.8    147.0
``mux2``        ``sg13g2_mux2_1``      102    1,850.7     25.1
``nand2``       ``sg13g2_nand2_1``     204    1,480.6     16.6
``nand2x2``     ``sg13g2_nand2_2``     102    1,110.4     16.4
``nor2``        ``sg13g2_nor2_1``      204    1,480.6     16.9
``xor2``        ``sg13g2_xor2_1``      102    1,480.6     18.9
``a21oi``       ``sg13g2_a21oi_1``     102    925.3       11.7
``o21ai``       ``sg13g2_o21ai_1``     102    925.3       12.9
``a22oi``       ``sg13g2_a22oi_1``     102    1,110.4     14.2
``inv``         ``sg13g2_inv_1``       204    1,110.4     12.9
``buf``         ``sg13g2_buf_4``       102    1,480.6     34.4
All                                    1,530  25,909.6    326.9
==============  =====================  =====  ==========  ============

.. code-block:: text

   final: 1530 spares in 102 groups, 25909.6 um2
   final: farthest of 9099 registers and clock gates from a group is u_sequencer.modulation_q\[1\]$_DFFE_PP0P_, 147.0 um (Manhattan)
   final: 0 spares changed or gone

Extra rule sets and density
---------------------------

The kit's extra rule sets ran on run 51's GDS with ``signoff run
signoff/ingoda_dfe_extra.toml --only drc -j 6`` as soon as it was written:
``PASS drc 3 of 3 items passed, 2719 s``, every set without a marker. Sets
0 and 4, 1 h 32 min and 2 h 7 min on release 1.2's GDS, took 38 and 15
minutes here. The rows' gaps now hold decap cells in place of most fill
cells, which likely breaks up the long merged tie diffusion rows that those
sets spent their time on (Extra DRC rule sets); this was not measured.

The density configuration on the same GDS failed on TM2.c alone:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2266 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.28, 659.61) in ingoda_dfe

============  ============  ===========
Layer         Rule          Run 51
============  ============  ===========
Activ         35 to 55%     40.51%
GatPoly       15% or more   24.11%
Metal1        35 to 60%     41.42%
Metal2        35 to 60%     38.94%
Metal3        35 to 60%     39.29%
Metal4        35 to 60%     42.29%
Metal5        35 to 60%     43.59%
TopMetal1     25 to 70%     42.40%
TopMetal2     25 to 70%     0.00% (TM2.c)
============  ============  ===========

TopMetal2 belongs to the chip (specification, Fill), so TM2.c is met there.

Not run
-------

``make clock-baseline`` was not run on this release, so the insertion
delay, depth and derated skew of release 1.2's table are not measured
again; sign-off's clock latency and skew figures are given instead. The
ECO rehearsal's results are in ECO rehearsal.
