{
  "top": "divrx_comb",
  "files": [
    "rtl/comb/divrx_comb_pkg.sv",
    "rtl/lib/divrx_clock_gate.sv",
    "rtl/lib/divrx_sram_2p.sv",
    "rtl/lib/divrx_bist_ctrl.sv",
    "rtl/lib/divrx_bist_stage.sv",
    "rtl/comb/divrx_comb_input.sv",
    "rtl/comb/divrx_comb_config.sv",
    "rtl/comb/divrx_comb_weight.sv",
    "rtl/comb/divrx_comb_address.sv",
    "rtl/comb/divrx_comb_crossbar.sv",
    "rtl/comb/divrx_comb_rmw.sv",
    "rtl/comb/divrx_sum_bank.sv",
    "rtl/comb/divrx_comb_sweep.sv",
    "rtl/comb/divrx_comb_readout.sv",
    "rtl/comb/divrx_comb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "divrx_comb_tb",
    "files": [
      "tb/divrx_comb_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=forward +seed=1",
      "+test=groups +seed=2",
      "+test=config +seed=3",
      "+test=reset +seed=4",
      "+test=forward +seed=5",
      "+test=groups +seed=6",
      "+test=config +seed=7",
      "+test=reset +seed=8",
      "+test=bist +seed=9",
      "+test=bist_modes +seed=10",
      "+test=bist_abort +seed=11",
      "+test=bist_scan +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/divrx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/comb/settings.tcl",
    "sdc": [
      "constraints/divrx_comb.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
