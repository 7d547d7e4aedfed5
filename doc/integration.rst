.. ===========================================================================
.. integration.rst : integration notes for the chip team
.. ===========================================================================

==============================
Batangas-SIC Integration Notes
==============================

1 Design
========

``batangas_sic`` is a hard block in IHP SG13G2. Its core runs on ``clk`` at
120 MHz and its APB slave on ``pclk``, and it contains four replica lanes,
eight RM_IHPSG13_1P_512x64_c2_bm_bist window banks and one
RM_IHPSG13_1P_256x64_c2_bm_bist descriptor store. The ports and registers
are given in the Batangas-SIC Interface and the design in the Batangas-SIC
Specification.

The block is delivered in two revisions, built from the same RTL and held
to the same sign-off limits. The RTL was frozen at commit 9dbbdf4 and has
since changed only for a reason that a test or report gave (Batangas-SIC
Specification, section 12). This is release 1.7: the base revision is the
layout of run 30 and the narrowed revision that of run 31, each with the
metal-only fix of release 1.2 that holds every scan output at 0 outside
test (section 7.3), and both hold spare cells and fill (section 2). The
narrowed revision gives up a strip of 5% of the width on the east edge to
the detector slice of the next stepping. It keeps the netlist logic, macro
places and west, north and south pins of the base, and differs from it only
in buffering and sizing, which the frozen check of its sign-off tests
(section 8). Both pass every check of the sign-off command at the release
bars, which run the IHP deck's main rules. The density rules run in a
configuration of their own on the same filled GDS, where only the kit's
density rule on TopMetal2 (TM2.c), which the block leaves to the chip,
stays open (section 2.4). The deck's extra rules, which a release leaves
out above 10,000 cells, last ran on the layouts of release 1.1, which both
passed them (run 13).

Figures below come from run 30 for the base and run 31 for the narrowed
revision unless another run is named. The base's layout is built in
``build/flow`` and its fixed layout in ``build/scan_out/base``, the
narrowed revision's in ``build/narrow`` and ``build/scan_out/narrow``; the
own checks write to ``build/checks`` and ``build/checks_narrow``, and the
sign-offs to ``build/signoff/batangas_sic`` and
``build/signoff/batangas_sic_narrow``. Coordinates are in
micrometres, with x to the east and y to the north from the lower left
corner of the die.

2 Outline
=========

2.1 Die and core
----------------

Both revisions have the same height, core margins and row height. The
narrowed die ends 141.60 um further west, which is the 5% strip rounded up
to whole placement sites of 0.48 um, so its core is 5,506 sites wide. The
base outline is derived in the Batangas-SIC Specification, section 8.1.

.. table:: Outline of both revisions

   ================================== ======================= =======================
   Quantity                           Base                    Narrowed
   ================================== ======================= =======================
   Die width                          2,824.80 um             2,683.20 um
   Die height                         1,765.26 um             1,765.26 um
   Die area                           4,986,506 um2           4,736,546 um2
   Core, x                            20.16 to 2,804.64 um    20.16 to 2,663.04 um
   Core, y                            18.90 to 1,746.36 um    18.90 to 1,746.36 um
   Core margins, east and west        20.16 um                20.16 um
   Core margins, north and south      18.90 um                18.90 um
   Core area                          4,810,078 um2           4,565,469 um2
   Utilization (cells and macros)     52.7%                   55.8%
   ================================== ======================= =======================

The sign-off configuration of the narrowed revision holds its die area to at
most 0.95 of the base die area, which is 4,737,181 um2.

2.2 Macros
----------

The macros are fixed at the same places in both revisions. The table gives
the lower left corner and orientation of each, as written in the DEF. A
window bank is 784.48 x 191.34 um and the descriptor store
784.48 x 118.78 um.

.. table:: Macro places

   ============================================ =========== =========== ===========
   Instance                                     x (um)      y (um)      Orientation
   ============================================ =========== =========== ===========
   u_arbiter.g_bank[0].u_bank.u_sram.u_sram     20.16       332.64      FS
   u_arbiter.g_bank[1].u_bank.u_sram.u_sram     20.16       665.28      N
   u_arbiter.g_bank[2].u_bank.u_sram.u_sram     20.16       899.64      FS
   u_arbiter.g_bank[3].u_bank.u_sram.u_sram     20.16       1,232.28    N
   u_arbiter.g_bank[4].u_bank.u_sram.u_sram     1,838.88    332.64      FS
   u_arbiter.g_bank[5].u_bank.u_sram.u_sram     1,838.88    665.28      N
   u_arbiter.g_bank[6].u_bank.u_sram.u_sram     1,838.88    899.64      FS
   u_arbiter.g_bank[7].u_bank.u_sram.u_sram     1,838.88    1,232.28    N
   u_desc.u_ram.u_sram                          929.28      1,625.40    N
   ============================================ =========== =========== ===========

The east bank column ends at x = 2,623.36 um, 59.84 um inside the narrowed
die edge.

2.3 Spare cells
---------------

Both revisions hold the same 756 spare cells and 189 tie cells, by name and
place, for a metal-only fix in a later stepping. They stand in nine groups
of 84 cells (16 ``sg13g2_inv_2``, 16 ``sg13g2_nand2_1``, 16
``sg13g2_nor2_1``, 12 ``sg13g2_buf_2``, 12 ``sg13g2_mux2_1`` and 12
``sg13g2_dfrbpq_1``) with 21 ``sg13g2_tielo`` each. Every input, the
flip-flops' clock and reset pins included, is tied low by a tie cell of
the group, outputs are open, the cells are fixed and don't-touch, and no
spare is in a scan chain (Batangas-SIC Specification, section 8.5). The
table gives the lower left corner of each group in release 1.7, which
spans about 65 x 23 um.

