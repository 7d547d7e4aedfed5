.. ===========================================================================
.. design_review.rst : findings of the design reviews and their tests
.. ===========================================================================

==============================
Batangas-SIC Design Review
==============================

1 Scope
=======

The block's first design was reviewed twice against the requirements
before design work, and release 1.0 was reviewed for tapeout. Each finding
of the first two reviews was shown with a concrete failing case, and the
Batangas-SIC Specification carries each fix. The last column
names the test or run that covers the finding, and its state is given in the
README's table of results.

2 First Review
==============

The first review ran three ways at once: ordinary operation, limits and
errors, and the budgets.

.. table:: Findings of the first review

   ====== ================================================ ======== ======================================================== ==========================================
   Item   Failing case                                     Severity Fix                                                      Test or run
   ====== ================================================ ======== ======================================================== ==========================================
   DR-1   A 12-bit head wraps with the whole memory, so    high     Absolute word head, liveness bound judged with the       bench runs ``window`` (``edges``,
          every word looks live: a late lane subtracts              request (specification section 3)                        ``wrap``) and ``reset_core``
          from the newest words, and a core reset makes
          stale bank contents live
   DR-2   An armed slot rewritten before dispatch runs a   medium   Slot owned from arming to its done record; a write to    bench run ``descriptor``
          burst from a mix of old and new words                     an owned slot waits with ``desc_ready`` low
   DR-3   Three lanes need 65,536 cycles per advance       medium   ``LANES`` of 4 or 5, chosen at the first synthesis       bench run ``workload``,
          against the 64,000-cycle goal                                                                                      ``FIGURE advance_cycles``
   DR-4   Sixteen interpolator phases for 32 delay codes   medium   32 phases per chip from one table shared by model and    bench run ``delay`` against the model
          round every odd delay code                                RTL
   DR-5   SRAM address and data hold (0.76 and 0.96 ns at  medium   Hold delay on the address and data branches in the       placed and routed timing, hold into every
          the slow corner) is missed by about 0.7 ns on             port band, never on the grant or strobe nets             SRAM input at slow and fast, beside S1
          683 pins with gates at the root
   DR-6   Sixteen unit gates on the root net break the     medium   Root drives branch buffers with at most eight gates      insertion delay and skew script per gate
          fanout limit of 8; insertion delay was not                each; insertion delay derived for the floorplan          subtree, slow and fast
          derived
   ====== ================================================ ======== ======================================================== ==========================================

3 Second Review
===============

The second review worked three cases on the liveness rule. All three held
against the first form of the liveness rule and are fixed in the specification's section 3.

