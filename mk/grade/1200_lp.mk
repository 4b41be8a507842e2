# Release 2.1, the 1.2 GHz grade with its power recovered, read ahead of the rules when make runs with
# GRADE=1200_lp. It is the grade's make (mk/grade/1200.mk) with its own build folder, the grade's sources with
# the power patches (mk/power.mk), and stage hooks in flow/1200_lp that add the SRAM clock gates' hookup and the
# spare flops ahead of the tree to the grade's own.
GRADE_BUILD := build/1200_lp
GRADE_SUFFIX := _1200_lp
GRADE_HOOKS := flow/1200_lp
GRADE_HASH_EXTRA = $(sort $(wildcard flow/1200_lp/*.tcl))
# the grade's rounds on the routed top, which release 2.1's own hook sources
GRADE_HASH_EXTRA_pewter_ttc := flow/1200/eco_scenes.tcl
include mk/grade/1200.mk

# the clock tree stage takes the SRAM clock gates as the macros' clock sources (flow/cts_gated.tcl)
override PNR_STAGES := $(PNR_STAGES:cts=cts_gated)
PNR_STAGES_pewter_ttc := $(PNR_STAGES_pewter_ttc:cts=cts_gated)
stage_database.cts_gated := 4_cts.odb
stage_previous.cts_gated := place
override stage_previous.route := cts_gated
