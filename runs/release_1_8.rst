.. ===========================================================================
.. release_1_8.rst -- scan_en timed in the shift mode, release 1.8
.. ===========================================================================

=================================================
scan_en timed in the shift mode, release 1.8
=================================================

Release 1.8 times ``scan_en`` in sign-off at every level and in every
configuration. Until release 1.7 every functional constraint file held it
at 0 and every shift file at 1 by case analysis, and sign-off times only
those two modes, so no path started at it: the setup and hold of its tree
to every scan flop's enable and every clock gate's test enable were
checked at no corner on the routed, extracted layouts. Only the layout
flow timed it, in the functional mode with the case analysis removed. The
layouts, the RTL, the testbenches and every behavior are those of release
1.7. Its review finding is Y1 in the *Naranjilla-THP design review*.

Runs of this release (table of runs, rows 37 and 38):

* run 37, the record: a clean checkout of 552f853 (the new shift
  constraints), synthesis and the layouts of every configuration built by
  their make targets, then ``signoff run ... --only timing --record`` for
  each of the sixteen configurations; committed as b6ffc28;
* run 38, the release: a clean checkout of b6ffc28, brought to 3ab20a6
  after its base stage (section 4), every configuration with
  ``--release``.

1. The change
=============

The shift files of all five levels (``thp_precoder``, ``thp_equalizer``,
``thp_top``, ``thp_precoder_par``, ``thp_top_par``; through them every
rounding, grade and A1 configuration) no longer set a case analysis on
``scan_en``. It is an input like the others, with the mode's port budget:
65% of the 5.0 ns period outside the partitions and 20% at the top, with a
minimum of 0 from the mean clock arrival at the registers. Its paths to
every scan flop's SE pin and every clock gate's test enable are timed for
setup and hold, and with it free the flops' data inputs are timed at 5.0 ns
as well, as in a capture cycle at the shift clock.

At the top, ``scan_en`` is driven with the ``dsp_clk`` chains and also
reaches the ``cfg_clk`` flops of chain 2 and the ring node. It takes its
budget against ``cfg_clk`` too (``-add_delay``), so that each flop's enable
is timed for setup and hold against the budget of its own clock; the other
clock's budget reaches it only under the crossing bound. The functional
files keep the case analysis at 0. The top's functional comment, which said
that ``scan_en``'s paths to the ``cfg_clk`` flops fall under the crossing
bound, now says that the case analysis times nothing there.

With the data inputs of the reset synchronizers timed in shift, the
sign-off crossing check found the two reset pins unlisted in that mode (run
38, ``thp_top`` and ``thp_top_1g2``: crossings 9 of 10). The reset crossing
of the eight top configurations now names both modes (3ab20a6).

The layouts needed no repair: the flow had already timed ``scan_en`` in the
functional mode at 0.833 ns, with no budget outside the block, and repaired
its hold there.

2. Before and after
===================

The own listing (``scripts/flat_timing.tcl`` with ``FLAT_FROM=scan_en``)
gives the worst setup and hold path that starts at ``scan_en`` and fails
when none does. Every flat shift run names it (base, rounding revision,
derivative A0 and its rounding revision, A1 and its rounding revision),
and ``scan-en-LEVEL-CORNER`` runs each partition on its own.

Before, on release 1.7's constraints (the shift files of 1be61cd) on the
same layouts: no timed setup or hold path starts at ``scan_en`` at any
level (working build, the flow's extraction: ``thp_precoder`` and
``thp_equalizer`` at FF, the flat top at FF), and
``flat-timing-shift-bad-input``, which puts the case analysis back on the
top's shift file, fails with "no timed setup path starts at scan_en, no
timed hold path starts at scan_en" (working build and run 38).

After, run 38 (sign-off's netlists and extraction; slack in ps; endpoints
are the distinct pins that the paths reach):

