// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS        = 8;
  localparam int  APB_CHAIN     = 7;
  localparam real SHIFT_PERIOD  = 40.0;
  localparam int  CHECKED_BITS  = 200;
  localparam int  REPORT_LIMIT  = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              pclk      = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic              res_valid;
  logic [63:0]       res_data;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  // Resets stay released: scan_mode takes them from the ports.
  vp8_me dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .ref_valid   (1'b0),
    .ref_data    (64'd0),
    .cur_valid   (1'b0),
    .cur_data    (64'd0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk lags by a quarter period, so the two domains never share an edge.
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) pclk = ~pclk;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int wrong  [CHAINS];
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A bit driven at falling edge n enters the first flop at the next rising
  // edge and reaches scan_out after exactly length rising edges, where the
  // falling edge n + length samples it.
  task automatic shift(input int chain);
    bit sent [$];
    int total;
    total = length[chain] + CHECKED_BITS;
    for (int cycle = 0; cycle < total; cycle++) begin
      bit next;
      if (chain == APB_CHAIN)
        @(negedge pclk);
      else
        @(negedge clk);

      if (cycle >= length[chain]) begin
        bit expected;
        expected = sent.pop_front();
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= REPORT_LIMIT)
            $display("%0t  chain %0d bit %0d: scan_out %b, expected %b",
                     $time, chain, cycle - length[chain], scan_out[chain], expected);
        end
      end

      next = $urandom;
      scan_in[chain] = next;
      sent.push_back(next);
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s %0d flops: %0d bits checked, %0d wrong", chain,
               chain == APB_CHAIN ? "pclk" : "clk", length[chain], CHECKED_BITS, wrong[chain]);
      if (wrong[chain] != 0)
        failures++;
    end

    if (failures != 0)
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
