# tool commands; every other make file reaches the tools through these variables

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# the kit models of every RVT cell, fill and tap cells included
KIT_NETLIST_MODELS := $(KIT_CELL_MODELS) \
                      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v \
                      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# four-state simulation: $(call simulate,FILELIST,TOP,SEED,PLUSARGS)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)

# the simulator's report of a failed assertion, which a fault run looks for in its log
SIMULATE_ASSERTION_FAILED := assertion failed

# lint only: $(call lint,FILELIST,TOP)
lint = poppy sim -f $(1) --top $(2) --lint-only

# two-state bench build, as the sign-off bench check builds it: $(call verilate,FILELIST,TOP,DIR)
BENCH_THREADS ?= 4
verilate = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j $(BENCH_THREADS) --top-module $(2) -Mdir $(3) -f $(1)

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# synthesis of one level, driven by the SYNTH_* variables that mk/synth.mk exports
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# place and route: $(call pnr_stage,SCRIPT,LOG)
PNR_RUN = laypnr -no_splash -exit -threads $(PNR_THREADS)
pnr_stage = $(PNR_RUN) -log $(2) $(1)
PNR_HOOKS := $(CURDIR)/tools/pnr

# equivalence of a level's netlist with its RTL: $(PROVE_EQUAL) LEVEL NETLIST STAGES WORK
PROVE_EQUAL = tools/equiv.sh
