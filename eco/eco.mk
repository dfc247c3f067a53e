# =============================================================================
# eco.mk  Rounding ECO on the routed precoder, and its sign-off
# =============================================================================

ECO_DIR      := eco
ECO_BUILD    := $(BUILD)/eco
ECO_LAYOUT   := $(abspath $(ECO_BUILD))
ECO_SOURCES  := $(ECO_BUILD)/src
ECO_PRECODER := $(ECO_BUILD)/thp_precoder
ECO_TOP      := $(ECO_BUILD)/thp_top

# The stock flow, pointed at a level's own settings and at a build folder
# under the ECO's.
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(ECO_LAYOUT)/$(1) \
	RESULTS_DIR=$(ECO_LAYOUT)/$(1)/results \
	LOG_DIR=$(ECO_LAYOUT)/$(1)/logs \
	REPORTS_DIR=$(ECO_LAYOUT)/$(1)/reports \
	OBJECTS_DIR=$(ECO_LAYOUT)/$(1)/objects \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(THREADS) \
	$(2)

# -----------------------------------------------------------------------------
# Patched sources and cases
# -----------------------------------------------------------------------------

# The base RTL, bench and cases stay as they are. The patch is applied to a
# copy, and the cases of the copy expect rounded samples.
ECO_BASE_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)

$(ECO_SOURCES)/patched: $(call content,$(ECO_DIR)/rounding.patch $(ECO_BASE_SOURCES))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --forward --no-backup-if-mismatch < $(ECO_DIR)/rounding.patch
	touch $@

$(ECO_SOURCES)/tests/cases/manifest.txt: $(ECO_SOURCES)/patched $(call content,model/gen_cases.py model/thp_model.py)
	python3 model/gen_cases.py --rounding --out $(@D) > $(ECO_BUILD)/cases.log \
	    || { cat $(ECO_BUILD)/cases.log; exit 1; }
	@tail -n 2 $(ECO_BUILD)/cases.log

include tools/eco_synth.mk

# -----------------------------------------------------------------------------
# ECO round on the routed precoder
# -----------------------------------------------------------------------------

# The round edits the base's wiring on V1 to M3 alone. It reads the routed
# database, and the DEF that its scratch routing and its final comparison
# start from.
ECO_START     := $(thp_precoder_RESULTS)/6_final.odb
ECO_START_DEF := $(thp_precoder_RESULTS)/6_final.def
ECO_SCRIPTS   := $(addprefix $(ECO_DIR)/,rounding_eco.tcl patch_route.tcl net_shapes.tcl)

eco_round = ECO_START=$(ECO_START) ECO_START_DEF=$(ECO_START_DEF) \
	ECO_RESULTS=$(1)/results ECO_REPORTS=$(1)/reports \
	LAYOUT_SETTINGS=$(thp_precoder_RESULTS)/settings.txt \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(ECO_DIR)/rounding_eco.tcl > $(1)/logs/eco.log 2>&1

$(ECO_PRECODER)/results/6_final.def: $(ECO_START_DEF) $(thp_precoder_RESULTS)/settings.txt $(call content,$(ECO_SCRIPTS))
	rm -rf $(ECO_PRECODER)
	mkdir -p $(ECO_PRECODER)/logs
	$(call eco_round,$(ECO_PRECODER)) || { tail -n 20 $(ECO_PRECODER)/logs/eco.log; exit 1; }
	@cat $(ECO_PRECODER)/reports/eco_changes.txt
	test -s $@ && test -s $(ECO_PRECODER)/results/6_final.spef

# A round that keeps the cluster tie's branch on the inverter's input must
# be stopped by the contact check, and by nothing else.
ECO_TIE_STOP := $(ECO_BUILD)/tie_stop

.PHONY: eco-tie-stop
eco-tie-stop: $(ECO_START_DEF) $(thp_precoder_RESULTS)/settings.txt $(call content,$(ECO_SCRIPTS))
	rm -rf $(ECO_TIE_STOP)
	mkdir -p $(ECO_TIE_STOP)/logs
	if ECO_KEEP_TIE_BRANCH=1 $(call eco_round,$(ECO_TIE_STOP)); then \
	  echo "The round kept a tie branch on a rewired pin and was not stopped."; exit 1; \
	fi
	grep 'ERROR ECO-0012' $(ECO_TIE_STOP)/logs/eco.log
	test ! -e $(ECO_TIE_STOP)/results/6_final.def

