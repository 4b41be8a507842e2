# synthesis and the early sign-off run of every level; EARLY_INPUT_<level> can name a placed DEF instead. In the
# 1.2 GHz grade's makes (GRADE=1200, GRADE=1200_lp) the same targets run on the grade's levels and configurations.
SYNTH_BUILD ?= build
PNR_BUILD ?= build
EARLY_LEVELS := pewter_lane pewter_ingest pewter_ttc
$(foreach level,$(EARLY_LEVELS),$(eval EARLY_INPUT_$(level) ?= $(SYNTH_BUILD)/$(level)/1_synth.v))

.PHONY: ci-early $(addprefix early-,$(EARLY_LEVELS)) early-pewter_ingest_eco
ci-early: $(addprefix early-,$(EARLY_LEVELS)) early-pewter_ingest_eco

# release 1.1's ingest, on the synthesis of the patched RTL
early-pewter_ingest_eco: build/eco/pewter_ingest/1_synth.v
	signoff run signoff/pewter_ingest_eco.toml --early $< --out build/signoff-early/pewter_ingest_eco

$(addprefix early-,$(EARLY_LEVELS)): early-%: $(SYNTH_BUILD)/%/synth_report.txt
	signoff run signoff/$*$(GRADE_SUFFIX).toml --early $(EARLY_INPUT_$*) --out build/signoff-early/$*$(GRADE_SUFFIX)

# The landing check. Release 2.1, the 1.2 GHz grade with its power recovered: its lane through global placement
# with the floorplan check, the placed lane proved equal to the synthesis of its RTL, the early run of its three
# levels, the lane on its placed layout, the function checks of its engine (lock, design, bench, coverage,
# mutants), the lockstep bench against release 2.0 and the SRAM edge count. Of the earlier releases it keeps
# release 1.1's function checks (lock, design, bench), the ring latency run and the unit benches of the ingest
# and the result stage, and every release's RTL runs the engine bench (scan shift, reads at a change).
CI_OUT := build/ci

.PHONY: ci ci-function ci-eco-function ci-placed-equiv ci-early-grade
ci: ci-power-1200 lockstep sram-x-bench ci-eco-function ring-latency ingest-test result-compare engine-bench

ci-early-grade: $(addprefix early-,$(EARLY_LEVELS))

ci-function:
	signoff run signoff/pewter_ttc$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function$(GRADE_SUFFIX)

# release 1.1's engine: the patched RTL and bench
ci-eco-function: eco-sources
	signoff run signoff/pewter_ttc_eco.toml --only lock,design,bench --out $(CI_OUT)/eco-function

early-pewter_lane: EARLY_INPUT_pewter_lane = $(PNR_BUILD)/pewter_lane/3_place.def
early-pewter_lane: $(PNR_BUILD)/pewter_lane/stamps/place.done

$(PNR_BUILD)/pewter_lane/3_place.v: $(PNR_BUILD)/pewter_lane/stamps/place.done flow/export_netlist.tcl
	LEVEL=pewter_lane RESULTS=$(PNR_BUILD)/pewter_lane SDC_FILE=$(PNR_SDC_pewter_lane) \
	  STAGE_DATABASE=3_place.odb STAGE_NETLIST=3_place.v \
	  $(call pnr_stage,flow/export_netlist.tcl,$(PNR_BUILD)/pewter_lane/logs/export_netlist.log)

ci-placed-equiv: $(PNR_BUILD)/pewter_lane/3_place.v
	@EQUIV_RTL='$(pewter_lane_RTL)' EQUIV_BOXES='$(pewter_lane_BOXES)' EQUIV_LIBS='$(SYNTH_LIBS) $(pewter_lane_SRAM)' \
	  $(PROVE_EQUAL) pewter_lane $< $(SYNTH_BUILD)/pewter_lane/stages $(PNR_BUILD)/pewter_lane/equiv-placed \
	  > $(PNR_BUILD)/pewter_lane/equiv-placed.log 2>&1 || { tail -20 $(PNR_BUILD)/pewter_lane/equiv-placed.log; exit 1; }
	@tail -1 $(PNR_BUILD)/pewter_lane/equiv-placed.log
