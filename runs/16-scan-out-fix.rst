.. ===========================================================================
.. 16-scan-out-fix.rst : the scan output fix of release 1.2
.. ===========================================================================

=========================================
Run 16: The Scan Output Fix (Release 1.2)
=========================================

Release 1.1 let each scan output follow the last flip-flop of its chain
outside test, so that ``scan_out[6:0]`` were unknown after reset in a
four-state simulation, while the RTL drives them low. Release 1.2 gates
each scan output with ``test_mode``, in the metal layers alone, from the
spare cells that release 1.1 placed. This run built the fix on both
revisions and judged it; run 17 is the release run.

1. The Change
=============

``make scan-out-fix`` builds the release 1.1 layout of each revision with
the unchanged stages (``make layout``, ``make narrow-layout``) and then runs
``eco/scan_out/scan_out.tcl`` on its routed, filled database, into
``build/scan_out/base`` and ``build/scan_out/narrow``. The script

* finds each scan output's port buffer and the net at its input, which is
  the chain's end (the last flip-flop, or a buffer after it);
* takes the spare group nearest the scan output pins (``lane1``, 614.55 um
  from their centre), its eight NAND2 cells nearest the pins, the nearest
  free inverter to each and the buffer nearest the NAND2 cells;
* takes these 17 cells off their tie nets and wires, for each chain, the
  chain's end and the buffered ``test_mode`` into the NAND2, the NAND2 into
  the inverter and the inverter into the port buffer; the spare buffer takes
  ``test_mode`` from the nearest net of the port's buffer tree, 143.10 um
  from its driver in the base and 152.22 um in the narrowed revision;
* routes the 33 touched nets again on the global routes of the start (the
  17 new and rewired nets, the eight chain ends, the ``test_mode`` net and
  seven tie nets that lost loads), with the fill taken out, and places the
  metal fill again with the final stage's rules;
* stops on any violation that the router leaves and on any antenna break.

The final stage's own steps then write the DEF, netlist, GDS with its Activ
fill, parasitics and timing of every mode and corner, and the views.

.. table:: The fix in each revision

   ====================================== ================== ==================
   Figure                                 Base               Narrowed
   ====================================== ================== ==================
   Spare cells used (same names)          17                 17
   Nets routed again by the script        33                 33
   Nets whose wires changed (frozen)      35                 34             
   Router violations                      0                  0
   Antenna breaks after routing           0                  0
   Nets given a jump to a higher layer    6                  8
   Metal fill shapes, before and after    446,931; 446,728   401,898; 401,611
   Time of the fix stage                  about 1.5 min      about 1.5 min
   ====================================== ================== ==================

