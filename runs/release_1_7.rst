.. ===========================================================================
.. release_1_7.rst -- base precoder at its specified utilization, release 1.7
.. ===========================================================================

=================================================================
Base precoder at its specified utilization, release 1.7
=================================================================

Release 1.7 gives the base precoder the 52% utilization that the
requirements set for the precoder partitions, the same way as the
derivative's precoder: the floorplan of release 1.4 grown in width only.
The base top is laid out again around the wider precoders, and on that
new top the hold buffers of the 64 DAC paths are removed at their cause,
which lay in the hold repair's own view of those paths. The RTL, the
locked testbenches, every behavior, the equalizer partition and the whole
derivative are unchanged. The plan is the architecture's section 16; its
review findings X1 to X3 are in the *Naranjilla-THP design review*.

Runs of this release (table of runs, rows 34 to 36):

* run 34, the working build: the new precoder, the first top and the
  attempts on the DAC paths of section 4, each laid out and timed, and
  the sign-off of the precoder, the equalizer and the top without record
  (every check passed but ``record``, which compares with release 1.4's
  outline, and ``levels``, which reads the precoder's run);
* run 35, the record: a clean checkout of 554462f, ``make signoff`` and
  ``make signoff-eco`` with ``--record``, all ten base configurations
  SIGNOFF PASS, their figures committed in ``runs/signoff.csv`` as f548d26;
* run 36, the release: a clean checkout of f548d26, all sixteen
  configurations with ``--release`` (section 9).

1. Lock and space
=================

The locked limits of the base precoder, ``thp_precoder.limits.toml`` and
``thp_precoder_1g2.limits.toml``, hold a die goal of at most 3,900 um2 in
place of 3,703. Both were copied into ``signoff/`` first (61d6b5e); every
other locked file is unchanged. Since the lock check compares every
locked file, no commit before this release passes today's lock for either
product: on a clone of release 1.6's commit 303dec2 the lock check fails
in ``thp_precoder`` and in ``thp_top_par_a1`` alike, on these two files
(``signoff run --only lock``, run here).

Before the record run the builds of runs 30 (17 GB) and 31 (7.2 GB) and a
CI folder (1.4 GB) were removed, which took the free space from 46 GB to
71 GB. Run 33's build of release 1.6 (21 GB) is kept as the reference of
the rebuild comparison. Run 35's build took 11 GB (61 GB free after it).

2. Precoder outline
===================

The height stays 49.68 um, set by the SRAMs, with the SRAMs at the west and
east edges (the west one mirrored), flush with the north core edge, and the
pins on the same edges by the same edge rules (``PIN_EDGES``, unchanged).
Only the width grows, in ``flow/thp_precoder/config.mk`` alone, so the
derivative's precoder, which shares ``macros.tcl`` but not the
configuration, is not laid out again.

Width. Release 1.4's routed precoder took 1,839.0 um2 for cells, taps and
the two SRAMs, 53.48% of its core of 1,340 sites (72.36 x 47.52 um). At
52.0% that area needs 3,536.5 um2 of core, 1,378.2 sites; at 51.0%,
3,605.9 um2, 1,405.3 sites. The core was set to 1,392 sites (75.168 x
47.52 um, 3,572.0 um2), which puts release 1.4's area at 51.48% and leaves
about 18 um2 under 52% for a later repair, and the die to 77.328 x
49.68 um (3,841.7 um2). The new layout's own figures after routing (run
35, own layout check): cells and taps 1,137.2 um2, SRAMs 702.3 um2, 51.5%
of the core, inside the window of 51.0 to 52.0% that the project's check
now takes for the base precoder as for the derivative's
(``UTILIZATION_thp_precoder := 51.5 0.5``). Its bad input, the same final
DEF with the full rows cut back to 1,340 sites (``make
layout-targets-precoder-bad-input``), fails on utilization alone (53.5% of
a 72.36 um core), seen in run 34 and in run 36. The floorplan check at
placement keeps its window of 52 +- 3% for the base, since placement
comes before the tree and the hold repair (50.3% there).

