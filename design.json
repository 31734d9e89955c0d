{
  "top": "mlsd",
  "files": [
    "rtl/acs_unit.sv",
    "rtl/branch_metric_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/decision_port.sv",
    "rtl/mlsd.sv",
    "rtl/packet_sequencer.sv",
    "rtl/path_metric_array.sv",
    "rtl/reference_builder.sv",
    "rtl/reference_store.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sample_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/survivor_memory.sv",
    "rtl/sync_bit.sv",
    "rtl/traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.19,
      "target_ns": 1.19
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/AO22x1_ASAP7_75t_R.sv",
      "tb/macros/INVx1_ASAP7_75t_R.sv",
      "tb/mlsd_tb_pkg.sv",
      "tb/mlsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=b2b512",
      "+test=clipped",
      "+test=estimate_errors",
      "+test=overflow",
      "+test=holdoff +then=stall_release",
      "+test=core_reset +then=sram_test_mode",
      "+test=ring +then=table_period",
      "+test=ring_reset",
      "+test=metric_shift",
      "+test=gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mlsd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Implementation of Viterbi Decoder",
      "Performance Test of Viterbi Decoder for Wideband CDMA System"
    ]
  }
}
