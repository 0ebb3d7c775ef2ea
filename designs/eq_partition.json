{
  "top": "eq_partition",
  "files": [
    "rtl/rewa_pkg.sv",
    "rtl/common/*.sv",
    "rtl/partition/partition_pkg.sv",
    "rtl/partition/channel_ram.sv",
    "rtl/partition/channel_store.sv",
    "rtl/partition/eq_partition.sv",
    "rtl/partition/inverse_store.sv",
    "rtl/partition/llr_release.sv",
    "rtl/partition/load_buffer.sv",
    "rtl/partition/mac_array.sv",
    "rtl/partition/mac_lane.sv",
    "rtl/partition/mbist_engine.sv",
    "rtl/partition/partition_registers.sv",
    "rtl/partition/reciprocal.sv",
    "rtl/partition/refine_unit.sv",
    "rtl/partition/slicer_demapper.sv",
    "rtl/partition/store_ram.sv",
    "rtl/partition/tone_intake.sv",
    "rtl/partition/tone_sequencer.sv",
    "rtl/partition/vector_store.sv",
    "rtl/top/ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "ring_clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rewa_tb",
    "files": [
      "rtl/top/channel_ingress.sv",
      "rtl/top/llr_egress.sv",
      "rtl/top/mbist_control.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/rewa_eq.sv",
      "rtl/top/spine_stage.sv",
      "rtl/top/tap_controller.sv",
      "rtl/top/tone_ingress.sv",
      "rtl/top/top_registers.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=loads",
      "+test=registers",
      "+test=mbist",
      "+test=errors",
      "+test=settings",
      "+test=reset_access",
      "+test=saturation",
      "+test=holds",
      "+test=restarts",
      "+test=overload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rewa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_partition/config.mk",
    "sdc": [
      "constraints/eq_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tones_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
