{
  "top": "divrx",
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
    "rtl/comb/divrx_comb.sv",
    "rtl/lib/divrx_sync2.sv",
    "rtl/lib/divrx_reset_sync.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "fec_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "divrx_tb",
    "files": [
      "tb/divrx_tb_pkg.sv",
      "tb/divrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=config +seed=3",
      "+test=vectors +seed=4",
      "+test=core_reset +seed=5",
      "+test=fec_reset +seed=6",
      "+test=both_reset +seed=7",
      "+test=mark +seed=8",
      "+test=both_reset +seed=9",
      "+test=core_reset +seed=10",
      "+test=closing +seed=12",
      "+test=buffer_window +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/divrx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "divrx_comb"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/divrx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
