.. ===========================================================================
.. release_1_3.rst -- runs 21 to 23, one base for both revisions
.. ===========================================================================

=======================================================
Runs 21 to 23: one base for both revisions, release 1.3
=======================================================

Release 1.3 gives both revisions one set of base layers. Every level
carries spare cell clusters, the area they take at the partitions comes
from hold repair, and the rounding revision is a metal-only change on V1
to M3 that connects a spare inverter. The RTL is that of release 1.2, the
locked testbench passes unchanged with 10 cycles of latency on every port,
and both grades are kept. The plan is section 9 of the plan document.
Run 21 was made in the working build at commit 0cc8f87 with the changes
that section 1 describes (they landed in commits a3884ef to 2d7ed06, with
the same layouts); run 22 is the recording run and run 23 the release run,
both from clean checkouts. Run 22 rebuilt every layout of run 21 byte for
byte.

1. Hold buffers by class
========================

``make hold-buffers`` classes each hold buffer of a level by the worst hold
path through it at FF, with the flow's constraints and the level's
extraction: a port at either end, an SRAM input, a scan input (SI) or any
other path. The following table gives the count and area of each class in
release 1.2 (run 20's layouts) and in release 1.3 (run 22).

=============  ==========  ===================  ===================
Level          Class       Release 1.2          Release 1.3
=============  ==========  ===================  ===================
thp_precoder   port        77 (6.66 um2)        102 (8.28 um2)
thp_precoder   SRAM        210 (19.74 um2)      0
thp_precoder   scan        195 (14.42 um2)      25 (1.82 um2)
thp_precoder   functional  0                    15 (1.09 um2)
thp_precoder   total       482 (40.82 um2)      142 (11.20 um2)
thp_equalizer  port        95 (8.50 um2)        101 (9.32 um2)
thp_equalizer  scan        98 (7.14 um2)        21 (1.53 um2)
thp_equalizer  functional  0                    2 (0.15 um2)
thp_equalizer  total       193 (15.64 um2)      124 (10.99 um2)
thp_top        port        108 (9.56 um2)       146 (13.01 um2)
thp_top        scan        13 (0.95 um2)        0
thp_top        functional  30 (2.22 um2)        65 (5.85 um2)
thp_top        total       151 (12.73 um2)      211 (18.85 um2)
=============  ==========  ===================  ===================

Each class was fixed at its cause, judged at the tree and placement stages
of run 21:

- SRAM inputs. Each SRAM's clock buffer was fed beside the nearest leaf,
  so the SRAM clocked with its registers and each input needed about two
  buffers to meet the SRAM's 50 ps hold requirement. It is now fed from the
  root of the tree (``flow/cts_repair.tcl``). At FF the SRAMs clock at 43.2
  to 43.6 ps and the registers at 84.8 to 91.3 ps (release 1.2: 73.5 to
  74.6 and 70.7 to 82.9). With the grade's constraints at 0.833 ns, the
  SRAM inputs keep +474.8 ps of setup at SS (release 1.2: +484.9) and
  +20.2 ps of hold at FF without a buffer (+15.3 with two), the read path
  +556.3 ps of setup (+490.0) and +142.2 ps of hold (+182.3).
- Scan inputs. The chains are stitched by location after global
  placement, before the tree exists, so neighbours in a chain hung on
  different leaves. After the tree, each chain is regrouped by clock leaf
  with its ends kept (``flow/scan_reorder.tcl``): in the precoder 939 scan
  inputs moved and 89 changes of leaf remain over three chains. The
  shorter stitches also took the scan wiring (the nets into SI pins) from
  15.5 to 7.1 mm in the precoder and from 35.7 to 10.9 mm in the
  equalizer.
- Ports. These rest on the specification's port budgets, which count from
  the mean clock arrival at the port registers, and were not changed. The
  class grew where the rebuilt trees put the port registers later than
  that mean: ``wr_data_q[5]`` of the precoder clocks 15.3 ps later at FF
  while its input delay moved 9.6 ps.
- Functional paths into the top's registers grew from 30 to 65, since the
  equalizer's view gives a clock-to-output 9.3 ps shorter at FF (138.7 ps
  against 148.0 ps at the smallest slew) with its deeper tree.
- Delay cells in place of buffer chains were not needed, and the flow's
  don't-use list still bars them.

