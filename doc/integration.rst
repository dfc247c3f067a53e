.. ===========================================================================
.. integration.rst -- notes for integrating Naranjilla-THP into a chip
.. ===========================================================================

================================
Naranjilla-THP integration notes
================================

1. Block
========

Naranjilla-THP is delivered as one hard block, ``thp_top``, with its four
precoder partitions and its equalizer partition inside. It needs two clocks,
two asynchronous resets, the PCS symbol bus on its west edge, the DAC bus on
its east edge, and the back channel and the register ring at the west end
of its north edge.
Its behaviour at the pins is given in the *Naranjilla-THP interface
specification*.

From release 1.7 the block is 229.716 x 116.64 um (26,794 um2) and each
precoder partition 77.328 x 49.68 um, against 224.1 x 116.64 um and 74.52 x
49.68 um up to release 1.6 (section 7.3). The function is unchanged, so
the ID register still reads 0x7448: the layout revision cannot be read
from any register, and a chip that must tell the two apart does so by its
own records of the block's GDS (``MANIFEST.txt``, section 7.1).

2. Clocks and resets
====================

``dsp_clk`` must run at 1.0 GHz in operation, or at up to 1.2 GHz (833 ps)
in parts of the 1.2 GHz speed grade, and ``cfg_clk`` at 100 MHz or
slower. It may stop between any two of its edges, as long as each reset
spans four of its rising edges. Both grades are the same layout, signed off at both periods, as one
silicon is binned. They may come from unrelated sources. ``dsp_clk`` enters at the west
end of the south edge and ``cfg_clk`` at the west end of the north edge,
and the block's own trees start at the pins. The chip-level tree should deliver ``dsp_clk`` to the pin
with the insertion delay that the block's timing model assumes at its clock
pin, since the port budgets count from the mean clock arrival at the
block's port registers.

Each reset may be asserted and released at any time relative to its clock.
Hold each reset low for at least 40 ns and over at least four rising edges
of ``cfg_clk``. After ``dsp_rst_n`` rises, ``bc_ready`` rises within four
``dsp_clk`` cycles, and the first symbol index is given to the symbol
captured at the edge at which the dsp domain leaves reset.

3. Link bring-up
================

After a dsp reset both banks of every coefficient set hold their reset
values (feedback taps 0, equalizer main tap 1.0), and the pattern tables
are marked unloaded, so each port sends its levels unprecoded. The far-end
receiver then writes a complete set for each lane (256 table words in
TABLE_LO and TABLE_HI pairs, 26 feedback taps and 8 equalizer taps) and
commands a SWAP at least 64 symbols ahead. Until the swap has passed, the
lane's further messages are rejected, so the sender must wait for the swap
symbol plus 13 cycles before it sends the lane's next set. Other lanes are
unaffected. Every later update must again be a complete set, because the
shadow bank holds the set before last.

Training symbols pass unprecoded, so link training can run before any set
is loaded.

4. Register ring
================

The node is one hop of an 8-bit ring on ``cfg_clk``. It delays every byte by
eight cycles. The ring master addresses it by the hop count in B0 (0 when
the frame reaches this node) and should space frames to it by at least ten
cycles, which guarantees that no answer is busy. Status 0x02 means that the
dsp domain is in reset. Every register is read in one ``dsp_clk`` cycle, so
counters are never torn.

5. Scan
=======

The block has 19 scan chains, each with its own ``scan_in`` and
``scan_out`` pin. Chain 2 is on ``cfg_clk`` and every other chain on
``dsp_clk``. Every chain holds at most 400 flops. In shift mode
``scan_en`` is 1 and both clocks run at 200 MHz. ``scan_en`` is timed in
that mode as an input with 20% of the 5.0 ns period outside the block,
against ``dsp_clk`` for the ``dsp_clk`` flops and against ``cfg_clk`` for
those of chain 2, for setup and hold at every scan flop's enable and every
clock gate's test enable; its minimum delay outside the block is 0 ns from
the mean clock arrival at the block's registers. The ASAP7 scan flop has
only an inverting output, so a chain inverts the data at every flop. The
chain lengths and orders are written by the layout flow with each build.

