ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests/cases

# release 1.0's routed ingest, and the same partition after the layout ECO
ECO_BASE_NETLIST ?= build/pewter_ingest/final/final.v
ECO_NETLIST ?= build/eco/pewter_ingest/final/final.v

ECO_BENCHES := patched release release-netlist eco-netlist
ECO_RUNS = $(BENCH_RUNS)
ECO_CAUGHT := '^ERROR: cycle [0-9]*: STATUS.RETAINED'

# The copy is redone when a patch or a file of the copied trees changes in content or name.
$(ECO_BUILD)/src.hash: FORCE
	@mkdir -p $(@D)
	@test -d $(ECO_SOURCE) || rm -f $@
	@sha256sum mk/eco.mk $(ECO_PATCHES) $$(find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort) \
	  | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.hash
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: FAIL, no patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new/tests
	cp -r rtl tb model $(ECO_SOURCE).new/
	cp -r tests/cases $(ECO_SOURCE).new/tests/
	rm -rf $(ECO_SOURCE).new/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SOURCE).new && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	cp $< $@

# Sources of each bench build. They are listed by the shell, because make's own listing of a folder
# can predate the copy.
eco_rtl = $(1)/pewter_pkg.sv $(filter-out $(1)/pewter_pkg.sv,$(shell ls $(1)/*.sv))
ECO_BENCH_SOURCES = $(shell ls $(ECO_SOURCE)/tb/macros/*.sv) \
                    $(ECO_SOURCE)/tb/pewter_tb_pkg.sv $(ECO_SOURCE)/tb/pewter_ttc_tb.sv
ECO_WITHOUT_INGEST = $(filter-out $(ECO_SOURCE)/rtl/pewter_ingest%,$(call eco_rtl,$(ECO_SOURCE)/rtl))

ECO_FILES_patched = $(call eco_rtl,$(ECO_SOURCE)/rtl) $(ECO_BENCH_SOURCES)
ECO_FILES_release = $(call eco_rtl,rtl) $(ECO_BENCH_SOURCES)
ECO_FILES_release-netlist = $(ECO_WITHOUT_INGEST) $(ECO_BASE_NETLIST) $(ECO_BUILD)/bench/release-netlist/cells.v \
                            $(ECO_BENCH_SOURCES)
ECO_FILES_eco-netlist = $(ECO_WITHOUT_INGEST) $(ECO_NETLIST) $(ECO_BUILD)/bench/eco-netlist/cells.v $(ECO_BENCH_SOURCES)

# Every cell of a netlist is modelled from Liberty. With the kit's own models the band data
# that the ingest netlist takes from the RTL lanes came out corrupted in the two-state bench
# build, while a four-state run of the same files passed. The kit's models stay for the cells
# that the RTL instantiates, and its empty models for the fill and tap cells.
ECO_FILL_MODELS = $(filter %/empty.v,$(KIT_NETLIST_MODELS))

ECO_MODELS_patched = $(KIT_CELL_MODELS)
ECO_MODELS_release = $(KIT_CELL_MODELS)
ECO_MODELS_release-netlist = $(KIT_CELL_MODELS) $(ECO_FILL_MODELS)
ECO_MODELS_eco-netlist = $(KIT_CELL_MODELS) $(ECO_FILL_MODELS)

ECO_NETLIST_release-netlist = $(ECO_BASE_NETLIST)
ECO_NETLIST_eco-netlist = $(ECO_NETLIST)

# Each bench build is redone when its file list or a listed file changes in content.
# $(1) bench
define eco_bench_rules
$(ECO_BUILD)/bench/$(1)/files.f: $(ECO_BUILD)/src.done $(if $(ECO_NETLIST_$(1)),$(ECO_BUILD)/bench/$(1)/cells.v) FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(ECO_FILES_$(1)) > $$@.new
	@for model in $$(ECO_MODELS_$(1)); do echo "-v $$$$model" >> $$@.new; done
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/bench/$(1)/build.hash: $(ECO_BUILD)/bench/$(1)/files.f FORCE
	@sha256sum $$< $$$$(sed 's/^-v //' $$<) | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/bench/$(1)/build.done: $(ECO_BUILD)/bench/$(1)/build.hash
	rm -rf $$(@D)/obj
	$$(call verilate,$$(@D)/files.f,$(BENCH_TOP),$$(@D)/obj) > $$(@D)/build.log 2>&1 \
	  || { tail -20 $$(@D)/build.log; echo "eco-bench $(1): FAIL, the bench did not build"; exit 1; }
	cp $$< $$@
endef

$(foreach bench,$(ECO_BENCHES),$(eval $(call eco_bench_rules,$(bench))))

# The netlist runs hold scan_en and scan_in at 0 from the bench.
$(ECO_BUILD)/bench/%/netlist.hash: FORCE
	@test -f "$(ECO_NETLIST_$*)" || { echo "eco-bench $*: FAIL, no netlist $(ECO_NETLIST_$*)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(ECO_NETLIST_$*) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_BUILD)/bench/%/netlist.hash $(ECO_BUILD)/bench/%/cells.v
$(ECO_BUILD)/bench/%/cells.v: $(ECO_BUILD)/bench/%/netlist.hash
	python3 tests/scan/cell_models.py --netlist $(ECO_NETLIST_$*) --models $(ECO_FILL_MODELS) \
	  --liberty $(SCAN_LIBERTY) --skip $(basename $(notdir $(SCAN_MACROS))) --output $@

# $(1) bench, $(2) run; the log is left in the bench's folder, and the run starts in the copy,
# whose tests/cases the case run reads
eco_run = plusargs="+test=$(2) +seed=$(BENCH_SEED)"; \
  if [ $(2) = case ]; then plusargs="$$plusargs +case=$(BENCH_CASE)"; fi; \
  log=$(CURDIR)/$(ECO_BUILD)/bench/$(1)/$(2).log; \
  start=$$(date +%s.%N); \
  (cd $(ECO_SOURCE) && $(CURDIR)/$(ECO_BUILD)/bench/$(1)/obj/V$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS)) \
    > $$log 2>&1; \
  status=$$?; \
  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc))

# passes on exit 0 with BENCH PASS and without BENCH FAIL or an error line
eco_passed = [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^%Error' $$log

# caught when the bench ended through its own failure and named RETAINED
eco_caught = grep -q '^BENCH FAIL' $$log && grep -q $(ECO_CAUGHT) $$log && ! grep -q '^BENCH PASS' $$log

.PHONY: eco-sources eco-bench eco-bench-netlist
# one bench build at a time, each on BENCH_THREADS
.NOTPARALLEL: eco-bench
eco-sources: $(ECO_BUILD)/src.done

# The patched bench passes every run on the patched RTL. On release 1.0's RTL and on its routed
# ingest it passes every run but csr, which must end on the RETAINED check with the same errors.
eco-bench: $(foreach bench,patched release release-netlist,$(ECO_BUILD)/bench/$(bench)/build.done)
	@failed=0; \
	for bench in patched release release-netlist; do \
	  for run in $(ECO_RUNS); do \
	    $(call eco_run,$$bench,$$run); \
	    if [ $$bench != patched ] && [ $$run = csr ]; then \
	      if $(eco_caught); then \
	        echo "eco-bench $$bench csr: fails as it should in $$seconds s: $$(grep -m1 $(ECO_CAUGHT) $$log)"; \
	      elif $(eco_passed); then \
	        echo "eco-bench $$bench csr: FAIL, passed without the ECO, so the run cannot see the fault"; failed=1; \
	      else \
	        tail -5 $$log; echo "eco-bench $$bench csr: FAIL, ended without the RETAINED mismatch (see $$log)"; failed=1; \
	      fi; \
	    elif $(eco_passed); then \
	      echo "eco-bench $$bench $$run: pass in $$seconds s $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	      echo "eco-bench $$bench $$run: FAIL in $$seconds s (see $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	if diff <(sed -n 's/^ERROR: cycle [0-9]*: //p' $(ECO_BUILD)/bench/release/csr.log) \
	        <(sed -n 's/^ERROR: cycle [0-9]*: //p' $(ECO_BUILD)/bench/release-netlist/csr.log) > /dev/null; then \
	  echo "eco-bench release-netlist csr: the same $$(grep -c '^ERROR: cycle' $(ECO_BUILD)/bench/release/csr.log) errors as on release 1.0's RTL"; \
	else \
	  echo "eco-bench release-netlist csr: FAIL, its errors differ from those on release 1.0's RTL"; failed=1; \
	fi; \
	exit $$failed

ECO_NETLIST_RUNS ?= csr

eco-bench-netlist: $(ECO_BUILD)/bench/eco-netlist/build.done
	@failed=0; \
	for run in $(ECO_NETLIST_RUNS); do \
	  $(call eco_run,eco-netlist,$$run); \
	  if $(eco_passed); then \
	    echo "eco-bench-netlist $$run: pass in $$seconds s"; \
	  else \
	    tail -5 $$log; echo "eco-bench-netlist $$run: FAIL in $$seconds s (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
