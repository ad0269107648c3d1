981395917a79a26e43a615a3394b821f  rtl/clock_gate.v
e284d5ae0651897f84440d02e2e81006  rtl/me_apb_registers.v
8dc87136ee1ae5c3996b0be79b239675  rtl/me_band_queue.v
eb674d00dc20228001856053b9293b68  rtl/me_coarse_search.v
f89f018e612149d4c01e619684318392  rtl/me_command_receiver.v
f593eb0628c13a35729d681e4eeb97d9  rtl/me_cost_lane.v
ca237682ab44c4a52b7f289616ba2f0c  rtl/me_decision.v
5fc8a2a27a473d796681f4e1515dc471  rtl/me_frame_control.v
49169ef3653a1167dc05032b780c7dd7  rtl/me_held_list.v
ee209dca779639a85076ead3164f46ec  rtl/me_interp.v
2b1f6e9732013c18d4f6aad0b6a9ab6b  rtl/me_mv_rate.v
b23df4b29716baff4d6acbf0625727f7  rtl/me_predictor.v
dea51824df4183364f891802020363d1  rtl/me_rate_constants.v
a7f499ea53fd30225364e48cde48052f  rtl/me_result_format.v
05ba4f2062ba4264ff25dde043be853d  rtl/me_sad_array.v
29f63d18dd25c6a42f75a555df97b496  rtl/me_sequencer.v
a645232c4ee99ae945df1d5d293957eb  rtl/me_sixtap.v
66376638c0244d365a7b199c10051a56  rtl/me_slot_tracker.v
917182abfc0d3ff0cae062927bd2b3c0  rtl/me_split_loop.v
cc224df17d160dbbc89bcb2e1b89a59d  rtl/me_subpel_control.v
da35ad6a18bcb9d085ea7c2110444a40  rtl/me_tracker.v
6cc4342152f2cb17b555dfc53ecd2dd3  rtl/me_window.v
14e63c208ce59bdf2144651db0280f1c  rtl/me_window_align.v
24f9b2f70de289d8d8f157f80a791c09  rtl/me_window_decimator.v
877ef3652847e227e856d2be82b51929  rtl/me_window_groups.v
88ba2b234a715d1fd9b02634d95b17ef  rtl/me_window_reader.v
572b068ee72de8b0b1186adcd666947c  rtl/reset_sync.v
c104b9947ae955afc39e49661a778cd1  rtl/sram_1p_256x64.v
b8c95e6032cd6610af2f9b7e4a8883dd  rtl/sram_1p_64x64.v
4766c4ad568eba1468dba77a7f0538ad  rtl/sram_2p_256x16.v
3edba93568b4bc362cc669b56c32293e  rtl/sram_2p_256x32.v
33957b39b304b46732a4bceabe9a2977  rtl/sync_2ff.v
738784fc02943fea714b085bbf830313  rtl/vp8_me.v