$(ECO_PRECODER)/results/6_final.gds: $(ECO_PRECODER)/results/6_final.def
	$(call eco_flow,thp_precoder,do-gds) > $(ECO_PRECODER)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_PRECODER)/logs/gds.log; exit 1; }
	test -s $@

# Every mask layer of the ECO precoder against the base, shape by shape.
# Only the patch layers may differ.
ECO_PATCH_LAYERS := V1 M2 V2 M3
ECO_MASKS        := $(ECO_PRECODER)/reports/masks.txt
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: eco-masks
eco-masks: $(ECO_PRECODER)/results/6_final.gds $(thp_precoder_RESULTS)/6_final.gds
	python3 scripts/mask_compare.py $(thp_precoder_RESULTS)/6_final.gds $< \
	    --properties $(LAYER_PROPERTIES) --patch $(ECO_PATCH_LAYERS) > $(ECO_MASKS); \
	    status=$$?; grep -v '^SAME' $(ECO_MASKS); exit $$status

# A copy of the ECO layout with one M1 shape more must fail the comparison
# on M1 alone.
ECO_MASKS_BAD := $(ECO_BUILD)/masks_bad_input

.PHONY: eco-masks-bad-input
eco-masks-bad-input: $(ECO_PRECODER)/results/6_final.gds $(thp_precoder_RESULTS)/6_final.gds
	rm -rf $(ECO_MASKS_BAD)
	mkdir -p $(ECO_MASKS_BAD)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(19, 0)).insert(db.DBox(5.0, 5.0, 5.018, 5.2)); layout.write(sys.argv[2])' \
	    $< $(ECO_MASKS_BAD)/6_final.gds
	if python3 scripts/mask_compare.py $(thp_precoder_RESULTS)/6_final.gds $(ECO_MASKS_BAD)/6_final.gds \
	    --properties $(LAYER_PROPERTIES) --patch $(ECO_PATCH_LAYERS) > $(ECO_MASKS_BAD)/masks.txt; then \
	  echo "eco-masks-bad-input: an added M1 shape passed"; exit 1; \
	fi
	grep '^FAIL  M1 (19/0)' $(ECO_MASKS_BAD)/masks.txt
	test "$$(grep -c '^FAIL  [A-Z]' $(ECO_MASKS_BAD)/masks.txt)" -eq 1
	@echo "eco-masks-bad-input: the added M1 shape failed the comparison, as it should"

# Routed slack at each corner, as for the base layout
$(ECO_PRECODER)/reports/6_timing.txt: $(ECO_PRECODER)/results/6_final.def $(call content,$(LAYOUT_FLOW_DIR)/timing_summary.tcl)
	for corner in $(SUMMARY_CORNERS); do \
	  SUMMARY_CORNER=$$corner LAYOUT_SETTINGS=$(thp_precoder_RESULTS)/settings.txt \
	  STAGE_ODB=$(ECO_PRECODER)/results/6_final.odb STAGE_SDC=$(thp_precoder_SDC) \
	  STAGE_SPEF=$(ECO_PRECODER)/results/6_final.spef \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(LAYOUT_FLOW_DIR)/timing_summary.tcl \
	    > $(ECO_PRECODER)/reports/6_timing_$$corner.txt 2>&1 \
	    || { tail $(ECO_PRECODER)/reports/6_timing_$$corner.txt; exit 1; }; \
	done
	grep -h "setup wns" $(foreach corner,$(SUMMARY_CORNERS),$(ECO_PRECODER)/reports/6_timing_$(corner).txt) > $@
	cat $@

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# Written as for the base partition, one corner a session, from the base
# constraints and the ECO layout's own extraction.
ECO_VIEWS := $(ECO_PRECODER)/abstract/thp_precoder.lef \
             $(foreach corner,$(VIEW_CORNERS),$(ECO_PRECODER)/abstract/thp_precoder_$(corner).lib)

$(ECO_VIEWS) &: $(ECO_PRECODER)/results/6_final.def $(call content,$(LAYOUT_FLOW_DIR)/abstract.tcl)
	mkdir -p $(ECO_PRECODER)/abstract
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ECO_PRECODER)/abstract \
	  STAGE_ODB=$(ECO_PRECODER)/results/6_final.odb STAGE_SDC=$(thp_precoder_RESULTS)/6_final.sdc \
	  STAGE_SPEF=$(ECO_PRECODER)/results/6_final.spef LAYOUT_SETTINGS=$(thp_precoder_RESULTS)/settings.txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(LAYOUT_FLOW_DIR)/abstract.tcl \
	    > $(ECO_PRECODER)/logs/abstract_$$corner.log 2>&1 \
	    || { tail $(ECO_PRECODER)/logs/abstract_$$corner.log; exit 1; }; \
	done
	touch $(ECO_VIEWS)

