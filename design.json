{
  "top": "hessian_bdet",
  "files": [
    "rtl/hessian_bdet_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "pix_clk",  "period_ns": 10.0,  "target_ns": 10.0},
    {"port": "hclk",     "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pix_rst_n",   "active": "low", "sync": false},
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "hessian_bdet_tb",
    "files": ["tb/hessian_bdet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdet_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
