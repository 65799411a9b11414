// ----------------------------------------------------------------------
// mhe_fp_mul.sv    Three-stage FP32 multiplier
// ----------------------------------------------------------------------

module mhe_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // ----------------------------------------------------------------------
  // Stage 1: classes, exponent sum, carry-save product
  // ----------------------------------------------------------------------

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf  = a[30:23] == 8'hFF && a[22:0] == '0;
  assign b_inf  = b[30:23] == 8'hFF && b[22:0] == '0;
  assign a_nan  = a[30:23] == 8'hFF && a[22:0] != '0;
  assign b_nan  = b[30:23] == 8'hFF && b[22:0] != '0;
  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[22:0]};

  // The 24 partial products are folded by rows of carry-save adders,
  // 24, 16, 11, 8, 6, 4, 3 and 2 rows, into a sum and a carry word
  localparam int ROWS = 24;

  function automatic int reduced(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int level_rows(input int level);
    int rows;
    rows = ROWS;
    for (int k = 0; k < level; k++)
      rows = reduced(rows);
    return rows;
  endfunction

  function automatic int tree_levels();
    int rows;
    int levels;
    rows   = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows   = reduced(rows);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_tree
    localparam int COUNT = level_rows(level);
    logic [47:0] rows [COUNT];
    if (level == 0) begin : g_partial
      for (genvar i = 0; i < ROWS; i++) begin : g_row
        assign rows[i] = b_mant[i] ? {24'd0, a_mant} << i : 48'd0;
      end
    end
    else begin : g_fold
      localparam int ABOVE = level_rows(level - 1);
      for (genvar g = 0; g < ABOVE / 3; g++) begin : g_adder
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;
        assign x               = g_tree[level - 1].rows[3 * g];
        assign y               = g_tree[level - 1].rows[3 * g + 1];
        assign z               = g_tree[level - 1].rows[3 * g + 2];
        assign rows[2 * g]     = x ^ y ^ z;
        assign rows[2 * g + 1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
      end
      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign rows[2 * (ABOVE / 3) + r] = g_tree[level - 1].rows[3 * (ABOVE / 3) + r];
      end
    end
  end

  logic               s1_sign;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_zero;
  logic signed [10:0] s1_exp;
  logic signed [10:0] s1_exp_carry;
  logic        [47:0] s1_save_sum;
  logic        [47:0] s1_save_carry;

  always_ff @(posedge clk) begin
    s1_sign       <= a[31] ^ b[31];
    s1_nan        <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf        <= a_inf || b_inf;
    s1_zero       <= a_zero || b_zero;
    s1_exp        <= $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - 11'sd127;
    s1_exp_carry  <= $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - 11'sd126;
    s1_save_sum   <= g_tree[LEVELS].rows[0];
    s1_save_carry <= g_tree[LEVELS].rows[1];
  end

  // ----------------------------------------------------------------------
  // Stage 2: product sum, normalization, round decision
  // ----------------------------------------------------------------------

  logic [47:0] product;
  logic [23:0] norm_mant;
  logic        guard;
  logic        sticky;

  // Carries out of bit 47 are dropped: the product fits in 48 bits
  mhe_fp_prefix_adder #(.WIDTH(48)) u_sum (
    .a         (s1_save_sum),
    .b         (s1_save_carry),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out ()
  );

  always_comb begin
    if (product[47]) begin
      norm_mant = product[47:24];
      guard     = product[23];
      sticky    = product[22:0] != '0;
    end
    else begin
      norm_mant = product[46:23];
      guard     = product[22];
      sticky    = product[21:0] != '0;
    end
  end

  logic               s2_sign;
  logic               s2_special;
  logic        [31:0] s2_special_value;
  logic signed [10:0] s2_exp;
  logic        [23:0] s2_mant;
  logic               s2_round_up;
  logic               s2_overflow;
  logic               s2_underflow;
  logic               s2_overflow_up;
  logic               s2_underflow_up;
  logic signed [10:0] exp_next;
  logic               low_over;
  logic               low_under;
  logic               high_over;
  logic               high_under;
  logic               next_over;
  logic               next_under;

  // Every exponent and range check comes from stage 1 registers, so the
  // product's top bit only selects and never feeds an adder
  assign exp_next   = s1_exp_carry + 11'sd1;
  assign low_over   = s1_exp >= 11'sd255;
  assign low_under  = s1_exp <= 11'sd0;
  assign high_over  = s1_exp_carry >= 11'sd255;
  assign high_under = s1_exp_carry <= 11'sd0;
  assign next_over  = exp_next >= 11'sd255;
  assign next_under = exp_next <= 11'sd0;

  always_ff @(posedge clk) begin
    s2_sign          <= s1_sign;
    s2_special       <= s1_nan || s1_inf || s1_zero;
    s2_special_value <= s1_nan ? 32'h7FC0_0000 : s1_inf ? {s1_sign, 8'hFF, 23'd0} : {s1_sign, 31'd0};
    s2_exp           <= product[47] ? s1_exp_carry : s1_exp;
    s2_mant          <= norm_mant;
    s2_round_up      <= guard && (sticky || norm_mant[0]);
    s2_overflow      <= product[47] ? high_over : low_over;
    s2_underflow     <= product[47] ? high_under : low_under;
    s2_overflow_up   <= product[47] ? next_over : high_over;
    s2_underflow_up  <= product[47] ? next_under : high_under;
  end

  // ----------------------------------------------------------------------
  // Stage 3: rounding increment, range and special results
  // ----------------------------------------------------------------------

  logic [22:0] rounded;
  logic        carry;
  logic [7:0]  exp_up;

  assign rounded = s2_mant[22:0] + {22'd0, s2_round_up};
  assign carry   = s2_round_up && s2_mant == '1;
  assign exp_up  = s2_exp[7:0] + 8'd1;

  always_comb begin
    if (s2_special)
      result = s2_special_value;
    else if (carry ? s2_overflow_up : s2_overflow)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (carry ? s2_underflow_up : s2_underflow)
      result = {s2_sign, 31'd0};
    else if (carry)
      result = {s2_sign, exp_up, 23'd0};
    else
      result = {s2_sign, s2_exp[7:0], rounded[22:0]};
  end

endmodule
