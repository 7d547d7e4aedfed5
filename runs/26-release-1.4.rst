.. ===========================================================================
.. 26-release-1.4.rst : make signoff of release 1.4
.. ===========================================================================

==============================================
Run 26: Release 1.4 from a Clean Checkout
==============================================

``make signoff`` ran in a fresh clone of commit c932694, beside the locked
limits, with an empty build folder. It built both 120 MHz revisions of
release 1.2, the 133 MHz grade and the power-recovered base with their
hand-off views and pictures; ran the sign-off command on the four release
configurations at the release bars, one after the other, with the own
checks of all four and the narrowed revision's comparison with the base
beside them; and then ran the density configuration on the four filled
GDS side by side. It started at 19:40:54 and ended at 21:29:43 (1 hour
49 minutes), and ``make`` exited with 0. Beside it, from 19:46 to 20:30, the deck ran
with its extra rules on the recovered base's GDS (section 3); the
machine's memory peaked at 34.5 GB of 47 GB (sampled each minute).

Two attempts came first, each from an empty clone:

* From 17:59 (commit a5d6282), with the four density runs beside the
  sign-offs as release 1.3 had its three: they and the base's sign-off
  filled the machine's memory, and the kernel killed the base's sign-off
  and a KLayout deck process. The density runs now wait for the four
  sign-offs (commit a67edcc).
* From 18:37 (commit a67edcc): the base's and the narrowed revision's
  sign-offs passed, but the grade's own checks failed. The recovered
  base's own-check macros (``grounded_fill``, ``pins_session``), included
  after the grade's under the same names, had replaced the grade's since
  run 23: the grade's grounded-fill check timed no constraints and
  failed, and its SRAM pin check had timed the recovered base's database.
  Commit c932694 gives the recovered base's macros names of their own; the
  grade's two checks then passed on the second attempt's grade layout
  (+0.250 / +0.049 ns with the fill grounded, SRAM inputs passing), and the
  attempt was stopped at 19:39.

1. Release Runs
===============

The four release configurations ran at the release bars (``--release``,
ten jobs). The base, the narrowed revision and the grade gave the figures
of run 21:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 341 s
   PASS  rtl          7 of 7 items passed, 744 s
   PASS  lvs          11 of 11 items passed, 949 s
   PASS  drc          3 of 3 items passed, 990 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic: 32 passed; not applicable: levels, faults
   ...
   SIGNOFF PASS batangas_sic_narrow: 32 passed; not applicable: levels, faults
   ...
   SIGNOFF PASS batangas_sic_133: 32 passed; not applicable: levels, faults

The recovered base (``signoff/batangas_sic_lp.toml``), 17 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  electrical   28 of 28 items passed, 236 s
   PASS  slack        63 of 63 items passed, 249 s
   PASS  frozen       4 of 4 items passed, 426 s
   PASS  clocks       24 of 24 items passed, 434 s
   PASS  power        4 of 4 items passed, 602 s
   PASS  ir           2 of 2 items passed, 739 s
   PASS  rtl          7 of 7 items passed, 741 s
   PASS  lvs          11 of 11 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1011 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic_lp: 32 passed; not applicable: levels, faults

The power goal passed with 88.01 mW against 97.9 mW on the workload run,
its advance window from 205,977 to 630,248 ns, func mode and the typical
corner, 100% of 253,150 pins annotated. The frozen check held the
recovered base's ports, pin shapes, pin order and outline against release
1.2's base, and the record check compared its 18 figures with
``runs/signoff.csv`` (written by the ``--record`` run on commit c15d288's
layout, run 25). The RTL check proved all 131 outputs and 8,259 of 8,747
registers' next states; 488 of 28,906 compare points rest on 20,000 random
cycles, as in the other three.

.. table:: Main figures of the release runs (report.json)

   ============================ ========== ========== ========== ==========
   Figure                       Base       Narrowed   Grade      Recovered
   ============================ ========== ========== ========== ==========
   Period, func                 8.333 ns   8.333 ns   7.5 ns     8.333 ns
   Setup slack, func, slow      +0.477 ns  +0.377 ns  +0.264 ns  +0.402 ns
   Hold slack, fast             +0.061 ns  +0.065 ns  +0.045 ns  +0.056 ns
   Placed cells                 82,936     82,913     81,963     71,793
   Utilization                  52.8%      55.5%      52.6%      51.0%
   Power, workload              108.79 mW  108.83 mW  123.3 mW   88.01 mW
   IR drop, worst rail          0.058%     0.077%     0.067%     0.065%
   Wire length                  5.626 m    5.684 m    5.839 m    5.390 m
   Synthesized cells            67,710     67,710     67,964     56,458
   ============================ ========== ========== ========== ==========

