# =============================================================================
# simulation.mk  Simulator of the project's own checks
# =============================================================================

# $(call simulate,TOP,FILES,LOG) runs one testbench to its end. Poppy works
# in four states from an unknown start, with specify blocks and timing checks
# off, and exits 1 on $error. The cell models made from Liberty have no time
# unit of their own, so files without one get the testbench's.
SIMULATOR_THREADS ?= 1

simulate = poppy sim --threads $(SIMULATOR_THREADS) -nospecify --timescale 1ns/1ps \
	--top $(1) $(2) > $(3) 2>&1
