.. ===========================================================================
.. README.rst -- rounding ECO and metal revision A1
.. ===========================================================================

==================================
Rounding ECO and metal revision A1
==================================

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
RTL would fail. The register's D pin is therefore driven by an inverter of
the ``QN`` output of ``rst_n_q`` (the scan flops of the kit have ``QN``
alone).

From release 1.3 both revisions share one set of base layers. Every level
carries spare cell clusters, and the rounding revision is a metal-only
change that connects the spare inverter nearest the bias register
(``spare_c02_inv1`` in the cluster placed beside it) by wires and vias. No
cell is added, removed, moved or resized. The register stays on its clock
leaf and in its scan chain.

2. Patch layers
===============

The patch layers were fixed before the patch was made, at the lowest that
can serve: V1, M2, V2 and M3. Wafers can be held before V1, and every other
layer (M1 and the cell layers below it, V3 and everything above) is the
base revision's. The ECO's sign-off holds those layers in its frozen
comparison, with ``base_layers`` (the same cells in the same places, fill
included).

The patch changes four nets:

=====================  =====================================================
Net                    Change
=====================  =====================================================
bias register tie      cut at the register's D pin; the tie cell stays,
                       without loads
cluster tie            cut at the spare inverter's input; its other loads
                       keep their wiring
reset (``QN`` of       keeps every shape and gains a branch to the spare
``rst_n_q``)           inverter's input
``eco_round_bias_d``   new, from the spare inverter's output to D
=====================  =====================================================

A tie shape left on a rewired pin would short the partition's reset to a
constant or fight the inverter at D, so the round stops if any shape of a
tie net still touches the inverter's pins or the register's D pin.

3. Files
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
patch_route.tcl        scratch routing of the patch nets, from the DEF
net_shapes.tcl         reading, cutting and writing a net's wiring
eco.mk                 make rules and targets of the ECO
case_folder_par.patch  the ``+cases=FOLDER`` option in the parity
                       derivative's testbench (sections 6 and 7)
rounding_par.patch     ``ROUND_BIAS`` set to 32 in the derivative's
                       testbench reference (section 6)
eco_par.mk             make rules and targets of the derivative's ECO
=====================  =====================================================

The files of metal revision A1 are listed in section 7.

4. Build
========

``make eco-precoder`` copies ``rtl/`` and ``tb/`` to ``build/eco/src``,
applies the patch there and writes the rounding revision's cases beside
them with ``model/gen_cases.py --rounding``. It then synthesizes the patched
precoder, runs the ECO round on the base routed database
(``build/thp_precoder/results/6_final.odb`` and its DEF) and writes the GDS,
the routed timing summary and the partition views. ``make eco`` does the
same and also merges the top's GDS again. The top keeps its base routed
layout, and only the precoder's LEF and GDS in the merge come from the ECO.
The base sources and the base build are only read.

The round reads the base database, picks the free spare inverter nearest
the register's D pin, makes the netlist change and cuts the two tie
branches. It then writes a scratch DEF in which every other net is held as
special wiring, routes the new net and the reset net's branch on M2 and M3
in a session of its own (the branch ends on a pin drawn on the reset net's
nearest M2 or M3 segment, whose short with that segment is the only
violation allowed there, and vanishes when the branch joins the reset
net), and splices the routed wiring into the base. It fails if a cell is
added, removed, moved or resized, if a shape outside V1 to M3 changes, if a
tie shape touches a rewired pin, or if the router's check of the final
database finds a violation. ``make eco-tie-stop`` keeps the cluster tie's
branch on the inverter's input and passes only if the round stops there.

The following table gives the outputs under ``build/eco``.

=================================  ==========================================
Path                               Content
=================================  ==========================================
src/                               patched RTL and testbench, rounding cases
synth/thp_precoder.v               synthesized netlist of the patched RTL
thp_precoder/results/6_final.*     ECO database, DEF, netlist, SPEF and GDS
thp_precoder/reports/              changes (``eco_changes.txt``), changed
                                   shapes (``eco_shapes.txt``), router
                                   check, timing
thp_precoder/abstract/             LEF and Liberty views (slow, typical,
                                   fast) of the ECO precoder
thp_top/results/6_final.*          base top DEF and its GDS with the ECO
                                   precoder merged in
so_precoder/, so_top/              sign-off runs at 1.0 GHz
so_precoder_1g2/, so_top_1g2/      sign-off runs at 1.2 GHz
=================================  ==========================================

5. Sign-off
===========

