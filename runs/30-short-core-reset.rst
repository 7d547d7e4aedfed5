.. ===========================================================================
.. 30-short-core-reset.rst : short core resets mended, four builds laid out
.. ===========================================================================

=====================================================
Run 30: Short Core Resets Mended and Four New Layouts
=====================================================

A core reset of one to five ``clk`` periods during a register access let
the core perform the access after its reset. In zero-delay RTL simulation
at the rated clocks two cases came out of release 1.5:

* A CTRL write of 0x0000_0042 with ``rst_n`` low from 0.5 to 29.7 ns after
  the setup edge ended with ``pslverr``, and CTRL then read 0x0000_0042. A
  HEAD write loaded the head in the same way.
* With ``rst_n`` low from 0.5 to 17.2 ns, so that no ``pclk`` edge found it
  low, the write ended without ``pslverr`` and took effect after the reset,
  and a cut read returned values from after the reset.

The handshake decided on a two-stage synchronizer of the ``rst_n`` level.
It missed a reset that no ``pclk`` edge found low, and showed any other only
from the third edge, so for two edges it still launched a pending transfer
into a core in reset, and it dropped the request when the core could have
left its reset already. The core's request synchronizer was cleared by the
reset, so the core armed at once when the reset ended and served a request
that the APB side was abandoning in the same cycles.

1. The Mend
===========

.. table:: Changes in the RTL (commit cb1a5d9)

   ======================== ==============================================================
   Module                   Change
   ======================== ==============================================================
   ``sic_regs``             the handshake's view is the output of the core reset
                            synchronizer on ``pclk``, which holds every reset, through a
                            second synchronizer without a reset; a transfer taken just
                            after a reset waits at its first edge instead of being refused
                            on the view's lagging value; the settle count of the
                            acknowledge restarts while the view is high; the view is an
                            output to the core
   ``sic_csr``              a synchronizer of the view; after its reset the core arms only
                            once it has seen the view rise and fall and then the request low
   ``batangas_sic``         the view connected from ``u_regs`` to ``u_csr``
   ======================== ==============================================================

The held data without a reset, the answer at once to a transfer that starts
in a reset and the one view of the reset at each ``pclk`` edge of release
1.5 are kept. Interface section 2.1, specification section 7 and the
crossing entries of the four release configurations (a new synchronizer
entry for the view) state what now holds. A first version that also
answered at once while the view was high failed the bench's ``window``
run, which reads HEAD four ``clk`` cycles after a reset ends, and was
dropped before it landed. The bench passes (12 of 12).

2. Tests
========

``make check-short-reset`` (in ``make ci``) runs a four-state harness of
``sic_regs`` and ``sic_csr`` with the core reset synchronized on ``clk`` and
a model of the writer's head, at three clock phases:

* cut by a reset, 1,440 points: a CTRL write, a CTRL read of 0xF3 and a
  HEAD write, with resets of one to five ``clk`` periods falling at each
  eighth of a ``pclk`` period over the first four periods of the access. An
  access without ``pslverr`` must have returned values from before the
  reset, one with ``pslverr`` zero, and CTRL and HEAD must read 0 after it.
* after a reset, 3,240 points: the same accesses with their setup phase on
  each of the twelve ``pclk`` edges after ``rst_n`` rises, for resets of one
  to five and of twenty ``clk`` periods, at five positions of the rise. An
  access sampled on the first two edges is answered at once with
  ``pslverr``, any later one normally.
* in both groups the core's acknowledge must not rise before the ninth
  ``pclk`` edge after ``rst_n`` rises (interface section 2.1).

.. code-block:: text

   mended RTL
   SHORT RESET PASS: 4680 points
   release 1.5 (tests/cases/short_reset/release_1_5)
   SHORT RESET FAIL: cut by reset, CTRL write, phase 0.9 ns, fall P0+13.0 ns, width 1 clk, pslverr 1 CTRL 0x00000042
   SHORT RESET FAIL: cut by reset, CTRL write, phase 0.9 ns, fall P0+0.5 ns, width 1 clk, pslverr 0 CTRL 0x00000042
   SHORT RESET FAIL: 3198 of 4680 points
   refusal on the lagging view (tests/cases/short_reset/early_refuse)
   SHORT RESET FAIL: after reset, CTRL write, phase 0.9 ns, rise E0+0.5 ns, width 1 clk, setup E3, pslverr 1 CTRL 0x00000000
   SHORT RESET FAIL: 270 of 4680 points

