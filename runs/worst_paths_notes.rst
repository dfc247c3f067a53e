.. ===========================================================================
.. worst_paths_notes.rst -- what limits each group of worst paths
.. ===========================================================================

=====================================
Worst paths: limits and next steps
=====================================

Every group meets its check in both grades. The worst-path tables of the
release run 38 are ``runs/worst_paths.rst`` (dsp_clk at 1.0 GHz) and
``runs/worst_paths_1g2.rst`` (0.833 ns), with the rounding revision's in
``runs/worst_paths_eco.rst`` and ``runs/worst_paths_eco_1g2.rst``. The two
grades time the same layouts, so their setup paths are the same paths, with
167 ps more slack at 1.0 GHz, and their hold and shift-mode paths are the
same figures. The following table, written from run 26's tables and
extended for the shift mode from run 38's, gives for each group at 0.833 ns
what sets its slack and what would be tried first if the group had to go faster.
Cells named L and SL are LVT and SLVT. SLVT takes 16.9% of the precoder's
cells, 15.5% of the equalizer's and 2.6% of the top's, against 25%.

.. list-table::
   :header-rows: 1

   * - Group
     - What limits it
     - What would be tried next
   * - Loop register, thp_precoder, func setup (+56.0 ps)
     - The digit decode of y[n-1], the selection of a b1 multiple, three
       carry-save levels and the 14-bit adder, from ``u_loop.y_loop_q[3]``
       to ``y_loop_q[5]``; the largest step is an OA332 of 76 ps.
     - SLVT for the loop's cells and register, then a separate digit
       decode for each multiple, so that no select net drives many loads.
   * - DAC outputs, thp_top, func setup (+138.6 ps)
     - The 550 ps output budget; the path is the output register, an
       inverter and the port buffer.
     - Nothing at this period.
   * - thp_precoder, func setup (+31.8 ps)
     - The first cycle of the tap filter, from the bank flag's copies
       (``stage3_tap_bank_q``) and ``u_taps.history_q`` into
       ``u_taps.group_sum_q``: the coefficient select and the adder tree
       of a group of four products. At 1.0 GHz the port budget of
       ``in_swap`` into the SRAM enable register binds first (+98.9 ps).
     - SLVT for the group-sum adders (the 25% share allows about 550 more
       cells in the precoder). Gating the bank flag's copies for power
       put their gate's delay into this path in synthesis (release 1.4).
   * - thp_equalizer, func setup (+24.7 ps)
     - The product stage, from the lane's ``swap_q`` through the bank
       select into ``pair_high_q``: the select drives every coefficient
       multiplexer of a lane before the product tree.
     - A copy of the select for each phase, so that its loads split, then
       SLVT in the tree.
   * - thp_top, func setup (+129.6 ps)
     - Port budgets: ``bc_data`` into ``u_msg_handler.data_q``; the
       handler's ``data_q`` into ``lead_q`` path of release 1.3 no longer
       binds.
     - Nothing at this period.
   * - Hold, every level (+7.1 to +9.9 ps)
     - Paths with no logic or a hold buffer: ``scan_in[1]`` into a
       coefficient register in the precoder, a coefficient register's
       scan stitch in the equalizer, and ``bc_data`` into the message
       handler at the top. Their margin is what remains of the repair's
       10 ps hold target after routing.
     - A larger hold margin in the repair. The chains are already
       regrouped by clock leaf (release 1.3).
   * - Shift setup, every level
     - ``scan_en`` to the clock gates' test enables in the partitions (+1,312
       to +1,376 ps) and to a precoder's ``scan_en`` pin at the top (+3,310
       ps): the port budgets of the 5 ns shift period, 65% outside the
       partitions and 20% at the top, and the enable's buffer tree.
     - Nothing.

Parity derivative
=================

The derivative's worst-path tables are ``runs/worst_paths_par.rst``, from
its sign-off runs in the release run 38, on the layouts of releases 1.5 to
1.7; the text below was written from run 28's. Its rounding revision keeps
every cell and its sign-off figures equal these. The derivative is timed
at 1.0 GHz only, and its levels are synthesized against 1.0 GHz rather than
the base's 833 ps, so its slack is smaller than the base's at the same
period and SLVT takes 5.1% of the precoder's cells and 1.0% of the top's.
The following table gives what sets each group's slack.

.. list-table::
   :header-rows: 1

   * - Group
     - What limits it
     - What would be tried next
   * - thp_precoder_par, func setup (+36.7 ps)
     - The filter's group sums, from ``u_taps.history_q`` and the stage-3
       bank flag copies into ``u_taps.group_sum_q``, through the AO32
       product select and a chain of full adders, as in the base.
     - Synthesis against 833 ps, as the base levels are synthesized (the
       base precoder has +98.9 ps); not tried for the derivative.
   * - Loop register, thp_precoder_par (+57.0 ps)
     - The same digit decode, multiple select and 14-bit adder as in the
       base, with fewer SLVT cells.
     - As above.
   * - thp_top_par, func setup (+179.1 ps)
     - The message handler's lead subtraction into ``lead_q``, and the
       write bus data into ``pre_data_q``, now 34 bits with the parity.
     - Nothing at this period.
   * - Hold, both levels (+7.0 and +8.2 ps)
     - ``scan_in`` into a filter register's scan input in the precoder
       and into ``u_precoder2``'s scan input at the top, each through a
       hold or input buffer. Their margin is what remains of the repair's
       10 ps hold target after routing.
     - A larger hold margin in the repair.
   * - DAC outputs, thp_top_par (+311.7 ps)
     - Port budget of ``dac_sample`` from the DAC registers.
     - Nothing.

Revision A1 of the derivative
=============================

Revision A1 keeps every cell and wire of the derivative's top outside
V1 to M3, so its worst paths are those of ``runs/worst_paths_par.rst``:
sign-off of ``thp_top_par_a1`` gives +179.1 ps of setup at SS and +9.2 ps
of hold at FF (A0: +179.1 and +8.2 ps), and flat timing of both A1
configurations gives func slow setup +36.7 ps, func fast hold +6.1 ps and
shift fast hold +5.2 ps (``make flat-timing-a1``, runs record of release
1.6, section 6). The new nets are far from these. The following table
gives what sets the slack of the pins that A1 rewired.

.. list-table::
   :header-rows: 1

   * - Group
     - What limits it
     - What would be tried next
   * - Error counters' gate enables, func setup (+253.5 to +351.5 ps)
     - From the counter's own registers through its increment carry (the
       NAND of bits 14 to 0), the spare NOR2 or OAI21 some 15 to 30 um
       away, the hold term's OR and the enable NAND into the gate's
       ``ENA``. REJECTED_1 has the least, and its setup path was not
       read further.
     - Nothing at this period. A spare nearer the gate, if a later
       revision needs the margin.
   * - Gate enables, func hold (+79.3 to +100.4 ps)
     - The count event register's ``QN`` through the spare inverter or OR2
       and the enable NAND.
     - Nothing.
   * - ID bit 4, ``response_data_q[4]/D`` (+437.1 ps setup, +63.8 ps hold)
     - The address register through the address-0 term and the spare
       NAND2 that replaced bit 4's inverter.
     - Nothing.
