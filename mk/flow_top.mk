TOP_LEVEL := pewter_ttc
TOP_PARTITIONS := pewter_lane pewter_ingest
TOP_BUILD := $(PNR_BUILD)/$(TOP_LEVEL)

# The top is placed and routed once the partitions' abstracts and timing views are written, and every stage
# of the top is redone when their content changes. The partitions' layouts are merged into the top's GDS.
TOP_PARTITION_VIEWS := $(foreach level,$(TOP_PARTITIONS),$(PNR_BUILD)/$(level)/final/$(level).lef \
  $(foreach corner,$(PNR_CORNERS),$(PNR_BUILD)/$(level)/final/$(level)_$(corner).lib))
TOP_PNR_INPUTS ?=
PNR_INPUTS_$(TOP_LEVEL) := $(TOP_PARTITION_VIEWS) $(TOP_PNR_INPUTS)
PNR_LEF_$(TOP_LEVEL) := $(ASAP7)/lef/fakeram_256x64.lef \
  $(foreach level,$(TOP_PARTITIONS),$(PNR_BUILD)/$(level)/final/$(level).lef)
PNR_GDS_$(TOP_LEVEL) := $(foreach level,$(TOP_PARTITIONS),$(PNR_BUILD)/$(level)/final/$(level).gds)
PNR_GDS_MERGE_$(TOP_LEVEL) := scripts/merge_gds.py
ifeq ($(filter $(TOP_LEVEL),$(PNR_LEVELS)),)
$(eval $(call pnr_level_rules,$(TOP_LEVEL)))
endif
$(TOP_BUILD)/stamps/floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_PARTITION_VIEWS)
$(TOP_BUILD)/final/$(TOP_LEVEL).gds: $(PNR_GDS_$(TOP_LEVEL)) $(PNR_GDS_MERGE_$(TOP_LEVEL))

# bump feed points for the top's static drop, from the M9 straps of its floorplan
.PHONY: power-sources
power-sources: $(TOP_BUILD)/stamps/floorplan.done scripts/power_sources.tcl
	mkdir -p $(TOP_BUILD)/logs
	DATABASE=$(TOP_BUILD)/1_floorplan.odb OUTPUT=signoff/$(TOP_LEVEL).power.toml \
	  $(call pnr_stage,scripts/power_sources.tcl,$(TOP_BUILD)/logs/power_sources.log)

# Flat checks across the levels read each level's final netlist and parasitics from its own sign-off run,
# whose folder FLAT_RUN_<level> can name when it ran with --out. FLAT_VIEWS can name a hand-off folder
# instead, whose one netlist holds every level and whose constraints are written for each mode and corner.
FLAT_REPORTS ?= $(TOP_BUILD)/flat
FLAT_CONSTRAINTS ?= $(SYNTH_CONSTRAINTS)
$(foreach level,$(TOP_LEVEL) $(TOP_PARTITIONS),$(eval FLAT_RUN_$(level) ?= build/signoff/$(level)$(GRADE_SUFFIX)))
ifeq ($(FLAT_VIEWS),)
flat_levels = $(foreach level,$(TOP_LEVEL) $(TOP_PARTITIONS),$(level) $(FLAT_RUN_$(level))/layout/final.v \
  $(FLAT_RUN_$(level))/parasitics/$(1).spef)
flat_sdc = $(FLAT_CONSTRAINTS)/$(TOP_LEVEL).$(1).sdc
else
flat_levels = $(foreach level,$(TOP_LEVEL) $(TOP_PARTITIONS),$(level) $(FLAT_VIEWS)/netlist/$(TOP_LEVEL).v \
  $(FLAT_VIEWS)/spef/$(level).$(1).spef)
flat_sdc = $(FLAT_VIEWS)/sdc/$(TOP_LEVEL).$(1).$(2).sdc
endif

.PHONY: flat-timing clock-insertion flat
flat: flat-timing clock-insertion

flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/flat_*.txt
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    levels="$(call flat_levels,SS)"; levels=$${levels//SS.spef/$$corner.spef}; \
	    LEVELS="$$levels" TOP=$(TOP_LEVEL) MODE=$$mode CORNER=$$corner SDC=$(call flat_sdc,$$mode,$$corner) \
	      REPORTS=$(FLAT_REPORTS) $(call pnr_stage,scripts/flat_timing.tcl,$(FLAT_REPORTS)/flat_$${mode}_$$corner.log) \
	      || status=1; \
	  done; \
	done; \
	cat $(FLAT_REPORTS)/flat_*.txt; \
	exit $$status

clock-insertion:
	@mkdir -p $(FLAT_REPORTS)
	LEVELS="$(call flat_levels,SS)" TOP=$(TOP_LEVEL) MODE=func CORNER=SS SDC=$(FLAT_CONSTRAINTS)/$(TOP_LEVEL).func.sdc \
	  REPORTS=$(FLAT_REPORTS) $(call pnr_stage,scripts/clock_insertion.tcl,$(FLAT_REPORTS)/clock_insertion.log)

# Release 1.x's flat port timing read again with the neighbours on a virtual clock of their own, so that no
# timer credits the engine's tree to them: release 1.x's constraints with the 1.2 GHz grade's neighbour
# procedures beside them, in the flat run alone, so that release 1.x's layouts do not change. Release 1.0 reads
# its own sign-off runs, release 1.1 those of its ECO'd ingest and engine.
FLAT_VIRTUAL := build/flat-virtual
FLAT_VIRTUAL_1.0 :=
FLAT_VIRTUAL_1.1 := FLAT_RUN_pewter_ingest=build/signoff/pewter_ingest_eco FLAT_RUN_pewter_ttc=build/signoff/pewter_ttc_eco

.PHONY: flat-virtual flat-virtual-1.0 flat-virtual-1.1
flat-virtual: flat-virtual-1.0 flat-virtual-1.1

flat-virtual-1.0 flat-virtual-1.1: flat-virtual-%:
	rm -rf $(FLAT_VIRTUAL)/$*
	mkdir -p $(FLAT_VIRTUAL)/$*/constraints
	cp constraints/$(TOP_LEVEL).func.sdc constraints/$(TOP_LEVEL).shift.sdc $(FLAT_VIRTUAL)/$*/constraints/
	cp constraints/1200/neighbours.tcl $(FLAT_VIRTUAL)/$*/constraints/neighbours.tcl
	$(MAKE) flat-timing $(FLAT_VIRTUAL_$*) FLAT_CONSTRAINTS=$(FLAT_VIRTUAL)/$*/constraints FLAT_REPORTS=$(FLAT_VIRTUAL)/$*/reports
	cat $(FLAT_VIRTUAL)/$*/reports/flat_*_ports.txt
