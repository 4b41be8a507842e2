HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-checks
HANDOFF_LEVELS := $(TOP_LEVEL) $(TOP_PARTITIONS)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_THREADS ?= 4
HANDOFF_LAYOUT ?= $(PNR_BUILD)

# $(1) step
handoff_views = $(or $(PYTHON_EXE),python3) scripts/handoff_views.py $(1) --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
  --layout $(HANDOFF_LAYOUT) --constraints $(HANDOFF_CONSTRAINTS) --flat-reports $(FLAT_REPORTS) \
  --top $(TOP_LEVEL) --partitions $(TOP_PARTITIONS) --runs $(foreach level,$(HANDOFF_LEVELS),$(level)=$(FLAT_RUN_$(level)))

# The views are taken from the signed-off layouts and their sign-off runs, and nothing is rebuilt. Within
# make signoff they wait for the project's own checks, whose flat run they are compared with. The flat run
# from the hand-off folder fails on a negative slack like any flat run, so its figures are judged, not its status.
# make handoff writes release 1.1's views, the engine with the ECO'd ingest (mk/flow_eco.mk), release 2.0's,
# the 1.2 GHz grade (mk/grade.mk), and release 2.1's (mk/power.mk), and make handoff-1.0 release 1.0's, into
# folders of their own.
.PHONY: handoff handoff-1.0 handoff-views handoff-timing
handoff: $(if $(filter signoff,$(MAKECMDGOALS)),own-checks eco-own-checks signoff-grade-1200 signoff-power-1200)
	$(MAKE) handoff-views HANDOFF_LAYOUT=$(ECO_BUILD) $(ECO_FLAT)
	$(MAKE) handoff-grade-1200
	$(MAKE) handoff-power-1200

handoff-1.0: $(if $(filter signoff,$(MAKECMDGOALS)),own-checks)
	$(MAKE) handoff-views HANDOFF=build/handoff-1.0 HANDOFF_WORK=build/handoff-1.0-checks

handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_views,flat-run)
	$(call handoff_views,collect)
	HANDOFF=$(HANDOFF) LEVELS="$(HANDOFF_LEVELS)" VIEWS=$(HANDOFF_WORK)/views.txt \
	  openroad -no_splash -exit scripts/handoff_read.tcl > $(HANDOFF_WORK)/read.log 2>&1
	$(MAKE) handoff-timing
	-$(MAKE) flat-timing FLAT_VIEWS=$(HANDOFF) FLAT_REPORTS=$(HANDOFF_WORK)/flat
	$(call handoff_views,compare)
	$(call handoff_views,manifest)

# Constraints by level, mode and corner. Each is written in a session of its own with the committed
# constraints, timed in another that reads the hand-off files alone, set port by port where a port's slack
# moved, and then timed again. The engine is timed flat as the flat run times it, in the layout tool; a
# partition as the sign-off command times it, in OpenROAD.
# $(1) level, $(2) corner
handoff_levels = $(if $(filter $(TOP_LEVEL),$(1)), \
  $(foreach level,$(HANDOFF_LEVELS),$(level) $(HANDOFF)/netlist/$(TOP_LEVEL).v $(HANDOFF)/spef/$(level).$(2).spef), \
  $(1) $(HANDOFF)/netlist/$(TOP_LEVEL).v $(HANDOFF)/spef/$(1).$(2).spef)

# $(1) level, $(2) mode, $(3) corner
handoff_env = LEVEL=$(1) MODE=$(2) CORNER=$(3) LEVELS="$(strip $(call handoff_levels,$(1),$(3)))" REPORTS=$(HANDOFF_WORK)

# $(1) level, $(2) log
handoff_session = $(if $(filter $(TOP_LEVEL),$(1)),$(call pnr_stage,scripts/handoff_timing.tcl,$(2)), \
  openroad -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_timing.tcl > $(2) 2>&1)

# $(1) level, $(2) mode, $(3) corner, $(4) work files' stem
define handoff_timing_rules
$(4).handoff.txt: $(HANDOFF_WORK)/views.txt scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF)/sdc
	$(call handoff_env,$(1),$(2),$(3)) SDC=$(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc \
	  WRITE_SDC=$(HANDOFF)/sdc/$(1).$(2).$(3).sdc RECORD=$(4).committed.txt $(call handoff_session,$(1),$(4).committed.log)
	$(call handoff_env,$(1),$(2),$(3)) SDC=$(HANDOFF)/sdc/$(1).$(2).$(3).sdc \
	  RECORD=$(4).timed.txt $(call handoff_session,$(1),$(4).timed.log)
	$(call handoff_views,adjust) --name $(1).$(2).$(3)
	test -e $$@ || $(call handoff_env,$(1),$(2),$(3)) SDC=$(HANDOFF)/sdc/$(1).$(2).$(3).sdc \
	  RECORD=$$@ $(call handoff_session,$(1),$(4).handoff.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_timing_rules,$(level),$(mode),$(corner),$(HANDOFF_WORK)/$(level).$(mode).$(corner))))))

handoff-timing: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_WORK)/$(level).$(mode).$(corner).handoff.txt)))

# How each timer reads a port delay that counts from a reference register (runs/ports-01.rst): the lane in
# both timers that the hand-off checks use, the engine in the layout tool, each with its committed
# constraints at SS from the hand-off folder's netlist and parasitics. Needs make handoff first.
PORT_TRACE := $(HANDOFF_WORK)/port-trace
PORT_TRACE_PORTS_pewter_lane := band_valid job_busy
PORT_TRACE_PORTS_pewter_ttc := res_tdata[0] ev_tready csr_rdata[0]
# $(1) level, $(2) timer (layout or openroad)
port_trace_session = $(call handoff_env,$(1),func,SS) SDC=constraints/$(1).func.sdc \
  WRITE_SDC=$(PORT_TRACE)/$(1).$(2).sdc RECORD=$(PORT_TRACE)/$(1).$(2).txt TRACE=$(PORT_TRACE)/$(1).$(2).rpt TRACE_PORTS="$(PORT_TRACE_PORTS_$(1))" \
  $(if $(filter layout,$(2)),$(call pnr_stage,scripts/port_reference_trace.tcl,$(PORT_TRACE)/$(1).$(2).log), \
    openroad -no_splash -exit -threads $(HANDOFF_THREADS) scripts/port_reference_trace.tcl > $(PORT_TRACE)/$(1).$(2).log 2>&1)

.PHONY: port-reference-trace
port-reference-trace:
	@test -e $(HANDOFF)/MANIFEST || { echo "port-reference-trace: no hand-off views in $(HANDOFF); run make handoff"; exit 1; }
	@rm -rf $(PORT_TRACE) && mkdir -p $(PORT_TRACE)
	$(call port_trace_session,pewter_lane,layout)
	$(call port_trace_session,pewter_lane,openroad)
	$(call port_trace_session,$(TOP_LEVEL),layout)
	$(or $(PYTHON_EXE),python3) scripts/port_reference_trace.py $(PORT_TRACE)/pewter_lane.layout.rpt \
	  $(PORT_TRACE)/pewter_lane.openroad.rpt $(PORT_TRACE)/$(TOP_LEVEL).layout.rpt | tee $(PORT_TRACE)/summary.txt
