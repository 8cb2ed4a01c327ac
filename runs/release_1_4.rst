Release 1.4 run
===============

Release 1.4 is release 1.3's layout with one functional change made in the
metal layers alone. A read of ``OVERRUNS`` or ``ERROR_DROPS`` now returns
the count and clears it in the same core cycle, and ``REVISION`` at 0x06
reads 1 (interface specification, Registers). Release 1.4 is commit
``e0a888e``, built in a clean checkout beside the locked limits, with an
empty build folder, by ``make signoff TOOL_THREADS=12`` (run 56). make
rebuilt release 1.3's layout, signed it off, ran its own checks, applied the
change set ``read_clear`` of ``flow/ingoda_dfe/eco.tcl`` to it, signed off
the change with ``signoff/ingoda_dfe_eco_metal.toml`` and ran the own checks
on the change's result. ``signoff run --release`` then ran on the change's
configuration. ``runs/signoff.csv`` holds run 56's rows for both.

Run 55 had built commit ``43d7185`` the same way and given the same
figures, every row of ``runs/signoff.csv`` among them, but its build folder
was lost with its machine before its ``--release`` run and the change's
views had finished. ``e0a888e`` differs from it only in the formal check of
the counters, which it adds to the change's own checks, and in the design
review and interface specification; no file that builds a layout changed.
Run 56 repeated the build from ``e0a888e``, and every figure below is run
56's.

.. image:: images/release_1_4.png

.. image:: images/release_1_4_change.png

The first picture shows the die with the spare groups highlighted and the
three taken spares and their nets in the change's colour: the inverter in
group 25 at (987, 374) um, beside the counters' clear gates, and the nand2
and a21oi in group 26 at (1125, 374) and (1129, 374) um, beside the
address decode. The a21oi's output runs 180 um west to the read data's
gate, and its input from ``_01532_`` joins a net that already spans 617 um
to the decode of the upper address bits. The second shows
the change's area, 931 to 1522 um across and 112 to 557 um up, with only
the change's nets drawn.

The start is release 1.3
------------------------

Run 56's rebuild of release 1.3's layout gives run 51's sign-off figures
to the last digit (setup +1.068 ns, hold +0.021 ns, power 44.312 mW): its
main sign-off run recorded its figures into ``runs/signoff.csv`` and left
release 1.3's rows unchanged. Run 55's rebuild had also been compared file
by file: its ``final.def`` and ``final.v`` were byte for byte those of run
51's build. ``runs/release_1_3_start.digest`` holds the
digests of the component list of run 51's ``final.def`` and of each layer
below Metal1 of its ``final.gds``, taken from run 51's own build folder
(``checks/eco/digest.py``, merged geometry, so any GDS of the same masks
gives the same digest). ``make check-metal-only`` first compares the
change's start with that record:

.. code-block:: text

   digest: component list as recorded, 154148 components
   digest: layer Activ.drawing (1/0) as recorded, 459740 merged polygons
   digest: layer Activ.filler (1/22) as recorded, 3435 merged polygons
   digest: layer GatPoly.drawing (5/0) as recorded, 774940 merged polygons
   digest: layer Cont.drawing (6/0) as recorded, 5060445 merged polygons
   ...
   digest: [ 84.2 s] PASS, build/ingoda_dfe/eco/read_clear/start matches runs/release_1_3_start.digest in 11 digests

The gate-level patch
--------------------

The RTL difference is three lines of ``slot_sequencer.sv`` and two
parameters of the package:

.. code-block:: text

   -  assign clear_overruns = write_registers & (access_addr == ADDR_OVERRUNS);
   -  assign clear_error_drops = write_registers & (access_addr == ADDR_ERROR_DROPS);
   +  assign clear_overruns = perform_access & (access_addr == ADDR_OVERRUNS);
   +  assign clear_error_drops = perform_access & (access_addr == ADDR_ERROR_DROPS);
   +      ADDR_REVISION: register_value = REVISION_VALUE;

``write_registers`` is ``perform_access & access_write``. Both counters'
clear signals, and so the counters' data inputs and clock gate enables,
must lose the ``access_write`` term, and bit 0 of the read data must be 1
at address 0x06. Tracing back from the counters' registers and from
``access_rdata_q[0]`` in release 1.3's netlist gives the nets below, each
of which the change set holds to its driver and inputs with an ``expect``
edit before it joins it:

===============  ============================  ==========================================
Net              Driver                        Function
===============  ============================  ==========================================
``net5239``      ``sg13g2_buf_1`` of net8786   not ``perform_access`` (a repair buffer)
``_01575_``      ``sg13g2_nor2_1``             ``write_registers``
``_02162_``      ``sg13g2_nand2_1``            not ``clear_overruns``, to the 16 counter
                                               bits and their clock gate
``_02145_``      ``sg13g2_nand2_1``            not ``clear_error_drops``, likewise
``_02142_``      ``sg13g2_nor2b_1``            ``access_addr[3:2] == 01``
``_17291_``      ``sg13g2_nor2b_1``            ``access_addr[1:0] == 10``
``_01579_``      ``sg13g2_nand2_1``            ``access_addr[3:0] != 0``
``_01532_``      ``sg13g2_or4_1``              ``access_addr[7:4] != 0``
``_17263_``      ``sg13g2_nor2_1``             address 0x00, bit 0 of ``ID``
``_17267_``      ``sg13g2_nor3_1``             not ``register_value[0]``
===============  ============================  ==========================================

The patch cuts two pins and one more, and takes three spares:

* The clears: pins ``_31085_/A`` and ``_31068_/A`` leave ``_01575_`` for a
  new net ``eco_perform_access``, driven by a spare inverter on
  ``net5239``. An inverter was chosen because ``perform_access`` is found
  beside the two gates only in inverted form, on the buffer that already
  feeds ``_01575_``; its true form is an ``sg13g2_inv_2`` 160 um away.
  ``_01575_`` keeps its one other load.
* ``REVISION``: pin ``_46190_/A`` leaves ``_17263_`` (address 0x00) for a
  new net ``eco_address_0_or_6``, address 0x00 or 0x06. A spare nand2 of
  ``_02142_`` and ``_17291_`` gives ``eco_address_6_n``, not
  ``access_addr[3:0] == 6``, and a spare a21oi gives
  ``not ((_01579_ and eco_address_6_n) or _01532_)``, which is exactly the
  ID term widened by 0x06. The a21oi is the one gate of the mix that takes
  three such inputs, and the nand2 uses two partial decodes that the
  netlist already holds for other registers. Only bit 0 changes, since
  ``REVISION`` reads 1. ``_46186_``, the nor2 that drove ``_17263_``,
  keeps no load and stays, since a metal-only change removes no cell.

Each spare was found by query as the free one of its kind nearest to the
pins of the nets that it joins, the loads connected first. Every input of
the three spares is used, so none keeps a tie. The spare check of the
change's result gives the distance from each spare pin to the farthest
other pin on its net:

.. code-block:: text

   eco spares: spare_025_inv_1/Y on eco_perform_access, 2 other pins, farthest 22.2 um
   eco spares: spare_025_inv_1/A on net5239, 6 other pins, farthest 88.7 um
   eco spares: spare_026_a21oi_0/A1 on _01579_, 7 other pins, farthest 186.6 um
   eco spares: spare_026_a21oi_0/A2 on eco_address_6_n, 1 other pins, farthest 4.6 um
   eco spares: spare_026_a21oi_0/Y on eco_address_0_or_6, 1 other pins, farthest 180.0 um
   eco spares: spare_026_a21oi_0/B1 on _01532_, 7 other pins, farthest 616.6 um
   eco spares: spare_026_nand2_0/Y on eco_address_6_n, 1 other pins, farthest 4.6 um
   eco spares: spare_026_nand2_0/A on _02142_, 5 other pins, farthest 51.5 um
   eco spares: spare_026_nand2_0/B on _17291_, 5 other pins, farthest 69.8 um

The change touched 14 nets, 11 of them the release's. The router works on
those alone: every other routed net is marked special while it runs, and
all 49,557 keep their wiring, shape for shape. A first trial without that
(run 54) tore up and rerouted 1,405 other nets, clock trunk nets among
them, over the south-west quarter of the die, for the same six new
connections.

Spares used and left
--------------------