The recovery target of each partition was set from the spare area of the
trial layouts of run 21, before the flow scripts were committed: the
precoder's nine clusters take 14.6 um2, so at least that much hold repair
had to go to keep the precoder at or under the 54.7% of release 1.2; the
equalizer had to stay within its window of 55 to 61%. The precoder gave up
29.6 um2 (340 buffers), the equalizer 4.7 um2 (69 buffers).

2. Spare cells
==============

The following table gives the spares of each level in run 22, from the
project's spare check (``make check-spares``, a stage of the own checks).
Reach is the largest distance (Manhattan, cell centre to cell centre) from
any register of the level to the nearest spare of each kind, over all
fourteen kinds.

=============  ========  =====  ===========  ===========  =================
Level          Clusters  Cells  Area (um2)   Reach (um)   Spare flops
=============  ========  =====  ===========  ===========  =================
thp_precoder   9         126    14.57        18.1 (XOR2)  9, chains 0 to 2
thp_equalizer  10        140    16.19        19.5 (flop)  10, chains 0 to 3
thp_top        26        364    42.08        19.0 (BUF2)  26, chains 0, 1
=============  ========  =====  ===========  ===========  =================

Every spare flop hangs on a leaf of the ``dsp_clk`` root tree with no clock
gate above it, and is in a chain, as the check shows; the spare list of
each level (``spare_list.tsv`` in the hand-off) gives each spare's place
and tie, and each flop's leaf, clock and chain position. The chains hold
376 flops each in the precoder (373 in release 1.2), 276 or 277 in the
equalizer and 369, 370 and 141 at the top, all under 400. No cluster's
flop sits on ``cfg_clk``, since every cluster's nearest registers are
mostly on ``dsp_clk``.

The top takes 26 clusters against the plan's estimate of about 9, because
some of its registers stand in the channels and the north and south rows
beside the partitions' pins (the mappers of lanes 1 and 3, 31 registers of
the message handler and 5 of the PCS input), and each group needs its own
cluster within reach.

3. Budgets
==========

The following table gives the area of each partition's core in run 22
against release 1.2 (run 18).

================================  ===============  ===============
Figure                            thp_precoder     thp_equalizer
================================  ===============  ===============
Core (um2)                        3,438.5          2,157.8
Utilization, release 1.2          54.67%           57.06%
Spare cells (um2)                 +14.57           +16.19
Hold buffers (um2)                -29.62           -4.65
Other cells (um2)                 -23.9            -21.8
Utilization, release 1.3          53.53%           56.58%
Window                            52% +- 3         58% +- 3
================================  ===============  ===============

The other cells changed with the rebuilt trees and repairs (precoder 80
clock buffers against 103, equalizer 89 against 67). The precoder with its
spares uses less of its core than in release 1.2, and would use 53.2% with
every remaining hold buffer gone, still over its 52% target and inside
its window, as in release 1.2. No outline, pin, floorplan or die changed.

4. The new base in sign-off (run 22)
====================================

The following table gives the sign-off figures of the base revision in
run 22 against release 1.2 (run 18). Setup is at SS and hold at FF.

========================  ===================  ===================  ==========================================
Figure                    Release 1.2          Release 1.3          Cause
========================  ===================  ===================  ==========================================
Precoder setup            +112.5 / +31.7 ps    +99.2 / +32.5 ps     new tree and repair; the loop and
(1.0 GHz / 0.833 ns)                                                group sums stay the worst paths
Equalizer setup           +150.3 / +25.9 ps    +139.3 / +31.2 ps    the same
Top setup                 +215.3 / +48.3 ps    +213.3 / +46.3 ps    the same
Hold                      +7.5, +8.9, +7.9 ps  +7.4, +8.9, +8.9 ps  the repair's 10 ps margin
Utilization               54.7%, 57.1%         53.5%, 56.6%         section 3
SLVT share                17.6%, 14.8%, 2.9%   18.7%, 15.7%, 2.9%   the same SLVT cells among fewer LVT
                                                                    buffers (precoder 1,303 of 6,961)
Placed cells              7,436, 8,059, 5,026  6,961, 7,855, 4,917  hold buffers and clock buffers fewer,
                                                                    spares added
Wire length               46,839, 62,087,      36,398, 35,096,      scan stitches by leaf (section 1)
                          61,320 um            47,656 um
Power (1.0 / 1.2 GHz)     70.8 / 85.0 mW       69.5 / 83.3 mW       less scan and clock wiring
Precoder IR drop          0.34% / 0.41%        0.28% / 0.34%        the same
Equalizer IR drop         0.19% / 0.23%        0.29% / 0.36%        worst VSS node at the east edge by lane
                                                                    1's outputs, where a BUFx12f leaf of the
                                                                    new tree stands (BUFx6f in release 1.2)
