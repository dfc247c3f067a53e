# =============================================================================
# spares.mk  Spare cell check and hold buffer table
# =============================================================================

SPARE_SCRIPTS     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPARE_REACH_UM    ?= 20
SPARE_LEVELS      := $(LAYOUT_LEVELS)
SPARE_BAD_LEVEL   := thp_precoder
SPARE_BAD_CLUSTER ?= 03
HOLD_BUILD        ?= $(LAYOUT_BUILD)
HOLD_LEVELS       := $(LAYOUT_LEVELS)

spare_run = LEVEL=$(1) STAGE_ODB=$(LAYOUT_BUILD)/$(1)/results/6_final.odb SPARE_REACH_UM=$(SPARE_REACH_UM) \
            $(OPENROAD_EXE) -exit -no_init $(SPARE_SCRIPTS)/check_spares.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Every level is checked after one has failed, so that the reports list all
# misses.
.PHONY: check-spares
check-spares: $(foreach level,$(SPARE_LEVELS),$(LAYOUT_BUILD)/$(level)/results/6_final.odb)
	@failed=0; \
	for level in $(SPARE_LEVELS); do \
	    reports=$(LAYOUT_BUILD)/$$level/reports; \
	    mkdir -p $$reports; \
	    rm -f $$reports/spares.txt $$reports/spare_list.tsv; \
	    SPARE_LIST=$$reports/spare_list.tsv $(call spare_run,$$level) > $$reports/spares.txt 2>&1 \
	        && grep -q "^check_spares: $$level PASS" $$reports/spares.txt || failed=1; \
	    grep -h '^FAIL\|^check_spares' $$reports/spares.txt \
	        || echo "FAIL  spares/$$level  no verdict, see $$reports/spares.txt"; \
	done; \
	exit $$failed

# One cluster is taken out of the precoder in memory, and the check must
# then fail on reach alone.
.PHONY: check-spares-bad-input
check-spares-bad-input: $(LAYOUT_BUILD)/$(SPARE_BAD_LEVEL)/results/6_final.odb
	@mkdir -p $(LAYOUT_BUILD)/$(SPARE_BAD_LEVEL)/reports
	@log=$(LAYOUT_BUILD)/$(SPARE_BAD_LEVEL)/reports/spares_without_cluster_$(SPARE_BAD_CLUSTER).txt; \
	SPARE_REMOVE_CLUSTER=$(SPARE_BAD_CLUSTER) $(call spare_run,$(SPARE_BAD_LEVEL)) > $$log 2>&1; \
	if [ $$? -eq 0 ]; then echo "check-spares-bad-input: passed without cluster $(SPARE_BAD_CLUSTER)"; exit 1; fi; \
	if ! grep -q '^INFO  removed/' $$log || ! grep -q '^FAIL  reach/' $$log \
	   || grep '^FAIL' $$log | grep -qv '^FAIL  reach/'; then \
	    grep -h '^FAIL' $$log | head -n 10; echo "check-spares-bad-input: failed for another reason, see $$log"; exit 1; \
	fi; \
	echo "check-spares-bad-input: failed as wanted, on reach of $$(grep -c '^FAIL  reach/' $$log) kinds"; \
	grep -h '^FAIL  reach/' $$log

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

HOLD_TABLE = $(HOLD_BUILD)/hold_buffers.txt

# Beside the table, each level's buffers one a line (hold_buffers_LEVEL.tsv):
# the ends of the worst hold path through the buffer, its hold slack and the
# buffer's own delay at the fast corner, and whether it is needed, that is
# whether the slack is under that delay plus the flow's 10 ps margin.

.PHONY: hold-buffers
hold-buffers: $(foreach level,$(HOLD_LEVELS),$(HOLD_BUILD)/$(level)/results/6_final.odb)
	@test -z "$$(for level in $(HOLD_LEVELS); do test -s $(HOLD_BUILD)/$$level/results/settings.txt || echo $$level; done)" \
	    || { echo "hold-buffers: a level of $(HOLD_BUILD) has no settings list"; exit 1; }
	@rm -f $(HOLD_TABLE) $(HOLD_TABLE).new
	@for level in $(HOLD_LEVELS); do \
	    results=$(HOLD_BUILD)/$$level/results; \
	    LEVEL=$$level STAGE_ODB=$$results/6_final.odb HOLD_SPEF=$$results/6_final.spef \
	    HOLD_PATHS=$(basename $(HOLD_TABLE))_$$level.tsv \
	    HOLD_SDC=$(SPARE_SCRIPTS)/../constraints/$$level.flow.sdc \
	    HOLD_LIBS="$$(sed -n 's/^FAST_LIB_FILES: //p' $$results/settings.txt)" \
	    $(OPENROAD_EXE) -exit -no_init $(SPARE_SCRIPTS)/hold_buffers.tcl > $(HOLD_TABLE).log 2>&1 \
	        && grep -q "^HOLD  *$$level  *total " $(HOLD_TABLE).log \
	        || { cat $(HOLD_TABLE).log; rm -f $(HOLD_TABLE).new; echo "hold-buffers: $$level failed"; exit 1; }; \
	    grep '^HOLD ' $(HOLD_TABLE).log >> $(HOLD_TABLE).new; \
	done; \
	rm -f $(HOLD_TABLE).log; \
	mv $(HOLD_TABLE).new $(HOLD_TABLE); \
	cat $(HOLD_TABLE)
