{
  "top": "orrisroot_tbm",
  "files": [
    "rtl/tbm_pkg.sv",
    "rtl/orrisroot_tbm.sv",
    "rtl/tbm_clock_gate.sv",
    "rtl/tbm_descriptor_queues.sv",
    "rtl/tbm_ingress.sv",
    "rtl/tbm_lane_shifter.sv",
    "rtl/tbm_output_buffer.sv",
    "rtl/tbm_packer_lane.sv",
    "rtl/tbm_prioritization.sv",
    "rtl/tbm_priority_sort.sv",
    "rtl/tbm_refill.sv",
    "rtl/tbm_register_port.sv",
    "rtl/tbm_reset_sync.sv",
    "rtl/tbm_segment_store.sv",
    "rtl/tbm_sram_256x128.sv",
    "rtl/tbm_sram_256x64.sv",
    "rtl/tbm_sram_64x256.sv",
    "rtl/tbm_status.sv",
    "rtl/tbm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9042245,
      "target_ns": 0.9042245
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbm_tb",
    "files": [
      "model/tbm_model_pkg.sv",
      "tb/tbm_tb_pkg.sv",
      "tb/tbm_ports_if.sv",
      "tb/tbm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=reg_reset,reg_across_reset",
      "+test=reset_length +seed=3",
      "+test=backpressure +seed=5",
      "+test=drops,room_free",
      "+test=lcp",
      "+test=split,pair_rounds",
      "+test=layout",
      "+test=descriptors,lane_rate",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tbm_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orrisroot_tbm/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_small_lane_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