# -----------------------------------------------------------------------------
# Top with the ECO precoder
# -----------------------------------------------------------------------------

# The top's routed layout is the base one. Its GDS is merged again by the
# stock flow, with the precoder's LEF and GDS taken from the ECO.
$(ECO_TOP)/results/6_final.def: $(thp_top_RESULTS)/6_final.def
	rm -rf $(ECO_TOP)
	mkdir -p $(@D) $(ECO_TOP)/logs
	cp $< $@

$(ECO_TOP)/results/6_final.gds: $(ECO_TOP)/results/6_final.def $(ECO_PRECODER)/results/6_final.gds $(ECO_VIEWS) \
                                $(LAYOUT_BUILD)/thp_equalizer/results/6_final.gds
	$(call eco_flow,thp_top,-s print-ADDITIONAL_GDS print-ADDITIONAL_LEFS) \
	    | sed 's#$(LAYOUT_BUILD)/thp_precoder/#$(ECO_LAYOUT)/thp_precoder/#g' > $(ECO_TOP)/views.txt
	grep -q '$(ECO_LAYOUT)/thp_precoder/results/6_final.gds' $(ECO_TOP)/views.txt \
	    || { echo "The top's GDS list names no precoder GDS to replace."; exit 1; }
	gds="$$(sed -n 's/^ADDITIONAL_GDS: //p' $(ECO_TOP)/views.txt)"; \
	lefs="$$(sed -n 's/^ADDITIONAL_LEFS: //p' $(ECO_TOP)/views.txt)"; \
	$(call eco_flow,thp_top,"ADDITIONAL_GDS=$$gds" "ADDITIONAL_LEFS=$$lefs" do-gds) \
	    > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/logs/gds.log; exit 1; }
	test -s $@

# -----------------------------------------------------------------------------
# Flat timing of the rounding revision
# -----------------------------------------------------------------------------

# The ECO precoder's netlist and parasitics from its own sign-off run take
# the place of the base precoder's in each precoder instance. The top and
# the equalizer are the base ones.
ECO_FLAT := $(ECO_BUILD)/flat

# The rewired pins of the patch in every precoder instance
ECO_FLAT_PINS = $(foreach entry,$(filter %=thp_precoder,$(TOP_PARTITIONS)),$(foreach pin,u_taps.round_bias_q$$$$_DFF_P_/D spare_c02_inv1/A spare_c02_inv1/Y, \
                     $(call partition_instance,$(entry))/$(pin)))

eco_flat_spef = $(if $(filter thp_precoder,$(1)),$(ECO_BUILD)/so_precoder/parasitics/$(OWN_CORNER_$(2)).spef,$(call own_spef,$(1),$(2)))

define ECO_FLAT_RUN
flat-timing-eco-$(1)-$(2):
	@mkdir -p $(ECO_FLAT)
	FLAT_TOP=thp_top FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(ECO_FLAT) \
	FLAT_LIBS="$$(call own_libs,$(OWN_CORNER_$(2))) $(OWN_SRAM_LIB)" \
	FLAT_NETLISTS="$(ECO_BUILD)/so_precoder/layout/final.v $$(foreach level,thp_equalizer thp_top,$$(call own_layout,$$(level),v))" \
	FLAT_PARASITICS="$$(strip thp_top=$$(call own_spef,thp_top,$(2)) $$(foreach entry,$(TOP_PARTITIONS), \
	    $$(call partition_instance,$$(entry))=$$(call eco_flat_spef,$$(call partition_level,$$(entry)),$(2))))" \
	FLAT_FROM='$(FLAT_FROM_$(1))' \
	FLAT_SDC=constraints/thp_top.$(1).sdc FLAT_LEVEL_SDC="$(foreach level,$(LEVELS),constraints/$(level).$(1).sdc)" \
	FLAT_PINS='$(ECO_FLAT_PINS)' \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(ECO_FLAT)/$(1)_$(2).log 2>&1; \
	status=$$$$?; grep -h '^PASS\|^FAIL\|^INFO' $(ECO_FLAT)/$(1)_$(2).log; exit $$$$status
endef

