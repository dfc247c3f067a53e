# =============================================================================
# par_checks.mk  Own checks, tables and stages of the parity derivative
# =============================================================================

PAR_PRECODER := thp_precoder_par
PAR_TOP      := thp_top_par

# The derivative's tables hold the base's equalizer, which its top reuses.
PAR_TABLE_LEVELS := $(PAR_PRECODER) thp_equalizer $(PAR_TOP)

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# Every check runs after one has failed, so that one run lists all misses.
PAR_OWN_CHECKS := $(addprefix scan-shift-,$(PAR_LEVELS)) four-state-par four-state-par-bad-input \
                  $(PAR_FLAT_RUNS) scan-en-$(PAR_PRECODER)-slow scan-en-$(PAR_PRECODER)-fast \
                  $(addprefix layout-targets-,$(PAR_LEVELS)) latency-par check-vt-par \
                  check-spares-par check-spares-par-bad-input

.PHONY: own-checks-par four-state-par four-state-par-bad-input latency-par check-vt-par check-spares-par \
        check-spares-par-bad-input
own-checks-par:
	@passed=0; failed=0; \
	for check in $(PAR_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "own-checks-par: $$check failed"; fi; \
	done; \
	echo "own-checks-par: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state simulation of the top's RTL after reset, with the base's bench
four-state-par:
	@mkdir -p $(OWN)/four_state_par
	$(call simulate,four_state_tb,$(call rtl_files,$(PAR_TOP)) rtl/models/fakeram7_256x34.sv \
	    scripts/cell_models.sv scripts/four_state_par.sv scripts/four_state_tb.sv,$(OWN)/four_state_par/simulation.log) \
	    || { tail -n 20 $(OWN)/four_state_par/simulation.log; exit 1; }
	@grep -h 'unknown$$\|^FOUR STATE' $(OWN)/four_state_par/simulation.log
	@grep -q '^FOUR STATE PASS' $(OWN)/four_state_par/simulation.log

# The same run on a copy of the RTL whose message handler resets its ready
# register to an unknown value, which must fail on bc_ready and nothing else.
# A reset line deleted from the copy is not enough. The synchronized reset is
# unknown for its first cycles, in which the simulator takes the else branch
# of the reset test, so such a register is known before the bench looks. The
# bench also reads none of the parity registers.
PAR_FOUR_STATE_COPY  := $(OWN)/four_state_par_bad_input
PAR_FOUR_STATE_FAULT := rtl/par/thp_msg_handler_par.sv
PAR_FOUR_STATE_LOG   := $(PAR_FOUR_STATE_COPY)/simulation.log

four-state-par-bad-input:
	@rm -rf $(PAR_FOUR_STATE_COPY)
	@mkdir -p $(PAR_FOUR_STATE_COPY)
	cp --parents $(call rtl_files,$(PAR_TOP)) $(PAR_FOUR_STATE_COPY)/
	sed -i "s/^\(      ready_q *<= \)1'b0;$$/\11'bx;/" $(PAR_FOUR_STATE_COPY)/$(PAR_FOUR_STATE_FAULT)
	@test "$$(diff $(PAR_FOUR_STATE_FAULT) $(PAR_FOUR_STATE_COPY)/$(PAR_FOUR_STATE_FAULT) | grep -c '^>')" = 1 \
	    || { echo "four-state-par-bad-input: the ready register's reset was not found in $(PAR_FOUR_STATE_FAULT)"; exit 1; }

	$(call simulate,four_state_tb,$(addprefix $(PAR_FOUR_STATE_COPY)/,$(call rtl_files,$(PAR_TOP))) \
	    rtl/models/fakeram7_256x34.sv scripts/cell_models.sv scripts/four_state_par.sv scripts/four_state_tb.sv, \
	    $(PAR_FOUR_STATE_LOG)) || true
	@grep -h -m 1 ' is ' $(PAR_FOUR_STATE_LOG) || true
	@grep -h 'unknown$$\|^FOUR STATE' $(PAR_FOUR_STATE_LOG) || { tail -n 20 $(PAR_FOUR_STATE_LOG); exit 1; }
	@grep -q '^FOUR STATE FAIL' $(PAR_FOUR_STATE_LOG)
	@grep -q 'ns: bc_ready is ' $(PAR_FOUR_STATE_LOG)
	@! grep ' is ' $(PAR_FOUR_STATE_LOG) | grep -v 'ns: bc_ready is '

# Latency from the testbench runs of the top's last sign-off run
latency-par:
	tclsh scripts/check_latency.tcl $(BUILD)/signoff/$(PAR_TOP)/bench $(LATENCY_CYCLES) $(LATENCY_LIMIT)

# Both netlists of each level must be there, or the check fails.
PAR_VT_NETLISTS := $(foreach level,$(PAR_LEVELS),$(BUILD)/$(level)/synth/$(level).v \
                       $(BUILD)/signoff/$(level)/layout/final.v)

check-vt-par:
	@status=0; for netlist in $(PAR_VT_NETLISTS); do \
	    printf '%s: ' $$netlist; tclsh scripts/check_vt_mix.tcl $$netlist $(VT_LIMIT_PERCENT) || status=1; \
	done; exit $$status

# Spare cells of both levels, and the precoder without one cluster, which
# must fail on reach alone
check-spares-par:
	@$(MAKE) --no-print-directory check-spares SPARE_LEVELS="$(PAR_LEVELS)"

check-spares-par-bad-input:
	@$(MAKE) --no-print-directory check-spares-bad-input SPARE_BAD_LEVEL=$(PAR_PRECODER)

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

PAR_CLOCK_TREES := $(OWN)/clock_trees_par

.PHONY: clock-trees-par
clock-trees-par:
	@$(MAKE) --no-print-directory clock-trees CLOCK_TREES=$(PAR_CLOCK_TREES) \
	    CLOCK_LEVELS="$(PAR_TABLE_LEVELS)" CLOCK_TOP=$(PAR_TOP) CLOCK_PARTITIONS="$(PAR_PRECODER) thp_equalizer" \
	    CLOCK_SRAM=fakeram7_256x34 CLOCK_POWER_GRADES=1.0GHz CLOCK_COMMAND="make clock-trees-par" \
	    CLOCK_TITLE="Clock trees of the parity derivative"
	cp $(PAR_CLOCK_TREES)/clock_trees.rst runs/clock_trees_par.rst

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

PAR_HOLD_TABLE := $(OWN)/hold_buffers_par.txt

.PHONY: hold-buffers-par
hold-buffers-par:
	@$(MAKE) --no-print-directory hold-buffers HOLD_LEVELS="$(PAR_LEVELS)" HOLD_TABLE=$(abspath $(PAR_HOLD_TABLE))
	{ echo "# Written by make hold-buffers-par (scripts/hold_buffers.tcl) at commit $$(git rev-parse --short HEAD)"; \
	  echo "# from the routed layouts of $(PAR_PRECODER) and $(PAR_TOP), timed with their own parasitics at the fast corner."; \
	  echo "# Columns: level, class of the worst hold path through the buffer, buffers, area in um2"; \
	  awk '{ printf "%-4s  %-16s  %-10s  %5d  %9s\n", $$1, $$2, $$3, $$4, $$5 }' $(PAR_HOLD_TABLE); } \
	    > runs/hold_buffers_par.txt

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# At 1.0 GHz alone, from the sign-off runs of both levels and of the base's
# equalizer. The tables are kept as the base's releases keep theirs.
PAR_POWER        := $(abspath $(OWN)/power_par)
PAR_POWER_TABLES := runs/power_release_1_5
PAR_POWER_FLAGS  := POWER_OUT=$(PAR_POWER) POWER_PRECODER=$(PAR_PRECODER) POWER_TOP=$(PAR_TOP) POWER_GRADES=1g0

.PHONY: power-breakdown-par power-breakdown-par-bad-input
power-breakdown-par:
	@$(MAKE) --no-print-directory power-breakdown $(PAR_POWER_FLAGS) \
	    POWER_TITLE="Written by make power-breakdown-par (scripts/power_breakdown.tcl, power_breakdown.py and power_summary.py) from the sign-off runs in build/signoff at commit $$(git rev-parse --short HEAD)"
	@mkdir -p $(PAR_POWER_TABLES)
	cp $(PAR_POWER)/summary.txt $(PAR_POWER_TABLES)/summary.txt
	$(foreach level,$(PAR_TABLE_LEVELS),$(foreach table,classes groups, \
	    cp $(PAR_POWER)/1g0/$(level)/$(table).tsv $(PAR_POWER_TABLES)/$(level)_1g0_$(table).tsv;))

power-breakdown-par-bad-input:
	@$(MAKE) --no-print-directory power-breakdown-bad-input $(PAR_POWER_FLAGS)

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

.PHONY: worst-paths-par
worst-paths-par:
	python3 scripts/worst_paths.py --signoff $(BUILD)/signoff --levels $(PAR_TABLE_LEVELS) --out runs/worst_paths_par.rst

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# As the base's sign-off stages, at 1.0 GHz alone and with the precoder's
# run before the top's, whose run reads the precoder's report.
PAR_STAGES      := synth-par $(addprefix layout-,$(PAR_LEVELS)) $(addprefix signoff-,$(PAR_LEVELS)) \
                   own-checks-par clock-trees-par hold-buffers-par power-breakdown-par power-breakdown-par-bad-input
PAR_STAGE_TIMES := $(BUILD)/signoff/stages_par.txt

.PHONY: signoff-par-all
signoff-par-all:
	@mkdir -p $(BUILD)/signoff
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')" > $(PAR_STAGE_TIMES)
	@$(call run_stages,$(PAR_STAGES),$(PAR_STAGE_TIMES))
