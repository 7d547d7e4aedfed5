.. ===========================================================================
.. 07-signoff-pass.rst : whole sign-off of the base revision
.. ===========================================================================

===========================================
Run 07: Whole Sign-off of the Base Revision
===========================================

Two faults of run 06 and one of a second whole run were fixed in the flow,
the layout was rebuilt by ``make layout`` from the committed scripts
(commit 1f725b1's flow with ``SKIP_BUFFER_REMOVAL``), and the whole sign-off
command ran on it with ``--record``, every check in every mode at the slow,
typical and fast corners, in 34 minutes.

Fixes since run 06
==================

.. table:: Findings and fixes

   ================================================ ======================================================
   Finding                                          Fix
   ================================================ ======================================================
   structure: eight ``scan_out`` nets read as       the stitch removes the port buffer and tie cell left
   driven twice                                     on a net that kept the port's name
   structure: ``pwdata[31]`` unread                 listed as an unread input: no register has bit 31
   electrical (second run): ``desc_valid`` meets    timing repair may no longer remove buffers, so every
   logic with no buffer                             port keeps the buffer that placement put at it
   ================================================ ======================================================

The second run (layout of commit 2ffbf25) was stopped once it had shown the
port-buffer fault. Its other checks had passed.

Result
======

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS batangas_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Figures of the run

   ================================== ===================================
   Figure                             Value
   ================================== ===================================
   Setup slack, slow / typical / fast +0.456 / +1.823 / +2.456 ns
   Hold slack, slow / fast            +0.225 / +0.045 ns
   Clock latency, skew (sign-off)     1.639 ns, 0.347 ns
   Clock slew at typical              115 ps
   Port register skew                 0.179 ns
   Synthesized cells (logic cells)    67,710 (63,416)
   Placed cells                       82,143
   Utilization (cells and macros)     52.6%
   Wire length, vias                  5.77 m, 612,991
   Power over the workload window     114.6 mW (SRAMs 14.5 mW, clock 24.4 mW)
   Static IR drop                     0.08% (0.96 mV), pins ideal
   Coverage, lines and branches       99.6%, 98.9%
   Mutants, all and control           96.7%, 80%
   DRC markers, router violations     0, 0
   ================================== ===================================

``runs/signoff.csv`` holds the recorded figures; the sign-off command wrote
it (``signoff run --record``).

.. table:: Own checks on the same layout

   ================ ========================================================== ======
   Check            Figure                                                      Result
   ================ ========================================================== ======
   scan shift       8 chains, 8,738 flops                                       pass
   reset, 4 states  control outputs known for 64 cycles, RTL and netlist        pass
   clock tree       slow 1.898 ns, skew 0.511 ns; fast 0.868 ns, skew 0.255 ns   pass
   idle power       1.917 mW over 87.368 mW of standard cells, 2.2%             pass
   ================ ========================================================== ======

SRAM inputs
===========

Hold into every SRAM input class, beside its setup slack, on the same layout
with its extracted SPEF (``make final-report``; design review DR-5). The
address and strobes end the S1 path, so their setup slack is S1's.

.. table:: Worst slack into SRAM inputs (ns)

   ======== ===== ========== =========== ========== ===========
   Pin      Pins  Hold slow  Setup slow  Hold fast  Setup fast
   ======== ===== ========== =========== ========== ===========
   A_ADDR   80    0.487      0.887       0.121      5.445
   A_DIN    576   0.225      3.306       0.075      6.403
   A_MEN    9     0.814      1.806       0.255      5.785
   A_REN    9     0.849      2.924       0.278      6.185
   A_WEN    9     1.037      3.313       0.330      6.318
   ======== ===== ========== =========== ========== ===========

Clean checkout
==============

``make signoff`` was then run in a fresh clone of commit bb971ec beside
the locked limits. It rebuilt the layout (its DEF equal byte for byte to the
one above), and the whole sign-off command gave
``SIGNOFF PASS batangas_sic: 30 passed``, the record check now comparing
the figures with ``runs/signoff.csv``. The own checks that followed passed
for the scan shift, the reset check and the clock tree; the idle power check
was still running at the end of the session.

What was not checked
====================

The deck's extra rules and density were not run. The IR drop feeds each
supply ideally along all 37 TopMetal1 pin shapes, so it is the block's own
share only. The narrowed revision has not been built. ``scan_out``
bits 0 to 6 stay unknown after reset in a four-state netlist simulation,
because each clock chain ends on a flop without a reset.
