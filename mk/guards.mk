GUARD_BUILD := build/guards

# Guard checks of the testbench's own cases. Each case is a patch in tests/guards on a copy of
# release 1.1's RTL and bench, the run that it alters, and the one error that run must end on.
GUARD_CASES := input_waits_for_jobs ring_frame_fits ring_fill_when_empty

GUARD_RUN_input_waits_for_jobs := core_reset
GUARD_SAYS_input_waits_for_jobs := [0-9]* frames were taken by the end of the band readout, expected 38

GUARD_RUN_ring_frame_fits := evict
GUARD_SAYS_ring_frame_fits := the frame that filled the ring evicted no frame

GUARD_RUN_ring_fill_when_empty := evict
GUARD_SAYS_ring_fill_when_empty := [0-9]* free ring words are more than one frame can fill

GUARD_RUNS := $(sort $(foreach case,$(GUARD_CASES),$(GUARD_RUN_$(case))))

# $(1) folder holding rtl and tb, $(2) file list
guard_files = { echo $(1)/rtl/pewter_pkg.sv; LC_ALL=C ls $(1)/rtl/*.sv | grep -v '/pewter_pkg\.sv$$'; \
  LC_ALL=C ls $(1)/tb/macros/*.sv; echo $(1)/tb/pewter_tb_pkg.sv; echo $(1)/tb/pewter_ttc_tb.sv; \
  for model in $(KIT_CELL_MODELS); do echo "-v $$model"; done; } > $(2)

# $(1) file list, $(2) run, $(3) log; leaves status and seconds
guard_run = start=$$(date +%s.%N); \
  $(call simulate,$(1),$(BENCH_TOP),$(BENCH_SEED),+test=$(2) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)) \
    > $(3) 2>&1; \
  status=$$?; \
  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc))

# the altered run must end through the bench's own failure with the guard's error alone
# $(1) case
guard_case = copy=$(GUARD_BUILD)/$(1); \
  mkdir -p $$copy; \
  cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $$copy/; \
  if ! (cd $$copy && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet < $(CURDIR)/tests/guards/$(1).patch); then \
    echo "guard-checks $(1): FAIL, the patch does not apply"; failed=1; \
  else \
    $(call guard_files,$$copy,$$copy/files.f); \
    log=$$copy/$(GUARD_RUN_$(1)).log; \
    $(call guard_run,$$copy/files.f,$(GUARD_RUN_$(1)),$$log); \
    errors=$$(grep '^ERROR: cycle' $$log); \
    if grep -q '^BENCH PASS' $$log; then \
      echo "guard-checks $(1): FAIL in $$seconds s, the altered $(GUARD_RUN_$(1)) run passed"; failed=1; \
    elif [ $$status != 0 ] && grep -q '^BENCH FAIL' $$log && [ "$$(grep -c '^ERROR: cycle' $$log)" = 1 ] \
         && grep -q '^ERROR: cycle [0-9]*: $(GUARD_SAYS_$(1))$$' $$log; then \
      echo "guard-checks $(1): $(GUARD_RUN_$(1)) fails as it should in $$seconds s: $$errors"; \
    else \
      echo "guard-checks $(1): FAIL in $$seconds s, the altered $(GUARD_RUN_$(1)) run did not end on the guard alone (see $$log)"; \
      failed=1; \
    fi; \
  fi;

.PHONY: guard-checks
guard-checks: $(ECO_BUILD)/src.done
	rm -rf $(GUARD_BUILD)
	mkdir -p $(GUARD_BUILD)/release
	@$(call guard_files,$(ECO_SOURCE),$(GUARD_BUILD)/release/files.f)
	@failed=0; \
	for run in $(GUARD_RUNS); do \
	  log=$(GUARD_BUILD)/release/$$run.log; \
	  $(call guard_run,$(GUARD_BUILD)/release/files.f,$$run,$$log); \
	  if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^ERROR' $$log; then \
	    echo "guard-checks release $$run: pass in $$seconds s"; \
	  else \
	    echo "guard-checks release $$run: FAIL in $$seconds s (see $$log)"; failed=1; \
	  fi; \
	done; \
	$(foreach case,$(GUARD_CASES),$(call guard_case,$(case))) \
	exit $$failed
