# Naranjilla-THP

Naranjilla-THP is the four-port Tomlinson-Harashima precoder and transmit
equalizer of an automotive PAM-16 optical Ethernet PHY, in ASAP7 at 1.0 GHz, with a 1.2 GHz speed grade of the same layouts.
Each port takes one 4-bit symbol per cycle from the PCS, precodes it with a
nonlinear modulo loop (a 26-tap feedback filter and a pattern table in two
256x32 SRAMs), pre-emphasizes it with a two-phase, four-tap filter and sends
two 8-bit DAC samples per symbol, with no stalls. Coefficients and tables
arrive over the back channel into shadow banks and swap at a commanded
symbol. A register ring node on a 100 MHz clock gives access to status.

The design has three levels: four copies of the precoder partition
(`thp_precoder`), one equalizer partition (`thp_equalizer`) and the top
(`thp_top`), with eight SRAMs in all. It comes in two revisions: the base
revision truncates the precoder's output to the DAC step, and the rounding
revision, a metal-only change on the same base layers, rounds it half up.
Every level carries spare cell clusters for such changes.

A derivative, Naranjilla-THP-P, protects the pattern tables with two
parity bits a word in 256x34 SRAMs, checked at every read, with controls
and status per port (section below). It shares every module but the
table, the message handler and the register file with the base, and
reuses the base's equalizer partition. Its first metal revision, A1, gives
it its own ID (0x7450) and error counters that hold at 0xFFFF, on the
spare cells of its routed top.

![Top level, placed cells coloured by unit](doc/images/thp_top.png)

## Status

**Release 1.8 is commit 3ab20a6: `scan_en` timed in sign-off's shift
mode at every level and in every configuration.** Until release 1.7 the
functional files held `scan_en` at 0 and the shift files at 1 by case
analysis, so sign-off timed no path from it. The shift files now leave it
free with the mode's port budget (65% of 5.0 ns outside the partitions,
20% at the top, against each clock there), so the setup and hold of its
tree to every scan enable and clock-gate test enable are signed off at
every corner, with the data paths at 5.0 ns. The layouts needed no repair
and are the same files as release 1.7's; the RTL, the testbenches and
every behavior are unchanged. The worst paths from `scan_en` are in
`runs/release_1_8.rst`, section 2.

