.. ===========================================================================
.. runs.rst -- table of layout runs and loop revisions
.. ===========================================================================

=====================
Naranjilla-THP runs
=====================

1. Runs
=======

Each row is one run of the committed scripts at the commit named. WNS and
TNS are setup figures at the slow corner with 5% derates and 30 ps of
uncertainty, in ps. Cells are placed standard cells without taps and
fill. Hold is the worst hold slack at the fast corner. A dash
means that the stage did not produce the figure. Records of the runs that
decided something are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um2
     - Record
   * - 1
     - b539658
     - thp_precoder (20 taps)
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 4,908
     - --
     - first_synthesis.rst
   * - 1
     - b539658
     - thp_equalizer
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 7,193
     - --
     - first_synthesis.rst
   * - 1
     - b539658
     - thp_top (own cells)
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 3,080
     - --
     - first_synthesis.rst
   * - 2
     - b539658
     - thp_precoder (20 taps)
     - detailed placement
     - 0 (+32.6)
     - 0
     - --
     - --
     - --
     - 5,118
     - 3,078 core
     - first_placement.rst
   * - 2
     - b539658
     - thp_equalizer
     - detailed placement
     - -35.7
     - -180.4
     - --
     - --
     - --
     - 7,548
     - 2,158 core
     - first_placement.rst
   * - 2
     - b539658
     - thp_top
     - detailed placement
     - 0 (+195)
     - 0
     - --
     - --
     - --
     - 4,008
     - 31,230 die
     - first_placement.rst
   * - 3
     - 93ae146
     - thp_precoder (26 taps)
     - detailed placement
     - 0 (+10.4)
     - 0
     - --
     - --
     - --
     - 6,312 synthesized
     - 2,977 core
     - taps26_placement.rst
   * - 4
     - f52327e
     - thp_precoder
     - sign-off
     - +43.5
     - 0
     - +6.8
     - 0
     - 0
     - 7,176
     - 1,118 cells
     - first_signoff.rst
   * - 4
     - f52327e
     - thp_equalizer
     - sign-off
     - +30.9
     - 0
     - +9.8
     - 0
     - 0
     - 8,078
     - 1,257 cells
     - first_signoff.rst
   * - 4
     - f52327e
     - thp_top
     - sign-off
     - +107.4
     - 0
     - +8.1
     - 0
     - 0
     - 4,763
     - 666 cells
     - first_signoff.rst
   * - 5
     - a7e0327
     - thp_top
     - sign-off
     - +95.6
     - 0
     - +10.3
     - 0
     - 0
     - 4,664
     - 656 cells
     - top_power_grid.rst
   * - 6
     - 7ede049
     - thp_precoder, rounding ECO
     - sign-off
     - +43.5
     - 0
     - +6.8
     - 0
     - 0
     - 7,176
     - 1,118 cells
     - rounding_eco.rst
   * - 7
     - dc20a69
     - every level, both revisions
     - sign-off from a clean checkout
     - as run 8
     - 0
     - as run 8
     - 0
     - 0
     - as run 8
     - --
     - closure_record.rst
   * - 8
     - 2e5fec5
     - thp_precoder
     - sign-off from a clean checkout
     - +43.5
     - 0
     - +6.8
     - 0
     - 0
     - 7,176
     - 1,118 cells
     - closure_record.rst
   * - 8
     - 2e5fec5
     - thp_equalizer
     - sign-off from a clean checkout
     - +30.9
     - 0
     - +9.8
     - 0
     - 0
     - 8,078
     - 1,257 cells
     - closure_record.rst
   * - 8
     - 2e5fec5
     - thp_top
     - sign-off from a clean checkout
     - +95.6
     - 0
     - +10.3
     - 0
     - 0
     - 4,664
     - 656 cells
     - closure_record.rst
   * - 8
     - 2e5fec5
     - thp_precoder, rounding ECO
     - sign-off from a clean checkout
     - +43.5
     - 0
     - +6.8
     - 0
     - 0
     - 7,176
     - 1,118 cells
     - rounding_eco.rst
   * - 8
     - 2e5fec5
     - thp_top, rounding ECO
     - sign-off from a clean checkout
     - +95.6
     - 0
     - +10.3
     - 0
     - 0
     - 4,664
     - 656 cells
     - rounding_eco.rst
   * - 9
     - 058e7d5
     - every level, both revisions
     - release sign-off from a clean checkout
     - as run 8
     - 0
     - as run 8
     - 0
     - 0
     - as run 8
     - --
     - closure_record.rst
   * - 10
     - d8a266a
     - thp_top, compact outline
     - global route
     - +89.8
     - --
     - +4.1
     - 0
     - --
     - --
     - --
     - release_1_1.rst
   * - 10
     - d8a266a
     - thp_top, compact outline
     - sign-off in the working build
     - +96.9
     - 0
     - +8.2
     - 0
     - 0
     - 5,352
     - 715 cells
     - release_1_1.rst
   * - 11
     - 06f55ec
     - thp_precoder
     - sign-off from a clean checkout
     - +43.5
     - 0
     - +6.8
     - 0
     - 0
     - 7,176
     - 1,118 cells
     - release_1_1.rst
   * - 11
     - 06f55ec
     - thp_equalizer
     - sign-off from a clean checkout
     - +30.9
     - 0
     - +9.8
     - 0
     - 0
     - 8,078
     - 1,257 cells
     - release_1_1.rst
   * - 11
     - 06f55ec
     - thp_top, compact outline
     - sign-off from a clean checkout
     - +96.9
     - 0
     - +8.2
     - 0
     - 0
     - 5,352
     - 715 cells
     - release_1_1.rst
   * - 11
     - 06f55ec
     - thp_precoder, rounding ECO
     - sign-off from a clean checkout
     - +43.5
     - 0
     - +6.8
     - 0
     - 0
     - 7,176
     - 1,118 cells
     - release_1_1.rst
   * - 11
     - 06f55ec
     - thp_top, rounding ECO, compact outline
     - sign-off from a clean checkout
     - +96.9
     - 0
     - +8.2
     - 0
     - 0
     - 5,352
     - 715 cells
     - release_1_1.rst
   * - 12
     - 38d5d09
     - every level, both revisions, compact outline
     - release sign-off from a clean checkout
     - as run 11
     - 0
     - as run 11
     - 0
     - 0
     - as run 11
     - --
     - release_1_1.rst
   * - 13
     - 2b8fd89
     - thp_precoder, release 1.1 layout, at 0.833 ns
     - sign-off timing (grade trial)
     - -123.5
     - -3,803.5
     - +6.8
     - --
     - --
     - 7,176
     - --
     - release_1_2.rst
   * - 13
     - 2b8fd89
     - thp_equalizer, release 1.1 layout, at 0.833 ns
     - sign-off timing (grade trial)
     - -136.1
     - -15,564.5
     - +9.8
     - --
     - --
     - 8,078
     - --
     - release_1_2.rst
   * - 13
     - 2b8fd89
     - thp_top, release 1.1 layout, at 0.833 ns
     - sign-off timing (grade trial)
     - -70.1
     - -95.1
     - +8.2
     - --
     - --
     - 5,352
     - --
     - release_1_2.rst
   * - 14
     - 419227b, medium effort
     - thp_precoder, synthesized at 0.833 ns
     - sign-off timing in a working build
     - -2.2
     - -5.3
     - +5.3
     - 0
     - 0
     - --
     - --
     - release_1_2.rst
   * - 14
     - 419227b, medium effort
     - thp_equalizer, synthesized at 0.833 ns
     - global route, stopped by the flow's floor
     - -55.0 (flow, scan_en)
     - --
     - +10.1 (flow)
     - 0
     - --
     - --
     - 1,324 cells
     - release_1_2.rst
   * - 15
     - 05620fb, medium effort
     - thp_precoder at 0.833 ns
     - sign-off timing in a working build
     - +36.6
     - 0
     - +8.2
     - 0
     - 0
     - --
     - 1,870 cells
     - release_1_2.rst
   * - 15
     - 05620fb, medium effort
     - thp_equalizer at 0.833 ns
     - sign-off timing in a working build
     - +31.2
     - 0
     - +8.7
     - 0
     - 0
     - --
     - 1,370 cells
     - release_1_2.rst
   * - 15
     - 05620fb, medium effort
     - thp_top at 0.833 ns
     - sign-off timing in a working build
     - +104.8
     - 0
     - +8.0
     - 0
     - 0
     - --
     - --
     - release_1_2.rst
   * - 16
     - 419227b and trials
     - thp_equalizer at 0.833 ns, three flow settings
     - routed, flow's own timing
     - +19.6 to +26.4 (flow)
     - 0
     - +22.1 (flow, SS)
     - 0
     - 0
     - --
     - 1,364 to 1,367 cells
     - release_1_2.rst
   * - 17
     - 6cc0cdd
     - thp_precoder at 0.833 ns
     - sign-off timing in a working build
     - +31.7
     - 0
     - +7.5
     - 0
     - 0
     - --
     - 1,880 cells
     - release_1_2.rst
   * - 17
     - 6cc0cdd
     - thp_equalizer (pair sums) at 0.833 ns
     - sign-off timing in a working build
     - +24.2
     - 0
     - +9.3
     - 0
     - 0
     - --
     - 1,227 cells
     - release_1_2.rst
   * - 17
     - 6cc0cdd
     - thp_top at 0.833 ns, and the rounding ECO
     - sign-off timing in a working build
     - +68.5
     - 0
     - +7.5
     - 0
     - 0
     - --
     - --
     - release_1_2.rst
   * - 18
     - 3fafe5a
     - thp_precoder, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +112.5 and +31.7
     - 0
     - +7.5
     - 0
     - 0
     - 7,436
     - 1,162.1 cells
     - release_1_2.rst
   * - 18
     - 3fafe5a
     - thp_equalizer, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +150.3 and +25.9
     - 0
     - +8.9
     - 0
     - 0
     - 8,059
     - 1,207.9 cells
     - release_1_2.rst
   * - 18
     - 3fafe5a
     - thp_top, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +215.3 and +48.3
     - 0
     - +7.9
     - 0
     - 0
     - 5,026
     - 693.7 cells
     - release_1_2.rst
   * - 18
     - 3fafe5a
     - rounding revision, precoder and top, both grades
     - sign-off from a clean checkout, --record
     - precoder +112.4 and +31.7, top as base
     - 0
     - as base
     - 0
     - 0
     - as base
     - as base
     - release_1_2.rst
   * - 19
     - a8432d3
     - every level, both revisions, both grades
     - release sign-off from a clean checkout: thp_top failed record (power)
     - as run 18
     - 0
     - as run 18
     - 0
     - 0
     - as run 18
     - --
     - release_1_2.rst
   * - 20
     - df99c3b
     - every level, both revisions, both grades
     - release sign-off from a clean checkout, all ten PASS
     - as run 18
     - 0
     - as run 18
     - 0
     - 0
     - as run 18
     - --
     - release_1_2.rst

   * - 21
     - 0cc8f87 with changes
     - every level, both revisions, both grades
     - working build: spares, SRAM clocks from the root, chains by leaf,
       metal-only ECO; failed only record (and levels, frozen before the
       exception list)
     - as run 22
     - 0
     - as run 22
     - 0
     - 0
     - as run 22
     - --
     - release_1_3.rst
   * - 22
     - 2d7ed06
     - thp_precoder, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +99.2 and +32.5
     - 0
     - +7.4
     - 0
     - 0
     - 6,961
     - 1,123.1 cells
     - release_1_3.rst
   * - 22
     - 2d7ed06
     - thp_equalizer, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +139.3 and +31.2
     - 0
     - +8.9
     - 0
     - 0
     - 7,855
     - 1,197.6 cells
     - release_1_3.rst
   * - 22
     - 2d7ed06
     - thp_top, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +213.3 and +46.3
     - 0
     - +8.9
     - 0
     - 0
     - 4,917
     - 699.6 cells
     - release_1_3.rst
   * - 22
     - 2d7ed06
     - rounding revision, precoder and top, both grades
     - sign-off from a clean checkout, --record; metal-only patch on V1
       to M3
     - as base
     - 0
     - as base
     - 0
     - 0
     - as base (0 cells added)
     - as base
     - release_1_3.rst
   * - 23
     - c1b059d
     - every level, both revisions, both grades
     - release sign-off from a clean checkout, all ten PASS
     - as run 22
     - 0
     - as run 22
     - 0
     - 0
     - as run 22
     - --
     - release_1_3.rst
   * - 24
     - 6d6532c to 4886b3d with changes
     - every level, both grades
     - working build: clock gates, tree and sizing trials, measured by
       sign-off's power check alone
     - flow's slow corner +18.5 to +110.5
     - 0
     - flow's fast corner +6.4 to +11.1
     - 0
     - --
     - --
     - precoder 1,824 to 1,892
     - release_1_4.rst
   * - 25
     - c01d5a5 with changes
     - every level, both grades
     - working build: whole sign-off; failed only record and levels (the
       partitions failing record), and the top's spare reach
     - as run 26
     - 0
     - as run 26
     - 0
     - 0
     - as run 26
     - --
     - release_1_4.rst
   * - 26
     - d4b16b8
     - thp_precoder, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +98.9 and +31.8
     - 0
     - +9.4
     - 0
     - 0
     - 6,885
     - 1,121.2 cells
     - release_1_4.rst
   * - 26
     - d4b16b8
     - thp_equalizer, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +150.5 and +24.7
     - 0
     - +9.9
     - 0
     - 0
     - 7,847
     - 1,189.7 cells
     - release_1_4.rst
   * - 26
     - d4b16b8
     - thp_top, 1.0 GHz and 0.833 ns
     - sign-off from a clean checkout, --record
     - +296.6 and +129.6
     - 0
     - +7.1
     - 0
     - 0
     - 4,676
     - 685.3 cells
     - release_1_4.rst
   * - 26
     - d4b16b8
     - rounding revision, precoder and top, both grades
     - sign-off from a clean checkout, --record; metal-only patch on V1
       to M3
     - as base
     - 0
     - as base
     - 0
     - 0
     - as base (0 cells added)
     - as base
     - release_1_4.rst
   * - 27
     - f88739b
     - every level, both revisions, both grades
     - release sign-off from a clean checkout; make signoff-eco run again
       in the same checkout after the disk filled; all ten PASS
     - as run 26
     - 0
     - as run 26
     - 0
     - 0
     - as run 26
     - --
     - release_1_4.rst
   * - 28
     - ac80361
     - parity derivative, thp_precoder_par and thp_top_par, 1.0 GHz
     - layout and sign-off in the working build, the base's equalizer
       reused; outline set to 51.5% utilization; both PASS
     - +36.7 and +179.1
     - 0
     - +7.0 and +8.2
     - 0
     - 0
     - 6,947 and 5,761
     - 3,943.6 and 27,272.8
     - release_1_5.rst
   * - 28
     - d0ffb4b
     - parity derivative, rounding revision, precoder and top, 1.0 GHz
     - sign-off from an empty ECO folder, --record; metal-only patch on V1
       to M3 of the derivative's routed precoder, both PASS
     - +36.7 and +179.1
     - 0
     - +7.0 and +8.2
     - 0
     - 0
     - as the derivative (0 cells added)
     - as the derivative
     - rounding_eco_par.rst
   * - 29
     - 66b9e7e
     - parity derivative, both revisions, 1.0 GHz
     - record from a clean checkout: the base's equalizer built and signed
       off, the derivative's layouts, then make signoff-par and make
       signoff-par-eco with --record; all four PASS; layouts equal run 28's
     - +36.7 and +179.1
     - 0
     - +7.0 and +8.2
     - 0
     - 0
     - 6,947 and 5,761
     - 3,943.6 and 27,272.8
     - release_1_5.rst
   * - 30
     - 10bd52b
     - every level, both revisions, the base in both grades and the
       derivative at 1.0 GHz
     - release sign-off from a clean checkout, all fourteen PASS; base
       files equal to release 1.4's (39 of 39)
     - as runs 26 and 29
     - 0
     - as runs 26 and 29
     - 0
     - 0
     - as runs 26 and 29
     - --
     - release_1_5.rst
   * - 31
     - 126ed11 to 872f535
     - parity derivative top, revision A1, both configurations, working
       build
     - make signoff-a1 on release 1.5's routed top: round, masks, tie stop,
       connection list, layout comparison and spares passed; both
       sign-offs failed on the record (no row yet), and the A1 top's also
       on two frozen exceptions that matched no change (fixed at 7780227)
     - +179.1
     - 0
     - +9.2
     - 0
     - 0
     - 5,761
     - 27,272.8
     - release_1_6.rst
   * - 32
     - 372e5cd (make signoff-a1 at da9e72e to 872f535)
     - parity derivative top, revision A1, both configurations
     - record from a clean checkout: the base's equalizer, the
       derivative's layouts, precoder sign-off and rounding round, then
       make signoff-a1 with --record; both A1 configurations PASS
     - +179.1
     - 0
     - +9.2
     - 0
     - 0
     - 5,761
     - 27,272.8
     - release_1_6.rst
   * - 33
     - 303dec2
     - every level, both revisions, the base in both grades, the
       derivative's A0 and A1 at 1.0 GHz
     - release sign-off from a clean checkout, all sixteen PASS; release
       1.5's files equal (67 of 67); hand-off of 407 files
     - as runs 26, 29 and 32
     - 0
     - as runs 26, 29 and 32
     - 0
     - 0
     - as runs 26, 29 and 32
     - --
     - release_1_6.rst
   * - 34
     - 61d6b5e to cc87e72
     - base precoder and top, both grades, working build
     - the precoder at 1,392 sites and the top at 229.716 um; the DAC paths
       in the hold repair's session and three attempts on them (release
       record 1.7, section 4); sign-off of precoder, equalizer and top
       passed every check but record and levels; own checks 17 of 17
     - +107.1 and +285.6
     - 0
     - +5.4 and +6.8
     - 0
     - 0
     - 6,895 and 4,519
     - 3,841.7 and 26,794.1
     - release_1_7.rst
   * - 35
     - 554462f
     - every base level, both revisions, both grades
     - record from a clean checkout: make signoff and make signoff-eco with
       --record, all ten PASS; own checks 17 of 17
     - +107.1 and +285.6 (0.833 ns: +25.4 and +118.6)
     - 0
     - +5.4 and +6.8
     - 0
     - 0
     - 6,895 and 4,519
     - 3,841.7 and 26,794.1
     - release_1_7.rst
   * - 36
     - cc87e72
     - every level, both revisions, the base in both grades, the
       derivative's A0 and A1 at 1.0 GHz
     - release sign-off from a clean checkout, all sixteen PASS; the
       equalizer's and the derivative's files equal to release 1.6's (45 of
       45); hand-off of 407 files
     - as run 35 and runs 29 and 32
     - 0
     - as run 35 and runs 29 and 32
     - 0
     - 0
     - as run 35 and runs 29 and 32
     - --
     - release_1_7.rst
   * - 37
     - 552f853
     - every level, both revisions, the base in both grades, the
       derivative's A0 and A1
     - record: layouts built from a clean checkout, then sign-off's timing
       checks alone with ``--record`` in all sixteen configurations, with
       ``scan_en`` timed in shift; every timing check passed
     - as run 35 and runs 29 and 32
     - 0
     - as run 35 and runs 29 and 32
     - --
     - --
     - as run 35 and runs 29 and 32
     - --
     - release_1_8.rst
   * - 38
     - b6ffc28, then 3ab20a6
     - every level, both revisions, the base in both grades, the
       derivative's A0 and A1
     - release sign-off from a clean checkout, all sixteen PASS with ``scan_en`` timed in shift; own checks 22 of 22 and 16 of 16; layouts equal to release 1.7's; hand-off of 407 files
     - as run 35 and runs 29 and 32
     - 0
     - as run 35 and runs 29 and 32
     - 0
     - 0
     - as run 35 and runs 29 and 32
     - --
     - release_1_8.rst

