Capacitance correlation attempts
================================

The three earlier fits were one method, constant per-layer values, with
three objectives, and reached at most 67.8% of the nets over 100 um within
10% (First sign-off). The cause they named is coupling: extracted
capacitance per um of the long nets follows how many of the tracks beside
them are taken. These trials attacked that cause by keeping the tracks
beside long nets free, so that a long net's capacitance no longer depends on
its neighbours. They ran on the flow of run 13 (commit ``acbb6f1``, rebuilt
in a checkout of its own), each judged at global route and then extracted
with ``make final`` and ``make check-correlation``; the flow changes are on
the branch of the trials and were not merged.

Every net whose pins span more than 60 um (about 12,500 nets) gets a
non-default rule on Metal2 to Metal5 before global routing. The span is
below 100 um because routes run longer than the pins' span.

========  ===================================================  ===========  =======================
Trial     Change                                               Within 10%   WNS, global route /
                                                                            extracted (ns)
========  ===================================================  ===========  =======================
Base      run 13's flow                                        67.3%        0.876 / 0.922
ndr60     twice the spacing on long nets                       84.8%        0.523 / 0.094
e3        spacing just over one track on long nets             85.5%        0.523 / 0.683
c1        e3 with the layer values fitted again to it          86.9%        0.693 / 0.579
c3        c1, and the long nets whose wire runs over 2.5       87.4%        0.510 / 0.567
          times their span routed again without the rule
          (43 nets)
c4        c3 with the placement setup margin at 0.30 ns        88.0%        0.891 / 0.844
          in place of 0.36 ns
========  ===================================================  ===========  =======================

Other variants in the same series gave 82.7% (e2), 73.6% (e4), 67.3% (a2)
and 88.2% (c2, with an extracted WNS of 0.004 ns); their settings are not
recorded here.

.. code-block:: text

   correlation: 88.0% of long nets' loads within 10% (at least 90%)
   correlation: WNS 0.891 ns at global route, 0.844 ns extracted, difference +0.047 ns (at most 0.376 ns, 5% of core_clk)

Keeping the neighbouring track free lifts the share from 67% to 85 to 88%,
so coupling to neighbours is confirmed as the main cause. It costs setup
slack through the longer routes that the spacing forces (0.08 to 0.83 ns
extracted against the base's 0.922 ns), and c4 also needed 0.5% more cell
area (1,586,462 against 1,578,510 um2), left 71 tracks of global route
overflow, and failed the margin check at placement (0.38 ns sized against the
0.30 ns that the trial carried). None of the trials reaches 90%.

These trials finished after the release run had started, and the last did
not pass the margin check, so release 1.0 keeps the flow without the rule
and the target stays in ``signoff/pending`` with the release run's 68.6%.
The rule for long nets, with the refit and the rerouting of detoured nets,
is the next step for it.