6. Power
========

The block's supply is a mesh on M8 and M9 over the whole die, which the chip
grid joins from above through flip-chip bumps. The bump array is described
once, in the layout flow's bump file of the top: 16 um pads, each rail's
bumps 40 um apart in rows and columns, the VSS array offset from the VDD
array by 20 um in both directions, and the first VDD bump centred at
(31.08, 17.0) um. On the die of 229.716 x 116.64 um (224.1 um wide up to
release 1.6, the same array) that gives 15 VDD bumps
(five columns, three rows) and 12 VSS bumps (six columns, two rows), since
the third VSS row at 117 um lies beyond the die. Release 1.0, 128.52 um
high, had 18 and 21. Each pad
stands on one M9 strap of its own net, and the sign-off's supply points are
written from the same file. The static IR drop inside the block is at most
2.0% at the top level and 1.0% within each partition, so the chip grid may
spend the rest of the 3% rail budget. With these bumps the top's drop is
1.18% on VDD and 1.49% on VSS at 1.0 GHz, and 1.41% and 1.78% at 1.2 GHz
(run 22; release 1.2: 1.20% and 1.52% at 1.0 GHz). Release 1.4 gives
1.14% and 1.45% at 1.0 GHz and 1.37% and 1.73% at 1.2 GHz (run 26), and
release 1.7 1.14% and 1.42% at 1.0 GHz and 1.36% and 1.70% at 1.2 GHz
(run 35).

6.1 Power by class
------------------

Power is sign-off's estimate on its workload run (the testbench's
workload, 12,412 ns), at the typical
corner (TT, 0.7 V, 25 C), from activity without cell delays, so glitches
are not counted. Each SRAM is taken at its view's power (1.345 pJ on
every clock edge and 0.129 mW of leakage) plus a fixed 3.0 mW at 1.0 GHz
and 3.6 mW at 1.2 GHz, about 5.8 and 7.0 mW a macro. The block takes
67.25 mW at 1.0 GHz and 80.65 mW at 1.2 GHz, of which the eight SRAMs take
46.60 and 55.73 mW and the standard cells 20.65 and 24.91 mW (release 1.7,
run 35; release 1.4: 67.28 and 80.69 mW, run 26). The
following table gives the cells' power of each level by class in mW, at
1.0 GHz and, after the slash, at 1.2 GHz. A precoder's figures are for
one of the four.

===========================  ===============  ===============  ===============
Class                        Precoder         Equalizer        Top, own cells
===========================  ===============  ===============  ===============
Clock tree buffers           0.373 / 0.449    0.434 / 0.520    0.476 / 0.570
Clock gates                  0.026 / 0.032    0.029 / 0.035    0.015 / 0.018
Clock pins of free flops     0.443 / 0.531    0.607 / 0.728    0.296 / 0.352
Clock pins of gated flops    0.013 / 0.017    0.003 / 0.004    0.035 / 0.042
Flops' data side             0.536 / 0.649    0.648 / 0.821    0.301 / 0.362
Combinational                2.238 / 2.663    2.470 / 3.131    0.737 / 0.888
Leakage                      0.015 / 0.015    0.016 / 0.016    0.007 / 0.007
Cells                        3.644 / 4.355    4.207 / 5.255    1.866 / 2.239
SRAMs (two a precoder)       11.650 / 13.933  --               --
===========================  ===============  ===============  ===============

The precoder's feedback filter takes 2.047 mW of its combinational
2.238 mW at 1.0 GHz. The power of every level is an estimate, since the
SRAMs have only a typical view and a fixed figure.

6.2 Clock gates
---------------

Every clock gate is the kit's ICGx1 in the wrapper ``thp_clock_gate``,
with ``scan_en`` on its test enable, so that every gated flop shifts in
scan mode. A gate whose registers have a synchronous reset also opens in
reset. The following table lists the gates by level, with the registers
behind each and the enable. Release 1.4 added the gates marked new.

