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
its east edge, and the back channel and the register ring on its north edge.
Its behaviour at the pins is given in the *Naranjilla-THP interface
specification*.

2. Clocks and resets
====================

``dsp_clk`` must run at 1.0 GHz in operation and ``cfg_clk`` at 100 MHz or
slower. They may come from unrelated sources. Both enter on the south and
north edges as given in the plan's pin table, and the block's own trees
start at the pins. The chip-level tree should deliver ``dsp_clk`` to the pin
with the insertion delay that the block's timing model assumes at its clock
pin, since the port budgets count from the mean clock arrival at the
block's port registers.

Each reset may be asserted and released at any time relative to its clock.
Hold ``dsp_rst_n`` low for at least 40 ns and ``cfg_rst_n`` for at least
40 ns. After ``dsp_rst_n`` rises, ``bc_ready`` rises within four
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
``scan_en`` is 1 and both clocks run at 200 MHz. The ASAP7 scan flop has
only an inverting output, so a chain inverts the data at every flop. The
chain lengths and orders are written by the layout flow with each build.

6. Power
========

The block's supply is a mesh on M8 and M9 over the whole die, which the chip
grid joins from above through bumps. The drop figures assume 16 um pads with
each rail's bumps 40 um apart and the two rails offset by 20 um. The static IR drop inside the block is at most 2.0%
at the top level and 1.0% within each partition, so the chip grid may spend
the rest of the 3% rail budget. Each of the eight SRAMs is taken at 3 mW.

7. Views
========

The hand-off holds the GDS, LEF, Liberty at the slow, typical and fast
corners, the final netlist, the parasitics (SPEF) and the SDC of each mode,
for the top and for each partition. The SRAM views are the kit's, whose
timing is typical only and is derated by 10% at sign-off, so any figure
that depends on it is an estimate.
