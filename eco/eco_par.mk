# =============================================================================
# eco_par.mk  Rounding ECO of the parity derivative's precoder
# =============================================================================

ECO_PAR_BUILD    := $(BUILD)/eco_par
ECO_PAR_LAYOUT   := $(abspath $(ECO_PAR_BUILD))
ECO_PAR_SOURCES  := $(ECO_PAR_BUILD)/src
ECO_PAR_PRECODER := $(ECO_PAR_BUILD)/thp_precoder_par
ECO_PAR_TOP      := $(ECO_PAR_BUILD)/thp_top_par

eco_par_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(ECO_PAR_LAYOUT)/$(1) \
	RESULTS_DIR=$(ECO_PAR_LAYOUT)/$(1)/results \
	LOG_DIR=$(ECO_PAR_LAYOUT)/$(1)/logs \
	REPORTS_DIR=$(ECO_PAR_LAYOUT)/$(1)/reports \
	OBJECTS_DIR=$(ECO_PAR_LAYOUT)/$(1)/objects \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(THREADS) \
	$(2)

# -----------------------------------------------------------------------------
# Derivative layouts read as they stand
# -----------------------------------------------------------------------------

# The derivative's routed levels are built and rebuilt by their own targets.
# Here they are only read, through a list of their hashes that changes when
# they do, so that a new base reruns the ECO and nothing here can start the
# derivative's layout again.
ECO_PAR_BASE_thp_precoder_par := $(addprefix $(thp_precoder_par_RESULTS)/,6_final.odb 6_final.def 6_final.gds \
                                   6_final.sdc settings.txt)
ECO_PAR_BASE_thp_top_par      := $(addprefix $(thp_top_par_RESULTS)/,6_final.def 6_final.v settings.txt) \
                                 $(LAYOUT_REUSED)

