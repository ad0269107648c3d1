{
  "top": "vp8_me",
  "files": [
    "build/clamp/rtl/clock_gate.v",
    "build/clamp/rtl/me_apb_registers.v",
    "build/clamp/rtl/me_band_queue.v",
    "build/clamp/rtl/me_coarse_search.v",
    "build/clamp/rtl/me_command_receiver.v",
    "build/clamp/rtl/me_cost_lane.v",
    "build/clamp/rtl/me_decision.v",
    "build/clamp/rtl/me_frame_control.v",
    "build/clamp/rtl/me_held_list.v",
    "build/clamp/rtl/me_interp.v",
    "build/clamp/rtl/me_mv_rate.v",
    "build/clamp/rtl/me_predictor.v",
    "build/clamp/rtl/me_rate_constants.v",
    "build/clamp/rtl/me_result_format.v",
    "build/clamp/rtl/me_sad_array.v",
    "build/clamp/rtl/me_sequencer.v",
    "build/clamp/rtl/me_sixtap.v",
    "build/clamp/rtl/me_slot_tracker.v",
    "build/clamp/rtl/me_split_loop.v",
    "build/clamp/rtl/me_subpel_control.v",
    "build/clamp/rtl/me_tracker.v",
    "build/clamp/rtl/me_window.v",
    "build/clamp/rtl/me_window_align.v",
    "build/clamp/rtl/me_window_decimator.v",
    "build/clamp/rtl/me_window_groups.v",
    "build/clamp/rtl/me_window_reader.v",
    "build/clamp/rtl/reset_sync.v",
    "build/clamp/rtl/sram_1p_256x64.v",
    "build/clamp/rtl/sram_1p_64x64.v",
    "build/clamp/rtl/sram_2p_256x16.v",
    "build/clamp/rtl/sram_2p_256x32.v",
    "build/clamp/rtl/sync_2ff.v",
    "build/clamp/rtl/vp8_me.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vp8_me_tb",
    "files": [
      "tb/vp8_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=edges +seed=2",
      "+test=splits +seed=3",
      "+test=subpel +seed=4",
      "+test=neighbours +seed=11",
      "+test=early_strip +seed=5",
      "+test=config_late +seed=6",
      "+test=config_late +seed=7 +case=splits",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=config_late +seed=10 +case=eco_edges",
      "+test=edges +seed=11 +case=eco_off"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vp8_me_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vp8_me_func.sdc"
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