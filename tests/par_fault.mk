# =============================================================================
# par_fault.mk  Forced address and bank faults at the table parity check
# =============================================================================

PAR_FAULT     := $(BUILD)/par_fault
PAR_FAULT_RTL := $(filter-out rtl/models/%,$(shell python3 scripts/design_files.py designs/thp_top_par.json))
PAR_FAULT_SIM := rtl/models/fakeram7_256x34.sv scripts/cell_models.sv tests/thp_par_fault_tb.sv

# The simulation reaches inside the design to force its faults, which the
# sign-off bench never does.
.PHONY: par-fault par-fault-bad-input
par-fault:
	@mkdir -p $(PAR_FAULT)
	$(call simulate,thp_par_fault_tb,$(PAR_FAULT_RTL) $(PAR_FAULT_SIM),$(PAR_FAULT)/simulation.log) \
	    || { grep -v warning $(PAR_FAULT)/simulation.log | tail -n 20; exit 1; }
	@grep -h ': PAR_\|^FAULT TEST' $(PAR_FAULT)/simulation.log
	@grep -q '^FAULT TEST PASS' $(PAR_FAULT)/simulation.log

# With the macro index fold taken out of the SRAM wrapper the test must fail.
par-fault-bad-input:
	@mkdir -p $(PAR_FAULT)/bad
	sed 's/write_data\[33:32\] ^ {2{MacroIndex}}/write_data[33:32]/' rtl/par/thp_sram_256x34.sv \
	    > $(PAR_FAULT)/bad/thp_sram_256x34.sv
	@if cmp -s rtl/par/thp_sram_256x34.sv $(PAR_FAULT)/bad/thp_sram_256x34.sv; then \
	    echo "par-fault-bad-input: the wrapper without the fold equals the wrapper"; exit 1; fi
	@if $(call simulate,thp_par_fault_tb,$(filter-out rtl/par/thp_sram_256x34.sv,$(PAR_FAULT_RTL)) \
	    $(PAR_FAULT)/bad/thp_sram_256x34.sv $(PAR_FAULT_SIM),$(PAR_FAULT)/bad/simulation.log); then \
	    echo "par-fault-bad-input: the test passed without the fold"; exit 1; fi
	@grep -h '^FAULT TEST' $(PAR_FAULT)/bad/simulation.log
	@echo "par-fault-bad-input: the test fails without the fold, as it should"
