HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-checks
HANDOFF_LEVELS := $(TOP_LEVEL) $(TOP_PARTITIONS)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_THREADS ?= 4

# $(1) step
handoff_views = $(or $(PYTHON_EXE),python3) scripts/handoff_views.py $(1) --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
  --layout $(PNR_BUILD) --constraints $(HANDOFF_CONSTRAINTS) --flat-reports $(FLAT_REPORTS) \
  --top $(TOP_LEVEL) --partitions $(TOP_PARTITIONS) --runs $(foreach level,$(HANDOFF_LEVELS),$(level)=$(FLAT_RUN_$(level)))

# The views are taken from the signed-off layouts and their sign-off runs, and nothing is rebuilt. Within
# make signoff they wait for the project's own checks, whose flat run they are compared with. The flat run
# from the hand-off folder fails on a negative slack like any flat run, so its figures are judged, not its status.
.PHONY: handoff handoff-timing
handoff: $(if $(filter signoff,$(MAKECMDGOALS)),own-checks)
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
