.. ===========================================================================
.. index.rst : table of runs
.. ===========================================================================

====
Runs
====

Each run below decided something, and has a record of its own. Timing is
at the slow corner in func mode with 250 ps of uncertainty and 5% derates.
Area is the synthesized standard-cell area without the 1.294 mm2 of macros.

.. table:: Runs

   ===== ======================= ============= ============ ============ ============ ========= ========== ===========
   Run   Subject                 Stage reached WNS (ns)     TNS (ns)     Hold (ns)    Overflow  DRC count  Area (mm2)
   ===== ======================= ============= ============ ============ ============ ========= ========== ===========
   01    synthesis, lane count   synthesis     -            -            -            -         -          0.983
   02    first bench             RTL           -            -            -            -         -          -
   03    placed timing (base)    placement     -2.092       -110.5       -0.589       -         -          0.934
   03    placed timing (run 8)   placement     -0.336       -1.60        -            -         -          0.983
   04    grid, tree, route       global route  +0.181       0            +0.097       0 raw     -          0.983
   05    coverage and mutants    RTL           -            -            -            -         -          -
   06    first whole sign-off    GDS           +0.339       0            +0.057       0         0          0.984
   07    sign-off of the base    GDS           +0.456       0            +0.045       0         0          0.984
   08    narrowed, 1st run       GDS           +0.400       0            +0.082       944 red.  0          0.984
   08    base, rebuilt           GDS           +0.341       0            +0.049       1,476 red 0          0.984
   08    narrowed, 2nd run       GDS           +0.232       0            +0.046       855 red.  0          0.984
   09    hand-off views          GDS           -            -            -            -         -          -
   10    release 1.0, base       GDS           +0.341       0            +0.049       -         0          0.984
   10    release 1.0, narrowed   GDS           +0.232       0            +0.046       -         0          0.984
   11    fill, base              GDS           +0.341       0            +0.049       -         0 fill     0.984
   12    spare cells, base       GDS           +0.475       0            +0.064       1,182 red 0 route    0.984
   12    spare cells, narrowed   GDS           +0.377       0            +0.065       1,163 red 0 route    0.984
   13    record, base            GDS           +0.477       0            +0.064       1,182 red 1 TM2.c    0.984
   13    record, narrowed        GDS           +0.377       0            +0.065       1,163 red 1 TM2.c    0.984
   14    release 1.1, base       GDS           +0.477       0            +0.064       -         1 TM2.c    0.984
   14    release 1.1, narrowed   GDS           +0.377       0            +0.065       -         1 TM2.c    0.984
   15    release 1.1, base       GDS           +0.477       0            +0.064       -         0, dens. 1 0.984
   15    release 1.1, narrowed   GDS           +0.377       0            +0.065       -         0, dens. 1 0.984
   16    scan output fix, base   GDS           +0.477       0            +0.061       10 red.   0 extra    0.984
   16    scan output fix, narr.  GDS           +0.377       0            +0.065       4 red.    0 extra    0.984
   17    release 1.2, base       GDS           +0.477       0            +0.061       -         0, dens. 1 0.984
   17    release 1.2, narrowed   GDS           +0.377       0            +0.065       -         0, dens. 1 0.984
   18    1.2 base at 7.5 ns      GDS           -0.358       -26.242      +0.064       -         -          0.984
   19    133 MHz grade layout    GDS           +0.262       0            +0.045       803 red.  0 route    0.987
   20    133 MHz grade sign-off  GDS           +0.264       0            +0.045       -         0          0.987
   21    release 1.3, grade      GDS           +0.264       0            +0.045       -         0, dens. 1 0.987
   22    power, 1.2 base         GDS           +0.477       0            +0.064       -         -          0.984
   23    power layout runs       GDS           +0.721       0            +0.047       878 red.  0 route    0.984
   24    power-recovered base    GDS           +0.722       0            +0.046       -         0, dens. 1 0.984
   25    synthesis clock gates   GDS           +0.402       0            +0.056       607 red.  0 route    0.903
   26    release 1.4, rec. base  GDS           +0.402       0            +0.056       -         0, dens. 1 0.903
   27    reset mend, base        GDS           +0.236       0            +0.061       897 red.  -          0.986
   27    reset mend, narrowed    GDS           +0.336       0            +0.046       1,415 red -          0.986
   27    reset mend, grade       GDS           +0.132       0            +0.045       425 red.  -          0.987
   27    reset mend, rec. base   GDS           +0.189       0            +0.051       1,472 red -          0.905
   28    release 1.5, base       GDS           +0.237       0            +0.060       -         0, dens. 1 0.986
   28    release 1.5, narrowed   GDS           +0.336       0            +0.046       -         0, dens. 2 0.986
   28    release 1.5, grade      GDS           +0.094       0            +0.031       -         0          0.987
   28    release 1.5, rec. base  GDS           +0.442       0            +0.012       -         no result  0.905
   29    1.5 closed, narrowed    GDS           +0.336       0            +0.046       -         0, dens. 1 0.986
   29    1.5 closed, grade       GDS           +0.107       0            +0.035       -         0, dens. 1 0.987
   29    1.5 closed, rec. base   GDS           +0.442       0            +0.012       -         0, dens. 1 0.905
   30    short reset, base       GDS           +0.476       0            +0.061       1,020 red 0, dens. 1 0.984
   30    short reset, narrowed   GDS           +0.075       0            +0.060       1,061 red 0, dens. 1 0.984
   30    short reset, grade      GDS           +0.219       0            +0.028       1,145 red 0, dens. 1 0.987
   30    short reset, rec. base  GDS           +0.580       0            +0.029       1,281 red 0, dens. 1 0.903
   31    setup margin, narrowed  GDS           +0.425       0            +0.064       1,038 red 0, dens. 1 0.984
   ===== ======================= ============= ============ ============ ============ ========= ========== ===========

