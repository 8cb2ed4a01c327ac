Flow guide
==========

The flow takes a block from RTL through synthesis, floorplan, placement, clock trees and routing to a GDS on
IHP SG13G2, and runs the sign-off command on the result. It is made of the flow library in ``flow/lib``, the
kit cell lists that ``flow/kit/cell_lists.tcl`` derives from the installed kit, and the tool commands in
``tools/``. None of these names a block. What belongs to a block lies in its own files, listed below, so you
bring a new block to the flow by writing those files and nothing else. Ingoda-DFE's files serve as the
example throughout.

Choosing the block
------------------

make takes the block by the variable ``DESIGN``, which is ``ingoda_dfe`` unless you give another::

    make final DESIGN=your_block TOOL_THREADS=4

``DESIGN`` is also the name of the block's top module, and make stops when the design description names
another top. ``TOOL_THREADS`` sets the threads of synthesis, layout, equivalence and sign-off runs. The
layout stages write under ``build/DESIGN/``, with reports in ``build/DESIGN/reports`` and logs in
``build/DESIGN/logs``. Synthesis writes under ``build/synth/``. A layout stage reruns only when the content
of one of its inputs changes.

Block files
-----------

You write the files below, with your block's name in place of ``DESIGN``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``signoff/DESIGN.toml``
     - The sign-off configuration. Its ``design`` key names the design description. make writes the supply
       feed points to ``signoff/DESIGN.sources.toml`` for it to include.
   * - Design description (``design.json`` for Ingoda-DFE)
     - Top module, clock ports with the main clock first, reset ports with their active level, the kit
       memories under ``macros``, and the RTL files and testbench that sign-off reads. The main clock's
       period sets the correlation check's WNS tolerance.
   * - ``rtl/files.f``
     - The RTL files in reading order.
   * - ``constraints/DESIGN_func.sdc``
     - Constraints of the functional mode. Files that both modes source are named
       ``constraints/DESIGN_*.sdc`` too, so that a change to them reruns the stages.
   * - ``constraints/DESIGN_shift.sdc``
     - Constraints of the scan shift mode.
   * - ``flow/DESIGN/setup.tcl``
     - Block settings: the top (``design``), the kit views (``tech_lef``, ``cell_lef``, ``macro_lefs``,
       ``slow_libs``), routing layers, scan (``scan_chains``, ``scan_enable``, ``scan_outputs``, the scan
       flops' pins), ``test_ports``, placement density, derate and ``place_setup_margin``.
   * - ``flow/DESIGN/floorplan.tcl``
     - Outline, rows and tracks, macro placement and blockages, pin edges. It must leave every macro fixed.
   * - ``flow/DESIGN/pdn.tcl``
     - Supply connections and the power grid.
   * - ``flow/DESIGN/clock.tcl``
     - Tree cells, clustering and skew bound, the clocks that get a trunk (``clock_trunks``, clock port
       and name prefix) with the trunk's cell, H-tree levels, repeater distance, layers and rule, the
       clock gates' cells and output pin, the span over which a small gate's loads get a buffer, the
       balance cells and tolerance, the memories' clock pins (``memory_clock_pins``) and how far ahead of
       their feeding registers they are clocked, and the repair margins behind the tree.
   * - ``flow/DESIGN/route.tcl``
     - Repair margins on the global routes, the antenna margin, the span over which a signal net keeps the
       next track free (``long_net_span``, optional), the extraction rules (``extraction_rules``), and the
       decap cells that take the row gaps ahead of the kit's fill cells (``row_decaps``).
   * - ``flow/DESIGN/corners.tcl``
     - ``corner_libs``, the Liberty files of the corners ``slow`` and ``fast``, and ``corner_capacitance``,
       each corner's wire capacitance over the nominal extraction.
   * - ``flow/DESIGN/layer_rc.tcl``
     - Layer resistance and capacitance for the estimates. ``make correlation-fit`` rewrites it from a
       routed run. It may start empty, and the first-order values of the technology stage then stand.
       Where the tools give an estimate hook (``FLOW_ESTIMATE_HOOK`` in ``tools/tools.mk``), these values
       are only the fallback.
   * - ``flow/DESIGN/estimate_factors.txt``
     - A capacitance factor for each routing layer on the kit's extraction rules, which the estimates
       read through the hook. ``make correlation-fit-rules`` rewrites it from a routed run. Layers left
       out take 1.
   * - ``flow/DESIGN/fill.tcl``
     - The layout fill: its margin from the die edge and the routing blockages (``fill_edge_margin``),
       and for each layer the edges of the grid squares that cut its free area and the space between them
       (``fill_layers``).
   * - ``signoff/DESIGN_extra.toml``
     - Sign-off configuration of the kit's extra DRC rule sets.
   * - ``signoff/DESIGN.common.toml``
     - The memories, modes, scan, crossings and deck settings that the release's configuration and those
       of its engineering changes include.
   * - ``flow/DESIGN/eco.tcl``
     - Change sets for engineering changes on the released layout (see below).
   * - ``signoff/DESIGN_eco.toml``, ``signoff/DESIGN_eco_metal.toml``
     - Sign-off configurations of all-layer and metal-only changes, each with its ``[frozen]`` table.
   * - ``signoff/DESIGN_density.toml``
     - Sign-off configuration of the kit's density rules on the filled GDS.

Stages
------

Each layout stage is a script of ``flow/lib``. Besides the block files in the table, every stage from the
floorplan on reads ``setup.tcl`` and the functional constraints, and the clock tree, global route and
detailed route stages read ``corners.tcl`` and the constraints of both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - Stage
     - make target
     - Reads from the block files
     - Writes
   * - Cell lists
     - ``kit-lists``
     - nothing
     - ``build/kit/*.txt``
   * - Synthesis
     - ``synth``
     - ``rtl/files.f``, the synthesis constraints (``constraints/DESIGN_synth.sdc``, the functional ones
       with the reset ports timed), memories and resets of the description, ``CLOCK_GATING`` (1 by
       default: register enables become clock gates)
     - ``build/synth/DESIGN.v``, reports, stages for the equivalence check
   * - Technology
     - ahead of ``floorplan``
     - ``tech_lef`` and the layer settings of ``setup.tcl``
     - ``build/DESIGN/technology/``
   * - Floorplan
     - ``floorplan``
     - ``floorplan.tcl``, ``pdn.tcl``
     - ``floorplan.odb``, ``.def``, ``.v``
   * - Placement
     - ``place``
     - ``layer_rc.tcl``, ``estimate_factors.txt``, the tree settings of ``setup.tcl``
     - ``place.odb``, ``.def``, ``.v``, ``place.png``
   * - Clock trees
     - ``cts``
     - ``clock.tcl``, ``layer_rc.tcl``
     - ``cts.odb``, ``.def``, ``.v``
   * - Global route
     - ``route``
     - ``clock.tcl``, ``route.tcl``, ``layer_rc.tcl``
     - ``route.odb``, ``.def``, ``.v``, ``route.guide``
   * - Detailed route
     - ``final``
     - ``route.tcl``, ``layer_rc.tcl``, the shield settings of ``clock.tcl``
     - ``final.odb``, ``.def``, ``.v``, ``final.png``
   * - Engineering change
     - ``eco``
     - ``eco.tcl``, ``route.tcl``, ``corners.tcl``
     - ``eco/NAME/``: ``start.*``, ``eco.odb``, ``.def``, ``.v``, ``eco.gds``, ``eco.png``
   * - GDS and fill
     - ``final``
     - ``fill.tcl``, the kit's cell and SRAM layouts, layer table and fill rules
     - ``merged.gds``, ``final.gds``
   * - Hand-off views
     - ``views``
     - ``corners.tcl``, ``route.tcl``, every ``constraints/*.sdc``
     - ``build/DESIGN/views/``
   * - Equivalence
     - ``equivalence-synth``, ``equivalence-place``
     - ``rtl/files.f``, clocks, resets and memories of the description, ``scan_enable`` and
       ``scan_outputs`` of ``setup.tcl``
     - a work folder of the check under ``build/``
   * - Correlation
     - ``correlation-fit``, ``correlation-fit-rules``, ``check-correlation``, ``check-margins``,
       ``check-hold-margins``
     - main clock of the description, ``route.tcl``, ``corners.tcl``, the setup margins of ``setup.tcl``,
       ``clock.tcl`` and ``route.tcl``, and the hold margins of ``clock.tcl`` and ``route.tcl``
     - ``flow/DESIGN/layer_rc.tcl``, ``flow/DESIGN/estimate_factors.txt``, ``build/correlation/``
   * - Sign-off
     - ``signoff``
     - ``signoff/DESIGN.toml`` and the files it includes
     - ``signoff/DESIGN.sources.toml``, sign-off's record, then the project's own checks

The floorplan stage links the netlist, sources your ``floorplan.tcl``, swaps flops for their scan twins, and
sources your ``pdn.tcl``. Ingoda-DFE's ``floorplan.tcl`` takes the die from ``die_size`` in ``setup.tcl``,
because the outline is frozen once the RTL is. It stops on a constraint that matches nothing and on an endpoint without a
timing check, and after the grid on a macro that is loose, outside the core, off the grid or overlapping
another, on an unconnected supply pin and on a broken grid. Placement stitches the chains by location, one
group of chains per clock as ``scan_chains`` gives them, rebuilds every net that drives more than ``tree_fanout`` pins named ``reset_pin`` or
``scan_enable_pin`` as a buffer tree by location, after moving every clock gate to the centre of its loads
(``tree_level_fanouts``, ``tree_level_buffers``, leaves no wider than ``tree_leaf_span``,
``tree_root_buffer``, and double spacing on the reset trees from ``reset_spaced_level`` up), puts repeaters
(``tree_repeater_buffer``) on every branch longer than ``tree_branch_limit``, keeps the trees' nets and buffers
and the buffered port nets from later repairs, and repairs setup to ``place_setup_margin``. Before the repairs
it takes every buffer and inverter off the tie nets, splits each tie net's loads by location into groups of
no more than ``tree_fanout`` pins within ``tie_span_limit`` (half perimeter), and drives each group from a tie
cell of its own at the group's centre. These cells and nets are kept from every later repair. Placement,
global route and detailed route stop when a buffer or inverter sits on a tie net, when a tie cell drives more
than ``tree_fanout`` pins, or when a tie cell or net is open to repair, and write their counts to
``STAGE_ties.rpt``. The global route stage checks the clock tree stage's result in the same way as it opens
it. Just before the tie cells are shared out, placement fixes groups of spare cells on a grid of
``spare_pitch``, each ``spare_mix`` packed into ``spare_group_rows`` rows, clear of blockages and of macros
and their ``macro_halo``, with every input on a tie cell of value ``spare_tie`` (your ``spares.tcl`` sets
these). The spares are kept from repair, but for the kinds in ``spare_free_kinds``, and their record is
written to ``spares.tsv`` in the build folder. Placement, the clock tree stage, global route and detailed
route stop when a spare has changed, moved, lost a tie or gone, and write the distance from every register
to the nearest group to ``STAGE_spares.rpt``. Every stage from
placement on estimates wires from the kit's extraction rules, scaled to the slow corner by
``corner_capacitance`` and by ``estimate_factors.txt``, where the tools give the hook. The global route
stage first gives every signal net whose pins span more than ``long_net_span`` a rule that keeps the next
track free beside it. The
clock tree stage takes the memories' clock pins off the tree and hangs them higher on it once it stands.
For each clock in ``clock_trunks`` it first places every clock gate at the centre of its loads, builds a
trunk of ``trunk_buffer`` cells from the port to the middle of the clock's pins (one every
``trunk_repeat_distance``), then an H-tree of ``trunk_levels`` four-way levels to its taps, routed on
``trunk_layers`` under a rule of ``trunk_width`` and ``trunk_spacing``, and hangs every pin on the tap of
its quarter. Gates that drive more than ``clock_fanout`` pins hang on the H levels instead, and a small
gate whose loads span more than ``gate_span_limit`` gets a ``gate_buffer``. The tree builder then works
only on the taps' nets and the gates' output nets. Once the trees stand, each large gate moves to the H
level from which its branch ends nearest the latest tap branch, and every branch whose mean arrival lies
more than ``trunk_tolerance`` before the latest at the slow corner, and not after it at the fast corner,
gets buffers from ``trunk_balance_cells`` at its head. The stage writes each branch's arrivals to
``cts_branches.rpt``.
The clock tree and global route stages repair hold to ``clock_hold_margin`` and ``route_hold_margin``, and
the memories' inputs to ``memory_hold_margin``, which you set at or above both stage margins. Ingoda-DFE sets
it below them, at the 0.09 ns that its frozen layout carries. The memories' clock pins
take the clock's own hold uncertainty, read from their hold checks, plus the memory margin less the stage's
margin, because an uncertainty set on a pin replaces the clock's. Each stage writes the values it applied and
the memory inputs' worst hold slack to ``STAGE_memory_hold.rpt``, and ``make check-hold-margins`` judges the
margin from them. Global route repairs setup to ``route_setup_margin`` and, where
``route_recover_power`` is set, gives the slack beyond it back as smaller cells. The detailed route stage fills
the rows, with the decap cells of ``row_decaps`` wherever one fits and the kit's fill cells in the rest, routes
in detail, and then, where ``trunk_shield_width`` is set, draws a ground wire of that width ``trunk_shield_gap``
from each side of every straight run of the trunk's upper nets (``flow/lib/shields.py`` on the routed DEF), cut
``trunk_shield_spacing`` clear of every other shape and tied to the ``trunk_shield_net`` stripes of Metal5 by
``trunk_shield_via``. Your ``trunk_spacing`` must leave the room. The stage then extracts the block and times
it at each corner with the capacitance scaled by ``corner_capacitance`` of ``corners.tcl``. The shields come
after every repair, so the margins of the stages before must cover their load.

KLayout then writes ``merged.gds`` from the routed DEF with the kit's cell and SRAM layouts, and the fill
step (``flow/lib/fill.py``) adds fill to its top cell on the kit's filler datatypes and writes ``final.gds``,
which sign-off and the hand-off views read. Activ and GatPoly fill stays outside every cell and SRAM, so no
device layer reaches over a cell. Metal1 to Metal5 and TopMetal1 fill keeps the kit's spacing from the drawn
metal of every net, and Metal1 to Metal4 fill stays off the SRAMs, whose layouts use those layers. No fill
goes within ``fill_edge_margin`` (or the layer's own spacing, where wider) of the die edge or of the DEF's
routing blockages, which cover the keep-out, and none goes on TopMetal2. For each layer the step cuts the
free area along a grid of squares, keeps the pieces at least the kit's minimum width across, and checks
the result for the kit's width, spacing and largest size before it writes the GDS. It reads the layer
numbers from the kit's layer table and the rule values from the kit's rule table, and stops on a setting
outside them; ``make check-fill-bad`` must see it stop. The step takes about four minutes on one thread.

Engineering changes
-------------------

Once a layout is released, you change it with a script on its routed database instead of running the flow
again, so that all that the change does not touch stays as signed off. The stage is ``flow/lib/eco.tcl``, and
your block's change sets are in ``flow/DESIGN/eco.tcl``. Each set has a kind and a list of edits, which the
stage applies in order. Each edit is a Tcl command line, so a name with brackets or dollar signs goes in braces.
An argument in brackets is a query, which runs on the start layout when the stage reaches the edit. The stage
offers ``worst_path_cell SCENE``, the weakest cell on a scene's worst setup path that has a larger drive, and
``longest_net MIN_LOADS``, the signal net with the widest pin span among those with that many loads or more,
leaving out ports, tie nets, clock nets and nets kept from repair.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Edit
     - Kinds
     - Effect
   * - ``expect NET MASTER {PIN NET ...}``
     - both
     - The stage stops unless the net is driven by a cell of that master whose pins are on those nets.
   * - ``spare_buffer NET SHARE ?KIND?``
     - both
     - The nearest free spare buffer (kind ``buf`` by default) takes that share of the net's loads, the farthest
       from its driver first.
   * - ``spare KIND {PIN NET ...}``
     - both
     - The free spare of that kind nearest to the nets' pins is joined to them. A net that does not exist is
       made, and inputs left out stay tied.
   * - ``connect INSTANCE PIN NET``, ``disconnect INSTANCE PIN``
     - both
     - A pin moves to another net, or is left open.
   * - ``resize INSTANCE MASTER``
     - all_layer
     - The cell takes another master with the same pins, or its next drive with ``+1``.
   * - ``add MASTER NAME {PIN NET ...}``, ``remove INSTANCE``
     - all_layer
     - A cell is placed at the centre of the pins on its nets, or taken out.

A ``metal_only`` set changes wires alone. It may only rewire spares and other pins, and the stage stops if any
cell has changed its master, place or orientation, or if one was added or removed. Spares are found by name
and master: ``spare_GROUP_KIND_INDEX`` with the master that your ``spares.tcl`` gives that kind in
``spare_mix`` (``spare_017_nand2_0`` is an ``sg13g2_nand2_1``), and a spare is free while its inputs are on tie
nets and its outputs drive nothing. The
stage unties the inputs that an edit names and routes again every net whose pins changed, the tie nets
included. An ``all_layer`` set may also add, remove and resize cells. The stage then takes the fill out,
legalizes the new and resized cells with all other cells locked, fills the rows again and routes the nets of
every cell that moved or changed. In both kinds the router works incrementally, and a set with no edits writes
the start layout again unchanged.

Run a set with::

    make eco ECO=NAME TOOL_THREADS=4

``ECO`` is ``main`` unless you give another. make copies the frozen layout (``build/DESIGN/final.odb``,
``.def`` and ``.gds``, or the files that ``ECO_BASE`` names without their suffix) into
``build/DESIGN/eco/NAME`` as ``start.*``, and the stage writes ``eco.odb``, ``eco.def``, ``eco.v``,
``eco.gds`` and ``eco.png`` there. The frozen layout is hashed but never made, so that a change never reruns the
flow under it. The stage extracts the start and the result and writes their slack at each mode and corner to
``reports/start_summary.rpt`` and ``reports/eco_summary.rpt`` in the same folder.

While the router works on the touched nets, the stage marks every other routed net special, so that the
router keeps its wires as fixed metal, and checks afterwards that each of those wires is the same shape for
shape. Without that, the router tore up and rerouted the neighbours of the change: six new connections moved
1,405 other nets, clock trunks among them, over a quarter of the die. The change's GDS keeps the start's fill.
The fill step copies the Activ and GatPoly fill of ``start.gds`` and draws the metal fill again only within
reach of the metal that the change moved, on the release's grid (``checks/eco/README.rst`` gives the reach of
each layer). The spares that a change takes are marked ``taken`` in the change's copy of ``spares.tsv``. The
stage's spare check then counts them apart from the free ones, by kind against the mix, holds the free ones
to their ties and open outputs, and gives the distance from each taken spare's pins to the farthest pin of
each of its nets. The tie report gives the pins on tie nets before and after.

Ingoda-DFE keeps two rehearsals and two changes besides ``main``. ``resize`` gives the weakest cell on the
slowest functional path at the slow corner its next drive. ``spare_buffer`` lets a spare buffer take the far
half of the loads of the longest signal net with six loads or more. Both ran on release 1.3's layout (ECO
rehearsal). ``read_clear`` is release 1.4, a functional change made on spares alone (Release 1.4 run), and
``held_word`` is release 1.5, which follows it (``after read_clear``): it starts from ``read_clear``'s result,
and its patched copy takes ``eco/read_clear.patch`` before ``eco/held_word.patch`` (Release 1.5 run). A spare
inverter whose input stays on its tie-low net holds a net at 1, which is how that change takes clear pins
off a reset tree.

Functional changes
~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so you derive it from the changed RTL yourself. Release 1.4 was made
this way:

1. Make the change to the RTL, the reference model and the testbench in a working copy, and keep the
   difference as ``eco/NAME.patch`` (``git diff > eco/NAME.patch``). The released RTL, model and testbench
   stay as they are, so that make still rebuilds the release. For a change that follows another, apply
   that change's patch to the working copy first and keep only the new difference.
2. Run ``make eco-synth ECO=NAME``. make copies the project to ``build/DESIGN/eco/NAME/source``, applies the
   patch there and synthesizes the copy. Its netlist, ``source/build/synth/DESIGN.v``, is the reference of
   the change, and ``source/design.signoff.json`` names the copy's RTL, model and testbench from the
   project's root for sign-off.
3. Find the changed logic from the difference between the two RTLs. Each changed expression has a
   counterpart among the release's nets: trace it back from the registers whose next state changes, whose
   names match between the RTL and the netlist, and note the function of every net that you will join.
4. Write the patch into a change set. In a ``metal_only`` set, each new gate becomes a ``spare`` edit of its
   kind with its nets, and ``connect`` edits move pins onto the new nets. Put an ``expect NET MASTER {PIN
   NET ...}`` edit ahead of them for every release net that the patch joins, so that the stage stops on any
   layout whose nets are not the ones that you traced. Connect the loads before the spare that drives them,
   so that the spare is found near its loads too. Gates that the change leaves without a load stay where they
   are, since a metal-only change removes no cell. An ``all_layer`` set uses ``add`` and ``remove`` instead.
5. Run ``make eco ECO=NAME``, and for a metal-only set ``make check-metal-only ECO=NAME`` (see
   ``checks/eco/README.rst``), which first compares the start with release 1.3's recorded digest and then
   compares the cells, every layer below Metal1 and the metal fill with the start.
6. Run ``make signoff-eco ECO=NAME``, ``make eco-checks ECO=NAME`` (the release's own checks on the result),
   ``make eco-views ECO=NAME``, ``make eco-extra-rules ECO=NAME`` and ``make eco-density ECO=NAME``, and for
   the release ``make signoff-eco-release ECO=NAME``.

``make signoff-eco`` signs off the change with ``signoff/DESIGN_eco.toml`` for an all-layer set and
``signoff/DESIGN_eco_metal.toml`` for a metal-only one, into ``build/signoff/eco_NAME``, under the name
``DESIGN_eco_metal-NAME`` (or ``DESIGN_eco-NAME``), whose row it records in ``runs/signoff.csv``. Both
include the block's limits, supply feed points and ``signoff/DESIGN.common.toml``, which holds the memories,
modes, scan, crossings and deck settings that ``signoff/DESIGN.toml`` reads too, so a change is judged by the
same limits as the release. make passes the set's folder, the design description and the reference as the
variables ``eco``, ``design`` and ``synth``. With a patch, the design description is the patched copy's, so
the testbench, coverage, mutants and gate-level runs use the changed RTL, model and testbench, sign-off's
RTL comparison reads the changed RTL, and ``files.synth`` is the resynthesized netlist, against which the
equivalence check proves the changed layout. Without a patch they are the release's. The ``[frozen]`` table
compares the result with its start. Both kinds keep the ports, pins, pin order, outline and the supply straps
on TopMetal1 and TopVia1, and a metal-only change keeps the placement and the base layers too.

The block's ``Makefile`` names the change that the current release makes as ``RELEASE_ECO``. ``make
signoff`` then signs off the rebuilt release, runs its own checks, and signs off the change and runs the own
checks on it, and ``make views`` writes the hand-off views from the change's database.

What the library assumes
------------------------

Memories are kit SRAMs. make, synthesis and the equivalence check find their views in the kit's SRAM folder
by the names in the description, while the layout stages read the views that ``setup.tcl`` and
``corners.tcl`` list, so name the same memories in all three. Every block has scan. Chain *i* runs from
bit *i* of the input port that ``scan_inputs`` names in ``setup.tcl`` to bit *i* of the output port that
``scan_outputs`` names, and the port that ``scan_mode_port`` names gates each chain end. The block has a
functional and a scan shift mode, and the corners ``slow`` and ``fast``.

The fill step runs in the Python that ``PYTHON_EXE`` names, which needs the ``klayout`` module and
``tkinter`` (it reads ``fill.tcl`` with Tcl). It takes the keep-out from the DEF's routing blockages, so a
block whose keep-out is not blocked on every layer gets fill in it.

The floorplan, scan shift, reset and current density checks in ``checks/``, and ``checks/ci.sh``, which
``make signoff``, ``make ci-flow`` and ``make ci`` run, were written for Ingoda-DFE. They hold its chain
counts, pin edges, reset domains and paths. Give your block checks of its own before you rely on those
targets.