Pins. The edges and the edge rules are those of release 1.4. No rule fixes
the order of the precoder's pins along an edge (the floorplan check's
``ordered`` list is empty for it, as before), and the pin placer put
them in a new order on the wider die: on the south edge ``scan_in[2]``
moved from the east end (72.16 um) to the west end beside ``scan_in[0]``
and ``scan_in[1]`` (2.27 um), and the other six pins span 32.5 to 38.5 um;
the 42 write-bus pins on the north edge span 32.0 to 39.9 um (31.3 to
39.4 in release 1.4). The west and east pins keep their positions.

Other targets of the new precoder (run 35): 9 spare clusters (126 cells,
14.57 um2; release 1.4 had 8 clusters, 112 cells) with every register
within 17.96 um of each kind; scan chains of 378, 378 and 377 flops on
dsp_clk; SLVT 17.4% of 6,895 cells; IR drop 0.23% at 1.0 GHz and 0.28% at
0.833 ns (VSS); both grades on the one layout.

3. Top outline
==============

The top keeps its floorplan: the equalizer at the east edge with the DAC
rows beyond it, the precoder array packed against it, channels of
10.8 um, the west strip as wide as in release 1.4, and every pin on its
edge (``flow/thp_top/macros.tcl`` places the array from the east edge, so
the strip keeps its width). The die grows by twice the precoder's growth,
2 x 2.808 um, to 229.716 x 116.64 um (26,794 um2, 1.969:1; own layout
check, aspect window 1.9 to 2.1; channels 10.80 um). The top's pins keep
their spans (north and south 2.08 to 19.55 um, west 2.08 to 86.94 um, east
28.67 to 110.75 um); the east ones stand on the new east edge.

The bump array was generated again from the new die (``make bumps``): with
the first VDD bump at 31.08 um and a 40 um pitch, the next column would
stand at 231.08 um, beyond the die, so the array is the one of release 1.4
(15 VDD and 12 VSS bumps) and ``signoff/thp_top.bumps.toml`` is unchanged.
The top's IR drop is 1.14% on VDD and 1.42% on VSS at 1.0 GHz and 1.36% and
1.70% at 0.833 ns (run 35; at most 2.0%). Spares: 24 clusters, every
register within 17.47 um of each kind. Scan chains: 369, 368 and 141
flops. SLVT 2.7%.

4. The DAC paths' hold buffers
==============================

Release 1.4's top holds 125 functional hold buffers, all on the 64 paths
from the equalizer's ``out_sample`` outputs to the DAC port registers
(``u_dac_output.sample_q*``), inserted by the hold repair after global
routing, which reported one endpoint under its 10 ps margin and inserted
131 buffers. Sign-off read these paths at +51.0 to +58.0 ps at FF with two
buffers a bit.

4.1 The repair's own view
-------------------------

