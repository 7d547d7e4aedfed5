.. ===========================================================================
.. 19-grade-133-layout.rst : the 133 MHz grade's layout
.. ===========================================================================

==========================================
Run 19: Layout of the 133 MHz Speed Grade
==========================================

The grade is the base revision's RTL synthesized again for a 7.5 ns core
clock and laid out in the base revision's outline and pins
(``make grade-layout``, settings in ``flow/config_133.mk``, hooks in
``flow/grade_133``). Six placements and trees were judged at global route,
each with every fix that the paths of the one before justified, and the
sixth was routed. Run 18 is the starting point.

1. What Each Run Changed
========================

The first run took the base's stages and settings unchanged but for the
7.5 ns constraints, the base outline given to the floorplan, the scan
outputs gated with ``test_mode`` in the stitch, and a designed skew on
each bank's DOUT registers. The table gives the global-route figures of
each run at the slow corner (setup) and the fast corner (hold), and the
clock spread as the own clock check counts it, from the earliest early to
the latest late arrival.

.. table:: Global-route figures of the grade's runs (run 19)

   ===== ================================================ =============== ========= ========
   Run   Change                                           Setup WNS / TNS Hold WNS  Spread
   ===== ================================================ =============== ========= ========
   1     7.5 ns, base outline, gated scan outputs,         -0.208 / -5.48  +0.100    0.753
         DOUT skew sized to +0.12 ns of read slack
   2     DOUT registers at their pins, descriptor          -0.006 / -0.01  +0.094    0.566
         store's clock pin to its DOUT registers
   3     skew sized to +0.32 ns, subtree bound 0.15 ns,    -0.045 / -4.36  +0.072    0.638
         timing-driven placement, test_mode path
   4     the kit's SRAM views                              +0.240 / 0      +0.080    0.650
   5     pads on every early leaf (taken back)             +0.215 / 0      +0.094    0.839
   6     register-level clock gates at their registers     +0.239 / 0      +0.100    0.503
   ===== ================================================ =============== ========= ========

The read path of the first run passed two or three buffers between DOUT
and its register, 0.46 ns in all (bank 5, 300 um of wire), as in
release 1.2 (run 18). The placer spreads a bank's 64 DOUT registers along
the channel with no regard to their own pins. In run 2 each DOUT register
is moved in front of its pin, just outside the macro's halo, before the
tree (``flow/grade_133/clock_tree.tcl``), and the read slack without skew
rose to +0.11 to +0.12 ns after the tree. The descriptor store's clock pin,
which came 0.5 ns before the rest of the tree, is brought to its DOUT
registers as in the base.

Run 3 found the buffers back on every DOUT net, three deep, put there by
repair at global route. The flow's copies of the SRAM Liberty give the
DOUT capacitance limit as 6.4e-14 pF, so every DOUT net broke it. Run 4
takes the kit's own views, which differ in that line alone, and the read
path met timing from then on. The flow mode leaves ``test_mode`` free, and
its path through the scan output gate of the pclk chain was bounded as a
clk to pclk crossing (-0.43 ns), which held the repair's attention. It is
a false path in the grade's flow constraints alone, because ``test_mode``
is a constant in every sign-off mode. Run 4 was also built with a subtree
bound of 0.3 ns beside the 0.15 ns of run 3: both gave the same tree to
the picosecond, so the bound does not set the spread here.

The spread of runs 3 and 4 came from the writer's subtree, whose earliest
sink was 0.5 ns early. Run 5 padded every leaf of the clock that lay more
than half a pad under the latest sink, which added 915 pads and raised the
spread to 0.839 ns, so it was taken back. The cause was two
register-level clock gates of the sample registers, which drive their four
registers without a tree. The placer had put one 800 um from its
registers, with a clock slew of 1 ns. Run 6 moves each such gate to the
centre of its registers before the tree, and the spread fell to 0.503 ns
with the designed skew in it.

2. The DOUT Skew
================

After the tree and the balance of the gate subtrees, each bank's read
slack is measured, and its DOUT registers get one buffer a leaf and the
pads that bring them a delay of 0.30 ns less the slack, at most 0.25 ns.
The SRAM clock pins are not moved. The table gives the figures of run 6
after the tree, with placement parasitics.

