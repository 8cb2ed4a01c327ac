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

Fourth attempt: estimates from the extraction rules
---------------------------------------------------

Until release 1.0 every estimate before the final stage priced a wire by
constant per-layer values, as the placement and global-route logs said
(``EST-0322 Estimates go by set_wire_rc and set_layer_rc alone``). The layout
tool can instead foretell extraction from the kit's OpenRCX rules, with the
wire's neighbours on the global routes counted. The flow now hands it the
rules at every stage through the hook ``tools/estimate_rules.tcl``, after the
per-layer values, which stay for a tool without the feature.

The kit's rules hold the nominal model only, and sign-off scales extracted
capacitance by 1.12 at the slow corner. Read as they are, the rules put the
median long-net wire 12.3% below the slow-corner extraction of release 1.0
and brought 59.1% of the loads within 10%. ``flow/lib/estimate_rules.py``
therefore writes a copy with capacitance scaled to the setup corner, which
gives 73.1% on the same global routes. Per layer the rule-based estimate was
then off by 3 to 7%, so a factor for each layer is fitted on this block by
``make correlation-fit-rules`` (Metal2 1.033, Metal3 1.052, Metal4 1.026,
Metal5 0.933, in ``flow/ingoda_dfe/estimate_factors.txt``) and applied in
the same copy. Fitted on alternate halves of the nets, the factors raise
the other half from 72.8 to 73.3% and from 73.3 to 73.7%, so most of their
small gain holds on nets they did not see. The per-layer values of
``flow/ingoda_dfe/layer_rc.tcl`` are unchanged and remain the fallback.

The rule command's per-layer widenings were tried first for the correction.
No file that the command accepted changed the global-route estimate or an
extraction in any byte, and ``set_layer_rc -crowding`` did not change the
global-route estimate either, so the factors are applied to the rules'
capacitance tables instead.

On release 1.0's global routes (estimate only, layout unchanged):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Loads within 10%
     - Wire alone within 10%
     - WNS at global route against extracted (ns)
   * - per-layer values (release 1.0)
     - 68.6%
     - 48.7%
     - 0.806 / 0.856
   * - rules as the kit gives them
     - 59.1%
     - 39.0%
     - 0.902 / 0.856
   * - rules at the slow corner
     - 73.1%
     - 53.2%
     - 0.795 / 0.856
   * - rules at the slow corner with layer factors
     - 73.8%
     - 53.6%
     - 0.775 / 0.856

The flow was then rebuilt from placement with the rule-based estimate at
every stage, on the netlist of release 1.0, and each layout extracted and
checked with ``make check-correlation``, ``check-margins`` and
``check-hold-margins``. Runs 21 to 24 carry no spacing rule; trials S1 and
S2 add the rule of C4 to run 21's clock tree database, judged the same way.
WNS is at global route and extracted; the margins are those sized from the
run, against 0.36, 0.52 and 0.41 ns carried unless the row says otherwise.

=====  ==================================  ======  =============  ================  =====  ==========  ========
Run    Change                              Within  WNS (ns)       Sized margins     Hold   Wire (um)   Detailed
                                                                  (ns)              bufs.              route
=====  ==================================  ======  =============  ================  =====  ==========  ========
20     release 1.0, per-layer values       68.6%   0.806 / 0.856  0.13, 0.48, 0.18  836    3,072,311   9 s
21     rule-based estimate                 73.4%   0.703 / 0.890  0.20, 0.28, 0.18  416    3,051,129   10 s
22     21 carrying 0.25, 0.33 and 0.22     73.3%   0.487 / 0.760  0.34, 0.34, 0.33  201    3,037,888   8 s
       (and hold margins of 23)                                   (fails)
23     21 with hold margins 0.08, 0.08     72.6%   0.531 / 0.708  0.21, 0.33, 0.16  196    3,051,099   10 s
       and 0.15
24     21 with the trees' buffers held     73.8%   0.826 / 0.955  0.29, 0.26, 0.23  453    3,044,914   9 s
       and long branches repeated
S1     21 with the rule, which the tool    74.3%   0.710 / 0.843  0.26, 0.34, 0.21  \-     \-          15 s
       created empty
S2     21 with the spacing rule            90.8%   0.713 / 0.755  0.32, 0.39, 0.14  \-     3,319,899   25 min
=====  ==================================  ======  =============  ================  =====  ==========  ========

The rule-based estimate alone holds 72.6 to 73.8% of the long nets within
10% on its own layouts, five points above the per-layer values, and its
global-route WNS reads 0.13 to 0.27 ns pessimistic against 0.05 before,
within the 0.376 ns allowed. The remaining spread is the coupling of C1 to
C9: the rules price the neighbours that global routing shows, but detailed
routing still packs wires side by side in places it does not.

Lower margins did not hold. Carrying 0.25, 0.33 and 0.22 ns (run 22) let
repair stop nearer the limit, and those endpoints then lost more after
extraction, so the margins sized from that run rose to 0.34, 0.34 and
0.33 ns and ``make check-margins`` failed. Hold margins of 0.08, 0.08 and
0.15 ns (run 23) passed ``make check-hold-margins`` with 196 hold buffers,
but the layout took another global route and reached 0.708 ns extracted,
0.18 ns less than run 21. The release keeps the carried margins of release
1.0, which every run without the rule passed with room, and the sized
figures stand in the correlation and margin record.

