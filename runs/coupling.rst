Coupling on the quiet trees
===========================

A glitch on an asynchronous clear resets registers in the middle of
traffic, and one on the scan enable switches flops to their scan input.
The layout tool's repair had warned that switching neighbours could pull
the long upper nets of the core reset tree to 0.73 of the supply, but that
estimate ignored their spacing and nothing had judged the routed nets.
``make check-coupling`` (Coupling noise on the quiet trees, in
``checks/coupling``) now does: on the extracted layout at the fast corner
it bounds, and where the bound fails simulates, the largest glitch that the
neighbours of each net of the three reset trees, the scan enable tree and
the core clock tree can cause against its driver's holding strength, and
compares it with the receiving pins' input threshold. A net fails when its
glitch comes within 20% of the supply (0.264 V) of that threshold. The
check runs among the project's own checks in ``make signoff``, and
``make check-coupling-bad`` sees it fail on four damaged inputs.

Release 1.0
-----------

On the release layout (run 20, commit ``cae2cdf``) the check failed on 41
of 4,816 nets, 40 of them in the scan enable tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Quiet
     - Nets
     - Worst glitch (V)
     - Smallest margin (V)
     - Within the allowance
   * - core clock
     - high / low
     - 2,855
     - 0.299 / 0.317
     - 0.265 / 0.264
     - 0
   * - core reset
     - high
     - 773
     - 0.406
     - 0.260
     - 1
   * - register reset
     - high
     - 9
     - 0.310
     - 0.364
     - 0
   * - sample reset
     - high
     - 10
     - 0.125 (simulated)
     - 0.441
     - 0
   * - scan enable
     - high / low
     - 1,169
     - 0.714 / 0.643 (simulated)
     - -0.148 / -0.063
     - 40 / 9

The repair's warning was not borne out on the net it named
(``reset_tree__037062__root_net``, 0.294 V simulated against a 0.682 V
bound). The scan enable tree failed because repair after the clock tree
had sized every one of its 1,168 buffers down to ``sg13g2_buf_1``: the
functional constraints hold the scan enable constant, so no timing kept
them strong. Its two top nets ran about 1.75 mm across the core on Metal4
and Metal5, with 70% of their capacitance coupled to some 870 nets, and two
of them passed their receiver's threshold itself. One core reset net, a
``buf_2`` where a ``buf_16`` had been built, came within the allowance by
4 mV. More than half of the reset nets' coupling is to wires crossing above
and below, which their double spacing does not change.

Fixes
-----

The fixes act on the causes, in the order the runs found them:

- The tree buffers are held from repair as their nets were
  (``set_dont_touch`` on the instances after the trees are built).
- The trees' upper levels split in two rather than four, and every branch
  longer than ``tree_branch_limit`` gets ``sg13g2_buf_16`` repeaters along
  its way. With a limit of 300 um (run 24) every net passed. The first
  release candidate (run 25), whose detailed routing kept the next track
  free beside long nets, led one core reset net 2.3 times its span
  (1,423 um for 608 um) and failed it by 58 mV, so runs 26 to 30 repeated
  branches over 200 um. Without that rule the detour does not occur, and
  the release repeats branches over 300 um again (16 repeaters on the reset
  trees and 10 on the scan enable tree), because sign-off's RTL comparison
  failed on every run with 200 um (correlation attempts).
- The memories' clock pins hang on tree nets picked for their arrival, and
  such a tap can lie hundreds of microns from its memory. On run 25 the
  656 um tap net of one memory came within the allowance by 10 mV, so the
  tapped nets get double spacing at the clock tree stage. On run 29 a
  790 um tap net driven by a ``sg13g2_buf_2`` still came within 0.116 V of
  its threshold, two thirds of its capacitance coupling to wires that cross
  it, so the driver of every tapped net is now a ``sg13g2_buf_16``, held
  from repair.
- The long-net spacing rule of the correlation trials detoured some nets
  (runs 25 and 28). Release 1.1 leaves it unset (correlation attempts).

.. list-table::
   :header-rows: 1

   * - Run
     - Nets
     - Failing
     - Smallest margin (V): clock, core reset, scan enable
   * - 20 (release 1.0)
     - 4,816
     - 41
     - 0.264, 0.260, -0.148
   * - 24 (buffers held, 300 um)
     - 4,374
     - 0
     - 0.266, 0.267, 0.265
   * - 25 (first candidate)
     - 4,624
     - 2
     - 0.254, 0.206, 0.267
   * - 26 (200 um, tap nets spaced)
     - 4,710
     - 0
     - 0.265, 0.275, 0.265
   * - 28 (detours routed again)
     - 4,413
     - 1
     - 0.265, 0.192, 0.264
   * - 29 (without the spacing rule)
     - 4,556
     - 1
     - 0.116, 0.265, 0.265
   * - 30 (tap drivers strengthened)
     - 4,556
     - 0
     - 0.265, 0.266, 0.265
   * - 31 (release 1.1)
     - 4,375
     - 0
     - 0.264, 0.269, 0.266

Release 1.1
-----------

On the release run (run 31) every net passes:

.. list-table::
   :header-rows: 1

   * - Tree
     - Quiet
     - Nets
     - Worst glitch (V)
     - Smallest margin (V)
     - Within the allowance
   * - core clock
     - high / low
     - 2,352
     - 0.299 / 0.317
     - 0.265 / 0.264
     - 0
   * - core reset
     - high
     - 805
     - 0.394
     - 0.269
     - 0
   * - register reset
     - high
     - 9
     - 0.281
     - 0.393
     - 0
   * - sample reset
     - high
     - 10
     - 0.192
     - 0.482
     - 0
   * - scan enable
     - high / low
     - 1,199
     - 0.300 / 0.306
     - 0.266 / 0.267
     - 0

