# =============================================================================
# Makefile  Naranjilla-THP build, checks and sign-off
# =============================================================================

LEVELS     := thp_precoder thp_equalizer thp_top
PARTITIONS := thp_precoder thp_equalizer
BUILD      := build
THREADS    := 4

# Parity derivative, built beside the base on the base's equalizer
PAR_LEVELS := thp_precoder_par thp_top_par

# Suffix of the 1.2 GHz speed grade's configurations and constraints
GRADE      := _1g2

.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# -----------------------------------------------------------------------------
# Content of sources
# -----------------------------------------------------------------------------

# Targets depend on a stamp of each source's content, which is rewritten only
# when the content changes. A fresh checkout or a touched file, whose date
# alone is new, then redoes no stage.
STAMPS  := $(BUILD)/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(patsubst $(CURDIR)/%,%,$(abspath $(1)))))

# Stamps made only through pattern rules would count as intermediate files
# and be deleted at the end of a run.
.PRECIOUS: $(STAMPS)/%.sha256

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# RTL of a level as its design description lists it, without the simulation
# models of macros.
rtl_files = $(filter-out rtl/models/%,$(shell python3 scripts/design_files.py designs/$(1).json))

# The layout flow takes the synthesized netlists from where synthesis puts
# them, under the same relative names, and builds beside them. It times the
# functional mode with scan_en free, so shift paths are repaired as well.
$(foreach level,$(LEVELS) $(PAR_LEVELS),$(eval $(level)_NETLIST := $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS) $(PAR_LEVELS),$(eval $(level)_SDC := $(abspath constraints/$(level).flow.sdc)))
LAYOUT_BUILD   := $(abspath $(BUILD))
LAYOUT_THREADS := $(THREADS)

include tools/tools.mk
include tools/loop_proof.mk
include tools/eq_lane_proof.mk
include tools/power_proof.mk
include tools/par_proof.mk
include tools/simulation.mk
include flow/flow.mk
include eco/eco.mk
include eco/eco_par.mk
include eco/eco_a1.mk
include scripts/handoff.mk
include scripts/spares.mk
include scripts/power.mk
include scripts/compare_layouts.mk
include scripts/dac_view.mk
include tests/par_fault.mk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth synth-par
synth: $(BUILD)/synth/cell_counts.txt
synth-par: $(foreach level,$(PAR_LEVELS),$(BUILD)/$(level)/synth/$(level).v)

$(BUILD)/synth/cell_counts.txt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
	@mkdir -p $(@D)
	cat $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/cell_counts.txt) > $@

# -----------------------------------------------------------------------------
# Equalizer lane against release 1.1
# -----------------------------------------------------------------------------

# The lane of this revision registers pair sums of its products where the
# lane of release 1.1 registered the products. The proof pairs the two lanes'
# signals by name and proves every pair equal by induction (open tools).
EQ_LANE_EQUIV := $(BUILD)/eq_lane_equiv

.PHONY: eq-lane-equiv eq-lane-equiv-bad-input
eq-lane-equiv:
	@mkdir -p $(EQ_LANE_EQUIV)
	LANE=rtl/thp_eq_lane.sv yosys -q -l $(EQ_LANE_EQUIV)/equiv.log -c proofs/eq_lane_equiv.tcl > /dev/null 2>&1 \
	    || { grep -h 'Unproven\|ERROR' $(EQ_LANE_EQUIV)/equiv.log | tail -n 5; exit 1; }
	@grep -h 'are proven and' $(EQ_LANE_EQUIV)/equiv.log

# A lane whose high pair sum subtracts tap 3's product must fail the proof.
eq-lane-equiv-bad-input:
	@mkdir -p $(EQ_LANE_EQUIV)
	sed "s/17'(product\[h\]\[2\]) + 17'(product\[h\]\[3\])/17'(product[h][2]) - 17'(product[h][3])/" \
	    rtl/thp_eq_lane.sv > $(EQ_LANE_EQUIV)/bad_lane.sv
	@if cmp -s rtl/thp_eq_lane.sv $(EQ_LANE_EQUIV)/bad_lane.sv; then echo "the bad lane equals the lane"; exit 1; fi
	@if LANE=$(EQ_LANE_EQUIV)/bad_lane.sv yosys -q -l $(EQ_LANE_EQUIV)/bad.log -c proofs/eq_lane_equiv.tcl \
	    > /dev/null 2>&1; then echo "eq-lane-equiv passed a bad lane"; exit 1; fi
	@grep -h 'unproven .equiv cells' $(EQ_LANE_EQUIV)/bad.log | tail -n 1
	@echo "eq-lane-equiv-bad-input: the bad lane fails the proof, as it should"

