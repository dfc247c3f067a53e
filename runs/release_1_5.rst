.. ===========================================================================
.. release_1_5.rst -- parity derivative Naranjilla-THP-P, release 1.5
.. ===========================================================================

===============================================
Parity derivative Naranjilla-THP-P, release 1.5
===============================================

Release 1.5 adds a derivative, Naranjilla-THP-P, whose pattern-table words
carry two parity bits that the precoder checks at every read. It has every
function, port, stage and figure of the base, eight fakeram7_256x34 SRAMs
in place of the 256x32 ones, two control bits and three status registers
per port, and a third ``dsp_clk`` scan chain at the top. Its levels are
``thp_precoder_par`` and ``thp_top_par``, with the base's equalizer reused
unchanged, and its rounding revision is ``thp_precoder_par_eco`` and
``thp_top_par_eco``, all at 1.0 GHz. The interface is given in the
*Naranjilla-THP-P interface specification*. The base of release 1.4 is not
changed: no base RTL, bench, constraint or flow setting changed, and every
script shared with the base kept its behaviour for the base.

1. RTL and proofs
=================

The derivative's RTL is a set of its own modules beside the base's
(``rtl/par/``), chosen by its design descriptions, so the base elaborates
exactly as in release 1.4. The message handler makes both parity bits from
the word and its table address. Each SRAM wrapper (``thp_sram_256x34``)
inverts them as it writes when its macro index is 1. The table unit checks
the word that it selects at stage 4 against the read address and bank,
which it carries from stage 3 in 18 flops of its own apart from the SRAM
wrappers' address registers and the bank select, and registers the error
and the failing address at stage 5. The register file holds the controls
and the status of each port (28 flops a port). The loop, the filter and the
coefficient banks are the base's modules.

``make par-proof`` proves the derivative's precoder equal to the base's at
``out_sample``, ``out_swap`` and ``scan_out``, from reset, with the parity
bits of the write data and both controls free, the filter, coefficient
banks and loop as boxes of the same modules, and each SRAM as the masked
32-bit box of the power proofs (the parity bits read as 0 there, since only
the check reads them). ``make par-proof-bad-input`` takes a table whose
word register loads bits 33 to 2 of the read, and must fail. Both ran in
CI (commit 66b9e7e)::

    thp_precoder_par       exit 0      1 s  EQUIVALENT (exit 0)
    thp_precoder_par_bad   exit 1      1 s  NOT-EQUIVALENT (exit 1)

``make par-fault`` simulates the derivative's top with faults forced inside
the RTL, which the sign-off testbench never does, and reads the flag, the
count and the captured address over the ring. Lane 0 sends one level, so
every read is of address 0x66. ``make par-fault-bad-input`` runs it with
the macro index fold taken out of the SRAM wrapper, and it fails (every
read of bank 1 then fails at once). Its output in CI::

    no fault: PAR_STATUS_0 0000, expected 0000
    read address fault: PAR_STATUS_0 8166, expected 8166
    read address fault: PAR_COUNT_0 41, expected 38 to 42
    read bank fault: PAR_STATUS_0 8166, expected 8166
    read bank fault: PAR_COUNT_0 40, expected 36 to 44
    write address fault before the swap: PAR_STATUS_0 0000, expected 0000
    write address fault: PAR_STATUS_0 8066, expected 8066
    write address fault: PAR_COUNT_0 126, expected 100 to 1000
    FAULT TEST PASS

A write steered to the wrong bank before the SRAM wrapper is not detected,
since the wrapper that takes it folds in its own index. The interface
specification lists it among the faults that the check misses.

The reference model gains the derivative (``model/thp_par_model.py``),
with its self-test in the unit tests.

2. Testbench
============

