# =============================================================================
# handoff.mk  Hand-off views of both revisions, with a manifest
# =============================================================================

HANDOFF           := $(BUILD)/handoff
HANDOFF_COMMIT    := $(HANDOFF).commit
HANDOFF_LEVELS    := thp_precoder thp_equalizer thp_top
HANDOFF_REVISIONS := base eco
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typical fast
HANDOFF_PORTS     := 4
HANDOFF_SCRIPT    := scripts/handoff_manifest.py
HANDOFF_TOPS      := thp_top thp_top_par

# Sign-off names its extractions after the process corners.
HANDOFF_SPEF_slow    := SS
HANDOFF_SPEF_typical := TT
HANDOFF_SPEF_fast    := FF

# -----------------------------------------------------------------------------
# Sources by revision and level
# -----------------------------------------------------------------------------

# The layouts and views are named as their own rules name them, so that a
# stale one is rebuilt by its rule. The netlist and the parasitics are those
# that the level's sign-off run wrote, and its testbench logs give the
# latency. The project's SDC needs the sign-off environment's port-budget
# helper, so the constraints that sign-off resolved from it, with a
# reference pin on every port delay, are handed over for each mode and
# corner as well.
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_GDS_base_$(level) := $($(level)_RESULTS)/6_final.gds))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_ABSTRACT_base_$(level) := $(LAYOUT_BUILD)/$(level)/abstract))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_RUN_base_$(level) := $(BUILD)/signoff/$(level)))
HANDOFF_BENCH_base := $(BUILD)/signoff/thp_top/bench

# The ECO changes the precoder's wiring only. The top keeps its base
# routing, with the ECO precoder's views merged into its GDS. Both
# revisions share one base, so every level keeps the scan chains and the
# spare list of its base layout, and the ECO precoder's change record names
# the spare that the rounding revision takes.
HANDOFF_GDS_eco_thp_precoder       := $(ECO_PRECODER)/results/6_final.gds
HANDOFF_GDS_eco_thp_equalizer      := $(HANDOFF_GDS_base_thp_equalizer)
HANDOFF_GDS_eco_thp_top            := $(ECO_TOP)/results/6_final.gds
HANDOFF_ABSTRACT_eco_thp_precoder  := $(ECO_PRECODER)/abstract
HANDOFF_ABSTRACT_eco_thp_equalizer := $(HANDOFF_ABSTRACT_base_thp_equalizer)
HANDOFF_RUN_eco_thp_precoder       := $(ECO_BUILD)/so_precoder
HANDOFF_RUN_eco_thp_equalizer      := $(HANDOFF_RUN_base_thp_equalizer)
HANDOFF_RUN_eco_thp_top            := $(ECO_BUILD)/so_top
HANDOFF_BENCH_eco                  := $(ECO_BUILD)/so_top/bench
HANDOFF_CHANGES_eco_thp_precoder   := $(ECO_PRECODER)/reports/eco_changes.txt

# -----------------------------------------------------------------------------
# Parity derivative
# -----------------------------------------------------------------------------

# The derivative is handed over at 1.0 GHz alone, in both revisions, each
# with the base's equalizer that its top was judged with. Its rounding
# revision is built by the ECO's own targets and runs, which are taken from
# there as they stand.
HANDOFF_PAR_REVISIONS := base_par eco_par
HANDOFF_PAR_LEVELS    := thp_precoder_par thp_equalizer thp_top_par

$(foreach level,$(HANDOFF_PAR_LEVELS),$(eval HANDOFF_GDS_base_par_$(level) := $($(level)_RESULTS)/6_final.gds))
$(foreach level,$(HANDOFF_PAR_LEVELS),$(eval HANDOFF_ABSTRACT_base_par_$(level) := $(LAYOUT_BUILD)/$(level)/abstract))
$(foreach level,$(HANDOFF_PAR_LEVELS),$(eval HANDOFF_RUN_base_par_$(level) := $(BUILD)/signoff/$(level)))
HANDOFF_BENCH_base_par := $(BUILD)/signoff/thp_top_par/bench

