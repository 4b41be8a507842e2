{
  "top": "pewter_ingest",
  "files": [
    "build/1200_lp/src/rtl/pewter_pkg.sv",
    "build/1200_lp/src/rtl/pewter_clock_gate.sv",
    "build/1200_lp/src/rtl/pewter_clock_mux.sv",
    "build/1200_lp/src/rtl/pewter_clock_phase.sv",
    "build/1200_lp/src/rtl/pewter_reset_sync.sv",
    "build/1200_lp/src/rtl/pewter_sram_256x64.sv",
    "build/1200_lp/src/rtl/pewter_sram_256x32.sv",
    "build/1200_lp/src/rtl/pewter_sram_64x28.sv",
    "build/1200_lp/src/rtl/pewter_ingest.sv",
    "build/1200_lp/src/rtl/pewter_ingest_directory.sv",
    "build/1200_lp/src/rtl/pewter_ingest_packer.sv",
    "build/1200_lp/src/rtl/pewter_ingest_receive.sv",
    "build/1200_lp/src/rtl/pewter_ingest_registers.sv",
    "build/1200_lp/src/rtl/pewter_ingest_sequencer.sv",
    "build/1200_lp/src/rtl/pewter_ingest_sums.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "lite_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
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
      "build/1200_lp/src/rtl/pewter_lane.sv",
      "build/1200_lp/src/rtl/pewter_lane_accumulate.sv",
      "build/1200_lp/src/rtl/pewter_lane_band.sv",
      "build/1200_lp/src/rtl/pewter_lane_control.sv",
      "build/1200_lp/src/rtl/pewter_lane_merge.sv",
      "build/1200_lp/src/rtl/pewter_lane_saturate.sv",
      "build/1200_lp/src/rtl/pewter_lane_stream.sv",
      "build/1200_lp/src/rtl/pewter_lane_window.sv",
      "build/1200_lp/src/rtl/pewter_ring.sv",
      "build/1200_lp/src/rtl/pewter_ring_arbiter.sv",
      "build/1200_lp/src/rtl/pewter_ring_bank.sv",
      "build/1200_lp/src/rtl/pewter_ring_queue.sv",
      "build/1200_lp/src/rtl/pewter_ring_return.sv",
      "build/1200_lp/src/rtl/pewter_result_stage.sv",
      "build/1200_lp/src/rtl/pewter_ttc.sv",
      "tb/pewter_tb_pkg.sv",
      "build/1200_lp/src/tb/pewter_ttc_tb.sv"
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
  "model": "model/pewter_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/1200/pewter_ingest.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
