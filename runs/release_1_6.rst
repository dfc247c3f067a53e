.. ===========================================================================
.. release_1_6.rst -- derivative's metal revision A1, release 1.6
.. ===========================================================================

=================================================
Derivative's metal revision A1, release 1.6
=================================================

Release 1.6 adds the first metal revision of the parity derivative,
named A1 (release 1.5's derivative is A0). In A1 the ID register reads
0x7450, so that software can tell the derivative from the base, and
BAD_OPCODE and REJECTED_0 to REJECTED_3 hold at 0xFFFF instead of wrapping,
as PAR_COUNT_p already does. SWAPS_p keeps wrapping. The change is made on
the spare cells of the routed derivative top of release 1.5, on V1, M2,
V2 and M3 only, with no cell added, removed, moved or resized. Its
configurations are ``thp_top_par_a1`` (the derivative's precoders) and
``thp_top_par_eco_a1`` (the rounding precoders), at 1.0 GHz. The interface
is given in the *Naranjilla-THP-P interface specification*, section 8, and
the integration notes in section 8.6 of the *integration notes*. The base
and A0 do not change.

1. Change
=========

The RTL change is a patch of a copy of ``thp_regfile_par`` (``eco/a1.patch``):
the ID constant becomes 0x7450, and each error counter's clock-gate enable
becomes the count event while the counter is not 0xFFFF, or the reset.
The counters stay clock-gated as in release 1.4, and their D logic is
unchanged, so a held counter is simply not clocked. The repository's RTL is
not edited, and the A1 netlist is proved equal to the synthesis of the
patched copy by sign-off's equiv and rtl checks.

2. Estimate
===========

The plan was read from the routed derivative top of release 1.5 before the
patch was drawn (``make eco-a1-estimate``, committed as
``runs/a1_estimate.txt`` at 40d687b). Every error counter's increment
logic already has a net that carries the NAND of bits 14 to 0, and bit
15's ``QN`` completes the all-ones term. Each gate enable is a NAND2 of
the count event register's ``QN`` and the registered reset, so the hold
term enters at that NAND's event input, and each counter needs two
spares. The read select of ID has one net that is low at address 0 alone
(``_1528_``), on an input of bit 3's AND5 and of the AND5 of every other
bit that reads 1 in 0x7448. The following table gives the plan.

==========  ======================  ==========  ==========  ============  ===============================  =======
Counter     Carry net               Bit 15      Event       Gate enable   Spares                           Wire um
==========  ======================  ==========  ==========  ============  ===============================  =======
BAD_OPCODE  ``_2025_``              ``_0160_``  ``_0960_``  ``_3368_/A``  ``spare_c03_inv1``, ``_oai21``   72.9
REJECTED_0  ``_1914_``              ``_0256_``  ``_0765_``  ``_3383_/A``  ``spare_c02_inv1``, ``_oai21``   31.3
REJECTED_1  ``_1709_``              ``_0080_``  ``_0766_``  ``_3358_/A``  ``spare_c03_nor2``, ``c02_or2``  56.3
REJECTED_2  ``_1814_``              ``_0112_``  ``_0767_``  ``_3360_/A``  ``spare_c13_inv1``, ``_oai21``   75.1
REJECTED_3  ``_2132_``              ``_0208_``  ``_0768_``  ``_3380_/A``  ``spare_c16_nor2``, ``c13_or2``  55.6
ID bit 3    ``_1528_``              --          --          ``_3618_/E``  ``spare_c03_inv2`` (held high)   9.5
ID bit 4    ``_1528_``, ``_1539_``  --          --          (``_3629_``)  ``spare_c03_nand2``              29.8
==========  ======================  ==========  ==========  ============  ===============================  =======

The plan takes 12 spares (INVx1 3, INVx2 1, NAND2 1, NOR2 2, OAI21 3,
OR2 2) in four clusters of the west strip, and about 331 um of new wire.
A counter takes a NOR2 of its carry and bit 15 and an OR2 of that with the
event, or an inverter of the event and an OAI21, whichever pair lies
nearer. Every one of the top's 506 spare inputs can be taken off its
cluster's tie on the patch layers alone (the round's survey), so the patch
layers were fixed at V1 to M3, as for the rounding revision, and M4 was not
needed.

3. Patch
========

The round (``make eco-a1``: ``eco/a1_eco.tcl`` with the scratch router
``eco/a1_route.tcl``) takes each rewired pin off its net back to the last
junction, routes each new load of a kept net as a branch to that net's
nearest M2 or M3 segment and each new net whole, on M2 and M3 in a scratch
session in which every other net is held as special wiring, and splices
the branches at nodes of the kept nets. It stops on a tie shape left on a
rewired pin (ECO-0112), on any shape outside the patch layers, on a fault
of wiring (opens, dead ends, joints by metal alone) and on any rule
violation. The following table lists the 41 connections that differ from
A0 (``make eco-a1-netlist``).

.. list-table::
   :header-rows: 1

   * - Counter or bit
     - Spare pins (A1 net)
     - Load moved
   * - REJECTED_0
     - inv1 A (``_0765_``), Y (``eco_a1_rejected_0_count``); oai21 A1
       (``_1914_``), A2 (``_0256_``), B (count), Y (hold)
     - ``_3383_/A``: ``_0765_`` to ``eco_a1_rejected_0_hold``
   * - REJECTED_1
     - nor2 A (``_1709_``), B (``_0080_``), Y (full); or2 A (``_0766_``),
       B (full), Y (hold)
     - ``_3358_/A``: ``_0766_`` to ``eco_a1_rejected_1_hold``
   * - REJECTED_2
     - inv1 and oai21 as REJECTED_0, on ``_0767_``, ``_1814_``, ``_0112_``
     - ``_3360_/A``: ``_0767_`` to ``eco_a1_rejected_2_hold``
   * - REJECTED_3
     - nor2 and or2 as REJECTED_1, on ``_2132_``, ``_0208_``, ``_0768_``
     - ``_3380_/A``: ``_0768_`` to ``eco_a1_rejected_3_hold``
   * - BAD_OPCODE
     - inv1 and oai21 as REJECTED_0, on ``_0960_``, ``_2025_``, ``_0160_``
     - ``_3368_/A``: ``_0960_`` to ``eco_a1_bad_opcode_hold``
   * - ID bit 3
     - inv2 Y (``eco_a1_id_high``), its input left on its tie
     - ``_3618_/E``: ``_1528_`` to ``eco_a1_id_high``
   * - ID bit 4
     - nand2 A (``_1539_``), B (``_1528_``), Y (``eco_a1_id_bit4``)
     - ``response_data_q[4]/D``: ``_1540_`` to ``eco_a1_id_bit4``

34 nets have new wiring: the 18 signal nets named above, the ties of
clusters 02, 03, 13 and 16, and the 12 new ``eco_a1_*`` nets. The bit-4
inverter ``_3629_`` keeps its input and loses its only load, and its
output's wiring goes. The round's record::

    cells_added          0
    cells_removed        0
    cells_moved          0
    cells_resized        0
    nets_rerouted       34
    layers_changed       4  M2 M3 V1 V2
    spares_used         12

The patched top has no rule violation and no fault of wiring, and its DEF
differs from A0's in those 34 net entries alone. The top's wire grew by
326.6 um (60,366.1 to 60,692.7 um in sign-off), against 330.6 um
estimated.

Three ways of cutting failed first, in the working build, and shaped the
round. The rounding revision's cut (``cut_branch``) left a dead end on M4
at a spare tie, which cannot be removed on the patch layers, and took a
segment between two vias whose metal overlaps, which left the driver
joined by metal alone (``check_wiring``: 14 faults on two nets). Pruning
by overlap then kept a via, its segment and the next via, which all touch
one another, as a stub with a Min Area violation. The round now joins
elements only at the nodes of the wiring and prunes every element left
joined at one point. The scratch route also marked line-end and corner
spacing between one branch's pin box and a neighbouring net, where the pin
box is wider than the held segment's own end; the round accepts a scratch
violation only at a branch pin, and judges the spliced layout by the rule
check.

4. Masks, netlist and layout comparison
=======================================

``make eco-a1-masks`` compares every layer of the A0 and A1 tops, shape by
shape after merging, and only the patch layers differ:

============  ===================  ===================
Layer         Polygons added       Polygons removed
============  ===================  ===================
V1 (21/0)     33                   22
M2 (20/0)     110                  16
V2 (25/0)     195                  16
M3 (30/0)     95                   8
============  ===================  ===================

Every other of the 43 layers and purposes is the same, M1 included. The
bad input (one M1 shape added to a copy) fails on M1 alone, and a round
that keeps one tie branch on a rewired spare input is stopped by ECO-0112
(``make eco-a1-tie-stop``). The comparison now runs its layers side by
side (``--jobs``), 2.3 instead of 7.2 minutes on this top, with the same
report.

``make eco-a1-netlist`` finds the 41 connections of section 3 and nothing
else, each of them in the plan, and none in the swap counters' logic (284
cells: each ``swaps_q`` register, its gate, and the fan-in of both). A
copy of the A1 netlist with the first swap gate's enable rewired fails the
check (``make eco-a1-netlist-bad-input``). The swap counters' wrap, about
5 ms away at one accepted swap every 77 cycles, is held by this list and
by sign-off's proof of the A1 netlist against the patched RTL.

