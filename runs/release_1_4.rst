.. ===========================================================================
.. release_1_4.rst -- power recovery, release 1.4
.. ===========================================================================

====================================
Power recovery, release 1.4
====================================

Release 1.4 takes power out of the standard cells of every level, with the
behavior, the SRAMs and every other target of release 1.3 kept. The plan is
section 13 of the plan document. Power is sign-off's figure on the sign-off
workload at the typical corner, in both grades.

1. Breakdown of release 1.3
===========================

``make power-breakdown POWER_BUILD=DIR`` reads the sign-off folders of both
grades and writes each level's power by class, the combinational cells by
unit and the flops by register group (``scripts/power_breakdown.tcl`` and
``scripts/power_breakdown.py``). It takes sign-off's own inputs (layout,
typical extraction, port loads, workload activity, the macros' views), and
its per-instance power equals sign-off's ``power/instances.tsv`` (the sum
of absolute differences over the precoder's 17,752 instances is
0.0002 uW). A flop's clock pin is its internal power with its other pins
held still; the rest of the flop is its data side. A clock tree cell is a
buffer or inverter on the net traced from a clock input, a clock gate is
the ICG cell, and a combinational cell belongs to the unit whose flops its
fan-out cone reaches most. Leakage is taken out of every class and given
by threshold voltage. The SRAM class is the macros' view plus the fixed
figure that sign-off adds (3.0 mW a macro at 1.0 GHz, 3.6 mW at
0.833 ns). The top's table takes its partitions' classes, so it is the
design's. The classes add up to each level's sign-off power within 0.001%,
and the check fails above 1% (``make power-breakdown-bad-input`` drops the
precoder's SRAM rows and fails, as it should).

The following table gives release 1.3 (run 22's sign-off folders, commit
2d7ed06) by class in mW, one precoder, the equalizer, the top's own cells
and the design (four precoders, the equalizer and the top).

===========================  =========  =========  =========  =========  =========
Class at 1.0 GHz             Precoder   Equalizer  Top own    Design     Share
===========================  =========  =========  =========  =========  =========
Clock tree buffers           0.420      0.582      0.583      2.846      12.4%
Clock gates                  0.025      0.025      0.001      0.126      0.6%
Clock pins, free flops       0.586      0.607      0.752      3.702      16.1%
Clock pins, gated flops      0.003      0.003      0.000      0.016      0.1%
Flops' data side             0.667      0.654      0.330      3.652      15.9%
Combinational                2.323      2.469      0.737      12.496     54.5%
Leakage, LVT and SLVT        0.016      0.017      0.007      0.087      0.4%
Cells                        4.040      4.356      2.409      22.925     100%
SRAMs with their leakage     11.649     --         --         46.598
Level's sign-off power       15.689     4.356      69.522     69.522
===========================  =========  =========  =========  =========  =========

At 0.833 ns the same classes are, for the design: clock tree buffers
3.414, clock gates 0.152, clock pins of free flops 4.436, of gated flops
0.022, data side 4.431, combinational 15.078, leakage 0.087, cells 27.618,
SRAMs 55.731 and total 83.349 mW. The precoder's cells take 4.823 mW, the
equalizer's 5.435 and the top's own 2.890 mW.

The combinational class is dominated by one unit. The precoder's feedback
filter (``u_taps``, 24 products of a 10-bit coefficient by an 8-bit
history sample, summed in six groups) takes 2.073 mW of the precoder's
2.323 mW at 1.0 GHz, so 8.29 mW of the design's 22.92 mW. The equalizer's
four lanes take 0.59 to 0.63 mW each, and the top's message handler and
DAC register 0.29 and 0.30 mW. Every other unit is below 0.08 mW.

Data change rates of the register groups on the workload are listed per
level and grade in ``runs/power_release_1_3/*_groups.tsv``, which ``make
power-breakdown`` wrote from run 22 with the classes and summary beside
them (mean and
largest change rate of a group's bits per cycle; any bit of a group
changes in at least the largest of them). The following groups are
clocked every cycle and change on few cycles, or load a value that only
some cycles read. They are the gating candidates.

================================================  =====  ===========  ===============
Register group (level)                            Flops  Change rate  Clock pins (mW)
================================================  =====  ===========  ===============
wr_data_q, wr_addr_q, wr_table_q (precoder)       41     0.24-0.26    0.042
u_sram.write_data_q, two banks (precoder)         64     0.24-0.25    0.065
stage3_tap_bank_q (precoder)                      24     0.0009       0.027
b1_q, b1_triple_q, b1_negative_q (precoder)       30     0.0006-9     0.031
tap2_coefficient_q (precoder)                     10     0.0006       0.010
wr_data_q, wr_tap_q, wr_lane_q, wr_phase_q (eq.)  13     0.002-0.015  0.012
u_regfile.swaps_q, rejected_q, bad_opcode_q       144    0.0001-0.01  0.147
u_msg_handler.low_valid_q, low_address_q,         100    0.05-0.23    0.102
low_data_q, four lanes
u_msg_handler.pre_table_q, pre_addr_q, pre_data_q 41     0.24-0.26    0.042
u_msg_handler.eq_lane_q to eq_data_q              13     0.002-0.015  0.013
u_swap_control.index_q, four lanes                64     0.0002-8     0.065
u_training_gen.state_q, four lanes                44     0.0001-15    0.045
================================================  =====  ===========  ===============

The write buses change on about a quarter of the cycles because the bus
carries every lane's writes, while each register group is read only on its
own lane's writes (``wr_valid`` is high on 12% of the cycles). Training
and bypass clears are not candidates: those registers load the zero that
the loop reads, and training is 0.3% of the workload's symbols.

2. Targets
==========

The design's cells take 22.925 mW at 1.0 GHz and 27.618 mW at 0.833 ns
(the top's power less the eight SRAMs' whole figure). Release 1.4 must
bring them to at most 90% of that, 20.632 mW and 24.856 mW, that is
2.293 and 2.762 mW less. The targets by class follow the breakdown above.
The SRAM class is frozen and counts for nothing.

=================================  ==========  ==========  ====================================
Class                              1.0 GHz     0.833 ns    Means
=================================  ==========  ==========  ====================================
Clock pins of free flops           -0.80       -0.96       clock gates on the groups above
Clock tree buffers                 -0.50       -0.60       fewer free sinks, tree for power
Precoder filter, combinational     -0.59       -0.71       data path, on zero-delay activity
Combinational and data side        -0.41       -0.49       cells downsized at 0.833 ns
Total                              -2.30       -2.76
=================================  ==========  ==========  ====================================

By level, at 1.0 GHz: each precoder from 4.040 to at most 3.622 mW
(-0.13 gating, -0.08 tree, -0.15 filter, -0.06 sizing), the equalizer
from 4.356 to 4.146 mW (-0.01 gating, -0.10 tree, -0.10 sizing), the
top's own cells from 2.409 to 1.998 mW (-0.28 gating, -0.08 tree, -0.05
sizing). At 0.833 ns each figure scales by 1.205.
