.. ===========================================================================
.. 24-power-signoff.rst : sign-off of the power-recovered base, and the
.. grade's extra rules
.. ===========================================================================

=====================================================
Run 24: Sign-off of the Power-Recovered Base
=====================================================

The layout that ``make lp-layout`` builds in ``build/lp`` with the committed
settings (its DEF equal byte for byte to run 23's run h) was signed off in
two parts, as the grade was in run 20: every check but ``drc`` with
``--record`` (six jobs, ``build/so_rec14/lp``, from 04:32), and ``drc``
with the deck's extra rules (four jobs, ``build/so_drc14/lp``, from
04:29). The density configuration ran on its filled GDS
(two jobs, ``-D revision=lp -D layout=lp``), and its own checks beside the
first part (``make lp-own-checks``, two threads). All four ran side by
side. The same runs had first started on run f's layout (03:20 to 03:49
for the record part, which passed as below but for the figures); they
were stopped, and the deck's runs cut short, when run h replaced it. The hand-off views were
built and checked first (``make handoff-views``). The grade's run of the
deck with its extra rules, left open in release 1.3, ran alone before these
(section 4).

1. The Record Run
=================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  bench        16 of 16 items passed, 211 s
   PASS  placement    3 of 3 items passed, 228 s
   PASS  grid         7 of 7 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  antenna      1 of 1 items passed, 309 s
   PASS  crossings    9 of 9 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 372 s
   PASS  macros       11 of 11 items passed, 758 s
   PASS  parasitics   3 of 3 items passed, 764 s
   PASS  electrical   28 of 28 items passed, 767 s
   PASS  slack        63 of 63 items passed, 781 s
   PASS  corners      15 of 15 items passed, 787 s
   PASS  frozen       4 of 4 items passed, 907 s
   PASS  exceptions   3 of 3 items passed, 1601 s
   PASS  routing      6 of 6 items passed, 1602 s
   PASS  constrained  26 of 26 items passed, 1603 s
   PASS  clocks       24 of 24 items passed, 1603 s
   PASS  sdc          30 of 30 items passed, 1605 s
   PASS  gatesim      24 of 24 items passed, 1694 s
   PASS  power        4 of 4 items passed, 1735 s
   PASS  ir           2 of 2 items passed, 1939 s
   PASS  rtl          7 of 7 items passed, 1994 s
   PASS  mutants      2 of 2 items passed, 2032 s
   PASS  lvs          11 of 11 items passed, 2252 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
           fail power_mw: 103.62 (at most 97.9) [open: the row of signoff/pending]
   SIGNOFF PARTIAL batangas_sic_lp (not signed off): 29 passed; open: goals; not run: drc

The power goal fails, as run 23 found, and stands open by its row in
``signoff/pending`` with its figure, what limits it and the change that
would close it. Every other check passes. The frozen check holds the
ports, pin shapes, pin order and outline against release 1.2's base. The
record wrote 16 figures to ``runs/signoff.csv`` under ``batangas_sic_lp``.
(The pending row that this run printed still gave run f's figures; the
row now gives run h's.)

.. table:: Sign-off figures of the recovered base (run 24)

   ====================================== ==========================================
   Figure                                 Recovered base
   ====================================== ==========================================
   Power, workload, typical               103.62 mW: sequential 47.43, combinational
                                          27.98, clock 13.73, macro 14.47; internal
                                          68.87, switching 34.72, leakage 0.02
   Energy of the workload window          43.96 uJ (base 46.15 uJ)
   Setup slack, slow                      +0.722 ns
   Hold slack, fast                       +0.046 ns
   Clock slew at registers, typical       112.09 ps (limit 150)
   Port skew, clk, slow                   0.079 ns (limit 0.5)
   Static IR drop, VDD / VSS              0.067% / 0.071% (pins ideal, block share)
   Routed wire                            5.684 m (base 5.620 m)
   Cell area                              1.234 mm2
   RTL compare points on random cycles    615 of 28,906
   ====================================== ==========================================

The netlist is the base's, whose release runs leave 488 compare points on
random cycles (run 17), as did the first record run on run f's layout.
This run shared the machine with the deck and the density runs and left
615 (300 in the lanes' gain stage, 236 in the rotator, 79 in the
interpolator), as the record runs of run 16 did on a shared machine: the
count follows the time that the proof gets, not the netlist.

2. Own Checks
=============

.. code-block:: text

   Own checks of the power-recovered base on build/lp/final/batangas_sic.odb
     lp-check-floorplan             PASS     28 s
     lp-check-floorplan-fails       PASS     33 s
     lp-check-scan                  PASS     14 s
     lp-check-scan-fails            PASS     17 s
     lp-check-xprop                 PASS      3 s
     lp-check-clocks                PASS     13 s
     lp-check-clocks-fails          PASS      6 s
     lp-check-sram-pins             PASS     12 s
     lp-check-sram-pins-fails       PASS      1 s
     lp-check-fill                  PASS    179 s
     lp-check-fill-fails            PASS    164 s
     lp-check-idle-power            PASS    454 s
     lp-check-topmetal2             PASS      6 s
     lp-check-topmetal2-fails       PASS     17 s
     power-table-fails              PASS      0 s

Each failing case is seen to fail: a pin moved by one track, swapped
chains, a skew limit of 0.1 ns, a negative hold row in the SRAM pin
table, the recovered base itself at 7.5 ns with the fill grounded (setup
-0.199 ns on 35 endpoints there), a TopMetal2 square, and three bad power
tables.

* Floorplan: the pins stand where the base's pin file puts them (313
  ports), the chains and the 756 spare cells as in the base, utilization
  0.526.
