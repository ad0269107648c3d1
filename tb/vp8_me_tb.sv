// ============================================================================
// vp8_me_tb.sv  Self-checking testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module vp8_me_tb;

  // ==========================================================================
  // Fixed figures
  // ==========================================================================

  // Default of vp8_me, which the bench never overrides
  localparam int SAD_CANDIDATES = 3;

  localparam int LATENCY      = 1200;
  localparam int RESULT_BEATS = 6;
  localparam int STRIP_BEATS  = 128;
  localparam int MB_BEATS     = 32;
  localparam int MB_SPAN      = 64;
  localparam int STRIP_MARGIN = 16;
  localparam int START_MARGIN = 16;
  localparam int REF_DEPTH    = 32768;
  localparam int CUR_DEPTH    = 4096;
  localparam int MB_DEPTH     = CUR_DEPTH / MB_BEATS;
  localparam int STRIP_DEPTH  = REF_DEPTH / STRIP_BEATS;
  localparam int EXPECT_DEPTH = MB_DEPTH * RESULT_BEATS;
  localparam int DETAIL_LIMIT = 5;

  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_NS    = 160.0;

  // Fill value of array entries that no line of a case file wrote
  localparam logic [63:0] EMPTY = 64'hA5C3_0F96_5A3C_F069;

  function automatic int initiation_interval(input int candidates);
    case (candidates)
      3:       return 1056;
      4, 5, 6: return 1024;
      default: return 0;
    endcase
  endfunction

  localparam int II = initiation_interval(SAD_CANDIDATES);

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_COMMAND    = 12'h008;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_LAMBDA     = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;

  localparam logic [31:0] ID_VALUE         = 32'h5638_4D45;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_2D50;
  localparam logic [31:0] LAMBDA_RESET     = 32'h0000_0010;

  // STATUS bits
  localparam logic [31:0] BUSY        = 32'h01;
  localparam logic [31:0] REF_DROPPED = 32'h02;
  localparam logic [31:0] CUR_DROPPED = 32'h04;
  localparam logic [31:0] WINDOW_LATE = 32'h08;
  localparam logic [31:0] CORE_RESET  = 32'h10;
  localparam logic [31:0] STATUS_ALL  = 32'h1F;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        ref_valid   = 1'b0;
  logic [63:0] ref_data    = '0;
  logic        cur_valid   = 1'b0;
  logic [63:0] cur_data    = '0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;
  logic [7:0]  scan_out;

  vp8_me dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ref_valid   (ref_valid),
    .ref_data    (ref_data),
    .cur_valid   (cur_valid),
    .cur_data    (cur_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string       test_name     = "smoke";
  string       case_name     = "";
  string       case_root     = "tests/cases";
  int unsigned seed          = 1;
  real         clk_period    = 7.272;
  int          failures      = 0;
  string       first_failure = "";
  int          checked_beats = 0;
  int          bad_beats     = 0;
  int          register_checks = 0;
  string       plant         = "";

  // Deliberately wrong expectation or input, to see a check fail
  function automatic bit planted(input string name);
    return plant == name;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 12)
      $display("%0d ns  FAIL  %s", $time, message);
  endfunction

  task automatic finish_run();
    if (failures == 0 && checked_beats == 0)
      fail("no result beat was checked");
    $display("test %s case %s seed %0d: %0d result beats checked, %0d wrong, %0d register checks, %0d failures",
             test_name, case_name, seed, checked_beats, bad_beats, register_checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endtask

  // xorshift32, so that every simulator draws the same sequence for a seed
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  int width_mb;
  int height_mb;
  int lambda;
  int mb_count;
  int edge_clamp;
  int case_candidates;

  logic [63:0] setup_mem  [8];
  logic [63:0] ref_mem    [REF_DEPTH];
  logic [63:0] cur_mem    [CUR_DEPTH];
  logic [63:0] expect_mem [EXPECT_DEPTH];

  // The file must fill exactly the first count entries
  function automatic bit filled(input int count, input int depth, input logic [63:0] last,
                                input logic [63:0] after);
    if (count < 1 || count > depth)
      return 0;
    if (last === EMPTY)
      return 0;
    return count == depth || after === EMPTY;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    strips;
    int    earlier;
    dir = {case_root, "/", name};
    earlier = failures;

    foreach (setup_mem[i])  setup_mem[i]  = EMPTY;
    foreach (ref_mem[i])    ref_mem[i]    = EMPTY;
    foreach (cur_mem[i])    cur_mem[i]    = EMPTY;
    foreach (expect_mem[i]) expect_mem[i] = EMPTY;

    $readmemh({dir, "/setup.hex"}, setup_mem);
    if (!filled(6, 8, setup_mem[5], setup_mem[6])) begin
      fail({"setup.hex of case ", name, " is missing or does not hold six values"});
      finish_run();
    end
    width_mb        = int'(setup_mem[0]);
    height_mb       = int'(setup_mem[1]);
    lambda          = int'(setup_mem[2]);
    mb_count        = int'(setup_mem[3]);
    edge_clamp      = int'(setup_mem[4]);
    case_candidates = int'(setup_mem[5]);
    $display("case %s: %0d x %0d macroblocks, lambda %0d, %0d macroblocks run, edge clamp %0d, N %0d",
             name, width_mb, height_mb, lambda, mb_count, edge_clamp, case_candidates);

    if (case_candidates != SAD_CANDIDATES) begin
      fail($sformatf("case %s was made for SAD_CANDIDATES %0d, the engine default is %0d",
                     name, case_candidates, SAD_CANDIDATES));
      finish_run();
    end
    if (width_mb < 1 || width_mb > 128 || height_mb < 1 || height_mb > 255 || mb_count < 1
        || mb_count > width_mb * height_mb || mb_count > MB_DEPTH || lambda > 255 || edge_clamp > 1) begin
      fail($sformatf("setup.hex of case %s holds values out of range", name));
      finish_run();
    end

    strips = (width_mb + 6) * height_mb;
    $readmemh({dir, "/ref.hex"}, ref_mem);
    $readmemh({dir, "/cur.hex"}, cur_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);
    if (strips * STRIP_BEATS > REF_DEPTH
        || !filled(strips * STRIP_BEATS, REF_DEPTH, ref_mem[strips * STRIP_BEATS - 1],
                   ref_mem[strips * STRIP_BEATS % REF_DEPTH]))
      fail($sformatf("ref.hex of case %s does not hold exactly %0d beats", name, strips * STRIP_BEATS));
    if (!filled(mb_count * MB_BEATS, CUR_DEPTH, cur_mem[mb_count * MB_BEATS - 1],
                cur_mem[mb_count * MB_BEATS % CUR_DEPTH]))
      fail($sformatf("cur.hex of case %s does not hold exactly %0d beats", name, mb_count * MB_BEATS));
    if (!filled(mb_count * RESULT_BEATS, EXPECT_DEPTH, expect_mem[mb_count * RESULT_BEATS - 1],
                expect_mem[mb_count * RESULT_BEATS % EXPECT_DEPTH]))
      fail($sformatf("expect.hex of case %s does not hold exactly %0d words", name, mb_count * RESULT_BEATS));

    // Expected words must name the macroblocks in raster order
    for (int m = 0; m < mb_count; m++) begin
      if (int'(expect_mem[m * RESULT_BEATS][55:48]) != m % width_mb
          || int'(expect_mem[m * RESULT_BEATS][63:56]) != m / width_mb)
        fail($sformatf("expect.hex of case %s: beat 0 of macroblock %0d names another position", name, m));
    end
    if (failures != earlier)
      finish_run();
  endtask

  // Twin case: the same stimulus at another lambda, whose expected words go to expect_other
  logic [63:0] expect_other [EXPECT_DEPTH];
  logic [63:0] twin_mem     [REF_DEPTH];
  int          other_lambda = -1;

  task automatic load_twin(input string name, input string base);
    string dir;
    int    strips;
    dir = {case_root, "/", name};
    strips = (width_mb + 6) * height_mb;
    foreach (twin_mem[i])     twin_mem[i]     = EMPTY;
    foreach (expect_other[i]) expect_other[i] = EMPTY;

    $readmemh({dir, "/setup.hex"}, twin_mem);
    if (int'(twin_mem[0]) != width_mb || int'(twin_mem[1]) != height_mb || int'(twin_mem[3]) != mb_count
        || int'(twin_mem[4]) != edge_clamp || int'(twin_mem[5]) != case_candidates
        || int'(twin_mem[2]) == lambda || twin_mem[2] > 64'd255 || twin_mem[6] !== EMPTY) begin
      fail({"setup.hex of case ", name, " does not describe a twin of case ", base, " at another lambda"});
      finish_run();
    end
    other_lambda = int'(twin_mem[2]);

    foreach (twin_mem[i]) twin_mem[i] = EMPTY;
    $readmemh({dir, "/ref.hex"}, twin_mem);
    for (int i = 0; i < REF_DEPTH; i++)
      if (twin_mem[i] !== ref_mem[i]) begin
        fail($sformatf("ref.hex of case %s differs from case %s at beat %0d", name, base, i));
        finish_run();
      end
    foreach (twin_mem[i]) twin_mem[i] = EMPTY;
    $readmemh({dir, "/cur.hex"}, twin_mem);
    for (int i = 0; i < CUR_DEPTH; i++)
      if (twin_mem[i] !== cur_mem[i]) begin
        fail($sformatf("cur.hex of case %s differs from case %s at beat %0d", name, base, i));
        finish_run();
      end

    $readmemh({dir, "/expect.hex"}, expect_other);
    if (!filled(mb_count * RESULT_BEATS, EXPECT_DEPTH, expect_other[mb_count * RESULT_BEATS - 1],
                expect_other[mb_count * RESULT_BEATS % EXPECT_DEPTH])) begin
      fail($sformatf("expect.hex of case %s does not hold exactly %0d words", name, mb_count * RESULT_BEATS));
      finish_run();
    end

    // Every macroblock must tell the two lambdas apart
    for (int m = 0; m < mb_count; m++)
      if (expect_other[m * RESULT_BEATS] === expect_mem[m * RESULT_BEATS]
          && expect_other[m * RESULT_BEATS + 1] === expect_mem[m * RESULT_BEATS + 1]) begin
        fail($sformatf("cases %s and %s give the same words for macroblock %0d", base, name, m));
        finish_run();
      end
    $display("case %s: expectation at lambda %0d beside lambda %0d", name, other_lambda, lambda);
  endtask

  // ==========================================================================
  // Clocks, counters and resets
  // ==========================================================================

  longint clk_edges = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  task automatic start_clocks();
    real clk_phase;
    real pclk_phase;
    clk_phase  = clk_period * random_below(1000) / 1000.0;
    pclk_phase = PCLK_PERIOD * random_below(1000) / 1000.0;
    $display("clk %0.3f ns from %0.3f ns, pclk %0.1f ns from %0.3f ns", clk_period, clk_phase,
             PCLK_PERIOD, pclk_phase);
    fork
      begin
        #(clk_phase);
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none
  endtask

  bit monitor_armed = 0;
  bit apb_armed     = 0;
  bit frame_live    = 0;

  // Queue of macroblocks whose results are due
  int     pending_mb   [8];
  longint pending_edge [8];
  int     pending_head = 0;
  int     pending_tail = 0;

  task automatic core_reset_assert();
    rst_n = 1'b0;
    monitor_armed = 1;
    frame_live = 0;
    pending_head = pending_tail;
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_armed = 1;
  endtask

  // Random point within one pclk period, to vary the phase of reset edges
  task automatic random_delay();
    #(PCLK_PERIOD * random_below(1000) / 1000.0);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_reset_edges = 0;

  // Time of the pclk edge that sampled the setup phase of the last transfer
  realtime apb_setup_edge = 0.0;

  // Edges after the last rise of presetn that sampled the setup phase of the last transfer and
  // ended its ready cycle, counted from 1 and saturating at 9
  int apb_setup_count = 0;
  int apb_ready_count = 0;

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_reset_edges <= 0;
    else if (apb_reset_edges < 8)
      apb_reset_edges <= apb_reset_edges + 1;

  // Drives at the falling edge and samples a quarter period before the rising
  // edge, so that zero-delay netlists cannot race the bench.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr,
                              input bit lenient = 0, input bit hold = 0);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : random_word();
    apb_setup_edge = $realtime + PCLK_PERIOD / 2.0;
    apb_setup_count = apb_reset_edges + 1;

    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD / 4.0);
      if (apb_pready === 1'b1) begin
        apb_ready_count = apb_reset_edges + 1;
        break;
      end
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in access phase at address %h", addr));
      waits++;
      if (waits > 16) begin
        fail($sformatf("no apb_pready after 16 cycles at address %h", addr));
        break;
      end
      @(negedge pclk);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    if (!lenient && waits != 1)
      fail($sformatf("APB transfer at %h took %0d wait states, one expected", addr, waits));
    if (slverr !== 1'b0 && slverr !== 1'b1)
      fail($sformatf("apb_pslverr unknown at address %h", addr));
    @(posedge pclk);
    if (!hold) begin
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit error_expected = 0,
                           input bit lenient = 0);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, addr, data, rdata, slverr, lenient);
    register_checks++;
    if (slverr !== error_expected)
      fail($sformatf("write of %h to %h: apb_pslverr %b, %b expected", data, addr, slverr, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit error_expected = 0,
                          input bit lenient = 0);
    logic slverr;
    apb_transfer(1'b0, addr, '0, data, slverr, lenient);
    register_checks++;
    if (slverr !== error_expected)
      fail($sformatf("read of %h: apb_pslverr %b, %b expected", addr, slverr, error_expected));
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected,
                                input logic [31:0] mask, input string what, input bit lenient = 0);
    logic [31:0] data;
    apb_read(addr, data, 1'b0, lenient);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, %h expected under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    check_register(ADDR_STATUS, expected, mask, {"STATUS ", what});
  endtask

  // Transfers held over presetn
  // A held-over transfer has no effect, and it is answered once with PSLVERR and read data 0 in the
  // cycle that ends at pclk edge 5 after presetn rises, the third after the APB logic leaves reset.
  localparam int HELD_READY_EDGE = 5;

  function automatic void judge_held(input int ready_edge, input logic [31:0] rdata, input logic slverr,
                                     input string what);
    register_checks++;
    if (ready_edge != HELD_READY_EDGE)
      fail($sformatf("%s: ready in the cycle ending at pclk edge %0d after presetn rises, %0d expected", what,
                     ready_edge, HELD_READY_EDGE));
    else if (slverr !== 1'b1 || rdata !== 32'h0)
      fail($sformatf("%s: apb_pslverr %b and apb_prdata %h, 1 and 0 expected", what, slverr, rdata));
  endfunction

  // Read set up at the first falling pclk edge after presetn rises. Its setup phase is sampled by
  // pclk edge 2, while the APB logic is still in reset, so the read is held over.
  task automatic first_read_after_apb_reset(input logic [11:0] addr, input string what);
    logic [31:0] data;
    logic        slverr;
    apb_transfer(1'b0, addr, '0, data, slverr, 1'b1);
    if (apb_setup_count > 2)
      fail($sformatf("%s: setup phase sampled at pclk edge %0d after presetn rises, not in the reset", what,
                     apb_setup_count));
    judge_held(apb_ready_count, data, slverr, what);
  endtask

  // The access phase stays driven from before the rise of presetn until the answer
  task automatic held_answer(input string what);
    int ready_edge;
    ready_edge = -1;
    for (int cycle = 0; cycle < 12 && ready_edge < 0; cycle++) begin
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
      if (presetn && apb_pready === 1'b1)
        ready_edge = apb_reset_edges + 1;
    end
    judge_held(ready_edge, apb_prdata, apb_pslverr, what);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  longint start_edge = 0;
  int     starts_accepted = 0;

  longint  mb_first      [MB_DEPTH];
  realtime mb_first_time [MB_DEPTH];
  longint  strip_last    [STRIP_DEPTH];
  bit      mb_compare    [MB_DEPTH];

  task automatic command_start(input bit accept_expected, input string what, input bit hold = 0);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, ADDR_COMMAND, 32'h1, rdata, slverr, 1'b0, hold);
    register_checks++;
    if (slverr !== !accept_expected)
      fail($sformatf("START %s: apb_pslverr %b, %b expected", what, slverr, !accept_expected));
    if (slverr === 1'b0) begin
      starts_accepted++;
      start_edge = clk_edges;
      frame_live = 1;
      foreach (mb_first[i])   mb_first[i]   = -1;
      foreach (strip_last[i]) strip_last[i] = -1;
      foreach (mb_compare[i]) mb_compare[i] = 1;
    end
  endtask

  task automatic configure_frame();
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
    apb_write(ADDR_LAMBDA, 32'(lambda));
    apb_write(ADDR_CONTROL, 32'(edge_clamp * 256));
    check_register(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb), 32'hFFFF, "frame size");
    check_register(ADDR_LAMBDA, 32'(lambda), 32'hFF, "lambda");
    check_register(ADDR_CONTROL, 32'(edge_clamp * 256), 32'hFFFF_FFFF, "control");
  endtask

  task automatic check_reset_values(input string what, input bit lenient = 0);
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what, lenient);
    check_register(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, what);
    check_register(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, what);
    check_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, what);
    check_register(ADDR_LAMBDA, LAMBDA_RESET, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_configuration(input string what);
    check_register(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb), 32'hFFFF, what);
    check_register(ADDR_LAMBDA, 32'(lambda), 32'hFF, what);
    check_register(ADDR_CONTROL, 32'(edge_clamp * 256), 32'hFFFF_FFFF, what);
  endtask

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  bit     stream_abort   = 0;
  bit     ref_gaps       = 0;
  longint cur_not_before = 0;
  int     early_strip    = -1;

  // Stream rule variations, -1 when unused
  int     short_mb           = -1;
  int     late_beat_mb       = -1;
  int     late_beat_offset   = 64;
  int     extra_ref_mb       = -1;
  int     late_window_mb     = -1;
  int     late_window_lag    = 0;
  longint late_window_edge   = -1;
  longint extra_ref_edge     = -1;
  bit     reference_done     = 0;

  function automatic int strip_row(input int g);
    return g / (width_mb + 6);
  endfunction

  function automatic int strip_column(input int g);
    return g % (width_mb + 6) - 3;
  endfunction

  // Macroblock whose window the strip completes
  function automatic int strip_target(input int g);
    int k;
    k = strip_column(g);
    return strip_row(g) * width_mb + (k > 3 ? k - 3 : 0);
  endfunction

  // Macroblock whose first beat frees the strip's slot, -1 for the frame start
  function automatic int strip_anchor(input int g);
    int k;
    k = strip_column(g);
    if (k >= 4)
      return strip_row(g) * width_mb + k - 4;
    if (strip_row(g) == 0)
      return -1;
    return strip_row(g) * width_mb - 1;
  endfunction

  function automatic longint strip_earliest(input int g);
    int k;
    int anchor;
    k = strip_column(g);
    anchor = strip_anchor(g);
    if (anchor < 0)
      return start_edge + START_MARGIN;
    if (k >= 4 || k == -3)
      return mb_first[anchor] + MB_SPAN;
    return mb_first[anchor] + MB_SPAN + II;
  endfunction

  function automatic int window_strip(input int m);
    return (m / width_mb) * (width_mb + 6) + m % width_mb + 6;
  endfunction

  // A beat driven at the falling edge is sampled at edge clk_edges + 1
  task automatic ref_step();
    @(negedge clk);
    ref_valid = 1'b0;
    ref_data  = {random_word(), random_word()};
  endtask

  task automatic cur_step();
    @(negedge clk);
    cur_valid = 1'b0;
    cur_data  = {random_word(), random_word()};
  endtask

  task automatic send_strip(input int g, input longint earliest, input bit record);
    longint last;
    last = -1;
    ref_step();
    while (!stream_abort && clk_edges + 1 < earliest)
      ref_step();
    for (int beat = 0; beat < STRIP_BEATS && !stream_abort; beat++) begin
      if (beat > 0) begin
        ref_step();
        while (ref_gaps && random_below(8) == 0)
          ref_step();
      end
      ref_valid = 1'b1;
      ref_data  = ref_mem[g * STRIP_BEATS + beat];
      last = clk_edges + 1;
      if (beat == 0 && late_window_mb >= 0 && g == window_strip(late_window_mb))
        late_window_edge = last + STRIP_BEATS - 1 + late_window_lag;
    end
    if (record && !stream_abort)
      strip_last[g] = last;
  endtask

  task automatic early_strip_check(input logic [31:0] expected, input string what);
    repeat (4) @(posedge pclk);
    check_status(expected, STATUS_ALL, what);
  endtask

  task automatic drive_reference(input int mb_limit);
    int     anchor;
    longint earliest;
    reference_done = 0;
    for (int g = 0; g < (width_mb + 6) * height_mb && strip_target(g) < mb_limit && !stream_abort; g++) begin
      // One copy ahead of its slot, which must be dropped
      if (g == early_strip) begin
        ref_step();
        early_strip_check(BUSY, "before the early strip");
        send_strip(g, clk_edges + 1 + random_below(80), 1'b0);
        ref_step();
        early_strip_check(BUSY | REF_DROPPED, "after the early strip");
      end

      anchor = strip_anchor(g);
      while (!stream_abort && anchor >= 0 && mb_first[anchor] < 0)
        ref_step();
      earliest = strip_earliest(g);

      // The completing strip of a late window ends after the previous macroblock's interval
      if (late_window_mb > 0 && g == window_strip(late_window_mb)
          && earliest < mb_first[late_window_mb - 1] + II - STRIP_BEATS + 5)
        earliest = mb_first[late_window_mb - 1] + II - STRIP_BEATS + 5;
      send_strip(g, earliest, 1'b1);
    end
    ref_step();
    reference_done = 1;
  endtask

  task automatic drive_current(input int mb_limit);
    int     window;
    int     remaining;
    int     beat;
    int     beats;
    int     span;
    int     late;
    bit     extra_live;
    longint first;
    for (int m = 0; m < mb_limit && !stream_abort; m++) begin
      window = window_strip(m);
      cur_step();
      if (m == late_window_mb) begin
        while (!stream_abort && !(late_window_edge >= 0 && clk_edges + 1 >= late_window_edge))
          cur_step();
        if (!stream_abort && clk_edges + 1 != late_window_edge)
          fail($sformatf("first beat of macroblock %0d missed edge %0d", m, late_window_edge));
        for (int later = m; later < MB_DEPTH; later++)
          mb_compare[later] = 0;
      end
      else begin
        while (!stream_abort
               && !(strip_last[window] >= 0 && clk_edges + 1 >= strip_last[window] + STRIP_MARGIN
                    && (m == 0 || clk_edges + 1 >= mb_first[m - 1] + II)
                    && clk_edges + 1 >= cur_not_before))
          cur_step();
      end
      if (stream_abort)
        break;

      cur_valid = 1'b1;
      cur_data  = cur_mem[m * MB_BEATS];
      first = clk_edges + 1;
      mb_first[m] = first;
      mb_first_time[m] = $realtime + clk_period / 2.0;
      monitor_push(m, first);

      // Short macroblocks keep clear of the last cycle when a late beat follows
      beats = MB_BEATS;
      span  = MB_SPAN;
      late  = -1;
      if (m == short_mb)
        beats = planted("short_mb") ? MB_BEATS + 1 : MB_BEATS - 1;
      if (m == late_beat_mb) begin
        beats = MB_BEATS - 1;
        span  = MB_SPAN - 1;
        late  = late_beat_offset;
      end

      // Remaining beats at random places within the 64 cycles
      remaining  = beats - 1;
      beat       = 1;
      extra_live = 0;
      for (int offset = 1; (offset < MB_SPAN || offset <= late) && !stream_abort; offset++) begin
        cur_step();
        if (extra_live) begin
          ref_valid  = 1'b0;
          extra_live = 0;
        end
        if (offset == late) begin
          cur_valid = 1'b1;
          cur_data  = {random_word(), random_word()};
        end
        else if (offset < span && random_below(span - offset) < remaining) begin
          cur_valid = 1'b1;
          cur_data  = cur_mem[m * MB_BEATS + beat];
          beat++;
          remaining--;

          // A reference beat beside a current beat of a running macroblock
          if (m == extra_ref_mb && extra_ref_edge < 0) begin
            if (!reference_done)
              fail("the extra reference beat would fall inside a strip");
            ref_valid      = 1'b1;
            ref_data       = {random_word(), random_word()};
            extra_ref_edge = clk_edges + 1;
            extra_live     = 1;
          end
        end
      end
      if (extra_live)
        ref_valid = 1'b0;
    end
    cur_step();
  endtask

  task automatic run_stream(input int mb_limit);
    fork
      drive_reference(mb_limit);
      drive_current(mb_limit);
    join
  endtask

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  longint latency_origin   = -1;
  longint measured_latency = -1;

  function automatic void monitor_push(input int m, input longint first);
    if (!frame_live)
      return;
    pending_mb[pending_tail % 8]   = m;
    pending_edge[pending_tail % 8] = first;
    pending_tail++;
    if (latency_origin < 0)
      latency_origin = first;
  endfunction

  function automatic string field(input string name, input int got, input int want);
    if (got == want)
      return "";
    return $sformatf(" %s %0d/%0d", name, got, want);
  endfunction

  // Fields that differ, as got/expected
  function automatic string field_report(input int beat, input logic [63:0] got, input logic [63:0] want);
    string text;
    text = "";
    if (beat == 0) begin
      text = {text, field("mb_y", int'(got[63:56]), int'(want[63:56]))};
      text = {text, field("mb_x", int'(got[55:48]), int'(want[55:48]))};
      text = {text, field("mode", int'(got[47:45]), int'(want[47:45]))};
      text = {text, field("mode16", int'(got[44:43]), int'(want[44:43]))};
      text = {text, field("split", int'(got[42:41]), int'(want[42:41]))};
      text = {text, field("reserved", int'(got[40]), int'(want[40]))};
      text = {text, field("cost16", int'(got[39:20]), int'(want[39:20]))};
      text = {text, field("mv16_y", int'($signed(got[19:10])), int'($signed(want[19:10])))};
      text = {text, field("mv16_x", int'($signed(got[9:0])), int'($signed(want[9:0])))};
    end
    else if (beat == 1) begin
      text = {text, field("cost_split", int'(got[63:44]), int'(want[63:44]))};
      text = {text, field("sad16", int'(got[43:28]), int'(want[43:28]))};
      text = {text, field("reserved", int'(got[27:20]), int'(want[27:20]))};
      text = {text, field("best_y", int'($signed(got[19:10])), int'($signed(want[19:10])))};
      text = {text, field("best_x", int'($signed(got[9:0])), int'($signed(want[9:0])))};
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] g;
        logic [15:0] w;
        g = got[16 * c +: 16];
        w = want[16 * c +: 16];
        text = {text, field($sformatf("block%0d.first", 4 * (beat - 2) + c), int'(g[15]), int'(w[15]))};
        text = {text, field($sformatf("block%0d.submode", 4 * (beat - 2) + c), int'(g[14:13]), int'(w[14:13]))};
        text = {text, field($sformatf("block%0d.dy", 4 * (beat - 2) + c), int'($signed(g[12:7])), int'($signed(w[12:7])))};
        text = {text, field($sformatf("block%0d.dx", 4 * (beat - 2) + c), int'($signed(g[6:0])), int'($signed(w[6:0])))};
      end
    end
    return text;
  endfunction

  // Expectation of each macroblock: the case, the twin, or either one as a whole
  localparam int EXPECT_CASE   = 0;
  localparam int EXPECT_TWIN   = 1;
  localparam int EXPECT_EITHER = 2;

  int expect_choice = EXPECT_CASE;
  bit mb_case_match [MB_DEPTH];
  bit mb_twin_match [MB_DEPTH];
  int took_case     = 0;
  int took_twin     = 0;

  task automatic check_either(input int m, input int beat, input logic [63:0] got);
    logic [63:0] want_case;
    logic [63:0] want_twin;
    want_case = expect_mem[m * RESULT_BEATS + beat];
    want_twin = expect_other[m * RESULT_BEATS + beat];
    if (beat == 0) begin
      mb_case_match[m] = 1;
      mb_twin_match[m] = 1;
    end
    if (got !== want_case)
      mb_case_match[m] = 0;
    if (got !== want_twin)
      mb_twin_match[m] = 0;
    if (got !== want_case && got !== want_twin && bad_beats < DETAIL_LIMIT)
      $display("%0d ns  MISMATCH macroblock %0d beat %0d: got %h, lambda %0d %h:%s, lambda %0d %h:%s", $time, m, beat,
               got, lambda, want_case, field_report(beat, got, want_case), other_lambda, want_twin,
               field_report(beat, got, want_twin));
    if (got !== want_case && got !== want_twin)
      bad_beats++;
    if (beat == RESULT_BEATS - 1) begin
      if (mb_case_match[m])
        took_case++;
      else if (mb_twin_match[m])
        took_twin++;
      else
        fail($sformatf("macroblock %0d matches neither lambda %0d nor lambda %0d", m, lambda, other_lambda));
    end
  endtask

  task automatic check_beat(input int m, input int beat, input logic [63:0] got);
    logic [63:0] want;
    want = expect_choice == EXPECT_TWIN ? expect_other[m * RESULT_BEATS + beat] : expect_mem[m * RESULT_BEATS + beat];
    checked_beats++;
    if (beat == 0 && (got[55:48] !== 8'(m % width_mb) || got[63:56] !== 8'(m / width_mb)))
      fail($sformatf("macroblock order: result of macroblock %0d (x %0d, y %0d) names x %0d, y %0d",
                     m, m % width_mb, m / width_mb, got[55:48], got[63:56]));
    if (expect_choice == EXPECT_EITHER)
      check_either(m, beat, got);
    else if (got !== want) begin
      bad_beats++;
      if (bad_beats <= DETAIL_LIMIT)
        $display("%0d ns  MISMATCH macroblock %0d (x %0d, y %0d) beat %0d: got %h expected %h:%s",
                 $time, m, m % width_mb, m / width_mb, beat, got, want, field_report(beat, got, want));
      failures++;
      if (failures == 1)
        first_failure = $sformatf("result mismatch at macroblock %0d beat %0d", m, beat);
    end
  endtask

  always @(negedge clk) begin
    if (monitor_armed) begin : monitor
      longint edge_now;
      longint due;
      int     m;
      int     beat;
      bit     expected;
      edge_now = clk_edges + 1;

      while (pending_head != pending_tail
             && edge_now >= pending_edge[pending_head % 8] + LATENCY + RESULT_BEATS) begin
        pending_head++;
      end

      expected = 0;
      m = 0;
      beat = 0;
      if (pending_head != pending_tail) begin
        due = pending_edge[pending_head % 8] + LATENCY;
        m = pending_mb[pending_head % 8];
        if (edge_now >= due) begin
          expected = 1;
          beat = int'(edge_now - due);
        end
      end

      if (res_valid === 1'b1 && latency_origin >= 0 && measured_latency < 0)
        measured_latency = edge_now - latency_origin;

      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid unknown after reset");
      else if (expected) begin
        if (res_valid !== 1'b1)
          fail($sformatf("result beat %0d of macroblock %0d missing %0d cycles after its first beat",
                         beat, m, LATENCY + beat));
        else if (mb_compare[m])
          check_beat(m, beat, res_data);
      end
      else if (res_valid === 1'b1)
        fail($sformatf("result beat %h outside the six cycles of a macroblock", res_data));
    end
  end

  task automatic wait_results();
    while (pending_head != pending_tail)
      @(negedge clk);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always @(negedge pclk) begin
    if (apb_armed) begin
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
        fail("apb_pready unknown after reset");
      else if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready outside an access phase");
      else if (apb_pready === 1'b1 && apb_reset_edges < (scan_mode ? 2 : 4))
        fail($sformatf("APB transfer answered in the cycle that ends at pclk edge %0d after presetn rises",
                       apb_reset_edges + 1));
    end
  end

  // Read data and slave error outside the ready cycle, and read data in the ready cycle of a write
  bit apb_idle_check = 0;

  always @(negedge pclk) begin
    if (apb_idle_check && apb_armed) begin
      if (apb_pready !== 1'b1 && (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0))
        fail($sformatf("apb_prdata %h, apb_pslverr %b outside the ready cycle", apb_prdata, apb_pslverr));
      else if (apb_pready === 1'b1 && apb_pwrite === 1'b1 && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata %h in the ready cycle of a write", apb_prdata));
      else if (planted("idle_outputs") && apb_pready === 1'b1 && apb_prdata !== 32'h0)
        fail($sformatf("planted: apb_prdata %h in a ready cycle", apb_prdata));
    end
  end

  always @(negedge clk) begin
    if (monitor_armed && res_valid === 1'b1 && $isunknown(res_data))
      fail("res_data unknown in a result beat");
  end

  // Idle result data, from the first clk edge after a core reset is asserted
  int idle_zero  = 1;
  bit idle_armed = 0;

  always @(posedge clk)
    idle_armed <= monitor_armed;

  always @(negedge clk) begin
    if (idle_zero != 0 && idle_armed && res_valid === 1'b0 && res_data !== 64'h0)
      fail($sformatf("res_data %h while res_valid is low", res_data));
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic power_on_reset();
    #(RESET_NS + 10.0);
    core_reset_assert();
    apb_reset_assert();
    random_delay();
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  task automatic status_while_running(input int last);
    while (mb_first[last] < 0)
      @(negedge clk);
    while (clk_edges < mb_first[last] + LATENCY - 200)
      @(negedge clk);
    check_status(BUSY, STATUS_ALL, "before the last result");
  endtask

  task automatic check_frame_end(input bit whole_frame, input logic [31:0] flags = 32'h0);
    repeat (4) @(posedge pclk);
    if (whole_frame)
      check_status(flags, STATUS_ALL, "after the frame");
    else
      check_status(BUSY, STATUS_ALL, "after the last macroblock run");
  endtask

  // One reference beat after the frame's last strip, once every search has ended
  task automatic trailing_beat(input int last);
    while (clk_edges + 1 < mb_first[last] + LATENCY - 40)
      ref_step();
    ref_valid = 1'b1;
    ref_data  = ref_mem[0];
    ref_step();
  endtask

  // Sustained and directed cases at the earliest legal stream timing
  task automatic run_case();
    bit          whole_frame;
    bit          trailing;
    logic [31:0] flags;
    power_on_reset();
    configure_frame();
    command_start(1'b1, "of the frame");
    whole_frame = mb_count == width_mb * height_mb;
    trailing    = test_name == "edges" && whole_frame;
    fork
      run_stream(mb_count);
      status_while_running(mb_count - 1);
    join
    if (trailing)
      trailing_beat(mb_count - 1);
    wait_results();
    flags = trailing ? REF_DROPPED : 32'h0;
    check_frame_end(whole_frame, flags);

    if (test_name == "workload") begin
      if (mb_count <= width_mb)
        fail("the workload case does not reach the second macroblock row");
      else
        $display("FIGURE cycles_per_mb %0.1f", real'(mb_first[width_mb] - mb_first[0]) / width_mb);
      $display("FIGURE latency_cycles %0d", measured_latency);
    end
  endtask

  // One strip sent before its slot is free
  task automatic run_early_strip();
    int run_count;
    if (width_mb < 4 || mb_count < 4) begin
      fail("early_strip needs a case at least 4 macroblocks wide");
      return;
    end
    power_on_reset();
    configure_frame();
    command_start(1'b1, "of the frame");

    // Strip k = 6 of row 0 reuses the slot of strip k = -2, which macroblock 1 reads
    early_strip = 9;
    run_count = 4;
    mb_compare[3] = 0;
    run_stream(run_count);
    wait_results();
    check_status(BUSY | REF_DROPPED, STATUS_ALL & ~WINDOW_LATE, "after the frame");
  endtask

  // Configuration and START while macroblocks are in flight
  task automatic config_traffic();
    int          pclk_in_clk;
    logic [31:0] alt_lambda;
    logic [31:0] alt_control;
    pclk_in_clk = int'(12.0 * PCLK_PERIOD / clk_period) + 6;
    alt_lambda  = 32'(lambda ^ 8'h5A);
    alt_control = 32'((edge_clamp ^ 1) * 256);

    for (int m = 0; m + 1 < mb_count; m++) begin
      while (mb_first[m] < 0)
        @(negedge clk);
      while (clk_edges < mb_first[m] + 40 + random_below(600))
        @(negedge clk);

      // The next macroblock waits until the restored values have crossed
      cur_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
      apb_write(ADDR_LAMBDA, alt_lambda);
      apb_write(ADDR_CONTROL, alt_control);
      repeat (random_below(900)) @(negedge clk);
      apb_write(ADDR_LAMBDA, 32'(lambda));
      apb_write(ADDR_CONTROL, 32'(edge_clamp * 256));
      cur_not_before = clk_edges + pclk_in_clk;
    end

    // Last macroblock: new values and a START that must be refused
    while (mb_first[mb_count - 1] < 0)
      @(negedge clk);
    repeat (40 + random_below(900)) @(negedge clk);
    apb_write(ADDR_LAMBDA, alt_lambda);
    apb_write(ADDR_CONTROL, alt_control);
    command_start(1'b0, "while the frame is busy");
    check_status(BUSY, STATUS_ALL, "after the refused START");
    check_register(ADDR_LAMBDA, alt_lambda, 32'hFF, "lambda written while busy");
    check_register(ADDR_CONTROL, alt_control, 32'hFFFF_FFFF, "control written while busy");
  endtask

  task automatic run_config_late();
    power_on_reset();
    configure_frame();
    command_start(1'b1, "of the frame");
    fork
      run_stream(mb_count);
      config_traffic();
    join
    wait_results();
    check_frame_end(mb_count == width_mb * height_mb);
    if (mb_count == width_mb * height_mb)
      command_start(1'b1, "after the frame has ended");
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  // Stream beats in the first clk cycle after rst_n rises
  task automatic beats_after_core_reset();
    @(negedge clk);
    ref_valid = 1'b1;
    cur_valid = 1'b1;
    ref_data  = ref_mem[0];
    cur_data  = cur_mem[0];
    @(negedge clk);
    ref_valid = 1'b0;
    cur_valid = 1'b0;
  endtask

  task automatic single_beats();
    @(negedge clk);
    ref_valid = 1'b1;
    cur_valid = 1'b1;
    @(negedge clk);
    ref_valid = 1'b0;
    cur_valid = 1'b0;
  endtask

  // Core reset of minimum length at a random phase, with traffic stopped before release
  task automatic core_reset_pulse();
    random_delay();
    core_reset_assert();
    #(RESET_NS - 2.0 * clk_period);
    stream_abort = 1;
    #(2.0 * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    random_delay();
    apb_reset_assert();
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  task automatic wait_after(input realtime origin, input real delay);
    while ($realtime < origin + delay)
      @(negedge pclk);
  endtask

  task automatic reset_registers_part();
    logic [31:0] data;
    logic        slverr;

    // Random start state, then both resets together
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(40.0 + random_below(260));
    random_delay();
    core_reset_assert();
    apb_reset_assert();
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    fork
      first_read_after_apb_reset(ADDR_ID, "first access after both resets");
      beats_after_core_reset();
    join
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after both resets");
    check_reset_values("reset value");

    // Unmapped addresses
    apb_read(12'h018, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("unmapped address 018 reads %h", data));
    apb_read(12'h800, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("unmapped address 800 reads %h", data));
    apb_read(12'hFFC, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("unmapped address FFC reads %h", data));
    apb_write(12'h01C, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h204, 32'h0000_0001, 1'b1);
    check_reset_values("after unmapped writes");
    check_status(32'h0, STATUS_ALL, "after unmapped writes");

    // Field widths and read-only registers
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_register(ADDR_CONTROL, 32'h0000_0100, 32'hFFFF_FFFF, "control bits");
    apb_write(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "control cleared");
    apb_write(ADDR_FRAME_SIZE, 32'h0000_1234);
    check_register(ADDR_FRAME_SIZE, 32'h0000_1234, 32'hFFFF, "frame size");
    apb_write(ADDR_LAMBDA, 32'h0000_00A5);
    check_register(ADDR_LAMBDA, 32'h0000_00A5, 32'hFF, "lambda");
    apb_transfer(1'b1, ADDR_ID, 32'h0, data, slverr);
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_transfer(1'b1, ADDR_STATUS, 32'h1F, data, slverr);
    check_status(32'h0, STATUS_ALL, "after a write");

    // Illegal frame sizes
    apb_write(ADDR_FRAME_SIZE, 32'h0000_0100);
    command_start(1'b0, "with width_mb 0");
    apb_write(ADDR_FRAME_SIZE, 32'h0000_0181);
    command_start(1'b0, "with width_mb 129");
    apb_write(ADDR_FRAME_SIZE, 32'h0000_0001);
    command_start(1'b0, "with height_mb 0");
    check_status(32'h0, STATUS_ALL, "after refused STARTs");

    // A long core reset: status, START refused, registers kept
    configure_frame();
    random_delay();
    core_reset_assert();
    repeat (4) @(posedge pclk);
    check_status(CORE_RESET, STATUS_ALL, "in core reset");
    command_start(1'b0, "in core reset");
    check_configuration("in core reset");
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after a long core reset");
  endtask

  // rst_n alone in mid traffic
  task automatic core_reset_mid_frame();
    command_start(1'b1, "of the frame");
    fork
      run_stream(mb_count);
      begin
        while (clk_edges < start_edge + 20 + random_below(2000))
          @(negedge clk);
        core_reset_pulse();
      end
    join
    stream_abort = 0;
    fork
      beats_after_core_reset();
      command_start(1'b0, "in the first pclk cycle after rst_n rises");
    join
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after rst_n alone");
    check_configuration("after rst_n alone");
    single_beats();
    repeat (6) @(posedge pclk);
    check_status(REF_DROPPED | CUR_DROPPED, STATUS_ALL, "after beats without a frame");
  endtask

  // rst_n swept over a START crossing
  task automatic core_reset_over_start();
    realtime released;
    for (int offset = 0; offset <= 12; offset++) begin
      command_start(1'b1, $sformatf("before a core reset %0d cycles later", offset));
      repeat (offset) @(posedge pclk);
      core_reset_pulse();
      stream_abort = 0;
      released = $realtime;
      check_status(32'h0, BUSY, "after a core reset over a START");
      wait_after(released, 5.0 * PCLK_PERIOD);
      command_start(1'b1, "5 pclk cycles after rst_n rises");
      core_reset_pulse();
      stream_abort = 0;
      repeat (8) @(posedge pclk);
      check_status(32'h0, STATUS_ALL, "after a core reset over a START");
    end
  endtask

  // rst_n swept over a configuration crossing
  task automatic core_reset_over_config();
    realtime released;
    for (int offset = 0; offset <= 12; offset++) begin
      apb_write(ADDR_LAMBDA, 32'(lambda ^ 8'hC3));
      apb_write(ADDR_CONTROL, 32'((edge_clamp ^ 1) * 256));
      repeat (14) @(posedge pclk);
      apb_write(ADDR_CONTROL, 32'(edge_clamp * 256));
      apb_write(ADDR_LAMBDA, 32'(lambda));
      repeat (offset) @(posedge pclk);
      core_reset_pulse();
      stream_abort = 0;
      released = $realtime;
      wait_after(released, 5.0 * PCLK_PERIOD);
      command_start(1'b1, "5 pclk cycles after rst_n rises");
      run_stream(1);
      wait_results();
    end
    core_reset_pulse();
    stream_abort = 0;
    repeat (8) @(posedge pclk);
  endtask

  // rst_n asserted early in the cycle of result beat 1, so that the outputs are sampled before the next clk edge
  task automatic core_reset_in_result();
    command_start(1'b1, "of a frame cut in its first result");
    run_stream(1);
    while (clk_edges < mb_first[0] + LATENCY - 1)
      @(negedge clk);
    @(posedge clk);
    #(clk_period / 4.0);
    if (res_valid !== 1'b1 || res_data === 64'h0)
      fail("no result beat with data when rst_n falls");
    core_reset_assert();
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after rst_n in a result beat");
  endtask

  // presetn swept over a configuration write
  task automatic apb_reset_idle();
    single_beats();
    repeat (6) @(posedge pclk);
    for (int offset = 0; offset <= 12; offset++) begin
      apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
      apb_write(ADDR_LAMBDA, 32'(lambda));
      repeat (offset) @(posedge pclk);
      apb_reset_pulse();
      first_read_after_apb_reset(ADDR_LAMBDA, "first access after presetn");
      check_register(ADDR_LAMBDA, LAMBDA_RESET, 32'hFFFF_FFFF, "after presetn");
      repeat (6) @(posedge pclk);
      check_status(REF_DROPPED | CUR_DROPPED, STATUS_ALL, "after presetn alone");
    end
    check_reset_values("after presetn alone");
  endtask

  // presetn swept over a START crossing
  task automatic apb_reset_over_start();
    logic [31:0] data;
    realtime     ready_begin;
    realtime     fall;
    for (int offset = 0; offset <= 12; offset++) begin
      apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
      command_start(1'b1, $sformatf("before presetn %0d cycles later", offset));
      ready_begin = apb_setup_edge + PCLK_PERIOD;
      repeat (offset) @(posedge pclk);
      random_delay();
      apb_reset_assert();
      fall = $realtime;
      #(RESET_NS);
      presetn = 1'b1;
      repeat (6) @(posedge pclk);

      // Five clk cycles after its ready cycle begins, the START has reached the core
      apb_read(ADDR_STATUS, data);
      if (fall - ready_begin >= 5.0 * clk_period && data[0] !== 1'b1)
        fail($sformatf("frame lost by presetn %0.1f ns after the START's ready cycle began", fall - ready_begin));
      core_reset_pulse();
      stream_abort = 0;
      repeat (8) @(posedge pclk);
      check_status(32'h0, STATUS_ALL, "after presetn over a START and a core reset");
      apb_reset_pulse();
      repeat (6) @(posedge pclk);
      check_status(32'h0, STATUS_ALL, "after presetn in idle");
    end
  endtask

  // presetn alone during a frame, before the next macroblock starts
  task automatic apb_reset_mid_frame();
    configure_frame();
    command_start(1'b1, "of the frame");
    fork
      run_stream(mb_count);
      begin
        while (mb_first[0] < 0)
          @(negedge clk);
        cur_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
        repeat (20 + random_below(600)) @(negedge clk);

        // A STATUS read cut in its access phase and held over the reset, which reads 0 and not BUSY
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = ADDR_STATUS;
        @(negedge pclk);
        apb_penable = 1'b1;
        #(PCLK_PERIOD / 4.0);
        apb_reset_assert();
        #(RESET_NS + random_below(1000) / 100.0);
        presetn = 1'b1;
        held_answer("STATUS read held over presetn mid frame");
        check_register(ADDR_LAMBDA, LAMBDA_RESET, 32'hFFFF_FFFF, "after presetn mid frame");
        check_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "after presetn mid frame");
        check_register(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "after presetn mid frame");
        check_status(BUSY, STATUS_ALL, "after presetn mid frame");
        cur_not_before = clk_edges;
      end
    join
    wait_results();
    repeat (4) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after the frame that outlived presetn");
    repeat (20) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "long after the frame");
  endtask

  // Both resets during a frame, then a whole frame from a clean start
  task automatic both_resets_mid_frame();
    configure_frame();

    // Back-to-back STARTs: BUSY covers the first on its way
    command_start(1'b1, "of the frame", 1'b1);
    command_start(1'b0, "right behind an accepted START");
    fork
      run_stream(mb_count);
      begin
        while (clk_edges < start_edge + 20 + random_below(3000))
          @(negedge clk);
        random_delay();
        core_reset_assert();
        apb_reset_assert();
        #(RESET_NS - 2.0 * clk_period);
        stream_abort = 1;
        #(2.0 * clk_period);
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
    join
    stream_abort = 0;
    fork
      first_read_after_apb_reset(ADDR_ID, "first access after both resets mid frame");
      beats_after_core_reset();
    join
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after both resets mid frame");
    check_reset_values("after both resets mid frame");

    configure_frame();
    command_start(1'b1, "of the last frame");
    fork
      run_stream(mb_count);
      status_while_running(mb_count - 1);
    join
    wait_results();
    check_frame_end(1'b1);
  endtask

  // Both reset synchronizers bypassed in scan mode, with scan_en low
  task automatic scan_mode_resets();
    realtime fall;
    scan_mode = 1'b1;
    repeat (4) @(posedge pclk);

    // Release just after a pclk edge. Through the synchronizer the next access would be held over the reset.
    apb_write(ADDR_LAMBDA, 32'(lambda));
    apb_reset_assert();
    #(RESET_NS);
    @(posedge pclk);
    #(PCLK_PERIOD / 8.0);
    presetn = 1'b1;
    check_register(ADDR_LAMBDA, LAMBDA_RESET, 32'hFFFF_FFFF, "first access after presetn in scan mode");
    check_reset_values("after presetn in scan mode");

    // Flags set ahead of the core reset
    single_beats();
    repeat (6) @(posedge pclk);
    check_status(REF_DROPPED | CUR_DROPPED, STATUS_ALL, "after beats without a frame in scan mode");

    // Core held in reset through the bypass
    random_delay();
    core_reset_assert();
    fall = $realtime;
    single_beats();
    repeat (4) @(posedge pclk);
    check_status(CORE_RESET, STATUS_ALL, "while rst_n is held in scan mode");
    command_start(1'b0, "while rst_n is held in scan mode");
    wait_after(fall, RESET_NS);

    // Beats in the first clk cycle after rst_n rises reach a core that is already out of reset
    rst_n = 1'b1;
    beats_after_core_reset();
    repeat (6) @(posedge pclk);
    check_status(REF_DROPPED | CUR_DROPPED, STATUS_ALL, "after beats in the first clk cycle in scan mode");

    scan_mode = 1'b0;
    repeat (4) @(posedge pclk);
    check_status(REF_DROPPED | CUR_DROPPED, STATUS_ALL, "after scan mode");
  endtask

  // --------------------------------------------------------------------------
  // presetn over a START or a configuration crossing
  // --------------------------------------------------------------------------

  // A write from the current falling pclk edge, which presetn may cut before its ready cycle
  task automatic cut_write(input logic [11:0] addr, input logic [31:0] data, output bit answered);
    answered = 0;
    if (presetn) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b1;
      apb_paddr   = addr;
      apb_pwdata  = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      for (int cycle = 0; cycle < 4 && presetn && !answered; cycle++) begin
        #(PCLK_PERIOD / 4.0);
        if (presetn && apb_pready === 1'b1) begin
          answered = 1;
          if (apb_pslverr !== 1'b0)
            fail($sformatf("write of %h to %h refused before presetn", data, addr));
        end
        @(negedge pclk);
      end
      if (presetn && !answered)
        fail($sformatf("no apb_pready for the write of %h to %h", data, addr));
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // No frame, no flag, and the same LAMBDA and CONTROL in the registers and in the core
  task automatic sweep_prepare(input int lambda_value);
    core_reset_pulse();
    stream_abort = 0;
    repeat (5) @(posedge pclk);
    apb_write(ADDR_LAMBDA, 32'(lambda_value));
    apb_write(ADDR_CONTROL, 32'h0);
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
    repeat (12) @(posedge pclk);
  endtask

  // Outcome rows of a presetn fall: 1 fixed to the old state, 2 fixed to the new one, 0 either
  function automatic int sweep_row(input real offset, input real either_end, input string plant_name);
    int row;
    row = offset < clk_period ? 1 : offset >= either_end ? 2 : 0;
    if (planted(plant_name) && row != 0)
      row = 3 - row;
    return row;
  endfunction

  // presetn, alone or with rst_n, stepped by less than one clk cycle from before a START's setup phase
  // to beyond the last row of the outcome table. The offset counts from the edge that begins the ready
  // cycle.
  task automatic presetn_over_start(input bit with_core);
    real         step;
    real         offset;
    realtime     origin;
    bit          answered;
    bit          started;
    int          row;
    int          tally [3][2];
    logic [31:0] status_after;
    string       what;
    what = with_core ? "presetn and rst_n over a START" : "presetn over a START";
    foreach (tally[i, j])
      tally[i][j] = 0;
    step   = 0.8 * clk_period;
    offset = -2.0 * PCLK_PERIOD + step * random_below(1000) / 1000.0;

    while (offset < 5.0 * clk_period + 2.0 * step) begin
      sweep_prepare(lambda);
      row = sweep_row(offset, 5.0 * clk_period, "start_sweep");
      status_after = 32'h0;

      @(negedge pclk);
      origin = $realtime + 1.5 * PCLK_PERIOD;
      fork
        cut_write(ADDR_COMMAND, 32'h1, answered);
        begin
          sleep_until(origin + offset);
          apb_reset_assert();
          if (with_core)
            core_reset_assert();
          #(RESET_NS - 2.0 * clk_period);
          if (with_core)
            stream_abort = 1;
          #(2.0 * clk_period);
          rst_n   = 1'b1;
          presetn = 1'b1;

          // No BUSY once presetn has ended means no frame, so the stream stops early
          repeat (4) @(posedge pclk);
          apb_read(ADDR_STATUS, status_after);
          if (status_after[0] !== 1'b1)
            stream_abort = 1;
        end
        begin
          sleep_until(origin + PCLK_PERIOD);
          start_edge = clk_edges;
          frame_live = !with_core;
          foreach (mb_first[i])   mb_first[i]   = -1;
          foreach (strip_last[i]) strip_last[i] = -1;
          foreach (mb_compare[i]) mb_compare[i] = 1;
          run_stream(mb_count);
        end
      join
      stream_abort = 0;

      // A frame that started must run whole with the new geometry, every beat compared
      started = status_after[0] === 1'b1;
      if (started) begin
        wait_results();
        check_frame_end(1'b1);
      end
      else begin
        frame_live   = 0;
        pending_head = pending_tail;
        single_beats();
        repeat (6) @(posedge pclk);
        check_status(REF_DROPPED | CUR_DROPPED, STATUS_ALL, $sformatf("after %s at %0.1f ns", what, offset));
      end
      if (with_core && started != planted("start_sweep"))
        fail($sformatf("%s at %0.1f ns: a frame %s", what, offset, started ? "started" : "did not start"));
      if (row == 1 && started)
        fail($sformatf("%s at %0.1f ns: a frame started, which the START must not reach", what, offset));
      if (row == 2 && !started && !with_core)
        fail($sformatf("%s at %0.1f ns: no frame, which the START must start", what, offset));
      if (with_core)
        check_register(ADDR_LAMBDA, LAMBDA_RESET, 32'hFFFF_FFFF, {"LAMBDA after ", what});
      tally[row][started]++;
      offset += step;
    end
    frame_live = 0;
    $display("%s: must not start %0d/%0d, either %0d/%0d, must start %0d/%0d (points started/not)", what,
             tally[1][1], tally[1][0], tally[0][1], tally[0][0], tally[2][1], tally[2][0]);
    if (tally[1][0] + tally[1][1] == 0 || tally[0][0] + tally[0][1] == 0 || tally[2][0] + tally[2][1] == 0)
      fail({what, ": a row of the outcome table got no point"});
  endtask

  // presetn, alone or with rst_n, stepped over a LAMBDA or CONTROL write from before its setup phase to
  // beyond 12 pclk cycles after its ready cycle, which ends at the origin. A frame of one macroblock
  // then shows the lambda that the core holds.
  task automatic presetn_over_config(input bit with_core);
    real         step;
    real         offset;
    realtime     origin;
    bit          answered;
    int          point;
    int          kind;
    int          row;
    int          old_value;
    int          new_value;
    int          taken;
    int          tally [3][2];
    logic [11:0] addr;
    logic [31:0] data;
    string       what;
    what = with_core ? "presetn and rst_n over a configuration write" : "presetn over a configuration write";
    foreach (tally[i, j])
      tally[i][j] = 0;
    step   = 0.8 * clk_period;
    offset = -3.0 * PCLK_PERIOD + step * random_below(1000) / 1000.0;
    point  = 0;

    while (offset < 12.0 * PCLK_PERIOD + 2.0 * step) begin
      // LAMBDA from the case value to the twin's and back, or CONTROL after presetn alone, which
      // sends the LAMBDA reset value. With rst_n the core must take the reset values, so LAMBDA
      // gets a value of neither case. CONTROL is written 0, because EDGE_CLAMP changes results in
      // the edge clamp revision.
      kind = with_core ? point % 2 : point % 3;
      old_value = kind == 1 && !with_core ? other_lambda : lambda;
      new_value = kind == 1 && !with_core ? lambda : other_lambda;
      addr = kind == 0 || (kind == 1 && !with_core) ? ADDR_LAMBDA : ADDR_CONTROL;
      data = addr == ADDR_CONTROL ? 32'h0 : with_core ? 32'h2A : 32'(new_value);
      sweep_prepare(old_value);
      if (!with_core && kind == 2) begin
        apb_reset_pulse();
        repeat (4) @(posedge pclk);
        apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
      end
      row = sweep_row(offset, 12.0 * PCLK_PERIOD, "config_sweep");

      @(negedge pclk);
      origin = $realtime + 2.5 * PCLK_PERIOD;
      fork
        cut_write(addr, data, answered);
        begin
          sleep_until(origin + offset);
          apb_reset_assert();
          if (with_core)
            core_reset_assert();
          #(RESET_NS);
          rst_n   = 1'b1;
          presetn = 1'b1;
        end
      join

      // Probe frame: the first macroblock of the case
      repeat (5) @(posedge pclk);
      check_register(ADDR_LAMBDA, LAMBDA_RESET, 32'hFFFF_FFFF, {"LAMBDA after ", what});
      apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
      expect_choice = !with_core ? EXPECT_EITHER : planted("config_sweep") ? EXPECT_CASE : EXPECT_TWIN;
      took_case = 0;
      took_twin = 0;
      command_start(1'b1, {"of a probe frame after ", what});
      run_stream(1);
      wait_results();
      expect_choice = EXPECT_CASE;
      if (with_core)
        tally[row][0]++;
      else if (took_case + took_twin == 1) begin
        taken = took_twin == 1 ? other_lambda : lambda;
        if (row == 1 && taken != old_value)
          fail($sformatf("%s at %0.1f ns: the core took lambda %0d, which the write must not reach", what,
                         offset, taken));
        if (row == 2 && taken != new_value)
          fail($sformatf("%s at %0.1f ns: the core kept lambda %0d, which the write must replace", what,
                         offset, taken));
        tally[row][taken == new_value]++;
      end
      offset += step;
      point++;
    end
    core_reset_pulse();
    stream_abort = 0;
    repeat (8) @(posedge pclk);
    if (with_core)
      $display("%s: %0d points, each followed by a frame compared with lambda %0d", what, point,
               planted("config_sweep") ? lambda : other_lambda);
    else
      $display("%s: old value fixed %0d/%0d, either %0d/%0d, new value fixed %0d/%0d (points old/new)", what,
               tally[1][0], tally[1][1], tally[0][0], tally[0][1], tally[2][0], tally[2][1]);
    if (tally[1][0] + tally[1][1] == 0 || tally[0][0] + tally[0][1] == 0 || tally[2][0] + tally[2][1] == 0)
      fail({what, ": a row of the outcome table got no point"});
  endtask

  // LAMBDA written with its setup phase at the first pclk edge after the APB logic leaves reset,
  // after presetn alone with the core at lambda 16, or after both resets. The next frame must run
  // at the written lambda 64.
  task automatic first_edge_write(input bit with_core);
    realtime rise;
    string   what;
    what = with_core ? "both resets" : "presetn alone";
    core_reset_pulse();
    stream_abort = 0;
    repeat (8) @(posedge pclk);
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));

    // The core at the reset value first, shown by a frame of the twin
    if (!with_core) begin
      apb_write(ADDR_LAMBDA, LAMBDA_RESET);
      apb_write(ADDR_CONTROL, 32'h0);
      repeat (12) @(posedge pclk);
      expect_choice = EXPECT_TWIN;
      command_start(1'b1, "at lambda 16 before presetn");
      run_stream(mb_count);
      wait_results();
      check_frame_end(1'b1);
      expect_choice = EXPECT_CASE;
    end

    // Release 2 to 8 ns after a falling edge, clear of the rising ones
    random_delay();
    apb_reset_assert();
    if (with_core)
      core_reset_assert();
    #(RESET_NS);
    @(negedge pclk);
    #(2.0 + random_below(600) / 100.0);
    presetn = 1'b1;
    if (with_core)
      rst_n = 1'b1;
    rise = $realtime;

    // The APB logic leaves reset at edge 2, and edge 3 samples the setup phase
    repeat (2) @(posedge pclk);
    if (planted("first_edge"))
      @(posedge pclk);
    apb_write(ADDR_LAMBDA, 32'(lambda));
    if (apb_setup_count != 3)
      fail($sformatf("LAMBDA write after %s: setup phase at pclk edge %0d after presetn rises, 3 intended", what,
                     apb_setup_count));
    check_register(ADDR_LAMBDA, 32'(lambda), 32'hFFFF_FFFF, {"LAMBDA written at the first edge after ", what});
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
    wait_after(rise, 20.0 * PCLK_PERIOD);

    // Either lambda is told apart, so that a lost write is named
    expect_choice = EXPECT_EITHER;
    took_case = 0;
    took_twin = 0;
    command_start(1'b1, {"after a LAMBDA write at the first edge after ", what});
    run_stream(mb_count);
    wait_results();
    check_frame_end(1'b1);
    expect_choice = EXPECT_CASE;
    if (took_case != mb_count)
      fail($sformatf("LAMBDA %0d written at the first edge after %s: %0d of %0d macroblocks ran at lambda %0d, %0d at lambda %0d",
                     lambda, what, took_case, mb_count, lambda, took_twin, other_lambda));
    $display("LAMBDA %0d written at the first edge after %s: %0d of %0d macroblocks at lambda %0d", lambda, what,
             took_case, mb_count, lambda);
  endtask

  // Sweeps on two-macroblock frames of the smoke case at lambda 64 and its twin at lambda 16
  task automatic run_presetn_sweeps();
    core_reset_pulse();
    stream_abort = 0;
    repeat (8) @(posedge pclk);
    load_case("smoke_l64");
    load_twin("smoke", "smoke_l64");
    if (other_lambda != int'(LAMBDA_RESET))
      fail("the twin of smoke_l64 must have the reset value of lambda");
    presetn_over_start(1'b0);
    presetn_over_start(1'b1);
    presetn_over_config(1'b0);
    presetn_over_config(1'b1);
  endtask

  task automatic run_resets();
    if (lambda == int'(LAMBDA_RESET))
      $display("note: the case uses the reset value of lambda, so a lost configuration shows no mismatch");
    if (mb_count != width_mb * height_mb) begin
      fail("the resets test needs a case that runs its whole frame");
      return;
    end
    reset_registers_part();
    configure_frame();
    core_reset_mid_frame();
    core_reset_over_start();
    core_reset_over_config();
    core_reset_in_result();
    apb_reset_idle();
    apb_reset_over_start();
    apb_reset_mid_frame();
    both_resets_mid_frame();
    scan_mode_resets();
  endtask

  // ==========================================================================
  // Interface rule runs
  // ==========================================================================

  task automatic wait_clk_edge(input longint number);
    do
      @(posedge clk);
    while (clk_edges + 1 < number);
  endtask

  task automatic sleep_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Outcome that the STATUS rules fix for a transfer against a change at time change:
  // 1 the old value, 2 the new value, 0 either
  function automatic int fixed_outcome(input realtime setup_edge, input realtime change);
    if (setup_edge + PCLK_PERIOD < change)
      return 1;
    if (setup_edge >= change + 3.0 * PCLK_PERIOD)
      return 2;
    return 0;
  endfunction

  function automatic bit apb_outputs_idle();
    return apb_prdata === 32'h0 && apb_pslverr === 1'b0 && apb_pready === 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // APB outputs in reset
  // --------------------------------------------------------------------------

  // Both resets from the power-on state, outputs checked as soon as they fall
  task automatic power_on_reset_checked();
    #(RESET_NS + 10.0);
    core_reset_assert();
    apb_reset_assert();
    #(0.5);
    if (!apb_outputs_idle())
      fail($sformatf("apb_prdata %h, apb_pslverr %b, apb_pready %b just after presetn falls from power-on",
                     apb_prdata, apb_pslverr, apb_pready));
    if (res_valid !== 1'b0 || res_data !== 64'h0)
      fail($sformatf("res_valid %b, res_data %h just after rst_n falls from power-on", res_valid, res_data));
    #(RESET_NS);
    random_delay();
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  // presetn falls in the ready cycle of a transfer, which is then held through the reset
  task automatic reset_in_ready(input logic [11:0] addr, input string what);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      #(PCLK_PERIOD / 4.0);
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1)
      fail({"no ready cycle for ", what});
    else if (addr == ADDR_ID && apb_prdata !== ID_VALUE)
      fail($sformatf("%s: apb_prdata %h in the ready cycle", what, apb_prdata));
    else if (addr != ADDR_ID && apb_pslverr !== 1'b1)
      fail($sformatf("%s: no apb_pslverr in the ready cycle", what));

    #(1.0);
    if (!planted("reset_outputs"))
      apb_reset_assert();
    #(0.5);
    register_checks++;
    if (!apb_outputs_idle())
      fail($sformatf("%s: apb_prdata %h, apb_pslverr %b, apb_pready %b just after presetn falls",
                     what, apb_prdata, apb_pslverr, apb_pready));
    repeat (8) begin
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
      if (!apb_outputs_idle())
        fail($sformatf("%s: apb_prdata %h, apb_pslverr %b, apb_pready %b in reset",
                       what, apb_prdata, apb_pslverr, apb_pready));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    presetn     = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic apb_outputs_in_reset();
    reset_in_ready(ADDR_ID, "read of ID");
    reset_in_ready(12'h018, "read of an unmapped address");
  endtask

  // --------------------------------------------------------------------------
  // Unaligned addresses and COMMAND writes without START
  // --------------------------------------------------------------------------

  task automatic unaligned_and_command();
    logic [31:0] data;
    logic [11:0] addr;
    realtime     fall;

    configure_frame();
    for (int word = 0; word < 6; word++) begin
      for (int low = 1; low < 4; low++) begin
        addr = 12'(4 * word + low);
        if (planted("unaligned"))
          addr = 12'(4 * word);
        apb_read(addr, data, 1'b1);
        if (data !== 32'h0)
          fail($sformatf("unaligned address %h reads %h", addr, data));
      end
    end
    apb_write(ADDR_CONTROL + 12'h1, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_CONTROL + 12'h2, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_COMMAND + 12'h1, 32'h0000_0001, 1'b1);
    apb_write(ADDR_COMMAND + 12'h2, 32'h0000_0001, 1'b1);
    apb_write(ADDR_COMMAND + 12'h3, 32'h0000_0001, 1'b1);
    apb_write(ADDR_FRAME_SIZE + 12'h1, 32'h0000_0101, 1'b1);
    apb_write(ADDR_LAMBDA + 12'h3, 32'h0000_00FF, 1'b1);
    repeat (4) @(posedge pclk);
    check_configuration("after unaligned writes");
    check_status(32'h0, STATUS_ALL, "after unaligned writes");

    // Bit 0 clear: no error and no frame, with a legal and an illegal frame size
    apb_write(ADDR_COMMAND, planted("command_zero") ? 32'h1 : 32'h0);
    apb_write(ADDR_COMMAND, 32'hFFFF_FFFE);
    repeat (4) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after COMMAND writes with bit 0 clear");
    apb_write(ADDR_FRAME_SIZE, 32'h0000_0100);
    apb_write(ADDR_COMMAND, 32'hFFFF_FFFE);
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));

    // In a core reset, where START is refused
    random_delay();
    core_reset_assert();
    fall = $realtime;
    repeat (4) @(posedge pclk);
    apb_write(ADDR_COMMAND, 32'h0);
    apb_write(ADDR_COMMAND, 32'hFFFF_FFFE);
    wait_after(fall, RESET_NS);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after COMMAND writes with bit 0 clear in a core reset");
    check_configuration("after COMMAND writes with bit 0 clear");
  endtask

  // --------------------------------------------------------------------------
  // Writes during a frame
  // --------------------------------------------------------------------------

  // FRAME_SIZE rewritten, COMMAND written without START, configuration values overtaken
  task automatic writes_in_frame();
    int          pclk_in_clk;
    logic [31:0] bigger;
    logic [31:0] first_lambda;
    logic [31:0] second_lambda;
    pclk_in_clk = int'(12.0 * PCLK_PERIOD / clk_period) + 6;
    bigger = 32'((height_mb + 1) * 256 + width_mb);

    configure_frame();
    if (planted("frame_size"))
      apb_write(ADDR_FRAME_SIZE, bigger);
    command_start(1'b1, "of a frame with writes");
    fork
      run_stream(mb_count);
      begin
        while (mb_first[0] < 0)
          @(negedge clk);
        apb_write(ADDR_COMMAND, 32'h0);
        apb_write(ADDR_COMMAND, 32'hFFFF_FFFE);
        check_status(BUSY, STATUS_ALL, "after COMMAND writes with bit 0 clear in a frame");
        apb_write(ADDR_FRAME_SIZE, bigger);
        check_register(ADDR_FRAME_SIZE, bigger, 32'hFFFF, "FRAME_SIZE written in a frame");

        // Two values overtaken back to back, the last one restored before the next macroblock
        while (mb_first[2] < 0)
          @(negedge clk);
        repeat (100 + random_below(400)) @(negedge clk);
        cur_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
        first_lambda  = 32'(lambda ^ 8'h3C);
        second_lambda = 32'(lambda ^ 8'hA5);
        if (planted("overtaken")) begin
          apb_write(ADDR_LAMBDA, 32'(lambda));
          apb_write(ADDR_LAMBDA, first_lambda);
          apb_write(ADDR_LAMBDA, second_lambda);
        end
        else begin
          apb_write(ADDR_LAMBDA, first_lambda);
          apb_write(ADDR_LAMBDA, second_lambda);
          apb_write(ADDR_LAMBDA, 32'(lambda));
        end
        apb_write(ADDR_CONTROL, 32'((edge_clamp ^ 1) * 256));
        apb_write(ADDR_CONTROL, 32'(edge_clamp * 256));
        cur_not_before = clk_edges + pclk_in_clk;

        // An illegal size written in the frame, which only the next START sees
        while (mb_first[5] < 0)
          @(negedge clk);
        apb_write(ADDR_FRAME_SIZE, 32'h0000_0100);
        check_register(ADDR_FRAME_SIZE, 32'h0000_0100, 32'hFFFF, "FRAME_SIZE written in a frame");
      end
    join
    wait_results();
    check_frame_end(1'b1);
    command_start(1'b0, "with width_mb 0 written during the last frame");
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
  endtask

  // --------------------------------------------------------------------------
  // STATUS and START against a change of BUSY or a flag
  // --------------------------------------------------------------------------

  int fixed_old = 0;
  int fixed_new = 0;

  // Checks one outcome, seen is 1 when the new value was seen
  function automatic void judge(input int outcome, input bit seen, input string what, input realtime offset);
    if (planted("status_bound") && outcome != 0)
      seen = !seen;
    if (outcome == 1) begin
      fixed_old++;
      if (seen)
        fail($sformatf("%s: new value seen by a transfer whose access ended %0.1f ns before the change",
                       what, -offset - PCLK_PERIOD));
    end
    if (outcome == 2) begin
      fixed_new++;
      if (!seen)
        fail($sformatf("%s: old value seen by an access phase %0.1f ns after the change", what, offset));
    end
  endfunction

  task automatic read_busy_at_end(input realtime change);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if ((data & ~BUSY & STATUS_ALL) !== 32'h0)
      fail($sformatf("STATUS %h at the end of a frame", data));
    judge(fixed_outcome(apb_setup_edge, change), data[0] === 1'b0, "STATUS.BUSY at the frame end",
          apb_setup_edge - change);
  endtask

  task automatic start_at_end(input realtime change, output bit accepted);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, ADDR_COMMAND, 32'h1, rdata, slverr);
    register_checks++;
    accepted = slverr === 1'b0;
    judge(fixed_outcome(apb_setup_edge, change), accepted, "START at the frame end", apb_setup_edge - change);
    if (accepted) begin
      starts_accepted++;
      frame_live = 1;
    end
  endtask

  // One-macroblock frames, each ended against a STATUS read and a START placed around its last edge
  task automatic busy_edge_sweep();
    int      saved_width;
    int      saved_height;
    longint  last_edge;
    realtime change;
    bit      accepted;
    saved_width  = width_mb;
    saved_height = height_mb;
    width_mb  = 1;
    height_mb = 1;
    apb_write(ADDR_FRAME_SIZE, 32'h0000_0101);
    fixed_old = 0;
    fixed_new = 0;

    for (int i = 0; i < 12; i++) begin
      command_start(1'b1, "of a one-macroblock frame");
      mb_compare[0] = 0;
      run_stream(1);
      last_edge = mb_first[0] + LATENCY + RESULT_BEATS - 1;
      wait_clk_edge(last_edge - 40);
      change = $realtime + 40.0 * clk_period;
      sleep_until(change - 90.0 + 15.0 * i + random_below(15));
      if (i % 2 == 0) begin
        read_busy_at_end(change);
        start_at_end(change, accepted);
      end
      else begin
        start_at_end(change, accepted);
        if (!accepted)
          read_busy_at_end(change);
      end

      // An accepted START sets BUSY for every later transfer
      if (accepted)
        check_status(BUSY, BUSY, "after a START accepted at the frame end");
      wait_results();
      core_reset_pulse();
      stream_abort = 0;
      repeat (8) @(posedge pclk);
      check_status(32'h0, STATUS_ALL, "after a frame end sweep step");
    end
    $display("frame end sweep: %0d transfers had to see BUSY set, %0d had to see it clear", fixed_old, fixed_new);
    if (fixed_old == 0 || fixed_new == 0)
      fail("the frame end sweep placed no transfer on one side of the change");

    width_mb  = saved_width;
    height_mb = saved_height;
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
  endtask

  // A dropped beat without a frame, against a STATUS read placed around the edge that sets its flag
  task automatic flag_edge_sweep();
    logic [31:0] data;
    logic [31:0] flag;
    realtime     base;
    realtime     change;
    longint      sampled;
    fixed_old = 0;
    fixed_new = 0;

    for (int i = 0; i < 16; i++) begin
      core_reset_pulse();
      stream_abort = 0;
      repeat (8) @(posedge pclk);
      check_status(32'h0, STATUS_ALL, "before a dropped beat");
      flag = i % 2 == 0 ? REF_DROPPED : CUR_DROPPED;

      @(negedge pclk);
      base = $realtime;
      fork
        begin
          #(random_below(2000) / 10.0);
          @(negedge clk);
          if (flag == REF_DROPPED)
            ref_valid = 1'b1;
          else
            cur_valid = 1'b1;
          sampled = clk_edges + 1;
          @(negedge clk);
          ref_valid = 1'b0;
          cur_valid = 1'b0;
          wait_clk_edge(sampled + 1);
          change = $realtime;
        end
        begin
          repeat (6) @(negedge pclk);
          apb_read(ADDR_STATUS, data);
        end
      join
      if ((data & ~flag & STATUS_ALL) !== 32'h0)
        fail($sformatf("STATUS %h around a dropped beat", data));
      judge(fixed_outcome(apb_setup_edge, change), (data & flag) !== 32'h0,
            flag == REF_DROPPED ? "STATUS.REF_DROPPED" : "STATUS.CUR_DROPPED", apb_setup_edge - change);
      repeat (4) @(posedge pclk);
      check_status(flag, STATUS_ALL, "after a dropped beat");
    end
    $display("flag sweep: %0d reads had to see the flag clear, %0d had to see it set", fixed_old, fixed_new);
    if (fixed_old == 0 || fixed_new == 0)
      fail("the flag sweep placed no read on one side of the change");
  endtask

  // Beats of both streams in every cycle from before a START until after the core has begun the frame
  task automatic start_clear();
    bit     beats_on;
    longint stop_edge;
    beats_on = 1;
    stop_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      begin
        while (clk_edges + 1 < stop_edge) begin
          @(negedge clk);
          ref_valid = 1'b1;
          cur_valid = 1'b1;
          ref_data  = {random_word(), random_word()};
          cur_data  = {random_word(), random_word()};
        end
        @(negedge clk);
        ref_valid = 1'b0;
        cur_valid = 1'b0;
      end
      begin
        repeat (6) @(posedge pclk);
        check_status(REF_DROPPED | CUR_DROPPED, STATUS_ALL, "while beats come before a START");
        command_start(1'b1, "while beats of both streams arrive");

        // The core begins within 12 clk cycles of the ready cycle, so beats stop after 16
        stop_edge = clk_edges + 16;
        repeat (8) @(posedge pclk);
        if (planted("start_clear"))
          check_status(BUSY | REF_DROPPED | CUR_DROPPED, STATUS_ALL & ~WINDOW_LATE,
                       "after a START among dropped beats");
        else
          check_status(BUSY, STATUS_ALL & ~WINDOW_LATE, "after a START among dropped beats");
      end
    join

    // Beats after the start began a macroblock, whose results are not expected
    core_reset_pulse();
    stream_abort = 0;
    repeat (8) @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A transfer whose setup phase is sampled at pclk edge setup_edge after presetn rises, 0 for an
  // edge in reset and -1 for an access phase that presetn cuts. The APB logic leaves reset at edge
  // 2, so a setup phase up to that edge is held over.
  task automatic held_transfer(input int setup_edge, input bit write = 0, input logic [11:0] addr = ADDR_ID,
                               input logic [31:0] wdata = '0);
    int    setup_step;
    int    ready_edge;
    int    expected_edge;
    string what;
    what = $sformatf("%s %h with its setup phase at pclk edge %0d after presetn rises", write ? "write of" : "read of",
                     addr, setup_edge);
    expected_edge = setup_edge + 2 > HELD_READY_EDGE ? setup_edge + 2 : HELD_READY_EDGE;
    if (planted("held_transfer"))
      expected_edge--;
    setup_step = setup_edge < 0 ? -11 : setup_edge - 1;
    ready_edge = -100;

    // Steps are falling pclk edges, presetn rises at step 0
    for (int step = -15; step <= 10 && ready_edge == -100; step++) begin
      @(negedge pclk);
      if (step == 0)
        presetn = 1'b1;
      if (step == setup_step) begin
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = write ? wdata : random_word();
      end
      if (step == setup_step + 1)
        apb_penable = 1'b1;
      if (step == -10)
        apb_reset_assert();
      #(PCLK_PERIOD / 4.0);
      if (apb_pready === 1'b1)
        ready_edge = step + 1;
    end
    register_checks++;
    if (ready_edge != expected_edge)
      fail($sformatf("%s: ready in the cycle ending at edge %0d, %0d expected", what, ready_edge, expected_edge));
    else if (setup_edge <= 2)
      judge_held(ready_edge, apb_prdata, apb_pslverr, what);
    else if (apb_pslverr !== 1'b0 || apb_prdata !== (write ? 32'h0 : ID_VALUE))
      fail($sformatf("%s: apb_prdata %h with apb_pslverr %b", what, apb_prdata, apb_pslverr));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge pclk);
  endtask

  task automatic held_transfers();
    for (int setup_edge = -1; setup_edge <= 4; setup_edge++)
      held_transfer(setup_edge);
    check_reset_values("after presetn with held transfers");

    // START held over presetn from its first access cycle, with a frame size that the reset undoes
    apb_write(ADDR_FRAME_SIZE, 32'h0000_0102);
    held_transfer(-1, 1'b1, ADDR_COMMAND, 32'h1);
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after a START held over presetn");
    check_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "after a START held over presetn");

    // LAMBDA write set up in the reset
    held_transfer(1, 1'b1, ADDR_LAMBDA, 32'(lambda ^ 8'h5A));
    check_register(ADDR_LAMBDA, LAMBDA_RESET, 32'hFFFF_FFFF, "after a LAMBDA write held over presetn");
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
  endtask

  // STATUS read or START with its setup phase sampled at a given pclk edge after rst_n rises
  task automatic core_reset_transfer(input bit start, input bit in_reset, input string what);
    logic [31:0] data;
    logic        slverr;
    bit          seen_reset;
    if (planted("core_reset_bound"))
      in_reset = !in_reset;
    if (start) begin
      apb_transfer(1'b1, ADDR_COMMAND, 32'h1, data, slverr);
      seen_reset = slverr === 1'b1;
    end
    else begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, slverr);
      seen_reset = data[4] === 1'b1;
    end
    register_checks++;
    if (seen_reset != in_reset)
      fail($sformatf("%s %s: %s", start ? "START" : "STATUS read", what,
                     start ? (seen_reset ? "refused" : "accepted") : $sformatf("STATUS %h", data)));
    if (start && !seen_reset)
      starts_accepted++;
  endtask

  // CORE_RESET around rst_n: clear for a transfer answered by pclk edge 2 after the fall, set for one
  // with its setup phase at edge 4, and set for setup phases at edges 1 and 2 after the rise
  task automatic core_reset_bounds();
    realtime fall;
    int      setup_edge;
    bit      start;
    bit      early;
    for (int i = 0; i < 8; i++) begin
      start      = i % 2 == 1;
      early      = (i / 2) % 2 == 0;
      setup_edge = i / 4 + 1;

      // A frame from the last step would refuse the START
      if (start && early) begin
        core_reset_pulse();
        stream_abort = 0;
        repeat (8) @(posedge pclk);
      end

      // rst_n falls just after the edge that samples the setup phase, or 3 edges before it
      @(posedge pclk);
      if (early)
        fork
          core_reset_transfer(start, 1'b0, "answered at pclk edge 2 after rst_n falls");
          begin
            @(negedge pclk);
            @(posedge pclk);
            #(1.0 + random_below(80) / 10.0);
            core_reset_assert();
            fall = $realtime;
          end
        join
      else begin
        #(1.0 + random_below(80) / 10.0);
        core_reset_assert();
        fall = $realtime;
        repeat (3) @(posedge pclk);
        core_reset_transfer(start, 1'b1, "with its setup phase at pclk edge 4 after rst_n falls");
      end
      wait_after(fall, RESET_NS);

      // rst_n rises inside the cycle before edge 1, away from both clock edges
      @(posedge pclk);
      fork
        begin
          #(2.0 + random_below(160) / 10.0);
          rst_n = 1'b1;
        end
      join_none
      repeat (setup_edge - 1) @(posedge pclk);
      core_reset_transfer(start, 1'b1, $sformatf("with its setup phase at pclk edge %0d after rst_n rises", setup_edge));

      // Setup phases that begin 5 pclk cycles or more after the rise. A START accepted as rst_n fell
      // was abandoned with the core.
      repeat (7 - setup_edge) @(posedge pclk);
      core_reset_transfer(1'b0, 1'b0, "6 pclk cycles after rst_n rises");
      check_status(32'h0, BUSY, "after a START answered as rst_n fell");
      core_reset_transfer(1'b1, 1'b0, "8 pclk cycles after rst_n rises");
    end
    core_reset_pulse();
    stream_abort = 0;
    repeat (8) @(posedge pclk);
    check_status(32'h0, STATUS_ALL, "after the core reset sweep");
  endtask

  // Stream beats at the second and at the fourth clk edge after rst_n rises, with no frame
  task automatic beats_after_core_release();
    longint rise_edges;
    logic [31:0] flags;
    for (int beat_edge = 2; beat_edge <= 4; beat_edge += 2) begin
      core_reset_pulse();
      stream_abort = 0;
      rise_edges = clk_edges;
      @(negedge clk);
      while (clk_edges + 1 < rise_edges + beat_edge)
        @(negedge clk);
      ref_valid = 1'b1;
      cur_valid = 1'b1;
      @(negedge clk);
      ref_valid = 1'b0;
      cur_valid = 1'b0;
      repeat (8) @(posedge pclk);
      flags = (beat_edge == 4) != planted("beat_edges") ? REF_DROPPED | CUR_DROPPED : 32'h0;
      check_status(flags, STATUS_ALL, $sformatf("after beats at clk edge %0d after rst_n rises", beat_edge));
    end
  endtask

  // LAMBDA and CONTROL written while the core is in reset, then a whole frame
  task automatic config_in_core_reset();
    realtime fall;
    realtime released;
    configure_frame();
    apb_write(ADDR_LAMBDA, 32'(lambda ^ 8'hC3));
    apb_write(ADDR_CONTROL, 32'((edge_clamp ^ 1) * 256));
    repeat (14) @(posedge pclk);

    random_delay();
    core_reset_assert();
    fall = $realtime;
    repeat (2) @(posedge pclk);
    if (!planted("config_in_reset")) begin
      apb_write(ADDR_LAMBDA, 32'(lambda));
      apb_write(ADDR_CONTROL, 32'(edge_clamp * 256));
    end
    wait_after(fall, RESET_NS);
    rst_n = 1'b1;
    released = $realtime;
    wait_after(released, 5.0 * PCLK_PERIOD);
    command_start(1'b1, "after a configuration written in a core reset");
    fork
      run_stream(mb_count);
      status_while_running(mb_count - 1);
    join
    wait_results();
    check_frame_end(1'b1);
  endtask

  // presetn alone leaves the core at the case lambda, and a write of the reset values then sends them
  task automatic config_after_apb_reset();
    configure_frame();
    repeat (14) @(posedge pclk);

    // A write of the reset value held over presetn, which must not reach the core either
    held_transfer(-1, 1'b1, ADDR_LAMBDA, LAMBDA_RESET);
    repeat (4) @(posedge pclk);
    check_reset_values("after presetn alone");
    apb_write(ADDR_FRAME_SIZE, 32'(height_mb * 256 + width_mb));
    command_start(1'b1, "after presetn alone, which the case lambda must survive");
    run_stream(mb_count);
    wait_results();
    check_frame_end(1'b1);

    if (!planted("reset_value_write")) begin
      apb_write(ADDR_LAMBDA, LAMBDA_RESET);
      apb_write(ADDR_CONTROL, 32'h0);
    end
    repeat (12) @(posedge pclk);
    expect_choice = EXPECT_TWIN;
    command_start(1'b1, "after the reset values were written");
    run_stream(mb_count);
    wait_results();
    check_frame_end(1'b1);
    expect_choice = EXPECT_CASE;
  endtask

  // First beat of a macroblock against the end of its LAMBDA write's ready cycle, in ns. The setup
  // phase is driven 50 ns before that end, and the write reaches the core within 240 ns after it.
  function automatic realtime start_offset(input int slot);
    realtime fraction;
    fraction = random_below(1000) / 1000.0;
    case (slot)
      1:       return -40.0 + 20.0 * fraction;
      2:       return -20.0 + 20.0 * fraction;
      3:       return 30.0 * fraction;
      4:       return 30.0 + 30.0 * fraction;
      5:       return 250.0 + 50.0 * fraction;
      6:       return 60.0 + 60.0 * fraction;
      default: return 120.0 + 110.0 * fraction;
    endcase
  endfunction

  // LAMBDA switched between the case and the twin value before each macroblock, which starts before
  // the transfer, within the 12 pclk cycles that follow it, or after them
  task automatic config_against_starts();
    logic [31:0] value;
    int          written    [MB_DEPTH];
    realtime     setup_edge [MB_DEPTH];
    realtime     offset;
    realtime     target;
    realtime     since_end;
    int          settled;
    int          taken;
    int          before_old;
    int          within_old;
    int          within_new;
    int          after_new;
    int          before_count;
    int          within_count;
    int          after_count;
    configure_frame();
    repeat (14) @(posedge pclk);
    expect_choice = EXPECT_EITHER;
    took_case = 0;
    took_twin = 0;
    cur_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    command_start(1'b1, "of a frame with writes against macroblock starts");
    fork
      run_stream(mb_count);
      for (int m = 0; m < mb_count; m++) begin
        while (!(strip_last[window_strip(m)] >= 0 && clk_edges + 1 >= strip_last[window_strip(m)] + STRIP_MARGIN
                 && (m == 0 || clk_edges + 1 >= mb_first[m - 1] + II)))
          @(negedge clk);

        // CONTROL keeps its value, because EDGE_CLAMP changes results in the edge clamp revision
        value = 32'(m % 2 == 0 ? other_lambda : lambda);
        if (planted("config_mix"))
          value = 32'(lambda | other_lambda);
        written[m] = int'(value);

        // Macroblock first, then the write up to 30 ns after its sampling edge
        if (m % 8 == 0) begin
          cur_not_before = clk_edges + 2;
          while (mb_first[m] < 0 || clk_edges < mb_first[m])
            @(negedge clk);
          #(30.0 * random_below(1000) / 1000.0);
          apb_write(ADDR_LAMBDA, value);
        end

        // Write first, and the first beat at the first clk edge past the planned offset
        else begin
          offset = start_offset(m % 8);
          fork
            apb_write(ADDR_LAMBDA, value);
            begin
              @(posedge apb_psel);
              target = $realtime + 2.5 * PCLK_PERIOD + offset;
              @(negedge clk);
              while ($realtime + 1.5 * clk_period < target)
                @(negedge clk);
              cur_not_before = clk_edges + 2;
            end
          join
        end
        setup_edge[m] = apb_setup_edge;
        if (m % 4 == 3)
          apb_write(ADDR_CONTROL, 32'(edge_clamp * 256));
        while (mb_first[m] < 0)
          @(negedge clk);
        cur_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    join
    cur_not_before = 0;
    wait_results();
    check_frame_end(1'b1);
    expect_choice = EXPECT_CASE;

    // Each start judged by the edges of its own write, and the write before must have settled
    before_old   = 0;
    within_old   = 0;
    within_new   = 0;
    after_new    = 0;
    before_count = 0;
    within_count = 0;
    after_count  = 0;
    for (int m = 0; m < mb_count; m++) begin
      settled   = m == 0 ? lambda : written[m - 1];
      taken     = mb_case_match[m] ? lambda : mb_twin_match[m] ? other_lambda : -1;
      since_end = mb_first_time[m] - (setup_edge[m] + 2.0 * PCLK_PERIOD);
      $display("macroblock %0d: first beat %0.1f ns from the ready cycle end, took %s, lambda %0d before the write and %0d after",
               m, since_end, taken < 0 ? "neither lambda" : $sformatf("lambda %0d", taken), settled, written[m]);
      if (m > 0 && mb_first_time[m] <= setup_edge[m - 1] + 14.0 * PCLK_PERIOD)
        fail($sformatf("macroblock %0d started within 12 pclk cycles of the previous write", m));
      if (since_end < -2.5 * PCLK_PERIOD) begin
        before_count++;
        if (taken == settled)
          before_old++;
        else
          fail($sformatf("macroblock %0d started %0.1f ns before the LAMBDA transfer and took lambda %0d, not %0d",
                         m, -2.5 * PCLK_PERIOD - since_end, taken, settled));
      end
      else if (since_end > 12.0 * PCLK_PERIOD) begin
        after_count++;
        if (taken == written[m])
          after_new++;
        else
          fail($sformatf("macroblock %0d started %0.1f ns after the LAMBDA write and took lambda %0d, not %0d",
                         m, since_end, taken, written[m]));
      end
      else begin
        within_count++;
        if (taken == settled)
          within_old++;
        else if (taken == written[m])
          within_new++;
      end
    end
    $display("writes against macroblock starts: %0d before the transfer took the old lambda, %0d within 12 pclk cycles took the old and %0d the new, %0d after them took the new",
             before_old, within_old, within_new, after_new);
    if (before_count == 0 || within_count == 0 || after_count == 0)
      fail($sformatf("starts against writes: %0d before, %0d within 12 pclk cycles, %0d after, one of each needed",
                     before_count, within_count, after_count));
    if (before_old + within_old == 0 || within_new + after_new == 0)
      fail($sformatf("starts against writes: %0d macroblocks took the old lambda and %0d the new, one of each needed",
                     before_old + within_old, within_new + after_new));

    apb_write(ADDR_LAMBDA, 32'(lambda));
    apb_write(ADDR_CONTROL, 32'(edge_clamp * 256));
    repeat (12) @(posedge pclk);
  endtask

  task automatic run_apb_rules();
    if (lambda == int'(LAMBDA_RESET) || mb_count != width_mb * height_mb || mb_count < 6) begin
      fail("apb_rules needs a whole frame of 6 macroblocks or more at a lambda other than the reset value");
      return;
    end
    apb_idle_check = 1;
    power_on_reset_checked();
    apb_outputs_in_reset();
    unaligned_and_command();
    writes_in_frame();
    busy_edge_sweep();
    flag_edge_sweep();
    start_clear();
    held_transfers();
    core_reset_bounds();
    beats_after_core_release();
    config_in_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Stream rules
  // --------------------------------------------------------------------------

  // Macroblocks from compare_limit on are timed but not compared
  task automatic stream_frame(input logic [31:0] flags, input string what, input int compare_limit);
    command_start(1'b1, what);
    for (int m = compare_limit; m < MB_DEPTH; m++)
      mb_compare[m] = 0;
    run_stream(mb_count);
    wait_results();
    check_frame_end(1'b1, flags);
  endtask

  task automatic run_stream_rules(input bit from_power_on);
    int last;
    last = mb_count - 1;
    if (ref_gaps || mb_count != width_mb * height_mb || mb_count < 2) begin
      fail("stream_rules needs a whole frame of 2 macroblocks or more without gaps in strips");
      return;
    end
    if (from_power_on)
      power_on_reset();
    configure_frame();

    // A reference beat after the last strip beside a current beat of the last macroblock
    extra_ref_mb = planted("extra_beat") ? -1 : last;
    extra_ref_edge = -1;
    stream_frame(REF_DROPPED, "of a frame with a beat of both streams in one cycle", mb_count);
    if (extra_ref_edge < 0 && !planted("extra_beat"))
      fail("no reference beat was driven beside a current beat");
    extra_ref_mb = -1;

    // The last macroblock with 31 beats
    short_mb = last;
    stream_frame(32'h0, "of a frame whose last macroblock is short", last);
    short_mb = -1;

    // The first macroblock with 31 beats and one beat right after its 64 cycles
    late_beat_mb = 0;
    late_beat_offset = planted("late_beat") ? MB_SPAN - 1 : MB_SPAN;
    stream_frame(CUR_DROPPED, "of a frame with a beat after the 64 cycles", 0);
    late_beat_mb = -1;

    // The last macroblock starts at the edge of its window's last reference beat
    late_window_mb   = last;
    late_window_lag  = planted("window_late") ? STRIP_MARGIN : 0;
    late_window_edge = -1;
    stream_frame(WINDOW_LATE, "of a frame with a late window", last);
    if (!planted("window_late") && strip_last[window_strip(last)] != mb_first[last])
      fail($sformatf("the last reference beat of the window came at edge %0d, the first current beat at %0d",
                     strip_last[window_strip(last)], mb_first[last]));
    late_window_mb = -1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("idle_zero=%d", idle_zero));
    void'($value$plusargs("plant=%s", plant));
    if (plant != "")
      $display("plant %s: a failing run is expected", plant);
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h6A09_E667;
    if (random_state == 0)
      random_state = 32'h1;

    case (test_name)
      "smoke", "workload", "edges", "splits", "subpel",
      "neighbours":                                     case_name = test_name;
      "early_strip", "config_late":                     case_name = "subpel";
      "resets", "apb_rules", "interface_rules":         case_name = "splits_l64";
      "stream_rules":                                   case_name = "smoke";
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d", test_name, case_name, seed);
    if (II == 0) begin
      fail($sformatf("no initiation interval for SAD_CANDIDATES %0d", SAD_CANDIDATES));
      finish_run();
    end

    load_case(case_name);
    ref_gaps = test_name == "splits" || test_name == "subpel" || test_name == "config_late";
    start_clocks();

    watchdog_ns = 200_000.0 + 3.0 * clk_period * (mb_count * II + height_mb * 2_000 + 4_000);
    if (test_name == "resets" || test_name == "apb_rules" || test_name == "interface_rules")
      watchdog_ns = watchdog_ns + 40.0 * clk_period * 4_000;
    if (test_name == "resets")
      watchdog_ns = watchdog_ns + clk_period * 400_000;
    if (test_name == "stream_rules" || test_name == "interface_rules")
      watchdog_ns = watchdog_ns + 4.0 * 3.0 * clk_period * (mb_count * II + 4_000);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    run_started = 1'b1;
    wait (run_finished);
    finish_run();
  end

  // Runs
  // Each long run is a process of its own. Verilator builds a process as one
  // C++ function, and with every run inlined into the main process the bench
  // took a quarter of an hour to compile.
  bit run_started     = 1'b0;
  bit run_finished    = 1'b0;
  bit apb_rules_ended = 1'b0;

  initial begin : case_process
    wait (run_started);
    if (!(test_name inside {"early_strip", "config_late", "resets", "apb_rules", "stream_rules",
                            "interface_rules"})) begin
      run_case();
      run_finished = 1'b1;
    end
  end

  initial begin : early_strip_process
    wait (run_started);
    if (test_name == "early_strip") begin
      run_early_strip();
      run_finished = 1'b1;
    end
  end

  initial begin : config_late_process
    wait (run_started);
    if (test_name == "config_late") begin
      run_config_late();
      run_finished = 1'b1;
    end
  end

  bit resets_ended         = 1'b0;
  bit apb_rules_part_ended = 1'b0;

  initial begin : resets_process
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      resets_ended = 1'b1;
    end
  end

  bit sweeps_ended = 1'b0;

  initial begin : presetn_sweep_process
    wait (run_started);
    if (test_name == "resets") begin
      wait (resets_ended);
      run_presetn_sweeps();
      sweeps_ended = 1'b1;
    end
  end

  initial begin : first_edge_process
    wait (run_started);
    if (test_name == "resets") begin
      wait (sweeps_ended);
      first_edge_write(1'b0);
      first_edge_write(1'b1);
      run_finished = 1'b1;
    end
  end

  initial begin : apb_rules_process
    wait (run_started);
    if (test_name == "apb_rules" || test_name == "interface_rules") begin
      run_apb_rules();
      apb_rules_part_ended = 1'b1;
    end
  end

  initial begin : config_value_process
    wait (run_started);
    if (test_name == "apb_rules" || test_name == "interface_rules") begin
      wait (apb_rules_part_ended);
      load_twin("splits_l16", case_name);
      config_after_apb_reset();
      config_against_starts();
      apb_rules_ended = 1'b1;
      if (test_name == "apb_rules")
        run_finished = 1'b1;
    end
  end

  initial begin : stream_rules_process
    wait (run_started);
    if (test_name == "stream_rules" || test_name == "interface_rules") begin
      if (test_name == "interface_rules")
        wait (apb_rules_ended);
      run_stream_rules(test_name == "stream_rules");
      run_finished = 1'b1;
    end
  end

endmodule
