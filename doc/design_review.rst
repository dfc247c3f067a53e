.. ===========================================================================
.. design_review.rst -- review findings of the Naranjilla-THP plan
.. ===========================================================================

============================
Naranjilla-THP design review
============================

1. Scope
========

The plan was worked through with concrete cases before design work began:
pin and area counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. Rows R1 to R11
come from the first review of the plan, rows R12 to R16 from a second one,
rows R17 and R18 from the review of the compact outline of release 1.1,
rows S1 to S4 from the review of the 1.2 GHz speed grade of release 1.2,
rows E1 to E5 from the review of the spare cells and the metal-only
rounding revision of release 1.3, rows P1 to P6 from the review of the
power recovery of release 1.4, rows V1 to V4 from the review of the
parity-protected derivative of release 1.5, rows W1 to W4 from the
review of the derivative's first metal revision A1 of release 1.6, and
rows X1 to X3 from the review of the base precoder's new outline and the
top laid out again around it, in release 1.7, and row Y1 from the review of
the shift mode's constraints, in release 1.8.
Section 3 lists what the sign-off evidence leaves open, with the run that
shows each item.
The last column names the test or run that shows the fix holding. A test
named there is a run of the top-level testbench (``+test=NAME``) unless it
says otherwise.

2. Findings
===========

