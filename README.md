# Naranjilla-THP

Naranjilla-THP is the four-port Tomlinson-Harashima precoder and transmit
equalizer of an automotive PAM-16 optical Ethernet PHY, in ASAP7 at 1.0 GHz.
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
revision (an ECO on the routed precoder) rounds it half up.

![Top level, placed cells coloured by unit](doc/images/thp_top.png)

## Status

**Release 1.2 (the 1.2 GHz speed grade) is in progress.** Its RTL is
frozen at commit 6ccd10c (plan, section 8.1): the equalizer lane registers
pair sums of its tap products; every other unit is that of release 1.1.
Until release 1.2 is recorded, the figures below are those of release 1.1.

**Release 1.1 is commit 38d5d09.** At that commit, on a clean checkout
(run 12), `make signoff` and `make signoff-eco` with `--release` and
`make handoff` ran end to end, and both revisions give **SIGNOFF PASS** at
every level: `thp_precoder`, `thp_equalizer` and `thp_top` for the base
revision, and `thp_precoder_eco` and `thp_top_eco` for the rounding
revision, whose equalizer is the base one (the `thp_equalizer` run of the
same `make signoff` stands for it). Every figure met the record of run 11
(commit 06f55ec, the same steps with `--record`), whose `runs/signoff.csv`
is committed, and every layout and view was rebuilt equal to run 11's. The
project's own checks pass, and `signoff/pending` is empty. The commits
after the release change only documents.

Release 1.1 is the compact-outline derivative of release 1.0. Only the
top's floorplan changed: the die is 224.1 x 116.64 um (26,139 um2, 1.92:1)
against 262.44 x 128.52 um (33,728.8 um2). RTL, constraints, model, test
cases and testbench are those of release 1.0 (RTL frozen), and the
partitions were rebuilt equal to release 1.0's, file by file, with the
precoder at 74.52 x 49.68 um and the equalizer at 22.14 x 110.16 um.

| Release | Commit | Top die | Area | Records |
|---|---|---|---|---|
| 1.0 | 058e7d5 | 262.44 x 128.52 um | 33,728.8 um2 | runs 8 and 9, `runs/closure_record.rst` |
| 1.1 | 38d5d09 | 224.1 x 116.64 um | 26,139.0 um2 | runs 10 to 12, `runs/release_1_1.rst` |

