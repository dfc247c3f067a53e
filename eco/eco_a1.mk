# =============================================================================
# eco_a1.mk  Metal revision A1 of the parity derivative's top
# =============================================================================

ECO_A1_BUILD    := $(BUILD)/eco_a1
ECO_A1_LAYOUT   := $(abspath $(ECO_A1_BUILD))
ECO_A1_PLAN     := $(ECO_A1_BUILD)/plan
ECO_A1_TOP      := $(ECO_A1_BUILD)/thp_top_par
ECO_A1_ROUNDING := $(ECO_A1_BUILD)/top_rounding
ECO_A1_SCRIPTS  := $(addprefix $(ECO_DIR)/,a1_eco.tcl a1_route.tcl net_shapes.tcl)
ECO_A1_SETTINGS := $(thp_top_par_RESULTS)/settings.txt

eco_a1_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW_DIR)/thp_top_par/config.mk \
	WORK_HOME=$(ECO_A1_LAYOUT)/$(1) \
	RESULTS_DIR=$(ECO_A1_LAYOUT)/$(1)/results \
	LOG_DIR=$(ECO_A1_LAYOUT)/$(1)/logs \
	REPORTS_DIR=$(ECO_A1_LAYOUT)/$(1)/reports \
	OBJECTS_DIR=$(ECO_A1_LAYOUT)/$(1)/objects \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(THREADS) \
	$(2)

# -----------------------------------------------------------------------------
# Released derivative top, read as it stands
# -----------------------------------------------------------------------------

# The routed top of release 1.5 is built by its own targets and only read
# here, through a list of hashes that changes when it does.
ECO_A1_BASE_FILES := $(addprefix $(thp_top_par_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.gds settings.txt) \
                     $(LAYOUT_REUSED)
ECO_A1_BASE       := $(ECO_A1_BUILD)/base/thp_top_par.sha256

$(ECO_A1_BASE): FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_A1_BASE_FILES); do \
	  test -s $$file || { echo "$$file is missing: the derivative's top is not built."; exit 1; }; \
	done
	@sha256sum $(ECO_A1_BASE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include eco/a1_sources.mk
include tools/eco_a1_synth.mk

# -----------------------------------------------------------------------------
# Estimate and plan
# -----------------------------------------------------------------------------

# The spare cells and the nets that they tap are chosen from the routed top
# before any wire is drawn. The survey lists the spare inputs whose tie
# branch could not be cut on the patch layers alone.
ECO_A1_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

eco_a1_round = ECO_START=$(thp_top_par_RESULTS)/6_final.odb ECO_START_DEF=$(thp_top_par_RESULTS)/6_final.def \
	ECO_RESULTS=$(1)/results ECO_REPORTS=$(1)/reports LAYOUT_SETTINGS=$(ECO_A1_SETTINGS) \
	ECO_PLAN=$(ECO_A1_PLAN)/plan.txt ECO_THREADS=$(THREADS) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(ECO_DIR)/a1_eco.tcl > $(1)/logs/eco.log 2>&1

$(ECO_A1_PLAN)/plan.txt: $(ECO_A1_BASE) $(call content,$(ECO_DIR)/a1_plan.py $(ECO_A1_SCRIPTS))
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	python3 $(ECO_DIR)/a1_plan.py $(thp_top_par_RESULTS)/6_final.v $(thp_top_par_RESULTS)/6_final.def \
	    --lef $(ECO_A1_LEFS) --liberty-dir $(ASAP7_LIBS) --plan $@.new --report $(@D)/estimate.txt
	ECO_SURVEY=$(@D)/survey.txt $(call eco_a1_round,$(@D)) || { tail -n 5 $(@D)/logs/eco.log; exit 1; }
	grep -h 'ECO-0131' $(@D)/logs/eco.log | sed 's/^.*ECO-0131\] /survey: /' >> $(@D)/estimate.txt
	test ! -s $(@D)/survey.txt || { cat $(@D)/survey.txt; exit 1; }
	mv $@.new $@

.PHONY: eco-a1-estimate
eco-a1-estimate: $(ECO_A1_PLAN)/plan.txt
	@cat $(ECO_A1_PLAN)/estimate.txt

# -----------------------------------------------------------------------------
# Round on the routed top
# -----------------------------------------------------------------------------

$(ECO_A1_TOP)/results/6_final.def: $(ECO_A1_PLAN)/plan.txt $(ECO_A1_BASE) $(call content,$(ECO_A1_SCRIPTS))
	rm -rf $(ECO_A1_TOP)
	mkdir -p $(ECO_A1_TOP)/logs
	$(call eco_a1_round,$(ECO_A1_TOP)) || { tail -n 20 $(ECO_A1_TOP)/logs/eco.log; exit 1; }
	@cat $(ECO_A1_TOP)/reports/eco_changes.txt
	test -s $@ && test -s $(ECO_A1_TOP)/results/6_final.spef

$(ECO_A1_TOP)/results/6_final.gds: $(ECO_A1_TOP)/results/6_final.def
	$(call eco_a1_flow,thp_top_par,do-gds) > $(ECO_A1_TOP)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_A1_TOP)/logs/gds.log; exit 1; }
	test -s $@

