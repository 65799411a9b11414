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

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_both_zero;
  logic        s1_zero_sign;
  logic        s1_sign;
  logic        s1_sub;
  logic [7:0]  s1_exp;
  logic [23:0] s1_major_mant;
  logic [26:0] s1_minor;

  always_ff @(posedge clk) begin
    s1_nan        <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    s1_inf        <= a_inf || b_inf;
    s1_inf_sign   <= a_inf ? a[31] : b[31];
    s1_both_zero  <= a_zero && b_zero;
    s1_zero_sign  <= a[31] && b[31];
    s1_sign       <= major_sign;
    s1_sub        <= a[31] != b[31];
    s1_exp        <= major[30:23];
    s1_major_mant <= {major[30:23] != 8'h00, major[22:0]};
    s1_minor      <= minor_aligned;
  end

  // ----------------------------------------------------------------------
  // Stage 2: mantissa sum and leading-zero count
  // ----------------------------------------------------------------------

  logic [27:0] sum;
  logic [4:0]  lead;

  assign sum = s1_sub ? {1'b0, s1_major_mant, 3'b000} - {1'b0, s1_minor}
                      : {1'b0, s1_major_mant, 3'b000} + {1'b0, s1_minor};

  always_comb begin
    lead = 5'd27;
    for (int k = 0; k <= 26; k++)
      if (sum[k])
        lead = 5'(26 - k);
  end

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_both_zero;
  logic        s2_zero_sign;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_sum;
  logic [4:0]  s2_lead;

  always_ff @(posedge clk) begin
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
    s2_both_zero <= s1_both_zero;
    s2_zero_sign <= s1_zero_sign;
    s2_sign      <= s1_sign;
    s2_exp       <= s1_exp;
    s2_sum       <= sum;
    s2_lead      <= lead;
  end

  // ----------------------------------------------------------------------
  // Stage 3: normalization, rounding, range and special results
  // ----------------------------------------------------------------------

  logic        [26:0] normalized;
  logic signed [10:0] norm_exp;
  logic        [23:0] mant;
  logic               round_up;
  logic        [24:0] rounded;
  logic signed [10:0] final_exp;

  always_comb begin
    if (s2_sum[27]) begin
      normalized = {s2_sum[27:2], s2_sum[1] || s2_sum[0]};
      norm_exp   = $signed({3'b000, s2_exp}) + 11'sd1;
    end
    else begin
      normalized = s2_sum[26:0] << s2_lead;
      norm_exp   = $signed({3'b000, s2_exp}) - $signed({6'd0, s2_lead});
    end
  end

  assign mant      = normalized[26:3];
  assign round_up  = normalized[2] && (normalized[1] || normalized[0] || mant[0]);
  assign rounded   = {1'b0, mant} + {24'd0, round_up};
  assign final_exp = norm_exp + {10'd0, rounded[24]};

  always_comb begin
    if (s2_nan)
      result = 32'h7FC0_0000;
    else if (s2_inf)
      result = {s2_inf_sign, 8'hFF, 23'd0};
    else if (s2_both_zero)
      result = {s2_zero_sign, 31'd0};
    else if (s2_sum == '0)
      result = 32'h0000_0000;
    else if (final_exp >= 11'sd255)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (final_exp <= 11'sd0)
      result = {s2_sign, 31'd0};
    else
      result = {s2_sign, final_exp[7:0], rounded[22:0]};
  end

endmodule