The record is run 37 (clean checkout of 552f853, the layouts of every
configuration, then sign-off's timing checks with `--record`): only the
coverage figures moved (timed endpoints, exceptions, the tops' excepted
endpoints), committed in `runs/signoff.csv` at b6ffc28. The release run is
run 38 (clean checkout of b6ffc28, brought to 3ab20a6 after the base's
first stage, `--release`): `make signoff`, `make signoff-eco`, `make signoff-par-all`, `make
signoff-par-eco` and `make signoff-a1` ran (A1's last tables had not ended at
landing), and all sixteen configurations
give **SIGNOFF PASS**: the base's ten (`thp_precoder` 29 checks passed,
`thp_equalizer` 28, `thp_top` 30, `thp_precoder_eco` 30, `thp_top_eco`
31, and the same for the five `*_1g2` configurations), A0's four
(`thp_precoder_par` 29, `thp_top_par` 30, `thp_precoder_par_eco` 30,
`thp_top_par_eco` 31) and A1's two (31 checks passed each). The own checks
pass (22 of 22 for the base, 16 of 16 for the derivative), and the
hand-off holds the base, A0 and A1 (407 files, 871.0 MB). Open: the top's port
class of hold buffers is 122 against release 1.4's 120, and the cells'
power stays short of its 10% aim by 0.019 and 0.058 mW (section "What is
closed and what is open"). `signoff/pending` is empty. CI passed on a
clean checkout of 3ab20a6; the commits after it change only documents and
tables.

The statement on earlier commits: the base precoder's locked die goal
changed in release 1.7, and the lock check compares every locked file, so
**no commit before release 1.7 passes today's lock, for either product**
(seen on a clone of release 1.6's commit 303dec2, where both
`thp_precoder` and `thp_top_par_a1` fail the lock on the precoder's two
limits files). Release 1.7's commit was not run against this release's
record or constraints; its own whole runs compare with its own
`runs/signoff.csv`.

Release 1.7 (commit cc87e72, runs 34 to 36) is the base precoder at its
specified 52% utilization (51.5% after routing, 77.328 x 49.68 um) and the
base top laid out again around it (229.716 x 116.64 um), with no hold
buffer on the 64 DAC paths; its layouts are this release's.

Release 1.6 (commit 303dec2, runs 31 to 33) is the derivative's first
metal revision A1, whose files this release keeps.

![Precoder partition of release 1.7, placed cells coloured by unit](doc/images/thp_precoder.png)

Release 1.5 (commit 10bd52b, runs 28 to 30) is the parity derivative's
first release, A0, with its fourteen configurations and their records,
which releases 1.6 and 1.7 keep.

Release 1.4 (commit f88739b, runs 24 to 27) is the power recovery of the
base, the last base in the outline fixed at RTL freeze.

Release 1.3 (commit c1b059d, runs 21 to 23) is the last base without
clock gates beyond the coefficient banks. Release 1.2 (commit df99c3b) is
the last base without spares, release 1.1 (commit 38d5d09) the compact
outline at 1.0 GHz, and release 1.0 (commit 058e7d5) the first sign-off.

| Release | Commit | Top die | Area | Cells' power (1.0 GHz / 0.833 ns) | Records |
|---|---|---|---|---|---|
| 1.0 | 058e7d5 | 262.44 x 128.52 um | 33,728.8 um2 | -- | runs 8 and 9, `runs/closure_record.rst` |
| 1.1 | 38d5d09 | 224.1 x 116.64 um | 26,139.0 um2 | -- | runs 10 to 12, `runs/release_1_1.rst` |
| 1.2 | df99c3b | 224.1 x 116.64 um | 26,139.0 um2 | -- | runs 13 to 20, `runs/release_1_2.rst` |
| 1.3 | c1b059d | 224.1 x 116.64 um | 26,139.0 um2 | 22.925 / 27.618 mW | runs 21 to 23, `runs/release_1_3.rst` |
| 1.4 | f88739b | 224.1 x 116.64 um | 26,139.0 um2 | 20.678 / 24.950 mW | runs 24 to 27, `runs/release_1_4.rst` |
| 1.5 | 10bd52b | base 224.1 x 116.64 um, derivative 233.82 x 116.64 um | 26,139.0 and 27,272.8 um2 | base 20.678 / 24.950 mW, derivative 20.719 mW at 1.0 GHz | runs 28 to 30, `runs/release_1_5.rst` |
| 1.6 | 303dec2 | as 1.5 | as 1.5 | base 20.678 / 24.950 mW, derivative A0 20.719 and A1 20.720 mW at 1.0 GHz | runs 31 to 33, `runs/release_1_6.rst` |
| 1.7 | cc87e72 | base 229.716 x 116.64 um, derivative as 1.5 | 26,794.1 and 27,272.8 um2 | base 20.651 / 24.914 mW, derivative as 1.6 | runs 34 to 36, `runs/release_1_7.rst` |
| 1.8 | 3ab20a6 | as 1.7 | as 1.7 | as 1.7 | runs 37 and 38, `runs/release_1_8.rst` |

To rebuild an earlier release (1.0 to 1.7), check out its commit in a
clone of its own, link its `build/` to an empty folder, and run `make
signoff`, `make signoff-eco` and `make handoff` there (and the
derivative's targets from 1.5 on). Their whole runs compare against the
`runs/signoff.csv` of their own commit. The sign-off `lock` check compares
a project with the limits locked now, and no commit before release 1.7
passes it: at releases 1.6 and 1.5 (303dec2, 10bd52b) the base precoder's
two limits files differ (die goal 3,703 against today's 3,900 um2, seen on
a clone of 303dec2 in both products), at release 1.4's, 1.3's and 1.2's
commits the derivative's two limits files are missing as well (seen on a
clone of f88739b), at release 1.1's commit the grade's three limits files
are missing too (seen on a clone of 38d5d09), and at release 1.0's commit
the top's limits file differs (die goal at most 33,729 um2 against today's
28,000). So no whole run at an earlier release's commit can give SIGNOFF
PASS against today's lock. The equalizer's and the derivative's files of
release 1.6 rebuild equal at release 1.7's commit (`make
compare-unchanged` against run 33's build, in run 36), and every final
DEF of release 1.7 (base, rounding revision, A0 and A1) is rebuilt byte
for byte at release 1.8's commits (runs 37 and 38 against a build of
1be61cd; `runs/release_1_8.rst`, section 4).

## Targets and results

The following table gives each target against the figures of run 35
(commit 554462f, clean checkout, `--record`) for both grades, which the
release runs 36 and 38 met; the `scan_en` row and the shift figures are
run 38's. The rounding revision's figures equal the base
revision's wherever the table gives one figure. Setup is at SS (0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; hold at every corner with 8 ps.
Release 1.4's figures are in `runs/release_1_7.rst`, section 7.

| Target | Limit | 1.0 GHz | 1.2 GHz (0.833 ns) | Source |
|---|---|---|---|---|
| dsp_clk setup | slack >= 0 | precoder +107.1 ps, equalizer +150.5 ps, top +285.6 ps | precoder +25.4 ps, equalizer +24.7 ps, top +118.6 ps | sign-off, slack |
| Hold (FF) | slack >= 0 | precoder +5.4 ps, equalizer +9.9 ps, top +6.8 ps | the same layouts and figures | sign-off, slack |
| Flat timing across the hierarchy | slack >= 0 | setup +191.7 ps (func slow); hold +5.4 ps (func fast), +5.4 ps (shift fast, run 38); rounding revision +6.2 and +6.2 ps (run 38) | setup +24.7 ps (func slow), hold +5.4 ps (func fast) | own check, flat timing, both revisions |
| `scan_en` in shift (5.0 ns), from the port | slack >= 0, setup and hold, every level | precoder setup +1,312.7 ps (SS), hold +38.7 ps (FF); equalizer +1,376.2 / +35.8 ps; flat top +3,354.6 / +89.9 ps (6,833 enables); rounding revision +3,354.4 / +89.9 ps | same layouts and shift files | own listing from `scan_en` (run 38); sign-off, slack, in shift |
| Rewired pins of the rounding revision | slack >= 0 | hold +23.6 ps at FF, +46.7 ps at SS in every precoder | the same | flat timing of the rounding revision |
| Throughput | 4.0 symbols per cycle | 4.0 | 4.0 | bench, workload run |
| Latency, west to east pins | at most 13, equal on all ports | 10 cycles on each of ports 0 to 3, in all ten runs | same RTL and bench | bench; own latency check |
| Mean output error against the unrounded sample | -- | base -0.4958 LSB, rounding +0.0077 LSB | same | bench, case quantization |
| ECO size | at most 150 cells added, 400 moved | 0 added, 0 removed, 0 moved, 0 resized; 4 nets rerouted; 1 spare used | same ECO database | sign-off, frozen |
| Patch layers of the ECO | V1 to M3, every other layer held | V1, M2, V2, M3 changed; every other mask equal | same | sign-off, frozen (base layers); own mask comparison |
| Frozen in the ECO | floorplan, clock tree, equalizer, top | pins, outline, clock tree, placement, base layers unchanged; top ports, netlist and clock tree unchanged | same | sign-off, frozen; layout comparison |
| Spare cells | every register within about 20 um of each kind | precoder 9 clusters (126 cells, 14.6 um2, 18.0 um), equalizer 10 (140, 16.2 um2, 18.8 um), top 24 (336, 38.8 um2, 17.5 um) | same layouts | own spare check |
| SLVT share | at most 25% | precoder 17.4%, equalizer 15.5%, top 2.7% | same layouts | own check on the final netlists |
| Utilization | precoder 52%, equalizer 58% (specification) | precoder 51.5% (1,839.5 um2 of a 3,572.0 um2 core, after routing, spares included; own check window 51.0 to 52.0%), equalizer 56.2% | same | sign-off, placement; own layout check |
| Die area | precoder 3,900, equalizer 2,439, top 28,000 um2 | 3,841.7, 2,438.9, 26,794.1 um2 | same | sign-off, goals |
| Outline | about 2:1, long axis west to east | 229.716 x 116.64 um (1.97:1); precoder 77.328 x 49.68 um | same | own layout check, aspect 1.9 to 2.1 |
| Channels between partitions | at most 12 um | 10.8 um | same | own layout check |
| Hold buffers on the 64 DAC paths | at most 65, each needed; top's port and scan classes at most 120 and 11 | 0 on the paths, ports and stitches; scan 3; port 122 (missed by 2, `runs/release_1_7.rst`, section 4.2) | same layout | `make hold-buffers`, per-buffer list |
| Scan chains | at most 400 flops, one clock each | precoder 378, 378 and 377, equalizer 276 to 277, top 369, 368 and 141, spare flops included | same | own scan shift simulation |
| Static IR drop | 1.0% a partition, 2.0% top | precoder 0.23%, equalizer 0.23%, top 1.42% (VSS; VDD 1.14%) | precoder 0.28%, equalizer 0.27%, top 1.70% (VSS; VDD 1.36%) | sign-off, ir (estimate: each SRAM taken at its typical-only view plus the fixed figure, about 5.8 mW a macro at 1.0 GHz and 7.0 mW at 0.833 ns, more than the specification's 3 mW) |
| Bumps | -- | 15 VDD and 12 VSS on the top | same | bump array, `signoff/thp_top.bumps.toml` |
| Power | cells at most 90% of release 1.3's (20.632 and 24.856 mW) | 67.25 mW in all: SRAMs 46.60 mW, cells 20.651 mW (9.9% below 22.925), short by 0.019 mW | 80.65 mW in all: SRAMs 55.73 mW, cells 24.914 mW (9.8% below 27.618), short by 0.058 mW | sign-off, power (estimate); `make power-breakdown` |
| Placed cells | about 110,000 | 39,946 (4 x 6,895, 7,847, 4,519) | same | sign-off, placement |

The design is about 36% of the requirement's cell estimate. The first
synthesis gave a quarter to a third of the planned count at every level,
the feedback filter was taken to the largest accepted size (26 taps), and no
logic was added to reach a size (plan, section 7).

## Naranjilla-THP-P, the parity derivative

![Derivative top level, placed cells coloured by unit](doc/images/thp_top_par.png)

The derivative's top `thp_top_par` holds four `thp_precoder_par`
partitions and the base's `thp_equalizer`, reused unchanged from the base
build. Each table word carries two parity bits, made in the message
handler over the word and its address and folded with the macro index by
each SRAM wrapper, and the precoder checks every symbol's read at stage 5.
Per port the register file holds CHECK and INVERT (PAR_CTRL), a sticky
flag with the macro index and address of the first failing read
(PAR_STATUS) and a saturating count (PAR_COUNT). The samples equal the
base's for any table contents (`make par-proof`). The interface is given
in `doc/interface_par.rst`, the integration notes in
`doc/integration.rst` section 8, and the record in `runs/release_1_5.rst`.
The derivative is signed off at 1.0 GHz in both revisions
(`thp_precoder_par`, `thp_top_par`, `thp_precoder_par_eco`,
`thp_top_par_eco`).

The following table gives the derivative's targets against the figures of
its record run 29 (commit 66b9e7e, clean checkout, `--record`), which the release runs 30 and 33 met; the
rounding revision's figures equal these wherever the table gives one.

| Target | Limit | Figure (run 29) | Source |
|---|---|---|---|
| dsp_clk setup (SS) | slack >= 0 | precoder +36.7 ps, top +179.1 ps | sign-off, slack |
| Hold (FF) | slack >= 0 | precoder +7.0 ps, top +8.2 ps | sign-off, slack |
| Flat timing | slack >= 0 | setup +36.7 ps (func slow); hold +5.1 ps (func fast), +5.1 ps (shift fast, run 38, `scan_en` timed: setup +3,292.5 ps SS, hold +96.5 ps FF); rounding revision the same, rewired pins +30.6 ps at FF | own check, flat timing, both revisions |
| Latency and throughput | 10 cycles, 4 symbols per cycle | 10 cycles on every port, 4.0 | derivative bench, 12 runs |
| Coverage, mutants | 90% lines and branches | 100%, 100%; mutants 30/30 precoder, 29/30 and 19/20 top | sign-off, derivative bench |
| Precoder outline | 52.0% utilization or less and within one point, die at most 4,000 um2 | 79.38 x 49.68 um, 51.53%, 3,943.6 um2 | sign-off; own check 51.0 to 52.0% |
| Top outline | at most 28,000 um2, 1.9 to 2.1:1, channels 10.8 um | 233.82 x 116.64 um, 27,272.8 um2, 2.005:1, 10.8 um | sign-off, goals; own layout check |
| ECO size | at most 150 cells added, 400 moved | 0 added, 0 moved, 4 nets rerouted on V1 to M3 | sign-off, frozen; own mask comparison |
| Scan chains | at most 400 flops, one clock each | precoder 390, 390, 389; top 283, 283, 142 (cfg_clk), 283 | own scan shift simulation |
| Spare cells | every register within about 20 um of each kind | precoder 9 clusters, 19.4 um; top 23 clusters, 18.0 um | own spare check |
| SLVT share | at most 25% | precoder 5.1%, top 1.0% | own check on the final netlists |
| Static IR drop | 1.0% a partition, 2.0% top | precoder 0.21%, top 1.40% (VSS; VDD 1.32%) | sign-off, ir (SRAM estimate as in the base) |
| Power at 1.0 GHz | -- | 67.318 mW: SRAMs 46.599, cells 20.719 (precoder 3.611, equalizer 4.207, top own 2.067) | sign-off, power (estimate); `make power-breakdown-par` |

### Revision A1

![Revision A1: the derivative top's west strip, rewired nets and used spares highlighted](doc/images/thp_top_par_a1_patch.png)

Revision A1 (release 1.6) is a metal-only change of the derivative's top,
in two configurations: `thp_top_par_a1` with the derivative's precoders
and `thp_top_par_eco_a1` with the rounding precoders. Each error
counter's gate enable drops the count event while the counter holds
0xFFFF, through a spare NOR2 and OR2, or an inverter and an OAI21, on the
increment logic's own carry net, and ID's read select moves its address-0
term from bit 3 to bit 4 through a spare inverter held high and a spare
NAND2. The specification is section 8 of `doc/interface_par.rst`, the
integration notes section 8.6 of `doc/integration.rst`, the patch
`eco/README.rst` section 7, and the record `runs/release_1_6.rst`. A1's
bench is a patched copy of the locked derivative bench.

The following table gives A1's targets against the figures of its record
run 32 (clean checkout, `--record`), which the release run 33 met.

| Target | Limit | Figure (run 32) | Source |
|---|---|---|---|
| ECO size | no cell added, removed, moved or resized | 0, 0, 0, 0; 12 spares used; 34 nets rewired | sign-off, goals and frozen |
| Patch layers | V1 to M3, every other layer held | V1, M2, V2, M3 changed; the other 39 layers and purposes equal to A0's | sign-off, frozen; `make eco-a1-masks` |
| Netlist | only the spares' connections; none in SWAPS_p logic | 41 connections, all planned, none in the swap counters' 284 cells | `make eco-a1-netlist`; sign-off, equiv against the patched RTL |
| Function | ID 0x7450, counters held at 0xFFFF, 10 cycles on every port | patched bench, 12 runs, in both configurations: ID 0x7450 at every access type, BAD_OPCODE and each REJECTED_p held past 0xFFFF (262,140 rejected messages), latency 10 | sign-off, bench and gate simulation |
| RTL simulation time | all twelve runs under 40 s | 11.2 s | sign-off, bench |
| Coverage, mutants | 90% lines and branches | 100%, 100%; 29/30 and 19/20 | sign-off |
| dsp_clk setup (SS), hold (FF) | slack >= 0 | top +179.1 ps, +9.2 ps | sign-off, slack |
| New nets | slack >= 0 at SS and FF | gate enables +253.5 ps setup, +79.3 ps hold; ID bit 4 +437.1 and +63.8 ps | own check, flat timing |
| Flat timing | slack >= 0 | `thp_top_par_a1` (run 38): func slow setup +36.7 ps, func fast and shift fast hold +6.1 ps, `scan_en` setup +3,292.2 ps SS and hold +96.5 ps FF; `thp_top_par_eco_a1` the same | own check, flat timing |
| Spares left | every register within about 20 um of each kind | 23 clusters; inv1, inv2, nand2 and oai21 reach 24.3 to 24.8 um, nor2 39.6 um, the other nine kinds at most 19.1 um; 217 registers of the west strip lose a kind (`runs/spares_a1.txt`) | own spare check with the used spares left out |
| Power at 1.0 GHz | -- | 67.318 mW: SRAMs 46.599, cells 20.720 | sign-off, power (estimate); `make power-breakdown-a1` |

## What is closed and what is open

Closed:

- Specification, reference model and test cases, plan, review table and
  integration notes (`doc/`).
- RTL of every unit at full size, with the loop proved equal to its plain
  form in both revisions (`make loop_proof`, `make eco-loop-proof`), and
  the equalizer lane of release 1.2 proved equal to release 1.1's
  (`make eq-lane-equiv`, in CI with its bad-input check).
- The testbench: ten runs checked against its own reference and the model's
  cases, at every level; 100% line and branch coverage; the mutant draws
  catch 30 of 30 in each partition and 29 of 30 (19 of 20 in control) at
  the top.
- The 1.2 GHz speed grade on the layouts that serve 1.0 GHz
  (`runs/release_1_2.rst`): the trial of release 1.1 by class, the fixes
  with their runs, the area and flop budgets, both grades' sign-off of both
  revisions, flat timing at both periods, and the grade's worst paths
  (`runs/worst_paths_1g2.rst`, `runs/worst_paths_eco_1g2.rst`).
- One base for both revisions (`runs/release_1_3.rst`): hold buffers by
  class before and after (precoder 482 to 142), spare clusters at every
  level with the own spare check, the rounding revision as a metal-only
  patch on V1 to M3 with its mask comparison, and all ten configurations
  signed off on the new base.
- Power recovery (`runs/release_1_4.rst`): the breakdown of release 1.3
  by class, unit and register group with the targets fixed from it, clock
  gates on 17 register groups with every changed unit proved equal to
  release 1.3 (`make power-proofs`), the equalizer's tree and the
  partitions' downsizing, and all ten configurations signed off on the
  new base; the breakdown of release 1.4 in `runs/power_release_1_4`.
- A counter bench beside the locked one (`tests/thp_counter_tb.sv`) that
  catches the new counter logic's surviving mutant.
- Hand-off views of both revisions and both grades with their manifest and
  each level's spare list (`make handoff`).
- The parity derivative (`runs/release_1_5.rst`): its specification and
  model, its RTL proved equal to the base precoder at the data outputs,
  the fault test of the address and bank fold, its own testbench (12 runs,
  100% line and branch coverage, mutants 30 of 30 at the precoder and 29
  of 30 and 19 of 20 at the top), the outline at 51.53%, both revisions
  signed off with their own checks, tables and hand-off, and the traced
  growth of release 1.4's functional hold buffers.
- The derivative's metal revision A1 (`runs/release_1_6.rst`): the spare
  plan estimated before the patch, the metal-only round on V1 to M3 with
  its mask comparison, tie stop and connection list (each with a bad
  input), the combined configuration compared with the A1 top, the spare
  check with the used spares left out, both A1 configurations signed off
  with their flat timing and tables, the patched bench and case sets that
  combine with the rounding revision's, and the A1 hand-off. The
  derivative's four-state simulation has its own failing case, and the
  loop proof ran on the derivative's patched copy.
- The base precoder at its specified utilization (`runs/release_1_7.rst`):
  the width derived from the routed area, 51.5% after routing in both
  revisions with its own check and that check's bad input, the top laid
  out again at 229.716 um with its bump array, IR drop, spares, chains and
  flat timing, and the DAC paths timed in the hold repair's own session
  beside sign-off (`runs/dac_paths.rst`), with the two causes found there
  (padding of ends that meet the margin, and estimates after global
  routing that priced the tree's trunk over its extraction) fixed in the
  base top's own hooks: 0 hold buffers on the 64 paths, 131 fewer on the
  top in all. The derivative's and the equalizer's files rebuild equal to
  release 1.6's.
- `scan_en` timed in shift (`runs/release_1_8.rst`): free with its port
  budget at every level and in every configuration, signed off in all
  sixteen, its worst setup and hold paths listed from the port by the own
  checks, which fail when it starts no timed path (seen on the shift file
  with the case analysis put back).

Open, and listed in the review table, section 3, or the runs record:

- The design's cells are 9.9% (1.0 GHz) and 9.8% (0.833 ns) below release
  1.3's in release 1.7, short of the 10% target by 0.019 and 0.058 mW
  (0.046 and 0.094 mW in release 1.4), after three attempts in release
  1.4 (clock gates, the filter's data path, tree and sizing). The
  precoder's filter, now 40% of the cells' power, limits it: the forms of
  its products that switch less, and a gate on the bank flag's copies, all
  need area beyond release 1.3's cap (`runs/release_1_4.rst`, sections 3
  and 4).
- The equalizer's write bus gate saved 0.012 mW but its sequential proof
  got no answer, so the equalizer keeps release 1.3's RTL.
- The base top's port class of hold buffers is 122 in release 1.7,
  against release 1.4's 120: the target of at most 120 is missed by two
  (`runs/release_1_7.rst`, section 4.2). Of the three attempts, the one
  with 107 port buffers broke flat timing at the back-channel inputs.

- The derivative's testbench checks the timing of a control change
  (w + 2) and of a report's recording (t + 1) only as bounds over the
  ring's window, and the order of a clear and a report at one edge only
  loosely; it cannot inject word faults, for which INVERT and the fault
  test stand in. A write steered to the wrong bank before the SRAM wrapper
  is not detected by the check (interface specification of the derivative,
  section 3.3). The derivative's top holds 217 functional hold buffers on
  the DAC paths, surplus as in the base before release 1.7; the base's
  fix in its own hooks waits for the derivative's next base-layer
  revision. The derivative's four-state
  simulation reuses the base's bench, which reads none of the parity
  registers and cannot see a deleted reset, so its failing case is an
  unknown reset value of the ready register.
- Revision A1 takes five spare kinds out of reach of 217 registers of the
  west strip (NOR2 now 39.6 um away at the worst), so a later metal
  revision there must draw on cluster 17 or build its gates from the
  spares left (`runs/spares_a1.txt`). A1's ID cannot tell the rounding
  revision, whose top is frozen, and an ID in metal-programmable cells and
  an in-service clear of the saturated counters wait for the derivative's
  next base-layer revision (integration notes, section 8.6).
- The equivalence checker gave no answer on the equalizer lane against
  release 1.1 (`make eq_lane_proof`, no relation found in 1,567 s); that
  target fails and stays listed. The open-tool proof (`make eq-lane-equiv`)
  stands in for it.
- Sign-off's rtl check of the equalizer compares 224 points of its
  pair-sum registers by random cycles only; `make equivalence` proves the
  synthesized equalizer equal to its RTL, and sign-off's equiv check the
  final netlist equal to the synthesized one.
- Two mutants of the top's draw survive: a precoder coefficient clock
  gate clocked on the inverted clock, and a lost reset of the equalizer's
  sample history (lane 0). The counter bench beside the locked one counts
  in sign-off's mutant check except at a release. The testbench is locked; the review table (L3)
  gives the reasoning by which no pin shows either, which no run was made
  to confirm.
- Tap 2 by digit selection of b2 multiples and a new loop revision were
  not made, since the loop and the prepared term met 0.833 ns without them
  (plan, section 8.2).
- The SRAM timing and power rest on the kit's typical-only view, derated by
  10%, so those figures are estimates.
- The top's DRC runs the deck on 56 of the die's 276 windows of 10 um.
  Two M8 markers of each of M8.S.6 and M8.S.8 along the top's north and
  south edges, among the stock markers that sign-off does not judge, were
  traced to the grid generator and not removed (review table, L5).
- A partition's timing view carries its clock tree arcs without its 5%
  derate, since the view writer does not apply it to those arcs (seen by
  writing one view with and without the derates). The integration notes,
  section 7.2, give the correction; flat timing covers the paths between
  the levels.
- The rounding revision's sign-off counts a V1 via as a shape on M1, so it
  excepts the four patch nets by name; the own mask comparison shows that
  no held mask changed. The except list names nets of the base netlist and
  must follow it if the base is built again with other names.
- The top needs 24 spare clusters against the plan's estimate of about 9,
  because some of its registers stand in the channels and the north and
  south rows. Port-class hold buffers follow from the partitions' minimum
  port delay of 0 ps, which is the project's locked budget (the
  specification gives maximum budgets only), and were not fixed.

## Building

The tools named in `tools/README.rst` must be installed. `build/` may be a
link to a folder on a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bump array, unit tests, sources, bench and mutants, synthesis, placed precoder, equivalence of the placed precoder and of the synthesized equalizer, the equalizer lane's proof against release 1.1 and its bad-input check, early sign-off of both grades, floorplan check, the proofs of the clock-gated units and their bad-input check, and for the derivative its bump array, sources, bench, coverage and mutants, synthesis, early sign-off, the proof against the base precoder and the parity fault test with their bad inputs, and lock, design and bench of both A1 configurations with the A1 bench's bad input |
| `make signoff` | synthesis, layout of every level with its spare clusters, the sign-off command on each level in both grades (the two runs of a level side by side), the own checks, the clock tree table, the hold-buffer table and the power breakdown, with each stage's time in `build/signoff/stages.txt`; `SIGNOFF_FLAGS=--record` or `--release` |
| `make signoff-eco` | the metal-only rounding ECO on the routed precoder, its mask comparison and their bad-input checks, the tie-contact stop, its layout comparison, the sign-off of the four ECO configurations (both grades) and their flat timing at both periods, with stage times in `build/eco/stages.txt` |
| `make handoff` | the hand-off views of both revisions of the base and of the derivative's A0 and A1, the grade's constraints of each base revision, the spare lists, and their manifest, in `build/handoff`; it needs `make signoff`, `make signoff-eco`, `make signoff-par-all`, `make signoff-par-eco` and `make signoff-a1` first |
| `make check-spares`, `make check-spares-bad-input` | the own spare check of every level, and the same with one grid cluster taken out, which must fail |
| `make hold-buffers` | hold buffers of every level by class, and beside the table each buffer with its worst hold path, slack, own delay and whether it is needed (`HOLD_BUILD=DIR` for another build) |
| `make power-breakdown`, `make power-breakdown-bad-input` | every level's power by class, unit and register group in both grades, from the sign-off folders (`POWER_BUILD=DIR` for another build), and the same with the SRAM rows taken out, which must fail |
| `make power-proofs`, `make power-proofs-bad-input` | each clock-gated unit against its release 1.3 RTL, and a wrong unit, which must fail |
| `make eco-masks`, `make eco-masks-bad-input`, `make eco-tie-stop` | the ECO's mask comparison, the same on a layout with one M1 shape more, and the ECO round keeping a tie branch, both of which must fail |
| `make own-checks` | the project's own checks alone |
| `make flat-timing-shift-fast`, `make scan-en-LEVEL-CORNER`, `make flat-timing-shift-bad-input` | shift timing across the hierarchy with the worst setup and hold paths from `scan_en` listed; the same for one partition (`thp_precoder`, `thp_equalizer`, `thp_precoder_par`; `slow` or `fast`); and the top with `scan_en` held at 1, which must fail |
| `make worst-paths`, `make worst-paths-eco` | the worst-path tables of the last sign-off runs at 1.0 GHz |
| `make worst-paths_1g2`, `make worst-paths-eco_1g2` | the same at 0.833 ns |
| `make grade-trial` | the layouts in the build timed at 0.833 ns, failing endpoints by class |
| `make eq-lane-equiv`, `make eq-lane-equiv-bad-input` | the equalizer lane against release 1.1 (open tools), and the same on a wrong lane, which must fail |
| `make eq_lane_proof` | the same claim given to the equivalence checker; it gives no answer and fails (listed open) |
| `make loop_proof`, `make eco-loop-proof` | the loop against its plain form, in each revision |
| `make clock-trees` | the clock tree table of the final layouts |
| `make compare-rebuild REFERENCE=DIR` | every final file of both revisions against another build |
| `make compare-partitions REFERENCE=DIR` | the partitions' and the ECO precoder's files alone against another build |
| `make compare-unchanged REFERENCE=DIR` | the equalizer's files and every file of the derivative (A0 and A1) against another build, for a change of the base alone |
| `make dac-repair-view [DAC_VIEW_NAME=NAME DAC_VIEW_CHECKOUT=DIR]` | the top's global routing step run again in a scratch folder, with the 64 DAC paths listed in the hold repair's own session before and after it |
| `make floorplan-paths` | the top's write bus, back channel, ring, PCS and DAC paths on fresh global routes, slow and fast |
| `make layout-targets-bad-input`, `make layout-targets-precoder-bad-input` | the outline check run on a widened top die, and the utilization check on the precoder cut back to release 1.4's core, both of which must fail |
| `make bumps` | the top's supply points from its bump array |
| `make signoff-par-all` | the derivative after the base's equalizer: synthesis and layout of `thp_precoder_par` and `thp_top_par`, their sign-off at 1.0 GHz, the own checks of the derivative, its clock tree, hold-buffer and power tables, with stage times in `build/signoff/stages_par.txt`; `SIGNOFF_FLAGS` as above |
| `make signoff-par-eco` | the derivative's rounding revision: the ECO round, mask comparison, tie stop and their bad inputs, the frozen-name check, the sign-off of `thp_precoder_par_eco` and `thp_top_par_eco` and their flat timing |
| `make par-proof`, `make par-proof-bad-input` | the derivative's precoder against the base's at its data outputs, and a wrong table, which must fail |
| `make par-fault`, `make par-fault-bad-input` | forced address and bank faults at the parity check, and the same without the macro index fold, which must fail |
| `make own-checks-par`, `make worst-paths-par` | the derivative's own checks alone, and its worst-path tables |
| `make signoff-a1` | the derivative's revision A1 after `make signoff-par-eco`: the spare plan (`make eco-a1-estimate`), the round, mask comparison, tie stop and connection list with their bad inputs, the combined top against the A1 top, the spares left, the sign-off of `thp_top_par_a1` and `thp_top_par_eco_a1`, their flat timing, and A1's clock tree, hold-buffer and power tables, with stage times in `build/eco_a1/stages.txt`; `SIGNOFF_FLAGS` as above |
| `make sources-a1`, `make a1-bench-bad-input` | lock, design and bench of both A1 configurations on their patched copies, and the A1 bench on the A0 RTL, which must fail (both in CI) |
| `make four-state-par-bad-input`, `make eco-par-loop-proof` | the derivative's four-state simulation on a faulty copy, which must fail, and the loop proof on the derivative's patched copy |

The test command is `bash .ci/run`, which runs `make ci`.

The sign-off command `signoff` is a tool that the project needs: it is
installed with the machine, and only its verdict SIGNOFF PASS counts as
signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file; the derivative's own modules in `rtl/par/` |
| `proofs/` | the plain form of the loop and its proof wrapper; release 1.1's equalizer lane and the lane proof |
| `tb/` | the self-checking top-level testbench, and the derivative's (`thp_par_tb.sv`, `thp_par_ref_pkg.sv`) |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated test cases, and unit tests of the model and the layout comparison |
| `designs/` | design descriptions for sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, macros, power grid and bumps, spare cells, scan, clock tree and routing scripts |
| `eco/` | the rounding ECO and the derivative's revision A1: RTL and bench patches, the spare plan, and the metal-only rounds with their scratch routing |
| `signoff/` | sign-off configurations, locked limits, supply points, pending list |
| `scripts/` | the project's own checks, pictures, tables and hand-off |
| `tools/` | everything that names the installed design tools |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | runs table, run records, sign-off record and tables |