# A round that keeps one spare tie branch on a rewired input must be stopped
# by the contact check, and by nothing else.
ECO_A1_TIE_STOP := $(ECO_A1_BUILD)/tie_stop

.PHONY: eco-a1-tie-stop
eco-a1-tie-stop: $(ECO_A1_PLAN)/plan.txt $(ECO_A1_BASE)
	rm -rf $(ECO_A1_TIE_STOP)
	mkdir -p $(ECO_A1_TIE_STOP)/logs
	if ECO_KEEP_TIE_BRANCH=1 $(call eco_a1_round,$(ECO_A1_TIE_STOP)); then \
	  echo "eco-a1-tie-stop: the round kept a tie branch on a rewired pin and was not stopped"; exit 1; \
	fi
	grep 'ERROR ECO-0112' $(ECO_A1_TIE_STOP)/logs/eco.log
	test ! -e $(ECO_A1_TIE_STOP)/results/6_final.def
	@echo "eco-a1-tie-stop: the kept tie branch stopped the round, as it should"

# The frozen exceptions of both A1 configurations are the nets that gain or
# lose a V1 via where no via of the other change stands: sign-off counts a
# via as an M1 shape, and a via that passes from a spare's tie to a signal
# at the same place changes no shape.
ECO_A1_CONFIGS := signoff/thp_top_par_a1.toml signoff/thp_top_par_eco_a1.toml

.PHONY: eco-a1-frozen-names
eco-a1-frozen-names: $(ECO_A1_TOP)/results/6_final.def
	@changed="$$(awk '$$2 == "V1" { place = $$5 " " $$6 " " $$7; if ($$1 == "added") added[place] = added[place] " " $$3; \
	    else removed[place] = removed[place] " " $$3 } \
	    END { for (place in added) if (!(place in removed)) print added[place]; \
	          for (place in removed) if (!(place in added)) print removed[place] }' \
	    $(ECO_A1_TOP)/reports/eco_shapes.txt | xargs -n 1 | sort -u | xargs)"; \
	for config in $(ECO_A1_CONFIGS); do \
	  listed="$$(python3 -c 'import sys, tomllib; print(*sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"]))' $$config)"; \
	  if [ -z "$$changed" ] || [ "$$changed" != "$$listed" ]; then \
	    echo "eco-a1-frozen-names: $$config excepts '$$listed', the round changed V1 on '$$changed'"; exit 1; \
	  fi; \
	done; \
	echo "eco-a1-frozen-names: the frozen exceptions are the $$(echo $$changed | wc -w) nets whose V1 vias changed"

# -----------------------------------------------------------------------------
# Masks and netlist of A0 and A1
# -----------------------------------------------------------------------------

ECO_A1_MASKS := $(ECO_A1_TOP)/reports/masks.txt

.PHONY: eco-a1-masks
eco-a1-masks: $(ECO_A1_TOP)/results/6_final.gds $(ECO_A1_BASE)
	python3 scripts/mask_compare.py $(thp_top_par_RESULTS)/6_final.gds $< \
	    --properties $(LAYER_PROPERTIES) --patch $(ECO_PATCH_LAYERS) --jobs $(SIGNOFF_THREADS) > $(ECO_A1_MASKS); \
	    status=$$?; grep -v '^SAME' $(ECO_A1_MASKS); exit $$status

# A copy of the A1 top with one M1 shape more must fail on M1 alone.
ECO_A1_MASKS_BAD := $(ECO_A1_BUILD)/masks_bad_input

