Ingoda-DFE specification
========================

Ingoda-DFE is a fractionally spaced decision-feedback equalizer for the
1xEV-DO forward link. It takes two antennas of half-chip samples from the
front end, filters them with 96 complex taps per antenna, adds a 16-tap
feedback filter driven by re-spread decisions, and delivers one equalized
chip per chip period. The taps adapt by normalized LMS against pilot chips
and against decisions on data chips. The block is one flat level,
``ingoda_dfe``, on IHP SG13G2, with six kit SRAMs, and runs its core at
133 MHz.

This document is the specification that the RTL, the reference model and
the testbench are written from. Ports, registers and transfer rules are in
the interface specification (Ingoda-DFE interface). The budgets are derived
here, and the clocking, the floorplan and the spare cells close the document.

Rates
-----

The chip rate is 1.2288 Mcps, so a chip lasts 108.24 cycles of the 133 MHz
core clock. The sample clock runs at 9.8304 MHz, eight times the chip
rate, and a sample word arrives with ``sample_valid`` on one sample clock
in four. A chip is two sample words: the even word (on time) and the odd
word (half a chip later).

=====================  ==================  ==========================
Quantity               Value               Derivation
=====================  ==================  ==========================
Core clock             7.518 ns            133 MHz
Core cycles per chip   108.24              133 MHz / 1.2288 Mcps
Sample words per chip  2                   half-chip spacing
Lanes (``LANES``)      2                   first synthesis, see below
Taps per lane          48 per antenna      96 / ``LANES``
Multiplier cycles      72 per chip         48 filter + 24 update
History port cycles    72 per chip         46 reads + 24 reads + 2 writes
=====================  ==================  ==========================

Number formats
--------------

All values are two's complement. A complex value has an I part and a Q
part of the same width, and every operation below is applied to both.

=====================  ======  ==========================================
Quantity               Bits    Notes
=====================  ======  ==========================================
Sample, per part       8       ``sample_data`` byte
Feedforward tap        16      unity gain is 2\ :sup:`13`
Feedback tap           16      unity gain is 2\ :sup:`14`
Lane accumulator       26      sum of rounded products
Feedback sum           23      sum of rounded products
Chip sum               26      lanes plus feedback, before rounding
Despread value ``z``   16      sum of 16 chips
Equalized chip         10      ``chip_i``, ``chip_q``
Decision, reference    10      pilot and re-spread chips
Error                  11      reference minus equalized chip
Update gain ``g``      16      normalized error
Window power           23      unsigned, sum of squares over one window
=====================  ======  ==========================================

Two helper operations are used throughout:

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s > 0``, an arithmetic
  shift with rounding half up, and ``v`` for ``s = 0``.
* ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit signed number,
  ``-2^(n-1)`` to ``2^(n-1) - 1``.

Complex products are ``a * b = (aI bI - aQ bQ, aI bQ + aQ bI)`` and
``conj(a) * b = (aI bI + aQ bQ, aI bQ - aQ bI)``. Each part is formed at
full width before any rounding.

Chip indices
------------

Two counters name a chip.

* The formed-chip index ``n`` counts every chip that the core forms, from
  0 after a core reset. It names the chip in the history memories, the
  decision history and the error queue. The hardware keeps it modulo 128.
* The slot position ``c``, 0 to 2047, names the chip's place in its slot.
  It selects the burst type and the reference, and comes with the chip's
  PN value and modulation.

The equalizer has a decision delay of ``D = 24`` chips: the equalized
chip ``n`` estimates the transmitted chip whose on-time sample is at tap
``k = 2D + 1 = 49``, the centre of the window. The marked word of a strobe
is therefore the even word of the received chip 0, and the equalized chip
with slot position 0 is the chip formed ``D`` chips after it. Until then
the chips keep the positions, PN and modulation of the slot before.

Sample ``h`` is the half-chip sample with index ``h = 2n`` for the even
word of chip ``n`` and ``h = 2n + 1`` for its odd word. The window that
ends at chip ``n`` holds samples ``2n + 1 - k`` for taps ``k = 0`` to 95, so
tap 0 takes the odd word of chip ``n`` and tap 1 its even word.

Chip formation
--------------

The core takes each sample word from the crossing in arrival order. After
a core reset it takes no word until initialization has finished.

A word is taken when the core moves it from the crossing into its
two-word queue. A chip is formed when its pass issues slot 47, which uses
the chip's odd word.

* ``slot_strobe`` marks the next word that the core takes as the even word
  of the received chip 0 of a slot. ``slot_pn_offset`` and
  ``slot_modulation`` are captured in the strobe's cycle. A word taken in
  the strobe's own cycle is not marked. A strobe that comes before any word
  follows it is held until the next word is taken. A later strobe before
  that word replaces the earlier one.
* A strobe counts only once the core has taken a word since the end of
  initialization and since the core's view of the last sample-domain reset
  ended. Words offered while the core initializes, while its ready state
  crosses into the sample domain, or during a sample-domain reset are lost,
  so a strobe held across them would mark a later word than the one it was
  given for. Such strobes are discarded, a pending strobe is discarded when
  the core's view of a sample-domain reset starts, and no chip is formed
  until a later strobe. A strobe in the cycle of the first word taken
  counts, and marks the word after it.