The top with the rounding precoders is compared with the A1 top, not with
A0 (``make compare-eco-a1-top``): the DEF is the same bytes, and the GDS
differs only below the precoder, whose cells are the rounding precoder's.

Sign-off counts a V1 via as a shape on M1, so the frozen table excepts the
nets whose V1 vias changed. Its first run in the working build (run 31)
listed all 34 rewired nets and failed on two of them, ``_0112_`` and
``_2025_``, whose new via stands where a tie via of the same spare stood,
which is no change of any shape. The list now holds the 32 nets with a via
added or removed where none stands or stood, derived from the round's
shape record (``make eco-a1-frozen-names``).

5. Spares
=========

The top's spare list marks the 12 spares as used (``make
check-spares-a1``, hand-off ``spare_list.tsv``). With them left out, every
other rule of the own spare check passes (310 spares in 23 clusters), and
the reach of the five kinds that A1 took grows past 20 um in the west
strip:

=======  ===============  ===================================
Kind     Reach (A0: at    Registers that lose the kind within
         most 18.0 um)    20 um
=======  ===============  ===================================
inv1     24.3 um          78
inv2     24.2 um          54
nand2    24.5 um          51
nor2     39.6 um          186
oai21    24.8 um          79
=======  ===============  ===================================

The other nine kinds keep their reach (at most 19.1 um). 217 registers
lose at least one kind, 403 of the 448 losses in the register file (the
parity, swap and error counters), and the rest in the training
generators, PCS input, swap control, mappers and reset synchronizer of
the west strip. ``runs/spares_a1.txt`` names every one. A later metal
revision in the west strip would have to take its NOR2s from cluster 17,
about 40 um south of the error counters, or build them from the OR2s and
inverters left.

