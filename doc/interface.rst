Ingoda-DFE interface
====================

This is what you see at the ports and registers of ``ingoda_dfe``. The
arithmetic and the chip schedule behind it are in the Ingoda-DFE
specification. Every input is sampled on the rising edge of its clock and
every output changes just after one.

Ports
-----

===================  ===  =====  ============  ===========================================
Port                 Dir  Width  Clock         Function
===================  ===  =====  ============  ===========================================
``sample_clk``       in   1                    sample clock, 9.8304 MHz
``sample_rst_n``     in   1      async         sample domain reset, active low
``sample_valid``     in   1      sample_clk    ``sample_data`` holds a word
``sample_data``      in   32     sample_clk    antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q from the low byte up
``core_clk``         in   1                    core clock, 133 MHz
``core_rst_n``       in   1      async         core domain reset, active low
``slot_strobe``      in   1      core_clk      marks the next word taken as received chip 0
``slot_pn_offset``   in   9      core_clk      PN phase of chip 0 in units of 64 chips
``slot_modulation``  in   2      core_clk      0 QPSK, 1 8-PSK, 2 16-QAM, 3 no decisions
``reg_clk``          in   1                    register clock, up to 61.44 MHz
``reg_rst_n``        in   1      async         register domain reset, active low
``reg_req``          in   1      reg_clk       request, four-phase
``reg_write``        in   1      reg_clk       1 for a write
``reg_addr``         in   8      reg_clk       register address
``reg_wdata``        in   32     reg_clk       write data
``reg_ack``          out  1      reg_clk       acknowledge, four-phase
``reg_rdata``        out  32     reg_clk       read data, valid while ``reg_ack`` is 1
``chip_valid``       out  1      core_clk      one-cycle pulse per equalized chip
``chip_i``           out  10     core_clk      equalized chip, I
``chip_q``           out  10     core_clk      equalized chip, Q
``scan_mode``        in   1      static        test mode
``scan_en``          in   1      core_clk      scan shift enable
``scan_in``          in   8      per chain     scan chain inputs
``scan_out``         out  8      per chain     scan chain outputs
===================  ===  =====  ============  ===========================================

Samples
-------

A word is delivered by holding ``sample_valid`` high for one sample clock
cycle with the word on ``sample_data``. At the chip rate this happens on
one sample clock in four, and a word must be at least four sample clocks
after the previous one. The sample clock may run up to 14.7456 MHz, which
offers a chip every 72 core cycles for the capacity figure. Above about
10.4 MHz (words less than 51 core cycles apart) a stream that stops in
mid-chip and resumes while a withdrawn pass starts again can end in an
overrun (Register port). The sample domain captures the word and holds it
while a change flag crosses into the core, and the core then takes it.
``sample_clk`` may stop between words.
The sample domain captures no word while the core is in reset or
initializing, or while ``sample_rst_n`` is asserted, and such a word is
lost. While the core is not ready it follows the crossing's change flag
without taking a word, so a word held from before a core reset is never
taken.

Slot timing
-----------

``slot_strobe`` is sampled on ``core_clk``. Every cycle in which it is 1
is a strobe, which captures ``slot_pn_offset`` and ``slot_modulation`` in
that cycle and marks the next word that the core takes, after that cycle,
as the even word of the received chip 0. The equalized chip 0 of the slot,
with that PN phase and modulation, comes 24 chips later, when the marked
word sits at the centre of the filter window. If several strobes come
before the marked word, the last one counts. A strobe counts only once the
core has taken a word since initialization and since its view of the last
sample-domain reset ended: earlier strobes are discarded, and so is a
pending strobe when a sample-domain reset starts or when an overrun drops
the word it marks. Start the sample stream before the first strobe. Keep strobes at
least five core cycles away from the sample clock edge that delivers a
word, or which word is marked depends on the crossing.

Equalized chips
---------------

