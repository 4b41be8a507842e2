# frame cycles from the main testbench and bank latency from the ring testbench
MEASURE_BUILD ?= build/measure
MEASURE_CLOCK_HZ ?= 1.0625e9
MEASURE_SEED ?= 1
MEASURE_WINDOW ?= 20
MEASURE_RUNS := workload allmatch window_end

measure_plusargs_workload := +test=workload
measure_plusargs_allmatch := +test=allmatch
measure_plusargs_window_end := +test=workload +window=$(MEASURE_WINDOW)

.PHONY: measure $(addprefix measure-,$(MEASURE_RUNS))

$(addprefix measure-,$(MEASURE_RUNS)): measure-%: bench-list
	mkdir -p $(MEASURE_BUILD)
	$(call simulate,$(BENCH_BUILD)/bench.f,$(BENCH_TOP),$(MEASURE_SEED),$(measure_plusargs_$*) +seed=$(MEASURE_SEED) +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(MEASURE_BUILD)/$*.log 2>&1 || { tail -20 $(MEASURE_BUILD)/$*.log; exit 1; }

measure: ring-measure $(addprefix measure-,$(MEASURE_RUNS))
	python3 scripts/measure_summary.py --clock-hz $(MEASURE_CLOCK_HZ) \
	  --workload $(MEASURE_BUILD)/workload.log \
	  --allmatch $(MEASURE_BUILD)/allmatch.log \
	  --window-end $(MEASURE_BUILD)/window_end.log \
	  --ring $(RING_MEASURE) \
	  --runs "commit $$(git describe --always --dirty), seed $(MEASURE_SEED): $(foreach run,$(MEASURE_RUNS),$(run) '$(measure_plusargs_$(run))';) ring seed $(RING_SEED)" \
	  > $(MEASURE_BUILD)/summary.txt || { cat $(MEASURE_BUILD)/summary.txt; exit 1; }
	cat $(MEASURE_BUILD)/summary.txt

# release 1.1's figures, on its patched sources and bench; the 1.2 GHz grade's are make grade-1200 TARGET=measure
.PHONY: measure-1.1
measure-1.1: $(ECO_BUILD)/src.done
	$(MAKE) measure BENCH_RTL_DIR=$(ECO_SOURCE)/rtl BENCH_SOURCES='tb/pewter_tb_pkg.sv $(ECO_SOURCE)/tb/pewter_ttc_tb.sv' \
	  BENCH_BUILD=$(ECO_BUILD)/bench MEASURE_BUILD=$(ECO_BUILD)/measure RING_BUILD=$(ECO_BUILD)/ring RING_RTL_DIR=$(ECO_SOURCE)/rtl