The recovered base's power by group is 36.33 mW sequential, 24.85 mW
combinational, 12.36 mW clock and 14.47 mW macro; by kind 58.83 mW
internal, 29.17 mW switching and 0.02 mW leakage. Its clock slew at the
registers is 107.66 ps at typical (limit 150 ps), its port skew on clk
0.110 ns at slow (limit 0.5 ns), and its IR drop 0.065% on VDD and
0.058% on VSS with the TopMetal1 pins ideal. Run 25 sorts its power by
class and unit.

2. Beside and After the Release Runs
====================================

The narrowed revision's comparison with the base
(``signoff/batangas_sic_narrow_base.toml``, ``--only frozen``) passed.
The density configuration ran on the four filled GDS side by side after
the sign-offs (two jobs each, 21:13 to 21:29), and in each the one broken
rule was TM2.c, the open tool item; every other density rule passed. The
recovered base's global Metal3 density is 39.69% (the base's 36.57%),
with the grade's Metal3 fill rule (design review PR-5).

.. table:: Global densities of the density configuration, recovered base (run 26)

   ========== ========= ============
   Layer      Density   Limits
   ========== ========= ============
   Activ      38.91%    35 to 55%
   GatPoly    20.93%    15% or more
   Metal1     38.46%    35 to 60%
   Metal2     39.59%    35 to 60%
   Metal3     39.69%    35 to 60%
   Metal4     44.75%    35 to 60%
   Metal5     49.57%    35 to 60%
   TopMetal1  48.99%    25 to 70%
   TopMetal2  0.00%     25 to 70%
   ========== ========= ============

The own checks of all four passed (``OWN CHECKS: base exit 0, narrowed
exit 0, grade exit 0, recovered base exit 0``), each failing case seen to
fail.

.. table:: Own checks of the release run

   ================================ ============== ============== ============== ==============
   Check                            Base           Narrowed       Grade          Recovered
   ================================ ============== ============== ============== ==============
   Insertion delay, slow / fast     1.927 / 0.870  2.056 / 0.907  2.025 / 0.893  2.430 / 1.039
   Skew, every sink, slow / fast    0.365 / 0.190  0.414 / 0.202  0.545 / 0.253  0.513 / 0.230
   Idle over full-load cell power   2.2%           2.4%           2.5%           2.4%
   Fill grounded, setup / hold      -              -              +0.250 /       +0.342 /
                                                                  +0.049         +0.069
   SRAM inputs, setup / hold        -              -              +0.897 /       +0.968 /
                                                                  +0.045         +0.097
   Scan flush, gated                8 of 8         8 of 8         8 of 8         8 of 8
   Reset check, scan outputs 0      pass           pass           pass           pass
   TopMetal2 empty                  pass           pass           pass           pass
   ================================ ============== ============== ============== ==============

The recovered base's idle power is 1.506 mW over 63.837 mW of
standard cells at full load; the base's, by the same check, is 1.819 mW
over 81.394 mW. With the fill grounded its worst setup class is the lane
gain stage (+0.342 ns) and its worst hold class the port paths
(+0.069 ns), and S1 keeps +0.114 ns of hold at A_DIN and +0.160 ns at
A_ADDR (run 25 gives every class). Its SRAM inputs meet setup at slow
with +0.968 ns at worst (bank 4, A_ADDR) and hold at fast with +0.097 ns
(bank 0, A_DIN), without the fill; each bank's read path keeps +0.907 to
+0.963 ns with the fill grounded.

3. The Deck with Its Extra Rules on the Recovered Base
======================================================

The release bars leave out the deck's extra rules above 10,000 cells. They
ran on the recovered base's GDS in the second attempt's clone
(``signoff run signoff/batangas_sic_lp.toml --only drc -j 3``, 19:46 to
20:30, 43 minutes), beside this release run. That clone's DEF is this
run's byte for byte; its GDS has the same size and differs in 1,680
bytes, the first of them in the time stamps of the library and cell
records.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2587 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules (the main rules and the six parts of the extra rules)
with no marker, and the GDS matched the database. The recovered base's
configuration now runs them in every run but a release, as the base's
does (commit a5d6282).

4. The Record Run, Alone
========================

After the release run, the recovered base's whole sign-off ran with
``--record`` alone on the machine, in the release run's clone and on its
build (``signoff run signoff/batangas_sic_lp.toml --record -j 11``,
21:43 to 22:28, 45 minutes), with the deck's extra rules, which its
configuration runs in every run but a release:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 766 s
   PASS  lvs          11 of 11 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 2683 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS batangas_sic_lp: 31 passed; not applicable: levels, faults, record

Every check passed, the deck with 862 rules and no marker, and the RTL
check left 488 compare points to random cycles. The 16 figures that it
wrote to ``runs/signoff.csv`` equal those already there (the file did not
change), so the recovered base's record is complete on the released
layout.
