.. ===========================================================================
.. 20-grade-133-signoff.rst : sign-off and own checks of the 133 MHz grade
.. ===========================================================================

====================================================
Run 20: Sign-off and Own Checks of the 133 MHz Grade
====================================================

The routed grade of run 19 (``build/grade_133``, copied to
``build/grade_133_s1`` so that the flow could go on) was judged by the
sign-off command in ``signoff/batangas_sic_133.toml``, which includes the
grade's locked limits and holds the grade's ports, pin shapes, pin order
and outline against release 1.2's base (``[frozen]``). Beside it ran the
density configuration on the grade's filled GDS and the grade's own checks
(``make grade-own-checks``).

1. First Run at the Release Bars
================================

The first whole run, at the release bars with ten jobs, took 40 minutes.
Every check passed but three:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 446 s
   PASS  frozen       4 of 4 items passed, 738 s
   FAIL  power        3 of 4 items passed, 820 s
           fail period/clk: the workload test=workload runs clk at 8.334 ns, and the mode func signs it off at 7.5 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 820 s
   PASS  rtl          7 of 7 items passed, ...
   PASS  lvs          11 of 11 items passed, 2145 s
   PASS  drc          3 of 3 items passed, 2359 s
           error run: runs/signoff.csv has no row for batangas_sic_133: run once with --record, and commit it
   SIGNOFF FAIL batangas_sic_133 (not signed off): 28 passed; failed: power, ir, record

The power check runs the workload at the period of func mode. The bench
takes the ``clk`` period as a plusarg (``+period_ns``), and the grade's
configuration now passes it 7.5 ns. Power and IR drop then passed
(``--only power,ir``): 123.3 mW over the workload at typical and 0.067% of
drop on the worse rail, with the supply pins fed ideally as for the base.
The record row was missing because the grade had never been recorded; its
record run is section 3.

The frozen check passed on all four items against release 1.2's base, with
ports, pin shapes, pin order and outline kept. As a new synthesis, it
counted 13,306 cells added, 14,299 removed and 49,079 resized, which the
grade's ``keep`` list leaves out. The RTL check left 488 of 28,906 compare
points to 20,000 random cycles, the same count as the 120 MHz base in
run 17, all in the lanes' complex gain (276: ``total_real``,
``real_difference`` and ``imag_sum``) and rotator (212:
``real_difference``, ``imag_sum`` and ``mean_cosine``). The base's record
run of run 16 left 615, of the same units and the interpolator.

.. table:: Sign-off figures of the grade against release 1.2's base

   ================================== ============== ==============
   Figure                             Base 1.2       Grade
   ================================== ============== ==============
   Period, func                       8.333 ns       7.5 ns
   Setup slack, slow                  +0.477 ns      +0.264 ns
   Hold slack, fast                   +0.061 ns      +0.045 ns
   clk mean arrival, slow             1.759 ns       1.647 ns
   Clock skew (sign-off)              -              0.371 ns
   Port register skew                 -              0.281 ns
   Placed cells                       82,936         81,963
   Utilization                        52.8%          52.6%
   Wire length                        5.63 m         5.84 m
   Power, workload                    108.8 mW       123.3 mW
   IR drop, worst rail                0.058%         0.067%
   DRC markers, main rules            0              0
   Compare points on random cycles    488            488
   ================================== ============== ==============

The base's figures are those of run 17 and, for the mean arrival, of
run 13.

2. Own Checks
=============

``make grade-own-checks`` runs fourteen checks on the grade's final
database with four threads, one after another, in 12.5 minutes. Each of
the new ones was seen to fail on a bad input.

.. table:: Own checks of the grade

   ============================== ====================================================== ======================================
   Check                          Result on the grade                                    Bad input, and what it gave
   ============================== ====================================================== ======================================
   Floorplan, pins, spare cells   313 ports at the base pin file's places, pin file      ``pclk`` moved by one track: FAIL
                                  equal to the base's, die 2,824.80 x 1,765.26 um,
                                  utilization 0.526, 756 spare cells
   Scan flush, gated              8 chains, 8,738 flip-flops, each gated at              links swapped between chains: FAIL
                                  ``scan_out_gate_<n>``
   Reset, four states             RTL and netlist, every scan output 0                   (the base's failing case)
   Clock tree, slow               insertion 2.025 ns, skew 0.545 ns over every sink,     a skew limit of 0.1 ns: FAIL
                                  0.356 ns without the 512 DOUT sinks
   Clock tree, fast               insertion 0.893 ns, skew 0.253 and 0.198 ns
   SRAM inputs per bank (SG-2)    worst setup +0.897 ns (bank 4 A_DIN), worst hold       a table with one negative row: FAIL
                                  +0.045 ns (bank 2 A_DIN), A_BM tied
   Fill tied to ground (SG-3)     440,775 shapes, setup +0.256 ns, hold +0.050 ns        release 1.2 at 7.5 ns: FAIL, -0.510 ns
   Idle power                     2.079 of 83.835 mW, 2.5% (limit 15%)
   TopMetal2 empty                no shape                                               an added square: FAIL
   ============================== ====================================================== ======================================

The floorplan and scan scripts had to learn the grade's netlist: the
grade's repair buffers ``scan_en`` and ``test_mode`` with inverter pairs
and sizes some scan flip-flops up to ``sg13g2_sdfrbpq_2``, and its scan
outputs pass an AND gate. Their output on the base's and the narrowed
revision's placements is unchanged.

3. The Record
=============

The grade's record ran in two parts, as the narrowed revision's did in
run 16: every check but ``drc`` with ``--record`` (eight jobs,
``build/so_rec13/grade``, 31 minutes beside other runs), and ``drc`` alone
with the deck's extra rules. The first gave SIGNOFF PARTIAL with all 30 of
its checks passing, the power and IR drop checks at 7.5 ns among them, and
wrote the grade's 16 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 1421 s
   PASS  rtl          7 of 7 items passed, 1476 s
   PASS  routing      6 of 6 items passed, 1642 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL batangas_sic_133 (not signed off): 30 passed; not applicable: levels, faults, record; not run: drc

4. Metal3 Density
=================

The density configuration on the grade's filled GDS (``-D
revision=grade_133``, 52 minutes on two jobs) broke two rules: TM2.c, the
open tool item that the base and the narrowed revision share, and M3.j,
the global Metal3 density, at 34.99% against 35%. The grade's routing
leaves less room for Metal3 fill than the base's, which had 36.64%
(run 11). The grade now takes its fill rules from
``flow/grade_133/fill_rules.py``, which lets Metal3 fill come to 0.5 um of
other metal, as Metal2 fill does, above the kit's 0.42 um (MFil.c). A
layer count of the new GDS, merged and over the die, gives 37.97% on
Metal3 (and 34.99% on the old GDS, as the deck counted). The timing did
not change, since the fill is not extracted, and with the fill tied to
ground the grade keeps +0.250 ns of setup at slow and +0.049 ns of hold at
fast. The record's figures do not depend on the fill. The deck with its
extra rules therefore runs on the new GDS (``build/grade_133_s2``), and
make signoff runs the density configuration on it again (run 21).
