.. ===========================================================================
.. plan.rst -- implementation plan of Naranjilla-THP
.. ===========================================================================

==================================
Naranjilla-THP implementation plan
==================================

1. Design
=========

Naranjilla-THP precodes and pre-emphasizes four PAM-16 lanes at one symbol
per lane per ``dsp_clk`` cycle (1.0 GHz, 1 GBd per port). It is built in
ASAP7 as three levels: four copies of one precoder partition, one equalizer
partition, and a top level that holds the port registers, the symbol
mappers, the training generators, the back-channel handler, the register
file and the ring node. The behaviour at the ports is given in the
*Naranjilla-THP interface specification*. This document gives the structure,
the floorplan, the clocking, the power grid and the budgets.

2. Levels
=========

The following table lists the levels and their planned sizes.

==================  =================  =================  ======  ===========
Level               Module             Instances          Cells   Utilization
==================  =================  =================  ======  ===========
Precoder partition  thp_precoder       u_precoder0 to 3   20,000  52%
Equalizer           thp_equalizer      u_equalizer        22,000  58%
Top                 thp_top            --                 8,000   --
==================  =================  =================  ======  ===========

The cell counts are the requirement's estimates. The counts of the first
synthesis and the tap count chosen from them are in section 7.

3. Precoder loop
================

The loop computes ``v[n] = P[n] + b_1 y[n-1] + (c[n][r] << 2)`` modulo 2^14
in one cycle, because the next symbol needs ``y[n] = v[n][13:6]`` one cycle
later and the region select ``r = y[n-1][7:6]`` prevents lookahead. The
product ``b_1 y[n-1]`` is built from multiples of ``b_1`` that are computed
when ``b_1`` is written into the shadow bank, so that the loop holds only the
selection of multiples by digits of ``y[n-1]``, a carry-save merge with
``P[n]`` and the correction, and one 14-bit carry-propagate adder. The
previous sample is held in separate register copies for the loop, the
history, the tap-2 product and the output, so that only the loop's own
logic loads the loop net.

``P[n]`` is complete one cycle ahead. Tap 2 has one cycle (product and add);
taps 3 to N have two. The rounding revision adds ``2^5`` to ``P[n]``. Bit 5
of the ``x[n]`` operand of ``P[n]`` is driven by a kept register whose input
is 0 in the base revision, so the revision changes one register input and
no logic in the loop.

Every revision of the loop RTL is proved equivalent to the plain form of the
recurrence (``proofs/thp_loop_plain.sv``), and its worst placed slack is
recorded with the run that measured it.

4. Clocking, resets and modes
=============================

4.1 Clocks
----------

``dsp_clk`` (1.0 ns) clocks all registers except the ring node, which runs
on ``cfg_clk`` (10 ns). The clocks are asynchronous. Two paths cross: the
register access handshake (request to dsp_clk, acknowledge to cfg_clk, each
through a two-flop synchronizer, with address, write data and read data held
stable and qualified by the synchronized strobe) and the dsp domain's reset
state into cfg_clk. Each crossing is bounded by a maximum delay of one
destination period with the clock latencies ignored, and its hold check is
removed, because the synchronizer and the qualifying strobe, not the clock
relation, make it safe.

4.2 Clock gating
----------------

Integrated clock gates, behind ``thp_clock_gate``, gate every coefficient
register of the shadow and active banks and the register file's writable
register. Each enable includes the domain's synchronous reset, so a reset
reaches the gated registers. The test enable is ``scan_en``.

4.3 Resets
----------

Each reset pin goes only to a two-stage synchronizer in its own domain. The
synchronized reset is applied synchronously, because no ASAP7 scan flop has
an asynchronous reset. Each partition registers the reset once at its
boundary and distributes it from there, so the reset net does not cross the
die in one cycle.

4.4 Modes
---------

=====  ========================================  ============================
Mode   Setting                                   Timed paths
=====  ========================================  ============================
func   scan_en = 0, dsp_clk 1.0 ns, cfg_clk 10   capture and functional paths
shift  scan_en free with its port budget, both   scan shift paths, scan_en to
       clocks 5.0 ns                             every scan and test enable,
                                                 data paths at 5.0 ns
=====  ========================================  ============================

4.5 Scan
--------