# -----------------------------------------------------------------------------
# Sign-off checks on sources and constraints
# -----------------------------------------------------------------------------

# Each run of the sign-off command gets a folder of its own, which it empties.
# Whole runs take SIGNOFF_FLAGS as well, for instance --record or --release,
# and run on a fixed number of threads of their own.
SIGNOFF         := signoff run -j $(THREADS)
SIGNOFF_THREADS := 8
SIGNOFF_FLAGS   ?=
SIGNOFF_WHOLE   := signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# The early checks judge each level's constraints in both grades.
EARLY_CONFIGS := $(LEVELS) $(addsuffix $(GRADE),$(LEVELS))

.PHONY: sources early $(addprefix sources-,$(LEVELS)) $(addprefix early-,$(EARLY_CONFIGS))
sources: $(addprefix sources-,$(LEVELS))
early: $(addprefix early-,$(EARLY_CONFIGS))

# The top's design holds every module, so its coverage and its mutant draw
# cover the whole RTL; the partitions are tested where they stand, by the
# same bench.
SOURCE_CHECKS_thp_top       := lock,design,bench,coverage,mutants
SOURCE_CHECKS_thp_precoder  := lock,design,bench
SOURCE_CHECKS_thp_equalizer := lock,design,bench

# The derivative's top carries its own bench's coverage and mutant draw
SOURCE_CHECKS_thp_top_par      := lock,design,bench,coverage,mutants
SOURCE_CHECKS_thp_precoder_par := lock,design,bench

.PHONY: sources-par early-par $(addprefix sources-,$(PAR_LEVELS)) $(addprefix early-,$(PAR_LEVELS))
sources-par: $(addprefix sources-,$(PAR_LEVELS))
early-par: $(addprefix early-,$(PAR_LEVELS))

$(addprefix sources-,$(LEVELS) $(PAR_LEVELS)): sources-%:
	$(SIGNOFF) signoff/$*.toml --only $(SOURCE_CHECKS_$*) --out $(BUILD)/early/$*/sources

# The precoder is placed in CI, so its constraints are judged on the placed
# layout with its taps. The other levels use their placed layout where one
# is newer than their synthesized netlist, and else the netlist itself.
early-thp_precoder early-thp_precoder$(GRADE): early-%: $(thp_precoder_RESULTS)/3_place.def
	$(SIGNOFF) signoff/$*.toml --early $< --out $(BUILD)/early/$*/constraints

define EARLY_LEVEL
early-$(2): $($(1)_NETLIST)
	placed=$($(1)_RESULTS)/3_place.def; input=$$<; \
	if [ $$$$placed -nt $$< ]; then input=$$$$placed; fi; \
	$(SIGNOFF) signoff/$(2).toml --early $$$$input --out $(BUILD)/early/$(2)/constraints
endef

$(foreach level,thp_equalizer thp_top,$(eval $(call EARLY_LEVEL,$(level),$(level))))
$(foreach level,thp_equalizer thp_top,$(eval $(call EARLY_LEVEL,$(level),$(level)$(GRADE))))
$(foreach level,$(PAR_LEVELS),$(eval $(call EARLY_LEVEL,$(level),$(level))))

# -----------------------------------------------------------------------------
# Placed precoder
# -----------------------------------------------------------------------------

# The globally placed precoder fails at an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
.PHONY: check-placed
check-placed: $(thp_precoder_RESULTS)/3_3_place_gp.def $(thp_precoder_RESULTS)/settings.txt
	@mkdir -p $(BUILD)/early/thp_precoder
	LEVEL=thp_precoder STAGE_ODB=$(thp_precoder_RESULTS)/3_3_place_gp.odb \
	    STAGE_SDC=$(thp_precoder_SDC) SETTINGS=$(thp_precoder_RESULTS)/settings.txt \
	    REPORT_DIR=$(BUILD)/early/thp_precoder \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) scripts/check_placed.tcl \
	    > $(BUILD)/early/thp_precoder/check_placed.log 2>&1 \
	    || { cat $(BUILD)/early/thp_precoder/check_placed.log; exit 1; }
	@tail -n 5 $(BUILD)/early/thp_precoder/check_placed.log

# -----------------------------------------------------------------------------
# Vt mix
# -----------------------------------------------------------------------------

# SLVT may take at most 25% of the cells at every level. The synthesized
# netlists are checked, and so is each level's final netlist once sign-off
# has written it.
VT_LIMIT_PERCENT := 25
VT_NETLISTS      := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v \
                        $(wildcard $(BUILD)/signoff/$(level)/layout/final.v))

.PHONY: check-vt
check-vt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
	@status=0; for netlist in $(VT_NETLISTS); do \
	    printf '%s: ' $$netlist; tclsh scripts/check_vt_mix.tcl $$netlist $(VT_LIMIT_PERCENT) || status=1; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------

