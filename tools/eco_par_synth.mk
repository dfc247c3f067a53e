# =============================================================================
# eco_par_synth.mk  gatesyn synthesis of the parity precoder's rounding revision
# =============================================================================

# The patched copy goes through the script and settings of the derivative's
# own synthesis, so that the two netlists differ only where the RTL does.
ECO_PAR_SYNTH := $(ECO_PAR_BUILD)/synth

$(ECO_PAR_SYNTH)/thp_precoder_par.v: $(call content,$(TOOLS_DIR)/synth.tcl $(call synth_sdc,thp_precoder_par) \
                                     constraints/thp_precoder_par.func_body.sdc \
                                     designs/thp_precoder_par_eco.json) $(ECO_PAR_SOURCES)/patched
	@rm -f $@
	@mkdir -p $(@D)
	gatesyn $(TOOLS_DIR)/synth.tcl top=thp_precoder_par sdc=$(call synth_sdc,thp_precoder_par) out=$(@D) \
	    threads=$(THREADS) "resets=$(SYNTH_RESETS_thp_precoder_par)" "blackboxes=" \
	    "rams=$(SYNTH_RAMS_thp_precoder_par)" "files=$(call rtl_files,thp_precoder_par_eco)" > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/cell_counts.txt

# -----------------------------------------------------------------------------
# Loop proof of the derivative's rounding revision
# -----------------------------------------------------------------------------

# The derivative's patches leave the loop's files as they are. The proof is
# run again on its patched copy, so that this revision has a proof of its own.
ECO_PAR_LOOP_FILES := $(abspath $(ECO_PAR_SOURCES))/rtl/thp_loop.sv \
                      $(abspath $(ECO_PAR_SOURCES))/rtl/thp_pre_multiples.sv \
                      $(LOOP_ROOT)/proofs/thp_loop_candidate.sv

.PHONY: eco-par-loop-proof
eco-par-loop-proof: $(ECO_PAR_SOURCES)/patched
	$(MAKE) --no-print-directory loop_proof LOOP_PROOF_DIR=$(abspath $(ECO_PAR_BUILD))/loop_proof \
	    "LOOP_RTL_FILES=$(ECO_PAR_LOOP_FILES)"
