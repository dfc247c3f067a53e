# ============================================================================
# eq_lane_proof.mk  Equivalence proof of the equalizer lane against release 1.1
# ============================================================================

# The lane's product and phase-sum stages were rebuilt for the 1.2 GHz grade.
# Its netlist is proved equal at the lane's ports, from reset, to the lane of
# release 1.1, whose registers differ from it in the product stage.

EQ_LANE_PROOF_DIR     ?= $(LOOP_ROOT)/build/eq_lane_proof
EQ_LANE_PROOF_THREADS ?= 4

EQ_LANE_SHARED_FILES  := $(LOOP_ROOT)/rtl/thp_clock_gate.sv $(LOOP_ROOT)/rtl/thp_eq_bank.sv
EQ_LANE_RTL_FILES     := $(EQ_LANE_SHARED_FILES) $(LOOP_ROOT)/rtl/thp_eq_lane.sv
EQ_LANE_RELEASE_FILES := $(EQ_LANE_SHARED_FILES) $(LOOP_ROOT)/proofs/thp_eq_lane_release_1_1.sv
EQ_LANE_LIB_FILES     := $(patsubst %,$(LOOP_LIB_DIR)/%,$(LOOP_LIB_NAMES))

.PHONY: eq_lane_proof
eq_lane_proof: $(EQ_LANE_PROOF_DIR)/release.pass

$(EQ_LANE_PROOF_DIR)/in/release.v: $(call content,$(EQ_LANE_RELEASE_FILES))
	mkdir -p $(@D)
	gatesyn ref --top thp_eq_lane_release_1_1 $(addprefix --lib ,$(EQ_LANE_LIB_FILES)) -o $@ $(EQ_LANE_RELEASE_FILES)

$(EQ_LANE_PROOF_DIR)/in/net.v: $(call content,$(EQ_LANE_RTL_FILES) $(LOOP_ROOT)/tools/eq_lane_synth.tcl)
	mkdir -p $(@D)
	gatesyn $(LOOP_ROOT)/tools/eq_lane_synth.tcl $(@D) $(EQ_LANE_PROOF_THREADS) $(LOOP_LIB_DIR) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The checker refuses paths through links, so it runs in the resolved folder
$(EQ_LANE_PROOF_DIR)/release.pass: $(call content,$(LOOP_ROOT)/tools/eq_lane_release.yaml) \
                                   $(EQ_LANE_PROOF_DIR)/in/release.v $(EQ_LANE_PROOF_DIR)/in/net.v
	rm -f $@
	sed -e "s|@LIBERTY@|$(LOOP_LIBERTY)|" -e "s|@THREADS@|$(EQ_LANE_PROOF_THREADS)|" \
	    $(LOOP_ROOT)/tools/eq_lane_release.yaml > $(EQ_LANE_PROOF_DIR)/release.yaml
	cd "$$(realpath $(EQ_LANE_PROOF_DIR))" && eqcheck --config release.yaml
	touch $@
