{
  "top": "scd_strip",
  "files": ["rtl/scd_strip.v", "rtl/scd_dem_ring.v", "rtl/scd_bist_collar.v", "rtl/scd_horizon.v", "rtl/scd_lane.v",
            "rtl/scd_illum.v", "rtl/scd_row_copy.v", "rtl/scd_recip.v", "rtl/scd_classify.v", "rtl/scd_sram.v",
            "rtl/scd_clkgate.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "scd_tb",
    "files": ["rtl/scd.v", "rtl/scd_axi_regs.v", "rtl/scd_dem_loader.v", "rtl/scd_egress.v", "rtl/scd_host_cmd.v",
              "rtl/scd_ingress.v", "rtl/scd_mbist.v", "rtl/scd_reset_pipe.v", "rtl/scd_reset_sync.v", "rtl/scd_sun_seq.v",
              "rtl/scd_sync.v", "rtl/scd_tag_fifo.v", "rtl/scd_tap.v", "model/scd_model_pkg.sv", "tb/scd_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_strip0",
    "plusargs": ["+test=workload", "+test=sweep", "+test=scene", "+test=mbist", "+test=reset_clk", "+test=errors"]
  },
  "spec": "doc/specification.rst",
  "model": "model/scd_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/scd_strip/config.mk", "sdc": ["constraints/scd_strip.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
