{
  "top": "pewter_ingest",
  "files": [
    "rtl/pewter_pkg.sv",
    "rtl/pewter_clock_gate.sv",
    "rtl/pewter_clock_mux.sv",
    "rtl/pewter_clock_phase.sv",
    "rtl/pewter_reset_sync.sv",
    "rtl/pewter_sram_256x64.sv",
    "rtl/pewter_sram_256x32.sv",
    "rtl/pewter_sram_64x28.sv",
    "rtl/pewter_ingest.sv",
    "rtl/pewter_ingest_directory.sv",
    "rtl/pewter_ingest_packer.sv",
    "build/eco/src/rtl/pewter_ingest_receive.sv",
    "rtl/pewter_ingest_registers.sv",
    "rtl/pewter_ingest_sequencer.sv",
    "rtl/pewter_ingest_sums.sv"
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
      "rtl/pewter_lane.sv",
      "rtl/pewter_lane_accumulate.sv",
      "rtl/pewter_lane_band.sv",
      "rtl/pewter_lane_control.sv",
      "rtl/pewter_lane_merge.sv",
      "rtl/pewter_lane_saturate.sv",
      "rtl/pewter_lane_stream.sv",
      "rtl/pewter_lane_window.sv",
      "rtl/pewter_ring.sv",
      "rtl/pewter_ring_arbiter.sv",
      "rtl/pewter_ring_bank.sv",
      "rtl/pewter_ring_queue.sv",
      "rtl/pewter_ring_return.sv",
      "rtl/pewter_result_stage.sv",
      "rtl/pewter_ttc.sv",
      "tb/pewter_tb_pkg.sv",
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
      "constraints/pewter_ingest.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
