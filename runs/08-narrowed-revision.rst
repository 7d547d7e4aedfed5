.. ===========================================================================
.. 08-narrowed-revision.rst : narrowed revision from the frozen base
.. ===========================================================================

==============================================
Run 08: Narrowed Revision from the Frozen Base
==============================================

The narrowed revision of specification section 8.4 was built by
``make narrow-layout`` from the base's database after the scan stitch
(``eco/narrow/``), and signed off by ``signoff/batangas_sic_narrow.toml``,
which includes the same locked limits, holds the layout to the base by a
``[frozen]`` table and adds a goal on the narrowed die area. The first
whole sign-off failed only on the frozen logic check. Its cause was fixed in
the flow settings of both revisions, both were rebuilt, and the second
narrowed run is recorded below.

1. Outline
==========

``eco/narrow/outline.tcl`` reads the base's ``3_2_place_iop`` database,
which holds the stitched chains and no repair buffer yet. It keeps the
base's core margins and cuts the die to the widest width that leaves at
least 5% and keeps the core on whole sites. Rows, tracks and the grid are
rebuilt by the base's own scripts, and the 95 east pins move with the edge.

.. table:: Outline of the two revisions

   ================================ ===================== =====================
   Quantity                         Base                  Narrowed
   ================================ ===================== =====================
   Die                              2,824.80 x 1,765.26   2,683.20 x 1,765.26 um
   Die area                         4,986,506 um2         4,736,546 um2
   Strip removed                    -                     141.60 um (5.01%)
   Core east edge                   2,804.64 um           2,663.04 um
   Free row sites                   1,584,451             1,449,917 (-8.5%)
   Cells in the strip at the start  -                     546
   ================================ ===================== =====================

The east bank column already ended one 40 um halo short of the narrowed
core edge, so no macro moved. Only the rows east of that column and the
strip south and north of it were lost, which is why the free sites fell by
8.5% while the core fell by 5.1%. The halo keep-outs of the east column
reached 0.32 um past the new core edge and were clipped to it.

2. First Run
============

Placement, the clock tree and global route were judged before detailed
routing. The worst placed path (slow corner, ideal clocks) was the lane
target in the arbiter at -0.025 ns, and it was repaired with the tree.
Global route left 944 gcell edges over the reduced capacity, against 3,400
in the base of run 07, which routed clean. The tightest gcell, at
(1,426, 590) um in the centre between the bank columns, stood at 102% of
what detailed routing can fill.

.. code-block:: text

   global_routing slow  setup WNS    0.743 ns  TNS      0.000 ns  hold WNS    0.230 ns
   global_routing fast  setup WNS    2.407 ns  TNS      0.000 ns  hold WNS    0.100 ns
   [INFO DRT-0199]   Number of violations = 0.

The layout reached GDS and the hand-off views in 5 minutes 15 seconds at
eight threads. The own checks passed on it (floorplan against the base,
the moved-pin case, scan shift, clock tree, idle power 2.3%). The whole
sign-off gave 29 passes and one failure:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed
         fail logic: 433 changes: g_lane[0].u_lane.u_code.tap_nonzero[4] (its logic
         differs from _103748_.Y on), g_lane[0].u_lane.u_gain.imag_sum[21] (its logic
         differs from remap17617.Y on), ... and 428 more
         fail listed: 2 frozen.except names that match no change: VDD, VSS
   SIGNOFF FAIL batangas_sic_narrow (not signed off): 29 passed; failed: frozen

Cause: the timing repair after the clock tree rebuilt cones of logic (600
in the base, 421 in the narrowed layout, ``RSZ-9903``), so each layout held
logic of its own. Both revisions need the same fix, since the frozen check
compares the narrowed netlist with the base's: ``SKIP_PIN_SWAP = 1`` in
``flow/config.mk`` keeps repair to buffering and sizing. The supply pins
were dropped from ``frozen.except``, since the pin check does not compare
them.

.. table:: First narrowed run against the base of run 07 (sign-off figures)

   ============================ ============= =============
   Figure                       Base, run 07  Narrowed, 1st
   ============================ ============= =============
   Setup slack, slow            +0.456 ns     +0.400 ns
   Hold slack, fast             +0.045 ns     +0.082 ns
   Clock latency, skew          1.639, 0.347  1.823, 0.205
   Placed cells                 82,143        81,338
   Cell area                    1.238 mm2     1.224 mm2
   Utilization                  52.6%         55.1%
   Wire length                  5.77 m        5.69 m
   Power                        114.6 mW      107.6 mW
   Static IR drop               0.080%        0.073%
   Frozen: added, removed       -             4,433, 5,262
   Frozen: resized, moved       -             3,739, 76,645
   ============================ ============= =============