.PHONY: eco-a1-masks-bad-input
eco-a1-masks-bad-input: $(ECO_A1_TOP)/results/6_final.gds $(ECO_A1_BASE)
	rm -rf $(ECO_A1_MASKS_BAD)
	mkdir -p $(ECO_A1_MASKS_BAD)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(19, 0)).insert(db.DBox(5.0, 5.0, 5.018, 5.2)); layout.write(sys.argv[2])' \
	    $< $(ECO_A1_MASKS_BAD)/6_final.gds
	if python3 scripts/mask_compare.py $(thp_top_par_RESULTS)/6_final.gds $(ECO_A1_MASKS_BAD)/6_final.gds \
	    --properties $(LAYER_PROPERTIES) --patch $(ECO_PATCH_LAYERS) --jobs $(SIGNOFF_THREADS) > $(ECO_A1_MASKS_BAD)/masks.txt; then \
	  echo "eco-a1-masks-bad-input: an added M1 shape passed"; exit 1; \
	fi
	grep '^FAIL  M1 (19/0)' $(ECO_A1_MASKS_BAD)/masks.txt
	test "$$(grep -c '^FAIL  [A-Z]' $(ECO_A1_MASKS_BAD)/masks.txt)" -eq 1
	@echo "eco-a1-masks-bad-input: the added M1 shape failed the comparison, as it should"

# Every connection that differs between the A0 and A1 netlists, each one in
# the plan, none in the swap counters' logic
ECO_A1_NETLIST := $(ECO_A1_TOP)/reports/netlist_difference.txt

.PHONY: eco-a1-netlist
eco-a1-netlist: $(ECO_A1_TOP)/results/6_final.def
	python3 $(ECO_DIR)/a1_netlist.py $(thp_top_par_RESULTS)/6_final.v $(ECO_A1_TOP)/results/6_final.v \
	    --plan $(ECO_A1_PLAN)/plan.txt --liberty-dir $(ASAP7_LIBS) > $(ECO_A1_NETLIST); \
	    status=$$?; cat $(ECO_A1_NETLIST); exit $$status

# The same comparison must fail when a swap counter's gate enable is rewired
# in a copy of the A1 netlist.
.PHONY: eco-a1-netlist-bad-input
eco-a1-netlist-bad-input: $(ECO_A1_TOP)/results/6_final.def
	@mkdir -p $(ECO_A1_BUILD)/netlist_bad_input
	python3 $(ECO_DIR)/a1_netlist.py $(thp_top_par_RESULTS)/6_final.v $(ECO_A1_TOP)/results/6_final.v \
	    --plan $(ECO_A1_PLAN)/plan.txt --liberty-dir $(ASAP7_LIBS) --plant-swap-fault \
	    > $(ECO_A1_BUILD)/netlist_bad_input/difference.txt; \
	    status=$$?; grep '^FAIL' $(ECO_A1_BUILD)/netlist_bad_input/difference.txt; \
	    if [ $$status -eq 0 ]; then echo "eco-a1-netlist-bad-input: a rewired swap counter passed"; exit 1; fi
	grep -q '^FAIL  swaps ' $(ECO_A1_BUILD)/netlist_bad_input/difference.txt
	@echo "eco-a1-netlist-bad-input: the rewired swap counter failed the comparison, as it should"

# -----------------------------------------------------------------------------
# Spares left in A1
# -----------------------------------------------------------------------------