``make dac-repair-view`` runs the top's global routing step again from the
database that its clock tree step saved, with the checkout's own flow
settings and hooks, into a scratch folder, and lists the 64 paths in the
repair's session just before and just after ``repair_timing``
(``scripts/dac_repair_view.tcl`` wraps the flow's repair helper once more):
its parasitics after global routing, both corners, the constraints as read
there, the margin of 10 ps. ``scripts/dac_paths_table.py`` lays the lists
beside sign-off's hold slack of the same paths, endpoint by endpoint, and
writes ``runs/dac_paths.rst``. The repair's session was reproduced exactly:
on run 33's release 1.4 build it again inserts 131 buffers, 125 of them on
the DAC paths.

Each of the following rows is one layout; every figure is in ps at FF
unless it says otherwise.

=================================  =================  ============  ==========  ================  =======================
Layout                             Repair, before     Under 10 ps   Buffers     Sign-off, DAC     Other classes (port,
                                   (worst, mean)                                paths (worst)     scan) and flat hold
=================================  =================  ============  ==========  ================  =======================
Release 1.4 (run 33)               13.8, 22.8         0             125         51.0              120, 11; +8.8
Attempt 1: padding off             4.7, 9.5           44            46          26.6              135, 5; not run
Attempt 2: rules also for the      7.4, 14.7          1             1           4.1               107, 3; -2.2 (fails)
tree, hold after global routing
Release 1.7: rules after global    19.7, 26.4         0             0           20.5              122, 3; +5.4
routing, hold there only
=================================  =================  ============  ==========  ================  =======================

Release 1.4. No DAC path was under the margin in the repair's session
(13.8 ps at worst, 22.8 ps on average), and the repair padded every one to
about 40 ps (40.4 at worst, 42.9 on average after it) with two buffers. laypnr's hold repair keeps slack in hand
at ends that meet the margin narrowly; a margin just under 0 or its
``-hold_missed_only`` ends that padding. The first cause is therefore how
the repair chooses where to buffer. Lowering the margin was not allowed;
``-hold_missed_only`` keeps it at 10 ps.

Attempt 1 (padding off alone, on the first layout of the new top). 44 of
the 64 paths read under the margin after global routing (4.7 ps at
worst) and took 46 buffers; after routing sign-off read them at 26.6 to
40.5 ps with those buffers, so the buffers were not needed (a path at
26.6 ps with a 9.7 ps buffer). The layout's port class grew to 135. Timing
one path in the repair's session and on the routed layout, stage by
stage, placed the difference in the clock tree: the trunk nets of the
tree read 3 to 40% more capacitance at global routing than the final
extraction gave (the root net 26.2 against 18.7 fF), and the DAC port
registers, six trunk levels down, were clocked 39 ps later than routed,
against 19 ps for the equalizer's clock pin. The trunk nets carry the
tree's double-spacing rule, and the estimate takes the platform's layer
values. With laypnr's extraction rules in force in the repair's session
(``set_extraction_rules_file -flow``), the same nets read 16.3, 11.4 and
25.2 fF against 18.7, 11.7 and 24.9 extracted, and the same layout's DAC
paths read 22.2 ps at worst, with no buffer needed. The second cause is
the repair's parasitics after global routing.

Attempt 2 (the rules in force for the tree as well, and hold repaired
after global routing only; the repair behind the tree, on placement
estimates, mended setup alone). The tree built on the rules came out
shorter (latency 98 to 295 ps against 188 to 385 at its estimate) and one
DAC buffer was needed (hold 15.6 ps with it, under its 9.7 ps plus 10);
the port class fell to 107. But the tree clocked the partitions about
10 ps earlier against the top's registers (the precoders' clock pins at
83 to 94 ps at FF against 99 to 102 in release 1.4): flat timing, whose
port budgets count from the mean of all registers (160.0 ps at FF against
168.9 ps for the top's own registers), missed hold at the back-channel inputs by 2.2 ps (func
fast) and 3.2 ps (shift fast), and sign-off read the DAC paths at 4.1 ps.
Its sign-off reports were not kept (the next run in the same folder
replaced them); its repair list is in ``runs/dac_paths.rst``.

Release 1.7 (the setting landed). The tree is built on the platform's
values as before, the repair behind the tree mends setup alone, and the
repair after global routing runs with the extraction rules in force and
``-hold_missed_only`` at the 10 ps margin (``tools/hold_repair_top.tcl``,
sourced by the top's own hooks ``flow/thp_top/cts_prepare.tcl`` and
``flow/thp_top/repair_settings.tcl`` after the shared ones). In the
repair's session the DAC paths hold by 19.7 to 41.3 ps (mean 26.4),
none gets a buffer, and sign-off reads them at 20.5 ps at worst in func
and shift; the dac_sample ports hold by 36.3 ps at FF in both modes, the
stitches out of the DAC port registers by 14.8 ps, and setup at SS is met
by 311.2 ps (ports) and 373.9 ps (data pins) at 1.0 GHz and by 144.2 and
206.9 ps at 0.833 ns. The DAC port registers keep their clock inside the
top's register window: no clock is moved. Flat timing passes at +5.4 ps
(func fast) and +4.2 ps (shift fast).

