// ============================================================================
// xcheck_tb.sv  Unknown values at the engine outputs after reset
// ============================================================================

`timescale 1ns/1ps

// Runs as a second top beside vp8_me_tb and watches its ports, so the bench
// supplies the traffic and this module only judges four-state values.
module xcheck_tb;

  localparam int REPORT_LIMIT = 10;

  bit core_reset_seen = 1'b0;
  bit apb_reset_seen  = 1'b0;
  bit core_released   = 1'b0;
  bit apb_released    = 1'b0;

  int core_samples  = 0;
  int apb_samples   = 0;
  int result_beats  = 0;
  int apb_answers   = 0;
  int unknowns      = 0;

  function automatic void unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("%0d ns  XCHECK unknown %s = %s", $time, name, value);
  endfunction

  // A domain is judged from the first sample after its reset has been seen
  // low and then high, since a run may start with the resets released.
  always @(negedge vp8_me_tb.clk) begin
    if (vp8_me_tb.rst_n === 1'b0)
      core_reset_seen = 1'b1;
    else if (vp8_me_tb.rst_n === 1'b1 && core_reset_seen)
      core_released = 1'b1;
  end

  always @(negedge vp8_me_tb.pclk) begin
    if (vp8_me_tb.presetn === 1'b0)
      apb_reset_seen = 1'b1;
    else if (vp8_me_tb.presetn === 1'b1 && apb_reset_seen)
      apb_released = 1'b1;
  end

  // Core outputs, sampled where the bench samples them
  always @(negedge vp8_me_tb.clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(vp8_me_tb.res_valid))
        unknown("res_valid", $sformatf("%b", vp8_me_tb.res_valid));
      else if (vp8_me_tb.res_valid) begin
        result_beats++;
        if ($isunknown(vp8_me_tb.res_data))
          unknown("res_data", $sformatf("%h", vp8_me_tb.res_data));
      end
    end
  end

  // APB outputs
  always @(negedge vp8_me_tb.pclk) begin
    if (apb_released) begin
      apb_samples++;
      if ($isunknown(vp8_me_tb.apb_pslverr))
        unknown("apb_pslverr", $sformatf("%b", vp8_me_tb.apb_pslverr));
      if ($isunknown(vp8_me_tb.apb_pready))
        unknown("apb_pready", $sformatf("%b", vp8_me_tb.apb_pready));
      else if (vp8_me_tb.apb_pready) begin
        apb_answers++;
        if ($isunknown(vp8_me_tb.apb_prdata))
          unknown("apb_prdata", $sformatf("%h", vp8_me_tb.apb_prdata));
      end
    end
  end

  // Verdict
  // A run that never saw a result beat or an APB answer proves nothing, so
  // it fails as well.
  final begin
    $display("xcheck: %0d clk and %0d pclk samples, %0d result beats, %0d APB answers, %0d unknown",
             core_samples, apb_samples, result_beats, apb_answers, unknowns);
    if (unknowns != 0 || result_beats == 0 || apb_answers == 0) begin
      $error("XCHECK FAIL");
    end else
      $display("XCHECK PASS");
  end

endmodule