Trial S1 meant to add the spacing rule, but the rule command took the
spacings as one argument and built a rule of default spacing, so it
measures the rule-based estimate again on another route (74.3%). With the
spacings given as layer and value pairs (S2), 11,716 signal nets spanning
over 60 um keep the next track free, and 90.8% of the long nets come
within 10%, with the WNS 0.043 ns apart. The layer factors refitted on S2's
layout (Metal2 0.928, Metal3 0.936, Metal4 1.070, Metal5 0.975) raise that to
92.9% on the same routes, and to 92.7 and 92.9% on each half of the nets
when fitted on the other half. The rule costs 8.8% more wire than run 21,
25 minutes of detailed routing in place of 10 s, 0.135 ns of extracted
setup slack against run 21, and 985 nets whose wire could not keep the
spacing near pins and was written as taper. Placement, the clock tree and
global routing are unchanged in time.

Release candidates with the rule
--------------------------------

S2 passed the correlation check and the margin check, so the rule, with the
refitted factors, went into the first release candidates, each built by
``make signoff`` from a clean checkout with an empty build folder.

=====  ===================================  ======  =============  ================  ===========================
Run    Change                               Within  WNS (ns)       Sized margins     Other checks
                                                                   (ns)
=====  ===================================  ======  =============  ================  ===========================
25     run 24's trees with the rule and     93.1%   0.738 / 0.668  0.43, 0.29, 0.10  sign-off: slew at an SRAM
       the refitted factors                                        (placement        input 0.736 ns (limit
                                                                   fails)            0.595); coupling: 2 nets
26     25 with branches repeated over       \-      \-             \-                flow only: same slew miss;
       200 um and the memories' tap nets                                             coupling: pass
       spaced
28     26 with detoured nets routed again   92.8%   0.450 / 0.527  0.70, 0.54, 0.13  sign-off: RTL comparison
       without the rule, placement                                 (placement and    fails; coupling: 1 net
       carrying 0.50 ns                                            clock tree fail)
=====  ===================================  ======  =============  ================  ===========================

Run 27 was stopped in placement when run 25's margin check came in.

The rule keeps the correlation above 90% on full layouts, but three things
went wrong with it.

- Detailed routing leads some nets with the rule far round. On run 25 an
  SRAM data net was routed 1,145 um on a global route of 285 um, most of
  it on Metal5, and broke the pin's slew limit, the only sign-off failure
  of that run. Run 28 routed the 35 nets that came out over 2.5 times their
  pin span again without the rule (7 minutes), which cleared the slew
  limit, but one core reset leaf net rerouted so still came within the
  coupling allowance by 72 mV.
- Placement and the clock tree stage estimate every net without the rule,
  because it is given only at global route, so their near-critical
  endpoints lose more after extraction. The placement margin sized from
  run 25 was 0.43 ns against 0.36 carried; carrying 0.50 ns on run 28 gave
  0.70 ns sized, and the clock tree stage's 0.54 ns passed its 0.52, as
  C7 and C8 did with the old values. The extracted WNS fell from 0.955 ns
  (run 24) to 0.668 and 0.527 ns.
- Detailed routing took 18 to 49 minutes in place of 10 s, with 8.5% more
  wire (3,304,483 um against 3,044,914 on run 24).

Run 28's sign-off also failed its RTL comparison: the comparison fell back
to a reading of the RTL whose array names did not pair 3,352 registers,
and then reported differences through them, while the equivalence of the
final netlist, gate-level simulation and LVS passed on the same run. It
was not investigated further, because run 28 had failed the margin check
already.

Release 1.1 therefore leaves the rule unset for this block and keeps the
rule-based estimate with the layer factors fitted without it. The rule,
the rerouting of detours and the layer-factor fit stay in the flow library.
Giving the rule at placement rather than at global route, so that every
stage's estimate prices it, is the next step against the margin drift.

Release 1.1
-----------

=====  ===================================  ======  =============  ================  ===========================
Run    Change                               Within  WNS (ns)       Sized margins     Other checks
                                                                   (ns)
=====  ===================================  ======  =============  ================  ===========================
29     without the rule, branches over      74.5%   1.049 / 1.074  0.25, 0.40, 0.32  coupling: a memory tap net
       200 um, memory taps spaced                                                    within the allowance
30     29 with the tap nets' drivers        73.6%   1.063 / 1.159  0.13, 0.35, 0.19  sign-off: RTL comparison
       strengthened                                                                  fails
31     30 with branches over 300 um         73.7%   0.824 / 0.935  0.33, 0.25, 0.25  sign-off: RTL comparison
       (release 1.1)                                                                 fails
=====  ===================================  ======  =============  ================  ===========================

Runs 29 and 30 were stopped after their own checks. Sign-off's RTL
comparison failed in the same way on runs 28, 30 and 31, with the same
figures (430 registers and 128 SRAM data inputs reported different
through 3,352 unpaired registers), and passed on run 25. All four runs
come from the same synthesized netlist, byte for byte, and on each of them
sign-off's equivalence proves the final netlist equal to it register by
register, while ``make equivalence-synth`` proves that netlist equal to the
RTL. The comparison is therefore left as a ``tool:`` row in
``signoff/pending``. Going back to 300 um on run 31 was a guess at what
run 25 had and the others lacked; it did not change the result.

The release run (run 31) holds 73.7% of the long nets' loads within 10%
against the specification's 90%, with the WNS 0.111 ns apart. The target
stays in ``signoff/pending``, and its best figures are those of the
candidates with the rule, 93.1% (run 25) and 92.8% (run 28).
