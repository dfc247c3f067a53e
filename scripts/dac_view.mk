# =============================================================================
# dac_view.mk  The DAC paths in the hold repair's own session and at sign-off
# =============================================================================

# make dac-repair-view DAC_VIEW_NAME=NAME [DAC_VIEW_CHECKOUT=DIR]
#
# Runs the top's global routing step again, from the database that the
# clock tree step of the checkout DAC_VIEW_CHECKOUT saved (this one by
# default), with that checkout's own flow settings and hooks, into
# $(BUILD)/dac_view/NAME. The DAC paths are listed there just before and
# just after the repair, in its own session (scripts/dac_repair_view.tcl).
# The results of the step stay in that folder and are never used.
# scripts/dac_paths_table.py then lays such lists beside sign-off's hold
# slack of the same paths.

DAC_VIEW_NAME     ?= current
DAC_VIEW_CHECKOUT ?= $(CURDIR)
DAC_VIEW_DIR       = $(BUILD)/dac_view/$(DAC_VIEW_NAME)
DAC_VIEW_LAYOUT    = $(DAC_VIEW_CHECKOUT)/build/thp_top/results
DAC_VIEW_CONFIG    = $(DAC_VIEW_CHECKOUT)/flow/thp_top/config.mk
DAC_VIEW_SDC       = $(DAC_VIEW_CHECKOUT)/constraints/thp_top.flow.sdc

dac_view_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DAC_VIEW_CONFIG) \
	WORK_HOME=$(abspath $(DAC_VIEW_DIR)) \
	RESULTS_DIR=$(abspath $(DAC_VIEW_DIR))/results \
	LOG_DIR=$(abspath $(DAC_VIEW_DIR))/logs \
	REPORTS_DIR=$(abspath $(DAC_VIEW_DIR))/reports \
	OBJECTS_DIR=$(abspath $(DAC_VIEW_DIR))/objects \
	SYNTH_NETLIST_FILES=$(DAC_VIEW_LAYOUT)/1_2_yosys.v \
	SDC_FILE=$(DAC_VIEW_SDC) LAYOUT_SDC=$(DAC_VIEW_SDC) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(DAC_VIEW_LAYOUT)/1_2_yosys.v -o $(DAC_VIEW_LAYOUT)/1_2_yosys.sdc

.PHONY: dac-repair-view
dac-repair-view:
	@test -s $(DAC_VIEW_LAYOUT)/4_cts.odb || { echo "dac-repair-view: no $(DAC_VIEW_LAYOUT)/4_cts.odb"; exit 1; }
	rm -rf $(DAC_VIEW_DIR)
	mkdir -p $(addprefix $(DAC_VIEW_DIR)/,results logs reports objects)
	cp $(DAC_VIEW_LAYOUT)/4_cts.odb $(DAC_VIEW_LAYOUT)/4_cts.sdc $(DAC_VIEW_DIR)/results/
	hook=$$($(dac_view_flow) print-PRE_GLOBAL_ROUTE_TCL | sed -n 's/^PRE_GLOBAL_ROUTE_TCL: //p'); \
	test -n "$$hook" || { echo "dac-repair-view: the checkout names no hook before global routing"; exit 1; }; \
	printf 'source %s\nsource %s\n' "$$hook" $(CURDIR)/scripts/dac_repair_view.tcl > $(DAC_VIEW_DIR)/hook.tcl
	DAC_REPAIR_VIEW=$(abspath $(DAC_VIEW_DIR))/repair_view.tsv \
	$(dac_view_flow) PRE_GLOBAL_ROUTE_TCL=$(abspath $(DAC_VIEW_DIR))/hook.tcl do-5_1_grt \
	    > $(DAC_VIEW_DIR)/global_route.log 2>&1 || { tail $(DAC_VIEW_DIR)/global_route.log; exit 1; }
	@test "$$(grep -c '^before' $(DAC_VIEW_DIR)/repair_view.tsv)" -ge 128 \
	    || { echo "dac-repair-view: the repair was not reached, see $(DAC_VIEW_DIR)/global_route.log"; exit 1; }
	@echo "dac-repair-view: $(DAC_VIEW_DIR)/repair_view.tsv"