Top IR drop (VSS)         1.52% / 1.81%        1.49% / 1.78%        the same as power
========================  ===================  ===================  ==========================================

The top's VDD drop is 1.18% and 1.41% (release 1.2: 1.20% and 1.43%), and
both rails' worst node lies in ``u_precoder2``. The
causes in the last column were read from the clock tree table, the IR
reports and the layouts; the setup changes of 2 to 13 ps were not traced
further than the rebuilt trees. All limits hold with the margins of
release 1.2.

5. Metal-only rounding revision
===============================

The patch layers were fixed before the patch: V1, M2, V2 and M3, so that
wafers can be held before V1. ``make eco`` runs the scripted stage on the
routed base precoder (``eco/rounding_eco.tcl``). It takes the free spare
inverter nearest the bias register (``spare_c02_inv1``, 1.3 um from its D
pin), moves the register's D pin from its tie net to a new net driven by
the inverter, and joins the inverter's input to the reset register's
``QN`` net by a branch. Both tie branches are cut at the pins, the patch
nets are routed on M2 and M3 in a scratch session from the DEF with every
other net held as special wiring, and the routed wiring is spliced into
the base DEF. The round takes about 2 s.

=====================  ===========================================
ECO figure             Value (run 22, sign-off frozen)
=====================  ===========================================
Cells added            0
Cells removed          0
Cells moved            0
Cells resized          0
Nets rerouted          4 (``_01099_``, the reset register's ``QN``;
                       ``net4``, the bias tie; ``spare_c02_low``, the
                       cluster tie; ``eco_round_bias_d``, new)
Spares used            1 (``spare_c02_inv1``)
Layers changed         V1, M2, V2, M3
=====================  ===========================================

The following table gives the changed masks from ``make eco-masks``, which
compares every GDS layer of the ECO precoder with the base, shape by shape
after merging. Every other layer, M1 and the layers below it included, is
equal.

=====  ===================  ====================
Mask   Polygons added       Polygons removed
=====  ===================  ====================
V1     2                    2
M2     3 (0.0242 um2)       1 (0.0021 um2)
V2     6                    2
M3     3 (0.0475 um2)       1 (0.0047 um2)
=====  ===================  ====================

The ECO sign-off keeps pins, pin order, outline, clock tree, placement and
base layers (the same cells in the same places, fill included), and holds
every layer outside V1 to M3, in both grades. Its comparison counts a V1
via as a shape on M1 too, since the via carries an M1 enclosure, so the
four nets whose vias on cell pins the patch adds (the spare inverter's
input and output) or removes (the tie branches at the inverter's input and
at the bias tie's output) are excepted by name, with the reason. Each of
those enclosures lies inside the pin's own M1, and the mask comparison
shows M1 unchanged.

The mission's ECO rules hold by construction: no cell is added or moved
(at most 150 and 400), the floorplan and clock tree are the base's (the
frozen check keeps both), the equalizer and the top are not touched (the
top's DEF is the base's, byte for byte, and the merged GDS differs only in
the precoder cell), and no flop is added. Sign-off's equiv check proves the
ECO netlist against the patched RTL's synthesis in both grades, and ``make
loop_proof`` and ``make eco-loop-proof`` proved the loop equal to its RTL
and to its plain form again in both revisions, from empty folders at
commit 4159747.

The rounding revision's flat timing (``make signoff-eco``) passes in both
grades. At 1.0 GHz: func slow setup +198.2 ps, func fast hold +8.9 ps,
shift slow setup +3,551.8 ps and shift fast hold +8.9 ps; at 0.833 ns:
func slow setup +31.2 ps and func fast hold +8.9 ps. At the rewired pins
of every precoder instance (the bias register's D pin and the spare
inverter's pins) hold at FF is +20.1 ps in the functional mode.

6. Partition views
==================

The view writer gives the tree arcs of a partition's timing view without
the derate of the partition's sign-off. Run 22's equalizer view at the fast
corner was written twice, from the flow's constraints with their
``set_timing_derate`` lines and without them: the tree arcs were the same
(83.1 to 97.5 ps minimum, 98.6 to 112.8 ps maximum over the slew index),
while the setup, hold and clock-to-output arcs differed (for example the
first setup arc, 46.0 against 36.9 ps). The writer thus cannot carry the
derate into the tree arcs, and the integration notes (section 7.2) give
the correction that a user must apply.

7. Checks seen to fail
======================

- ``make check-spares-bad-input`` takes grid cluster 03 out of the
  precoder in memory: the reach check fails on all fourteen kinds (worst
  22.8 um, against 20). Cluster 02, an extra cluster, left every register
  in reach, so the target names a grid cluster.
- ``make eco-tie-stop`` keeps the cluster tie's branch on the inverter's
  input: the round stops (``A shape of spare_c02_low still touches
  spare_c02_inv1/A``) and writes no result.
- ``make eco-masks-bad-input`` adds one M1 shape to a copy of the ECO
  layout: the comparison fails on M1 alone.
- The spare check on release 1.2's layouts fails on every level (no
  spares, no cluster list).
