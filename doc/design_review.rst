Ingoda-DFE design review
========================

The plan was reviewed against the requirements before design work, in
three independent reads: ordinary operation, limits with errors and mode
changes, and the budgets. Each row below is a fault shown with a failing
case. The specification was then reviewed the same way, and
its rows follow the plan's.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A register write to a tap reaches port B of a tap SRAM in the cycle
       in which a filter read of the same address is on port A, so the
       read is undefined in silicon. A write between an update's read and
       its write-back is lost. The kit's model returns the old word, so no
       simulation shows either.
     - serious
     - Register tap access uses port B only between passes, after the last
       write-back, and the update pass writes back in the order in which
       the next filter pass reads.
     - Bench run ``test=tap_access``, and the assertion in ``sram_2p_wrapper``
       that fails when both ports touch one address in one cycle.
   * - R2
     - A sample-domain reset clears the change flag, the core sees a change
       and takes the cleared word, and every later chip is paired wrongly.
       A register-domain reset lets the core capture fields that are being
       cleared.
     - serious
     - Each domain's reset state is synchronized into the core, which
       ignores that crossing and resets its own view while the domain is in
       reset. A sample reset drops the half-formed chip and no chip is
       formed until the next strobe.
     - Bench runs ``test=sample_reset`` and ``test=reg_reset``, each with a
       transfer in the first cycle after the reset ends.
   * - R3
     - Modulation and PN captured at the strobe for a 16-QAM slot followed by
       a QPSK slot reach the previous slot's last symbol, which is sliced up
       to four chips after the strobe with the new settings.
     - serious
     - Each symbol carries its own modulation and PN values through despread,
       slice and re-spread, and strobe values take effect from chip 0.
     - Bench run ``test=slot_change``, with a modulation and PN change at
       every slot boundary, checked against the model.
   * - R4
     - The error of chip ``n - 20`` applied at chip ``n`` was paired with
       decisions aligned to chip ``n``, which are uncorrelated with it, so
       the feedback taps never converge.
     - serious
     - One maximum error age of 24 chips for both filters, a decision
       history to lag 59, and older errors dropped and counted.
     - Bench run ``test=echo`` on a channel with a post-cursor echo at lags
       20 to 35 chips, where the feedback taps converge and the output error
       falls below a stated bound.
   * - R5
     - With no slot index at the ports, a sector PN offset can't fix the PN
       phase: with system slot 5 and offset 100 the core loads the wrong
       phase in 15 slots of 16.
     - serious
     - ``slot_pn_offset`` is the PN phase of the marked chip 0 in units of
       64 chips.
     - Bench run ``test=pn_offsets`` at several offsets and slot indices.
   * - R6
     - 48 filter and 24 update reads plus two history writes make 74 port
       cycles per chip against the 72 required.
     - minor
     - A window of the four newest samples in registers supplies each lane's
       two newest taps, so a lane reads 46 + 24 words and writes 2.
     - Bench run ``test=capacity`` (figure ``chip_cycles``, goal 72).
   * - R7
     - The two-port SRAM's clock-to-output reaches 5.57 ns and its address
       hold 1.38 ns at the slow corner, so a flip-flop launching on the same
       clock misses hold by about 0.8 ns.
     - minor
     - Read registers beside every SRAM output, registers on every SRAM
       input, and the SRAM clock pins about 0.8 ns ahead of their feeding
       registers, checked at both corners.
     - Placed and routed timing runs and their records.
   * - R8
     - The synchronized ready state falls two to three destination clocks
       after a core reset, up to 305 ns in the sample domain, so a port
       accepts a transfer while the core is in reset.
     - minor
     - A core reset clears the ready state in both other domains at once.
     - Bench run ``test=core_reset``, with transfers in the first cycles of
       the reset.
   * - R9
     - A strobe during initialization marked the next chip to complete, three
       to four chips late, so PN and burst positions were off for the slot.
     - minor
     - The strobe marks the next word taken, and a strobe during
       initialization is held until then.
     - Bench run ``test=core_reset``, with a strobe during initialization.
   * - R10
     - Full-scale products over 48 taps need 31 bits, and five full-scale
       products already wrap 26 bits and flip the output's sign.
     - minor
     - Products are rounded by 6 bits before the 26-bit accumulate, the tap
       write-back saturates, and the output saturates to 10 bits.
     - Bench run ``test=saturation``, with taps driven to their bound.
   * - R11
     - Without a stated decision delay, a window that ends at the chip it
       estimates can't use a stronger path that arrives later, and a centre
       tap without a matching delay puts PN and pilot errors 24 chips out.
     - serious
     - Already in the plan: a decision delay of 24 chips, the initial tap at
       the window centre, and slot position, PN, bursts and modulation
       taken from the chip formed 24 chips after the marked one.
     - Bench run ``test=late_path``, whose strongest path is 3 chips after
       the marked one.
   * - R12
     - A strobe held through initialization, the ready crossing or a
       sample-domain reset marks the first word taken, while the word it
       was given for was lost, so the slot forms half a chip or whole chips
       out. A word dropped by an overrun does the same to a pending strobe.
     - serious
     - A strobe counts only once a word has been taken since initialization
       and since the last sample-domain reset. A pending strobe is
       discarded when a sample-domain reset starts and with a word dropped
       by an overrun. This replaces the fix of R9.
     - Bench run ``test=strobe_discard``, and ``test=core_reset`` and
       ``test=sample_reset``. ``test=strobe_first_word`` strobes in the
       cycle of the first word taken after initialization and after a
       sample-domain reset, and in the cycle before.
   * - R13
     - A reset that cleared flip-flops of a running domain at once (the
       ready view in the sample and register domains, the core's view of
       the sample reset) could change them inside another clock's setup
       window, leaving a state machine and its outputs in disagreement,
       such as a register request accepted but never sent.
     - serious
     - A foreign reset clears only the first stage of a synchronizer. The
       core's view of the sample reset lasts at least three core cycles,
       so the change flag that the reset clears arrives while it lasts, and
       the core follows the flag without taking a word meanwhile. This
       replaces the fixes of R8 and S10.
     - ``make check-reset-domains``, which fails on any register that a
       foreign reset can clear between its clock edges, and the sign-off
       crossing check.
   * - R14
     - A tap access waits for a gap after an update pass, so it never
       completes before the first chip, or while a pass waits for an odd
       word that does not come, and blocks the register port.
     - serious
     - Already in the plan: an access is performed whenever no pass is
       running, and a pass that waits 63 cycles at slot 47 with an access
       pending is withdrawn and restarted after it.
     - Bench run ``test=tap_idle``.

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 9.8304 MHz four sample clocks are 54.1 core cycles, so no legal
       stream offers a chip every 72 core cycles and the capacity goal can't
       be measured.
     - serious
     - The sample clock may run up to 14.7456 MHz, four clocks per word,
       which offers a chip every 72.14 core cycles.
     - Bench run ``test=capacity``.
   * - S2
     - A pass waiting at slot 47 for an odd word that never comes blocks the
       next pass and every register access, and a strobe-marked word then
       deadlocks the core.
     - serious
     - A strobe-marked word, a sample reset, an overrun or 256 cycles of
       waiting end the pass unformed. Its error stays at the head of the
       queue for the next pass, which has the same index.
     - Bench runs ``test=strobes`` and ``test=sample_reset``.
   * - S3
     - Register accesses in a stream of one chip every 72 cycles each delay
       the next pass, and eight of them push latency past 60 cycles.
     - serious
     - The capacity and latency figures are measured without register
       traffic, and the interface states the delay of each access.
     - Bench runs ``test=capacity`` and ``test=workload``.
   * - S4
     - "Taken" and "formed" were not defined once words wait in the queue,
       so the chip count returned by a write was off by one.
     - serious
     - A word is taken when it enters the core's queue, and a chip is formed
       when its pass issues slot 47.
     - Bench run ``test=tap_access``, which schedules model writes by the
       returned count.
   * - S5
     - A full-scale window gives a power of 6,295,552, which wraps a 23-bit
       signed value.
     - serious
     - The window power is unsigned.
     - Bench run ``test=saturation``.
   * - S6
     - After a core reset the core's view of the change flag restarts at 0
       while the sample domain still holds a word, so a stale word is taken
       as chip 0.
     - serious
     - While the core is not ready its view follows the synchronized flag
       without taking a word.
     - Bench run ``test=core_reset``.
   * - S7
     - With the window trained to the chip of its newest sample, the filter
       sees half a chip ahead, and a channel whose strongest path is not the
       first can't be equalized.
     - serious
     - A decision delay of 24 chips: the initial tap is at the window's
       centre (``k = 49``) and the slot's chip 0 is formed 24 chips after
       the marked word.
     - Bench runs ``test=workload`` and ``test=echo`` with pre-cursor and
       post-cursor paths.
   * - S8
     - Data chips of a slot that isn't for this terminal give wrong
       decisions that train the taps on noise.
     - serious
     - Modulation code 3 means no data decisions.
     - Bench run ``test=slot_change``.
   * - S9
     - ``STATUS.ready`` can never read 0, a core reset with ``reg_ack`` high
       dropped it under a raised request, and ``TAP_SELECT`` had no reset
       value.
     - serious
     - The ready bit is removed, ``reg_ack`` stays high until ``reg_req``
       falls, and the tap selector resets to 0.
     - Bench runs ``test=core_reset`` and ``test=registers``.
   * - S10
     - The core's view of a sample reset came through a synchronizer that
       could resolve after the cleared change flag, so a cleared word was
       taken.
     - minor
     - The view is set at once by the reset port and released through a
       synchronizer.
     - Bench run ``test=sample_reset``.
   * - S11
     - The write-back delay was not stated, so the access delay couldn't be
       checked.
     - minor
     - The write-back of slot ``s`` is issued in slot ``s + 5``, and an
       access costs at most six cycles.
     - Assertion in ``sram_2p_wrapper``.
   * - S12
     - A strobe four cycles from a word's sample edge can meet the take in
       the same cycle.
     - minor
     - A word taken in the strobe's cycle is not marked, and the guard is
       five cycles.
     - Bench run ``test=strobes``.
   * - S13
     - The feedforward unity gain was given as 2\ :sup:`14`, while the
       arithmetic makes it 2\ :sup:`13`, and some widths were missing.
     - minor
     - Corrected, with the chip sum, feedback sum and despread widths.
     - Bench runs against the model.
   * - S14
     - The schedule was given for two lanes only, while the first synthesis
       also builds three.
     - minor
     - The general slot counts are stated, and three lanes serve the size
       trial.
     - Synthesis record.
   * - S15
     - With ``fb_enable`` clear and ``fb_adapt`` set, the feedback taps
       adapt against an error they don't reduce and drift to saturation.
     - minor
     - The feedback taps adapt only while both are set.
     - Bench run ``test=registers``.

