{
  "top": "vp8_me",
  "files": [
    "build/clamp/v1.2/rtl/clock_gate.v",
    "build/clamp/v1.2/rtl/me_apb_registers.v",
    "build/clamp/v1.2/rtl/me_band_queue.v",
    "build/clamp/v1.2/rtl/me_coarse_search.v",
    "build/clamp/v1.2/rtl/me_command_receiver.v",
    "build/clamp/v1.2/rtl/me_cost_lane.v",
    "build/clamp/v1.2/rtl/me_decision.v",
    "build/clamp/v1.2/rtl/me_frame_control.v",
    "build/clamp/v1.2/rtl/me_held_list.v",
    "build/clamp/v1.2/rtl/me_interp.v",
    "build/clamp/v1.2/rtl/me_mv_rate.v",
    "build/clamp/v1.2/rtl/me_predictor.v",
    "build/clamp/v1.2/rtl/me_rate_constants.v",
    "build/clamp/v1.2/rtl/me_result_format.v",
    "build/clamp/v1.2/rtl/me_sad_array.v",
    "build/clamp/v1.2/rtl/me_sequencer.v",
    "build/clamp/v1.2/rtl/me_sixtap.v",
    "build/clamp/v1.2/rtl/me_slot_tracker.v",
    "build/clamp/v1.2/rtl/me_split_loop.v",
    "build/clamp/v1.2/rtl/me_subpel_control.v",
    "build/clamp/v1.2/rtl/me_tracker.v",
    "build/clamp/v1.2/rtl/me_window.v",
    "build/clamp/v1.2/rtl/me_window_align.v",
    "build/clamp/v1.2/rtl/me_window_decimator.v",
    "build/clamp/v1.2/rtl/me_window_groups.v",
    "build/clamp/v1.2/rtl/me_window_reader.v",
    "build/clamp/v1.2/rtl/reset_sync.v",
    "build/clamp/v1.2/rtl/sram_1p_256x64.v",
    "build/clamp/v1.2/rtl/sram_1p_64x64.v",
    "build/clamp/v1.2/rtl/sram_2p_256x16.v",
    "build/clamp/v1.2/rtl/sram_2p_256x32.v",
    "build/clamp/v1.2/rtl/sync_2ff.v",
    "build/clamp/v1.2/rtl/vp8_me.v"
  ]
}
