{
  "top": "rainfall_hdp",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/tie_cell.v",
    "rtl/bank_ram.v",
    "rtl/walk_ram.v",
    "rtl/hist_link_rx.v",
    "rtl/packet_parser.v",
    "rtl/fill_writer.v",
    "rtl/bank_manager.v",
    "rtl/bank_xbar.v",
    "rtl/first_pass.v",
    "rtl/subtract_loop.v",
    "rtl/matched_filter.v",
    "rtl/os_cfar.v",
    "rtl/peak_select.v",
    "rtl/detect_pipe.v",
    "rtl/seq_divider.v",
    "rtl/fit_unit.v",
    "rtl/config_regs.v",
    "rtl/record_out.v",
    "rtl/rainfall_hdp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.2,
      "target_ns": 10.2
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
      "tb/rainfall_hdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_hist",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=barrier",
      "+test=malformed",
      "+test=edges",
      "+test=hidden",
      "+test=alternate",
      "+test=nowalk",
      "+test=queue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdp_model.py",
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
