.. ===========================================================================
.. 22-power-start.rst : where release 1.2's base spends its workload power
.. ===========================================================================

================================================
Run 22: Starting Record of the Power Recovery
================================================

Release 1.2's base was measured before any change for the power-recovered
base (specification section 13). The layout is the final folder that
``make scan-out-fix-base`` writes (``build/scan_out/base/final``), the one
that runs 17 and 21 signed off. Nothing in it changed.

The sign-off command's power check ran on it alone with the base's
configuration (``signoff run signoff/batangas_sic.toml --only power -j 4``,
8 minutes): the workload run ``test=workload``, its advance window from
205,977 to 630,248 ns, func mode, the typical corner, the command's own
extraction, 100% of 288,051 pins annotated, no glitches. It gave
**108.79 mW**, the figure of run 17. Its per-instance table was then summed
by ``scripts/power_table.py`` (``--instances`` the check's table,
``--netlist`` the layout's netlist): by cell class, by unit, by clock tree
level and cell, and by net. The table counts a net's switching power at its
driver. Cells that synthesis named (registers, macros, clock gates) belong
to the unit of their name; every other cell on a data net is given the
unit of the nearest named cell that it drives (a breadth-first search
backward from all named cells at once). That is an attribution, not a
measurement of the units apart.

1. Power by Group and Kind
==========================

.. table:: Release 1.2's base, workload power by group and kind (run 22)

   =========================== ========= ===========================================
   Group                       mW        Kind
   =========================== ========= ===========================================
   Sequential                  47.450    internal 71.554 mW (66%)
   Combinational               28.022    switching 37.213 mW (34%)
   Clock                       18.815    leakage 0.019 mW
   Macro (nine SRAMs)          14.498
   Total                       108.786
   =========================== ========= ===========================================

2. Power by Cell Class
======================

.. table:: Release 1.2's base by cell class (run 22)

   ================================= ======= ========== =========== ========
   Class                             Cells   Internal   Switching   Total
                                             mW         mW          mW
   ================================= ======= ========== =========== ========
   Registers (scan flip-flops)       8,738   44.173     3.271       47.450
   Synthesized logic                 58,931  6.703      13.950      20.660
   Clock tree                        1,610   4.919      13.775      18.695
   SRAMs                             9       14.407     0.087       14.498
   Repair buffers, slew (load_slew)  3,615   0.354      2.180       2.535
   Repair buffers, fanout            2,684   0.373      1.841       2.214
   Repair buffers, timing (rebuffer) 2,713   0.482      1.711       2.193
   Repair buffers, capacitance       110     0.025      0.310       0.336
   Clock gates                       31      0.083      0.038       0.120
   Hold delays                       314     0.027      0.022       0.049
   Port buffers                      310     0.008      0.028       0.036
   Ties, spares, antenna diodes      3,880   0.000      0.000       0.000
   ================================= ======= ========== =========== ========

The cells that the flow adds on data nets (repair buffers, hold delays,
port buffers) draw 7.36 mW; the hold delays alone draw 0.049 mW. Of the
58,931 synthesized logic cells 58,228 are of size 1 (19.74 mW).

3. Power by Unit
================

.. table:: Release 1.2's base by unit, cells attributed as above (run 22)

   ================================= ======= ========== =========== ========
   Unit                              Cells   Internal   Switching   Total
                                             mW         mW          mW
   ================================= ======= ========== =========== ========
   Arbiter: bank ports and SRAMs     6,893   17.235     4.064       21.304
   Clock tree                        1,610   4.919      13.775      18.695
   Lanes: replica FIFO               10,958  10.810     2.290       13.103
   Lanes: complex gain               14,385  7.192      3.946       11.140
   Arbiter: crossbar and S1          10,061  6.301      3.395       9.698
   Lanes: rotator                    8,952   5.587      3.530       9.119
   Lanes: control registers          4,240   3.402      1.771       5.174
   Lanes: NCO                        3,579   3.140      1.712       4.852
   Lanes: interpolator               6,298   3.098      1.600       4.699
   Detector port                     2,830   2.989      0.322       3.311
   Lanes: code generator             2,917   2.674      0.628       3.302
   Descriptor store                  2,833   1.949      0.016       1.966
   Writer                            1,657   0.928      0.030       0.959
   CSR, done queue, registers, rest  1,856   1.328      0.133       1.464
   ================================= ======= ========== =========== ========

4. The Clock Network
====================

.. table:: Release 1.2's base, clock tree by level and cell (run 22)

   ==================================== ===== ========== =========== ========
   Level and cell                       Cells Internal   Switching   Total
                                              mW         mW          mW
   ==================================== ===== ========== =========== ========
   Above the leaves, ``inv_16``         156   0.795      4.125       4.920
   Leaf drivers, ``inv_8``              507   1.221      3.049       4.271
   Leaf drivers, ``inv_4``              545   0.712      2.839       3.551
   Above the leaves, ``buf_16``         60    0.947      1.042       1.989
   Above the leaves, ``inv_8``          90    0.244      1.513       1.757
   Leaf drivers, others                 149   0.623      0.781       1.405
   Above the leaves, others             103   0.380      0.424       0.804
   All                                  1,610 4.919      13.775      18.695
   ==================================== ===== ========== =========== ========

The registers' clock pins load the leaves with 2.94 fF each (typical
Liberty): 25.7 pF in all, or about 4.4 mW of the leaves' switching at
120 MHz (an estimate from the pin capacitance). The leaf drivers' 1,201
cells draw 9.2 mW, and the 409 cells above them 9.5 mW.