4.2 Targets
-----------

* At most 65 hold buffers on the 64 paths, each needed: 0 buffers on the
  paths, at the dac_sample ports or on the stitches out of the DAC port
  registers (met; the per-buffer list ``runs/hold_buffers_1_7_thp_top.tsv``
  gives every buffer of the top with the ends of its worst hold path, its
  slack and its own delay at FF, and whether it is needed).
* The top's port and scan classes at most release 1.4's 120 and 11: scan
  3 (met), port 122 (missed by two). The port class counts 76 buffers on
  ``bc_data``, 24 on ``pcs_symbol``, 8 on ``ring_in_data``, 4 on
  ``pcs_training``, 3 on ``bc_valid``, one on ``ring_in_valid`` and 6 on
  ``scan_in``; every one of them is needed by the same test (hold slack
  under its delay plus 10 ps). Release 1.4 had 77, 23, 8, 5, 3, 0 and 4.
  Two of the six ``scan_in`` buffers stand before ``u_precoder2``'s scan
  input, whose hold requirement comes from the new precoder's own view.
  Of the three attempts, the one with 107 port buffers broke flat timing
  (attempt 2), and the first one took 135. The count is listed as missed,
  with this cause, in section 10.
* dac_sample ports and the DAC paths: setup met in both grades, hold met
  at FF in func and shift (figures above).
* Every setting is in the base top's own configuration and hooks: the
  derivative's top reads the shared hooks alone, and its files rebuild
  equal to release 1.6's (section 9).

4.3 Hold buffers by class
-------------------------

From the layouts of runs 35 and 36, which are the same files (``make
hold-buffers``, timed with the flow's parasitics at FF;
``runs/hold_buffers_1_7.txt``, and every buffer of the top in
``runs/hold_buffers_1_7_thp_top.tsv``):

==============  =====================  =====================  ===================
Level           Port, SRAM, scan,      Release 1.4            Change
                functional (total)
==============  =====================  =====================  ===================
thp_precoder    115, 0, 22, 3 (140)    117, 0, 24, 8 (149)    -9
thp_equalizer   106, 0, 24, 2 (132)    the same (132)         none
thp_top         122, 0, 3, 0 (125)     120, 0, 11, 125 (256)  -131
==============  =====================  =====================  ===================

Of the top's 125 buffers, 124 are needed by the test of section 4.2 (slack
at FF under the buffer's own delay plus 10 ps); one scan-class buffer is
not, and stays (section 10).

The clock tree table (``runs/clock_trees.rst``, run 36) shows the top's
tree about 34 ps later than release 1.4's at FF (its registers at 203.4 to
218.1 ps against 169.2 to 185.2, skew 14.7 against 16.0 ps, 75 buffers
against 66), on the wider die; the precoder's registers lie at 83.3 to
95.3 ps (85.6 to 95.7 in release 1.4).

5. Rounding revision on the new base
====================================

The metal-only patch is made again on the new routed precoder with the
unchanged ECO scripts (run 35, ``make signoff-eco``): 0 cells added,
removed, moved or resized; 4 nets rerouted (``_01099_``, ``net4``,
``spare_c02_low``, ``eco_round_bias_d``) on one spare (``spare_c02_inv1``);
layers changed V1, M2, V2, M3. ``make eco-masks``: 32 layers and
purposes, 4 changed, all of them patch layers; its bad input (an M1 shape
added) fails on M1 alone. The tie stop stops (ECO-0012). The top of the
rounding revision has the same DEF bytes as the base top and a GDS that
differs below the precoder alone (``make compare-eco-top``). Sign-off's
equiv and rtl checks of ``thp_precoder_eco`` prove the patched netlist
against the synthesis of the patched RTL, and its frozen check passes with
the unchanged exception list. The loop proof of the patched copy
(``make eco-loop-proof``, from an empty folder) is in section 9. The
rewired pins hold by 23.6 ps at FF and 46.7 ps at SS in flat timing, in
both grades; flat timing of the rounding revision passes at 1.0 GHz
(setup +191.7 ps at SS, hold +6.2 ps func fast, +4.3 ps shift fast) and
at 0.833 ns (setup +24.7 ps, hold +6.2 ps).

