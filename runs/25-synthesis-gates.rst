.. ===========================================================================
.. 25-synthesis-gates.rst : clock gates from synthesis on the recovered base
.. ===========================================================================

========================================================
Run 25: Clock Gates from Synthesis on the Recovered Base
========================================================

After run 24 the recovered base drew 103.62 mW, 5.72 mW over its goal of
97.9 mW, with the layout means of section 13 spent (run 23). Run 22 had
found the rest in the registers: 44.17 mW of internal power, nearly all
on the clock pins of registers that hold, and it named clock gates on the
storage entries as the change that would close the gap, in the RTL. The
RTL already gives each of those registers an enable (its write), which
synthesis maps to a multiplexer in front of the flip-flop. Synthesis can
map the same enable to a clock gate instead, with the same function, so
this run made the change in synthesis and left the RTL as it is.

1. Why Synthesis Had Inferred Few Gates
=======================================

The base's synthesis infers a gate for every enable that at least four
register bits share, and found only 15 (68 bits, run 22). The core and APB
resets reach the registers through the reset synchronizers and, in test
mode, through a multiplexer from the raw ports; the layout constraints
give those ports a bound and a hold exception. Under them synthesis takes
the reset nets as neither timed nor a reset, and keeps the enable
multiplexer of every register behind them. The recovered base's synthesis
reads ``constraints/synth_lp.sdc``: the layout constraints less those two
exceptions, so that the enables can get gates. Layout, the hand-off views
and the sign-off keep the full constraints, under which the raw reset
assertion stays asynchronous; the synthesis constraints time more paths
and relax none.

Synthesis then maps every enable that at least 32 register bits share to
gates (``LP_GATE_BITS`` in ``flow/lp/lp.mk``): 612 gates of at most eight
registers each, over 4,772 bits, as the synthesis tool splits them
(``tools/README.rst``). The threshold takes the storage entries, each a
word of 32 bits or more, and the other wide registers, and leaves the
narrow control registers on their multiplexers. The netlist has 56,458
cells against the base's 67,710: the enable multiplexers went. The RTL is
unchanged; the sign-off command's RTL check proves the new netlist
against it as it does the base's (section 4).

2. Two Layouts
==============

Both layouts keep run h's settings (runs 23 and 24) for all but the clock
tree, and were measured by the sign-off command's power check with the
locked workload, window, mode and corner, and by the own clock check.

**Layout cg3** built the clock tree as the base's is, net by net below
each gate, with the subtree padding of every gate. The inferred gates hang
below the unit gates and a few on ``clk`` and ``pclk``. Each unit's own
registers then came about 1 ns before those behind its inferred gates at
slow, and the subtree padding, which can only delay a gate's branch to
the latest sink, could not mend it. The power check gave about 88.5 mW,
but the own clock check failed at slow: insertion delay 2.833 ns (limit
2.7 ns) and skew 1.244 ns (limit 0.6 ns). The layout was not routed on;
its per-class table was not kept, as its build folder stood on a machine
that has since been replaced.

**Layout cg_src** (commit c15d288) lets the tree builder build from the
clock sources through every gate (``SIC_TREE_FROM_CLOCKS``), so that it
balances the branches behind the gates against the rest of the tree, and
pads only the unit and bank gates and the register branch after it
(``SIC_UNIT_GATES``, ``SIC_PAD_REGISTER_GATES`` in ``flow/config_lp.mk``).
Only the RTL's 16 unit and bank gates are unit gates beside the root; the
inferred gates on ``clk`` join the register branch. The own clock check
gave insertion delay 2.430 ns at slow and 1.039 ns at fast and skew
0.513 ns and 0.230 ns, within their limits, and the power check
88.014 mW. This is the recovered base of release 1.4; its whole sign-off
is run 26.

3. Power by Class and Timing by Class
=====================================

.. table:: Workload power by class, run h against cg_src (runs 22 to 26)

   ============ ======== ========= ======= ======= ======= ====== ====== =======
   Layout       Total    Registers Logic   Clock   Repair  Hold   Clock  SRAMs
                mW       mW        mW      tree    buffers delays gates  mW
                                           mW      mW      mW     mW
   ============ ======== ========= ======= ======= ======= ====== ====== =======
   base 1.2     108.786  47.450    20.660  18.695  7.278   0.049  0.120  14.498
   run h        103.618  47.427    20.878  13.603  6.968   0.097  -      14.473
   cg3          about    -         -       -       -       -      -      -
                88.5
   cg_src       88.014   36.335    18.054  10.456  6.545   0.176  1.907  14.471
   ============ ======== ========= ======= ======= ======= ====== ====== =======

