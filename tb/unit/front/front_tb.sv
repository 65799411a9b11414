// ----------------------------------------------------------------------
// front_tb.sv    Smoke bench of ingest, point store and sequencer
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module front_tb;

  parameter  int T           = 11;
  localparam int ACC_LATENCY = 23;
  localparam int MAX_TOKENS  = 8192;

  // ----------------------------------------------------------------------
  // Clock, reset and units
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic          pt_valid = 1'b0;
  logic          pt_ready;
  logic          pt_sof = 1'b0;
  logic [63:0]   pt_data = '0;
  logic          wr_en;
  logic [9:0]    wr_addr;
  logic [63:0]   wr_data;
  logic [1055:0] cell_end;
  logic          frame_stored;
  logic          frame_release;
  logic          ev_sof;
  logic          ev_count;
  logic          rd_en;
  logic [9:0]    rd_addr;
  logic [63:0]   rd_pair;
  logic          full_next = 1'b0;
  logic          tok_valid;
  logic          tok_ready;
  logic          tok_null;
  logic          tok_end;
  logic          tok_global;
  logic [7:0]    tok_vertex;
  logic          acc_end;
  logic [7:0]    acc_end_vertex;
  logic          front_idle;

  mhe_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .rst       (rst)
  );

  mhe_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_sof        (pt_sof),
    .pt_data       (pt_data),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .cell_end      (cell_end),
    .frame_stored  (frame_stored),
    .frame_release (frame_release),
    .ev_sof        (ev_sof),
    .ev_count      (ev_count)
  );

  mhe_point_store u_point_store (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_pair (rd_pair)
  );

  mhe_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .full_next      (full_next),
    .frame_stored   (frame_stored),
    .cell_end       (cell_end),
    .frame_release  (frame_release),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .tok_valid      (tok_valid),
    .tok_ready      (tok_ready),
    .tok_null       (tok_null),
    .tok_end        (tok_end),
    .tok_global     (tok_global),
    .tok_vertex     (tok_vertex),
    .acc_end        (acc_end),
    .acc_end_vertex (acc_end_vertex),
    .front_idle     (front_idle)
  );

  // ----------------------------------------------------------------------
  // Expected tokens
  // ----------------------------------------------------------------------

  int          errors = 0;
  int          counts [96];
  logic [63:0] pairs [1024];
  int          cell_start [97];

  logic [63:0] exp_pair [MAX_TOKENS];
  logic        exp_null [MAX_TOKENS];
  logic        exp_end [MAX_TOKENS];
  logic [7:0]  exp_vertex [MAX_TOKENS];
  int          exp_total = 0;
  int          exp_next = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t %s", $time, what);
  endtask

  task automatic push_token(input int index, input logic is_null, input logic is_end, input int vertex);
    exp_pair[exp_total]   = is_null ? 64'h0 : pairs[index];
    exp_null[exp_total]   = is_null;
    exp_end[exp_total]    = is_end;
    exp_vertex[exp_total] = 8'(vertex);
    exp_total++;
  endtask

  // Cells (r-1, c-1), (r-1, c), (r, c-1), (r, c) in that order
  task automatic build_expected();
    int sum;
    int row;
    int col;
    int cell_index;
    int cells [4];
    int cell_count;
    int had_pair;

    sum = 0;
    for (int n = 0; n < 96; n++) begin
      cell_start[n] = (sum > 1024) ? 1024 : sum;
      sum += counts[n];
    end
    cell_start[96] = (sum > 1024) ? 1024 : sum;

    exp_total = 0;
    exp_next  = 0;
    if (cell_start[96] == 0) push_token(0, 1'b1, 1'b1, 255);
    for (int i = 0; i < cell_start[96]; i++) push_token(i, 1'b0, i == cell_start[96] - 1, 255);

    for (int v = 0; v < 117; v++) begin
      row = v / 13;
      col = v % 13;
      cell_count = 0;
      for (int dr = -1; dr <= 0; dr++) begin
        for (int dc = -1; dc <= 0; dc++) begin
          if (row + dr >= 0 && row + dr < 8 && col + dc >= 0 && col + dc < 12) begin
            cells[cell_count] = 12 * (row + dr) + col + dc;
            cell_count++;
          end
        end
      end
      had_pair = 0;
      for (int k = 0; k < cell_count; k++) begin
        cell_index = cells[k];
        for (int i = cell_start[cell_index]; i < cell_start[cell_index + 1]; i++) begin
          push_token(i, 1'b0, 1'b0, v);
          had_pair = 1;
        end
      end
      if (!had_pair) push_token(0, 1'b1, 1'b1, v);
      else           exp_end[exp_total - 1] = 1'b1;
    end
  endtask

  // ----------------------------------------------------------------------
  // Monitor: consumer with row formation's acceptance rule, accumulator
  // ends, port rules and events
  // ----------------------------------------------------------------------

  logic       consumer_stall_q = 1'b0;
  int         cooldown = 0;
  logic       acc_pipe_valid [ACC_LATENCY];
  logic [7:0] acc_pipe_vertex [ACC_LATENCY];
  int         tokens_taken = 0;
  int         bubbles = 0;
  logic       pass_active = 1'b0;
  logic       frame_held = 1'b0;
  logic       in_frame = 1'b0;
  int         beats_left = 0;
  int         pending_pairs = 0;
  int         sof_events = 0;
  int         count_events = 0;

  assign tok_ready      = ~consumer_stall_q & (cooldown == 0) & ~rst;
  assign acc_end        = acc_pipe_valid[ACC_LATENCY - 1];
  assign acc_end_vertex = acc_pipe_vertex[ACC_LATENCY - 1];

  initial begin
    for (int i = 0; i < ACC_LATENCY; i++) begin
      acc_pipe_valid[i]  = 1'b0;
      acc_pipe_vertex[i] = '0;
    end
  end

  always @(posedge clk) begin
    if (ev_sof === 1'b1)   sof_events++;
    if (ev_count === 1'b1) count_events++;

    for (int i = ACC_LATENCY - 1; i > 0; i--) begin
      acc_pipe_valid[i]  <= acc_pipe_valid[i - 1] & ~rst;
      acc_pipe_vertex[i] <= acc_pipe_vertex[i - 1];
    end
    acc_pipe_valid[0]  <= 1'b0;
    acc_pipe_vertex[0] <= '0;
    consumer_stall_q   <= rst ? 1'b0 : full_next;

    // The reset synchronizer holds an unknown value until its second edge
    if (rst === 1'bx) begin
      cooldown <= 0;
    end else if (rst) begin
      if (pt_ready !== 1'b0) fail("pt_ready high in reset");
      frame_held  = 1'b0;
      in_frame    = 1'b0;
      pass_active = 1'b0;
      cooldown   <= 0;
    end else begin
      // Port rules
      if (pt_ready !== !frame_held) fail($sformatf("pt_ready %b, expected %b", pt_ready, !frame_held));
      if (tok_valid === 1'b1 && front_idle !== 1'b0) fail("front_idle high with a token valid");
      if (pass_active && front_idle !== 1'b0) fail("front_idle high during a pass");
      if (tok_valid === 1'bx || front_idle === 1'bx || frame_release === 1'bx || rd_en === 1'bx)
        fail("unknown control output");
      if (rd_en && consumer_stall_q) fail("point read started while stalled");

      if (frame_release === 1'b1) frame_held = 1'b0;

      if (pt_valid && pt_ready) begin
        if (!in_frame && pt_sof) begin
          in_frame       = 1'b1;
          beats_left     = 24 + pending_pairs;
        end
        if (in_frame) begin
          beats_left--;
          if (beats_left == 0) begin
            in_frame   = 1'b0;
            frame_held = 1'b1;
          end
        end
      end

      // Tokens
      if (tok_ready && tok_valid !== 1'b1 && pass_active) bubbles++;

      if (tok_valid === 1'b1 && tok_ready) begin
        if (exp_next >= exp_total) begin
          fail("token beyond the expected list");
        end else if (tok_null !== exp_null[exp_next] || tok_end !== exp_end[exp_next]
                     || tok_vertex !== exp_vertex[exp_next] || tok_global !== (exp_vertex[exp_next] == 8'hFF)
                     || (!exp_null[exp_next] && rd_pair !== exp_pair[exp_next])) begin
          fail($sformatf("token %0d: null %b end %b global %b vertex %0d pair %h, expected null %b end %b vertex %0d pair %h",
                         exp_next, tok_null, tok_end, tok_global, tok_vertex, rd_pair,
                         exp_null[exp_next], exp_end[exp_next], exp_vertex[exp_next], exp_pair[exp_next]));
        end
        exp_next++;
        tokens_taken++;
        pass_active = (exp_next < exp_total);
        cooldown <= T - 1;
        if (tok_end) begin
          acc_pipe_valid[0]  <= 1'b1;
          acc_pipe_vertex[0] <= tok_vertex;
        end
      end else if (!consumer_stall_q && cooldown != 0) begin
        cooldown <= cooldown - 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ----------------------------------------------------------------------

  int gap_percent = 0;
  int stall_percent = 0;

  always @(negedge clk) begin
    full_next <= (stall_percent > 0) && ($urandom_range(99) < stall_percent);
  end

  // Returns after the edge that takes the beat
  task automatic send_beat(input logic sof, input logic [63:0] data);
    @(negedge clk);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      pt_valid <= 1'b0;
      @(negedge clk);
    end
    pt_valid <= 1'b1;
    pt_sof   <= sof;
    pt_data  <= data;
    #0.1;
    while (pt_ready !== 1'b1) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
  endtask

  task automatic idle_port();
    @(negedge clk);
    pt_valid <= 1'b0;
  endtask

  task automatic send_frame(input logic misplaced_sof, input int stop_after);
    int sum;
    int beats;
    sum = 0;
    for (int n = 0; n < 96; n++) sum += counts[n];
    for (int i = 0; i < 1024; i++) pairs[i] = {$urandom, $urandom};
    pending_pairs  = sum;
    beats = 0;

    for (int b = 0; b < 24; b++) begin
      send_beat(b == 0 || (misplaced_sof && b == 5),
                {16'(counts[4 * b + 3]), 16'(counts[4 * b + 2]), 16'(counts[4 * b + 1]), 16'(counts[4 * b])});
      // The previous frame's tokens are all taken once beat 0 is accepted
      if (b == 0) build_expected();
      beats++;
      if (beats == stop_after) return;
    end
    for (int i = 0; i < sum; i++) begin
      send_beat(1'b0, (i < 1024) ? pairs[i] : {$urandom, $urandom});
      beats++;
      if (beats == stop_after) return;
    end
  endtask

  task automatic wait_frame_done();
    int limit;
    limit = 0;
    while (!(frame_held === 1'b0 && in_frame === 1'b0 && exp_next == exp_total && front_idle === 1'b1)) begin
      @(posedge clk);
      limit++;
      if (limit > 400000) begin
        fail("frame did not finish");
        return;
      end
    end
  endtask

  task automatic set_counts(input int mode);
    for (int n = 0; n < 96; n++) counts[n] = 0;
    case (mode)
      1: counts[0] = 1;
      2: counts[95] = 2;
      3: for (int n = 0; n < 96; n++) counts[n] = $urandom_range(6);
      4: for (int n = 0; n < 12; n++) counts[n] = 3;
      5: begin
        counts[7]  = 1000;
        counts[40] = 30;
        counts[41] = 20;
        counts[94] = 9;
      end
      6: for (int n = 0; n < 96; n++) counts[n] = (n < 64) ? 11 : 10;
      7: counts[13] = 70;
      8: counts[50] = 65535;
      9: counts[94] = 1;
      default: ;
    endcase
  endtask

  task automatic check_events(input string name, input int sof_before, input int count_before,
                              input int sof_expected, input int count_expected);
    if (sof_events - sof_before != sof_expected)
      fail($sformatf("%s: %0d SOF events, expected %0d", name, sof_events - sof_before, sof_expected));
    if (count_events - count_before != count_expected)
      fail($sformatf("%s: %0d COUNT events, expected %0d", name, count_events - count_before, count_expected));
  endtask

  task automatic run_frame(input string name, input int mode, input logic misplaced_sof);
    int start_bubbles;
    int start_sof;
    int start_count;
    int start_time;
    int sum;

    set_counts(mode);
    sum = 0;
    for (int n = 0; n < 96; n++) sum += counts[n];
    start_sof     = sof_events;
    start_count   = count_events;
    start_bubbles = bubbles;
    start_time    = $time;
    send_frame(misplaced_sof, -1);
    idle_port();
    wait_frame_done();
    repeat (2) @(posedge clk);
    check_events(name, start_sof, start_count, misplaced_sof ? 1 : 0, sum > 1024 ? 1 : 0);
    $display("frame %-12s pairs %6d tokens %5d cycles %7d bubbles %0d", name, sum, exp_total,
             ($time - start_time), bubbles - start_bubbles);
    if (bubbles != start_bubbles) fail($sformatf("%s: %0d bubbles", name, bubbles - start_bubbles));
  endtask

  initial begin
    repeat (5) @(posedge clk);
    if (rst !== 1'b1) fail("reset not asserted");
    @(negedge clk);
    rst_n_pin <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (rst !== 1'b1) fail("reset released sof_before the second edge");
    @(posedge clk);
    #0.1;
    if (rst !== 1'b0) fail("reset not released on the second edge");

    begin : stray
      int sof_before;
      sof_before = sof_events;
      send_beat(1'b0, 64'h1234);
      idle_port();
      repeat (3) @(posedge clk);
      check_events("stray beat", sof_before, count_events, 1, 0);
    end

    run_frame("empty", 0, 1'b0);
    run_frame("one pair", 1, 1'b0);
    run_frame("late pair", 9, 1'b0);
    run_frame("last cell", 2, 1'b0);
    run_frame("random", 3, 1'b1);
    run_frame("top row", 4, 1'b0);
    run_frame("over count", 5, 1'b0);
    run_frame("one cell", 7, 1'b0);
    run_frame("big count", 8, 1'b0);

    gap_percent = 30;
    run_frame("gaps", 3, 1'b0);
    run_frame("gaps one", 1, 1'b0);
    gap_percent = 0;

    // Queue full across the start of a pass, when the token register is empty
    fork
      run_frame("held stall", 3, 1'b0);
      begin
        stall_percent = 100;
        while (frame_stored !== 1'b1) @(posedge clk);
        repeat (40) @(posedge clk);
        stall_percent = 0;
      end
    join

    stall_percent = 20;
    run_frame("stalls", 3, 1'b0);
    run_frame("stall full", 6, 1'b0);
    stall_percent = 0;

    // Back-to-back frames with pt_valid held high across each boundary
    begin : back_to_back
      int start_time;
      start_time = $time;
      set_counts(1);
      send_frame(1'b0, -1);
      set_counts(0);
      send_frame(1'b0, -1);
      set_counts(3);
      send_frame(1'b0, -1);
      idle_port();
      wait_frame_done();
      $display("frame %-12s three frames in %0d cycles", "back-to-back", $time - start_time);
    end

    run_frame("full", 6, 1'b0);

    // Core reset in mid-frame, then in the vertex pass
    set_counts(3);
    send_frame(1'b0, 40);
    @(negedge clk);
    rst_n_pin <= 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    if (rst !== 1'b1 || pt_ready !== 1'b0) fail("pt_ready not low from the edge the core enters reset");
    repeat (30) @(posedge clk);
    idle_port();
    rst_n_pin <= 1'b1;
    repeat (4) @(posedge clk);
    exp_total = 0;
    exp_next  = 0;
    run_frame("after reset", 3, 1'b0);

    set_counts(6);
    send_frame(1'b0, -1);
    idle_port();
    while (exp_next < 1500) @(posedge clk);
    @(negedge clk);
    rst_n_pin <= 1'b0;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n_pin <= 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    if (front_idle !== 1'b1 || tok_valid !== 1'b0 || pt_ready !== 1'b1) fail("state not cleared by reset");
    exp_total = 0;
    exp_next  = 0;
    run_frame("pass reset", 4, 1'b0);

    $display("tokens %0d errors %0d", tokens_taken, errors);
    if (errors == 0) $display("PASS front");
    else             $display("FAIL front");
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL front: time-out");
    $finish;
  end

endmodule
