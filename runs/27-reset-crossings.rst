.. ===========================================================================
.. 27-reset-crossings.rst : reset crossings mended, four builds laid out
.. ===========================================================================

====================================================
Run 27: Reset Crossings Mended and Four New Layouts
====================================================

In zero-delay RTL simulation a reset clears every bit at one instant, and
no bench run can show what happens when the bits clear at different times.
Three cases were worked through with the reset's paths given different
delays, and each stored or returned a wrong value:

* ``presetn`` falling just before the core's access to a CTRL write cleared
  the APB side's held write data before the core took it, while the held
  address and direction, on slower paths, still named CTRL. CTRL became
  0x0000_0000, a value never written.
* ``rst_n`` falling just before the ``pclk`` edge that answers a CTRL read
  cleared the core's held read data before the APB side saw the core reset
  through its own synchronizer. The read ended with zero data and
  ``pslverr`` low.
* ``rst_n`` falling just before the edge that stores a held descriptor
  write cleared the write enable and moved the SRAM's address to the
  dispatcher's, which the reset had also cleared, while the enable was
  still on its way. The held word was stored over slot 0's word 0.

The cause is the same in each: a reset cleared a register whose value a
register or memory outside its reach was still sampling. The pclk copy of
the core reset, which asserts at once, was also data for several ``pclk``
registers at one edge, so that they could take different views of it.

1. The Mend
===========

.. table:: Changes in the RTL

   ======================== ==============================================================
   Module                   Change
   ======================== ==============================================================
   ``sic_regs``             held address, direction and write data without a reset; a
                            two-stage synchronizer of the ``rst_n`` level for the handshake;
                            the copy that asserts at once feeds ``pready_q`` alone; the
                            error and data of an immediate answer loaded at every setup
                            phase, ``pslverr`` gated by ``pready``
   ``sic_csr``              held read data and error without a reset
   ``sic_desc_store``       SRAM address select from a registered write select without a
                            reset; held address, dispatcher slot and word without a reset
   ======================== ==============================================================

What each reset clears and why is in specification section 7, and the
crossing entries of the four release configurations say what holds
across each reset. The bench (12 of 12), lint, the four-state reset check
on the RTL and the sign-off command's function checks (lock, design, bench,
coverage, mutants) passed on commit 4c2bc65. The locked bench also holds
the old behaviour that an access in the first ``pclk`` cycle of a core
reset is answered at once: a first version that put the plain synchronizer
in place of the copy that asserts at once failed its ``apb`` run (4 edges
against an ID read's 3), so the copy stays for that answer alone.

2. Tests
========

Three four-state harnesses in ``tests/bench`` (``make check-reset-skew``,
in ``make ci``) sweep the reset's fall across the sampling edge, at three
clock phases, in steps of 0.05 to 0.1 ns near it, with transport delays for
the reset's paths: 1.0 ns to the core's address and direction against
0.1 ns to its data, 0.1 ns from ``rst_n`` to the core against 1.0 ns to the
APB side, and 1.0 ns to the SRAM's enables against 0.1 ns to its address.
Release 1.4's three modules, kept in ``tests/cases/reset_skew/release_1_4``,
must fail each case (``make check-reset-skew-fails``).

.. code-block:: text

   release 1.4
   RESET SKEW FAIL: apb_reset_ctrl_write, 54 of 333 points: E-1.00 ns CTRL 0x00000000; ... E-0.15 ns
   RESET SKEW FAIL: core_reset_read, 54 of 336 points: F-1.00 ns prdata 0x00000000 pslverr 0; ... F-0.15 ns
   RESET SKEW FAIL: core_reset_held_write, 18 of 111 points: G-1.00 ns word 0x00 holds 0x0123456789abcdef, ...
   mended RTL
   RESET SKEW PASS: apb_reset_ctrl_write, 333 points, CTRL 0x00000043 at 327 and 0x00000001 at 6
   RESET SKEW PASS: core_reset_read, 336 points, pslverr at 6, prdata 0x00000043 at 330
   RESET SKEW PASS: core_reset_held_write, 111 points, target new at 42 and old at 69

The function sign-off left mutant 93 alive, which loads the held address
and data outside a setup phase. The harness's APB master now leaves the
idle bus unknown, and the first case fails that mutant (75 points with an
unknown CTRL). The read case also requires ``pslverr`` where ``rst_n``
fell more than two ``pclk`` periods before the answering edge; a copy whose
handshake never sees the reset fails it.

What the tests leave out: the skew is only the stated delays between
modules, with no skew inside a module and no metastability; every address
bit has the same delay, so case 3 can only land on word 0; a CTRL write
cannot show a write taken twice, and a cut HEAD write is not run; a held
write released by a done record, dispatcher reads in flight and the bank
SRAMs (whose word written at the reset's edge can take any value, which no
live word sees) are not run. That ``pready`` alone samples the copy that
asserts at once is shown by the RTL, not by a test, because no
zero-delay or four-state run can show registers taking different views
of one edge.

3. Layouts
==========

All four builds were laid out again from the new RTL, on three runs side
by side at eight threads each. Three faults came up and were mended at
their cause:

* The 133 MHz grade missed setup by 0.325 ns at slow on one path, from
  ``desc_valid`` through the 64-way select of the next slot ownership to the
  new write select. ``desc_valid`` now only chooses between the two cases
  at the end (commit 6cc7b88), and the grade met with +0.132 ns.
* The grade's clock script found no DOUT register behind bank outputs
  where placement repair had left inverter pairs, and stopped the flow. It
  now unlinks such a chain itself (commit 9d31b90): in the final grade 46
  buffers and inverters unlinked, 10 buffers removed, 512 registers moved.
* The base's outline followed the netlist's area, which the change grew by
  348 cells (68,058 synthesized), so the die gained a row (2,830.56 x 1,769.04 um,
  5,007,374 um2, over the specification's 4,987,000 um2) and every pin
  moved. The flow now gives the frozen outline (commit 860c9cc); the pins
  and outlines of the hand-off views are unchanged.

The recovered base and the grade, laid out again after the outline change,
gave the same timing as before it, so the flow repeats at a fixed thread
count. The flow's own timing of the final layouts:

.. table:: Flow timing of the four builds

   ================== ============ ============ ============ ============
   Build              Setup, slow  Hold, slow   Setup, fast  Hold, fast
   ================== ============ ============ ============ ============
   Base               +0.236 ns    +0.223 ns    +2.349 ns    +0.061 ns
   Narrowed           +0.336 ns    +0.208 ns    +2.309 ns    +0.046 ns
   133 MHz grade      +0.132 ns    +0.215 ns    +1.699 ns    +0.045 ns
   Recovered base     +0.189 ns    +0.233 ns    +2.421 ns    +0.051 ns
   ================== ============ ============ ============ ============

The base and narrowed figures are those of the scan output fix, the final
stage of both. The grade's and the recovered base's layouts here lack the
move of their register-level clock gates, which the change for the DOUT
chains had cut out of their clock script; run 28 found it and gives the
layouts that replaced them, and the sign-off figures of all four.
