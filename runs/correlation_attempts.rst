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

On run 13's layout the extracted capacitance per um of a long net follows
how much of it runs beside another wire on the next track (R squared 0.94).
Nets read low by more than 10% had that track 42% occupied (0.201 fF/um),
nets read high 4% (0.126 fF/um). The miss does not follow pin capacitance,
vias or length, and layer values fitted to the exact routed lengths reach
only 59.8%.

In trials C2 to C9 every signal net whose pins span more than 60 um (about
12,500 nets, 99.3% of those that route over 100 um) gets a non-default rule
before global routing. "Refit" is what ``make correlation-fit`` reaches on
the same layout. WNS is at global route and extracted; hold is extracted in
the functional mode at the slow and fast corners, from a session of its own
that is not a project target.

=====  ================================  ======  ======  =============  =============  =====  ==========  ========
Run    Change                            Within  Refit   WNS (ns)       Hold (ns)      Util.  Wire (um)   Overflow
=====  ================================  ======  ======  =============  =============  =====  ==========  ========
13     reference                         67.3%   \-      0.876 / 0.922  0.638 / 0.174  55.6%  3,106,008   4
C1     Metal4 and Metal5 global-route    67.3%   67.8%   0.760 / 0.753  0.643 / 0.187  55.6%  3,116,017   87
       capacity cut 0.15 to 0.45
C2     twice the spacing, Metal2 to 5    84.8%   87.6%   0.523 / 0.094  0.647 / 0.165  55.5%  3,400,019   216
C3     C2 and the clock nets too         82.7%   85.2%   0.577 / 0.603  not measured   55.5%  3,391,913   175
C4     spacing just over the gap to      85.5%   88.0%   0.523 / 0.683  0.633 / 0.186  55.5%  3,384,951   216
       the next track
C5     C4 on Metal3 to 5 only            73.6%   77.2%   0.873 / 0.796  0.630 / 0.200  55.6%  3,324,046   329
C6     C4 with the refitted values       86.9%   87.4%   0.693 / 0.579  0.660 / 0.199  55.6%  3,457,534   641
C9     C6, long nets led over 2.5 times  88.0%   88.1%   0.891 / 0.844  0.595 / 0.205  55.9%  3,419,855   233
       their span routed again without
       the rule, placement margin 0.30
=====  ================================  ======  ======  =============  =============  =====  ==========  ========

Overflow is in tracks after repair at global route. Runs C7 and C8 carried
placement margins of 0.70 and 0.90 ns; in C7 one detoured net took the
extracted WNS to 0.004 ns, which led to the rerouting step of C9.

.. code-block:: text

   correlation: 88.0% of long nets' loads within 10% (at least 90%)
   correlation: WNS 0.891 ns at global route, 0.844 ns extracted, difference +0.047 ns (at most 0.376 ns, 5% of core_clk)

Cutting global-route capacity (C1) changed nothing, because detailed
routing packs wires side by side however much room global routing leaves.
Clock nets can't take the rule (C3): the estimate prices a signal net with
the rule about 17% lower, which the refit absorbs, but ignores the rule on
clock nets. Keeping the next track free lifts the share to 85 to 88%, which
confirms coupling as the main cause. The rule costs about 10% more routed
wire and turns 19 s of detailed routing into 21 to 26 minutes. The spread
that remains (0.119 to 0.149 fF/um, from 0.124 to 0.203) follows the wire
density on the layers below and above and the second track's neighbours
(R squared 0.93), and the difference between global and detailed route
lengths, none of which per-layer values can follow.

With the refitted values placement reaches 0.34 ns before repair, and the
margin check then sizes more than placement carries: carrying 0.36, 0.70
and 0.90 ns gave sized margins of 0.65, 0.78 and 0.95 ns, and C9 carries
0.30 ns against 0.38 ns sized, so ``make check-margins`` fails on C9. C4 on
the old values passed it at 85.5%. No whole sign-off ran on these layouts.

These trials finished after the release run had started, and the last did
not pass the margin check, so release 1.0 keeps the flow without the rule
and the target stays in ``signoff/pending`` with the release run's 68.6%.
The rule for long nets, with the refit and the rerouting of detoured nets,
is the next step for it.