* Words then alternate even and odd. The slot position ``c`` of each new
  chip is one more than the last, and wraps from 2047 to 0 with no strobe.
  The chip formed ``D`` chips after the marked one gets position 0, the PN
  phase ``64 * slot_pn_offset`` and the captured modulation. A marked chip
  less than ``D`` chips after the previous marked chip restarts the count.
  One exactly ``D`` chips after it still gets position 0 of the earlier
  slot and starts a count of its own.
* A strobe-marked word that arrives while a chip has only its even word
  ends that chip's pass unformed. Nothing of it is output, and its index
  ``n`` is given to the next chip.
* A pass that has waited at least 63 core cycles at slot 47, counted from
  its arrival there, is withdrawn as soon as a register access is
  pending: the access is performed, and the pass
  starts again from slot 0 with the same even word, so no chip is lost
  when the sample stream stops in mid-chip, while words come at least 51
  core cycles apart (a sample clock up to about 10.4 MHz). The restarted
  pass issues slot 47 no earlier than 49 cycles after the withdrawal and
  keeps the chip's two words queued until then, so the next chip's even
  word must be taken at least 50 cycles after the odd word, and the
  crossing can take a word one cycle early or late. At a faster clock, a
  stream that resumes while the restarted pass runs can end in an overrun.
* A sample-domain reset or an overrun ends a pass that has not issued slot
  47 unformed, empties the word queue, and loses the chip phase.
* After a core reset or a loss of the chip phase, words are dropped until
  a strobe-marked word is taken. The first ``D`` chips formed after it have
  no slot yet: they count as MAC chips with PN value (+1, +1). A loss of
  the chip phase also ends the count towards position 0.

Bursts
------

Each half slot of 1024 chips holds bursts at fixed positions. With
``p = c mod 1024``:

=============  =========  ==================================================
``p``          Burst      Reference and decision history entry
=============  =========  ==================================================
0 to 399       data       re-spread decision of the chip's symbol
400 to 463     MAC        none, history entry zero
464 to 559     pilot      pilot chip ``(64 pI, 64 pQ)``
560 to 623     MAC        none, history entry zero
624 to 1023    data       re-spread decision of the chip's symbol
=============  =========  ==================================================

Every burst is a whole number of 16-chip symbols, and a symbol starts at
``c mod 16 = 0``.

PN sequences
------------

The I and Q short PN sequences have period 32768 chips. Each is an
m-sequence of period 32767 with one zero inserted in its run of 14 zeros.

* I: ``i(t) = i(t-2) ^ i(t-6) ^ i(t-7) ^ i(t-8) ^ i(t-10) ^ i(t-15)``
* Q: ``q(t) = q(t-3) ^ q(t-4) ^ q(t-5) ^ q(t-9) ^ q(t-10) ^ q(t-11) ^ q(t-12) ^ q(t-15)``

Phase 0 is the 1 that follows the run of 15 zeros. At phase 0 the 15
preceding outputs of the m-sequence are a 1 followed by 14 zeros, and the
recursion runs from there for phases 0 to 32766. Phase 32767 is the
inserted zero of both sequences. A bit of 0 maps to +1 and a bit of 1 to
-1, giving ``pI`` and ``pQ``, and the chip's PN value is
``PN = (pI, pQ)``.

The equalized chip with slot position 0 after a strobe has phase
``64 * slot_pn_offset``, and each later chip advances the phase by one,
modulo 32768, also across a slot boundary that has no strobe. The offset is in units of 64 chips because the short
PN spans 16 slots and the block has no slot index.

Feedforward filter
------------------

The feedforward output of chip ``n`` is the sum over both antennas ``a``
and taps ``k`` of ``rnd(x_a(2n + 1 - k) * w_a(k), 6)``. Samples of chips
before the first formed chip are zero. Each lane sums its
own taps in a 26-bit accumulator. Lane ``l`` holds the taps with
``k mod LANES = l``, as lane tap ``j = (k - l) / LANES``.

The products are at most 2\ :sup:`23` in magnitude, 2\ :sup:`17` after
rounding, and 96 of them sum to less than 1.5 x 2\ :sup:`23`, so a lane
accumulator can't wrap. The taps need no bound beyond their 16 bits.

Feedback filter
---------------

The feedback filter has 16 taps ``b(j)`` at lags ``20 + j`` chips,
``j = 0`` to 15. Its output for chip ``n`` is the sum over ``j`` of
``rnd(b(j) * d(n - 20 - j), 7)``, where ``d`` is the decision history.
It is zero while ``fb_enable`` is clear, and the feedback taps then do
not adapt. The decision history holds one
entry per formed chip: the pilot chip for a pilot chip, zero for a MAC
chip, and for a data chip zero until its symbol's re-spread decision is
written. It is zero after a core reset.

Equalized chip
--------------