Release 1.4 change
------------------

The change of release 1.4, a read that clears ``OVERRUNS`` and ``ERROR_DROPS``
and the ``REVISION`` register, was worked through the same way: its failing
cases against the changed interface specification, each with the test that
covers it in the change's bench (``eco/read_clear.patch``) or in the formal
check of the counters (``make check-eco-counters``). The bench runs the
change's test ``clearing_reads`` after ``registers`` in the run
``test=registers,then=clearing_reads``. The change and its bench were then
read independently against the changed interface specification alone, with
faulty copies of the RTL run through the bench, and the faults found are C11
to C15. The faulty copies that the bench passed are each refuted by the
formal check (its proof fails on every one).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Software reads a count and then writes to clear it. An overrun
       between the read and the write is lost, and nothing shows that it
       happened (releases 1.0 to 1.3).
     - serious
     - A read returns the count and clears it in the cycle in which it is
       performed. ``REVISION`` reads 1 so that software can tell.
     - ``clearing_reads``: every overrun of a sweep is returned by exactly
       one read. On release 1.3's RTL every run fails.
   * - C2
     - An overrun in the pass before a pending read is performed is lost, or
       is returned by that read and again by the next one.
     - serious
     - The read returns the count held in the cycle it is performed.
     - ``clearing_reads`` sweep, 12 overruns before the read.
   * - C3
     - An overrun just after a read is performed is lost, so the next read
       returns 0.
     - serious
     - The count restarts from the events after the read.
     - ``clearing_reads`` sweep, 13 overruns after the read, each read next
       time as exactly 1.
   * - C4
     - An event in the cycle in which a clearing read or write is performed
       restarts the count at 0, or is counted twice. At the block's ports
       the case can't arise: an access is performed only between passes,
       and an overrun only while a pass holds its words (24 core cycles
       apart at the least over all bench runs), so no bench can reach it.
     - serious
     - The event is counted in the new value, as for a clearing write.
     - ``make check-eco-counters``: proved by induction at the sequencer's
       ports for both counters, the coincident read and write reached by
       cover; refutes a unit that loses the event.
   * - C5
     - A write no longer clears, or an overrun after the write is lost.
     - serious
     - A write clears as before.
     - ``clearing_reads``, writes in idle and in traffic.
   * - C6
     - A read or write of another address clears a count, with a decode
       that is too coarse.
     - serious
     - The clear decodes the whole address.
     - ``clearing_reads``, reads and writes of other addresses between two
       counter reads.
   * - C7
     - ``REVISION`` is missing, at another address, or writable.
     - minor
     - Read-only at 0x06, reads 1.
     - ``registers`` and ``clearing_reads``, and the register comparison
       with the model in every run.
   * - C8
     - An unlisted address beside 0x06 reads other than 0.
     - minor
     - The read data decodes 0x06 alone.
     - ``clearing_reads``: 0x07, 0x0B, 0x0E, 0x0F, 0x13, 0x16, 0x46 and 0x86
       read 0 after reset and in traffic.
   * - C9
     - Counts left unread survive a core reset.
     - minor
     - The core reset clears them, as before.
     - ``clearing_reads``, core reset part.
   * - C10
     - ``ERROR_DROPS`` loses a drop at a clearing read. No error can be
       dropped at the ports in ordinary traffic, so no bench counts one.
     - minor
     - As for ``OVERRUNS``.
     - ``make check-eco-counters`` alone; the bench checks only that it
       reads 0.
   * - C11
     - A read of ``OVERRUNS`` is performed, so the count is cleared, and a
       register-domain reset then abandons the transfer. The read is
       repeated after the reset and returns 0, or the next read returns
       only the later events, so the cleared count is lost, while the
       specification promised that no event is lost between two reads.
     - serious
     - The specification now says so (Resets, ``reg_rst_n`` alone, and
       Registers). The RTL keeps the rule of release 1.3 that an access
       handed to the core always completes.
     - Not covered by a bench run: ``reg_reset`` abandons only ``CONTROL``
       and ``ID`` transfers (Known limitations).
   * - C12
     - The bench never drops an error, so a design in which only a write
       clears ``ERROR_DROPS``, or in which it always reads 0, passes it.
     - serious
     - None in the RTL, which is right. No error can be dropped at the
       ports in ordinary traffic.
     - ``make check-eco-counters``, whose proof fails on both.
   * - C13
     - No bench run places an event in the cycle of a clearing read, so a
       design that clears to 0 there passes the bench.
     - serious
     - As C4.
     - ``make check-eco-counters``, whose proof fails on it.
   * - C14
     - A read of a saturated count is never reached (65,535 overruns), so a
       design that leaves 0xFFFF after the read passes the bench.
     - minor
     - None in the RTL.
     - ``make check-eco-counters``, whose proof fails on it.
   * - C15
     - The row for an event in the cycle of a clearing read can't be told
       at the ports from an event one cycle earlier, so a design that
       returns the event in the read and restarts at 0 passes the bench.
     - minor
     - The specification states what the ports show: every event is
       returned by exactly one completed read.
     - The cycle split by ``make check-eco-counters``, whose proof fails on
       it.

