// ----------------------------------------------------------------------
// mac_tb.sv    Unit bench of row formation, lanes, converter and queue
// ----------------------------------------------------------------------

module mac_tb;

  parameter int MAC_LANES = 8;

  localparam int GROUPS     = (MAC_LANES + 1) / 2;
  localparam int CYCLES     = (88 + MAC_LANES - 1) / MAC_LANES;
  localparam int TOKENS_MAX = 4096;

  // ----------------------------------------------------------------------
  // Clock, reset and settings
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  string       dir;
  int          seed;
  int          stall_permille;
  int          pause_permille;
  int          gap_permille;
  logic [75:0] token_mem [TOKENS_MAX];
  logic [31:0] config_mem [69];
  int          token_count;
  int          slot_count;
  int          result_file;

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
    $readmemh({dir, "/tokens.hex"}, token_mem, 0, token_count - 1);
    $readmemh({dir, "/config.hex"}, config_mem);
    slot_count = 0;
    for (int i = 0; i < token_count; i++) slot_count += int'(token_mem[i][73]);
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

  // Forced stalls are merged into the queue-full flag, so every stall_q copy sees them
  assign region_full = full_next | force_stall;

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

  int token_index;

  assign token = token_mem[token_index];

  always_ff @(posedge clk) begin
    random_state <= next_random(random_state);
    if (rst) begin
      token_index <= 0;
      tok_valid   <= 1'b0;
    end else begin
      if (tok_valid && tok_ready) token_index <= token_index + 1;
      if (tok_valid && !tok_ready) tok_valid <= 1'b1;
      else tok_valid <= (token_index + int'(tok_valid && tok_ready) < token_count)
                        && (random_state[9:0] >= 10'(gap_permille));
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
      for (int i = 0; i < 16; i++) stall_onsets[i] <= 0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      if (stall_left == 1) force_stall <= 1'b0;
    end else if (random_state[19:10] < 10'(stall_permille)) begin
      force_stall <= 1'b1;
      stall_left  <= 1 + int'(random_state[23:20]) * int'(random_state[25:24] + 2'd1);
      if (g_group[0].u_group.grp_valid_q)
        stall_onsets[g_group[0].u_group.grp_phase_q] <= stall_onsets[g_group[0].u_group.grp_phase_q] + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Queue reader standing in for the solver
  // ----------------------------------------------------------------------

  int           words_granted;
  int           words_loaded;
  int           slots_popped;
  int           pause_left;
  int           range_events;
  logic [511:0] slot_words [4];

  assign q_rd_en   = slot_ready && !slot_pop && pause_left == 0 && words_granted < 4;
  assign q_rd_word = 2'(words_granted);

  always_ff @(posedge clk) begin
    slot_pop <= 1'b0;
    if (rst) begin
      words_granted <= 0;
      words_loaded  <= 0;
      slots_popped  <= 0;
      pause_left    <= 0;
      range_events  <= 0;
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
    if (rst) begin
      full_cycles <= 0;
      cycle       <= 0;
      grant_d1    <= 1'b0;
      grant_d2    <= 1'b0;
    end else begin
      cycle    <= cycle + 1;
      grant_d1 <= q_rd_gnt;
      grant_d2 <= grant_d1;
      if (q_rd_valid != grant_d2) $fatal(1, "queue data not two cycles after its grant in cycle %0d", cycle);
      if (u_nmq.taken_q == 5'd16) full_cycles <= full_cycles + 1;
      if (q_rd_valid && $isunknown(q_rd_data)) $fatal(1, "unknown queue data in cycle %0d", cycle);
      if (u_nmq.taken_q > 5'd16) $fatal(1, "queue overrun in cycle %0d", cycle);
      if (group_end[0] && u_nmq.taken_q == 5'd16 && !slot_pop) $fatal(1, "end mark into a full queue");
    end
  end

  string onsets;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (slots_popped == slot_count);
    repeat (20) @(posedge clk);
    onsets = "";
    for (int i = 0; i < CYCLES; i++) onsets = {onsets, $sformatf(" %0d", stall_onsets[i])};
    $fdisplay(result_file, "range %0d", range_events);
    $fdisplay(result_file, "stall onsets by phase%s, %0d cycles with 16 slots taken, %0d cycles",
              onsets, full_cycles, cycle);
    $fclose(result_file);
    $display("mac_tb lanes %0d: %0d tokens, %0d slots, %0d cycles, %0d full cycles",
             MAC_LANES, token_count, slot_count, cycle, full_cycles);
    $display("stall onsets by phase%s", onsets);
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "timeout");
  end

endmodule