Scan is full, with mux-D flops. The flops are replaced by scan flops after
the floorplan and stitched by location after global placement, so the RTL
only declares ``scan_en``, ``scan_in`` and ``scan_out``. Each level has one
chain per 380 flops or part of it, every chain on one clock and at most 400
flops long, which leaves room for ECO flops. The top brings every partition
chain to its own pair of pins.

5. Budgets
==========

5.1 Timing at the slow corner
-----------------------------

At SS, 0.63 V and 100 C, the 1,000 ps period loses 30 ps to uncertainty,
about 60 ps to clock-to-output and setup of an LVT scan flop, and about 5%
of the remaining path to the early and late derates. About 800 ps of logic
and wire remain. The loop is planned at under 600 ps of logic.

5.2 Ports between partitions
----------------------------

Every partition output leaves a register through one buffer, and every
partition input goes to a register through at most one buffer. A path from
one partition to another shares the period as 35% to the sending partition,
30% to the top (wire, repeaters and the clock offset between the two) and
35% to the receiving partition. A partition therefore constrains each input
with an input delay of 650 ps and each output with an output delay of
650 ps. Top wires between partitions are at most about 130 um.

5.3 Top-level ports
-------------------

The following table gives the port budgets of the top and the time left
inside.

==============  ============  =============  ================================
Ports           Budget        Left inside    Path inside
==============  ============  =============  ================================
pcs_*           400 ps in     570 ps         pin, buffer, stage-1 register
dac_*           550 ps out    420 ps         stage-11 register, buffer, pin
bc_*            500 ps each   470 ps         pin and register, west strip
ring_*          4 ns each     5.97 ns        pin and register, cfg_clk
scan_*          20%           --             both modes
==============  ============  =============  ================================

The DAC samples leave from the top's own stage-11 registers at the east
edge, so the output budget does not depend on the equalizer's clock
latency.

5.4 Static IR drop
------------------

The 3% drop allowed on each rail is shared as 2.0% at the top and 1.0%
within each partition, since the drops of the levels add. Each SRAM is taken
as 3 mW.

6. Floorplan
============

The data flow is west to east. The precoders stand in a two-by-two array
(lane 0 north-west, 1 north-east, 2 south-west, 3 south-east), and the
equalizer is a strip on the east side with lanes 0 to 3 from north to
south. The top's own cells occupy a west strip and rows along the east
edge. The west strip holds the port registers, mappers and training
generators, and at its north end the message handler, swap control,
register file and ring node. The east rows hold the DAC port registers and
port buffers. Narrow rows along the north and south edges carry the
repeaters of the write bus, the clock and the scan wires. Channels between
partitions are at most 12 um.

In each precoder the two SRAMs stand at the west and east edges, mirrored so
that both pin columns face the loop logic between them. Symbol pins are on
the west edge, the sample pins on the east edge, the write bus on the north
edge, and clock, reset and scan on the south edge. The equalizer takes the
samples on its west edge and drives its outputs on its east edge.

The following table gives the pin edges of the top.

=====  ===================================================  =====================
Edge   Ports                                                Part of the edge
=====  ===================================================  =====================
West   pcs_symbol, pcs_training                             whole, lane 0 north
East   dac_sample                                           whole, lane 0 north
North  bc_valid, bc_data, bc_ready, ring_*, cfg_clk,        over the west strip
       cfg_rst_n
South  dsp_clk, dsp_rst_n, scan_en, scan_in, scan_out       under the west strip
=====  ===================================================  =====================

The north and south ports stand beside the logic that they serve, so the
rest of those edges is free for the chip's wiring.

Partitions route on M1 to M5 and present their supply pins on M5 straps. The
top routes signals up to M7, over the partitions on M6 and M7.

6.1 Power grid
--------------

The top's power is a mesh on M8 (1.6 um straps at a 7.56 um pitch) and M9
(1.6 um at 8 um) over the whole die, fed from flip-chip bumps. A
partition's current enters at the centre of its thin M5 strap pins, where
each micron of 0.12 um strap adds almost 4 ohm, so a pair of 0.544 um M6
spines runs along the supply centre row of every partition. The rows are
found from the placed partitions, and one pitch of 30.24 um serves the
precoder rows and the equalizer's centre between them. M7 columns of
0.544 um over every second strap pair join the spines to the mesh, and take
9.7% of M7 over the partitions, which leaves M6 and M7 to the top's
signals. Via arrays use explicit cut pitches (0.078 um on V6, 0.114 um on
V8), because the default arrays break the cut spacing rules.

