# ============================================================================
# flow.mk  Layout targets from floorplan to GDS and partition views
# ============================================================================

LAYOUT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT     := $(abspath $(LAYOUT_FLOW_DIR)/..)
LAYOUT_BUILD    ?= $(LAYOUT_ROOT)/build
FLOW_HOME       ?= /opt/orfs/flow
LAYOUT_THREADS  ?= 6

# Pictures are drawn from the DEF by OpenROAD's own image writer, in its GUI
# without a screen, since cell highlights and labels exist only there.
PICTURE_EXE     ?= openroad
PICTURE_RUN     := QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_splash -no_settings -exit -no_init
PICTURE_DIR     ?= $(LAYOUT_ROOT)/doc/images
PICTURE_MAX_BYTES := 200000

LAYOUT_PARTITIONS := thp_precoder thp_equalizer
LAYOUT_LEVELS     := $(LAYOUT_PARTITIONS) thp_top

# The platform sets its own list, so this one goes on the command line. No
# flop may lack a scan twin, RVT is read only for the clock gates of older
# netlists, and no repair may add an SLVT buffer or inverter.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R \
                   BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL

LAYOUT_SETTINGS := DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   IO_PLACER_H IO_PLACER_V PIN_EDGES SCAN_CHAIN_CLOCKS \
                   SCAN_MAX_LENGTH CORNERS TECH_LEF SC_LEF ADDITIONAL_LEFS \
                   SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES PLATFORM_DIR \
                   MACRO_ROWS_HALO_X MIN_CLK_ROUTING_LAYER FASTROUTE_TCL GLOBAL_ROUTE_ARGS

# Detailed routing starts only from global routes whose worst setup slack is
# at least this, in ps. It takes most of the run, and slack has come out 20
# to 45 ps better after it than at global route.
ROUTE_SETUP_FLOOR := -20

# Corners of the routed summary and of a partition's timing views.
SUMMARY_CORNERS := slow fast
VIEW_CORNERS    := slow typical fast

SLVT_LIMIT_PERCENT := 25

# ----------------------------------------------------------------------------
# Stock flow call
# ----------------------------------------------------------------------------

# 1_2_yosys.v and its SDC are written here from the synthesized netlist, and
# -o keeps the stock flow from running its own synthesis over them. The SDC
# is passed again under a name of the project's, since the stock flow unsets
# SDC_FILE before the clock tree.
layout_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(LAYOUT_BUILD)/$(1) \
	RESULTS_DIR=$(LAYOUT_BUILD)/$(1)/results \
	LOG_DIR=$(LAYOUT_BUILD)/$(1)/logs \
	REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(LAYOUT_BUILD)/$(1)/objects \
	SYNTH_NETLIST_FILES=$($(1)_NETLIST) \
	SDC_FILE=$($(1)_SDC) \
	LAYOUT_SDC=$($(1)_SDC) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(LAYOUT_BUILD)/$(1)/results/1_2_yosys.v \
	-o $(LAYOUT_BUILD)/$(1)/results/1_2_yosys.sdc \
	$(2)

layout_save = STAGE_ODB=$(LAYOUT_BUILD)/$(1)/results/$(2).odb \
	$(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_FLOW_DIR)/save_stage.tcl \
	> $(LAYOUT_BUILD)/$(1)/logs/$(2)_save.log 2>&1

# ----------------------------------------------------------------------------
# Targets of one level
# ----------------------------------------------------------------------------

# Floorplan and placement inputs start a level afresh. The scripts of the
# later stages only send it back to their own stage.
LAYOUT_LATE_SCRIPTS := $(addprefix $(LAYOUT_FLOW_DIR)/,cts_prepare.tcl cts_repair.tcl route_slack.tcl \
                         abstract.tcl timing_summary.tcl save_stage.tcl)

