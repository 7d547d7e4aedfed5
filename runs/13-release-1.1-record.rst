.. ===========================================================================
.. 13-release-1.1-record.rst : record runs and the whole deck of release 1.1
.. ===========================================================================

=====================================================
Run 13: Record Runs and the Whole Deck of Release 1.1
=====================================================

Both revisions with the spare cells of run 12 and the fill of run 11 were
built on a new machine from an empty build folder, at commit d19de84, and
signed off with the record (``--record``) and with the IHP deck's extra
rules and the density rules. The figures below are the sign-off command's
unless a line names another source.

1. Layouts and Views
====================

``make layout`` (synthesis to GDS and views, eight threads) took 5.5
minutes, ``make narrow-layout`` 3 minutes and ``make handoff`` 1.5 minutes.
``make handoff-views`` then left ``handoff/`` unchanged: every committed
small view of both revisions is equal, byte for byte, to the one rebuilt
on the new machine. The model check passed 216 of 216 arcs in each
revision, with the largest difference 2.7 ps in the base and 4.4 ps in the
narrowed revision (bound 20 ps or 1%), and the hand-off SDC check 9 of 9
cases in each, within 0.06 ps (bound 1 ps).

2. Record Runs
==============

Each revision ran every check but ``drc`` in one run, eight jobs, with
``--record``: ``build/so_rec/base`` and ``build/so_rec/narrow``. The base
passed 29 checks and the narrowed revision 30, the frozen check included;
neither failed one. Both took about 19 minutes, mostly LVS, the RTL proof
and the mutants. The record run wrote the figures of both into
``runs/signoff.csv`` (commit f19c9cb).

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  lvs          11 of 11 items passed, 1100 s
   SIGNOFF PARTIAL batangas_sic (not signed off): 29 passed; not applicable: frozen, levels, faults, record; not run: drc
   ...
   PASS  frozen       4 of 4 items passed, 502 s
           note: pins: frozen.except allows 95 changes
   SIGNOFF PARTIAL batangas_sic_narrow (not signed off): 30 passed; not applicable: levels, faults, record; not run: drc

The ``rebuilt`` check compared the 14 committed small views of each
revision with those just built, and found them equal. The frozen check
found no change of logic, pin order or pins against the base, with 3,677
cells added, 3,692 removed and 3,030 resized, all buffers, inverter pairs
and sizes. The spare cells needed no entry in any check.

.. table:: Sign-off figures of the record runs

   ======================================= ======================= =======================
   Figure                                  Base                    Narrowed
   ======================================= ======================= =======================
   Setup, func, slow                       +0.477 ns               +0.377 ns
   Hold, fast                              +0.064 ns               +0.065 ns
   Worst output setup, func, slow          +1.277 ns done_slot[1]  +0.640 ns done_slot[5]
   Placed cells                            82,936                  82,913
   Logic cells                             63,416                  63,416
   Cell area                               1.245 mm2               1.241 mm2
   Utilization                             52.79%                  55.53%
   Wire length                             5.62 m                  5.68 m
   Router violations                       0                       0
   Power, workload, typical                108.8 mW                108.8 mW
   Power, SRAMs and clock network          14.5 and 18.8 mW        14.5 and 18.6 mW
   IR drop, VDD and VSS (block share)      0.052%, 0.058%          0.064%, 0.077%
   clk mean arrival, slow and fast         1.759, 0.781 ns         1.840, 0.817 ns
   pclk mean arrival, slow and fast        0.580, 0.250 ns         0.685, 0.288 ns
   clk skew and pin slew, typical          0.192 ns, 118.5 ps      0.231 ns, 121.7 ps
   clk port register skew, slow and fast   0.112, 0.066 ns         0.113, 0.073 ns
   RTL compare points on random cycles     488 of 28,898           488 of 28,898
   ======================================= ======================= =======================

The worst hold path at fast is now a scan path in both: in the base
``u_done.entry_slot[11]`` into the scan input of
``g_lane[2].u_lane.done_slot[3]``, in the narrowed revision
``u_desc.armed[47]`` into that of ``g_lane[2].u_lane.busy``. The worst setup
path of the narrowed revision runs from ``u_arbiter.writeback_q[2]`` to
``u_arbiter.writer_blocked_q``.

3. The Whole Deck
=================

Both configurations set ``extra_rules = true`` and ``density = true``, so
every run that is not a release runs the kit's main rules, its extra rules
and its density rules on the filled GDS. The release bars leave the extra
rules out above 10,000 cells.