# The top's sign-off reads its supply points from a file written from the
# same bump array as the power grid. The check fails when the two differ.
BUMP_ARRAY   ?= flow/thp_top/bumps.tcl
BUMP_SOURCES := signoff/thp_top.bumps.toml
bump_sources  = python3 scripts/bump_sources.py --bumps $(BUMP_ARRAY) --config flow/thp_top/config.mk --out $(1)

.PHONY: bumps check-bumps check-bumps-par
bumps:
	$(call bump_sources,$(BUMP_SOURCES))
	$(bump_sources_par) --out $(BUMP_SOURCES_PAR)

check-bumps:
	@mkdir -p $(BUILD)/bumps
	$(call bump_sources,$(BUILD)/bumps/thp_top.bumps.toml)
	@cmp -s $(BUILD)/bumps/thp_top.bumps.toml $(BUMP_SOURCES) \
	    || { echo "$(BUMP_SOURCES) differs from what $(BUMP_ARRAY) gives: run make bumps"; exit 1; }
	@echo "$(BUMP_SOURCES) matches $(BUMP_ARRAY)"

# The parity top has a bump array of its own over its wider die.
BUMP_SOURCES_PAR := signoff/thp_top_par.bumps.toml
bump_sources_par := python3 scripts/bump_sources.py --bumps flow/thp_top_par/bumps.tcl \
                    --config flow/thp_top_par/config.mk --level thp_top_par

check-bumps-par:
	@mkdir -p $(BUILD)/bumps
	$(bump_sources_par) --out $(BUILD)/bumps/thp_top_par.bumps.toml
	@cmp -s $(BUILD)/bumps/thp_top_par.bumps.toml $(BUMP_SOURCES_PAR) \
	    || { echo "$(BUMP_SOURCES_PAR) differs from what flow/thp_top_par/bumps.tcl gives: run make bumps"; exit 1; }
	@echo "$(BUMP_SOURCES_PAR) matches flow/thp_top_par/bumps.tcl"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Unit tests of the model and of the layout comparison
.PHONY: unit-tests
unit-tests:
	python3 -m unittest discover -s tests

.PHONY: ci
ci: check-bumps unit-tests sources synth check-placed equivalence eq-lane-equiv eq-lane-equiv-bad-input early \
    check-floorplan-thp_precoder power-proofs power-proofs-bad-input \
    check-bumps-par sources-par synth-par early-par par-proof par-proof-bad-input par-fault par-fault-bad-input \
    sources-a1 a1-bench-bad-input
	@cat $(BUILD)/synth/cell_counts.txt
	@echo "ci: bump array, unit tests, sources, synthesis, placed precoder, equivalence, equalizer lane proof, early sign-off of both grades, floorplan checks and proofs of the clock-gated units passed"
	@echo "ci: the derivative's bump array, sources, synthesis, early sign-off, proof against the base precoder and parity fault test passed"
	@echo "ci: the patched sources of the derivative's revision A1 passed lock, design and bench in both A1 configurations, and its bench failed on the A0 RTL as it should"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# From a clean checkout every level is synthesized and built to GDS with its
# views, the sign-off command judges the partitions and then the top, one run
# at a time, and the project's own checks follow. Every step runs even after
# one has failed, so that one run lists all misses, and only SIGNOFF PASS
# counts. Each step's wall time and peak memory go to a list of stages.
SIGNOFF_STAGES := synth $(addprefix layout-,$(LEVELS)) $(addprefix signoff-grades-,$(LEVELS)) own-checks \
                  clock-trees hold-buffers power-breakdown power-breakdown-bad-input
STAGE_TIMES    := $(BUILD)/signoff/stages.txt

# $(call run_stages,STAGES,LIST) makes each stage in turn and appends its
# time to LIST.
run_stages = status=0; \
	for stage in $(1); do \
	    /usr/bin/time -a -o $(2) -f "$$stage %e s %M kB exit %x" \
	        $(MAKE) --no-print-directory $$stage || status=1; \
	done; \
	cat $(2); exit $$status

# Each level is judged in both grades: its 1.0 GHz configuration and the
# 1.2 GHz grade's, on the same layout. The two runs of a level go side by
# side, partitions before the top, whose runs read theirs.
SIGNOFF_CONFIGS := $(LEVELS) $(addsuffix $(GRADE),$(LEVELS))

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-grades-,$(LEVELS))
signoff:
	@mkdir -p $(BUILD)/signoff
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')" > $(STAGE_TIMES)
	@$(call run_stages,$(SIGNOFF_STAGES),$(STAGE_TIMES))