HANDOFF_GDS_eco_par_thp_precoder_par      := $(ECO_PAR_PRECODER)/results/6_final.gds
HANDOFF_GDS_eco_par_thp_equalizer         := $(HANDOFF_GDS_base_thp_equalizer)
HANDOFF_GDS_eco_par_thp_top_par           := $(ECO_PAR_TOP)/results/6_final.gds
HANDOFF_ABSTRACT_eco_par_thp_precoder_par := $(ECO_PAR_PRECODER)/abstract
HANDOFF_ABSTRACT_eco_par_thp_equalizer    := $(HANDOFF_ABSTRACT_base_thp_equalizer)
HANDOFF_RUN_eco_par_thp_precoder_par      := $(ECO_PAR_BUILD)/$(ECO_PAR_RUN_thp_precoder_par_eco)
HANDOFF_RUN_eco_par_thp_equalizer         := $(HANDOFF_RUN_base_thp_equalizer)
HANDOFF_RUN_eco_par_thp_top_par           := $(ECO_PAR_BUILD)/$(ECO_PAR_RUN_thp_top_par_eco)
HANDOFF_BENCH_eco_par                     := $(HANDOFF_RUN_eco_par_thp_top_par)/bench
HANDOFF_CHANGES_eco_par_thp_precoder_par  := $(ECO_PAR_PRECODER)/reports/eco_changes.txt

# Names that the derivative's ECO targets must set for the hand-off to find
# its files
HANDOFF_ECO_PAR_NAMES := ECO_PAR_BUILD ECO_PAR_PRECODER ECO_PAR_TOP \
                         ECO_PAR_RUN_thp_precoder_par_eco ECO_PAR_RUN_thp_top_par_eco

# -----------------------------------------------------------------------------
# Derivative's metal revision A1
# -----------------------------------------------------------------------------

# A1 changes the derivative's top alone, in both revisions of its precoders.
# Its top keeps the released scan chains, and its spare list marks the
# spares that A1 took.
HANDOFF_A1_REVISIONS := a1_par a1_eco_par

HANDOFF_GDS_a1_par_thp_precoder_par          := $(HANDOFF_GDS_base_par_thp_precoder_par)
HANDOFF_GDS_a1_par_thp_equalizer             := $(HANDOFF_GDS_base_thp_equalizer)
HANDOFF_GDS_a1_par_thp_top_par               := $(ECO_A1_TOP)/results/6_final.gds
HANDOFF_ABSTRACT_a1_par_thp_precoder_par     := $(HANDOFF_ABSTRACT_base_par_thp_precoder_par)
HANDOFF_ABSTRACT_a1_par_thp_equalizer        := $(HANDOFF_ABSTRACT_base_thp_equalizer)
HANDOFF_RUN_a1_par_thp_precoder_par          := $(HANDOFF_RUN_base_par_thp_precoder_par)
HANDOFF_RUN_a1_par_thp_equalizer             := $(HANDOFF_RUN_base_thp_equalizer)
HANDOFF_RUN_a1_par_thp_top_par               := $(ECO_A1_BUILD)/$(ECO_A1_RUN_thp_top_par_a1)
HANDOFF_BENCH_a1_par                         := $(HANDOFF_RUN_a1_par_thp_top_par)/bench
HANDOFF_CHANGES_a1_par_thp_top_par           := $(ECO_A1_TOP)/reports/eco_changes.txt
HANDOFF_SPARES_a1_par_thp_top_par            := $(ECO_A1_TOP)/reports/spare_list.tsv

