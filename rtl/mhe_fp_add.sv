// ----------------------------------------------------------------------
// mhe_fp_add.sv    Three-stage FP32 adder
// ----------------------------------------------------------------------

module mhe_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // ----------------------------------------------------------------------
  // Stage 1: classes, magnitude order, alignment
  // ----------------------------------------------------------------------

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_mag;
  logic [30:0] b_mag;
  logic        swap;
  logic [30:0] major;
  logic [30:0] minor;
  logic        major_sign;
  logic [7:0]  shift;
  logic [4:0]  shift_clip;
  logic [49:0] minor_shifted;
  logic [26:0] minor_aligned;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf  = a[30:23] == 8'hFF && a[22:0] == '0;
  assign b_inf  = b[30:23] == 8'hFF && b[22:0] == '0;
  assign a_nan  = a[30:23] == 8'hFF && a[22:0] != '0;
  assign b_nan  = b[30:23] == 8'hFF && b[22:0] != '0;

  // Zero-exponent operands take part as zeros
  assign a_mag = a_zero ? 31'd0 : a[30:0];
  assign b_mag = b_zero ? 31'd0 : b[30:0];

  assign swap       = b_mag > a_mag;
  assign major      = swap ? b_mag : a_mag;
  assign minor      = swap ? a_mag : b_mag;
  assign major_sign = swap ? b[31] : a[31];
  assign shift      = major[30:23] - minor[30:23];
  assign shift_clip = shift > 8'd31 ? 5'd31 : shift[4:0];

  assign minor_shifted = {minor[30:23] != 8'h00, minor[22:0], 26'd0} >> shift_clip;
  assign minor_aligned = {minor_shifted[49:24], minor_shifted[23:0] != '0};

  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special       = 1'b1;
    special_value = 32'h7FC0_0000;
    if (a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31])))
      special_value = 32'h7FC0_0000;
    else if (a_inf || b_inf)
      special_value = {a_inf ? a[31] : b[31], 8'hFF, 23'd0};
    else if (a_zero && b_zero)
      special_value = {a[31] && b[31], 31'd0};
    else
      special = 1'b0;
  end

  logic        s1_special;
  logic [31:0] s1_special_value;
  logic        s1_sign;
  logic        s1_sub;
  logic [7:0]  s1_exp;
  logic [23:0] s1_major_mant;
  logic [26:0] s1_minor;

  always_ff @(posedge clk) begin
    s1_special       <= special;
    s1_special_value <= special_value;
    s1_sign          <= major_sign;
    s1_sub           <= a[31] != b[31];
    s1_exp           <= major[30:23];
    s1_major_mant    <= {major[30:23] != 8'h00, major[22:0]};
    s1_minor         <= minor_aligned;
  end

  // ----------------------------------------------------------------------
  // Stage 2: mantissa sum, normalization, exponent range
  // ----------------------------------------------------------------------

  logic [27:0] sum;
  logic [4:0]  lead;

  mhe_fp_prefix_adder #(.WIDTH(28)) u_sum (
    .a         ({1'b0, s1_major_mant, 3'b000}),
    .b         (s1_sub ? ~{1'b0, s1_minor} : {1'b0, s1_minor}),
    .carry_in  (s1_sub),
    .sum       (sum),
    .carry_out ()
  );

  always_comb begin
    lead = 5'd27;
    for (int k = 0; k <= 26; k++)
      if (sum[k])
        lead = 5'(26 - k);
  end

  logic        [26:0] normalized;
  logic signed [10:0] exp_base;

  always_comb begin
    if (sum[27]) begin
      normalized = {sum[27:2], sum[1] || sum[0]};
      exp_base   = $signed({3'b000, s1_exp}) + 11'sd1;
    end
    else begin
      normalized = sum[26:0] << lead;
      exp_base   = $signed({3'b000, s1_exp}) - $signed({6'd0, lead});
    end
  end

  logic        s2_special;
  logic [31:0] s2_special_value;
  logic        s2_cancel;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [26:0] s2_normalized;
  logic        s2_overflow;
  logic        s2_underflow;
  logic        s2_overflow_up;
  logic        s2_underflow_up;

  // The range checks compare the exponent with the shift instead of
  // testing the shifted exponent: only a carry-out can overflow, and only
  // a left shift can reach zero or below
  logic exp_high;
  logic exp_top;
  logic shift_reaches_zero;
  logic shift_passes_zero;

  assign exp_high           = s1_exp >= 8'd253;
  assign exp_top            = s1_exp == 8'd254;
  assign shift_reaches_zero = {3'b000, lead} >= s1_exp;
  assign shift_passes_zero  = {3'b000, lead} > s1_exp;

  always_ff @(posedge clk) begin
    s2_special       <= s1_special;
    s2_special_value <= s1_special_value;
    s2_cancel        <= sum == '0;
    s2_sign          <= s1_sign;
    s2_exp           <= exp_base[7:0];
    s2_normalized    <= normalized;
    s2_overflow      <= sum[27] && exp_top;
    s2_underflow     <= !sum[27] && shift_reaches_zero;
    s2_overflow_up   <= sum[27] ? exp_high : exp_top && lead == 5'd0;
    s2_underflow_up  <= !sum[27] && shift_passes_zero;
  end

  // ----------------------------------------------------------------------
  // Stage 3: rounding, range and special results
  // ----------------------------------------------------------------------

  logic [23:0] mant;
  logic        round_up;
  logic        carry;
  logic [22:0] rounded;
  logic [7:0]  exp_up;

  // The exponent and its range checks for both rounding outcomes are ready
  // from stage 2, so the rounding carry only selects
  assign mant     = s2_normalized[26:3];
  assign round_up = s2_normalized[2] && (s2_normalized[1] || s2_normalized[0] || mant[0]);
  assign carry    = round_up && mant == '1;
  assign rounded  = mant[22:0] + {22'd0, round_up};
  assign exp_up   = s2_exp + 8'd1;

  always_comb begin
    if (s2_special)
      result = s2_special_value;
    else if (s2_cancel)
      result = 32'h0000_0000;
    else if (carry ? s2_overflow_up : s2_overflow)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (carry ? s2_underflow_up : s2_underflow)
      result = {s2_sign, 31'd0};
    else if (carry)
      result = {s2_sign, exp_up, 23'd0};
    else
      result = {s2_sign, s2_exp, rounded[22:0]};
  end

endmodule