5. Nets
=======

The 25 nets with the most switching power are all clock nets above the
leaves (0.036 to 0.051 mW each). Among data nets the largest is a repair
buffer's net at 0.023 mW, and the SRAMs' 64 outputs draw 0.011 to
0.014 mW a bank. The named 64-bit buses draw little: the bank DOUT
registers' outputs (``dout_q``, 512 nets) 0.367 mW, the lanes' write data
(``wr_data``, 256 nets) 0.234 mW, the replica FIFO heads 0.225 mW, the
crossbar's read data to the lanes (``lane_rd_data``) 0.162 mW. Switching
power on data nets is spread thinly over tens of thousands of nets.

6. What Is Fixed
================

The registers' internal power, 44.17 mW, is nearly all clock: a register
whose output never moves draws about 4 to 5 uW (``done_flags`` of a lane:
5.15 uW), since the typical Liberty gives its clock pin about 0.011 pJ on
each edge whatever the data. The same RTL keeps the 8,738 registers and
their 31 clock gates, and the lanes are busy through the window. The
largest register groups are storage: the lanes' replica FIFO pairs (2,048
registers, 8.56 mW), the detector's response store (455, 2.37 mW), the
code generator's symbol store (256, 1.01 mW), the descriptor start store
(192, 0.82 mW) and the writer's FIFO (192, 0.52 mW). With the SRAMs'
14.50 mW and the registers' clock pin load in the leaves (about 4.4 mW),
about 63 mW is out of reach of layout, more than the plan's 40 mW: the
plan took the registers' clock pins at about 22 mW of internal power, and
the check's table gives twice that. The 10.9 mW must therefore come from
about 46 mW (the synthesized logic, the clock tree less its pin load, the
repair buffers), 24% of it.

7. Budget of the Means
======================

.. table:: Budget of each means of section 13 against the 10.9 mW needed (run 22)

   ====================================== =========== =========== ===========================================
   Means                                  Pool (mW)   Budget (mW) Basis
   ====================================== =========== =========== ===========================================
   1. Cells the flow adds                 7.36        2 to 3.5    the slew repair serves the SRAM inputs' 0.595 ns
                                                                  limit and the fanout limit of 8 (748 slew,
                                                                  158 fanout and 180 capacitance violations
                                                                  at placement), which stay; hold delays draw
                                                                  0.049 mW
   2. Clock network                       14.3        1.5 to 2.5  leaf drivers sized to about 135 ps routed,
                                                                  fewer and smaller cells above the leaves;
                                                                  the registers' pin load stays
   3. Sizing and synthesis mapping        20.7        0 to 1      98.8% of the logic is of size 1; synthesis
                                                                  for area and synthesis pricing power on a
                                                                  run of the ports gave the same area
                                                                  (2,277,248 and 2,278,361 um2)
   4. Wire of the 64-bit buses            about 1.3   0.3         the named buses draw little (section 5)
   All                                                4 to 7
   ====================================== =========== =========== ===========================================

