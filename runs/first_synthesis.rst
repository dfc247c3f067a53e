.. ===========================================================================
.. first_synthesis.rst -- run 1, first synthesis of every level
.. ===========================================================================

=============================
Run 1: first synthesis
=============================

Every level was synthesized at the slow corner (SS, LVT with SLVT allowed)
from the first complete RTL, with register keeping and the partitions as
black boxes at the top (``make synth``, commit b539658).

=============  ======  =====  ==========  ===========
Level          Cells   Flops  SLVT share  Plan
=============  ======  =====  ==========  ===========
thp_precoder   4,908   861    21.4%       20,000
thp_equalizer  7,193   1,335  6.2%        22,000
thp_top        3,080   854    0.1%        8,000
=============  ======  =====  ==========  ===========

Every level is a quarter to a third of the requirement's estimate. The
estimate assumed about 0.12 um2 a cell and more cells per function than the
synthesis gives: an 8 by 8 product with its share of the sum takes about
150 cells here. Nothing was added to reach a size.

Decision. The feedback filter is the one size that the requirements leave
open (16 to 26 taps, chosen from the trial synthesis to come nearest 20,000
cells a precoder). At 20 taps the precoder is 4,908 cells, so the nearest
accepted count is 26, which the specification now gives. The outlines of
the plan were re-derived from these netlists (run 2).

Not checked in this run: timing beyond synthesis's own estimate, which met
1.0 GHz with 0 to 4 ps to spare on the two partitions.
