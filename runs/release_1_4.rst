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
them. Each row gives the mean and the largest change rate of a group's
bits per cycle, and some bit of the group changes on at least the largest
of them. The following groups are
clocked every cycle and change on few cycles, or load a value that only
some cycles read. They are the gating candidates.

=================================================  =====  =============  ===============
Register group (level)                             Flops  Change rate    Clock pins (mW)
=================================================  =====  =============  ===============
wr_data_q, wr_addr_q, wr_table_q (precoder)        41     0.24-0.26      0.042
u_sram.write_data_q, two banks (precoder)          64     0.24-0.25      0.065
stage3_tap_bank_q (precoder)                       24     0.0009         0.027
b1_q, b1_triple_q, b1_negative_q (precoder)        30     0.0006-0.0009  0.031
tap2_coefficient_q (precoder)                      10     0.0006         0.010
wr_data_q, wr_tap_q, wr_lane_q, wr_phase_q (eq.)   13     0.002-0.015    0.012
u_regfile.swaps_q, rejected_q, bad_opcode_q        144    0.0001-0.01    0.147
u_msg_handler.low_address_q, low_data_q, 4 lanes   96     0.05-0.06      0.098
u_msg_handler.pre_table_q, pre_addr_q, pre_data_q  41     0.24-0.26      0.042
u_msg_handler.eq_lane_q to eq_data_q               13     0.002-0.015    0.013
u_swap_control.index_q, four lanes                 64     0.0002-0.0008  0.065
u_training_gen.state_q, four lanes                 44     0.0001-0.0015  0.045
=================================================  =====  =============  ===============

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

3. Fixes
========

Each fix was laid out on its own in the working build and measured by
sign-off's power check alone (``signoff run CONFIG --only power``) at
every level it touched, in both grades; these measurements make run 24.
The following table gives each fix with its level's cell power at 1.0 GHz
and at 0.833 ns, before and after, with the layout's cell area, the flops
that it adds, and the layout flow's worst setup slack at the slow corner
(the flow times the 0.833 ns grade) and worst hold slack at the fast
corner. A row's "before" is the row above it at the same level.

=============================  ==========  =================  =================  ===========  =====  =========  ========
Fix                            Level       1.0 GHz (mW)       0.833 ns (mW)      Area (um2)   Flops  Setup SS   Hold FF
=============================  ==========  =================  =================  ===========  =====  =========  ========
Release 1.3 (run 22)           precoder    4.040              4.823              1,841        1,128  +26.5      +7.7
Clock gates, change flags      precoder    4.040 to 3.647     4.823 to 4.360     1,838        +5     +24.6      +9.8
Downsizing after the tree      precoder    3.647 to 3.650     4.360 to 4.363     1,839        0      +26.1      +9.7
Release 1.3 (run 22)           equalizer   4.356              5.435              1,221        1,105  +25.1      +8.9
Write bus gate (taken back)    equalizer   4.356 to 4.294     5.435 to 5.356     1,217        0      +22.2      +10.1
Tree rooted on BUFx4           equalizer   4.294 to 4.231     not measured       1,212        0      +18.9      +9.2
Downsizing after the tree      equalizer   4.231 to 4.219     5.356 to 5.266     1,207        0      +21.1      +8.0
Without the write bus gate     equalizer   4.219 to 4.207     5.266 to 5.255     1,213        0      +18.5      +9.8
Release 1.3 (run 22)           top         2.409              2.890              18,046       880    +42.8      +9.1
Clock gates                    top         2.409 to 1.891     2.890 to 2.273     18,028       0      +83.7      +6.6
New partitions beside it       top         1.891 to 1.937     2.273 to 2.329     18,041       0      +67.7      +10.9
=============================  ==========  =================  =================  ===========  =====  =========  ========

The design's cells then take 20.745 mW at 1.0 GHz and 25.036 mW at
0.833 ns in run 24, 9.5% and 9.4% less than release 1.3, against the
target of 10%.

