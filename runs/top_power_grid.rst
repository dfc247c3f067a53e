.. ===========================================================================
.. top_power_grid.rst -- run 5, the top's power grid rebuilt
.. ===========================================================================

=================================
Run 5: the top's power grid
=================================

The top's first whole sign-off (run 4) failed its IR drop and DRC checks,
both in the power grid. The grid was rebuilt and the top re-run through the
whole sign-off command (commit a7e0327, ``signoff run -j 6
signoff/thp_top.toml --record``).

Cause. The sign-off drop analysis feeds each partition's current in at the
centre of its M5 strap pins. Those straps are 0.12 um wide, so every micron
between a via stack and that centre adds almost 4 ohm, and the M8 and M9
mesh reached the partitions only where its straps happened to cross them.
The via stacks from M5 to M8 took the full width of the 1.6 um M8 strap on
M6, over the 640 nm limit, and pdngen's default V6 arrays stood closer than
the 45 nm cut spacing.

Fix. A pair of M6 spines now runs along the supply centre row of every
partition (the equalizer's centre lies midway between the two precoder
rows, so one pitch serves all three), joined to the M8 and M9 mesh through
stacks of legal width with explicit cut pitches. The bumps are given to
sign-off as points on the M9 straps under each pad instead of three points a
bump (144 points on VDD and 168 on VSS).

===================  ==============  ==============
Figure               Run 4           Run 5
===================  ==============  ==============
IR drop, VDD         5.19%           1.19%
IR drop, VSS         5.35%           1.19%
DRC, M6.W.2          176             0
DRC, M6.W.3          14              0
DRC, V6.S.1-2-3      12,065          0
Setup (ps)           +107.4          +95.6
Hold (ps)            +8.1            +10.3
Verdict              FAIL            PASS
===================  ==============  ==============

With both partitions passing (run 4), every level now gives SIGNOFF PASS.
The drop figures rest on the 3 mW a SRAM that the specification takes and
on the kit's typical-only SRAM view, so they are estimates.

Flat timing across the hierarchy on these layouts (``make own-checks``):
func slow setup +30.9 ps, func fast hold +7.3 ps, shift fast hold +7.0 ps,
every other figure larger.
