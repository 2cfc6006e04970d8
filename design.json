{
  "top": "psm",
  "files": [
    "rtl/psm_pkg.sv",
    "rtl/psm_sram_2p.sv",
    "rtl/psm_sram_1p.sv",
    "rtl/psm_clock_gate.sv",
    "rtl/psm_sync.sv",
    "rtl/psm_reset_sync.sv",
    "rtl/psm_ingest.sv",
    "rtl/psm_fft_twiddle.sv",
    "rtl/psm_fft_rotator.sv",
    "rtl/psm_fft_stage.sv",
    "rtl/psm_fft_stage_1p.sv",
    "rtl/psm_fft_stage_2p.sv",
    "rtl/psm_fft.sv",
    "rtl/psm_window.sv",
    "rtl/psm_magnitude.sv",
    "rtl/psm_masks.sv",
    "rtl/psm_hist_ctrl.sv",
    "rtl/psm_hist_clear.sv",
    "rtl/psm_hist_sweep.sv",
    "rtl/psm_hist_pipe.sv",
    "rtl/psm_hist.sv",
    "rtl/psm_readout.sv",
    "rtl/psm_ring_node.sv",
    "rtl/psm_cdc_handshake.sv",
    "rtl/psm_cfg_cdc.sv",
    "rtl/psm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psm_tb",
    "files": ["tb/psm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_frame +verilator+rand+reset+2 +verilator+seed+11",
      "+test=mask_edges",
      "+test=saturate_decay",
      "+test=same_word",
      "+test=clear_mid",
      "+test=stalls_rearm +seed=2",
      "+test=strobe_window +seed=3",
      "+test=ring_b2b",
      "+test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_ring +seed=5 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/psm_func_122mhz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}