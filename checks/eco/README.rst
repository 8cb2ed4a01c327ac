Metal-only change check
=======================

A metal-only change must leave the layout's cells and everything under the interconnect as they were, so that
only the metal masks are made again. Two checks show this. ``digest.py`` shows that the change starts from the
released layout, by comparing the start with a digest recorded when the release was built. ``metal_only.py``
then compares the result of the change with that start and fails on any difference below Metal1, and on metal
fill that differs away from the metal that the change moved.

Running
-------

Run the change first, then the check::

    make eco ECO=NAME TOOL_THREADS=3
    make check-metal-only ECO=NAME TOOL_THREADS=3

``make check-metal-only`` runs ``make check-eco-start`` first, which compares ``start.def`` and ``start.gds``
with ``runs/release_1_3_start.digest``. The check then reads ``start.def``, ``start.gds``, ``eco.def`` and
``eco.gds`` in ``build/ingoda_dfe/eco/NAME``. The start of a change that follows another is that change's
result, which keeps release 1.3's cells and base layers, so it is held to the same record. The logs are ``logs/start_digest.log`` and
``logs/metal_only.log`` there. On Ingoda-DFE with three threads the digest takes about two minutes, with about
8 GB in its largest process, and the check under two minutes.

The change's fill
-----------------

``make eco`` fills ``eco.gds`` from the start's fill instead of filling it again. The fill step
(``flow/lib/fill.py`` with ``--start``) copies the Activ and GatPoly fill of ``start.gds`` unchanged, and
stops if a copied piece no longer lies in the free area of the change's layout. On each metal layer it takes
the XOR of the drawn metal (every datatype but the filler) of the start and of the change, and grows it by
the layer's reach:

================  ==================  ===============  ==========  =======
Layer             Clearance to metal  Largest square   Fill space  Reach
================  ==================  ===============  ==========  =======
Metal1 to Metal3  0.42 um             5 um             0.6 um      6.02 um
Metal4            0.42 um             5 um             1.0 um      6.42 um
Metal5            0.42 um             5 um             1.5 um      6.92 um
TopMetal1         3.0 um              10 um            5.0 um      18 um
================  ==================  ===============  ==========  =======

The clearance comes from the kit's rules ``MFil_c`` and ``TM1Fil_c``, and the squares and space from
``flow/ingoda_dfe/fill.tcl``. A fill piece is at most the largest square across. A piece that the new metal's
clearance touches therefore lies wholly within clearance plus largest square of the change. Start pieces wholly
inside the grown area are removed, and the others are kept. A kept piece reaches into the grown area by at most
the largest square and stays at least clearance plus fill space away from the changed metal. The grown area is
then filled again as the release fills a layer, on the same grid (inset from the die's corner by the layer's
edge margin), and clear of the kept pieces by the fill space. The step stops if a start piece lies off that
grid or a kept piece comes within the clearance of drawn metal. Kept and new pieces together must pass the
release's width, space and size checks. For each layer the log gives the changed area and the pieces removed,
drawn and kept, for example on the ``spare_buffer`` rehearsal::

    fill: [  62.3 s] Metal2: drawn metal changed, 168726 um2 within 6.02 um of it in (352.915,169.395;1991.885,1135.545), 1564 pieces of the start removed
    fill: [  66.6 s] Metal2: 41962 pieces, 740233 um2, 26.6% of the die
    fill: [  66.6 s] Metal2: 1569 pieces drawn, 40393 kept from the start

On that rehearsal the step takes about 100 s on three threads. Without ``--start`` it fills the release as
before. ``make check-eco-fill-bad ECO=NAME`` must see the step stop on a start with an Activ fill square among
the cells and on one with a Metal2 fill square moved 0.3 um off the grid.

What is compared
----------------

Every component of the start's DEF must be in the result's with the same master, location and orientation, and
the result may hold no component that the start lacks. This covers fill, tie and spare cells as well as logic.

The two GDS files are then compared layer by layer with an XOR in KLayout, in tiles of 400 um. The
interconnect layers are those that the kit's layer map (``sg13g2.map`` of the flow's platform) gives to
Metal1 to Metal5, TopMetal1, TopMetal2, their vias and their labels. Every other layer that either file holds
is compared, and each is named from the kit's layer properties (``sg13g2.lyp``). On Ingoda-DFE these are:

==================  ===========  ================================================
Layer               GDS number   Drawn by
==================  ===========  ================================================
Activ               1/0          cells
Activ.filler        1/22         the fill step
GatPoly             5/0          cells
GatPoly.filler      5/22         the fill step
Cont                6/0          cells (contacts up to Metal1)
pSD                 14/0         cells
DigiBnd             16/0         cells (boundary of the digital area)
SRAM                25/0         memories
NWell               31/0         cells
Recog.diode         99/31        antenna diode cells
prBoundary          189/4        cell outlines and the die
==================  ===========  ================================================

A layer that appears in only one of the files is compared against an empty one. The check fails when a layer
differs anywhere, and prints the number of differing polygons and the box around them. The base layers' fill
gets a line of its own, such as ``base fill Activ.filler (1/22) unchanged, 3435 pieces in both``.

Last, the metal fill of each interconnect layer is compared. Where it differs, the check grows the XOR of the
layer's drawn metal by the reach in the table above (from the same rules and settings), reports how many fill
pieces of the start and of the result differ and the box they lie in, and fails if any difference lies outside
the grown area.

A check that can't run fails: a DEF without a ``COMPONENTS`` section, a component line that can't be read, a
layer map without Metal1, a start GDS without Activ, GatPoly and Cont shapes, or fill settings that can't be
read.

The start's digest
------------------

A digest record holds one SHA-256 for the component list of a DEF and one for each GDS layer below Metal1. The
component list is every component's name, master, placement status, location in um and orientation, one line
each, sorted, so that the DEF's layout of lines and its unit do not matter. A layer is flattened and merged,
and its boundary, cut into maximal straight segments in nm, is sorted, so that any GDS of the same masks gives
the same digest whatever its hierarchy or order of shapes. A flattened copy of release 1.3's GDS with its
shapes shuffled gives the recorded digests, and so does the ``spare_buffer`` rehearsal's result.

Record a released layout with::

    make digest-record DIGEST_STEM=build/ingoda_dfe/final DIGEST_NAME=release_1_3_start TOOL_THREADS=3

which writes ``runs/release_1_3_start.digest``. Its first line names the generator. Do not edit it by hand. The committed record was taken from release 1.3's release run (run 51). ``make check-eco-start
ECO=NAME`` compares the change's start with the record that ``ECO_START_DIGEST`` names, and names every layer
that differs. Set ``ECO_START_DIGEST`` once a later release is recorded.

Checking the checks
-------------------

``make check-metal-only-bad`` runs the check three times and passes only when each run fails:

* on the all-layer rehearsal, which the target runs first where it is not current (``make eco ECO=resize``), and
  in which one cell takes a larger drive, so that its master and the layers under it differ,
* on a copy of that rehearsal's start in which ``tests/cases/metal_only_bad/damage.py`` moves one logic cell by
  one site, with its GDS written by the flow's own GDS step, and
* on a copy of the rehearsal's result in which ``tests/cases/metal_only_bad/fill_damage.py`` moves one Activ
  fill piece by 1 um, draws every GatPoly fill piece again 0.1 um smaller on each side and moves the Metal2
  fill piece farthest from the change by 1 um. The run must fail on both base fill layers and on Metal2 fill
  outside the grown area.

``make check-digest-bad ECO=NAME`` compares a copy of the change's start with the record, with one logic cell
moved by a site and one Activ shape of one cell moved by 10 nm (``tests/cases/digest_bad/damage.py``), and
passes only when the component list and Activ both fail.

Own checks and views of a change
================================

A release is signed off together with the project's own checks, and a change to it must pass them again.
``make eco-checks`` runs each of release 1.3's own checks on the change's result, and ``make eco-views``
writes the hand-off views from the change's database and checks them. Both read the result of ``make eco``
and never make it again, nor any stage of the release.

Running
-------

Make the change, its patched copy and the sign-off run that gives the supply currents first::

    make eco ECO=NAME TOOL_THREADS=4
    make eco-synth ECO=NAME TOOL_THREADS=4
    make signoff-eco ECO=NAME TOOL_THREADS=4
    make eco-checks ECO=NAME TOOL_THREADS=4
    make eco-views ECO=NAME TOOL_THREADS=4

