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
revision (an ECO on the routed precoder) rounds it half up.

![Top level, placed cells coloured by unit](doc/images/thp_top.png)

## Status

**Release 1.2 is commit df99c3b: the 1.2 GHz speed grade.** At that
commit, on a clean checkout (run 20), `make signoff` and `make signoff-eco`
with `--release` and `make handoff` ran end to end, and all ten
configurations give **SIGNOFF PASS** on one set of layouts: at 1.0 GHz
`thp_precoder`, `thp_equalizer`, `thp_top`, `thp_precoder_eco` and
`thp_top_eco`, and at 1.2 GHz (dsp_clk at 0.833 ns) `thp_precoder_1g2`,
`thp_equalizer_1g2`, `thp_top_1g2`, `thp_precoder_eco_1g2` and
`thp_top_eco_1g2`. Every figure met the record of run 18 (commit 3fafe5a,
the same steps with `--record`), whose `runs/signoff.csv` is committed, and
every layout and view was rebuilt equal to run 18's. The project's own
checks pass (15 of 15, flat timing at both periods among them), and
`signoff/pending` is empty. The RTL of the grade is frozen at commit
6ccd10c (plan, section 8.1): the equalizer lane registers two pair sums of
its tap products in place of the four products; every other unit is that
of release 1.1. The commits after the release change only documents.

**Release 1.1 is commit 38d5d09** (runs 10 to 12): the compact outline,
signed off at 1.0 GHz. Release 1.2 keeps its top floorplan, the
partitions' outlines and pin positions, and its die of 224.1 x 116.64 um.

| Release | Commit | Top die | Area | Records |
|---|---|---|---|---|
| 1.0 | 058e7d5 | 262.44 x 128.52 um | 33,728.8 um2 | runs 8 and 9, `runs/closure_record.rst` |
| 1.1 | 38d5d09 | 224.1 x 116.64 um | 26,139.0 um2 | runs 10 to 12, `runs/release_1_1.rst` |
| 1.2 | df99c3b | 224.1 x 116.64 um | 26,139.0 um2 | runs 13 to 20, `runs/release_1_2.rst` |