$(addprefix signoff-grades-,$(LEVELS)): signoff-grades-%:
	@$(MAKE) --no-print-directory -j 2 signoff-$* signoff-$*$(GRADE)

$(addprefix signoff-,$(SIGNOFF_CONFIGS) $(PAR_LEVELS)): signoff-%:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_WHOLE) signoff/$*.toml > $(BUILD)/signoff/$*.log 2>&1; tail -n 3 $(BUILD)/signoff/$*.log
	@tail -n 1 $(BUILD)/signoff/$*.log | grep -q '^SIGNOFF PASS'

# The parity derivative at 1.0 GHz, its precoder before its top, whose run
# reads the precoder's report. The top's run needs the base equalizer's
# report of its last whole sign-off.
.PHONY: signoff-par
signoff-par:
	@$(MAKE) --no-print-directory signoff-thp_precoder_par; status=$$?; \
	$(MAKE) --no-print-directory signoff-thp_top_par || status=1; exit $$status

# -----------------------------------------------------------------------------
# Project's own sign-off checks
# -----------------------------------------------------------------------------

OWN := $(BUILD)/own

# Each level is judged on its newest layout: sign-off's copy of the final
# one, or else the latest stage that the flow saved.
newest     = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
own_layout = $(call newest,$(BUILD)/signoff/$(1)/layout/final.$(2) \
                 $(foreach stage,6_final 5_route 4_cts 3_place,$($(1)_RESULTS)/$(stage).$(2)))

# Partition instances of the top in the order of its scan chains, after the
# top's own chains, as the specification numbers them.
TOP_PARTITIONS := u_precoder0=thp_precoder u_precoder1=thp_precoder u_precoder2=thp_precoder \
                  u_precoder3=thp_precoder u_equalizer=thp_equalizer
partition_instance = $(word 1,$(subst =, ,$(1)))
partition_level    = $(word 2,$(subst =, ,$(1)))

OWN_CHECKS := $(addprefix scan-shift-,$(LEVELS)) four-state \
              $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner))) \
              flat-timing-shift-bad-input $(foreach level,$(PARTITIONS),$(foreach corner,slow fast,scan-en-$(level)-$(corner))) \
              $(foreach corner,slow fast,flat-timing$(GRADE)-func-$(corner)) \
              $(addprefix layout-targets-,$(LEVELS)) latency check-vt check-spares check-spares-bad-input

.PHONY: own-checks scan-shift flat-timing layout-targets layout-targets-par $(OWN_CHECKS)
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------

# In shift, scan_en is an input like any other. Its worst setup and hold
# paths are listed, and a run in which it starts no timed path fails.
FLAT_FROM_shift := scan_en
FLAT_FROM_func  :=