The derivative's testbench (``tb/thp_par_tb.sv`` and
``tb/thp_par_ref_pkg.sv``) was written from the interface specifications
apart from the RTL. It keeps the ten runs of the locked bench with their
stimulus and checks against the same model, so the workload is the
base's, and adds two runs. The ring run checks the derivative's map at all
256 addresses. The ``parity`` run checks exact counts between two swaps
with INVERT set, the captured address under a held level on both macros
and on training reads, saturation at 0xFFFF and the clear, random control
writes and clears mid-traffic and around swaps with the samples compared
throughout, each reset alone, and zero counts over about 7,000 checked
reads a port with CHECK set. The ``power_up`` run reads SRAM words left
from power-up with CHECK off and on an unloaded bank. Where the dsp edge of
a ring write is not known, the bench checks bounds. The precoder's
configurations run the same bench at ``dut.u_precoder0``.

The following table gives the bench's figures in the record run 29.

=================================  ==========================  ==========================
Figure                             thp_precoder_par            thp_top_par
=================================  ==========================  ==========================
Runs, all passing                  12                          12
Simulation of all runs             11.6 s                      9.2 s
Latency, every port                10 cycles                   10 cycles
Symbols per cycle                  4                           4
Line and branch coverage           100%, 100%                  100%, 100% (602 lines,
                                                               216 branches)
Mutants caught                     30 of 30, 20 of 20          29 of 30, 19 of 20
Gate simulation                    passes                      passes
=================================  ==========================  ==========================

The top's two survivors are in base logic: a coefficient bank's clock
gate clocked on the inverted clock, and a lost reset of the equalizer's
sample history, the same two as in the base's draw.

3. Outline
==========

The precoder keeps the base's height of 49.68 um, set by the SRAMs, and
grows in width only. After routing its cells and taps take 1,140.7 um2 and
the two SRAMs 750.1 um2 (8.93 x 42.0 um each, 0.57 um wider than the base
macro). At a die 79.38 um wide the core is 1,430 sites by 176 rows
(77.22 x 47.52 um, 3,669.5 um2), and the utilization is 51.53% (sign-off,
run 29). A die 0.54 um narrower would give 51.9%, which leaves no room for
a later repair, so 79.38 um stands. The die is 3,943.6 um2, under the
4,000 um2 goal. The own layout check takes 51.0 to 52.0% as its window.

The top keeps the base floorplan. Its two precoder columns grow by
4.86 um each, so the die is 224.1 + 9.72 = 233.82 um wide and 116.64 um
high, 27,272.8 um2 at 2.005:1, with the channels at 10.8 um and the west
strip at 20.52 um. The bump array is the base's over the wider die.

4. Figures against the base
===========================

The following table gives the derivative's figures in run 29 beside the
base's of release 1.4 (run 26), at 1.0 GHz.

=================================  ============================  ============================
Figure                             Base, run 26                  Derivative, run 29
=================================  ============================  ============================
Precoder die                       74.52 x 49.68 um, 3,702.2 um2  79.38 x 49.68 um, 3,943.6 um2
Precoder utilization               53.48%                        51.53%
Precoder setup (SS) / hold (FF)    +98.9 / +9.4 ps               +36.7 / +7.0 ps
Loop register setup (SS)           +223.0 ps                     +57.0 ps
Precoder SLVT share                16.9%                         5.1%
Precoder scan chains               377, 377, 378                 390, 390, 389
Precoder spares                    8 clusters, 18.7 um           9 clusters (126 cells), 19.4 um
Precoder hold buffers              149 (port 117, scan 24,       119 (port 101, scan 18)
                                   functional 8)
Precoder IR drop                   0.29%                         0.21%
Precoder power (cells, SRAMs)      15.300 mW (3.651, 11.650)     15.261 mW (3.611, 11.650)
Top die                            224.1 x 116.64 um, 26,139.0   233.82 x 116.64 um,
                                   um2                           27,272.8 um2
Top setup (SS) / hold (FF)         +296.6 / +7.1 ps              +179.1 / +8.2 ps
Top scan chains                    369, 368, 141                 283, 283, 142 (cfg_clk), 283
Top spares                         24 clusters, 18.4 um          23 clusters (322 cells),
                                                                 18.0 um
Top hold buffers                   256 (port 120, scan 11,       374 (port 122, scan 35,
                                   functional 125)               functional 217)