=========  ================================================  ===================================  ==========================================
Level      Gate instance                                     Registers (flops)                    Enable (besides reset)
=========  ================================================  ===================================  ==========================================
precoder   ``u_coefficients.g_bank[b].g_tap[k].u_gate``      one tap's coefficient (10), tap 1's  a coefficient write to bank b, tap k
                                                             multiples too (20); 52 gates
precoder   ``u_wr_bus_gate`` (new)                           ``wr_table_q``, ``wr_addr_q``,       ``wr_valid``
                                                             ``wr_data_q`` (41)
precoder   ``u_table.g_bank[b].u_sram.u_data_gate`` (new)    the SRAM's ``write_data_q`` (32);    a write to bank b
                                                             2 gates
precoder   ``u_coefficients.u_tap2_gate`` (new)              ``tap2_coefficient_q`` (10)          a write in the last cycle, or tap 2's bank
                                                                                                  or bypass flag changed
precoder   ``u_coefficients.u_loop_gate`` (new)              ``b1_q``, ``b1_triple_q``,           a write in the last cycle, or the loop's
                                                             ``b1_negative_q`` (30)               bank or bypass flag changed
equalizer  ``u_laneN.u_bank.g_bank[b].g_phase[h].g_tap[j]``  one coefficient (8); 64 gates        a write to lane N, bank b, phase h, tap j
           ``.u_clock_gate``
top        ``u_regfile.u_scratch_gate``                      ``scratch_q`` (16)                   a write to SCRATCH
top        ``u_regfile.g_counter[p].u_swap_gate``,           each lane's ``swaps_q`` and          the counter's event
           ``u_regfile.g_counter[p].u_reject_gate``,         ``rejected_q``, and
           ``u_regfile.u_bad_opcode_gate`` (new)             ``bad_opcode_q`` (16 each); 9 gates
top        ``u_msg_handler.g_low[p].u_low_gate`` (new)       lane p's ``low_address_q``,          a low half accepted for lane p
                                                             ``low_data_q`` (24); 4 gates
top        ``u_msg_handler.u_pre_gate`` (new)                ``pre_table_q``, ``pre_addr_q``,     a precoder write (high half or tap)
                                                             ``pre_data_q`` (41)
top        ``u_msg_handler.u_eq_gate`` (new)                 ``eq_lane_q`` to ``eq_data_q`` (13)  an equalizer write
top        ``lane[p].u_swap_control.u_index_gate`` (new)     ``index_q`` (16); 4 gates            a swap message accepted for lane p
top        ``lane[p].u_mapper.u_training_gen.u_state_gate``  ``state_q`` (11); 4 gates            a training symbol
           (new)
top        ``u_reg_access.u_request_gate`` (new)             ``address_q``, ``write_q``,          a register access taken
                                                             ``write_data_q`` (25)
top        ``u_reg_access.u_response_gate`` (new)            ``response_data_q``,                 ``access_q`` (these registers have no
                                                             ``response_error_q`` (17)            reset)
=========  ================================================  ===================================  ==========================================

The bias register of the rounding revision (``u_taps.round_bias_q``) and
every spare flop stay on free clocks.

7. Views
========

7.1 Contents
------------

Each revision is handed over as one folder per level, ``base`` with
truncation and ``eco`` with rounding half up (``make handoff``, in
``build/handoff``). ``MANIFEST.txt`` gives the size, SHA-256 and commit of
every file. From release 1.3 both revisions share one set of base layers:
the rounding revision changes only the precoder's wiring on V1 to M3
(section 7.8). The equalizer's files are the same in both revisions, and
the top keeps its base netlist and routing with the ECO precoder merged
into its GDS.

Since release 1.2 each revision also has a folder of the 1.2 GHz grade,
``base_1g2`` and ``eco_1g2``, with what is the grade's own for each level:
its functional constraints (``LEVEL_1g2.func.sdc``, with the body
``LEVEL.func_body.sdc`` that they source) and the same as resolved by the
grade's sign-off runs at each corner (``LEVEL_1g2.func_CORNER.sdc``). The
layouts, views, netlists and parasitics of a grade are those of its
revision's folder.