$(ECO_PAR_BUILD)/base/%.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_PAR_BASE_$*); do \
	  test -s $$file || { echo "$$file is missing: the derivative's $* is not built."; exit 1; }; \
	done
	@sha256sum $(ECO_PAR_BASE_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_PAR_BASE_PRECODER := $(ECO_PAR_BUILD)/base/thp_precoder_par.sha256
ECO_PAR_BASE_TOP      := $(ECO_PAR_BUILD)/base/thp_top_par.sha256

# -----------------------------------------------------------------------------
# Patched sources and cases
# -----------------------------------------------------------------------------

# The base patch carries the RTL change. The case folder option of the
# derivative's bench has a patch of its own, applied ahead of the half step,
# so that metal revision A1 can take the same option.
ECO_PAR_PATCHES      := $(ECO_DIR)/rounding.patch $(ECO_DIR)/case_folder_par.patch $(ECO_DIR)/rounding_par.patch
ECO_PAR_BASE_SOURCES := $(wildcard rtl/*.sv rtl/par/*.sv rtl/models/*.sv tb/*.sv)

$(ECO_PAR_SOURCES)/patched: $(call content,$(ECO_PAR_PATCHES) $(ECO_PAR_BASE_SOURCES))
	rm -rf $(ECO_PAR_SOURCES)
	mkdir -p $(ECO_PAR_SOURCES)
	cp -r rtl tb $(ECO_PAR_SOURCES)/
	for patch in $(ECO_PAR_PATCHES); do \
	  patch -d $(ECO_PAR_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The rounding cases are committed (tests/cases/rounding) and the top's bench
# reads them there. The precoder's bench reads a copy beside the patched
# sources.
ECO_PAR_CASES := tests/cases/rounding

$(ECO_PAR_SOURCES)/tests/cases/manifest.txt: $(ECO_PAR_SOURCES)/patched \
                                             $(call content,$(wildcard $(ECO_PAR_CASES)/*))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO_PAR_CASES)/*.hex $(ECO_PAR_CASES)/manifest.txt $(@D)/

include tools/eco_par_synth.mk

# -----------------------------------------------------------------------------
# ECO round on the routed precoder
# -----------------------------------------------------------------------------

# The base's round runs unchanged on the derivative's database. The bias
# register, the reset register and the spare clusters keep their names there.
ECO_PAR_SETTINGS := $(thp_precoder_par_RESULTS)/settings.txt

eco_par_round = ECO_START=$(thp_precoder_par_RESULTS)/6_final.odb \
	ECO_START_DEF=$(thp_precoder_par_RESULTS)/6_final.def \
	ECO_RESULTS=$(1)/results ECO_REPORTS=$(1)/reports LAYOUT_SETTINGS=$(ECO_PAR_SETTINGS) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(ECO_DIR)/rounding_eco.tcl > $(1)/logs/eco.log 2>&1

$(ECO_PAR_PRECODER)/results/6_final.def: $(ECO_PAR_BASE_PRECODER) $(call content,$(ECO_SCRIPTS))
	rm -rf $(ECO_PAR_PRECODER)
	mkdir -p $(ECO_PAR_PRECODER)/logs
	$(call eco_par_round,$(ECO_PAR_PRECODER)) || { tail -n 20 $(ECO_PAR_PRECODER)/logs/eco.log; exit 1; }
	@cat $(ECO_PAR_PRECODER)/reports/eco_changes.txt
	test -s $@ && test -s $(ECO_PAR_PRECODER)/results/6_final.spef

# The frozen exceptions of the sign-off name the rerouted nets of one base
# layout. A rebuilt derivative can rename its reset net, so the list is held
# to the round's own record before the precoder's sign-off.
ECO_PAR_PRECODER_CONFIG ?= signoff/thp_precoder_par_eco.toml

.PHONY: eco-par-frozen-names
eco-par-frozen-names: $(ECO_PAR_PRECODER)/results/6_final.def
	@rerouted="$$(awk '$$1 == "nets_rerouted" { for (i = 3; i <= NF; i++) print $$i }' \
	    $(ECO_PAR_PRECODER)/reports/eco_changes.txt | sort | xargs)"; \
	listed="$$(sed -n 's/^except = \[\(.*\)\]$$/\1/p' $(ECO_PAR_PRECODER_CONFIG) | tr -d '",' | xargs -n 1 | sort | xargs)"; \
	if [ -z "$$rerouted" ] || [ "$$rerouted" != "$$listed" ]; then \
	  echo "eco-par-frozen-names: $(ECO_PAR_PRECODER_CONFIG) excepts '$$listed', the round rerouted '$$rerouted'"; exit 1; \
	fi; \
	echo "eco-par-frozen-names: the frozen exceptions are the rerouted nets ($$rerouted)"

# A round that keeps the cluster tie's branch on the inverter's input must
# be stopped by the contact check, and by nothing else.
ECO_PAR_TIE_STOP := $(ECO_PAR_BUILD)/tie_stop

.PHONY: eco-par-tie-stop
eco-par-tie-stop: $(ECO_PAR_BASE_PRECODER) $(call content,$(ECO_SCRIPTS))
	rm -rf $(ECO_PAR_TIE_STOP)
	mkdir -p $(ECO_PAR_TIE_STOP)/logs
	if ECO_KEEP_TIE_BRANCH=1 $(call eco_par_round,$(ECO_PAR_TIE_STOP)); then \
	  echo "eco-par-tie-stop: the round kept a tie branch on a rewired pin and was not stopped"; exit 1; \
	fi
	grep 'ERROR ECO-0012' $(ECO_PAR_TIE_STOP)/logs/eco.log
	test ! -e $(ECO_PAR_TIE_STOP)/results/6_final.def
	@echo "eco-par-tie-stop: the kept tie branch stopped the round, as it should"

$(ECO_PAR_PRECODER)/results/6_final.gds: $(ECO_PAR_PRECODER)/results/6_final.def
	$(call eco_par_flow,thp_precoder_par,do-gds) > $(ECO_PAR_PRECODER)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_PAR_PRECODER)/logs/gds.log; exit 1; }
	test -s $@

# -----------------------------------------------------------------------------
# Mask comparison
# -----------------------------------------------------------------------------

# Every layer of the ECO precoder against the derivative's base, shape by
# shape. Only V1, M2, V2 and M3 may differ.
ECO_PAR_BASE_GDS := $(thp_precoder_par_RESULTS)/6_final.gds
ECO_PAR_MASKS    := $(ECO_PAR_PRECODER)/reports/masks.txt

.PHONY: eco-par-masks
eco-par-masks: $(ECO_PAR_PRECODER)/results/6_final.gds $(ECO_PAR_BASE_PRECODER)
	python3 scripts/mask_compare.py $(ECO_PAR_BASE_GDS) $< \
	    --properties $(LAYER_PROPERTIES) --patch $(ECO_PATCH_LAYERS) > $(ECO_PAR_MASKS); \
	    status=$$?; grep -v '^SAME' $(ECO_PAR_MASKS); exit $$status

# A copy of the ECO layout with one M1 shape more must fail on M1 alone.
ECO_PAR_MASKS_BAD := $(ECO_PAR_BUILD)/masks_bad_input

.PHONY: eco-par-masks-bad-input
eco-par-masks-bad-input: $(ECO_PAR_PRECODER)/results/6_final.gds $(ECO_PAR_BASE_PRECODER)
	rm -rf $(ECO_PAR_MASKS_BAD)
	mkdir -p $(ECO_PAR_MASKS_BAD)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(19, 0)).insert(db.DBox(5.0, 5.0, 5.018, 5.2)); layout.write(sys.argv[2])' \
	    $< $(ECO_PAR_MASKS_BAD)/6_final.gds
	if python3 scripts/mask_compare.py $(ECO_PAR_BASE_GDS) $(ECO_PAR_MASKS_BAD)/6_final.gds \
	    --properties $(LAYER_PROPERTIES) --patch $(ECO_PATCH_LAYERS) > $(ECO_PAR_MASKS_BAD)/masks.txt; then \
	  echo "eco-par-masks-bad-input: an added M1 shape passed"; exit 1; \
	fi
	grep '^FAIL  M1 (19/0)' $(ECO_PAR_MASKS_BAD)/masks.txt
	test "$$(grep -c '^FAIL  [A-Z]' $(ECO_PAR_MASKS_BAD)/masks.txt)" -eq 1
	@echo "eco-par-masks-bad-input: the added M1 shape failed the comparison, as it should"

# -----------------------------------------------------------------------------
# Routed slack and partition views
# -----------------------------------------------------------------------------

$(ECO_PAR_PRECODER)/reports/6_timing.txt: $(ECO_PAR_PRECODER)/results/6_final.def $(call content,$(LAYOUT_FLOW_DIR)/timing_summary.tcl)
	for corner in $(SUMMARY_CORNERS); do \
	  SUMMARY_CORNER=$$corner LAYOUT_SETTINGS=$(ECO_PAR_SETTINGS) \
	  STAGE_ODB=$(ECO_PAR_PRECODER)/results/6_final.odb STAGE_SDC=$(thp_precoder_par_SDC) \
	  STAGE_SPEF=$(ECO_PAR_PRECODER)/results/6_final.spef \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(LAYOUT_FLOW_DIR)/timing_summary.tcl \
	    > $(ECO_PAR_PRECODER)/reports/6_timing_$$corner.txt 2>&1 \
	    || { tail $(ECO_PAR_PRECODER)/reports/6_timing_$$corner.txt; exit 1; }; \
	done
	grep -h "setup wns" $(foreach corner,$(SUMMARY_CORNERS),$(ECO_PAR_PRECODER)/reports/6_timing_$(corner).txt) > $@
	cat $@

ECO_PAR_VIEWS := $(ECO_PAR_PRECODER)/abstract/thp_precoder_par.lef \
                 $(foreach corner,$(VIEW_CORNERS),$(ECO_PAR_PRECODER)/abstract/thp_precoder_par_$(corner).lib)

$(ECO_PAR_VIEWS) &: $(ECO_PAR_PRECODER)/results/6_final.def $(call content,$(LAYOUT_FLOW_DIR)/abstract.tcl)
	mkdir -p $(ECO_PAR_PRECODER)/abstract
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ECO_PAR_PRECODER)/abstract \
	  STAGE_ODB=$(ECO_PAR_PRECODER)/results/6_final.odb STAGE_SDC=$(thp_precoder_par_RESULTS)/6_final.sdc \
	  STAGE_SPEF=$(ECO_PAR_PRECODER)/results/6_final.spef LAYOUT_SETTINGS=$(ECO_PAR_SETTINGS) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(LAYOUT_FLOW_DIR)/abstract.tcl \
	    > $(ECO_PAR_PRECODER)/logs/abstract_$$corner.log 2>&1 \
	    || { tail $(ECO_PAR_PRECODER)/logs/abstract_$$corner.log; exit 1; }; \
	done
	touch $(ECO_PAR_VIEWS)

# -----------------------------------------------------------------------------
# Top with the ECO precoder
# -----------------------------------------------------------------------------

# The top keeps the derivative's routed layout. Its GDS is merged again with
# the precoder's LEF and GDS taken from the ECO, and the base's equalizer.
$(ECO_PAR_TOP)/results/6_final.def: $(ECO_PAR_BASE_TOP)
	rm -rf $(ECO_PAR_TOP)
	mkdir -p $(@D) $(ECO_PAR_TOP)/logs
	cp $(thp_top_par_RESULTS)/6_final.def $@

$(ECO_PAR_TOP)/results/6_final.gds: $(ECO_PAR_TOP)/results/6_final.def $(ECO_PAR_PRECODER)/results/6_final.gds $(ECO_PAR_VIEWS)
	$(call eco_par_flow,thp_top_par,-s print-ADDITIONAL_GDS print-ADDITIONAL_LEFS) \
	    | sed 's#$(LAYOUT_BUILD)/thp_precoder_par/#$(ECO_PAR_LAYOUT)/thp_precoder_par/#g' > $(ECO_PAR_TOP)/views.txt
	grep -q '$(ECO_PAR_LAYOUT)/thp_precoder_par/results/6_final.gds' $(ECO_PAR_TOP)/views.txt \
	    || { echo "The top's GDS list names no precoder GDS to replace."; exit 1; }
	grep -q '$(ECO_PAR_LAYOUT)/thp_precoder_par/abstract/thp_precoder_par.lef' $(ECO_PAR_TOP)/views.txt \
	    || { echo "The top's LEF list names no precoder LEF to replace."; exit 1; }
	gds="$$(sed -n 's/^ADDITIONAL_GDS: //p' $(ECO_PAR_TOP)/views.txt)"; \
	lefs="$$(sed -n 's/^ADDITIONAL_LEFS: //p' $(ECO_PAR_TOP)/views.txt)"; \
	$(call eco_par_flow,thp_top_par,"ADDITIONAL_GDS=$$gds" "ADDITIONAL_LEFS=$$lefs" do-gds) \
	    > $(ECO_PAR_TOP)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_PAR_TOP)/logs/gds.log; exit 1; }
	test -s $@

# The two top GDS may differ only below the precoder, whose cells must be
# those of the ECO precoder's own GDS, and the DEF must be the same bytes.
.PHONY: compare-eco-par-top
compare-eco-par-top: $(ECO_PAR_TOP)/results/6_final.gds $(ECO_PAR_BASE_TOP)
	@mkdir -p $(ECO_PAR_BUILD)/compare
	@status=0; \
	python3 $(COMPARE_SCRIPT) eco-top $(thp_top_par_RESULTS)/6_final.gds $< \
	    --changed thp_precoder_par --changed-gds $(ECO_PAR_PRECODER)/results/6_final.gds \
	    > $(ECO_PAR_BUILD)/compare/eco_top.txt 2>&1 || status=1; \
	{ cmp $(thp_top_par_RESULTS)/6_final.def $(ECO_PAR_TOP)/results/6_final.def \
	    && echo "TOP DEF: same bytes in base and ECO"; } >> $(ECO_PAR_BUILD)/compare/eco_top.txt 2>&1 || status=1; \
	cat $(ECO_PAR_BUILD)/compare/eco_top.txt; exit $$status

# -----------------------------------------------------------------------------
# Flat timing of the rounding revision
# -----------------------------------------------------------------------------

# Each level's netlist and parasitics come from its sign-off run: the ECO
# precoder in every precoder instance, the ECO top, whose routed layout is
# the derivative's, and the base's equalizer. The rewired pins of every
# precoder get their own lines, with the spare that the round used.
ECO_PAR_FLAT      := $(ECO_PAR_BUILD)/flat
ECO_PAR_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-par-eco-$(mode)-$(corner)))
ECO_PAR_INSTANCES := u_precoder0 u_precoder1 u_precoder2 u_precoder3
ECO_PAR_SRAM      := fakeram7_256x34

flat_par_mode   = $(word 1,$(subst -, ,$(1)))
flat_par_corner = $(word 2,$(subst -, ,$(1)))
flat_par_spef   = $(ECO_PAR_BUILD)/$(1)/parasitics/$(OWN_CORNER_$(2)).spef

.PHONY: flat-timing-par-eco $(ECO_PAR_FLAT_RUNS)
flat-timing-par-eco: $(ECO_PAR_FLAT_RUNS)

$(ECO_PAR_FLAT_RUNS): flat-timing-par-eco-%:
	@mkdir -p $(ECO_PAR_FLAT)
	spare=$$(awk '$$1 == "spares_used" { print $$3 }' $(ECO_PAR_PRECODER)/reports/eco_changes.txt); \
	test -n "$$spare" || { echo "FAIL  flat_timing  no spare named in $(ECO_PAR_PRECODER)/reports/eco_changes.txt"; exit 1; }; \
	pins=""; \
	for instance in $(ECO_PAR_INSTANCES); do \
	  pins="$$pins $$instance/u_taps.round_bias_q\$$_DFF_P_/D $$instance/$$spare/A $$instance/$$spare/Y"; \
	done; \
	FLAT_TOP=thp_top_par FLAT_MODE=$(call flat_par_mode,$*) FLAT_CORNER=$(call flat_par_corner,$*) \
	FLAT_REPORTS=$(ECO_PAR_FLAT) FLAT_SRAM=$(ECO_PAR_SRAM) FLAT_PINS="$$pins" \
	FLAT_LIBS="$(call own_libs,$(OWN_CORNER_$(call flat_par_corner,$*))) $(ASAP7_LIBS)/$(ECO_PAR_SRAM).lib" \
	FLAT_NETLISTS="$(ECO_PAR_BUILD)/so_precoder/layout/final.v $(call own_layout,thp_equalizer,v) \
	    $(ECO_PAR_BUILD)/so_top/layout/final.v" \
	FLAT_PARASITICS="thp_top_par=$(call flat_par_spef,so_top,$(call flat_par_corner,$*)) \
	    $(foreach instance,$(ECO_PAR_INSTANCES),$(instance)=$(call flat_par_spef,so_precoder,$(call flat_par_corner,$*))) \
	    u_equalizer=$(call own_spef,thp_equalizer,$(call flat_par_corner,$*))" \
	FLAT_FROM='$(FLAT_FROM_$(call flat_par_mode,$*))' \
	FLAT_SDC=constraints/thp_top_par.$(call flat_par_mode,$*).sdc \
	FLAT_LEVEL_SDC="$(foreach level,thp_precoder_par thp_equalizer thp_top_par,constraints/$(level).$(call flat_par_mode,$*).sdc)" \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(ECO_PAR_FLAT)/$*.log 2>&1; \
	status=$$?; grep -h '^PASS\|^FAIL\|^INFO' $(ECO_PAR_FLAT)/$*.log; exit $$status

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco-par eco-par-precoder signoff-par-eco clean-eco-par
eco-par-precoder: $(ECO_PAR_SOURCES)/tests/cases/manifest.txt $(ECO_PAR_SYNTH)/thp_precoder_par.v \
                  $(ECO_PAR_PRECODER)/results/6_final.gds $(ECO_PAR_PRECODER)/reports/6_timing.txt $(ECO_PAR_VIEWS)

eco-par: eco-par-precoder $(ECO_PAR_TOP)/results/6_final.gds

# The precoder is judged before the top, whose check of its levels reads the
# precoder's report. Every stage runs after a failure too, and only SIGNOFF
# PASS counts.
ECO_PAR_STAGES      := eco-par eco-par-masks eco-par-masks-bad-input eco-par-tie-stop compare-eco-par-top \
                       signoff-thp_precoder_par_eco signoff-thp_top_par_eco flat-timing-par-eco
ECO_PAR_STAGE_TIMES := $(ECO_PAR_BUILD)/stages.txt
ECO_PAR_RUN_thp_precoder_par_eco := so_precoder
ECO_PAR_RUN_thp_top_par_eco      := so_top

signoff-par-eco:
	@mkdir -p $(ECO_PAR_BUILD)
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')" > $(ECO_PAR_STAGE_TIMES)
	@$(call run_stages,$(ECO_PAR_STAGES),$(ECO_PAR_STAGE_TIMES))

.PHONY: signoff-thp_precoder_par_eco signoff-thp_top_par_eco
signoff-thp_precoder_par_eco: eco-par-frozen-names

signoff-thp_precoder_par_eco signoff-thp_top_par_eco: signoff-%:
	$(SIGNOFF_WHOLE) signoff/$*.toml --out $(ECO_PAR_BUILD)/$(ECO_PAR_RUN_$*) > $(ECO_PAR_BUILD)/$(ECO_PAR_RUN_$*).log 2>&1; \
	    tail -n 3 $(ECO_PAR_BUILD)/$(ECO_PAR_RUN_$*).log
	@tail -n 1 $(ECO_PAR_BUILD)/$(ECO_PAR_RUN_$*).log | grep -q '^SIGNOFF PASS'

clean-eco-par:
	rm -rf $(ECO_PAR_BUILD)