The base's deck ran alone first (``--only drc``, three jobs,
``build/so_drc/base``, 67 minutes). Its GDS matched the database (no
missing shape, no differing cell), and it ran 862 rules, the density rules
included. The main rules (front end, back end, wells) and the six parts of
the extra rules gave no marker. The extra rules' parts took 8 to 43
minutes each on one core. The density rules gave one marker, TM2.c. That
run also asked for the record, which a run of the deck alone cannot give,
so its record check ended in an error (``the checks that ran gave no
figure``). The whole sign-off of each revision was therefore run again with
the record, the deck included: ``build/so_whole/narrow`` and
``build/so_whole/base``.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4000 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1412.40, 882.63) in batangas_sic [open: tool: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure
   ...
   OPEN  drc          3 of 4 items passed, 3110 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1341.60, 882.63) in batangas_sic [open: tool: ...]
   SIGNOFF OPEN batangas_sic_narrow (not signed off): 30 passed; open: drc; not applicable: levels, faults, record

The first four lines are the base's deck alone, the rest the narrowed
revision's whole run (six jobs, 52 minutes), in which every other check
passed, the frozen check included. The base's whole run (eight jobs, 52
minutes) ended the same way:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3100 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1412.40, 882.63) in batangas_sic [open: tool: ...]
   SIGNOFF OPEN batangas_sic (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

Both whole runs wrote the same figures into ``runs/signoff.csv`` as the
record runs above, which left the file unchanged.

.. table:: Markers of the whole deck, before and after

   ================================ ======================== ============ ============
   Rules                            Before (release 1.0)     Base         Narrowed
   ================================ ======================== ============ ============
   Main rules (front, back, wells)  0 in either revision     0            0
   Extra rules                      0 in either revision     0            0
   Density                          12 rules broken          TM2.c, 1     TM2.c, 1
   ================================ ======================== ============ ============

Before is the release 1.0 layout of each revision, rebuilt from commit
c8f5fda in a separate worktree whose configurations were changed, for
these runs alone and uncommitted, to hold the extra rules
(``build/so_before``). The main rules gave no marker on either. The extra
rules ran on one core for 2 hours 15 minutes in an earlier attempt and were
stopped unfinished. The command splits them into parts only when it has
more than two jobs, so the first attempts in this run, with two jobs, ran
them whole again, and one of those was stopped after 45 minutes to keep
memory free for the release run of run 14. With four jobs the base's
extra rules finished in six parts in 42 minutes, with no marker.
With six jobs the narrowed revision's took 43 minutes, also with no
marker. The density rules broke on the unfilled base (run 11) and, in
this run, on the unfilled narrowed revision: TM2.c, AFil.g, M1.j to M5.j
and M1Fil.h to M5Fil.h. In the narrowed revision these gave 95 markers, 88
of them windows of Metal1 to Metal5 below 25%.

The fill of run 11 fixed every density rule but TM2.c at its cause, in the
flow scripts that both revisions share. TM2.c cannot be met by the block.
TopMetal2 is the chip's layer by the specification's layer rule, and the
deck measures it over the block's outline only. The item stands in
``signoff/pending`` as a fault of the command (``tool:``), and ``make
check-topmetal2`` shows in both revisions that no shape of the block lies
on TopMetal2. The rule ran again here with version 1.6d of the command,
and still gave its one marker in both revisions.

The table gives the global densities that the density rules reported, on
the filled layouts of release 1.1 and on the unfilled narrowed layout of
release 1.0. Run 11 gives the unfilled base.

.. table:: Global density (density rules' report)

   ========== ============ ============ ============ ============
   Layer      Limit        Base         Narrowed     Narrowed 1.0
   ========== ============ ============ ============ ============
   Activ      35 to 55%    39.20%       39.81%       29.22%
   GatPoly    >= 15%       20.54%       19.79%       19.82%
   Metal1     35 to 60%    37.91%       38.99%       25.31%
   Metal2     35 to 60%    38.82%       37.23%       15.72%
   Metal3     35 to 60%    36.57%       35.59%       20.59%
   Metal4     35 to 60%    46.72%       45.28%       18.79%
   Metal5     35 to 60%    51.42%       50.21%       11.92%
   TopMetal1  25 to 70%    48.99%       48.99%       25.54%
   TopMetal2  25 to 70%    0.00%        0.00%        0.00%
   LBE        <= 20%       0.00%        0.00%        0.00%
   ========== ============ ============ ============ ============

Metal3 of the narrowed revision is 0.59 points above its minimum, the
thinnest density margin. The density rules took 21 minutes on one core in
each revision.

4. Own Checks
=============

``make own-checks`` and ``make narrow-own-checks`` ran on the same layouts
(``build/checks``, ``build/checks_narrow``):

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 8738 flops
   PASS: the scan check rejects the swapped netlist
   PASS: RTL and netlist
   PASS: the reset check rejects the unknown pslverr
   CLOCK TREE PASS slow: insertion delay 1.927 ns (limit 2.7), skew 0.365 ns (limit 0.6), 8666 sinks
   CLOCK TREE PASS fast: insertion delay 0.870 ns (limit 2.7), skew 0.190 ns (limit 0.6), 8666 sinks
   IDLE POWER PASS idle 1.819 mW over full load 81.383 mW of standard cells = 2.2% (limit 15%), SPEF parasitics
   check_topmetal2 /work/main/build/flow/final/batangas_sic.gds: PASS, TopMetal2 is left to the chip
   PASS: the TopMetal2 check rejects a block shape on TopMetal2
   check_floorplan: PASS
   PASS: the floorplan check rejects the moved pin
   SCAN SHIFT PASS: 8 chains, 8738 flops
   PASS: the scan check rejects the swapped netlist
   PASS: RTL and netlist
   CLOCK TREE PASS slow: insertion delay 2.055 ns (limit 2.7), skew 0.415 ns (limit 0.6), 8666 sinks
   CLOCK TREE PASS fast: insertion delay 0.907 ns (limit 2.7), skew 0.202 ns (limit 0.6), 8666 sinks
   IDLE POWER PASS idle 1.915 mW over full load 81.478 mW of standard cells = 2.3% (limit 15%), SPEF parasitics
   check_topmetal2 /work/main/build/narrow/final/batangas_sic.gds: PASS, TopMetal2 is left to the chip
   PASS: the TopMetal2 check rejects a block shape on TopMetal2

The first nine lines are the base's, the rest the narrowed revision's.

5. Release 1.0 Against Release 1.1
==================================

The table compares the sign-off figures of release 1.0 (run 08, whose
layouts release 1.0 signed off again in run 10) with those of release 1.1
above. Overflow is the flow's count of gcell edges over the reduced
capacity at global route (runs 08 and 12). Insertion delay and skew are the
own clock script's at slow. Both releases routed to zero violations.

.. table:: Release 1.0 against release 1.1

   ================================== ============ ============ ============ ============
   Figure                             Base 1.0     Base 1.1     Narrowed 1.0 Narrowed 1.1
   ================================== ============ ============ ============ ============
   Setup, func, slow                  +0.341 ns    +0.477 ns    +0.232 ns    +0.377 ns
   Hold, fast                         +0.049 ns    +0.064 ns    +0.046 ns    +0.065 ns
   Placed cells                       83,630       82,936       82,893       82,913
   Utilization                        52.8%        52.8%        55.5%        55.5%
   Global route overflow (edges)      1,476        1,182        855          1,163
   Power, workload                    111.8 mW     108.8 mW     108.6 mW     108.8 mW
   IR drop, worst rail                0.061%       0.058%       0.057%       0.077%
   Insertion delay, slow              1.872 ns     1.927 ns     2.017 ns     2.055 ns
   Skew, slow                         0.485 ns     0.365 ns     0.386 ns     0.415 ns
   Insertion delay, fast              0.840 ns     0.870 ns     0.915 ns     0.907 ns
   Skew, fast                         0.232 ns     0.190 ns     0.219 ns     0.202 ns
   DRC markers, main rules            0            0            0            0
   DRC markers, extra rules           0            0            0            0
   Density rules broken               12           1, TM2.c     12           1, TM2.c
   ================================== ============ ============ ============ ============

Every figure of release 1.1 stays inside its limit. The runs do not show
why setup rose in both revisions. The narrowed revision's IR drop rose
from 0.057 to 0.077% of the supply (limit 3%). Its worst point is a clock
branch buffer beside the root, at (1341.1, 888.0) um, on ``VSS``.

6. Not Checked
==============

* The fill is not in the extracted parasitics of these runs. Run 12 bounds
  its effect with the fill tied to ground.
* TM2.c, which the block cannot meet, stays open in ``signoff/pending``.
