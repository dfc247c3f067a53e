.. ===========================================================================
.. release_1_1.rst -- runs 10 to 12, the compact outline of release 1.1
.. ===========================================================================

======================================================
Runs 10 to 12: compact outline of the top, release 1.1
======================================================

1. Outline
==========

Release 1.1 changes only the top's floorplan. RTL, constraints, model, test
cases, testbench and the partitions' layouts are those of release 1.0
(commit 058e7d5). The derivation is in the plan, section 7.2, and the two
review findings behind it are rows R17 and R18 of the review table.

The following table compares the two outlines. Figures of release 1.0 are
from run 8, those of release 1.1 from run 11.

==============================  ===================  ===================
Item                            Release 1.0          Release 1.1
==============================  ===================  ===================
Die (um)                        262.44 x 128.52      224.1 x 116.64
Die area (um2)                  33,728.8             26,139.0
Aspect                          2.04:1               1.92:1
West strip (um)                 58.86                20.52
North strip or rows (um)        10.8                 2.16
South rows (um)                 5.4                  2.16
East rows (um)                  8.64                 8.64
Channels (um)                   10.8                 10.8
Top's own cells over free core  --                   10.0% (813.7 um2)
Utilization, cells and macros   54.8%                71.1%
Bumps, VDD and VSS              18 and 21            15 and 12
==============================  ===================  ===================

The top's own utilization counts its standard cells and taps over the core
left outside the partitions (``make layout-targets``, run 11). The aspect
check of the same target passes at 1.921:1 against a window of 1.9 to 2.1.

2. Floorplan at global route (run 10)
=====================================

