Review fixes and the full pass
==============================

A second review of the plan raised four cases (design review rows R11 to
R14). Two called for RTL changes after the freeze, and the block was then
rebuilt and signed off again. Figures are at the slow corner with 5%
derate unless a corner is named.

Review cases
------------

Each case got a bench run or a check first, run on the frozen RTL:

=====  ==========================================  ================================  ==================
Case   Shown by                                    Frozen RTL                        Outcome
=====  ==========================================  ================================  ==================
R11    ``test=late_path`` (after ``test=echo``)    pass                              already handled
R12    ``test=strobe_discard`` (after              fail: chips formed and            fixed
       ``test=strobes``), ``test=core_reset``,     ``STATUS.locked`` set from a
       ``test=sample_reset``                       held strobe
R13    ``make check-reset-domains``                fail: 11 registers cleared at     fixed
                                                   once by another domain's reset
R14    ``test=tap_idle`` (after                    pass                              already handled
       ``test=tap_access``)
=====  ==========================================  ================================  ==================

On the frozen RTL the reset domain check printed, among others:

.. code-block:: text

   FAIL reset: reg_clk register u_register_port.u_ready_sync.stage2_q$_DFF_PP0_ is cleared at once
        through the core_clk register u_core_reset.stage2_q$_DFF_PN0_
   FAIL reset: core_clk register u_sample_input.change_seen_q$_DFFE_PN0P_ is cleared at once by the port sample_rst_n
   FAIL reset: core_clk register u_sample_view.stage2_q$_DFF_PN0_ is cleared at once by the port sample_rst_n
   reset_domains: FAIL (11 foreign clears, 0 registers not traced)

The ``late_path`` run puts the strongest path three chips after the
marked one. The pilot chips' signs agree with the reference on 53 to 55%
of chips with the initial taps and on 100% after adaptation (bound 95%),
and tap 43 of each antenna, the late path's place in the window, reaches
about 2,090 and 1,780 within 15 degrees of the path's phase. The run keeps
the feedback filter off: with it on, adaptation on this channel does not
settle, and the pilot signs agree on only 67% of chips. The model does the
same, so the cause is the adaptation itself and not the RTL. This is
listed as open and was not investigated further.

The ``tap_idle`` run measured ``reg_ack`` 5 to 8 ``reg_clk`` cycles after
``reg_req`` with no pass running (bound 11) and 6 to 49 with the stream
stopped after an even word (bound 64).

The first RTL fix cleared the last stage of the ready synchronizers with
the sample and register domains' own resets. ``test=sample_reset`` then
failed: the first capture after a sample reset came one sample clock late,
so the word offered on the third edge after the release was lost and the
next strobe was discarded. The last stage now keeps its value through its
own domain's reset.

Placement margin
----------------

The margin of each stage had been sized as the 99th percentile of the
slack lost to extraction by every endpoint that loses slack, which gave
1.86 ns at placement on run 10. The first attempt carried that margin:
placement repaired to it and reached 0.953 ns (from 0.507 ns), for 0.8%
more cell area, and the routed layout came out 0.25 ns worse in the
flow's final timing (1.292 against 1.544 ns), so it was not kept.

