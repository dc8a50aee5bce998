{
  "top": "scd_strip",
  "files": ["build/l2/rtl/scd_strip.v", "build/l2/rtl/scd_dem_ring.v", "build/l2/rtl/scd_bist_collar.v", "build/l2/rtl/scd_horizon.v", "build/l2/rtl/scd_lane.v",
            "build/l2/rtl/scd_illum.v", "build/l2/rtl/scd_row_copy.v", "build/l2/rtl/scd_recip.v", "build/l2/rtl/scd_classify.v", "build/l2/rtl/scd_sram.v",
            "build/l2/rtl/scd_clkgate.v"],
  "inc": ["build/l2/rtl"],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "scd_tb",
    "files": ["build/l2/rtl/scd.v", "build/l2/rtl/scd_axi_regs.v", "build/l2/rtl/scd_dem_loader.v", "build/l2/rtl/scd_egress.v", "build/l2/rtl/scd_host_cmd.v",
              "build/l2/rtl/scd_ingress.v", "build/l2/rtl/scd_mbist.v", "build/l2/rtl/scd_reset_pipe.v", "build/l2/rtl/scd_reset_sync.v", "build/l2/rtl/scd_sun_seq.v",
              "build/l2/rtl/scd_sync.v", "build/l2/rtl/scd_tag_fifo.v", "build/l2/rtl/scd_tap.v", "build/l2/model/scd_model_pkg.sv", "build/l2/tb/scd_tb.sv"],
    "inc": ["build/l2/tb", "build/l2/rtl"],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_strip0",
    "plusargs": ["+test=workload", "+test=sweep", "+test=scene", "+test=mbist", "+test=reset_clk", "+test=errors", "+test=saturation"]
  },
  "spec": "doc/specification.rst",
  "model": "build/l2/model/scd_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/scd_strip/config.mk", "sdc": ["constraints/scd_strip.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
