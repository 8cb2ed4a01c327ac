Release 1.5 run
===============

Release 1.5 is release 1.4's layout with a second change made in the
metal layers alone, and a fix of the flow library that leaves the layout as
it was. The sample reset no longer clears the held sample word, and the
SRAM clock pins' hold uncertainty during repair now adds to the clock's.
Release 1.5 is commit ``eb7a762``, built in a clean checkout beside the
locked limits, with an empty build folder, by ``make signoff
TOOL_THREADS=12`` (run 59). The checkout was made at ``d8dfac8`` and
advanced to ``eb7a762`` before the change's own checks ran (Own checks on
the change). make rebuilt release 1.3's layout, signed it
off, ran its own checks, applied the change set ``read_clear`` to it and
the change set ``held_word`` to that result, signed off the change with
``signoff/ingoda_dfe_eco_metal.toml`` and ran the own checks on the
change's result. ``signoff run --release`` then ran on the change's
configuration. ``runs/signoff.csv`` holds run 59's rows for the change.

.. image:: images/release_1_5.png

.. image:: images/release_1_5_change.png

The first picture shows the die with the spare groups highlighted and the
seven taken spares and their nets: release 1.4's three in the middle of the
south half and release 1.5's four inverters at the west edge, in groups 47
and 48 at (92, 662 to 665) and (241, 662 to 665) um, beside the sample
input's registers. The second shows the area of both changes with only
their nets drawn.

The held sample word
--------------------

In release 1.4, ``held_word_q`` in ``sample_input.sv`` was cleared by the
sample domain's reset through ``u_sample_reset`` and the sample reset tree,
and the core loads it into ``entry_data_q`` when it takes a word, outside
any synchronizer. What keeps the core from using a word that the reset is
clearing is its view of the reset, ``u_sample_view``, whose first stage the
raw port clears, and nothing orders the two paths. A sample reset that
falls while the core takes the odd word at slot 47 can therefore clear the
word inside the core's setup and hold window before the core's view of
the reset has started, and the chip is formed from mixed bits. No RTL
simulation shows it, because both clear at once there.

The patch ``eco/held_word.patch`` takes the reset off the held word and
keeps it on the change flag. Nothing at the ports changes, because a word
is taken only after a flag change. On the layout the change set
``held_word`` holds each of the sample reset tree's five leaves that clear
held word bits to the tree with an ``expect`` edit, moves the 32 bits'
clear pins onto four new nets, eight pins each as the kit's fanout limit
allows, and holds each net at 1 with a spare inverter whose input stays on
its tie-low net. The fifth leaf's one bit joins the fourth leaf's net,
whose leaf keeps the change flag. The nets take their spares from east to
west, so that each gets one of the four nearest inverters: they lie 38.2 to
116.3 um from their loads' centres, where the first order of run 58 took an
inverter 129.8 um away for the east group.

.. code-block:: text

   eco: change set held_word, kind metal_only, 41 edits
   eco: reset_tree__17260__1_0_net is reset_tree__17260__1_0 (sg13g2_buf_4) of A reset_tree__17260__root_net, as expected
   ...
   eco: spare spare_048_inv_0 (sg13g2_inv_1) taken, 38.2 um from the loads' centre
   eco: spare spare_048_inv_1 (sg13g2_inv_1) taken, 75.0 um from the loads' centre
   eco: spare spare_047_inv_0 (sg13g2_inv_1) taken, 116.3 um from the loads' centre
   eco: spare spare_047_inv_1 (sg13g2_inv_1) taken, 109.0 um from the loads' centre
   eco: 9 nets to route again
   eco: 49566 routed nets held as special nets
   eco: 49566 held nets keep their wiring
   eco: 7792 pins on tie nets, 7792 in the start; 4 spares taken, whose used inputs left them
   eco spares: spare_047_inv_0 keeps every input tied low and drives a constant
   eco spares: spare_047_inv_0/Y on eco_held_word_high_0, 8 other pins, farthest 130.6 um
   eco spares: spare_047_inv_1/Y on eco_held_word_high_1, 8 other pins, farthest 133.7 um
   eco spares: spare_048_inv_0/Y on eco_held_word_high_3, 8 other pins, farthest 59.3 um
   eco spares: spare_048_inv_1/Y on eco_held_word_high_2, 8 other pins, farthest 111.4 um
   eco: inv      sg13g2_inv_1         199 free,  5 taken, of 204
   eco: 1530 spares, 7 taken by changes and left out of the free count, 1523 free

