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
rounding_par.patch     the testbench change in the parity derivative's
                       testbench (section 6)
eco_par.mk             make rules and targets of the derivative's ECO
=====================  =====================================================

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
is that of ``rounding.patch``. ``rounding_par.patch`` then makes the
base patch's testbench change in the derivative's testbench: ``ROUND_BIAS``
set to 32 in ``thp_par_ref_pkg`` and the ``+cases=FOLDER`` option in
``thp_par_tb``.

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
eco-par                    patched sources and cases, synthesis, ECO round,
                           GDS, slack and views of the precoder, and the
                           top's GDS with the ECO precoder merged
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
