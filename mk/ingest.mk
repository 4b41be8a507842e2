INGEST_BUILD := build/ingest
INGEST_SEED ?= 1
INGEST_TESTS ?= registers basic short dump saturation core_reset evict window_start

INGEST_FILES := $(KIT_CELL_MODELS) \
                tb/macros/fakeram7_64x28.sv \
                rtl/pewter_pkg.sv \
                rtl/pewter_clock_gate.sv \
                rtl/pewter_sram_64x28.sv \
                rtl/pewter_ingest_receive.sv \
                rtl/pewter_ingest_directory.sv \
                rtl/pewter_ingest_sums.sv \
                rtl/pewter_ingest_sequencer.sv \
                rtl/pewter_ingest_packer.sv \
                rtl/pewter_ingest_registers.sv \
                rtl/pewter_ingest.sv \
                tests/ingest/ingest_lanes.sv \
                tests/ingest/ingest_tb.sv

# the job bus between jobs, at the ingest's ports alone, so that sign-off can also run it on the mutated ingest
INGEST_JOB_FILES := $(filter-out tests/ingest/ingest_lanes.sv tests/ingest/ingest_tb.sv,$(INGEST_FILES)) \
                    tests/ingest/ingest_job_tb.sv

.PHONY: ingest-test ingest-lint
ingest-lint:
	mkdir -p $(INGEST_BUILD)
	printf '%s\n' $(INGEST_FILES) > $(INGEST_BUILD)/files.f
	printf '%s\n' $(INGEST_JOB_FILES) > $(INGEST_BUILD)/job.f
	$(call lint,$(INGEST_BUILD)/files.f,ingest_tb)
	$(call lint,$(INGEST_BUILD)/job.f,ingest_job_tb)

ingest-test: ingest-lint
	set -o pipefail; for test in $(INGEST_TESTS); do \
	  $(call simulate,$(INGEST_BUILD)/files.f,ingest_tb,$(INGEST_SEED),+test=$$test) 2>&1 | tee $(INGEST_BUILD)/$$test.log || exit 1; \
	  grep -q "^PASS ingest_tb $$test" $(INGEST_BUILD)/$$test.log || exit 1; \
	done
	set -o pipefail; $(call simulate,$(INGEST_BUILD)/job.f,ingest_job_tb,$(INGEST_SEED),) 2>&1 | tee $(INGEST_BUILD)/job.log
	tail -n 1 $(INGEST_BUILD)/job.log | grep -q '^BENCH PASS'

# The WINDOW write at a window start, on rtl/ and on release 1.1's RTL, and on a copy of release
# 1.1's RTL whose window setting reaches the sequencer a cycle late, which must fail at the write
# stored one cycle before the start.
INGEST_WINDOW_BUILD := $(INGEST_BUILD)/window_start
INGEST_WINDOW_FAULT := tests/faults/window_setting_late.patch
INGEST_WINDOW_CAUGHT := WINDOW stored -1 cycles from the window start

.PHONY: ingest-window-start
ingest-window-start: ingest-lint $(ECO_BUILD)/src.done
	rm -rf $(INGEST_WINDOW_BUILD)
	mkdir -p $(INGEST_WINDOW_BUILD)/faulty
	cp -r $(ECO_SOURCE)/rtl $(INGEST_WINDOW_BUILD)/faulty/
	cd $(INGEST_WINDOW_BUILD)/faulty && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(CURDIR)/$(INGEST_WINDOW_FAULT)
	cp $(INGEST_BUILD)/files.f $(INGEST_WINDOW_BUILD)/rtl.f
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(INGEST_BUILD)/files.f > $(INGEST_WINDOW_BUILD)/release-1.1.f
	sed 's|^rtl/|$(INGEST_WINDOW_BUILD)/faulty/rtl/|' $(INGEST_BUILD)/files.f > $(INGEST_WINDOW_BUILD)/faulty.f
	@failed=0; \
	for sources in rtl release-1.1 faulty; do \
	  log=$(INGEST_WINDOW_BUILD)/$$sources.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(INGEST_WINDOW_BUILD)/$$sources.f,ingest_tb,$(INGEST_SEED),+test=window_start) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  if [ $$sources != faulty ]; then \
	    if [ $$status = 0 ] && grep -q '^PASS ingest_tb window_start' $$log; then \
	      echo "ingest-window-start $$sources: pass in $$seconds s"; \
	    else \
	      echo "ingest-window-start $$sources: FAIL in $$seconds s (see $$log)"; failed=1; \
	    fi; \
	  elif grep -q '^PASS ingest_tb' $$log; then \
	    echo "ingest-window-start faulty: FAIL, passed with the late window setting"; failed=1; \
	  elif [ $$status != 0 ] && grep -q '^FAIL ingest_tb window_start' $$log && grep -q '$(INGEST_WINDOW_CAUGHT)' $$log; then \
	    echo "ingest-window-start faulty: fails as it should in $$seconds s: $$(grep -m1 -o '$(INGEST_WINDOW_CAUGHT).*' $$log)"; \
	  else \
	    echo "ingest-window-start faulty: FAIL in $$seconds s, ended without the late write's error (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
