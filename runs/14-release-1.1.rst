.. ===========================================================================
.. 14-release-1.1.rst : release 1.1 from a clean checkout
.. ===========================================================================

=========================================
Run 14: Release 1.1 from a Clean Checkout
=========================================

``make signoff`` ran in a fresh clone of commit f19c9cb beside the locked
limits, with an empty build folder, and took 75 minutes 7 seconds in all (06:55:13 to
08:10:20). It synthesized the RTL, built both revisions to GDS with their
hand-off views and pictures, ran the whole sign-off command on both
configurations at the release bars (``--release``, eight jobs each, one
after the other), and ran the own checks of both beside them. Other runs
of run 13 shared the machine, so the times are longer than on an idle one.

1. Build
========

Synthesis, both layouts, the hand-off and the pictures took 7 minutes 45
seconds (06:55:13 to 07:02:58). Both final DEFs and netlists are equal byte
for byte to those of run 13, and the hand-off left the committed views
unchanged.

2. Sign-off
===========

The base's run took 35 minutes and the narrowed revision's 33 (excerpts,
base first). Every check passed in both but ``drc``, in which the kit's
TopMetal2 density rule TM2.c gave its one marker. The pending list names
that item as a fault of the command (``tool:``), but the release bars allow
no open item, so each run ended in SIGNOFF FAIL, and ``make signoff``
exited with an error.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2076 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1412.40, 882.63) in batangas_sic [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL batangas_sic (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults
   ...
   FAIL  drc          3 of 4 items passed, 1946 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL batangas_sic_narrow (not signed off): 31 passed; failed: drc; not applicable: levels, faults
   make: *** [Makefile:74: signoff] Error 1

The other three items of ``drc`` passed in both: the GDS holds every shape
and cell of the database, and the main rules and the density rules ran.
Each run compared its 18 recorded figures with ``runs/signoff.csv`` (the
record check) and found them within their bounds. The ``rebuilt`` check
found the 14 committed views of each revision equal to those just built.
Both revisions are therefore not signed off at the release bars, and the
only cause is TM2.c.

3. Own Checks
=============

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 8738 flops
   PASS: the scan check rejects the swapped netlist
   PASS: RTL and netlist
   PASS: the reset check rejects the unknown pslverr
   CLOCK TREE PASS slow: insertion delay 1.927 ns (limit 2.7), skew 0.365 ns (limit 0.6), 8666 sinks
   CLOCK TREE PASS fast: insertion delay 0.870 ns (limit 2.7), skew 0.190 ns (limit 0.6), 8666 sinks
   IDLE POWER PASS idle 1.819 mW over full load 81.383 mW of standard cells = 2.2% (limit 15%), SPEF parasitics
   check_topmetal2 /work/rel11/build/flow/final/batangas_sic.gds: PASS, TopMetal2 is left to the chip
   PASS: the TopMetal2 check rejects a block shape on TopMetal2
   check_floorplan: PASS
   PASS: the floorplan check rejects the moved pin
   SCAN SHIFT PASS: 8 chains, 8738 flops
   PASS: the scan check rejects the swapped netlist
   PASS: RTL and netlist
   CLOCK TREE PASS slow: insertion delay 2.055 ns (limit 2.7), skew 0.415 ns (limit 0.6), 8666 sinks
   CLOCK TREE PASS fast: insertion delay 0.907 ns (limit 2.7), skew 0.202 ns (limit 0.6), 8666 sinks
   IDLE POWER PASS idle 1.915 mW over full load 81.478 mW of standard cells = 2.3% (limit 15%), SPEF parasitics
   check_topmetal2 /work/rel11/build/narrow/final/batangas_sic.gds: PASS, TopMetal2 is left to the chip
   PASS: the TopMetal2 check rejects a block shape on TopMetal2
   OWN CHECKS: base exit 0, narrowed exit 0

The first nine lines are the base's, the rest the narrowed revision's. The
own checks gave the same figures as in run 13.

4. What Was Not Checked
=======================

The release bars leave out the IHP deck's extra rules above 10,000 cells,
so they stand in the record runs of run 13. The IR drop feeds each supply
ideally over its TopMetal1 pins. The SRAMs are the kit's black boxes in DRC
and LVS.