.. table:: Spare cell groups

   ========= ==================================== =========== ===========
   Group     Unit                                 x (um)      y (um)
   ========= ==================================== =========== ===========
   lane0     ``g_lane[0]``                           1,464.00    1,243.62
   lane1     ``g_lane[1]``                           2,035.20      567.00
   lane2     ``g_lane[2]``                           1,591.68      737.10
   lane3     ``g_lane[3]``                             891.84      359.10
   arbiter   ``u_arbiter``, arbiter and crossbar     1,264.80      835.38
   writer    ``u_writer``                              939.84      661.50
   desc      ``u_desc``                              1,103.04    1,553.58
   det       ``u_det``                               1,728.48      166.32
   regs      ``u_regs``, ``u_csr``, ``u_done``         465.60    1,523.34
   ========= ==================================== =========== ===========

2.4 Fill
--------

The block carries its own metal fill on Metal1 to TopMetal1, and Activ fill
where no cell stands. TopMetal2 holds no fill and no other shape of the
block. The metal fill is placed on the routed database by the flow's
density fill, so it is in the final database, the DEF (``FILLS``) and the
GDS alike, on datatype 22 of each layer. The Activ fill is added to the GDS
alone, in its top cell, in the core margins and the macro halos, and keeps
1.50 um from the die edge. The metal fill stays inside the core, so it
keeps at least 18.90 um from the die edge and the signal pins, and 4.90 um
from the TopMetal1 supply pins.

.. table:: Fill shapes of the base (fill areas of release 1.2, run 12)

   ========== ================== ================ ================ =================
   Layer      Shapes (um)        Space (um)       Clear of (um)    Fill area (um2)
   ========== ================== ================ ================ =================
   Activ      5 x 5              0.50             1.50 (cells)     500,000
   Metal1     5 x 5 to 1 x 5     0.50             0.80             681,161
   Metal2     5 x 5 to 1 x 5     0.50             0.50             1,195,934
   Metal3     5 x 5 to 1 x 5     0.50             0.80             850,054
   Metal4     5 x 5 to 1 x 5     0.50             0.80             1,424,925
   Metal5     5 x 5 to 1 x 5     0.50             0.80             1,968,695
   TopMetal1  10 x 5             3.00             4.90             1,163,750
   ========== ================== ================ ================ =================

The density rules of the kit judge a filled chip, so the sign-off runs
them in a configuration of their own, the density configuration, on the
same filled GDS and database as each revision's release configuration and
with the same limits. ``make signoff`` runs it for all four builds after
the release runs, which hold the deck's main rules (and its extra rules in
every run but a release). Every density rule passes in every build except
TM2.c, which wants at least 25% TopMetal2 over the block: TopMetal2 is the
chip's, the block leaves it empty, and TM2.c stays open as a fault of the
sign-off command (``tool:``) that the chip's own TopMetal2 fill over the
block must meet. The narrowed revision, the 133 MHz grade and the
power-recovered base fill Metal3 to 0.50 um of other metal instead of
0.80 um, because their routing leaves less of their outline free on
Metal3: with 0.80 um the narrowed revision of release 1.5 had 34.85%
(M3.j, run 28). The table gives each layer's global density on the filled
GDS of release 1.7 from the density configuration.

.. table:: Global density of the filled GDS of release 1.7, density configuration (run 31)

   ========== ============ ============ ============ ============ ============ ============
   Layer      Kit's range  Base         Narrowed     Grade        Rec. base    Rule
   ========== ============ ============ ============ ============ ============ ============
   Activ      35 to 55%    39.17%       39.87%       39.15%       38.92%       pass
   GatPoly    15% or more  20.55%       19.75%       20.62%       20.92%       pass
   Metal1     35 to 60%    38.64%       39.36%       39.05%       39.43%       pass
   Metal2     35 to 60%    39.01%       37.08%       38.45%       40.42%       pass
   Metal3     35 to 60%    36.80%       37.67%       38.27%       39.68%       pass
   Metal4     35 to 60%    45.52%       44.06%       45.76%       46.18%       pass
   Metal5     35 to 60%    51.19%       50.35%       51.46%       50.81%       pass
   TopMetal1  25 to 70%    48.99%       48.99%       48.99%       48.99%       pass
   TopMetal2  25 to 70%    0.00%        0.00%        0.00%        0.00%        TM2.c, open
   ========== ============ ============ ============ ============ ============ ============

Metal3 has the thinnest margin, 1.80 points in the base, and Metal2 2.08
points in the narrowed revision. The deck's windowed density rules pass on
every layer as well.

The extraction of the flow and the SPEF of the hand-off leave the fill out.
With every fill shape tied to ``VSS``, which couples more than floating
fill, the setup slack of func mode at slow falls from +0.476 to +0.357 ns
in the base (run 30) and from +0.425 to +0.391 ns in the narrowed
revision (run 31), and the hold slack at fast goes from +0.061 to
+0.071 ns and from +0.064 to +0.061 ns. In the 133 MHz grade setup falls
from +0.219 to +0.159 ns and hold goes from +0.028 to +0.043 ns, and in
the recovered base setup goes from +0.580 to +0.478 ns and hold from
+0.029 to +0.058 ns (run 30). A chip that extracts the block with its fill
should expect about that. The chip's TopMetal2 over the block couples
to the TopMetal1 fill as well, which no run of the block covers.

3 Pins
======

3.1 Signal pins
---------------

The block has 313 signal pins. West and east pins are on Metal3 at a pitch
of 2.10 um, each shape 0.72 um deep from the die edge and 0.20 um wide.
North and south pins are on Metal2 at a pitch of 1.92 um, each shape 0.20 um
wide and 0.72 um deep. The pin file of each revision
(``batangas_sic.pins.tcl`` in its build folder) gives the centre of every
shape.

The table lists the pin groups by edge. Ports within a group are placed in
the order given, from south to north on the west and east edges and from
west to east on the north and south edges. Bus bits follow the same
direction from bit 0.

