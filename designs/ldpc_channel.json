{
  "top": "ldpc_channel",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_1r1w_64x64.sv",
    "rtl/ram_1r1w_128x64.sv",
    "rtl/ram_1rw_256x32.sv",
    "rtl/table_builder.sv",
    "rtl/llr_mapper.sv",
    "rtl/mbist_port.sv",
    "rtl/channel_regs.sv",
    "rtl/circulant_shifter.sv",
    "rtl/min_finder.sv",
    "rtl/layer_decoder.sv",
    "rtl/syndrome_unit.sv",
    "rtl/decision_output.sv",
    "rtl/decode_scheduler.sv",
    "rtl/ldpc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ldpc_channel_tb",
    "files": [
      "tb/ldpc_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=retry",
      "+test=backpressure",
      "+test=tables",
      "+test=iterlimit",
      "+test=resets",
      "+test=mbist",
      "+test=onecheck"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel/settings.tcl",
    "sdc": [
      "constraints/ldpc_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