Hold in run 03 is the worst at either corner with ideal clocks and no hold
repair (the descriptor store's data input). Overflow in run 04 is over raw
track capacity; 7,845 gcell edges are over the reduced capacity. From run 08
on, overflow counts the gcell edges over the reduced capacity at global
route, and both revisions routed to zero violations from it. Runs 08, 10,
13 and 14 give the sign-off command's setup slack at slow and hold slack at
fast. Runs 11 and 12 give the flow's own figures, whose extraction leaves
the fill out. With the fill tied to ground, run 11 gave +0.120 and
+0.074 ns, and run 12 gave +0.323 and +0.056 ns in the base and +0.170 and
+0.073 ns in the narrowed revision. From run 13 on, the DRC count is that
of the whole deck with its extra and density rules, and TM2.c is the kit's
TopMetal2 density rule, which only the chip can meet. In run 15 the release
runs hold the main rules (0 markers) and the density configuration the
density rules (1 marker, TM2.c). Run 16 gives the record runs of the
metal-only fix of release 1.2, with the overflow of its incremental global
route and the DRC count of the main and extra rules, and run 17 the
release runs of release 1.2, counted as in run 15.
Run 18 times release 1.2's base layout, unchanged, at the 133 MHz grade's
7.5 ns clock with the flow's own timing, as the grade's starting point.
Runs 19 and 20 time the grade at 7.5 ns, run 19 with the flow's own
figures and run 20 with the sign-off command's. Run 21 is the release
run of release 1.3, in which both 120 MHz revisions gave the figures of
run 17.
Run 22 measures release 1.2's base, unchanged, with the sign-off command's
power check (108.79 mW) and sorts its power by class, unit and net, with
the grounded-fill margin of each class of path. Run 23 gives the layout
runs of the power-recovered base, each measured by the same power check;
its row is the kept run h (103.62 mW), with the flow's own timing and the
overflow of its first global route. Run 24 gives the sign-off of that
layout (the command's figures) and the 133 MHz grade's deck with its
extra rules. Run 25 synthesizes the recovered base again with clock gates
on its wide register enables and builds its tree through every gate
(88.01 mW); its timing is the sign-off command's, its overflow that of its
first global route, and its area the new netlist's. Run 26 is the release
run of release 1.4, in which all four release configurations passed at
the release bars and the recovered base gave run 25's figures. Run 27
lays out all four builds again after the reset change of release 1.5,
with the flow's own timing (the scan output fix's for the base and the
narrowed revision) and the overflow of the last global route iteration.
Run 28 gives the record runs and the release run of release 1.5, with the
sign-off command's timing. Run 29 closes release 1.5's open items: the grade's
core reset placed at the centre of its loads, the narrowed revision's
Metal3 fill, and the release sign-offs and density runs of the narrowed
revision, the grade and the recovered base, with the sign-off command's
timing. Run 30 lays out all four builds again after the short core reset
mend of release 1.6 and gives their release runs, with the sign-off
command's timing and the overflow of the last global route iteration. Run 31
lays out the narrowed revision again with a setup margin of 0.3 ns in its
timing repair, and gives its record run and the release run of release
1.7, with the sign-off command's timing and the overflow of the last
global route iteration.
