{
  "top": "bpc_top",
  "files": [
    "rtl/bpc_clock_gate.sv",
    "rtl/bpc_sram_2p_512x32.sv",
    "rtl/bpc_sram_1p_64x64.sv",
    "rtl/bpc_sram_1p_256x32.sv",
    "rtl/bpc_timebase.sv",
    "rtl/bpc_row_buffer.sv",
    "rtl/bpc_window.sv",
    "rtl/bpc_phase_slot.sv",
    "rtl/bpc_fetch.sv",
    "rtl/bpc_interpolator.sv",
    "rtl/bpc_quad.sv",
    "rtl/bpc_sync.sv",
    "rtl/bpc_reset_sync.sv",
    "rtl/bpc_front_end.sv",
    "rtl/bpc_position_capture.sv",
    "rtl/bpc_sample_sync.sv",
    "rtl/bpc_booth_rows.sv",
    "rtl/bpc_predictor.sv",
    "rtl/bpc_accumulators.sv",
    "rtl/bpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pos_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pos_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpc_tb",
    "files": [
      "tb/bpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=sweep",
      "+test=segments",
      "+test=limits",
      "+test=gaps",
      "+test=position +then=tests/cases/long_silence",
      "+test=writes",
      "+test=latency",
      "+test=core_reset +then=tests/cases/long_gap",
      "+test=pos_reset +then=tests/cases/lost_sample",
      "+test=loop_gain +then=tests/cases/beam_off"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "bpc_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bpc_top/setup.tcl",
    "sdc": [
      "constraints/bpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