OWN_CORNER_slow := SS
OWN_CORNER_fast := FF
own_libs = $(foreach vt,LVT SLVT,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
           $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
OWN_SRAM_LIB := $(ASAP7_LIBS)/fakeram7_256x32.lib

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# The cell models are made from Liberty, whose flops take their data at the
# clock edge as nonblocking assignments, so a deeper clock branch cannot see
# the new value of a shallower one. The clock gates have no function there
# and come from scripts/cell_models.sv.
OWN_CELLS := $(OWN)/cells/liberty_cells.v

$(OWN_CELLS): $(call own_libs,SS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/models.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan-shift: $(addprefix scan-shift-,$(LEVELS))

scan_netlists = $(call own_layout,$(1),v) \
                $(if $(filter thp_top,$(1)),$(foreach entry,$(TOP_PARTITIONS),$(call own_layout,$(call partition_level,$(entry)),v)))
scan_chains   = $(if $(filter thp_top,$(1)),$(foreach entry,$(TOP_PARTITIONS), \
                    $(call partition_instance,$(entry))=$($(call partition_level,$(entry))_RESULTS)/scan_chains.txt))

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(OWN_CELLS)
	@mkdir -p $(OWN)/scan/$*
	tclsh scripts/scan_shift_bench.tcl top=$* netlist=$(call own_layout,$*,v) \
	    chains=$($*_RESULTS)/scan_chains.txt "partitions=$(strip $(call scan_chains,$*))" \
	    out=$(OWN)/scan/$*/scan_shift_tb.sv
	$(call simulate,scan_shift_tb,$(OWN_CELLS) scripts/cell_models.sv rtl/models/fakeram7_256x32.sv \
	    $(sort $(call scan_netlists,$*)) $(OWN)/scan/$*/scan_shift_tb.sv,$(OWN)/scan/$*/simulation.log) \
	    || { tail -n 20 $(OWN)/scan/$*/simulation.log; exit 1; }
	@grep -h '^chain [0-9]\|^SCAN SHIFT' $(OWN)/scan/$*/simulation.log
	@grep -q '^SCAN SHIFT PASS' $(OWN)/scan/$*/simulation.log

# The parity derivative's levels, with its 256x34 SRAM model and the base's
# equalizer in the top's chains 16 to 19
PAR_TOP_PARTITIONS := u_precoder0=thp_precoder_par u_precoder1=thp_precoder_par u_precoder2=thp_precoder_par \
                      u_precoder3=thp_precoder_par u_equalizer=thp_equalizer

par_scan_netlists = $(call own_layout,$(1),v) \
                    $(if $(filter thp_top_par,$(1)),$(foreach entry,$(PAR_TOP_PARTITIONS),$(call own_layout,$(call partition_level,$(entry)),v)))
par_scan_chains   = $(if $(filter thp_top_par,$(1)),$(foreach entry,$(PAR_TOP_PARTITIONS), \
                        $(call partition_instance,$(entry))=$($(call partition_level,$(entry))_RESULTS)/scan_chains.txt))

.PHONY: scan-shift-par $(addprefix scan-shift-,$(PAR_LEVELS))
scan-shift-par: $(addprefix scan-shift-,$(PAR_LEVELS))

$(addprefix scan-shift-,$(PAR_LEVELS)): scan-shift-%: $(OWN_CELLS)
	@mkdir -p $(OWN)/scan/$*
	tclsh scripts/scan_shift_bench.tcl top=$* netlist=$(call own_layout,$*,v) \
	    chains=$($*_RESULTS)/scan_chains.txt "partitions=$(strip $(call par_scan_chains,$*))" \
	    out=$(OWN)/scan/$*/scan_shift_tb.sv
	$(call simulate,scan_shift_tb,$(OWN_CELLS) scripts/cell_models.sv rtl/models/fakeram7_256x34.sv \
	    $(sort $(call par_scan_netlists,$*)) $(OWN)/scan/$*/scan_shift_tb.sv,$(OWN)/scan/$*/simulation.log) \
	    || { tail -n 20 $(OWN)/scan/$*/simulation.log; exit 1; }
	@grep -h '^chain [0-9]\|^SCAN SHIFT' $(OWN)/scan/$*/simulation.log
	@grep -q '^SCAN SHIFT PASS' $(OWN)/scan/$*/simulation.log

# -----------------------------------------------------------------------------
# Four-state simulation after reset
# -----------------------------------------------------------------------------

four-state:
	@mkdir -p $(OWN)/four_state
	$(call simulate,four_state_tb,$(call rtl_files,thp_top) rtl/models/fakeram7_256x32.sv \
	    scripts/cell_models.sv scripts/four_state_tb.sv,$(OWN)/four_state/simulation.log) \
	    || { tail -n 20 $(OWN)/four_state/simulation.log; exit 1; }
	@grep -h 'unknown$$\|^FOUR STATE' $(OWN)/four_state/simulation.log
	@grep -q '^FOUR STATE PASS' $(OWN)/four_state/simulation.log

# -----------------------------------------------------------------------------
# Flat timing across the hierarchy
# -----------------------------------------------------------------------------

# Sign-off's parasitics go with its final netlist, and the flow's single
# extraction with its own. Any earlier stage has none, which fails the run.
own_spef = $(strip $(if $(filter %/layout/final.v,$(call own_layout,$(1),v)), \
               $(BUILD)/signoff/$(1)/parasitics/$(OWN_CORNER_$(2)).spef, \
               $(if $(filter %/6_final.v,$(call own_layout,$(1),v)),$($(1)_RESULTS)/6_final.spef,$(1).no_parasitics)))

flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner)))

define OWN_FLAT_RUN
flat-timing-$(1)-$(2):
	@mkdir -p $(OWN)/flat
	FLAT_TOP=thp_top FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(OWN)/flat \
	FLAT_LIBS="$$(call own_libs,$(OWN_CORNER_$(2))) $(OWN_SRAM_LIB)" \
	FLAT_NETLISTS="$$(foreach level,$(LEVELS),$$(call own_layout,$$(level),v))" \
	FLAT_PARASITICS="$$(strip thp_top=$$(call own_spef,thp_top,$(2)) $$(foreach entry,$(TOP_PARTITIONS), \
	    $$(call partition_instance,$$(entry))=$$(call own_spef,$$(call partition_level,$$(entry)),$(2))))" \
	FLAT_FROM='$(FLAT_FROM_$(1))' \
	FLAT_SDC=constraints/thp_top.$(1).sdc FLAT_LEVEL_SDC="$(foreach level,$(LEVELS),constraints/$(level).$(1).sdc)" \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(OWN)/flat/$(1)_$(2).log 2>&1; \
	status=$$$$?; grep -h '^PASS\|^FAIL\|^INFO' $(OWN)/flat/$(1)_$(2).log; exit $$$$status
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call OWN_FLAT_RUN,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call ECO_FLAT_RUN,$(mode),$(corner)))))

