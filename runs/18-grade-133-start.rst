.. ===========================================================================
.. 18-grade-133-start.rst : release 1.2's base timed at 7.5 ns
.. ===========================================================================

==================================================
Run 18: Starting Point of the 133 MHz Speed Grade
==================================================

Release 1.2's base layout, built for an 8.333 ns core clock, was timed at
7.5 ns before any change for the speed grade, and every failing endpoint
was sorted by path class. This is the grade's starting point. The layout
is the final folder that ``make scan-out-fix-base`` writes, here its copy
kept from release 1.2, with the extracted SPEF of that folder. Nothing in
the layout changed.

``make grade-start`` runs ``make timing-classes`` on that folder with the
grade's mode constraints: func at 7.5 ns, shift and capture at 40 ns.
Each mode is timed in two sessions, setup at slow and hold at fast, with
the propagated tree as in the final stage's own timing. Each session
writes every violating endpoint with its slack, its startpoint and the
cells at both ends. It stops if the table does not hold exactly the
endpoints and total negative slack that the timer counts, or if any
driver lacks parasitics but the spare cells' open outputs and an unused
port. In func mode it also writes the worst slack into each input pin
class of every bank SRAM and of the read path from each bank's DOUT.
``scripts/timing_classes.py`` sorts the endpoints into classes.
``make timing-classes-fails`` feeds the sorter a table with a row cut
short, one that lists four endpoints of five, and one with no header, and
sees it stop on each.

1. Setup at Slow in Func Mode
=============================

At 7.5 ns 348 endpoints fail setup at the slow corner, with a WNS of
-0.358 ns and a TNS of -26.242 ns. The same path had +0.475 ns at
8.333 ns. The table sorts them by class.

.. table:: Failing endpoints by class, func, slow, 7.5 ns (run 18)

   ====================================== ====== ============ ============
   Class                                  Count  Worst (ns)   TNS (ns)
   ====================================== ====== ============ ============
   S2 SRAM read (DOUT to its register)    314    -0.358       -22.300
   Lane complex gain (``u_gain``)         22     -0.356       -3.208
   Arbiter registers (``u_arbiter``)      11     -0.229       -0.649
   Lane interpolator (``u_interp``)       1      -0.086       -0.086
   S3 read return                         0      -            -
   S1 at A_ADDR                           0      -            -
   S1 at the strobes and A_DIN            0      -            -
   Descriptor SRAM                        0      -            -
   Clock-gate enables                     0      -            -
   Port paths                             0      -            -
   Other lane units, other units          0      -            -
   All classes                            348    -0.358       -26.242
   ====================================== ====== ============ ============

Every failing gain endpoint is one of the top bits of the gain stage's sums
(``imag_sum``, ``total_real``, ``real_difference``, ``out_real``) in one of
the four lanes. The arbiter endpoints are the registers of S1's own
decision (``writer_blocked_q``, ``lane_req_ready``, ``lane_target_q``),
reached from the detector share register ``u_csr.det_share_q`` and from
the lane request registers.

The worst path of each class is shown below. The read path of bank 0
passes two buffers between DOUT and its register:

.. code-block:: text

   Startpoint: u_arbiter.g_bank[0].u_bank.u_sram.u_sram (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_arbiter.g_bank[0].u_bank.dout_q[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      0.001    1.911 ^ u_arbiter.g_bank[0].u_bank.u_sram.u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.813    8.725 ^ u_arbiter.g_bank[0].u_bank.u_sram.u_sram/A_DOUT[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.189    8.914 ^ rebuffer17559/X (sg13g2_buf_1)
      0.241    9.155 ^ rebuffer15044/X (sg13g2_buf_1)
      0.002    9.157 ^ u_arbiter.g_bank[0].u_bank.dout_q[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)
      0.003    9.236 ^ u_arbiter.g_bank[0].u_bank.dout_q[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.250    8.986   clock uncertainty
      0.176    9.161   clock reconvergence pessimism
     -0.362    8.800   library setup time
              -0.358   slack (VIOLATED)

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_rotate.out_imag[1]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_gain.imag_sum[28]$_DFF_P_
      0.363    2.230 v g_lane[1].u_lane.u_rotate.out_imag[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.001    9.103 ^ g_lane[1].u_lane.u_gain.imag_sum[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)
              -0.356   slack (VIOLATED)

   Startpoint: u_csr.det_share_q[0]$_DFFE_PP0P_
   Endpoint: u_arbiter.writer_blocked_q$_DFF_PP0_
      0.359    2.185 ^ u_csr.det_share_q[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
      0.000    8.841 v u_arbiter.writer_blocked_q$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
              -0.229   slack (VIOLATED)

   Startpoint: g_lane[1].u_lane.u_code.phase[0]$_DFFE_PP0P_
   Endpoint: g_lane[1].u_lane.u_interp.part_cross_q[1][11]$_DFF_P_
      0.335    2.223 v g_lane[1].u_lane.u_code.phase[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
      0.000    8.835 ^ g_lane[1].u_lane.u_interp.part_cross_q[1][11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
              -0.086   slack (VIOLATED)

The gain path has 39 cells between its registers and the arbiter path
22. Clock-to-DOUT in these figures carries the 5% late derate.

2. Hold at Fast and the Test Modes
==================================

No endpoint fails hold at the fast corner in any mode, and none fails
setup in shift or capture. Hold does not depend on the period, so these
are the figures of release 1.2.

.. table:: Worst slack of the other sessions (run 18)

   ================ ============ ============ ==========
   Mode, check      Corner       WNS (ns)     Failing
   ================ ============ ============ ==========
   func, hold       fast         +0.064       0
   shift, setup     slow         +25.692      0
   shift, hold      fast         +0.061       0
   capture, setup   slow         +25.692      0
   capture, hold    fast         +0.061       0
   ================ ============ ============ ==========

3. Bank SRAM Pins
=================

The first table gives the worst slack into each class of input pin of
every bank, setup at slow and hold at fast in func mode at 7.5 ns. The
strobes are A_MEN, A_WEN and A_REN. A_BM is tied high by a tie cell in
every bank, so no path reaches it.

.. table:: Worst slack into the bank SRAM inputs, ns, setup slow / hold fast (run 18)

   ==== ================= ================= ================= ======
   Bank A_ADDR            A_DIN             Strobes           A_BM
   ==== ================= ================= ================= ======
   0    +1.093 / +0.173   +3.529 / +0.141   +1.001 / +0.430   tied
   1    +1.359 / +0.232   +3.877 / +0.106   +1.556 / +0.495   tied
   2    +1.099 / +0.258   +2.615 / +0.107   +1.218 / +0.466   tied
   3    +0.671 / +0.211   +3.155 / +0.152   +0.658 / +0.425   tied
   4    +0.416 / +0.257   +3.893 / +0.153   +1.175 / +0.475   tied
   5    +0.403 / +0.228   +3.604 / +0.123   +1.381 / +0.520   tied
   6    +1.167 / +0.362   +2.263 / +0.159   +1.428 / +0.566   tied
   7    +0.485 / +0.345   +3.354 / +0.134   +1.320 / +0.436   tied
   ==== ================= ================= ================= ======

The worst address paths of banks 5 and 7 start at ``u_csr.det_share_q[0]``,
that of bank 4 at ``u_arbiter.writeback_q[4]``. The worst strobe of every
bank is A_MEN. The second table gives the read path of each bank, from
DOUT to its register, with the clock-to-DOUT arc of the worst path.

.. table:: Read path per bank, func, 7.5 ns (run 18)

   ==== ============== ============ ============= ============
   Bank Setup slow     Clock-DOUT   Hold fast     Clock-DOUT
        (ns)           slow (ns)    (ns)          fast (ns)
   ==== ============== ============ ============= ============
   0    -0.358         6.813        +2.281        2.215
   1    -0.198         6.863        +2.277        2.213
   2    -0.225         6.787        +2.281        2.214
   3    -0.255         6.848        +2.277        2.215
   4    -0.272         6.777        +2.286        2.213
   5    -0.227         6.773        +2.276        2.213
   6    -0.178         6.790        +2.274        2.213
   7    -0.171         6.778        +2.275        2.213
   ==== ============== ============ ============= ============

Each of the 512 DOUT registers takes its D input from a buffer (481 of
them sg13g2_buf_1), so none of the read paths goes straight from the pin
into the register. The flow's own copy of each SRAM Liberty gives A_DOUT a
capacitance limit of 6.4e-14 in picofarads, where the kit's view gives
0.064 pF, and the two files differ in that line alone. Every DOUT net
therefore breaks its limit in the layout's repair, which buffers it, and
the placer leaves each DOUT register up to 300 um from its pin. Both are
taken up by the grade's layout (run 19).

4. Fill Tied to Ground
======================

``make grade-start-fill`` ties the 446,728 fill shapes to VSS, extracts
the layout again, scales the slow and fast SPEF by 1.12 and 0.88 and times
func mode at both corners under the grade's SDC and the 120 MHz SDC. It
then sorts the failing endpoints of the grade's func mode as above.

.. table:: Func mode with and without the fill grounded, WNS / TNS in ns (run 18)

   ============================== ================== ================
   Layout, clock                  Setup, slow        Hold, fast
   ============================== ================== ================
   Extracted, 8.333 ns            +0.475 / 0         +0.064 / 0
   Fill grounded, 8.333 ns        +0.323 / 0         +0.056 / 0
   Extracted, 7.5 ns              -0.358 / -26.242   +0.064 / 0
   Fill grounded, 7.5 ns          -0.510 / -36.386   +0.056 / 0
   ============================== ================== ================

The first row is release 1.2's own final timing. At 8.333 ns the grounded
fill gives the figures of run 12 (+0.323 and +0.056 ns), a cost of
0.152 ns of setup. At 7.5 ns it costs the same 0.152 ns and raises the
failing endpoints from 348 to 421. The complex gain is then the worst
class:

.. table:: Failing endpoints by class with the fill grounded, func, slow, 7.5 ns (run 18)

   ====================================== ====== ============ ============
   Class                                  Count  Worst (ns)   TNS (ns)
   ====================================== ====== ============ ============
   Lane complex gain (``u_gain``)         39     -0.510       -7.005
   S2 SRAM read                           352    -0.401       -27.047
   Arbiter registers (``u_arbiter``)      20     -0.398       -1.793
   Lane interpolator (``u_interp``)       2      -0.120       -0.151
   Clock-gate enables                     2      -0.088       -0.155
   Lane rotator (``u_rotate``)            3      -0.063       -0.153
   Lane registers (``g_lane[*].u_lane``)  2      -0.044       -0.070
   Descriptor store (``u_desc``)          1      -0.010       -0.010
   All classes                            421    -0.510       -36.386
   ====================================== ====== ============ ============

The failing clock-gate enables are those of the descriptor store and the
detector port, from ``desc_valid`` and ``det_req_valid``. With the fill
grounded the read path is -0.401 to -0.203 ns per bank (banks 0 and 6), the
worst A_ADDR +0.235 ns (bank 5), the worst strobe +0.377 ns (bank 3), and
hold into the SRAM inputs stays at +0.119 ns or more.

5. Against the Plan's Estimates
===============================

Section 12 of the Batangas-SIC Architecture (Speed Grade of 133 MHz)
estimated each limit of the grade from the released figures. Against
run 18:

* The SRAM read path did not hold to its estimate of about -0.15 ns. It is
  -0.358 ns in bank 0 and -0.171 to -0.272 ns in the other banks, and
  -0.401 ns with the fill grounded. The estimate started from a placed
  figure (+0.68 ns at 8.333 ns), while the routed read path has +0.475 ns
  there and carries the DOUT buffers of section 3. A designed skew of
  0.25 ns, the top of the range that finding SG-1 of the Review of the
  Speed Grade Plan sizes, would cover banks 1, 2, 5, 6 and 7 without the
  fill but not banks 0, 3 and 4.
* S1 at A_ADDR held, with more margin than estimated: +0.403 ns at worst
  (bank 5) against about +0.05 ns, and +0.235 ns with the fill grounded.
  The strobes have less than estimated, +0.658 ns at worst (A_MEN of
  bank 3) against about +0.97 ns. S1's failing endpoints are instead its
  own registers in the arbiter (-0.229 ns), which section 12 does not list.
* The multiplier stages held: -0.356 ns in the complex gain against about
  -0.36 ns, and -0.086 ns in the interpolator. With the fill grounded the
  gain stage is the worst path of the block (-0.510 ns).

Hold into the SRAM inputs at fast is +0.173 ns at worst on A_ADDR and
+0.106 ns on A_DIN, the "before" figures of finding SG-2. A one-off query
in the same session setup, not a make target, gave the worst slack of the
classes below, which pass without the fill:

.. table:: Other classes at 7.5 ns, worst setup slack at slow (run 18, one-off query)

   ================================ ============ ==================
   Class                            Extracted    Fill grounded
   ================================ ============ ==================
   Clock-gate enables (desc_valid)  +0.029 ns    -0.088 ns
   Descriptor SRAM read             +0.365 ns    +0.294 ns
   Detector inputs                  +0.197 ns    -0.068 ns
   Detector outputs                 +0.555 ns    +0.073 ns
   Done outputs                     +0.304 ns    +0.142 ns
   S3 read return                   +2.256 ns    +2.037 ns
   ================================ ============ ==================

With the fill grounded, the worst detector input is the enable of the
detector port's clock gate. The Review of the Speed Grade Plan expected
about 1.5 ns on the descriptor SRAM's read path and about +0.44 ns on the
done outputs, and section 12 about 3 ns of spare on S3.

6. Run Times
============

Each session ran with four threads, beside other runs on the machine.
``make grade-start`` (six sessions and the sorter) took 19 to 26 s and
``make grade-start-fill`` (grounding, extraction, four timing sessions and
two class sessions) 139 to 167 s, in two and three runs that gave the same
figures. ``make timing-classes-fails`` takes under a second.

7. What Was Not Run
===================

Both grade targets ran on a copy of release 1.2's base final folder
through a stand-in for ``make scan-out-fix-base``. The same session
rebuilt the base from synthesis with ``make all handoff``, and the rebuilt
final DEF, netlist and hand-off views equal the copy's byte for byte. Setup at the
fast corner and hold at the slow corner were not sorted into classes. The
sign-off command did not run. The grounded fill bounds the fill's cost
from above, as in runs 11 and 12. The cause of the DOUT buffers is not
confirmed, and no change to the layout was tried.
