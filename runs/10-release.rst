.. ===========================================================================
.. 10-release.rst : release 1.0 from a clean checkout
.. ===========================================================================

=========================================
Run 10: Release 1.0 from a Clean Checkout
=========================================

``make signoff`` ran in a fresh clone of commit f5b11eb beside the locked
limits, with an empty build folder, and took 75 minutes 48 seconds in all
(00:30:54 to 01:46:42). It
synthesized the RTL, built both revisions to GDS with their hand-off views
and pictures, ran the whole sign-off command on both configurations at the
release bars (``--release``, ten cores each, one after the other), and ran
the own checks of both beside them.

1. Build
========

Synthesis, both layouts, the hand-off and the pictures took 12 minutes
(00:30:54 to 00:42:53 on the machine's clock). Both final DEFs are equal
byte for byte to those that run 08 signed off, and the GDS files differ only
in their time stamps. The hand-off's model check passed 216 of 216 arcs in
each revision, and the abstract now leaves TopMetal1 to the supply pins.

2. Sign-off
===========

The base's run took 33 minutes and the narrowed revision's 31 (excerpts,
base first).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1800 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  frozen       4 of 4 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1999 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batangas_sic_narrow: 31 passed; not applicable: rebuilt, levels, faults

Each run compared its figures with ``runs/signoff.csv`` (the record check)
and found them within its bounds.

3. Own Checks
=============

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 8738 flops
   PASS: the scan check rejects the swapped netlist
   PASS: RTL and netlist
   PASS: the reset check rejects the unknown pslverr
   CLOCK TREE PASS slow: insertion delay 1.872 ns (limit 2.7), skew 0.485 ns (limit 0.6), 8666 sinks
   CLOCK TREE PASS fast: insertion delay 0.840 ns (limit 2.7), skew 0.232 ns (limit 0.6), 8666 sinks
   IDLE POWER PASS idle 1.942 mW over full load 84.478 mW of standard cells = 2.3% (limit 15%), SPEF parasitics
   check_floorplan: PASS
   PASS: the floorplan check rejects the moved pin
   SCAN SHIFT PASS: 8 chains, 8738 flops
   CLOCK TREE PASS slow: insertion delay 2.017 ns (limit 2.7), skew 0.386 ns (limit 0.6), 8666 sinks
   CLOCK TREE PASS fast: insertion delay 0.915 ns (limit 2.7), skew 0.219 ns (limit 0.6), 8666 sinks
   IDLE POWER PASS idle 1.836 mW over full load 81.217 mW of standard cells = 2.3% (limit 15%), SPEF parasitics
   OWN CHECKS: base exit 0, narrowed exit 0

The first seven lines are the base's, the rest the narrowed revision's.

4. What Was Not Checked
=======================

The release leaves out the IHP deck's extra rules above 10,000 cells, and
density was not checked. The IR drop feeds each supply ideally over its
TopMetal1 pins. The SRAMs are the kit's black boxes in DRC and LVS.