The spare check accepted a taken spare only when an input had left its tie,
so it refused these inverters on run 58. A taken spare must now drive a
net, and one whose inputs all stay tied is reported as driving a constant.
Four of the reset tree's five leaves drove held word bits alone and keep
their buffers with no load, since a metal-only change removes no cell. The coupling check follows a clear pin
back through inverters, so it takes the four nets as tied off, like every
tie net on a clear pin, and does not judge them.

The change set follows ``read_clear`` (``after read_clear`` in
``flow/ingoda_dfe/eco.tcl``): ``make eco ECO=held_word`` first makes
``read_clear``'s result, starts from it, and the patched copy takes
``eco/read_clear.patch`` before ``eco/held_word.patch``. The start still
matches release 1.3's digest, since release 1.4 changed only metal:

.. code-block:: text

   digest: [226.1 s] PASS, build/ingoda_dfe/eco/held_word/start matches runs/release_1_3_start.digest in 11 digests

The reset domain check
----------------------

The reset domain check judged clear pins alone, and passed release 1.4. It
now also traces each register's data input, each clock gate's enable and
each SRAM input back through the logic to the registers behind them, and
fails where a register that another domain's reset clears is captured
outside a synchronizer. A synchronizer's first stage may be taken only by
that synchronizer's next stage. The scan pins are left out, since no chain
crosses domains and the tester holds the resets while the chains shift.
The check reads a layout, or a netlist where none is given.

==========================================  =========================
Input                                       Result
==========================================  =========================
release 1.3's layout, placed and routed     FAIL, the pair below
release 1.4's layout (run 56's change)      FAIL, the pair below
release 1.4's RTL, placed                   FAIL, the pair below
release 1.4's RTL, synthesized netlist      FAIL, the pair below
the change's RTL, placed and synthesized    PASS
the change's routed result (run 59)         PASS
==========================================  =========================

.. code-block:: text

   FAIL data: core_clk register u_sample_input.entry_data_q captures, outside a synchronizer, data from the sample_clk register u_sample_input.held_word_q, which sample_rst_n clears (64 capturing bits)
   reset_domains: 10608 capture points traced through 39283 nets, 11 synchronizer first stages taken as their crossing
   reset_domains: FAIL (0 foreign clears, 1 foreign data captures, 0 registers and 0 capture points not traced)

No other pair was found: the register port's held request fields and read
data already had no reset. The landing checks run it on the frozen RTL's
placement, where it must name this pair (``make
check-reset-domains-frozen``), on the change's synthesized netlist, where
it must pass (``make check-reset-domains-change``), and on that netlist
with one held word bit put back on the sample reset, where it must name
the pair again with two capturing bits (``make check-reset-domains-bad``).
On release 1.3's layout, which ``make signoff`` rebuilds as the start, the
own check fails on the pair, as it should.

The SRAM inputs' hold margin
----------------------------

The clock tree and global route stages set the SRAMs' extra hold margin as
an uncertainty on the SRAM clock pins, the memory margin less the stage's.
An uncertainty set on a pin replaces the clock's for the paths captured
there, so with the clock's 0.05 ns the SRAM inputs were repaired to 0.05 ns
less than the stage margin, while the record and ``make
check-hold-margins`` took the setting. The flow now reads the clock's hold
uncertainty from the SRAMs' hold checks, sets the pin's to that plus the
memory margin less the stage's, and writes what it applied with the SRAM
inputs' worst hold slack against the constraints alone to
``STAGE_memory_hold.rpt``. Global route decides whether to repair hold with
the pins' uncertainty set.

