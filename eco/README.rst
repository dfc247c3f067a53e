.. ===========================================================================
.. README.rst -- rounding ECO of the precoder partition
.. ===========================================================================

============
Rounding ECO
============

1. Change
=========

In the rounding revision the precoded sample ``y[n]`` is rounded to the
nearest output step, half up, where the base revision truncates. Half a
step (2^5 with six fraction bits) is added to the prepared term ``P[n]``,
outside the loop. Bit 5 of the ``x[n]`` operand of ``P[n]`` comes from the
kept register ``u_taps.round_bias_q``, which loads 0 in the base revision
and 1 in the rounding one. The loop, the taps and every other register are
the same in both revisions, and both ship.

The register is reset synchronously like the rest of the precoder, so in
the rounding revision its next state is the registered reset ``rst_n_q``
and not a constant. A tie-high cell would load 1 during reset, which the
RTL does not, and the proof of the final netlist against the resynthesized
RTL would fail. The ECO therefore removes the register's own tie-low cell
and puts an inverter of the ``QN`` output of ``rst_n_q`` into the same site
(the scan flops of the kit have ``QN`` alone). The inverter is exactly as
wide as the tie cell, so no cell moves and no filler changes. The register
stays on its clock leaf and in its scan chain.

2. Files
========

The following table lists the files of the ECO. The synthesis rule of the
patched RTL is kept with the other tool-specific make rules, in the tools
folder.

=====================  =====================================================
File                   Content
=====================  =====================================================
rounding.patch         ``RoundBias`` set to 1 in ``thp_pre_taps``,
                       ``ROUND_BIAS`` set to 32 in the testbench reference,
                       and a ``+cases=FOLDER`` option for the testbench's
                       cases
rounding_eco.tcl       the ECO round on the routed base precoder
eco.mk                 make rules and targets of the ECO
=====================  =====================================================

3. Build
========

``make eco-precoder`` copies ``rtl/`` and ``tb/`` to ``build/eco/src``,
applies the patch there and writes the rounding revision's cases beside
them with ``model/gen_cases.py --rounding``. It then synthesizes the patched
precoder, runs the ECO round on the base routed database
(``build/thp_precoder/results/6_final.odb``) and writes the GDS, the
routed timing summary and the partition views. ``make eco`` does the same
and also merges the top's GDS again. The top keeps its base routed layout,
and only the precoder's LEF and GDS in the merge come from the ECO. The
base sources and the base build are only read.

The ECO round reads the base database, swaps the tie cell for the
inverter, destroys the wiring of the two nets whose pins changed, routes
them again globally from the stored guides and in detail, fills any empty
site, extracts the parasitics and writes the database, DEF, netlist and
SPEF. It fails if the register's D pin is not on a tie-low cell of its own,
if detailed routing leaves a violation, or if any cell of the base has
moved.

The following table gives the outputs under ``build/eco``.

=================================  ==========================================
Path                               Content
=================================  ==========================================
src/                               patched RTL and testbench, rounding cases
synth/thp_precoder.v               synthesized netlist of the patched RTL
thp_precoder/results/6_final.*     ECO database, DEF, netlist, SPEF and GDS
thp_precoder/reports/              changes, routing violations, timing
thp_precoder/abstract/             LEF and Liberty views (slow, typical,
                                   fast) of the ECO precoder
thp_top/results/6_final.*          base top DEF and its GDS with the ECO
                                   precoder merged in
so_precoder/, so_top/              sign-off runs of the two configurations
=================================  ==========================================

4. Sign-off
===========

``make signoff-eco`` runs the sign-off command on
``signoff/thp_precoder_eco.toml`` and then on ``signoff/thp_top_eco.toml``.
Both include the locked limits of their level unchanged. The top's run
takes the ECO precoder's views and reads the precoder's ECO run for its
check of the levels. The following table gives the frozen parts and the
goals.

=================  ====================================  =====================
Configuration      Frozen against the base               Goals
=================  ====================================  =====================
thp_precoder_eco   routed DEF: pins, pin order,          at most 150 cells
                   outline, clock tree, placement (the   added and 400 moved
                   removed tie cell excepted)
thp_top_eco        routed netlist: ports, netlist,       the top's own
                   clock tree
=================  ====================================  =====================

The top's routed DEF is a copy of the base one, so its placement, pins and
outline are the base's by construction. The sign-off command does not take
a start that equals the final layout, so the top's freeze is held against
the base top's routed netlist instead.

5. Results
==========

The following table compares the sign-off figures of the base precoder with
those of the ECO revision (``signoff run -j 4 signoff/thp_precoder_eco.toml
--out build/eco/so_precoder``). Slack is the worst over both modes, setup
at the slow corner and hold at the fast one.

=====================  ==========  ==========
Figure                 Base        ECO
=====================  ==========  ==========
Synthesized cells      6,310       6,310
Cells added            \-          1
Cells removed          \-          1
Cells moved            \-          0
Cells resized          \-          0
Nets rerouted          \-          3
Setup slack (ps)       43.5        43.5
Hold slack (ps)        6.8         6.8
Wire length (um)       46,265      46,268
Power (mW)             15.73       15.73
Static IR drop         0.34%       0.34%
Router violations      0           0
=====================  ==========  ==========

The three rerouted nets are the removed tie net, the output of
``rst_n_q`` with its new load, and the inverter's output. Every check of
the precoder's ECO configuration passes except ``record``, because the
figures of ``thp_precoder_eco`` have not yet been recorded in the runs
table. The top's ECO configuration has not been run yet.