The following table lists each finding with its failing case and fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The table bank is selected at one stage only. The SRAM address is
       steered at stage 3 and the read data taken at stage 4, so the swap
       symbol is read from one macro and taken from the other, and the
       wrong correction feeds back into every later sample.
     - high
     - The bank select changes in two steps, at stage 3 and at stage 4,
       both driven by the travelling swap flag (specification 4.4, 6).
     - ``swaps``, ``cases`` (case ``swap_traffic``)
   * - R2
     - A shadow write accepted a few cycles before the swap symbol lands
       after the flag has passed, in the now active bank.
     - high
     - A SWAP needs a lead of at least D = 64 symbols; from its acceptance
       until the swap symbol has left equalizer stage 8 the lane's messages
       are rejected (specification 6).
     - ``swaps``, ``cases`` (cases ``swap_traffic``, ``swap_window``)
   * - R3
     - A second swap or a partial update after a swap reactivates stale
       words of the older set.
     - medium
     - One pending swap per lane. The specification states that the shadow
       holds the set before last and that the far end writes the complete
       set before every swap (specification 6).
     - ``swaps``, ``cases`` (case ``swap_window``)
   * - R4
     - A register file on cfg_clk drives 1 GHz logic without a
       synchronizer, and multi-bit status read on cfg_clk can be torn.
     - medium
     - Only the ring node is on cfg_clk. Registers live on dsp_clk behind
       a request and acknowledge handshake (specification 7.2).
     - sign-off crossings check; ``ring``
   * - R5
     - dsp_rst_n alone during ring traffic: the node accepts a write while
       the dsp domain is in reset, and a cut handshake runs twice.
     - medium
     - The dsp reset state is synchronized into cfg_clk, the node answers
       0x02, and the dsp side takes a request only after seeing it low
       (specification 3.2, 7.2).
     - ``dsp_reset``, ``cfg_reset``, ``min_resets``
   * - R6
     - Registers behind clock gates never see the synchronous reset.
     - medium
     - Every gate's enable includes the domain's reset.
     - four-state reset simulation; ``dsp_reset``
   * - R7
     - The rounding ECO has no insertion point, because synthesis removes
       the constant-zero operand bit.
     - medium
     - A kept register bit drives bit 5 of the x[n] operand of P[n] at
       stage 5, so the ECO changes one register input.
     - ECO sign-off of the precoder (runs record, run 6: 1 cell added, 0
       moved)
   * - R8
     - One scan_in and one scan_out cannot carry chains of at most 400
       flops.
     - high
     - Scan vectors at every level, 19 chains at the top
       (specification 9).
     - scan shift simulation; floorplan and scan check in CI
   * - R9
     - The plan's outlines miss the utilization targets.
     - medium
     - Outlines re-derived from synthesis (plan 6).
     - utilization check on each placed partition in CI
   * - R10
     - Half-period partition budgets leave nothing for the top's wires.
     - medium
     - Budgets of 35% to the sender, 30% to the top and 35% to the
       receiver (plan 5).
     - flat timing across the hierarchy; top sign-off port budgets
   * - R11
     - Outputs straight from a register break the rule of a buffer at each
       port, and the ASAP7 scan flop has only QN.
     - low
     - Each partition output leaves a register through one buffer.
     - sign-off electrical check at each partition
   * - R12
     - An incremental update brings back old taps and table words at the
       swap: update 1 sets b5 = 7 and swaps, update 2 writes only b6 and
       swaps, and the active set has the old b5 = 3.
     - medium
     - The specification requires the far end to write the complete set
       before every swap and states the outcome when it does not
       (specification 6).
     - ``swaps``, ``cases`` (case ``swap_window``)
   * - R13
     - The DAC output budget leaves no time for the clock tree: 420 ps
       from the clock pin to the DAC pin, of which the equalizer uses
       380 ps after its own clock.
     - medium
     - Stage 11, a DAC port register at the top's east edge, takes the
       samples from the equalizer one cycle later. Latency grows from 9 to
       10 cycles, under the cap of 13.
     - top sign-off port budgets; every run's latency figure
   * - R14
     - A reset in the middle of a two-word message leaves the back channel
       misframed, because the payload is taken as a header.
     - medium
     - Every 32-bit word is a complete message. A table word is written
       only when both halves for one address have arrived since reset
       (specification 5).
     - ``dsp_reset``
   * - R15
     - A write waiting for one lane's swap holds bc_ready low, so another
       lane's SWAP is read late and rejected.
     - medium
     - The channel never stalls for a closed shadow. Such messages are
       rejected and counted (specification 5.3, 6).
     - ``swaps``, ``cases`` (case ``lane_independence``)
   * - R16
     - A dsp reset during a register read clears the read-data register
       while its acknowledge is still in the synchronizer, and 0x00 is
       returned as good data.
     - medium
     - The read-data register is not reset and is loaded only when an
       access is taken (specification 7.2).
     - ``dsp_reset``
   * - R17
     - A compact top cannot be had by lowering the precoders. At its fixed
       area a precoder with a south band of 2 to 4 rows becomes about
       45 x 82 um, the array and equalizer are then about 220 um wide
       against a die about 107 um high, the west strip takes the die past
       2.1:1, and the precoder's die grows past its 3,703 um2 goal.
     - medium
     - Only the top is floorplanned again. The partitions keep their
       outlines, and the top's height comes out of its own strips: the
       north strip's logic moves to the west strip, and the north and south
       rows shrink to 2.16 um (plan 7.2).
     - top sign-off, goals (die area at most 28,000 um2); own outline
       check (1.9 to 2.1); runs record, run 11
   * - R18
     - Moving the precoder's SRAMs inboard to free height loses the side
       pins, because the pin script closes an edge within 2 um of a macro,
       and leaves two row stubs of 42 um beside them without taps.
     - medium
     - The SRAMs stay flush with the precoder's side edges, and the
       precoder is not laid out again.
     - partition rebuild comparison against release 1.0
       (``make compare-partitions``); runs record, run 11
   * - S1
     - The prepared-term register, whose cone holds tap 2, needs about
       122 ps at 0.833 ns, and no register can move on tap 2's one cycle
       from y[n-1] without lengthening the loop (trial of release 1.1:
       -119.9 ps, loop register -65.4 ps, group sums -123.5 ps).
     - high
     - The trial's paths were chains of adder cells that synthesis builds
       when the clock leaves time. Synthesized and laid out against the
       grade's period, the RTL of release 1.1 meets 0.833 ns, so tap 2
       kept its form and no loop revision was made. The digit-selection
       form of tap 2 stays the plan's next step if a later change needs it.
     - grade trial table, runs 13 and 15; the grade's precoder sign-off;
       loop revision record (slack of the loop and prepared-term registers
       at both periods)
   * - S2
     - The equalizer's product and phase-sum stages both need about
       135 ps at 0.833 ns, and no neighbouring stage has slack to take work.
     - high
     - Synthesis against the grade's period closed the timing (run 15),
       but at 63.5% of the equalizer's core. Stage 8 now registers two pair
       sums of the four products of each phase, and stage 9 adds the two:
       less logic and 240 fewer flops. Proved equal to release 1.1's lane,
       and the locked bench passes.
     - eq-lane-equiv and its bad-input check; trial layout at 0.833 ns
       (run 17); the grade's equalizer sign-off
   * - S3
     - The fixed outlines leave little room for fixes: about 55 um2 and
       81 flops in the precoder, 37 um2 and 264 flops in the equalizer.
     - high
     - A budget of each partition from the placed trial, and fixes that
       replace logic first. The equalizer's change returns area (89 um2
       left) and flops (505 left); the precoder keeps 11 um2 and 81 flops.
       No outline grew.
     - budget table of the grade's runs record; own utilization and scan
       checks; die goals in both grades' sign-off
   * - S4
     - The same layouts closed at 0.833 ns move every figure of the
       1.0 GHz configurations, so their release runs would fail against
       the record of release 1.1.
     - medium
     - All ten configurations are recorded again on the final layouts at
       one commit before the release run.
     - recording run 18 and release run 20 of release 1.2 (run 19 failed
       the top's power record, section 9 of its runs record)

   * - E1
     - Spare flops kept from optimization stop the clock tree builder, and
       a spare flop made after the scan stitch, which takes only flops whose
       clock traces to a port, is in no chain; one with its clock pin open
       stops the stitch.
     - high
     - Only the logic spares and their ties are dont_touch. The spare flops
       are made just before the stitch, after global placement, with their
       clock pin on the clock port's net, so that the tree gives each an
       ungated leaf and the stitch a chain by location. Chains stay at most
       400 flops.
     - own spare check (each spare flop's leaf, clock and chain); scan shift
       through every chain with the spare flops in it (own check); spare
       list in the hand-off; runs 22 and 23
   * - E2
     - The spare count of 1.5% does not give the plan's reach, and the
       precoder's budget breaks: about 13 clusters would be needed at
       15 um against 11 um2 left in its window, and even without any of its
       482 hold buffers the precoder would stay above 54%.
     - high
     - The count follows from a grid at 18 um from a cluster's centre
       (20 um to a spare of each kind), and each partition's hold buffers
       were recovered at their cause before the spares landed: SRAM clocks
       from the tree's root and chains regrouped by clock leaf took the
       precoder from 482 to 142 hold buffers, so with 9 clusters it uses
       53.5% of its core against 54.7%.
     - own spare check (reach by kind, failing with one grid cluster
       removed); own utilization check; hold-buffer table by class in the
       runs record; runs 22 and 23
   * - E3
     - A patch routed by the free router on the routed database cannot fix
       which masks change: it moves neighbouring nets and clock trunks, and
       the reset net that the patch joins would be destroyed and rerouted
       on M2 to M5.
     - high
     - The patch layers are fixed first (V1 to M3) and every other layer is
       held in the frozen comparison. The patch nets are routed in a scratch
       session from the DEF with every other net held as special wiring,
       and the reset net gains a branch instead of being rerouted.
     - both grades' ECO sign-off (frozen with base_layers and the held
       layers); changed shapes by layer in the runs record; runs 22 and 23
   * - E4
     - Tie cells left in place leave their wiring on the rewired pins: the
       cluster tie's branch on the inverter's input would short the reset
       to a constant, and the bias register's tie branch would fight the
       inverter at D.
     - high
     - The patch cuts both tie branches at the pins, and the ECO round
       stops if any tie shape still touches a rewired pin.
     - ECO sign-off: routing and lvs; ``make eco-tie-stop`` (the round
       stopped on a patch that keeps the cluster tie's branch)
   * - E5
     - A spare flop on the nearest leaf may sit behind a clock gate (the
       precoder's coefficient banks, the top's register file), where it
       clocks only on writes and swaps, and a later fix cannot move it.
     - medium
     - Spare flops hang only on the clock port's net, so their leaves have
       no clock gate above them, and the spare list records each flop's
       leaf and clock.
     - own spare check (every spare flop ungated); spare list in the
       hand-off; runs 22 and 23

   * - P1
     - The base counts the SRAMs as logic. The SRAM view charges 1.345 pJ
       on every clock edge whatever the chip enable, plus 0.129 mW of
       leakage, and sign-off adds the fixed 3.0 mW to each, so the eight
       SRAMs take 46.6 of the 69.5 mW (55.7 of 83.3 mW at 0.833 ns). A 10%
       target on the whole would ask for a fifth of the cells' power, and
       the only lever of that size, gating the shadow SRAMs' clocks, would
       save nothing real and use up the SRAM inputs' hold at FF.
     - high
     - The SRAMs are a frozen class: pins and clocks as in release 1.3, and
       no gain counted from a macro. The target is 10% of the cells' power
       of all levels, 22.925 to 20.632 mW at 1.0 GHz and 27.618 to
       24.856 mW at 0.833 ns, fixed from the breakdown before any change.
     - ``make power-breakdown`` on runs 22 and 26, every level and grade,
       classes within 0.001% of sign-off's figure (bad input fails); the
       SRAM class of release 1.4 moves only by the data pins' toggles, in
       microwatts (runs record section 4)
   * - P2
     - The plan's data-path example, multiples of the new sample carried
       down the history, adds about 230 flops to a precoder, past the 1,200
       that three chains allow, and about 84 um2, past the 53.5% cap; a
       transposed filter mixes the banks for 23 symbols after a swap.
     - medium
     - The example is dropped. A data-path change is admitted only within
       72 more flops and release 1.3's area, with every tap term on the
       bank of its symbol, and judged on zero-delay activity before its
       RTL lands.
     - three forms of the filter's products on zero-delay activity (run 24):
       the best fit of area, radix-4 selection of static multiples, took
       the filter's power to 0.727 of release 1.3's but the precoder to
       1,711.6 um2 against 1,643.0 in synthesis, so none landed; the
       precoder has 1,132 flops and 53.48% of its core (run 26)
   * - P3
     - Holding registers on training symbols breaks training and saves
       nothing: the group sums, the table word and the tap-2 and b1
       registers load the zero that passes a training symbol unprecoded.
     - medium
     - Training and bypass clears stay. Gates go on registers whose loaded
       value no cycle reads or that hold on most cycles, such as the write
       bus copies.
     - ``+test=training`` and ``+test=workload`` of the locked testbench
       (run 26); register groups' change rates before and after
       (``runs/power_release_1_3``, ``runs/power_release_1_4``); the gated
       units' proofs against release 1.3 (``make power-proofs``)
   * - P4
     - Every figure of the ten configurations moves with the new layouts,
       so a release run would fail its record check against release 1.3's
       record.
     - minor
     - All ten configurations are recorded again on the final layouts at
       one commit before the release run.
     - run 26 (``--record``) and run 27 (``--release``), both from clean
       checkouts
   * - P5
     - A tree rebuilt for power can lose the SRAMs' early clock, on which
       the SRAM inputs' hold without buffers rests, and the 210 SRAM-class
       hold buffers of release 1.2 would return.
     - minor
     - The SRAM clock buffers stay fed from the tree's root, and the SRAM
       class stays frozen; the precoder keeps release 1.3's tree settings.
     - clock tree table of run 26 (SRAM arrival against the registers at
       FF); hold-buffer table by class of run 26, SRAM class 0
   * - P6
     - A clock gate or hold condition on the bias register would leave the
       rounding revision off after reset, since the patch changes only its
       D input.
     - minor
     - The bias register stays on the free clock, outside every gate.
     - ``u_taps.round_bias_q`` on a free clock in the register groups of run
       26; the rounding revision's bench runs and proofs in runs 26 and 27

   * - V1
     - The locked testbench cannot pass on the derivative. Its ring run
       reads every address and expects the base's map alone, so every
       register that the derivative adds fails it, in the bench, the gate
       simulation and the mutant runs of every derivative level. A parity
       bench beside it as an extra bench would not count at a release.
     - high
     - The derivative has its own top-level testbench and reference
       package, written from its interface specification apart from the
       RTL. It keeps every data-path run and case of the locked bench and
       adds the register map and the parity runs. It is the main bench of
       the four derivative configurations. The locked bench stays the
       base's.
     - the derivative's bench (``parity``, ``power_up``, ``ring``) in the
       bench, gate simulation, coverage and mutant checks of its four
       configurations, runs 29 and 30; the locked bench on the base's ten
   * - V2
     - The top's two ``dsp_clk`` chains hold 369 and 368 flops of 400. The
       register file's parity controls and status add 112 flops and the
       wider write word two more, 851 against 800.
     - medium
     - The derivative's top has a third ``dsp_clk`` chain, with
       ``scan_in`` and ``scan_out`` 20 bits wide on the south edge, and no
       other new port.
     - scan shift simulation and chain check of the derivative's top
       (every chain at most 400 flops on one clock), runs 29 and 30
   * - V3
     - Parity over the data alone misses address faults. A flipped bit of
       the precoder's write address copy writes a good word to the wrong
       address, a flipped bit of a wrapper's read address returns a
       neighbour's good word, and a wrong bank select is missed the same
       way, so a wrong correction feeds every later sample unreported.
     - medium
     - The handler folds the table address into both parity bits, each
       SRAM wrapper folds in its macro index as it writes, and the check
       compares against the read address and macro index carried to
       stage 5 in registers of the check's own.
     - ``make par-fault`` (a read address bit, a read bank select and a
       write address bit forced, flag, count and captured address read
       over the ring) and ``make par-fault-bad-input`` (the fold taken out
       fails it), in CI
   * - V4
     - Injection at the write side leaves bad words behind. Table words
       come only from the far end, so a test needs a far-end update and a
       swap while the control is set, and the bad words return to the
       active bank at every second swap. One such word read by about one
       symbol in 256 saturates the count in about 17 ms, and no clear was
       stated.
     - medium
     - INVERT inverts the expected parity at the checker while it is set,
       so no bad word is written. Writing 1 to the flag clears the flag,
       the count and the captured address together.
     - ``parity`` (injection, saturation at 0xFFFF, clear, captured
       address, controls changed mid-traffic and around swaps)

   * - W1
     - The bench patches of A1 and of the rounding revision do not
       combine. Every committed case ends by reading ``ID``, so all eight
       cases fail on A1, reading 0x7450 against 0x7448. Both patches
       carried the same case folder option, so the second is refused on
       the combined copy and its build stops. The combined configuration
       also needs cases with both changes, and its top would be compared
       with A0's top, which A1 changes.
     - high
     - The case folder option has a patch of its own
       (``case_folder_par.patch``), applied first to every patched copy,
       and ``rounding_par.patch`` keeps only the half step. The model and
       the case generator have an A1 option that combines with rounding,
       and three case sets are committed (``rounding``, ``a1`` and
       ``a1_rounding``). The combined top is compared with the A1 top.
     - ``make sources-a1``, in CI: lock, design and bench of
       ``thp_top_par_a1`` (cases ``a1``) and ``thp_top_par_eco_a1``
       (cases ``a1_rounding``) passed, 16 of 16 bench items each. The
       unit tests hold the three case sets to the generator.
       ``make compare-eco-a1-top`` (DEF the same bytes, GDS different
       below the precoder alone), and gate simulation, coverage (100% of
       lines and branches) and mutants (29 of 30, 19 of 20) of both
       configurations, passed in ``make signoff-a1`` of runs 32 and 33
       (runs record of release 1.6)
   * - W2
     - The patched bench cannot add a run. The derivative's bench has
       twelve runs and the sign-off design check allows twelve at most,
       so a thirteenth fails both A1 configurations.
     - medium
     - No run is added. ``swaps`` expects ``BAD_OPCODE`` held at 0xFFFF
       and floods each ``REJECTED_p`` past it, ``ring`` expects the new
       ``ID`` at every access type, and ``dsp_reset`` expects the counters
       cleared.
     - ``make sources-a1``: the design check counts 12 runs (at most 12)
       in both configurations. ``swaps`` rejects 262,140 messages in
       352 us of simulated time and passes, and the twelve runs take
       14.2 s and 13.2 s of RTL simulation in all, 5.3 s at most for one.
       ``make a1-bench-bad-input``, in CI: the A1 bench fails on the A0
       RTL (``ID`` 0x7448 against 0x7450, ``BAD_OPCODE`` 0x00c7 against
       0xffff) and on A1 RTL whose ``REJECTED_p`` wrap (``REJECTED_0``
       0x0103 against 0xffff), and the A0 bench fails on the A1 RTL
   * - W3
     - ``SWAPS_p`` wrapping cannot be shown by a bench run. A lane accepts
       at most one swap every 77 cycles, so the wrap takes about 5 ms,
       eight times the watchdog, repeated by gate simulation and every
       mutant.
     - medium
     - The wrap is held by the equivalence of the A1 netlist with the
       synthesis of the patched RTL, whose swap counters are untouched,
       and by the connection list of A0 against A1, which must show no
       difference in the swap counters' logic. ``swaps`` reads
       ``SWAPS_p`` below the wrap during the floods.
     - ``make eco-a1-netlist`` (41 connections, every one planned, none
       in the 284 cells of the swap counters' logic) and
       ``make eco-a1-netlist-bad-input`` (a rewired swap gate enable
       fails), and sign-off's equiv and rtl checks of both configurations
       (the A1 netlist proved equal to the synthesis of the patched RTL),
       all passed in ``make signoff-a1`` of runs 32 and 33 (runs record
       of release 1.6)
   * - W4
     - A held counter is cleared only by a dsp reset, which also returns
       the coefficients to their reset values and marks the table banks
       unloaded. At one rejected message a cycle, ``REJECTED_p`` reaches
       0xFFFF in about 65 us and then never changes until that reset. An
       in-service clear needs a new term on each counter's sixteen D
       inputs, beyond the spares.
     - medium
     - 0xFFFF on ``BAD_OPCODE`` and ``REJECTED_p`` is specified as a
       latched alarm (65,535 or more events since the last dsp reset),
       reported as a fault and not read as a rate. An in-service clear
       waits with a metal-programmable ``ID`` for the derivative's next
       base-layer revision.
     - derivative's interface specification, section 8, and integration
       notes, section 8.6; ``swaps`` (each ``REJECTED_p`` read at 0xFFFE,
       0xFFFF and after more events, then cleared by a dsp reset) and
       ``dsp_reset`` of the patched bench, passed in ``make sources-a1``
   * - X1
     - The first plan blamed the DAC paths' hold buffers on a clock skew
       that does not exist. The DAC port registers are ungated and clocked
       at FF at 171.7 ps, inside the equalizer's own register window (about
       150 to 173 ps), so the 110 ps after the equalizer's pin is that
       partition's insertion, which the repair and sign-off both see. The
       equalizer's views are the same files in the flow and in sign-off,
       and a derate on the tree arcs would move the launch earlier and add
       buffers. Either fix of the first plan leaves the 125 buffers.
     - high
     - The 64 paths are timed in the repair's own session after global
       routing (``make dac-repair-view``: the stock step run again from
       the tree's database with the level's own hooks, the paths listed
       just before and after the repair) beside sign-off, endpoint by
       endpoint, and the fixes are made at the differences found. Release
       1.4's top: the paths held by 13.8 ps at worst (22.8 ps on average) at
       FF in the repair's session, none under its 10 ps margin, and the repair padded them to
       about 40 ps with two buffers each (125), since it keeps slack in
       hand at ends that meet the margin narrowly. With that padding off,
       the first layout of release 1.7 took 46 buffers on 44 paths that the
       repair's estimates after global routing read under the margin (4.7
       ps at worst), and sign-off read 26.6 to 40.5 ps with them: those
       estimates priced the tree's trunk nets at 3 to 40% more
       capacitance than the final extraction, and the DAC registers six
       trunk levels down 39 ps late. The top's hook now gives the repair
       after global routing the extraction rules, repairs hold only there
       and without padding, at the same 10 ps margin; the tree is built as
       before (built on the rules it clocked the partitions about 10 ps
       early against the top's registers, and flat timing missed hold at
       the back-channel inputs by 2.2 ps).
     - ``runs/dac_paths.rst`` (the 64 paths of release 1.4, of the two
       attempts and of release 1.7, in the repair's session and at
       sign-off); hold-buffer table by class and per buffer
       (``runs/hold_buffers_1_7.txt``); release record 1.7, section 4
   * - X2
     - Clocking the DAC port registers early breaks other budgets while the
       target reads as met. The top's port delays count from its
       registers' mean clock arrival (about 176 ps at FF), so registers
       clocked about 110 ps earlier miss the dac_sample minimum delay by
       roughly 60 ps at FF, the shift stitches out of them lose as much
       hold, and 64 of 737 registers move the mean by about 10 ps, more
       than bc_data's +7.1 ps. The repair would buffer the ports and
       stitches instead, and a functional-class count would not show it.
       A change in the shared hooks would also rebuild the derivative's
       top, which holds the same registers.
     - high
     - The DAC port registers keep their clock inside the top's register
       window; no clock is moved. The fix is in the base top's own hooks
       (``flow/thp_top/cts_prepare.tcl`` and ``repair_settings.tcl``,
       named in ``flow/thp_top/config.mk``), which source the shared
       hooks and then the top's setting; the derivative's top and the
       partitions read the shared hooks alone. The count takes every hold
       buffer on the 64 paths, at the dac_sample ports and on the
       stitches out of the DAC port registers.
     - Sign-off of ``thp_top`` and ``thp_top_1g2`` (hold of the DAC data
       pins and of the dac_sample ports at FF in func and shift, setup at
       SS in both grades, in ``runs/dac_paths.rst``); the hold-buffer
       table by class (port, scan, functional); ``make compare-unchanged``
       against release 1.6's build (the derivative's files and the
       equalizer's equal)
   * - X3
     - The lock change breaks every earlier commit, not only the base. The
       lock check compares every locked file with the project's copy, so
       at release 1.5's and 1.6's commits the precoder's die goal (3,703
       against 3,900 um2) fails all configurations, including the
       derivative's A0 and A1, and the README's statement that release
       1.5's commit passes today's lock becomes false.
     - medium
     - No commit before release 1.7 passes today's lock, for either
       product. A0 and A1 are signed off again at release 1.7's commit,
       their files and the equalizer's shown equal to release 1.6's by a
       rebuild comparison limited to them (``make compare-unchanged``,
       45 files), and the README's statements are corrected.
     - The release run of all sixteen configurations with ``--release``;
       ``make compare-unchanged`` against release 1.6's build (run 33)
   * - Y1
     - Sign-off timed ``scan_en`` in no mode. Every functional file held it
       at 0 and every shift file at 1 by case analysis, so no path started
       at it (``report_checks -from scan_en`` in shift: no paths found) and
       the setup and hold of its tree to every scan flop's enable and every
       clock gate's test enable were checked at no corner on the routed,
       extracted layouts. Only the layout flow timed it, in the functional
       mode with the case analysis removed.
     - high
     - The shift files of all five levels leave ``scan_en`` free, with the
       mode's port budget (65% of 5.0 ns outside the partitions, 20% at
       the top, minimum 0), so its paths are timed for setup and hold at
       every corner in every configuration, and the data paths at 5.0 ns
       as well. At the top it takes its budget against ``cfg_clk`` too, so
       that the enables of the ``cfg_clk`` flops are timed, not only
       bounded as a crossing. The layouts needed no change.
     - Sign-off of all sixteen configurations; the own listings of the
       worst paths from ``scan_en`` (flat shift runs of every
       configuration, ``scan-en-LEVEL-CORNER`` for each partition) and
       their bad input ``flat-timing-shift-bad-input`` (the case analysis
       put back), which fails