``make signoff-eco`` runs the sign-off command on the precoder's and then
the top's rounding configurations, in both grades. They include the locked
limits of their level unchanged. The top's runs take the ECO precoder's
views and read the precoder's ECO runs for their check of the levels. The
following table gives the frozen parts and the goals.

=================  ====================================  =====================
Configuration      Frozen against the base               Goals
=================  ====================================  =====================
thp_precoder_eco   routed DEF: pins, pin order,          at most 150 cells
                   outline, clock tree, placement,       added and 400 moved
                   base layers; every layer but V1,
                   M2, V2 and M3
thp_top_eco        routed netlist: ports, netlist,       the top's own
                   clock tree
=================  ====================================  =====================

The top's routed DEF is a copy of the base one, so its placement, pins and
outline are the base's by construction. The sign-off command does not take
a start that equals the final layout, so the top's freeze is held against
the base top's routed netlist instead.

6. Parity derivative
====================

The parity derivative's precoder (``thp_precoder_par``) holds the bias
register, the reset register and the spare clusters under the base's
names, so the same round runs unchanged on its routed database and takes
``spare_c02_inv1`` there too. Its make rules are in ``eco_par.mk``, and it
builds under ``build/eco_par``, apart from the base's ECO. The RTL change
is that of ``rounding.patch``. Two patches of the derivative's testbench
follow it in this order: ``case_folder_par.patch`` gives ``thp_par_tb`` the
``+cases=FOLDER`` option, and ``rounding_par.patch`` sets ``ROUND_BIAS`` to
32 in ``thp_par_ref_pkg``. The folder option has a patch of its own because
the testbench of metal revision A1 needs it as well (section 7), and two
patches that made the same change would not apply one after the other.

Unlike the base's ECO, the derivative's build writes no cases. The
rounding cases are committed in ``tests/cases/rounding``, where the
unit tests hold them to the case generator. The top's bench reads them
there (``+cases=tests/cases/rounding``), and the precoder's bench reads a
copy that the build puts beside the patched sources.

The derivative's routed levels are only read here. Their final files are
listed with their hashes under ``build/eco_par/base``, and the list is
rewritten only when they change, so a rebuilt derivative reruns the ECO
and no rule of the ECO can start the derivative's layout again. The top's
routed DEF is copied as it is, and the top's GDS is merged again with the
ECO precoder and the base's equalizer.

The sign-off's frozen exceptions hold the four nets of the patch by their
names in the derivative's netlist, and a rebuilt derivative can rename its
reset net. ``make eco-par-frozen-names`` compares the list with the nets
that the round rerouted (``eco_changes.txt``) and runs ahead of the
precoder's sign-off.

The following table gives the targets.

=========================  ==================================================
Target                     Content
=========================  ==================================================
eco-par                    patched sources with a copy of the committed
                           rounding cases, synthesis, ECO round, GDS, slack
                           and views of the precoder, and the top's GDS
                           with the ECO precoder merged
eco-par-masks              every mask layer against the derivative's base
eco-par-masks-bad-input    one added M1 shape must fail on M1 alone
eco-par-tie-stop           a kept tie branch must stop the round (ECO-0012)
compare-eco-par-top        the two top GDS differ only below the precoder,
                           and the top DEF is the same bytes
flat-timing-par-eco        setup and hold across the derivative's top with
                           the ECO precoder, func and shift at SS and FF
signoff-par-eco            all of the above, and the sign-off of
                           ``thp_precoder_par_eco`` and then of
                           ``thp_top_par_eco`` (``SIGNOFF_FLAGS`` passed on)
=========================  ==================================================

Both configurations include the derivative's locked limits unchanged, at
1.0 GHz only. The precoder's runs go to ``build/eco_par/so_precoder`` and
the top's to ``build/eco_par/so_top``, whose check of its levels reads the
precoder's ECO run and the base equalizer's run under ``build/signoff``.

7. Metal revision A1
====================

7.1 Change
----------

Metal revision A1 changes the parity derivative's top (``thp_top_par``) of
release 1.5, which is revision A0. In A1 the ID register reads 0x7450
instead of 0x7448, and the error counters ``BAD_OPCODE`` and ``REJECTED_0``
to ``REJECTED_3`` hold at 0xFFFF instead of wrapping. ``SWAPS_p`` keeps
wrapping, and a dsp reset still clears every counter. Nothing else changes
at a pin or register.