``chip_valid`` is high for one core cycle for each formed chip, with the
chip on ``chip_i`` and ``chip_q``, in the order in which chips were formed.
Between pulses ``chip_i`` and ``chip_q`` hold the last chip. There is one
pulse per formed chip, on average one per 108 core cycles at the chip
rate. An unformed chip gives no pulse.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and hold them until ``reg_ack`` rises.
2. The block performs the access in the core and raises ``reg_ack``. For
   a read, ``reg_rdata`` holds the register. For a write, ``reg_rdata``
   holds the formed-chip count at the moment the write was performed
   (bits 15:0, with bits 31:16 zero), so you can tell which chip first
   saw it. ``reg_rdata`` is stable while ``reg_ack`` is 1.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack`` once it sees ``reg_req`` low and the
   crossing has settled, within six rising edges of ``reg_clk``. Raise the
   next request only after ``reg_ack`` is low.

``reg_ack`` stays high until ``reg_req`` falls, whatever happens in the
core meanwhile.

The core performs an access only between passes: after the last tap
write-back of one pass, after the feedback filter's update, and before the
next pass starts. A pending access delays the next pass by six core cycles
or less after a feedforward update and by one cycle otherwise, and every
access also waits for the pass's feedback update, which ends about 21
cycles after slot 47. A pass that has waited at least 63 cycles at slot
47 for its odd word, counted from its arrival there, is withdrawn as soon
as an access is pending and started again after the access, so an access
never waits on a stopped sample stream. At the chip rate every chip leaves
such a gap, so an access takes under one chip period plus the crossings.
With no pass running, as before the first chip, ``reg_ack`` rises within
11 rising edges of ``reg_clk`` after ``reg_req``, and with the stream
stopped in mid-chip within 64. For every legal stream it rises within 11
edges plus 140 core cycles, which is 76 edges at 61.44 MHz. That is the
case of an access that reaches the core just after a pass has started: it
waits up to 47 cycles to slot 47, up to 63 cycles there for the odd word, 25
cycles for the update slots, and 5 more for a tap access while the
write-backs land, and the feedback update ends within that time.
``reg_clk`` may stop between transfers once ``reg_ack`` is low.
A write performed with formed-chip count ``N`` takes effect
from the pass of chip ``N`` on, and a read returns the state after the
pass of chip ``N - 1``.

Registers
---------

Addresses not listed read as zero and ignore writes, and are acknowledged
like the others.

=======  ================  ====  ======================================================
Addr     Name              Acc   Contents
=======  ================  ====  ======================================================
0x00     ``ID``            RO    0x49444645
0x01     ``CONTROL``       RW    see below, reset 0x0000_0723
0x02     ``STATUS``        RO    see below
0x03     ``OVERRUNS``      RC    sample overruns, 16 bits, saturating
0x04     ``ERROR_DROPS``   RC    errors dropped for age or a full queue, 16 bits, saturating
0x05     ``CHIP_COUNT``    RO    formed-chip count, 16 bits, wraps
0x06     ``REVISION``      RO    1
0x10     ``TAP_SELECT``    RW    bits 6:0 feedforward tap ``k`` (0 to 95), bit 7 antenna, reset 0
0x11     ``TAP_DATA``      RW    selected feedforward tap, I in 15:0, Q in 31:16
0x20-2F  ``FB_TAP``        RW    feedback tap ``j = addr - 0x20``, I in 15:0, Q in 31:16, reset 0
=======  ================  ====  ======================================================

A read of an RC register returns its count and clears it, in the same
core cycle, and any write clears it too. An event in the cycle of the
clearing read or write is counted in the new value, which is then 1. Every
event is therefore returned by exactly one completed read, unless a write, a
core reset or a read that a register-domain reset abandons clears it first. A ``TAP_SELECT``
value of ``k`` above 95 reads and writes nothing, and a ``TAP_DATA`` read
of it returns zero.

This is release 1.4 of the block. Releases 1.0 to 1.3 differ in two ways.
A read of ``OVERRUNS`` or ``ERROR_DROPS`` leaves the count as it is, so only
a write clears it, and an event between the read and that write is lost.
Address 0x06 is not listed and reads 0. Software can therefore read
``REVISION`` to tell whether a read clears the counts: it reads 1 from
release 1.4 on.

