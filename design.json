{
  "top": "hessian_bdet",
  "files": [
    "rtl/hessian_bdet_pkg.sv",
    "rtl/accum.sv",
    "rtl/async_fifo.sv",
    "rtl/blemish_fifo.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/event_out.sv",
    "rtl/hessian_bdet.sv",
    "rtl/input_stage.sv",
    "rtl/label_line_port.sv",
    "rtl/label_pass.sv",
    "rtl/label_pass_core.sv",
    "rtl/label_state.sv",
    "rtl/label_supply.sv",
    "rtl/label_table.sv",
    "rtl/labeler.sv",
    "rtl/line_area.sv",
    "rtl/line_delay.sv",
    "rtl/masker.sv",
    "rtl/merge_map.sv",
    "rtl/morph.sv",
    "rtl/morph_combine.sv",
    "rtl/morph_sleep.sv",
    "rtl/pix_receiver.sv",
    "rtl/record_out.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/row_unit.sv",
    "rtl/run_queue.sv",
    "rtl/run_walker.sv",
    "rtl/sram_line.sv",
    "rtl/sram_table.sv",
    "rtl/sync_bits.sv",
    "rtl/threshold.sv",
    "rtl/upper_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hessian_bdet_tb",
    "files": [
      "tb/hessian_bdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=idle",
      "+test=resets +verilator+rand+reset+2",
      "+test=lists",
      "+test=gaps",
      "+test=labels",
      "+test=widths",
      "+test=merges",
      "+test=records",
      "+test=ahb",
      "+test=areas"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bdet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