# The used spares are taken out of the count, and the reach of what is left
# is stated with every register that lost a kind within the reach.
.PHONY: check-spares-a1
check-spares-a1: $(ECO_A1_TOP)/results/6_final.def
	@mkdir -p $(ECO_A1_TOP)/reports
	@cp $(thp_top_par_RESULTS)/spare_clusters.txt $(thp_top_par_RESULTS)/scan_chains.txt $(ECO_A1_TOP)/results/
	SPARE_USED="$$(awk '$$1 == "spares_used" { for (i = 3; i <= NF; i++) print $$i }' $(ECO_A1_TOP)/reports/eco_changes.txt | xargs)" \
	SPARE_LIST=$(ECO_A1_TOP)/reports/spare_list.tsv LEVEL=thp_top_par STAGE_ODB=$(ECO_A1_TOP)/results/6_final.odb \
	SPARE_REACH_UM=$(SPARE_REACH_UM) $(OPENROAD_EXE) -exit -no_init $(SPARE_SCRIPTS)/check_spares.tcl \
	    > $(ECO_A1_TOP)/reports/spares.txt 2>&1; status=$$?; \
	{ echo "# Written by make check-spares-a1 (scripts/check_spares.tcl) at commit $$(git rev-parse --short HEAD)"; \
	  echo "# from the routed A1 top with its used spares left out: the reach of each kind, and every register"; \
	  echo "# that had a spare of a kind within $(SPARE_REACH_UM) um in the released top and has none now."; \
	  grep -h '^INFO  used\|^INFO  reach\|^INFO  lost\|^check_spares' $(ECO_A1_TOP)/reports/spares.txt; } > runs/spares_a1.txt
	grep -h '^FAIL\|^INFO  used\|^INFO  reach\|^check_spares' $(ECO_A1_TOP)/reports/spares.txt; \
	echo "$$(grep -c '^INFO  lost' $(ECO_A1_TOP)/reports/spares.txt) registers and kinds lost within $(SPARE_REACH_UM) um, listed in runs/spares_a1.txt"; \
	exit $$status

# -----------------------------------------------------------------------------
# Top with the rounding precoder
# -----------------------------------------------------------------------------

# The A1 top's DEF as it is, with its GDS merged again with the rounding
# revision's precoder.
$(ECO_A1_ROUNDING)/results/6_final.def: $(ECO_A1_TOP)/results/6_final.def
	rm -rf $(ECO_A1_ROUNDING)
	mkdir -p $(@D) $(ECO_A1_ROUNDING)/logs
	cp $< $@

$(ECO_A1_ROUNDING)/results/6_final.gds: $(ECO_A1_ROUNDING)/results/6_final.def $(ECO_PAR_PRECODER)/results/6_final.gds $(ECO_PAR_VIEWS)
	$(call eco_a1_flow,top_rounding,-s print-ADDITIONAL_GDS print-ADDITIONAL_LEFS) \
	    | sed 's#$(LAYOUT_BUILD)/thp_precoder_par/#$(ECO_PAR_LAYOUT)/thp_precoder_par/#g' > $(ECO_A1_ROUNDING)/views.txt
	grep -q '$(ECO_PAR_LAYOUT)/thp_precoder_par/results/6_final.gds' $(ECO_A1_ROUNDING)/views.txt \
	    || { echo "The top's GDS list names no precoder GDS to replace."; exit 1; }
	grep -q '$(ECO_PAR_LAYOUT)/thp_precoder_par/abstract/thp_precoder_par.lef' $(ECO_A1_ROUNDING)/views.txt \
	    || { echo "The top's LEF list names no precoder LEF to replace."; exit 1; }
	gds="$$(sed -n 's/^ADDITIONAL_GDS: //p' $(ECO_A1_ROUNDING)/views.txt)"; \
	lefs="$$(sed -n 's/^ADDITIONAL_LEFS: //p' $(ECO_A1_ROUNDING)/views.txt)"; \
	$(call eco_a1_flow,top_rounding,"ADDITIONAL_GDS=$$gds" "ADDITIONAL_LEFS=$$lefs" do-gds) \
	    > $(ECO_A1_ROUNDING)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_A1_ROUNDING)/logs/gds.log; exit 1; }
	test -s $@

# The combined top is compared with the A1 top: the two GDS may differ only
# below the precoder, whose cells must be the rounding precoder's, and the
# DEF must be the same bytes.
.PHONY: compare-eco-a1-top
compare-eco-a1-top: $(ECO_A1_ROUNDING)/results/6_final.gds $(ECO_A1_TOP)/results/6_final.gds
	@mkdir -p $(ECO_A1_BUILD)/compare
	@status=0; \
	python3 $(COMPARE_SCRIPT) eco-top $(ECO_A1_TOP)/results/6_final.gds $< \
	    --changed thp_precoder_par --changed-gds $(ECO_PAR_PRECODER)/results/6_final.gds \
	    > $(ECO_A1_BUILD)/compare/eco_top.txt 2>&1 || status=1; \
	{ cmp $(ECO_A1_TOP)/results/6_final.def $(ECO_A1_ROUNDING)/results/6_final.def \
	    && echo "TOP DEF: same bytes in A1 and A1 with rounding"; } >> $(ECO_A1_BUILD)/compare/eco_top.txt 2>&1 || status=1; \
	cat $(ECO_A1_BUILD)/compare/eco_top.txt; exit $$status