.. table:: Cells of each class (runs 22 to 26)

   ============ =========== ======== =========== ======= ===========
   Layout       Synthesized Clock    Repair      Hold    Clock gates
                logic       tree     buffers     delays
   ============ =========== ======== =========== ======= ===========
   base 1.2     58,931      1,610    9,122       314     31
   run h        -           1,860    8,371       761     31
   cg_src       47,090      2,736    7,587       823     628
   ============ =========== ======== =========== ======= ===========

Run h's row is run 23's; its clock gates (0.12 mW in the base) were left
out of that table. Against run h, cg_src takes:

* registers -11.09 mW: the 4,772 bits behind the new gates stop drawing
  clock pin power while they hold (the registers' internal power is
  32.48 mW, against 44.17 mW in the base);
* clock tree -3.15 mW: the leaves behind a shut gate do not switch, and
  the tree holds 2,736 cells, more but smaller (1,507 ``inv_2`` leaf
  drivers; above the leaves ``buf_8`` and smaller but for two ``buf_16``);
* synthesized logic -2.82 mW: 11,841 fewer cells than the base's netlist,
  which run h kept, most of them the enable multiplexers;
* repair buffers -0.42 mW; hold delays +0.08 mW (823 cells);
* clock gates +1.79 mW: the 612 new gates' internal power on their clock
  pins.

By group the sign-off power check gives 36.33 mW sequential, 24.85 mW
combinational, 12.36 mW clock and 14.47 mW macro; by kind 58.83 mW
internal, 29.17 mW switching and 0.02 mW leakage (run 26). The
workload's window takes 37.34 uJ (base 46.15 uJ). By unit, with the cells
attributed as in run 22 (``scripts/power_table.py``), the storage fell
most against release 1.2's base: the lanes' replica FIFO from 13.10 to
9.25 mW, the detector from 3.31 to 1.09 mW, the code generator from 3.30
to 1.06 mW, the descriptor store from 1.97 to 0.85 mW and the writer from
0.96 to 0.25 mW. The DOUT registers' outputs (``dout_q``, 512 nets) draw
0.758 mW of switching.

.. table:: Timing with the fill grounded by class, run h against cg_src (own check, runs 24 and 26)

   ================================ ============ ============
   Class, worst slack (ns)          Run h        cg_src
   ================================ ============ ============
   Setup, slow: all                 +0.634       +0.342
   Lane complex gain                +0.767       +0.342
   Descriptor store                 +0.679       +0.397
   Clock-gate enables               +0.893       +0.435
   Arbiter registers                +0.697       +0.439
   Lane rotator                     +0.634       +0.452
   Lane interpolator                +0.869       +0.748
   Lane registers                   +0.810       +0.765
   S1 at A_ADDR                     +1.464       +0.862
   S2 SRAM read                     +0.920       +0.907
   Hold, fast: all                  +0.063       +0.069
   Port paths                       +0.078       +0.069
   Replica FIFO                     +0.063       +0.103
   Code generator                   +0.088       +0.100
   S1 at the strobes and A_DIN      +0.151       +0.114
   S1 at A_ADDR                     +0.133       +0.160
   S3 read return                   +0.160       +0.145
   ================================ ============ ============

Every class keeps a positive margin with the fill grounded. The setup
classes lost margin to the later and wider clock: the gain stage's worst
path (the rotator's output into the gain's difference) is back near the
base's +0.323 ns. With the fill grounded the flow's timing counts two
slew violations at slow (none at fast); the sign-off command's
electrical check, which reads its own extraction without the fill, passes
28 of 28 items, and the own check judges slack only (listed in the
README as a weakness).

4. Compare Points
=================

The sign-off command's RTL check proves all 131 outputs, every clock,
reset and macro input, and 8,259 of 8,747 registers' next states of the
new netlist against the RTL; 488 of 28,906 compare points rest on 20,000
random cycles, the same count as the base's release runs, with no
difference in 64 random runs. The record run on commit c15d288's layout
(``--record``, 2026-12-22) and the release run of run 26 gave the same
count.
