.. ===========================================================================
.. worst_paths_notes.rst -- what limits each group of worst paths
.. ===========================================================================

=====================================
Worst paths: limits and next steps
=====================================

Every group meets its check. The following table gives, for each group of
worst paths in the worst-path tables of run 11, what sets its slack and what
would be tried first if the group had to go faster, or to hold with more
margin. Hold in shift mode
times the same paths as in func mode, because hold does not depend on the
period. Cells named L and SL are LVT and SLVT. SLVT takes about 5% of the
cells in each partition against the 25% that is allowed.

.. list-table::
   :header-rows: 1

   * - Group
     - What limits it
     - What would be tried next
   * - Loop register, thp_precoder, func setup
     - About 740 ps of logic after the loop register's 99 ps clock-to-output,
       against the 600 ps planned. The path decodes a digit of y[n-1] (an OR2
       with a fanout of 11), selects a multiple of b1, and passes the three
       carry-save levels and the 14-bit carry-propagate adder. Most of its
       cells and the register itself are LVT.
     - SLVT for the loop's cells and an SDFHx1_ASAP7_75t_SL loop register,
       then a separate digit decode for each multiple, so that no select net
       drives more than a few loads.
   * - DAC outputs, thp_top, func setup
     - The 550 ps output budget. The output delay counts from a register's
       clock pin, so the path itself is only the output register, an inverter
       and the port buffer, about 130 ps.
     - Store the sample inverted, so that the flop's QN drives the port buffer
       without the inverter, and use SDFHx2 for the output registers.
   * - thp_precoder, func setup
     - The first cycle of the tap filter, from ``u_taps.history_q`` into
       ``u_taps.group_sum_q``. The history register and the inverter after it
       each drive 9 to 13 loads, and a chain of about eight full adders
       follows, mostly LVT, whose sum outputs take up to 85 ps behind the slow
       slews of the carries.
     - SLVT for the group-sum adders. Fewer taps per group would move work
       into the second cycle, but ``u_taps.p_term_q`` has about the same
       slack, so this comes second.
   * - thp_precoder, func hold
     - Paths with no logic: the scan inputs into SI pins, and scan
       stitches from QN to SI. Their margin is what remains of the repair's
       10 ps hold target after routing, with the capture clock up to 14 ps
       later than the launch.
     - A 20 ps hold margin in the repair, or chains ordered so that stitched
       flops share a clock leaf.
   * - thp_precoder, shift setup
     - The input budget of 65% of the 5 ns period on ``in_swap``, followed by
       about 160 ps of an input buffer, two gates and a fanout buffer into
       ``stage3_tap_bank_q``.
     - Nothing. These paths would allow a shift clock several times faster.
   * - thp_precoder, shift hold
     - The same paths as in func mode.
     - As in func mode.
   * - thp_equalizer, func setup
     - The tap products, from ``sample_q`` into ``product_q`` in each lane.
       The sample register drives 13 loads, which gives 125 ps of
       clock-to-output and a 127 ps slew into the first AO21, and the
       product then passes about ten full adders.
     - Split the loads of ``sample_q`` over a duplicate register or an
       SDFHx2, then SLVT for the product's adders.
   * - thp_equalizer, func hold
     - Scan stitches from QN to SI between the coefficient banks
       (``g_bank[0]`` to ``g_bank[1]``), with the capture clock 5 to 11 ps
       later than the launch.
     - As for the precoder: a larger hold margin in the repair, or chains
       ordered by clock leaf.
   * - thp_equalizer, shift setup
     - The output budget of 65% of the 5 ns period on ``out_sample``. The
       path itself is the output register, an inverter and the port buffer.
     - Nothing.
   * - thp_equalizer, shift hold
     - The same paths as in func mode.
     - As in func mode.
   * - thp_top, func setup
     - The lead of a swap command in the message handler (the 16-bit
       difference of the command's index and the symbol counter, plus one),
       which synthesis built as a ripple of full adders. The repair put a
       buffer of about 28 ps after each carry.
     - A parallel-prefix adder for the lead, which also removes the carry
       buffers.
   * - thp_top, func hold
     - The PCS inputs (``pcs_symbol``), which have a 0 ps minimum input
       delay and pass one input buffer and the reset gate into their port
       registers. In the compact outline those registers stand close to
       their pins, so the input wire adds almost no delay. Scan stitches in
       the swap control and the register file follow within a few ps.
     - A larger hold margin in the repair. For the PCS and back-channel
       inputs, the minimum input delay that the PCS and the receive DSP
       guarantee, once it is known.
   * - thp_top, shift setup
     - The partitions' scan outputs, which run from their south edges to
       the scan ports at the west end of the south edge, up to about 200 um
       with repeaters, then the output budget of 20% of the 5 ns period.
     - Nothing.
   * - thp_top, shift hold
     - The same paths as in func mode.
     - As in func mode.
