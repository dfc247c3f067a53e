# =============================================================================
# par_proof.mk  Derivative precoder proved equal to the base's
# =============================================================================

# The jobs run through power_proof.mk's rules, with the same libraries,
# job template and budgets. Both designs keep the filter, the coefficient
# banks and the loop as boxes, which are the same modules in both and are
# compared at their pins, and the macro as the masked 32-bit box.
PAR_PROOF_UNIT := thp_precoder_par
PAR_PROOF_BAD  := thp_precoder_par_bad

PAR_PROOF_SHARED := rtl/thp_clock_gate.sv rtl/thp_pre_coefficients.sv rtl/thp_pre_multiples.sv \
                    rtl/thp_pre_taps.sv rtl/thp_loop.sv proofs/fakeram7_masked.sv
PAR_PROOF_BOXES  := thp_pre_coefficients thp_pre_taps thp_loop fakeram7_256x32_box

GATING_CANDIDATE_thp_precoder_par  := $(PAR_PROOF_SHARED) proofs/fakeram7_256x34_masked.sv rtl/par/thp_sram_256x34.sv \
                                      rtl/par/thp_pre_table_par.sv rtl/par/thp_precoder_par.sv \
                                      proofs/precoder_par_candidate.sv
GATING_GOLDEN_thp_precoder_par     := $(PAR_PROOF_SHARED) rtl/thp_sram_256x32.sv rtl/thp_pre_table.sv \
                                      rtl/thp_precoder.sv proofs/precoder_par_golden.sv
GATING_TOP_thp_precoder_par        := thp_precoder_par_data
GATING_GOLDEN_TOP_thp_precoder_par := thp_precoder_base_data
GATING_BOXES_thp_precoder_par      := $(PAR_PROOF_BOXES)
GATING_MODE_thp_precoder_par       := reset
GATING_RESET_thp_precoder_par      := dsp_rst_n: 0
GATING_RESET_CYCLES_thp_precoder_par := 2
GATING_CLOCKS_thp_precoder_par     := 'dsp_clk'
GATING_BUDGET_thp_precoder_par     := 1800

# Wrong unit: a table that takes its correction word from bits 33 to 2 of
# the read, parity bits included
PAR_PROOF_BAD_COPY := $(GATING_PROOF_DIR)/$(PAR_PROOF_BAD)/src/thp_pre_table_par.sv

GATING_CANDIDATE_$(PAR_PROOF_BAD)  := $(filter-out rtl/par/thp_pre_table_par.sv,$(GATING_CANDIDATE_thp_precoder_par)) \
                                      $(PAR_PROOF_BAD_COPY)
GATING_GOLDEN_$(PAR_PROOF_BAD)     := $(GATING_GOLDEN_thp_precoder_par)
GATING_TOP_$(PAR_PROOF_BAD)        := thp_precoder_par_data
GATING_GOLDEN_TOP_$(PAR_PROOF_BAD) := thp_precoder_base_data
GATING_BOXES_$(PAR_PROOF_BAD)      := $(PAR_PROOF_BOXES)
GATING_MODE_$(PAR_PROOF_BAD)       := reset
GATING_RESET_$(PAR_PROOF_BAD)      := dsp_rst_n: 0
GATING_RESET_CYCLES_$(PAR_PROOF_BAD) := 2
GATING_CLOCKS_$(PAR_PROOF_BAD)     := 'dsp_clk'
GATING_EXIT_$(PAR_PROOF_BAD)       := 1

$(PAR_PROOF_BAD_COPY): $(call content,rtl/par/thp_pre_table_par.sv)
	@mkdir -p $(@D)
	sed 's/table_word_q <= selected\[31:0\];/table_word_q <= selected[33:2];/' rtl/par/thp_pre_table_par.sv > $@
	@if cmp -s rtl/par/thp_pre_table_par.sv $@; then echo "par_proof: the wrong unit equals the table"; rm $@; exit 1; fi

$(foreach unit,$(PAR_PROOF_UNIT) $(PAR_PROOF_BAD),$(eval $(call GATING_UNIT,$(unit))))

.PHONY: par-proof par-proof-bad-input
par-proof: $(GATING_PROOF_DIR)/$(PAR_PROOF_UNIT)/passed
	@echo "par-proof: the derivative's precoder equals the base's at out_sample, out_swap and scan_out"

par-proof-bad-input: $(GATING_PROOF_DIR)/$(PAR_PROOF_BAD)/passed
	@echo "par-proof-bad-input: the wrong unit fails the proof, as it should"
