# =============================================================================
# clock_trees.mk  Clock tree figures of every level
# =============================================================================

CLOCK_TREES   := $(OWN)/clock_trees
CLOCK_MODES   := func shift
CLOCK_CORNERS := SS TT FF

# A derivative's table sets these on the command line of its own make call.
CLOCK_LEVELS     := $(LEVELS)
CLOCK_TOP        := thp_top
CLOCK_PARTITIONS := $(PARTITIONS)
CLOCK_SRAM       := fakeram7_256x32
CLOCK_COMMAND    := make clock-trees
CLOCK_TITLE      := Clock trees

CLOCK_RUNS    := $(foreach level,$(CLOCK_LEVELS),$(foreach mode,$(CLOCK_MODES), \
                     $(foreach corner,$(CLOCK_CORNERS),$(level)-$(mode)-$(corner))))

# Partition views by sign-off corner
CLOCK_VIEW_SS := slow
CLOCK_VIEW_TT := typical
CLOCK_VIEW_FF := fast

# The top's sign-off run may leave out its typical parasitics. That run is
# then listed as left out in the table instead of failing.
CLOCK_OPTIONAL := $(CLOCK_TOP)-func-TT $(CLOCK_TOP)-shift-TT

# Grades of the clock power table, by the suffix of their sign-off runs
CLOCK_POWER_GRADES         := 1.0GHz 0.833ns
CLOCK_POWER_SUFFIX_1.0GHz  :=
CLOCK_POWER_SUFFIX_0.833ns := $(GRADE)

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------

# Every flavour that sign-off reads, with the SRAM's only view at each corner
clock_libs = $(foreach vt,RVT LVT SLVT, \
                 $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(CLOCK_TREES)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(ASAP7_LIBS)/$(CLOCK_SRAM).lib

clock_blocks = $(if $(filter $(CLOCK_TOP),$(1)), \
                   $(foreach level,$(CLOCK_PARTITIONS),$(BUILD)/$(level)/abstract/$(level)_$(CLOCK_VIEW_$(2)).lib))

# The kit's clock gates put their clock arc under a when condition, and the
# timer then passes no rising edge where the enable or scan enable is held
# at 1, as in shift. Run-time copies drop the condition from that arc alone.
$(CLOCK_TREES)/liberty/%.lib: $(ASAP7_LIBS)/%.lib
	@mkdir -p $(@D)
	awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { previous = $$0; print ""; next } \
	     { previous = $$0; print }' $< > $@

# -----------------------------------------------------------------------------
# One level, mode and corner
# -----------------------------------------------------------------------------

# Sign-off's copies of the final netlist and its parasitics
define CLOCK_TREE_RUN
.PHONY: clock-trees-$(1)-$(2)-$(3)
clock-trees-$(1)-$(2)-$(3): $(filter $(CLOCK_TREES)/liberty/%,$(call clock_libs,$(3)))
	@mkdir -p $(CLOCK_TREES)
	@rm -f $(CLOCK_TREES)/$(1)_$(2)_$(3).record
	@if [ -n "$(filter $(1)-$(2)-$(3),$(CLOCK_OPTIONAL))" ] && [ ! -e $(BUILD)/signoff/$(1)/parasitics/$(3).spef ]; then \
	    echo "skipped $(1) $(2) $(3) {sign-off wrote no $(3) parasitics for this level}" > $(CLOCK_TREES)/$(1)_$(2)_$(3).record; \
	    echo "SKIP  clock_trees  $(1) $(2) $(3): no $(3) parasitics"; exit 0; \
	fi; \
	CLOCK_LEVEL=$(1) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) \
	CLOCK_LIBS="$(call clock_libs,$(3))" CLOCK_BLOCK_LIBS="$(call clock_blocks,$(1),$(3))" \
	CLOCK_NETLIST=$(BUILD)/signoff/$(1)/layout/final.v \
	CLOCK_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(3).spef \
	CLOCK_SDC=constraints/$(1).$(2).sdc CLOCK_RECORD=$(CLOCK_TREES)/$(1)_$(2)_$(3).record \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_trees.tcl \
	    > $(CLOCK_TREES)/$(1)_$(2)_$(3).log 2>&1; \
	status=$$$$?; grep -h '^PASS\|^FAIL' $(CLOCK_TREES)/$(1)_$(2)_$(3).log; \
	test $$$$status -eq 0 && grep -q '^PASS' $(CLOCK_TREES)/$(1)_$(2)_$(3).log
endef

$(foreach run,$(CLOCK_RUNS),$(eval $(call CLOCK_TREE_RUN,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(word 3,$(subst -, ,$(run))))))

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# Every run goes ahead after one has failed, so that the log lists all
# misses, and the table is written only when none failed.
.PHONY: clock-trees
clock-trees:
	@mkdir -p $(CLOCK_TREES)
	@rm -f $(CLOCK_TREES)/clock_trees.rst $(CLOCK_TREES)/clock_trees.log
	@failed=0; \
	for run in $(CLOCK_RUNS); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-trees-$$run >> $(CLOCK_TREES)/clock_trees.log 2>&1 \
	        || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then \
	    CLOCK_TABLE=$(CLOCK_TREES)/clock_trees.rst CLOCK_COMMAND="$(CLOCK_COMMAND)" CLOCK_TITLE="$(CLOCK_TITLE)" \
	    CLOCK_LEVELS="$(CLOCK_LEVELS)" CLOCK_TOP=$(CLOCK_TOP) \
	    CLOCK_RECORDS="$(foreach run,$(CLOCK_RUNS),$(CLOCK_TREES)/$(subst -,_,$(run)).record)" \
	    CLOCK_POWER_REPORTS="$(foreach level,$(CLOCK_LEVELS),$(foreach grade,$(CLOCK_POWER_GRADES), \
	        $(level) $(grade) $(BUILD)/signoff/$(level)$(CLOCK_POWER_SUFFIX_$(grade))/report.json))" \
	    tclsh scripts/clock_trees.tcl >> $(CLOCK_TREES)/clock_trees.log 2>&1 || failed=1; \
	else \
	    echo "clock-trees: $$failed runs failed, so no table was written" >> $(CLOCK_TREES)/clock_trees.log; \
	fi; \
	grep -h '^PASS\|^FAIL\|^SKIP\|^clock-trees' $(CLOCK_TREES)/clock_trees.log; \
	test $$failed -eq 0