The release keeps release 1.3's cells, so the block's memory margin is now
the 0.09 ns that they carry. With it the fixed library repeats release
1.3's repair exactly: on run 58's build the clock tree and route databases
and the final DEF were byte for byte those that the old library had written.

.. code-block:: text

   memory hold: cts repair margin 0.140 ns, memory margin 0.090 ns, clock hold uncertainty 0.050 ns, pin hold uncertainty 0.000 ns
   memory hold: cts func_fast worst memory input slack 0.140 ns
   memory hold: route repair margin 0.130 ns, memory margin 0.090 ns, clock hold uncertainty 0.050 ns, pin hold uncertainty 0.010 ns
   memory hold: route func_fast worst memory input slack 0.130 ns

``make check-hold-margins`` now takes the SRAM inputs' margin from those
lines, as the repair margin plus the pin's uncertainty less the clock's,
and fails where it differs from the setting, falls below the stage's
margin or below its sized margin. Its new failing case, a pin uncertainty
that replaces the clock's, fails on that alone. On the change's result:

.. code-block:: text

   hold margins: memory inputs at cts: repair margin 0.140 ns, pin hold uncertainty 0.000 ns with the clock's 0.050 ns, so 0.090 ns over the constraints (setting 0.090 ns)
   hold margins: memory inputs at route: repair margin 0.130 ns, pin hold uncertainty 0.010 ns with the clock's 0.050 ns, so 0.090 ns over the constraints (setting 0.090 ns)
   hold margins: cts func_fast: 32 endpoints are not in the extracted table and are skipped as removed by the change, first u_sample_input.held_word_q[0]$_DFFE_PP0P_/RESET_B
   hold margins: memory inputs: largest loss 0.068 ns at g_lane[1].u_lane.u_history.u_macro/A_DIN[17] (route func_fast), sized 0.07 ns, carried 0.09 ns at cts, 0.09 ns at route
   FAIL hold margins: memory inputs at cts carry 0.090 ns, less than the stage's 0.140 ns
   FAIL hold margins: memory inputs at route carry 0.090 ns, less than the stage's 0.130 ns
   FAIL hold margins: cts carries 0.14 ns, less than its sized 0.15 ns

The SRAM inputs meet their own sized margin, but carry less than the
stages' margins, which ``signoff/pending`` lists. The check on a change
skips the stage endpoints that the change's extraction no longer holds,
here the 32 clear pins that the change tied, and says so; on a release's
own layout every missing endpoint still fails it. The same fault held in
every earlier release: the SRAM inputs carried 0.11 ns in releases 1.0 and
1.1 against 0.13 ns sized, and 0.08 ns in release 1.2 against 0.11 ns, while
the check passed them on the setting (Correlation and margin record).

A first try laid the change out anew
------------------------------------

Run 57 merged release 1.4's patch and the held word's mend into ``rtl/``,
``model/`` and ``tb/`` and laid the block out from that RTL with the fixed
flow, so that the SRAM inputs would carry the stated margin (their worst
hold slack at global route was 0.141 ns), but sign-off's lock check failed
before anything else ran, because the specification's locks hold release
1.3's model and testbench:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 3 of 5 locked files are missing or changed: model/ingoda_dfe_model.sv, tb/ingoda_dfe_tb.sv, tb/ingoda_dfe_tb_pkg.sv

The merge was taken back, and release 1.5 is a change on release 1.4's
layout like release 1.4 itself.

Before and after
----------------

Sign-off's figures of run 59: release 1.3's layout by
``signoff/ingoda_dfe.toml`` and the change's by
``signoff/ingoda_dfe_eco_metal.toml``, with release 1.4's from run 56.

