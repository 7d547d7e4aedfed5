.. ===========================================================================
.. 11-fill.rst : metal and Activ fill of the base
.. ===========================================================================

==================================
Run 11: Metal and Activ Fill
==================================

The signed-off base of run 10 had no fill. Its GDS was measured with the
kit's density deck (``run_drc.py --density_only``, two threads), the fill
was added to the final stage, and the final stage was rerun on the base's
routed database (``5_2_route.odb`` of run 10). The narrowed revision was
not rebuilt or measured in this run.

1. Density Before Fill
======================

The unfilled GDS broke every global metal rule from Metal1 to Metal5, the
windowed metal rules, the global Activ rule and the TopMetal2 rule.

.. code-block:: text

   Violated rules are : {'TM2.c', 'M5.j', 'AFil.g', 'M3.j', 'M2.j', 'M5Fil.h',
   'M1.j', 'M2Fil.h', 'M1Fil.h', 'M4.j', 'M4Fil.h', 'M3Fil.h'}
   Total DRC Run time: 2808.72 seconds

2. Fill
=======

The metal fill is the flow's density fill (``USE_FILL = 1``) on the routed
database, with rules that ``flow/fill_rules.py`` writes into the work
folder from the platform's. It drops TopMetal2, which belongs to the chip.
With the platform's own shapes (2 x 5 um, 1.2 um apart, 1.0 um from other
metal) a first rerun placed 334,431 shapes and left Metal1 to Metal5 at
29.7, 25.4, 29.0, 32.3 and 34.6% global density, all below 35%. The rules
now take shapes of up to 5 x 5 um, 0.5 um apart and 0.8 um from other
metal. That left one Metal2 window, between the bank columns at
(800, 400) um, at 22.33% (M2Fil.h needs 25%), so Metal2 fill now comes to
0.5 um of other metal. The final rules place 445,240 shapes.

The density fill works inside the core and keeps clear of every wire, via,
cell pin and obstruction of the database. It does not see the block's own
pins, but these lie in the core margin on Metal2 and Metal3, and no fill
shape came within 5 um of one. TopMetal1 fill keeps 4.9 um from the supply
pins, so the abstract now obstructs the gaps between those pins
(``flow/abstract.tcl``).

The cells leave the global Activ density at 29.2%, and GatPoly stands at
20.6% against its 15%. ``flow/device_fill.py`` adds 5 x 5 um Activ squares,
0.5 um apart, to the top cell of the final GDS wherever they lie 1.5 um
clear of the bounding box of every cell with a front-end layer. That is
the core margins and the 40 um macro halos: 20,000 squares, 500,000 um2.

3. Density After Fill
=====================

The table gives each rule of the density deck before and after fill. The
figures are global densities, or the lowest and highest 800 x 800 um
window (28 windows at a 400 um step). The deck reports figures only for
broken rules. The other figures come from a short KLayout measurement of
the same merged layers, which gave the deck's figures to the second
decimal wherever both exist.

.. table:: Density rules of the base, before and after fill

   ========== ====================== ============ ================== ==================
   Rule       Check                  Limit        Before             After
   ========== ====================== ============ ================== ==================
   AFil.g     Activ, global          >= 35%       29.17% fail        39.20%
   AFil.g1    Activ, global          <= 55%       29.17%             39.20%
   AFil.g2    Activ, window          >= 25%       25.83%             37.17%
   AFil.g3    Activ, window          <= 65%       35.11%             41.82%
   GFil.g     GatPoly, global        >= 15%       20.55%             20.55%
   M1.j, .k   Metal1, global         35 to 60%    24.66% fail        38.32%
   M2.j, .k   Metal2, global         35 to 60%    14.91% fail        38.89%
   M3.j, .k   Metal3, global         35 to 60%    19.59% fail        36.64%
   M4.j, .k   Metal4, global         35 to 60%    17.82% fail        46.39%
   M5.j, .k   Metal5, global         35 to 60%    11.69% fail        51.17%
   M1Fil.h, k Metal1, window         25 to 75%    21.68 to 28.30%    33.99 to 44.17%
   M2Fil.h, k Metal2, window         25 to 75%    9.79 to 25.23%     26.21 to 49.39%
   M3Fil.h, k Metal3, window         25 to 75%    16.19 to 29.25%    26.85 to 50.18%
   M4Fil.h, k Metal4, window         25 to 75%    12.79 to 30.49%    27.15 to 56.78%
   M5Fil.h, k Metal5, window         25 to 75%    9.97 to 16.63%     29.59 to 64.04%
   TM1.c, .d  TopMetal1, global      25 to 70%    25.65%             48.99%
   TM2.c, .d  TopMetal2, global      25 to 70%    0.00% fail         0.00% fail
   LBE.i      LBE, global            <= 20%       no LBE             no LBE
   Slt.i      slits in wide metal    >= 6%        no marker          no marker
   ========== ====================== ============ ================== ==================