HANDOFF_GDS_a1_eco_par_thp_precoder_par      := $(HANDOFF_GDS_eco_par_thp_precoder_par)
HANDOFF_GDS_a1_eco_par_thp_equalizer         := $(HANDOFF_GDS_base_thp_equalizer)
HANDOFF_GDS_a1_eco_par_thp_top_par           := $(ECO_A1_ROUNDING)/results/6_final.gds
HANDOFF_ABSTRACT_a1_eco_par_thp_precoder_par := $(HANDOFF_ABSTRACT_eco_par_thp_precoder_par)
HANDOFF_ABSTRACT_a1_eco_par_thp_equalizer    := $(HANDOFF_ABSTRACT_base_thp_equalizer)
HANDOFF_RUN_a1_eco_par_thp_precoder_par      := $(HANDOFF_RUN_eco_par_thp_precoder_par)
HANDOFF_RUN_a1_eco_par_thp_equalizer         := $(HANDOFF_RUN_base_thp_equalizer)
HANDOFF_RUN_a1_eco_par_thp_top_par           := $(ECO_A1_BUILD)/$(ECO_A1_RUN_thp_top_par_eco_a1)
HANDOFF_BENCH_a1_eco_par                     := $(HANDOFF_RUN_a1_eco_par_thp_top_par)/bench
HANDOFF_CHANGES_a1_eco_par_thp_precoder_par  := $(HANDOFF_CHANGES_eco_par_thp_precoder_par)
HANDOFF_CHANGES_a1_eco_par_thp_top_par       := $(HANDOFF_CHANGES_a1_par_thp_top_par)
HANDOFF_SPARES_a1_eco_par_thp_top_par        := $(HANDOFF_SPARES_a1_par_thp_top_par)

# -----------------------------------------------------------------------------
# Files of one level
# -----------------------------------------------------------------------------

# $(call handoff_pairs,REVISION,LEVEL) lists each copied file as
# TARGET=SOURCE.
handoff_pairs = \
    $(HANDOFF)/$(1)/$(2)/$(2).gds=$(HANDOFF_GDS_$(1)_$(2)) \
    $(if $(filter $(HANDOFF_TOPS),$(2)),, \
        $(HANDOFF)/$(1)/$(2)/$(2).lef=$(HANDOFF_ABSTRACT_$(1)_$(2))/$(2).lef \
        $(foreach corner,$(HANDOFF_CORNERS), \
            $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib=$(HANDOFF_ABSTRACT_$(1)_$(2))/$(2)_$(corner).lib)) \
    $(HANDOFF)/$(1)/$(2)/$(2).v=$(HANDOFF_RUN_$(1)_$(2))/layout/final.v \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef=$(HANDOFF_RUN_$(1)_$(2))/parasitics/$(HANDOFF_SPEF_$(corner)).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc=constraints/$(2).$(mode).sdc) \
    $(HANDOFF)/$(1)/$(2)/$(2).func_body.sdc=constraints/$(2).func_body.sdc \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF)/$(1)/$(2)/$(2).$(mode)_$(corner).sdc=$(HANDOFF_RUN_$(1)_$(2))/timing/$(mode)/$(HANDOFF_SPEF_$(corner))/effective.sdc)) \
    $(HANDOFF)/$(1)/$(2)/scan_chains.txt=$($(2)_RESULTS)/scan_chains.txt \
    $(HANDOFF)/$(1)/$(2)/spare_list.tsv=$(or $(HANDOFF_SPARES_$(1)_$(2)),$(LAYOUT_BUILD)/$(2)/reports/spare_list.tsv) \
    $(if $(HANDOFF_CHANGES_$(1)_$(2)),$(HANDOFF)/$(1)/$(2)/eco_changes.txt=$(HANDOFF_CHANGES_$(1)_$(2)))

# Extracted rather than copied
handoff_extracts = \
    $(HANDOFF)/$(1)/$(2)/latency.txt=$(HANDOFF_BENCH_$(1)) \
    $(HANDOFF)/$(1)/$(2)/loop_revisions.rst=runs/runs.rst