On the mended RTL the core's first answer after a reset comes between the
ninth and tenth edges, at least 17 ns after the ninth. The reset skew tests
of run 27 pass on the mended RTL and still reject release 1.4.

What the tests leave out, found by trial copies of the RTL that were not
kept: the restart of the settle count while the view is high changes no
point, because at the rated clocks the core is armed 3.3 ns before the
first request could reach it even without it. It is kept for that margin,
which a synchronizer that resolves late would use up, and no test here
models metastability. The harness's accesses start either before the
reset or after it, never two resets in one access. With ``test_mode`` high
the synchronizers are bypassed, and a core reset that no ``pclk`` edge
finds low is not seen, so the core waits for the next reset before it
serves a request; no test runs the handshake in test mode.

3. Layouts
==========

All four builds were laid out again from the mended RTL by ``make``, two at
a time at eight threads, in about six minutes. Their first release
sign-offs failed three items between them:

.. code-block:: text

   base       FAIL electrical  slew/func/slow_1p08V_125C: 1 pins over; worst
              u_arbiter.g_bank[3].u_bank.u_sram.u_sram/A_ADDR[1] 0.7068 ns (at most 0.5952)
   base       FAIL clocks      slew/func/typ_1p20V_25C: 202.27 ps (at most 150),
              u_writer.sample_data[13]$_DFFE_PP_/CLK; 5 of 8745 pins over
   narrowed   FAIL clocks      slew/func/typ_1p20V_25C: 212 ps (at most 150), the same pins
   both       FAIL record      excepted_endpoints: 848, recorded as 846

* Five writer registers behind a register-level clock gate, which drives
  them without a tree, lay 242 um apart. Moving the gate to their centre
  left the estimated slew at 268 ps, because the weak gate cell drives the
  same load, so ``flow/cts_repair.tcl`` now gives a gate whose registers
  spread over more than 100 um one ``sg13g2_buf_4`` at their centre, ahead of
  the subtree balance (two gates in the base and in the narrowed revision,
  none in the grade, none in the recovered base, whose gates all have a
  tree).
* The address pin's driver was a slew buffer placed at its driver, sized
  ``sg13g2_buf_8`` at placement, ``buf_4`` after the tree and
  ``sg13g2_dlygate4sd2_1`` by the global route step's hold repair, which
  runs after that step's slew repair and, unlike the other steps, without
  footprint matching. ``flow/route_antennas.tcl`` now repairs slew on the
  global routes before the antenna repair.
* With that, the recovered base broke the electrical check at bank 6's
  ``A_DIN[23]`` (0.627 ns against 0.595 ns), again a hold delay cell, whose
  slew the global routes' estimate had passed. Its route step repairs slew
  with a 10% margin (``SIC_ROUTE_SLEW_MARGIN``). The other three builds'
  DEFs are byte for byte those built before that change.
* The new synchronizers add two excepted endpoints and the base's wire grew
  2.1%, so the record runs of all four were written again (commit 8bf57e6).

The grade's own check that must reject the base at 7.5 ns stopped on an
endpoint of -0.00004 ns that the timing class table printed as -0.0000;
the table now has six decimals. The flow's timing, with the sign-off
command's figures of section 4 beside it:

.. table:: Timing of the four builds, flow (final stage) and sign-off

   ================== ============ ============ ============ ============
   Build              Setup, slow  Hold, fast   Sign-off     Sign-off
                      (flow)       (flow)       setup        hold
   ================== ============ ============ ============ ============
   Base               +0.476 ns    +0.061 ns    +0.476 ns    +0.061 ns
   Narrowed           +0.074 ns    +0.060 ns    +0.075 ns    +0.060 ns
   133 MHz grade      +0.218 ns    +0.028 ns    +0.219 ns    +0.028 ns
   Recovered base     +0.580 ns    +0.029 ns    +0.580 ns    +0.029 ns
   ================== ============ ============ ============ ============