The equalized chip is ``y(n) = sat(rnd(acc_0 + acc_1 + fb(n), 7), 10)``,
on ``chip_i`` and ``chip_q``. With the initial taps below, a sample of
``(s, 0)`` at tap 49 of both antennas gives ``y = 2 s``, so a front end that
delivers each antenna's pilot at 32 per part gives the pilot reference of
64.

Despreading, slicing and re-spreading
-------------------------------------

A data symbol is the 16 data chips ``c0`` to ``c0 + 15`` of one run, with
``c0 mod 16 = 0``. It carries the modulation that was captured for its
slot and the PN values of its own chips, so a strobe that changes either
never reaches a symbol in flight. A symbol that a strobe cuts short is
dropped: its decisions stay zero and it gives no errors.

For chip ``t = 0`` to 15 of the symbol, ``u(t) = conj(PN) * y``. The
despread value of Walsh code ``m`` is ``z(m) = sum over t of W(m, t) u(t)``
with ``W(m, t) = (-1)^popcount(m & t)``. A transmitted chip
``PN * sum W(m, t) q(m)`` gives ``z(m) = 32 q(m)``, so the slicer works
on ``z`` against thresholds 32 times the constellation's.

========  ===================  ===========================================
Code      Modulation           Decision ``q`` from ``z``
========  ===================  ===========================================
0         QPSK                 ``(12 sgn zI, 12 sgn zQ)``
1         8-PSK                ``(14 sgn zI, 6 sgn zQ)`` if ``|zI| >= |zQ|``, else ``(6 sgn zI, 14 sgn zQ)``
2         16-QAM               each part: ``-15`` below -320, ``-5`` below 0, ``5`` below 320, else ``15``
3         none                 no decision: the data chips' history entries stay zero and give no error
========  ===================  ===========================================

``sgn`` is +1 for zero. The 8-PSK points lie at odd multiples of 22.5
degrees with radius near 15. Code 3 serves slots whose data is not meant
for this terminal or not sent, where decisions would only train the taps
on noise.

The re-spread decision of chip ``t`` is
``d = PN * sum over m of W(m, t) q(m)``. Its parts stay within 480, so it
fits the 10-bit history. The error of each chip is ``e = d - y``.

Re-spread decisions of a symbol whose last chip is ``L`` are in the
decision history before the filter pass of chip ``L + 2`` starts, well
inside the four chips that feedback at lag 20 allows.

Error queue
-----------

Errors wait in a 32-entry queue, each with its chip index ``m``.

* A pilot chip's error ``e = (64 pI, 64 pQ) - y`` is queued when the chip
  is formed and may be used from the update pass of chip ``m + 1`` on.
* A data symbol's 16 errors are queued in chip order and may be used from
  the update pass of chip ``L + 2`` on.
* MAC chips give no error.
* An error that finds the queue full is dropped and counted.

At the start of the pass of chip ``n``, errors at the head that are older
than ``A = 24`` chips (``n - m > 24``) are dropped and counted. If the
head may then be used, it is chosen for this pass, otherwise the pass has
no update. The chosen error leaves the queue when the chip is formed. A
pass ended unformed leaves it at the head, and the next pass, which has
the same index, chooses it again. Data errors are 17 chips old when used in steady state and pilot
errors 1, so drops happen only when the queue backs up. The history keeps
128 chips, which covers the 48 of the window plus ``A``, and the decision
history covers lag ``35 + A = 59``.

Normalization
-------------

Each chip's window power ``P(n)`` is the sum of ``xI^2 + xQ^2`` over the
192 samples of both antennas that its filter pass multiplies. For the
error of chip ``m`` the update gain is formed from ``P = P(m) + 4096``:

* ``E`` is chosen so that ``M = P >> E`` lies in 128 to 255.
* ``R = floor(32768 / M)``, from 128 to 256.
* ``s = E + mu_shift - 14``, with ``mu_shift`` from the control register.
* Each part of ``g`` is ``sat(rnd(e R, s), 16)`` for ``s >= 0`` and
  ``sat(e R 2^(-s), 16)`` for ``s < 0``.

This gives a step of about ``2^-mu_shift`` times the NLMS step
``e conj(x) / P``, with the 4096 keeping the step finite on a quiet input.

Updates
-------

A pass that uses an error updates half of the feedforward taps while
``ff_adapt`` is set. It updates the lane taps ``j`` whose parity equals
the update parity, which starts at 0 after a core reset and toggles after
each such update. For each of these taps and each antenna,

``w_a(k) = sat(w_a(k) + rnd(conj(x_a(2m + 1 - k)) * g, 16), 16)``.

While ``fb_adapt`` and ``fb_enable`` are set, the same error also updates
all 16 feedback taps: ``b(j) = sat(b(j) + rnd(conj(d(m - 20 - j)) * e, 3 + fb_shift), 16)``.
Every write-back of a pass lands before the next pass reads that tap, so
the next chip's filters see the updates.

Initialization
--------------

After a core reset the core clears both history SRAMs and writes the tap
SRAMs: every feedforward tap is zero except tap ``k = 49`` of each antenna,
which is ``(8192, 0)``, unity on each antenna at the centre of the
window. Feedback taps, decision history and error queue
are cleared by the reset itself. Until this pass ends, the core accepts no
sample word and no register access.

