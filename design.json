{
  "top": "kielder_mra",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x64.v",
    "rtl/sram_256x128.v",
    "rtl/span_encode.v",
    "rtl/span_decode.v",
    "rtl/offset_below.v",
    "rtl/lowest_set_bit.v",
    "rtl/first_of_four.v",
    "rtl/seq_tracker.v",
    "rtl/request_window.v",
    "rtl/request_store.v",
    "rtl/address_generator.v",
    "rtl/region_table.v",
    "rtl/lookup_pipeline.v",
    "rtl/ingress.v",
    "rtl/qp_match.v",
    "rtl/config_unit.v",
    "rtl/descriptor_buffer.v",
    "rtl/egress.v",
    "rtl/mbist_controller.v",
    "rtl/jtag_tap.v",
    "rtl/kielder_mra.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kielder_mra_tb",
    "files": [
      "model/kielder_mra_model.sv",
      "tb/kielder_mra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=resets +verilator+rand+reset+2",
      "+test=review",
      "+test=mbist",
      "+test=mbist +ram_defect_address=77 +regfile_defect_address=21 +defect_bit=5",
      "+test=mbist +ram_defect_address=200 +regfile_defect_address=50 +defect_bit=40 +defect_value=0",
      "+test=handshake",
      "+test=bist_reset +ram_defect_address=77 +regfile_defect_address=21 +defect_bit=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kielder_mra_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}