.. list-table::
   :header-rows: 1

   * - Level, from its own ``scan_en``
     - Corner
     - Setup slack and endpoint
     - Hold slack and endpoint
     - Endpoints
   * - ``thp_precoder`` (65% budget)
     - SS
     - +1,312.7, ``u_coefficients.g_bank[1].g_tap[3].u_gate.u_icg/SE``
     - +77.1, ``u_coefficients.g_bank[0].g_tap[7].u_gate.u_icg/SE``
     - 1,190
   * - ``thp_precoder``
     - FF
     - +1,503.0, the same gate
     - +38.7, the same gate
     - 1,190
   * - ``thp_equalizer`` (65% budget)
     - SS
     - +1,376.2, ``u_lane0.u_bank.g_bank[1].g_phase[1].g_tap[1].u_clock_gate.u_icg/SE``
     - +75.3, the same gate of ``u_lane2``
     - 1,169
   * - ``thp_equalizer``
     - FF
     - +1,521.7, the same gate
     - +35.8, the same gate of ``u_lane2``
     - 1,169
   * - ``thp_top``, flat (20% budget)
     - SS
     - +3,354.6, ``u_ring_node.line_valid_q[7]/SE`` (``cfg_clk``)
     - +169.2, ``u_ring_node.out_valid_q/SE``
     - 6,833
   * - ``thp_top``, flat
     - FF
     - +3,625.2, ``u_ring_node.line_data_q[1][4]/SE``
     - +89.9, ``u_cfg_reset_sync.sync_q/SE``
     - 6,833
   * - ``thp_precoder_par`` (65% budget)
     - SS
     - +1,391.2, ``u_coefficients.g_bank[0].g_tap[5].u_gate.u_icg/SE``
     - +76.9, ``u_coefficients.g_bank[0].g_tap[26].u_gate.u_icg/SE``
     - 1,226
   * - ``thp_precoder_par``
     - FF
     - +1,541.2, ``u_wr_bus_gate.u_icg/SE``
     - +38.8, ``u_coefficients.g_bank[0].g_tap[26].u_gate.u_icg/SE``
     - 1,226
   * - ``thp_top_par``, flat
     - SS
     - +3,292.5, ``u_msg_handler.g_low[2].low_data_q[5]/SE``
     - +187.1, ``u_cfg_reset_sync.sync_q/SE``
     - 7,098
   * - ``thp_top_par``, flat
     - FF
     - +3,612.7, ``u_ring_node.request_data_q[11]/SE``
     - +96.5, ``u_cfg_reset_sync.sync_q/SE``
     - 7,098
   * - ``thp_top`` rounding revision, flat
     - SS
     - +3,354.4, ``u_ring_node.line_valid_q[7]/SE``
     - +169.2, ``u_ring_node.out_valid_q/SE``
     - 6,833
   * - ``thp_top`` rounding revision, flat
     - FF
     - +3,626.0, ``u_ring_node.line_data_q[1][4]/SE``
     - +89.9, ``u_cfg_reset_sync.sync_q/SE``
     - 6,833
   * - ``thp_top_par`` rounding revision, flat
     - SS
     - +3,292.5, ``u_msg_handler.g_low[2].low_data_q[5]/SE``
     - +187.1, ``u_cfg_reset_sync.sync_q/SE``
     - 7,098
   * - ``thp_top_par`` rounding revision, flat
     - FF
     - +3,612.7, ``u_ring_node.request_data_q[11]/SE``
     - +96.5, ``u_cfg_reset_sync.sync_q/SE``
     - 7,098
   * - ``thp_top_par_a1``, flat
     - SS
     - +3,292.2, ``u_msg_handler.g_low[2].low_data_q[5]/SE``
     - +187.1, ``u_cfg_reset_sync.sync_q/SE``
     - 7,098
   * - ``thp_top_par_a1``, flat
     - FF
     - +3,613.7, ``u_ring_node.request_data_q[11]/SE``
     - +96.5, ``u_cfg_reset_sync.sync_q/SE``
     - 7,098

The partitions' worst setup and hold from ``scan_en`` are at clock gates'
test enables; the flat tops' hold is at the ``cfg_clk`` flops, whose
enables the ``cfg_clk`` budget times. The full paths are in each run's
``build/own/flat*/from_scan_en_*.rpt`` and ``build/own/scan_en/``.