Clock gates. The write bus copy of each precoder (41 flops) is clocked
only with ``wr_valid``, and each SRAM wrapper's write data (32 flops) only
for a write to its bank: the bus carries every lane's writes, and the
copy is read only on its own lane's. Tap 2's register and the leading
tap's (10 and 30 flops), which change only at a swap, a bypass or after a
write, are clocked on change flags: five new flops hold the last cycle's
write strobe and each stage's bank and bypass flag, and the gate opens
when one of them differs. At the top the nine event counters, the four
pending low halves, both write buses, the four swap indices, the four
training generators and the register access words have gates of their
own (444 flops). Every gate is the project's wrapper, with ``scan_en`` as
test enable and the reset through the enable. Training and bypass clears
are unchanged, and the bias register and the spare flops stay on free
clocks. A precoder's clock pins fell from 0.586 to 0.442 mW, its tree
from 0.420 to 0.374 mW and its data side from 0.667 to 0.538 mW; the
top's clock pins from 0.752 to 0.296 mW and its tree from 0.583 to
0.453 mW.

The first form of these gates (commit 6d6532c) also gated the 24 copies
of the precoder's bank flag, which change only with a swap, and clocked
tap 2 and the leading tap when a 30-bit compare of the new and the held
value differed. Synthesis then placed the gate's delay in the launch of
the precoder's critical path (bank copies to the group sums) and built
1,681.2 um2 against 1,648.1 um2; the layout took 1,892 um2, over release
1.3's 53.5%. The copies went back to the free clock and the compare
became the change flags (commit f2361cf). A second try at the copies with
the final RTL gave the same (synthesis 1,673.9 against 1,643.0 um2).

Clock tree. Each gated branch of the tree gets the root buffer of the
tree, BUFx12f. At the equalizer, with 64 gated branches, a BUFx4 root
took 0.062 mW off its tree. At the precoder the same setting made the
leaves BUFx12f and cost 0.037 mW, and a buffer list without BUFx12f cost
0.028 mW, so the precoder and the top keep release 1.3's tree. The trunk
stays on M4 and M5. By the pin capacitance that a tree drives, its wires
hold roughly a third of its switching capacitance, so moving them to M3,
10 to 20% lower per um, could gain a few microwatts a level; this was not
tried.

Data path. The filter's combinational cells are 2.07 mW of a precoder's
4.04 mW. Three forms of the 24 products were synthesized alone at 833 ps
and run on zero-delay activity with the workload's coefficient ranges
(taps 2 to 5 within +-16, taps 6 to 26 within +-4), wires not counted:
radix-4 selection of static multiples 0, c, 2c and 3c took the unit's
combinational power to 0.727 of release 1.3's for 3.7% more area, Booth
selection on the sample's digits to 1.002, and selection of 0, +-y and
+-2y by the coefficient's static Booth digits to 0.498 for 12.5% more
area. Within the whole precoder, the first form built 1,711.6 um2 against
1,643.0 um2, since the 3c adder lies on the critical path from the bank
copies, so no data-path change fits release 1.3's area and none landed.

Sizing. ``repair_timing -recover_power`` after the tree's repair, keeping
5 ps of setup at the slow corner, downsized 681 precoder cells for
0.017 mW (on the BUFx4-rooted tree; on release 1.3's tree the precoder
came out within 0.003 mW), and the equalizer's for 0.012 mW; with a 25 ps
margin it changed nothing. Tried at the top together with the BUFx4 root,
it cost 0.18 mW (0.12 mW more in the cells before the DAC register and
0.05 mW more in the tree), so the top runs neither. The partitions run
it, with hold repair behind it, since it costs them neither slack nor
area.

Other trials that did not land: synthesis weighted for power on the
workload's activity, with power weighted at a tenth of area, estimated
7.8% less power for 86.2 um2 more at the precoder; gating the SRAM wrappers' address registers
drew the precoder's cells anew in synthesis for 12.7 um2 and 0.069 mW
more; a placement density of 0.72 and 0.76 in place of 0.62 and 0.66
cost 0.048 and 0.008 mW; and a setup repair at the top confined to the
failing paths left 438 buffers to the repair after global routing, for the
same power and 41 ps less slack. The equalizer's write bus gate saved
0.012 mW, but its sequential proof found no relation between the
registers in 605 s, so that RTL went back to release 1.3's.

