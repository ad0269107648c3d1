// ============================================================================
// output_trace.sv  Engine output ports at every clock edge
// ============================================================================

`timescale 1ns/1ps

// Runs as a second top beside vp8_me_tb, which supplies the traffic. Ports are
// written in binary so that X and Z stay visible. They are read as the edge
// happens, before any flop of the engine updates, so each line holds what a
// register at the port would capture.
module output_trace;

  int     trace_file;
  string  trace_path;
  longint clk_edges  = 0;
  longint pclk_edges = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "output_trace: no +trace=PATH given");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "output_trace: cannot write %s", trace_path);
  end

  function automatic void write_line(input string clock, input longint edges);
    $fdisplay(trace_file, "%s %0d res_valid=%b res_data=%b apb_prdata=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
              clock, edges,
              vp8_me_tb.dut.res_valid, vp8_me_tb.dut.res_data,
              vp8_me_tb.dut.apb_prdata, vp8_me_tb.dut.apb_pready, vp8_me_tb.dut.apb_pslverr,
              vp8_me_tb.dut.scan_out);
  endfunction

  // One line per rising edge
  always @(posedge vp8_me_tb.clk) begin
    clk_edges++;
    write_line("clk", clk_edges);
  end

  always @(posedge vp8_me_tb.pclk) begin
    pclk_edges++;
    write_line("pclk", pclk_edges);
  end

  final
    $fclose(trace_file);

endmodule
