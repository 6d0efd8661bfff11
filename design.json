{
  "top": "accordion_cal",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_input.sv",
    "rtl/lane_correct.sv",
    "rtl/lane_correlator.sv",
    "rtl/lane_accumulator.sv",
    "rtl/lane_update.sv",
    "rtl/lane_table.sv",
    "rtl/lane_regs.sv",
    "rtl/cal_lane.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_bridge.sv",
    "rtl/ctrl_regs.sv",
    "rtl/chop_gen.sv",
    "rtl/gain_ref.sv",
    "rtl/eq_core.sv",
    "rtl/eq_coef_table.sv",
    "rtl/eq_clamp.sv",
    "rtl/eq_bypass.sv",
    "rtl/out_stage.sv",
    "rtl/accordion_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_adc", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_adc_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "accordion_cal_tb",
    "files": ["tb/accordion_cal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=eqswitch",
      "+test=powercycle",
      "+test=profiles",
      "+test=regs",
      "+test=lag",
      "+test=idle",
      "+test=resets",
      "+test=windows",
      "+test=frame_end"
    ]
  },
  "spec": ["doc/plan.rst", "doc/interface.rst"],
  "model": "model/accordion.py",
  "macros": ["cal_lane", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/accordion_cal/config.mk", "sdc": ["constraints/accordion_cal_func.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