3. Limits of the evidence
=========================

The following items could be taken for faults by a reader of the sign-off
reports. None of them fails a check, and each is stated with the run that
shows it and the reason why it is accepted.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - No.
     - Item
     - Why it stands
     - Shown by
   * - L1
     - The SRAM (fakeram7_256x32) has a typical-only timing view. Sign-off
       derates it by 10% at the slow corner and uses it at the fast corner
       too, and takes 3 mW for each SRAM in the IR drop.
     - It is the only view that the kit gives. In func mode the paths
       into the SRAM keep at least 665 ps of setup slack at SS, and their
       hold slack at FF is at least 14.8 ps against the view's 50 ps hold
       requirement, so a 10% error in that requirement takes 5 ps. The
       timing and IR figures that depend on the view are stated as
       estimates.
     - runs 8 and 11, precoder sign-off: timing, ir
   * - L2
     - The top's DRC runs the deck on 56 of the die's 276 windows of
       10 um (release 1.0: 71 of 351), the same draw at every run.
     - The sign-off command samples any die of more than 36 windows, and
       its default draw is the same at every run. Two more draws of 56
       windows (seeds 2 and 3) passed as well; their overlap with the
       default draw was not counted. The router reports no violation over
       the whole die, and the partitions are checked on 36 of 40 and on all
       36 of their windows.
     - run 11, top sign-off: drc; the top of run 11 with ``--only drc
       --seed 2`` and ``--seed 3``; release 1.0: runs 7 and 8
   * - L3
     - Three mutants of the top's draw survive the testbench in release
       1.1: the clock pin of one coefficient clock gate inverted, bit 1 of
       the reset value of the precoder's filter history inverted, and the
       equalizer's sample history left out of reset. In release 1.2 the
       draw, on the changed lane, leaves two of these kinds: the clock pin
       of a precoder coefficient clock gate inverted, and lane 0's sample history
       left out of reset (29 of 30 caught, 19 of 20 in control logic).
     - No pin can show them. The inverted gate clocks shadow coefficient
       registers half a cycle early or late, and they are read only after
       a swap that lies at least 64 symbols after the write. Each history
       is shifted out within 26 symbols (precoder) or 4 symbols
       (equalizer) of reset, while every coefficient that meets it is
       still at its reset value (0 for the feedback taps, 0 beside the
       main tap of the equalizer), and a new set can take effect only
       through a swap at least 64 symbols later. The partitions' own draws
       catch all of their mutants.
     - runs 8, 11 and 18, top sign-off: mutants
   * - L4
     - A partition's timing view carries its clock insertion without the
       5% derate of its own sign-off, so the top sees each partition's
       register window about 5% narrower than it is.
     - The view writer cannot carry the derate into the tree arcs: views
       of the equalizer at the fast corner written with and without the
       sign-off's derates have the same tree arcs (83.1 to 112.8 ps),
       while their setup, hold and clock-to-output arcs differ (release
       1.3 layout). The integration notes (section 7.2) give the
       correction that a user must apply (maximum arcs times 1.05,
       minimum arcs times 0.95). The top's paths into and out of the
       partitions are timed flat as well, with every level's netlist,
       parasitics and derates, and pass at the slow and fast corners in
       both modes.
     - runs 8 and 11, clock tree table; own check, flat timing; the two
       views written from run 22's equalizer
   * - L5
     - Two markers each of M8.S.8 and M8.S.6 lie along the top's north and
       south edges (release 1.0: one M8.S.8 marker in the south rows),
       among the markers that sign-off counts as stock and does not judge.
       They are not on the top's straps: the grid generator draws an M8
       strip 0.2 um wide of each net along each edge, 40 nm apart, to join
       the core grid's M7 stubs in the north and south rows (between the
       partitions' halo and the core edge, 1.18 um) to M9, since no M8
       strap crosses those rows. It draws none without the partitions'
       grids, without the M7 columns or without M9. Straps of both nets
       that those stubs can reach need 1 um between them (M8.S.8) and
       cannot fit in 1.18 um: with edge straps of 0.12 um added to the
       grid, the generator still drew its strips between them (trial on
       run 17's floorplan). Removing them needs the M7 columns kept out of
       those rows, which one grid over the whole core cannot do; not done
       in release 1.2. The stock-marker count of the top is not zero for other
       reasons too: eleven more classes (36,942 markers in release 1.1,
       among them LIG.S.4-5, M1.S.2 and the via rules V2 to V7) are classes
       that stock blocks break as well; where each of their markers lies
       was not examined.
     - Stock blocks break the same rules, and the sign-off command lists
       these classes as not judged on this kit.
     - runs 8, 11 and 18, top sign-off: drc_stock_markers
   * - L6
     - The rounding revision's frozen comparison holds every layer outside
       V1 to M3 but excepts four nets by name (the reset register's
       ``QN`` net, the two tie nets and the new net), on which it counts
       two V1 vias added and two removed as changes on M1.
     - The comparison takes a via as a shape on every layer of its
       definition, and VIA12 carries an M1 enclosure. Each of the four vias
       stands on a cell pin whose own M1 covers that enclosure, so no M1
       mask shape changes: the project's comparison of every mask layer of
       the base and ECO layouts finds M1 and every other held layer equal,
       and fails on a copy with one M1 shape added. The names are those of
       the base netlist, so a base built with other names fails the check
       until the list follows it.
     - run 22, ECO sign-off: frozen (23 of 23, with the exception's note);
       ``make eco-masks`` and ``make eco-masks-bad-input``, run 22
