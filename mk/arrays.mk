# Every read and write index of the arrays whose index is wider than their entry count, checked
# in each cycle of the top-level bench's runs as design.json lists them. The same trace on a copy
# of the RTL whose lane return buffer has one entry too few must fail.
ARRAY_TRACE_BUILD := build/array-index-trace
ARRAY_TRACE_RTL ?= rtl
ARRAY_TRACE_FAULT := tests/faults/stream_buffer_short.patch
ARRAY_TRACE_CHECK := tests/arrays/array_index_check.sv

# $(call array_trace_files,RTL_FOLDER,FILELIST)
define array_trace_files
python3 -c 'import json, sys; design = json.load(open("design.json")); print("\n".join([sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]] + design["bench"]["files"]))' $(1) > $(2)
printf '%s\n' $(BENCH_MACROS) $(ARRAY_TRACE_CHECK) >> $(2)
for model in $(KIT_CELL_MODELS); do echo "-v $$model" >> $(2); done
endef

# $(call array_trace_runs,FILELIST,FOLDER,RUN_COUNT): the first RUN_COUNT runs, each in FOLDER/run-N.log
define array_trace_runs
python3 -c 'import json; design = json.load(open("design.json")); period = design["clocks"][0]["period_ns"]; print("\n".join(f"{plusargs} +period_ns={period}" for plusargs in design["bench"]["plusargs"]))' \
  | head -n $(3) > $(2)/runs.txt
number=0; while read -r plusargs; do \
  number=$$((number + 1)); \
  echo "run $$number: $$plusargs" > $(2)/run-$$number.log; \
  $(call simulate,$(1),$(BENCH_TOP),$(BENCH_SEED),$$plusargs) >> $(2)/run-$$number.log 2>&1; \
  echo "array-index-trace: run $$number ($$plusargs): exit $$?, $$(grep -m1 -E '^BENCH (PASS|FAIL)' $(2)/run-$$number.log || echo 'no verdict')"; \
done < $(2)/runs.txt
endef

.PHONY: array-index-trace
array-index-trace:
	rm -rf $(ARRAY_TRACE_BUILD)
	mkdir -p $(ARRAY_TRACE_BUILD)/design $(ARRAY_TRACE_BUILD)/fault
	$(call array_trace_files,$(ARRAY_TRACE_RTL),$(ARRAY_TRACE_BUILD)/design/files.f)
	$(call array_trace_runs,$(ARRAY_TRACE_BUILD)/design/files.f,$(ARRAY_TRACE_BUILD)/design,12)
	python3 scripts/array_index_summary.py --title "array index trace, RTL from $(ARRAY_TRACE_RTL), commit $$(git describe --always --dirty)" \
	  $(ARRAY_TRACE_BUILD)/design/run-*.log > $(ARRAY_TRACE_BUILD)/summary.txt; \
	  status=$$?; cat $(ARRAY_TRACE_BUILD)/summary.txt; exit $$status
	cp -r rtl $(ARRAY_TRACE_BUILD)/fault/
	cd $(ARRAY_TRACE_BUILD)/fault && patch -p1 --quiet < $(CURDIR)/$(ARRAY_TRACE_FAULT)
	$(call array_trace_files,$(ARRAY_TRACE_BUILD)/fault/rtl,$(ARRAY_TRACE_BUILD)/fault/files.f)
	$(call array_trace_runs,$(ARRAY_TRACE_BUILD)/fault/files.f,$(ARRAY_TRACE_BUILD)/fault,1)
	@if python3 scripts/array_index_summary.py $(ARRAY_TRACE_BUILD)/fault/run-*.log > $(ARRAY_TRACE_BUILD)/fault-summary.txt; then \
	  cat $(ARRAY_TRACE_BUILD)/fault-summary.txt; \
	  echo "array-index-trace: passed with a return buffer one entry short, so it cannot see an index past the end"; exit 1; \
	fi
	@grep -q '^problem: pewter_lane_stream entry_data read: [1-9][0-9]* used accesses past the end' $(ARRAY_TRACE_BUILD)/fault-summary.txt \
	  || { cat $(ARRAY_TRACE_BUILD)/fault-summary.txt; echo "array-index-trace: the short buffer failed without a read past its end"; exit 1; }
	@echo "array-index-trace: fails as it should with a return buffer one entry short: $$(grep -m1 '^problem: pewter_lane_stream entry_data read' $(ARRAY_TRACE_BUILD)/fault-summary.txt)"