.. table:: Signal pins by edge and interface (base revision)

   ====== ========== ============================================= ===== ======= ========================
   Edge   Interface  Ports in order                                Pins  Layer   Span (um)
   ====== ========== ============================================= ===== ======= ========================
   West   Sample     smp_data, smp_valid                           33    Metal3  y 122.22 to 189.42
   West   APB        pslverr, pready, prdata, pwdata, pwrite,      83    Metal3  y 1,518.72 to 1,690.92
                     penable, psel, paddr, presetn, pclk
   North  Descriptor desc_valid, desc_ready, desc_addr, desc_data  74    Metal2  x 1,251.36 to 1,391.52
   South  Test       scan_en, test_mode, scan_in, scan_out         18    Metal2  x 689.76 to 722.40
   South  Clock      clk, rst_n                                    2     Metal2  x 1,411.68 to 1,413.60
   South  Done       done_valid, done_slot, done_flags             8     Metal2  x 1,453.44 to 1,466.88
   East   Detector   det_req_valid, det_req_ready, det_req_addr,   95    Metal3  y 57.12 to 254.52
                     det_rsp_valid, det_rsp_ready, det_rsp_data,
                     det_rsp_miss, det_head
   ====== ========== ============================================= ===== ======= ========================

No register reads ``pwdata[31]``, because no register has a writable bit 31.

3.2 Pins in the narrowed revision
---------------------------------

All 218 west, north and south pins lie west of the strip and keep their
places, layers and sizes in the narrowed revision. The 95 detector pins keep
their layer, size, order and y, and move west with the edge by 141.60 um, so
their centres lie at x = 2,682.84 um instead of 2,824.44 um. Both statements
were checked between the pin files (``build/flow/batangas_sic.pins.tcl`` and
``build/narrow/views/batangas_sic.pins.tcl``, the second read back from the
routed narrowed layout) and between the pin shapes of the two abstract LEFs.
Routes to the west, north and south pins therefore need no change when one
revision replaces the other.

4 Supply and Power Grid
=======================

4.1 Grid and supply pins
------------------------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM periphery and
array supplies are joined to ``VDD`` inside the block. Signals are routed on
Metal1 to Metal5, the grid uses Metal5 and TopMetal1, and TopMetal2 is left
to the chip.

.. table:: Grid layers

   ========== =========== ============ ============================================
   Layer      Runs        Width        Use
   ========== =========== ============ ============================================
   Metal1     east-west   0.44 um      rails along the standard-cell rows
   Metal5     east-west   1.00 um      one strap pair every 40 rows (151.20 um)
   Metal5     east-west   2.00 um      straps at 20 um pitch over each SRAM
   TopMetal1  north-south 10.00 um     straps and supply pins, 75.60 um pitch a net
   ========== =========== ============ ============================================

The TopMetal1 straps are the supply pins of the block. Each runs over the
core height, from y = 18.27 um (VSS) or 18.68 um (VDD) to 1,746.58 um or a
little beyond. A VDD strap lies 18 um east of its VSS strap, with 8 um
between them. The abstract LEF obstructs Metal1 to Metal5 over the whole die.
On TopMetal1 it holds the supply pins and obstructs every gap between them,
2 um clear of each pin, because the block's TopMetal1 fill lies there
(section 2.3). Chip wiring therefore crosses the block on TopMetal2. The
chip's TopMetal2 straps should run east and west over the block and drop
onto the TopMetal1 pins along their length.

.. table:: TopMetal1 supply pins

   ============================ ============================ ============================
   Figure                       Base                         Narrowed
   ============================ ============================ ============================
   Straps per net               37                           35
   First VSS strap, x           28.76 to 38.76 um            28.76 to 38.76 um
   First VDD strap, x           46.76 to 56.76 um            46.76 to 56.76 um
   Last VSS strap, x            2,750.36 to 2,760.36 um      2,599.16 to 2,609.16 um
   Last VDD strap, x            2,768.36 to 2,778.36 um      2,617.16 to 2,627.16 um
   ============================ ============================ ============================

The narrowed straps stand at the same x as the first 35 pairs of the base,
so the narrowed revision lacks only the two easternmost pairs. The figures
are read from the abstract LEF of each revision.

4.2 Static IR drop
------------------

The limit of 3% per rail holds for the chip as a whole, and the drop of the
block adds to that of the chip grid above it. The sign-off command measured
the static drop of the block at the typical corner (1.20 V) with the
activity of the workload run. Its analysis feeds every TopMetal1 pin shape
ideally along its full length, so the figure is an estimate of the share of
the block alone, from the TopMetal1 pins down to the cells. The drop in the
chip's TopMetal2 grid, in the vias onto the pins and along each strap
between the chip's feed points comes on top.

.. table:: Static IR drop, block share

   ============================ ============================ ============================
   Figure                       Base (run 30)                Narrowed (run 31)
   ============================ ============================ ============================
   VDD                          0.610 mV (0.051%)            0.670 mV (0.056%)
   VSS                          0.637 mV (0.053%)            0.686 mV (0.057%)
   Left to the chip grid        2.95% (35.4 mV at 1.20 V)    2.94% (35.3 mV at 1.20 V)
   ============================ ============================ ============================

The grid was sized by hand for 0.24 A with each strap fed only at its north
and south ends. On that estimate the worst TopMetal1 strap drops a further
5.9 mV (0.55%), which no run has measured.

4.3 Power
---------

Power is given at the typical corner. Full load is the workload run of the
bench over its advance window, and idle is the idle run, with samples
stopped and no descriptors.

