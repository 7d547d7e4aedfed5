.. ===========================================================================
.. 24-power-signoff.rst : sign-off of the power-recovered base, and the
.. grade's extra rules
.. ===========================================================================

=====================================================
Run 24: Sign-off of the Power-Recovered Base
=====================================================

The layout that ``make lp-layout`` builds in ``build/lp`` with the committed
settings (its DEF and netlist equal byte for byte to run 23's run f) was
signed off in two parts, as the grade was in run 20: every check but
``drc`` with ``--record`` (eight jobs, ``build/so_rec14/lp``, 03:20 to
03:49), and ``drc`` with the deck's extra rules alone (four jobs,
``build/so_drc14/lp``). The density configuration ran on its filled GDS
(two jobs, ``-D revision=lp -D layout=lp``), and its own checks beside the
first part (``make lp-own-checks``, four threads). The hand-off views were
built and checked first (``make handoff-views``). The grade's run of the
deck with its extra rules, left open in release 1.3, ran alone before these
(section 4).

1. The Record Run
=================

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      14 of 14 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  frozen       4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  goals        2 of 3 items passed
           fail power_mw: 104.56 (at most 97.9)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL batangas_sic_lp (not signed off): 29 passed; failed: goals; not run: drc

The power goal fails, as run 23 found; it now stands in
``signoff/pending`` with its figure, what limits it and the change that
would close it, so that a run with it listed ends OPEN rather than FAIL.
Every other check passes. The frozen check holds the ports, pin shapes,
pin order and outline against release 1.2's base. The record wrote 16
figures to ``runs/signoff.csv`` under ``batangas_sic_lp``.

.. table:: Sign-off figures of the recovered base (run 24)

   ====================================== ======================================
   Figure                                 Recovered base
   ====================================== ======================================
   Power, workload, typical               104.56 mW: sequential 47.37, combinational
                                          27.98, clock 14.74, macro 14.47; internal
                                          69.54, switching 35.01, leakage 0.02
   Energy of the workload window          44.36 uJ (base 46.15 uJ)
   Setup slack, slow                      +0.773 ns
   Hold slack, fast                       +0.060 ns
   Clock slew at registers, typical       108.03 ps (limit 150)
   Port skew, clk, slow                   0.083 ns (limit 0.5)
   Static IR drop, VDD / VSS              0.052% / 0.066% (pins ideal, block share)
   Routed wire                            5.739 m (base 5.620 m)
   Cell area                              1.236 mm2
   RTL compare points on random cycles    488 of 28,906
   ====================================== ======================================

The compare points that rest on random cycles are the base's 488 (276 in
the lanes' gain stage, 212 in the rotator), since the netlist is the
base's.

2. Own Checks
=============

.. code-block:: text

   Own checks of the power-recovered base on build/lp/final/batangas_sic.odb
     lp-check-floorplan             PASS     29 s
     lp-check-floorplan-fails       PASS     27 s
     lp-check-scan                  PASS     12 s
     lp-check-scan-fails            PASS     13 s
     lp-check-xprop                 PASS      2 s
     lp-check-clocks                PASS      7 s
     lp-check-clocks-fails          PASS      3 s
     lp-check-sram-pins             PASS      7 s
     lp-check-sram-pins-fails       PASS      0 s
     lp-check-fill                  PASS    188 s
     lp-check-fill-fails            PASS    163 s
     lp-check-idle-power            PASS    356 s
     lp-check-topmetal2             PASS      7 s
     lp-check-topmetal2-fails       PASS     17 s

Each failing case is seen to fail: a pin moved by one track, swapped
chains, a skew limit of 0.1 ns, a negative hold row in the SRAM pin
table, the recovered base itself at 7.5 ns with the fill grounded (setup
fails there), and a TopMetal2 square. The power table script's failing
cases (``make power-table-fails``) were added after this run and pass in
continuous integration.

* Floorplan: the pins stand where the base's pin file puts them, the
  chains and the 756 spare cells as in the base.
* Scan: all eight chains shift through their ``test_mode`` gates (8,738
  flip-flops); every scan output is 0 for 64 cycles after reset, in the RTL
  and the netlist.
* Clock tree, own: insertion delay 2.249 ns at slow and 1.016 ns at fast
  (limit 2.7 ns), skew 0.490 ns at slow and 0.247 ns at fast (limit
  0.6 ns), over 8,666 sinks. The base had 1.927 / 0.870 ns and
  0.365 / 0.190 ns: the ``inv_2`` leaves are slower and spread more, and
  the subtree padding kept the released balance within 0.32 ns in each
  subtree.
* SRAM inputs per bank: setup at slow from +1.497 ns (A_ADDR, bank 4) and
  hold at fast from +0.123 ns (A_DIN, bank 7), with the fill grounded
  below.
* Idle power: 1.732 mW idle over 77.362 mW at full load of standard
  cells, 2.2% (limit 15%); the base's idle power, by the same check, is
  1.819 mW over 81.394 mW (2.2%).

3. Grounded Fill by Class
=========================

With the fill tied to VSS and extracted (455,427 fill shapes), func mode
meets setup at slow with +0.739 ns and hold at fast with +0.069 ns. Every
setup class keeps at least that, against +0.323 ns in release 1.2's base
(run 22): interpolator +0.739, gain +0.803, arbiter +0.847, rotator +0.861,
descriptor store +0.883, gate enables +0.922, the SRAM read +0.930, lane
registers +0.977, every other class over 1.0 ns. The hold classes keep
+0.069 ns (arbiter) to +0.194 ns, S1 at the strobes and A_DIN +0.126 ns,
S1 at A_ADDR +0.163 ns, S3 +0.138 ns. Into the banks: A_ADDR setup
+1.497 ns or more and hold +0.163 ns or more, A_DIN hold +0.126 ns or
more, and each bank's read path +0.930 to +0.972 ns at slow.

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
