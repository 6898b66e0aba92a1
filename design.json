{
  "top": "lawu_jdd",
  "files": [
    "rtl/lawu_jdd_pkg.sv",
    "rtl/acs_radix4.sv",
    "rtl/app_regfile.sv",
    "rtl/axi_regs.sv",
    "rtl/bank_arbiter.sv",
    "rtl/branch_metric.sv",
    "rtl/clock_gate.sv",
    "rtl/detector.sv",
    "rtl/detector_control.sv",
    "rtl/expected_values.sv",
    "rtl/extrinsic_arbiter.sv",
    "rtl/first_pass_packer.sv",
    "rtl/ingest.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/lawu_jdd.sv",
    "rtl/layer_sequencer.sv",
    "rtl/llr_unit.sv",
    "rtl/merge_engine.sv",
    "rtl/message_control.sv",
    "rtl/output_stage.sv",
    "rtl/prior_window.sv",
    "rtl/q_delay_line.sv",
    "rtl/regs_core.sv",
    "rtl/rotator.sv",
    "rtl/sample_window.sv",
    "rtl/scheduler.sv",
    "rtl/scoreboard.sv",
    "rtl/skid_buffer.sv",
    "rtl/slot_control.sv",
    "rtl/sram_1r1w.sv",
    "rtl/sram_1rw.sv",
    "rtl/sync_2ff.sv",
    "rtl/turbo_feeder.sv",
    "rtl/turbo_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lawu_jdd_tb",
    "files": [
      "tb/lawu_jdd_bench.sv",
      "tb/lawu_jdd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=overrun,stall",
      "+test=gaps,flush_edge",
      "+test=cut",
      "+test=targets,commit_busy",
      "+test=idle",
      "+test=saturate,stall_short,stall_sixteen,stall_ring,stall_drop,stall_mixed",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=drains"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jdd.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
