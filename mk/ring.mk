RING_BUILD ?= build/ring
RING_RTL_DIR ?= rtl
RING_SEED ?= 1
RING_PLUSARGS ?=

RING_FILES := $(KIT_CELL_MODELS) \
              tb/macros/fakeram_256x64.sv \
              $(addprefix $(RING_RTL_DIR)/,pewter_pkg.sv pewter_clock_gate.sv pewter_sram_256x64.sv \
                pewter_ring_queue.sv pewter_ring_arbiter.sv pewter_ring_bank.sv pewter_ring_return.sv pewter_ring.sv) \
              tests/ring/pewter_ring_tb.sv

.PHONY: ring-latency
ring-latency:
	mkdir -p $(RING_BUILD)
	printf '%s\n' $(RING_FILES) > $(RING_BUILD)/files.f
	set -o pipefail; $(call simulate,$(RING_BUILD)/files.f,pewter_ring_tb,$(RING_SEED),$(RING_PLUSARGS)) 2>&1 | tee $(RING_BUILD)/ring-latency.log
	grep -q '^PASS pewter_ring_tb' $(RING_BUILD)/ring-latency.log

# the latency tables of the ring testbench, after its pass
RING_MEASURE := $(RING_BUILD)/measure.txt

.PHONY: ring-measure
ring-measure: ring-latency
	{ echo "ring testbench, make ring-latency, seed $(RING_SEED), commit $$(git describe --always --dirty)"; \
	  sed -n 's/^TABLE //p' $(RING_BUILD)/ring-latency.log; } > $(RING_MEASURE)
	grep -q '^latency' $(RING_MEASURE) && grep -q '^contention' $(RING_MEASURE) && grep -q '^histogram' $(RING_MEASURE)
