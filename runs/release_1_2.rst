.. ===========================================================================
.. release_1_2.rst -- runs 13 to 20, the 1.2 GHz speed grade of release 1.2
.. ===========================================================================

=====================================================
Runs 13 to 20: the 1.2 GHz speed grade, release 1.2
=====================================================

Release 1.2 signs off one set of layouts at 1.0 GHz and at 1.2 GHz
(dsp_clk at 833 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF, 30 ps of
setup and 8 ps of hold uncertainty). The plan is section 8 of the plan
document; the grade's limits are the specification's, in the grade's
limits files. Runs 13 to 17 were made in working builds, each from the
committed scripts of the commit named with the changes that the run
describes; run 18 is the recording run and runs 19 and 20 the release
runs, all from clean checkouts. Release 1.2 is commit df99c3b (run 20).

1. Trial of release 1.1 at 0.833 ns (run 13)
============================================

Run 13 timed the routed layouts of release 1.1 (those of run 12, commit
38d5d09, DEF files byte-equal) with the grade's configurations, at commit
2b8fd89: ``make grade-trial``, which runs the sign-off command's timing
group for each level with its own folder and then
``scripts/grade_trial.py``. Every failing setup endpoint at SS is put into
its class; the last row of each level counts the cells on the worst path
of each failing endpoint and the SLVT cells among them.

.. include:: grade_trial_1_1.rst

In words: the precoder misses by 123.5 ps in its tap filter group sums, by
119.9 ps at the prepared-term register (whose cone holds tap 2) and by
65.4 ps at the loop register and its three copies; the equalizer misses by
116.2 to 136.1 ps in the product stage and by 120.6 to 134.6 ps in the
phase-sum stage of every lane; the top misses by 70.1 ps in the message
handler (``u_msg_handler.data_q`` to ``lead_q``). No SRAM path, port,
clock-gating enable or path between partitions fails. Hold passes at every
level (precoder +6.8 ps, equalizer +9.8 ps, top +8.2 ps).

The worst paths show the cause. In the precoder's worst group sum,
``u_taps.history_q[25]`` to ``group_sum_q[27]``, the data path after the
register runs through thirteen full-adder cells one after another: the
products and the group sum were built as chains of adder cells, which
synthesis chooses where the clock leaves time for them, since release 1.1
was synthesized for 1,000 ps. The equalizer's products show the same
chains behind the sample registers. Synthesis builds sums and products as
one tree of adders with one carry network, as wide as the clock asks, so
the first fix is to synthesize against the grade's period.

2. Fixes, in the order tried
============================

2.1 Synthesis against the grade's period (run 14)
-------------------------------------------------

Commit 419227b (its first half, at medium effort) synthesizes every level
against its ``*_1g2.func.sdc``, and the flow's constraints source the same
files, so that the layout stages repair against 833 ps. The synthesis
estimate met 833 ps at every level (precoder +3 ps, equalizer +1 ps, top
+7 ps), with SLVT at 22.2%, 13.5% and 2.5% of the netlists' cells, and
cell areas of 1,653.0, 1,129.7 and 441.0 um2 (1,633.2, 1,078.4 and 447.9
at 1,000 ps).

Run 14 laid the partitions out in a working build. The precoder routed with
the flow's own setup at -11.0 ps, and the sign-off timing group gave
-2.2 ps at 0.833 ns. The equalizer stopped before detailed routing: its
setup on global routes was -55.0 ps, under the flow's floor of -20 ps. The
laypnr log named the path: scan_en to the SE pin of
``u_lane1.product_q[1][3][7]``, while every functional path met
(+10.8 ps). In the flow, scan_en is free so that the shift paths get hold
repair, and it had the partition's port budget of 65% of the period; at
833 ps that left 292 ps for the buffer tree to 1,335 flops, and the
repairs stopped on it.

2.2 scan_en against the whole period in the flow (run 15)
---------------------------------------------------------