The RTL change is ``a1.patch``, applied to a copy as for the rounding
revision. It sets ``BlockId`` to 16'h7450 in ``thp_regfile_par`` and makes
each error counter's clock-gate enable
``(event && counter != 16'hFFFF) || !rst_n``, so a counter at 0xFFFF is no
longer clocked by its event. The swap counters are not touched.

A1 is made on the routed A0 top with its spare cells alone. No cell is
added, removed, moved or resized, and only V1, M2, V2 and M3 change, the
patch layers of section 2. The rounding revision changes the precoder and
A1 the top, so the two combine, and A1 is built with either precoder.

7.2 Netlist change
------------------

A counter is full when it reads 0xFFFF. Synthesis already built a
net in each counter's increment logic that carries the NAND of bits 14 to 0,
and bit 15's flop has a ``QN`` output, so the full term is the NOR of those
two nets. Each counter's gate enable is a NAND2 of the count event
register's ``QN`` and the registered reset. The patch moves that NAND's
event input to a new net, the hold, which is the event's ``QN`` OR the full
term, so outside reset the enable stays low while the counter is full. The
hold is built from a NOR2 and an OR2, or from an inverter of the event and
an OAI21, whichever pair of spares is nearer.

The ID change follows the read select of address 0x00. Its address-0 term
(``_1528_``, the NAND of two partial address decodes) leaves bit 3's AND5
(``_3618_``), whose input is held at 1 by ``spare_c03_inv2`` with its
input left on the cluster's tie-low. Bit 4's output inverter (``_3629_``)
is replaced by ``spare_c03_nand2``, a NAND2 of that inverter's input
(``_1539_``) and the term, which drives ``response_data_q[4]``. The old inverter stays in its place, and its output
net (``_1540_``) is left without a load.

The following table gives the counters' nets and spares as read from the
routed A0 top before the patch was drawn (``runs/a1_estimate.txt``).

============  =========  =========  =========  =============  ================================
Counter       Carry      Bit 15     Event      Enable input   Spares
                         (``QN``)   (``QN``)
============  =========  =========  =========  =============  ================================
BAD_OPCODE    _2025_     _0160_     _0960_     _3368_/A       spare_c03_inv1, spare_c03_oai21
REJECTED_0    _1914_     _0256_     _0765_     _3383_/A       spare_c02_inv1, spare_c02_oai21
REJECTED_1    _1709_     _0080_     _0766_     _3358_/A       spare_c03_nor2, spare_c02_or2
REJECTED_2    _1814_     _0112_     _0767_     _3360_/A       spare_c13_inv1, spare_c13_oai21
REJECTED_3    _2132_     _0208_     _0768_     _3380_/A       spare_c16_nor2, spare_c13_or2
============  =========  =========  =========  =============  ================================

The 12 spares are three ``inv1``, one ``inv2``, one ``nand2``, two
``nor2``, three ``oai21`` and two ``or2``. 41 connections differ between
the A0 and A1 netlists, and 34 nets have new wiring:

- 18 existing nets: the 15 of the table, the address-0 term ``_1528_``,
  and ``_1539_`` and ``_1540_`` of bit 4;
- the tie nets ``spare_c02_low``, ``spare_c03_low``, ``spare_c13_low`` and
  ``spare_c16_low``, cut at the inputs of the used spares;
- 12 new nets, named ``eco_a1_*``: a full or count net and a hold net for
  each counter, ``eco_a1_id_high`` and ``eco_a1_id_bit4``.

7.3 Round
---------

The round follows the steps of section 4 on the routed top, with a plan
instead of a single spare. ``a1_plan.py`` reads the routed netlist and DEF,
finds the nets of the table by simulating each cone bitwise (a counting
pattern for the counters, every address for the read select), chooses the
spares with the least wire, and writes the plan. The round then surveys
every spare input and stops if a tie branch could not be cut on the patch
layers alone (0 of 506 in the estimate).

``a1_eco.tcl`` makes the netlist change from the plan, and cuts the wiring
of every pin taken off a net back to the junction with the wiring that
still serves other pins. Each new load of a kept net is routed as a net of
its own to a pin drawn on the kept net's nearest M2 or M3 segment, in a
scratch session (``a1_route.tcl``), and spliced in at a node of that net's
wiring. The round stops with ECO-0112 if a shape of a
net still touches a pin that was taken off it, and fails if a cell is
added, removed, moved or resized, if a shape outside V1 to M3 changes, if
the nets with new wiring are not those that the plan gives, if the
patched wiring has an open, a dead end or a joint by metal alone, or if
the router's check of the final database finds a violation.

7.4 Testbench and cases
-----------------------

The derivative's testbench is locked and expects A0, so A1 runs a patched
copy. ``a1_bench.patch`` follows ``case_folder_par.patch``, and in the copy
with the rounding precoders it follows ``rounding_par.patch`` as well. It
adds no run, since the sign-off design check allows twelve and the bench
has twelve. Three runs are extended:

- ``swaps`` expects ``BAD_OPCODE`` held at 0xFFFF, and floods each
  ``REJECTED_p`` past 0xFFFF, reading it at 0xFFFE, at 0xFFFF and after more
  events, with the samples compared throughout;
- ``ring`` expects 0x7450 at every access type;
- ``dsp_reset`` expects the counters cleared.

The two configurations read the committed cases ``tests/cases/a1`` and
``tests/cases/a1_rounding``. The following table gives the order of the
patches in each copy.

======================  ====================  ==========================================
Copy                    Configuration         Patches, in order
======================  ====================  ==========================================
build/eco_a1/src        thp_top_par_a1        a1, case_folder_par, a1_bench
build/eco_a1/           thp_top_par_eco_a1    rounding, a1, case_folder_par,
src_rounding                                  rounding_par, a1_bench
======================  ====================  ==========================================

``SWAPS_p`` takes at least 77 cycles for each accepted swap, so its wrap
(after about 5 ms) is beyond any bench run. It is held by the equivalence
of the A1 netlist with the synthesis of the patched RTL, and by the
connection list of ``make eco-a1-netlist``, which must find no difference
in the swap counters' logic.

7.5 Files
---------

The following table lists the files of A1. Its synthesis rule is kept in
the tools folder, as for the rounding revision.

=====================  =====================================================
File                   Content
=====================  =====================================================
a1.patch               the ID value and the error counters' gate enables
                       in ``thp_regfile_par``
a1_bench.patch         the ID value and the held counters in the
                       derivative's testbench and its reference
a1_plan.py             the spare plan from the routed A0 top
a1_eco.tcl             the A1 round on the routed A0 top
a1_route.tcl           scratch routing of the patch nets
a1_netlist.py          the connection list of A0 against A1
a1_sources.mk          patched sources, their source checks and the
                       testbench's bad inputs
eco_a1.mk              make rules and targets of A1
=====================  =====================================================

7.6 Targets and sign-off
------------------------

The following table gives the targets. A1 builds under ``build/eco_a1``,
and the routed A0 top is only read, through a list of hashes as in
section 6.

==========================  ==================================================
Target                      Content
==========================  ==================================================
sources-a1                  patched sources, and lock, design and bench of
                            both configurations (in CI)
a1-bench-bad-input          the A1 bench must fail on the A0 RTL and on A1
                            RTL whose ``REJECTED_p`` wrap, and the A0 bench
                            on the A1 RTL (in CI)
eco-a1-estimate             the spare plan and its estimate
eco-a1                      synthesis of the patched RTL, the round, the A1
                            top's GDS and the combined top's GDS
eco-a1-masks                every mask layer of A1 against A0, of which
                            only V1, M2, V2 and M3 may differ
eco-a1-masks-bad-input      one added M1 shape must fail on M1 alone
eco-a1-tie-stop             a kept tie branch must stop the round (ECO-0112)
eco-a1-netlist              every connection that differs is planned, and
                            none lies in the swap counters' logic (284
                            cells)