Adaptation after a reset
------------------------

The feedback filter can only learn from decisions that the feedforward
taps already get right. The initial tap at the window centre takes the
path that the strobe marks as the strongest, and when a stronger path
comes later most re-spread decisions are wrong until the feedforward taps
have moved to it. Feedback taps that adapt meanwhile correlate the errors
with those wrong decisions and spread out, and their output then adds
enough noise to keep the decisions wrong, so the two filters hold each
other back for about a slot (Feedback adaptation on the late-path
channel).

After a core reset the taps are therefore brought up in two phases.

* Training, for the first slot. Only the feedforward taps adapt, with a
  larger step than in tracking, and only on pilot chips. The slot is
  given modulation code 3, so no data decision is made and no data error
  is queued, and the feedback filter is off.
* Tracking, from the second slot on. Data decisions are made, the
  feedforward step returns to its reset value, and the feedback filter is
  added to the output and starts adapting from zero taps in the same
  write.

Training on decisions instead of pilot chips alone settles faster on a
QPSK slot, but on a 16-QAM slot with a late strongest path it takes
several more half slots. The register writes and their timing are given in
the interface specification (Start-up sequence). The reset value of
``CONTROL`` adapts both filters from the first chip, which suits a channel
whose first path is the strongest.

Order and boundary rules
------------------------

These rules settle the cases that the sections above leave open.

* A data chip joins a symbol when its position modulo 16 equals the
  number of chips collected so far. Position 0 always starts a new
  symbol and drops a partial one, and any other chip ends a partial
  symbol. The symbol's modulation is its first chip's.
* Errors enter the queue in the order they are produced, a pilot error
  before a data error of the same cycle. A push is refused when the queue
  holds 32 entries in that cycle, even if the head leaves in it.
* With the burst layout above the queue holds at most 17 errors, and an
  error is at most 17 chips old when it is used, so the age and full-queue
  drops are guards that ordinary traffic never reaches.
* An error is chosen and, with both adapt bits clear, still leaves the
  queue when its chip is formed. Age drops of a pass that is ended
  unformed are counted once, since the next pass with the same index
  would make them too.
* The feedback update starts only after its chip is formed, so a pass
  ended unformed never changes the feedback taps.
* Each chip's own decision-history entry is written when the chip is
  output. A data decision that meets that write waits a cycle.
* A word that finds both queue entries full, with none leaving in that
  cycle, is dropped and counted. A pending strobe is discarded with it,
  since the dropped word is the one that the strobe marked.
* Initialization takes 256 core cycles.
* ``STATUS.locked`` rises when a pass starts from a strobe-marked word,
  and falls on an overrun or a sample-domain reset.
* A counter event in the cycle of a clearing write leaves the counter
  at 1. ``CONTROL`` bits above 10 and ``TAP_SELECT`` bits above 7 read 0.
* A tap SRAM word holds I in bits 15:0 and Q in bits 31:16, as
  ``TAP_DATA`` does.
* ``chip_i`` and ``chip_q`` are 0 after a core reset until the first
  chip.

Chip schedule
-------------

A pass is the work of one chip in all lanes in lockstep. It starts when
the chip's even word has been taken, the previous pass has issued its last
slot, and no register access is pending. The table is for two lanes. In
general a lane has ``T = 96 / LANES`` taps, reads ``T - 2`` of them from its
history SRAM in slots 0 to ``T - 3``, takes lane taps 1 and 0 from a window
of ``2 LANES`` samples in slots ``T - 2`` and ``T - 1``, and updates ``T / 2``
taps. A three-lane build serves the size trial of the first synthesis. Each slot issues one access to a
lane's history SRAM, one read on tap port A per antenna and, from the
update part on, the matching write-back on tap port B a fixed number of
cycles later.

===========  =============================  ============================
Slot         History SRAM                   Multipliers
===========  =============================  ============================
0 to 45      read, lane taps ``j`` 47 to 2  filter products, oldest first
46           write even word of chip ``n``  lane tap 1 from the window
47           write odd word of chip ``n``   lane tap 0 from the window
48 to 71     read window of chip ``m``      update products, ``j`` falling
===========  =============================  ============================

The window registers hold the four newest samples, the even and odd words
of chips ``n - 1`` and ``n``, which are lane taps 0 and 1 of both lanes.
Slot 47 waits until the odd word has been taken. Slots 48 to 71 run only
when the pass uses an error and ``ff_adapt`` is set. The write-back of
the tap read in slot ``s`` is issued on port B in slot ``s + 5``. They update lane taps
``j = 46 + p, 44 + p, ..., p`` for parity ``p``, falling like the filter
reads, so every write-back of a pass lands before the next filter pass
reads that tap and never on the address that port A reads in that cycle.

At the chip rate the pass takes 72 of the 108 cycles and waits about ten
cycles at slot 47. When chips come every 72 cycles the passes run back to
back, and a word that arrives while a pass is still running waits in a
two-word queue. A word that finds that queue full is an overrun: it is
dropped and counted, and the chip phase is lost until the next strobe.
A chip's two words stay in the queue until its pass issues slot 47, so a
word that arrives before then, while both are queued, is an overrun.