6. Timing of the new nets
=========================

The following table gives the slack of the new enables and of ID bit 4
from flat timing of the A1 top (``make flat-timing-a1``), in ps. The
rounding configuration gives the same figures.

============================  ==================  =================
Pin                           Setup, func slow    Hold, func fast
============================  ==================  =================
REJECTED_0 gate enable        +351.5              +79.3
REJECTED_1 gate enable        +253.5              +86.4
REJECTED_2 gate enable        +300.7              +86.9
REJECTED_3 gate enable        +270.0              +86.2
BAD_OPCODE gate enable        +305.7              +100.4
``response_data_q[4]/D``      +437.1              +63.8
============================  ==================  =================

Every spare pin on a new net has at least +253.5 ps of setup at SS and
+63.8 ps of hold at FF. The gating check of sign-off times the enables as
well. Flat timing of the whole derivative is unchanged at its limits:
func slow setup +36.7 ps and hold +12.8 ps, func fast hold +6.1 ps, shift
fast hold +5.2 ps, in both A1 configurations. Sign-off of the A1 top gives
setup +179.1 ps at SS and hold +9.2 ps at FF, against A0's +179.1 and
+8.2 ps.

7. Testbench
============

The derivative's bench is locked, so A1 runs a patched copy. The folder
option of the case run is a patch of its own (``case_folder_par.patch``),
applied first to every patched copy, and ``rounding_par.patch`` keeps only
the rounding expectation, so that the rounding and A1 bench patches apply
together. The model and case generator have an A1 option, and the case
sets ``tests/cases/rounding``, ``a1`` and ``a1_rounding`` are committed
with unit tests that hold them to the generator. ``eco/a1_bench.patch``
adds no run, since the design check allows twelve:

- ``swaps`` expects BAD_OPCODE held at 0xFFFF, then floods each lane's
  REJECTED_p past 0xFFFF with 262,140 rejected messages in all, reading
  each at 0xFFFE, 0xFFFF and after more events, with the samples compared
  throughout and SWAPS_p read below its wrap.
- ``ring`` expects 0x7450 at every access type.
- ``dsp_reset`` expects the counters cleared.

The twelve runs take 11.2 s of RTL simulation in sign-off, with 10 cycles
of latency on every port and 4 symbols per cycle. ``make
a1-bench-bad-input`` shows the patched bench failing on the A0 RTL (ID
0x7448 and BAD_OPCODE 0x00c7 against 0xFFFF), on A1 RTL whose REJECTED_p
wrap (REJECTED_0 0x0103), and the A0 bench failing on the A1 RTL. ``make
sources-a1`` (lock, design and bench of both A1 configurations) and the
bad input run in CI. Coverage is 100% of lines and branches in both A1
configurations, and the mutant draws catch 29 of 30 and 19 of 20, the
same two survivors as A0's in base logic.

8. Carried from release 1.5
===========================

The derivative's four-state simulation has a failing case of its own
(``make four-state-par-bad-input``): a copy of the RTL whose message
handler resets its ready register to an unknown value fails with
``bc_ready`` unknown and nothing else. A deleted reset line, tried on each
of the 49 reset assignments of the derivative's own modules, is not seen,
because the synchronized reset is unknown for its first cycles and the
simulator then takes the else branch of the reset test, and the bench
reads none of the parity registers.

The loop proof ran on the derivative's patched copy (``make
eco-par-loop-proof``), both proofs equivalent, and is recorded in the loop
revisions of the runs table.

9. Runs
=======

Run 31 built A1 in the working build (commits 126ed11 to 872f535) on
the derivative top of release 1.5, whose database and DEF there are run 30's byte for byte. Its
round, masks, tie stop, connection list, layout comparison and spare
check passed, and its first proof of the A1 netlist against a synthesis
that had, by a slip of the command line, read the A0 RTL failed on
exactly the 82 registers that A1 changes (both ID bits and the five
counters), which the synthesis of the A1 RTL then passed. Both sign-offs
failed on the record, which had no rows yet, and the A1 top's also on the
two frozen exceptions of section 4. All else passed in both.

Run 32 is the record, on a clean checkout of 372e5cd: synthesis, the
base equalizer's layout and sign-off, the derivative's layouts, the
derivative precoder's sign-off, the rounding round and the rounding
precoder's sign-off, all without flags, then ``make signoff-a1`` with
``--record``. The checkout was fast-forwarded to da9e72e before ``make
signoff-a1`` started (the frozen exceptions and the cells-moved goal) and
to 872f535 while it ran, before its flat timing and table stages (the
flat timing's pin list and the tables' copies into ``runs/``); no
sign-off configuration, RTL, patch or round changed in those commits.
Both A1 configurations gave SIGNOFF PASS with 30 checks passed, and
every stage of ``make signoff-a1`` passed. The record's rows were
committed as 303dec2, the release commit. The run's build took 7.2 GB,
with 60 GB free before it started.

The following table gives the stage times of run 32.

==================================  =========
Stage                               Wall time
==================================  =========
synthesis, every base level         12 s
equalizer layout and views          68 s
equalizer sign-off                  5.1 min
derivative synthesis and layouts    2.0 min
derivative precoder sign-off        8.2 min
rounding round and views            26 s
rounding precoder sign-off          9.0 min
``make signoff-a1``                 44.1 min
==================================  =========

Within ``make signoff-a1``, the estimate took 17 s, the round 24 s, the
two mask comparisons 2.6 and 2.4 minutes, the sign-off of the A1 top
12.2 minutes and of the combined top 13.4 minutes, flat timing 6.4
minutes, the clock tree table 4.2 minutes and the power breakdown 1.6
minutes.