The following table lists the files of one level.

==================================  ==========  ==============================================
File                                Levels      Contents
==================================  ==========  ==============================================
``LEVEL.gds``                       all         layout with fill, partitions merged at the top
``LEVEL.lef``                       partitions  abstract for placement and routing
``LEVEL_CORNER.lib``                partitions  timing model at slow, typical and fast
``LEVEL.v``                         all         final netlist as signed off
``LEVEL_CORNER.spef``               all         parasitics of the sign-off extraction
``LEVEL.MODE.sdc``                  all         the project's constraints of func and shift
``LEVEL.func_body.sdc``             all         the body that the func constraints source
``LEVEL.MODE_CORNER.sdc``           all         the same, as resolved by sign-off
``scan_chains.txt``                 all         the level's own chains, scan_in first
``spare_list.tsv``                  all         spare cells: instance, cell, place, tie, and
                                                a flop's leaf, clock and chain
``eco_changes.txt``                 precoder    ECO only: cells and nets changed, patch
                                                layers and the spare taken
``latency.txt``                     all         measured latency of each port
``loop_revisions.rst``              all         record of the precoder loop revisions
==================================  ==========  ==============================================

The project's SDC takes each port budget from the mean clock arrival at the
block's port registers through a helper of the sign-off environment. A chip
STA without that helper should read the resolved files, in which every port
delay has a ``-reference_pin`` at one of those registers. The SPEF of the
three corners come from one set of RC rules.

7.2 Clock insertion delay
-------------------------

Each partition's timing model carries its own clock tree as minimum and
maximum clock-tree-path arcs on ``dsp_clk``, and its clock-to-output, setup
and hold arcs already include that insertion. A chip STA that reads the
model therefore needs no latency of its own for a partition. The tree arcs
hold the earliest and latest register arrival without the 5% derate that
the partition's own sign-off applies, so the top sees each partition's
register window about 5% narrower than it is. Flat timing across the
hierarchy (``make own-checks``) is the reference for the paths between the
top and the partitions.

The view writer cannot carry the derate into the tree arcs: a view
written with the sign-off's ``set_timing_derate`` lines and one written
without them have the same tree arcs, while their setup, hold and
clock-to-output arcs differ. A chip STA or tree builder that reads the
tree arcs should therefore multiply the maximum arcs by 1.05 and the
minimum arcs by 0.95 to see the insertion that the partition's sign-off
sees.

The following table gives, for each partition and corner, the insertion
that its model assumes (earliest and latest sink, at the slew that the top
delivers to ``u_precoder0`` and ``u_equalizer``), the same with the
correction above, the insertion measured in the partition's own sign-off
parasitics with its derates (earliest and latest register), and the top's
arrival at the partition's clock pin, in ps (run 22, func mode; shift mode
gives the same figures, and the figures serve both grades, whose layouts
are one).

=============  ======  ===============  ===============  ===============  ==============
Partition      Corner  Model            Model, derated   Measured         Top, at pin
=============  ======  ===============  ===============  ===============  ==============
thp_precoder   slow    45.5 / 134.3     43.2 / 141.0     103.6 / 132.0    126.8 to 146.4
thp_precoder   typ     36.1 / 99.1      34.3 / 104.1     76.2 / 93.2      96.3 to 110.9
thp_precoder   fast    30.7 / 79.3      29.2 / 83.3      59.9 / 71.2      79.2 to 90.9
thp_equalizer  slow    143.6 / 168.1    136.4 / 176.5    134.4 / 173.4    92.4 to 105.9
thp_equalizer  typ     107.5 / 124.8    102.1 / 131.0    100.5 / 129.2    70.8 to 80.8
thp_equalizer  fast    86.2 / 101.8     81.9 / 106.9     80.7 / 106.0     58.1 to 66.1
=============  ======  ===============  ===============  ===============  ==============

