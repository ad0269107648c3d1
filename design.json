{
  "top": "vp8_me",
  "files": [
    "rtl/clock_gate.v",
    "rtl/me_apb_registers.v",
    "rtl/me_band_queue.v",
    "rtl/me_coarse_search.v",
    "rtl/me_command_receiver.v",
    "rtl/me_cost_lane.v",
    "rtl/me_decision.v",
    "rtl/me_frame_control.v",
    "rtl/me_held_list.v",
    "rtl/me_interp.v",
    "rtl/me_mv_rate.v",
    "rtl/me_predictor.v",
    "rtl/me_rate_constants.v",
    "rtl/me_result_format.v",
    "rtl/me_sad_array.v",
    "rtl/me_sequencer.v",
    "rtl/me_sixtap.v",
    "rtl/me_slot_tracker.v",
    "rtl/me_split_loop.v",
    "rtl/me_subpel_control.v",
    "rtl/me_tracker.v",
    "rtl/me_window.v",
    "rtl/me_window_align.v",
    "rtl/me_window_decimator.v",
    "rtl/me_window_groups.v",
    "rtl/me_window_reader.v",
    "rtl/reset_sync.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_1p_64x64.v",
    "rtl/sram_2p_256x16.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sync_2ff.v",
    "rtl/vp8_me.v"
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
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=interface_rules +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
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