# -----------------------------------------------------------------------------
# Flat timing of both A1 configurations
# -----------------------------------------------------------------------------

# Each level's netlist and parasitics come from its sign-off run: the A1 top
# with the derivative's precoders or with the rounding ones, and the base's
# equalizer. In the functional mode every rewired pin that carries a timed
# signal gets a line of its own, and so does each error counter's gate
# enable. Scan mode times none of them, since scan_en holds every gate open
# and every flop on its scan input.
ECO_A1_FLAT      := $(ECO_A1_BUILD)/flat
ECO_A1_FLAT_RUNS := $(foreach config,a1 eco_a1,$(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(config)-$(mode)-$(corner))))
ECO_A1_GATES     := u_regfile.g_counter\[0\].u_reject_gate.u_icg/ENA u_regfile.g_counter\[1\].u_reject_gate.u_icg/ENA \
                    u_regfile.g_counter\[2\].u_reject_gate.u_icg/ENA u_regfile.g_counter\[3\].u_reject_gate.u_icg/ENA \
                    u_regfile.u_bad_opcode_gate.u_icg/ENA

ECO_A1_SO_a1           := so_top
ECO_A1_SO_eco_a1       := so_top_rounding
ECO_A1_PRECODER_a1      = $(call own_layout,thp_precoder_par,v)
ECO_A1_PRECODER_eco_a1  = $(ECO_PAR_BUILD)/so_precoder/layout/final.v
eco_a1_precoder_spef    = $(if $(filter eco_a1,$(1)),$(ECO_PAR_BUILD)/so_precoder/parasitics/$(OWN_CORNER_$(2)).spef,$(call own_spef,thp_precoder_par,$(2)))

flat_a1_config = $(if $(filter eco_a1-%,$(1)),eco_a1,a1)
flat_a1_rest   = $(patsubst $(call flat_a1_config,$(1))-%,%,$(1))
flat_a1_mode   = $(word 1,$(subst -, ,$(call flat_a1_rest,$(1))))
flat_a1_corner = $(word 2,$(subst -, ,$(call flat_a1_rest,$(1))))

.PHONY: flat-timing-a1 $(ECO_A1_FLAT_RUNS)
flat-timing-a1: $(ECO_A1_FLAT_RUNS)

$(ECO_A1_FLAT_RUNS): flat-timing-%:
	@mkdir -p $(ECO_A1_FLAT)
	pins="$(if $(filter func,$(call flat_a1_mode,$*)),$(ECO_A1_GATES) $$(awk '$$1 == "connect" && $$4 !~ /_high}$$/ { gsub(/[{}]/, ""); print $$2 "/" $$3 }' \
	    $(ECO_A1_PLAN)/plan.txt | sed 's/\[/\\[/g; s/\]/\\]/g' | xargs))"; \
	FLAT_TOP=thp_top_par FLAT_MODE=$(call flat_a1_mode,$*) FLAT_CORNER=$(call flat_a1_corner,$*) \
	FLAT_REPORTS=$(ECO_A1_FLAT)/$(call flat_a1_config,$*) FLAT_SRAM=fakeram7_256x34 FLAT_PINS="$$pins" \
	FLAT_LIBS="$(call own_libs,$(OWN_CORNER_$(call flat_a1_corner,$*))) $(ASAP7_LIBS)/fakeram7_256x34.lib" \
	FLAT_NETLISTS="$(ECO_A1_PRECODER_$(call flat_a1_config,$*)) $(call own_layout,thp_equalizer,v) \
	    $(ECO_A1_BUILD)/$(ECO_A1_SO_$(call flat_a1_config,$*))/layout/final.v" \
	FLAT_PARASITICS="thp_top_par=$(ECO_A1_BUILD)/$(ECO_A1_SO_$(call flat_a1_config,$*))/parasitics/$(OWN_CORNER_$(call flat_a1_corner,$*)).spef \
	    $(foreach instance,$(ECO_PAR_INSTANCES),$(instance)=$(call eco_a1_precoder_spef,$(call flat_a1_config,$*),$(call flat_a1_corner,$*))) \
	    u_equalizer=$(call own_spef,thp_equalizer,$(call flat_a1_corner,$*))" \
	FLAT_FROM='$(FLAT_FROM_$(call flat_a1_mode,$*))' \
	FLAT_SDC=constraints/thp_top_par.$(call flat_a1_mode,$*).sdc \
	FLAT_LEVEL_SDC="$(foreach level,thp_precoder_par thp_equalizer thp_top_par,constraints/$(level).$(call flat_a1_mode,$*).sdc)" \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(ECO_A1_FLAT)/$*.log 2>&1; \
	status=$$?; grep -h '^PASS\|^FAIL\|^INFO' $(ECO_A1_FLAT)/$*.log; exit $$status