# Each partition in shift on its own, with its own budget at scan_en: the
# worst setup and hold path from the port at each corner. The flat runs above
# list the same from the top's pin across the hierarchy.
SCAN_EN_LEVELS := $(PARTITIONS) thp_precoder_par
SCAN_EN_RUNS   := $(foreach level,$(SCAN_EN_LEVELS),$(foreach corner,slow fast,scan-en-$(level)-$(corner)))

define SCAN_EN_RUN
scan-en-$(1)-$(2):
	@mkdir -p $(OWN)/scan_en
	FLAT_TOP=$(1) FLAT_MODE=shift FLAT_CORNER=$(2) FLAT_REPORTS=$(OWN)/scan_en/$(1) \
	FLAT_SRAM=$(if $(filter %_par,$(1)),fakeram7_256x34,fakeram7_256x32) \
	FLAT_LIBS="$$(call own_libs,$(OWN_CORNER_$(2))) $(ASAP7_LIBS)/$(if $(filter %_par,$(1)),fakeram7_256x34,fakeram7_256x32).lib" \
	FLAT_NETLISTS="$$(call own_layout,$(1),v)" FLAT_PARASITICS="$(1)=$$(call own_spef,$(1),$(2))" \
	FLAT_FROM=scan_en FLAT_SDC=constraints/$(1).shift.sdc FLAT_LEVEL_SDC=constraints/$(1).shift.sdc \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(OWN)/scan_en/$(1)_$(2).log 2>&1; \
	status=$$$$?; grep -h '^PASS\|^FAIL\|^INFO  from' $(OWN)/scan_en/$(1)_$(2).log; exit $$$$status
endef

.PHONY: $(SCAN_EN_RUNS)
$(foreach level,$(SCAN_EN_LEVELS),$(foreach corner,slow fast,$(eval $(call SCAN_EN_RUN,$(level),$(corner)))))

# Bad input of the scan_en listing: the shift constraints with scan_en held
# at 1 by case analysis, as they were before shift timed it. Then it starts
# no timed path, and the run must fail on that alone.
SCAN_EN_BAD := $(OWN)/scan_en_bad_input

.PHONY: flat-timing-shift-bad-input
flat-timing-shift-bad-input:
	@mkdir -p $(SCAN_EN_BAD)
	@cp constraints/thp_top.shift.sdc $(SCAN_EN_BAD)/thp_top.shift.sdc
	@echo 'set_case_analysis 1 [get_ports scan_en]' >> $(SCAN_EN_BAD)/thp_top.shift.sdc
	@FLAT_TOP=thp_top FLAT_MODE=shift FLAT_CORNER=fast FLAT_REPORTS=$(SCAN_EN_BAD) \
	FLAT_LIBS="$(call own_libs,$(OWN_CORNER_fast)) $(OWN_SRAM_LIB)" \
	FLAT_NETLISTS="$(foreach level,$(LEVELS),$(call own_layout,$(level),v))" \
	FLAT_PARASITICS="$(strip thp_top=$(call own_spef,thp_top,fast) $(foreach entry,$(TOP_PARTITIONS), \
	    $(call partition_instance,$(entry))=$(call own_spef,$(call partition_level,$(entry)),fast)))" \
	FLAT_FROM=scan_en FLAT_SDC=$(SCAN_EN_BAD)/thp_top.shift.sdc \
	FLAT_LEVEL_SDC="$(foreach level,$(LEVELS),constraints/$(level).shift.sdc)" \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(SCAN_EN_BAD)/shift_fast.log 2>&1; \
	status=$$?; grep -h '^FAIL\|^INFO  from' $(SCAN_EN_BAD)/shift_fast.log; \
	if [ $$status -eq 0 ]; then echo "flat-timing-shift-bad-input: scan_en held at 1 passed"; exit 1; fi; \
	if ! grep -q '^FAIL  flat_timing  shift fast: .*no timed setup path starts at scan_en, no timed hold path starts at scan_en' $(SCAN_EN_BAD)/shift_fast.log; then \
	    echo "flat-timing-shift-bad-input: the run failed, but not on scan_en"; exit 1; fi; \
	if grep '^FAIL  flat_timing' $(SCAN_EN_BAD)/shift_fast.log | grep -q 'negative\|parasitics\|no setup\|no hold'; then \
	    echo "flat-timing-shift-bad-input: the run failed on more than scan_en"; exit 1; fi; \
	echo "flat-timing-shift-bad-input: scan_en held at 1 fails the listing, as it should"