**The means of section 13 do not reach 10.9 mW**: the budget is 4 to
7 mW, about 100 to 104 mW. This was stated before the layout runs of the
recovered base, which go on toward the best figure (run 23).

Synthesis was tried twice on the same RTL and constraints, with the
register policy that the RTL check needs: for area (``-goal area``), which
gave the same netlist as the base's, and with a price on power and the
ports' activity from an RTL run of the workload, which gave 67,638 cells
against 67,719, the same area, and 8 inferred clock gates for 32 bits
against 15 for 68. Synthesis gates no register behind the RTL's own
gates, which hold 8,470 of the 8,738 registers.

A change that would close the gap is in the RTL: clock gates on the
storage entries, opened on writes, in the lanes' replica FIFO, the
detector's response store, the symbol store, the descriptor start store
and the writer's FIFO. Those registers draw 13.3 mW of internal power, most
of it on the clock pin, and an entry is written in a small share of the
cycles; about 10 mW would go (an estimate from the typical Liberty and the
table, no run).

8. Grounded-Fill Timing by Class
================================

The fill is not in the sign-off extraction, and recovery spends slack, so
each class's margin with the fill tied to ground is what it may spend. The
base's final database was timed with the fill tied to VSS and extracted by
the flow's own fill timing (``make -f flow/timing_classes.mk
timing-classes-fill`` with the func constraints at 8.333 ns; 446,728 fill
shapes tied): setup +0.323 ns at slow and hold +0.056 ns at fast, as run
12. The endpoint tables were then written again with every endpoint under
1.0 ns of setup slack and 0.3 ns of hold slack (``SIC_SLACK_MAX``, new in
``flow/timing_classes.tcl``, and ``--margins`` in
``scripts/timing_classes.py``), and sorted by class.

.. table:: Release 1.2's base with the fill grounded, setup at slow by class, endpoints under 1.0 ns (run 22)

   ====================================== ====== ============
   Class                                  Count  Worst (ns)
   ====================================== ====== ============
   Lane complex gain (``u_gain``)         53     +0.323
   S2 SRAM read (DOUT to its register)    512    +0.432
   Arbiter registers (``u_arbiter``)      41     +0.435
   Lane interpolator                      15     +0.713
   Clock-gate enables                     2      +0.745
   Lane rotator                           16     +0.770
   Lane registers                         5      +0.789
   Descriptor store                       2      +0.823
   Port paths                             7      +0.905
   Every other class                      0      over 1.0
   ====================================== ====== ============

With the fill grounded, hold at fast has +0.056 ns at worst (a lane
register's scan input), and each class's worst is under +0.19 ns: lane
registers +0.056, code generator +0.065, rotator +0.072, gain +0.078,
FIFO +0.080, descriptor SRAM +0.082, arbiter +0.085, port paths +0.094,
S1 at the strobes and A_DIN +0.119, S3 +0.160, S1 at A_ADDR +0.183. Into
the bank SRAMs the grounded fill leaves setup of +1.068 to +1.942 ns at
A_ADDR, +2.707 to +4.638 ns at A_DIN and +1.210 to +1.994 ns at the
strobes, and hold of +0.183 to +0.382 ns at A_ADDR and +0.119 to
+0.171 ns at A_DIN. The read path from each bank's DOUT has +0.432 to
+0.630 ns of setup.

The setup classes that recovery may spend are thus the lane datapaths
other than the gain stage, the crossbar's and units' control, and the
logic off the critical paths, each down to its own grounded margin.

9. Files
========

``scripts/power_table.py`` (new) makes the tables of sections 2 to 6 from
the check's per-instance table; ``flow/timing_classes.tcl`` and
``scripts/timing_classes.py`` take a margin (``SIC_SLACK_MAX``,
``--margins``) for section 8, and without it behave as before.