On run 10's tables the loss depends on the slack. Endpoints within
0.75 ns of the placement WNS lost at most 0.36 ns, while endpoints with
several nanoseconds lost up to 2.5 ns to hold buffers and downsizing,
which later stages only place where slack allows. The margins are now
sized from the near-critical endpoints (within 10% of the period of the
stage's WNS), and the check fails when a stage carries less than its
sized margin:

=========== =============== ============= =========
Stage       All endpoints   Near-critical Carried
=========== =============== ============= =========
Placement   1.86            0.36          0.36
Clock tree  0.47            0.46          0.52
Global      0.25            0.14          0.41
route
=========== =============== ============= =========

DRC on the earlier layout
-------------------------

Sign-off's DRC was run again on run 10's GDS, with the main rule sets:
``PASS drc 3 of 3 items passed, 1321 s``. The well table's report still
holds the 260 NW.b1 markers inside the history SRAMs, but sign-off now
takes the kit's SRAMs as black boxes and counts no marker inside them:

.. code-block:: text

   note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The ``tool:`` row was therefore removed, and its stand-in (``make
check-wells``, which finds no marker on the block's own GDS) left ``make
signoff`` and stays as a target. Run 13 shows the same 260 markers and
the same pass, and ``make check-wells`` on run 13's GDS reports
``wells: 0 markers in 507 s``. Sign-off does not check metal density by default, and
this run didn't ask it to.

RTL comparison
--------------

The first layout with the review fixes passed every layout and timing
check of sign-off but the comparison of the final netlist with the RTL:

.. code-block:: text

   FAIL  rtl  4 of 6 items passed
         fail registers: 430 of 4636 registers' next states differ from the RTL
         note: 3352 registers of the RTL have no partner: u_feedback.history_q[175], ...
         note: 3352 registers of the final netlist have no partner: g_lane[0].u_lane.combine_i_q[0][0], ...

The unpaired registers are the same ones on both sides. The check had
left its first reading of the RTL for a second one, which names array
registers by flat bit index (``history_q[175]``) where the netlist keeps
word and bit (``history_q[17][5]``), and every register behind them then
differed. The placed netlist was proved equal to the RTL by the
equivalence checker (``make equivalence-place``) in 20 s. Three layouts
were compared to find the cause, each through ``signoff run --only rtl``:

===========================================================  ==============================
RTL                                                          Result
===========================================================  ==============================
Frozen RTL, run 10's layout                                  pass, 7 of 7 items
Review fixes without the strobe change                       pass, 7 of 7 items
Review fixes, strobe settings captured on every strobe       pass, 7 of 7 items
===========================================================  ==============================

The strobe change had made the capture of ``slot_pn_offset`` and
``slot_modulation`` depend on the crossing's take logic. The settings are
now captured on every strobe, and only the pending flag depends on
whether the strobe counts. A strobe is discarded only while none is
pending, so the ports see no difference.

Run 13: make signoff from a clean checkout
------------------------------------------

``make signoff`` was run on a fresh clone of commit ``fbbeb1a`` with an
empty build folder and eight threads: synthesis, the layout to GDS, the
whole sign-off run and the project's own checks.

.. image:: images/routed.png

.. code-block:: text

   PASS  design, size, structure, equiv, bench, coverage, crossings, antenna, placement, grid, power
   PASS  parasitics, electrical, slack (39 items), corners, lvs, routing, drc (3 items), clocks
   PASS  constrained, exceptions, sdc, macros, gatesim, rtl (7 items), mutants, ir, goals
   N/A   lock (the clone has no locked limits beside it), frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ingoda_dfe: 28 passed

``signoff run --only lock`` in the project's own checkout passes (2 of 2
items). The same layout under the release bars, ``signoff run
--release``, also ends in ``SIGNOFF PASS ingoda_dfe: 29 passed``, with
the record check matching all 17 figures of ``runs/signoff.csv``. The project's own checks passed but one:

.. code-block:: text

   PASS  floorplan, scan (8 chains), scan shift, four-state reset, reset domains, current density
   PASS  margins: no endpoint that met its cts margin of 0.05 ns fails after extraction
   FAIL  correlation: capacitance: 67.3% of nets over 100 um within 10%, below 90%
         WNS 0.876 ns at global route, 0.922 ns extracted, difference -0.045 ns

The capacitance correlation stays open with the cause given in the first
sign-off record. The near-critical margins of this run (0.06, 0.05 and
0.13 ns) rest on few endpoints (228, 68 and 1,076) and lie below those
carried (0.36, 0.52 and 0.41 ns). Placement repairs to its margin before
legalization, which took its WNS to 0.308 ns.

The worst setup path of the functional mode at the slow corner runs
inside the feedback filter's sum:

.. code-block:: text

   Startpoint: u_feedback.stage_update[2]$_DFF_PP0_
   Endpoint: u_feedback.combined_i[26]$_DFFE_PP0P_
   Path Group: core_clk
                                            1.1360   slack (MET)

The core reset's recovery paths have 2.12 ns, through a reset net that
repair buffered as a chain of up to a dozen buffers. Global routing ended
with an overflow of 2 tracks on vertical gcell edges, and detailed
routing with no violation. Hold repair added 8,361
buffers. Cell area is 1,578,510 um2, 56% of the core, and power on the
workload 67.5 mW.

The mutant check caught enough, and left five survivors, each unseen at
the ports: ``u_despread.tail_final`` and ``u_sequencer.stall_count_q``
without reset (both loaded before use after any reset), the change
flag's first synchronizer stage inverted (the core compares only changes
of the flag, and follows it while not ready), and the two stuck
conditions in ``u_nlms`` and ``u_despread`` listed in the first sign-off
record. A sample capture that ignores the ready view, which had
survived, is now caught by the last part of ``test=strobe_discard``.

``make check-extra-rules`` ran the kit's extra rule sets on run 13's GDS,
each on one thread. Sets 1, 2, 3 and 5 found no marker; sets 0 and 4 had
not finished after two hours, when this record was written, so their
result is not part of it.

Not checked in this run: extra rule sets 0 and 4, and the rule that a strobe in the cycle
of the first word taken counts, which the bench can't place, since it
keeps strobes five core cycles from the edges that deliver words.
