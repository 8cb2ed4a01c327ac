Feedback adaptation on the late-path channel
============================================

With the feedback filter adapting, the taps did not settle within the
bench run ``test=late_path`` on its channel, whose strongest path comes
three chips after the first, while the RTL and the model agreed chip for
chip. These runs looked for the cause in the reference model and chose the
start-up sequence of the interface specification (Start-up sequence). No
RTL change came out of them.

The runs drove the reference model alone with the words of the bench's
transmitter: the channel of ``test=late_path`` (a first path of 0.5 and a
path of 0.9 three chips later on each antenna, noise 1.0), a QPSK slot with
PN offset 45, and the random stream that seed 1 gives the second test of
a ``+then`` run, as ``test=late_path`` has it, unless stated otherwise. ``CONTROL`` writes were
applied at the stated formed-chip counts. Pilot sign agreement was counted
as the bench counts it, over the 96 chips of each pilot burst against the
chip sent 24 chips earlier, and the data error is the root mean square of
output minus sent chip over the data chips of a half slot. The driver that
fed the model is not kept in the repository.

Cause
-----

The initial taps put the window centre on the first path, so the output
holds mostly the late path of an earlier chip, and nearly every data
decision is wrong until the feedforward taps have grown at tap 43. The
feedback update correlates the errors with these wrong decisions, and at
``fb_shift`` 2 the 16 feedback taps spread to a norm of 4,834 (unity is
16,384) within a slot. Their output adds noise that keeps the decisions
wrong, and the feedforward taps, which adapt on the same errors, are held
back too.

Three variations of the failing run isolate the cause. In each, the
feedforward taps adapt from chip 585, as in ``test=late_path``.

* With the sent chips written into the decision history in place of the
  decisions, in a copy of the model, the feedback taps reach a norm of
  1,229 and the burst at chips 1512 to 1607 agrees on 100%. The step, the
  normalization and the alignment of the decisions therefore work once
  the decisions are right.
* With the feedback filter enabled at chip 1048 or 1608 instead of 585,
  that burst agrees on 100% for each of seeds 1 to 12.
* A smaller feedback step hides the fault: enabled at chip 585, the burst
  agrees on 33% at ``fb_shift`` 0 (the output saturates), 51% at 1, 62% at
  2, 79% at 3 and 100% at 4 and above.

The normalization leaves the feedback inputs out of the window power, but
those inputs are decisions whose mean power the constellation fixes
(8,192 for pilot chips, 9,216 for QPSK, 7,424 for 8-PSK and 8,000 for
16-QAM), so the fixed feedback step does not depend on the input level.
The decisions of a symbol whose last chip is ``L`` reach the history
before the pass of chip ``L + 2`` and are first used at lag 20 by the
pass of chip ``L + 5``, and ``test=echo`` converges to the cancelling taps with the RTL and the
model in agreement.

Report lines of the failing run and of the same run with the feedback
filter off, at the end of the second pilot burst:

.. code-block:: text

   burst ending 1607: pilot agree 0.615, data rms 89.7, data chip decisions right 0.040, fb norm 4834
   burst ending 1607: pilot agree 1.000, data rms 30.9, data chip decisions right 0.840, fb norm 0

Fix
---

After a core reset the feedforward taps train for one slot on its pilot
chips alone, with ``mu_shift`` 1 and the feedback filter off, and from the
second slot on both filters adapt at the reset value of ``CONTROL``. The
interface specification gives the writes.

=====================================  ==============================  =============================
Sequence (seed 1)                      Pilot agreement, bursts 0 to 5  Data error, half slots 0 to 5
=====================================  ==============================  =============================
``test=late_path``, feedback off       0.53 1.00 1.00 1.00 1.00 1.00   64 22 3 3 3 3
Feedback on from chip 585              0.53 0.61 1.00 1.00 1.00 1.00   74 81 45 5 4 4
Reset value 0x723 from the first chip  0.70 0.88 1.00 1.00 1.00 1.00   75 59 27 10 4 3
Start-up sequence                      0.79 0.99 1.00 1.00 1.00 1.00   58 39 25 9 4 4
=====================================  ==============================  =============================

Burst ``b`` covers chips ``488 + 1024 b`` to ``583 + 1024 b``, and half slot
``h`` chips ``24 + 1024 h`` to ``1047 + 1024 h``. Over seeds 1 to 12, the
burst at chips 1512 to 1607 agrees on 60 to 88% with the feedback on from
chip 585 and on 99 to 100% with the start-up sequence, and under the
start-up sequence every later burst agrees on 100%.

The start-up sequence was also run on the bench's standard and echo
channels, on the late-path channel with an echo of 0.3 at 24 chips after
the late path, with QPSK, 8-PSK and 16-QAM slots, seeds 1 to 3 and noise
1.0 and 6.0. Pilot agreement stays at 95% or more from the second slot's
first burst on in every case. On the late-path channel the data error
comes within 2 of its value at the end of a six-slot run by half slot 7
at the latest, while with 16-QAM at the reset value it is still falling
at half slot 10. Over a million chips of the start-up sequence the feedback
taps stayed bounded, with norms of 1,118 to 1,388 every 100,000 chips and
a data error of 2.7 to 2.9.

A copy of the bench with two more runs, not kept in the repository, ran
the RTL against the model, each run alone and so with another random
stream. The failing case agreed on 63.5% on the second burst, and the start-up sequence on 100% on every burst after the first,
with the ``CONTROL`` write performed at count 2088, and neither run had a
chip that differed from the model.

Not checked
-----------

No run of the project's bench covers the start-up sequence. The hardest
case tried, the late path with the echo and 16-QAM at noise 6.0, settles
only after about twelve half slots, against about sixteen at the reset
value. Other channels, noise above 6.0, modulation changes during
training and a ``CONTROL`` write later than the second slot were not
tried.