With the correction the equalizer's model lies within 3.1 ps of its
measured insertion at every corner. The precoder's earliest sink is an
SRAM, which its tree clocks from the root (plan, section 9.2), so its
model's minimum lies far below its earliest register; its latest register
is within 9 ps. The top's tree feeds the equalizer's pin 34 to 44 ps
before the precoders' pins at the slow corner, because the equalizer's own
tree is that much deeper. With the measured insertion, every partition's
registers land within 9 ps of the top's own registers at every corner
(-2.0 to +8.1 ps). The clock tree table in the runs record gives every
figure.

The top has no timing model. The chip tree should deliver each clock to the
block's pin so that the block's port registers, whose insertion the same
table gives for each corner (262.1 to 277.0 ps for ``dsp_clk`` at slow in
release 1.3; 248.8 to 269.5 ps in release 1.2), meet the chip's own
registers.

7.3 Pins and layers
-------------------

Both partition abstracts block M1 to M5 over the whole outline, so the top
routes over them on M6 and above. Signal pins are 24 x 84 nm, on M4 at the
west and east edges and on M5 at the south and north edges. The top's pins
follow the same rule, on the edges that the plan gives in section 6.

The following table gives where the top's pins lie along each edge, in um
from the die's south-west corner.

=====  =====================================================  ================
Edge   Ports                                                  Span
=====  =====================================================  ================
West   pcs_symbol and pcs_training, lane 0 northmost          y 2.0 to 114.64
East   dac_sample, lane 0 northmost                           y 2.0 to 114.64
North  bc_*, ring_*, cfg_clk, cfg_rst_n (54 pins)             x 2.0 to 19.6
South  dsp_clk, dsp_rst_n, scan_en, scan_in, scan_out (41)    x 2.0 to 19.6
=====  =====================================================  ================

The north and south spans end 2 um short of the west precoders, so the
rest of both edges carries no pin. The spans are those of release 1.4 on
the die of release 1.7; the east pins stand on its east edge at x =
229.716 um.

The precoder partition keeps its pin edges: ``in_level``, ``in_training``
and ``in_swap`` on the west edge, ``out_sample`` and ``out_swap`` on the
east edge (both as in release 1.4), the write bus on the north edge (42
pins at x 32.0 to 39.9 um; 31.3 to 39.4 um in release 1.4), and
``dsp_clk``, ``dsp_rst_n`` and the scan ports on the south edge
(``scan_in[0:2]`` at x 2.1 to 2.3 um, the other six at 32.5 to 38.5 um;
in release 1.4 ``scan_in[2]`` stood at 72.2 um). No rule fixes the order
along an edge, and the partition's LEF gives every pin's place.

7.4 Supplies
------------

Each partition has VDD and VSS pins as full-height M5 straps 0.12 um wide at
a 5.4 um pitch, which the top's grid joins from above. The top's supply pins
are its M9 straps, 1.6 um wide, every 8.0 um for each net, with the two nets
4.0 um apart. The bumps of section 6 stand on them.

7.5 Scan chain map
------------------

Each ``scan_chains.txt`` lists a level's chains in order from ``scan_in`` to
``scan_out``, with the instance names of its own netlist. Chain ``n`` of
precoder ``p`` is chain ``3 + 3p + n`` of the top, and chain ``n`` of the
equalizer is chain ``15 + n``. The spare flops are in the chains, so the
chain lengths count them. The ECO adds no flop and keeps every chain.

7.6 Resets and port budgets
---------------------------

The reset rules are those of the interface specification, section 3.2, and
the port budgets those of the plan, section 5.3. Inside the block the
partitions take the top's synchronized ``dsp_rst_n``. Every budget counts
from the mean clock arrival at the block's port registers, with a
BUFx4_ASAP7_75t_L driver and a 5 fF load on every port.

7.7 Estimates
-------------

The SRAM views are the kit's, whose timing is typical only and is derated
by 10% at sign-off, so any figure that depends on it is an estimate.

7.8 Spare cells and metal-only changes
--------------------------------------