.. table:: Power at typical

   ========================================== ====================== ======================
   Figure                                     Base (run 30)          Narrowed (run 31)
   ========================================== ====================== ======================
   Full load, whole block (sign-off)          108.6 mW               110.7 mW
   Full load, SRAMs (sign-off)                14.5 mW                14.5 mW
   Full load, clock network (sign-off)        18.2 mW                20.1 mW
   Full load, standard cells (idle script)    81.2 mW                83.4 mW
   Idle, standard cells (idle script)         1.98 mW                2.08 mW
   Idle over full load, standard cells        2.4%                   2.5%
   ========================================== ====================== ======================

The idle power script works from simulations of its own, so its full-load
figures lie below those of the sign-off command. Its ratio of idle to full load is the figure held to the
limit of 15%. The script writes its results to ``build/checks/power`` for
the base and ``build/checks_narrow/power`` for the narrowed revision.

5 Clocks
========

5.1 Clock ports
---------------

``clk`` and ``pclk`` are asynchronous in every mode. Uncertainty is 0.25 ns
for setup and 0.05 ns for hold on both, with derates of 5% early and late on
cells and nets.

.. table:: Clocks

   ===== ===================== ============ ============ ============
   Clock Pin                   func period  shift        capture
   ===== ===================== ============ ============ ============
   clk   south, x 1,411.68     8.333 ns     40 ns        40 ns
   pclk  west, y 1,690.92      20 ns        40 ns        40 ns
   ===== ===================== ============ ============ ============

5.2 Tree and clock gates
------------------------

``clk`` enters at the centre of the south edge, where an input buffer drives
the trunk to a root buffer at the centre of the die. In the narrowed
revision the root moves with the centre to x = 1,341.6 um while the pin
stays in place. The root drives three branch buffers. One feeds the unit
gates of the four lanes, the arbiter, the writer, the detector port and the
descriptor store, one feeds the eight bank gates, and one feeds the 222
registers that no gate covers. The sixteen unit gates (sg13g2_slgcp_1) stand
in two columns 12 um either side of the root, and their enables are ORs of
registered signals, to which the writer, descriptor-store and detector-port
gates add their port's valid within its input budget (Batangas-SIC
Specification, section 5.5). Synthesis adds
15 register-level gates of four or more flip-flops, seven below the unit
gates and eight on ``pclk``. A register-level gate drives its flip-flops
without a tree, and one whose flip-flops spread over more than 100 um
drives them through one buffer at their centre (two gates in the base and
one in the narrowed revision of release 1.7).
``pclk`` has a tree of its own from its west pin.

The clock tree script takes the latest late arrival against the earliest
early one with the 5% derates, so its figures read above those of the
sign-off command. The sign-off command gives the mean arrival at the
registers, which is also the reference of the port budgets (section 6).

.. table:: Insertion delay and skew (ns)

   ========================================= ====== ========= ========= ============ ============
   Figure                                    Limit  Base slow Base fast Narrowed     Narrowed
                                                                        slow         fast
   ========================================= ====== ========= ========= ============ ============
   clk insertion delay, clock tree script    2.7    2.028     0.897     2.070        0.935
   clk skew, clock tree script               0.6    0.409     0.197     0.380        0.225
   clk mean arrival, sign-off                none   1.839     0.809     1.886        0.834
   pclk mean arrival, sign-off               none   0.464     0.204     0.473        0.212
   clk port register skew, sign-off (func)   0.5    0.134     0.073     0.108        0.085
   ========================================= ====== ========= ========= ============ ============

The base figures of the clock tree script are in ``build/checks/clocks`` and
those of the narrowed revision in ``build/checks_narrow/clocks``. The
sign-off command also reports a skew of 0.228 ns and a clock pin slew of
107.4 ps at typical (limit 150 ps) for the base (run 30), and 0.192 ns and
91.0 ps for the narrowed revision (run 31).

5.3 Idle
--------

With samples stopped and no descriptors, each unit gate closes on its
enable, and only the clock root, the gates, the APB side, the core registers
and the done queue keep toggling. No register setting is needed for this.
The idle standard-cell power is 2.4% of that at full load in the base and
2.5% in the narrowed revision (limit 15%, section 4.3). The unit gates
take ``scan_en`` as their test enable, so ``scan_en`` held high opens them
all and the idle saving is lost.

6 Port Budgets
==============

A budget is the delay that the chip may spend outside the block. It is
counted from the clock edge at the registers of the block, taken as their
mean arrival at each corner (section 5.2), and not from the clock pin. The
chip tree should therefore reach the ``clk`` pin earlier than the chip
registers by the insertion delay of the block. Inputs are driven by an
sg13g2_buf_2, outputs drive 20 fF and fanout is limited to 8, in all modes.
Minimum delays are zero, so each side must meet hold with its own delay
alone.

The table gives the budgets in func mode.

.. table:: Port budgets, func mode (ns)

   ============ ================================== ===== ===== ============== ==============
   Interface    Ports                              Edge  Clock Input max/min  Output max/min
   ============ ================================== ===== ===== ============== ==============
   Sample       smp_valid, smp_data                west  clk   3.3 / 0        none
   Descriptor   desc_valid, desc_addr, desc_data,  north clk   4.5 / 0        4.5 / 0
                desc_ready
   Detector     det_*                              east  clk   3.8 / 0        3.8 / 0
   Burst done   done_valid, done_slot, done_flags  south clk   none           4.2 / 0
   APB          paddr, psel, penable, pwrite,      west  pclk  8.0 / 0        8.0 / 0
                pwdata, prdata, pready, pslverr
   Test         scan_en, test_mode                 south clk   held low       none
   Scan         scan_in[6:0], scan_out[6:0]        south clk   held low       held at 0
   Scan         scan_in[7], scan_out[7]            south pclk  held low       held at 0
   Reset        rst_n, presetn                     south clk,  asynchronous   none
                                                   west  pclk
   ============ ================================== ===== ===== ============== ==============