To rebuild release 1.0, check out commit 058e7d5 in a clone of its own and
run `make signoff`, `make signoff-eco` and `make handoff` there. That
commit's layouts and views rebuilt equal in runs 7 to 9, as `make
compare-rebuild REFERENCE=DIR` shows against another build. Its sign-off
`lock` check compares the project with the limits locked now, whose top
die goal is that of release 1.1 (at most 28,000 um2). At that commit
`signoff lock` fails on `signoff/thp_top.limits.toml` (goal at most
33,729 um2), so no whole run there can give SIGNOFF PASS against today's
locked limits. Whole runs of release 1.0 were not repeated against them.

## Targets and results

The following table gives each target against the measured figure of both
revisions of release 1.1, from run 11 (commit 06f55ec) unless the last
column says otherwise.
Setup is at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty; hold at
every corner with 8 ps.

| Target | Limit | Base (truncation) | Rounding ECO | Source |
|---|---|---|---|---|
| dsp_clk setup | slack >= 0 | precoder +43.5 ps, equalizer +30.9 ps, top +96.9 ps | precoder +43.5 ps, top +96.9 ps | sign-off, slack |
| Hold | slack >= 0 | precoder +6.8 ps, equalizer +9.8 ps, top +8.2 ps | precoder +6.8 ps, top +8.2 ps | sign-off, slack |
| Flat timing across the hierarchy | slack >= 0 | setup +30.9 ps (func slow); hold +7.3 ps (func fast), +7.9 ps (shift fast) | the same figures | own check, flat timing |
| Precoder loop | one cycle | +101.9 ps at SS, loop revision 1 | +101.9 ps at SS, same loop RTL, proved again | sign-off parasitics, runs record 2 |
| Throughput | 4.0 symbols per cycle | 4.0 | 4.0 | bench, workload run |
| Latency, west to east pins | at most 13, equal on all ports | 10 cycles on each of ports 0 to 3, in all ten runs | 10 cycles on each of ports 0 to 3, in all ten runs | bench, top's sign-off runs (hand-off `latency.txt`) |
| Mean output error against the unrounded sample | -- | -0.4958 LSB | +0.0077 LSB | bench, case quantization |
| ECO size | at most 150 cells added, 400 moved | -- | 1 added, 1 removed, 0 moved, 3 nets rerouted | sign-off, frozen |
| Frozen in the ECO | floorplan, clock tree, equalizer, top | -- | pins, outline, clock tree, placement unchanged; top ports, netlist and clock tree unchanged | sign-off, frozen; layout comparison |
| SLVT share | at most 25% | precoder 5.0%, equalizer 4.6%, top 0.1% | precoder 5.0% (the added inverter is LVT) | own check on the final netlists |
| Utilization | precoder 52%, equalizer 58% | 53.4%, 59.3% (after routing) | 53.4% | sign-off, placement |
| Die area | precoder 3,703, equalizer 2,439, top 28,000 um2 | 3,702.2, 2,438.9, 26,139.0 um2 | same | sign-off, goals |
| Outline | about 2:1, long axis west to east | 224.1 x 116.64 um (1.92:1) | same | own layout check, aspect 1.9 to 2.1 |
| Channels between partitions | at most 12 um | 10.8 um | same | own layout check |
| Scan chains | at most 400 flops, one clock each | 3 x 373, 4 x 334, top 357, 356 and 141 | same chains, no flop added | own scan shift simulation |
| Static IR drop | 1.0% a partition, 2.0% top | precoder 0.34%, equalizer 0.26%, top 1.56% (VSS; VDD 1.30%) | precoder 0.34%, top 1.56% | sign-off, ir (estimate: typical-only SRAM view) |
| Bumps | -- | 15 VDD and 12 VSS on the top | same | bump array, `signoff/thp_top.bumps.toml` |
| Power at 1.0 GHz | -- | 70.7 mW in all | 70.7 mW | sign-off, power (estimate) |
| Placed cells | about 110,000 | 42,134 (4 x 7,176, 8,078, 5,352) | same | sign-off, placement |

The design is about 38% of the requirement's cell estimate. The first
synthesis gave a quarter to a third of the planned count at every level,
the feedback filter was taken to the largest accepted size (26 taps), and no
logic was added to reach a size (plan, section 7).

## What is closed and what is open

Closed:

- Specification, reference model and test cases, plan, review table and
  integration notes (`doc/`).
- RTL of every unit at full size, with the loop proved equal to its plain
  form in both revisions (`make loop_proof`, `make eco-loop-proof`).
- The testbench: ten runs checked against its own reference and the model's
  cases, at every level; 100% line and branch coverage; the mutant draws
  catch 30 of 30 in each partition and 28 of 30 at the top.
- Sign-off of both revisions at every level, and the project's own checks:
  scan shift through every chain, four-state reset simulation, flat timing
  in both modes at the slow and fast corners, utilization, outline,
  channels, SLVT share and latency per port.
- The compact outline of release 1.1 (`runs/release_1_1.rst`): the
  floorplan judged at global route, stage times, every figure that moved
  against release 1.0 and its cause, the clock tree against release 1.0,
  the partitions shown equal to release 1.0's, worst paths of every level
  (`runs/worst_paths.rst`), clock trees (`runs/clock_trees.rst`), the
  top's congestion map and the pictures by unit.
- Hand-off views of both revisions with their manifest (`make handoff`).

Open, and listed in the review table, section 3:

- The SRAM timing and power rest on the kit's typical-only view, derated by
  10%, so those figures are estimates.
- The top's DRC runs the deck on 56 of the die's 276 windows of 10 um, the
  same draw at every run; two more draws of 56 windows (seeds 2 and 3)
  passed, with their overlap not counted.
- Three mutants of the top's draw survive; none changes what the pins show.
- A partition's timing view carries its clock insertion without its 5%
  derate. Flat timing covers the paths between the levels.

## Building

The tools named in `tools/README.rst` must be installed. `build/` may be a
link to a folder on a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bump array, unit tests, sources, bench and mutants, synthesis, placed precoder, equivalence, early sign-off, floorplan check |
| `make signoff` | synthesis, layout of every level, the sign-off command on each level, the own checks and the clock tree table, with each stage's time in `build/signoff/stages.txt`; `SIGNOFF_FLAGS=--record` or `--release` |
| `make signoff-eco` | the rounding ECO on the routed precoder, its layout comparison, the sign-off of both ECO configurations and their flat timing, with stage times in `build/eco/stages.txt` |
| `make handoff` | the hand-off views of both revisions and their manifest, in `build/handoff` |
| `make own-checks` | the project's own checks alone |
| `make worst-paths`, `make worst-paths-eco` | the worst-path tables of the last sign-off runs |
| `make clock-trees` | the clock tree table of the final layouts |
| `make compare-rebuild REFERENCE=DIR` | every final file of both revisions against another build |
| `make compare-partitions REFERENCE=DIR` | the partitions' and the ECO precoder's files alone against another build |
| `make floorplan-paths` | the top's write bus, back channel, ring, PCS and DAC paths on fresh global routes, slow and fast |
| `make layout-targets-bad-input` | the outline check run on a widened die, which must fail |
| `make bumps` | the top's supply points from its bump array |

The test command is `bash .ci/run`, which runs `make ci`.

The sign-off command `signoff` is a tool that the project needs: it is
installed with the machine, and only its verdict SIGNOFF PASS counts as
signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `proofs/` | the plain form of the loop and its proof wrapper |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated test cases, and unit tests of the model and the layout comparison |
| `designs/` | design descriptions for sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, macros, power grid and bumps, scan, clock tree and routing scripts |
| `eco/` | the rounding ECO: RTL and bench patch, and the ECO stage |
| `signoff/` | sign-off configurations, locked limits, supply points, pending list |
| `scripts/` | the project's own checks, pictures, tables and hand-off |
| `tools/` | everything that names the installed design tools |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | runs table, run records, sign-off record and tables |