pair_target = $(word 1,$(subst =, ,$(1)))
pair_source = $(word 2,$(subst =, ,$(1)))

define HANDOFF_COPY
$(call pair_target,$(1)): $(call pair_source,$(1)) $(HANDOFF_COMMIT)
	@rm -f $$@
	@test -s $$< || { echo "handoff: $$< is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The bench's log names hold '=', which make would read as a variable, so
# the folder stands for them. Sign-off empties it at every run.
define HANDOFF_LEVEL
HANDOFF_PAIRS_$(1) += $(call handoff_pairs,$(1),$(2)) $(call handoff_extracts,$(1),$(2))

$(foreach pair,$(call handoff_pairs,$(1),$(2)),$(eval $(call HANDOFF_COPY,$(pair))))

$(HANDOFF)/$(1)/$(2)/latency.txt: $(HANDOFF_BENCH_$(1)) $(HANDOFF_SCRIPT) $(HANDOFF_COMMIT)
	@rm -f $$@
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPT) latency $(HANDOFF_BENCH_$(1)) $(HANDOFF_PORTS) $$@

$(HANDOFF)/$(1)/$(2)/loop_revisions.rst: runs/runs.rst $(HANDOFF_SCRIPT) $(HANDOFF_COMMIT)
	@rm -f $$@
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPT) section runs/runs.rst "Loop revisions" $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
    $(eval $(call HANDOFF_LEVEL,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_PAR_REVISIONS) $(HANDOFF_A1_REVISIONS),$(foreach level,$(HANDOFF_PAR_LEVELS), \
    $(eval $(call HANDOFF_LEVEL,$(revision),$(level)))))

# -----------------------------------------------------------------------------
# The 1.2 GHz grade
# -----------------------------------------------------------------------------

# The grade is the same layouts, so its layouts, views, netlists and
# parasitics are those of its revision. A folder of each revision and level,
# named after the grade, holds what is the grade's own: its functional
# constraints, with the body that they source, and the constraints that the
# grade's sign-off runs resolved.
HANDOFF_GRADE_REVISIONS := base$(GRADE) eco$(GRADE)
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_RUN_base$(GRADE)_$(level) := $(BUILD)/signoff/$(level)$(GRADE)))
HANDOFF_RUN_eco$(GRADE)_thp_precoder  := $(ECO_BUILD)/so_precoder$(GRADE)
HANDOFF_RUN_eco$(GRADE)_thp_equalizer := $(HANDOFF_RUN_base$(GRADE)_thp_equalizer)
HANDOFF_RUN_eco$(GRADE)_thp_top       := $(ECO_BUILD)/so_top$(GRADE)

handoff_grade_pairs = \
    $(HANDOFF)/$(1)/$(2)/$(2)$(GRADE).func.sdc=constraints/$(2)$(GRADE).func.sdc \
    $(HANDOFF)/$(1)/$(2)/$(2).func_body.sdc=constraints/$(2).func_body.sdc \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF)/$(1)/$(2)/$(2)$(GRADE).func_$(corner).sdc=$(HANDOFF_RUN_$(1)_$(2))/timing/func/$(HANDOFF_SPEF_$(corner))/effective.sdc)

define HANDOFF_GRADE_LEVEL
HANDOFF_PAIRS_$(1) += $(call handoff_grade_pairs,$(1),$(2))

$(foreach pair,$(call handoff_grade_pairs,$(1),$(2)),$(eval $(call HANDOFF_COPY,$(pair))))
endef

$(foreach revision,$(HANDOFF_GRADE_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
    $(eval $(call HANDOFF_GRADE_LEVEL,$(revision),$(level)))))

# -----------------------------------------------------------------------------
# Files written by sign-off
# -----------------------------------------------------------------------------