3. Fix and Second Run
=====================

With ``SKIP_PIN_SWAP = 1`` the timing repair of both revisions rebuilt no
cone, and neither final netlist holds a ``remap`` cell. The base was
rebuilt from its floorplan by ``make layout`` and routed clean (own final
timing: func setup +0.341 ns at slow, hold +0.049 ns at fast). The
narrowed revision was rebuilt from it by ``make narrow-layout`` in 5 minutes
31 seconds, and its whole sign-off (``--record``, ten cores, 33 minutes)
passed every check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         note: pins: frozen.except allows 95 changes
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS batangas_sic_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 4,569 cells added, 5,326 removed and 4,178
resized against the base, all buffers, inverter pairs and sizes, with every
register under its name. The own checks passed on the same layout:

.. table:: Own checks of the narrowed revision

   ===================== ========================================================== ======
   Check                 Figure                                                     Result
   ===================== ========================================================== ======
   floorplan, vs. base   macros, outline, 218 pins as in the base, 95 east pins in   pass
                         order on the new edge
   moved-pin case        ``pclk`` moved 0.42 um along the edge is rejected          pass
   scan shift            8 chains, 8,738 flops; swapped links rejected              pass
   reset, 4 states       control outputs known for 64 cycles, RTL and netlist       pass
   clock tree            slow 2.017 ns, skew 0.386 ns; fast 0.915 ns, skew 0.219 ns pass
   idle power            1.836 mW over 81.217 mW of standard cells, 2.3%            pass
   ===================== ========================================================== ======

The idle power check itself was found wanting on this run: it printed the
bench's verdict of each netlist simulation and went on after
``BENCH FAIL``. Both revisions' netlist runs had failed every cycle on
``scan_out``, which stays unknown in four states. The bench now leaves
``scan_out`` out of its known-output check under ``+scan_out_free``, which
only the netlist runs pass, and the check requires ``BENCH PASS`` (the old
logs fail it).

4. Base at the Same Settings
============================

The rebuilt base was signed off again, from a clean clone of commit
2df2e1f with ``--record``, ten cores, in 45 minutes:
``SIGNOFF PASS batangas_sic: 29 passed``. Its own checks passed on the
same layout (scan shift, reset, clock tree, idle power 2.3%). The table
sets both revisions side by side. Setup and hold are the sign-off
command's (setup at slow, hold at fast), insertion delay and skew are the
own clock script's at slow and fast, overflow is the gcell edges over the
reduced capacity at global route, and power and IR drop are at the typical
corner with ideal pin feed (estimates of the block's own share).

.. table:: Base against narrowed revision, run 08

   ================================ ====================== ======================
   Figure                           Base                   Narrowed
   ================================ ====================== ======================
   Setup WNS, slow                  +0.341 ns              +0.232 ns
   Setup TNS                        0                      0
   Hold WNS, fast                   +0.049 ns              +0.046 ns
   Global-route overflow            1,476                  855
   Router violations, DRC markers   0, 0                   0, 0
   Utilization, placed              52.8%                  55.5%
   Placed cells                     83,630                 82,893
   Cells against the base           -                      +4,569, -5,326, 4,178 resized
   Power over the workload          111.8 mW               108.6 mW
   Static IR drop, worst rail       0.061%                 0.057%
   Insertion delay, slow and fast   1.872, 0.840 ns        2.017, 0.915 ns
   Skew, slow and fast              0.485, 0.232 ns        0.386, 0.219 ns
   ================================ ====================== ======================

The thin margins are kept in view. Fast-corner hold is set in both by a
sample input into the writer's sample register (``smp_data[30]`` in the
base, ``smp_data[2]`` in the narrowed revision), whose budget gives the
chip no minimum delay. The own script's slow skew in the base runs from
``g_lane[1]``'s gate subtree (earliest sink 1.387 ns) to ``g_cg_bank[2]``'s
(latest, 1.872 ns), 0.115 ns inside the 0.6 ns limit.

5. What Was Not Checked
=======================

The deck's extra rules and density were not run, as for the base. The IR
drop feeds each supply ideally over its TopMetal1 pins (37 in the base, 35
in the narrowed revision), so it is the block's own share only. Global
route still left gcell edges over the reduced capacity in both revisions,
which detailed routing then cleared.