Commit 05620fb gives scan_en the whole functional period in the flow's
constraints (sign-off holds it at 0 in the functional mode and times it in
shift mode at 5 ns, where nothing changes). Run 15 laid out all three
levels in the same working build, still at medium synthesis effort. The
sign-off timing group at 0.833 ns passed at every level:

=============  ===========  =========  ===========  =========  ===========
Level          Setup (ps)   Hold (ps)  Cell area    Core use   SLVT
=============  ===========  =========  ===========  =========  ===========
thp_precoder   +36.6        +8.2       1,870 um2    54.4%      17.3%
thp_equalizer  +31.2        +8.7       1,370 um2    63.5%      11.6%
thp_top        +104.8       +8.0       --           --         --
=============  ===========  =========  ===========  =========  ===========

The loop register, the prepared-term register with tap 2 and the group sums
met with the RTL of release 1.1, so no loop revision was needed: the fixes
of the loop class that the plan allowed for (section 4 of the architecture,
review rows S1) were not made. The equalizer, however, took 63.5% of its
core against the specification's 58% and the project's window of 58 +- 3%.

2.3 Equalizer area, flow settings (run 16)
------------------------------------------

Run 16 tried three flow settings on the equalizer alone, each one layout in
a working build of its own:

- high synthesis effort (commit 419227b): 1,111.2 um2 after synthesis
  against 1,129.7, but 1,367 um2 after routing (63.4%), setup +26.4 ps in
  the flow;
- power recovery after the tree's repair with a 20 ps margin: 1,364 um2
  (63.2%), flow setup +19.6 ps; nothing was recovered, since the repair had
  left 19 ps;
- Vt swaps allowed in the repairs: no change, since the flow keeps each
  cell's Vt in sizing (the setting that held the precoder under 25% SLVT
  in release 1.0).

The log of the tree stage gives the cause: after the tree the netlist
missed by 111 ps, and the setup repair took the equalizer from 1,283 to
1,336 um2 (569 buffers, 2,035 cells resized), then 129 hold buffers. The
logic itself had to get smaller.

2.4 Equalizer arithmetic (run 17)
---------------------------------

Two arithmetic changes were tried in synthesis before either landed:

- the four products of each phase summed in carry-save form, by partial
  products written out and carry-save adders, with the sum and carry rows
  registered (1,111 flops): 1,193.1 um2 after synthesis with 32.0% SLVT,
  since logic written out as gates is not read back into the adder trees
  that synthesis builds; rejected;
- the sum of the products of taps 0 and 1 and that of taps 2 and 3
  registered in place of the four products (17 bits each), and stage 9
  adding the two: 1,007.7 um2 with 1,095 flops and 21.1% SLVT after
  synthesis at high effort, against 1,111.2 um2 and 1,335 flops. It drops
  two 16-bit carry-propagate adders and 30 flops per phase.

The second landed in commit 6cc0cdd, with its proof (section 3). Run 17 laid
out all three levels and the rounding ECO with it in a working build:

=============  ===========  =========  ===========  =========  ===========
Level          Setup (ps)   Hold (ps)  Cell area    Core use   SLVT
=============  ===========  =========  ===========  =========  ===========
thp_precoder   +31.7        +7.5       1,880 um2    54.7%      17.6%
thp_equalizer  +24.2        +9.3       1,227 um2    56.9%      14.6%
thp_top        +68.5        +7.5       --           --         --
=============  ===========  =========  ===========  =========  ===========

The ECO round on the new precoder master changed 1 cell added, 1 removed,
0 moved and 2 nets rerouted.

3. Proofs
=========

