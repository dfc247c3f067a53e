# =============================================================================
# eco_synth.mk  gatesyn synthesis of the precoder's rounding revision
# =============================================================================

# The patched copy of the RTL goes through the same script and settings as
# the base precoder, so that the two netlists differ only where the RTL does.
ECO_SYNTH := $(ECO_BUILD)/synth

$(ECO_SYNTH)/thp_precoder.v: $(call content,$(TOOLS_DIR)/synth.tcl constraints/thp_precoder.func.sdc \
                             designs/thp_precoder_eco.json) $(ECO_SOURCES)/patched
	@rm -f $@
	@mkdir -p $(@D)
	gatesyn $(TOOLS_DIR)/synth.tcl top=thp_precoder sdc=constraints/thp_precoder.func.sdc out=$(@D) \
	    threads=$(THREADS) "resets=$(SYNTH_RESETS_thp_precoder)" \
	    "files=$(call rtl_files,thp_precoder_eco)" > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/cell_counts.txt
