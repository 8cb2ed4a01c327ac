Spare cell trial
================

Placement now fixes 102 groups of spare cells on a 150 um grid, as the
specification derives them (Spare cells). This trial checks that the spares
survive every later stage unchanged, and what they cost. It ran with
groups of twelve cells; release 1.3 adds two inverters and a buffer of
drive 4 to each group, 1,530 spares of 25,910 um2 and 0.33 uW of leakage
at the typical corner, at 53.7% placed utilization (Release 1.3 run).

Run
---

Synthesis, ``make place TOOL_THREADS=4`` and ``make final TOOL_THREADS=4``
were run on the spare cell branch in an empty build folder. The baseline
ran the parent commit's placement, clock tree, route and final scripts from
the same floorplan database and netlist, in a build folder of its own. Its
wire length (2,680,081 um) and final setup slack (+0.901 ns) equal release
1.2's run 42. The placement log reads::

  spares: 102 groups of 12 cells on a 14 x 9 grid of 149.3 x 144.1 um, 24 grid points without room
  ties: 104 tie cells replaced by 1079, each driving at most 8 pins within 100 um
  spares: 1020 spares kept from repair, kinds sdfrbpq left free
  checks: 204 spare flops with their clock tied

and every stage's spare report reads as the final one::

  final: 1224 spares in 102 groups, 23318.7 um2
  final: farthest of 9099 registers and clock gates from a group is clockgate$_239, 143.8 um (Manhattan)
  final: 0 spares changed or gone

The first try tied every spare to the die's one tie-low net. Sharing that
net out by location gave each group about ten tie cells (1,030 in all),
because the median cuts mixed the spares with far loads. Each group now
starts on a tie cell of its own and gets five (510 in all). The first try
also kept every spare from repair before the tie cells were shared out, and
placement stopped on ODB-0370, so the spares are now kept after that step.

Spares
------

Area and leakage are from the kit's Liberty at the typical corner (1.2 V,
25 C), by each cell's ``cell_leakage_power``.

===============  =====  =========  ============
Cell             Count  Area um2   Leakage nW
===============  =====  =========  ============
sdfrbpq_1          204   12,954.8     147.0
mux2_1             102    1,850.7      25.1
nand2_1            204    1,480.6      16.6
nand2_2            102    1,110.4      16.4
nor2_1             204    1,480.6      16.9
xor2_1             102    1,480.6      18.9
a21oi_1            102      925.3      11.7
o21ai_1            102      925.3      12.9
a22oi_1            102    1,106.6      14.2
Spares           1,224   23,318.7     279.7
tielo (theirs)     510    3,701.4      29.5
===============  =====  =========  ============

By the same Liberty figures the placed design's cells leak about 11 uW, so
the spares and their tie cells add under 3%.

Before and after
----------------

Slack is at the slow corner with 5% derate, from each stage's own report.

======================================  =============  =============
Figure                                  Baseline       Spares
======================================  =============  =============
Placed utilization, core less keep-out  51.9%          53.0%
Placed cell area                        870,794 um2    898,812 um2
Routed design area, with the SRAMs      1,414,742 um2  1,445,685 um2
Routed utilization, whole core          52.2%          53.3%
Tie cells                               569            1,079
Setup slack, placement                  +0.990 ns      +0.967 ns
Setup slack, clock tree                 +0.802 ns      +0.788 ns
Setup slack, first global route         +0.704 ns      +0.695 ns
Setup slack, final                      +0.901 ns      +0.553 ns
Hold slack, fast corner, final          +0.058 ns      +0.067 ns
Wire length, final                      2,680,081 um   2,696,889 um
Router DRC                              0              0
======================================  =============  =============

The final setup slack differs through the route stage's rule, not through
the spares. Both runs leave global route at about +0.70 ns. The baseline's
load repair then took it below the 0.41 ns margin, so setup repair ran and
gained 0.45 ns. In the trial it stayed above the margin, setup repair did
not run, and hold buffers took it to +0.471 ns. The worst final path runs from
``u_feedback.stage_tap[4][2]`` to ``u_feedback.tap_i[5][12]``, above the
route stage's margin. The spares drive nothing, so no path runs through
them.

Checks
------

``make check-floorplan``, ``check-ties``, ``check-spares``, ``check-scan``,
``check-reset-x`` and ``check-reset-domains`` pass on the placed trial, and
``check-floorplan-bad``, ``check-ties-bad``, ``check-scan-bad``,
``check-reset-domains-bad`` and ``check-spares-bad`` fail as they must. The
floorplan, scan chain and reset domain checks had to learn the spare flops
first: they counted them as scan flops on no chain and as registers with no
clock. They now count a flop apart only where its name is a spare's, its
clock (and for the reset check its clear) is on a tie cell and its output
is open, and print that count. The flow's endpoint check passes a spare's
tied clock pin in the same way.

Sign-off's early run on the placed DEF passes (lock, exceptions,
constrained, sdc), so sign-off takes the spare flops' tied clocks without an
entry. On the routed trial, ``signoff run signoff/ingoda_dfe.toml --only
equiv,structure,electrical,lvs,power,rtl -j 4`` gave:

==========  ======  ================================================
Check       Result  Detail
==========  ======  ================================================
equiv       pass    7,988 of 7,988 registers proved
structure   pass    no constant output or unread input listed
electrical  pass    0 pins over slew, capacitance or fanout
lvs         pass    0 opens, 0 shorts
power       pass    43.61 mW (release 1.2: 43.12 mW), leakage 13.9 uW
                    (13.6 uW)
rtl         fail    3,352 registers of the RTL and of the netlist
                    without a partner, 430 registers and 128 SRAM
                    inputs differ through them
==========  ======  ================================================

The RTL comparison's failure does not come from the spare cells. The same
check, run alone on other databases of the trial, gave:

======================================================  ======
Database                                                rtl
======================================================  ======
Trial, placed, with spares                              pass
Trial, clock tree, with spares                          pass
Trial, global route, after its load repair only         fail
Trial, global route, after hold repair                  fail
Trial, global route stage's database                 fail
Trial, final                                            fail
Trial, final, spare flops removed                       fail
Trial, final, spare flops out of reset (tied high)      fail
Trial, final, every spare and its tie cells removed     fail
Baseline, final                                         pass
======================================================  ======

Every failing run reports the same 3,352 unpaired registers, the feedback
filter's history and taps and the lanes' tap and product registers among
them. The failure thus enters with the global route stage's load repair on
this trial (238 buffers and 104 resized cells, with no setup repair after
it), while equivalence with the synthesized netlist still proves every
register, and no register's output net was renamed. The baseline's load
repair (220 buffers, 143 resized cells) was followed by a setup repair, and
its final database passes. The project's own equivalence check
(``make equivalence-place`` with ``PLACED_NETLIST`` set to the trial's final
netlist) proves that netlist equal to the RTL, with registers free. The
sign-off failure is open.

The spare flops are left free of dont_touch in this trial. A clock tree run
on the same placed database with every spare flop kept as well built the
same tree with the same slack, so their tied clock keeps them off it.

Not run here: the ECO use of a spare, sign-off's slack, clocks, drc and
crossings checks, and the views.