In the shift and capture modes each port has 8.0 ns of the 40 ns period as
input or output budget against its clock, with minimum delays of zero.
In func mode ``test_mode`` is 0, so every ``scan_out`` is held at 0 and has
no timed path there. All port paths meet their budgets in all modes and
corners (runs 30 and 31). The worst at slow in func mode runs from
``desc_addr`` to the descriptor store's write select, with +0.517 ns of
slack in the base and +0.425 ns in the narrowed revision, where it is the
worst path of the block. The worst output at slow is ``det_head[9]`` in
the base, with +1.187 ns, and ``done_slot[5]`` in the narrowed revision,
with +1.308 ns. At fast, the ``smp_data`` inputs hold by +0.075 ns in the
base and +0.086 ns in the narrowed revision.

7 Resets, Test Mode and Scan
============================

7.1 Resets
----------

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer on its clock, so logic leaves reset on the
second rising edge after the reset input rises. What each reset does alone
is given in the Batangas-SIC Interface, section 2.

.. table:: Resets

   ======== ===== ===============================================================================================================================
   Port     Clock Synchronizers
   ======== ===== ===============================================================================================================================
   rst_n    clk   one on ``clk``; on ``pclk`` one that asserts at once and a second of its output; and one of that second one's output on ``clk``
   presetn  pclk  one on ``pclk``
   ======== ===== ===============================================================================================================================

In func mode the chip need not time either reset to a clock. The raw
assertion is bounded to one core period inside the block and has no hold
check, and the release is timed inside on each clock. With ``test_mode``
high the reset synchronizers are bypassed, so the tester drives both resets as
inputs within the 8 ns budget of the test modes.

The detector, the re-encoder and the logic that takes done records must be
reset with ``rst_n``, because a core reset drops their outstanding
requests, held write and running bursts without a response or record.

The bypass of one synchronizer (the core reset's copy on ``pclk``) is built
of an AND-OR-invert gate, for which synthesis warns that it may pulse when
its select and one input change together (MAP-008). The block relies on
this rule, which the chip must keep: ``test_mode`` changes only while
``rst_n`` and ``presetn`` are both low, from at least one ``pclk`` period
before the change to at least one ``pclk`` period after it. Both inputs of
every bypass are then low and its output stays asserted (Batangas-SIC
Specification, section 7).

7.2 Modes
---------

``test_mode`` and ``scan_en`` select the mode. In functional use both must
be held low. Func mode timing takes ``scan_in`` as low as well, but
``scan_in`` reaches only the scan multiplexers, which a low ``scan_en``
deselects.

.. table:: Modes

   ======= ========= ======= ================================================
   Mode    test_mode scan_en Use
   ======= ========= ======= ================================================
   func    0         0       normal operation
   shift   1         1       all chains shift at 25 MHz on clk and pclk
   capture 1         free    capture, with scan_en driven by the tester
   ======= ========= ======= ================================================

7.3 Scan chains
---------------

The block has eight chains of scan flip-flops (sg13g2_sdfrbpq_1, some sized
up to sg13g2_sdfrbpq_2), 8,742 in all. Chain ``n`` runs from ``scan_in[n]``
to ``scan_out[n]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``pclk``, so the tester must clock both during shift. A full load takes
1,237 shift cycles, or 49.5 us at 40 ns.

.. table:: Scan chains

   ======= ===== ========
   Chain   Clock Flops
   ======= ===== ========
   0       clk   1,237
   1       clk   1,237
   2       clk   1,237
   3       clk   1,237
   4       clk   1,237
   5       clk   1,237
   6       clk   1,236
   7       pclk  84
   ======= ===== ========

The floorplan check prints these lengths for the placed base
(``scripts/check_floorplan.py --def build/flow/place.def --stage placed``),
and printed the same for the narrowed placement, which takes its chains from
the base unchanged.

Each scan output is its chain's end AND ``test_mode``, through a NAND2 and
an inverter ahead of the port's output buffer, so the scan outputs do this
in each mode:

.. table:: Scan outputs by mode

   ======= ========= ========================================================
   Mode    test_mode ``scan_out[n]``
   ======= ========= ========================================================
   func    0         0, from reset on, in four-state simulation too
   shift   1         the last bit of chain ``n``, 8.0 ns output budget
   capture 1         the last flip-flop of chain ``n``
   ======= ========= ========================================================

The scan output fix builds the gates from 17 spare cells in the metal
layers alone (runs 16, 30 and 31), in release 1.7 from the ``lane3``
group. In release 1.1 the scan outputs followed the chain ends in every mode, and ``scan_out[6:0]`` were unknown
after reset in four states. ``test_mode`` reaches the scan outputs
combinationally, so the timing models hold arcs from ``test_mode`` to
``scan_out`` (section 9.1). The chains, their order and lengths are those of
release 1.1: the gates lengthen no chain, and the scan check shifts through
them in both revisions.

7.4 Spare cells
---------------

Each revision holds nine groups of 84 spare cells with their tie cells, at
the places given in section 2.3 (Batangas-SIC Specification, section 8.5).
The scan output fix uses 17 of them, the same by name in both revisions.

.. table:: Spare cells used by release 1.7 and left

   ============ ========================================================== ===================================
   Group        Used                                                       Left
   ============ ========================================================== ===================================
   lane3        nand2 0, 2, 4, 6, 8, 10, 12, 13; inv 0, 2, 4, 6, 8, 10,    inv 8, nand2 8, nor2 16, buf 11,
                12, 13; buf 0                                              mux2 12, dff 12
   other eight  none                                                       84 each: inv 16, nand2 16, nor2 16,
                                                                           buf 12, mux2 12, dff 12
   ============ ========================================================== ===================================

739 of the 756 spare cells are left for a later fix.

8 Choosing a Revision
=====================

The base revision is for the present stepping, in which the detector slice
east of the block keeps its size. The narrowed revision is for the next
stepping, in which the detector slice grows into the strip, pending the
customer's approval of a longer preamble. The two have the same ports,
function, scan chains, budgets and limits, so the chip can take either
without a change to its logic, its constraints or any route to the west,
north and south pins. A change of revision moves the detector routes
141.60 um west at the same y and takes the two easternmost supply pairs out
from under the chip's TopMetal2 grid.

The narrowed revision starts from the base database after the scan stitch.
Its outline, rows, tracks and grid are made again for the new core, and the
546 cells that stood in the strip are placed again with the rest. The clock
tree, timing repair and routing then run again, with buffering and sizing as
the only changes allowed to the netlist. The sign-off command's frozen check
compares the narrowed layout with the base and requires the same logic, pin
order and pins, the detector pins excepted. It passed on all four items
(run 31 for release 1.7), with 4,893 cells added, 4,033 removed and 3,392
resized, all buffers, inverter pairs and sizes. The spare cells are the
same in both, and the scan output fix takes the same 17 of them in both.

The table compares the main figures of the two revisions of release 1.7,
from their release runs (run 30 for the base, run 31 for the narrowed
revision).

.. table:: Figures of the two revisions

   ================================== ====================== ======================
   Figure                             Base                   Narrowed
   ================================== ====================== ======================
   Placed cells                       82,990                 83,861
   Setup slack, slow                  +0.476 ns              +0.425 ns
   Hold slack, fast                   +0.061 ns              +0.064 ns
   Wire length                        5.70 m                 5.68 m
   DRC markers, main rules            0                      0
   DRC markers, extra rules           not run                not run
   Density rules broken               1 (TM2.c)              1 (TM2.c)
   ================================== ====================== ======================

9 Hand-off Views
================

9.1 Committed views
-------------------

The small views of each revision are kept in the repository, in
``handoff/base`` and ``handoff/narrow``. ``make handoff`` builds them into
``build/handoff/base`` and ``build/handoff/narrow``, and ``make
handoff-views`` copies them into ``handoff/``. Each file begins with a line
that says so and that it must not be edited. Both sign-off configurations
name them as rebuilt views, so every sign-off run proves the committed files
equal to the ones just built. The table lists the files of each revision.

.. table:: Committed views of each revision

   ===================================================== ===========================================
   File                                                  Content
   ===================================================== ===========================================
   batangas_sic.lef                                      abstract
   batangas_sic.pins.tcl                                 pin places read back from the routed layout
   batangas_sic_{slow,typ,fast}.lib                      timing models by corner
   batangas_sic_{func,shift,capture}_{slow,typ,fast}.sdc constraints by mode and corner
   ===================================================== ===========================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C).

