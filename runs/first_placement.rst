.. ===========================================================================
.. first_placement.rst -- run 2, first placement of every level
.. ===========================================================================

=============================
Run 2: first placement
=============================

Every level was placed from the committed scripts (``make place``, commit
b539658, 6 threads) on outlines re-derived from run 1, with scan flops
swapped after the floorplan and the chains stitched after global placement.

=============  ===============  ===========  ===========  ==========
Level          Core (um)        Utilization  WNS (ps)     TNS (ps)
=============  ===============  ===========  ===========  ==========
thp_precoder   62.64 x 47.52    51.7%        0 (+32.6)    0
thp_equalizer  19.98 x 108.0    57.2%        -35.7        -180.4
thp_top        die 243 x 128.5  --           0 (+195)     0
=============  ===============  ===========  ===========  ==========

The precoder's height is set by the 42 um SRAM, which stands at the west and
east edges with its pins facing the logic, and its width by the 52% target.
The equalizer's height matches the two-precoder column. The top keeps the
2:1 outline of the requirements, so its west strip is wider than the top's
own cells need.

The equalizer's worst path runs from a tap product register to the phase
sum, through the 18-bit sum of four products::

    u_lane0.product_q[0][1][2] -> u_lane0.scaled_sum_q[0][11]   -35.72 ps

Placement does no timing repair, and a trial repair closed the path through
Vt swaps, so the miss is left to the repair after the clock tree. The
precoder's worst path starts at the stage-3 bank flag, which drives about
190 mux selects, and ends in the partial sum of taps 3 to 11 (+32.6 ps).

Failed and unchecked. After global placement the precoder's SLVT share rose
from 21.4% to 47.6%, because the placer's repair swaps cells to SLVT. This
is over the 25% limit and is listed as open. The top's two reset
synchronizer inputs were reported as unconstrained endpoints by the flow.
Nothing was routed.