eco-a1-netlist-bad-input    a rewired swap gate enable must fail
compare-eco-a1-top          the top with the rounding precoders against the
                            A1 top. The GDS may differ only below the
                            precoder, and the DEF must be the same bytes
check-spares-a1             the spare check with the used spares left out,
                            the reach that remains, and every register that
                            loses a kind within 20 um
eco-a1-frozen-names         the frozen exceptions of both configurations
                            are the nets that the round rewired
flat-timing-a1              setup and hold across the top of both
                            configurations, func and shift at SS and FF,
                            with a line for each rewired pin that carries a
                            timed signal and each error counter's gate
                            enable
signoff-a1                  all of the above but the source checks, the
                            sign-off of ``thp_top_par_a1`` and then of
                            ``thp_top_par_eco_a1``, and the tables of clock
                            trees, hold buffers and power of the A1 top
==========================  ==================================================

Both configurations include the derivative top's locked limits and its bump
array unchanged, at 1.0 GHz. Their goals hold cells added, removed and
resized at 0. Their frozen table holds the pins, pin order, outline,
placement, clock tree and base layers of the A0 top, and every layer but
V1, M2, V2 and M3, with the 34 nets of section 7.2 excepted by name. The
comparison counts a V1 via on a cell pin as an M1 shape too, and the
patch adds and removes such vias on the rewired pins, each within the
pin's own M1, so ``make eco-a1-masks`` holds M1 shape by shape instead.
The top's runs go to ``build/eco_a1/so_top`` and
``build/eco_a1/so_top_rounding``.