Release 1.5 change
------------------

Release 1.5 mends two faults of release 1.4 that no simulation shows, each
with a check that fails on release 1.4 and passes on the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``sample_rst_n`` falls while the core takes the odd word at slot
       47. The sample reset clears ``held_word_q`` through its tree within
       the core's setup and hold window, while the core's view of the reset
       comes through a path that nothing orders against it, so the chip is
       formed from a word of mixed bits and enters the window history and
       the tap update.
     - serious
     - The held word has no reset, and the reset clears only the change
       flag (``eco/held_word.patch``, made on the layout by the change set
       ``held_word``).
     - ``make check-reset-domains-frozen`` and ``check-reset-domains``: the
       reset domain check names the pair ``held_word_q`` to
       ``entry_data_q`` on release 1.4 and passes on the change.
   * - D2
     - The SRAMs' extra hold margin is set as an uncertainty on their clock
       pins, which replaces the clock's 0.05 ns uncertainty, so the SRAM
       inputs carry 0.05 ns less than the stage margin while the record
       states the setting.
     - minor
     - The flow adds the clock's uncertainty, read from the SRAMs' hold
       checks, and writes what it applied. The released layout keeps
       release 1.3's cells, and the block states the 0.09 ns that it
       carries (pending).
     - ``make check-hold-margins``, which judges the applied margin, and its
       failing case with a replaced uncertainty.
