# =============================================================================
# eco_synth.mk  gatesyn synthesis of the precoder's rounding revision
# =============================================================================

# The patched copy of the RTL goes through the same script and settings as
# the base precoder, so that the two netlists differ only where the RTL does.
ECO_SYNTH := $(ECO_BUILD)/synth

$(ECO_SYNTH)/thp_precoder.v: $(call content,$(TOOLS_DIR)/synth.tcl $(call synth_sdc,thp_precoder) \
                             constraints/thp_precoder.func_body.sdc \
                             designs/thp_precoder_eco.json) $(ECO_SOURCES)/patched
	@rm -f $@
	@mkdir -p $(@D)
	gatesyn $(TOOLS_DIR)/synth.tcl top=thp_precoder sdc=$(call synth_sdc,thp_precoder) out=$(@D) \
	    threads=$(THREADS) "resets=$(SYNTH_RESETS_thp_precoder)" \
	    "files=$(call rtl_files,thp_precoder_eco)" > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/cell_counts.txt

# -----------------------------------------------------------------------------
# Loop proof of the rounding revision
# -----------------------------------------------------------------------------

# The patch leaves the loop's files as they are, but the proof is run again
# on the patched copy, so that the rounding revision has a proof of its own.
ECO_LOOP_FILES := $(abspath $(ECO_SOURCES))/rtl/thp_loop.sv $(abspath $(ECO_SOURCES))/rtl/thp_pre_multiples.sv \
                  $(LOOP_ROOT)/proofs/thp_loop_candidate.sv

.PHONY: eco-loop-proof
eco-loop-proof: $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory loop_proof LOOP_PROOF_DIR=$(abspath $(ECO_BUILD))/loop_proof \
	    "LOOP_RTL_FILES=$(ECO_LOOP_FILES)"