Top IR drop, VDD / VSS             1.14% / 1.45%                 1.32% / 1.40%
Design power (SRAMs, cells)        67.277 mW (46.599, 20.678)    67.318 mW (46.599, 20.719)
Placed cells                       40,063                        41,396 (4 x 6,947, 7,847,
                                                                 5,761)
Flat timing, func slow setup       +191.7 ps                     +36.7 ps
Flat timing, hold func / shift FF  +8.8 / +8.5 ps                +5.1 / +5.2 ps
=================================  ============================  ============================

The derivative's levels are synthesized against their own 1.0 GHz
constraints, while the base's are synthesized against the 1.2 GHz grade's
833 ps. The derivative's precoder therefore has fewer SLVT cells and less
setup slack, and the filter's group sums are its worst setup paths as in
the base. The parity logic adds 36 flops a precoder, and its cells take
1,124.9 um2 against the base's 1,121.2 um2 (6,353 synthesized cells
against 6,222). The top's worst setup path is the message handler's lead
subtraction (+179.1 ps). The top's functional hold buffers are on the
equalizer's outputs to the DAC registers, as in section 6.

5. Rounding revision
====================

The derivative's rounding revision is the base's metal-only patch, taken
by the base's ECO scripts unchanged on the derivative's routed precoder
(``eco/eco_par.mk``; record in the rounding revision record of the
derivative). It adds, removes, moves and resizes no cell, takes the spare
inverter ``spare_c02_inv1`` 2.043 um from the bias register's D pin, and
reroutes four nets (``_01130_``, ``net4``, ``spare_c02_low`` and the new
``eco_round_bias_d``) on V1, M2, V2 and M3. The mask comparison finds
4 of 32 layers changed, all of them patch layers, and one M1 shape added
fails it on M1 alone. A round that keeps a tie branch stops with ECO-0012.
The frozen except list names those four nets, and ``eco-par-frozen-names``
checks it against the nets that the round rerouted. The ECO top differs
from the derivative's top only inside ``thp_precoder_par``. Flat timing of
the rounding revision gives setup +36.7 ps (func slow), hold +5.1 ps (func
fast) and +5.2 ps (shift fast), and the rewired pins hold +30.6 ps at FF
and +70.7 ps at SS.

6. Functional hold buffers of the base top
==========================================

Release 1.4's top holds 125 functional hold buffers against release 1.3's
65. ``scripts/hold_buffers.tcl`` lists each buffer with the ends of its
worst hold path (``HOLD_PATHS``), and it was run on run 26's top and on a
rebuild of release 1.3's top from commit c1b059d, which gave release 1.3's
table again (port 146, functional 65, total 211). In both releases every
functional buffer is on the 64 paths from the equalizer's ``out_sample``
outputs to the DAC port registers ``u_dac_output.sample_q``: one a bit
and one more in release 1.3, two a bit on 59 bits in release 1.4. All of
them were placed by the hold repair after global routing. In the log of
run 26 that repair found a single endpoint inside the 10 ps margin::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 | ... |   9.440 |   0.000 | u_ring_node.line_valid_q\[0\]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 131 hold buffers.

and in the rebuild of release 1.3 it found 32 (worst +1.3 ps) and inserted
86. The log does not show why the repair put its buffers on the DAC paths
rather than on the endpoints that it reported. After routing, those paths
hold with room to spare at FF: +49.8 ps with two buffers in release 1.4
(bit 44) and +45.5 ps with one in release 1.3 (bit 16). What changed
between the releases is the clock at the DAC registers. At FF they are
clocked at 171.7 ps against the equalizer pin's 62.0 ps in release 1.4,
and at 153.8 and 55.8 ps in release 1.3, so the paths lost about 12 ps of
hold to the tree, whose top part now passes 26 clock gates (one in release
1.3), and the repair gave most of them a second buffer. The buffers are not
needed for hold at sign-off. The base is not changed in this release, so
they stay, and the derivative's top shows the same effect (217 functional
buffers).

7. Runs
=======

