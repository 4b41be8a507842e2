# slow corner, LVT first, then RVT and SLVT
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
SRAM_LIBS := $(addprefix $(KIT_LIB_DIR)/,fakeram_256x64.lib fakeram7_256x32.lib fakeram7_64x28.lib)

# barred: the platform's thin cells, DFFHQx4, which has no scan twin, and scan flops, which are
# swapped in after the floorplan; flops stay LVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

SYNTH_LEVELS := pewter_lane pewter_ingest pewter_ttc

# A speed grade builds in a folder of its own, from a patched copy of the sources that has the same file
# names as rtl/ (mk/grade.mk).
SYNTH_BUILD ?= build
SYNTH_RTL_DIR ?= rtl
SYNTH_CONSTRAINTS ?= constraints
SYNTH_SOURCE_DONE ?=
synth_rtl = $(patsubst rtl/%,$(SYNTH_RTL_DIR)/%,$(1))

COMMON_RTL := $(call synth_rtl,rtl/pewter_pkg.sv $(addprefix rtl/,pewter_clock_gate.sv pewter_clock_mux.sv \
  pewter_clock_phase.sv pewter_reset_sync.sv pewter_sram_256x64.sv pewter_sram_256x32.sv pewter_sram_64x28.sv))

LANE_RTL := $(call synth_rtl,$(sort $(wildcard rtl/pewter_lane*.sv)))
INGEST_RTL := $(call synth_rtl,$(sort $(wildcard rtl/pewter_ingest*.sv)))

pewter_lane_RTL := $(COMMON_RTL) $(LANE_RTL)
pewter_lane_SRAM := $(KIT_LIB_DIR)/fakeram7_256x32.lib
pewter_lane_PLANNED := 20000

pewter_ingest_RTL := $(COMMON_RTL) $(INGEST_RTL)
pewter_ingest_SRAM := $(KIT_LIB_DIR)/fakeram7_64x28.lib
pewter_ingest_PLANNED := 18000

# the partitions are hardened macros at the top; their sources are read only for their ports
pewter_ttc_RTL := $(COMMON_RTL) $(LANE_RTL) $(INGEST_RTL) $(call synth_rtl,$(sort $(wildcard rtl/pewter_ring*.sv)) \
  rtl/pewter_result_stage.sv rtl/pewter_ttc.sv)
pewter_ttc_SRAM := $(KIT_LIB_DIR)/fakeram_256x64.lib
pewter_ttc_BOXES := pewter_lane pewter_ingest
pewter_ttc_PLANNED := 15000

.PHONY: synth synth-lane synth-ingest synth-top FORCE
synth: synth-lane synth-ingest synth-top
synth-lane: $(SYNTH_BUILD)/pewter_lane/synth_report.txt
synth-ingest: $(SYNTH_BUILD)/pewter_ingest/synth_report.txt
synth-top: $(SYNTH_BUILD)/pewter_ttc/synth_report.txt

# a stage is redone only when the content of its inputs changes, not their dates
.SECONDARY: $(foreach level,$(SYNTH_LEVELS),$(SYNTH_BUILD)/$(level)/synth.hash $(SYNTH_BUILD)/$(level)/1_synth.v)

$(SYNTH_BUILD)/%/synth.hash: FORCE $(SYNTH_SOURCE_DONE)
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(SYNTH_LIBS) $($*_SRAM) $($*_BOXES)'; \
	  sha256sum $(sort $($*_RTL)) $(SYNTH_CONSTRAINTS)/$*.func.sdc $(SYNTH_CONSTRAINTS)/neighbours.tcl tools/synth.tcl; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_BUILD)/%/1_synth.v: $(SYNTH_BUILD)/%/synth.hash
	@echo "synthesis of $*, log in $(SYNTH_BUILD)/$*/synth.log"
	@rm -rf $(SYNTH_BUILD)/$*/stages
	@SYNTH_TOP=$* SYNTH_OUT=$(SYNTH_BUILD)/$* SYNTH_RTL='$($*_RTL)' SYNTH_BOXES='$($*_BOXES)' \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_SRAM_LIBS='$($*_SRAM)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_SDC=$(SYNTH_CONSTRAINTS)/$*.func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTHESIZE) > $(SYNTH_BUILD)/$*/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/$*/synth.log; exit 1; }
	@cp $(SYNTH_CONSTRAINTS)/$*.func.sdc $(SYNTH_BUILD)/$*/1_synth.sdc

$(SYNTH_BUILD)/%/synth_report.txt: $(SYNTH_BUILD)/%/1_synth.v scripts/utilization.py
	@python3 scripts/utilization.py $*=$< $(addprefix --lib ,$(SYNTH_LIBS) $(SRAM_LIBS)) \
	  --planned $*=$($*_PLANNED) --limits $*=signoff/$*$(SYNTH_LIMITS_SUFFIX).limits.toml > $@
	@cat $@

# core sizes and the outline from all three levels
.PHONY: outline
outline: $(foreach level,$(SYNTH_LEVELS),$(SYNTH_BUILD)/$(level)/1_synth.v)
	python3 scripts/utilization.py $(foreach level,$(SYNTH_LEVELS),$(level)=$(SYNTH_BUILD)/$(level)/1_synth.v) \
	  $(addprefix --lib ,$(SYNTH_LIBS) $(SRAM_LIBS)) \
	  $(foreach level,$(SYNTH_LEVELS),--planned $(level)=$($(level)_PLANNED) --limits $(level)=signoff/$(level)$(SYNTH_LIMITS_SUFFIX).limits.toml)
