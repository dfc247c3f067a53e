.. ===========================================================================
.. first_signoff.rst -- run 4, the first whole sign-off of every level
.. ===========================================================================

==================================
Run 4: first whole sign-off
==================================

Every level was routed from the committed flow (``make layout``, commit
f52327e) and run through the whole sign-off command, the partitions first
(``signoff run -j 8 signoff/LEVEL.toml --record``). Slack is at the
sign-off parasitics, in ps, the worst over the slow, typical and fast
corners in both modes.

=============  =========  ======  =====  ======  ======  ====================
Level          Verdict    Setup   Hold   Power   IR      Failed checks
=============  =========  ======  =====  ======  ======  ====================
thp_precoder   PASS       +43.5   +6.8   15.7    0.34%   --
thp_equalizer  PASS       +30.9   +9.8   5.3     0.26%   --
thp_top        FAIL       +107.4  +8.1   70.5    5.35%   crossings, ir, drc
=============  =========  ======  =====  ======  ======  ====================

Power is in mW on the bench's workload at 1.0 GHz. The SRAM figures rest on
the kit's typical-only view and the 3 mW a macro that the specification
takes, so power and IR drop are estimates.

Top-level failures, as the command printed them::

    FAIL  crossings  other/dsp_rst_n: dsp_rst_n, cfg_rst_n: matches no crossing
                     that an earlier entry has not taken
    FAIL  ir         drop/VDD: 5.186 % (at most 2), 36.3 mV at u_equalizer
                     drop/VSS: 5.345 % (at most 2), 37.4 mV at u_precoder1
    FAIL  drc        rule/M6.W.2: 176 of 'Max. vertical width of M6 : 640nm'
                     rule/M6.W.3: 14 of 'M6 vertical width may not be an even
                     integer multiple of its minimum width'
                     rule/V6.S.1-2-3: 12065 of 'Min. spacing between V6 : 45nm'

Diagnosis and fix.

- The crossings entry for the reset pins in shift mode matched nothing,
  because shift mode only shifts the chains and is not searched. The entry
  was removed; the func-mode reset entry covers the pins.
- The IR drop is set by the top's grid: M8 and M9 straps of 1.6 um at a
  20 um pitch feed the partitions' M5 straps through single via stacks,
  with 18 bumps a rail given as three points each. The grid was rebuilt
  in run 5.
- The DRC markers all lie in the via stacks from M5 to M8: the stack's M6
  landing takes the width of the M8 strap (over 640 nm), and the V6 cuts
  of pdngen's default arrays stand closer than 45 nm. Both are faults of the
  grid script, fixed with the grid.

Flat timing across the hierarchy on the same netlists and parasitics
(``make own-checks``): func slow setup +30.9 ps and hold +23.7 ps, func
fast hold +7.2 ps, shift slow hold +22.9 ps. The check first failed on 129
drivers without parasitics, all unused complement outputs of adder cells
on nets with no load; the script now counts those apart.

The loop's worst path at the sign-off parasitics runs from
``u_loop.y_loop_q[7]`` back to itself with +101.9 ps at SS.