The equalizer lane is the only unit whose RTL changed. ``make
eq-lane-equiv`` proves it equal to the lane of release 1.1 at every signal
that the two share by name, the ports among them, with open tools: the
release 1.1 lane (``proofs/thp_eq_lane_release_1_1.sv``, written from
commit 38d5d09 with a block of wires that name its pair sums) and the new
lane are paired by name, and every pair is proved by induction; both lanes
reset every register in one cycle, which gives the base. It proved 751
pairs in under a second, and ``make eq-lane-equiv-bad-input`` sees it fail
(34 pairs unproven) on a lane whose pair sums subtract. The equivalence checker was given the same claim at the lane's
ports (``make eq_lane_proof``: the lane's netlist against release 1.1's
RTL, registers free, from reset, 4 threads, a budget of 1,800 s). It gave no
answer: after 1,567 s it had found no relation between the pair-sum
registers and the released lane's product registers (exit 2,
``tools/eq_lane_proof.txt``). That target therefore fails and stays as a
listed miss; the open-tool proof above stands in for it. The lane's
netlist is compared with its own RTL by sign-off's rtl check in every run
of the equalizer and the top, where 224 compare points of the pair-sum
registers rest on the check's random cycles (as for a restructured
multiplier), so ``make equivalence`` now also proves the equalizer's
synthesized netlist equal to its RTL with the equivalence checker and the
synthesis stages as hints: EQUIVALENT in 5.8 s (commit 9184ed5, on the
trial build of the lane of commit 6ccd10c), and NOT-EQUIVALENT on a copy
of that netlist with one AND2 cell (``_07927_``) made an OR2. Sign-off's
equiv check proves the final netlist equal to the synthesized one in
every run, which closes the chain.

The first recording run (run 18, first attempt, commit 1ddd05c) stopped on
the lane as first written, with the pair sums as one array
``pair_sum_q[2][2]``: sign-off's rtl check of the base equalizer paired
none of its 272 bits between the RTL (read as ``pair_sum_q[h][k*17+bit]``)
and the netlist (``pair_sum_q[h][k][bit]``), and failed on the 96
registers behind them, while the grade's run of the same files had paired
them by behaviour and passed. Commit 6ccd10c gives each pair sum and phase
a register of its own (``pair_low_q[h]``, ``pair_high_q[h]``); both rtl
checks then passed on a trial layout, and the lane proof was run again
(751 pairs).

The loop's RTL did not change, and its proofs of release 1.1 stand
(``make loop_proof``, loop revision 1); the loop revision record in the
runs table gains the slack of the loop register and of the prepared-term
register at both periods on the final layouts.

4. Area and flop budgets
========================

The partitions keep their outlines and pin positions, and the top keeps
the floorplan of release 1.1. The following table gives each partition's
cell area under its utilization window and its flops before another scan
chain, in release 1.1 (run 11), in the placed trial with release 1.1's RTL
at the grade (run 15) and in the trial of the final RTL (run 17). Hold
buffers are
counted in the cell area.

=============  ==========  =============  ==========  ==========  ==========
Partition      Window      Item           Release     Run 15      Run 17
                                          1.1
=============  ==========  =============  ==========  ==========  ==========
thp_precoder   52 +- 3%    area left      55 um2      21 um2      11 um2
                           flops left     81          81          81
                           hold buffers   469         --          482
thp_equalizer  58 +- 3%    area left      36 um2      -54 um2     89 um2
                           flops left     265         265         505
                           hold buffers   166         --          155
=============  ==========  =============  ==========  ==========  ==========

Area left is 55% or 61% of the core (3,438.6 and 2,157.8 um2) less the
cells after routing; flops left is 400 per chain less the flops (three
chains in the precoder, four in the equalizer). No partition had to grow.

5. Sign-off of both grades (run 18)
===================================

Run 18 made ``make signoff``, ``make signoff-eco`` and ``make handoff`` on
a clean checkout of commit 3fafe5a with ``--record``. Two earlier attempts
at the same run stopped and were started again after a fix: at commit
13b4061 the grade's power and IR checks stopped because the workload ran
dsp_clk at the bench's default of 1 ns (commit 1ddd05c passes the grade's
period to it), and at commit 1ddd05c the base equalizer's rtl check failed
on the pair-sum register names (section 3, commit 6ccd10c).

