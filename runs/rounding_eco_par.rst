.. ===========================================================================
.. rounding_eco_par.rst -- rounding revision of the parity derivative
.. ===========================================================================

==============================================
Rounding revision of the parity derivative
==============================================

1. Change
=========

The parity derivative takes the base's rounding revision as the same
metal-only patch on V1 to M3 of its routed precoder. Its precoder keeps the
names of the bias register (``u_taps.round_bias_q``), the registered reset
(``rst_n_q``) and the spare clusters, so the base's round ran on the
derivative's database without a change to any ECO script. It took the
spare inverter ``spare_c02_inv1``, 2.043 um from the register's D pin, in
the cluster placed beside the bias register. The RTL change is that of the
base patch, and a second patch gives the derivative's testbench the half
step and its case folder. The cases are written by the model with
rounding.

The round ran on the derivative's routed precoder and copied its routed
top, the layouts whose whole sign-off runs are recorded at commit ac80361.
Its own log reports::

    [INFO ECO-0010] Spare inverter spare_c02_inv1 (INVx1_ASAP7_75t_L), 2.043 um from u_taps.round_bias_q/D.
    [INFO ECO-0013] The branch to spare_c02_inv1/A ends on _01130_ at M3 47196 25182 47214 26085.
    [INFO ECO-0028] The scratch route left 3 violations, all at the branch's pin on _01130_.
    [INFO ECO-0018] Added 0, removed 0, moved 0, resized 0 cells; 4 nets have new wiring, on M2 M3 V1 V2.
    [INFO ECO-0024] The DEF differs from the base in the entries of _01130_, eco_round_bias_d, net4, spare_c02_low alone.

The three violations of the scratch route are the short of the branch's
pin with the reset segment under it, which the splice removes. The
router's check of the patched database found none.

2. Figures
==========

The following table gives the figures of the round and of its checks
in run 28, ``make signoff-par-eco SIGNOFF_FLAGS=--record`` from an empty
``build/eco_par`` at commit d0ffb4b, with the limits of the requirement.
Uncommitted changes in the checkout then lay outside the ECO's inputs.
The whole run took 25 minutes, of which the two sign-off runs took 8.6 and
11.8 minutes (3.8 and 4.4 GB).

=============================  ============================================  ===========
Figure                         Run 28                                        Limit
=============================  ============================================  ===========
cells added / removed          0 / 0                                         150 added
cells moved / resized          0 / 0                                         400 moved
spares used                    1 (``spare_c02_inv1``)                        --
nets rerouted                  4: ``_01130_`` (reset, new branch), ``net4``  --
                               (bias tie, cut), ``spare_c02_low`` (cluster
                               tie, cut), ``eco_round_bias_d`` (new)
layers changed                 V1, M2, V2, M3                                V1 to M3
mask comparison                32 layers and purposes, 4 changed, all of     patch
                               them patch layers                             layers only
mask comparison, bad input     one M1 shape added: fails on M1 alone         must fail
tie stop                       ECO-0012 on ``spare_c02_low`` at              must stop
                               ``spare_c02_inv1/A``, no DEF written
top layouts compared           165 cells equal, only ``thp_precoder_par``    --
                               differs and equals the ECO precoder's GDS;
                               top DEF the same bytes
=============================  ============================================  ===========

The mask comparison of the ECO precoder against the derivative's base
gave::

    PATCH M2 (20/0): 4 polygons added (0.04851 um2), 1 removed (0.00083 um2)
    PATCH V1 (21/0): 2 polygons added (0.00065 um2), 2 removed (0.00065 um2)
    PATCH V2 (25/0): 5 polygons added (0.00162 um2), 2 removed (0.00065 um2)
    PATCH M3 (30/0): 2 polygons added (0.01300 um2), 1 removed (0.01314 um2)
    PASS  masks: 32 layers and purposes, 4 changed, all of them patch layers (V1 M2 V2 M3)

3. Sign-off
===========

Both configurations passed their whole runs. The following table gives
their verdicts and main figures beside those of the derivative's base
runs of commit ac80361.

==================  ========================  ========================  ========================  ========================
Figure              thp_precoder_par          thp_precoder_par_eco      thp_top_par               thp_top_par_eco
==================  ========================  ========================  ========================  ========================
verdict             PASS, 28 checks           PASS, 29 checks           PASS, 29 checks           PASS, 30 checks
run folder          build/signoff/            build/eco_par/            build/signoff/            build/eco_par/
                    thp_precoder_par          so_precoder               thp_top_par               so_top
setup / hold (ps)   +36.7 / +7.0              +36.7 / +7.0              +179.1 / +8.2             +179.1 / +8.2
synthesized cells   6,353                     6,465                     3,062                     3,062
mean output error   -0.4958 LSB               +0.0077 LSB               -0.4958 LSB               +0.0077 LSB
power               15.26 mW                  15.26 mW                  67.32 mW                  67.32 mW
==================  ========================  ========================  ========================  ========================

The precoder's ECO run passed ``frozen`` on 23 items against the
derivative's routed DEF (pins, pin order, outline, clock tree, placement,
base layers and every layer outside V1 to M3), with the four nets of the
patch excepted on M1 for their pin vias. The top's run passed ``frozen``
(ports, netlist and clock tree against the derivative top's routed
netlist) and ``levels`` on the precoder's ECO run and the base equalizer's
run. Not applicable in the precoder's run: antenna, rebuilt, levels,
faults and record, and in the top's: antenna, rebuilt, faults and record.
Record is not applicable because ``--record`` wrote the rows of both
configurations in this run.

4. Flat timing
==============

Flat timing of the derivative's top was run with the ECO precoder's
netlist and parasitics from its sign-off run in all four precoder
instances, the ECO top's from its own run and the base equalizer's, with
the eight 256x34 SRAMs derated. The following table gives the worst slack
over the whole top and at the rewired pins, which are the same in every
precoder instance.

=============  ================  ================  ======================
Mode, corner   Setup (ps)        Hold (ps)         Rewired pins, setup /
                                                   hold (ps)
=============  ================  ================  ======================
func, SS       +36.7             +12.8             +837.0 / +70.7
func, FF       +357.7            +5.1              +902.1 / +30.6
shift, SS      +3,518.0          +17.6             +4,837.0 / +70.7
shift, FF      +3,732.3          +5.2              +4,902.1 / +30.6
=============  ================  ================  ======================

5. Not run
==========

The loop proof was not run again on the derivative's patched copy, since
the patch leaves the loop's files as they are and they are the base's.
The clock-pin slew of the flat runs was not judged, because no SDC of the
derivative limits it. A rebuilt derivative renames its nets freely, so the
frozen exceptions are held to the round's record by
``make eco-par-frozen-names``, which failed as it should on a copy of the
configuration without ``net4``.

The derivative's testbench changed after run 28 (commit b43ce43). The
patch still applies there, three lines further down, and the testbench
with rounding passed again on the patched copy of that commit (``signoff
run signoff/thp_top_par_eco.toml --only bench``, 16 of 16 items, mean
output error +0.0077 LSB). The layouts and the other checks were not run
again, and a whole ``make signoff-par-eco`` at that commit would
resynthesize the patched precoder before the sign-off.
