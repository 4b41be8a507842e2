# Engine bench of every release's RTL beside the top-level testbench (tests/engine): a scan shift of
# random data with the assertions on, then both resets and traffic, and register reads at the
# lite_clk edges at which STATUS and the counters change. Each faulty copy must fail its test.
ENGINE_BUILD ?= build/engine
ENGINE_SEEDS ?= 1 2
ENGINE_RELEASES := 1.0 1.1 2.0 2.1
ENGINE_RTL_1.0 := rtl
ENGINE_RTL_1.1 = $(ECO_SOURCE)/rtl
ENGINE_RTL_2.0 = $(GRADE_1200_SOURCE)/rtl
ENGINE_RTL_2.1 = $(POWER_1200_SOURCE)/rtl
ENGINE_PERIOD_1.0 := 0.941
ENGINE_PERIOD_1.1 := 0.941
ENGINE_PERIOD_2.0 := 0.833
ENGINE_PERIOD_2.1 := 0.833

# faulty copies: the release whose RTL is patched, the test, and the message that must end it
ENGINE_FAULTS := checks_through_scan lite_clk_after_core
ENGINE_FAULT_RELEASE_checks_through_scan := 2.1
ENGINE_FAULT_TEST_checks_through_scan := scan_shift
ENGINE_FAULT_CAUGHT_checks_through_scan := $(SIMULATE_ASSERTION_FAILED)
ENGINE_FAULT_RELEASE_lite_clk_after_core := 1.0
ENGINE_FAULT_TEST_lite_clk_after_core := read_edge
ENGINE_FAULT_CAUGHT_lite_clk_after_core := read at a lite_clk edge

engine_files = { echo $(1)/pewter_pkg.sv; ls $(1)/*.sv | grep -v '/pewter_pkg.sv$$'; \
  printf '%s\n' $(BENCH_MACROS) tb/pewter_tb_pkg.sv tests/engine/pewter_engine_tb.sv; \
  for model in $(KIT_CELL_MODELS); do echo "-v $$model"; done; }

.PHONY: engine-bench
engine-bench: build/eco/src.done build/1200/src.done build/1200_lp/src.done
	@rm -rf $(ENGINE_BUILD)
	@mkdir -p $(ENGINE_BUILD)
	@$(foreach release,$(ENGINE_RELEASES),$(call engine_files,$(ENGINE_RTL_$(release))) > $(ENGINE_BUILD)/$(release).f;)
	@$(foreach fault,$(ENGINE_FAULTS), \
	  mkdir -p $(ENGINE_BUILD)/$(fault) && cp -r $(ENGINE_RTL_$(ENGINE_FAULT_RELEASE_$(fault))) $(ENGINE_BUILD)/$(fault)/rtl && \
	  (cd $(ENGINE_BUILD)/$(fault) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet \
	    < $(CURDIR)/tests/faults/$(fault).patch) && \
	  $(call engine_files,$(ENGINE_BUILD)/$(fault)/rtl) > $(ENGINE_BUILD)/$(fault).f || exit 1;)
	@failed=0; \
	for run in $(foreach release,$(ENGINE_RELEASES),$(foreach test,scan_shift read_edge,$(foreach seed,$(ENGINE_SEEDS),$(release):$(test):$(seed):$(ENGINE_PERIOD_$(release))))); do \
	  IFS=: read release test seed period <<< "$$run"; \
	  log=$(ENGINE_BUILD)/$$release-$$test-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(ENGINE_BUILD)/$$release.f,pewter_engine_tb,$$seed,+test=$$test +seed=$$seed +period_ns=$$period) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  if [ $$status = 0 ] && grep -q "^BENCH PASS test=$$test seed=$$seed$$" $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log; then \
	    echo "engine-bench $$release $$test seed $$seed: pass in $$seconds s$$(grep -m1 ' reads, ' $$log | sed 's/^/, /')"; \
	  else \
	    echo "engine-bench $$release $$test seed $$seed: FAIL in $$seconds s: $$(grep -m1 '^ERROR' $$log || echo 'no verdict') (see $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	$(foreach fault,$(ENGINE_FAULTS), \
	  log=$(ENGINE_BUILD)/$(fault).log; \
	  name="$(fault) ($(ENGINE_FAULT_RELEASE_$(fault)), $(ENGINE_FAULT_TEST_$(fault)))"; \
	  $(call simulate,$(ENGINE_BUILD)/$(fault).f,pewter_engine_tb,1,+test=$(ENGINE_FAULT_TEST_$(fault)) +seed=1 \
	    +period_ns=$(ENGINE_PERIOD_$(ENGINE_FAULT_RELEASE_$(fault))))> $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log; then \
	    echo "engine-bench $$name: FAIL, passed on the faulty copy"; failed=1; \
	  elif [ $$status != 0 ] && grep -q '$(ENGINE_FAULT_CAUGHT_$(fault))' $$log; then \
	    echo "engine-bench $$name: fails as it should: $$(grep -m1 '$(ENGINE_FAULT_CAUGHT_$(fault))' $$log | sed 's/^ *//' | cut -c1-140)"; \
	  else \
	    echo "engine-bench $$name: FAIL, ended without the expected error (see $$log)"; failed=1; \
	  fi;) \
	exit $$failed
