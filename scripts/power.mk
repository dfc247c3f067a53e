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
POWER_THREADS  ?= 4
POWER_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS     := $(foreach vt,RVT LVT SLVT, \
                    $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                    $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                    $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                    $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                    $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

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
	@mkdir -p $(POWER_BUILD)/power/$(1)
	@dir=$(POWER_BUILD)/signoff/$(2)$(POWER_SUFFIX_$(1)); \
	test -s $$dir/report.json || { echo "FAIL  power_breakdown  no sign-off report in $$dir"; exit 1; }; \
	SIGNOFF_DIR=$$dir LIBS="$(POWER_LIBS)" OUT=$(POWER_BUILD)/power/$(1)/$(2).tsv \
	    $(OPENROAD) -exit -no_init -threads $(POWER_THREADS) $(POWER_SCRIPTS)/power_breakdown.tcl \
	    > $(POWER_BUILD)/power/$(1)/$(2).log 2>&1 \
	    || { tail -n 5 $(POWER_BUILD)/power/$(1)/$(2).log; exit 1; }; \
	python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_BUILD)/power/$(1)/$(2).tsv \
	    $$dir/activity/activity.tcl $$dir/report.json $(POWER_FIXED_$(1)) dsp_clk \
	    $(POWER_BUILD)/power/$(1)/$(2) $(3)

endef

OPENROAD ?= openroad

.PHONY: power-breakdown
power-breakdown:
	$(foreach grade,$(POWER_GRADES), \
	  $(call power_level,$(grade),thp_precoder) \
	  $(call power_level,$(grade),thp_equalizer) \
	  $(call power_level,$(grade),thp_top,thp_precoder=4=$(POWER_BUILD)/power/$(grade)/thp_precoder thp_equalizer=1=$(POWER_BUILD)/power/$(grade)/thp_equalizer))
	@python3 $(POWER_SCRIPTS)/power_summary.py $(POWER_BUILD)/power

.PHONY: power-breakdown-bad-input
power-breakdown-bad-input:
	@test -s $(POWER_BUILD)/power/1g0/thp_precoder.tsv || { echo "power-breakdown-bad-input: run make power-breakdown first"; exit 1; }
	@dir=$(POWER_BUILD)/signoff/thp_precoder; bad=$(POWER_BUILD)/power/bad_input; mkdir -p $$bad; \
	grep -v '	macro	' $(POWER_BUILD)/power/1g0/thp_precoder.tsv > $$bad/thp_precoder.tsv; \
	if python3 $(POWER_SCRIPTS)/power_breakdown.py $$bad/thp_precoder.tsv $$dir/activity/activity.tcl \
	       $$dir/report.json 3.0 dsp_clk $$bad/thp_precoder > $$bad/log.txt 2>&1; then \
	    cat $$bad/log.txt; echo "power-breakdown-bad-input: passed without the SRAM rows"; exit 1; fi; \
	grep -q '^FAIL  power_breakdown  classes' $$bad/log.txt \
	    || { cat $$bad/log.txt; echo "power-breakdown-bad-input: failed for another reason"; exit 1; }; \
	cat $$bad/log.txt; echo "power-breakdown-bad-input: failed as wanted"
