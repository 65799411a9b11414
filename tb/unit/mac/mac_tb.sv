// ----------------------------------------------------------------------
// mac_tb.sv    Unit bench of row formation, lanes, converter and queue
// ----------------------------------------------------------------------

module mac_tb;

  parameter int MAC_LANES = 8;

  localparam int GROUPS      = (MAC_LANES + 1) / 2;
  localparam int CYCLES      = (88 + MAC_LANES - 1) / MAC_LANES;
  localparam int TOKENS_MAX  = 16384;
  localparam int SLOTS_MAX   = 4096;
  localparam int RESET_TIME  = 32;
  localparam int END_LATENCY = CYCLES + 2;
  localparam int FIFO_DEPTH  = 16;

  // ----------------------------------------------------------------------
  // Clock, reset and settings
  // ----------------------------------------------------------------------

  // The units see rst, which is the power-up reset or a core reset that the
  // slot controls place between frames. Both are driven from flops on clk,
  // because Verilator lets the flops behind clock gates see a reset released
  // from an initial block one edge early.
  logic clk = 1'b0;
  int   power_up_count = 0;
  logic power_up;
  logic core_reset;
  logic rst;

  assign power_up = power_up_count < 4;
  assign rst      = power_up | core_reset;

  always #5 clk = ~clk;

  always_ff @(posedge clk) if (power_up) power_up_count <= power_up_count + 1;

  string       dir;
  int          seed;
  int          stall_permille;
  int          pause_permille;
  int          gap_permille;
  logic [75:0] token_mem [TOKENS_MAX];
  logic [31:0] config_mem [69];
  logic [31:0] control_mem [SLOTS_MAX];
  logic        token_reset [TOKENS_MAX];
  int          token_slot [TOKENS_MAX];
  int          token_count;
  int          slot_count;
  int          result_file;
  int          control_file;

  logic [1023:0] act_weight;
  logic [15:0]   act_origin_x;
  logic [15:0]   act_origin_y;
  logic [1:0]    act_cell_size;
  logic [31:0]   act_lambda;
  logic [31:0]   act_floor;

  logic [31:0] random_state;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_permille)) stall_permille = 0;
    if (!$value$plusargs("pause=%d", pause_permille)) pause_permille = 0;
    if (!$value$plusargs("gap=%d", gap_permille)) gap_permille = 0;
    if (!$value$plusargs("tokens=%d", token_count)) $fatal(1, "no +tokens");
    if (token_count > TOKENS_MAX) $fatal(1, "%0d tokens, bench holds %0d", token_count, TOKENS_MAX);
    $readmemh({dir, "/tokens.hex"}, token_mem, 0, token_count - 1);
    $readmemh({dir, "/config.hex"}, config_mem);
    slot_count = 0;
    for (int i = 0; i < token_count; i++) begin
      token_slot[i] = slot_count;
      slot_count += int'(token_mem[i][73]);
    end
    if (slot_count > SLOTS_MAX) $fatal(1, "%0d slots, bench holds %0d", slot_count, SLOTS_MAX);

    // Slot controls are required, so a run never goes without its directed stalls and resets
    control_file = $fopen({dir, "/controls.hex"}, "r");
    if (control_file == 0) $fatal(1, "no %s/controls.hex", dir);
    $fclose(control_file);
    for (int i = 0; i < SLOTS_MAX; i++) control_mem[i] = '0;
    $readmemh({dir, "/controls.hex"}, control_mem, 0, slot_count - 1);
    for (int i = 0; i < token_count; i++)
      token_reset[i] = control_mem[token_slot[i]][31] && (i == 0 || token_slot[i - 1] != token_slot[i]);
    for (int i = 0; i < 64; i++) act_weight[16 * i +: 16] = config_mem[i][15:0];
    act_origin_x  = config_mem[64][15:0];
    act_origin_y  = config_mem[65][15:0];
    act_cell_size = config_mem[66][1:0];
    act_lambda    = config_mem[67];
    act_floor     = config_mem[68];
    random_state  = 32'h9E3779B9 ^ 32'(seed);
    result_file   = $fopen({dir, "/result.txt"}, "w");
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic                       tok_valid;
  logic                       tok_ready;
  logic [75:0]                token;
  logic                       ev_range;
  logic [287:0]               bcast_q;
  logic                       bcast_start;
  logic                       bcast_first;
  logic                       bcast_end;
  logic                       bcast_filled;
  logic [7:0]                 bcast_vertex;
  logic [GROUPS*704-1:0]      group_acc;
  logic [GROUPS-1:0]          group_end;
  logic [GROUPS-1:0]          group_end_filled;
  logic [7:0]                 group_end_vertex [GROUPS];
  logic                       full_next;
  logic                       force_stall;
  logic                       region_full;
  logic [3:0]                 wr_slot;
  logic                       wr_lo;
  logic [5:0]                 wr_lo_addr;
  logic                       wr_hi;
  logic [5:0]                 wr_hi_addr;
  logic                       wr_last;
  logic [255:0]               wdata_lo;
  logic [255:0]               wdata_hi;
  logic                       slot_ready;
  logic                       q_rd_en;
  logic [1:0]                 q_rd_word;
  logic                       q_rd_gnt;
  logic                       q_rd_valid;
  logic [511:0]               q_rd_data;
  logic                       slot_pop;
  logic                       directed_stall;

  // Forced stalls are merged into the queue-full flag, so every stall_q copy sees them
  assign region_full = full_next | force_stall | directed_stall;

  mhe_rowform #(.MAC_LANES(MAC_LANES)) u_rowform (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .full_next     (region_full),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_pair      (token[63:0]),
    .tok_null      (token[72]),
    .tok_end       (token[73]),
    .tok_global    (token[74]),
    .tok_vertex    (token[71:64]),
    .act_weight    (act_weight),
    .act_origin_x  (act_origin_x),
    .act_origin_y  (act_origin_y),
    .act_cell_size (act_cell_size),
    .ev_range      (ev_range),
    .bcast_q       (bcast_q),
    .bcast_start   (bcast_start),
    .bcast_first   (bcast_first),
    .bcast_end     (bcast_end),
    .bcast_filled  (bcast_filled),
    .bcast_vertex  (bcast_vertex)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    mhe_mac_group #(.MAC_LANES(MAC_LANES), .GROUP(g)) u_group (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .full_next      (region_full),
      .bcast_q        (bcast_q),
      .bcast_start    (bcast_start),
      .bcast_first    (bcast_first),
      .bcast_end      (bcast_end),
      .bcast_filled   (bcast_filled),
      .bcast_vertex   (bcast_vertex),
      .acc_out        (group_acc[704 * g +: 704]),
      .acc_end        (group_end[g]),
      .acc_end_filled (group_end_filled[g]),
      .acc_end_vertex (group_end_vertex[g])
    );
  end

  mhe_convert #(.MAC_LANES(MAC_LANES)) u_convert (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .lane_acc       (group_acc[MAC_LANES*352-1:0]),
    .acc_end        (group_end[0]),
    .acc_end_filled (group_end_filled[0]),
    .acc_end_vertex (group_end_vertex[0]),
    .act_lambda     (act_lambda),
    .act_floor      (act_floor),
    .wr_slot        (wr_slot),
    .wr_lo          (wr_lo),
    .wr_lo_addr     (wr_lo_addr),
    .wr_hi          (wr_hi),
    .wr_hi_addr     (wr_hi_addr),
    .wr_last        (wr_last),
    .wdata_lo       (wdata_lo),
    .wdata_hi       (wdata_hi)
  );

  mhe_nmq u_nmq (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .acc_end    (group_end[0]),
    .full_next  (full_next),
    .wr_slot    (wr_slot),
    .wr_lo      (wr_lo),
    .wr_lo_addr (wr_lo_addr),
    .wr_hi      (wr_hi),
    .wr_hi_addr (wr_hi_addr),
    .wr_last    (wr_last),
    .wdata_lo   (wdata_lo),
    .wdata_hi   (wdata_hi),
    .slot_ready (slot_ready),
    .q_rd_en    (q_rd_en),
    .q_rd_word  (q_rd_word),
    .q_rd_gnt   (q_rd_gnt),
    .q_rd_valid (q_rd_valid),
    .q_rd_data  (q_rd_data),
    .slot_pop   (slot_pop)
  );

  // ----------------------------------------------------------------------
  // Token source
  // ----------------------------------------------------------------------

  // A slot control can ask for a core reset before the slot's first token.
  // The source then waits until every earlier slot has left the queue, holds
  // the reset for its minimum length and offers the token in the first cycle
  // after it.
  int   token_index;
  int   next_index;
  int   reset_left;
  int   reset_done_index;
  int   resets;
  int   slots_popped;

  assign token      = token_mem[token_index];
  assign next_index = token_index + int'(tok_valid && tok_ready);

  always_ff @(posedge clk) begin
    random_state <= next_random(random_state);
    if (power_up) begin
      token_index      <= 0;
      tok_valid        <= 1'b0;
      core_reset       <= 1'b0;
      reset_left       <= 0;
      reset_done_index <= -1;
      resets           <= 0;
    end else if (core_reset) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        core_reset <= 1'b0;
        tok_valid  <= 1'b1;
      end
    end else begin
      token_index <= next_index;
      if (tok_valid && !tok_ready) begin
        tok_valid <= 1'b1;
      end else if (next_index < token_count && token_reset[next_index] && reset_done_index != next_index) begin
        tok_valid <= 1'b0;
        if (slots_popped == token_slot[next_index] && !tok_valid) begin
          core_reset       <= 1'b1;
          reset_left       <= RESET_TIME;
          reset_done_index <= next_index;
          resets           <= resets + 1;
        end
      end else begin
        tok_valid <= (next_index < token_count) && (random_state[9:0] >= 10'(gap_permille));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Forced stalls, random spans starting in any cycle
  // ----------------------------------------------------------------------

  int stall_left;
  int stall_onsets [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      force_stall <= 1'b0;
      stall_left  <= 0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      if (stall_left == 1) force_stall <= 1'b0;
    end else if (random_state[19:10] < 10'(stall_permille)) begin
      force_stall <= 1'b1;
      stall_left  <= 1 + int'(random_state[23:20]) * int'(random_state[25:24] + 2'd1);
      if (g_group[0].u_group.grp_valid_q)
        stall_onsets[g_group[0].u_group.grp_phase_q] <= stall_onsets[g_group[0].u_group.grp_phase_q] + 1;
    end
    if (power_up)
      for (int i = 0; i < 16; i++) stall_onsets[i] <= 0;
  end

  // ----------------------------------------------------------------------
  // Directed stalls at an end mark
  // ----------------------------------------------------------------------

  // The front end advances only in cycles without stall_q, so the end mark of
  // a contribution leaves the accumulators END_LATENCY stall-free cycles after
  // its broadcast is taken. A directed stall starts in the stall-free cycle
  // at the slot's offset from that one (0 raises stall_q on the end-mark
  // edge, -1 holds the end mark) and lasts its length.
  logic        stall_seen;
  logic        end_seen;
  int          run_count;
  int          end_broadcasts;
  int          ends_seen;
  int          directed_landed;
  int          window_left;
  int          fifo_head;
  int          fifo_tail;
  int          target_run [FIFO_DEPTH];
  int          target_length [FIFO_DEPTH];
  int          end_run [SLOTS_MAX];
  logic        directed_start;
  logic        broadcast_end;
  logic [3:0]  control_offset;
  logic [15:0] control_length;

  assign broadcast_end  = bcast_start && !stall_seen && bcast_end;
  assign control_offset = control_mem[end_broadcasts][27:24];
  assign control_length = control_mem[end_broadcasts][15:0];
  assign directed_start = fifo_head != fifo_tail && !stall_seen && run_count == target_run[fifo_head % FIFO_DEPTH];
  assign directed_stall = directed_start || window_left > 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_seen <= 1'b0;
      end_seen   <= 1'b0;
    end else begin
      stall_seen <= region_full;
      end_seen   <= group_end[0];
    end

    if (power_up) begin
      run_count       <= 0;
      end_broadcasts  <= 0;
      ends_seen       <= 0;
      directed_landed <= 0;
      window_left     <= 0;
      fifo_head       <= 0;
      fifo_tail       <= 0;
    end else begin
      if (!stall_seen) run_count <= run_count + 1;

      if (broadcast_end) begin
        if (end_broadcasts >= slot_count) $fatal(1, "end mark broadcast beyond the %0d slots", slot_count);
        end_broadcasts          <= end_broadcasts + 1;
        end_run[end_broadcasts] <= run_count + END_LATENCY;
        if (control_length != 16'd0) begin
          if (fifo_tail - fifo_head == FIFO_DEPTH) $fatal(1, "directed stall queue overflow");
          target_run[fifo_tail % FIFO_DEPTH]    <= run_count + END_LATENCY + int'(control_offset) - 8;
          target_length[fifo_tail % FIFO_DEPTH] <= int'(control_length);
          fifo_tail                             <= fifo_tail + 1;
        end
      end

      if (directed_start) begin
        window_left <= target_length[fifo_head % FIFO_DEPTH] - 1;
        fifo_head   <= fifo_head + 1;
      end else if (window_left > 0) begin
        window_left <= window_left - 1;
      end
      if (fifo_head != fifo_tail && !stall_seen && run_count > target_run[fifo_head % FIFO_DEPTH])
        $fatal(1, "directed stall for stall-free cycle %0d not placed by cycle %0d",
               target_run[fifo_head % FIFO_DEPTH], run_count);

      // End-mark checks
      if (group_end[0]) begin
        if (end_seen) $fatal(1, "slot %0d: end mark on two successive edges", ends_seen - 1);
        if (ends_seen >= slot_count) $fatal(1, "end mark beyond the %0d slots", slot_count);
        ends_seen <= ends_seen + 1;
        if (control_mem[ends_seen][15:0] != 16'd0) begin
          if (run_count != end_run[ends_seen])
            $fatal(1, "slot %0d: end mark in stall-free cycle %0d, its directed stall was placed for %0d",
                   ends_seen, run_count, end_run[ends_seen]);
          directed_landed <= directed_landed + 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Queue reader standing in for the solver
  // ----------------------------------------------------------------------

  int           words_granted;
  int           words_loaded;
  int           pause_left;
  int           range_events;
  logic [511:0] slot_words [4];

  assign q_rd_en   = slot_ready && !slot_pop && pause_left == 0 && words_granted < 4;
  assign q_rd_word = 2'(words_granted);

  always_ff @(posedge clk) begin
    slot_pop <= 1'b0;
    if (power_up) begin
      slots_popped <= 0;
      range_events <= 0;
    end
    if (rst) begin
      words_granted <= 0;
      words_loaded  <= 0;
      pause_left    <= 0;
    end else begin
      if (ev_range) range_events <= range_events + 1;
      if (pause_left > 0) pause_left <= pause_left - 1;
      if (q_rd_gnt) words_granted <= words_granted + 1;
      if (q_rd_valid) begin
        slot_words[words_loaded] <= q_rd_data;
        words_loaded             <= words_loaded + 1;
      end
      if (words_loaded == 4 && !slot_pop) begin
        $fdisplay(result_file, "%0128h %0128h %0128h %0128h",
                  slot_words[0], slot_words[1], slot_words[2], slot_words[3]);
        slot_pop      <= 1'b1;
        words_granted <= 0;
        words_loaded  <= 0;
        slots_popped  <= slots_popped + 1;
        if (random_state[29:20] < 10'(pause_permille)) pause_left <= 50 + int'(random_state[31:24]) * 4;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Checks that need cycle detail
  // ----------------------------------------------------------------------

  int   full_cycles;
  int   cycle;
  logic grant_d1;
  logic grant_d2;

  always_ff @(posedge clk) begin
    if (power_up) begin
      full_cycles <= 0;
      cycle       <= 0;
    end else begin
      cycle <= cycle + 1;
      if (u_nmq.taken_q == 5'd16) full_cycles <= full_cycles + 1;
    end
    if (rst) begin
      grant_d1 <= 1'b0;
      grant_d2 <= 1'b0;
    end else begin
      grant_d1 <= q_rd_gnt;
      grant_d2 <= grant_d1;
      if (q_rd_valid != grant_d2) $fatal(1, "queue data not two cycles after its grant in cycle %0d", cycle);
      if (q_rd_valid && $isunknown(q_rd_data)) $fatal(1, "unknown queue data in cycle %0d", cycle);
      if (u_nmq.taken_q > 5'd16) $fatal(1, "queue overrun in cycle %0d", cycle);
      if (group_end[0] && u_nmq.taken_q == 5'd16 && !slot_pop) $fatal(1, "end mark into a full queue");
    end
  end

  string onsets;

  initial begin
    wait (!power_up);
    wait (slots_popped == slot_count);
    repeat (20) @(posedge clk);
    onsets = "";
    for (int i = 0; i < CYCLES; i++) onsets = {onsets, $sformatf(" %0d", stall_onsets[i])};
    $fdisplay(result_file, "range %0d", range_events);
    $fdisplay(result_file, "directed %0d", directed_landed);
    $fdisplay(result_file, "resets %0d", resets);
    $fdisplay(result_file, "stall onsets by phase%s, %0d cycles with 16 slots taken, %0d cycles",
              onsets, full_cycles, cycle);
    $fclose(result_file);
    $display("mac_tb lanes %0d: %0d tokens, %0d slots, %0d cycles, %0d full cycles, %0d directed stalls, %0d core resets",
             MAC_LANES, token_count, slot_count, cycle, full_cycles, directed_landed, resets);
    $display("stall onsets by phase%s", onsets);
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "timeout");
  end

endmodule
