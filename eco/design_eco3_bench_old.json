{
  "top": "rainfall_hdp",
  "files": [
    "build/eco3/src/rtl/sync_cell.v",
    "build/eco3/src/rtl/clock_gate.v",
    "build/eco3/src/rtl/bank_ram.v",
    "build/eco3/src/rtl/walk_ram.v",
    "build/eco3/src/rtl/hist_link_rx.v",
    "build/eco3/src/rtl/packet_parser.v",
    "build/eco3/src/rtl/fill_writer.v",
    "build/eco3/src/rtl/bank_manager.v",
    "build/eco3/src/rtl/bank_xbar.v",
    "build/eco3/src/rtl/first_pass.v",
    "build/eco3/src/rtl/subtract_loop.v",
    "build/eco3/src/rtl/matched_filter.v",
    "build/eco3/src/rtl/os_cfar.v",
    "build/eco3/src/rtl/peak_select.v",
    "build/eco3/src/rtl/detect_pipe.v",
    "build/eco3/src/rtl/seq_divider.v",
    "build/eco3/src/rtl/fit_unit.v",
    "build/eco3/src/rtl/config_regs.v",
    "build/eco3/src/rtl/record_out.v",
    "build/eco3/src/rtl/rainfall_hdp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.9,
      "target_ns": 11.9
    },
    {
      "port": "clk_hist",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hist_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rainfall_hdp_tb",
    "files": [
      "build/eco1/src/tb/rainfall_hdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases/t12",
      "+test=reset_core +cases=build/eco1/src/tests/cases/t12",
      "+test=reset_hist +cases=build/eco1/src/tests/cases/t12",
      "+test=backpressure +seed=1 +cases=build/eco1/src/tests/cases/t12",
      "+test=backpressure +seed=2 +cases=build/eco1/src/tests/cases/t12",
      "+test=barrier +cases=build/eco1/src/tests/cases/t12",
      "+test=malformed +cases=build/eco1/src/tests/cases/t12",
      "+test=edges +cases=build/eco1/src/tests/cases/t12",
      "+test=hidden +cases=build/eco1/src/tests/cases/t12",
      "+test=alternate +cases=build/eco1/src/tests/cases/t12",
      "+test=nowalk +cases=build/eco1/src/tests/cases/t12",
      "+test=queue +cases=build/eco1/src/tests/cases/t12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/hdp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_histogram",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
