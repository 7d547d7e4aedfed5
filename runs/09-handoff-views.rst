.. ===========================================================================
.. 09-handoff-views.rst : hand-off views of both revisions
.. ===========================================================================

===================================================
Run 09: Hand-off Views and the Timing Model Check
===================================================

The hand-off views of both revisions were collected from their routed
layouts by ``make handoff-base`` and ``make handoff-narrow``
(``flow/handoff.mk``, four threads a session), each into its own folder
under ``build/handoff``. The base is the layout of run 07. The narrowed
revision is the layout in ``build/narrow`` made by ``make narrow-layout``
(run 08), whose stage stamps its manifest lists. The narrowed hand-off was
run with ``-o narrow-layout``, because that layout had just been finished
and was being read by other checks. Each hand-off also
checks the Liberty models of its revision against the block's own timing.

1. Contents
===========

Each revision's folder holds the files below, and ``MANIFEST.txt`` gives
each file's size, SHA-256, the commit of the working tree and the flow
stage that wrote it, with the stage's content stamp.

.. table:: Hand-off files of one revision

   ========================================= =========================================== ========
   File                                      Content                                     Stage
   ========================================= =========================================== ========
   ``batangas_sic.odb``, ``.def``            routed database and DEF                     final
   ``batangas_sic.gds``                      layout with the cells merged                final
   ``batangas_sic.v``                        routed netlist                              final
   ``batangas_sic_{slow,typ,fast}.spef``     extracted parasitics per corner             final
   ``batangas_sic.lef``                      abstract                                    views
   ``batangas_sic_{slow,typ,fast}.lib``      timing models, one corner each              views
   ``batangas_sic.pins.tcl``                 pin places from the final database          views
   ``batangas_sic_{func,shift,capture}.sdc`` constraints of each mode                    hand-off
   ``liberty_check.txt``                     timing models against the block             hand-off
   ========================================= =========================================== ========

The pin file is taken from the final database. The hand-off fails when its
placements differ from the pin file that the floorplan placed, less that
file's comment line, and both revisions matched.

Each mode's SDC is ``constraints/<mode>.sdc`` with ``batangas_sic.sdc``
inlined. The port budgets come from the sign-off installation's SDC procedure
(``at_mean_arrival``), whose source line is kept as it stands, so the
files need that installation to be read. Read back
by hand in one session each on the base's hand-off database, with the slow
SPEF and the built clock tree, the three files gave the final timing of
run 07: func setup WNS +0.456 ns and hold WNS +0.225 ns, shift and capture
setup WNS +25.456 ns.

2. Method of the Model Check
============================

For each revision and corner, one session reads that corner's cell and
SRAM libraries, the hand-off database and SPEF, and the func SDC less its
``set_driving_cell`` lines, as the models were written. The port budgets
name their clock without a reference pin, and the checked inputs get an
input delay of 0, so the data leaves the port at the clock edge.

The setup arc that the model should hold is the data arrival at the
register less the capture clock latency plus the register's setup time.
That equals the period less the slack less the 0.25 ns setup uncertainty,
since the chip adds its own uncertainty. Hold is the latency less the
arrival plus the hold time. The worst path of each arc is taken for a
rising and for a falling input, into registers of the port's own clock.
Clock to output is the arrival at the port, with the SDC's 20 fF load, of
the latest (max) and earliest (min) path from the clock port.

The models keep the block's 5% derates in their setup and hold arcs and
leave them out of their clock-to-output arcs. With the derates reset, the
block's clock-to-output equals the model's, and with them in place it is
5% longer or shorter. A chip that reads the models therefore matches the
block only if it derates cell delays as the block does and leaves check
arcs as they stand. The clock-to-output arcs are compared against the block's
timing without the derates.

Every table is read by bilinear interpolation at two points:

* slew 0 at the clock and data ports, the models' own condition, which
  falls on each table's first point
* slew 0.2 ns at both ports, between the table points at 0.174 and
  0.329 ns, to test the interpolation

The load axis of a clock-to-output table counts the model's own pin
capacitance as well, as OpenSTA's ``report_dcalc`` showed on a model
instance (0.02346 pF for ``det_rsp_valid`` with a 20 fF load). The
tables are therefore read at 20 fF plus that capacitance.

A difference fails when it exceeds 20 ps, or 1% of the block's figure
where that is larger. 20 ps is under half the 0.05 ns hold uncertainty that
the chip adds at each check, so a model error within it stays inside that
margin. 1% allows for interpolation along the slew and load axes of the
clock-to-output arcs, which reach 3.9 ns.

3. Results
==========

The views were first collected from the layouts of run 08's first narrowed
run and of run 07, where all 216 arcs of each revision agreed within
6.4 ps. After both revisions were rebuilt with repair kept to buffering and
sizing (run 08), ``make handoff`` ran again on the signed-off layouts, and
the figures below are from that run. All 216 arcs of each revision were
within the bound. The largest differences came at the 0.2 ns lookup point,
where the tables are interpolated.

