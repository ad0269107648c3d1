// ============================================================================
// vp8_me_tb.f  Simulator file list of the testbench
// ============================================================================
--timescale 1ns/1ps
-y rtl
+libext+.v
tb/vp8_me_tb.sv