# No rule of the project writes these. A missing one stops the hand-off with
# a message rather than make's own.
HANDOFF_RUN_FILES := $(sort $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_BENCH_$(revision)) \
                         $(foreach level,$(HANDOFF_LEVELS), \
                             $(HANDOFF_RUN_$(revision)_$(level))/layout/final.v \
                             $(foreach corner,$(HANDOFF_CORNERS), \
                                 $(HANDOFF_RUN_$(revision)_$(level))/parasitics/$(HANDOFF_SPEF_$(corner)).spef \
                                 $(foreach mode,$(HANDOFF_MODES), \
                                     $(HANDOFF_RUN_$(revision)_$(level))/timing/$(mode)/$(HANDOFF_SPEF_$(corner))/effective.sdc)))) \
                         $(foreach revision,$(HANDOFF_GRADE_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
                             $(foreach corner,$(HANDOFF_CORNERS), \
                                 $(HANDOFF_RUN_$(revision)_$(level))/timing/func/$(HANDOFF_SPEF_$(corner))/effective.sdc))))

$(HANDOFF_RUN_FILES):
	@echo "handoff: $@ is missing. It is written by a sign-off run, which must be made first."
	@exit 1

HANDOFF_SPARE_LISTS := $(foreach level,$(HANDOFF_LEVELS),$(LAYOUT_BUILD)/$(level)/reports/spare_list.tsv)

$(HANDOFF_SPARE_LISTS):
	@echo "handoff: $@ is missing. It is written by make check-spares, which must be made first."
	@exit 1

# The derivative's own files of this kind, less the equalizer's, which are
# the base's
HANDOFF_PAR_RUN_FILES := $(filter-out $(HANDOFF_RUN_FILES), \
                           $(sort $(foreach revision,$(HANDOFF_PAR_REVISIONS),$(HANDOFF_BENCH_$(revision)) \
                               $(foreach level,$(HANDOFF_PAR_LEVELS), \
                                   $(HANDOFF_RUN_$(revision)_$(level))/layout/final.v \
                                   $(foreach corner,$(HANDOFF_CORNERS), \
                                       $(HANDOFF_RUN_$(revision)_$(level))/parasitics/$(HANDOFF_SPEF_$(corner)).spef \
                                       $(foreach mode,$(HANDOFF_MODES), \
                                           $(HANDOFF_RUN_$(revision)_$(level))/timing/$(mode)/$(HANDOFF_SPEF_$(corner))/effective.sdc))))))
HANDOFF_PAR_SPARE_LISTS := $(foreach level,$(PAR_LEVELS),$(LAYOUT_BUILD)/$(level)/reports/spare_list.tsv)

$(HANDOFF_PAR_RUN_FILES):
	@echo "handoff: $@ is missing. It is written by make signoff-par or make signoff-par-eco, which must be made first."
	@exit 1

$(HANDOFF_PAR_SPARE_LISTS):
	@echo "handoff: $@ is missing. It is written by make check-spares-par, which must be made first."
	@exit 1

# A1's own files of this kind: its two top sign-off runs, and the spare
# list that marks the spares it took
HANDOFF_A1_RUN_FILES := $(filter-out $(HANDOFF_RUN_FILES) $(HANDOFF_PAR_RUN_FILES), \
                          $(sort $(foreach revision,$(HANDOFF_A1_REVISIONS),$(HANDOFF_BENCH_$(revision)) \
                              $(foreach level,$(HANDOFF_PAR_LEVELS), \
                                  $(HANDOFF_RUN_$(revision)_$(level))/layout/final.v \
                                  $(foreach corner,$(HANDOFF_CORNERS), \
                                      $(HANDOFF_RUN_$(revision)_$(level))/parasitics/$(HANDOFF_SPEF_$(corner)).spef \
                                      $(foreach mode,$(HANDOFF_MODES), \
                                          $(HANDOFF_RUN_$(revision)_$(level))/timing/$(mode)/$(HANDOFF_SPEF_$(corner))/effective.sdc))))))

