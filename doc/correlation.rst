Correlation and margin record
=============================

Placement, the clock tree stage and global routing estimate wire
parasitics from per-layer resistance and capacitance, and repair to a setup
and a hold margin at each stage. This record gives the layer values and how
they were fitted, how well the estimates at global route follow extraction,
and the margin that each stage carries with its derivation, all measured on
the release run (RELEASE_RUN). The scripts are in ``checks/correlation``;
its README gives the method in full.

Layer values
------------

``flow/ingoda_dfe/layer_rc.tcl`` holds the values, written by
``make correlation-fit`` from an OpenRCX extraction of a routed run with the
kit's rules, capacitance scaled by 1.12 to the slow corner as sign-off scales
it. Resistance per um and per cut is fitted by least squares on relative
error over the routed nets of 20 um or more. Capacitance per um is fitted on
the global routes of the nets over 100 um, to their load of wire plus pin
capacitance, and then searched layer by layer for the values that bring the
most loads within 10%. Metal1 carries no routing and keeps its LEF values.

LAYER_TABLE

The single values before routing (``set_wire_rc``) are fitted to each net's
total length, for clock and signal nets apart, so that they include the
vias.

Correlation
-----------

CORRELATION_TEXT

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

SETUP_TABLE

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

HOLD_TABLE

Flow timing against sign-off
----------------------------

The flow's final stage times the extracted block at each corner, with the
layout tool's own extraction scaled as sign-off scales it and with the
Liberty that sign-off reads.

FLOW_TABLE

Open items
----------

OPEN_TEXT