The capacity goal is a mean spacing of at most 72 core cycles between
equalized chips when a chip is offered every 72 core cycles. The bench
offers it by running ``sample_clk`` at 14.7456 MHz, 1.5 times its rate,
which keeps four sample clocks between words and gives a chip every
72.14 core cycles. It prints ``FIGURE chip_cycles``, which sign-off reads
as ``bench_chip_cycles``. A register access delays the next pass by up to
six cycles, and in such a stream the delays add up until an overrun, so
the capacity and latency figures are measured without register traffic.

Latency
-------

From the odd word's sample clock edge, the word takes about four core
cycles to cross and be taken. Slot 47 is then issued, and the tap read,
read register, product, part combine, antenna sum, accumulate, chip sum
and output register take eight cycles more. The measured latency goal is
at most 60 core cycles (``FIGURE latency_cycles``, read by sign-off as
``bench_latency_cycles``), which also holds when chips come every 72
cycles and slot 47 is reached later.

Lane pipeline
-------------

=======  ===========================================================
Stage    Work
=======  ===========================================================
S0       address registers, straight to the SRAM pins
S1       SRAM read, captured in read registers at the macro's pin edge
S2       four 8 x 16 products per antenna, registered
S3       complex combine and rounding per antenna
S4       antenna sum
S5       26-bit accumulate, alone in its cycle
=======  ===========================================================

Updates reuse S1 to S3 with the conjugate combine and ``rnd(., 16)``, then
add and saturate against the tap read on port A, and write back on port B.

Clocks and resets
-----------------

==============  ==============  ===========  ========================
Clock           Functional      Scan shift   Setup uncertainty
==============  ==============  ===========  ========================
``core_clk``    7.518 ns        40 ns        0.226 ns
``sample_clk``  101.725 ns      40 ns        3.052 ns
``reg_clk``     16.276 ns       40 ns        0.489 ns
==============  ==============  ===========  ========================

The three clocks are asynchronous, and hold uncertainty is 50 ps on each.
Each has its own active-low reset, asserted asynchronously and released
through a reset synchronizer in its own domain. Every crossing passes the
synchronizer wrapper. A reset clears at once only the flip-flops of its
own domain and the first stages of the synchronizers that carry that
domain's state into the others. Every other flip-flop is cleared by its own
domain's reset alone, so logic in a running domain sees another domain's
reset only as a synchronized signal that changes on its own clock edges.
What each reset alone does to the other domains is given in the interface
specification.

In scan shift (``scan_mode`` and ``scan_en`` at 1, every clock at 25 MHz)
all flip-flops but the synchronizers' first stages are scan flip-flops in
eight chains, six in the core domain and one in each other domain, so that
no chain crosses a domain. The reset synchronizers pass their reset port
straight through in scan mode, and clock gates are held open by
``scan_en``.

SRAM timing
-----------

At the slow corner the SRAM clock-to-output reaches 5.44 ns (single port)
and 5.57 ns (two port). With 5% derate, 0.226 ns uncertainty and a scan
flip-flop's setup, about 1.2 ns of the cycle is left for wire and skew.
Every SRAM output is therefore captured in a read register beside the
macro's pins, and every SRAM input comes straight from a register. Input
hold reaches 1.38 ns on the address at the slow corner, so the clock tree
clocks the SRAMs about 0.8 ns ahead of the registers that feed them.

Core clock tree
---------------

Synthesis turns the registers' enables into clock gates (``sg13g2_slgcp_1``,
test enable on ``scan_en``), 1,093 gates of four to six registers each. About
180 of them sit behind the RTL's tap and Walsh gates, so about 910 small
gates, the RTL's 18 gates and about 250 free registers hang on the core
clock, about 1,180 clock pins in all. The tree is built from the floorplan in three
parts:

=================  ==================================================  ==========================
Part               Structure                                           Levels
=================  ==================================================  ==========================
Trunk              ``sg13g2_buf_16`` every 650 um from the port on     feed, root, two H levels
                   the south edge to the middle of the registers,
                   then an H-tree of four-way branches to 16 taps,
                   on Metal4 and Metal5 at twice the width and four
                   times the spacing, with a ground shield each side
Below the taps     trees of the tree builder, eight loads a leaf       2 to 4
Gates              each small gate beside its registers, driving one   2
                   ``sg13g2_buf_8`` that drives them
Balance            buffers at a branch head, where a branch ends       0 to 3
                   early
=================  ==================================================  ==========================

The depth follows from the die and the kit's fan-out limit of 8. The
farthest register lies about 2,300 um (Manhattan) from the port. A
``sg13g2_buf_16`` carries the clock about 650 um of double-width wire in
0.2 ns at the slow corner, so the port reaches the middle of the registers
through one repeater and the root. Each four-way H level drives four
children and leaves four of its eight loads to the large gates and the SRAM
branches; two levels give 16 taps of at most about 160 pins, which the tree
builder serves in two to four levels. A small gate and its buffer add two
levels. The deepest register thus lies 4 + 4 + 2 + 3 = 13 levels from the
port at most, within the 14 that this release allows.