============================  ============  ============  ============  =====================
Figure                        Release 1.3   Release 1.4   Release 1.5   Target of release 1.5
============================  ============  ============  ============  =====================
Setup, slow corner            +1.068 ns     +1.045 ns     +1.045 ns     at least +0.995 ns
Hold, both corners and modes  +0.021 ns     +0.022 ns     +0.022 ns     met
Workload power                44.312 mW     44.305 mW     44.305 mW     within 0.5%
Instances                     154,148       154,148       154,148       none added or changed
Spares taken                  none          3             7
Nets routed again             none          14            9, 4 of them new
Timed endpoints               45,455        45,455        45,395
DRC, main deck                clean         clean         clean         clean
Extra rule sets (six)         clean         clean         clean
Density                       TM2.c only    TM2.c only    TM2.c only
============================  ============  ============  ============  =====================

The change's figures are release 1.4's to the digits that sign-off
records: the four nets are constant, and the routes that they and the five
reset leaves took lie beside no near-critical path. The release's own
sign-off figures of run 59 are run 51's to the last digit, and its
``--record`` left their rows unchanged.

Proof and sign-off
------------------

The change's configuration names the patched copy's design description,
so the bench, coverage, mutants and gate-level runs use the RTL with both
patches, and the equivalence check's reference is that copy's synthesized
netlist. From run 59:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 1583 s
   PASS  crossings    12 of 12 items passed, 1668 s
   PASS  slack        39 of 39 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 4069 s
   PASS  lvs          11 of 11 items passed, 4160 s
   PASS  bench        17 of 17 items passed, 4213 s
   PASS  coverage     3 of 3 items passed, 4222 s
   PASS  power        5 of 5 items passed, 4284 s
   PASS  routing      6 of 6 items passed, 4475 s
   PASS  mutants      2 of 2 items passed, 4664 s
   PASS  rtl          7 of 7 items passed, 4672 s
   PASS  gatesim      24 of 24 items passed, 5122 s
   figures: ... power_mw=44.305 period_ns=7.518 setup_slack_ns=1.0448 hold_slack_ns=0.02154 timed_endpoints=45395 ...
   SIGNOFF PASS ingoda_dfe_eco_metal-held_word: 30 passed; not applicable: rebuilt, levels, faults, record

The release run on the change's configuration, with the release bars, in
its own folder. A first one started beside the change's own sign-off, with
run 58's rows in ``runs/signoff.csv``, and stopped without a verdict after
its grid item (1,878 s), while the machine had 1 GB of its 47 GB free; the
kit's extra rule sets, started beside it, were stopped then to free
memory. Both ran again once ``make signoff`` had finished, the release run
against run 59's own rows, which equal run 58's. The extra rule sets
finished, but the release run had not reached its verdict when the work on
this release ended, so release 1.5 has no ``--release`` verdict. The items
that it had passed by then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  frozen       8 of 8 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 1419 s
   PASS  crossings    12 of 12 items passed, 1576 s
   PASS  parasitics   3 of 3 items passed, 1680 s
   PASS  electrical   19 of 19 items passed, 1680 s
   PASS  slack        39 of 39 items passed, 1682 s
   PASS  corners      12 of 12 items passed, 1682 s
   PASS  lvs          11 of 11 items passed, 2108 s
   PASS  placement    3 of 3 items passed, 3969 s
   PASS  routing      6 of 6 items passed, 4064 s
   PASS  coverage     3 of 3 items passed, 4111 s
   PASS  antenna      1 of 1 items passed, 4130 s