``CONTROL``

====  ==============  =======  =============================================
Bits  Field           Reset    Function
====  ==============  =======  =============================================
3:0   ``mu_shift``    3        feedforward step, about ``2^-mu_shift``
7:4   ``fb_shift``    2        feedback step, ``rnd(., 3 + fb_shift)``
8     ``ff_adapt``    1        update the feedforward taps
9     ``fb_adapt``    1        update the feedback taps
10    ``fb_enable``   1        add the feedback filter to the output; while clear the
                               feedback taps do not adapt
====  ==============  =======  =============================================

``STATUS``

======  ================  ===========================================================
Bits    Field             Function
======  ================  ===========================================================
1       ``locked``        a strobe has set the chip phase and chips are being formed
2       ``sample_reset``  the core sees the sample domain in reset
13:8    ``queue_level``   errors waiting, 0 to 32
======  ================  ===========================================================

Other bits read 0. Every access waits for initialization, so no read sees
it in progress. ``queue_level`` depends on when in the chip the read is
performed and serves monitoring only.

Start-up sequence
-----------------

After a core reset, bring the taps up with the steps below. They train
the feedforward taps on the pilot chips of one slot before the feedback
filter adapts, because feedback taps that adapt on the wrong decisions of
untrained feedforward taps spread out and keep the decisions wrong. Counts
are the formed-chip counts that write acknowledges return, in which the
first marked chip is chip 0, and the strobes of consecutive slots are
2048 chips apart.

====  =====================================  =====================================================
Step  When                                   Action
====  =====================================  =====================================================
1     after the core is ready, before the    write ``CONTROL`` = 0x0000_0121: ``ff_adapt`` set,
      first strobe                           ``mu_shift`` 1, ``fb_adapt`` and ``fb_enable`` clear
2     first strobe                           ``slot_modulation`` 3, so that only the slot's 192
                                             pilot chips train the taps
3     every later strobe                     the slot's own modulation
4     after the second strobe, performed     write ``CONTROL`` = 0x0000_0723, its reset value:
      with a count of 2536 or less           ``fb_enable`` and ``fb_adapt`` set in this one write,
                                             ``fb_shift`` 2, ``mu_shift`` 3
====  =====================================  =====================================================

A count of 2536 or less lets the feedback filter adapt from the second
slot's first pilot chip on. Set ``fb_enable`` and ``fb_adapt`` together:
``fb_adapt`` does nothing while ``fb_enable`` is clear, and ``fb_enable``
alone adds feedback taps that do not adapt. A sample-domain reset or an
overrun keeps the taps, so the sequence is needed only after a core
reset. Model runs of the sequence are recorded in Feedback adaptation on
the late-path channel.

Where requests meet
-------------------

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
Tap access during a filter or update pass    waits for the gap after the pass, then uses tap
                                             port B alone, so the two ports never meet
Tap access while chips come every 72 cycles  performed before the next pass, which starts late
                                             by the access's cycles, so a run of such accesses
                                             can end in an overrun
``CONTROL`` write in mid-pass                waits for the gap, and takes effect from the next
                                             pass, whose gain and enables it sets
``FB_TAP`` write while feedback adapts       performed in the gap, after the pass's feedback
                                             update, so the written value is the one kept
Strobe in mid-chip                           the half-formed chip is dropped unformed
Strobe in the cycle a word is taken          marks the word after it
Access pending while a pass waits 63 cycles  the pass is withdrawn, the access performed, and
for its odd word                             the pass restarted with the same chip
Strobe pending when a sample-domain reset    discarded, as is every strobe until a word has
starts, or during it                         been taken after the reset; no chip is formed
                                             until a later strobe
Strobe during initialization, or before a    discarded; no chip is formed until a later strobe
word has been taken after it
Two strobes before the next word             the last one sets chip 0, offset and modulation
Strobe before chip 2047 of a slot            the new slot starts, any data symbol in progress
                                             is dropped