.. table:: Arcs within the bound and the largest difference, by corner

   ========== ======= ========= ========================================= ==========
   Revision   Corner  Within    Largest difference                        ps
   ========== ======= ========= ========================================= ==========
   base       slow    72 of 72  ``desc_valid`` setup, fall, 0.2 ns        -3.6
   base       typ     72 of 72  ``desc_valid`` setup, fall, 0.2 ns        -3.2
   base       fast    72 of 72  ``desc_valid`` setup, rise, 0.2 ns        -3.1
   narrowed   slow    72 of 72  ``desc_valid`` setup, fall, 0.2 ns        -3.5
   narrowed   typ     72 of 72  ``desc_valid`` setup, fall, 0.2 ns        -3.1
   narrowed   fast    72 of 72  ``desc_valid`` setup, rise, 0.2 ns        -3.0
   ========== ======= ========= ========================================= ==========

The following table compares one edge of each arc at the slow corner and
0.2 ns, in ns, with the difference (Liberty less own) in ps.

.. table:: Slow corner at 0.2 ns, base and narrowed revisions

   =============================== ======= ======= ====== ======= ======= ======
   Arc                             Base                   Narrowed
   ------------------------------- ---------------------- ----------------------
   \                               Liberty Own     Diff   Liberty Own     Diff
   =============================== ======= ======= ====== ======= ======= ======
   ``smp_valid`` setup, rise       1.753   1.753   0.0    1.564   1.564   0.0
   ``smp_valid`` hold, fall        0.822   0.822   0.0    1.048   1.048   0.0
   ``smp_data[0]`` setup, rise     -0.525  -0.524  -0.6   -0.820  -0.820  -0.2
   ``smp_data[0]`` hold, fall      0.929   0.929   0.0    1.224   1.224   0.0
   ``det_req_valid`` setup, fall   1.953   1.953   0.0    1.223   1.224   -0.9
   ``det_req_valid`` hold, rise    -0.386  -0.386  0.0    0.566   0.566   0.0
   ``desc_valid`` setup, fall      0.987   0.990   -3.6   1.082   1.085   -3.5
   ``desc_valid`` hold, fall       0.487   0.487   0.3    0.459   0.458   0.3
   ``psel`` setup, rise            1.564   1.564   -0.6   1.420   1.421   -0.2
   ``psel`` hold, rise             -0.262  -0.262  -0.1   -0.167  -0.166  -0.1
   ``pwdata[0]`` setup, fall       0.270   0.271   -0.5   0.194   0.194   -0.1
   ``pwdata[0]`` hold, rise        -0.069  -0.068  -0.1   0.021   0.021   -0.1
   ``det_rsp_valid`` max, rise     2.450   2.450   0.6    3.040   3.040   0.1
   ``done_valid`` min, rise        3.711   3.714   -2.6   4.134   4.135   -0.7
   ``prdata[0]`` max, rise         1.291   1.290   1.0    1.273   1.272   0.9
   =============================== ======= ======= ====== ======= ======= ======

The models carry hold times of up to 1.22 ns against the clock port
(narrowed, ``smp_data[0]``), because the clock reaches the registers 1.5 to 1.8 ns
after the port at the slow corner while the data path from the port is
short. The block's own budgets count from the mean clock arrival, so
these holds are met at the block. A chip must meet them at the model's
clock port.

4. Failure Test
===============

``make handoff-check-fails`` times the base at all three corners, writes
each corner's model with the ``smp_valid`` setup tables scaled by 1.05,
and must see the comparison exit with code 1. Against the models as written
the same timing passed (216 of 216). Against the scaled models it failed
as required, on every scaled arc:

.. code-block:: text

   smp_valid setup rise to clk          slow   0.000       -    1.7698    1.6856     84.3   20.0  FAIL
   smp_valid setup fall to clk          slow   0.000       -    1.6825    1.6024     80.1   20.0  FAIL
   smp_valid setup rise to clk          fast   0.000       -    0.5302    0.5050     25.2   20.0  FAIL
   204 of 216 arcs within the bound, 12 beyond it

A missing arc or port in a model, and an arc with no timed path in the
block, stop the check with an error (exit code 2 or 1), which was tried
once each with a renamed port and with ``scan_in[0]``, held constant in
func mode.

5. What Was Not Checked
=======================

The check covers six inputs and three outputs, not every port. It reads
the tables at two slews and one load, and compares no output slew and no
table beyond 0.2 ns. The models were compared against the func mode only,
while they were written from the flow mode's SDC. The three SDC files
were read back on the base only, and only at the slow corner.
The three SDC files were read back on the layouts before the rebuild of
run 08, and not again.
