.. ===========================================================================
.. 17-release-1.2.rst : make signoff of release 1.2
.. ===========================================================================

==============================================
Run 17: Release 1.2 from a Clean Checkout
==============================================

``make signoff`` ran in a fresh clone of commit 2ee971f, beside the locked
limits, with an empty build folder. It started at 17:10:07 and ended at
19:10:04 (2 hours 0 minutes). ``make`` exited with 0.

The run did not have the machine to itself. The narrowed revision's deck
of run 16 (``--only drc``, four jobs) ran until 18:07, beside the build and
the base's release run. From 18:24 two continuous integration runs
(``.ci/run``, empty HOME, lowest priority, 14 and 11 minutes) and the
checks of section 5 (``--only sdc,exceptions,constrained``, two jobs each,
18:43 to 19:10) ran beside the end of the base's release run and the
narrowed revision's. The build (synthesis, both revisions' release 1.1
layouts, the scan output fix of each, the hand-off views and the pictures)
took 31 minutes, against 22 alone in run 16, and the base's release run 47
minutes, against 22 in run 15.

1. Release Runs
===============

Both release configurations ran at the release bars (``--release``, ten
jobs), one after the other:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 862 s
   PASS  frozen       4 of 4 items passed, 946 s
   PASS  rtl          7 of 7 items passed, 2030 s
   PASS  lvs          11 of 11 items passed, 2588 s
   PASS  drc          3 of 3 items passed, 2782 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic: 32 passed; not applicable: levels, faults
   ...
   PASS  frozen       4 of 4 items passed, 831 s
   PASS  lvs          11 of 11 items passed, 2390 s
   PASS  drc          3 of 3 items passed, 2491 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic_narrow: 32 passed; not applicable: levels, faults

Both release configurations gave SIGNOFF PASS at the release bars, with
32 checks passing in each: the base's run took 47 minutes and the narrowed
revision's about 41. Each frozen check against its own release 1.1 passed
with no change to the base layers, pins, pin order or outline, and counted
no cell added, removed, resized or moved, with 35 nets rerouted in the base
and 34 in the narrowed revision. The equivalence check proved all 131
outputs, the scan outputs among them, equal to the synthesized netlist, and
the RTL check proved them equal to the RTL, with 488 of 28,906 compare
points on random cycles in each revision (8,259 of 8,747 registers' next
states proved). In ``drc`` the GDS held every shape and cell of the
database and the kit's main rules gave no marker. The record check compared
18 figures of each with ``runs/signoff.csv`` (run 16) and found them within
their bounds, and the ``rebuilt`` check found the 14 committed views of
each equal to those just built.

.. table:: Main figures of the release runs (report.json)

   ============================ ============== ==============
   Figure                       Base           Narrowed
   ============================ ============== ==============
   Setup slack, func, slow      +0.477 ns      +0.377 ns
   Hold slack, fast             +0.061 ns      +0.065 ns
   Placed cells                 82,936         82,913
   Utilization                  52.8%          55.5%
   Power, workload              108.8 mW       108.8 mW
   IR drop, worst rail          0.058%         0.077%
   Wire length                  5.63 m         5.68 m
   ============================ ============== ==============

2. Beside the Release Runs
==========================

The narrowed revision's comparison with the base, both fixed
(``signoff/batangas_sic_narrow_base.toml``, ``--only frozen``), passed its
four items in 293 s, with the same logic, pin order and pins but the 95
detector pin changes that ``except`` allows:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 293 s
           note: pins: frozen.except allows 95 changes
   NARROWED AGAINST BASE: exit 0

It counted 3,677 cells added, 3,692 removed and 3,030 resized, the figures
of release 1.1 (run 13), since the fix took the same spare cells in both.

The density runs (two jobs each) gave TM2.c as their one marker in both
revisions, as in run 15, so each ended in SIGNOFF PARTIAL with ``drc`` open
on that pending item, and exit 0. Every other density rule passed, on the
layer densities of the integration notes (section 2.4):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3674 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1412.40, 882.63) in batangas_sic [open: tool: ...]
   DENSITY: base exit 0
   OPEN  drc          3 of 4 items passed, 3457 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1341.60, 882.63) in batangas_sic [open: tool: ...]
   DENSITY: narrowed exit 0

3. Own Checks
=============

Every own check passed on both revisions (``OWN CHECKS: base exit 0,
narrowed exit 0``):