Each changed unit is proved equal to its release 1.3 RTL at its ports by
``make power-proofs``: thirteen jobs, all equivalent in under 40 s each
(thp_swap_control, thp_training_gen, thp_mapper, thp_msg_handler,
thp_reg_access, thp_regfile, thp_sram_256x32, thp_pre_table and the top
with the candidate from its first frame; thp_pre_coefficients and the
precoder from reset, since the change flags follow the registers' loads
only from reset on; and two jobs that show the table and the tap banks
equal to themselves with their write ports masked, on which the
precoder's job rests). ``make power-proofs-bad-input`` gives a swap
control whose index gate lacks the accept term and fails as it should
(exit 1). The loop is unchanged, so no loop revision was needed.

4. Breakdown of release 1.4
===========================

``make power-breakdown`` now ends ``make signoff``. The following table
gives the design's classes in run 26 (clean checkout of d4b16b8,
``--record``) against release 1.3's run 22, in mW.

=============================  =========  =========  =========  =========
Class                          1.3, 1.0   1.4, 1.0   1.3, .833  1.4, .833
=============================  =========  =========  =========  =========
Clock tree buffers             2.846      2.370      3.414      2.845
Clock gates                    0.126      0.147      0.152      0.177
Clock pins, free flops         3.702      2.673      4.436      3.203
Clock pins, gated flops        0.016      0.090      0.022      0.115
Flops' data side               3.652      3.104      4.431      3.791
Combinational, filter          8.293      8.187      9.833      9.700
Combinational, other           4.202      4.024      5.245      5.037
Leakage, LVT and SLVT          0.087      0.083      0.087      0.083
Cells                          22.925     20.678     27.618     24.950
SRAMs with their leakage       46.598     46.599     55.731     55.734
Top's sign-off power           69.522     67.277     83.349     80.685
=============================  =========  =========  =========  =========

By level at 1.0 GHz, a precoder's cells take 3.651 mW (4.040 in release
1.3), the equalizer's 4.207 mW (4.356) and the top's own 1.869 mW
(2.409); at 0.833 ns 4.362, 5.255 and 2.246 mW (4.823, 5.435 and 2.890).
The design's cells fell by 2.247 mW (9.8%) at 1.0 GHz and by 2.668 mW
(9.7%) at 0.833 ns, against the target of 2.293 and 2.762 mW. They miss
the 90% targets of 20.632 and 24.856 mW by 0.046 and 0.094 mW.

Against the class targets of section 2: the clock pins of free flops gave
1.029 mW (target 0.80), the tree 0.476 mW (target 0.50), the filter
0.106 mW (target 0.59, no data-path change landed) and the rest 0.636 mW
(target 0.41), mostly the data side of the gated write buses and of the
top's counters. The SRAM class moved by 0.0012 mW at 1.0 GHz and
0.0032 mW at 0.833 ns, the toggles of the macros' data and address pins,
and counts for nothing. The filter's combinational cells, 8.19 mW, are now
40% of the design's cells. No form of its products that switches less
fits release 1.3's area (section 3), and the only gateable registers left
of any size, the 24 copies of the precoder's bank flag (0.13 mW), cost
31 um2 in synthesis; what limits the recovery is therefore the precoder's
area cap. The shortfall is listed open.

5. The new base in sign-off (run 26)
====================================

The following table gives each level's figures in run 26 against run 22,
at 1.0 GHz and at 0.833 ns where they differ.

