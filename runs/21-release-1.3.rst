.. ===========================================================================
.. 21-release-1.3.rst : make signoff of release 1.3
.. ===========================================================================

==============================================
Run 21: Release 1.3 from a Clean Checkout
==============================================

``make signoff`` ran in a fresh clone of commit 99722d7, beside the locked
limits, with an empty build folder. It built both 120 MHz revisions of
release 1.2, their hand-off views and pictures, and the 133 MHz grade with
its views and picture; ran the sign-off command on the three release
configurations at the release bars, one after the other; and beside them
the density configuration on the three filled GDS, the narrowed
revision's comparison with the base and the own checks of all three.
It started at 22:38:24 and ended at 01:06:18 (2 hours 28 minutes), and
``make`` exited with 0. Nothing else ran on the machine.

A first attempt, started at 21:47, was stopped at 22:37. Beside it ran the
deck's extra rules on the grade (four jobs), and together they filled the
machine's 47 GB: the kernel killed the base's and the narrowed revision's
sign-off runs for lack of memory. The extra rules were stopped and the
run started again from an empty clone, with nothing else on the machine.

1. Release Runs
===============

The three release configurations ran at the release bars
(``--release``, ten jobs), one after the other. The 120 MHz revisions gave
what release 1.2 gave in run 17:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 739 s
   PASS  rtl          7 of 7 items passed, 1787 s
   PASS  lvs          11 of 11 items passed, 2362 s
   PASS  drc          3 of 3 items passed, 2477 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic: 32 passed; not applicable: levels, faults
   ...
   PASS  frozen       4 of 4 items passed, 1022 s
   PASS  lvs          11 of 11 items passed, 2368 s
   PASS  drc          3 of 3 items passed, 2548 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic_narrow: 32 passed; not applicable: levels, faults
   ...
   PASS  frozen       4 of 4 items passed, 880 s
   PASS  power        4 of 4 items passed, 1353 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  rtl          7 of 7 items passed, 1693 s
   PASS  lvs          11 of 11 items passed, 2249 s
   PASS  drc          3 of 3 items passed, 2384 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic_133: 32 passed; not applicable: levels, faults

The three release configurations gave SIGNOFF PASS at the release bars,
with 32 checks passing in each. The grade's run took 40 minutes. Its frozen
check against release 1.2's base passed with its ports, pin shapes, pin
order and outline kept, the ``rebuilt`` check found its 14 committed views
equal to those just built, and the record check compared its 18 figures
with ``runs/signoff.csv`` (run 20). The RTL check left 488 of 28,906
compare points to random cycles in each of the three, and the kit's main
rules gave no marker on the grade's new fill.

.. table:: Main figures of the release runs (report.json)

   ============================ ============== ============== ==============
   Figure                       Base           Narrowed       Grade
   ============================ ============== ============== ==============
   Period, func                 8.333 ns       8.333 ns       7.5 ns
   Setup slack, func, slow      +0.477 ns      +0.377 ns      +0.264 ns
   Hold slack, fast             +0.061 ns      +0.065 ns      +0.045 ns
   Placed cells                 82,936         82,913         81,963
   Utilization                  52.8%          55.5%          52.6%
   Power, workload              108.8 mW       108.8 mW       123.3 mW
   IR drop, worst rail          0.058%         0.077%         0.067%
   Wire length                  5.63 m         5.68 m         5.84 m
   Synthesized cells            67,710         67,710         67,964
   ============================ ============== ============== ==============

The base's and the narrowed revision's figures equal those of run 17, and
both frozen checks against release 1.1 passed again, so commit e988eec's
func-mode budget for the scan outputs has now passed a whole ``make
signoff``.

2. Beside the Release Runs
==========================

The narrowed revision's comparison with the base
(``signoff/batangas_sic_narrow_base.toml``, ``--only frozen``) passed. The
density configuration ran on the three filled GDS, and in each the one
broken rule was TM2.c, the open tool item. The grade's global Metal3
density is now 37.96%, against 34.99% before its fill change (run 20).

.. table:: Global densities of the density configuration, grade (run 21)

   ========== ========= ============
   Layer      Density   Limits
   ========== ========= ============
   Activ      39.18%    35 to 55%
   GatPoly    20.59%    15% or more
   Metal1     38.70%    35 to 60%
   Metal2     37.85%    35 to 60%
   Metal3     37.96%    35 to 60%
   Metal4     44.41%    35 to 60%
   Metal5     47.86%    35 to 60%
   TopMetal1  48.99%    25 to 70%
   TopMetal2  0.00%     25 to 70%
   ========== ========= ============

The own checks of all three passed. The grade's took 15 minutes, one
after another on four threads, beside the release runs.

.. table:: Own checks of the release run

   ================================ ============== ============== ==============
   Check                            Base           Narrowed       Grade
   ================================ ============== ============== ==============
   Insertion delay, slow / fast     1.927 / 0.870  2.056 / 0.907  2.025 / 0.893
   Skew, every sink, slow / fast    0.365 / 0.190  0.414 / 0.202  0.545 / 0.253
   Skew without DOUT leaves, slow   0.365          0.414          0.356
   Idle over full-load cell power   2.2%           2.4%           2.5%
   Fill grounded, setup / hold      -              -              +0.250 / +0.049
   Scan flush, gated                8 of 8         8 of 8         8 of 8
   Reset check, scan outputs 0      pass           pass           pass
   TopMetal2 empty                  pass           pass           pass
   ================================ ============== ============== ==============

3. What Was Not Run
===================

The deck's extra rules did not run to their end on the grade: the run
begun beside the first attempt was stopped for the machine's memory, and
the release bars leave them out. The grade's record therefore holds every
check but ``drc`` with the extra rules (run 20).
