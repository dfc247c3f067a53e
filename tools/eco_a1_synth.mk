# =============================================================================
# eco_a1_synth.mk  gatesyn synthesis of the derivative top's revision A1
# =============================================================================

# The patched copy goes through the script and settings of the derivative
# top's own synthesis, so that the two netlists differ only where the RTL
# does. Both A1 configurations take this netlist, since the rounding patch
# changes nothing in the top.
ECO_A1_SYNTH := $(ECO_A1_BUILD)/synth

$(ECO_A1_SYNTH)/thp_top_par.v: $(call content,$(TOOLS_DIR)/synth.tcl $(call synth_sdc,thp_top_par) \
                               constraints/thp_top_par.func_body.sdc designs/thp_top_par_a1.json) \
                               $(ECO_A1_BUILD)/src/patched
	@rm -f $@
	@mkdir -p $(@D)
	gatesyn $(TOOLS_DIR)/synth.tcl top=thp_top_par sdc=$(call synth_sdc,thp_top_par) out=$(@D) \
	    threads=$(THREADS) "resets=$(SYNTH_RESETS_thp_top_par)" "blackboxes=$(SYNTH_BLACKBOXES_thp_top_par)" \
	    "files=$(call rtl_files,thp_top_par_a1)" > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/cell_counts.txt