2. Loop revisions
=================

Each revision of the loop RTL is proved equal to the plain form of the
recurrence before it lands. The slack is that of the worst path ending at
the loop register, at the slow corner, in the run named; from release 1.2
also that of the prepared-term register, and both at 1.0 GHz and 0.833 ns.

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - Structure
     - Proof
     - Worst loop slack
   * - 1
     - c82c130
     - radix-4 selection of 0, b1, 2b1, 3b1 (top digit 0, b1, -2b1, -b1),
       three carry-save levels, one 14-bit adder
     - equal to the plain form (47 s)
     - at least +32.6 ps at placement with 20 taps (run 2), where the
       partition's worst path ends in the tap filter; +90.8 ps at placement
       with 26 taps (run 3); +101.9 ps with the sign-off parasitics of run 4
       (``u_loop.y_loop_q[7]`` to itself)
   * - 1, rounding revision
     - 2e5fec5
     - the same loop files (the patch changes only the prepared term's
       bias register in the tap filter)
     - equal to the RTL and to the plain form again, on the ECO's patched
       copy (``make eco-loop-proof``, both equivalent, run 8)
     - +101.9 ps with the sign-off parasitics of the ECO precoder, run 8
   * - 1, release 1.2 layouts, both revisions
     - 3fafe5a
     - the same loop files; the layouts are synthesized and laid out at
       0.833 ns
     - equal to the RTL and to the plain form again (``make loop_proof``
       and ``make eco-loop-proof`` from empty folders, all equivalent, at
       commit a8432d3)
     - loop register +231.5 ps at 1.0 GHz and +64.5 ps at 0.833 ns;
       prepared-term register (with tap 2) +201.5 ps and +34.5 ps; the
       rounding revision within 0.1 ps of these (sign-off parasitics of
       run 18)
   * - 1, release 1.3 layouts, both revisions
     - 2d7ed06
     - the same loop files; the base layouts carry spare cells, and the
       rounding revision is a metal-only patch outside the loop
     - equal to the RTL and to the plain form again (``make loop_proof``
       and ``make eco-loop-proof`` from empty folders, all equivalent, at
       commit 4159747)
     - loop register +231.6 ps at 1.0 GHz and +64.6 ps at 0.833 ns;
       prepared-term register +201.9 ps and +34.9 ps (sign-off parasitics
       of run 22)
   * - 1, release 1.4 layouts, both revisions
     - d4b16b8
     - the same loop files; the leading tap's registers that feed the loop
       are clocked on change flags, outside the loop unit
     - equal to the RTL and to the plain form again (``make loop_proof``
       and ``make eco-loop-proof`` from empty folders, all equivalent, at
       commit f88739b)
     - loop register +223.0 ps at 1.0 GHz and +56.0 ps at 0.833 ns
       (worst-path tables of run 26)
   * - 1, rounding revision of the parity derivative
     - 46e6dac
     - the same loop files, since the derivative's patches change only the
       prepared term's bias register and the testbenches, and its patched
       copy holds the loop files unchanged
     - equal to the RTL and to the plain form again, on the derivative's
       patched copy (``make eco-par-loop-proof`` from an empty
       ``build/eco_par/loop_proof``, both equivalent with 24 of 24 outputs
       compared, 15 s in all). The netlist is synthesized from the
       repository's loop files, which equal the copy's.
     - not measured in this revision, +57.0 ps at 1.0 GHz in the
       derivative's own precoder (worst-path tables of the derivative)
   * - 1, release 1.7 layouts, both revisions
     - cc87e72
     - the same loop files; the base precoder is wider (1,392 sites) and
       laid out again, and the rounding revision is patched on it
     - equal to the RTL and to the plain form again (``make loop_proof``
       and ``make eco-loop-proof`` from empty folders in run 36, all four
       jobs equivalent)
     - loop register +217.8 ps at 1.0 GHz and +50.8 ps at 0.833 ns
       (worst-path tables of run 36)
