.. ===========================================================================
.. 31-narrowed-setup-margin.rst : narrowed revision laid out again
.. ===========================================================================

==========================================================
Run 31: Narrowed Revision Laid Out with a Setup Margin
==========================================================

Release 1.6's narrowed revision met setup at slow in func mode by
+0.075 ns, against +0.336 ns in release 1.5, and with its metal fill tied
to ``VSS`` it missed by -0.116 ns on three endpoints:

.. code-block:: text

   func slow setup, clk 8.333 ns: 3 endpoints, worst -0.116 ns, total -0.192 ns
     lane u_gain (complex gain)   2  -0.116  g_lane[1].u_lane.u_gain.imag_sum[27]$_DFF_P_/D, from g_lane[1].u_lane.u_rotate.out_imag[3]$_DFF_P_/Q
     other, u_arbiter             1  -0.075  u_arbiter.lane_hazard_q[3]$_DFF_PP0_/D, from u_writer.u_fifo.out_valid$_DFFE_PP0P_/Q

This run finds the cause, lays the narrowed revision out again from the
same frozen netlist and the same placement, and adds an own check of the
grounded-fill timing to the narrowed revision's own checks.

1. Cause
========

The endpoints' slack was read at three points with ideal clocks: on the
global routes' estimate, on the routed layout's slow SPEF, and on the slow
SPEF with the fill grounded (``build/narrow``, release 1.6's layout):

.. table:: Worst endpoints of release 1.6's narrowed layout, ideal clocks (ns)

   ============================================== =========== ======== =============
   Endpoint                                       Global      Routed   Routed, fill
                                                  routes                grounded
   ============================================== =========== ======== =============
   ``g_lane[1].u_lane.u_gain.imag_sum[27]``       +0.720      +0.166   -0.058
   ``u_arbiter.lane_hazard_q[3]``                 +0.801      +0.170   +0.068
   ``g_lane[1].u_lane.u_gain.imag_sum[28]``       +0.641      +0.207   +0.031
   ============================================== =========== ======== =============

Over the 560 endpoints within 1 ns in both, the routed slack fell 0.087 ns
below the estimate on average, but 0.43 to 0.63 ns on these paths. They
are chains of size-1 gates, some on long nets: in the hazard path a
``sg13g2_nor2b_1`` drives 83 fF with 1.06 ns of slew, a ``sg13g2_nand2_1``
55 fF, 28% more than the estimate gave that net, of which the slow SPEF's
scaling of the capacitance by 1.12 is part. The timing repair after the clock tree and on the global routes ran
with no setup margin, saw +0.31 and +0.59 ns at worst, and left these
paths alone.

2. Layout
=========

The narrowed revision's repair after the clock tree and on the global
routes now has a setup margin of 0.3 ns (``SETUP_SLACK_MARGIN``, set by
``NARROW_SETUP_MARGIN`` in ``eco/narrow/narrow.mk``, passed to the stages
from the clock tree on through ``FLOW_REPAIR_VARS`` of ``flow/flow.mk``,
which enters the clock tree's content stamp). The base, the grade and the
recovered base keep their stamps and layouts. A trial at 0.6 ns gave
+0.482 ns but two slew violations at slow and +0.047 ns of hold at fast,
and was not kept.

.. table:: Timing repair and result, release 1.6 against run 31

   ============================================ ================ ================
   Figure                                       Margin 0         Margin 0.3 ns
                                                (release 1.6)    (run 31)
   ============================================ ================ ================
   Repair after the tree: resized, buffers      8,913, 2,862     8,042, 3,848
   Estimated WNS after that repair              +0.312 ns        +0.397 ns
   Repair on the global routes: resized, bufs   547, 877         0, 0
   Global route overflow, last iteration        1,061 edges      1,038 edges
   Setup, slow, flow (final stage)              +0.074 ns        +0.425 ns
   Hold, fast, flow                             +0.060 ns        +0.064 ns
   Fill grounded, setup slow / hold fast        -0.116 / +0.058  +0.391 / +0.061
   ============================================ ================ ================

The grounded-fill figures are those of the scan output fix's layout
(``make narrow-check-fill``), whose timing is the narrowed layout's. The
router left no violation. The scan output fix was made again on the new
layout with the same 17 spare cells as in the base, and its own checks
passed.

3. The Grounded-Fill Check
==========================

``make narrow-check-fill`` ties the fill of the narrowed revision's
delivered layout to ``VSS``, extracts it and times func mode, and fails on
negative setup slack at slow or hold slack at fast. ``make
narrow-check-fill-fails`` builds release 1.6's narrowed layout again with
the same stages at no setup margin, in ``build/narrow_release_1_6``, and
requires the check to fail on it. That layout's DEF, netlist and typical
SPEF came out byte for byte those of release 1.6, kept aside before the
new run. Both are in ``make narrow-own-checks``, which ``make signoff``
runs:

.. code-block:: text

   release 1.6 at no margin
     grounded fill func slow setup: clk 8.333 ns, WNS -0.116 ns, TNS -0.192 ns, 3 endpoints
   FAIL: setup WNS -0.116 ns at slow
   GROUNDED FILL FAIL: setup at slow and hold at fast, clk 8.333 ns
   PASS: the grounded-fill check rejects release 1.6's narrowed layout
   run 31
     grounded fill func slow setup: clk 8.333 ns, WNS 0.391 ns, TNS 0.000 ns, 0 endpoints
     grounded fill func fast hold: clk 8.333 ns, WNS 0.061 ns, TNS 0.000 ns, 0 endpoints
   GROUNDED FILL PASS: setup at slow and hold at fast, clk 8.333 ns

4. Record and Release Run
=========================

The record run of the narrowed configuration (``signoff run
signoff/batangas_sic_narrow.toml --record``, with the items whose figures
``runs/signoff.csv`` holds) wrote them again on the new layout: of the
recorded figures the setup and hold slack, the cell area, the wire length
and the power (by 2 uW) moved.

The scan output fix first cured an antenna on one of its new wires by a
diode cell, which the frozen check of the narrowed configuration refused
(``base_layers``), so the first release attempt, at commit 26a2c9c, was
stopped after the base had passed. The fix's router now takes the options
of a metal-only change from the tool settings and bridges the antennas by
layer jumps: 7 jumpers on 6 nets, no cell added, the frozen check 4 of 4.
The base's fixed layout came out byte for byte as before (5 jumpers on 5
nets).

A clean clone of commit 94707e7, beside the locked limits, ran ``make -j2
all`` from 02:22 to 02:28, which built all four builds from the RTL, and
then ``make signoff``. The release sign-offs ran one after the other from
02:28 and ended at 02:48, 03:07, 03:26 and 03:45:

.. code-block:: text

   SIGNOFF PASS batangas_sic: 32 passed; not applicable: levels, faults
   SIGNOFF PASS batangas_sic_narrow: 32 passed; not applicable: levels, faults
   SIGNOFF PASS batangas_sic_133: 32 passed; not applicable: levels, faults
   SIGNOFF PASS batangas_sic_lp: 32 passed; not applicable: levels, faults
   PASS  frozen       4 of 4 items passed, 127 s
   NARROWED AGAINST BASE: exit 0
   OWN CHECKS: base exit 0, narrowed exit 0, grade exit 0, recovered base exit 0

The table gives the narrowed revision's figures of that run beside those
of release 1.6 (run 30). The base, the grade and the recovered base gave
run 30's figures again.

.. table:: Narrowed revision, release 1.6 against release 1.7

   ================================== =============== ===============
   Figure                             Release 1.6     Release 1.7
   ================================== =============== ===============
   Setup slack, slow, func            +0.075 ns       +0.425 ns
   Hold slack, fast, func             +0.060 ns       +0.064 ns
   Fill grounded, setup / hold (own)  -0.116 / +0.058 +0.391 / +0.061
   Placed cells                       83,788          83,861
   Cell area                          1,252,790 um2   1,254,342 um2
   Utilization                        55.8%           55.8%
   Routed wire                        5.674 m         5.680 m
   Power, workload, typical           110.72 mW       110.72 mW
   Clock power, workload              20.1 mW         20.1 mW
   IR drop, VDD / VSS                 0.053% / 0.057% 0.056% / 0.057%
   Clock skew, sign-off               0.174 ns        0.192 ns
   Clock slew at registers, typical   95.5 ps         91.0 ps
   Insertion delay, slow / fast (own) 2.070 / 0.944   2.070 / 0.935
   Skew, slow / fast (own)            0.363 / 0.225   0.380 / 0.225
   clk port skew, slow / fast         0.090 / 0.079   0.108 / 0.085
   Idle over full load (own)          2.5%            2.5%
   Frozen: cells added                4,143           4,893
   Frozen: cells removed              3,342           4,033
   Frozen: cells resized              3,330           3,392
   ================================== =============== ===============

The frozen check counts 750 more cells added, 691 more removed and 62 more
resized against the base than in release 1.6, all buffers, inverter pairs
and sizes; 73 more cells are placed. The worst path of the narrowed
revision at slow is now a port path, from ``desc_addr[2]`` to the
descriptor store's write select (+0.425 ns, within the input budget of
4.5 ns); the worst path between registers starts at bank 3's SRAM data
output (+0.465 ns). The timing models agree with the block within 1.3 ps.
The rtl check left 488 of 28,927 compare points to random cycles, as
before.

5. Density and What Was Not Run
===============================

The density configuration then ran on the four filled GDS side by side,
from 03:45 to 04:12, and broke only TM2.c on each (0.00% TopMetal2 against
25%), the open ``tool:`` row of ``signoff/pending``, which this run tried
again:

.. code-block:: text

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1341.60, 882.63)
   DENSITY: base exit 0
   DENSITY: grade exit 0
   DENSITY: recovered base exit 0
   DENSITY: narrowed exit 0

The narrowed revision's global densities moved by at most 0.33 points
from release 1.6; Metal2 keeps the least margin there (37.08%), and Metal3
in the base (36.80%). Integration notes section 2.4 gives every layer.

The sign-off of release 1.7 ran in a clean checkout. The deck's extra
rules were not run on the new layout. The 0.3 ns margin rests on the one
trial at 0.6 ns beside it, and the other three builds still repair with
no setup margin.