The mutant check lists a survivor in the changed logic,
``u_sample_input.held_word_q[9]`` stuck at 1 on its hold path, which sets
the bit at the first sample clock edge without a capture. The core takes a
word within about seven core cycles of its capture (the change flag's
crossing and at most three cycles of a formed chip's pop), and a legal
stream brings the next sample clock edge at least nine core cycles later
(14.7456 MHz), so no legal stream shows it at the ports, and no test was
added. The five others are release 1.3's.

Own checks on the change
------------------------

The own checks ran on the change's result (``make eco-checks``), each in
its own work folder. The checkout had been advanced from ``d8dfac8`` to
``eb7a762`` before they ran: run 58 had shown two of them failing on what
a change that follows another leaves, four sample reset leaves without a
load, which the extraction then omits, and release 1.4's new nets, which
have no estimate in the release's stages. The coupling check now names and
leaves out tree nets that drive no pin, and the correlation records leave
out the nets that the release's ``final.def`` lacks. No file that builds a
layout or a sign-off configuration differs between the two commits.

.. code-block:: text

   PASS     metal-only
              digest: [221.3 s] PASS, build/ingoda_dfe/eco/held_word/start matches runs/release_1_3_start.digest in 11 digests
              metal-only: PASS
   PASS     counters
              counters: PASS prove
              counters: PASS cover
   PARTIAL  floorplan
              floorplan check: 1 failed
              FAIL utilization: 97.4% of 2608466 um2 of core less keep-out (cells 2056802 um2, macros 484043 um2), target 52% within 2 points
              fails on 'FAIL utilization:', which does not apply: it judges the placement, and the routed layout holds the later stages' cells
   PASS     scan
              trace: PASS, 7977 scan flops on 8 chains
              scan_shift: PASS, 8 chains delivered 2620 bits each
   PASS     reset-x
   PASS     reset-domains
              reset_domains: 7977 registers checked, 11 synchronizer first stages left to the crossing check
              reset_domains: PASS
   PASS     ties
              check: 1079 tie cells, at most 8 pins each
   PASS     spares
              check: 1530 spares, 7 taken by changes and left out of the free count, 1523 free
              check: 0 spares changed, gone, unused though taken, or used though free
   PASS     current-density
   PASS     coupling
              coupling: PASS, 5903 nets, table in build/checks/eco_held_word/coupling/nets.tsv
   PENDING  correlation
              correlation: WNS 0.946 ns at global route, 1.045 ns extracted, difference -0.099 ns (at most 0.376 ns, 5% of core_clk)
              correlation: 71.9% of long nets' loads within 10% (at least 90%)
              FAIL correlation: capacitance: 71.9% of nets over 100 um within 10%, below 90%
              fails on 'FAIL correlation: capacitance:', listed as pending (correlation_capacitance)
   PASS     margins
              margins: extracted WNS 1.045 ns, 0 endpoints fail after extraction
              PASS margins: no endpoint that met its cts margin of 0.20 ns fails after extraction
   PENDING  hold-margins
              hold margins: cts: largest loss of a near-critical endpoint 0.143 ns at g_lane[1].u_lane.acc_q_q[7]$_DFF_PP0_/SCD (func_fast), sized 0.15 ns, carried 0.14 ns
              hold margins: route: largest loss of a near-critical endpoint 0.118 ns at g_lane[1].u_lane.acc_q_q[7]$_DFF_PP0_/SCD (func_fast), sized 0.12 ns, carried 0.13 ns
              hold margins: memory inputs: largest loss 0.068 ns at g_lane[1].u_lane.u_history.u_macro/A_DIN[17] (route func_fast), sized 0.07 ns, carried 0.09 ns at cts, 0.09 ns at route
              FAIL hold margins: memory inputs at cts carry 0.090 ns, less than the stage's 0.140 ns
              FAIL hold margins: memory inputs at route carry 0.090 ns, less than the stage's 0.130 ns
              FAIL hold margins: cts carries 0.14 ns, less than its sized 0.15 ns
              fails on 'FAIL hold margins: memory inputs at cts carry 0.090 ns, less than the stage's 0.140 ns', listed as pending (hold_margins_memory)
              fails on 'FAIL hold margins: memory inputs at route carry 0.090 ns, less than the stage's 0.130 ns', listed as pending (hold_margins_memory)
              fails on 'FAIL hold margins: cts carries', listed as pending (hold_margins)
   eco-checks: PASS, 10 of 13 checks passed; 2 failed only on items listed as pending: correlation, hold-margins; 1 failed only on items that do not apply: floorplan

On release 1.3's layout, which ``make signoff`` rebuilt as the start, the
own checks fail on the reset domain check (the pair above), the
capacitance correlation and the hold margins, so ``make signoff`` ends with
an error.

Extra rule sets and density
---------------------------

.. code-block:: text

   ingoda_dfe_extra:   PASS  drc  3 of 3 items passed, 4463 s
                         deck: ran 862 KLayout rules; extra0 to extra5: 0 markers each
   ingoda_dfe_density: FAIL  drc  3 of 4 items passed, 2284 s
                         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.28, 659.61) in ingoda_dfe