Run 28 closed the derivative in the working build: both levels and both
revisions to SIGNOFF PASS (commits ac80361 and d0ffb4b). Run 29 is the
record, on a clean checkout of 66b9e7e: synthesis, the base equalizer's
layout and sign-off (no flags), the derivative's layouts, ``make
signoff-par`` and ``make signoff-par-eco`` with ``--record``, and all four
derivative configurations gave SIGNOFF PASS: ``thp_precoder_par`` with 28
checks passed, ``thp_top_par`` 29, ``thp_precoder_par_eco`` 29 and
``thp_top_par_eco`` 30. Its layouts are byte for byte those of run 28, and
its ``--record`` wrote the derivative's rows of ``runs/signoff.csv`` with
the figures already committed from run 28, so the file was unchanged at
the end of the run. The run's build took 6.9 GB.

The following table gives the stage times of run 29.

==============================  =========
Stage                           Wall time
==============================  =========
synthesis, every base level     14 s
equalizer layout and views      69 s
equalizer sign-off              7.0 min
derivative synthesis            9 s
derivative layouts              2.2 min
``make signoff-par``            22.0 min
``make signoff-par-eco``        24.6 min
==============================  =========

Run 30 is the release, on a clean checkout of the release commit 10bd52b,
with 79 GB free before it started and 62 GB after. ``make signoff``, ``make signoff-eco``,
``make signoff-par-all`` and ``make signoff-par-eco`` ran with
``--release``, then ``make handoff``, the worst-path tables and ``make
compare-rebuild REFERENCE=`` release 1.4's run 27. All fourteen
configurations gave SIGNOFF PASS, the base's ten against run 26's record
and the derivative's four against run 29's: ``thp_precoder`` 29 checks
passed, ``thp_equalizer`` 28, ``thp_top`` 30, ``thp_precoder_eco`` 30,
``thp_top_eco`` 31 and the same for the five 1.2 GHz configurations,
``thp_precoder_par`` 29, ``thp_top_par`` 30, ``thp_precoder_par_eco`` 30
and ``thp_top_par_eco`` 31. The base's own checks passed 17 of 17 and the
derivative's 13 of 13. The comparison gave::

    eco/thp_top/results/6_final.def                     same bytes

    39 of 39 files equal

so every base file, the equalizer that the derivative reuses among them,
rebuilt equal to release 1.4's. The hand-off holds 280 files (574.8 MB),
the base's 155 and the derivative's 125. The tables that the run wrote
equal the committed ones but for the commit in their headers, and
``runs/hold_buffers_par.txt`` and ``runs/power_release_1_5/summary.txt``
are committed from it. The whole run's build took 17 GB.

The following table gives the stage times of run 30.

==============================  =========
Stage                           Wall time
==============================  =========
``make signoff``                36.3 min
``make signoff-eco``            22.1 min
``make signoff-par-all``        31.5 min
``make signoff-par-eco``        25.2 min
``make handoff``                12 s
worst-path tables               1.5 min
``make compare-rebuild``        8 s
==============================  =========

Within ``make signoff-par-all`` the two sign-off runs took 7.5 and
11.8 minutes, the derivative's own checks 3.9 minutes and the clock tree
table 4.5 minutes.

8. Failed or unchecked
======================

- The first whole run of the derivative's precoder failed only because
  ``runs/signoff.csv`` held no row for it. The first top trial erred in
  power and IR because the precoder's report was rewritten by a run beside
  it. A clean record run at 1c330ae stopped at once because that commit's
  Makefile named a checks file not yet committed, and was started again at
  66b9e7e.
- The derivative's testbench checks the control timing (w + 2) and the
  recording (t + 1) only as bounds over the ring's window, and the order of
  a clear and a report at the same edge only loosely. It cannot inject
  word faults, for which INVERT and the fault test stand in.
- The four-state simulation of the derivative's top reuses the base's
  bench, and no separate failing case was shown for it.
- No loop proof was run on the derivative's patched copy. Its loop files
  are the base's, which ``make loop_proof`` and ``make eco-loop-proof``
  cover.
- The derivative has no 1.2 GHz grade, as its limits state.
