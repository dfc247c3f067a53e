.. ===========================================================================
.. closure_record.rst -- runs 7 to 9, sign-off from a clean checkout
.. ===========================================================================

=============================================
Runs 7 to 9: sign-off from a clean checkout
=============================================

1. Procedure
============

Each run starts from a new clone of main in its own folder, with an empty
build folder under ``/var/cache`` linked as ``build``, and runs::

    make signoff SIGNOFF_FLAGS=--record      # --release in run 9
    make signoff-eco SIGNOFF_FLAGS=--record  # --release in run 9
    make handoff

``make signoff`` synthesizes every level, builds each one to GDS with its
views, runs the whole sign-off of ``thp_precoder``, ``thp_equalizer`` and
``thp_top`` in turn (8 threads each), then the project's own checks and the
clock tree table. ``make signoff-eco`` builds the rounding ECO on the routed
precoder, compares the ECO top with the base top, and runs the whole
sign-off of ``thp_precoder_eco`` and ``thp_top_eco``. No hand-made file and
no earlier build is used. The layout flow runs on 4 threads.

Run 7 (commit dc20a69) was the first such run. All three base levels gave
SIGNOFF PASS, and so did both ECO configurations, but the equalizer's
mutant draw left three control mutants alive (85% against a bar of 70%):
the partitions' benches ran the workload alone. Commit 2e5fec5 gives the
partitions the top's ten runs, with which the same draw catches all of
them. Run 8 (commit 2e5fec5) is the recording run, and run 9 (commit 058e7d5,
which adds the records of run 8) is the release run.

2. Stages
=========

The following table gives each stage's wall time and peak memory in run 8,
as ``build/signoff/stages.txt`` and ``build/eco/stages.txt`` list them.
Peak memory is that of the largest process of the stage.

=============================  ==========  ===========  ======
Stage                          Wall (s)    Peak (MB)    Exit
=============================  ==========  ===========  ======
synth                          5.2         219          0
layout-thp_precoder            63.6        511          0
layout-thp_equalizer           69.2        531          0
layout-thp_top                 69.9        581          0
signoff-thp_precoder           416.6       2,010        0
signoff-thp_equalizer          440.6       2,165        0
signoff-thp_top                770.2       5,101        0
own-checks                     251.9       908          0
clock-trees                    277.5       464          0
eco                            30.6        497          0
compare-eco-top                5.4         201          0
signoff-thp_precoder_eco       376.5       2,245        0
signoff-thp_top_eco            864.9       5,100        0
=============================  ==========  ===========  ======

``make signoff`` took 39.4 minutes and ``make signoff-eco`` 21.3 minutes.
Run 7's ECO runs and a DRC run of its own shared the machine during the
first half, so the sign-off stages are up to a fifth longer than on an idle
machine (run 7: 325, 344 and 749 s). Run 8 predates the ECO's flat timing
stage, which run 9 has.

3. Results
==========

Every level of both revisions gives SIGNOFF PASS. The following table
gives the main figures; slack is in ps at the sign-off parasitics, the
worst over the slow, typical and fast corners in both modes.

==================  =======  ======  ======  =====  ======  =====  =======
Configuration       Checks   Setup   Hold    Power  IR      Cells  Verdict
==================  =======  ======  ======  =====  ======  =====  =======
thp_precoder        28       +43.5   +6.8    15.7   0.34%   7,176  PASS
thp_equalizer       27       +30.9   +9.8    5.3    0.26%   8,078  PASS
thp_top             29       +95.6   +10.3   70.5   1.19%   4,664  PASS
thp_precoder_eco    29       +43.5   +6.8    15.7   0.34%   7,176  PASS
thp_top_eco         30       +95.6   +10.3   70.5   1.19%   4,664  PASS
==================  =======  ======  ======  =====  ======  =====  =======

Power is in mW on the workload at 1.0 GHz, and the top's power holds the
partitions'. Checks counts the checks passed; the rest had nothing to judge
(frozen outside the ECO, antenna, rebuilt, faults, and record, whose
figures this run wrote). Every level meets its die area goal: 3,702.2,
2,438.9 and 33,728.8 um2. The mutant draws catch 30 of 30 mutants in the
partitions (20 of 20 in control logic) and 28 of 30 at the top (19 of 20);
the three survivors of the top's draw are in the review table, L3.