The router mended the antenna rule on the nets in the table by jumps to a
higher layer, in metal, and added no diode. ``make scan-out-fix`` compares
the spare cell lists of both revisions (``build/scan_out/*/spare_cells.txt``)
and found them equal. ``make scan-out-fix-fails`` runs the script again on
the fixed base and sees it stop, since its spare cells already drive nets:

.. code-block:: text

   SCAN OUT FIX FAIL: spare_lane1_nand2_12 already drives a net
   PASS: the fix refuses a database whose spare cells are already wired

2. Metal Only
=============

Each release configuration now holds a ``[frozen]`` table against its own
release 1.1 DEF with ``base_layers``, ``pins``, ``pin_order`` and
``outline``; the narrowed revision's comparison with the base, both fixed,
stands in ``signoff/batangas_sic_narrow_base.toml`` (``--only frozen``).

The record runs of section 8 judged it in both revisions. Each passed its
four items (``base_layers``, ``pins``, ``pin_order`` and ``outline``, each
with 0 changes):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 1046 s
   PASS  frozen       4 of 4 items passed, 1422 s

The first line is the base's and the second the narrowed revision's. The
table gives the frozen check's figures.

.. table:: Frozen check against release 1.1 (report.json of the record runs)

   ====================== ======== ========
   Figure                 Base     Narrowed
   ====================== ======== ========
   Cells added            0        0
   Cells removed          0        0
   Cells resized          0        0
   Cells moved            0        0
   Nets rerouted          35       34
   ====================== ======== ========

The rerouted nets are the 33 nets of the fix and the few that the
incremental global route moved around them.

The narrowed revision's comparison with the base, both fixed, is judged in
every ``make signoff`` (run 17).

3. Scan Outputs Compared with the RTL
=====================================

``scan_out*`` left ``[[inserted]].ports`` in both configurations, so the
equivalence and RTL checks compare the scan outputs with ``scan_en`` and
``test_mode`` low. Both proved all 131 outputs equal, the eight scan
outputs included (123 in release 1.1, which left them out). The RTL check
counts 28,906 compare points, eight more than before. In the first runs
of the fix 488 of them rested on random cycles, as in release 1.1, and in
the record runs of section 8, twelve jobs beside the deck, 615 did (8,132
of 8,747 registers' next states proved). None of them is a scan output,
and the 64 random runs of 20,000 cycles found no difference.

4. Timing Before and After
==========================

The flow's extracted timing of every mode and corner (``final/timing_*``)
before and after the fix:

.. table:: Worst slack by mode and corner, flow timing (ns)

   ================ ================ ================ ================ ================
   Mode, corner     Base 1.1         Base 1.2         Narrowed 1.1     Narrowed 1.2
   ================ ================ ================ ================ ================
   func, slow       +0.475 / +0.206  +0.475 / +0.206  +0.377 / +0.268  +0.377 / +0.268
   func, fast       +2.464 / +0.064  +2.464 / +0.064  +2.369 / +0.065  +2.369 / +0.065
   shift, slow      +25.692 / +0.206 +25.692 / +0.206 +26.147 / +0.268 +26.146 / +0.268
   shift, fast      +29.383 / +0.064 +29.383 / +0.061 +29.490 / +0.065 +29.489 / +0.065
   capture, slow    +25.692 / +0.206 +25.692 / +0.206 +26.147 / +0.268 +26.146 / +0.268
   capture, fast    +29.383 / +0.064 +29.383 / +0.061 +29.490 / +0.065 +29.489 / +0.065
   ================ ================ ================ ================ ================

Each cell gives setup / hold. Func mode is unchanged, since ``test_mode``
is 0 there and every scan output is a constant. In the base's test modes at
fast, hold moved from +0.064 to +0.061 ns on a scan path that a rerouted
neighbour net feeds (``g_lane[1].u_lane.u_fifo.pairs[6][53]``, scan input).

``make scan-out-paths`` times each scan output in shift and capture at
slow and fast, before and after (``build/scan_out/*/paths.txt``). The
gates and the longer wires to the ``lane1`` group add 0.1 to 1.9 ns to the
arrival, against an 8 ns output budget on the 40 ns test clock, and only
help hold. Shift and capture give the same figures. The table gives the
worst of the eight outputs.

.. table:: Scan outputs in shift and capture, worst of eight (ns)

   ================ ============ ============ ============ ============
   Revision, corner Setup 1.1    Setup 1.2    Hold 1.1     Hold 1.2
   ================ ============ ============ ============ ============
   Base, slow       +29.540      +28.878      +0.437       +0.997
   Base, fast       +30.997      +30.713      +0.149       +0.349
   Narrowed, slow   +29.218      +27.534      +0.418       +0.959
   Narrowed, fast   +30.838      +30.238      +0.172       +0.365
   ================ ============ ============ ============ ============

5. Own Checks
=============

The four-state reset check (``tests/bench/reset_xcheck_top.sv``) now
asserts that every scan output is 0 for the 64 cycles after reset, with
``test_mode`` and ``scan_en`` low. It passes on the RTL and on both fixed
netlists. ``check-scan-out-fails`` runs it on each revision's release 1.1
netlist, where it fails:

.. code-block:: text

   XCHECK cycle 0: scan_out is xxxxxxx, expected 0
   XCHECK scan_out unknown in 64 of 64 cycles
   RESET XCHECK FAIL: simulator exit 1, see .../scan_out_ungated/xprop/sim.log

The scan check traces each chain back from its scan output and now passes
a NAND2 or AND2 whose other input is ``test_mode`` or a buffer of it. With
``--gated`` every chain must pass such a gate. It passed on both fixed
netlists, 8 chains and 8,738 flops shifted through the gates, and failed on
the release 1.1 netlists (``chain 0: scan_out[0] is not gated by
test_mode``, eight faults):

.. code-block:: text

   chain 0   1237 flops  from scan_in[0]  gated by test_mode at spare_lane1_nand2_12 (sg13g2_nand2_1)
   ...
   chain 7     81 flops  from scan_in[7]  gated by test_mode at spare_lane1_nand2_10 (sg13g2_nand2_1)
   SCAN SHIFT PASS: 8 chains, 8738 flops