Every level carries clusters of spare cells (plan, section 9.1), listed in
its ``spare_list.tsv``. A logic spare has its inputs on its cluster's
tie-low cell and its output open. The spare flop of a cluster is an
ungated scan flop on its clock's root tree, with its D input on the tie and
its place in a scan chain. Every register of a level is within 20 um of a
spare of each kind.

A later fix is made on the patch layers V1, M2, V2 and M3, so that wafers
can be held before V1. Every other layer, M1 and the cell layers included,
is held. A fix is mapped onto the spares nearest the registers it touches,
and is made in these steps on the routed database of the level:

#. Connect the spares in the netlist, and take each rewired input off its
   tie net.
#. Cut the wiring of each tie net at every rewired pin, back to the
   junction with the wiring that still serves other pins, and of any
   other net that loses a pin. No tie shape may touch a rewired pin.
#. Route only the changed nets on M2 and M3, in a scratch session from the
   DEF in which every other net is held as special wiring. A net that
   gains a load keeps its wiring and gains a branch.
#. Splice the routed wiring into the base DEF, and check that no cell was
   added, removed, moved or resized and that only shapes on V1 to M3
   changed.

The rounding revision is made in exactly these steps (``eco/``). Its
sign-off keeps the base's pins, pin order, outline, clock tree, placement
and base layers (the same cells in the same places, fill included) and
holds every layer outside V1 to M3. That comparison counts a V1 via as a
shape on M1 as well, since the via carries an M1 enclosure, so the nets
whose vias on cell pins the patch adds or removes are excepted by name;
the mask comparison of the base and ECO layouts (``make eco-masks``) shows
M1 and every other held layer unchanged, shape by shape.

8. The parity derivative
========================

Naranjilla-THP-P is delivered as the hard block ``thp_top_par``, with four
``thp_precoder_par`` partitions and the base's ``thp_equalizer`` inside.
Its behaviour at the pins is the base's with the additions of the
*Naranjilla-THP-P interface specification*. Sections 1 to 7 hold for it
except where this section says otherwise.

8.1 Outline and pins
--------------------

The top is 233.82 x 116.64 um (27,273 um2, 2.00:1), 9.72 um wider than the
base, since each of its two precoder columns is 4.86 um wider. The
precoder partition is 79.38 x 49.68 um. The pins are placed by the base's
edge and order rules on the wider die. The only new top pins are
``scan_in[19]`` and ``scan_out[19]``, on the south edge with the other scan
pins.

8.2 Register map and software sequence
--------------------------------------

The derivative adds three registers per port, PAR_CTRL (0x18 to 0x1B),
PAR_STATUS (0x1C to 0x1F) and PAR_COUNT (0x20 to 0x23), given with their
access and reset values in the interface specification, section 4. Both
control bits reset to 0, so the SRAMs' random contents at power-up are
never checked. Software enables the check of a port (PAR_CTRL = 0x0001)
once the far end has loaded and swapped in the port's tables, and may test
the check and its reporting at any time by setting INVERT for about a
microsecond (PAR_CTRL = 0x0003, then 0x0001), which makes every checked
read fail without writing a bad word, and then clearing the status by
writing 0x8000 to PAR_STATUS. In service software polls PAR_STATUS. The
captured macro index and address name the word that the far end should
rewrite, and PAR_COUNT, which saturates at 0xFFFF, tells a single upset
from a failing SRAM. The samples never change because of the check.

8.3 Detection and its limits
----------------------------

A single flipped bit of a word, its parity bits included, anywhere from the
message handler's write bus to the check, is reported at the first
checked read of the word, as is a word written to or read from an address
one bit away, or read from the other bank at the same address. A lost
write, two flipped bits in one half of a word, a write steered to the
wrong bank before the SRAM wrapper, words that no symbol reads, and faults
after the check (the table word register, the loop, the coefficient banks
and the equalizer) are not detected. The interface specification,
section 3.3, lists them.

8.4 Scan
--------