The bumps are taken as 16 um pads in a staggered array, each rail's bumps
40 um apart, the two rails offset by 20 um both ways. The array is described
once, in the layout flow's bump file of the top, from which the grid script
places the M9 straps and the sign-off's supply points are written. Sign-off
feeds each bump at eight points on the M9 strap under its pad.

7. Sizes and outlines
=====================

7.1 Tap count
-------------

The first synthesis (runs record, run 1) gave 4,908 cells for a precoder
with 20 feedback taps, 7,193 for the equalizer and 3,080 for the top's own
logic, a quarter to a third of the requirement's estimates. The tap count is
the one size left open (16 to 26), to be chosen to come nearest 20,000
cells a precoder, so the design uses 26 taps. No logic was added to reach a
size.

7.2 Outlines
------------

The outlines were derived from the synthesized netlists with scan, at the
utilization targets. Utilization counts standard cells, taps and macros over
the core area.

=============  ===============  ===============  =====================================
Level          Die (um)         Core (um)        Derivation
=============  ===============  ===============  =====================================
thp_precoder   74.52 x 49.68    72.36 x 47.52    height: 42 um SRAM and a 5.5 um band
                                                 of rows and side pins; width: 52% at
                                                 26 taps
thp_equalizer  22.14 x 110.16   19.98 x 108.0    height: the two-precoder column;
                                                 width: 58%
thp_top        224.1 x 116.64   inset 1.08       height: south rows 2.16, two
                                                 precoders, a 10.8 channel, north
                                                 rows 2.16; width: west strip
                                                 20.52, two precoders, two 10.8
                                                 channels, equalizer, east rows
                                                 8.64
=============  ===============  ===============  =====================================

The top's die is set by its height, because the partitions keep their
outlines and the long axis must stay within 1.9 to 2.1 times the height.
A lower precoder would be wider by as much and would also exceed its die
area goal (review table, R17). The height is the array (two precoders and
a 10.8 um channel, 110.16 um, the height of the equalizer) and two margins
of 2.16 um, eight rows each. Each margin keeps the partitions more than
2 um from the core edge, so that the pin rules leave the edge open, and
leaves four rows beside the macro halo for the repeaters of the write bus,
the clock and the scan wires. The top's own logic, which stood in a
10.8 um north strip in release 1.0, moves to the north end of the west
strip. With the 1.08 um inset on both sides, the die is 116.64 um high.

At that height a 1.9:1 die is 221.6 um wide and leaves 18.0 um for the
west strip. The strip is given 20.52 um, which puts the die at 1.92:1 and
26,139 um2, and keeps the densest part of the strip at 91% of what the
router can fill at global route (runs record, run 10). Channels between partitions stay at
10.8 um, under the 12 um limit.

Release 1.0 had a die of 262.44 x 128.52 um (33,728.8 um2, 2.04:1), with a
south band of 5.4 um, a north strip of 10.8 um and a west strip of 58.86 um
that was wider than the top's own cells needed.

The following table gives the outlines as built, against the die area goals
of the specification, from the sign-off from a clean checkout (runs record,
run 11, commit 06f55ec). Utilization is after routing and counts the
partitions as macros. The top's own cells and taps fill 10.0% of the core
outside the partitions.

=============  ================  ===========  ===========
Level          Die area (um2)    Goal (um2)   Utilization
=============  ================  ===========  ===========
thp_precoder   3,702.2           3,703        53.4%
thp_equalizer  2,438.9           2,439        59.3%
thp_top        26,139.0          28,000       71.1%
=============  ================  ===========  ===========

From release 1.7 the precoder's outline is grown in width only, to
77.328 x 49.68 um (core of 1,392 sites, 75.168 x 47.52 um), which puts its
cells, taps and SRAMs after routing, with scan, hold repair, spares and
clock gates, at 51.5% against the 52% target (53.48% in the outline above).
Its die goal is 3,900 um2 in the locked limits. The top grows by twice
the precoder's growth, to 229.716 x 116.64 um (26,794 um2, 1.97:1), with
the west strip, channels and margins as above. The derivation is in the
release 1.7 record, section 2.

8. Speed grade 1.2 GHz
======================