.. code-block:: text

   eco: sdfrbpq  sg13g2_sdfrbpq_1     204 free,  0 taken, of 204
   eco: mux2     sg13g2_mux2_1        102 free,  0 taken, of 102
   eco: nand2    sg13g2_nand2_1       203 free,  1 taken, of 204
   eco: nand2x2  sg13g2_nand2_2       102 free,  0 taken, of 102
   eco: nor2     sg13g2_nor2_1        204 free,  0 taken, of 204
   eco: xor2     sg13g2_xor2_1        102 free,  0 taken, of 102
   eco: a21oi    sg13g2_a21oi_1       101 free,  1 taken, of 102
   eco: o21ai    sg13g2_o21ai_1       102 free,  0 taken, of 102
   eco: a22oi    sg13g2_a22oi_1       102 free,  0 taken, of 102
   eco: inv      sg13g2_inv_1         203 free,  1 taken, of 204
   eco: buf      sg13g2_buf_4         102 free,  0 taken, of 102
   eco: 1530 spares, 3 taken by changes and left out of the free count, 1527 free
   eco: 0 spares changed, gone, unused though taken, or used though free
   eco: 7792 pins on tie nets, 7798 in the start; 3 spares taken, whose used inputs left them

The taken spares are marked ``taken`` in the change's copy of the spare
record and counted apart from the free ones. Their used inputs left the tie
nets: 7,792 pins on tie nets against 7,798 in the start. 1,527 spares stay
free, and 100 of the 102 groups are whole.

Before and after
----------------

Sign-off's figures of run 56: the release's layout by
``signoff/ingoda_dfe.toml`` and the change's by
``signoff/ingoda_dfe_eco_metal.toml``.

============================  ============  ======================  =====================
Figure                        Release 1.3   Release 1.4             Target of release 1.4
============================  ============  ======================  =====================
Setup, slow corner            +1.068 ns     +1.045 ns               at least +1.018 ns
Hold, both corners and modes  +0.021 ns     +0.022 ns               met
Workload power                44.312 mW     44.305 mW               within 0.5%
Instances                     154,148       154,148                 none added or changed
Nets routed again             none          14, 3 of them new
Wire                          2,710,734 um  2,711,077 um
DRC, main deck                clean         clean                   clean
Extra rule sets (six)         clean         clean                   clean
Density                       TM2.c only    TM2.c only              TM2.c only
Metal fill pieces             181,610       204 removed, 191 drawn
============================  ============  ======================  =====================

The worst setup path is the same on both, from ``u_feedback.stage_tap[4][2]``
to ``u_feedback.tap_q[10][4]``, and loses 23 ps: two of its nets
(``remap15245`` and ``rebuffer14005``) gained 2.8 and 1.4 fF of coupling to
the change's new wires, which pass beside them, so their stages are 13 and
9 ps slower (read on run 55's parasitics, whose figures run 56 repeats).
No wire of the path moved, so the load can only come from the change's new
wires beside them. The worst hold path at the fast corner is
the same as before, into ``g_lane[1].u_lane.acc_q_q[7]``, at +0.0215 against
+0.0214 ns. The release's own sign-off figures of run 56
are run 51's to the last digit.

Extra rule sets and density
---------------------------

The kit's extra DRC rule sets and its density rules ran on the change's
GDS, each in its own sign-off folder (``make eco-extra-rules`` and ``make
eco-density`` run the same commands), on run 56's build:

.. code-block:: text

   ingoda_dfe_extra:   PASS  drc  3 of 3 items passed, 2517 s
                         deck: ran 862 KLayout rules; extra0 to extra5: 0 markers each
   ingoda_dfe_density: FAIL  drc  3 of 4 items passed, 1101 s
                         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.28, 659.61) in ingoda_dfe

TopMetal2 is the chip's layer above the block, which draws none of it, so
its global density is the chip's to meet, as on release 1.3.

Metal fill
----------

The change's GDS keeps release 1.3's fill. The Activ and GatPoly fill is
copied from the start, and the metal fill is drawn again only within reach
of the metal that the change moved, on the release's grid:

.. code-block:: text

   fill: Activ: every piece kept from the start, none drawn
   fill: GatPoly: every piece kept from the start, none drawn
   fill: Metal1: drawn metal unchanged
   fill: Metal1: 0 pieces drawn, 4020 kept from the start
   fill: Metal2: drawn metal changed, 4457 um2 within 6.02 um of it in (960.115,128.655;1508.045,541.245), 24 pieces of the start removed
   fill: Metal2: 20 pieces drawn, 41933 kept from the start
   fill: Metal3: drawn metal changed, 10840 um2 within 6.02 um of it in (957.195,128.695;1509.525,540.785), 51 pieces of the start removed
   fill: Metal3: 38 pieces drawn, 36870 kept from the start
   fill: Metal4: drawn metal changed, 10405 um2 within 6.42 um of it in (956.84,128.255;1509.88,541.225), 57 pieces of the start removed
   fill: Metal4: 52 pieces drawn, 43279 kept from the start
   fill: Metal5: drawn metal changed, 8972 um2 within 6.92 um of it in (999.495,337.38;1509.945,532.02), 72 pieces of the start removed
   fill: Metal5: 81 pieces drawn, 45725 kept from the start
   fill: TopMetal1: drawn metal unchanged
   fill: TopMetal1: 0 pieces drawn, 9592 kept from the start

The metal-only check then compares the change with its start, the base
layers' fill included:

.. code-block:: text

   metal-only: 154148 cells in the start, 154148 in the result, 0 changed
   metal-only: layer Activ.drawing (1/0) unchanged (2 s)
   metal-only: base fill Activ.filler (1/22) unchanged, 3435 pieces in both (0 s)
   metal-only: layer GatPoly.drawing (5/0) unchanged (2 s)
   metal-only: base fill GatPoly.filler (5/22) unchanged, 713 pieces in both (0 s)
   metal-only: layer Cont.drawing (6/0) unchanged (3 s)
   ...
   metal-only: metal fill Metal2.filler (10/22): 12 pieces of the start and 8 of the result differ, within (972.525 373.105) to (1129.880 406.285) um, all within 6.02 um of the changed drawn metal (4457 um2, 6 s)
   ...
   metal-only: PASS

Proof and sign-off
------------------

The change's configuration names the patched copy's design description
(``source/design.signoff.json``, written by ``make eco-synth``), so the
bench, coverage, mutants and gate-level runs use the changed RTL, model and
bench, sign-off's RTL comparison reads the changed RTL, and the equivalence
check's reference is the copy's synthesized netlist. Its ``[frozen]`` table
holds the ports, pins, pin order, outline, placement, base layers and the
TopMetal1 supply straps to the start. From run 56:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 774 s
   PASS  bench        17 of 17 items passed, 822 s
   PASS  coverage     3 of 3 items passed, 832 s
   PASS  frozen       8 of 8 items passed, 862 s
   PASS  slack        39 of 39 items passed, 891 s
   PASS  power        5 of 5 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 2058 s
   PASS  gatesim      24 of 24 items passed, 2065 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  rtl          7 of 7 items passed, 2260 s
   PASS  routing      6 of 6 items passed, 3054 s
   figures: ... power_mw=44.305 period_ns=7.518 setup_slack_ns=1.0448 hold_slack_ns=0.02154 ...
   SIGNOFF PASS ingoda_dfe_eco_metal-read_clear: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proves all 7,988 registers' next states, clocks and
resets and all 1,540 SRAM inputs of the change's netlist equal to the
synthesized changed RTL. Sign-off's RTL comparison, which failed on run 50,
passed here with the changed RTL as its reference (7,476 of 7,988 next
states by proof, the rest over random cycles, as on run 51). The five
surviving mutants are those of release 1.3, none of them in the changed
logic.

The release run on the change's configuration, in its own folder, with
the release bars (no pending row, the kit's extra rules left to their own
run as in a release of this size, and the record check against
``runs/signoff.csv``):

.. code-block:: text

   signoff run signoff/ingoda_dfe_eco_metal.toml --release -D eco=read_clear \
     -D synth=build/ingoda_dfe/eco/read_clear/source/build/synth/ingoda_dfe.v \
     -D design=build/ingoda_dfe/eco/read_clear/source/design.signoff.json \
     -j 6 --out build/signoff/eco_read_clear_release

   PASS  frozen       8 of 8 items passed, 641 s
   PASS  equiv        6 of 6 items passed, 1848 s
   PASS  lvs          11 of 11 items passed, 2244 s
   PASS  slack        39 of 39 items passed, 2364 s
   PASS  bench        17 of 17 items passed, 3115 s
   PASS  rtl          7 of 7 items passed, 3523 s
   PASS  gatesim      24 of 24 items passed, 3855 s
   PASS  mutants      2 of 2 items passed, 4071 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=44.305 period_ns=7.518 setup_slack_ns=1.0448 hold_slack_ns=0.02154 ...
   SIGNOFF PASS ingoda_dfe_eco_metal-read_clear: 31 passed; not applicable: rebuilt, levels, faults

