{
  "top": "mdu",
  "files": [
    "rtl/mdu_pkg.sv",
    "rtl/mdu.sv",
    "rtl/mdu_src_in.sv",
    "rtl/mdu_cand_in.sv",
    "rtl/mdu_inter_cost.sv",
    "rtl/mdu_satd4.sv",
    "rtl/mdu_mv_pred.sv",
    "rtl/mdu_intra_search.sv",
    "rtl/mdu_intra_ref.sv",
    "rtl/mdu_intra_lane.sv",
    "rtl/mdu_xform_loop.sv",
    "rtl/mdu_fwd_transform8.sv",
    "rtl/mdu_inv_transform8.sv",
    "rtl/mdu_transpose8.sv",
    "rtl/mdu_quant.sv",
    "rtl/mdu_quant_factor.sv",
    "rtl/mdu_dequant.sv",
    "rtl/mdu_booth_multiply.sv",
    "rtl/mdu_recon.sv",
    "rtl/mdu_level_buffer.sv",
    "rtl/mdu_vlc_est.sv",
    "rtl/mdu_vlc_rom.sv",
    "rtl/mdu_decide.sv",
    "rtl/mdu_ent_out.sv",
    "rtl/mdu_rec_out.sv",
    "rtl/mdu_mb_ctrl.sv",
    "rtl/mdu_regs.sv",
    "rtl/mdu_reg_cdc.sv",
    "rtl/mdu_sram_64x64.sv",
    "rtl/mdu_sram_256x32.sv",
    "rtl/mdu_sram_256x64.sv",
    "rtl/mdu_clock_gate.sv",
    "rtl/mdu_sync.sv",
    "rtl/mdu_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "tb/mdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=intra_few",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=long_stalls",
      "+test=core_reset",
      "+test=core_reset_reg",
      "+test=reg_reset",
      "+test=settings",
      "+test=settings +case=neighbours",
      "+test=settings +case=near_ties",
      "+test=skip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_macroblock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}