To rebuild an earlier release, check out its commit in a clone of its own
and run `make signoff`, `make signoff-eco` and `make handoff` there. The
sign-off `lock` check compares a project with the limits locked now: at
release 1.0's commit it fails on the top's limits file (die goal at most
33,729 um2 against today's 28,000), and at release 1.1's commit
`signoff lock` fails because the grade's three limits files, which the
lock now lists, are missing (seen on a clone of 38d5d09), so no whole run
at those commits can give SIGNOFF PASS against today's lock. Whole runs of the
earlier releases were not repeated against it.

## Targets and results

The following table gives each target against the figures of run 18
(commit 3fafe5a, clean checkout, `--record`) for both grades; the release
run 20 met every one of them. The rounding
revision's figures equal the base revision's wherever the table gives one
figure. Setup is at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty;
hold at every corner with 8 ps.

| Target | Limit | 1.0 GHz | 1.2 GHz (0.833 ns) | Source |
|---|---|---|---|---|
| dsp_clk setup | slack >= 0 | precoder +112.5 ps (ECO +112.4), equalizer +150.3 ps, top +215.3 ps | precoder +31.7 ps, equalizer +25.9 ps, top +48.3 ps | sign-off, slack |
| Hold (FF) | slack >= 0 | precoder +7.5 ps, equalizer +8.9 ps, top +7.9 ps | the same layouts and figures | sign-off, slack |
| Flat timing across the hierarchy | slack >= 0 | setup +192.9 ps (func slow); hold +7.5 ps (func fast), +6.8 ps (shift fast) | setup +25.9 ps (func slow), hold +7.5 ps (func fast) | own check, flat timing, both revisions |
| Precoder loop | one cycle | +231.5 ps at SS, loop revision 1 | +64.5 ps; prepared-term register +34.5 ps | sign-off parasitics, runs record 2 |
| Throughput | 4.0 symbols per cycle | 4.0 | 4.0 | bench, workload run |
| Latency, west to east pins | at most 13, equal on all ports | 10 cycles on each of ports 0 to 3, in all ten runs | same RTL and bench | bench; own latency check |
| Mean output error against the unrounded sample | -- | base -0.4958 LSB, rounding +0.0077 LSB | same | bench, case quantization |
| ECO size | at most 150 cells added, 400 moved | 1 added, 1 removed, 0 moved, 3 nets rerouted | same ECO database | sign-off, frozen |
| Frozen in the ECO | floorplan, clock tree, equalizer, top | pins, outline, clock tree, placement unchanged; top ports, netlist and clock tree unchanged | same | sign-off, frozen; layout comparison |
| SLVT share | at most 25% | precoder 17.6%, equalizer 14.8%, top 2.9% | same layouts | own check on the final netlists |
| Utilization | precoder 52%, equalizer 58% | 54.7%, 57.1% (after routing) | same | sign-off, placement; own check within 3 points |
| Die area | precoder 3,703, equalizer 2,439, top 28,000 um2 | 3,702.2, 2,438.9, 26,139.0 um2 | same | sign-off, goals |
| Outline | about 2:1, long axis west to east | 224.1 x 116.64 um (1.92:1) | same | own layout check, aspect 1.9 to 2.1 |
| Channels between partitions | at most 12 um | 10.8 um | same | own layout check |
| Scan chains | at most 400 flops, one clock each | precoder 3 x 373, equalizer 4 x 273 to 274, top 356, 357 and 141 | same | own scan shift simulation |
| Static IR drop | 1.0% a partition, 2.0% top | precoder 0.34%, equalizer 0.19%, top 1.52% (VSS; VDD 1.20%) | precoder 0.41%, equalizer 0.23%, top 1.81% (VSS; VDD 1.43%) | sign-off, ir (estimate: typical-only SRAM view, 3 mW and 3.6 mW an SRAM) |
| Bumps | -- | 15 VDD and 12 VSS on the top | same | bump array, `signoff/thp_top.bumps.toml` |
| Power | -- | 70.8 mW in all | 85.0 mW in all | sign-off, power (estimate) |
| Placed cells | about 110,000 | 42,829 (4 x 7,436, 8,059, 5,026) | same | sign-off, placement |

The design is about 39% of the requirement's cell estimate. The first
synthesis gave a quarter to a third of the planned count at every level,
the feedback filter was taken to the largest accepted size (26 taps), and no
logic was added to reach a size (plan, section 7).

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
- Hand-off views of both revisions and both grades with their manifest
  (`make handoff`).

Open, and listed in the review table, section 3, or the runs record:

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
  sample history (lane 0). The testbench is locked; the review table (L3)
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
- A partition's timing view carries its clock insertion without its 5%
  derate. Flat timing covers the paths between the levels.

## Building

The tools named in `tools/README.rst` must be installed. `build/` may be a
link to a folder on a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: bump array, unit tests, sources, bench and mutants, synthesis, placed precoder, equivalence of the placed precoder and of the synthesized equalizer, the equalizer lane's proof against release 1.1 and its bad-input check, early sign-off of both grades, floorplan check |
| `make signoff` | synthesis, layout of every level, the sign-off command on each level in both grades (the two runs of a level side by side), the own checks and the clock tree table, with each stage's time in `build/signoff/stages.txt`; `SIGNOFF_FLAGS=--record` or `--release` |
| `make signoff-eco` | the rounding ECO on the routed precoder, its layout comparison, the sign-off of the four ECO configurations (both grades) and their flat timing at both periods, with stage times in `build/eco/stages.txt` |
| `make handoff` | the hand-off views of both revisions, the grade's constraints of each, and their manifest, in `build/handoff` |
| `make own-checks` | the project's own checks alone |
| `make worst-paths`, `make worst-paths-eco` | the worst-path tables of the last sign-off runs at 1.0 GHz |
| `make worst-paths_1g2`, `make worst-paths-eco_1g2` | the same at 0.833 ns |
| `make grade-trial` | the layouts in the build timed at 0.833 ns, failing endpoints by class |
| `make eq-lane-equiv`, `make eq-lane-equiv-bad-input` | the equalizer lane against release 1.1 (open tools), and the same on a wrong lane, which must fail |
| `make eq_lane_proof` | the same claim given to the equivalence checker; it gives no answer and fails (listed open) |
| `make loop_proof`, `make eco-loop-proof` | the loop against its plain form, in each revision |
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
| `proofs/` | the plain form of the loop and its proof wrapper; release 1.1's equalizer lane and the lane proof |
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
