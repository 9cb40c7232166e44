{
  "top": "divrx",
  "files": [
    "build/divrx_eco/src/rtl/comb/divrx_comb_pkg.sv",
    "build/divrx_eco/src/rtl/lib/divrx_clock_gate.sv",
    "build/divrx_eco/src/rtl/lib/divrx_sram_2p.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_input.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_config.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_weight.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_address.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_crossbar.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_rmw.sv",
    "build/divrx_eco/src/rtl/comb/divrx_sum_bank.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_sweep.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb_readout.sv",
    "build/divrx_eco/src/rtl/comb/divrx_comb.sv",
    "build/divrx_eco/src/rtl/lib/divrx_sync2.sv",
    "build/divrx_eco/src/rtl/lib/divrx_reset_sync.sv",
    "build/divrx_eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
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
      "build/divrx_eco/src/tb/divrx_tb_pkg.sv",
      "build/divrx_eco/src/tb/divrx_tb.sv"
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
