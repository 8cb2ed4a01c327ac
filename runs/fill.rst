Release 1.2's layout with fill
==============================

Release 1.2's GDS failed the kit's density rules: it had no fill, and its
rows were filled with plain fill cells. This run takes release 1.2's build
(run 42) from its global route on, with two changes: the detailed route stage
puts the kit's decap cells in the row gaps ahead of the fill cells, and the
fill step adds fill to the top cell of the merged GDS. The build is called
release 1.2's layout with fill below.

Run
---

The detailed route stage ran again on release 1.2's ``route.odb``, with
release 1.2's inputs unchanged but for ``final.tcl`` and the block's
``route.tcl`` (the stage stamps differ in those two files only):

.. code-block:: none

   make -o build/ingoda_dfe/route.odb -o build/ingoda_dfe/technology/estimate.rules \
     build/ingoda_dfe/final.gds TOOL_THREADS=2

The stage placed 80,049 ``sg13g2_decap_8`` and 7,978 ``sg13g2_decap_4``,
1,074,600 um2 in all, and 9,304 ``sg13g2_fill_2`` and 9,782
``sg13g2_fill_1`` in the gaps too narrow for a decap cell, where release 1.2
had 304,809 and 11,027 fill cells. Detailed routing ended with no violation
and no antenna fault, and the stage's own timing moved by less than 10 ps:

=====================  ====================  ====================
Stage report           Release 1.2           With decap cells
=====================  ====================  ====================
Setup WNS, func slow   +0.901 ns             +0.893 ns
Hold WNS, func fast    +0.058 ns             +0.059 ns
Hold WNS, func slow    +0.145 ns             +0.149 ns
=====================  ====================  ====================

The decap cells leak 66.5 uW at the typical corner (1.20 V, 25 C), from
the Liberty's 791.2 pW for ``sg13g2_decap_8`` and 395.6 pW for
``sg13g2_decap_4``. The fill cells leak nothing.

``make check-fill-bad`` saw the fill step refuse its bad settings (a
square below and one above the kit's widths, a space below its spacing,
and TopMetal2). The fill step took 3 min 42 s on one thread:

.. code-block:: none

   fill: [   8.4 s] Activ: 3435 pieces, 64214 um2, 2.3% of the die
   fill: [  11.5 s] GatPoly: 713 pieces, 3535 um2, 0.1% of the die
   fill: [ 102.9 s] Metal1: 4020 pieces, 85827 um2, 3.1% of the die
   fill: [ 166.0 s] Metal2: 42708 pieces, 760242 um2, 27.3% of the die
   fill: [ 196.3 s] Metal3: 37542 pieces, 693566 um2, 24.9% of the die
   fill: [ 212.1 s] Metal4: 43205 pieces, 809446 um2, 29.1% of the die
   fill: [ 220.4 s] Metal5: 45258 pieces, 887717 um2, 31.9% of the die
   fill: [ 221.5 s] TopMetal1: 9592 pieces, 872913 um2, 31.4% of the die

Density
-------

Sign-off's density configuration (``signoff/ingoda_dfe_density.toml``, the
main deck's rules and the kit's density deck) ran on release 1.2's GDS and
on the filled one, each with ``--only drc -j 2`` and a folder of its own.
Global densities from the kit's density deck, over the die's extent of
2,784,293 um2 with the keep-out:

============  ============  ===============  ===============  =====
Layer         Rule          Release 1.2      With fill        Fill
============  ============  ===============  ===============  =====
Activ         35 to 55%     30.27% (AFil.g)  40.52%           2.3%
GatPoly       15% or more   18.31%           24.74%           0.1%
Metal1        35 to 60%     25.41% (M1.j)    41.60%           3.1%
Metal2        35 to 60%     12.24% (M2.j)    39.55%           27.3%
Metal3        35 to 60%     14.58% (M3.j)    39.49%           24.9%
Metal4        35 to 60%     12.96% (M4.j)    42.03%           29.1%
Metal5        35 to 60%     11.18% (M5.j)    43.07%           31.9%
TopMetal1     25 to 70%     11.05% (TM1.c)   42.40%           31.4%
TopMetal2     25 to 70%     0.00% (TM2.c)    0.00% (TM2.c)    none
============  ============  ===============  ===============  =====

The last column is the fill step's share, from its log. Activ, GatPoly and
Metal1 gain the rest from the decap cells.

On release 1.2's GDS 13 rules failed: the eight global rules named in the
table and the window rules M1Fil.h (4 windows of 800 x 800 um) and
M2Fil.h to M5Fil.h (15 windows each). With fill only TM2.c is left, which
the block can't meet, because TopMetal2 belongs to the chip (specification,
Fill). No window rule reports a window, and the main deck's
rules in the same run, the fill's spacing to drawn layers and largest
width among them (AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d, GFil.e,
M1Fil.a2 to M5Fil.a2, M1Fil.c to M5Fil.c, TM1Fil.a1, TM1Fil.c), found no
marker. The GDS still holds the
database's cells and wires (gds/cells and gds/wires pass).

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 1446 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The deck reports only failing windows. Measured on the filled GDS over the
same grid of 800 um windows, every layer's windows lie between 32.4%
(Metal3, in the middle of the die) and 45.9% (Metal5), and Activ's between
34.9% (the northeast window, which holds the keep-out) and 42.3%.

The main configuration's drc and lvs (``signoff run signoff/ingoda_dfe.toml
--only drc,lvs -j 2``) passed on the filled GDS:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1321 s
   PASS  lvs          11 of 11 items passed, 1670 s

The filled GDS also passed the hand-off views' GDS check (one top cell,
no shape in the keep-out or on the chip's layers, the SRAMs drawn in full),
run by hand against release 1.2's abstract, since ``make views`` copies
``final.gds`` as it is.

A first filled GDS, whose TopMetal1 fill came to 1.5 um of the die edge
and the keep-out, gave the same figures but 42.73% on TopMetal1, and passed
drc (1382 s) and lvs (1198 s) as well. The fill step now holds each layer's
fill at least its own spacing from both, 3 um on TopMetal1, and the
figures above are from the GDS that it writes.

Unchecked
---------

The kit's extra rule sets hold the fill's own width and spacing rules
(AFil.a, AFil.a1, AFil.b, GFil.a to GFil.c, GFil.f, GFil.j, M1Fil.a1 to
M5Fil.a1, M1Fil.b to M5Fil.b, M1Fil.d to M5Fil.d, TM1Fil.a, TM1Fil.b,
TM1Fil.d), and sign-off leaves them out at this size. They were not run on
this layout. The fill step checks the width, spacing and largest size of
its own pieces against the kit's rule table before it writes the GDS, and
found no fault. No other sign-off check (timing, power, IR drop, antennas)
ran on this layout, and the hand-off views were not rebuilt from it.
