{
  "top": "scd",
  "files": ["build/eco3/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "aclk", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "scd_tb",
    "files": ["build/eco3/model/scd_model_pkg.sv", "build/eco3/tb/scd_tb.sv"],
    "inc": ["build/eco3/tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=sweep", "+test=scene", "+test=sun", "+test=mbist", "+test=reset_clk",
                 "+test=reset_axi", "+test=reset_tap", "+test=reset_min +seed=1", "+test=reset_min +seed=2", "+test=errors",
                 "+test=saturation"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/model/scd_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "scd_strip"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/scd/config.mk", "sdc": ["constraints/scd.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
