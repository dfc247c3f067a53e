# =============================================================================
# bad_input.mk  Clock tree figures refused on broken inputs
# =============================================================================

CLOCK_BAD := $(CLOCK_TREES)/bad_input

# Each case runs the precoder's functional mode at TT with one input
# broken, and passes only when the run fails with the expected message.
# Arguments: case name, netlist, parasitics, libraries, expected message.
define CLOCK_BAD_CASE
	@CLOCK_LEVEL=thp_precoder CLOCK_MODE=func CLOCK_CORNER=TT CLOCK_LIBS="$(4)" \
	CLOCK_NETLIST=$(2) CLOCK_SPEF=$(3) CLOCK_SDC=constraints/thp_precoder.func.sdc \
	CLOCK_RECORD=$(CLOCK_BAD)/$(1).record \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_trees.tcl > $(CLOCK_BAD)/$(1).log 2>&1; \
	if [ $$? -eq 0 ]; then echo "clock-trees-bad-input: $(1) was measured"; exit 1; fi; \
	if ! grep -q '^FAIL  clock_trees .*$(5)' $(CLOCK_BAD)/$(1).log; then \
	    tail -n 5 $(CLOCK_BAD)/$(1).log; echo "clock-trees-bad-input: $(1) failed for another reason"; exit 1; \
	fi; \
	echo "clock-trees-bad-input: $(1) failed as wanted: $$(grep -h '^FAIL' $(CLOCK_BAD)/$(1).log)"
endef

CLOCK_BAD_NETLIST := $(BUILD)/signoff/thp_precoder/layout/final.v
CLOCK_BAD_SPEF    := $(BUILD)/signoff/thp_precoder/parasitics/TT.spef

.PHONY: clock-trees-bad-input
clock-trees-bad-input: $(filter $(CLOCK_TREES)/liberty/%,$(call clock_libs,TT))
	@mkdir -p $(CLOCK_BAD)
	sed 's/\.A(dsp_clk)/.A(dsp_clk_cut)/' $(CLOCK_BAD_NETLIST) > $(CLOCK_BAD)/cut_clock.v
	@! cmp -s $(CLOCK_BAD_NETLIST) $(CLOCK_BAD)/cut_clock.v || { echo "clock-trees-bad-input: no clock net to cut"; exit 1; }
	$(call CLOCK_BAD_CASE,cut_clock,$(CLOCK_BAD)/cut_clock.v,$(CLOCK_BAD_SPEF),$(call clock_libs,TT),dsp_clk reaches no sink)
	$(call CLOCK_BAD_CASE,missing_spef,$(CLOCK_BAD_NETLIST),$(CLOCK_BAD)/missing.spef,$(call clock_libs,TT),no parasitics)
	$(call CLOCK_BAD_CASE,missing_corner,$(CLOCK_BAD_NETLIST),$(CLOCK_BAD_SPEF),$(call clock_libs,XX),no library for TT)
