.. ===========================================================================
.. 23-power-layout.rst : layout runs of the power-recovered base
.. ===========================================================================

===============================================
Run 23: Layout Runs of the Power-Recovered Base
===============================================

The recovered base is the base revision's RTL, synthesized again at
8.333 ns by the project's synthesis step (``make lp-synth``; its netlist is
byte for byte the base's, ``build/flow/synth``) and laid out again by the
base's own stages in ``build/lp`` with the settings of
``flow/config_lp.mk`` (``make lp-layout``). Each run below was built in a
folder of its own from the settings of that moment, routed to the end (the
router finishes this block in about two minutes, so each run was routed
rather than judged at global route), and measured by the sign-off
command's power check alone on its final GDS and DEF
(``signoff run signoff/batangas_sic_lp.toml --only power -D layout=...``;
the workload, window, mode and corner of run 22), whose per-instance table
``scripts/power_table.py`` summed by class. Setup and hold are the flow's
own final timing (extracted, fill not extracted): func setup at slow, and
the worst hold at fast over func, shift and capture.

1. Runs and Results
===================

.. table:: Workload power by class and the flow's timing, each layout run (run 23)

   ===== ======== ========= ======= ======= ======= ====== ======= ========= =========
   Run   Total    Registers Logic   Clock   Repair  Hold   SRAMs   Setup     Hold
         mW       mW        mW      tree    buffers delays mW      slow ns   fast ns
                                    mW      mW      mW
   ===== ======== ========= ======= ======= ======= ====== ======= ========= =========
   base  108.786  47.450    20.660  18.695  7.278   0.049  14.498  +0.477 \* +0.064 \*
   a     108.536  48.522    17.185  19.198  8.898   0.089  14.475  -0.021    +0.045
   b     108.445  47.604    20.457  18.355  7.363   0.032  14.475  +0.179    +0.060
   c     107.479  47.717    20.682  17.446  6.940   0.060  14.475  +0.177    +0.049
   d     107.250  47.729    20.737  17.055  7.015   0.083  14.471  +0.596    +0.070
   e     107.145  47.694    20.739  16.774  7.163   0.131  14.475  +0.541    +0.070
   f     104.562  47.372    20.786  14.607  7.052   0.102  14.470  +0.773    +0.060
   g     -        -         -       -       -       -      -       +0.206    +0.049
   h     103.618  47.427    20.878  13.603  6.968   0.097  14.473  +0.721    +0.047
   ===== ======== ========= ======= ======= ======= ====== ======= ========= =========

\* The base's timing is the sign-off command's (run 17). Repair buffers
count the slew, fanout, capacitance and timing buffers; port buffers
(0.04 mW), clock gates (0.12 mW), ties and spares (0 mW) are left out of
the table.

.. table:: Cells of each class (run 23)

   ===== ========== =========== ============= ============
   Run   Clock tree Repair      Hold delays   Leaf drivers
         cells      buffers
   ===== ========== =========== ============= ============
   base  1,610      9,122       314           1,201
   a     1,705      12,888      435           1,213
   b     1,697      9,259       259           -
   c     1,595      8,350       442           1,152
   d     1,566      8,302       581           1,157
   e     1,542      8,397       843           1,130
   f     1,829      8,405       554           1,324
   h     1,860      8,371       761           1,380
   ===== ========== =========== ============= ============

2. What Each Run Changed, and Why
=================================