The derivative has 20 scan chains. Chains 0, 1 and 3 are the top's own on
``dsp_clk`` and chain 2 the top's own on ``cfg_clk``. Chain ``n`` of
precoder ``p`` is chain ``4 + 3p + n`` of the top, and chain ``n`` of the
equalizer is chain ``16 + n``. Every chain holds at most 400 flops.

8.5 Power
---------

Sign-off's estimate on the workload at 1.0 GHz is 67.318 mW for the
derivative, of which the eight SRAMs take 46.599 mW and the standard cells
20.719 mW (run 29; the base 67.277, 46.599 and 20.678 mW). A precoder's
cells take 3.611 mW, the equalizer's 4.207 mW and the top's own 2.067 mW.
The breakdown by class is in ``runs/power_release_1_5``. The static IR drop
is 1.32% on VDD and 1.40% on VSS at the top and 0.21% in a precoder, with
each SRAM taken as in the base.

8.6 Metal revision A1
---------------------

The derivative of release 1.5 is revision A0. Its first metal revision,
A1 (release 1.6), is made on A0's routed top by the procedure of section
7.8. It changes the ID register and the error counters ``BAD_OPCODE`` and
``REJECTED_p``, and nothing else at the pins or registers. The precoders, the equalizer and the base
product are not changed. The revision table is in the *Naranjilla-THP-P
interface specification*, section 8.

Software that drives both products reads ``ID`` first. 0x7450 is the
derivative A1. 0x7448 is the base or the derivative A0, and a read of
``PAR_CTRL_0`` (0x18) then tells them apart, since it ends with status 0x01
on A0 and 0x04 (unmapped) on the base. Whether a chip carries the rounding
precoders cannot be read from ``ID`` or from any other register, because
the rounding revision leaves the top frozen, so the chip's own records must
carry it.

In A1, ``BAD_OPCODE`` and ``REJECTED_p`` hold at 0xFFFF instead of wrapping,
while ``SWAPS_p`` wraps at 2^16 as before. A reading of 0xFFFF is a latched
alarm, 65,535 or more events since the last dsp reset, and is reported as a
fault and not read as a rate. At one rejected message a cycle a lane's
counter reaches it in about 65 us. Only a dsp reset clears it. That reset
also returns every coefficient to its reset value, marks both table banks
unloaded and turns the parity check off, so the link is brought up again
after it (section 3).

A1 is handed over in two more revision folders beside ``base_par`` and
``eco_par``, each with the levels ``thp_precoder_par``, ``thp_equalizer``
and ``thp_top_par`` and the files of section 7.1. Their tops are signed off
as ``thp_top_par_a1`` and ``thp_top_par_eco_a1``, at 1.0 GHz with the
derivative top's limits. The following table gives where each level comes
from.

==============  ========================  ==============  ==========================
Folder          thp_precoder_par          thp_equalizer   thp_top_par
==============  ========================  ==============  ==========================
``a1_par``      as in ``base_par``        the base's      A1 top
``a1_eco_par``  rounding revision, as in  the base's      A1 top, GDS merged with
                ``eco_par``                               the rounding precoder
==============  ========================  ==============  ==========================

The top of both folders carries an ``eco_changes.txt`` of the A1 change:
no cell added, removed, moved or resized, the 34 nets with new wiring, the
layers V1, M2, V2 and M3, and the spares used. A1 takes 12 of the top's
spares, in clusters 2, 3, 13 and 16: three ``inv1``, one ``inv2``, one
``nand2``, two ``nor2``, three ``oai21`` and two ``or2``. The top's
``spare_list.tsv`` marks each of them with ``used`` in the tie column, and
a later metal revision chooses among the others. With these taken out, the
reach of the spares that are left is checked by ``make check-spares-a1``,
which names every register that has lost a kind within 20 um. Its result,
and the timing and power of A1, are in the runs record of release 1.6.

Two changes wait for the derivative's next base-layer revision, since
neither can be made on the spares:

- an ``ID`` held in metal-programmable cells, so that a later metal
  revision changes one via per bit;
- an in-service clear of the held counters, which needs a new term on each
  counter's sixteen D inputs.