All ten configurations gave SIGNOFF PASS on one set of layouts:

======================  ========  ===========  =========  ========  ======
Configuration           Checks    Setup (ps)   Hold (ps)  Power     IR
                        passed                            (mW)      drop
======================  ========  ===========  =========  ========  ======
thp_precoder            28        +112.5       +7.5       15.94     0.34%
thp_equalizer           27        +150.3       +8.9       4.63      0.19%
thp_top                 29        +215.3       +7.9       70.83     1.52%
thp_precoder_eco        29        +112.4       +7.5       15.94     0.34%
thp_top_eco             30        +215.3       +7.9       70.82     1.52%
thp_precoder_1g2        28        +31.7        +7.5       19.06     0.41%
thp_equalizer_1g2       27        +25.9        +8.9       5.80      0.23%
thp_top_1g2             29        +48.3        +7.9       84.97     1.81%
thp_precoder_eco_1g2    29        +31.7        +7.5       19.06     0.41%
thp_top_eco_1g2         30        +48.3        +7.9       84.96     1.81%
======================  ========  ===========  =========  ========  ======

Setup is at SS and hold at FF in the functional mode (the worst of both
modes for hold). The IR drop is the worse rail: at the top VSS, with VDD at
1.20% (1.0 GHz) and 1.43% (1.2 GHz), both worst near ``u_precoder2`` or in
the west strip; the top's limit is 2.0% and a partition's 1.0%, with each
SRAM at 3 mW at 1.0 GHz and 3.6 mW at 1.2 GHz. The top's drop at 1.2 GHz
stays under its share, so neither its grid nor its bumps changed.

