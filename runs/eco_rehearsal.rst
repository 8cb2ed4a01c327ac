ECO rehearsal
=============

Both kinds of engineering change ran on release 1.3's routed database
(run 51, the layout of commit ``45a9221``) with ``make eco``, each into a
folder of its own under ``build/ingoda_dfe/eco/``, with the change sets
of ``flow/ingoda_dfe/eco.tcl`` (Flow guide, Engineering changes). Neither
changes the function, so each is proved against the release's
synthesized netlist.

Metal-only change
-----------------

The change set ``spare_buffer`` hands half of the loads of the block's
longest signal net to the nearest spare buffer. The stage printed:

.. code-block:: text

   eco: change set spare_buffer, kind metal_only, 1 edits
   eco: longest net net1856, 6 loads over 1179.8 um
   eco: spare spare_022_buf_0 (sg13g2_buf_4) taken, 73.4 um from the loads' centre
   eco: spare_022_buf_0 drives 3 of 6 loads of net1856
   eco: 3 nets to route again
   eco: 154148 instances kept their masters and places

``make check-metal-only ECO=spare_buffer`` passed: every one of the
154,148 instances kept its master, location and orientation, and the XOR
of the GDS against the start found no difference on Activ, GatPoly and
their filler layers, Cont, pSD, DigiBnd, SRAM, NWell or the outline
(``checks/eco/README.rst``).

The whole sign-off run of the metal-only configuration
(``make signoff-eco ECO=spare_buffer TOOL_THREADS=3``, which reads
``signoff/ingoda_dfe_eco_metal.toml`` with the release's synthesized
netlist as the reference) printed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 427 s
   PASS  frozen       8 of 8 items passed, 2389 s
   PASS  lvs          11 of 11 items passed, 2728 s
   PASS  slack        39 of 39 items passed, 3986 s
   PASS  drc          3 of 3 items passed, 4384 s
   PASS  rtl          7 of 7 items passed, 4596 s
   PASS  routing      6 of 6 items passed, 5578 s
   PASS  ir           2 of 2 items passed, 5709 s
   PASS  mutants      2 of 2 items passed, 6283 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ingoda_dfe_eco_metal: run once with --record, and commit it
   SIGNOFF FAIL ingoda_dfe_eco_metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check of the change passed. The record check failed because
``runs/signoff.csv`` held no figures of the metal-only configuration: a
change's first sign-off must record them, as ``make signoff`` records the
release's. ``make signoff-eco`` now runs with ``--record``; the rehearsal
was not run again with it (a whole run took 1 h 45 min here).

Its ``[frozen]`` table holds the ports, pins, pin order, outline,
placement and base layers (the same cells in the same places) to the
start. Setup came to +1.039 ns and hold to +0.013 ns at the fast corner,
against the release's +1.068 and +0.021 ns.

All-layer change
----------------

The change set ``resize`` gives the weakest cell on the slowest functional
path its next drive. Here that was the register
``g_lane[0].u_lane.update_3``, ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``,
legalized among the locked cells (it moved one site), with its nets and
the fill around it placed and routed again.

``make check-metal-only ECO=resize`` failed, as it must:

.. code-block:: text

   FAIL metal-only: FILLER_220_1190 (sg13g2_fill_1) was removed
   FAIL metal-only: g_lane\[0\].u_lane.update_3$_DFF_PP0_ changed master from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   FAIL metal-only: g_lane\[0\].u_lane.update_3$_DFF_PP0_ moved from (581760, 842940) to (581280, 842940)
   FAIL metal-only: layer Activ.drawing (1/0) differs in 36 polygons within (581.440 843.090) to (598.320 846.570) um
   FAIL metal-only: layer Cont.drawing (6/0) differs in 148 polygons within (581.645 843.400) to (598.250 846.265) um
   FAIL metal-only: 3 cells changed, 5 layers below Metal1 differ

Sign-off of the all-layer configuration (``signoff/ingoda_dfe_eco.toml``
with ``-D eco=resize``, ``--only frozen,slack,equiv,lvs,drc``) passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 226 s
   PASS  frozen       6 of 6 items passed, 257 s
   PASS  slack        39 of 39 items passed, 543 s
   PASS  lvs          11 of 11 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1622 s
   figures: period_ns=7.518 setup_slack_ns=1.0118 hold_slack_ns=0.03303

Its frozen figures were 1 cell resized and moved, none added or removed,
and 1,418 nets rerouted: incremental detailed routing moved the wires of
neighbouring nets too, as the all-layer kind allows.

``make check-metal-only-bad`` fails the check on this result and on a copy
of the start with one cell moved by a site.

Not run
-------

No functional change was rehearsed: no RTL patch went through
``make eco-synth``, so the path from a changed RTL to a netlist on spares
is described in the flow guide and not exercised. The kit's extra rule
sets and density rules did not run on either result.
