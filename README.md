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
(`thp_top`), with eight SRAMs in all.

![Routed top level](doc/images/thp_top.png)

## Status

Every level is synthesized, placed, routed and streamed to GDS from the
committed scripts, and every level gives **SIGNOFF PASS** in the sign-off
command's whole run: `thp_precoder` (27 checks), `thp_equalizer` (26) and
`thp_top` (29, with both partitions as hardened blocks). The project's own
checks pass as well (`make own-checks`). `signoff/pending` is empty.

RTL freeze is declared at this commit. The die outline at freeze is
262.44 x 128.52 um (33,728.8 um2), with the precoder at 74.52 x 49.68 um
and the equalizer at 22.14 x 110.16 um. Later RTL changes need a reason from
a report, a review finding or a failing test.

The rounding ECO on the precoder master (`eco/`, `make eco`) is a scripted
stage on the signed-off routed precoder: one tie cell is replaced by an
inverter in the same site (1 cell added, 1 removed, 0 moved, 3 nets
rerouted). Its sign-off run passes 29 checks with the frozen pins, outline,
clock tree and placement unchanged, but has no record row yet, and the
top's ECO run has not been made, so the ECO revision is not signed off.

## Targets and results

The figures come from the sign-off runs of run 4 and run 5 (`runs/runs.rst`),
on the layouts of commit f52327e for the partitions and of commit a7e0327
for the top.

| Target | Limit | Measured | Source |
|---|---|---|---|
| dsp_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 | precoder +43.5 ps, equalizer +30.9 ps, top +95.6 ps | sign-off, slack |
| Hold at every corner, 8 ps uncertainty | slack >= 0 | precoder +6.8 ps, equalizer +9.8 ps, top +10.3 ps | sign-off, slack |
| Flat timing across the hierarchy | slack >= 0 | func slow setup +30.9 ps; hold +7.3 ps (func fast) and +7.0 ps (shift fast) | own check, flat timing |
| Precoder loop | one cycle | +101.9 ps at SS | sign-off parasitics, loop revision 1 |
| Throughput | 4.0 symbols per cycle | 4.0 | bench, workload run |
| Latency, west to east pins | at most 13, equal on all ports | 10 on every port and run | bench, every run |
| SLVT share | at most 25% | precoder 5.0%, equalizer 4.6%, top 0.1% | own check on the final netlists |
| Utilization | precoder 52%, equalizer 58% | 53.4%, 59.3% (after routing) | sign-off, placement |
| Channels between partitions | at most 12 um | 10.8 um | own layout check |
| Scan chains | at most 400 flops, one clock each | 3 x 373, 4 x 334, top 357, 356 and 141 | own scan shift simulation |
| Outline | about 2:1, long axis west to east | 262.44 x 128.52 um (2.04:1) | sign-off, placement |
| Static IR drop | 1.0% a partition, 2.0% top | precoder 0.34%, equalizer 0.26%, top 1.19% | sign-off, ir (estimates: typical-only SRAM view) |
| Power at 1.0 GHz | -- | 70.5 mW in all | sign-off, power (estimate) |
| Placed cells | about 110,000 | 41,446 (4 x 7,176, 8,078, 4,664) | sign-off, placement |

The design is about 38% of the requirement's cell estimate. The first
synthesis gave a quarter to a third of the planned count at every level,
the feedback filter was taken to the largest accepted size (26 taps), and no
logic was added to reach a size (plan, section 7).

## What is closed and what is open

Closed:

- Specification, reference model and test cases, plan, review table and
  integration notes (`doc/`).
- RTL of every unit at full size, with the loop proved equal to its plain
  form (`make loop_proof`).
- The testbench: ten runs checked against its own reference and the model's
  cases; 100% line and branch coverage; mutants 30 of 30 and 18 of 20 in
  control logic. Three survivors change nothing that can be seen at the
  pins: one clock gate clocked on the falling edge (its registers are shadow
  coefficients, read only after a swap at least 64 cycles later) and the
  reset values of two filter histories, which meet only zero coefficients.
- Sign-off of every level, and the project's own checks: scan shift through
  every chain, four-state reset simulation, flat timing in both modes at the
  slow and fast corners, utilization, channels, SLVT share and latency.

Open:

- Sign-off of the rounding ECO: the precoder's ECO run needs its record row
  (`--record`), and the top's ECO configuration (`signoff/thp_top_eco.toml`)
  has not had its whole run.
- `make signoff` from a clean checkout has not been run end to end; each of
  its steps has been run on this tree, and a clean checkout rebuilt every
  final DEF identical to the signed-off ones.
- The latency check of `make own-checks` reads the per-port lines that the
  bench prints since commit b4882dd; the top's signed-off bench
  logs predate them, so that check passes only after the next whole run
  (it passed on a fresh bench run, all four ports 10 cycles).
- The SRAM timing and power rest on the kit's typical-only view, derated by
  10%, so those figures are estimates.

## Building

The tools named in `tools/README.rst` must be installed. `build/` may be a
link to a folder on a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: sources, bench and mutants, synthesis, placed precoder, equivalence, early sign-off, floorplan check |
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level |
| `make layout` | clock tree, routing, GDS and views of every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the project's own checks |
| `make own-checks` | the project's own checks alone |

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
| `tests/cases/` | generated test cases |
| `designs/` | design descriptions for sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree and routing scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the installed design tools |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | runs table and run records |
