PNR_LEVELS ?= pewter_lane pewter_ingest
PNR_BUILD ?= build
PNR_NEIGHBOURS ?= constraints/neighbours.tcl
PNR_HASH_EXTRA ?=
PNR_STAGES := floorplan scan_swap place cts route eco finish
PNR_CORNERS := ss tt ff
ASAP7 := $(FLOW_HOME)/platforms/asap7

stage_database.floorplan := 1_floorplan.odb
stage_database.scan_swap := 2_scan.odb
stage_database.place := 3_place.odb
stage_database.cts := 4_cts.odb
stage_database.route := 5_route.odb
stage_database.eco := 5_eco.odb
stage_database.finish := 6_final.odb

stage_previous.scan_swap := floorplan
stage_previous.place := scan_swap
stage_previous.cts := place
stage_previous.route := cts
stage_previous.eco := route
stage_previous.finish := eco

stage_extra.place := flow/scan_stitch.tcl

.PHONY: FORCE
FORCE:

# Each stage is redone when the content of its inputs changes, not their dates. A stamp holds the hash of the
# stage's scripts, settings, constraints and the stamp of the stage before, and is rewritten only when it differs.
# A level may have a stage list of its own (PNR_STAGES_<level>) and a stage before of its own
# (stage_previous.<level>.<stage>), and a stage's environment for one level (PNR_STAGE_ENV_<level>_<stage>).
stage_before = $(or $(stage_previous.$(1).$(2)),$(stage_previous.$(2)))

