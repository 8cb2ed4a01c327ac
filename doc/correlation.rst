Correlation and margin record
=============================

Placement, the clock tree stage and global routing estimate wire
parasitics from per-layer resistance and capacitance, and repair to a setup
and a hold margin at each stage. This record gives the layer values and how
they were fitted, how well the estimates at global route follow extraction,
and the margin that each stage carries with its derivation, all measured on
the release run (run 20, commit ``cae2cdf``). The scripts are in ``checks/correlation``;
its README gives the method in full.

Layer values
------------

``flow/ingoda_dfe/layer_rc.tcl`` holds the values, written by
``make correlation-fit`` from an OpenRCX extraction of run 10's routed
layout with the kit's rules, capacitance scaled by 1.12 to the slow corner
as sign-off scales it. They were not fitted again for the release, whose
figures below use them as they stand. Resistance per um and per cut is fitted by least squares on relative
error over the routed nets of 20 um or more. Capacitance per um is fitted on
the global routes of the nets over 100 um, to their load of wire plus pin
capacitance, and then searched layer by layer for the values that bring the
most loads within 10%. Metal1 carries no routing and keeps its LEF values.

=========  ===================  ==================  ==============
Layer      Resistance, ohm/um   Capacitance, fF/um  Via, ohm a cut
=========  ===================  ==================  ==============
Metal1     0.844                0.0688              \-
Metal2     0.437                0.170               20.1 (Via1)
Metal3     0.442                0.177               20.0 (Via2)
Metal4     0.434                0.158               20.1 (Via3)
Metal5     0.440                0.151               20.1 (Via4)
=========  ===================  ==================  ==============

Before routing, signal nets take 2.11 ohm and 0.162 fF per um and clock nets
2.45 ohm and 0.133 fF per um.

The single values before routing (``set_wire_rc``) are fitted to each net's
total length, for clock and signal nets apart, so that they include the
vias, which is why their resistance is several times a layer's.

Correlation
-----------

``make check-correlation`` compares the global-route estimate of every net
over 100 um with its extraction, as load (wire plus the pins' Liberty
capacitance at the slow corner), and the worst setup slack at global route
with the extracted one.

=============================================  ==============  =============
Release run                                    Target          Measured
=============================================  ==============  =============
Nets over 100 um with load within 10%          90%             68.6% (open)
Wire capacitance alone within 10%              \-              48.7%
Total load of those nets, estimate over        \-              0.989
extraction
WNS at global route against extracted          within 0.376    -0.050 ns
                                               ns              (0.806 and
                                                               0.856 ns)
=============================================  ==============  =============

.. code-block:: text

   correlation: estimated over extracted load minus 1: p1=-0.264 p5=-0.168 p10=-0.129 p25=-0.069 p50=-0.008 p75=+0.061 p90=+0.131 p95=+0.177 p99=+0.297
   correlation: 68.6% of long nets' loads within 10% (at least 90%)
   correlation: WNS 0.806 ns at global route, 0.856 ns extracted, difference -0.050 ns (at most 0.376 ns, 5% of core_clk)

The estimate is right on the whole (the total load is within 1.1%), but
each net's miss spreads from -13% to +13% between the 10th and 90th
percentiles. Extracted capacitance per um of the long nets runs from 0.13
to 0.21 fF/um and follows the share that couples to neighbouring wires,
which depends on how crowded each net's tracks are. Per-layer values can't
see neighbours. Three fits of them on run 10 reached 46.2%, 66.2% and 67.8%
(First sign-off), and rules that keep the tracks beside long nets free, tried
against the cause on run 13's flow, reached 85.5 to 88.0% at a cost in
setup slack, area and congestion (Capacitance correlation attempts). The
target stays in ``signoff/pending`` with the release run's figure.

Setup margins
-------------

