Release 1.2 run
===============

Release 1.2 was built by ``make signoff TOOL_THREADS=8`` from a clean
checkout of commit ``25cabf5`` with an empty build folder (run 42).
``signoff run --release`` then ran on the same layout, ``make views`` and the
views' checks wrote and checked the hand-off views, ``make
integration-tables`` wrote the integration notes' tables and ``make
clock-baseline`` the clock tables of Designed core clock tree, all from that
checkout.

Release 1.2 changes three things against release 1.1: synthesis infers clock
gates (Clock gating in synthesis), the core clock comes through a designed
trunk (Designed core clock tree), and tie cells are placed by location and
kept from repair (Tie cells by location). Because the gates took 6.8% off the
cell area, the outline is sized anew for 52% utilization (specification,
Floorplan), and the functional inputs of the scan shift mode are timed from
their interface's clock, because eleven registers and eight gates that an
input alone feeds had lost their timed path with their enable multiplexers.

Candidates
----------

Two earlier clean builds were stopped. The first, on release 1.1's outline,
failed the floorplan check (49.5% utilization against 52% within 2 points)
and sign-off's RTL comparison. The second, on the new outline, stopped in
the clock tree stage, where no H level had a load to spare for the Walsh
gate; the gate now goes to the earliest level with one. The landing checks
of the first found the shift mode's untimed endpoints.

SIGNOFF_BLOCK

Own checks
----------

OWN_BLOCK

Figures
-------

FIGURE_BLOCK

Hand-off views
--------------

VIEWS_BLOCK
