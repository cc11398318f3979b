{
  "top": "triangulum",
  "files": [
    "rtl/triangulum_pkg.sv",
    "rtl/alarm_control.sv",
    "rtl/bfp_scaler.sv",
    "rtl/block_sequencer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_banks.sv",
    "rtl/complex_multiplier.sv",
    "rtl/estimate_prefetch.sv",
    "rtl/fft_address.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/history_banks.sv",
    "rtl/mac_booth_multiplier.sv",
    "rtl/mac_complex_multiplier.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_pass.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_segment.sv",
    "rtl/sample_path.sv",
    "rtl/sample_queue.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/stability_monitor.sv",
    "rtl/step_normalizer.sv",
    "rtl/sync_2ff.sv",
    "rtl/triangulum.sv",
    "rtl/triangulum_core.sv",
    "rtl/twiddle_rom.sv",
    "rtl/working_banks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_n",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "triangulum_tb",
    "files": [
      "tb/ring_agent.sv",
      "tb/triangulum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_n",
      "+test=handover",
      "+test=resets",
      "+test=reset_min",
      "+test=ring",
      "+test=saturation",
      "+test=alarm",
      "+test=latency",
      "+test=pairing",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/triangulum_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_w.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