Its mutant check passed with 27 of 30 mutants caught in the whole draw (at
least 85%) and 17 of 20 in the control draw. It lists one survivor more
than the change's first run: mutant 20, ``u_sequencer.slot_valid_q`` never
reset, in ``slot_sequencer.sv`` but outside the changed logic. The
change's first run of the same design proved that mutant equivalent
(``pdr``, property proved in 16.2 s against its 19 s processor limit, in
that run's ``mutants/proofs/spread20.log``); in the release run the same
proof stopped at its limit without an answer, while the density rules and
a landing check ran beside it (load about 7 on 15 cores). The register
says whether the chips belong to a slot. Since the first run's proof shows
that the mutant changes nothing that the mutant check compares, no test can
tell it apart, and none was added; the mutant stays listed.

The own checks of release 1.3 ran on the change's result (``make
eco-checks``), each in its own work folder, the scan shift on the netlist
without physical cells written from the change's database:

.. code-block:: text

   PASS     metal-only
              digest: [100.3 s] PASS, build/ingoda_dfe/eco/read_clear/start matches runs/release_1_3_start.digest in 11 digests
              metal-only: PASS
   PASS     counters
              counters: PASS prove
              counters: PASS cover
   PARTIAL  floorplan
              FAIL utilization: 97.4% of 2608466 um2 of core less keep-out (cells 2056802 um2, macros 484043 um2), target 52% within 2 points
   PASS     scan
              trace: PASS, 7977 scan flops on 8 chains
              scan_shift: PASS, 8 chains delivered 2620 bits each
   PASS     reset-x
   PASS     reset-domains
              reset_domains: 7977 registers checked, 11 synchronizer first stages left to the crossing check
   PASS     ties
   PASS     spares
              check: 1530 spares, 3 taken by changes and left out of the free count, 1527 free
   PASS     current-density
   PASS     coupling
              coupling: PASS, 5907 nets, table in build/checks/eco_read_clear/coupling/nets.tsv
   PENDING  correlation
              correlation: WNS 0.946 ns at global route, 1.045 ns extracted, difference -0.099 ns (at most 0.376 ns, 5% of core_clk)
              FAIL correlation: capacitance: 71.9% of nets over 100 um within 10%, below 90%
   PASS     margins
              margins: extracted WNS 1.045 ns, 0 endpoints fail after extraction
   PENDING  hold-margins
              hold margins: cts: largest loss of a near-critical endpoint 0.143 ns at g_lane[1].u_lane.acc_q_q[7]$_DFF_PP0_/SCD (func_fast), sized 0.15 ns, carried 0.14 ns
              FAIL hold margins: cts carries 0.14 ns, less than its sized 0.15 ns
   eco-checks: PASS, 10 of 13 checks passed; 2 failed only on items listed as pending: correlation, hold-margins; 1 failed only on items that do not apply: floorplan

``make signoff`` therefore ends with an error, as on release 1.3, whose own
checks fail on the same two listed items.

The floorplan check's utilization judges the placed cells against the
outline, and on a routed layout it counts the fill, decap, clock tree and
repair cells too (97.4%). A metal-only change keeps every cell, so the
placed figure of release 1.3, 53.7%, stands, and the check's other items
all pass on the change's layout.

The formal check of the counters (``make check-eco-counters``,
``checks/eco/counters/README.rst``) proves the change's unit by induction
and reaches an event in the cycle of a clearing read and of a clearing
write. Its bad twin, ``make check-eco-counters-bad``, is not among the own
checks; its two runs were made on run 56's build after ``make signoff``:

.. code-block:: text

   counters: bad on rtl in build/checks/eco_read_clear/counters/release_1_3
   counters: bad ended with status 2 after 14 s
   counters: PASS the damaged unit fails both reads
   counters: applying tests/cases/eco_counters_bad/lost_event.patch
   counters: bad on build/ingoda_dfe/eco/read_clear/source/rtl in build/checks/eco_read_clear/counters/lost_event
   counters: bad ended with status 2 after 13 s
   counters: PASS the damaged unit fails both reads

Bench test
----------