The deck ran on the filled GDS while Metal2 fill still kept 0.8 um from
other metal (27 minutes). It reported only the TopMetal2 rule and the one
Metal2 window, which the final rules then raised:

.. code-block:: text

   Violated rules are : {'TM2.c', 'M2Fil.h'}
   M2Fil.h  window (800, 400) to (1600, 1200) um   ratio_percent : 22.326

The final rules change Metal2 alone. Its figures after fill above are
measured on the final GDS, on which the deck was not run again. Every other
figure after fill holds for both.

TM2.c cannot pass in the block, whose TopMetal2 is the chip's. The deck
measures it over the block's own outline and finds no TopMetal2 at all.

4. Timing
=========

Neither the flow's extraction nor the hand-off SPEF includes the fill. The
final DEF holds 445,240 fill shapes, and its SPEF is equal to the unfilled
one of run 10 apart from the date line, so the timing of the final stage is
unchanged. ``make fill-timing`` writes a copy of the final DEF in which
every fill shape is a wire of ``VSS``, extracts it with the flow's own
script and times func mode at slow and fast. Grounded fill couples more than
the floating fill of the layout, so the figures below are a pessimistic
bound. With the final fill the total net capacitance of the typical SPEF
rises from 879.4 pF to 948.9 pF (7.9%).

.. table:: Func mode with and without fill, own extraction

   ============================ ============ ============ ============ ============
   Layout                       Setup, slow  Hold, slow   Setup, fast  Hold, fast
   ============================ ============ ============ ============ ============
   No fill (run 10)             +0.341 ns    +0.214 ns    +2.479 ns    +0.049 ns
   Platform's fill, grounded    +0.242 ns    +0.236 ns    +2.452 ns    +0.064 ns
   Metal2 at 0.8 um, grounded   +0.132 ns    +0.248 ns    +2.428 ns    +0.075 ns
   Final fill, grounded         +0.120 ns    +0.255 ns    +2.427 ns    +0.074 ns
   ============================ ============ ============ ============ ============

The worst setup endpoint at slow is ``g_lane[1].u_lane.u_gain.imag_sum[28]``
without fill and ``g_lane[2].u_lane.u_interp.part_same_q[1][11]`` with
either fill. The worst hold endpoints at fast are the sample registers of
the writer (``u_writer.sample_data``), fed from the ``smp_data`` ports, and
their data paths slow down more than their clock.

5. Not Checked
==============

* The sign-off command was not run on the filled layouts, neither its DRC
  nor its timing, so it is not shown here whether its own extraction reads
  the fill. In its place the kit's deck ran its fill tables (Metaln:filler,
  TopMetal1:filler, Activ:filler) and the off-grid table on the filled GDS,
  while Metal2 fill still kept 0.8 um (31 minutes, one thread). The fill
  tables gave no marker. The off-grid table marked 9,216 Metal1 pin edges
  inside the kit's SRAM cells, 1,024 in each, which no fill touches. The
  final Metal2 fill keeps 0.5 um, above the 0.42 um of MFil.c, and was not
  checked by a deck.
* The narrowed revision gets the same fill from the same stage, but its
  final stage was not rerun here, and its density was not measured.
* The hand-off views were not rebuilt. The abstract written from the
  filled base was read back and holds 75 TopMetal1 obstructions beside the
  supply pins.