# -----------------------------------------------------------------------------
# Picture of the patch
# -----------------------------------------------------------------------------

# The west strip of the A1 top with the rewired nets and the used spares
# highlighted, committed as doc/images/thp_top_par_a1_patch.png
.PHONY: eco-a1-picture
eco-a1-picture: $(ECO_A1_TOP)/results/6_final.def
	PATCH_NETS="$$(awk '$$1 == "nets_rerouted" { for (i = 3; i <= NF; i++) print $$i }' \
	    $(ECO_A1_TOP)/reports/eco_changes.txt | grep -v '^spare_c' | xargs)" \
	PATCH_CELLS="$$(awk '$$1 == "spares_used" { for (i = 3; i <= NF; i++) print $$i }' $(ECO_A1_TOP)/reports/eco_changes.txt | xargs)" \
	PATCH_DEF=$(ECO_A1_TOP)/results/6_final.def PATCH_PNG=$(abspath $(ECO_A1_BUILD))/thp_top_par_a1_patch.png \
	LAYOUT_SETTINGS=$(ECO_A1_SETTINGS) $(PICTURE_RUN) scripts/patch_picture.tcl > $(ECO_A1_BUILD)/picture.log 2>&1 \
	    || { tail -n 5 $(ECO_A1_BUILD)/picture.log; exit 1; }
	cp $(ECO_A1_BUILD)/thp_top_par_a1_patch.png doc/images/thp_top_par_a1_patch.png

# -----------------------------------------------------------------------------
# Tables of A1
# -----------------------------------------------------------------------------

# The project's table targets read a build folder by level. A view folder
# lends them the A1 top's database and sign-off run under the top's own
# name, with the derivative's precoder and the base's equalizer as built.
ECO_A1_VIEW   := $(abspath $(ECO_A1_BUILD))/view
ECO_A1_TABLES := $(abspath $(ECO_A1_BUILD))/tables

.PHONY: eco-a1-view clock-trees-a1 hold-buffers-a1 power-breakdown-a1
eco-a1-view: $(ECO_A1_TOP)/results/6_final.def
	rm -rf $(ECO_A1_VIEW)
	mkdir -p $(ECO_A1_VIEW)/signoff $(ECO_A1_VIEW)/thp_top_par/results
	ln -s $(abspath $(ECO_A1_TOP))/results/6_final.odb $(abspath $(ECO_A1_TOP))/results/6_final.spef \
	    $(thp_top_par_RESULTS)/settings.txt $(ECO_A1_VIEW)/thp_top_par/results/
	ln -s $(abspath $(ECO_A1_BUILD))/$(ECO_A1_RUN_thp_top_par_a1) $(ECO_A1_VIEW)/signoff/thp_top_par
	for level in thp_precoder_par thp_equalizer; do \
	  ln -s $(abspath $(BUILD))/signoff/$$level $(ECO_A1_VIEW)/signoff/$$level; \
	  ln -s $(abspath $(BUILD))/$$level $(ECO_A1_VIEW)/$$level; \
	done

clock-trees-a1: eco-a1-view
	@$(MAKE) --no-print-directory clock-trees BUILD=$(ECO_A1_VIEW) CLOCK_TREES=$(ECO_A1_TABLES)/clock_trees \
	    CLOCK_LEVELS="$(PAR_TABLE_LEVELS)" CLOCK_TOP=$(PAR_TOP) CLOCK_PARTITIONS="$(PAR_PRECODER) thp_equalizer" \
	    CLOCK_SRAM=fakeram7_256x34 CLOCK_POWER_GRADES=1.0GHz CLOCK_COMMAND="make clock-trees-a1" \
	    CLOCK_TITLE="Clock trees of the derivative's revision A1"
	cp $(ECO_A1_TABLES)/clock_trees/clock_trees.rst runs/clock_trees_a1.rst

