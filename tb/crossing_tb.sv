// ============================================================================
// crossing_tb.sv  Unit testbench of the reset crossing logic
// ============================================================================

`timescale 1ns/1ps

module crossing_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD   = 7.272;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real RESET_LENGTH = 160.0;
  localparam real TICK         = 0.001;
  localparam real EDGE_GUARD   = 0.05;
  localparam real NEVER        = 1.0e18;
  localparam real RUN_LIMIT    = 20.0e6;

  localparam int CONFIG_LIMIT = 12;
  localparam int START_LIMIT  = 12;
  localparam int REPORT_LIMIT = 20;

  // A presetn fall less than two clk cycles after a rise of rst_n can reach
  // the core's flag of the APB reset before or after the core takes the held
  // configuration, so the core may leave reset with either the held
  // configuration or the reset values.
  localparam real RELEASE_WINDOW = 2 * CLK_PERIOD;

  localparam [11:0] ADDRESS_ID         = 12'h000;
  localparam [11:0] ADDRESS_CONTROL    = 12'h004;
  localparam [11:0] ADDRESS_COMMAND    = 12'h008;
  localparam [11:0] ADDRESS_FRAME_SIZE = 12'h00C;
  localparam [11:0] ADDRESS_LAMBDA     = 12'h010;
  localparam [11:0] ADDRESS_STATUS     = 12'h014;

  localparam [31:0] ID_VALUE         = 32'h5638_4D45;
  localparam [7:0]  LAMBDA_RESET     = 8'h10;
  localparam [15:0] FRAME_SIZE_RESET = 16'h2D50;
  localparam [8:0]  CONFIG_RESET     = {1'b0, LAMBDA_RESET};

  localparam int MUST_REACH  = 0;
  localparam int MAY_REACH   = 1;
  localparam int NEVER_REACH = 2;
  localparam int REACHED     = 3;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        scan_mode = 1'b0;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = 12'd0;
  logic [15:0] pwdata  = 16'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  wire         core_rst_n;
  wire         apb_rst_n;
  wire         start_toggle;
  wire  [15:0] start_frame_size;
  wire         config_toggle;
  wire  [7:0]  config_lambda;
  wire         config_edge_clamp;
  wire         config_ack;
  wire         frame_start;
  wire  [7:0]  width_mb;
  wire  [7:0]  height_mb;
  wire  [7:0]  lambda;
  wire         edge_clamp;
  logic        core_busy = 1'b0;

  // Edges since presetn rose: the APB logic leaves reset at edge 2, and a
  // held-over transfer is answered in the cycle that ends at edge 5.
  int          apb_edges = 0;

  // clk edges since core_rst_n rose, as the core monitor samples them. The
  // configuration that the core takes as it leaves reset is seen at edge 2.
  int          core_edges = 0;

  // Reset and frame events
  realtime     rst_falls[$];
  realtime     rst_rises[$];
  realtime     rst_fall_time     = 0.0;
  realtime     rst_rise_time     = -NEVER;
  realtime     presetn_fall_time = 0.0;
  realtime     presetn_rise_time = -NEVER;
  realtime     busy_fall_time    = -NEVER;

  // ==========================================================================
  // Crossing logic under test
  // ==========================================================================

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_rst_n)
  );

  me_apb_registers u_registers (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_mode         (scan_mode),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_paddr         (paddr),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .start_toggle      (start_toggle),
    .start_frame_size  (start_frame_size),
    .config_toggle     (config_toggle),
    .config_lambda     (config_lambda),
    .config_edge_clamp (config_edge_clamp),
    .config_ack        (config_ack),
    .core_busy         (core_busy),
    .core_ref_dropped  (1'b0),
    .core_cur_dropped  (1'b0),
    .core_window_late  (1'b0)
  );

  me_command_receiver u_receiver (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .start_toggle      (start_toggle),
    .start_frame_size  (start_frame_size),
    .config_toggle     (config_toggle),
    .config_lambda     (config_lambda),
    .config_edge_clamp (config_edge_clamp),
    .config_ack        (config_ack),
    .frame_start       (frame_start),
    .width_mb          (width_mb),
    .height_mb         (height_mb),
    .lambda            (lambda),
    .edge_clamp        (edge_clamp)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int    errors = 0;
  int    rule_errors[string];
  int    checks[string];
  string step   = "power-on";
  int    seed   = 1;
  int    rng;

  function automatic void fail(input string rule, input string text);
    errors++;
    if (rule_errors.exists(rule))
      rule_errors[rule]++;
    else
      rule_errors[rule] = 1;
    if (rule_errors[rule] <= REPORT_LIMIT)
      $display("ERROR %s: %0.3f ns [%s] %s", rule, $realtime, step, text);
  endfunction

  function automatic int draw(input int range);
    int value;
    value = $random(rng);
    if (value < 0)
      value = -value;
    return (range <= 0) ? 0 : value % range;
  endfunction

  function automatic void checked(input string rule);
    if (checks.exists(rule))
      checks[rule]++;
    else
      checks[rule] = 1;
  endfunction

  task automatic finish_run();
    foreach (checks[rule])
      $display("checks of %s: %0d", rule, checks[rule]);
    foreach (rule_errors[rule])
      $display("errors of %s: %0d", rule, rule_errors[rule]);
    if (errors == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime pclk_origin   = 0.0;
  realtime clk_edge_time = 0.0;
  realtime clk_stretch   = 0.0;

  task automatic run_clocks();
    pclk_origin = 1.0 + draw(20000) * TICK;
    fork
      begin
        #(pclk_origin);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2);
        end
      end
      begin
        #(1.0 + draw(7272) * TICK);
        forever begin
          clk           = 1'b1;
          clk_edge_time = $realtime;
          #(CLK_PERIOD / 2);
          clk = 1'b0;
          #(CLK_PERIOD / 2 + clk_stretch);
          clk_stretch = 0.0;
        end
      end
    join_none
  endtask

  // Lengthen one low phase of clk so that the next steps see a new phase
  // between the clocks. Only called while both resets are high and the bus
  // is idle.
  task automatic new_phase();
    clk_stretch = draw(7272) * TICK;
    @(posedge clk);
    @(posedge clk);
  endtask

  function automatic bit near_edge(input realtime when);
    realtime pclk_phase;
    realtime clk_phase;
    pclk_phase = when - pclk_origin;
    pclk_phase = pclk_phase - PCLK_PERIOD * $floor(pclk_phase / PCLK_PERIOD);
    clk_phase  = when - clk_edge_time;
    clk_phase  = clk_phase - CLK_PERIOD * $floor(clk_phase / CLK_PERIOD);
    return pclk_phase < EDGE_GUARD || pclk_phase > PCLK_PERIOD - EDGE_GUARD ||
           clk_phase < EDGE_GUARD || clk_phase > CLK_PERIOD - EDGE_GUARD;
  endfunction

  // ==========================================================================
  // Reset drivers
  // ==========================================================================

  // Reset edges are kept 50 ps away from every clock edge, because the
  // release edges of section 9 are counted without a recovery window here.
  // The rise is recorded here, not only by the model, because the caller
  // counts edges from it in the same time step.
  task automatic set_presetn(input logic level);
    while (near_edge($realtime))
      #0.1;
    if (level)
      presetn_rise_time = $realtime;
    presetn = level;
  endtask

  task automatic set_rst_n(input logic level);
    while (near_edge($realtime))
      #0.1;
    rst_n = level;
  endtask

  task automatic set_both(input logic level);
    while (near_edge($realtime))
      #0.1;
    if (level)
      presetn_rise_time = $realtime;
    presetn = level;
    rst_n   = level;
  endtask

  task automatic presetn_pulse(input realtime length);
    set_presetn(1'b0);
    #(length);
    set_presetn(1'b1);
  endtask

  task automatic rst_n_pulse(input realtime length);
    set_rst_n(1'b0);
    #(length);
    set_rst_n(1'b1);
  endtask

  function automatic realtime reset_length();
    return (draw(10) < 4) ? RESET_LENGTH : RESET_LENGTH + draw(400000) * TICK;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class ConfigWrite;
    int         index;
    logic [8:0] pair;
    realtime    end_time;
    realtime    point;
    bit         point_known = 1'b0;
    bit         made_in_reset;
    realtime    table_point;
    bit         table_point_known = 1'b0;
    bit         valid        = 1'b1;
    bit         cancelled    = 1'b0;
    bit         done         = 1'b0;
    bit         release_take = 1'b0;
    logic [8:0] previous_set[$];
    logic [8:0] held_before[$];
    string      label;
  endclass

  class StartEntry;
    logic [15:0] geometry;
    realtime     ready_begin;
    realtime     ready_end;
    int          state;
    realtime     reached_time = -1.0;
    realtime     clear_time   = NEVER;
    bit          presetn_hit  = 1'b0;
    string       label;
  endclass

  logic [7:0]  model_lambda     = LAMBDA_RESET;
  logic        model_clamp      = 1'b0;
  logic [15:0] model_frame_size = FRAME_SIZE_RESET;

  ConfigWrite  writes[$];
  int          prune_index = 0;
  logic [8:0]  target_set[$];

  // Values that the held copy can have. It differs from what the core has
  // after presetn alone, until the next write is sent.
  logic [8:0]  held_set[$];

  // Registers as the last answered write left them. The model registers
  // change when the access phase is sampled, a cycle before the answer.
  logic [8:0]  answered_pair = CONFIG_RESET;

  StartEntry   starts[$];
  StartEntry   running = null;


  function automatic logic [8:0] registers_pair();
    return {model_clamp, model_lambda};
  endfunction

  function automatic logic [8:0] core_pair();
    return {edge_clamp, lambda};
  endfunction

  function automatic string pair_text(input logic [8:0] pair);
    return $sformatf("lambda 0x%02h edge_clamp %0d", pair[7:0], pair[8]);
  endfunction

  function automatic string set_text(input logic [8:0] pairs[$]);
    string text = "";
    foreach (pairs[i])
      text = {text, (i == 0) ? "" : " or ", pair_text(pairs[i])};
    return text;
  endfunction

  function automatic bit in_set(input logic [8:0] pair, input logic [8:0] pairs[$]);
    foreach (pairs[i])
      if (pairs[i] === pair)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_to_set(input logic [8:0] pair);
    if (!in_set(pair, target_set))
      target_set.push_back(pair);
  endfunction

  function automatic bit legal_geometry(input logic [15:0] geometry);
    return geometry[7:0] >= 8'd1 && geometry[7:0] <= 8'd128 && geometry[15:8] != 8'd0;
  endfunction

  // CORE_RESET as a transfer whose setup phase is sampled at setup must see
  // it: 1 set, 0 clear, -1 either. Set from the fourth pclk edge after the
  // fall up to a setup phase sampled at the second edge after the rise, clear
  // from a setup phase that begins five cycles after the rise until the
  // first edge after the next fall.
  function automatic int core_reset_expected(input realtime setup);
    realtime fall     = -NEVER;
    realtime rise     = NEVER;
    realtime previous = -NEVER;
    foreach (rst_falls[i])
      if (rst_falls[i] <= setup)
        fall = rst_falls[i];
    foreach (rst_rises[i])
      if (rst_rises[i] > fall) begin
        rise = rst_rises[i];
        break;
      end
    if (fall < setup - 3 * PCLK_PERIOD && rise > setup - 2 * PCLK_PERIOD)
      return 1;
    if (rise <= setup - 6 * PCLK_PERIOD)
      return 0;
    if (fall > setup - PCLK_PERIOD) begin
      foreach (rst_rises[i])
        if (rst_rises[i] < fall)
          previous = rst_rises[i];
      if (previous > -NEVER && previous <= setup - 6 * PCLK_PERIOD)
        return 0;
    end
    return -1;
  endfunction

  // BUSY as a transfer whose setup phase is sampled at setup must see it
  function automatic int busy_expected(input realtime setup);
    bit unknown = 1'b0;
    foreach (starts[i]) begin
      StartEntry start = starts[i];
      if (start.ready_end > setup - PCLK_PERIOD + TICK)
        continue;
      if (setup < start.clear_time) begin
        if ((start.state == MUST_REACH || start.state == REACHED) &&
            (!start.presetn_hit ||
             (start.state == REACHED && start.reached_time <= setup - 3 * PCLK_PERIOD)))
          return 1;
        unknown = 1'b1;
      end else if (setup < start.clear_time + 3 * PCLK_PERIOD) begin
        unknown = 1'b1;
      end
    end
    if (unknown || core_busy || busy_fall_time > setup - 3 * PCLK_PERIOD)
      return -1;
    return 0;
  endfunction

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  task automatic watch_write(ConfigWrite write);
    fork
      begin
        realtime deadline;
        forever begin
          wait (rst_n === 1'b1);
          write.point       = (rst_rise_time > write.end_time) ? rst_rise_time : write.end_time;
          write.point_known = 1'b1;
          if (!write.table_point_known) begin
            write.table_point       = write.point;
            write.table_point_known = 1'b1;
          end
          deadline          = write.point + CONFIG_LIMIT * PCLK_PERIOD + TICK;
          #(deadline - $realtime);
          if (write.cancelled)
            break;
          if (rst_fall_time > write.point) begin
            write.point_known = 1'b0;
            continue;
          end
          check_write_taken(write);
          held_set = {};
          for (int i = write.index; i < writes.size(); i++)
            if (writes[i].valid)
              held_set.push_back(writes[i].pair);
          write.done = 1'b1;
          break;
        end
      end
    join_none
  endtask

  function automatic void check_write_taken(ConfigWrite write);
    logic [8:0] allowed[$];
    checked("write_not_sent");
    for (int i = write.index; i < writes.size(); i++)
      if (writes[i].valid)
        allowed.push_back(writes[i].pair);
    if (!in_set(core_pair(), allowed))
      fail("write_not_sent", $sformatf(
        "%s answered at %0.3f ns not taken %0d pclk cycles after %0.3f ns: core has %s, the write left %s",
        write.label, write.end_time, CONFIG_LIMIT, write.point, pair_text(core_pair()),
        pair_text(write.pair)));
  endfunction

  function automatic void check_config_change(input logic [8:0] pair);
    checked("config_mix");
    if (pair === CONFIG_RESET)
      return;
    for (int i = prune_index; i < writes.size(); i++)
      if (writes[i].valid && writes[i].pair === pair) begin
        prune_index = i;
        return;
      end
    for (int i = prune_index; i < writes.size(); i++)
      if (!writes[i].valid && writes[i].pair === pair) begin
        if (writes[i].release_take && core_edges == 2 &&
            $realtime < writes[i].table_point + 5 * CLK_PERIOD) begin
          checked("write_cut_reached taken as the core left reset");
          return;
        end
        fail("write_cut_reached", $sformatf("core took %s of the %s answered at %0.3f ns, which presetn cut before or within one clk cycle of its point at %0.3f ns%s",
          pair_text(pair), writes[i].label, writes[i].end_time, writes[i].table_point,
          writes[i].release_take ? ", not as the core left reset" : ""));
        return;
      end
    fail("config_mix", $sformatf("core took %s, which no write left", pair_text(pair)));
  endfunction

  // ==========================================================================
  // STARTs
  // ==========================================================================

  task automatic watch_start(StartEntry start);
    fork
      begin
        #(start.ready_end + START_LIMIT * CLK_PERIOD + TICK - $realtime);
        if (start.state != MAY_REACH && start.state != NEVER_REACH)
          checked("start_missing");
        if (start.state == MUST_REACH)
          fail("start_missing", $sformatf(
            "%s answered at %0.3f ns did not start a frame within %0d clk cycles",
            start.label, start.ready_end, START_LIMIT));
      end
    join_none
  endtask

  // The receiver loads the geometry at the edge that samples frame_start,
  // so it is compared in the following cycle by the core monitor.
  function automatic void frame_started();
    StartEntry match = null;
    bit        cut   = 1'b0;
    foreach (starts[i])
      if (starts[i].state == MUST_REACH ||
          (starts[i].state == MAY_REACH && $realtime < starts[i].clear_time)) begin
        match = starts[i];
        break;
      end else if (starts[i].state == NEVER_REACH && $realtime < starts[i].clear_time + 1000.0) begin
        cut = 1'b1;
      end
    if (core_busy === 1'b1)
      fail("start_while_busy", "frame start while the core runs a frame");
    if (match == null) begin
      fail("start_created", $sformatf("frame start with no START on its way%s",
        cut ? ", a START cut by a reset" : ""));
      running = null;
      return;
    end
    checked("start_created");
    match.state        = REACHED;
    match.reached_time = $realtime;
    running            = match;
  endfunction

  // ==========================================================================
  // Core model
  // ==========================================================================

  int          frame_cycles   = 40;
  int          frame_left     = 0;
  logic [8:0]  last_core_pair = CONFIG_RESET;
  logic [15:0] frame_geometry;
  bit          check_geometry = 1'b0;

  always @(posedge clk or negedge core_rst_n) begin : core_model
    if (!core_rst_n) begin
      if (core_busy) begin
        busy_fall_time = $realtime;
        if (running != null && running.clear_time == NEVER)
          running.clear_time = $realtime;
      end
      core_busy  <= 1'b0;
      frame_left <= 0;
    end else if (frame_start) begin
      core_busy  <= 1'b1;
      frame_left <= frame_cycles;
    end else if (core_busy) begin
      if (frame_left == 1) begin
        core_busy      <= 1'b0;
        busy_fall_time = $realtime;
        if (running != null && running.clear_time == NEVER)
          running.clear_time = $realtime;
      end
      frame_left <= frame_left - 1;
    end
  end

  always @(posedge clk) begin : core_monitor
    if (core_rst_n === 1'b1)
      core_edges = (core_edges < 1000000) ? core_edges + 1 : core_edges;
    else
      core_edges = 0;

    if (core_rst_n === 1'b1 && frame_start === 1'b1) begin
      frame_started();
      frame_geometry = (running != null) ? running.geometry : 16'd0;
      check_geometry = 1'b1;
    end else if (check_geometry && core_busy && core_rst_n === 1'b1) begin
      checked("start_geometry");
      if ({height_mb, width_mb} !== frame_geometry)
        fail("start_geometry", $sformatf("frame runs with geometry %0d x %0d, %s",
          width_mb, height_mb, (running == null) ? "no START on its way" :
          $sformatf("%s wrote %0d x %0d", running.label, frame_geometry[7:0], frame_geometry[15:8])));
      check_geometry = 1'b0;
    end else begin
      check_geometry = 1'b0;
    end
    if (core_rst_n === 1'b1 && core_pair() !== last_core_pair) begin
      if (^core_pair() === 1'bx)
        fail("config_mix", "core configuration unknown");
      else
        check_config_change(core_pair());
      last_core_pair = core_pair();
    end
  end

  // ==========================================================================
  // Reset events
  // ==========================================================================

  // Transfer seen by the monitor
  bit          transfer_active   = 1'b0;
  bit          transfer_write;
  logic [11:0] transfer_address;
  logic [15:0] transfer_data;
  realtime     transfer_setup;
  int          transfer_access   = 0;
  bit          transfer_carried  = 1'b0;
  bit          transfer_hit      = 1'b0;
  logic [31:0] transfer_rdata;
  logic [15:0] transfer_geometry;
  int          transfer_setup_edge = 0;

  always @(negedge presetn) presetn_fell();

  task automatic presetn_fell();
    realtime    now       = $realtime;
    logic [8:0] candidates[$];
    logic [8:0] release_pairs[$];
    bit         pending   = 1'b0;
    bit         near_rise = rst_n === 1'b1 && now - rst_rise_time < RELEASE_WINDOW;

    presetn_fall_time = now;

    // Transfer in progress
    if (transfer_active) begin
      transfer_hit = 1'b1;
      if (transfer_carried && transfer_access == 1 && transfer_write &&
          transfer_address == ADDRESS_COMMAND && transfer_data[0] &&
          legal_geometry(transfer_geometry) &&
          core_reset_expected(transfer_setup) != 1 && busy_expected(transfer_setup) != 1 &&
          now >= transfer_setup + PCLK_PERIOD + CLK_PERIOD) begin
        StartEntry start = new;
        start.geometry    = transfer_geometry;
        start.ready_begin = transfer_setup + PCLK_PERIOD;
        start.ready_end   = transfer_setup + 2 * PCLK_PERIOD;
        start.state       = MAY_REACH;
        start.presetn_hit = 1'b1;
        start.clear_time  = start.ready_begin + 200.0;
        start.label       = "START cut in its ready cycle";
        starts.push_back(start);
      end
    end

    // Configuration on its way. A cut write whose point is the rise of
    // rst_n can already be in the held copy that the core takes as it leaves
    // reset.
    foreach (writes[i]) begin
      ConfigWrite write = writes[i];
      if (write.cancelled || write.done)
        continue;
      if (!pending)
        candidates = write.previous_set;
      pending         = 1'b1;
      write.cancelled = 1'b1;
      if (!write.table_point_known || now < write.table_point + CLK_PERIOD) begin
        write.valid        = 1'b0;
        write.release_take = near_rise && write.made_in_reset && write.table_point_known &&
                             write.table_point == rst_rise_time;
        if (write.release_take)
          release_pairs.push_back(write.pair);
      end else if (!in_set(write.pair, candidates)) begin
        candidates.push_back(write.pair);
      end
    end
    if (pending)
      target_set = candidates;

    // Core leaving reset with the held configuration or the reset values
    if (near_rise) begin
      checked("config_disagree near a rise of rst_n");
      foreach (release_pairs[i])
        add_to_set(release_pairs[i]);
      add_to_set(CONFIG_RESET);
    end

    // STARTs on their way
    foreach (starts[i]) begin
      StartEntry start = starts[i];
      if (start.state != MUST_REACH)
        continue;
      start.presetn_hit = 1'b1;
      if (now < start.ready_begin + CLK_PERIOD) begin
        start.state      = NEVER_REACH;
        start.clear_time = now;
      end else if (now < start.ready_begin + 5 * CLK_PERIOD) begin
        start.state      = MAY_REACH;
        start.clear_time = start.ready_begin + 200.0;
      end
    end

    // Registers and held copy
    held_set         = {CONFIG_RESET};
    answered_pair    = CONFIG_RESET;
    model_lambda     = LAMBDA_RESET;
    model_clamp      = 1'b0;
    model_frame_size = FRAME_SIZE_RESET;
  endtask

  always @(posedge presetn) presetn_rise_time = $realtime;

  bit trace = 1'b0;
  always @(presetn) if (trace) $display("TRACE %0.3f presetn %b", $realtime, presetn);
  always @(rst_n) if (trace) $display("TRACE %0.3f rst_n %b", $realtime, rst_n);
  always @(posedge clk) if (trace && frame_start === 1'b1) $display("TRACE %0.3f frame_start core_rst_n %b", $realtime, core_rst_n);
  always @(posedge pclk) if (trace && pready === 1'b1) $display("TRACE %0.3f answer %0d 0x%03h w%b data %04h err %b rdata %08h", $realtime, apb_edges, paddr, pwrite, pwdata, pslverr, prdata);

  always @(negedge rst_n) begin : rst_n_fall
    rst_fall_time = $realtime;
    rst_falls.push_back($realtime);
    foreach (starts[i])
      if (starts[i].state == MUST_REACH ||
          (starts[i].state == MAY_REACH && $realtime < starts[i].clear_time)) begin
        starts[i].state      = NEVER_REACH;
        starts[i].clear_time = $realtime + 3 * PCLK_PERIOD;
      end
  end

  always @(posedge rst_n) begin : rst_n_rise
    rst_rise_time = $realtime;
    rst_rises.push_back($realtime);
    target_set = {answered_pair};

    // The core leaves reset with the held copy, so a write still on its way
    // can only leave that or its own values.
    foreach (writes[i])
      if (!writes[i].cancelled && !writes[i].done)
        writes[i].previous_set = writes[i].held_before;
  end

  // ==========================================================================
  // APB monitor
  // ==========================================================================


  always @(posedge pclk) apb_edge();

  task automatic apb_edge();
    bit          selected = psel;
    bit          enabled  = penable;
    bit          ready    = pready;
    bit          error    = pslverr;
    logic [31:0] rdata    = prdata;
    int          previous = apb_edges;
    realtime     now      = $realtime;

    if (presetn === 1'b1)
      apb_edges = (apb_edges < 1000000) ? apb_edges + 1 : apb_edges;
    else
      apb_edges = 0;

    // Release of the APB logic
    if (apb_rst_n !== (presetn === 1'b1 && previous >= 2))
      fail("apb_release", $sformatf("synchronized APB reset %b at edge %0d after presetn rose",
        apb_rst_n, apb_edges));

    // Outputs outside the ready cycle
    if (pready !== 1'b1) begin
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
        fail("apb_protocol", $sformatf("pready %b, pslverr %b, prdata 0x%08h outside the ready cycle",
          pready, pslverr, prdata));
    end else if (!(selected && enabled)) begin
      fail("apb_protocol", "pready outside an access phase");
    end else if (apb_edges < 5) begin
      fail("apb_protocol", $sformatf("pready in the cycle that ends at edge %0d after presetn rose",
        apb_edges));
    end

    // Transfers
    if (selected && !enabled) begin
      if (transfer_active && transfer_carried && !transfer_hit)
        fail("apb_protocol", "setup phase inside a transfer");
      transfer_active     = 1'b1;
      transfer_write      = pwrite;
      transfer_address    = paddr;
      transfer_data       = pwdata;
      transfer_setup      = now;
      transfer_access     = 0;
      transfer_carried    = presetn === 1'b1 && apb_edges >= 3;
      transfer_hit        = 1'b0;
      transfer_setup_edge = apb_edges - 2;
    end else if (selected && enabled && transfer_active) begin
      transfer_access++;
      if (transfer_access == 1 && transfer_carried && !transfer_hit)
        access_sampled();
      if (ready)
        transfer_answered(error, rdata);
      else if (transfer_carried && !transfer_hit && transfer_access >= 2)
        fail("apb_wait_states", $sformatf("no pready in access cycle %0d of a transfer to 0x%03h",
          transfer_access, transfer_address));
      else if ((!transfer_carried || transfer_hit) && apb_edges == 5)
        fail("held_over", $sformatf("transfer to 0x%03h held over presetn not answered by edge 3 after the APB logic left reset",
          transfer_address));
    end else if (!selected && transfer_active) begin
      if (transfer_carried && !transfer_hit)
        fail("apb_hang", $sformatf("transfer to 0x%03h left without an answer", transfer_address));
      transfer_active = 1'b0;
    end
  endtask

  task automatic access_sampled();
    transfer_geometry = model_frame_size;
    transfer_rdata    = 32'd0;
    if (!transfer_write) begin
      case (transfer_address)
        ADDRESS_ID:         transfer_rdata = ID_VALUE;
        ADDRESS_CONTROL:    transfer_rdata = {23'd0, model_clamp, 8'd0};
        ADDRESS_FRAME_SIZE: transfer_rdata = {16'd0, model_frame_size};
        ADDRESS_LAMBDA:     transfer_rdata = {24'd0, model_lambda};
        default:            transfer_rdata = 32'd0;
      endcase
      return;
    end
    case (transfer_address)
      ADDRESS_CONTROL:    model_clamp      = transfer_data[8];
      ADDRESS_FRAME_SIZE: model_frame_size = transfer_data;
      ADDRESS_LAMBDA:     model_lambda     = transfer_data[7:0];
      default:            ;
    endcase
  endtask

  function automatic bit mapped(input logic [11:0] address);
    return address[1:0] == 2'd0 && address <= ADDRESS_STATUS;
  endfunction

  task automatic transfer_answered(input bit error, input logic [31:0] rdata);
    realtime now = $realtime;
    transfer_active = 1'b0;

    // Held over presetn
    if (!transfer_carried || transfer_hit) begin
      checked("held_over");
      if (apb_edges != 5)
        fail("held_over", $sformatf("transfer to 0x%03h held over presetn answered at edge %0d after the APB logic left reset, not edge 3",
          transfer_address, apb_edges - 2));
      if (!error)
        fail("held_over", $sformatf("transfer to 0x%03h held over presetn answered without PSLVERR",
          transfer_address));
      if (rdata !== 32'd0)
        fail("held_over", $sformatf("transfer to 0x%03h held over presetn read 0x%08h",
          transfer_address, rdata));
      return;
    end

    if (transfer_access != 2)
      fail("apb_wait_states", $sformatf("transfer to 0x%03h answered in access cycle %0d",
        transfer_address, transfer_access));
    if (!mapped(transfer_address)) begin
      if (!error || rdata !== 32'd0)
        fail("apb_response", $sformatf("unmapped 0x%03h answered pslverr %b, prdata 0x%08h",
          transfer_address, error, rdata));
      return;
    end

    // Reads
    if (!transfer_write) begin
      if (error)
        fail("apb_response", $sformatf("read of 0x%03h answered with PSLVERR", transfer_address));
      if (transfer_address == ADDRESS_STATUS)
        check_status(rdata);
      else if (rdata !== transfer_rdata)
        fail("register_value", $sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h",
          transfer_address, rdata, transfer_rdata));
      return;
    end

    if (rdata !== 32'd0)
      fail("apb_protocol", $sformatf("prdata 0x%08h in the ready cycle of a write", rdata));

    // STARTs
    if (transfer_address == ADDRESS_COMMAND && transfer_data[0]) begin
      start_answered(error);
      return;
    end
    if (error)
      fail("apb_response", $sformatf("write to 0x%03h answered with PSLVERR", transfer_address));

    // Configuration writes
    if (transfer_address == ADDRESS_LAMBDA || transfer_address == ADDRESS_CONTROL) begin
      ConfigWrite write = new;
      write.index    = writes.size();
      write.pair     = registers_pair();
      answered_pair  = write.pair;
      write.end_time = now;
      write.made_in_reset = rst_n !== 1'b1;
      if (!write.made_in_reset) begin
        write.table_point       = now;
        write.table_point_known = 1'b1;
      end
      write.previous_set = target_set;
      write.held_before  = held_set;
      if (!in_set(write.pair, held_set))
        held_set.push_back(write.pair);
      write.label    = $sformatf("%s write of 0x%04h set up at edge %0d",
        (transfer_address == ADDRESS_LAMBDA) ? "LAMBDA" : "CONTROL", transfer_data,
        transfer_setup_edge);
      writes.push_back(write);
      target_set = {write.pair};
      watch_write(write);
    end
  endtask

  function automatic void check_status(input logic [31:0] rdata);
    int core_reset = core_reset_expected(transfer_setup);
    int busy       = busy_expected(transfer_setup);
    if (rdata[31:5] !== 27'd0 || rdata[3:1] !== 3'd0)
      fail("status_value", $sformatf("STATUS read 0x%08h with flags or reserved bits set", rdata));
    if (core_reset >= 0)
      checked("status_value CORE_RESET");
    if (busy >= 0)
      checked("status_value BUSY");
    if (core_reset >= 0 && rdata[4] !== core_reset[0])
      fail("status_value", $sformatf("STATUS read CORE_RESET %b, expected %0d", rdata[4], core_reset));
    if (busy >= 0 && rdata[0] !== busy[0])
      fail("status_value", $sformatf("STATUS read BUSY %b, expected %0d", rdata[0], busy));
  endfunction

  task automatic start_answered(input bit error);
    int core_reset = core_reset_expected(transfer_setup);
    int busy       = busy_expected(transfer_setup);
    int refuse     = -1;
    if (!legal_geometry(transfer_geometry) || core_reset == 1 || busy == 1)
      refuse = 1;
    else if (core_reset == 0 && busy == 0)
      refuse = 0;
    if (refuse >= 0)
      checked(refuse ? "start_answer refused" : "start_answer accepted");
    if (refuse >= 0 && error !== refuse[0])
      fail("start_answer", $sformatf("START with geometry 0x%04h answered pslverr %b (CORE_RESET %0d, BUSY %0d)",
        transfer_geometry, error, core_reset, busy));
    if (!error) begin
      StartEntry start = new;
      start.geometry    = transfer_geometry;
      start.ready_begin = $realtime - PCLK_PERIOD;
      start.ready_end   = $realtime;
      start.state       = MUST_REACH;
      start.label       = $sformatf("START set up at edge %0d", transfer_setup_edge);
      if (rst_n !== 1'b1) begin
        start.state      = NEVER_REACH;
        start.clear_time = rst_fall_time + 3 * PCLK_PERIOD;
      end
      starts.push_back(start);
      watch_start(start);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Called just after a pclk edge: the setup phase is driven for the next
  // edge. With master_hold clear the master drops a transfer at the first
  // edge after presetn falls, as a master in the same reset would.
  bit          master_hold = 1'b1;
  bit          last_answered;
  logic [31:0] last_rdata;
  bit          last_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [15:0] data);
    realtime start_time = $realtime;
    int      edges      = 0;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? data : 16'd0;
    @(posedge pclk);
    penable       <= 1'b1;
    last_answered = 1'b0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        last_answered = 1'b1;
        last_rdata    = prdata;
        last_error    = pslverr;
        break;
      end
      if (presetn_fall_time > start_time && !master_hold)
        break;
      if (presetn === 1'b1)
        edges++;
      if (edges > 40)
        break;
    end
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    paddr   <= 12'd0;
    pwdata  <= 16'd0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [15:0] data);
    apb_access(1'b1, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address, 16'd0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      @(posedge pclk);
  endtask

  // pclk edges since presetn rose, counted from the clock's own timing so
  // that the master never races the monitor at an edge
  function automatic int master_edges();
    if (presetn !== 1'b1)
      return 0;
    return $rtoi($floor(($realtime + TICK / 2 - pclk_origin) / PCLK_PERIOD)) -
           $rtoi($floor((presetn_rise_time - pclk_origin) / PCLK_PERIOD));
  endfunction

  // Returns once edge edge_number after the rise of presetn has passed, so
  // that a transfer begun then has its setup phase sampled at the next edge
  task automatic wait_apb_edge(input int edge_number);
    while (presetn !== 1'b1 || master_edges() < edge_number)
      @(posedge pclk);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic settle();
    wait (presetn === 1'b1 && rst_n === 1'b1);
    wait_apb_edge(4);
    idle(CONFIG_LIMIT + 28);
    checked("config_disagree");
    if (!in_set(core_pair(), target_set))
      fail("config_disagree", $sformatf("core has %s once quiet, expected %s (registers %s)",
        pair_text(core_pair()), set_text(target_set), pair_text(registers_pair())));
    target_set = {core_pair()};
    apb_read(ADDRESS_LAMBDA);
    apb_read(ADDRESS_CONTROL);
    apb_read(ADDRESS_FRAME_SIZE);
    apb_read(ADDRESS_STATUS);
    wait (core_busy === 1'b0);
    idle(4);
  endtask

  task automatic set_configuration(input logic [7:0] new_lambda, input logic new_clamp);
    apb_write(ADDRESS_LAMBDA, {8'd0, new_lambda});
    apb_write(ADDRESS_CONTROL, {7'd0, new_clamp, 8'd0});
    settle();
  endtask

  // ==========================================================================
  // Write swept over the first edges after the APB reset
  // ==========================================================================

  // The edge at which the APB logic leaves reset is computed from the rise
  // of presetn (its second pclk edge) and checked against the synchronized
  // reset by the monitor.
  task automatic sweep_write(input bit control, input bit both, input int edge_number);
    logic [7:0] old_lambda;
    logic [8:0] expected;
    bit         toggle;
    int         toggle_edge = -1;
    int         write_edge;

    step = $sformatf("%s write set up at edge %0d after %s", control ? "CONTROL" : "LAMBDA",
      edge_number, both ? "both resets" : "presetn alone");
    new_phase();
    @(posedge pclk);
    old_lambda = 8'h20 + draw(32);
    set_configuration(old_lambda, !control);

    #(0.5 + draw(19000) * TICK);
    if (both) begin
      set_both(1'b0);
      #(10 * PCLK_PERIOD - draw(30000) * TICK);
      set_rst_n(1'b1);
      #(presetn_fall_time + 10 * PCLK_PERIOD - $realtime);
      set_presetn(1'b1);
    end else begin
      presetn_pulse(10 * PCLK_PERIOD);
    end

    // Setup phase sampled at edge_number after the APB logic leaves reset
    wait_apb_edge(1 + edge_number);
    toggle   = config_toggle;
    expected = control ? {1'b1, LAMBDA_RESET} : {1'b0, 8'h40};
    if (control)
      apb_write(ADDRESS_CONTROL, 16'h0100);
    else
      apb_write(ADDRESS_LAMBDA, 16'h0040);
    if (transfer_setup_edge != edge_number)
      fail("bench", $sformatf("setup phase sampled at edge %0d", transfer_setup_edge));
    write_edge = master_edges() - 2;

    // Transfer to the core, seen one step after each edge from the end of
    // the ready cycle on
    #(TICK);
    repeat (CONFIG_LIMIT + 2) begin
      if (toggle_edge < 0 && config_toggle !== toggle)
        toggle_edge = master_edges() - 2;
      @(posedge pclk);
      #(TICK);
    end
    checked("transfer_start");
    if (toggle_edge < 0)
      fail("transfer_start", $sformatf("no configuration transfer by edge %0d", master_edges() - 2));
    else if (toggle_edge != ((edge_number + 2 > 4) ? edge_number + 2 : 4))
      fail("transfer_start", $sformatf("configuration transfer started at edge %0d, ready cycle ended at edge %0d",
        toggle_edge, write_edge));
    if (core_pair() !== expected)
      fail("write_not_sent", $sformatf("core has %s %0d pclk cycles after the write, expected %s",
        pair_text(core_pair()), CONFIG_LIMIT + 2, pair_text(expected)));
    settle();
  endtask

  // ==========================================================================
  // Transfers held over presetn
  // ==========================================================================

  // place 0: presetn falls in the first access cycle, 1: in the setup cycle,
  // 2: the setup phase is sampled at the edge at which the APB logic leaves
  // reset
  task automatic held_over(input bit write, input logic [11:0] address, input logic [15:0] data,
                           input int place);
    logic [8:0] old_pair;
    step = $sformatf("%s 0x%03h held over presetn, %s", write ? "write to" : "read of", address,
      (place == 0) ? "fall in the first access cycle" :
      (place == 1) ? "fall in the setup cycle" : "setup at the release edge");
    new_phase();
    @(posedge pclk);
    if (address == ADDRESS_COMMAND) begin
      apb_write(ADDRESS_FRAME_SIZE, 16'h0102);
      idle(2);
    end
    old_pair    = core_pair();
    master_hold = 1'b1;

    if (place == 2) begin
      fork
        presetn_pulse(10 * PCLK_PERIOD + draw(20000) * TICK);
      join_none
      wait (presetn === 1'b0);
      @(posedge pclk);
      wait (presetn === 1'b1);
      wait_apb_edge(1);
      apb_access(write, address, data);
    end else begin
      fork
        apb_access(write, address, data);
        begin
          if (place == 0)
            @(posedge pclk);
          #(0.5 + draw(19000) * TICK);
          presetn_pulse(10 * PCLK_PERIOD);
        end
      join
    end

    if (!last_answered)
      fail("held_over", "held transfer never answered");
    idle(100);
    if (core_pair() !== old_pair)
      fail("held_over", $sformatf("core changed from %s to %s", pair_text(old_pair),
        pair_text(core_pair())));
    settle();
  endtask

  // ==========================================================================
  // Configuration written while the core is in reset
  // ==========================================================================

  // distance is the time from the rise of rst_n to the fall of presetn,
  // negative where presetn falls first. A positive lead makes rst_n rise that
  // long ahead of a clk edge. An early write is answered before CORE_RESET is
  // set, so it can reach the held copy before the core stops.
  task automatic write_in_core_reset(input bit with_presetn, input realtime distance,
                                     input realtime lead = 0.0, input bit early = 1'b0);
    logic [8:0] old_pair;
    logic [8:0] new_pair;
    logic [8:0] expected[$];
    realtime    length;
    realtime    measured;
    step = !with_presetn ? "LAMBDA written in a core reset" :
      $sformatf("%sLAMBDA written in a core reset, presetn %0.3f ns %s rst_n rises%s",
        early ? "early " : "", (distance < 0.0) ? -distance : distance,
        (distance < 0.0) ? "before" : "after",
        (lead > 0.0) ? $sformatf(" %0.1f ns ahead of a clk edge", lead) : "");
    new_phase();
    @(posedge pclk);
    set_configuration(8'h55, 1'b1);
    old_pair = core_pair();
    new_pair = {1'b1, 8'hAA};

    #(0.5 + draw(19000) * TICK);
    set_rst_n(1'b0);
    idle(early ? 0 : 3);
    apb_write(ADDRESS_LAMBDA, 16'h00AA);
    idle(early ? 17 : 14);
    if (lead > 0.0) begin
      @(posedge clk);
      #(CLK_PERIOD - lead);
    end else begin
      #(0.5 + draw(19000) * TICK);
    end

    if (with_presetn && distance < 0.0) begin
      length = reset_length();
      set_presetn(1'b0);
      #(-distance);
      set_rst_n(1'b1);
      #(length + distance);
      set_presetn(1'b1);
    end else begin
      set_rst_n(1'b1);
      if (with_presetn) begin
        #(distance);
        presetn_pulse(reset_length());
      end else begin
        #(CONFIG_LIMIT * PCLK_PERIOD + TICK);
        if (core_pair() !== new_pair)
          fail("write_not_sent", $sformatf("core has %s %0d pclk cycles after rst_n rose, expected %s",
            pair_text(core_pair()), CONFIG_LIMIT, pair_text(new_pair)));
      end
    end
    @(posedge pclk);
    settle();

    // Outcome by the fall of presetn as it took place
    measured = presetn_fall_time - rst_rise_time;
    if (!with_presetn || measured >= CONFIG_LIMIT * PCLK_PERIOD)
      expected = {new_pair};
    else if (measured < 0.0)
      expected = {CONFIG_RESET};
    else if (measured < RELEASE_WINDOW)
      expected = {old_pair, new_pair, CONFIG_RESET};
    else
      expected = {old_pair, new_pair};
    checked("config_disagree after a write in a core reset");
    if (!in_set(core_pair(), expected))
      fail("config_disagree", $sformatf("core has %s, presetn fell %0.3f ns %s rst_n rose, expected %s",
        pair_text(core_pair()), (measured < 0.0) ? -measured : measured,
        (measured < 0.0) ? "before" : "after", set_text(expected)));
  endtask

  // ==========================================================================
  // Random traffic and resets
  // ==========================================================================

  task automatic random_transfer();
    int          choice = draw(100);
    logic [15:0] data   = draw(65536);
    logic [7:0]  width;
    logic [7:0]  height;
    if (choice < 22)
      apb_write(ADDRESS_LAMBDA, data);
    else if (choice < 36)
      apb_write(ADDRESS_CONTROL, data);
    else if (choice < 46) begin
      width  = 1 + draw(128);
      height = 1 + draw(255);
      case (draw(20))
        0:       width  = 0;
        1:       width  = 129 + draw(127);
        2:       height = 0;
        default: ;
      endcase
      apb_write(ADDRESS_FRAME_SIZE, {height, width});
    end else if (choice < 66)
      apb_write(ADDRESS_COMMAND, (draw(8) == 0) ? 16'h0000 : 16'h0001);
    else if (choice < 82)
      apb_read(ADDRESS_STATUS);
    else if (choice < 95)
      apb_read(4 * draw(5));
    else
      apb_access(draw(2), (draw(2) == 0) ? 12'h018 + 4 * draw(1000) : 4 * draw(6) + 1 + draw(3), data);
  endtask

  task automatic random_traffic(input int count);
    repeat (count) begin
      if (presetn !== 1'b1 && draw(2) == 0) begin
        wait (presetn === 1'b1);
        wait_apb_edge(1 + draw(4));
      end else begin
        idle(draw(4));
      end
      random_transfer();
    end
  endtask

  task automatic random_resets(input int window);
    int      kind   = draw(12);
    realtime first  = reset_length();
    realtime second = reset_length();
    realtime offset = draw(400000) * TICK;
    #(draw(window * 1000) * TICK);
    case (kind)
      0, 1, 2: ;
      3, 4:    presetn_pulse(first);
      5, 6:    rst_n_pulse(first);
      7: begin
        set_both(1'b0);
        #(first);
        set_both(1'b1);
      end
      8: begin
        set_both(1'b0);
        fork
          begin #(first); set_presetn(1'b1); end
          begin #(second); set_rst_n(1'b1); end
        join
      end
      9: fork
        presetn_pulse(first);
        begin #(offset); rst_n_pulse(second); end
      join
      10: fork
        rst_n_pulse(first);
        begin #(offset); presetn_pulse(second); end
      join
      default: fork
        presetn_pulse(first);
        begin #(first + 40.0 + offset); presetn_pulse(second); end
      join
    endcase
  endtask

  task automatic random_step(input int number);
    int count = 1 + draw(8);
    step         = $sformatf("random step %0d", number);
    master_hold  = draw(2);
    frame_cycles = 20 + draw(200);
    new_phase();
    @(posedge pclk);
    fork
      random_traffic(count);
      random_resets(count * 60);
    join
    settle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #(RUN_LIMIT);
    fail("watchdog", "run did not end");
    finish_run();
  end

  initial begin : main
    int  steps;
    int  presetn_distances[5];
    real release_distances[13];
    presetn_distances = '{1, 3, 8, 11, 13};
    release_distances = '{-3.0, -1.0, -0.3, 0.1, 0.3, 0.5, 0.7, 0.9, 1.2, 1.5, 1.8, 2.2, 2.6};
    steps = 400;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("steps=%d", steps));
    trace = $test$plusargs("trace");
    rng = seed;
    $display("crossing_tb: seed %0d, %0d random steps", seed, steps);
    rst_falls.push_back(0.0);
    target_set = {CONFIG_RESET};
    held_set   = {CONFIG_RESET};
    run_clocks();
    #(TICK);
    rst_n   = 1'b0;
    presetn = 1'b0;

    // Power-on
    #(RESET_LENGTH + 40.0 + draw(40000) * TICK);
    set_rst_n(1'b1);
    #(draw(40000) * TICK);
    set_presetn(1'b1);
    @(posedge pclk);
    settle();

    // Write swept over the first eight edges
    for (int both = 0; both < 2; both++)
      for (int control = 0; control < 2; control++)
        for (int edge_number = 1; edge_number <= 8; edge_number++)
          sweep_write(control, both, edge_number);

    // Held over presetn
    for (int place = 0; place < 3; place++) begin
      held_over(1'b1, ADDRESS_COMMAND, 16'h0001, place);
      held_over(1'b1, ADDRESS_LAMBDA, 16'h0077, place);
      held_over(1'b0, ADDRESS_LAMBDA, 16'h0000, place);
      held_over(1'b0, ADDRESS_ID, 16'h0000, place);
    end
    held_over(1'b1, ADDRESS_COMMAND, 16'h0001, 0);
    held_over(1'b1, ADDRESS_CONTROL, 16'h0100, 0);

    // Written in a core reset
    write_in_core_reset(1'b0, 0.0);
    write_in_core_reset(1'b1, 5 * PCLK_PERIOD);
    foreach (presetn_distances[i])
      write_in_core_reset(1'b1, presetn_distances[i] * PCLK_PERIOD);
    for (int tenth = 1; tenth < 10; tenth += 2)
      write_in_core_reset(1'b1, tenth * CLK_PERIOD / 10);
    for (int lead = 0; lead < 4; lead++)
      for (int distance = 0; distance < 4; distance++)
        write_in_core_reset(1'b1, 1.0 + 2 * distance, 0.5 + 2 * lead);

    // Random part
    for (int number = 0; number < steps; number++)
      random_step(number);

    // presetn around the rise of rst_n. These steps come last so that the
    // random steps of every seed stay as they were.
    foreach (release_distances[i])
      for (int early = 0; early < 2; early++)
        write_in_core_reset(1'b1, release_distances[i] * CLK_PERIOD, 0.0, early);

    step = "end";
    finish_run();
  end

endmodule