9.2 Built views
---------------

The large views are not committed. ``make handoff`` copies them from the
build folder of each revision into ``build/handoff``, beside the small
views, and lists every file with its SHA-256, commit and flow stage in
``MANIFEST.txt``. The table lists them.

.. table:: Large views in build/handoff/base and build/handoff/narrow

   ======================================= ================================================
   File                                    Content
   ======================================= ================================================
   batangas_sic.gds                        layout, SRAMs included
   batangas_sic.def                        routed layout
   batangas_sic.odb                        routed database
   batangas_sic.v                          routed netlist
   batangas_sic_{slow,typ,fast}.spef       extracted parasitics by corner
   ======================================= ================================================

9.3 Constraints
---------------

The hand-off SDC of a mode and corner stands alone. It holds the clocks,
case analysis, environment, derates, budgets and exceptions of
``constraints/MODE.sdc`` as plain SDC commands, and sources nothing. In the
sign-off, each budget counts from the clock arrival at a register near the
mean of the tree (section 6). The hand-off SDC gives that arrival as a
figure of the corner instead, so each file holds only for its own corner
and for the routed netlist and SPEF of its revision. A comment in each file
names the reference register of each clock and its early and late arrival.
An input budget adds the late arrival to its ``-max`` delay and the early
arrival to its ``-min`` delay. An output budget subtracts the early arrival
from its ``-max`` delay and the late arrival from its ``-min`` delay. At
outputs the timer also credits the clock path that the reference register
shares with the launching register, so each output has its own figures,
which include that credit for its worst path. The file also sets the clocks
as propagated.

``make handoff`` times every mode at each of the three corners on the
routed block with its SPEF, once with the mode's SDC and once with the
hand-off SDC, and compares the setup and hold WNS and TNS and the worst
setup and hold slack from each input and to each output. The bound is
1 ps. The results are in ``sdc_check.txt`` in each hand-off folder, and
``make handoff-sdc-check-fails`` shows that a sample input budget 10 ps
long fails the comparison. The table gives the largest difference found.

.. table:: Hand-off SDC against the mode SDC

   ========= ======== ============= ==================== ====================
   Revision  Modes    Corners       Port paths compared  Largest difference
   ========= ======== ============= ==================== ====================
   base      3        slow typ fast 582 to 618 a case    0.05 ps
   narrowed  3        slow typ fast 582 to 618 a case    0.05 ps
   ========= ======== ============= ==================== ====================

9.4 Timing models and derates
-----------------------------

The timing models are written from the flow-mode SDC without its driving
cells, one corner a session. The flow mode is func mode with ``scan_en``
and ``test_mode`` left free and 2 ns budgets on the test ports. Path
exceptions with ``-through`` or ``-to`` points are not carried into the
models, so a model can be tighter than the block.

Every arc of the models carries the block's derates of 0.95 early and 1.05
late on cells and nets. The setup, hold, minimum pulse width and minimum
period arcs are derated as written. The clock-to-output arcs and the clock
tree path arcs are written nominal and are then scaled, the late arcs by
1.05 and the early arcs (those with an ``sdf_cond``) by 0.95, which is
exact because one derate holds for cells and nets on clock and data. Output
transitions are not derated. From release 1.2 on, each model has one
combinational arc pair, early and late, from ``test_mode`` to each scan
output. ``test_mode`` is constant in every mode, so no timed path runs
through them, and the chip should hold it static as section 7.2 says.

