.. ===========================================================================
.. 03-placed-timing.rst : placed setup timing closed in the RTL
.. ===========================================================================

============================================
Run 03: Placed Setup Timing Fixed in the RTL
============================================

Each run below is a synthesis and placement of the full design at the slow
corner in func mode, with ideal clocks, scan flip-flops, clock gates, 5%
derates and 250 ps of setup uncertainty. Placement did no setup repair and
was not timing-driven, so the figures are those of the logic and its
placement alone.

.. table:: Placement runs

   ===== ================== ============== ===================================================== =====================================================
   Run   WNS / TNS (ns)     Cells          Worst path                                            Change before the run
   ===== ================== ============== ===================================================== =====================================================
   base  -2.092 / -110.5    65,977         ``u_writer.head`` to ``u_arbiter.lane_target_q``      none
   1     -0.792 / -24.3     66,130         detector request to ``det_target_q``                  head and fill copies in the arbiter, S0 targets off
                                                                                                 the grant, interpolator split in two
   2     -0.174 / -0.73     67,353         head copy to the arbiter's busy flag                  writer-blocked flag a cycle early, detector liveness
                                                                                                 as a range compare
   3     -1.238 / -24.6     67,692         lane ``samples_left`` to the code taps                head bank kept as a register (new grid moved cells)
   4     -0.837 / -5.2      67,696         ``u_csr.skip_count_q`` carry chain                    samples-remain flag, S0 address follows an empty slot
   5     -1.379 / -34.6     67,919         ``det_rsp_ready`` to the response FIFO                counters split into low byte plus carry
   6     -0.647 / -2.1      67,947         ``u_desc.hold_addr`` to the gate enable               response data through a mux
   7     -1.113 / -22.4     67,680         response mux to the ``det_rsp_data`` pins             store's gate enable shortened
   8     -0.336 / -1.60     67,719         lane rotation to gain multiplier                      response mux reverted, ready flags kept
   ===== ================== ============== ===================================================== =====================================================

Cause and fix
=============

The base run's worst paths ran from the head register in the writer, in the
west band, to the liveness compare of every S0 register in the centre,
through the grant. The arbiter now keeps its own copy of the head and the
fill count, updated by the same grant and head load, and S0 targets no
longer wait for the grant. The lanes gained stages where their replica
latency is free: the interpolator is split in two, the NCO lookup and the
rotation sum are registered, and saturation moves to the FIFO write.

From run 3 on, the worst path moved between runs by up to a nanosecond
while the logic barely changed. Synthesis sizes every path to its own
estimate of about zero slack, and the placed failures came from weak cells
driving long wires and from deep fanout-buffer chains, which depend on the
placement. The spread is that of a flow without timing-driven placement and
without setup repair, and the tree's repair step is expected to remove it.

Result
======

Run 8 meets the aim of placed WNS no worse than -0.42 ns (5% of the
period). It does not meet zero: 24 endpoints on the rotation-to-gain
multiplier path fail by up to 0.34 ns. The SRAM read path has +0.68 ns
and hold into the bank SRAM inputs was +0.003 ns at slow and -0.001 ns at
fast before any hold repair. All twelve bench runs pass after every change,
and the workload takes 50,908 cycles. The placed netlist of the flow was
proved equal to the RTL.
