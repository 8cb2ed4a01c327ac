ECO rehearsal
=============

Both kinds of engineering change ran on release 1.3's routed database
(run 50, the layout of commit ``cf37647``) with ``make eco``, each into a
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
   eco: longest net net1389, 6 loads over 1173.3 um
   eco: spare spare_056_buf_0 (sg13g2_buf_4) taken, 82.7 um from the loads' centre
   eco: spare_056_buf_0 drives 3 of 6 loads of net1389
   eco: 3 nets to route again
   eco: 0 buffers and inverters on tie nets
   eco: 154359 instances kept their masters and places

``make check-metal-only ECO=spare_buffer`` passed: every one of the
154,359 instances kept its master, location and orientation, and the XOR
of the GDS against the start found no difference on Activ, GatPoly and
their filler layers, Cont, pSD, DigiBnd, SRAM, NWell or the outline
(``checks/eco/README.rst``).

SIGNOFF_METAL

All-layer change
----------------

The change set ``resize`` gives the weakest cell on the slowest functional
path its next drive. Here that was ``rebuffer2728``, ``sg13g2_buf_1`` to
``sg13g2_buf_2``, legalized among the locked cells, with its two nets and
the fill around it placed and routed again.

``make check-metal-only ECO=resize`` failed, as it must:

.. code-block:: text

   FAIL metal-only: FILLER_103_925 (sg13g2_decap_4) was removed
   FAIL metal-only: FILLER_103_926 (sg13g2_fill_2) was added
   FAIL metal-only: FILLER_103_928 (sg13g2_fill_1) was added
   FAIL metal-only: rebuffer2728 changed master from sg13g2_buf_1 to sg13g2_buf_2
   FAIL metal-only: layer Activ.drawing (1/0) differs in 3 polygons within (452.290 401.280) to (455.880 404.310) um
   FAIL metal-only: layer GatPoly.drawing (5/0) differs in 4 polygons within (452.365 401.100) to (455.840 404.070) um
   FAIL metal-only: layer Cont.drawing (6/0) differs in 33 polygons within (452.360 401.350) to (455.810 403.810) um
   FAIL metal-only: 4 cells changed, 3 layers below Metal1 differ

SIGNOFF_ALL

``make check-metal-only-bad`` fails the check on this result and on a copy
of the start with one cell moved by a site.

Not run
-------

No functional change was rehearsed: no RTL patch went through
``make eco-synth``, so the path from a changed RTL to a netlist on spares
is described in the flow guide and not exercised. The kit's extra rule
sets and density rules did not run on either result.
