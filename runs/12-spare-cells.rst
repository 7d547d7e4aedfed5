.. ===========================================================================
.. 12-spare-cells.rst : spare cells in both revisions
.. ===========================================================================

=====================================
Run 12: Spare Cells in Both Revisions
=====================================

Both revisions were rebuilt with spare cells for a metal-only fix
(specification section 8.5) and with the fill of run 11, by ``make layout``
and ``make narrow-layout`` from the scripts of commit 8b3ca71 and, for the
narrowed revision, the outline fix of commit 58f2738 (section 2). Figures are the
flow's own (``build/*/final/timing_*.log``, extraction without the fill);
the sign-off figures of these layouts are in run 13.

1. Cells and Places
===================

``flow/spare_cells.tcl`` runs in the hook after the scan stitch, on the
first global placement, which is the database that the narrowed revision
starts from. It found each unit's registers by their instance names, put a
group of 84 spare cells and 21 tie cells in the eight row pieces nearest
their centre, fixed them and marked them don't-touch.

.. code-block:: text

   Spare group lane0    at ( 1508.9,   403.5) um,  84 cells, 21 tie cells, centre of 2654 registers
   Spare group arbiter  at ( 1337.7,   839.7) um,  84 cells, 21 tie cells, centre of 4031 registers
   Spare group det      at ( 2314.7,   208.2) um,  84 cells, 21 tie cells, centre of 1034 registers
   Spare group regs     at (  489.8,  1560.7) um,  84 cells, 21 tie cells, centre of 328 registers
   Spare cells: 756 cells and 189 tie cells

The floorplan check (``scripts/check_floorplan.py``) now checks the mix of
every group, that each input is tied by its group's tie cell with at most
eight loads, that outputs are open and cells fixed, the share of the placed
cells, and in the narrowed revision that every spare equals the base's.
It failed on the bad case of ``make floorplan-check-fails`` (a loose spare
inverter driven by a flip-flop and driving a reset pin), and passed on both
placed layouts:

.. code-block:: text

   base:     die 2824.80 x 1765.26 um, utilization 0.520, 9 macros, 8738 scan flops, 31 clock gates, 756 spare cells (0.97%)
   narrowed: die 2683.20 x 1765.26 um, utilization 0.547, 9 macros, 8738 scan flops, 31 clock gates, 756 spare cells (0.97%)

The CI constraint check listed the 108 spare flip-flops' clock pins as
unclocked, since they are tied low. It now counts them and leaves them out;
any other unclocked pin still fails it. A partial sign-off run on the base
(structure, equiv, rtl, crossings, slack, clocks, constrained, electrical,
placement, routing, antenna) passed every check with the spare cells in
place, so the command needed no entry for them.

2. Narrowed Rows
================

The first narrowed layout with spare cells ended detailed routing with 66
violations, all shorts of Metal1 rails with the SRAMs. The rebuilt rows had
stayed whole across the banks in the spare groups' eight rows (58 row
pieces over macros), because the floorplan command keeps rows under fixed
cells. ``eco/narrow/outline.tcl`` now sets the fixed cells loose while the
rows are made and cut, and fixes them again after. The narrowed layout then
had 500 rows, none over a macro, as in release 1.0, and routed to 0
violations.

3. Results
==========

The table compares the flow's figures of release 1.0 (run 10, no spares,
no fill) with the rebuilt layouts.

.. table:: Flow figures before and after the spare cells

   ============================ ============ ============ ============ ============
   Figure                       Base 1.0     Base         Narrowed 1.0 Narrowed
   ============================ ============ ============ ============ ============
   Setup, func, slow            +0.341 ns    +0.475 ns    +0.232 ns    +0.377 ns
   Hold, func, fast             +0.049 ns    +0.064 ns    +0.046 ns    +0.065 ns
   Global route overflow edges  1,476        1,182        855          1,163
   Detailed route violations    0            0            0            0
   Utilization (final report)   52.8%        53%          55.5%        56%
   ============================ ============ ============ ============ ============

The 1.0 figures of setup and hold are the sign-off command's (run 08) and
the new ones the flow's, so they compare only roughly. Run 13 gives the
sign-off command's figures of the new layouts.

4. Fill and Timing
==================

``make fill-timing`` and ``make narrow-fill-timing`` tied every fill shape
to ``VSS``, extracted again and timed func mode, as in run 11. Grounded fill
couples more than the floating fill of the layout, so this bounds what the
fill costs.

.. table:: Func mode without and with the fill grounded, flow's timing

   ============================ ============ ============ ============ ============
   Layout                       Setup, slow  Hold, slow   Setup, fast  Hold, fast
   ============================ ============ ============ ============ ============
   Base                         +0.475 ns    +0.206 ns    +2.464 ns    +0.064 ns
   Base, fill grounded          +0.323 ns    +0.267 ns    +2.425 ns    +0.056 ns
   Narrowed                     +0.377 ns    +0.268 ns    +2.369 ns    +0.065 ns
   Narrowed, fill grounded      +0.170 ns    +0.281 ns    +2.342 ns    +0.073 ns
   ============================ ============ ============ ============ ============