**Run a** (the cells that the flow adds, first try) took the kit's own
SRAM views, as the 133 MHz grade does, since the flow's copies give the
DOUT capacitance limit in farads and repair had buffered every DOUT net
(576 nets in the base's log, warning RSZ-9601); the grade's script that
puts each DOUT register in front of its SRAM pin; timing-driven global
placement; a setup margin of 0.5 ns; and the router's own pricing of
power on a VCD of the ports (2,048 clocks from the middle of the advance
window) with setup slack above the margin given to area and power. Repair
at placement fell from 5,816 to 1,406 buffers, but placement put in
11,118 timing buffers of its own (4,284 of synthesis's buffers taken out),
among them a string of about 45 inverters on ``desc_valid`` that left a
port path 0.021 ns short. The pricing played the 2,048 clocks from random
register states: it reported 16.4 mW for the base's global route, against
108.8 mW measured, with most clock gates shut. It was not used again.

**Run b** left placement as the base's, not timing-driven: the timing
buffers came back to 2,056 and slack to +0.179 ns. Power stayed within
0.3% of the base's. The slew repair at placement still put in 5,872
buffers for 748 slew, 158 fanout and 180 capacitance violations: the slew
and fanout trees are structural (section 3).

**Run c** (the clock network, first try) aimed the leaves at 95 ps in
place of the libraries' 83.6 ps, which would scale the base's routed
118.65 ps to about 135 ps. The clock tree fell by 0.9 mW, and the routed
clock slew at typical stayed at 116 ps at most (46 ps median). Power
recovery after the tree (``repair_timing -recover_power 100`` above a
0.5 ns margin) changed no cell: the path from test_mode to scan_out[7],
through the scan output gate, missed by 0.275 ns in the layout's free
test mode.

**Run d** dropped the pricing and the margin (timing repair as the
base's), put the scan output path out of the layout's timing after the
tree (``constraints/flow_lp.sdc``; test_mode is a constant in every
sign-off mode, as for the grade), and gave the clock nets a rule of double
spacing at the default width: the base's trunk rule doubles both, and in
the base's typical SPEF the nets above the leaves carry 13.2 pF of wire and
the leaves 14.5 pF, all switching every cycle. The rule on the 430 trunk
nets and 1,169 leaf nets took the tree down by a further 0.4 mW. Power
recovery ran but changed no cell: the router's setup repair had already
sized 7,267 cells down, and it took back each recovery step that it
tried. Setup rose to +0.596 ns.

**Run e** aimed the leaves at 180 ps. The tree builder kept them at
``inv_4`` and ``inv_8`` (878 and 107 of 1,130), and the routed slews stayed
at 46 ps median, 85 ps at 99% and 109 ps at most: the aim alone does not
size the leaves.

**Run f** named ``sg13g2_inv_2`` as the leaf driver. 1,319 of the 1,324
leaves took it; the routed clock slew at typical came to 74 ps median,
90 ps at 99% and 108 ps at most, against the 150 ps limit, and the tree to
14.607 mW (-4.09 mW against the base): the leaf drivers' input
capacitance falls by half, and with it the switching of the nets above
them (7.2 against 9.5 mW above the leaves), while the registers' internal
power did not rise with the slower edges (43.77 against 44.17 mW). Setup
+0.773 ns, hold +0.060 ns.

**Run g** was run f without the grade's DOUT move. That move doubles the
switching of the 512 DOUT registers' outputs (0.687 against 0.367 mW in
runs d and 22), which now run from the banks' edges to the crossbar. But
without it the arbiter's registers and the read path kept +0.206 ns, and
with the fill tied to ground one endpoint missed setup by 0.022 ns
(``u_writer.u_fifo.out_valid`` to ``u_arbiter.fill_q[12]``; the
recovered base's own grounded-fill check, ``make lp-check-fill``, failed on
it). Its power was not measured to the end (its build folder was rebuilt
beside the measurement), and the DOUT move stays.

**Run h** (the clock network, last try) built the levels above the leaves
of cells up to size 8 (``-buf_list``): in run f the 67 ``buf_16`` and 77
``inv_16`` above the leaves drew 4.1 of the 7.2 mW there, and their input
capacitance loads each level above them. The levels above the leaves took
93 ``buf_8`` and 227 ``inv_8`` instead, the tree fell to 13.603 mW
(-1.00 mW against run f) and the workload power to 103.62 mW. The own
clock check gave 2.342 / 0.992 ns of insertion delay and 0.413 / 0.206 ns
of skew at slow and fast (run f: 2.249 / 1.016 ns and 0.490 / 0.247 ns),
the routed clock slew at typical 71 ps median and 113 ps at most, and the
grounded-fill check +0.634 ns of setup and +0.063 ns of hold. The
recovered base keeps run h's settings, which ``flow/config_lp.mk`` and the
tool arguments hold, and ``make lp-layout`` rebuilds it in ``build/lp``.

3. What Limits the Figure
=========================

Run h reaches 103.62 mW, 5.17 mW (4.8%) below release 1.2's base and
5.72 mW above the 97.9 mW goal. The goal is missed.

* Registers, 47.43 mW: internal power, almost all on the clock pins of
  8,738 scan flip-flops behind the RTL's 31 gates (run 22). No layout step
  changes it.
* SRAMs, 14.47 mW: the workload's accesses.
* Synthesized logic, 20.88 mW: 98.8% of size 1, and synthesis for area
  gave the same netlist (run 22).
* Repair buffers, 6.97 mW: the slew trees into the SRAM inputs (0.595 ns
  limit) and the fanout trees of the kit's limit of 8 (the crossbar's
  select decodes, the DOUT registers' fanout to four lanes and the
  detector). They fell by 0.31 mW.
* Clock tree, 13.60 mW, of which about 4.4 mW is the registers' clock pin
  load.

The means of section 13 gave 5.2 mW in all, within the 4 to 7 mW budgeted
in run 22: the clock network 5.1 mW, the cells that the flow adds 0.3 mW,
sizing none beyond the router's own repair, and the bus wire none
measurable (the DOUT move added 0.3 mW and is kept for timing). The change
that would close the gap lies in the RTL: clock gates on the storage
entries (run 22, about 10 mW by estimate).

4. Timing of Run f, and Grounded Fill
=====================================

See run 24, which signs off the layout that ``make lp-layout`` builds with
run h's settings.
