// ----------------------------------------------------------------------
// mhe_ingest.sv    Point input handshake and frame parser
// ----------------------------------------------------------------------

module mhe_ingest (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          pt_valid,
  output logic          pt_ready,
  input  logic          pt_sof,
  input  logic [63:0]   pt_data,

  output logic          wr_en,
  output logic [9:0]    wr_addr,
  output logic [63:0]   wr_data,

  output logic [1055:0] cell_end,
  output logic          frame_stored,
  input  logic          frame_release,

  output logic          ev_sof,
  output logic          ev_count
);

  localparam int COUNT_BEATS = 24;
  localparam int MAX_PAIRS   = 1024;

  // ----------------------------------------------------------------------
  // Handshake and frame state
  // ----------------------------------------------------------------------

  logic        hold_q;
  logic        hold_delay_q;
  logic        in_frame_q;
  logic        counting_q;
  logic [4:0]  beat_index_q;
  logic        any_count_q;
  logic [22:0] pair_count_q;
  logic [22:0] total_q;
  logic        count_valid_q;
  logic        count_first_q;
  logic        count_last_q;
  logic [63:0] data_q;

  logic        take;
  logic        frame_start;
  logic        count_beat;
  logic        pair_beat;
  logic        last_count_beat;
  logic        empty_frame_end;
  logic        last_pair;
  logic        frame_end;
  logic        total_is_one;
  logic        sum_is_zero;
  logic        sum_is_one;

  // The synchronized reset gates the port from the edge the core enters reset
  assign pt_ready = ~hold_q & ~rst;
  assign take     = pt_valid & pt_ready;

  assign frame_start     = take & ~in_frame_q & pt_sof;
  assign count_beat      = frame_start | (take & in_frame_q & counting_q);
  assign pair_beat       = take & in_frame_q & ~counting_q;
  assign last_count_beat = take & in_frame_q & counting_q & (beat_index_q == 5'(COUNT_BEATS - 1));
  assign empty_frame_end = last_count_beat & ~any_count_q & (pt_data == '0);

  // The first pair beat can follow the last count beat directly, before that
  // beat's counts are in total_q, so a total of one is decoded from data_q.
  always_comb begin
    sum_is_zero = (data_q == '0);
    sum_is_one  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (data_q[16 * k +: 16] == 16'd1) begin
        sum_is_one = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j != k && data_q[16 * j +: 16] != '0) sum_is_one = 1'b0;
        end
      end
    end
    total_is_one = ((total_q == 23'd0) & sum_is_one) | ((total_q == 23'd1) & sum_is_zero);
  end

  assign last_pair = count_valid_q ? total_is_one : (pair_count_q + 23'd1 == total_q);
  assign frame_end = empty_frame_end | (pair_beat & last_pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q       <= 1'b0;
      hold_delay_q <= 1'b0;
      in_frame_q   <= 1'b0;
      counting_q   <= 1'b0;
      beat_index_q <= '0;
      any_count_q  <= 1'b0;
      pair_count_q <= '0;
    end else begin
      if (frame_release)  hold_q <= 1'b0;
      else if (frame_end) hold_q <= 1'b1;
      hold_delay_q <= hold_q & ~frame_release;

      if (frame_start)    in_frame_q <= 1'b1;
      else if (frame_end) in_frame_q <= 1'b0;

      if (frame_start) begin
        counting_q   <= 1'b1;
        beat_index_q <= 5'd1;
        any_count_q  <= (pt_data != '0);
        pair_count_q <= '0;
      end else if (count_beat) begin
        counting_q   <= ~last_count_beat;
        beat_index_q <= beat_index_q + 5'd1;
        any_count_q  <= any_count_q | (pt_data != '0);
      end else if (pair_beat) begin
        pair_count_q <= pair_count_q + 23'd1;
      end
    end
  end

  // Set once the last write and the last count beat have settled
  assign frame_stored = hold_q & hold_delay_q;

  // ----------------------------------------------------------------------
  // Input register and point-store write
  // ----------------------------------------------------------------------

  logic       wr_en_q;
  logic [9:0] wr_addr_q;

  always_ff @(posedge clk) begin
    data_q    <= pt_data;
    wr_addr_q <= pair_count_q[9:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_q       <= 1'b0;
      count_valid_q <= 1'b0;
      count_first_q <= 1'b0;
      count_last_q  <= 1'b0;
    end else begin
      wr_en_q       <= pair_beat & (pair_count_q < 23'(MAX_PAIRS));
      count_valid_q <= count_beat;
      count_first_q <= frame_start;
      count_last_q  <= last_count_beat;
    end
  end

  assign wr_en   = wr_en_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = data_q;

  // ----------------------------------------------------------------------
  // Cell ends
  // ----------------------------------------------------------------------

  logic [10:0] clip_sum_q;
  logic [10:0] clip_base;
  logic [22:0] total_base;
  logic [10:0] count_clipped [4];
  logic [12:0] prefix [4];
  logic [13:0] unclipped_end [4];
  logic [10:0] new_end [4];
  logic [17:0] beat_sum;
  logic [22:0] total_next;

  // Counts are clipped at 1,024 first, which leaves every clipped end unchanged
  always_comb begin
    clip_base  = count_first_q ? '0 : clip_sum_q;
    total_base = count_first_q ? '0 : total_q;
    for (int k = 0; k < 4; k++) begin
      count_clipped[k] = (data_q[16 * k + 10 +: 6] != '0) ? 11'(MAX_PAIRS) : 11'(data_q[16 * k +: 10]);
    end
    prefix[0] = 13'(count_clipped[0]);
    prefix[1] = 13'(count_clipped[0]) + 13'(count_clipped[1]);
    prefix[2] = prefix[1] + 13'(count_clipped[2]);
    prefix[3] = prefix[1] + (13'(count_clipped[2]) + 13'(count_clipped[3]));
    for (int k = 0; k < 4; k++) begin
      unclipped_end[k] = 14'(clip_base) + 14'(prefix[k]);
      new_end[k]       = (unclipped_end[k] > 14'(MAX_PAIRS)) ? 11'(MAX_PAIRS) : unclipped_end[k][10:0];
    end
    beat_sum   = (18'(data_q[15:0]) + 18'(data_q[31:16])) + (18'(data_q[47:32]) + 18'(data_q[63:48]));
    total_next = total_base + 23'(beat_sum);
  end

  // The running sums feed the frame-end decode, so they are reset even
  // though the first count beat overwrites them
  always_ff @(posedge clk) begin
    if (rst) begin
      clip_sum_q <= '0;
      total_q    <= '0;
    end else if (count_valid_q) begin
      clip_sum_q <= new_end[3];
      total_q    <= total_next;
    end
  end

  // Shift register of the 96 cell ends, four per count beat. Beat 0 ends up
  // in cells 0 to 3 after the 24th shift.
  logic        shift_clk;
  logic [95:0][10:0] end_q;

  mhe_clock_gate u_shift_gate (
    .clk     (clk),
    .en      (count_valid_q),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int n = 0; n < 92; n++) end_q[n] <= end_q[n + 4];
    for (int k = 0; k < 4; k++) end_q[92 + k] <= new_end[k];
  end

  always_comb begin
    for (int n = 0; n < 96; n++) cell_end[11 * n +: 11] = end_q[n];
  end

  // ----------------------------------------------------------------------
  // Error events
  // ----------------------------------------------------------------------

  logic ev_sof_q;
  logic ev_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_sof_q   <= 1'b0;
      ev_count_q <= 1'b0;
    end else begin
      ev_sof_q   <= take & (in_frame_q ? pt_sof : ~pt_sof);
      ev_count_q <= count_valid_q & count_last_q & (total_next > 23'(MAX_PAIRS));
    end
  end

  assign ev_sof   = ev_sof_q;
  assign ev_count = ev_count_q;

endmodule
