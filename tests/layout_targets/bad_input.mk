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
