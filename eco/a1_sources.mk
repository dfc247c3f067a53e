# =============================================================================
# a1_sources.mk  Patched sources and bench of metal revision A1
# =============================================================================

A1_BUILD        := $(BUILD)/eco_a1
A1_BASE_SOURCES := $(wildcard rtl/*.sv rtl/par/*.sv rtl/models/*.sv tb/*.sv)

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The case folder option comes ahead of both bench patches. In the copy with
# the rounding precoder, the A1 bench patch applies on top of the half step.
A1_PATCHES          := $(addprefix $(ECO_DIR)/,a1.patch case_folder_par.patch a1_bench.patch)
A1_ROUNDING_PATCHES := $(addprefix $(ECO_DIR)/,rounding.patch a1.patch case_folder_par.patch \
                         rounding_par.patch a1_bench.patch)

# $(call a1_tree,FOLDER,PATCHES) copies rtl/ and tb/ to FOLDER and applies
# the patches there in order.
a1_tree = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
	for patch in $(2); do \
	  patch -d $(1) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done

$(A1_BUILD)/src/patched: $(call content,$(A1_PATCHES) $(A1_BASE_SOURCES))
	$(call a1_tree,$(@D),$(A1_PATCHES))
	touch $@

$(A1_BUILD)/src_rounding/patched: $(call content,$(A1_ROUNDING_PATCHES) $(A1_BASE_SOURCES))
	$(call a1_tree,$(@D),$(A1_ROUNDING_PATCHES))
	touch $@

# -----------------------------------------------------------------------------
# Sign-off checks on the sources
# -----------------------------------------------------------------------------

# The design files of both configurations name build/eco_a1, so the trees
# must be made there.
.PHONY: sources-a1
sources-a1: $(A1_BUILD)/src/patched $(A1_BUILD)/src_rounding/patched
	@test "$$(realpath -m $(A1_BUILD))" = "$$(realpath -m build/eco_a1)" \
	    || { echo "sources-a1: the design files read build/eco_a1, not $(A1_BUILD)"; exit 1; }
	$(SIGNOFF) signoff/thp_top_par_a1.toml --only lock,design,bench --out $(A1_BUILD)/sources_a1
	$(SIGNOFF) signoff/thp_top_par_eco_a1.toml --only lock,design,bench --out $(A1_BUILD)/sources_eco_a1

# -----------------------------------------------------------------------------
# A1 bench against the A0 RTL
# -----------------------------------------------------------------------------

# Four copies, each run through the ring and swaps runs of its bench:
#   a1        A1 bench on the A1 RTL, which must pass
#   a0_rtl    A1 bench on the A0 RTL, which must fail on ID and BAD_OPCODE
#   wrapping  A1 bench on the A1 RTL with REJECTED_p wrapping again, which
#             must fail on REJECTED_p alone
#   a0_bench  A0 bench on the A1 RTL, which must fail on ID and BAD_OPCODE
A1_BAD_INPUT := $(A1_BUILD)/bench_bad_input
A1_BAD_RTL    = $(call rtl_files,thp_top_par) rtl/models/fakeram7_256x34.sv
A1_BAD_RUNS  := a1:ring:PASS a1:swaps:PASS a0_rtl:ring:FAIL a0_rtl:swaps:FAIL wrapping:ring:PASS \
                wrapping:swaps:FAIL a0_bench:ring:FAIL a0_bench:swaps:FAIL

a1_bench_run = $(call simulate,thp_par_tb,$(addprefix $(1)/,$(A1_BAD_RTL)) scripts/cell_models.sv \
	$(1)/tb/thp_par_ref_pkg.sv $(1)/tb/thp_par_tb.sv +test=$(2) +period_ns=1.0,$(1)_$(2).log)

A1_HELD_LINE = expected status 1 value ffff

.PHONY: a1-bench-bad-input
a1-bench-bad-input:
	rm -rf $(A1_BAD_INPUT)
	$(call a1_tree,$(A1_BAD_INPUT)/a1,$(A1_PATCHES))
	$(call a1_tree,$(A1_BAD_INPUT)/a0_rtl,$(ECO_DIR)/case_folder_par.patch $(ECO_DIR)/a1_bench.patch)
	$(call a1_tree,$(A1_BAD_INPUT)/wrapping,$(A1_PATCHES))
	$(call a1_tree,$(A1_BAD_INPUT)/a0_bench,$(ECO_DIR)/a1.patch)
	sed -i 's/(count_reject\[p\] && rejected_q != 16.hFFFF)/count_reject[p]/' \
	    $(A1_BAD_INPUT)/wrapping/rtl/par/thp_regfile_par.sv
	@if cmp -s $(A1_BAD_INPUT)/a1/rtl/par/thp_regfile_par.sv $(A1_BAD_INPUT)/wrapping/rtl/par/thp_regfile_par.sv; then \
	  echo "a1-bench-bad-input: the wrapping copy still holds REJECTED_p"; exit 1; fi

	@for entry in $(A1_BAD_RUNS); do \
	  tree=$${entry%%:*}; run=$${entry#*:}; run=$${run%:*}; verdict=$${entry##*:}; \
	  $(call a1_bench_run,$(A1_BAD_INPUT)/$${tree},$${run}); \
	  seen="$$(sed -n 's/^BENCH \([A-Z]*\).*/\1/p' $(A1_BAD_INPUT)/$${tree}_$$run.log | tail -n 1)"; \
	  echo "a1-bench-bad-input: $$tree $$run: BENCH $${seen:-none}, expected BENCH $$verdict"; \
	  test "$$seen" = "$$verdict" || { tail -n 20 $(A1_BAD_INPUT)/$${tree}_$$run.log; exit 1; }; \
	done

	grep -m 1 'register 00: status 1 value 7448, expected status 1 value 7450' $(A1_BAD_INPUT)/a0_rtl_ring.log
	grep -m 1 'register 04: status 1 value [0-9a-f]*, $(A1_HELD_LINE)' $(A1_BAD_INPUT)/a0_rtl_swaps.log
	grep -m 1 'register 1[4-7]: status 1 value [0-9a-f]*, $(A1_HELD_LINE)' $(A1_BAD_INPUT)/wrapping_swaps.log
	@if grep -q 'register 04: .*$(A1_HELD_LINE)' $(A1_BAD_INPUT)/wrapping_swaps.log; then \
	  echo "a1-bench-bad-input: BAD_OPCODE failed in the wrapping copy too"; exit 1; fi
	grep -m 1 'register 00: status 1 value 7450, expected status 1 value 7448' $(A1_BAD_INPUT)/a0_bench_ring.log
	grep -m 1 'register 04: status 1 value ffff, expected status 1 value [0-9a-f]*' $(A1_BAD_INPUT)/a0_bench_swaps.log
	@echo "a1-bench-bad-input: the A1 bench fails on the A0 RTL and the A0 bench on the A1 RTL, as they should"
