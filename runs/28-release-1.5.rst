.. ===========================================================================
.. 28-release-1.5.rst : record and release runs of release 1.5
.. ===========================================================================

=========================================
Run 28: Record and Release of Release 1.5
=========================================

Run 27 laid out all four builds again after the reset change. Their main
figures moved beyond the record's 2% (the base's setup slack from +0.477
to +0.237 ns, for one), so the record was written first and the release
runs compared with it.

1. Record Runs
==============

The sign-off command cannot record in a release run. A first attempt,
``make signoff`` with both ``--release`` and ``--record``, stopped each of
the four configurations at once with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``. Each
configuration then ran with ``--record`` on the checks that give the
recorded figures (bench, size, placement, routing, power, slack,
exceptions, constrained), one at a time from 06:29 to 07:37, and every
check passed (commit dd81140). The grade and the recovered base were
recorded again from 09:28 to 09:51, after they were laid out again
(section 3; commit 372e2d1).

2. Release Run of the Base and the Narrowed Revision
====================================================

A clean clone of commit 6a9aa7d, beside the locked limits and with an
empty build folder, built all four builds with ``make`` from 07:08 to
07:30. Its final DEF of the base equals that of run 27 byte for byte, and
the flow's timing of all four equals run 27's. The clone was then moved
forward to commit dd81140, which adds only the record and run 27's record,
and ``make signoff`` ran from 07:37.

.. code-block:: text

   SIGNOFF PASS batangas_sic: 32 passed; not applicable: levels, faults
   SIGNOFF PASS batangas_sic_narrow: 32 passed; not applicable: levels, faults
   NARROWED AGAINST BASE: exit 0

The base's rtl check proved 131 of 131 outputs, every clock, reset and
macro input and 8,263 of 8,751 registers' next states; 488 of 28,918
compare points rest on 64 random runs of 20,000 cycles with no difference,
as in every release. The narrowed revision's comparison with the base
passed on logic, pins and pin order, with 3,575 cells added, 3,292
removed and 2,996 resized. Every hand-off view built again equals the
committed one (14 of 14 in each).

The grade's sign-off then failed its clocks check at typical:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 850 s
         fail slew/func/typ_1p20V_25C: 161.04 ps (at most 150), u_writer.sample_data[0]$_DFFE_PP_/CLK; 10 of 8742 pins over

and was stopped by the kernel before its last checks, when four density
runs started beside it in another build folder filled the machine's
memory. The ten pins are the writer registers behind one of the seven
register-level clock gates that synthesis infers, which drives them
without a tree. The grade's clock script moves each such gate to the
centre of its registers, and the change for inverter-pair DOUT chains of
run 27 (commit 9d31b90) had cut that section out; the recovered base runs
the same script. The section is back (commit 7ab6d6b), the release run was
stopped during the recovered base's sign-off, and both were laid out
again.

3. The Grade and the Recovered Base Laid Out Again
==================================================

Both layouts ran from the clock tree on, side by side, from 09:17 to
09:23, and moved 7 and 602 register-level gates to their registers. Their
hand-off views were committed (commit dda81b3) and their record written
again. Their release sign-offs ran side by side in the build folder of the
layouts (not a clean clone) at commit 372e2d1, from 09:51 to 10:18.

.. code-block:: text

   SIGNOFF PASS batangas_sic_133: 32 passed; not applicable: levels, faults
   batangas_sic_lp: lock to power, 23 checks, all PASS; then no verdict

.. table:: Recorded figures of release 1.5

   ======================== ============ ============ ============ ============
   Figure                   Base         Narrowed     Grade        Rec. base
   ======================== ============ ============ ============ ============
   Setup slack, slow        +0.237 ns    +0.336 ns    +0.094 ns    +0.442 ns
   Hold slack, fast         +0.060 ns    +0.046 ns    +0.031 ns    +0.012 ns
   Power, workload          108.81 mW    108.82 mW    120.06 mW    88.46 mW
   Synthesized cells        68,058       68,058       68,086       56,661
   Placed cells             83,090       83,373       81,761       71,309
   Utilization              52.8%        55.6%        52.5%        51.0%
   Routed wire              5.581 m      5.637 m      5.645 m      5.413 m
   ======================== ============ ============ ============ ============

4. Own Checks and Density
=========================

The own checks of all four ran in ``make signoff`` of the first attempt
on the layouts of run 27 and passed; those of the grade and the recovered
base ran again on their new layouts (the grade's grounded-fill check now fails: setup WNS -0.113 ns at slow on 17 endpoints, hold +0.037 ns; every other own check of both passes, the recovered base's fill +0.361 / +0.034 ns). The base's and the
narrowed revision's fill tied to ground gave +0.032 ns of setup at slow
and +0.063 ns of hold at fast in the base, +0.207 and +0.050 ns in the
narrowed revision. The density configuration ran on the base and the narrowed revision in the build of the layouts: the base breaks TM2.c alone, the narrowed revision M3.j and TM2.c. It did not run on the grade and the recovered base.

Continuous integration (``.ci/run`` on a clean clone of commit dd81140,
with an empty ``HOME``) passed, the reset skew tests and their failing case
among its steps.

5. Not Run
==========

The deck's extra rules, which a release leaves out above 10,000 cells, did
not run on any layout of release 1.5. The recovered base's IR, RTL, routing, LVS, DRC, goals and record checks gave no result. These items stand in ``signoff/pending``, and release 1.5 is not signed off.