hold-buffers-a1: eco-a1-view
	@mkdir -p $(ECO_A1_TABLES)
	@$(MAKE) --no-print-directory hold-buffers HOLD_BUILD=$(ECO_A1_VIEW) HOLD_LEVELS=thp_top_par \
	    HOLD_TABLE=$(ECO_A1_TABLES)/hold_buffers.txt
	{ echo "# Written by make hold-buffers-a1 (scripts/hold_buffers.tcl) at commit $$(git rev-parse --short HEAD)"; \
	  echo "# from the routed layout of the A1 top, timed with its own parasitics at the fast corner."; \
	  echo "# Columns: level, class of the worst hold path through the buffer, buffers, area in um2"; \
	  awk '{ printf "%-4s  %-16s  %-10s  %5d  %9s\n", $$1, $$2, $$3, $$4, $$5 }' $(ECO_A1_TABLES)/hold_buffers.txt; } \
	    > runs/hold_buffers_a1.txt

power-breakdown-a1: eco-a1-view
	@$(MAKE) --no-print-directory power-breakdown POWER_BUILD=$(ECO_A1_VIEW) POWER_OUT=$(ECO_A1_TABLES)/power \
	    POWER_PRECODER=$(PAR_PRECODER) POWER_TOP=$(PAR_TOP) POWER_GRADES=1g0 \
	    POWER_TITLE="Written by make power-breakdown-a1 (scripts/power_breakdown.tcl, power_breakdown.py and power_summary.py) from the sign-off run of the A1 top and those of its partitions at commit $$(git rev-parse --short HEAD)"
	@mkdir -p runs/power_release_1_6
	cp $(ECO_A1_TABLES)/power/summary.txt runs/power_release_1_6/summary.txt
	$(foreach level,$(PAR_TABLE_LEVELS),$(foreach table,classes groups, \
	    cp $(ECO_A1_TABLES)/power/1g0/$(level)/$(table).tsv runs/power_release_1_6/$(level)_1g0_$(table).tsv;))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco-a1 signoff-a1 clean-eco-a1
eco-a1: $(ECO_A1_BUILD)/src/patched $(ECO_A1_BUILD)/src_rounding/patched $(ECO_A1_SYNTH)/thp_top_par.v $(ECO_A1_TOP)/results/6_final.gds \
        $(ECO_A1_ROUNDING)/results/6_final.gds

# The A1 top is judged before the combined one, and every stage runs after a
# failure too. Only SIGNOFF PASS counts.
ECO_A1_STAGES      := eco-a1-estimate eco-a1 eco-a1-masks eco-a1-masks-bad-input eco-a1-tie-stop eco-a1-netlist \
                      eco-a1-netlist-bad-input compare-eco-a1-top check-spares-a1 \
                      signoff-thp_top_par_a1 signoff-thp_top_par_eco_a1 flat-timing-a1 clock-trees-a1 \
                      hold-buffers-a1 power-breakdown-a1
ECO_A1_STAGE_TIMES := $(ECO_A1_BUILD)/stages.txt
ECO_A1_RUN_thp_top_par_a1     := so_top
ECO_A1_RUN_thp_top_par_eco_a1 := so_top_rounding

signoff-a1:
	@mkdir -p $(ECO_A1_BUILD)
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')" > $(ECO_A1_STAGE_TIMES)
	@$(call run_stages,$(ECO_A1_STAGES),$(ECO_A1_STAGE_TIMES))

.PHONY: signoff-thp_top_par_a1 signoff-thp_top_par_eco_a1
signoff-thp_top_par_a1 signoff-thp_top_par_eco_a1: eco-a1-frozen-names

signoff-thp_top_par_a1 signoff-thp_top_par_eco_a1: signoff-%:
	$(SIGNOFF_WHOLE) signoff/$*.toml --out $(ECO_A1_BUILD)/$(ECO_A1_RUN_$*) > $(ECO_A1_BUILD)/$(ECO_A1_RUN_$*).log 2>&1; \
	    tail -n 3 $(ECO_A1_BUILD)/$(ECO_A1_RUN_$*).log
	@tail -n 1 $(ECO_A1_BUILD)/$(ECO_A1_RUN_$*).log | grep -q '^SIGNOFF PASS'

clean-eco-a1:
	rm -rf $(ECO_A1_BUILD)
