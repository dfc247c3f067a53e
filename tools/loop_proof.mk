# ============================================================================
# loop_proof.mk  Equivalence proof of the loop against its plain form
# ============================================================================

LOOP_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LOOP_PROOF_DIR     ?= $(LOOP_ROOT)/build/loop_proof
LOOP_PROOF_THREADS ?= 2
FLOW_HOME          ?= /opt/orfs/flow
LOOP_LIB_DIR       ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

LOOP_RTL_FILES   := $(LOOP_ROOT)/rtl/thp_loop.sv \
                    $(LOOP_ROOT)/rtl/thp_pre_multiples.sv \
                    $(LOOP_ROOT)/proofs/thp_loop_candidate.sv
LOOP_PLAIN_FILES := $(LOOP_ROOT)/proofs/thp_loop_plain.sv

LOOP_LIB_NAMES := $(foreach vt,LVT RVT SLVT, \
                    asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LOOP_COMMA     := ,
LOOP_LIBERTY   := $(subst ' ','$(LOOP_COMMA) ',$(patsubst %,'$(LOOP_LIB_DIR)/%',$(strip $(LOOP_LIB_NAMES))))

# ----------------------------------------------------------------------------
# Proof: netlist equals the loop RTL, and equals the plain form
# ----------------------------------------------------------------------------

.PHONY: loop_proof
loop_proof: $(LOOP_PROOF_DIR)/rtl.pass $(LOOP_PROOF_DIR)/plain.pass

$(LOOP_PROOF_DIR)/in/rtl.v: $(call content,$(LOOP_RTL_FILES))
	mkdir -p $(@D)
	gatesyn ref --top thp_loop_candidate -o $@ $(LOOP_RTL_FILES)

$(LOOP_PROOF_DIR)/in/plain.v: $(call content,$(LOOP_PLAIN_FILES))
	mkdir -p $(@D)
	gatesyn ref --top thp_loop_plain -o $@ $(LOOP_PLAIN_FILES)

$(LOOP_PROOF_DIR)/in/net.v: $(call content,$(LOOP_RTL_FILES) $(LOOP_ROOT)/tools/loop_synth.tcl)
	mkdir -p $(@D)
	gatesyn $(LOOP_ROOT)/tools/loop_synth.tcl $(@D) $(LOOP_PROOF_THREADS) $(LOOP_LIB_DIR) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The checker refuses paths through links, so it runs in the resolved folder
$(LOOP_PROOF_DIR)/%.pass: $(call content,$(LOOP_ROOT)/tools/loop_%.yaml) $(LOOP_PROOF_DIR)/in/%.v $(LOOP_PROOF_DIR)/in/net.v
	rm -f $@
	sed -e "s|@LIBERTY@|$(LOOP_LIBERTY)|" -e "s|@THREADS@|$(LOOP_PROOF_THREADS)|" $(LOOP_ROOT)/tools/loop_$*.yaml > $(LOOP_PROOF_DIR)/$*.yaml
	cd "$$(realpath $(LOOP_PROOF_DIR))" && eqcheck --config $*.yaml
	touch $@