Run 10 (commit d8a266a) built the new top in the working build on the
rebuilt partitions and judged it at placement and global route before
detailed routing. At placement the floorplan check passed (42 items, with
the aspect at 1.921:1 and the north and south pins west of the
partitions), and the top's own cells and taps took 9.0% of the core
outside the partitions. Global routing ended with no overflow (1,849 tracks of
first-pass overflow, removed in the router's extra iterations). The densest
area is at (12.5, 82.1) um in the west strip, at 91% of what detailed
routing can fill, and no part of the die is above 100%. The congestion map
is ``runs/thp_top_congestion.png``.

The following table gives the paths that judge the floorplan, from
``make floorplan-paths`` (global routes over the tree, slow corner for
setup, fast corner for hold), against the same script on release 1.0's
database of run 9. Distance is the straight distance from the start of the
worst path to its end.

========================  ===================  ===================  =========  =========
Path                      1.0 setup, distance  1.1 setup, distance  1.0 hold   1.1 hold
========================  ===================  ===================  =========  =========
Write bus, precoder 0     +584.0, 29.2 um      +581.1, 40.2 um      +76.2      +45.4
Write bus, precoder 1     +535.5, 77.6 um      +452.8, 134.3 um     +66.5      +60.2
Write bus, precoder 2     +566.8, 89.7 um      +563.7, 103.0 um     +53.9      +78.3
Write bus, precoder 3     +508.5, 138.6 um     +404.8, 164.3 um     +58.8      +80.0
Write bus, equalizer      +555.8, 67.3 um      +583.0, 95.3 um      +79.3      +56.4
Back-channel inputs       +314.5               +295.3               +7.6       +4.1
bc_ready                  +315.9               +301.1               +46.9      +56.4
========================  ===================  ===================  =========  =========

The longest write-bus path, to precoder 3, runs 164 um through 10
repeaters against 139 um and 5 in release 1.0, and keeps 405 ps of setup
slack. The ring ports keep more than 5.8 ns, the PCS inputs +360.2 ps and
the DAC outputs +269.6 ps at this stage. The back-channel input hold of +4.1 ps at
the fast corner is before the final hold repair; sign-off reads +8.2 ps for
the top's worst hold (section 5). The worst setup on the global routes is
+89.8 ps (release 1.0: +86.1 ps), inside the precoders' models.

3. Procedure
============

Each run starts from a new clone of main in its own folder, with an empty
build folder under ``/var/cache`` linked as ``build``, and runs::

    make signoff SIGNOFF_FLAGS=--record      # --release in run 12
    make signoff-eco SIGNOFF_FLAGS=--record  # --release in run 12
    make handoff
    make worst-paths worst-paths-eco floorplan-paths
    make compare-partitions REFERENCE=<build of run 9>

Run 11 (commit 06f55ec) is the recording run, and its ``runs/signoff.csv``,
worst-path tables and clock tree table are committed. Run 12 (commit
38d5d09, which adds them) is the release run. It also compared its build
with run 11's (``make compare-rebuild``).

4. Stages
=========

The following table gives each stage's wall time and peak memory in run 11,
as ``build/signoff/stages.txt`` and ``build/eco/stages.txt`` list them.

=============================  ==========  ===========  ======
Stage                          Wall (s)    Peak (MB)    Exit
=============================  ==========  ===========  ======
synth                          4.3         219          0
layout-thp_precoder            61.7        509          0
layout-thp_equalizer           66.0        532          0
layout-thp_top                 58.2        560          0
signoff-thp_precoder           316.7       1,996        0
signoff-thp_equalizer          377.7       2,081        0
signoff-thp_top                572.7       4,318        0
own-checks                     213.0       948          0
clock-trees                    228.2       464          0
eco                            25.0        480          0
compare-eco-top                4.1         186          0
signoff-thp_precoder_eco       345.8       2,180        0
signoff-thp_top_eco            616.6       4,267        0
flat-timing-eco                191.0       946          0
=============================  ==========  ===========  ======

``make signoff`` took 31.7 minutes and ``make signoff-eco`` 19.7 minutes,
with only short runs of other work beside them. The top's sign-off took
572.7 s against 770.2 s in run 8, whose first half shared the machine with
another run.

5. Results
==========

Every level of both revisions gives SIGNOFF PASS with ``--record``. The
following table gives the main figures; slack is in ps at the sign-off
parasitics, the worst over the slow, typical and fast corners in both
modes.

==================  =======  ======  ======  =====  ======  =====  =======
Configuration       Checks   Setup   Hold    Power  IR      Cells  Verdict
==================  =======  ======  ======  =====  ======  =====  =======
thp_precoder        28       +43.5   +6.8    15.7   0.34%   7,176  PASS
thp_equalizer       27       +30.9   +9.8    5.3    0.26%   8,078  PASS
thp_top             29       +96.9   +8.2    70.7   1.56%   5,352  PASS
thp_precoder_eco    29       +43.5   +6.8    15.7   0.34%   7,176  PASS
thp_top_eco         30       +96.9   +8.2    70.7   1.56%   5,352  PASS
==================  =======  ======  ======  =====  ======  =====  =======

The top's die area is 26,139 um2 against the goal of at most 28,000 um2.
The own checks pass (13 of 13), and so does the flat timing of the rounding
revision. Flat timing across the hierarchy reads setup +30.9 ps (func,
slow), hold +7.3 ps (func, fast) and +7.9 ps (shift, fast) in both
revisions. The latency is 10 cycles on every port in all ten bench runs.

The top's frozen checks in the rounding revision hold against the new base
top: ports, netlist and clock tree 0 changes. The ECO precoder is release
1.0's, and ``make compare-eco-top`` finds the ECO top's DEF byte-equal to
the base top's, 150 cells of the merged GDS equal, and only the
``thp_precoder`` cell different, equal to the ECO precoder's own GDS.

The top's IR drop, with each partition counted at the power of its own run,
is the following (run 11, sign-off ``ir``)::

    drop/VDD  1.2997 % (at most 2), 9.1 mV at clkbuf_leaf_4_dsp_clk (19.98, 77.49)
    drop/VSS  1.56 % (at most 2), 10.9 mV at u_msg_handler.field_q[25]$_SDFF_PP0_ (13.473, 111.78)

Both worst points lie in the west strip, where the nearest bumps of each
rail are furthest apart after the VSS row at 117 um was lost. The
partitions' own drops, 0.34% and 0.26% against their 1.0% share, are
unchanged.

Run 12 repeated every step with ``--release``: all five configurations
give SIGNOFF PASS (thp_precoder 29 checks passed, thp_equalizer 28, thp_top
30, thp_precoder_eco 30, thp_top_eco 31), every figure within the record of
run 11, the own checks 13 of 13, the rounding revision's flat timing, and
``make handoff`` wrote 112 files at the clean commit. ``make
compare-rebuild`` found 39 of 39 final files of both revisions equal to run
11's, and ``make compare-partitions`` 33 of 33 equal to release 1.0's.
``make signoff`` took 32.2 minutes and ``make signoff-eco`` 17.4 minutes.

6. Figures that moved against run 8
===================================

Only the top's figures moved. The following table gives each of them with
its cause; the partitions' and the rounding precoder's figures are equal.

========================  ===========  ===========  ==========================================
Figure                    Run 8        Run 11       Cause
========================  ===========  ===========  ==========================================
die_area_um2              33,728.8     26,139.0     the compact outline
core_area_um2             32,889       25,407.7     the compact outline
cell_area_um2             656.1        715.0        661 more repair buffers and 27 more clock
                                                    buffers on the longer wires (4,664 to 5,352
                                                    cells; logic and flops unchanged)
wire_length_um            44,991       62,430       the top's own logic in the west corner: the
                                                    write bus, scan and clock wires now start
                                                    at the west edge
power_mw                  70.47        70.72        the added buffers and wire
setup_slack_ns            0.0956       0.0969       a top-internal path of the message handler
hold_slack_ns             0.0103       0.0082       the worst hold moved to a PCS input
                                                    (pcs_symbol[6] at FF), whose register
                                                    now stands near its pin
IR drop                   1.19%        1.56%        27 bumps against 39; VSS has 12 against 21
========================  ===========  ===========  ==========================================

The clock trees of the partitions are unchanged. The top's ``dsp_clk``
tree starts at the west end of the south edge (pin at x = 14.5 um, against
154.3 um in release 1.0), so it reaches the DAC registers at the east edge
through one more level. The following table gives the top's own registers
(``runs/clock_trees.rst``).

=======  ======  =========================  =========================
Clock    Corner  Run 8: insertion, skew     Run 11: insertion, skew
=======  ======  =========================  =========================
dsp_clk  SS      221.5 to 240.4, 18.9       269.6 to 286.7, 17.1
dsp_clk  TT      161.5 to 178.3, 16.8       202.4 to 214.9, 12.5
dsp_clk  FF      127.9 to 143.5, 15.6       163.6 to 174.7, 11.1
cfg_clk  SS      78.9 to 80.6, 1.7          78.5 to 81.9, 3.5
=======  ======  =========================  =========================

The tree has 66 buffers in 8 levels (40 in 7 before). The partitions'
clock pins see 106.6 to 164.3 ps at SS (61.7 to 111.2 before), and with
each model's insertion added every partition's registers lie within
-10.7 to +10.9 ps of the top's own at SS, and within 11 ps at every corner
(run 8: -15.7 to +5.9 ps). The integration notes, section 7.2, give the
figures by partition.

7. Partitions equal to release 1.0
==================================

``make compare-partitions`` compared run 11's build with run 9's, the
release 1.0 build: every partition file and every file of the rounding
precoder came out equal, 33 of 33 (GDS cell by cell, the rest byte by
byte). An excerpt of ``build/compare/partitions.txt``::

    thp_precoder/results/6_final.gds                    same 110 cells
    thp_precoder/results/6_final.def                    same bytes
    thp_equalizer/results/6_final.gds                   same 90 cells
    eco/thp_precoder/results/6_final.gds                same 109 cells
    eco/thp_precoder/abstract/thp_precoder_slow.lib     same bytes
    33 of 33 files equal

The whole comparison, ``make compare-rebuild`` of run 12's build against
run 9's, finds the same 33 files equal and only the six files of the two
tops different, as the new floorplan must::

    thp_top/results/6_final.gds                         differs in 23 of 161 cells
    thp_top/results/6_final.def                         differs from line 7
    thp_top/results/6_final.v                           differs from line 3210
    thp_top/results/6_final.spef                        differs from line 3368
    eco/thp_top/results/6_final.gds                     differs in 23 of 160 cells
    eco/thp_top/results/6_final.def                     differs from line 7
    33 of 39 files equal

8. Checks seen to fail
======================

The outline check is new in the layout targets. ``make
layout-targets-bad-input`` widens the final top's die to 262.44 um at the
same height and fails as wanted::

    layout-targets-bad-input: failed as wanted: FAIL  aspect/thp_top  2.250:1 for a 262.44 x 116.64 um die, window 1.9 to 2.1

The floorplan check's narrowed pin edges were run on release 1.0's placed
top (run 9), whose north and south pins spread over the whole edges, and
failed on those pins alone::

    bc_data[0] is on the top edge but not west of the macros
    FAIL  pins/edges  92 on a wrong edge or missing, 0 without a target

9. Not checked or open
======================

The items of the review table, section 3, stand as in release 1.0, with
the top's DRC sample now 56 of the die's 276 windows, the same draw at
every run. Two more draws were run on run 10's top, which is the same
layout as run 11's (``signoff run --only drc --seed 2`` and ``--seed 3``),
and both passed with no judged marker. Each draw takes 56 windows; how far
the three draws overlap was not counted. Their stock markers fall in the
same classes as in run 11 (M4.S.3 and M4.S.4 appear in the seed 2 draw, as
they did in run 8). The IR drop rests on the typical-only SRAM view and the
partitions' workload power, as before.
