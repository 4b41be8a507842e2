BENCH_BUILD ?= build/bench
BENCH_TOP := pewter_ttc_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.941
BENCH_RUNS ?= workload allmatch window dump_arrival evict drops backpressure csr core_reset lite_reset both_resets case
BENCH_CASE ?= mixed

BENCH_RTL_DIR ?= rtl
BENCH_RTL = $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,rtl/pewter_pkg.sv $(filter-out rtl/pewter_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_MACROS = $(sort $(wildcard tb/macros/*.sv))
BENCH_SOURCES ?= tb/pewter_tb_pkg.sv tb/pewter_ttc_tb.sv

XCHECK_BUILD ?= build/xcheck
XCHECK_TOP := pewter_xcheck_tb

.PHONY: bench bench-verilator bench-list model-test cases xcheck

bench-list:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) > $(BENCH_BUILD)/bench.f
	for model in $(KIT_CELL_MODELS); do echo "-v $$model" >> $(BENCH_BUILD)/bench.f; done

# a run passes when it exits cleanly and prints BENCH PASS without BENCH FAIL
bench: bench-list
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+test=$$run +seed=$(BENCH_SEED)"; \
	  if [ $$run = case ]; then plusargs="$$plusargs +case=$(BENCH_CASE)"; fi; \
	  log=$(BENCH_BUILD)/$$run.log; \
	  if $(call simulate,$(BENCH_BUILD)/bench.f,$(BENCH_TOP),$(BENCH_SEED),$$plusargs +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench $$run: pass $$(grep '^FIGURE' $$log)"; \
	  else \
	    echo "bench $$run: FAIL (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

bench-verilator: bench-list
	$(call verilate,$(BENCH_BUILD)/bench.f,$(BENCH_TOP),$(BENCH_BUILD)/verilator) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -20 $(BENCH_BUILD)/verilator.log; exit 1)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+test=$$run +seed=$(BENCH_SEED)"; \
	  if [ $$run = case ]; then plusargs="$$plusargs +case=$(BENCH_CASE)"; fi; \
	  log=$(BENCH_BUILD)/verilator-$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "verilator $$run: pass in $$seconds s $$(grep '^FIGURE' $$log)"; \
	  else \
	    echo "verilator $$run: FAIL in $$seconds s (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

model-test:
	cd model && python3 -m unittest -v test_pewter_model

cases:
	python3 tests/cases/gen_cases.py

# four-state start from X with both resets, then with the core reset withheld,
# which must fail
xcheck:
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) tests/xcheck/pewter_xcheck_tb.sv > $(XCHECK_BUILD)/xcheck.f
	for model in $(KIT_CELL_MODELS); do echo "-v $$model" >> $(XCHECK_BUILD)/xcheck.f; done
	$(call simulate,$(XCHECK_BUILD)/xcheck.f,$(XCHECK_TOP),1,+period_ns=$(BENCH_PERIOD_NS)) > $(XCHECK_BUILD)/xcheck.log 2>&1 \
	  && grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log \
	  || (tail -20 $(XCHECK_BUILD)/xcheck.log; exit 1)
	@echo "xcheck: pass"
	$(call simulate,$(XCHECK_BUILD)/xcheck.f,$(XCHECK_TOP),1,+period_ns=$(BENCH_PERIOD_NS) +withhold=core) > $(XCHECK_BUILD)/xcheck-withheld.log 2>&1 \
	  ; if grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck-withheld.log; then \
	    echo "xcheck: passed with the core reset withheld, so it cannot see unknown outputs"; exit 1; \
	  fi
	@echo "xcheck: fails as it should with the core reset withheld"

# Accumulator saturation in a 4,096-frame window at the top, outside the sign-off bench
# for its length (about 12.5 million cycles). The same run on a copy of the RTL whose band
# accumulators wrap must fail, or the run could not see a wrong band.
SATURATION_BUILD := build/saturation
SATURATION_PLUSARGS := +test=saturate +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: saturation
saturation: bench-list
	rm -rf $(SATURATION_BUILD)
	mkdir -p $(SATURATION_BUILD)/faulty
	cp -r rtl $(SATURATION_BUILD)/faulty/
	cd $(SATURATION_BUILD)/faulty && patch -p1 --quiet < $(CURDIR)/tests/faults/band_wraps.patch
	sed 's|^rtl/|$(SATURATION_BUILD)/faulty/rtl/|' $(BENCH_BUILD)/bench.f > $(SATURATION_BUILD)/faulty.f
	@($(call simulate,$(BENCH_BUILD)/bench.f,$(BENCH_TOP),$(BENCH_SEED),$(SATURATION_PLUSARGS)) \
	   > $(SATURATION_BUILD)/saturate.log 2>&1; echo $$? > $(SATURATION_BUILD)/saturate.rc) & \
	 ($(call simulate,$(SATURATION_BUILD)/faulty.f,$(BENCH_TOP),$(BENCH_SEED),$(SATURATION_PLUSARGS)) \
	   > $(SATURATION_BUILD)/faulty.log 2>&1; echo $$? > $(SATURATION_BUILD)/faulty.rc) & \
	 wait
	@if [ "$$(cat $(SATURATION_BUILD)/saturate.rc)" = 0 ] && grep -q '^BENCH PASS' $(SATURATION_BUILD)/saturate.log \
	    && ! grep -q 'BENCH FAIL' $(SATURATION_BUILD)/saturate.log; then \
	  echo "saturation: pass"; \
	else \
	  tail -20 $(SATURATION_BUILD)/saturate.log; echo "saturation: FAIL"; exit 1; \
	fi
	@if grep -q '^BENCH PASS' $(SATURATION_BUILD)/faulty.log; then \
	  echo "saturation: passed with wrapping accumulators, so it cannot see a wrong band"; exit 1; \
	fi
	@grep -q '^ERROR.*band record' $(SATURATION_BUILD)/faulty.log \
	  || (tail -20 $(SATURATION_BUILD)/faulty.log; echo "saturation: the wrapping copy failed without a band mismatch"; exit 1)
	@echo "saturation: fails as it should with wrapping accumulators: $$(grep -m1 '^ERROR' $(SATURATION_BUILD)/faulty.log)"