Release 1.2 adds a speed grade of the same layouts: dsp_clk at 1.2 GHz
(833 ps) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF, with the
uncertainties, port budgets in ps, outlines, pin positions and scan chains
of the 1.0 GHz grade. Each level is signed off with its 1.0 GHz
configuration and with its grade configuration (``thp_precoder_1g2``,
``thp_equalizer_1g2``, ``thp_top_1g2``, ``thp_precoder_eco_1g2`` and
``thp_top_eco_1g2``) on one set of layouts, which is synthesized and laid
out against the grade's functional constraints (``constraints/*_1g2.func.sdc``).

8.1 RTL freeze of the grade
---------------------------

The RTL of the grade is frozen at commit 6ccd10c, before its final layouts.
The one change from release 1.1 is in the equalizer lane: stage 8 registers
the sum of the products of taps 0 and 1 and that of taps 2 and 3 of each
phase in place of the four products (commit 6cc0cdd; each pair sum a
register of its own since 6ccd10c), and stage 9 adds the two pair sums.
Latency, behaviour and ports are unchanged; the lane is proved equal to
release 1.1's (``make eq-lane-equiv``) and the locked testbench passes
unchanged. The loop, the tap filter, the message handler and every other
unit are those of release 1.1.

8.2 Outcome
-----------

Synthesized and laid out against 0.833 ns, the RTL of release 1.1 met the
grade at every level in a placed and routed trial (runs record of release
1.2, run 15), so no loop revision and no change of tap 2 was needed; the
equalizer, however, took 63.5% of its core. The pair sums of section 8.1
brought it to 57.1%. The outlines, pin positions and floorplans are those
of release 1.1, and no partition's die grew. The following table gives
the outlines as built in run 18, against the die area goals of both
grades.

=============  ================  ===========  ===========
Level          Die area (um2)    Goal (um2)   Utilization
=============  ================  ===========  ===========
thp_precoder   3,702.2           3,703        54.7%
thp_equalizer  2,438.9           2,439        57.1%
thp_top        26,139.0          28,000       71.0%
=============  ================  ===========  ===========

9. One base for both revisions
==============================

Release 1.3 gives both revisions one set of base layers. Every level
carries spare cell clusters, and the rounding revision becomes a
metal-only change that connects a spare inverter. The RTL is that of
release 1.2 (frozen at commit 6ccd10c), and the outlines, pin positions,
floorplans, layers, scan ports and both grades stay.

9.1 Spare clusters
------------------

A cluster holds two inverters (INVx1, INVx2), two buffers (BUFx2, BUFx4),
NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21, a scan flop (SDFHx1)
and a tie-low cell for its inputs, all LVT: 14 cells and 1.62 um2. The
clusters stand on a diamond grid over each level's registers, at the
pitch that brings every register within 18 um (Manhattan) of a cluster's
centre. The remaining 2 um of the 20 um reach is left for the spread of a
cluster's cells and for legalization. Extra clusters stand beside the
units where a late change is most likely. The following table gives the
count that the grid gives at each level, in release 1.3 and, after the
slash, in release 1.4.

=============  =======  =====  ==========================================
Level          Grid     Extra  Extra clusters beside
=============  =======  =====  ==========================================
thp_precoder   7 / 6    2      loop register, bias register
thp_equalizer  6        4      saturation and output registers, each lane
thp_top        21 / 19  5      message handler, swap control, register
                               file, ring node, DAC port register
=============  =======  =====  ==========================================

From release 1.4 the top's grid is chosen on legalized register places
and at a pitch of 16 um, since global placement left some registers over
the partitions, where legalization moved one of them 26 um, and the
repair after the tree moves some by a few microns.

The top needs more clusters than the west strip and east rows alone would
take, because some of its registers (lane mappers, part of the message
handler and PCS input) are placed in the channels and the north and south
rows near the partitions' pins.

9.2 Area
--------

A cluster takes 1.62 um2, so the precoder's nine take 14.6 um2 against the
11 um2 left in its window in release 1.2. The area came from hold repair,
fixed at its causes before the spares landed. Each SRAM's clock buffer is
fed from the root of the tree, so the SRAM clocks ahead of its registers
and meets its 50 ps input hold requirement without buffers (the SRAM's
input setup and its read path keep more than 480 ps at 0.833 ns). The
scan chains are regrouped by clock leaf after the tree is built, so that
shift paths rarely cross leaves. The precoder's hold buffers fell from 482
to 142, and with its spares it uses 53.5% of its core against 54.7% in
release 1.2. Delay cells in place of buffer chains were not needed.
