{
  "top": "scd_strip",
  "files": ["build/eco3/rtl/scd_strip.v", "build/eco3/rtl/scd_dem_ring.v", "build/eco3/rtl/scd_bist_collar.v", "build/eco3/rtl/scd_horizon.v", "build/eco3/rtl/scd_lane.v",
            "build/eco3/rtl/scd_illum.v", "build/eco3/rtl/scd_row_copy.v", "build/eco3/rtl/scd_recip.v", "build/eco3/rtl/scd_classify.v", "build/eco3/rtl/scd_sram.v",
            "build/eco3/rtl/scd_clkgate.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "scd_tb",
    "files": ["build/eco3/rtl/scd.v", "build/eco3/rtl/scd_axi_regs.v", "build/eco3/rtl/scd_dem_loader.v", "build/eco3/rtl/scd_egress.v", "build/eco3/rtl/scd_host_cmd.v",
              "build/eco3/rtl/scd_ingress.v", "build/eco3/rtl/scd_mbist.v", "build/eco3/rtl/scd_reset_pipe.v", "build/eco3/rtl/scd_reset_sync.v", "build/eco3/rtl/scd_sun_seq.v",
              "build/eco3/rtl/scd_sync.v", "build/eco3/rtl/scd_tag_fifo.v", "build/eco3/rtl/scd_tap.v", "build/eco3/model/scd_model_pkg.sv", "build/eco3/tb/scd_tb.sv"],
    "inc": ["build/eco3/tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_strip0",
    "plusargs": ["+test=workload", "+test=sweep", "+test=scene", "+test=mbist", "+test=reset_clk", "+test=errors", "+test=saturation"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/model/scd_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/scd_strip/config.mk", "sdc": ["constraints/scd_strip.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