Only the IR and power groups of sign-off are needed for the current density check, and you can run them
alone with ``signoff run`` and ``--only ir,power`` into ``build/signoff/eco_NAME``. Each check runs in a make
of its own, and its log and exit status go to ``build/checks/eco_NAME``. Each verdict is printed as the
check ends, and the run ends with a summary of all of them. On release 1.4's change, with empty work
folders and four threads, ``make eco-checks`` took 6 minutes (the change's layout views included) and ``make
eco-views`` 5 minutes.

What each check reads
---------------------

=====================  =========================================================================
Check                  Input on the change
=====================  =========================================================================
``floorplan``          ``eco.def``
``scan``               the change's netlist without physical cells, from its views
``reset-x``            the patched copy's RTL in ``source/`` and ``eco.v``
``reset-domains``      ``eco.def``
``ties``               ``eco.odb``
``spares``             ``eco.odb`` and the change's ``spares.tsv``, which marks the spares taken
``current-density``    ``eco.def`` and ``build/signoff/eco_NAME/ir``
``coupling``           ``eco.def``
``correlation``        the extraction of ``eco.def`` against the release's global route
``margins``            the extraction of ``eco.def`` against the release's stage estimates
``hold-margins``       the extraction of ``eco.odb`` against the release's stage estimates
=====================  =========================================================================

The release's targets take their inputs from variables, which keep the release's files as defaults:
``CHECK_LAYOUT`` and ``CHECK_LOGS`` for the floorplan, reset domain and tie checks, ``SCAN_WORK``,
``RESET_X_SOURCE``, ``RESET_X_NETLIST`` and ``RESET_X_WORK``, ``COUPLING_DEF``, and ``CORRELATION_FINAL``
and ``CORRELATION_START`` for the correlation records. The spare check after a change is
``checks/eco/spares.tcl``, which holds the free spares to their ties and the taken ones to their use. A
taken spare must drive a net, and one that keeps every input tied is reported as driving a constant.

Nets that the change added, or a change that it follows, have no global route in the release. The
correlation table leaves out every routed net that the release's ``final.def`` lacks and names them, and any
other net without a global route still fails. The hold margin check skips, and counts, the stage endpoints
that the change's extraction no longer holds, such as the clear pins of registers that a change ties, and the
coupling check leaves out, and names, tree nets that a change left without a load.

Verdicts
--------

A check passes when it exits with 0 and has printed its result lines. Two checks may fail on the items that
``signoff/pending`` lists alone, and are then reported as ``PENDING``: the correlation on the
capacitance share, and the hold margins on the margin behind the clock tree and on the SRAM inputs' 0.09 ns
below the stage margins, that figure alone. Any other failure line in them, or a key that the pending list no
longer holds, fails the run.

The floorplan check's utilization judges the placed cells against the outline. On the routed layout it also
counts the fill, decap, clock tree and repair cells of the later stages (97.4% on release 1.3's own
``final.def``), and a metal-only change keeps every cell, so this item is shown and not judged. The check
is then reported as ``PARTIAL`` when every other item passes.

Views
-----

``make views`` writes the views from ``VIEW_SOURCE``, a database and GDS without the extension, which is
``build/ingoda_dfe/final`` by default. The views of another source go into a ``views`` folder beside it,
their logs into the ``logs`` folder there, and their checks into its ``view_checks`` folder unless you set
``VIEW_CHECKS``. ``make eco-views`` sets these for the change, with its checks in
``build/checks/eco_NAME/views``, and runs ``check-views-lef``, ``-gds``, ``-sdc`` and ``-timing`` on them.

The change must not alter the abstract that the chip places. ``eco-views`` writes release 1.3's abstract
again from ``final.odb`` into ``build/checks/eco_NAME/release_views`` with the same step, and
``checks/eco/lef_equal.py`` compares the two line by line. Only comment lines are left out, since they carry
the writer's banner. A difference is printed with its pin or section and both lines.

Checking the checks
-------------------

Each of these must see its check fail:

==============================  ====================================================================
Target                          Bad input
==============================  ====================================================================
``check-eco-summary-bad``       a listed check that fails on another item too, a floorplan check
                                that fails on a chain beside its utilization, and a check that did
                                not run
``check-eco-floorplan-bad``     the change's DEF with a signal wire in the keep-out and one on
                                TopMetal1
``check-eco-spares-bad``        the change's spare record with a taken spare set free and a free
                                spare set taken
``check-eco-lef-equal-bad``     the change's abstract with one pin moved up by 0.01 um, after the
                                same abstract with another banner has passed
==============================  ====================================================================

The floorplan check's items on signal wires judge nothing on a placed layout, which has no wires, so their
bad input is the routed one.