With ``scan_en`` free, the worst hold of the whole shift mode in the flat
runs is +5.4 ps at FF for the base (release 1.7: +4.2 ps, with the case
analysis), on ``bc_data[20]`` to the message handler, the same path and
slack as in the functional mode, and +5.1 ps for the derivative (+5.2 ps),
on ``scan_in[1]``. The shift mode's reference for the port budgets, the mean
clock arrival at the registers, moved with the case analysis gone: on the
precoder at FF on the flow's extraction from 73.5 to 75.0 ps, which moves
``scan_in[0]``'s hold from +3.8 to +5.2 ps (working build). The sign-off
figures of hold are set by the functional mode and did not move.


3. Sign-off
===========

Run 38, ``--release``: all sixteen configurations SIGNOFF PASS against run
37's record (timing figures) and runs 29, 32 and 35's (every other
figure): ``thp_precoder`` 29 checks passed, ``thp_equalizer`` 28,
``thp_top`` 30, ``thp_precoder_eco`` 30, ``thp_top_eco`` 31, and
the same for the five ``*_1g2`` configurations; ``thp_precoder_par`` 29,
``thp_top_par`` 30, ``thp_precoder_par_eco`` 30, ``thp_top_par_eco``
31; ``thp_top_par_a1`` 31 and ``thp_top_par_eco_a1`` 31.
``signoff/pending`` is empty.

Every slack figure is unchanged, since the functional mode sets each
(for instance ``thp_top`` setup +285.6 ps and hold +6.8 ps, ``thp_precoder``
+107.1 / +5.4 ps). The figures that moved are those of what is timed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Timed endpoints
     - Exceptions
     - Excepted endpoints
   * - ``thp_precoder`` (and its grade and rounding revision)
     - 4,818 to 6,008 (rounding 4,820 to 6,010)
     - 2 to 1
     - 0
   * - ``thp_equalizer`` (and its grade)
     - 4,664 to 5,833
     - 2 to 1
     - 0
   * - ``thp_top`` (and its grade and rounding revision)
     - 4,228 to 5,137
     - 14 to 13
     - 188 to 2,006
   * - ``thp_precoder_par`` (and its rounding revision)
     - 4,990 to 6,216 (rounding 4,992 to 6,218)
     - 2 to 1
     - 0
   * - ``thp_top_par`` (A0, A1 and their rounding revisions)
     - 4,732 to 5,762
     - 14 to 13
     - 188 to 2,248

One exception fewer is the shift mode's case analysis. The tops' excepted
endpoints grew because the shift mode now times data paths too: the
crossing bound between the two clocks covers the functional crossings in
shift, and ``scan_en``'s budget of the other clock at every flop.

Own checks: base 22 of 22 (17 before, with the four partition listings
and the bad input added), derivative 16 of 16 (14, with its precoder's two
listings). Flat timing, base: func slow setup +191.7 ps, func fast hold
+5.4 ps, shift fast hold +5.4 ps, shift slow setup +3,317.9 ps;
derivative: +36.7, +5.1, +5.1 ps. Rounding revisions: base func fast and
shift fast hold +6.2 ps, rewired pins hold +23.6 ps at FF; derivative the
same figures as A0, rewired pins +30.6 ps at FF. A1 (``make
flat-timing-a1``): func slow setup +36.7 ps, func fast and shift fast hold
+6.1 ps, ``scan_en`` +3,292.2 ps setup at SS and +96.5 ps hold at FF, in
both A1 configurations (``make flat-timing-a1``, 8 of 8 runs passed).

The layouts are release 1.7's: every final DEF of run 38 (base and
derivative levels) and of run 37 (rounding revisions of both products,
A1 and its rounding revision) equals byte for byte the one built from
1be61cd (release 1.7's documents commit, whose layout inputs are cc87e72's)
in a scratch build; the GDS files differ in their header's date alone.
The tables that run 38 wrote again equal release 1.7's apart from their
header: hold buffers (``runs/hold_buffers_1_7.txt`` and the top's
per-buffer list), clock trees (``runs/clock_trees.rst``, shift rows
included) and the power breakdown (``runs/power_release_1_7``; 67.25 mW,
cells 20.651 mW at 1.0 GHz), and the derivative's (hold buffers, power
summary of release 1.5, A1's spare reach) differ from the committed ones in
their header's commit alone. The hand-off holds 407 files (871.0 MB) in
nine revision folders, with the new shift files.


