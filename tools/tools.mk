# =============================================================================
# tools.mk  Installed tools: synthesis, layout and equivalence
# =============================================================================

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The layout flow takes OpenROAD's command line and scripts from laypnr.
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

# -----------------------------------------------------------------------------
# Libraries at the slow corner
# -----------------------------------------------------------------------------

SLOW_LIBS := $(foreach vt,LVT SLVT, \
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(ASAP7_LIBS)/fakeram7_256x32.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_BLACKBOXES_thp_top       := thp_precoder thp_equalizer
SYNTH_RESETS_thp_top           := dsp_rst_n cfg_rst_n
SYNTH_RESETS_thp_precoder      := dsp_rst_n
SYNTH_RESETS_thp_equalizer     := dsp_rst_n

# Parity derivative, at 1.0 GHz alone
SYNTH_BLACKBOXES_thp_top_par   := thp_precoder_par thp_equalizer
SYNTH_RESETS_thp_top_par       := dsp_rst_n cfg_rst_n
SYNTH_RESETS_thp_precoder_par  := dsp_rst_n
SYNTH_RAMS_thp_precoder_par    := fakeram7_256x34
SYNTH_SDC_thp_top_par          := constraints/thp_top_par.func.sdc
SYNTH_SDC_thp_precoder_par     := constraints/thp_precoder_par.func.sdc

# One set of layouts serves both grades of the base, so its levels are
# synthesized against the 1.2 GHz grade's functional constraints.
synth_sdc = $(or $(SYNTH_SDC_$(1)),constraints/$(1)_1g2.func.sdc)

# A failed run leaves no netlist behind, so make starts it again next time.
define SYNTH_LEVEL
$(BUILD)/$(1)/synth/$(1).v: $(call content,$(TOOLS_DIR)/synth.tcl $(call synth_sdc,$(1)) constraints/$(1).func_body.sdc designs/$(1).json $(call rtl_files,$(1)))
	@test -n "$(call rtl_files,$(1))" || { echo "designs/$(1).json lists no RTL"; exit 1; }
	@rm -f $$@
	@mkdir -p $$(@D)
	gatesyn $(TOOLS_DIR)/synth.tcl top=$(1) sdc=$(call synth_sdc,$(1)) out=$$(@D) \
	    threads=$(THREADS) "resets=$(SYNTH_RESETS_$(1))" "blackboxes=$(SYNTH_BLACKBOXES_$(1))" \
	    $(if $(SYNTH_RAMS_$(1)),"rams=$(SYNTH_RAMS_$(1))") "files=$(call rtl_files,$(1))" > $$(@D)/synth.log 2>&1 \
	    || { tail -n 20 $$(@D)/synth.log; rm -f $$@; exit 1; }
	@grep FLOW-040 $$(@D)/synth.log || true
	@cat $$(@D)/cell_counts.txt
endef

$(foreach level,$(LEVELS) $(PAR_LEVELS),$(eval $(call SYNTH_LEVEL,$(level))))

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The last netlist of the flow in CI is the precoder after global placement,
# with its scan chains stitched. The scan outputs are taken off both designs
# and scan_en is held low, so the proof covers the functional mode that the
# RTL describes.
PLACED_STAGE   := $(LAYOUT_BUILD)/thp_precoder/results/3_3_place_gp
EQUIV_BUDGET_S := 1200

$(BUILD)/eq/thp_precoder/proved: $(PLACED_STAGE).def $(BUILD)/thp_precoder/synth/thp_precoder.v $(call content,$(TOOLS_DIR)/equivalence.tcl)
	@rm -f $@
	@mkdir -p $(@D)
	tclsh $(TOOLS_DIR)/equivalence.tcl top=thp_precoder netlist=$(PLACED_STAGE).v \
	    stages=$(BUILD)/thp_precoder/synth/stages out=$(BUILD)/eq/thp_precoder/job \
	    threads=$(THREADS) budget=$(EQUIV_BUDGET_S) clocks=dsp_clk \
	    removed=scan_out "held=scan_en 0" "libs=$(SLOW_LIBS)" \
	    "files=$(call rtl_files,thp_precoder)" > $(BUILD)/eq/thp_precoder/equivalence.log 2>&1 \
	    || { tail -n 20 $(BUILD)/eq/thp_precoder/equivalence.log; exit 1; }
	@grep Verdict $(BUILD)/eq/thp_precoder/equivalence.log
	@touch $@

# The equalizer's synthesized netlist is proved against its RTL as well,
# since its pair-sum registers hold sums of products that the sign-off's
# check of the netlist against the RTL compares only by random cycles. The
# sign-off's own proof of the final netlist against the synthesized one
# closes the chain.
$(BUILD)/eq/thp_equalizer/proved: $(BUILD)/thp_equalizer/synth/thp_equalizer.v $(call content,$(TOOLS_DIR)/equivalence.tcl)
	@rm -f $@
	@mkdir -p $(@D)
	tclsh $(TOOLS_DIR)/equivalence.tcl top=thp_equalizer netlist=$(BUILD)/thp_equalizer/synth/thp_equalizer.v \
	    stages=$(BUILD)/thp_equalizer/synth/stages out=$(BUILD)/eq/thp_equalizer/job \
	    threads=$(THREADS) budget=$(EQUIV_BUDGET_S) clocks=dsp_clk \
	    "held=scan_en 0" "libs=$(SLOW_LIBS)" \
	    "files=$(call rtl_files,thp_equalizer)" > $(BUILD)/eq/thp_equalizer/equivalence.log 2>&1 \
	    || { tail -n 20 $(BUILD)/eq/thp_equalizer/equivalence.log; exit 1; }
	@grep Verdict $(BUILD)/eq/thp_equalizer/equivalence.log
	@touch $@

.PHONY: equivalence
equivalence: $(BUILD)/eq/thp_precoder/proved $(BUILD)/eq/thp_equalizer/proved

# -----------------------------------------------------------------------------
# Installed tools
# -----------------------------------------------------------------------------

# The four design tools, the flow's own timer and the sign-off command come
# with the machine and are only looked for.
INSTALLED_TOOLS := gatesyn laypnr eqcheck poppy openroad verilator signoff

.PHONY: tools-present
tools-present:
	@for tool in $(INSTALLED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed on this machine"; exit 1; }; \
	done
