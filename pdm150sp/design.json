{
  "top": "pdm",
  "files": [
    "rtl/pdm_pkg.sv",
    "rtl/ck_gate.sv",
    "rtl/ck_mux2.sv",
    "rtl/cdc_sync2.sv",
    "rtl/rst_sync.sv",
    "pdm150sp/rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/pdm_input.sv",
    "pdm150sp/rtl/pdm_store.sv",
    "pdm150/rtl/pdm_cmul.sv",
    "rtl/pdm_accum.sv",
    "rtl/pdm_norm.sv",
    "pdm150/rtl/pdm_cordic.sv",
    "rtl/pdm_unwrap.sv",
    "rtl/pdm_outbuf.sv",
    "pdm150sp/rtl/pdm_regs.sv",
    "rtl/pdm_cfg_rx.sv",
    "pdm150/rtl/pdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_cfg",  "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pdm_tb",
    "files": ["model/pdm_model.sv", "tb/pdm_tb_pkg.sv", "tb/pdm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=rounding",
      "+test=segments",
      "+test=cordic",
      "+test=malformed",
      "+test=landing",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=concurrency"
    ],
    "timescale": "1ns/1ps"
  },

  "spec": "doc/plan.rst",
  "model": "model/pdm_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "pdm150sp/config.mk", "sdc": ["pdm150/constraints/pdm_flow.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