4. Record and release runs
==========================

Run 37 (record): a clean checkout of 552f853; ``make synth``, the three
base layouts, ``make eco``, ``make synth-par``, the two derivative layouts,
``make eco-par``, ``make eco-a1-estimate`` and ``make eco-a1``; then, for
each of the sixteen configurations, ``signoff run signoff/NAME.toml --only
timing --record``, four at a time on three threads each. Every timing check
passed in each; the rows written were checked against each run's printed
figures and committed as b6ffc28. The whole runs of run 38 compare every
other figure with the rows of runs 29, 32 and 35, which did not move.

Run 38 (release): a clean checkout of b6ffc28. ``make signoff`` with
``--release`` (synthesis, layouts, the precoder's and the equalizer's
runs in both grades, the own checks, the clock tree, hold-buffer and power
tables) gave SIGNOFF PASS for the four partition configurations and
SIGNOFF FAIL for ``thp_top`` and ``thp_top_1g2`` on ``crossings`` alone
(the reset crossing in shift, section 1). The checkout was then brought to
3ab20a6, which changes the eight top configurations' crossing entry and
nothing that the partitions' runs read, and ``make
signoff-grades-thp_top``, the three tables, ``make signoff-eco``, ``make
signoff-par-all``, ``make signoff-par-eco`` and ``make signoff-a1`` ran
with ``--release``, then ``make handoff`` and the worst-path tables. The
base's, the derivative's and A1's stages ran side by side on the one
build, A1 from the derivative rounding revision's second stage on, so the
stage times are longer than a run's alone:

=====================================================  =========  =====
Stage (run 38)                                         Commit     min
=====================================================  =========  =====
``make signoff`` (top failed ``crossings``)            b6ffc28    97.3
``make signoff-grades-thp_top``                        3ab20a6    37.5
clock tree, hold-buffer and power tables               3ab20a6    16.1
``make signoff-eco``                                   3ab20a6    99.1
``make signoff-par-all``                               3ab20a6    90.6
``make signoff-par-eco``                               3ab20a6    109.7
A1: the first stages of ``make signoff-a1``            3ab20a6    38.7
A1: both sign-off runs side by side                    3ab20a6    61.5
worst-path tables, hand-off                            3ab20a6    6.8
=====================================================  =========  =====

CI passed on a clean clone of 3ab20a6 with an empty environment (``make
ci`` 5,215 s, niced beside run 38). The commits after 3ab20a6 change only
documents and tables.


5. Failed or unchecked
======================

* Run 38 is not one run of one commit: its base stage up to the
  partitions' sign-off and own checks ran at b6ffc28, the rest at
  3ab20a6. The two commits differ in the top configurations' crossing
  entry alone, which no partition run reads.
* Not run in this release, since the RTL, the layout flow and the
  layouts did not change: ``make loop_proof`` and ``make eco-loop-proof``,
  ``make dac-repair-view``, the two layout bad inputs, and ``make
  compare-unchanged`` (no earlier build was left on the machine; the DEF
  comparison of section 3 against a scratch build of 1be61cd stands in).
* The layout flow still times ``scan_en`` with the whole functional
  period at 0.833 ns rather than with its shift budget; sign-off's budget
  is met with more than 1.3 ns of setup slack and 35 ps of hold slack at
  every level, so no repair was needed.
* At the top, ``scan_en``'s budget against the other clock reaches every
  flop under the crossing bound only (no hold check); each flop's enable
  is timed for hold against its own clock's budget.
* The shift mode's reference for the port budgets moved by 1.5 ps on the
  precoder (section 2); the hold of ``scan_in[0]`` there reads 1.4 ps
  better than with the case analysis, on the same layout.
* ``make signoff-a1``'s last stages after its flat runs (A1's clock
  tree, hold-buffer and power tables) were still running when release 1.8
  landed and are not recorded in run 38. Both A1 configurations passed sign-off, whose
  shift mode times ``scan_en`` at every corner.
* The notes of ``runs/worst_paths_notes.rst`` were written from runs 26
  and 28; only their shift-setup row and run references were brought to
  run 38's tables.
* Every open item of release 1.7 is carried unchanged (README, "What is
  closed and what is open").

