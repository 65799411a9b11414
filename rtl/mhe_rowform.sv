// ----------------------------------------------------------------------
// mhe_rowform.sv    Recentring, weighting and central row broadcast
// ----------------------------------------------------------------------

module mhe_rowform #(
  parameter int MAC_LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          full_next,
  input  logic          tok_valid,
  output logic          tok_ready,
  input  logic [63:0]   tok_pair,
  input  logic          tok_null,
  input  logic          tok_end,
  input  logic          tok_global,
  input  logic [7:0]    tok_vertex,
  input  logic [1023:0] act_weight,
  input  logic [15:0]   act_origin_x,
  input  logic [15:0]   act_origin_y,
  input  logic [1:0]    act_cell_size,
  output logic          ev_range,
  output logic [287:0]  bcast_q,
  output logic          bcast_start,
  output logic          bcast_first,
  output logic          bcast_end,
  output logic          bcast_filled,
  output logic [7:0]    bcast_vertex
);

  localparam int CYCLES = (88 + MAC_LANES - 1) / MAC_LANES;

  // Booth offset of an 18 x 16 tree is 0x2AAA80000, removed modulo 2^36
  localparam logic [35:0] BOOTH_OFFSET = 36'hD55580000;

  // ----------------------------------------------------------------------
  // Arithmetic helpers
  // ----------------------------------------------------------------------

  // Radix-4 Booth rows of a * b (or -a * b), sign extension folded into a
  // constant so the 36-bit tree is exact: sum + carry = product + 0x2AAA80000.
  function automatic logic [71:0] booth_tree(logic [17:0] a, logic [15:0] b, logic negative);
    logic [35:0] rows [9];
    logic [18:0] multiplicand;
    logic [18:0] pattern;
    logic [7:0]  negate;
    logic [35:0] level1 [6];
    logic [35:0] level2 [4];
    logic [35:0] level3 [3];
    logic [35:0] sum;
    logic [35:0] carry;
    logic        bit_high;
    logic        bit_mid;
    logic        bit_low;
    logic        one;
    logic        two;

    multiplicand = {a[17], a};
    for (int i = 0; i < 9; i++) rows[i] = '0;
    for (int i = 0; i < 8; i++) begin
      bit_high    = b[2 * i + 1];
      bit_mid     = b[2 * i];
      bit_low     = (i == 0) ? 1'b0 : b[2 * i - 1];
      one         = bit_mid ^ bit_low;
      two         = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
      negate[i]   = bit_high ^ negative;
      pattern     = ({19{one}} & multiplicand) | ({19{two}} & {multiplicand[17:0], 1'b0});
      pattern     = pattern ^ {19{negate[i]}};
      rows[i]     = rows[i] | (36'({~pattern[18], pattern}) << (2 * i));
      rows[i + 1] = rows[i + 1] | (36'(negate[i]) << (2 * i));
    end

    for (int i = 0; i < 3; i++) begin
      level1[2 * i]     = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      level1[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2])
                          | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level2[2 * i]     = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
      level2[2 * i + 1] = ((level1[3 * i] & level1[3 * i + 1]) | (level1[3 * i] & level1[3 * i + 2])
                          | (level1[3 * i + 1] & level1[3 * i + 2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    sum       = level3[0] ^ level3[1] ^ level3[2];
    carry     = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    return {carry, sum};
  endfunction

  // Quotient of a resolved product by 2^shift, the half already added, ties to even
  function automatic logic [15:0] rounded_quotient(logic [35:0] total, int shift);
    logic [15:0] quotient;
    logic [35:0] mask;
    mask     = (36'd1 << shift) - 36'd1;
    quotient = total[shift +: 16];
    if ((total & mask) == '0) quotient[0] = 1'b0;
    return quotient;
  endfunction

  // Scale a recentred coordinate by 2^-shift (shift -1 to 5)
  function automatic logic [11:0] scale_coordinate(logic signed [19:0] offset, logic [2:0] shift_code);
    logic signed [20:0] value;
    logic signed [20:0] rounded;
    value = 21'(offset);
    case (shift_code)
      3'd0:    rounded = value <<< 1;
      3'd1:    rounded = value;
      default: begin
        rounded = (value + (21'sd1 <<< (shift_code - 3'd2))) >>> (shift_code - 3'd1);
        if (((value & ((21'sd1 <<< (shift_code - 3'd1)) - 21'sd1)) == (21'sd1 <<< (shift_code - 3'd2))))
          rounded[0] = 1'b0;
      end
    endcase
    return rounded[11:0];
  endfunction

  // Offsets that scale to outside -2048 to 2047, from constant bounds on the
  // offset, so the flag does not wait for the rounding adder. A tie at the
  // upper bound rounds to 2048 and one at the lower bound to -2048.
  function automatic logic scale_out_of_range(logic signed [19:0] offset, logic [2:0] shift_code);
    logic [7:0] outside;
    for (int code = 0; code < 8; code++) begin
      if (code == 0)      outside[code] = (offset < -20'sd1024) || (offset > 20'sd1023);
      else if (code == 1) outside[code] = (offset < -20'sd2048) || (offset > 20'sd2047);
      else                outside[code] = (offset < 20'(-(2048 << (code - 1)) - (1 << (code - 2))))
                                        || (offset > 20'((2047 << (code - 1)) + (1 << (code - 2)) - 1));
    end
    return outside[shift_code];
  endfunction

  // ----------------------------------------------------------------------
  // Stall copy and token acceptance
  // ----------------------------------------------------------------------

  (* keep *) logic stall_q;

  logic [3:0]  cooldown_q;
  logic        first_pending_q;
  logic [11:0] age_q;
  logic        take;

  // Kept as a cell, so synthesis does not merge the replicated copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) stall_q <= 1'b0;
    else     stall_q <= full_next;
  end

  // A token is taken at most once per contribution time, so at most one token
  // uses each stage below on any edge.
  assign tok_ready = ~stall_q & (cooldown_q == 4'd0);
  assign take      = tok_valid & tok_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cooldown_q      <= '0;
      first_pending_q <= 1'b1;
      age_q           <= '0;
    end else if (!stall_q) begin
      age_q <= {age_q[10:0], take};
      if (take) begin
        cooldown_q      <= 4'(CYCLES - 1);
        first_pending_q <= tok_end;
      end else if (cooldown_q != 4'd0) begin
        cooldown_q <= cooldown_q - 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Token register
  // ----------------------------------------------------------------------

  logic        token_clk;
  logic [15:0] point_q [4];
  logic [3:0]  row_q;
  logic [3:0]  col_q;
  logic        null_q;
  logic        end_q;
  logic        global_q;
  logic [2:0]  shift_code_q;
  logic        first_q;
  logic [7:0]  vertex_q;
  logic [3:0]  vertex_row;
  logic [3:0]  vertex_col;
  logic [2:0]  shift_code;

  always_comb begin
    vertex_row = '0;
    for (int i = 1; i < 9; i++) if (tok_vertex >= 8'(13 * i)) vertex_row = 4'(i);
    vertex_col = 4'(tok_vertex - 8'(13 * vertex_row));
    if (tok_global) begin
      vertex_row = 4'd4;
      vertex_col = 4'd6;
    end
  end

  // Shift S is K - 5 in the vertex pass and K - 2 in the global pass, coded
  // as S + 1. It is taken with the token, which is safe because the
  // configuration changes only while the front end is idle.
  assign shift_code = tok_global ? 3'(act_cell_size) + 3'd3 : 3'(act_cell_size);

  mhe_clock_gate u_token_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (token_clk)
  );

  always_ff @(posedge token_clk) begin
    for (int i = 0; i < 4; i++) point_q[i] <= tok_pair[16 * i +: 16];
    row_q        <= vertex_row;
    col_q        <= vertex_col;
    null_q       <= tok_null;
    end_q        <= tok_end;
    global_q     <= tok_global;
    shift_code_q <= shift_code;
    first_q      <= first_pending_q;
    vertex_q     <= tok_vertex;
  end

  // ----------------------------------------------------------------------
  // Recentring (edge 1) and scaling (edge 2)
  // ----------------------------------------------------------------------

  logic               offset_clk;
  logic signed [19:0] centre_x;
  logic signed [19:0] centre_y;
  logic signed [19:0] offset_q [4];

  always_comb begin
    centre_x = 20'($signed(act_origin_x)) + 20'(20'(col_q) << (4'd8 + 4'(act_cell_size)));
    centre_y = 20'($signed(act_origin_y)) + 20'(20'(row_q) << (4'd8 + 4'(act_cell_size)));
  end

  mhe_clock_gate u_offset_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[0]),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_q[0] <= 20'($signed(point_q[0])) - centre_x;
    offset_q[1] <= 20'($signed(point_q[1])) - centre_y;
    offset_q[2] <= 20'($signed(point_q[2])) - centre_x;
    offset_q[3] <= 20'($signed(point_q[3])) - centre_y;
  end

  logic        scaled_clk;
  logic [11:0] scaled [4];
  logic        range_fail;
  logic [11:0] coord_q [4];
  logic        zero_weight_q;
  logic        ev_range_q;

  always_comb begin
    range_fail = 1'b0;
    for (int i = 0; i < 4; i++) begin
      scaled[i]  = scale_coordinate(offset_q[i], shift_code_q);
      range_fail = range_fail | scale_out_of_range(offset_q[i], shift_code_q);
    end
  end

  mhe_clock_gate u_scaled_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[1]),
    .scan_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    for (int i = 0; i < 4; i++) coord_q[i] <= scaled[i];
    zero_weight_q <= null_q | range_fail;
  end

  always_ff @(posedge clk) begin
    if (rst) ev_range_q <= 1'b0;
    else     ev_range_q <= ~stall_q & age_q[1] & ~null_q & range_fail;
  end

  assign ev_range = ev_range_q;

  // Central broadcast fields, loaded from edge 6 to edge 11 of a token
  logic [15:0] bcast_q_vx;
  logic [15:0] bcast_q_vy;
  logic [15:0] bcast_q_vnxx;
  logic [15:0] bcast_q_vnyx;
  logic [15:0] bcast_q_vnxy;
  logic [15:0] bcast_q_vnyy;
  logic [15:0] bcast_q_vxp;
  logic [15:0] bcast_q_vyp;
  logic [15:0] bcast_q_wx;
  logic [15:0] bcast_q_wy;
  logic [15:0] bcast_q_wone;
  logic [15:0] bcast_q_wnxx;
  logic [15:0] bcast_q_wnyx;
  logic [15:0] bcast_q_wnxy;
  logic [15:0] bcast_q_wnyy;

  // ----------------------------------------------------------------------
  // Shared multipliers
  // ----------------------------------------------------------------------

  // Edge 3 squares, 4 and 5 the four cross products, 7 to 9 the six weighted values.
  logic               operand_clk;
  logic               product_clk;
  logic               operand_load;
  logic               product_load;
  logic [17:0]        mul_a [2];
  logic [15:0]        mul_b [2];
  logic               mul_negative;
  logic [1:0][17:0]   mul_a_q;
  logic [1:0][15:0]   mul_b_q;
  logic               mul_negative_q;
  logic [71:0]        tree [2];
  logic [1:0][35:0]   mul_sum_q;
  logic [1:0][35:0]   mul_carry_q;
  logic [35:0]        rounding_half;
  logic [35:0]        total [2];
  logic [15:0]        round8 [2];
  logic [15:0]        round16 [2];
  logic [17:0]        weight_q;

  assign operand_load = age_q[2] | age_q[3] | age_q[4] | age_q[6] | age_q[7] | age_q[8];
  assign product_load = age_q[3] | age_q[4] | age_q[5] | age_q[7] | age_q[8] | age_q[9];

  always_comb begin
    mul_negative = age_q[3] | age_q[4];
    for (int u = 0; u < 2; u++) begin
      mul_a[u] = '0;
      mul_b[u] = '0;
      if (age_q[2]) begin
        mul_a[u] = 18'($signed(coord_q[u]));
        mul_b[u] = 16'($signed(coord_q[u]));
      end
      if (age_q[3]) begin
        mul_a[u] = 18'($signed(coord_q[2]));
        mul_b[u] = 16'($signed(coord_q[u]));
      end
      if (age_q[4]) begin
        mul_a[u] = 18'($signed(coord_q[3]));
        mul_b[u] = 16'($signed(coord_q[u]));
      end
      if (age_q[6]) begin
        mul_a[u] = weight_q;
        mul_b[u] = (u == 0) ? bcast_q_vnxx : bcast_q_vnyx;
      end
      if (age_q[7]) begin
        mul_a[u] = weight_q;
        mul_b[u] = (u == 0) ? bcast_q_vnxy : bcast_q_vnyy;
      end
      if (age_q[8]) begin
        mul_a[u] = weight_q;
        mul_b[u] = (u == 0) ? bcast_q_vx : bcast_q_vy;
      end
    end
  end

  mhe_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (~stall_q & operand_load),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int u = 0; u < 2; u++) begin
      mul_a_q[u] <= mul_a[u];
      mul_b_q[u] <= mul_b[u];
    end
    mul_negative_q <= mul_negative;
  end

  always_comb begin
    for (int u = 0; u < 2; u++) tree[u] = booth_tree(mul_a_q[u], mul_b_q[u], mul_negative_q);
  end

  mhe_clock_gate u_product_gate (
    .clk     (clk),
    .en      (~stall_q & product_load),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int u = 0; u < 2; u++) begin
      mul_sum_q[u]   <= tree[u][35:0];
      mul_carry_q[u] <= tree[u][71:36];
    end
  end

  // One resolving adder per multiplier: the rounding half is 0 for the squares,
  // 2^7 for the cross products and 2^15 for the weighted values.
  always_comb begin
    if (age_q[4])                 rounding_half = 36'd0;
    else if (age_q[5] | age_q[6]) rounding_half = 36'd128;
    else                          rounding_half = 36'd32768;
    for (int u = 0; u < 2; u++) begin
      total[u]   = mul_sum_q[u] + mul_carry_q[u] + (BOOTH_OFFSET + rounding_half);
      round8[u]  = rounded_quotient(total[u], 8);
      round16[u] = rounded_quotient(total[u], 16);
    end
  end

  // ----------------------------------------------------------------------
  // Squared distance (edge 5) and weight (edge 6)
  // ----------------------------------------------------------------------

  logic        distance_clk;
  logic        weight_clk;
  logic [23:0] distance_q;
  logic [5:0]  weight_index;
  logic [17:0] weight;

  mhe_clock_gate u_distance_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[4]),
    .scan_en (scan_en),
    .gclk    (distance_clk)
  );

  always_ff @(posedge distance_clk) distance_q <= total[0][23:0] + total[1][23:0];

  always_comb begin
    weight_index = (distance_q[23:19] != '0) ? 6'd63 : distance_q[18:13];
    if (zero_weight_q)  weight = '0;
    else if (global_q)  weight = 18'd65536;
    else                weight = {2'b00, act_weight[16 * weight_index +: 16]};
  end

  mhe_clock_gate u_weight_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[5]),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk) weight_q <= weight;

  // ----------------------------------------------------------------------
  // Central broadcast register
  // ----------------------------------------------------------------------

  // W0..W8 in bits 143:0 and V0..V8 in bits 287:144, 16 bits each. W7 and W8
  // multiply nothing and stay zero, and V2 is the constant 16384.
  logic        cross_low_clk;
  logic        cross_high_clk;
  logic        weighted_mid_clk;
  logic        weighted_high_clk;
  logic        weighted_low_clk;
  logic        bcast_first_q;
  logic        bcast_end_q;
  logic        bcast_filled_q;
  logic [7:0]  bcast_vertex_q;
  logic [17:0] weight_quarter;

  mhe_clock_gate u_cross_low_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[5]),
    .scan_en (scan_en),
    .gclk    (cross_low_clk)
  );

  always_ff @(posedge cross_low_clk) begin
    bcast_q_vnxx     <= round8[0];
    bcast_q_vnyx     <= round8[1];
  end

  assign weight_quarter = (weight_q + 18'd2) >> 2;

  mhe_clock_gate u_cross_high_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[6]),
    .scan_en (scan_en),
    .gclk    (cross_high_clk)
  );

  always_ff @(posedge cross_high_clk) begin
    bcast_q_vnxy   <= round8[0];
    bcast_q_vnyy   <= round8[1];
    bcast_q_vx     <= {coord_q[0], 4'd0};
    bcast_q_vy     <= {coord_q[1], 4'd0};
    bcast_q_vxp    <= {coord_q[2], 4'd0};
    bcast_q_vyp    <= {coord_q[3], 4'd0};
    bcast_q_wone   <= {weight_quarter[15:1], weight_quarter[0] & (weight_q[1:0] != 2'b10)};
    bcast_first_q  <= first_q;
    bcast_end_q    <= end_q;
    bcast_filled_q <= ~null_q;
    bcast_vertex_q <= vertex_q;
  end

  mhe_clock_gate u_weighted_mid_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[8]),
    .scan_en (scan_en),
    .gclk    (weighted_mid_clk)
  );

  always_ff @(posedge weighted_mid_clk) begin
    bcast_q_wnxx <= round16[0];
    bcast_q_wnyx <= round16[1];
  end

  mhe_clock_gate u_weighted_high_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[9]),
    .scan_en (scan_en),
    .gclk    (weighted_high_clk)
  );

  always_ff @(posedge weighted_high_clk) begin
    bcast_q_wnxy <= round16[0];
    bcast_q_wnyy <= round16[1];
  end

  mhe_clock_gate u_weighted_low_gate (
    .clk     (clk),
    .en      (~stall_q & age_q[10]),
    .scan_en (scan_en),
    .gclk    (weighted_low_clk)
  );

  always_ff @(posedge weighted_low_clk) begin
    bcast_q_wx   <= round16[0];
    bcast_q_wy   <= round16[1];
  end

  assign bcast_q = {bcast_q_vyp, bcast_q_vxp, bcast_q_vnyy, bcast_q_vnxy, bcast_q_vnyx, bcast_q_vnxx,
                    16'd16384, bcast_q_vy, bcast_q_vx, 32'd0, bcast_q_wnyy, bcast_q_wnxy, bcast_q_wnyx,
                    bcast_q_wnxx, bcast_q_wone, bcast_q_wy, bcast_q_wx};

  assign bcast_start  = age_q[11];
  assign bcast_first  = bcast_first_q;
  assign bcast_end    = bcast_end_q;
  assign bcast_filled = bcast_filled_q;
  assign bcast_vertex = bcast_vertex_q;

endmodule