The insertion delay follows from the same cells. The trunk takes about
1.0 ns to the taps (0.2 ns for each of its stages, a little more where an H
level drives its full load), the trees below the taps 0.3 to 0.5 ns and a
gate with its buffer about 0.35 ns, so the latest branch ends near 1.9 ns
and the others are delayed to it. That is within the 2.2 ns that this
release allows.

Skew is judged with the 5% derates on the whole clock path, late on one
register and early on the other, without credit for the common trunk. The
derates alone then part two registers by a tenth of the insertion delay,
about 0.19 ns at 1.9 ns, before any real difference between their paths. A
skew of 200 ps by that measure needs an insertion delay under about 1.6 ns
with branches equal to 10 ps, which this die's span and a gate level in
front of nearly every register do not allow. The trunk aims at branches
equal within 50 ps at both corners.

Trunk wiring
~~~~~~~~~~~~

The trunk's upper nets are the longest quiet wires of the block: the root
and each first H level run 2.1 to 2.9 mm on Metal4 and Metal5, and every
net they cross or pass may switch while the clock stands. A glitch on them
must stay 20% of the supply (0.264 V) below the threshold of the pins they
drive, 0.539 to 0.571 V at the fast corner, so at most 0.275 to 0.307 V.

On release 1.2's layout, at twice the width and spacing, the root and the
first H level coupled 0.069 and 0.074 fF/um to some 1,300 neighbours each,
196 of 412 fF and 194 of 380 fF in all. Their ``sg13g2_buf_16`` drivers
hold them through 174 ohm low and 189 ohm high, and the wire adds its own
resistance out to the far pins. With every neighbour switching at once the
glitch came to 0.32 to 0.33 V (simulated), within the allowance. Nets
that run beside the trunk on the same layer within 2 um carried at most
53 to 56% of the coupling; the rest comes from the wires that cross above
and below, which no rule on the trunk's own layer can change.

=====================================  ==============  ===============  ==============
Rule on the trunk's upper nets         Coupling, fF    Ground, fF       Glitch, V
                                       (first H level) (first H level)  (first H level)
=====================================  ==============  ===============  ==============
twice the spacing (release 1.2)        194             187              0.328
four times the spacing                 160             225              0.307
six times the spacing                  139             239              0.341
four times, ground shield each side    87              532              0.185
=====================================  ==============  ===============  ==============