6. Power
========

``make power-breakdown`` of run 35, against release 1.4 (run 26) and the
aim of release 1.3's cells less 10% (20.632 and 24.856 mW):

========================  ====================  ====================  =====================
mW                        Release 1.4           Release 1.7           Aim
========================  ====================  ====================  =====================
Top, 1.0 GHz              67.277                67.250                --
Cells, 1.0 GHz            20.678                20.651                20.632, missed by 0.019
Cells, 0.833 ns           24.950                24.914                24.856, missed by 0.058
Precoder cells (one)      3.651 / 4.362         3.644 / 4.355         --
Equalizer cells           4.207 / 5.255         4.207 / 5.255         --
Top's own cells           1.869 / 2.246         1.866 / 2.248         --
========================  ====================  ====================  =====================

What moved at 1.0 GHz: the top's DAC output cone lost 0.038 mW with its
125 buffers; the top's clock tree gained 0.036 mW (3,363 um of tree wire
against 3,198 in release 1.4, on the wider die); its port cone gained
0.010 mW; the four precoders lost 0.024 mW in all, spread over their
data side, table, loop and own logic (wire on the wider core), and their
clock gates and free clock pins gained 0.005 mW. The aim of 10% below
release 1.3 is still missed, by 0.019 mW at 1.0 GHz and 0.058 mW at
0.833 ns (0.046 and 0.094 in release 1.4).

7. Before and after
===================

Figures of the record run 35 for release 1.7 and of run 26 for release
1.4; slack in ps, at 1.0 GHz and, after the slash, at 0.833 ns.

==============================  ========================  ========================
Figure                          Release 1.4               Release 1.7
==============================  ========================  ========================
Precoder die                    74.52 x 49.68, 3,702.2    77.328 x 49.68, 3,841.7
Precoder utilization            53.48%                    51.5% (1,839.5 um2)
Precoder setup                  +98.9 / +31.8             +107.1 / +25.4
Precoder hold (FF)              +9.4                      +5.4
Top die                         224.1 x 116.64, 26,139    229.716 x 116.64, 26,794
Top setup                       +296.6 / +129.6           +285.6 / +118.6
Top hold (FF)                   +7.1                      +6.8
Flat timing, func slow setup    +191.7 / +24.7            +191.7 / +24.7
Flat timing, hold               +8.8 func, +8.5 shift     +5.4 func, +4.2 shift
Hold buffers, precoder          149                       140
Hold buffers, top               256                       125
Loop register, worst slack      +223.0 / +56.0            +217.8 / +50.8
Power, top (1.0 GHz)            67.277 mW                 67.250 mW
Cells' power                    20.678 / 24.950 mW        20.651 / 24.914 mW
==============================  ========================  ========================

8. Equalizer and derivative
===========================

The equalizer is the release 1.4 partition: in a clean checkout it is laid
out again from the same inputs and comes out equal. The derivative's
precoder and top read the shared hooks and ``macros.tcl`` files, none of
which changed, and their configurations are their own.

9. Runs
=======

Run 35 (record): ``make signoff`` 32.5 min and ``make signoff-eco`` 20.6
min; all ten base configurations SIGNOFF PASS with ``--record``
(``thp_precoder`` 28 checks passed, ``thp_equalizer`` 27, ``thp_top`` 29,
``thp_precoder_eco`` 29, ``thp_top_eco`` 30, and the same for the five
``*_1g2`` configurations; ``record`` is not applicable under
``--record``). Own checks 17 of 17.