============================  ========================  ========================  ==================================
Figure                        Release 1.3 (run 22)      Release 1.4 (run 26)      Cause
============================  ========================  ========================  ==================================
Setup, precoder               +99.2 / +32.5 ps          +98.9 / +31.8 ps          resynthesis with the gates
Setup, equalizer              +139.3 / +31.2 ps         +150.5 / +24.7 ps         new tree and downsizing
Setup, top                    +213.3 / +46.3 ps         +296.6 / +129.6 ps        port budgets now limit (ring input, bc_data)
Hold at FF                    +7.4 / +8.9 / +8.9 ps     +9.4 / +9.9 / +7.1 ps     new trees and repairs
Flat timing, 1.0 GHz          +198.2 setup, +8.9 hold   +191.7 setup, +8.5 hold   new trees; hold at shift fast
Flat timing, 0.833 ns         +31.2 setup, +8.9 hold    +24.7 setup, +8.8 hold    the equalizer's own +24.7 ps
Utilization                   53.5% / 56.6%             53.48% / 56.22%           downsizing, fewer spare clusters
SLVT share                    18.7 / 15.7 / 2.9%        16.9 / 15.5 / 2.6%        resynthesis, more LVT cells
Placed cells                  40,616                    40,063 (4 x 6,885,        resynthesis
                                                        7,847, 4,676)
Wire length                   36.4 / 35.1 / 47.7 mm     36.9 / 34.8 / 47.4 mm     --
Clock network power           0.446 / 0.608 / 0.584     0.400 / 0.463 / 0.455     fewer free sinks, BUFx4 roots
(1.0 GHz, mW)
IR drop, partitions           0.28 / 0.29% (1.0 GHz)    0.29 / 0.23% (1.0 GHz)    equalizer's power fell
IR drop, top                  VDD 1.18%, VSS 1.49%;     VDD 1.14%, VSS 1.45%;     the top's own power fell
                              1.41%, 1.78% at 0.833 ns  1.37%, 1.73% at 0.833 ns
Spares                        9 / 10 / 26 clusters      8 / 10 / 24 clusters      new grids; top at 16 um reach
Worst spare reach             18.1 / 19.5 / 19.0 um     18.7 / 18.8 / 18.4 um     --
Chains                        3 x 376; 276-277;         377, 377, 378; 276-277;   fewer spare flops in the precoder
                              369, 370, 141             369, 368, 141
============================  ========================  ========================  ==================================

Setup and hold are sign-off's worst slacks over every corner; the triple
gives the precoder, the equalizer and the top. The SRAMs keep clocking
ahead of their registers: at FF the precoder's SRAM clock pins see 43.5 to
44.0 ps against 85.6 to 95.7 ps at its registers (release 1.3: 43.2 to
43.6 against 84.8 to 91.3). Each level's clock network power is now in the
clock tree table (``runs/clock_trees.rst``, section 3).

The following table gives the hold buffers by class (``make
hold-buffers``) in run 26 against run 22.

=============  ==========  ===================  ===================
Level          Class       Release 1.3          Release 1.4
=============  ==========  ===================  ===================
thp_precoder   port        102 (8.28 um2)       117 (11.18 um2)
thp_precoder   SRAM        0                    0
thp_precoder   scan        25 (1.82 um2)        24 (1.75 um2)
thp_precoder   functional  15 (1.09 um2)        8 (0.58 um2)
thp_precoder   total       142 (11.20 um2)      149 (13.52 um2)
thp_equalizer  port        101 (9.32 um2)       106 (9.86 um2)
thp_equalizer  scan        21 (1.53 um2)        24 (1.75 um2)
thp_equalizer  functional  2 (0.15 um2)         2 (0.15 um2)
thp_equalizer  total       124 (10.99 um2)      132 (11.75 um2)
thp_top        port        146 (13.01 um2)      120 (10.91 um2)
thp_top        scan        0                    11 (0.89 um2)
thp_top        functional  65 (5.85 um2)        125 (9.70 um2)
thp_top        total       211 (18.85 um2)      256 (21.49 um2)
=============  ==========  ===================  ===================