TopMetal2 is the chip's layer above the block, which draws none of it, as
on releases 1.3 and 1.4. Both ran in their own folders (the commands of
``make eco-extra-rules`` and ``make eco-density``), the extra rule sets on
three threads, beside the release run.

Metal fill
----------

The change's GDS keeps release 1.4's fill, and the metal fill is drawn
again only within reach of the metal that the change moved:

.. code-block:: text

   fill: Activ: every piece kept from the start, none drawn
   fill: GatPoly: every piece kept from the start, none drawn
   fill: Metal1: drawn metal unchanged
   fill: Metal1: 0 pieces drawn, 4020 kept from the start
   fill: Metal2: drawn metal changed, 4569 um2 within 6.02 um of it in (86.515,593.42;248.045,672.285), 64 pieces of the start removed
   fill: Metal2: 64 pieces drawn, 41889 kept from the start
   fill: Metal3: drawn metal changed, 5172 um2 within 6.02 um of it in (86.475,600.78;248.085,670.56), 39 pieces of the start removed
   fill: Metal3: 36 pieces drawn, 36869 kept from the start
   fill: Metal4: drawn metal changed, 1469 um2 within 6.42 um of it in (134.6,607.895;212.92,668.485), 18 pieces of the start removed
   fill: Metal4: 18 pieces drawn, 43313 kept from the start
   fill: Metal5: drawn metal unchanged
   fill: Metal5: 0 pieces drawn, 45806 kept from the start
   fill: TopMetal1: drawn metal unchanged
   fill: TopMetal1: 0 pieces drawn, 9592 kept from the start

Hand-off views
--------------

``make eco-views`` wrote the change's hand-off views from its database
(``build/ingoda_dfe/eco/held_word/views``) and ran their checks on run 59's
build: all six passed, and the change's abstract equals release 1.3's line
for line.

.. code-block:: text

   lef_check: PASS, 13 checks
   gds_check: PASS, 5 checks
   compare_model: largest difference +0.0254 ns at chip_q[6] (setup), tolerance 0.050 ns
   lef_equal: PASS, all 2506 lines equal, 167 pins
   eco-views: PASS, 6 of 6 checks passed

The integration notes' tables were generated again from these views and
the change's sign-off report of run 59.

Not checked
-----------

No simulation can show the fault of the held word, since it needs the
routed delays of the two reset paths, and none was run on them; the reset
domain check stands in. The bench has no test that tells the held word's
reset apart, since nothing at the ports changes. The coupling check does
not judge the four constant nets, which reach up to 134 um from their
spares where tie nets keep within about 100 um. The SRAM inputs keep
0.09 ns of hold margin over their constraints, as listed. ``make
clock-baseline`` was not run on this release. The counters' failing cases,
which are not among the own checks, ran on run 59's build after ``make
signoff``:

.. code-block:: text

   counters: bad on rtl in build/checks/eco_held_word/counters/release_1_3
   counters: PASS the damaged unit fails both reads
   counters: applying tests/cases/eco_counters_bad/lost_event.patch
   counters: bad on build/ingoda_dfe/eco/held_word/source/rtl in build/checks/eco_held_word/counters/lost_event
   counters: PASS the damaged unit fails both reads