The project's own checks (13) pass: scan shift through all 19 chains,
four-state reset simulation, flat timing (func slow setup +30.9 ps and hold
+24.9 ps, func fast hold +7.3 ps, shift fast hold +7.0 ps, on 41,459 cells
with 8 SRAMs derated), utilization 53.4% and 59.3%, six channels of 10.78
to 10.82 um, latency 10 cycles on every port in all ten runs, and the SLVT
share of every synthesized and final netlist.

4. Figures that moved
=====================

The final DEF, netlist and parasitics of every level are byte for byte
those of runs 4 and 5, and every recorded timing, area, power and IR
figure is unchanged. The following figures are new or moved.

=============================  ==============  ==============  ===================================
Figure                         Runs 4 and 5    Run 8           Cause
=============================  ==============  ==============  ===================================
bench_mean_error_lsb, top      --              -0.4958         new quantization case
bench_mean_error_lsb,          --              -0.4958         the partitions' benches run the
partitions                                                     top's ten runs
control mutants, equalizer     85%             100%            the same
die_area_um2 goal              --              pass            goal added to the locked limits
=============================  ==============  ==============  ===================================

5. Tables and pictures
======================

The worst paths of every level in func and shift mode, at SS for setup and
at FF for hold, are in ``runs/worst_paths.rst`` with the notes on what
limits each group. The clock trees of every level, mode and corner are in
``runs/clock_trees.rst``. The top's routing congestion after global route
is ``runs/thp_top_congestion.png`` (overflow 0, usage 2.85%), and
``doc/images`` holds the placed cells of each level coloured by unit. The
pictures show the top's own cells mostly in the north strip, and the west
strip that the plan reserves for the port logic nearly empty, since the
mappers are placed along the precoders' west edges.

6. Rebuilds
===========

Run 8 rebuilt every final file of both revisions equal to run 7's, from
another clean checkout of another commit (``make compare-rebuild
REFERENCE=`` run 7's build): the GDS of the five layouts cell by cell, and
the DEF, netlist, parasitics, LEF, Liberty and view constraints of every
level byte for byte, 39 files in all. The final DEFs are also byte for byte
those of runs 4 and 5. Run 9 was compared with run 8 in the same way
(section 8).

7. Not checked
==============

The top's DRC runs the deck on 71 of its 351 windows, the same draw in
every whole run. Two further draws of the deck on run 7's top (``--only drc
--seed 2`` and ``--seed 3``) passed and bring the windows checked to 141 of
351, all without a marker (review table, L2). Run 8 has no flat timing of
the rounding revision; it was run on run 7's build, whose layouts are the
same, and is a stage of run 9.

8. Run 9: release
=================

Run 9 repeated the procedure on a clean checkout of commit 058e7d5, with
``SIGNOFF_FLAGS=--release``, so that nothing could be open and every figure
was held to run 8's record. The tree stayed clean throughout, and the
hand-off manifest names the commit without changes. The following table
gives the verdicts.

=================  =======  ==========================================
Configuration      Checks   Verdict
=================  =======  ==========================================
thp_precoder       29       SIGNOFF PASS, release
thp_equalizer      28       SIGNOFF PASS, release
thp_top            30       SIGNOFF PASS, release
thp_precoder_eco   30       SIGNOFF PASS, release
thp_top_eco        31       SIGNOFF PASS, release
=================  =======  ==========================================

Each run passed its record check as well, which run 8 had written. The own
checks (13) passed with run 8's figures, and so did flat timing of the
rounding revision, now a stage of ``make signoff-eco``: func slow setup
+30.9 ps, func fast hold +7.3 ps, shift fast hold +7.0 ps.
``make signoff`` took 40.2 minutes and ``make signoff-eco`` 22.0 minutes
(top sign-off 795 s and 778 s, 5.1 GB peak), and ``make handoff`` wrote 112
files (329.6 MB) with their manifest. ``make compare-rebuild`` found all 39
final files of both revisions equal to run 8's, and the worst-path tables
and the ECO's loop proof came out the same.