.. table:: Own checks of release 1.2 (run 17)

   ========================================= ========================= =========================
   Check                                     Base                      Narrowed
   ========================================= ========================= =========================
   Scan shift through the gates (--gated)    8 chains, 8,738 flops     8 chains, 8,738 flops
   Reset check, scan outputs 0               RTL and netlist pass      netlist passes
   Reset and scan checks on release 1.1      both fail                 both fail
   Insertion delay, slow and fast            1.927, 0.870 ns           2.056, 0.907 ns
   Skew, slow and fast                       0.365, 0.190 ns           0.414, 0.202 ns
   Idle over full-load cell power            2.2% (1.819 / 81.394 mW)  2.4% (1.915 / 81.489 mW)
   TopMetal2 empty                           pass                      pass
   Fix refused on a fixed database           pass                      -
   Narrowed floorplan against the base       -                         pass, moved pin rejected
   ========================================= ========================= =========================

Each check's bad input failed as it must: two swapped scan links, the
unknown ``pslverr``, a TopMetal2 shape, a moved pin and the release 1.1
netlists, whose scan outputs follow the chain ends (``scan_out is
xxxxxxx`` in the reset check, eight chains not gated by ``test_mode`` in the
scan check).

4. Release 1.1 against Release 1.2
==================================

The table compares both revisions before and after the fix. The 1.1
figures are those of runs 13 and 15, and the 1.2 figures those of this run,
but for the nets rerouted and the extra rules (run 16).

.. table:: Release 1.1 against release 1.2, both revisions

   ================================== ============== ============== ============== ==============
   Figure                             Base 1.1       Base 1.2       Narrowed 1.1   Narrowed 1.2
   ================================== ============== ============== ============== ==============
   Setup, func, slow                  +0.477 ns      +0.477 ns      +0.377 ns      +0.377 ns
   Hold, fast                         +0.064 ns      +0.061 ns      +0.065 ns      +0.065 ns
   Placed cells                       82,936         82,936         82,913         82,913
   Utilization                        52.8%          52.8%          55.5%          55.5%
   Global route overflow (edges)      1,182          1,182, fix 10  1,163          1,163, fix 4
   Power, workload                    108.8 mW       108.8 mW       108.8 mW       108.8 mW
   IR drop, worst rail                0.058%         0.058%         0.077%         0.077%
   Insertion delay, slow (own)        1.927 ns       1.927 ns       2.055 ns       2.056 ns
   Skew, slow (own)                   0.365 ns       0.365 ns       0.415 ns       0.414 ns
   DRC markers, main rules            0              0              0              0
   DRC markers, extra rules           0              0              0              0
   Density rules broken               1, TM2.c       1, TM2.c       1, TM2.c       1, TM2.c
   Nets rerouted against 1.1          -              35             -              34
   ================================== ============== ============== ============== ==============

Overflow counts the gcell edges over the reduced capacity at global route;
the fix's incremental route left 10 in the base and 4 in the narrowed
revision, all with free tracks, and routed to zero violations. Insertion
delay and skew are those of the own clock script at slow.

5. Continuous Integration
=========================

The continuous integration run of commit ca0e95c, the first after the
release commit, failed in the early sign-off run on the flow's placement
(``make signoff-early``):

.. code-block:: text

   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 2] ns as written at slow_1p08V_125C)
   SIGNOFF FAIL batangas_sic (not signed off): 3 passed; failed: sdc; ...

The flow's placement is release 1.1's netlist, in which each scan output
follows its chain's end in func mode. With the func-mode exception on
``scan_out`` taken out (run 16, section 6), those are timed paths, and the
locked limits give the scan ports no func-mode budget. Commit e988eec adds
one to both release configurations, 0 to 2 ns as the SDC sets it. The
early run then passed, and so did ``--only sdc,exceptions,constrained`` on
both fixed layouts with the new configurations (``build/so_port``, 3
passed in each, 27 minutes beside the release run). ``.ci/run`` from a
clean clone of commit e988eec with an empty HOME then passed in 649 s.
A whole ``make signoff`` of commit e988eec has not been run.

6. What Was Not Checked
=======================

The release bars leave out the IHP deck's extra rules above 10,000 cells,
so they stand in the record runs of run 16, where both revisions gave no
marker. TM2.c stays open as a tool item in the density configuration. The
IR drop feeds each supply ideally over its TopMetal1 pins. The SRAMs are
the kit's black boxes in DRC and LVS.