The precoder's port class and the top's functional class grew. The paths
behind the new buffers were not traced one by one in this release; the
gated write bus copy (whose port inputs now also reach a gate's enable)
and the top's gated registers are the new paths in those classes. Both
levels stayed within their areas, and no partition uses more of its core
than in release 1.3.

6. Rounding revision
====================

The metal-only patch of release 1.3 was taken again on the new base by
the same stage (``eco/rounding_eco.tcl``): 0 cells added, removed, moved
or resized; 4 nets rerouted (``_01099_``, the reset register's ``QN``;
``net4``, the bias tie; ``spare_c02_low``, the cluster tie;
``eco_round_bias_d``, new), on V1, M2, V2 and M3; the spare taken is
``spare_c02_inv1`` again. The new base netlist gives these nets the same
names, so the frozen comparison's exception list stands unchanged. ``make
eco-masks`` finds 4 of 32 layers and purposes changed, all patch layers;
its bad input (one M1 shape more) fails on M1 alone, and ``make
eco-tie-stop`` stops the round. Sign-off of ``thp_precoder_eco`` and
``thp_top_eco`` passes in both grades with the base layers frozen (run
26). Flat timing of the rounding revision: at 1.0 GHz setup +191.7 ps,
hold +8.8 ps (func fast) and +8.5 ps (shift fast); at 0.833 ns setup
+24.7 ps and hold +8.8 ps. The rewired pins of every precoder (the bias
register's D and the spare inverter's pins) keep +30.9 ps of hold at FF
and +67.4 ps at SS (release 1.3: +20.1 and +43.6 ps).

7. Sign-off
===========

Run 26 (clean checkout of d4b16b8, ``--record``) gave SIGNOFF PASS on all
ten configurations: thp_precoder and thp_precoder_1g2 28 checks passed,
thp_equalizer and its grade 27, thp_top and its grade 29, thp_precoder_eco
and its grade 29, thp_top_eco and its grade 30 (record not applicable
under ``--record``). The own checks passed (17 of 17), and so did the
power breakdown and its bad input. Times of run 26: ``make signoff``
34.9 min (synthesis 10 s, layouts 54 to 58 s a level, sign-off of the
partitions' two grades 5.9 and 5.6 min and of the top's 9.9 min, own
checks 4.7 min, clock tree table 3.4 min, power breakdown 2.4 min), ``make
signoff-eco`` 21.4 min, and ``make handoff`` with the worst-path tables
1.3 min. The hand-off holds 156 files with its manifest (269 MB).

Run 27 (clean checkout of f88739b, ``--release``) repeated the steps.
``make signoff`` gave SIGNOFF PASS on the six base configurations with
the record check (thp_precoder and its grade 29 checks passed,
thp_equalizer and its grade 28, thp_top and its grade 30) in 36.7 min.
In ``make signoff-eco`` the ECO precoder passed in both grades (30 checks
each), but the top's ECO sign-off stopped after 186 s when the machine's
disk filled, and the flat timing behind it could not start. Once space
was freed, ``make signoff-eco`` was run again in the same checkout, from
its first stage, and in 20.2 min every stage passed: the ECO precoder
and the ECO top in both grades (30 and 31 checks passed each, the record
check among them) and the flat timing of the rounding revision at both
periods. ``make handoff`` (156 files) and the worst-path tables followed.
``make compare-rebuild`` of run 27 against run 26 finds 39 of 39 files
equal.

The loop is unchanged; its register keeps +223.0 ps at 1.0 GHz and
+56.0 ps at 0.833 ns at the slow corner in run 26 (release 1.3: +231.6 and
+64.6 ps), by the worst-path tables.

8. Open
=======

- The design's cells fell 9.8% at 1.0 GHz and 9.7% at 0.833 ns, short of
  the 10% target by 0.046 and 0.094 mW after three attempts (clock gates,
  the filter's data path, the tree and sizing; sections 3 and 4). The
  precoder's filter, now 40% of the cells' power, limits it: each form
  that switches less needs area beyond release 1.3's cap.
- The equalizer's write bus gate (0.012 mW) was taken back because its
  sequential proof got no answer.
- The hold buffers of the precoder's port class and the top's functional
  class grew and were not traced one by one.