# $(1) level, $(2) stage
define pnr_stage_rules
$(PNR_BUILD)/$(1)/stamps/$(2).hash: FORCE $$(if $$(call stage_before,$(1),$(2)),$(PNR_BUILD)/$(1)/stamps/$$(call stage_before,$(1),$(2)).hash)
	@mkdir -p $$(@D)
	@{ echo '$$(PNR_RUN)'; \
	   sha256sum flow/common.tcl flow/$(2).tcl $(stage_extra.$(2)) $$(sort $$(wildcard flow/$(1)/*)) $$(PNR_SDC_$(1)) $$(PNR_NEIGHBOURS) \
	     $$(wildcard $$(PNR_HOOKS)/$(2).tcl) $$(PNR_HASH_EXTRA) $$(PNR_HASH_EXTRA_$(1)) \
	     $$(PNR_INPUTS_$(1)) \
	     $$(if $$(call stage_before,$(1),$(2)),$(PNR_BUILD)/$(1)/stamps/$$(call stage_before,$(1),$(2)).hash,$$(PNR_NETLIST_$(1))) \
	     | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_BUILD)/$(1)/stamps/$(2).done: $(PNR_BUILD)/$(1)/stamps/$(2).hash \
    $$(if $$(call stage_before,$(1),$(2)),$(PNR_BUILD)/$(1)/stamps/$$(call stage_before,$(1),$(2)).done)
	@mkdir -p $(PNR_BUILD)/$(1)/logs
	LEVEL=$(1) RESULTS=$(PNR_BUILD)/$(1) NETLIST=$$(PNR_NETLIST_$(1)) SDC_FILE=$$(PNR_SDC_$(1)) $$(PNR_STAGE_ENV_$(2)) $$(PNR_STAGE_ENV_$(1)_$(2)) \
	  PNR_HOOKS=$$(PNR_HOOKS) $$(call pnr_stage,flow/$(2).tcl,$(PNR_BUILD)/$(1)/logs/$(2).log)
	test -s $(PNR_BUILD)/$(1)/$$(stage_database.$(2))
	cp $$< $$@
endef

# $(1) level
define pnr_level_rules
PNR_NETLIST_$(1) ?= $(PNR_BUILD)/$(1)/1_synth.v
PNR_SDC_$(1) ?= constraints/$(1).func.sdc

# synthesis first, whenever its own inputs have changed
$(PNR_BUILD)/$(1)/stamps/floorplan.hash: $$(PNR_NETLIST_$(1))

$$(foreach stage,$$(or $$(PNR_STAGES_$(1)),$$(PNR_STAGES)),$$(eval $$(call pnr_stage_rules,$(1),$$(stage))))

$(PNR_BUILD)/$(1)/final/$(1)_%.lib: $(PNR_BUILD)/$(1)/stamps/finish.done flow/views.tcl
	LEVEL=$(1) RESULTS=$(PNR_BUILD)/$(1) SDC_FILE=$$(PNR_SDC_$(1)) VIEW_CORNER=$$* \
	  $$(call pnr_stage,flow/views.tcl,$(PNR_BUILD)/$(1)/logs/views_$$*.log)

$(PNR_BUILD)/$(1)/final/$(1).lef: $(PNR_BUILD)/$(1)/final/$(1)_ss.lib

$(PNR_BUILD)/$(1)/final/klayout.lyt: $(PNR_BUILD)/$(1)/stamps/finish.done
	$$(or $$(PYTHON_EXE),python3) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7)/KLayout/asap7.lyt \
	  --output $$@ --reference-dir $$(@D) \
	  --lef-files $$(ASAP7)/lef/asap7_tech_1x_201209.lef $$(wildcard $$(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $$(ASAP7)/lef/fakeram7_256x32.lef $$(ASAP7)/lef/fakeram7_64x28.lef $$(PNR_LEF_$(1))

# The kit has no layout for its SRAMs, so they stay empty cells in the GDS.
$(PNR_BUILD)/$(1)/final/$(1).gds: $(PNR_BUILD)/$(1)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(PNR_BUILD)/$(1)/final/final.def \
	  -rd in_files="$$(filter-out %SRAM_220121a.gds,$$(wildcard $$(ASAP7)/gds/asap7sc7p5t_28_*_220121a.gds)) $$(PNR_GDS_$(1))" \
	  -rd seal_file="" -rd config_file="" -rd out_file=$$@ -rd tech_file=$$< -rd layer_map="" \
	  -r $$(or $$(PNR_GDS_MERGE_$(1)),$$(FLOW_HOME)/util/def2stream.py) > $(PNR_BUILD)/$(1)/logs/gds.log 2>&1

$(PNR_BUILD)/$(1)/final/$(1).png: $(PNR_BUILD)/$(1)/stamps/finish.done flow/picture.tcl
	LEVEL=$(1) RESULTS=$(PNR_BUILD)/$(1) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_BUILD)/$(1)/logs/picture.log 2>&1

check-floorplan-$(1): $(PNR_BUILD)/$(1)/stamps/place.done
	python3 scripts/check_floorplan.py $(1) $(PNR_BUILD)/$(1)/3_place.def --settings flow/$(1)/settings.tcl \
	  --netlist $$(PNR_NETLIST_$(1))

.PHONY: floorplan-$(1) place-$(1) route-$(1) pnr-$(1) views-$(1) check-floorplan-$(1)
floorplan-$(1): $(PNR_BUILD)/$(1)/stamps/scan_swap.done
place-$(1): $(PNR_BUILD)/$(1)/stamps/place.done
route-$(1): $(PNR_BUILD)/$(1)/stamps/eco.done
views-$(1): $$(foreach corner,$(PNR_CORNERS),$(PNR_BUILD)/$(1)/final/$(1)_$$(corner).lib) $(PNR_BUILD)/$(1)/final/$(1).lef
pnr-$(1): views-$(1) $(PNR_BUILD)/$(1)/final/$(1).gds $(PNR_BUILD)/$(1)/final/$(1).png
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_rules,$(level))))

.PHONY: pnr check-floorplan
pnr: $(foreach level,$(PNR_LEVELS),pnr-$(level))
check-floorplan: $(foreach level,$(PNR_LEVELS),check-floorplan-$(level))