The own checks passed, 15 of 15: scan shift through every chain (precoder
3 x 373 flops, equalizer 274, 273, 274 and 274, top 356, 357 and 141),
the four-state reset simulation, flat timing of the base revision at
1.0 GHz (func slow setup +192.9 ps, func fast hold +7.5 ps, shift fast
hold +6.8 ps) and at 0.833 ns (func slow setup +25.9 ps, func fast hold
+7.5 ps), utilization (precoder 54.7%, equalizer 57.1%), the top's outline
(1.921:1) and channels (10.78 to 10.82 um), latency (10 cycles on every
port in all ten runs) and the SLVT share (precoder 17.6%, equalizer 14.8%,
top 2.9% of the final netlists' cells, against 25%). ``make
signoff-eco`` ran the rounding revision's flat timing at both periods, and
both passed with the figures of the base revision but for func fast setup
(+357.6 ps at 1.0 GHz, +190.6 ps at 0.833 ns).

Stage times, from ``build/signoff/stages.txt`` and ``build/eco/stages.txt``:
``make signoff`` 29.6 minutes (synthesis 10 s, each level's layout 48 to
50 s, the two grades' runs side by side: precoder 5.4, equalizer 5.6 and
top 8.9 minutes, own checks 4.1, clock trees 3.0), ``make signoff-eco``
18.0 minutes (the ECO round 22 s, the precoder's two runs 4.9 and the
top's 8.8 minutes, flat timing 2.6 and 1.3 minutes), ``make handoff``
39 s (148 files, 315 MB).

6. Figures that moved against release 1.1
=========================================

========================  ==============  ==============  ================================
Figure                    Release 1.1     Release 1.2     Cause
                          (run 11)        (run 18)
========================  ==============  ==============  ================================
Precoder setup, 1.0 GHz   +43.5 ps        +112.5 ps       synthesized and laid out at
                                                          0.833 ns
Equalizer setup, 1.0 GHz  +30.9 ps        +150.3 ps       the same, and pair sums
Top setup, 1.0 GHz        +96.9 ps        +215.3 ps       the same
Loop register, 1.0 GHz    +101.9 ps       +231.5 ps       the same
Precoder cells / area     7,176 /         7,436 /         faster adder trees (SLVT 5.0% to
                          1,118.3 um2     1,162.1 um2     17.6%), 482 hold buffers
Equalizer cells / area    8,078 /         8,059 /         pair sums: 240 flops and 16
                          1,257.1 um2     1,207.9 um2     adders fewer, faster trees
Top cells / area          5,352 /         5,026 /         fewer clock and repair buffers
                          715.0 um2       693.7 um2       (not examined further)
Equalizer wire length     75,584 um       62,087 um       fewer flops and product wires
Power, 1.0 GHz            70.72 mW        70.83 mW        SLVT leakage, larger precoders
Top dsp_clk tree at SS    269.6 to        248.8 to        43 buffers in 8 levels against
                          286.7 ps        269.5 ps        66, for the same 713 registers
========================  ==============  ==============  ================================

The top's tree is built anew on every run; on this run the tree builder
used 43 buffers where it used 66 (``runs/clock_trees.rst``). Why it needed
fewer was not examined.

7. Rounding revision
====================

The rounding ECO was taken again on the new precoder master by the same
scripted stage: one tie cell replaced by an inverter in its site, 1 cell
added, 1 removed, 0 moved and 3 nets rerouted by sign-off's count, with the
floorplan, the clock tree, the equalizer and the top frozen (sign-off
frozen, 6 of 6 items, in both grades). The mean output error is +0.0077 LSB
against -0.4958 LSB for truncation, as in release 1.1.

8. Checks seen to fail
======================

- ``make eq-lane-equiv-bad-input``: the lane proof on a lane whose high
  pair sum subtracts tap 3's product fails with 34 pairs unproven.
- The equalizer's netlist proof on a netlist with one AND2 cell made an OR2
  gives NOT-EQUIVALENT (section 3).
- ``scripts/grade_trial.py`` with the top's classes on the precoder's run
  stops on ``u_taps.group_sum_q[27]``, which no class takes; with a
  relative work folder it stopped at the timer run, which led to its fix.
- ``scripts/worst_paths.py`` stopped on the timer's warning line at
  0.833 ns, before the one warning was passed over (commit 5e2f13c).

9. Release runs (runs 19 and 20)
================================

Run 19 made the same three steps with ``--release`` on a clean checkout of
commit a8432d3, which holds run 18's records. Nine configurations gave
SIGNOFF PASS; ``thp_top`` failed its record check on power alone, 84.48 mW
against the recorded 70.83 mW. The top takes each partition's power from
that partition's sign-off run, which it finds under ``build/signoff`` unless
its configuration names it; since release 1.2 the grade's runs of the same
partitions lie beside the 1.0 GHz runs there, and run 19's top read the
grade's (4 x 19.06 + 5.80 mW). The grade's tops named their partitions'
runs already. Commit df99c3b names them in ``thp_top.toml`` and, for the
equalizer, in ``thp_top_eco.toml``; on run 19's build the top's power then
read 70.831 mW, the recorded figure. Layouts, netlists and constraints did
not change, so run 18's records stand.

Run 20 made the three steps with ``--release`` on a clean checkout of
commit df99c3b: all ten configurations gave SIGNOFF PASS (precoder 29,
equalizer 28, top 30, precoder ECO 30, top ECO 31 checks passed in each
grade), every figure within the record of run 18, and the own checks 15 of
15. The hand-off holds 148 files (315.3 MB) at the clean commit, and ``make
compare-rebuild`` against run 18's build found 39 of 39 files equal (every
final layout and view of both revisions). Stage times: ``make signoff``
27.9 minutes (the two grades' runs side by side: precoder 4.7, equalizer
4.9, top 8.8 minutes; own checks 4.1, clock trees 3.0), ``make
signoff-eco`` 18.0 minutes (precoder 4.8, top 8.8, flat timing 2.5 and 1.4
minutes), ``make handoff`` and the worst-path tables about one minute.