# The parity derivative across its top, its precoders and the base's
# equalizer, with the 256x34 SRAM's view and derate
PAR_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-par-$(mode)-$(corner)))

.PHONY: flat-timing-par $(PAR_FLAT_RUNS)
flat-timing-par: $(PAR_FLAT_RUNS)

define PAR_FLAT_RUN
flat-timing-par-$(1)-$(2):
	@mkdir -p $(OWN)/flat_par
	FLAT_TOP=thp_top_par FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(OWN)/flat_par FLAT_SRAM=fakeram7_256x34 \
	FLAT_LIBS="$$(call own_libs,$(OWN_CORNER_$(2))) $(ASAP7_LIBS)/fakeram7_256x34.lib" \
	FLAT_NETLISTS="$$(foreach level,$(PAR_LEVELS) thp_equalizer,$$(call own_layout,$$(level),v))" \
	FLAT_PARASITICS="$$(strip thp_top_par=$$(call own_spef,thp_top_par,$(2)) $$(foreach entry,$(PAR_TOP_PARTITIONS), \
	    $$(call partition_instance,$$(entry))=$$(call own_spef,$$(call partition_level,$$(entry)),$(2))))" \
	FLAT_FROM='$(FLAT_FROM_$(1))' \
	FLAT_SDC=constraints/thp_top_par.$(1).sdc \
	FLAT_LEVEL_SDC="$(foreach level,thp_precoder_par thp_equalizer thp_top_par,constraints/$(level).$(1).sdc)" \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(OWN)/flat_par/$(1)_$(2).log 2>&1; \
	status=$$$$?; grep -h '^PASS\|^FAIL\|^INFO' $(OWN)/flat_par/$(1)_$(2).log; exit $$$$status
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call PAR_FLAT_RUN,$(mode),$(corner)))))

# The 1.2 GHz grade differs in the functional mode alone: the same layouts,
# netlists and parasitics under the grade's functional constraints.
flat-timing$(GRADE): $(foreach corner,slow fast,flat-timing$(GRADE)-func-$(corner))

define OWN_GRADE_FLAT_RUN
flat-timing$(GRADE)-func-$(1):
	@mkdir -p $(OWN)/flat$(GRADE)
	FLAT_TOP=thp_top FLAT_MODE=func FLAT_CORNER=$(1) FLAT_REPORTS=$(OWN)/flat$(GRADE) \
	FLAT_LIBS="$$(call own_libs,$(OWN_CORNER_$(1))) $(OWN_SRAM_LIB)" \
	FLAT_NETLISTS="$$(foreach level,$(LEVELS),$$(call own_layout,$$(level),v))" \
	FLAT_PARASITICS="$$(strip thp_top=$$(call own_spef,thp_top,$(1)) $$(foreach entry,$(TOP_PARTITIONS), \
	    $$(call partition_instance,$$(entry))=$$(call own_spef,$$(call partition_level,$$(entry)),$(1))))" \
	FLAT_SDC=constraints/thp_top$(GRADE).func.sdc FLAT_LEVEL_SDC="$(foreach level,$(LEVELS),constraints/$(level)$(GRADE).func.sdc)" \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(OWN)/flat$(GRADE)/func_$(1).log 2>&1; \
	status=$$$$?; grep -h '^PASS\|^FAIL\|^INFO' $(OWN)/flat$(GRADE)/func_$(1).log; exit $$$$status
endef

$(foreach corner,slow fast,$(eval $(call OWN_GRADE_FLAT_RUN,$(corner))))
$(foreach corner,slow fast,$(eval $(call ECO_GRADE_FLAT_RUN,$(corner))))

# -----------------------------------------------------------------------------
# Utilization and channels
# -----------------------------------------------------------------------------

# Cells, taps and macros over the core of each partition, and the top's
# outline, about 2:1, and the channels between its partitions. Both
# precoders are laid out to come out at 51.0 to 52.0%, at or under the 52%
# target with room for a later repair; the equalizer keeps the floorplan
# check's window.
UTILIZATION_thp_precoder  := 51.5 0.5
UTILIZATION_thp_equalizer := 58 3
ASPECT_thp_top            := 1.9 2.1
CHANNEL_LIMIT_thp_top     := 12

# The parity precoder's outline is set so that it comes out at 51.0 to
# 52.0%, which keeps it at or under the 52% target.
UTILIZATION_thp_precoder_par := 51.5 0.5
ASPECT_thp_top_par           := 1.9 2.1
CHANNEL_LIMIT_thp_top_par    := 12

layout-targets: $(addprefix layout-targets-,$(LEVELS))
layout-targets-par: $(addprefix layout-targets-,$(PAR_LEVELS))