.. table:: Findings of the second review

   ====== ================================================ ======== ======================================================== ==========================================
   Item   Failing case                                     Severity Fix                                                      Test or run
   ====== ================================================ ======== ======================================================== ==========================================
   R2-1   A head as wide as the START field counts words,  high     Head one bit narrower than START (31 bits); word         model unit test; bench run ``window``
          so once START wraps every burst is judged                 arithmetic modulo 2^31                                   (``wrap``: START and head across their
          retired for half of the head's range                                                                               wraps)
   R2-2   After the head wraps, ``min(4096, H)`` judges    high     Separate fill count, cleared by core reset and head      model unit test; bench run ``window``
          the full window empty until 4,096 more words              load, saturating at 4,096                                (``wrap`` with a full window)
          are written
   R2-3   Judging against ``H + 1`` accepts the next       high     Unwritten bound judged against ``H``; the margin of one  bench run ``window`` (``edges``: d = 0,
          word to be written, so its subtraction is lost            word applies only to the retired bound (4,095)           1, 4095, 4096)
          and unflagged
   ====== ================================================ ======== ======================================================== ==========================================

4 Tapeout Review of Release 1.0
===============================

The tapeout review of release 1.0 found what a chip team would stop on.
Release 1.1 carries the fixes, and the table names where each was run.

.. table:: Findings of the tapeout review

   ====== ================================================ ======== ======================================================== ==========================================
   Item   Finding                                          Severity Fix                                                      Test or run
   ====== ================================================ ======== ======================================================== ==========================================
   R3-1   The IHP deck's extra rules never ran, and        high     Extra rules in every run but a release; metal fill on    runs 11 and 13; TM2.c open as a fault of
          density was never checked                                 Metal1 to TopMetal1 and Activ fill (section 8.6)         the sign-off command, with
                                                                                                                             ``make check-topmetal2`` beside it
   R3-2   No spare cells for a metal-only fix              medium   756 spare cells in nine groups, the same in both         runs 12 and 13, floorplan check
                                                                    revisions (section 8.5)
   R3-3   Hand-off views only built, SDC sourcing the      medium   Small views committed and proved rebuilt; standalone     run 13 (``rebuilt``), ``make handoff``
          sign-off installation, derates not on every arc           SDC by mode and corner; derates on every model arc       SDC and model checks
   R3-4   The reset bypass is built of gates and may       low      ``test_mode`` changes only while both resets are held    written rule (section 7), integration
          pulse when its select and an input change                 low, so both inputs of each bypass are low               notes section 7.1
          together (MAP-008)
   R3-5   The tag ``v1.0`` is not in a clone               low      Release 1.0 named by its commit, c8f5fda                 README
   ====== ================================================ ======== ======================================================== ==========================================

5 Release 1.2
=============

Release 1.1 left one weakness that a chip team meets in its own
simulation, and release 1.2 fixes it in the metal layers.

.. table:: Findings fixed in release 1.2

   ====== ================================================ ======== ======================================================== ==========================================
   Item   Finding                                          Severity Fix                                                      Test or run
   ====== ================================================ ======== ======================================================== ==========================================
   R4-1   ``scan_out[6:0]`` are unknown after reset in     medium   Each scan output is the chain's end AND ``test_mode``,   runs 16 and 17: the reset check asserts
          four-state simulation, and outside test every             built from 17 spare cells wired in metal alone           every scan output 0 and fails on release
          scan output follows its chain's last flip-flop            (section 8.5); the sign-off compares the scan outputs    1.1; the scan flush passes through the
          and toggles, while the RTL drives 0                       with the RTL                                             gates; frozen ``base_layers`` passes
   ====== ================================================ ======== ======================================================== ==========================================

6 Speed Grade of 133 MHz
========================

The plan of the 133 MHz grade (specification section 13) was reviewed
once, against the requirements, the locked limits and the records of the
released layouts. Its findings and their tests follow.

.. table:: Findings on the speed grade

   ====== ================================================ ======== ======================================================== ==========================================
   Item   Finding                                          Severity Fix                                                      Test or run
   ====== ================================================ ======== ======================================================== ==========================================
   SG-1   A designed skew of 0.20 to 0.25 ns on the SRAM   high     The skew is built on each bank's DOUT leaves alone,      own clock check at slow and fast, both
          read path does not fit the 0.6 ns skew limit              sized from the read slack; the SRAM clock pins stay;     skew figures (run 20); read slack per
          on the released trees, and the tree's padding             padding aims at the other sinks; each DOUT register      bank (runs 19 and 20)
          would pull other branches to the delayed sinks            stands at its pin, so 0.16 to 0.19 ns suffice
   SG-2   S1's real endpoint is the SRAM address, with     high     S1 judged at A_ADDR; the SRAM clock pin does not move;   setup at slow and hold at fast on every
          about 0.05 ns at 7.5 ns, and hold delay on the            the tree's repair reports every bank's pins before and   SRAM input per bank, before and after
          address pins may sit on the select path                   after its hold buffers (+0.91 ns at A_ADDR after         the repair (run 19), own check (run 20)
                                                                    routing)
   SG-3   The fill is not in the extraction and cost the   medium   The grade's filled layout is timed with the fill tied    own check at slow and fast, seen to fail
          released base 0.15 ns of setup, the grade's               to ground at 7.5 ns, setup and hold at least 0           on release 1.2 at 7.5 ns (runs 18 to 20)
          whole margin
   ====== ================================================ ======== ======================================================== ==========================================

7 Power Recovery of the Base
============================

The plan of the power-recovered base (specification section 14) was
reviewed once, against the requirements, the locked limits and the records
of the released layouts. Its findings and their tests follow.

.. table:: Findings on the power recovery

   ====== ================================================ ======== ======================================================== ==========================================
   Item   Finding                                          Severity Fix                                                      Test or run
   ====== ================================================ ======== ======================================================== ==========================================
   PR-1   The target leaves out the fixed register clock   high     The sign-off power check's group figures and             run 22: power by group, class, unit and
          power: about 40 mW is fixed, and the cut is               per-instance table on release 1.2's base first, with a   net; the budget of 4 to 7 mW, stated short
          about 16% of the rest                                     figure on each means and any shortfall stated before     of 10.9 mW before the layout runs; run 23:
                                                                    layout work                                              5.2 mW by layout; run 25: synthesis clock
                                                                                                                             gates, 88.01 mW, goal met
   PR-2   The fill margin differs by class, not one path's high     Every run judged on the grounded-fill timing by class;   run 22: margins by class of the base; own
          0.15 ns                                                   recovery only above 0.5 ns of setup slack                check of the recovered base at slow and
                                                                                                                             fast with the class margins, seen to fail
                                                                                                                             at 7.5 ns and on run 23's layout g; +0.342
                                                                                                                             and +0.069 ns (run 26)
   PR-3   A shared hold delay at the source lands on S1    medium   The flow's hold repair as in the base, judged at every   own check of every SRAM input pin per bank
          and cannot drive both bank columns                        SRAM input pin; S1 keeps +0.114 ns (A_DIN, strobes) and  and S1's classes with the fill grounded
                                                                    +0.160 ns (A_ADDR) of hold with the fill grounded        (runs 24, 26)
   PR-4   The clock means are mostly spent, and padding    medium   Leaf drivers sized down to ``inv_2``, cells up to size 8 own clock check at slow and fast, the
          costs hold                                                above them, the clock nets spaced at the default width;  sign-off clock slew and hold at fast (runs
                                                                    with synthesis's gates the tree is built through every   24, 25, 26); a tree built per gate failed
                                                                    gate and only the unit and bank gates are padded, so the the own check (skew 1.244 ns, run 25);
                                                                    base's subtree balance is not kept: skew 0.513 ns at     hold at fast +0.056 ns
                                                                    slow against the base's 0.365
   PR-5   A new route with the released fill rules breaks  medium   The grade's Metal3 fill rule, and the grounded-fill      density configuration on the recovered
          Metal3 density                                            timing with that fill                                    base's filled GDS (runs 24, 26)
   ====== ================================================ ======== ======================================================== ==========================================