The idle power check's netlist runs no longer pass ``+scan_out_free``, so
the bench checks the scan outputs known there too; both revisions' runs
passed. The idle power ratio stayed at 2.2% in the base and 2.4% in the
narrowed revision.

6. A Constraint that Matched No Path
====================================

The first whole record run of the fixed base (``--record``, six jobs,
``build/so_rec12/base``) passed every check that ended before the deck but
one: ``exceptions`` failed, since the setup false path that release 1.1 set
on the scan outputs in func mode (``constraints/batangas_sic.sdc``) matched
no path any more.

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 1210 s
           fail paths: 1 of 13 exceptions match no path in any mode: set_false_path at constraints/batangas_sic.sdc:163

With ``test_mode`` at 0 in func mode every scan output is now a constant,
so the exception was taken out, with a comment in its place. The SDC files
are inputs of every stage, so ``make scan-out-fix`` then ran every stage
again from synthesis. The synthesized netlist and the DEF of every stage's
end, release 1.1 and 1.2 of both revisions, came out equal byte for byte to
those before the change, since the flow's own SDC never held that line;
the GDS differ only in the time stamps of their cell records (1,704 and
1,692 bytes, the same sizes). The hand-off SDCs of func mode lost the line.
That run was lost with its machine before its deck ended, and the record
runs were made again (section 8).

7. Hand-off Views
=================

``make handoff-views`` rebuilt the views of both revisions from the fixed
layouts. The LEF and the pin files are unchanged. The timing models and the
hand-off SDCs changed: each model has combinational arcs from ``test_mode``
to the eight scan outputs (16 in each corner's file, an early and a late
one per output). ``test_mode`` is constant in every mode, so no timed path
runs through them. The model check now lists them as not compared and
fails on any other combinational arc; ``make handoff-check-fails`` shows it
failing when ``test_mode`` is not named static. The model check passed 216
of 216 arcs in each revision and the hand-off SDC check 9 of 9 cases.

8. Record Runs
==============

The machine was replaced before the record runs, with the same tool
versions (``tools/README.rst``). On the new one ``make scan-out-fix
handoff pictures`` rebuilt both revisions from the files of commit 2ee971f in 22
minutes. The fix placed the same 446,728 and 401,611 fill shapes as its
first build, the spare cell lists of both revisions were equal, and the 28
hand-off views and the three pictures came out equal byte for byte to those
of the first build, which are the ones committed.

The base's record run was whole (``--record``, twelve jobs,
``build/so_rec12/base``, 2 hours 6 minutes) and ran the deck's extra rules.
It gave SIGNOFF PASS with every check passing. The deck took 7,515 s of it,
with 862 rules and no marker:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 810 s
   PASS  frozen       4 of 4 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 2177 s
   PASS  lvs          11 of 11 items passed, 2869 s
   PASS  drc          3 of 3 items passed, 7515 s
   SIGNOFF PASS batangas_sic: 31 passed; not applicable: levels, faults, record

To save time, the narrowed revision's record ran in two parts, every check
but ``drc`` with ``--record`` (eight jobs, ``build/so_rec12/narrow``, 46
minutes, 30 passed, SIGNOFF PARTIAL) and ``drc`` alone with the extra rules (four jobs,
``build/so_drc12/narrow``), begun beside the base's deck. The second
gave SIGNOFF PARTIAL, as ``--only`` does, with ``drc`` passing: 862 rules,
the extra rules among them, no marker, and the GDS equal to the database
(6,892 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6892 s

So both fixed revisions pass every check of the sign-off command with the
deck's extra rules, as release 1.1 did in run 13.

The record (``runs/signoff.csv``) changed as the table shows for each
revision. Every other figure stayed the same.

.. table:: Record of release 1.1 against release 1.2

   ==================== ============ ============ ============ ============
   Figure               Base 1.1     Base 1.2     Narrowed 1.1 Narrowed 1.2
   ==================== ============ ============ ============ ============
   exceptions           13           12           13           12
   excepted_endpoints   1020         1012         1020         1012
   setup_slack_ns       0.477149     0.477431     0.37747      0.37747
   hold_slack_ns        0.063856     0.061145     0.065395     0.065393
   power_mw             108.776      108.786      108.816      108.826
   wire_length_um       5.62029e+06  5.6265e+06   5.67666e+06  5.68432e+06
   ==================== ============ ============ ============ ============

The exception count fell with the func-mode false path on the scan outputs
(section 6), which excepted eight endpoints. The wires of the fix added
about 6.2 mm in the base and 7.7 mm in the narrowed revision, and 0.01 mW.