.. code-block:: text

   core reset held high: 805 nets, largest glitch 0.394 V (29.9% of the supply), smallest margin 0.269 V, 0 within the allowance, 0 past the threshold itself
   scan enable held high: 1199 nets, largest glitch 0.300 V (22.8% of the supply), smallest margin 0.266 V, 0 within the allowance, 0 past the threshold itself
   coupling: PASS, 4375 nets, table in build/checks/coupling/nets.tsv

On run 30 the tap net that failed on run 29 (``clknet_18_18_0_core_clk``,
783 um) read 0.198 V simulated held high, a margin of 0.341 V, once its
driver was strong. The smallest
margins of about 0.265 V are bounds, not simulations: the check simulates
only a net whose bound fails, and simulated glitches came to about a third
of their bounds. The worst core reset glitch, 0.394 V, is on a leaf net
driven by a ``sg13g2_buf_2`` whose ``RESET_B`` receivers switch at 0.674 V.

Release 1.2, and the sample and register clock trees
-----------------------------------------------------

The check now also traces the sample and register clock trees from their
ports through buffers, inverters and clock gates to every clock pin, and
fails on a clock of the constraints with no traced tree, a clock net or
clock pin that no tree reaches, and a net that two trees reach. Its bad
twin adds four cases: a sample and a register clock net each coupled by
50 fF to the fastest data net (``clknet_leaf_6_sample_clk`` came to a
simulated 1.005 V, ``clknet_leaf_12_reg_clk`` to 0.657 V), a clock pin of
those trees without a threshold, a trees table without the register clock
tree, and a layout whose register clock tree is open below its first
buffer (88 clock pins and 22 clock nets left unreached). The unextended
check passes the first of these as it passes the undamaged layout.

On release 1.2's layout (run 42) the extended check fails on the same
four nets as before and on no other, 4 of 5,510:

.. list-table::
   :header-rows: 1

   * - Tree
     - Nets
     - Largest glitch (V)
     - Smallest margin (V)
     - Within the allowance
     - Worst net
   * - core clock
     - 3,276
     - 0.328
     - 0.211
     - 2
     - ``core_trunk_h_1_net``, held high
   * - sample clock
     - 25
     - 0.138
     - 0.429
     - 0
     - ``clknet_leaf_8_sample_clk``
   * - register clock
     - 24
     - 0.147
     - 0.420
     - 0
     - ``clknet_2_2__f_reg_clk``
   * - scan enable
     - 1,367
     - 0.372
     - 0.212
     - 2
     - ``scan_enable_tree_scan_en_1_835_net``, held high
   * - core reset
     - 800
     - 0.405
     - 0.264
     - 0
     - ``reset_tree__02851__2_5_net``
   * - register reset
     - 9
     - 0.376
     - 0.298
     - 0
     - ``net4801``
   * - sample reset
     - 9
     - 0.175
     - 0.489
     - 0
     - ``reset_tree__17260__root_net``

Release 1.3
-----------

Release 1.3 shields the trunk's upper levels and limits the tree leaves
(specification, Trunk wiring and Reset and scan enable trees; Quiet trees
and the trunk's shields). On its layout (run 51) the check passes on all
5,907 nets:

.. list-table::
   :header-rows: 1

   * - Tree
     - Nets
     - Largest glitch (V)
     - Smallest margin (V)
     - Within the allowance
     - Worst net
   * - core clock
     - 3,260
     - 0.298
     - 0.269
     - 0
     - ``clock_balance_11_net``, held high
   * - register clock
     - 23
     - 0.231
     - 0.336
     - 0
     - ``clknet_0_reg_clk``, held high
   * - sample clock
     - 26
     - 0.139
     - 0.428
     - 0
     - ``_01353_``, held high
   * - scan enable
     - 1,546
     - 0.295
     - 0.270
     - 0
     - ``scan_enable_tree_scan_en_2_9_net``, held high
   * - core reset
     - 1,033
     - 0.257
     - 0.292
     - 0
     - ``reset_tree__02851__2_10_net``, held high
   * - register reset
     - 10
     - 0.268
     - 0.406
     - 0
     - ``net4801``, held high
   * - sample reset
     - 9
     - 0.149
     - 0.473
     - 0
     - ``reset_tree__17260__root_net``, held high

.. code-block:: text

   core_trunk_root_net  held high  0.169 V simulated, threshold 0.567 V, margin 0.398 V
   core_trunk_h_1_net   held low   0.185 V simulated, threshold 0.558 V, margin 0.373 V
   coupling: PASS, 5907 nets, table in build/checks/coupling/nets.tsv

The trunk's root and H-level nets now carry 288 to 518 fF to ground and 38 to 85 fF
of coupling, where release 1.2's root and first H level carried 187 to
216 fF and 194 to 196 fF. The smallest margins left are on a balancing
buffer's net, on upper nets of the scan enable tree driven by
``sg13g2_buf_8`` and on the core reset tree, all at least 5 mV above the
allowance.

Not judged
----------

The check uses no timing windows: every aggressor switches at once, in the
same direction. A glitch is not followed through the next buffer. The coupling comes from the
layout tool's extraction with a 0.01 fF coupling threshold. OpenROAD's
extraction with the same rules wrote every coupling capacitor as zero on
this layout, so no second extraction was compared.
