{
  "top": "vp8_me",
  "files": [
    "build/v1.1/clamp/rtl/clock_gate.v",
    "build/v1.1/clamp/rtl/me_apb_registers.v",
    "build/v1.1/clamp/rtl/me_band_queue.v",
    "build/v1.1/clamp/rtl/me_coarse_search.v",
    "build/v1.1/clamp/rtl/me_command_receiver.v",
    "build/v1.1/clamp/rtl/me_cost_lane.v",
    "build/v1.1/clamp/rtl/me_decision.v",
    "build/v1.1/clamp/rtl/me_frame_control.v",
    "build/v1.1/clamp/rtl/me_held_list.v",
    "build/v1.1/clamp/rtl/me_interp.v",
    "build/v1.1/clamp/rtl/me_mv_rate.v",
    "build/v1.1/clamp/rtl/me_predictor.v",
    "build/v1.1/clamp/rtl/me_rate_constants.v",
    "build/v1.1/clamp/rtl/me_result_format.v",
    "build/v1.1/clamp/rtl/me_sad_array.v",
    "build/v1.1/clamp/rtl/me_sequencer.v",
    "build/v1.1/clamp/rtl/me_sixtap.v",
    "build/v1.1/clamp/rtl/me_slot_tracker.v",
    "build/v1.1/clamp/rtl/me_split_loop.v",
    "build/v1.1/clamp/rtl/me_subpel_control.v",
    "build/v1.1/clamp/rtl/me_tracker.v",
    "build/v1.1/clamp/rtl/me_window.v",
    "build/v1.1/clamp/rtl/me_window_align.v",
    "build/v1.1/clamp/rtl/me_window_decimator.v",
    "build/v1.1/clamp/rtl/me_window_groups.v",
    "build/v1.1/clamp/rtl/me_window_reader.v",
    "build/v1.1/clamp/rtl/reset_sync.v",
    "build/v1.1/clamp/rtl/sram_1p_256x64.v",
    "build/v1.1/clamp/rtl/sram_1p_64x64.v",
    "build/v1.1/clamp/rtl/sram_2p_256x16.v",
    "build/v1.1/clamp/rtl/sram_2p_256x32.v",
    "build/v1.1/clamp/rtl/sync_2ff.v",
    "build/v1.1/clamp/rtl/vp8_me.v"
  ]
}
