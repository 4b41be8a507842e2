# synthesis and the early sign-off run of every level; EARLY_INPUT_<level> can name a placed DEF instead
EARLY_LEVELS := pewter_lane pewter_ingest pewter_ttc
$(foreach level,$(EARLY_LEVELS),$(eval EARLY_INPUT_$(level) ?= build/$(level)/1_synth.v))

.PHONY: ci-early $(addprefix early-,$(EARLY_LEVELS)) early-pewter_ingest_eco
ci-early: $(addprefix early-,$(EARLY_LEVELS)) early-pewter_ingest_eco

# release 1.1's ingest, on the synthesis of the patched RTL
early-pewter_ingest_eco: build/eco/pewter_ingest/1_synth.v
	signoff run signoff/pewter_ingest_eco.toml --early $< --out build/signoff-early/pewter_ingest_eco

$(addprefix early-,$(EARLY_LEVELS)): early-%: build/%/synth_report.txt
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff-early/$*

# The landing check: the function checks at the top, of release 1.0 and of 1.1, the lane (the main
# partition) through global placement with its floorplan check, the placed lane proved equal to its RTL,
# and the early run of every level, the lane on its placed layout.
CI_OUT := build/ci

.PHONY: ci ci-function ci-eco-function ci-placed-equiv
ci: ci-function ci-eco-function ci-early check-floorplan-pewter_lane ci-placed-equiv ring-latency

ci-function:
	signoff run signoff/pewter_ttc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# release 1.1's engine: the patched RTL and bench
ci-eco-function: eco-sources
	signoff run signoff/pewter_ttc_eco.toml --only lock,design,bench --out $(CI_OUT)/eco-function

early-pewter_lane: EARLY_INPUT_pewter_lane = build/pewter_lane/3_place.def
early-pewter_lane: build/pewter_lane/stamps/place.done

build/pewter_lane/3_place.v: build/pewter_lane/stamps/place.done flow/export_netlist.tcl
	LEVEL=pewter_lane RESULTS=build/pewter_lane SDC_FILE=constraints/pewter_lane.func.sdc \
	  STAGE_DATABASE=3_place.odb STAGE_NETLIST=3_place.v \
	  $(call pnr_stage,flow/export_netlist.tcl,build/pewter_lane/logs/export_netlist.log)

ci-placed-equiv: build/pewter_lane/3_place.v
	@EQUIV_RTL='$(pewter_lane_RTL)' EQUIV_BOXES='$(pewter_lane_BOXES)' EQUIV_LIBS='$(SYNTH_LIBS) $(pewter_lane_SRAM)' \
	  $(PROVE_EQUAL) pewter_lane build/pewter_lane/3_place.v build/pewter_lane/stages build/pewter_lane/equiv-placed \
	  > build/pewter_lane/equiv-placed.log 2>&1 || { tail -20 build/pewter_lane/equiv-placed.log; exit 1; }
	@tail -1 build/pewter_lane/equiv-placed.log
