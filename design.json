{
  "top": "marfa_corr",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/corr_lane.sv",
    "rtl/pass_seq.sv",
    "rtl/code_fetch.sv",
    "rtl/smp_buffer.sv",
    "rtl/dump_out.sv",
    "rtl/host_if.sv",
    "rtl/spec_mul.sv",
    "rtl/marfa_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marfa_corr_tb",
    "files": [
      "tb/marfa_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/sample_source.sv",
      "tb/dump_sink.sv",
      "tb/fft_source.sv",
      "tb/product_checker.sv",
      "tb/marfa_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=codewrap",
      "+test=state_writes",
      "+test=backpressure",
      "+test=overrun",
      "+test=search",
      "+test=host"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracking.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MBOC tracking algorithms survey"
    ]
  }
}