The chip must apply no derate of its own to the block's arcs. In OpenSTA
this is ``set_timing_derate -early 1.0`` and ``set_timing_derate -late
1.0`` with ``-cell_delay`` and ``-cell_check`` on the block's instance. The
chip's own derates apply to its nets up to the block's pins as usual.

``make handoff`` compares the models with the block timed with its derates
at each corner, on 216 port arcs of each revision: setup and hold from six
inputs, and the early and late clock-to-output of three outputs, at two
clock slews. Every arc agreed within 3.4 ps in the base (run 30) and
1.3 ps in the narrowed revision (run 31), against a bound of 20 ps or 1%. The arcs from ``test_mode`` are listed as not compared, and any other
combinational arc fails the check. The results are in
``liberty_check.txt`` in each hand-off folder. ``make handoff-check-fails``
shows that a setup arc 5% long fails, and so do the models as written, with
nominal clock-to-output arcs.

10 The 133 MHz Grade
====================

The 133 MHz grade is the base revision built for a core clock of 7.5 ns
at the slow corner, from the same frozen RTL (Batangas-SIC Specification,
section 13). It is a drop-in part for the base: the outline, ports, pins,
pin order, supply pins and grid are those of section 2 to 4, and the
sign-off command's frozen check holds its ports, pin shapes, pin order and
outline against release 1.2's base layout. The chip changes its ``clk``
period and takes the grade's own views. The narrowed revision stays at
120 MHz.

10.1 What differs for the chip
------------------------------

The grade is a new synthesis and layout, so its netlist, placement,
clock tree, scan order and parasitics are its own. Everything that the
chip reads from the block's views therefore comes from
``handoff/grade_133`` (``make handoff-grade``, built into
``build/handoff/grade_133``), not from ``handoff/base``. The table gives
the figures in which the grade differs from the base of release 1.7, from
their release runs (run 30).

.. table:: The grade against the base of release 1.7

   ===================================== ================ ================
   Figure                                Base             Grade
   ===================================== ================ ================
   ``clk`` period, func mode             8.333 ns         7.5 ns
   Advance at 3.84 MS/s                  64,000 cycles    71,111 cycles
   Power, workload, typical              108.6 mW         121.1 mW
   Energy of the workload window         46.1 uJ          46.2 uJ
   Static IR drop, worst rail (share)    0.053%           0.074%
   Idle over full-load cell power        2.4%             2.7%
   clk insertion delay, slow (own)       2.028 ns         2.282 ns
   clk skew, slow, every sink (own)      0.409 ns         0.587 ns
   clk skew, slow, without DOUT (own)    0.409 ns         0.405 ns
   Setup slack, slow                     +0.476 ns        +0.219 ns
   Hold slack, fast                      +0.061 ns        +0.028 ns
   Spare cells free                      739 of 756       756 of 756
   ===================================== ================ ================

The period sets the power: the energy of the workload window is within 1%
of the base's, and the grade spends it in 10% less time. The supply pins
and the grid are unchanged, and the static drop stays the block's own
share with the pins fed ideally, an estimate as in section 4.2.

The clock skew over every sink counts a designed skew. Each bank's 64
DOUT registers are clocked 0.16 to 0.19 ns after the bank's SRAM clock
pin, on leaves of their own, so that the SRAM read fits the 7.5 ns cycle.
The chip sees none of it at the ports. The mean arrival at the registers,
which the port budgets count from, is that of the grade's own timing
models.

The port budgets are the absolute budgets of section 6, so the chip keeps
the same share of each port path and the block does its part in 0.833 ns
less. In the shift and capture modes nothing changes.

The scan chains keep their ports, clocks and lengths, and their scan
outputs are gated with ``test_mode`` as in release 1.2, here by an AND
gate per chain that the stitch placed. The flip-flops of each chain are
ordered by their places in the grade's layout, so test patterns are made
for the grade's own netlist. The 756 spare cells stand in the same nine
groups as in the base, all of them free.

10.2 What stays the same
------------------------

The function, the ports and their order on each edge, the pin shapes, the
outline, the supply pins and grid, the resets and their rules (section 7),
the modes and their constraints but for the ``clk`` period, and every
limit of the specification but the period are those of the base. The
grade carries the fill of section 2.4, and its timing with the fill tied
to ground keeps +0.159 ns of setup at slow and +0.043 ns of hold at fast
in release 1.7 (run 30). The grade places its core reset synchronizer and
the test-mode reset mux at the centre of their loads (run 29); the ports
and the reset's rules are unchanged.

11 The Power-Recovered Base
===========================

The power-recovered base is the base revision synthesized and laid out
again for less workload power, from the same frozen RTL and the same
120 MHz constraints in every mode (Batangas-SIC Specification, section 14).
It is a drop-in part for the base: the outline, ports, pins, pin order,
supply pins and grid are those of sections 2 to 4, and the sign-off
command's frozen check holds its ports, pin shapes, pin order and outline
against release 1.2's base layout. It draws 88.26 mW over the workload
against its goal of 97.9 mW and the base's 108.55 mW (run 30). It was
first released in release 1.4 (runs 25 and 26) and laid out again in
releases 1.5 (runs 28 and 29) and 1.6 (run 30).

11.1 What differs for the chip
------------------------------

The recovered base has a netlist of its own. Synthesis maps every register
enable that at least 32 bits share to clock gates (607 inferred
``sg13g2_slgcp_1`` of at most eight registers each, over 4,736 bits)
instead of enable multiplexers, so it has 56,500 synthesized cells against
the base's 67,796; its placement, clock tree, scan order and parasitics
are its own too. The chip takes its views from ``handoff/lp`` (``make
handoff-lp``, built into ``build/handoff/lp``): the abstract, the timing
models at slow, typical and fast and the SDC of each mode and corner,
which the sign-off command's rebuilt check holds equal to the built ones
and whose model and SDC checks pass. The table gives the figures in
which it differs from the base of release 1.7, from their release runs
(run 30).