$(addprefix layout-targets-,$(LEVELS) $(PAR_LEVELS)): layout-targets-%:
	@mkdir -p $(OWN)/layout
	LEVEL=$* LAYOUT_DEF=$(call own_layout,$*,def) LAYOUT_SETTINGS=$($*_RESULTS)/settings.txt \
	UTILIZATION="$(UTILIZATION_$*)" ASPECT="$(ASPECT_$*)" CHANNEL_LIMIT="$(CHANNEL_LIMIT_$*)" \
	openroad -exit -no_init -threads $(THREADS) scripts/check_layout_targets.tcl > $(OWN)/layout/$*.log 2>&1; \
	status=$$?; grep -h '^PASS\|^FAIL\|^INFO' $(OWN)/layout/$*.log; exit $$status

include tests/layout_targets/bad_input.mk

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# Tables of the last sign-off runs' worst paths. The notes on them in
# runs/worst_paths_notes.rst are written by hand.
.PHONY: worst-paths worst-paths-eco worst-paths$(GRADE) worst-paths-eco$(GRADE)
worst-paths:
	python3 scripts/worst_paths.py --signoff $(BUILD)/signoff --out runs/worst_paths.rst

# The rounding revision's runs, with the equalizer's base run, laid out as
# one sign-off folder
worst-paths-eco:
	rm -rf $(ECO_BUILD)/signoff
	mkdir -p $(ECO_BUILD)/signoff
	ln -s ../so_precoder $(ECO_BUILD)/signoff/thp_precoder
	ln -s ../../signoff/thp_equalizer $(ECO_BUILD)/signoff/thp_equalizer
	ln -s ../so_top $(ECO_BUILD)/signoff/thp_top
	python3 scripts/worst_paths.py --signoff $(ECO_BUILD)/signoff --out runs/worst_paths_eco.rst

# The 1.2 GHz grade's runs, laid out as sign-off folders under the levels'
# names
worst-paths$(GRADE):
	rm -rf $(BUILD)/signoff$(GRADE)
	mkdir -p $(BUILD)/signoff$(GRADE)
	$(foreach level,$(LEVELS),ln -s ../signoff/$(level)$(GRADE) $(BUILD)/signoff$(GRADE)/$(level);)
	python3 scripts/worst_paths.py --signoff $(BUILD)/signoff$(GRADE) --out runs/worst_paths$(GRADE).rst

worst-paths-eco$(GRADE):
	rm -rf $(ECO_BUILD)/signoff$(GRADE)
	mkdir -p $(ECO_BUILD)/signoff$(GRADE)
	ln -s ../so_precoder$(GRADE) $(ECO_BUILD)/signoff$(GRADE)/thp_precoder
	ln -s ../../signoff/thp_equalizer$(GRADE) $(ECO_BUILD)/signoff$(GRADE)/thp_equalizer
	ln -s ../so_top$(GRADE) $(ECO_BUILD)/signoff$(GRADE)/thp_top
	python3 scripts/worst_paths.py --signoff $(ECO_BUILD)/signoff$(GRADE) --out runs/worst_paths_eco$(GRADE).rst

# -----------------------------------------------------------------------------
# Speed grade trial
# -----------------------------------------------------------------------------

# Times the layouts in the build against the 1.2 GHz grade, with the sign-off
# command's timing group alone and each level in a folder of its own, and
# puts every failing setup endpoint at SS into its class of the plan. Missed
# timing is what the trial reports, so the command's verdict is printed and
# not taken as the status; a run that ended without its full endpoint list,
# or an endpoint that no class takes, fails the script.
GRADE_TRIAL := $(BUILD)/grade_trial

.PHONY: grade-trial
grade-trial:
	@mkdir -p $(GRADE_TRIAL)
	for level in $(LEVELS); do \
	    $(SIGNOFF) signoff/$${level}_1g2.toml --only timing --out $(GRADE_TRIAL)/$$level \
	        > $(GRADE_TRIAL)/$$level.log 2>&1; \
	    tail -n 1 $(GRADE_TRIAL)/$$level.log; \
	done
	python3 scripts/grade_trial.py $(foreach level,$(LEVELS),--run $(level)=$(GRADE_TRIAL)/$(level)) \
	    --work $(GRADE_TRIAL)/classify --out $(GRADE_TRIAL)/grade_trial.rst

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

include scripts/clock_trees.mk
include tests/clock_trees/bad_input.mk

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------

# Read from the testbench runs of the top's last sign-off run.
LATENCY_CYCLES := 10
LATENCY_LIMIT  := 13
BENCH_LOGS     ?= $(BUILD)/signoff/thp_top/bench

latency:
	tclsh scripts/check_latency.tcl $(BENCH_LOGS) $(LATENCY_CYCLES) $(LATENCY_LIMIT)

include scripts/par_checks.mk
