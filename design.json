{
  "top": "dragonera_ec",
  "files": [
    "rtl/ec_sram_2p_256x32.sv",
    "rtl/ec_sram_1p_512x64.sv",
    "rtl/ec_sram_1p_256x32.sv",
    "rtl/ec_sram_2p_256x16.sv",
    "rtl/dragonera_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "sym_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dragonera_ec_tb",
    "files": ["tb/ec_tb_pkg.sv", "tb/dragonera_ec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=nyquist",
      "+test=drift +rx_ppm=10000 +seed=2",
      "+test=drift +rx_ppm=-10000 +seed=3",
      "+test=reset_sym +seed=4",
      "+test=reset_rx +seed=5",
      "+test=reset_pclk +seed=6",
      "+test=reset_all +seed=7 +verilator+rand+reset+2",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
