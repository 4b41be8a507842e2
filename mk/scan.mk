SCAN_BUILD ?= build/scan
SCAN_LEVELS := pewter_lane pewter_ingest pewter_ttc
SCAN_PARTITIONS := pewter_lane pewter_ingest
SCAN_MACROS = $(sort $(wildcard tb/macros/*.sv))
SCAN_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))

SCAN_NETLIST_pewter_lane ?= $(PNR_BUILD)/pewter_lane/final/final.v
SCAN_NETLIST_pewter_ingest ?= $(PNR_BUILD)/pewter_ingest/final/final.v
SCAN_NETLIST_pewter_ttc ?= $(PNR_BUILD)/pewter_ttc/final/final.v
SCAN_DEFINE_pewter_lane := SCAN_LEVEL_LANE
SCAN_DEFINE_pewter_ingest := SCAN_LEVEL_INGEST
SCAN_DEFINE_pewter_ttc := SCAN_LEVEL_TOP

# the top's chains run through the partitions' own netlists
SCAN_NETLISTS_pewter_lane = $(SCAN_NETLIST_pewter_lane)
SCAN_NETLISTS_pewter_ingest = $(SCAN_NETLIST_pewter_ingest)
SCAN_NETLISTS_pewter_ttc = $(SCAN_NETLIST_pewter_ttc) $(foreach level,$(SCAN_PARTITIONS),$(SCAN_NETLIST_$(level)))
SCAN_TRACE_pewter_ttc = $(foreach level,$(SCAN_PARTITIONS),--partition $(level)=$(SCAN_NETLIST_$(level)))

# spare scan flops, which a grade adds and which stand on no chain
SCAN_SPARES ?=

# flops that a level's settings keep out of scan, such as the synchronizers' first stages
scan_kept = $(strip $(shell printf 'source flow/$(1)/settings.tcl\nputs $$scan_exclude\n' | tclsh))

.PHONY: scan-flush $(addprefix scan-flush-,$(SCAN_LEVELS))

scan-flush: $(addprefix scan-flush-,$(SCAN_LEVELS))

# a level passes when its chains trace from port to port and a pattern shifts through each of them
$(addprefix scan-flush-,$(SCAN_LEVELS)): scan-flush-%:
	@for netlist in $(SCAN_NETLISTS_$*); do \
	  test -f $$netlist || { echo "scan-flush $*: FAIL, no netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(SCAN_BUILD)/$*
	@python3 tests/scan/trace_chains.py --top $* --netlist $(SCAN_NETLIST_$*) $(SCAN_TRACE_$*) \
	  --liberty $(SCAN_LIBERTY) --plusargs $(SCAN_BUILD)/$*/chains.args \
	  $(if $(call scan_kept,$*),--kept $(call scan_kept,$*)) $(if $(SCAN_SPARES),--spares $(SCAN_SPARES)) \
	  > $(SCAN_BUILD)/$*/chains.log 2>&1 \
	  || { cat $(SCAN_BUILD)/$*/chains.log; echo "scan-flush $*: FAIL, chains do not trace"; exit 1; }
	@cat $(SCAN_BUILD)/$*/chains.log
	@python3 tests/scan/cell_models.py $(addprefix --netlist ,$(SCAN_NETLISTS_$*)) --models $(KIT_NETLIST_MODELS) \
	  --liberty $(SCAN_LIBERTY) --skip $(basename $(notdir $(SCAN_MACROS))) --output $(SCAN_BUILD)/$*/cells.v
	@printf '%s\n' +define+$(SCAN_DEFINE_$*) $(SCAN_MACROS) $(SCAN_NETLISTS_$*) tests/scan/scan_flush_tb.sv \
	  > $(SCAN_BUILD)/$*/flush.f
	@for model in $(KIT_NETLIST_MODELS) $(SCAN_BUILD)/$*/cells.v; do echo "-v $$model" >> $(SCAN_BUILD)/$*/flush.f; done
	@$(call simulate,$(SCAN_BUILD)/$*/flush.f,scan_flush_tb,1,$$(cat $(SCAN_BUILD)/$*/chains.args)) \
	  > $(SCAN_BUILD)/$*/flush.log 2>&1; \
	grep '^chain' $(SCAN_BUILD)/$*/flush.log; \
	if grep -q '^SCAN FLUSH PASS' $(SCAN_BUILD)/$*/flush.log; then \
	  echo "scan-flush $*: pass"; \
	else \
	  tail -5 $(SCAN_BUILD)/$*/flush.log; echo "scan-flush $*: FAIL (see $(SCAN_BUILD)/$*/flush.log)"; exit 1; \
	fi
