# =============================================================================
# power_proof.mk  Clock-gated modules proved against release 1.3
# =============================================================================

GATING_PROOF_DIR     := $(BUILD)/power_proofs
GATING_PROOF_THREADS := 2
GATING_BUDGET_S      := 600

FLOW_HOME   ?= /opt/orfs/flow
ASAP7_LIBS  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATING_LIBS := $(foreach vt,LVT SLVT, \
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
GATING_COMMA   := ,
GATING_LIBERTY := $(subst ' ','$(GATING_COMMA) ',$(patsubst %,'%',$(strip $(GATING_LIBS))))

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

GATING_UNITS := thp_swap_control thp_training_gen thp_mapper thp_msg_handler thp_reg_access thp_regfile \
                thp_sram_256x32 thp_pre_table thp_pre_coefficients thp_pre_table_masking \
                thp_pre_coefficients_masking thp_precoder thp_top

GATING_RELEASE := proofs/release_1_3
GATING_PORTS   := proofs/release_1_3_ports.sv
GATING_SRAM    := proofs/fakeram7_masked.sv

# A level's golden is its design's file list with each changed module taken
# from release 1.3.
release_files = $(foreach file,$(1),$(if $(wildcard $(GATING_RELEASE)/$(notdir $(file))),$(GATING_RELEASE)/$(notdir $(file)),$(file)))

GATING_CANDIDATE_thp_swap_control     := rtl/thp_clock_gate.sv rtl/thp_swap_control.sv
GATING_GOLDEN_thp_swap_control        := $(GATING_RELEASE)/thp_swap_control.sv $(GATING_PORTS)

GATING_CANDIDATE_thp_training_gen     := rtl/thp_clock_gate.sv rtl/thp_training_gen.sv
GATING_GOLDEN_thp_training_gen        := $(GATING_RELEASE)/thp_training_gen.sv $(GATING_PORTS)

GATING_CANDIDATE_thp_mapper           := rtl/thp_clock_gate.sv rtl/thp_training_gen.sv rtl/thp_mapper.sv
GATING_GOLDEN_thp_mapper              := $(GATING_RELEASE)/thp_training_gen.sv $(GATING_RELEASE)/thp_mapper.sv $(GATING_PORTS)

GATING_CANDIDATE_thp_msg_handler      := rtl/thp_clock_gate.sv rtl/thp_msg_handler.sv
GATING_GOLDEN_thp_msg_handler         := $(GATING_RELEASE)/thp_msg_handler.sv $(GATING_PORTS)

GATING_CANDIDATE_thp_reg_access       := rtl/thp_clock_gate.sv rtl/thp_sync.sv rtl/thp_reg_access.sv
GATING_GOLDEN_thp_reg_access          := rtl/thp_sync.sv $(GATING_RELEASE)/thp_reg_access.sv $(GATING_PORTS)

GATING_CANDIDATE_thp_regfile          := rtl/thp_clock_gate.sv rtl/thp_regfile.sv
GATING_GOLDEN_thp_regfile             := rtl/thp_clock_gate.sv $(GATING_RELEASE)/thp_regfile.sv

GATING_CANDIDATE_thp_sram_256x32      := rtl/thp_clock_gate.sv rtl/thp_sram_256x32.sv $(GATING_SRAM)
GATING_GOLDEN_thp_sram_256x32         := $(GATING_RELEASE)/thp_sram_256x32.sv $(GATING_SRAM) $(GATING_PORTS)

GATING_CANDIDATE_thp_pre_table        := rtl/thp_clock_gate.sv rtl/thp_sram_256x32.sv rtl/thp_pre_table.sv $(GATING_SRAM)
GATING_GOLDEN_thp_pre_table           := $(GATING_RELEASE)/thp_sram_256x32.sv $(GATING_RELEASE)/thp_pre_table.sv $(GATING_SRAM) $(GATING_PORTS)

GATING_CANDIDATE_thp_pre_coefficients := rtl/thp_clock_gate.sv rtl/thp_pre_multiples.sv rtl/thp_pre_coefficients.sv
GATING_GOLDEN_thp_pre_coefficients    := rtl/thp_clock_gate.sv rtl/thp_pre_multiples.sv $(GATING_RELEASE)/thp_pre_coefficients.sv

# The precoder's own registers against release 1.3, with the table and the
# tap banks as boxes behind masked write ports (proofs/precoder_units_masked.sv).
# Each of those units is proved equal to release 1.3 above, and equal to
# itself with its write ports masked by the two masking jobs.
GATING_MASKED := proofs/precoder_units_masked.sv
GATING_CANDIDATE_thp_precoder := rtl/thp_clock_gate.sv rtl/thp_precoder.sv rtl/thp_pre_taps.sv rtl/thp_loop.sv $(GATING_MASKED)
GATING_GOLDEN_thp_precoder    := $(GATING_RELEASE)/thp_precoder.sv rtl/thp_pre_taps.sv rtl/thp_loop.sv $(GATING_MASKED)

GATING_CANDIDATE_thp_pre_table_masking := rtl/thp_clock_gate.sv rtl/thp_sram_256x32.sv rtl/thp_pre_table.sv $(GATING_SRAM)
GATING_GOLDEN_thp_pre_table_masking    := $(GATING_CANDIDATE_thp_pre_table_masking) proofs/precoder_masking.sv
GATING_TOP_thp_pre_table_masking        := thp_pre_table
GATING_GOLDEN_TOP_thp_pre_table_masking := thp_pre_table_masked
GATING_BOXES_thp_pre_table_masking      := fakeram7_256x32_box

GATING_CANDIDATE_thp_pre_coefficients_masking := rtl/thp_clock_gate.sv rtl/thp_pre_multiples.sv rtl/thp_pre_coefficients.sv
GATING_GOLDEN_thp_pre_coefficients_masking    := $(GATING_CANDIDATE_thp_pre_coefficients_masking) proofs/precoder_masking.sv
GATING_TOP_thp_pre_coefficients_masking        := thp_pre_coefficients
GATING_GOLDEN_TOP_thp_pre_coefficients_masking := thp_pre_coefficients_masked

GATING_CANDIDATE_thp_top              := $(call rtl_files,thp_top)
GATING_GOLDEN_thp_top                 := $(call release_files,$(GATING_CANDIDATE_thp_top))

# Release 1.3 modules without a clock gate had no scan_en port
$(foreach unit,thp_swap_control thp_training_gen thp_mapper thp_msg_handler thp_reg_access thp_sram_256x32 \
    thp_pre_table,$(eval GATING_GOLDEN_TOP_$(unit) := $(unit)_release_1_3))

# Boxes, the same in both designs. The precoder's filter and loop are
# unchanged since release 1.3 and stand as boxes, compared at their pins.
$(foreach unit,thp_sram_256x32 thp_pre_table,$(eval GATING_BOXES_$(unit) := fakeram7_256x32_box))
GATING_BOXES_thp_precoder := thp_pre_table_box thp_pre_coefficients_box thp_pre_taps thp_loop
GATING_BOXES_thp_top      := thp_precoder thp_equalizer

# Tap 2 and the leading tap are clocked on change flags that hold what the
# registers loaded last from reset on, not from any state, so these two are
# proved from reset in both designs. The others are proved with the
# candidate from its first frame.
GATING_MODE_thp_pre_coefficients         := reset
GATING_MODE_thp_pre_coefficients_masking := reset
GATING_MODE_thp_precoder                 := reset

# Resets, clocks and budgets other than one rst_n cycle on clk. The
# partitions register their reset once more, and the top synchronizes each
# of its two in two stages.
GATING_RESET_thp_precoder         := dsp_rst_n: 0
GATING_RESET_CYCLES_thp_precoder  := 2
GATING_CLOCKS_thp_precoder        := 'dsp_clk'
GATING_BUDGET_thp_precoder        := 1800

GATING_RESET_thp_top              := dsp_rst_n: 0, cfg_rst_n: 0
GATING_RESET_CYCLES_thp_top       := 3
GATING_CLOCKS_thp_top             := 'dsp_clk', 'cfg_clk'
GATING_CONTROL_RULE_thp_top       := off
GATING_BUDGET_thp_top             := 1800

# The synthesis stages guide a unit's search only where GATING_HINTS_unit
# names them. As hints they kept the SRAM wrapper and the pattern table from
# any answer, which both get in a second without them.

# -----------------------------------------------------------------------------
# Wrong unit
# -----------------------------------------------------------------------------

# The index gate of this copy lacks accept, so the swap index never loads
# after reset. The proof has to find the difference.
GATING_BAD      := thp_swap_control_bad
GATING_BAD_COPY := $(GATING_PROOF_DIR)/$(GATING_BAD)/src/thp_swap_control.sv

GATING_CANDIDATE_$(GATING_BAD)  := rtl/thp_clock_gate.sv $(GATING_BAD_COPY)
GATING_GOLDEN_$(GATING_BAD)     := $(GATING_GOLDEN_thp_swap_control)
GATING_GOLDEN_TOP_$(GATING_BAD) := thp_swap_control_release_1_3
GATING_TOP_$(GATING_BAD)        := thp_swap_control
GATING_EXIT_$(GATING_BAD)       := 1

$(GATING_BAD_COPY): $(call content,rtl/thp_swap_control.sv)
	@mkdir -p $(@D)
	sed 's/(accept || !rst_n)/(!rst_n)/' rtl/thp_swap_control.sv > $@
	@if cmp -s rtl/thp_swap_control.sv $@; then echo "power_proof: the wrong unit equals thp_swap_control"; rm $@; exit 1; fi

# -----------------------------------------------------------------------------
# Golden, candidate and proof of a unit
# -----------------------------------------------------------------------------

define GATING_UNIT
$(GATING_PROOF_DIR)/$(1)/in/golden.v: $(call content,$(GATING_GOLDEN_$(1)))
$(GATING_PROOF_DIR)/$(1)/in/net.v: $(call content,$(GATING_CANDIDATE_$(1)) tools/unit_synth.tcl)
$(GATING_PROOF_DIR)/$(1)/passed: $(call content,tools/power_proof.yaml) \
    $(GATING_PROOF_DIR)/$(1)/in/golden.v $(GATING_PROOF_DIR)/$(1)/in/net.v
endef

$(foreach unit,$(GATING_UNITS) $(GATING_BAD),$(eval $(call GATING_UNIT,$(unit))))

$(GATING_PROOF_DIR)/%/in/golden.v:
	@rm -f $@
	@mkdir -p $(@D)
	gatesyn ref --top $(or $(GATING_GOLDEN_TOP_$*),$*) $(addprefix --lib ,$(GATING_LIBS)) \
	    $(addprefix --blackbox ,$(GATING_BOXES_$*)) -o $@ --findings $(@D)/golden.findings \
	    $(GATING_GOLDEN_$*) > $(@D)/golden.log 2>&1 || { tail -n 20 $(@D)/golden.log; rm -f $@; exit 1; }

$(GATING_PROOF_DIR)/%/in/net.v:
	@rm -f $@
	@mkdir -p $(@D)
	gatesyn tools/unit_synth.tcl top=$(or $(GATING_TOP_$*),$*) out=$(@D) threads=$(GATING_PROOF_THREADS) \
	    "libs=$(GATING_LIBS)" "blackboxes=$(GATING_BOXES_$*)" "files=$(GATING_CANDIDATE_$*)" \
	    > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }

# Only the expected exit passes: 0 for a changed module, 1 for the wrong
# unit. Exit 2, no answer, fails either way. The checker refuses paths
# through links, so it runs in the resolved folder.
$(GATING_PROOF_DIR)/%/passed:
	@rm -f $@ $(@D)/verdict.txt
	sed -e "s|@GOLDEN_TOP@|$(or $(GATING_GOLDEN_TOP_$*),$*)|" -e "s|@TOP@|$(or $(GATING_TOP_$*),$*)|" \
	    -e "s|@LIBERTY@|$(GATING_LIBERTY)|" -e "s|@RESET@|$(or $(GATING_RESET_$*),rst_n: 0)|" \
	    -e "s|@RESET_CYCLES@|$(or $(GATING_RESET_CYCLES_$*),1)|" -e "s|@CLOCKS@|$(or $(GATING_CLOCKS_$*),'clk')|" \
	    -e "s|@CONTROL_RULE@|$(or $(GATING_CONTROL_RULE_$*),on)|" -e "s|@HINTS@|$(GATING_HINTS_$*)|" \
	    -e "s|@THREADS@|$(GATING_PROOF_THREADS)|" -e "s|@MODE@|$(or $(GATING_MODE_$*),twoway)|" \
	    -e "s|@BUDGET@|$(or $(GATING_BUDGET_$*),$(GATING_BUDGET_S))|" tools/power_proof.yaml > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && start=$$(date +%s) && \
	    { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	    printf '%-22s exit %s  %5s s  %s\n' $* $$status $$(($$(date +%s) - start)) \
	        "$$(grep -a -h 'Verdict' eqcheck.out | sed 's/.*Verdict: //' | cut -c 1-110)" > verdict.txt && \
	    cat verdict.txt && test $$status -eq $(or $(GATING_EXIT_$*),0)
	@touch $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Every unit runs even after one has failed, and the list of verdicts
# follows.
.PHONY: power-proofs power-proofs-bad-input
power-proofs:
	@status=0; \
	$(MAKE) --no-print-directory -k $(foreach unit,$(GATING_UNITS),$(GATING_PROOF_DIR)/$(unit)/passed) || status=1; \
	echo "power-proofs:"; \
	for unit in $(GATING_UNITS); do \
	    cat $(GATING_PROOF_DIR)/$$unit/verdict.txt 2> /dev/null || echo "$$unit: no verdict"; \
	done; \
	exit $$status

power-proofs-bad-input: $(GATING_PROOF_DIR)/$(GATING_BAD)/passed
	@echo "power-proofs-bad-input: the wrong unit fails the proof, as it should"