Word while the two-word queue is full        overrun: the word is dropped and counted, a
                                             pending strobe is discarded with it, and no chip
                                             is formed until the next strobe
Register access with no word arriving        performed at once if no pass is running, as
                                             before the first chip or after a pass without
                                             an update; a pass waiting for its odd word is
                                             withdrawn after 63 cycles
Error while the queue is full                dropped and counted in ``ERROR_DROPS``
Overrun or dropped error in the cycle that   the read returns the count without it, and the
a read of its counter is performed           count restarts at 1, so the event is read next time
Overrun or dropped error in the cycle that   the count restarts at 1
a write to its counter is performed
===========================================  ==================================================

Resets
------

Each reset is asserted asynchronously and released through the reset
synchronizer of its own domain. No port accepts a transfer while the logic
behind it is in reset or initializing.

``core_rst_n`` alone
  Resets the core: registers, taps, queues, counters and the chip phase.
  The core's ready state crosses into both other domains through
  synchronizers whose first stage the core reset clears at once, so each
  domain sees ready fall on one of its own clock edges, one or two edges
  after the reset. From then the sample domain captures no word and a
  register request is not served; a word or request accepted before it is
  handled as if it had come during the reset.
  After release the core initializes, then becomes ready. A register
  request that was raised during the reset is performed after
  initialization. A write that the core had performed but whose
  acknowledge had not crossed back when the reset came is performed
  again after initialization. Once ``reg_ack`` is high it stays high
  until ``reg_req`` falls, and the access is not repeated.

``sample_rst_n`` alone
  Resets the sample domain and clears its change flag. The held word is
  not cleared, so it never changes while the core takes it, and the next
  word captured replaces it. The core's view of this reset comes through a synchronizer whose first stage
  the reset clears at once: it is set on the first or second core clock
  edge after the reset, lasts at least three core cycles however short the
  reset, and ends on the fourth core clock edge after the release. While it
  lasts the core follows the crossing's change flag without taking a word,
  so the flag's clearing, which reaches the core on the second or third
  core edge after the reset, while the view lasts, is never taken for a
  word. It also ends a pass that has not formed its chip,
  empties its word queue, discards a pending strobe and forms no chip until
  a strobe-marked word. Taps, history, queues and registers are kept.

``reg_rst_n`` alone
  Resets the register domain: ``reg_ack`` falls and a request in progress
  is abandoned. The core sees the reset through a synchronizer two core
  cycles later, and then drops its view of the request and any
  acknowledge it was holding. The held request fields are not cleared by
  the reset, so the core never reads fields that are changing. An abandoned
  write may or may not have been performed. From release 1.4 the same holds
  for a read of ``OVERRUNS`` or ``ERROR_DROPS``: if it was performed, the
  count was cleared and its value is lost with the acknowledge. ``reg_req``
  is not sampled until the reset has been released.

Reset timing
------------

A reset synchronizer releases its domain on the second rising edge of
the domain's clock after the reset port rises, so the domain's logic
works from the third edge on.

* The sample domain captures a word with ``sample_valid`` from the third
  rising edge of ``sample_clk`` after ``sample_rst_n`` rises, if the core
  is ready.
* The register domain serves ``reg_req`` once the core has seen the
  release, about seven rising edges of ``reg_clk`` after ``reg_rst_n``
  rises. A request that is already high then is served as a new request.
* The core discards every strobe until it has taken a word after
  initialization. The core is ready 258 core cycles after the release
  (two edges in the reset synchronizer and 256 cycles of
  initialization), and the sample and register domains see the ready
  state two or three of their own clock edges later.

Test
----

``scan_mode`` is held at 0 in functional operation. In scan shift
``scan_mode`` and ``scan_en`` are 1 and every clock runs at 25 MHz. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 hold the
core domain, chain 6 the sample domain and chain 7 the register domain.
In scan mode the reset synchronizers pass ``core_rst_n``,
``sample_rst_n`` and ``reg_rst_n`` straight through. ``scan_out`` is 0
in the RTL, since the chains are stitched after placement.
