.. ===========================================================================
.. taps26_placement.rst -- run 3, the precoder at 26 taps, placed
.. ===========================================================================

====================================
Run 3: the precoder at 26 taps
====================================

The feedback filter went from 20 to 26 taps (run 1 gives the reason). The
tap filter was restructured at the same time: taps 3 to 26 are summed in
six registered groups of four, and each tap has its own copy of the stage-3
bank flag, because at 20 taps one flag drove about 190 mux selects and
started the worst path. The precoder was placed on the outline of run 2
(``make place-thp_precoder``, 4 threads, commit 93ae146).

===============================  ==============  ==============
Figure                           20 taps         26 taps
===============================  ==============  ==============
Cells (synthesis)                4,722           6,312
Flops                            861             1,119
SLVT share (synthesis)           24.0%           7.1%
Utilization on the run 2 core    51.6%           59.5%
Placed WNS / TNS (ps)            0 / 0           0 / 0
Worst slack, stage 3 to 4 (ps)   +50.6           +10.4
Worst slack, stage 4 to 5 (ps)   +68.2           +45.3
Worst slack into y_loop_q (ps)   +92.2           +90.8
===============================  ==============  ==============

The 20-tap column is the earlier RTL placed the same way, for comparison.
The worst path now runs from the tap history to a group sum::

    u_taps.history_q -> u_taps.group_sum_q      +10.4 ps (SS, placed)

Synthesis aims at the full period and spends the rest on area and leakage,
which is why the SLVT share fell from 24% to 7.1% and the placed margin is
thin. In trial runs at tighter clocks the same RTL met 850 ps with 18.6%
SLVT, so the structure has room that the repair after the clock tree can
use.

Open after this run. The utilization is 7.9 points over the precoder's 52%
target on the old core, so the outline must be re-derived (about 3,405 um2
of core at 52%). Hold before the clock tree shows about -14 ps on the SRAM
write data, which the hold repair after the tree must take. The three scan
chains hold 373 flops each, under the limit of 400.
