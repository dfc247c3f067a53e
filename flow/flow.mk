# ============================================================================
# flow.mk  Layout targets from floorplan through placement
# ============================================================================

LAYOUT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT     := $(abspath $(LAYOUT_FLOW_DIR)/..)
LAYOUT_BUILD    ?= $(LAYOUT_ROOT)/build
FLOW_HOME       ?= /opt/orfs/flow
LAYOUT_THREADS  ?= 6

# Pictures are drawn from the DEF by OpenROAD's own image writer.
PICTURE_EXE     ?= openroad

LAYOUT_PARTITIONS := thp_precoder thp_equalizer
LAYOUT_LEVELS     := $(LAYOUT_PARTITIONS) thp_top

# The platform sets its own list, so this one goes on the command line. No
# flop may lack a scan twin, and RVT is read for the clock gate alone.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

LAYOUT_SETTINGS := DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   IO_PLACER_H IO_PLACER_V PIN_EDGES SCAN_CHAIN_CLOCKS \
                   SCAN_MAX_LENGTH CORNERS TECH_LEF SC_LEF ADDITIONAL_LEFS \
                   SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR \
                   MACRO_ROWS_HALO_X

# ----------------------------------------------------------------------------
# Stock flow call
# ----------------------------------------------------------------------------

# 1_2_yosys.v and its SDC are written here from the synthesized netlist, and
# -o keeps the stock flow from running its own synthesis over them.
layout_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(LAYOUT_BUILD)/$(1) \
	RESULTS_DIR=$(LAYOUT_BUILD)/$(1)/results \
	LOG_DIR=$(LAYOUT_BUILD)/$(1)/logs \
	REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(LAYOUT_BUILD)/$(1)/objects \
	SYNTH_NETLIST_FILES=$($(1)_NETLIST) \
	SDC_FILE=$($(1)_SDC) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(LAYOUT_BUILD)/$(1)/results/1_2_yosys.v \
	-o $(LAYOUT_BUILD)/$(1)/results/1_2_yosys.sdc \
	$(2)

layout_save = STAGE_ODB=$(LAYOUT_BUILD)/$(1)/results/$(2).odb \
	$(OPENROAD_EXE) -exit -no_init $(LAYOUT_FLOW_DIR)/save_stage.tcl \
	> $(LAYOUT_BUILD)/$(1)/logs/$(2)_save.log 2>&1

# ----------------------------------------------------------------------------
# Targets of one level
# ----------------------------------------------------------------------------

define LAYOUT_LEVEL
$(1)_NETLIST ?= $(LAYOUT_BUILD)/$(1)/synth/$(1).v
$(1)_SDC     ?= $(LAYOUT_ROOT)/constraints/$(1).flow.sdc
$(1)_RESULTS := $(LAYOUT_BUILD)/$(1)/results
$(1)_INPUTS  := $(LAYOUT_FLOW_DIR)/flow.mk $(LAYOUT_FLOW_DIR)/common.mk $(wildcard $(LAYOUT_FLOW_DIR)/*.tcl) \
                $(wildcard $(LAYOUT_FLOW_DIR)/$(1)/*)

# Any change of the inputs starts the level afresh.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_INPUTS) $(2)
	$$(if $$(OPENROAD_EXE),,$$(error OPENROAD_EXE names no place-and-route executable))
	rm -rf $(addprefix $(LAYOUT_BUILD)/$(1)/,results logs reports objects)
	mkdir -p $$($(1)_RESULTS) $(LAYOUT_BUILD)/$(1)/logs
	echo "source $$($(1)_SDC)" > $$($(1)_RESULTS)/1_2_yosys.sdc
	cp $$($(1)_NETLIST) $$@

$$($(1)_RESULTS)/2_floorplan.def: $$($(1)_RESULTS)/1_2_yosys.v
	$$(call layout_run,$(1),floorplan)
	$$(call layout_save,$(1),2_floorplan)

$$($(1)_RESULTS)/3_3_place_gp.def: $$($(1)_RESULTS)/2_floorplan.def
	$$(call layout_run,$(1),3_3_place_gp)
	$$(call layout_save,$(1),3_3_place_gp)

$$($(1)_RESULTS)/3_place.def: $$($(1)_RESULTS)/3_3_place_gp.def
	$$(call layout_run,$(1),place)
	$$(call layout_save,$(1),3_place)

$$($(1)_RESULTS)/settings.txt: $$($(1)_INPUTS)
	mkdir -p $$($(1)_RESULTS)
	$$(call layout_run,$(1),$(addprefix print-,$(LAYOUT_SETTINGS))) > $$@

$(LAYOUT_BUILD)/$(1)/$(1)_placed.png: $$($(1)_RESULTS)/3_place.def $$($(1)_RESULTS)/settings.txt \
                                      $(LAYOUT_ROOT)/scripts/layout_picture.tcl
	LAYOUT_DEF=$$< LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt LAYOUT_PNG=$$@ \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/layout_picture.tcl

.PHONY: floorplan-$(1) gp-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.def
gp-$(1): $$($(1)_RESULTS)/3_3_place_gp.def
place-$(1): $$($(1)_RESULTS)/3_place.def
picture-$(1): $(LAYOUT_BUILD)/$(1)/$(1)_placed.png

check-floorplan-$(1): $$($(1)_RESULTS)/3_place.def $$($(1)_RESULTS)/settings.txt
	LEVEL=$(1) LAYOUT_ODB=$$($(1)_RESULTS)/3_place.odb LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt \
	$(OPENROAD_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl
endef

# ----------------------------------------------------------------------------
# Partition abstracts for the top
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, so that the fast view does
# not take the slow clock-to-output.
define LAYOUT_ABSTRACT
$(LAYOUT_BUILD)/$(1)/abstract/$(1).lef: $$($(1)_RESULTS)/3_place.def $$($(1)_RESULTS)/settings.txt
	mkdir -p $(LAYOUT_BUILD)/$(1)/abstract
	for corner in slow fast; do \
	  STAGE_ODB=$$($(1)_RESULTS)/3_place.odb STAGE_SDC=$$($(1)_RESULTS)/3_place.sdc \
	  ABSTRACT_DIR=$(LAYOUT_BUILD)/$(1)/abstract ABSTRACT_CORNER=$$$$corner \
	  LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt \
	  $(OPENROAD_EXE) -exit -no_init $(LAYOUT_FLOW_DIR)/abstract.tcl \
	    > $(LAYOUT_BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 || exit 1; \
	done
endef

LAYOUT_ABSTRACTS := $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/abstract/$(p).lef)

$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call LAYOUT_LEVEL,$(p),)))
$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call LAYOUT_ABSTRACT,$(p))))
$(eval $(call LAYOUT_LEVEL,thp_top,$(LAYOUT_ABSTRACTS)))

# ----------------------------------------------------------------------------
# All levels
# ----------------------------------------------------------------------------

.PHONY: floorplan place layout-pictures check-floorplan
floorplan: $(addprefix floorplan-,$(LAYOUT_LEVELS))
place: $(addprefix place-,$(LAYOUT_LEVELS))
layout-pictures: $(addprefix picture-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

.PHONY: clean-layout
clean-layout:
	rm -rf $(foreach level,$(LAYOUT_LEVELS),$(addprefix $(LAYOUT_BUILD)/$(level)/,results logs reports objects abstract $(level)_placed.png))