# The 1.2 GHz grade's functional mode, on the same netlists and parasitics
define ECO_GRADE_FLAT_RUN
flat-timing-eco$(GRADE)-func-$(1):
	@mkdir -p $(ECO_FLAT)$(GRADE)
	FLAT_TOP=thp_top FLAT_MODE=func FLAT_CORNER=$(1) FLAT_REPORTS=$(ECO_FLAT)$(GRADE) \
	FLAT_LIBS="$$(call own_libs,$(OWN_CORNER_$(1))) $(OWN_SRAM_LIB)" \
	FLAT_NETLISTS="$(ECO_BUILD)/so_precoder/layout/final.v $$(foreach level,thp_equalizer thp_top,$$(call own_layout,$$(level),v))" \
	FLAT_PARASITICS="$$(strip thp_top=$$(call own_spef,thp_top,$(1)) $$(foreach entry,$(TOP_PARTITIONS), \
	    $$(call partition_instance,$$(entry))=$$(call eco_flat_spef,$$(call partition_level,$$(entry)),$(1))))" \
	FLAT_SDC=constraints/thp_top$(GRADE).func.sdc FLAT_LEVEL_SDC="$(foreach level,$(LEVELS),constraints/$(level)$(GRADE).func.sdc)" \
	FLAT_PINS='$(ECO_FLAT_PINS)' \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(ECO_FLAT)$(GRADE)/func_$(1).log 2>&1; \
	status=$$$$?; grep -h '^PASS\|^FAIL\|^INFO' $(ECO_FLAT)$(GRADE)/func_$(1).log; exit $$$$status
endef

.PHONY: flat-timing-eco$(GRADE)
flat-timing-eco$(GRADE): $(foreach corner,slow fast,flat-timing-eco$(GRADE)-func-$(corner))

# The runs are defined by the Makefile, after the own checks' libraries and
# corners.
.PHONY: flat-timing-eco
flat-timing-eco: $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-eco-$(mode)-$(corner)))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco eco-precoder signoff-eco clean-eco
eco-precoder: $(ECO_SOURCES)/tests/cases/manifest.txt $(ECO_SYNTH)/thp_precoder.v \
              $(ECO_PRECODER)/results/6_final.gds $(ECO_PRECODER)/reports/6_timing.txt $(ECO_VIEWS)

eco: eco-precoder $(ECO_TOP)/results/6_final.gds

# The precoder is judged first, since the top's check of its levels reads
# that run's report. Both run even after a failure, and only SIGNOFF PASS
# counts. Each stage's wall time and peak memory go to a list, as for the
# base revision.
# The two grades' runs of a level go side by side, as for the base revision.
ECO_STAGES      := eco eco-masks eco-masks-bad-input eco-tie-stop compare-eco-top \
                   signoff-grades-thp_precoder_eco signoff-grades-thp_top_eco \
                   flat-timing-eco flat-timing-eco$(GRADE)
ECO_STAGE_TIMES := $(ECO_BUILD)/stages.txt
ECO_RUN_thp_precoder_eco        := so_precoder
ECO_RUN_thp_top_eco             := so_top
ECO_RUN_thp_precoder_eco$(GRADE) := so_precoder$(GRADE)
ECO_RUN_thp_top_eco$(GRADE)      := so_top$(GRADE)
ECO_CONFIGS := thp_precoder_eco thp_top_eco thp_precoder_eco$(GRADE) thp_top_eco$(GRADE)

.PHONY: $(addprefix signoff-,$(ECO_CONFIGS)) signoff-grades-thp_precoder_eco signoff-grades-thp_top_eco
signoff-eco:
	@mkdir -p $(ECO_BUILD)
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')" > $(ECO_STAGE_TIMES)
	@$(call run_stages,$(ECO_STAGES),$(ECO_STAGE_TIMES))

signoff-grades-thp_precoder_eco signoff-grades-thp_top_eco: signoff-grades-%:
	@$(MAKE) --no-print-directory -j 2 signoff-$* signoff-$*$(GRADE)

$(addprefix signoff-,$(ECO_CONFIGS)): signoff-%:
	$(SIGNOFF_WHOLE) signoff/$*.toml --out $(ECO_BUILD)/$(ECO_RUN_$*) > $(ECO_BUILD)/$(ECO_RUN_$*).log 2>&1; \
	    tail -n 3 $(ECO_BUILD)/$(ECO_RUN_$*).log
	@tail -n 1 $(ECO_BUILD)/$(ECO_RUN_$*).log | grep -q '^SIGNOFF PASS'

clean-eco:
	rm -rf $(ECO_BUILD)