.. table:: The recovered base against the base of release 1.7

   ===================================== ================ ================
   Figure                                Base             Recovered base
   ===================================== ================ ================
   Power, workload, typical              108.6 mW         88.3 mW
   Clock network power (sign-off)        18.2 mW          12.2 mW
   clk insertion delay, slow (own)       2.028 ns         2.442 ns
   clk insertion delay, fast (own)       0.897 ns         1.026 ns
   clk skew, slow, every sink (own)      0.409 ns         0.550 ns
   clk skew, fast (own)                  0.197 ns         0.258 ns
   Clock slew at registers, typical      107.4 ps         103.4 ps
   Idle standard-cell power (own)        1.978 mW         1.428 mW
   Idle over full-load cell power        2.4%             2.2%
   Static IR drop, worst rail (share)    0.053%           0.050%
   Setup slack, slow                     +0.476 ns        +0.580 ns
   Hold slack, fast                      +0.061 ns        +0.029 ns
   Synthesized cells                     67,796           56,500
   Spare cells free                      739 of 756       756 of 756
   ===================================== ================ ================

The clock arrives later and spreads more: the leaves are driven by
smaller inverters, and the tree now runs through 623 clock gates (the
RTL's 16 unit and bank gates and synthesis's 607), whose branches the tree
builder balances against the rest. The mean arrival at the registers,
which the port budgets count from, is that of the recovered base's own
timing models. The DOUT registers of each bank stand at their
SRAM's pins, as in the 133 MHz grade. The scan chains keep their ports,
clocks and lengths, and their scan outputs are gated with ``test_mode`` by
an AND gate per chain that the stitch placed; the flip-flops of each chain
are ordered by their places in this layout, and the netlist is new, so
test patterns are made for its own netlist. The scan step ties each
inferred gate's test enable to ``scan_en``, so every register shifts
(the own scan check flushes all eight chains, 8,745 flip-flops); in
capture the gates follow their enables, as in func mode. The 756 spare
cells stand in the same nine groups as in the base, all of them
free.

11.2 What stays the same
------------------------

The function, the ports and their order on each edge, the pin shapes, the
outline, the supply pins and grid, the resets and their rules (section 7),
the modes and their constraints, and every limit of the specification are
those of the base. The recovered base carries the fill of section 2.4 with
the grade's Metal3 rule, and its timing with the fill tied to ground is
+0.478 ns of setup at slow and +0.058 ns of hold at fast (run 30).

12 What Was Not Checked
=======================

The following were not checked, or were checked only in part.

* The kit's density rule for TopMetal2 (TM2.c, at least 25% over the
  block) fails in both revisions with one marker, because the block leaves
  TopMetal2 to the chip. It can only be met by the chip's own TopMetal2
  fill over the block. It stands open in ``signoff/pending`` under the
  density configuration, which runs the density rules on the filled GDS of
  both revisions and in which every other density rule passes (section
  2.4, runs 15 and 17). The IHP deck's main and extra rules give no
  marker in either revision (run 13 for release 1.1, run 16 for
  release 1.2).
* The release bars of the sign-off command leave the deck's extra rules
  out above 10,000 cells, so the release runs (runs 15 and 17) hold only
  the main rules; the density rules run beside them in the density
  configuration. The extra rules ran in the record runs of runs 13 and
  16.
* The flow's timing of the recovered base with the fill tied to ground
  counts two slew violations at slow, which its own grounded-fill check,
  judging slack only, does not fail on (run 26).
* The SPEF and the sign-off timing leave the fill out. Its effect on
  timing was bounded with the fill tied to ground (section 2.4, run 12).
* The SRAMs are black boxes in DRC and LVS, and their views are those of
  the kit. The checker of the router skips some LEF58_ENCLOSURE rules.
* The kit has SRAM Liberty models at slow, typical and fast, so timing does
  not rest on a typical-only model. The fast SRAM model is characterized at
  -55 C while the cells are at -40 C. Power and IR drop are computed at
  typical only, with the abstract power models of the SRAMs, and are
  estimates.
* The IR drop feeds the TopMetal1 pins ideally, so it is the share of the
  block alone and leaves out the chip grid (section 4.2).
* The extraction rules are nominal only. The slow and fast corners scale
  their capacitance by 1.12 and 0.88.
* The power activity comes from a simulation without cell delays, so
  glitch power is left out.
* The SDC written with the layout, from which the timing models are made,
  is in flow mode, with ``scan_en`` and ``test_mode`` free (section 9.4).
* The model check times 216 arcs of each revision and not every port.
  The scaled clock tree path arcs and the arcs from ``test_mode`` to the
  scan outputs are not compared with the block.
* The netlist was proved equal to the RTL only with ``scan_en`` and
  ``test_mode`` low, the scan outputs included since release 1.2, and some
  compare points rest on 20,000 random cycles rather than proof (488 of
  28,906 in each revision's release run, run 17, and 615 in the record
  runs of run 16). Shift and capture are tested by the
  scan check, which shifts every chain through the gated scan outputs.
* The crossing check is structural. Gray coding, pulse widths and data
  stability are left to the bench, and the ``rst_n`` crossings of the test
  modes are listed with a reason and not verified.
* The bench does not reach two cases, which no legal stimulus provokes: a
  dropped sample pair (``DROP_COUNT`` is only seen at zero) and a ``HEAD``
  write refused while the writer is disabled but busy.
* Three mutants survive the sign-off mutant check (96.7% of all, 90% of
  the control set caught): two CSR registers without reset and the
  arbiter's clock gate held open, which no port shows. ``signoff/pending``
  gives the reasons.
