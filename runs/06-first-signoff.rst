.. ===========================================================================
.. 06-first-signoff.rst : first routed layout and first whole sign-off run
.. ===========================================================================

================================================
Run 06: First Routed Layout and Whole Sign-off
================================================

The layout of commit f0b5ec2 (clock tree of run 04's successor, detailed
routing, fill, GDS) went through the whole sign-off command, every check in
every mode (func, shift, capture) at the slow, typical and fast corners. The
run took 31 minutes.

First layout
============

An earlier layout, built on the clock scripts of run 04, failed the
sign-off command's electrical and slack checks:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 174 pins over; worst u_arbiter.g_bank[0].u_bank.u_sram.u_sram/A_WEN 3.216 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.32346 ns, u_arbiter.g_bank[2].u_bank.u_sram.u_sram/A_DOUT[6] to u_arbiter.g_bank[2].u_bank.dout_q[6]
   fail hold/func/fast_1p32V_m40C: -0.27441 ns, u_arbiter.writeback_row_q[23] to u_arbiter.g_bank[2].u_bank.u_sram.u_sram/A_ADDR[5]

The bank subtrees were late and the SRAM clock pins far from their DOUT
registers, because the legalizer had pushed bank leaf buffers up to 340 um
out of the port-band regions. The router's own extraction also read fast
hold 0.35 ns better than the sign-off command. The rebalanced tree of the
clock scripts (regions dropped before the tree, SRAM pins matched to their
DOUT registers, gate branches padded to the latest sink) and an extraction
like the sign-off command's removed all three.

Whole run
=========

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    4 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": pwdata[31]
         fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for batangas_sic: run once with --record, and commit it
   SIGNOFF FAIL batangas_sic (not signed off): 28 passed; failed: structure, record

The drivers finding was a fault of the scan stitch. It moved each
``scan_out`` port to its chain's last flop but left the port buffer and the
tie cell that had held the port low, on a net that kept the port's name.
The stitch now removes that dead cone. ``pwdata[31]`` is written by no
register and is listed as an unread input with its reason. The record
error needs a run with ``--record`` (run 07).

.. table:: Figures of the whole run

   ================================== ==================
   Figure                             Value
   ================================== ==================
   Setup slack, slow / typical / fast +0.339 / +2.074 / +2.610 ns
   Hold slack, fast                   +0.057 ns
   Clock latency, skew (sign-off)     1.624 ns, 0.358 ns
   Clock slew at typical              136 ps
   Synthesized cells                  67,710
   Placed cells                       80,288
   Utilization (cells and macros)     52.3%
   Wire length, vias                  5.67 m, 607,507
   Power over the workload window     113.8 mW (SRAMs 14.5 mW)
   Static IR drop                     0.06% (0.75 mV)
   DRC markers, router violations     0, 0
   ================================== ==================

The IR drop is the block's own share with the supplies ideal along all 37
TopMetal1 pin shapes of each net, so it leaves out the chip grid above.
DRC ran without the deck's extra rules (a release also leaves them out
above 10,000 cells) and without density.

Own checks
==========

.. table:: Own checks on the same layout

   ================ ============================================================= ======
   Check            Figure                                                        Result
   ================ ============================================================= ======
   scan shift       8 chains, 8,738 flops (7 x 1,236 to 1,237 on clk, 81 on pclk) pass
   reset, 4 states  control outputs known for 64 cycles, RTL and netlist          pass
   clock tree       slow 1.935 ns, skew 0.524 ns; fast 0.855 ns, skew 0.243 ns    pass
   idle power       2.037 mW over 86.508 mW of standard cells, 2.4%               pass
   ================ ============================================================= ======

Each own check was seen to fail on its bad input: a netlist with two chain
links swapped, a wrapper that keeps ``pslverr`` unknown, the clock tree of
run 04 (skew 1.230 ns) and the idle and workload activity files swapped.

The clock figures of the own check include the 5% derates (latest late
against earliest early), so they read above the sign-off command's. In the
four-state netlist simulation that gives the power activity, ``scan_out``
bits 0 to 6 stay unknown after reset, because each clock chain ends on a
flop without a reset. ``scan_out`` is a test port and is left out of the
reset check, but the bench, which checks every output, counts it as a
failure in that simulation. The bench's advance figure in it, 50,908
cycles, equals the RTL's.