define LAYOUT_LEVEL
$(1)_NETLIST ?= $(LAYOUT_BUILD)/$(1)/synth/$(1).v
$(1)_SDC     ?= $(LAYOUT_ROOT)/constraints/$(1).flow.sdc
# The flow's SDC sources the grade's functional constraints and their body.
$(1)_SDC_SOURCES ?= $(addprefix $(LAYOUT_ROOT)/constraints/$(1),_1g2.func.sdc .func_body.sdc)
$(1)_RESULTS := $(LAYOUT_BUILD)/$(1)/results
$(1)_REPORTS := $(LAYOUT_BUILD)/$(1)/reports
$(1)_INPUTS  := $(LAYOUT_FLOW_DIR)/common.mk \
                $(filter-out $(LAYOUT_LATE_SCRIPTS),$(wildcard $(LAYOUT_FLOW_DIR)/*.tcl)) \
                $(wildcard $(LAYOUT_FLOW_DIR)/$(1)/*) $($(1)_SHARED_INPUTS)

$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST) $$(call content,$$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_INPUTS)) $(2)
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

# Each later stage goes on from the database that the one before saved.
$$($(1)_RESULTS)/4_cts.def: $$($(1)_RESULTS)/3_place.def $$(call content,$(addprefix $(LAYOUT_FLOW_DIR)/,cts_prepare.tcl cts_repair.tcl))
	$$(call layout_run,$(1),do-cts)
	$$(call layout_save,$(1),4_cts)

$$($(1)_RESULTS)/5_1_grt.def: $$($(1)_RESULTS)/4_cts.def $$(call content,$(LAYOUT_FLOW_DIR)/route_slack.tcl)
	$$(call layout_run,$(1),do-5_1_grt)
	$$(call layout_save,$(1),5_1_grt)

$$($(1)_RESULTS)/5_route.def: $$($(1)_RESULTS)/5_1_grt.def
	awk -v floor=$(ROUTE_SETUP_FLOOR) '$$$$1 == "setup" && $$$$2 < floor { \
	    print "Setup slack on global routes is " $$$$2 " ps, under " floor ": detailed routing is not started."; \
	    bad = 1 } END { exit bad }' $$($(1)_RESULTS)/5_1_grt_slack.txt
	$$(call layout_run,$(1),do-5_2_route)
	if [ -s $$($(1)_REPORTS)/5_route_drc.rpt ]; then \
	  echo "Detailed routing of $(1) ended with violations, listed in $$($(1)_REPORTS)/5_route_drc.rpt."; exit 1; \
	fi
	$$(call layout_run,$(1),do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(call layout_save,$(1),5_route)

$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/5_route.def
	$$(call layout_run,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	test -s $$@ && test -s $$($(1)_RESULTS)/6_final.spef

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def $(3)
	$$(call layout_run,$(1),do-gds)

# The settings list follows this file too. It is replaced only when its
# content changes, so that a new entry redoes no layout. It waits for the
# level's first stage, which empties the results folder.
$$($(1)_RESULTS)/settings.txt: $$(call content,$$($(1)_INPUTS) $(LAYOUT_FLOW_DIR)/flow.mk) | $$($(1)_RESULTS)/1_2_yosys.v
	mkdir -p $$($(1)_RESULTS)
	$$(call layout_run,$(1),$(addprefix print-,$(LAYOUT_SETTINGS))) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Routed slack, skew and latency, one corner a session.
$$($(1)_REPORTS)/6_timing.txt: $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/settings.txt
	mkdir -p $$($(1)_REPORTS)
	for corner in $(SUMMARY_CORNERS); do \
	  SUMMARY_CORNER=$$$$corner LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt \
	  STAGE_ODB=$$($(1)_RESULTS)/6_final.odb STAGE_SDC=$$($(1)_SDC) \
	  STAGE_SPEF=$$($(1)_RESULTS)/6_final.spef \
	  $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_FLOW_DIR)/timing_summary.tcl \
	    > $$($(1)_REPORTS)/6_timing_$$$$corner.txt 2>&1 || { tail $$($(1)_REPORTS)/6_timing_$$$$corner.txt; exit 1; }; \
	done
	grep -h "setup wns" $(foreach corner,$(SUMMARY_CORNERS),$$($(1)_REPORTS)/6_timing_$(corner).txt) > $$@
	cat $$@

$(LAYOUT_BUILD)/$(1)/$(1)_placed.png: $$($(1)_RESULTS)/3_place.def $$($(1)_RESULTS)/settings.txt \
                                      $$(call content,$(LAYOUT_ROOT)/scripts/layout_picture.tcl)
	LAYOUT_DEF=$$< LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt LAYOUT_PNG=$$@ \
	$(PICTURE_RUN) $(LAYOUT_ROOT)/scripts/layout_picture.tcl

# The picture goes into the documents too, so it is held to a size.
$(PICTURE_DIR)/$(1).png: $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/settings.txt \
                         $$(call content,$(LAYOUT_ROOT)/scripts/layout_picture.tcl)
	mkdir -p $(LAYOUT_BUILD)/$(1)/pictures $(PICTURE_DIR)
	LAYOUT_DEF=$$< LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt \
	LAYOUT_PNG=$(LAYOUT_BUILD)/$(1)/pictures/$(1).png \
	$(PICTURE_RUN) $(LAYOUT_ROOT)/scripts/layout_picture.tcl
	size=$$$$(stat -c %s $(LAYOUT_BUILD)/$(1)/pictures/$(1).png); \
	if [ $$$$size -gt $(PICTURE_MAX_BYTES) ]; then \
	  echo "The picture of $(1) takes $$$$size bytes, over $(PICTURE_MAX_BYTES)."; exit 1; \
	fi
	cp $(LAYOUT_BUILD)/$(1)/pictures/$(1).png $$@

.PHONY: floorplan-$(1) gp-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) gds-$(1) \
        timing-$(1) vt-$(1) picture-$(1) routed-picture-$(1) check-floorplan-$(1)
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.def
gp-$(1): $$($(1)_RESULTS)/3_3_place_gp.def
place-$(1): $$($(1)_RESULTS)/3_place.def
cts-$(1): $$($(1)_RESULTS)/4_cts.def
grt-$(1): $$($(1)_RESULTS)/5_1_grt.def
route-$(1): $$($(1)_RESULTS)/6_final.def
gds-$(1): $$($(1)_RESULTS)/6_final.gds
timing-$(1): $$($(1)_REPORTS)/6_timing.txt
picture-$(1): $(LAYOUT_BUILD)/$(1)/$(1)_placed.png
routed-picture-$(1): $(PICTURE_DIR)/$(1).png

vt-$(1): $$($(1)_RESULTS)/6_final.def
	tclsh $(LAYOUT_ROOT)/scripts/check_vt_mix.tcl $$($(1)_RESULTS)/6_final.v $(SLVT_LIMIT_PERCENT)

check-floorplan-$(1): $$($(1)_RESULTS)/3_place.def $$($(1)_RESULTS)/settings.txt
	LEVEL=$(1) LAYOUT_ODB=$$($(1)_RESULTS)/3_place.odb LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt \
	$(OPENROAD_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl
endef

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The LEF and the three timing views come from the routed partition and its
# extracted wires. Each corner is written in a session of its own.
define LAYOUT_VIEWS
$(1)_VIEWS := $(LAYOUT_BUILD)/$(1)/abstract/$(1).lef \
              $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_BUILD)/$(1)/abstract/$(1)_$(corner).lib)

$$($(1)_VIEWS) &: $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/settings.txt $$(call content,$(LAYOUT_FLOW_DIR)/abstract.tcl)
	mkdir -p $(LAYOUT_BUILD)/$(1)/abstract
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$$$corner VIEW_DIR=$(LAYOUT_BUILD)/$(1)/abstract \
	  STAGE_ODB=$$($(1)_RESULTS)/6_final.odb STAGE_SDC=$$($(1)_RESULTS)/6_final.sdc \
	  STAGE_SPEF=$$($(1)_RESULTS)/6_final.spef LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_FLOW_DIR)/abstract.tcl \
	    > $(LAYOUT_BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail $(LAYOUT_BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	touch $$($(1)_VIEWS)

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEWS)
endef

$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call LAYOUT_LEVEL,$(p),,)))
$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call LAYOUT_VIEWS,$(p))))

LAYOUT_ABSTRACTS     := $(foreach p,$(LAYOUT_PARTITIONS),$($(p)_VIEWS))
LAYOUT_PARTITION_GDS := $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/results/6_final.gds)

# The top's hold repair setting is kept with the tool notes, and the top
# starts afresh when it changes.
thp_top_SHARED_INPUTS := $(LAYOUT_ROOT)/tools/hold_repair_top.tcl

$(eval $(call LAYOUT_LEVEL,thp_top,$(LAYOUT_ABSTRACTS),$(LAYOUT_PARTITION_GDS)))

# ----------------------------------------------------------------------------
# Parity derivative
# ----------------------------------------------------------------------------

# Its levels build beside the base's at 1.0 GHz alone, with the base's macro
# placement scripts. The top takes the base's equalizer as it was released:
# its views and GDS are read where they stand and are never remade from
# here, so a change to a script shared with the base cannot start the base's
# layouts again.
LAYOUT_PAR_PARTITIONS := thp_precoder_par
LAYOUT_PAR_LEVELS     := $(LAYOUT_PAR_PARTITIONS) thp_top_par
LAYOUT_REUSED         := $(LAYOUT_BUILD)/thp_equalizer/abstract/thp_equalizer.lef \
                         $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_BUILD)/thp_equalizer/abstract/thp_equalizer_$(corner).lib) \
                         $(LAYOUT_BUILD)/thp_equalizer/results/6_final.gds

thp_precoder_par_SDC_SOURCES   := $(addprefix $(LAYOUT_ROOT)/constraints/thp_precoder_par,.func.sdc .func_body.sdc)
thp_precoder_par_SHARED_INPUTS := $(LAYOUT_FLOW_DIR)/thp_precoder/macros.tcl
thp_top_par_SDC_SOURCES        := $(addprefix $(LAYOUT_ROOT)/constraints/thp_top_par,.func.sdc .func_body.sdc)
thp_top_par_SHARED_INPUTS      := $(LAYOUT_FLOW_DIR)/thp_top/macros.tcl

$(eval $(call LAYOUT_LEVEL,thp_precoder_par,,))
$(eval $(call LAYOUT_VIEWS,thp_precoder_par))
$(eval $(call LAYOUT_LEVEL,thp_top_par,$(thp_precoder_par_VIEWS),$(LAYOUT_BUILD)/thp_precoder_par/results/6_final.gds))

$(thp_top_par_RESULTS)/1_2_yosys.v: | reused-equalizer

.PHONY: reused-equalizer
reused-equalizer:
	@for file in $(LAYOUT_REUSED); do \
	  test -s $$file || { echo "The base's equalizer has no $$file: build it from the base first."; exit 1; }; \
	done

.PHONY: layout-thp_precoder_par layout-thp_top_par layout-par clean-layout-par
layout-thp_precoder_par: gds-thp_precoder_par views-thp_precoder_par timing-thp_precoder_par vt-thp_precoder_par \
                         routed-picture-thp_precoder_par congestion-picture-thp_precoder_par
layout-thp_top_par: gds-thp_top_par timing-thp_top_par vt-thp_top_par routed-picture-thp_top_par \
                    congestion-picture-thp_top_par
layout-par: layout-thp_precoder_par layout-thp_top_par

clean-layout-par:
	rm -rf $(foreach level,$(LAYOUT_PAR_LEVELS),$(addprefix $(LAYOUT_BUILD)/$(level)/,results logs reports objects abstract pictures $(level)_placed.png))

# ----------------------------------------------------------------------------
# Routing congestion
# ----------------------------------------------------------------------------

# The map of each level is drawn after a fresh global route with the flow's
# layers and adjustments, and the overflow that the router reports is
# printed with it.
define LAYOUT_CONGESTION
$(LAYOUT_ROOT)/runs/$(1)_congestion.png: $$($(1)_RESULTS)/5_1_grt.def $$($(1)_RESULTS)/settings.txt \
                   $$(call content,$(LAYOUT_ROOT)/scripts/layout_picture.tcl)
	mkdir -p $(LAYOUT_BUILD)/$(1)/pictures
	LAYOUT_VIEW=congestion LAYOUT_DEF=$$< LAYOUT_SDC=$$($(1)_RESULTS)/5_1_grt.sdc \
	LAYOUT_SETTINGS=$$($(1)_RESULTS)/settings.txt \
	LAYOUT_PNG=$(LAYOUT_BUILD)/$(1)/pictures/congestion.png \
	$(PICTURE_RUN) -threads $(LAYOUT_THREADS) $(LAYOUT_ROOT)/scripts/layout_picture.tcl \
	  > $(LAYOUT_BUILD)/$(1)/pictures/congestion.log 2>&1 \
	  || { tail $(LAYOUT_BUILD)/$(1)/pictures/congestion.log; exit 1; }
	grep "^Global route of" $(LAYOUT_BUILD)/$(1)/pictures/congestion.log
	size=$$$$(stat -c %s $(LAYOUT_BUILD)/$(1)/pictures/congestion.png); \
	if [ $$$$size -gt $(PICTURE_MAX_BYTES) ]; then \
	  echo "The congestion map of $(1) takes $$$$size bytes, over $(PICTURE_MAX_BYTES)."; exit 1; \
	fi
	cp $(LAYOUT_BUILD)/$(1)/pictures/congestion.png $$@

.PHONY: congestion-picture-$(1)
congestion-picture-$(1): $(LAYOUT_ROOT)/runs/$(1)_congestion.png
endef

$(foreach level,$(LAYOUT_LEVELS) $(LAYOUT_PAR_LEVELS),$(eval $(call LAYOUT_CONGESTION,$(level))))

.PHONY: congestion-picture
congestion-picture: $(addprefix congestion-picture-,$(LAYOUT_LEVELS))

# ----------------------------------------------------------------------------
# Floorplan paths of the top
# ----------------------------------------------------------------------------

# The write bus into each partition, the back channel, ring, PCS and DAC
# ports, on fresh global routes over the tree, one corner a session.
FLOORPLAN_PATHS := $(foreach corner,$(SUMMARY_CORNERS),$(thp_top_REPORTS)/floorplan_paths_$(corner).txt)

$(FLOORPLAN_PATHS): $(thp_top_REPORTS)/floorplan_paths_%.txt: $(thp_top_RESULTS)/4_cts.def \
                    $(thp_top_RESULTS)/settings.txt $(call content,$(LAYOUT_ROOT)/scripts/floorplan_paths.tcl)
	mkdir -p $(thp_top_REPORTS)
	PATHS_CORNER=$* LAYOUT_SETTINGS=$(thp_top_RESULTS)/settings.txt STAGE_ODB=$(thp_top_RESULTS)/4_cts.odb \
	STAGE_SDC=$(thp_top_SDC) $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) \
	  $(LAYOUT_ROOT)/scripts/floorplan_paths.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	grep -h "^PATH\|^worst" $@.log > $@

.PHONY: floorplan-paths
floorplan-paths: $(FLOORPLAN_PATHS)
	cat $^

# ----------------------------------------------------------------------------
# All levels
# ----------------------------------------------------------------------------

# The partitions are finished first, since the top is built on their views
# and merges their GDS.
.PHONY: floorplan place layout layout-pictures routed-pictures check-floorplan clean-layout
floorplan: $(addprefix floorplan-,$(LAYOUT_LEVELS))
place: $(addprefix place-,$(LAYOUT_LEVELS))
layout-pictures: $(addprefix picture-,$(LAYOUT_LEVELS))
routed-pictures: $(addprefix routed-picture-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

.PHONY: $(addprefix layout-,$(LAYOUT_LEVELS))
$(foreach p,$(LAYOUT_PARTITIONS),layout-$(p)): layout-%: gds-% views-% timing-% vt-% routed-picture-% congestion-picture-%
layout-thp_top: gds-thp_top timing-thp_top vt-thp_top routed-picture-thp_top congestion-picture-thp_top

layout: $(addprefix layout-,$(LAYOUT_LEVELS))

clean-layout:
	rm -rf $(foreach level,$(LAYOUT_LEVELS),$(addprefix $(LAYOUT_BUILD)/$(level)/,results logs reports objects abstract pictures $(level)_placed.png))