Run 33 is the release, on a clean checkout of the release commit
303dec2. Before it the builds of runs 27 (11 GB) and 29 (6.9 GB) and two
CI folders (2.4 GB) were removed, and 67 GB were free when it started
and 47 GB after; its build took 21 GB. ``make signoff``, ``make
signoff-eco``, ``make signoff-par-all``, ``make signoff-par-eco`` and
``make signoff-a1`` ran with ``--release``, then ``make handoff``, the
worst-path tables and ``make compare-rebuild`` against run 30's build of
10bd52b. All sixteen configurations gave SIGNOFF PASS: the base's ten
against run 26's record (``thp_precoder`` 29 checks passed,
``thp_equalizer`` 28, ``thp_top`` 30, ``thp_precoder_eco`` 30,
``thp_top_eco`` 31, and the same for the five 1.2 GHz configurations),
A0's four against run 29's (``thp_precoder_par`` 29, ``thp_top_par`` 30,
``thp_precoder_par_eco`` 30, ``thp_top_par_eco`` 31), and A1's two
against run 32's (``thp_top_par_a1`` 31, ``thp_top_par_eco_a1`` 31). The
base's own checks passed 17 of 17 and the derivative's 14 of 14, and every
stage of ``make signoff-a1`` passed with the figures of sections 3 to 6.
The comparison gave::

    eco_par/thp_top_par/results/6_final.def                         same bytes

    67 of 67 files equal

so every file of release 1.5, the base's and the derivative's, rebuilt
equal. The hand-off holds 407 files (868.8 MB) in nine revision folders,
``a1_par`` and ``a1_eco_par`` among them. Its manifest names the commit
with the mark ``dirty``, because the derivative's table targets rewrite
``runs/hold_buffers_par.txt`` and ``runs/power_release_1_5/summary.txt``,
which then differ from the committed ones in the commit of their headers
alone. A1's tables (``runs/clock_trees_a1.rst``,
``runs/hold_buffers_a1.txt``, ``runs/power_release_1_6``,
``runs/spares_a1.txt``) are committed from this run.

The following table gives the stage times of run 33.

==============================  =========
Stage                           Wall time
==============================  =========
``make signoff``                36.3 min
``make signoff-eco``            20.7 min
``make signoff-par-all``        31.1 min
``make signoff-par-eco``        25.2 min
``make signoff-a1``             42.3 min
``make handoff``                15 s
worst-path tables               1.6 min
``make compare-rebuild``        13 s
==============================  =========

A1's clock tree table equals A0's but for the top's hold skew at SS and
TT, 0.1 ps larger in both modes (-151.7 and -110.5 ps), its hold buffers are A0's (374 at the top, 217
of them functional, as no cell changed), and its power at 1.0 GHz is
67.3184 mW, 0.2 uW more than A0's, all of it in the cells (20.7196 mW).

10. Failed or unchecked
=======================

- The first cuts of the round left dead ends and joints by metal alone,
  and one stub broke Min Area (section 3); the round as committed has
  none. The first proof against the A1 synthesis used a netlist of the A0
  RTL and failed on the 82 changed registers (run 31). The first frozen
  exceptions named two nets with no change (run 31).
- A1 takes spares out of reach of 217 registers of the west strip, 186 of
  them for NOR2 (section 5). The check states this and does not fail on
  it.
- The enables' setup paths were read only as the slack at each pin, and
  the REJECTED_1 path, the least of them, was not traced further.
- The derivative's four-state bench reads none of the parity registers,
  and a deleted reset line is not seen by the four-state simulation
  (section 8); its failing case is an unknown reset value.
- The patched bench's REJECTED_p flood is the only run that reaches the
  saturation, and the SWAPS_p wrap is held by proof and the connection
  list alone, not by a run (W3).
- The A1 ID cannot tell the rounding revision; an ID in
  metal-programmable cells and an in-service clear wait for the next
  base-layer revision.
- Every item carried from release 1.5 stays as listed there, but the two
  that this release closes (the four-state failing case and the loop
  proof on the derivative's patched copy).