4. Release Sign-offs
====================

``make signoff`` ran at commit 8bf57e6 in the build folder of the layouts,
not a clean checkout, from 21:40. The release sign-offs ran one after the
other:

.. code-block:: text

   SIGNOFF PASS batangas_sic: 32 passed; not applicable: levels, faults
   SIGNOFF PASS batangas_sic_narrow: 32 passed; not applicable: levels, faults
   SIGNOFF PASS batangas_sic_133: 32 passed; not applicable: levels, faults
   SIGNOFF PASS batangas_sic_lp: 32 passed; not applicable: levels, faults
   NARROWED AGAINST BASE: exit 0
   OWN CHECKS: base exit 0, narrowed exit 0, grade exit 0, recovered base exit 0

.. table:: Figures of release 1.6

   ======================== ============ ============ ============ ============
   Figure                   Base         Narrowed     Grade        Rec. base
   ======================== ============ ============ ============ ============
   Setup slack, slow        +0.476 ns    +0.075 ns    +0.219 ns    +0.580 ns
   Hold slack, fast         +0.061 ns    +0.060 ns    +0.028 ns    +0.029 ns
   Power, workload          108.55 mW    110.72 mW    121.13 mW    88.26 mW
   IR drop, worst rail      0.053%       0.057%       0.074%       0.050%
   Synthesized cells        67,796       67,796       68,170       56,500
   Placed cells             82,990       83,788       81,481       72,214
   Utilization              52.7%        55.8%        52.5%        51.1%
   Routed wire              5.696 m      5.674 m      5.651 m      5.361 m
   Clock slew, typical      107.4 ps     95.5 ps      111.6 ps     103.4 ps
   Skew, slow (own)         0.409 ns     0.363 ns     0.587 ns     0.550 ns
   Fill grounded, setup     +0.357 ns    -0.116 ns    +0.159 ns    +0.478 ns
   Fill grounded, hold      +0.071 ns    +0.058 ns    +0.043 ns    +0.058 ns
   ======================== ============ ============ ============ ============

The base's and the narrowed revision's grounded fill come from
``flow/timing_classes.mk`` (``timing-classes-fill``) on their final
databases with the scan output fix, run beside the sign-offs; the grade's
and the recovered base's from their own checks. The narrowed revision
misses by 0.116 ns on three endpoints (lane 1's rotator to its gain sums,
and the writer FIFO's valid to the arbiter's hazard register), and the miss
stands in ``signoff/pending``: its layout kept only +0.075 ns without fill
(release 1.5: +0.336 ns), and its repair would need a setup margin of about
0.2 ns, which was not tried in this run. The rtl check left 488 of 28,927
compare points to random cycles in the base, the narrowed revision and the
grade, and 489 in the recovered base.

5. Density and What Was Not Run
===============================

The density configuration then ran on the four filled GDS side by side,
from 23:00 to 23:31, and broke only TM2.c on each (0.00% TopMetal2 against
25%), the open ``tool:`` row of ``signoff/pending``:

.. code-block:: text

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1412.40, 882.63)
   DENSITY: base exit 0
   DENSITY: grade exit 0
   DENSITY: recovered base exit 0
   DENSITY: narrowed exit 0

Every other global density passes, Metal3 with the least margin (36.80% in
the base) and Metal2 next (37.01% in the narrowed revision); integration
notes section 2.4 gives every layer.

Continuous integration (``.ci/run`` on a clean clone of commit 8bf57e6,
with an empty ``HOME``) passed in 6 minutes, the short core reset test and
its two failing cases among its steps. The mutant check kept survivors 93
and 98, as before. The deck's extra rules were not run on the layouts of
release 1.6, and no clean checkout ran ``make signoff``.
