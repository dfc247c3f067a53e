# =============================================================================
# power.mk  Power of every level by class, unit and register group
# =============================================================================
#
# make power-breakdown POWER_BUILD=DIR reads the sign-off folders of both
# grades under DIR (DIR/signoff/CONFIG) and writes DIR/power/GRADE/LEVEL/
# classes.tsv, units.tsv and groups.tsv; the top's tables are the whole
# design's. make power-breakdown-bad-input must fail: the precoder's table
# is read with its SRAM rows taken out, and the classes then miss the
# level's figure.

POWER_SCRIPTS  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
POWER_BUILD    ?= $(LAYOUT_BUILD)
POWER_OUT      ?= $(POWER_BUILD)/power
POWER_THREADS  ?= 4
POWER_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS     := $(foreach vt,RVT LVT SLVT, \
                    $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                    $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                    $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                    $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                    $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# Levels of the design. A derivative names its own on the command line,
# with an output folder of its own and a title line for its summary.
POWER_PRECODER  := thp_precoder
POWER_EQUALIZER := thp_equalizer
POWER_TOP       := thp_top
POWER_TITLE     :=

# Grade: suffix of the configuration and fixed SRAM figure in mW (the
# specification's 3.0 mW at 1.0 GHz, scaled with the clock). The clock rate
# is read from the workload's activity of dsp_clk.
POWER_GRADES      := 1g0 1g2
POWER_SUFFIX_1g0  :=
POWER_SUFFIX_1g2  := _1g2
POWER_FIXED_1g0   := 3.0
POWER_FIXED_1g2   := 3.6

# power_level GRADE LEVEL [PARTITIONS]
define power_level
	@mkdir -p $(POWER_OUT)/$(1)
	@dir=$(POWER_BUILD)/signoff/$(2)$(POWER_SUFFIX_$(1)); \
	test -s $$dir/report.json || { echo "FAIL  power_breakdown  no sign-off report in $$dir"; exit 1; }; \
	SIGNOFF_DIR=$$dir LIBS="$(POWER_LIBS)" OUT=$(POWER_OUT)/$(1)/$(2).tsv \
	    $(OPENROAD) -exit -no_init -threads $(POWER_THREADS) $(POWER_SCRIPTS)/power_breakdown.tcl \
	    > $(POWER_OUT)/$(1)/$(2).log 2>&1 \
	    || { tail -n 5 $(POWER_OUT)/$(1)/$(2).log; exit 1; }; \
	python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_OUT)/$(1)/$(2).tsv \
	    $$dir/activity/activity.tcl $$dir/report.json $(POWER_FIXED_$(1)) dsp_clk \
	    $(POWER_OUT)/$(1)/$(2) $(3)

endef

OPENROAD ?= openroad

.PHONY: power-breakdown
power-breakdown:
	$(foreach grade,$(POWER_GRADES), \
	  $(call power_level,$(grade),$(POWER_PRECODER)) \
	  $(call power_level,$(grade),$(POWER_EQUALIZER)) \
	  $(call power_level,$(grade),$(POWER_TOP),$(POWER_PRECODER)=4=$(POWER_OUT)/$(grade)/$(POWER_PRECODER) $(POWER_EQUALIZER)=1=$(POWER_OUT)/$(grade)/$(POWER_EQUALIZER)))
	@python3 $(POWER_SCRIPTS)/power_summary.py $(POWER_OUT) --levels $(POWER_PRECODER) $(POWER_EQUALIZER) $(POWER_TOP) \
	    --grades $(POWER_GRADES) $(if $(POWER_TITLE),--title "$(POWER_TITLE)")

.PHONY: power-breakdown-bad-input
power-breakdown-bad-input:
	@test -s $(POWER_OUT)/1g0/$(POWER_PRECODER).tsv || { echo "power-breakdown-bad-input: run make power-breakdown first"; exit 1; }
	@dir=$(POWER_BUILD)/signoff/$(POWER_PRECODER); bad=$(POWER_OUT)/bad_input; mkdir -p $$bad; \
	grep -v '	macro	' $(POWER_OUT)/1g0/$(POWER_PRECODER).tsv > $$bad/$(POWER_PRECODER).tsv; \
	if python3 $(POWER_SCRIPTS)/power_breakdown.py $$bad/$(POWER_PRECODER).tsv $$dir/activity/activity.tcl \
	       $$dir/report.json $(POWER_FIXED_1g0) dsp_clk $$bad/$(POWER_PRECODER) > $$bad/log.txt 2>&1; then \
	    cat $$bad/log.txt; echo "power-breakdown-bad-input: passed without the SRAM rows"; exit 1; fi; \
	grep -q '^FAIL  power_breakdown  classes' $$bad/log.txt \
	    || { cat $$bad/log.txt; echo "power-breakdown-bad-input: failed for another reason"; exit 1; }; \
	cat $$bad/log.txt; echo "power-breakdown-bad-input: failed as wanted"
