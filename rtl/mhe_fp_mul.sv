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
  // Stage 1: classes, exponent sum, two partial products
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

  logic               s1_sign;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_zero;
  logic signed [10:0] s1_exp;
  logic signed [10:0] s1_exp_carry;
  logic        [35:0] s1_low;
  logic        [35:0] s1_high;

  always_ff @(posedge clk) begin
    s1_sign      <= a[31] ^ b[31];
    s1_nan       <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf       <= a_inf || b_inf;
    s1_zero      <= a_zero || b_zero;
    s1_exp       <= $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - 11'sd127;
    s1_exp_carry <= $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - 11'sd126;
    s1_low       <= a_mant * b_mant[11:0];
    s1_high      <= a_mant * b_mant[23:12];
  end

  // ----------------------------------------------------------------------
  // Stage 2: product sum, normalization, round decision
  // ----------------------------------------------------------------------

  logic [47:0] product;
  logic [23:0] norm_mant;
  logic        guard;
  logic        sticky;

  logic [35:0] product_high;

  mhe_fp_prefix_adder #(.WIDTH(36)) u_sum (
    .a         ({12'h000, s1_low[35:12]}),
    .b         (s1_high),
    .carry_in  (1'b0),
    .sum       (product_high),
    .carry_out ()
  );

  assign product = {product_high, s1_low[11:0]};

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
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_zero;
  logic signed [10:0] s2_exp;
  logic        [23:0] s2_mant;
  logic               s2_round_up;

  // Both exponents come from stage 1, so the product's top bit only
  // selects and never feeds an adder
  always_ff @(posedge clk) begin
    s2_sign     <= s1_sign;
    s2_nan      <= s1_nan;
    s2_inf      <= s1_inf && !s1_nan;
    s2_zero     <= s1_zero && !s1_nan && !s1_inf;
    s2_exp      <= product[47] ? s1_exp_carry : s1_exp;
    s2_mant     <= norm_mant;
    s2_round_up <= guard && (sticky || norm_mant[0]);
  end

  // ----------------------------------------------------------------------
  // Stage 3: rounding increment, range and special results
  // ----------------------------------------------------------------------

  logic        [24:0] rounded;
  logic signed [10:0] final_exp;

  assign rounded   = {1'b0, s2_mant} + {24'd0, s2_round_up};
  assign final_exp = s2_exp + {10'd0, rounded[24]};

  always_comb begin
    if (s2_nan)
      result = 32'h7FC0_0000;
    else if (s2_inf || final_exp >= 11'sd255)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (s2_zero || final_exp <= 11'sd0)
      result = {s2_sign, 31'd0};
    else
      result = {s2_sign, final_exp[7:0], rounded[22:0]};
  end

endmodule