$(HANDOFF_A1_RUN_FILES):
	@echo "handoff: $@ is missing. It is written by make signoff-a1, which must be made first."
	@exit 1

$(HANDOFF_SPARES_a1_par_thp_top_par):
	@echo "handoff: $@ is missing. It is written by make check-spares-a1, which must be made first."
	@exit 1

# The ECO round writes its change record, and the flow each level's scan
# chains on its way to the final layout, so these wait for the layouts.
$(HANDOFF_CHANGES_eco_par_thp_precoder_par): $(ECO_PAR_PRECODER)/results/6_final.def
	@test -s $@ || { echo "handoff: the ECO round wrote no $@"; exit 1; }

define HANDOFF_PAR_CHAINS
$($(1)_RESULTS)/scan_chains.txt: $($(1)_RESULTS)/6_final.def
	@test -s $$@ || { echo "handoff: the flow wrote no $$@"; exit 1; }
endef

$(foreach level,$(PAR_LEVELS),$(eval $(call HANDOFF_PAR_CHAINS,$(level))))

# Every derivative file that no rule here makes is looked for at once, so
# that one run lists all that is missing.
.PHONY: handoff-par-sources
handoff-par-sources:
	@missing=0; \
	for name in $(foreach name,$(HANDOFF_ECO_PAR_NAMES),$(if $($(name)),,$(name))); do \
	    echo "handoff: $$name is not set, so the derivative's rounding revision has no files"; missing=1; \
	done; \
	for file in $(HANDOFF_PAR_RUN_FILES) $(HANDOFF_PAR_SPARE_LISTS) $(HANDOFF_A1_RUN_FILES) \
	    $(HANDOFF_SPARES_a1_par_thp_top_par); do \
	    test -e $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	exit $$missing

# -----------------------------------------------------------------------------
# Commit and manifest
# -----------------------------------------------------------------------------

$(HANDOFF_COMMIT): FORCE
	@python3 $(HANDOFF_SCRIPT) commit $@

HANDOFF_PAIRS := $(foreach revision,$(HANDOFF_REVISIONS) $(HANDOFF_GRADE_REVISIONS) $(HANDOFF_PAR_REVISIONS) \
                     $(HANDOFF_A1_REVISIONS), \
                     $(HANDOFF_PAIRS_$(revision)))
HANDOFF_FILES := $(foreach pair,$(HANDOFF_PAIRS),$(call pair_target,$(pair)))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_SCRIPT)
	@rm -f $@
	python3 $(HANDOFF_SCRIPT) manifest $(HANDOFF) $(HANDOFF_COMMIT) $@ \
	    $(foreach revision,$(HANDOFF_REVISIONS) $(HANDOFF_GRADE_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
	        --run $(revision)/$(level)=$(HANDOFF_RUN_$(revision)_$(level)))) \
	    $(foreach revision,$(HANDOFF_PAR_REVISIONS) $(HANDOFF_A1_REVISIONS),$(foreach level,$(HANDOFF_PAR_LEVELS), \
	        --run $(revision)/$(level)=$(HANDOFF_RUN_$(revision)_$(level)))) \
	    $(HANDOFF_PAIRS)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS) $(HANDOFF_GRADE_REVISIONS) $(HANDOFF_PAR_REVISIONS) \
                  $(HANDOFF_A1_REVISIONS)) clean-handoff
handoff: handoff-par-sources $(HANDOFF)/MANIFEST.txt

$(foreach revision,$(HANDOFF_REVISIONS) $(HANDOFF_GRADE_REVISIONS) $(HANDOFF_PAR_REVISIONS) $(HANDOFF_A1_REVISIONS),$(eval handoff-$(revision): \
    $(foreach pair,$(HANDOFF_PAIRS_$(revision)),$(call pair_target,$(pair)))))
$(addprefix handoff-,$(HANDOFF_PAR_REVISIONS) $(HANDOFF_A1_REVISIONS)): handoff-par-sources

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_COMMIT)