- The first sign-off of run 21 failed on the spare tie nets, which bore the
  names of their tie cells (gate simulation, equivalence and extraction
  could not tell the two apart); the nets were renamed ``spare_cNN_low``.

8. Sign-off (run 22) and release (run 23)
=========================================

Run 22 made ``make signoff``, ``make signoff-eco`` and ``make handoff`` on
a clean checkout of commit 2d7ed06 with ``--record``, and all ten
configurations gave SIGNOFF PASS:

======================  ========  ===========  =========  ========  ======
Configuration           Checks    Setup (ps)   Hold (ps)  Power     IR
                        passed                            (mW)      drop
======================  ========  ===========  =========  ========  ======
thp_precoder            28        +99.2        +7.4       15.69     0.28%
thp_equalizer           27        +139.3       +8.9       4.36      0.29%
thp_top                 29        +213.3       +8.9       69.52     1.49%
thp_precoder_eco        29        +99.2        +7.4       15.69     0.28%
thp_top_eco             30        +213.3       +8.9       69.52     1.49%
thp_precoder_1g2        28        +32.5        +7.4       18.76     0.34%
thp_equalizer_1g2       27        +31.2        +8.9       5.43      0.36%
thp_top_1g2             29        +46.3        +8.9       83.35     1.78%
thp_precoder_eco_1g2    29        +32.5        +7.4       18.76     0.34%
thp_top_eco_1g2         30        +46.3        +8.9       83.35     1.78%
======================  ========  ===========  =========  ========  ======

The record check is not applicable in a recording run, so each count is
one below release 1.2's. The ECO precoder's frozen check passed all 23
items, with the note that its exception list allows the four M1 changes of
section 5 and names no net that did not change.

The own checks passed, 17 of 17: scan shift through every chain with the
spare flops in them, the four-state reset simulation, flat timing of the
base revision at 1.0 GHz (func slow setup +198.2 ps, func and shift fast
hold +8.9 ps) and at 0.833 ns (func slow setup +31.2 ps, func fast hold
+8.9 ps), utilization (53.5% and 56.6%), the top's outline and channels,
latency (10 cycles on every port in all ten runs), the SLVT share (18.7%,
15.7% and 2.9%), and the spare check with its bad input. Global route
found no overflow at any level (usage 19.7% in the precoder, 23.7% in the
equalizer and 5.0% at the top; congestion maps ``runs/LEVEL_congestion.png``).

Stage times, from ``build/signoff/stages.txt`` and ``build/eco/stages.txt``:
``make signoff`` 31.2 minutes (synthesis 10 s, each level's layout 49 to
52 s, the two grades' runs side by side: precoder 5.3, equalizer 5.7 and
top 9.3 minutes, own checks 4.7, clock trees 3.4, hold buffers 3 s), ``make
signoff-eco`` 20.2 minutes (the ECO round 24 s, the mask comparison and
its bad input 29 and 31 s, the tie stop 2 s, the precoder's two runs 5.2
and the top's 9.1 minutes, flat timing 2.8 and 1.6 minutes), ``make
handoff`` under a minute (155 files).

Run 23 made the same three steps with ``--release`` on a clean checkout of
commit c1b059d, the release commit, which holds run 22's record. All ten
configurations gave SIGNOFF PASS (the checks passed are one more than in
the table above, the record check among them), every figure met the
record, and ``make compare-rebuild`` against run 22's build found 39 of 39
final files equal. The own checks passed again, 17 of 17, and the hand-off
holds 155 files (284.0 MB) at the clean commit. Stage times: ``make
signoff`` 34.0 minutes, ``make signoff-eco`` 21.7 minutes, ``make handoff``
and the worst-path tables 1.2 minutes.