Each endpoint's setup slack at placement (ideal clocks), after the clock tree
and at global route is compared with its extracted slack at the slow corner.
A stage's sized margin is the 99th percentile of the slack lost to
extraction by its near-critical endpoints, those within 10% of the clock
period (0.752 ns) of the stage's worst slack, rounded up to 10 ps. Endpoints
with more slack lose more, because later stages spend it on smaller cells,
so they do not size the margin; the figure over all endpoints is given
beside it. ``make check-margins`` fails when a stage carries less than its
sized margin, and when an endpoint that met the clock tree stage's margin
fails after extraction.

=====================  ===========  ===========  =============  =========
Stage                  Near-        Largest      Sized (over    Carried
                       critical     loss         all
                       endpoints                 endpoints)
=====================  ===========  ===========  =============  =========
Placement              1,066        0.133 ns     0.13 (1.25)    0.36 ns
After the clock tree   1,134        0.576 ns     0.48 (0.44)    0.52 ns
At global route        716          0.199 ns     0.18 (0.29)    0.41 ns
=====================  ===========  ===========  =============  =========

No endpoint that met the clock tree stage's margin fails after extraction,
where the worst setup slack is +0.856 ns (``make check-margins``: PASS). The
placement margin was once sized over all endpoints, 1.86 ns on run 10; the
placement stage repaired to it and the routed result came out 0.25 ns worse
(Review fixes and the full pass), so the near-critical figure stands.

Hold margins
------------

Each endpoint's hold slack after the clock tree and at global route is
compared with its extracted hold slack at the same corner, in both modes and
at both corners, each mode and corner timed in a session of its own. A
stage's sized margin is the largest loss of an endpoint that repair left
within 0.1 ns of the margin, rounded up to 10 ps, and the SRAM inputs are
sized apart, because their margin is applied as an extra uncertainty on the
SRAM clock pins. Only the fast corner has such endpoints. ``make
check-hold-margins`` fails when a stage carries less than its sized margin,
and when an endpoint that met the global route margin fails hold after
extraction.

=====================  ============================  =========  =========
Stage                  Largest loss, endpoint        Sized      Carried
=====================  ============================  =========  =========
After the clock tree   0.092 ns, a scan connection   0.10 ns    0.13 ns
At global route        0.055 ns, a scan connection   0.06 ns    0.10 ns
SRAM inputs            0.128 ns, a tap SRAM's data   0.13 ns    0.16 ns
=====================  ============================  =========  =========

The carried values were set from the largest of the base layout's and run
14's measurements (0.13, 0.10 and 0.16 ns), and the release run measures
less at every stage. Its worst extracted hold slack is +0.055 ns at the fast
corner (sign-off: +0.066 ns), and no endpoint that met the global route
margin misses hold after extraction (``make check-hold-margins``: PASS).
The release run has 836 hold buffers: 630 on scan connections alone, 102 on
SRAM inputs, 71 between functional registers, 28 on scan connections that
also feed logic or SRAMs, one on a crossing and four other. Run 13 had 8,361
with margins of 0.25 and 0.5 ns (Closure runs).

Flow timing against sign-off
----------------------------

The flow's final stage times the extracted block at each corner, with the
layout tool's own extraction scaled as sign-off scales it and with the
Liberty that sign-off reads.

=================================  =============  =============
Release run                        Setup, slow    Hold, fast
=================================  =============  =============
Flow's final stage                 +0.772 ns      +0.069 ns
Sign-off                           +0.856 ns      +0.066 ns
Difference, flow less sign-off     -0.084 ns      +0.003 ns
=================================  =============  =============

The difference is the layout tool's extraction against OpenRCX, which
sign-off runs; the rules, via resistances, corner factors and Liberty are
the same (Closure runs). The flow errs on the safe side for setup by
0.08 ns. For hold it reads 3 ps optimistic, which the hold margins, sized
against OpenRCX extraction, cover.

Open items
----------

The capacitance correlation target is missed: 68.6% of the nets over
100 um within 10% against 90%. Its cause and the attempts are given above.
Every other target of this record is met on the release run.
