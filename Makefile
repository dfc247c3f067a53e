# =============================================================================
# Makefile  Naranjilla-THP build, checks and sign-off
# =============================================================================

LEVELS     := thp_precoder thp_equalizer thp_top
PARTITIONS := thp_precoder thp_equalizer
BUILD      := build
THREADS    := 4

.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# RTL of a level as its design description lists it, without the simulation
# models of macros.
rtl_files = $(filter-out rtl/models/%,$(shell python3 scripts/design_files.py designs/$(1).json))

# The layout flow takes the synthesized netlists from where synthesis puts
# them, under the same relative names, and builds beside them. It times the
# functional mode with scan_en free, so shift paths are repaired as well.
$(foreach level,$(LEVELS),$(eval $(level)_NETLIST := $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval $(level)_SDC := $(abspath constraints/$(level).flow.sdc)))
LAYOUT_BUILD   := $(abspath $(BUILD))
LAYOUT_THREADS := $(THREADS)

include tools/tools.mk
include tools/loop_proof.mk
include flow/flow.mk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth
synth: $(BUILD)/synth/cell_counts.txt

$(BUILD)/synth/cell_counts.txt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
	@mkdir -p $(@D)
	cat $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/cell_counts.txt) > $@

# -----------------------------------------------------------------------------
# Sign-off checks on sources and constraints
# -----------------------------------------------------------------------------

# Each run of the sign-off command gets a folder of its own, which it empties.
SIGNOFF := signoff run -j $(THREADS)

.PHONY: sources early $(addprefix sources-,$(LEVELS)) $(addprefix early-,$(LEVELS))
sources: $(addprefix sources-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

# The top's design holds every module, so its mutant draw covers the whole
# RTL; the partitions are tested where they stand, by the same bench.
SOURCE_CHECKS_thp_top       := lock,design,bench,mutants
SOURCE_CHECKS_thp_precoder  := lock,design,bench
SOURCE_CHECKS_thp_equalizer := lock,design,bench

$(addprefix sources-,$(LEVELS)): sources-%:
	$(SIGNOFF) signoff/$*.toml --only $(SOURCE_CHECKS_$*) --out $(BUILD)/early/$*/sources

# The precoder is placed in CI, so its constraints are judged on the placed
# layout with its taps. The other levels use their placed layout where one
# is newer than their synthesized netlist, and else the netlist itself.
early-thp_precoder: $(thp_precoder_RESULTS)/3_place.def
	$(SIGNOFF) signoff/thp_precoder.toml --early $< --out $(BUILD)/early/thp_precoder/constraints

define EARLY_LEVEL
early-$(1): $($(1)_NETLIST)
	placed=$($(1)_RESULTS)/3_place.def; input=$$<; \
	if [ $$$$placed -nt $$< ]; then input=$$$$placed; fi; \
	$(SIGNOFF) signoff/$(1).toml --early $$$$input --out $(BUILD)/early/$(1)/constraints
endef

$(foreach level,thp_equalizer thp_top,$(eval $(call EARLY_LEVEL,$(level))))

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
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci
ci: sources synth check-placed equivalence early check-floorplan-thp_precoder
	@cat $(BUILD)/synth/cell_counts.txt
	@echo "ci: sources, synthesis, placed precoder, equivalence, early sign-off and floorplan checks passed"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The partitions are signed off first, since the top's run needs their
# verdicts. The Vt mix is judged on the final netlists that the runs write.
.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff: $(addprefix signoff-,$(LEVELS))
	$(MAKE) --no-print-directory check-vt
signoff-thp_top: $(addprefix signoff-,$(PARTITIONS))

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) signoff/$*.toml
