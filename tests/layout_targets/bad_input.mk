# =============================================================================
# bad_input.mk  Outline check refused on a widened die
# =============================================================================

LAYOUT_BAD := $(OWN)/layout/bad_input

# The top's final DEF with its die widened to 262.44 um at the same height,
# 2.25:1, must fail the aspect window and nothing else.
.PHONY: layout-targets-bad-input
layout-targets-bad-input:
	@mkdir -p $(LAYOUT_BAD)
	sed 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;$$/DIEAREA ( 0 0 ) ( 262440 \1 ) ;/' \
	    $(call own_layout,thp_top,def) > $(LAYOUT_BAD)/wide_die.def
	@! cmp -s $(call own_layout,thp_top,def) $(LAYOUT_BAD)/wide_die.def \
	    || { echo "layout-targets-bad-input: no die area to widen"; exit 1; }
	@LEVEL=thp_top LAYOUT_DEF=$(LAYOUT_BAD)/wide_die.def LAYOUT_SETTINGS=$(thp_top_RESULTS)/settings.txt \
	ASPECT="$(ASPECT_thp_top)" CHANNEL_LIMIT="$(CHANNEL_LIMIT_thp_top)" \
	openroad -exit -no_init -threads $(THREADS) scripts/check_layout_targets.tcl > $(LAYOUT_BAD)/wide_die.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "layout-targets-bad-input: the wide die passed"; exit 1; fi; \
	if [ "$$(grep -c '^FAIL' $(LAYOUT_BAD)/wide_die.log)" != 1 ] || ! grep -q '^FAIL  aspect/thp_top' $(LAYOUT_BAD)/wide_die.log; then \
	    tail -n 5 $(LAYOUT_BAD)/wide_die.log; echo "layout-targets-bad-input: failed for another reason"; exit 1; \
	fi; \
	echo "layout-targets-bad-input: failed as wanted: $$(grep -h '^FAIL' $(LAYOUT_BAD)/wide_die.log)"

# The base precoder's final DEF with its full rows (those south of the
# SRAMs, which set the core's width) cut back from 1,392 sites to the 1,340
# of the outline fixed at RTL freeze (release 1.4's core, 72.36 um wide),
# which puts its cells at about 53.5%: it must fail the utilization window
# and nothing else.
.PHONY: layout-targets-precoder-bad-input
layout-targets-precoder-bad-input:
	@mkdir -p $(LAYOUT_BAD)
	sed 's/^\(ROW .* DO \)1392 \(BY 1 STEP 54 0 ;\)$$/\11340 \2/' \
	    $(call own_layout,thp_precoder,def) > $(LAYOUT_BAD)/narrow_core.def
	@! cmp -s $(call own_layout,thp_precoder,def) $(LAYOUT_BAD)/narrow_core.def \
	    || { echo "layout-targets-precoder-bad-input: no rows to cut back"; exit 1; }
	@LEVEL=thp_precoder LAYOUT_DEF=$(LAYOUT_BAD)/narrow_core.def LAYOUT_SETTINGS=$(thp_precoder_RESULTS)/settings.txt \
	UTILIZATION="$(UTILIZATION_thp_precoder)" \
	openroad -exit -no_init -threads $(THREADS) scripts/check_layout_targets.tcl > $(LAYOUT_BAD)/narrow_core.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "layout-targets-precoder-bad-input: the narrow core passed"; exit 1; fi; \
	if [ "$$(grep -c '^FAIL' $(LAYOUT_BAD)/narrow_core.log)" != 1 ] || ! grep -q '^FAIL  utilization/thp_precoder' $(LAYOUT_BAD)/narrow_core.log; then \
	    tail -n 5 $(LAYOUT_BAD)/narrow_core.log; echo "layout-targets-precoder-bad-input: failed for another reason"; exit 1; \
	fi; \
	echo "layout-targets-precoder-bad-input: failed as wanted: $$(grep -h '^FAIL' $(LAYOUT_BAD)/narrow_core.log)"
