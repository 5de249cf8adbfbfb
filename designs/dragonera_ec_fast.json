{
  "top": "dragonera_ec",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/ec_apb.sv",
    "rtl/ec_bin.sv",
    "rtl/ec_bin_datapath.sv",
    "rtl/ec_bin_dot.sv",
    "rtl/ec_bin_mul.sv",
    "rtl/ec_bin_recip.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_clock_or.sv",
    "rtl/ec_dec.sv",
    "rtl/ec_occ.sv",
    "rtl/ec_pclk_tm.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_seq.sv",
    "rtl/ec_seq_init.sv",
    "rtl/ec_seq_load.sv",
    "rtl/ec_seq_start.sv",
    "rtl/ec_spare_group.sv",
    "rtl/ec_sram_1p_256x32.sv",
    "rtl/ec_sram_1p_512x64.sv",
    "rtl/ec_sram_2p_256x16.sv",
    "rtl/ec_sram_2p_256x32.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_sync_event.sv",
    "rtl/ec_tf.sv",
    "rtl/ec_tf_bank_map.sv",
    "rtl/ec_tf_butterfly.sv",
    "rtl/ec_tf_schedule.sv",
    "rtl/ec_tf_twiddle.sv",
    "rtl/ec_ups.sv",
    "rtl/ec_ups_rx.sv",
    "rtl/dragonera_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 7.576,
      "target_ns": 7.576
    },
    {
      "port": "rx_clk",
      "period_ns": 9.470,
      "target_ns": 9.470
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
    "files": [
      "tb/ec_tb_pkg.sv",
      "tb/dragonera_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=nyquist +verilator+rand+reset+2",
      "+test=config +verilator+rand+reset+2",
      "+test=drift +rx_ppm=10000 +seed=2",
      "+test=drift +rx_ppm=-10000 +seed=3",
      "+test=reset_sym +seed=4 +repeats=72 +verilator+rand+reset+2",
      "+test=reset_rx +seed=5 +repeats=18 +watchdog_us=4000 +verilator+rand+reset+2",
      "+test=reset_pclk +seed=6 +repeats=72 +verilator+rand+reset+2",
      "+test=scan +seed=7 +repeats=8 +verilator+rand+reset+2",
      "+test=apb",
      "+test=collide +seed=8"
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
      "constraints/fast/func.sdc",
      "constraints/fast/shift.sdc",
      "constraints/fast/capture.sdc"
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
