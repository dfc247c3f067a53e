# =============================================================================
# compare_layouts.mk  Rebuilds and the ECO top compared cell by cell
# =============================================================================

COMPARE        := $(BUILD)/compare
COMPARE_SCRIPT := scripts/compare_layouts.py
COMPARE_ECO    := thp_precoder
REFERENCE      ?=

# -----------------------------------------------------------------------------
# ECO top
# -----------------------------------------------------------------------------

# The ECO top keeps the base routing, so its DEF is the base one and its GDS
# may differ only below the precoder, whose cells must be those of the ECO
# precoder's own GDS. Nothing is built here, and a missing file fails.
COMPARE_BASE_TOP := $(BUILD)/thp_top/results/6_final
COMPARE_ECO_TOP  := $(BUILD)/eco/thp_top/results/6_final
COMPARE_ECO_GDS  := $(BUILD)/eco/$(COMPARE_ECO)/results/6_final.gds

.PHONY: compare-eco-top
compare-eco-top:
	@rm -f $(COMPARE)/eco_top.txt
	@missing=0; \
	for file in $(COMPARE_BASE_TOP).gds $(COMPARE_ECO_TOP).gds $(COMPARE_ECO_GDS) \
	            $(COMPARE_BASE_TOP).def $(COMPARE_ECO_TOP).def; do \
	    test -s $$file || { echo "compare-eco-top: $$file is missing"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(COMPARE)
	@status=0; \
	python3 $(COMPARE_SCRIPT) eco-top $(COMPARE_BASE_TOP).gds $(COMPARE_ECO_TOP).gds \
	    --changed $(COMPARE_ECO) --changed-gds $(COMPARE_ECO_GDS) > $(COMPARE)/eco_top.txt 2>&1 || status=1; \
	{ cmp $(COMPARE_BASE_TOP).def $(COMPARE_ECO_TOP).def && echo "TOP DEF: same bytes in base and ECO"; } \
	    >> $(COMPARE)/eco_top.txt 2>&1 || status=1; \
	cat $(COMPARE)/eco_top.txt; exit $$status

# -----------------------------------------------------------------------------
# Rebuild
# -----------------------------------------------------------------------------

# Final files of both revisions of the base and of the derivative, by path
# below a build folder. A partition's
# views are those that either build holds, and at least its LEF and one
# Liberty file for each corner.
compare_final    = $(foreach suffix,$(2),$(1)/results/6_final.$(suffix))
compare_abstract = $(sort $(1)/abstract/$(notdir $(1)).lef \
                       $(foreach corner,$(VIEW_CORNERS),$(1)/abstract/$(notdir $(1))_$(corner).lib) \
                       $(addprefix $(1)/abstract/,$(notdir $(wildcard $(BUILD)/$(1)/abstract/* \
                                                                      $(REFERENCE)/$(1)/abstract/*))))

COMPARE_FILES = $(foreach level,$(LEVELS),$(call compare_final,$(level),gds def v spef)) \
                $(foreach level,$(PARTITIONS),$(call compare_abstract,$(level))) \
                $(call compare_final,eco/$(COMPARE_ECO),gds def v spef) \
                $(call compare_abstract,eco/$(COMPARE_ECO)) \
                $(call compare_final,eco/thp_top,gds def) \
                $(foreach level,$(PAR_LEVELS),$(call compare_final,$(level),gds def v spef)) \
                $(call compare_abstract,thp_precoder_par) \
                $(call compare_final,eco_par/thp_precoder_par,gds def v spef) \
                $(call compare_abstract,eco_par/thp_precoder_par) \
                $(call compare_final,eco_par/thp_top_par,gds def)

# A top built on a new floorplan keeps the partitions of the reference, so
# only their files and the ECO precoder's are compared.
COMPARE_PARTITION_FILES = $(foreach level,$(PARTITIONS),$(call compare_final,$(level),gds def v spef) \
                              $(call compare_abstract,$(level))) \
                          $(call compare_final,eco/$(COMPARE_ECO),gds def v spef) \
                          $(call compare_abstract,eco/$(COMPARE_ECO))

# Files that a change of the base precoder and top must leave as they were:
# the equalizer, which both products reuse, and every file of the derivative
# in its revisions A0 and A1.
COMPARE_UNCHANGED_FILES = $(call compare_final,thp_equalizer,gds def v spef) \
                          $(call compare_abstract,thp_equalizer) \
                          $(foreach level,$(PAR_LEVELS),$(call compare_final,$(level),gds def v spef)) \
                          $(call compare_abstract,thp_precoder_par) \
                          $(call compare_final,eco_par/thp_precoder_par,gds def v spef) \
                          $(call compare_abstract,eco_par/thp_precoder_par) \
                          $(call compare_final,eco_par/thp_top_par,gds def) \
                          $(call compare_final,eco_a1/thp_top_par,gds def v spef) \
                          $(call compare_final,eco_a1/top_rounding,gds def)

.PHONY: compare-rebuild compare-partitions compare-unchanged
compare-unchanged:
	@rm -f $(COMPARE)/unchanged.txt
	@test -n "$(REFERENCE)" || { echo "compare-unchanged: name the other build folder as REFERENCE=DIR"; exit 1; }
	@test -d "$(REFERENCE)" || { echo "compare-unchanged: $(REFERENCE) is not a folder"; exit 1; }
	@mkdir -p $(COMPARE)
	@python3 $(COMPARE_SCRIPT) builds $(REFERENCE) $(BUILD) $(COMPARE_UNCHANGED_FILES) --table $(COMPARE)/unchanged.txt \
	    --command "make compare-unchanged BUILD=$(BUILD) REFERENCE=$(REFERENCE)"

compare-partitions:
	@rm -f $(COMPARE)/partitions.txt
	@test -n "$(REFERENCE)" || { echo "compare-partitions: name the other build folder as REFERENCE=DIR"; exit 1; }
	@test -d "$(REFERENCE)" || { echo "compare-partitions: $(REFERENCE) is not a folder"; exit 1; }
	@mkdir -p $(COMPARE)
	@python3 $(COMPARE_SCRIPT) builds $(REFERENCE) $(BUILD) $(COMPARE_PARTITION_FILES) --table $(COMPARE)/partitions.txt \
	    --command "make compare-partitions BUILD=$(BUILD) REFERENCE=$(REFERENCE)"

compare-rebuild:
	@rm -f $(COMPARE)/rebuild.txt
	@test -n "$(REFERENCE)" || { echo "compare-rebuild: name the other build folder as REFERENCE=DIR"; exit 1; }
	@test -d "$(REFERENCE)" || { echo "compare-rebuild: $(REFERENCE) is not a folder"; exit 1; }
	@mkdir -p $(COMPARE)
	@python3 $(COMPARE_SCRIPT) builds $(REFERENCE) $(BUILD) $(COMPARE_FILES) --table $(COMPARE)/rebuild.txt \
	    --command "make compare-rebuild BUILD=$(BUILD) REFERENCE=$(REFERENCE)"

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

.PHONY: compare-selftest
compare-selftest:
	python3 -m unittest discover -s tests/compare_layouts -t .