.. table:: DOUT skew of run 6 at the tree, slow corner

   ==== ============ ============ ============ =============
   Bank Read slack   SRAM clock   DOUT clock   Read slack
        before (ns)  (ns)         after (ns)   after (ns)
   ==== ============ ============ ============ =============
   0    +0.110       1.908        2.088        +0.285
   1    +0.115       1.900        2.089        +0.255
   2    +0.108       1.850        2.027        +0.283
   3    +0.114       1.918        2.099        +0.291
   4    +0.112       1.901        2.077        +0.284
   5    +0.120       1.863        2.049        +0.294
   6    +0.113       1.908        2.094        +0.289
   7    +0.110       1.833        2.008        +0.283
   ==== ============ ============ ============ =============

The designed skew is therefore 0.16 to 0.19 ns, under the 0.20 to 0.25 ns
that finding SG-1 of the Review of the Speed Grade Plan sized from the
released layout, because the DOUT registers now stand at their pins. S3,
which pays for it, keeps +1.055 ns at worst (the detector's read data).

3. S1 and the Hold Repair
=========================

The tree's repair step prints the worst setup at slow and hold at fast
into each class of bank SRAM input before and after it repairs. Before it,
A_ADDR of banks 4 and 7 missed setup by 1.03 ns and A_DIN missed hold by
up to 0.162 ns. After it, A_ADDR has +1.015 ns of setup at worst
(bank 0) and every input has hold. The routed figures are in section 4.

.. table:: Worst bank SRAM input slack around the tree's repair, run 6, ns (setup slow / hold fast)

   ======= ================= =================
   Class   Before repair     After repair
   ======= ================= =================
   A_ADDR  -1.030 / +0.257   +1.015 / +0.235
   A_DIN   +0.549 / -0.162   +1.343 / +0.107
   A_MEN   -0.131 / +0.787   +1.109 / +0.622
   A_WEN   +1.472 / +0.512   +2.143 / +0.514
   A_REN   +1.392 / +0.554   +2.903 / +0.609
   ======= ================= =================

4. The Routed Grade
===================

Run 6 routed with no violation and no antenna break, and the final stage
filled it and extracted it. The flow's own timing of every mode follows,
with the per-bank slacks that ``make timing-classes`` wrote on the final
database.

.. table:: Flow timing of the routed grade (run 19)

   =================== ============= ==========
   Mode                Setup slow    Hold fast
   =================== ============= ==========
   func, 7.5 ns        +0.262        +0.045
   shift, 40 ns        +26.169       +0.045
   capture, 40 ns      +26.169       +0.045
   func, fill grounded +0.256        +0.050
   =================== ============= ==========

The worst hold of func mode is ``A_DIN`` of bank 2 (+0.045 ns). With the
fill tied to ground, setup lost 6 ps, where release 1.2 lost 152 ps: the
worst paths of the grade are the DOUT nets, a few microns long.

A one-off query of the 1,267 endpoints under +1.5 ns of slack, on release
1.2 at 7.5 ns (run 18) and on the grade, gives the worst slack of each
class. It is no make target.

.. table:: Worst setup slack by class at slow, func, 7.5 ns, ns

   ============================ ============ ============
   Class                        Release 1.2  Grade
   ============================ ============ ============
   S2 SRAM read                 -0.358       +0.262
   Lane complex gain            -0.356       +0.317
   Arbiter registers (S1)       -0.229       +0.517
   Lane interpolator            -0.086       +0.710
   Clock-gate enables           +0.029       +0.473
   Lane rotator                 +0.046       +0.499
   Port paths                   +0.190       +0.364
   Descriptor SRAM read         +0.365       +0.662
   S1 at A_ADDR                 +0.403       +0.908
   S1 at the strobes and A_DIN  +0.658       +0.897
   S3 read return               over +1.5    +1.055
   ============================ ============ ============

The complex gain and the arbiter gained from synthesis at 7.5 ns and from
timing-driven placement. The grade's synthesis met 7.5 ns by its own
estimate with 0.25 ns to spare for 254 more cells than the base's. Every class has at least +0.26 ns, so no class
needed a second or third attempt.

.. table:: Size of the grade against the base (run 19)

   ============================ ============ ============
   Figure                       Base 1.2     Grade
   ============================ ============ ============
   Synthesized cells            67,719       67,973
   Synthesized area (um2)       2,277,248    2,280,572
   Design area, final (um2)     2,539,259    2,532,411
   Utilization, final           53%          53%
   Router violations            0            0
   ============================ ============ ============

5. What Was Not Run
===================

Runs 1 to 5 stopped at global route. The figures above are the flow's own,
whose extraction leaves the fill out but for the grounded-fill row. The
sign-off command's run of the grade is run 20.