* Scan: all eight chains shift through their ``test_mode`` gates (8,738
  flip-flops); every scan output is 0 for 64 cycles after reset, in the RTL
  and the netlist.
* Clock tree, own: insertion delay 2.342 ns at slow and 0.992 ns at fast
  (limit 2.7 ns), skew 0.413 ns at slow and 0.206 ns at fast (limit
  0.6 ns), over 8,666 sinks. The base had 1.927 / 0.870 ns and
  0.365 / 0.190 ns: the ``inv_2`` leaves are slower and spread more, and
  the subtree padding keeps the released balance.
* SRAM inputs per bank: every bank's pins meet setup at slow and hold at
  fast (own check; the grounded-fill figures are in section 3).
* Idle power: 1.652 mW idle over 76.409 mW at full load of standard
  cells, 2.2% (limit 15%); the base's, by the same check, is 1.819 mW over
  81.394 mW (2.2%).

3. Grounded Fill by Class
=========================

With the fill tied to VSS and extracted, func mode meets setup at slow
with +0.634 ns and hold at fast with +0.063 ns, against +0.323 and
+0.056 ns in release 1.2's base (run 22). The setup classes keep:
rotator +0.634, descriptor store +0.679, arbiter +0.697, gain +0.767, lane
registers +0.810, port paths +0.842, interpolator +0.869, gate enables
+0.893, writer +0.900, the SRAM read +0.920, every other class over
1.0 ns. The hold classes keep: replica FIFO +0.063 (a scan input), port
paths +0.078, code generator +0.088, lane registers +0.089, S1 at A_ADDR
+0.133, S1 at the strobes and A_DIN +0.151, S3 +0.160, the rest more.
Into the banks: A_ADDR setup +1.464 ns or more and hold +0.133 ns or
more, A_DIN setup +2.946 ns or more and hold +0.151 ns or more, the
strobes setup +1.703 ns and hold +0.370 ns or more, and each bank's read
path +0.920 to +0.944 ns at slow.

4. The Grade's Deck with Its Extra Rules
========================================

The 133 MHz grade's layout, which ``make grade-layout`` found up to date
against the committed files (only its views were written again), was
checked by the deck alone with its extra rules
(``signoff run signoff/batangas_sic_133.toml --only drc -j 4``,
``build/so_drc13/grade``), alone on the machine at first, 01:36 to 03:09
(94 minutes; the layout runs of run 23 shared the machine from 01:40):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5622 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules (the main rules and the six parts of the extra rules)
with no marker, and the GDS matched the database. With run 20's record
run, which passed every other check, the grade's record is complete. No
marker needed a fix.

5. The Deck and the Density Configuration on the Recovered Base
===============================================================

The density configuration ran on the recovered base's filled GDS
(``signoff run signoff/batangas_sic_density.toml --only drc -j 2 -D
revision=lp -D layout=lp``, 04:30 to 05:26, beside the other runs): 590
rules with the density rules, the GDS equal to the database, and one
marker, TM2.c, the open tool row that every revision shares (the block
leaves TopMetal2 to the chip). Every other density rule passes, Metal3's
M3.j among them, with the grade's Metal3 fill rule (design review PR-5).

The deck with its extra rules on the recovered base's GDS (``signoff run
signoff/batangas_sic_lp.toml --only drc -j 4``, 04:29 to 06:04, 95
minutes, beside the other runs):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5693 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules (the main rules and the six parts of the extra rules)
with no marker, and the GDS matched the database. With section 1, every
check of the recovered base's sign-off has run: all pass but the power
goal, which stands open.
