{
  "top": "pewter_ingest",
  "files": [
    "build/eco/src/rtl/pewter_pkg.sv",
    "build/eco/src/rtl/pewter_clock_gate.sv",
    "build/eco/src/rtl/pewter_clock_mux.sv",
    "build/eco/src/rtl/pewter_clock_phase.sv",
    "build/eco/src/rtl/pewter_reset_sync.sv",
    "build/eco/src/rtl/pewter_sram_256x64.sv",
    "build/eco/src/rtl/pewter_sram_256x32.sv",
    "build/eco/src/rtl/pewter_sram_64x28.sv",
    "build/eco/src/rtl/pewter_ingest.sv",
    "build/eco/src/rtl/pewter_ingest_directory.sv",
    "build/eco/src/rtl/pewter_ingest_packer.sv",
    "build/eco/src/rtl/pewter_ingest_receive.sv",
    "build/eco/src/rtl/pewter_ingest_registers.sv",
    "build/eco/src/rtl/pewter_ingest_sequencer.sv",
    "build/eco/src/rtl/pewter_ingest_sums.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lite_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pewter_ttc_tb",
    "files": [
      "build/eco/src/rtl/pewter_lane.sv",
      "build/eco/src/rtl/pewter_lane_accumulate.sv",
      "build/eco/src/rtl/pewter_lane_band.sv",
      "build/eco/src/rtl/pewter_lane_control.sv",
      "build/eco/src/rtl/pewter_lane_merge.sv",
      "build/eco/src/rtl/pewter_lane_saturate.sv",
      "build/eco/src/rtl/pewter_lane_stream.sv",
      "build/eco/src/rtl/pewter_lane_window.sv",
      "build/eco/src/rtl/pewter_ring.sv",
      "build/eco/src/rtl/pewter_ring_arbiter.sv",
      "build/eco/src/rtl/pewter_ring_bank.sv",
      "build/eco/src/rtl/pewter_ring_queue.sv",
      "build/eco/src/rtl/pewter_ring_return.sv",
      "build/eco/src/rtl/pewter_result_stage.sv",
      "build/eco/src/rtl/pewter_ttc.sv",
      "build/eco/src/tb/pewter_tb_pkg.sv",
      "build/eco/src/tb/pewter_ttc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_ingest",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=allmatch +seed=1",
      "+test=window +seed=1",
      "+test=dump_arrival +seed=1",
      "+test=evict +seed=1",
      "+test=drops +seed=1",
      "+test=backpressure +seed=1",
      "+test=csr +seed=1",
      "+test=core_reset +seed=1",
      "+test=lite_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=case +case=mixed"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/pewter_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pewter_ingest.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
