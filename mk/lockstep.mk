# Lockstep bench of release 2.1 against release 2.0 (tests/lockstep): both engines in one simulation on the same
# stimulus, every output port compared in every cycle. Release 2.0's modules and packages are renamed into the
# build folder, since both releases use the same names.
LOCKSTEP_BUILD ?= build/1200_lp/lockstep
LOCKSTEP_RELEASE_RTL ?= build/1200/src/rtl
LOCKSTEP_RTL ?= build/1200_lp/src/rtl
LOCKSTEP_SOURCES_DONE ?= build/1200/src.done build/1200_lp/src.done
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 150000
LOCKSTEP_PERIOD_NS ?= 0.833
LOCKSTEP_SUFFIX := _r20

# a folder's sources, package first, listed by the shell because the folder may be newer than make's reading
lockstep_sources = $(1)/pewter_pkg.sv $$(ls $(1)/*.sv | grep -v '/pewter_pkg.sv$$')

.PHONY: lockstep
lockstep: $(LOCKSTEP_SOURCES_DONE)
	@rm -rf $(LOCKSTEP_BUILD)/release-2.0
	@mkdir -p $(LOCKSTEP_BUILD)
	@python3 tests/lockstep/rename.py --suffix $(LOCKSTEP_SUFFIX) --output $(LOCKSTEP_BUILD)/release-2.0 \
	  --list $(LOCKSTEP_BUILD)/release-2.0.f $(call lockstep_sources,$(LOCKSTEP_RELEASE_RTL)) $(BENCH_MACROS) \
	  > $(LOCKSTEP_BUILD)/rename.log 2>&1 \
	  || { cat $(LOCKSTEP_BUILD)/rename.log; echo "lockstep: FAIL, release 2.0's sources were not renamed"; exit 1; }
	@{ cat $(LOCKSTEP_BUILD)/release-2.0.f; \
	   printf '%s\n' $(call lockstep_sources,$(LOCKSTEP_RTL)) $(BENCH_MACROS) tb/pewter_tb_pkg.sv \
	     tests/lockstep/pewter_lockstep_tb.sv; \
	   for model in $(KIT_CELL_MODELS); do echo "-v $$model"; done; } > $(LOCKSTEP_BUILD)/files.f
	@failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_BUILD)/seed$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(LOCKSTEP_BUILD)/files.f,pewter_lockstep_tb,$$seed,+seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +period_ns=$(LOCKSTEP_PERIOD_NS)) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  if [ $$status = 0 ] && grep -q "^LOCKSTEP PASS seed $$seed$$" $$log && ! grep -q '^LOCKSTEP FAIL\|^ERROR' $$log; then \
	    echo "lockstep seed $$seed: pass in $$seconds s, $$(grep -m1 'beats taken' $$log | sed 's/^lockstep seed [0-9]*: //')"; \
	  else \
	    echo "lockstep seed $$seed: FAIL in $$seconds s: $$(grep -m1 '^LOCKSTEP MISMATCH\|^LOCKSTEP FAIL\|^ERROR' $$log \
	      || echo 'no verdict') (see $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