The figures come from the coupling check on trial layouts (Quiet trees and
the trunk's shields). Wider spacing takes off only the same-layer part: at four times the
minimum the coupling fell by 17% and the glitch by 6%, and at six times
the route changed and the glitch rose. A ground wire beside the trunk
turns the same-layer coupling into capacitance to ground, about
0.105 fF/um for the two, measured by extraction of one 256 um run, so the
coupled share of the net's charge falls from about a half to a seventh and
the glitch to 0.19 V. The trunk is therefore routed at four times the
minimum spacing, which keeps two tracks free on each side, and after
routing each straight run over 2 um gets a 0.21 um ground wire 0.36 um
from its edge, tied by a Via4 to the Metal5 ground stripe that it
crosses, or on Metal5 by a short Metal4 stub to the nearest one. A
shield is cut wherever another wire or via comes within 0.24 um, and a
piece that can't be tied is left out.

The rule costs two tracks on each side of the trunk beyond release 1.2's
one, and about 25 mm of shield wire, 1% of the block's wiring. The
estimate before the release run was about 1.3 pF of load and 0.26 mW at
the typical corner. Release 1.3's run measured more: the shields add 230
to 280 fF to each of the root and first H level (433 to 665 fF and 402 to
677 fF), the trunk's mean latency rose from 1.75 to 2.02 ns at the slow
corner, and the clock tree's power from 12.98 to 13.67 mW, 1.6% of the
block's, since the taps' trees now take slower edges too (Release 1.3
run). Because the shields are drawn after routing, the hold margins of
the stages before must cover the H levels' extra delay.
The leaves of the reset and scan enable trees are limited in the same
spirit (Reset and scan enable trees).

The SRAMs are clocked about 0.8 ns ahead of the registers that feed them
(SRAM timing). Each SRAM gets a ``sg13g2_buf_4`` beside its clock pins,
driven from the trunk or tree net whose arrival, one buffer on, lies nearest
that advance. On this floorplan that is the first H level or a tap of the
trunk, and the advance comes to 0.67 to 0.79 ns at the slow corner (release
1.2 run).

The gates that drive more than eight registers hang on the trunk itself.
Each goes to the H level from which its own tree ends nearest the latest
tap branch, next to where it stands among its registers. The sample and
register clocks keep their small trees (four to six levels, about 0.5 ns).

Reset and scan enable trees
---------------------------

The asynchronous resets and the scan enable are constant in functional
operation, so their trees are built for holding their value, not for
speed. After global placement each is rebuilt by location: leaves of up to
eight pins, upper levels split in four and two, ``sg13g2_buf_16`` at the
root, and a repeater every 300 um on longer branches. The clock gates are
moved among their registers before the trees are built, because the scan
enable reaches their test enables too.

A leaf holds its pins through its driver while every neighbour switches.
Where the driver's resistance times the leaf's capacitance is longer than
the neighbours' edges (about 30 ps at the fast corner), the glitch
approaches the coupled share of the leaf's capacitance times the supply.
On release 1.2's layout a ``sg13g2_buf_2`` leaf (1,443 ohm, about 50 fF)
came to 0.30 V with 12 fF coupled, within 0.27 V of a scan enable
threshold of 0.566 V, and two leaves of 539 and 953 um, built before the
clock gates they serve moved, failed the allowance. Each leaf now spans at
most 80 um (half perimeter of its pins) and is driven by a
``sg13g2_buf_4`` (674 ohm), which halves the time constant.
The trees' nets and buffers are kept from later repair.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high, with a square
keep-out of a quarter of its height at the northeast corner for the chip's
process monitor. Utilization, the cells and macros over the core area less
the keep-out, is 52% on the placed design.

=========================================  =====================================
Place                                      Contents
=========================================  =====================================
North edge, west of the keep-out           lane 0 tap SRAMs, pins facing south
South edge, from the west corner           lane 1 tap SRAMs, pins facing north
Middle, under the tap SRAMs                history SRAMs back to back
Bands between tap rows and history SRAMs   each lane's read registers and datapath
West end of the middle band                sample input and crossing
East part of the middle band               NLMS, chip sum, despread, outputs
South edge, east of the south row          sequencer, register port, test pins
=========================================  =====================================

The outline is sized for 52% utilization of the synthesized netlist and
is then fixed. Releases 1.0 and 1.1 used 2159.04 x 1349.46 um (2,913,538
um2, within the specification's 2,914,000 um2), sized at RTL freeze.
Release 1.2 infers clock gates in synthesis, which takes 6.8% off the cell
area and left the placed design at 49.5% of that outline, so its outline
is 2110.56 x 1319.22 um (2,784,293 um2, keep-out 329.8 um on a side),
scaled from the old one by about the square root of 49.5 / 52 and snapped
to whole rows and sites, with the keep-out's edge inside a row as before:
an edge on a row boundary cut that row's ground rail at the keep-out. The floorplan takes it as a setting,
checks that it is a whole number of rows and sites and that the macro rows
fit, and reports the utilization that it gives the current netlist. The
derivation at freeze was as follows. At two lanes the standard cells take 792,000 um2, the scan
flip-flops that replace the plain ones add 116,000 um2, placement buffers
are allowed 3%, and the SRAMs take 484,000 um2. At 52% this needs
2,730,000 um2 of core less the keep-out. A die of height ``H`` at 1.6 to
1 has ``1.6 H^2``, of which the keep-out takes ``(H / 4)^2``, and with the
core's margins this gave a die of about 2160 x 1350 um and a keep-out
of 337 um on a side. The tap SRAM rows need
2 x 702.83 + 40 um of width and the middle stack 2 x 136.97 + 2 x 118.78
um of height, so the outline is set by utilization, not by the macros.

Signals use Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5
stripes and vertical TopMetal1 stripes, which are the block's supply pins.
TopMetal2 belongs to the chip.

Spare cells
-----------

The placed design holds groups of spare cells on a grid, so that a late
change to a unit can be made in the metal layers alone. Each group stands
in four adjacent rows, fixed at legal sites, with every input tied low and
every output open. A cell is named ``spare_<group>_<kind>_<index>`` (for
example ``spare_017_nand2_0``), with groups numbered from 000, and an ECO
finds the spares by that pattern.

==============  =====================  =========  ====================
Kind            Cell                   Per group  Use in a change
==============  =====================  =========  ====================
``sdfrbpq``     ``sg13g2_sdfrbpq_1``   2          added or moved register
``mux2``        ``sg13g2_mux2_1``      1          select
``nand2``       ``sg13g2_nand2_1``     2          gate, inverter
``nand2x2``     ``sg13g2_nand2_2``     1          stronger inverter or gate
``nor2``        ``sg13g2_nor2_1``      2          gate, inverter
``xor2``        ``sg13g2_xor2_1``      1          sign, parity, inversion
``a21oi``       ``sg13g2_a21oi_1``     1          and-or term
``o21ai``       ``sg13g2_o21ai_1``     1          or-and term
``a22oi``       ``sg13g2_a22oi_1``     1          two-way and-or, select
``inv``         ``sg13g2_inv_1``       2          inversion
``buf``         ``sg13g2_buf_4``       1          split or drive a long net
==============  =====================  =========  ====================

The mix follows the synthesized netlist. Of its 24,800 logic gates
(buffers, inverters, ties, flip-flops and clock gates aside) a22oi takes
22%, xor2 and xnor2 15%, nor2 15%, nand2 14%, o21ai 12% and a21oi 8%, so a
fix to a unit's datapath or control is most likely written in these. A
group holds one or two of each. A mux2 is added although synthesis
decomposes selects, because the commonest late fix, choosing another
operand under a condition, is one mux where a decomposed select would need
three gates. Two inverters serve a polarity fix without spending a gate,
and a ``sg13g2_buf_4`` takes part of a long net's loads or drives a net
that crosses a grid cell, the commonest repair after a timing or noise
finding. The tie cell rule allows no buffer or inverter on a tie net, and
a spare's name exempts it, since it waits there with its output open. A
nand2 or nor2 with its inputs joined also serves as an inverter, and the
x2 nand2 as a stronger one.

The design has one register for three logic gates, while a late change is
mostly logic, so a group has two registers for thirteen gates and
buffers. They are scan
flip-flops, like every register after the scan swap, so that a register
added by a change can be stitched into its chain in the same metal change.
A spare flip-flop has its clock, reset, data, scan data and scan enable
tied low. It is held cleared, and its clock pin is on no clock net, so the
tree builder never sees it. The gates are kept from repair (dont_touch).
The flip-flops are left open to the tools, because the tree builder stops
on a kept flip-flop that it has to reconnect. Their fixed place, their tied
clock and their open output leave repair nothing to change.

The grid divides the rows' extent, 2090.4 x 1296.5 um, into 14 x 9 cells
of 149.3 x 144.1 um, and places a group at the free footprint nearest each
cell's centre, within that cell and clear of blockages, macros and their
10 um halos. A cell with no such footprint (inside an SRAM, its halo or the
keep-out) gets no group. Any point of a grid cell then lies within
(149.3 + 144.1) / 2 = 146.7 um (Manhattan) of a group's centre, wherever
that cell has a group.

The pitch is set by the delay that the spares' wires add and the area that
the utilization leaves. A gate 150 um from its loads drives about 24 fF of
wire (0.16 fF per um by the flow's estimate), which makes a ``nand2_1``
about 0.12 ns slower at the slow corner. A spare that must be reached over
that distance and drive back over it costs about 0.25 ns, 3% of the core
period. The placed design must stay at 52% within 2 points (Floorplan) with
the spares counted as cells, and without them it stands at 51.9%. A group
takes 254 um2, and its 38 tied inputs need five tie cells, 36 um2 more.
About 100 groups take one point of the 2,608,000 um2 of core less the
keep-out, which leaves one point for a later netlist to grow. That number
over the 2,057,000 um2 of rows outside the SRAMs and their halos gives a
pitch of about 143 um, rounded up to 150 um.

On this floorplan the grid gives 102 groups (24 grid cells lie inside an
SRAM, a halo or the keep-out), 1,530 spares of 25,910 um2, and no register
or clock gate lies farther than 147.0 um from a group (Release 1.3 run).

Every stage from placement to the final database stops with a ``FAIL
spares`` line when a spare has changed cell, place or orientation, is no
longer fixed, has an input off its tie cell or an output that drives
anything, or is gone, and when a cell carries a spare's name that was not
inserted as one. The record of the inserted spares is written beside the
placed database. Each stage also reports the distance from every register
and clock gate to the nearest group.

Fill
----

The kit's density rules measure each layer over the whole die, keep-out
included (2,784,293 um2), and over every window of 800 x 800 um:

===================  ============  ============
Layer                Die           Window
===================  ============  ============
Activ                35 to 55%     25 to 65%
GatPoly              15% or more   not checked
Metal1 to Metal5     35 to 60%     25 to 75%
TopMetal1            25 to 70%     not checked
TopMetal2            25 to 70%     not checked
===================  ============  ============

Activ comes mostly from the cells. The routed layout of release 1.2 had
30.3%. Its row gaps, 1,126,000 um2 or 40% of the die, held the kit's fill
cells, which carry 24 to 30% Activ. Device layers may be filled only
outside the cells and SRAMs, and the core margins and SRAM halos leave
about 87,000 um2 at 1.5 um from them, at most 3.1% of the die against the
4.7 points missing. The rows therefore take the kit's decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``, 49 to 50% Activ) in every gap
that holds one, and fill cells only in the rest. They are placed before
detailed routing, which keeps rule M1.b clean. On release 1.2's layout
that gives 80,049 and 7,978 decap cells (1,074,600 um2), which leak
66.5 uW at the typical corner (1.20 V, 25 C) by the kit's Liberty, about
0.15% of the 43.1 mW that release 1.2 draws on the workload, and add
decoupling between the rails.
Activ fill outside the cells adds the last 2.3 points.

Metal2 to Metal5 carry 11 to 15% in wires and grid, so they reach 35%
only with fill. Fill goes wherever the kit's spacing from the drawn metal
of every net allows, on Metal1 to Metal4 not over the SRAMs, whose layouts
use those layers, and nowhere in the keep-out. The space between fill
squares of each layer is chosen so that every layer lands near 40% of
the die, well inside its maximum. TopMetal2 belongs to the chip, so the
block draws none and rule TM2.c stays a marker of the block's own layout,
to be met at the chip.

The figures on release 1.2's layout with fill are in its run record
(Release 1.2's layout with fill).
