Quiet trees and the trunk's shields
===================================

Release 1.2's layout (run 42) failed the coupling check on four nets: the
core clock trunk's root and its first H level, and two leaves of the scan
enable tree. Runs 43 to 49 are the trials that led to release 1.3's trunk
wiring rule, tree leaves and route margins. Each ran from synthesis to the
routed layout in a working copy with 4 threads, on release 1.2's netlist
and outline. Figures marked flow are the flow's own extraction; the others
come from sign-off or from ``make check-coupling``.

Cause
-----

The two scan enable leaves were 539 and 953 um long on a ``sg13g2_buf_2``.
The tree was built at placement for the clock gates where they stood, and
the clock tree stage then moved each gate to the middle of its registers,
up to a millimetre away. The trunk's upper nets run 2.1 to 2.9 mm on Metal4
and Metal5 and couple to some 1,300 neighbours each. About half of that
coupling is to wires beside them on the same layer and the rest to wires
crossing above and below (specification, Core clock tree).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - 43
     - clock gates placed among their registers before the trees are built;
       tree leaves split to 80 um; trunk at four times the minimum spacing
     - coupling: one net within the allowance, ``core_trunk_h_1_net`` held
       high, 0.307 V against 0.571 V (coupling 160 fF, from 194); both scan
       enable leaves pass. Setup +0.596 ns (flow): global route left it
       above its 0.41 ns margin and did not repair.
   * - 44
     - 43 with setup repaired to 1.0 ns at global route
     - setup +1.316 ns, hold +0.066 ns, 43.79 mW (sign-off); the repair
       cost 0.7 mW against run 43's 43.09 mW
   * - 45
     - trunk at six times the spacing, leaves on ``sg13g2_buf_4``
     - coupling: four nets within the allowance; the first H level's
       coupling fell to 139 fF but its simulated glitch rose to 0.341 V,
       and two gate outputs of 70 to 85 um came within it
   * - 46
     - 43's layout with ground shields drawn beside the trunk
     - coupling passes, first H level 0.185 V (ground 532 fF, coupling
       87 fF), root 0.171 V; the router's check finds no violation
   * - 47
     - shields in the flow, four times the spacing, ``sg13g2_buf_4``
       leaves, setup repaired to 1.0 ns
     - coupling passes on every tree; sign-off routing, drc, lvs and
       antenna pass; setup +1.329 ns, 43.60 mW; hold fails by 4 ps on one
       scan path from a gate on the root to a gate on the first H level
   * - 48
     - 47 with the slack beyond 1.0 ns given back as smaller cells
     - setup +0.966 ns, hold +0.006 ns, 43.35 mW (sign-off)
   * - 49
     - 48 with a hold repair on the extracted block
     - 815 buffers for 23 endpoints and hold still at +0.042 ns (flow):
       dropped
   * - 49
     - 48 with a hold margin of 0.10 ns at global route
     - setup +1.005 ns, hold +0.030 ns, 43.35 mW, 325 hold buffers; the
       RTL comparison passes

Run 47's hold miss came from the shields. They are drawn after routing,
so no repair sees their load: the first H level's capacitance rose from
about 385 to 564 fF, and the gate that hangs at its far end took 0.334 ns
from the H buffer at the fast corner in sign-off where the flow's
estimate gave 0.287 ns. The scan path from a gate on the root to that
gate's register lost the difference. A hold margin of 0.10 ns at global
route covers it for 325 hold buffers, where 0.12 ns took 521.

Fix
---

- The trunk's upper nets are routed at twice the width and four times the
  spacing, and a 0.21 um ground wire is drawn 0.36 um from each side of
  every straight run after routing, tied to the Metal5 ground stripes
  (``flow/lib/shields.py``, settings in ``flow/ingoda_dfe/clock.tcl``).
- Clock gates are placed among their registers before the reset and scan
  enable trees are built, and each tree leaf spans at most 80 um on a
  ``sg13g2_buf_4`` (``flow/lib/trees.tcl``, settings in
  ``flow/ingoda_dfe/setup.tcl``).
- Global route repairs setup to 1.0 ns and gives the slack beyond it back
  as smaller cells, and carries a hold margin of 0.10 ns
  (``flow/ingoda_dfe/route.tcl``).

Release 1.3's figures are in Release 1.3 run.

Not checked
-----------

Runs 43, 45 and 46 had no sign-off run. Sign-off's drc ran on run 47 only,
and the kit's extra rule sets on none of these trials.
