SRAM_X_BUILD ?= $(POWER_1200)/sram_x
SRAM_X_MODELS = $(sort $(wildcard tests/sram_x/*.sv))
SRAM_X_RUNS := workload allmatch csr core_reset
SRAM_X_MACROS := 26

# The frame-sum gates open on the receive unit's issue phase, a superset of the select, so an absent or
# dropped event clocks those macros without select. The throughput runs send full beats of ordered
# events, and there every macro must count zero.
SRAM_X_EXACT_RUNS := workload allmatch

SRAM_X_RTL_2.1 = $(call eco_rtl,$(POWER_1200_SOURCE)/rtl)
SRAM_X_SOURCES_2.1 = tb/pewter_tb_pkg.sv $(POWER_1200_SOURCE)/tb/pewter_ttc_tb.sv
SRAM_X_RTL_2.0 = $(call eco_rtl,$(GRADE_1200_SOURCE)/rtl)
SRAM_X_SOURCES_2.0 = $(GRADE_1200_BENCH_SOURCES)

# one release after the other, because the simulator takes about four cores while it compiles
sram_x_bench = mkdir -p $(SRAM_X_BUILD)/release-$(1) && \
  $(MAKE) -s --no-print-directory bench BENCH_BUILD=$(SRAM_X_BUILD)/release-$(1) BENCH_PERIOD_NS=0.833 \
    BENCH_RUNS='$(SRAM_X_RUNS)' BENCH_MACROS='$(SRAM_X_MODELS)' BENCH_RTL='$(SRAM_X_RTL_$(1))' \
    BENCH_SOURCES='$(SRAM_X_SOURCES_$(1))' > $(SRAM_X_BUILD)/release-$(1)/bench.txt 2>&1

# The models in tests/sram_x/ make their output unknown on an edge without select and count such edges.
# Every read path of the engine takes a macro's output only in the cycle after a selected edge, so the
# unknown output reaches no port or check in either release, and the counts decide: none at a gated macro
# in release 2.1, some at every macro in release 2.0, whose macros are not gated.
.PHONY: sram-x-bench
sram-x-bench: $(POWER_1200)/src.done
	@rm -rf $(SRAM_X_BUILD)/release-2.1 $(SRAM_X_BUILD)/release-2.0
	@$(call sram_x_bench,2.1) || true
	@$(call sram_x_bench,2.0) || true
	@python3 tests/sram_x/edge_counts.py --gated $(SRAM_X_BUILD)/release-2.1 --ungated $(SRAM_X_BUILD)/release-2.0 \
	  --runs '$(SRAM_X_RUNS)' --exact-runs '$(SRAM_X_EXACT_RUNS)' --macros $(SRAM_X_MACROS) \
	  | tee $(SRAM_X_BUILD)/verdict.txt; exit $${PIPESTATUS[0]}
