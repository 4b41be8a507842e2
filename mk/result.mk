RESULT_BUILD := build/result
RESULT_SEEDS ?= 1 2
RESULT_CYCLES ?= 400000
RESULT_GRADE_STAGE = $(GRADE_1200_SOURCE)/rtl/pewter_result_stage.sv

# altered copies of the grade's stage, each of which the comparison must fail
RESULT_ALTERED := show_without_bypass entry_gate_without_reset

# The grade's stage is renamed so that it runs beside release 1.1's, which has the same name.
# $(1) stage source, $(2) folder
result_files = mkdir -p $(2); \
  sed -E 's/^module pewter_result_stage\b/module pewter_result_stage_1200/' $(1) > $(2)/pewter_result_stage_1200.sv; \
  grep -q '^module pewter_result_stage_1200' $(2)/pewter_result_stage_1200.sv \
    || { echo "result-compare: FAIL, no module pewter_result_stage in $(1)"; exit 1; }; \
  printf '%s\n' rtl/pewter_pkg.sv rtl/pewter_clock_gate.sv rtl/pewter_result_stage.sv \
    $(2)/pewter_result_stage_1200.sv tests/result/result_compare_tb.sv > $(2)/files.f; \
  for model in $(KIT_CELL_MODELS); do echo "-v $$model" >> $(2)/files.f; done

# $(1) folder, $(2) seed; leaves status, seconds and log
result_run = log=$(1)/seed$(2).log; \
  start=$$(date +%s.%N); \
  $(call simulate,$(1)/files.f,result_compare_tb,$(2),+seed=$(2) +cycles=$(RESULT_CYCLES)) > $$log 2>&1; \
  status=$$?; \
  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc))

.PHONY: result-compare result-compare-altered
result-compare: $(GRADE_1200)/src.done
	@$(call result_files,$(RESULT_GRADE_STAGE),$(RESULT_BUILD)/grade)
	@failed=0; \
	for seed in $(RESULT_SEEDS); do \
	  $(call result_run,$(RESULT_BUILD)/grade,$$seed); \
	  if [ $$status = 0 ] && grep -q '^PASS result_compare_tb' $$log && ! grep -q '^ERROR\|^FAIL' $$log; then \
	    echo "result-compare seed $$seed: pass in $$seconds s: $$(grep '^PASS' $$log)"; \
	  else \
	    grep -m5 '^ERROR\|^FAIL\|^no \|Error' $$log; echo "result-compare seed $$seed: FAIL in $$seconds s (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Each altered copy must end on a port mismatch at the first seed.
result-compare-altered: $(GRADE_1200)/src.done
	@failed=0; \
	for altered in $(RESULT_ALTERED); do \
	  copy=$(RESULT_BUILD)/altered/$$altered; \
	  rm -rf $$copy; mkdir -p $$copy/rtl; \
	  cp $(RESULT_GRADE_STAGE) $$copy/rtl/; \
	  if ! (cd $$copy && patch -p1 --forward --batch --fuzz=0 --quiet < $(CURDIR)/tests/result/$$altered.patch); then \
	    echo "result-compare-altered $$altered: FAIL, the patch does not apply"; failed=1; continue; \
	  fi; \
	  $(call result_files,$$copy/rtl/pewter_result_stage.sv,$$copy); \
	  $(call result_run,$$copy,$(firstword $(RESULT_SEEDS))); \
	  if grep -q '^PASS result_compare_tb' $$log; then \
	    echo "result-compare-altered $$altered: FAIL in $$seconds s, the altered stage passed"; failed=1; \
	  elif [ $$status != 0 ] && grep -q '^ERROR: cycle [0-9]*: \(out_t\|in_tready\)' $$log; then \
	    echo "result-compare-altered $$altered: fails as it should in $$seconds s: $$(grep -m1 "^ERROR: cycle" $$log)"; \
	  else \
	    echo "result-compare-altered $$altered: FAIL in $$seconds s, ended without a port mismatch (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# res_tready's fanout in the grade's synthesized top (make grade-1200 TARGET=synth-top) must end on the
# valid bits and the five copies of show.
RESULT_TOP_NETLIST ?= $(GRADE_1200)/pewter_ttc/1_synth.v
RESULT_REACHED := 'u_result\.(out_tvalid|skid_valid|show\[[0-4]\])\$$.*'
RESULT_SHOW_COPIES := 'u_result\.show\[[0-9]+\]\$$.*=5'

.PHONY: result-cone
result-cone:
	@test -f $(RESULT_TOP_NETLIST) || { echo "result-cone: FAIL, no netlist $(RESULT_TOP_NETLIST)"; exit 1; }
	python3 scripts/port_fanout.py $(RESULT_TOP_NETLIST) --port res_tready $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --allow $(RESULT_REACHED) --count $(RESULT_SHOW_COPIES)