Run 36 (release): a clean checkout of cc87e72, with ``--release``:
``make signoff`` (37.0 min), ``make signoff-eco`` (20.4 min), ``make
signoff-par-all`` (29.8 min), ``make signoff-par-eco`` (25.2 min) and
``make signoff-a1`` (47.8 min), then ``make handoff``, the worst-path
tables, ``make compare-unchanged`` against run 33's build, ``make
loop_proof`` and ``make eco-loop-proof`` from empty folders, ``make
dac-repair-view`` and the two layout bad inputs (the last three stages'
results are given at the end of this section). All sixteen
configurations gave SIGNOFF PASS: ``thp_precoder`` 29 checks passed,
``thp_equalizer`` 28, ``thp_top`` 30, ``thp_precoder_eco`` 30,
``thp_top_eco`` 31 and the same for the five ``*_1g2`` configurations
(against run 35's record); ``thp_precoder_par`` 29, ``thp_top_par`` 30,
``thp_precoder_par_eco`` 30, ``thp_top_par_eco`` 31 (against run 29's);
``thp_top_par_a1`` and ``thp_top_par_eco_a1`` 31 each (against run 32's).
Own checks: base 17 of 17, derivative 14 of 14. Its layouts are the same
files as run 35's (final DEF and clock tree database compared byte by
byte). ``make compare-unchanged``: 45 of 45 files equal, the equalizer's
(final files and views) and every file of the derivative in A0 and A1.
The derivative's tables that run 36 wrote again (hold buffers, power
summaries of releases 1.5 and 1.6, A1's spare reach) differ from the
committed ones in their header's commit alone. The hand-off holds 407
files (871.0 MB) in nine revision folders; its manifest names the commit
as ``cc87e72`` with changes, since the stages before it had written those
tables into the checkout. Loop register at the worst: +217.8 ps at 1.0
GHz and +50.8 ps at 0.833 ns (``runs/worst_paths.rst``,
``runs/worst_paths_1g2.rst``). CI passed on a clean clone of cc87e72 with
an empty environment (``make ci`` 1,548 s).

The last stages of run 36: ``make loop_proof`` and ``make eco-loop-proof``
from empty folders, all four jobs EQUIVALENT (exit 0); ``make
dac-repair-view`` listed the 64 DAC paths at 19.7 ps at worst before and
after the repair, with no buffer, in a list that is the same bytes as run
34's of the same layout; ``make layout-targets-precoder-bad-input``
failed on utilization alone (53.5% of a 72.36 x 47.52 um core) and ``make
layout-targets-bad-input`` on aspect alone (2.250:1), as they should. The
build took 21 GB (39 GB free after it).

10. Failed or unchecked
=======================

* The top's port class is 122 hold buffers against release 1.4's 120
  (section 4.2).
* The aim of 10% below release 1.3's cells' power is missed by 0.019 mW at
  1.0 GHz and 0.058 mW at 0.833 ns (section 6).
* The precoder's pin order along its south and north edges changed
  (section 2); no rule fixed it before either.
* Attempt 2's sign-off reports were not kept; its figures in section 4.1
  are those printed in the working build.
* Attempt 1's repair list was made again from a scratch copy of the
  repository with attempt 1's hook, from the same placement; the layout
  itself was not routed again.
* One scan-class hold buffer of the top is not needed by the test of
  section 4.2 (its path's slack is above its delay plus 10 ps); it stays,
  since the test binds the DAC paths.
* The tables of ``runs/dac_paths.rst`` name the folders of runs 33, 34 and
  36 on this machine; the lists of release 1.4 and of the two attempts were
  made in the working build (``make dac-repair-view`` with
  ``DAC_VIEW_CHECKOUT``), and the release 1.7 list there equals run 36's
  byte for byte.