The change's test ``clearing_reads`` runs after ``registers``, in the
run ``test=registers,then=clearing_reads``. It was written from the changed
interface specification apart from the RTL change. It reads ``ID``,
``REVISION`` (1, and unchanged by a write) and eight unlisted addresses
(0x07, 0x0B, 0x0E, 0x0F, 0x13, 0x16, 0x46 and 0x86, each 0 and unchanged by
a write), each right after a core reset and again with chips flowing. It
sweeps 25 overruns at the fastest chip rate across reads of ``OVERRUNS``
(eight shifts of 10 core cycles by three gaps) and requires each to be
returned by exactly one read: 12 were returned by the read performed after
them, and 13 came after the read and were read next time as exactly 1. The
test fails if either side is never reached. It counts two overruns after
the reset and three in traffic between two reads, with reads and writes of
other addresses between them, checks that a write clears in idle and in
traffic and that the next overrun counts as 1, and that a core reset clears
two overruns left unread. The release's tests were brought to the new
behaviour where they assumed the old one: the register comparison with the
model now sums every counter read and tells the model of each
(``read_access``), and ``registers`` reads ``REVISION`` in place of
treating 0x06 as unlisted.

The bench passes on the change (17 of 17 items, every run ``BENCH PASS``),
and the latency and chip spacing figures stay 14 and 72 core cycles
against 60 and 72. Line coverage is 98.7% and branch coverage 97.4%. On
release 1.3's RTL every run of the changed bench fails, first on
``REVISION`` (``register 06 reads 00000000, model 00000001``), and
``registers`` with ``clearing_reads`` with 79 errors.

No bench run can place an overrun in the cycle of a clearing read or write:
the core performs a register access only between passes and an overrun
happens only while a pass holds its words, 24 core cycles apart at the
least over every run. No error can be dropped at the ports in ordinary
traffic, so ``ERROR_DROPS`` is only ever read as 0. Both are proved
instead, at the sequencer's ports, by ``make check-eco-counters``: every
completed read returns exactly the events before the cycle in which it is
performed and not already returned or cleared by a write, for both counters,
by induction, with covers that reach an event in the cycle of a clearing
read and of a clearing write. The check refutes release 1.3's unit and a
unit that loses the event of that cycle, and its proof fails on each of the
five faulty units that passed the bench in the change's review (design
review, C11 to C15).

Hand-off views
--------------

``make eco-views ECO=read_clear`` wrote the hand-off views from the
change's database, each timing model at one corner in a session of its
own, checked them as release 1.3's views are checked, and compared the
change's abstract with the one written from release 1.3's layout in the
same build. On run 56:

.. code-block:: text

   PASS     lef
              lef_check: PASS, 13 checks
   PASS     gds
              gds_check: PASS, 5 checks
   PASS     sdc
   PASS     timing
              port_timing_slow.log:compare_model: largest difference +0.0254 ns at chip_q[6] (setup), tolerance 0.050 ns
              port_timing_typ.log:compare_model: largest difference +0.0177 ns at chip_i[1] (setup), tolerance 0.050 ns
              port_timing_fast.log:compare_model: largest difference +0.0132 ns at chip_i[0] (setup), tolerance 0.050 ns
   PASS     lef-equal
              lef_equal: PASS, all 2506 lines equal, 167 pins
   eco-views: PASS, 6 of 6 checks passed

The integration notes' tables were then written from these views and the
change's sign-off report (``make integration-tables``, run 56).

Not checked
-----------

* No bench run abandons a read of a counter with a register-domain reset
  (design review C11). The interface specification now says that such a
  read may have cleared the count, which is then lost.
* ``ERROR_DROPS`` counts no event in any bench run; its behaviour rests on
  the formal check alone.
* The SDCs among the change's views take ``u_register_port.hold_addr[0]``
  in place of ``hold_wdata[31]`` as the reference pin of the register
  clock's port budgets, which the constraints place at the registers' mean
  clock arrival (``at_mean_arrival``); on the change's parasitics another
  register of the port stands for that mean. On run 56 the functional SDC
  differs from the one written from release 1.3's layout in 150 lines and
  the shift SDC in 4, and with the pin's name put aside both are equal line
  for line. Their read-back check passes; no timing of a chip against both
  files was run.
* The fill step gained the change's mode in ``flow/lib/fill.py``, a frozen
  script. Its release path is unchanged: run on run 51's merged GDS it wrote
  a GDS equal to run 51's, and run 55's fill of the release layout is again
  equal.
* ``make clock-baseline`` was not run on this release, as on release 1.3.
