# Speed grade 1.2 GHz (release 2.0), read ahead of the rules when make runs with GRADE=1200. The levels keep
# their names, and every result goes into build/1200: synthesis of the grade's sources (mk/grade.mk), the
# grade's constraints in constraints/1200 and its stage hooks and settings in flow/1200, on top of the
# levels' own floorplans and settings, which it shares with release 1.x.
GRADE_BUILD ?= build/1200
GRADE_SUFFIX ?= _1200
GRADE_HOOKS ?= flow/1200

SYNTH_BUILD := $(GRADE_BUILD)
SYNTH_RTL_DIR := $(GRADE_BUILD)/src/rtl
SYNTH_CONSTRAINTS := constraints/1200
SYNTH_SOURCE_DONE := $(GRADE_BUILD)/src.done
SYNTH_LIMITS_SUFFIX := $(GRADE_SUFFIX)

PNR_BUILD := $(GRADE_BUILD)
PNR_HOOKS := $(CURDIR)/$(GRADE_HOOKS)
PNR_NEIGHBOURS := constraints/1200/neighbours.tcl
PNR_HASH_EXTRA := $(addprefix flow/1200/,place.tcl cts.tcl route.tcl eco.tcl finish.tcl spares.tcl) $(GRADE_HASH_EXTRA)
$(foreach level,pewter_lane pewter_ingest pewter_ttc,$(eval PNR_HASH_EXTRA_$(level) := flow/1200/$(level).tcl $(GRADE_HASH_EXTRA_$(level))))

# Each level keeps release 1.1's pins, taken from that release's routed layout of the level.
GRADE_LEVELS := pewter_lane pewter_ingest pewter_ttc
$(foreach level,$(GRADE_LEVELS),$(eval PNR_SDC_$(level) := constraints/1200/$(level).func.sdc))
$(foreach level,$(GRADE_LEVELS),$(eval PNR_INPUTS_$(level) := $(GRADE_BUILD)/$(level)/pins.txt))
TOP_PNR_INPUTS := $(GRADE_BUILD)/pewter_ttc/pins.txt
$(foreach level,$(GRADE_LEVELS),$(eval $(GRADE_BUILD)/$(level)/stamps/floorplan.hash: $(GRADE_BUILD)/$(level)/pins.txt))

# the grade's own checks, on its sources and layouts
BENCH_BUILD := $(GRADE_BUILD)/bench
BENCH_PERIOD_NS := 0.833
BENCH_RTL_DIR := $(GRADE_BUILD)/src/rtl
BENCH_SOURCES := tb/pewter_tb_pkg.sv $(GRADE_BUILD)/src/tb/pewter_ttc_tb.sv
XCHECK_BUILD := $(GRADE_BUILD)/xcheck
SCAN_BUILD := $(GRADE_BUILD)/scan
SCAN_SPARES := 'spare_*'
RING_BUILD := $(GRADE_BUILD)/ring
RING_RTL_DIR := $(GRADE_BUILD)/src/rtl
MEASURE_BUILD := $(GRADE_BUILD)/measure
MEASURE_CLOCK_HZ := 1.2e9

# An ECO round after the flow's own, with the slow corner alone loaded as sign-off loads it, so that the
# neighbours' virtual clocks time the ports (flow/eco_ss.tcl).
override PNR_STAGES := floorplan scan_swap place cts route eco eco_ss finish
stage_database.eco_ss := 5_eco_ss.odb
stage_previous.eco_ss := eco
override stage_previous.finish := eco_ss
PNR_STAGE_ENV_finish := FINISH_START=5_eco_ss.odb

# The top then gets rounds with SS, TT and FF loaded, each in a timing mode of its own, so that its ports are
# timed against the neighbours' virtual clocks at every corner (flow/eco_scenes.tcl, run grade-16).
PNR_STAGES_pewter_ttc := $(PNR_STAGES:finish=eco_scenes finish)
stage_database.eco_scenes := 5_eco_scenes.odb
stage_previous.eco_scenes := eco_ss
stage_extra.eco_scenes := flow/scenes.tcl
stage_previous.pewter_ttc.finish := eco_scenes
PNR_STAGE_ENV_pewter_ttc_finish := FINISH_START=5_eco_scenes.odb
