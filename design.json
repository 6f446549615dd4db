{
  "top": "melaleuca_ipt",
  "files": [
    "rtl/melaleuca_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/pipe_reg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/link_in.sv",
    "rtl/event_buffer.sv",
    "rtl/replay.sv",
    "rtl/sram_beamspot.sv",
    "rtl/sram_likelihood.sv",
    "rtl/compressor_4to2.sv",
    "rtl/compressor_tree.sv",
    "rtl/booth_rows.sv",
    "rtl/prefix_adder.sv",
    "rtl/leading_one.sv",
    "rtl/lane.sv",
    "rtl/sorter.sv",
    "rtl/combiner.sv",
    "rtl/result_out.sv",
    "rtl/table_port.sv",
    "rtl/ahb_slave.sv",
    "rtl/melaleuca_ipt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "melaleuca_ipt_tb",
    "files": [
      "tb/melaleuca_ipt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +idle=16",
      "+test=workload +case=workload +idle=4",
      "+case=cones +idle=burst",
      "+case=saturation",
      "+case=overflow +idle=4",
      "+case=vertex",
      "+case=ranges +idle=4",
      "+case=halt",
      "+case=halt +idle=4",
      "+case=reset_clk +idle=burst",
      "+case=reset_ahb",
      "+test=async"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/melaleuca_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fahmy, Computer Arithmetic: The big summation"
    ]
  }
}
