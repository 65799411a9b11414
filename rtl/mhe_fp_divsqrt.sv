// ----------------------------------------------------------------------
// mhe_fp_divsqrt.sv    Iterative FP32 divide and square root
// ----------------------------------------------------------------------

module mhe_fp_divsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        sqrt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        done,
  output logic [31:0] result
);

  localparam int STEPS = 13;

  // ----------------------------------------------------------------------
  // Setup: classes, special results, normalized operands
  // ----------------------------------------------------------------------

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic        a_below;

  assign a_zero  = a[30:23] == 8'h00;
  assign b_zero  = b[30:23] == 8'h00;
  assign a_inf   = a[30:23] == 8'hFF && a[22:0] == '0;
  assign b_inf   = b[30:23] == 8'hFF && b[22:0] == '0;
  assign a_nan   = a[30:23] == 8'hFF && a[22:0] != '0;
  assign b_nan   = b[30:23] == 8'hFF && b[22:0] != '0;
  assign a_mant  = {1'b1, a[22:0]};
  assign b_mant  = {1'b1, b[22:0]};
  assign a_below = a_mant < b_mant;

  logic               special;
  logic        [31:0] special_value;
  logic signed [10:0] start_exp;
  logic        [27:0] start_rem;
  logic        [25:0] start_radicand;

  always_comb begin
    special       = 1'b1;
    special_value = 32'h7FC0_0000;
    if (sqrt) begin
      if (b_nan || (b[31] && !b_zero))
        special_value = 32'h7FC0_0000;
      else if (b_zero)
        special_value = {b[31], 31'd0};
      else if (b_inf)
        special_value = 32'h7F80_0000;
      else
        special = 1'b0;
    end
    else begin
      if (a_nan || b_nan || (a_inf && b_inf) || (a_zero && b_zero))
        special_value = 32'h7FC0_0000;
      else if (a_inf || b_zero)
        special_value = {a[31] ^ b[31], 8'hFF, 23'd0};
      else if (b_inf || a_zero)
        special_value = {a[31] ^ b[31], 31'd0};
      else
        special = 1'b0;
    end
  end

  // Division keeps twice the remainder, so that the divisor multiples are
  // integers. The square root takes its radicand four bits a step, from
  // the mantissa shifted left by one for an even exponent.
  always_comb begin
    if (sqrt) begin
      start_rem      = '0;
      start_radicand = b[23] ? {1'b0, b_mant, 1'b0} : {b_mant, 2'b00};
      start_exp      = ($signed({3'b000, b[30:23]}) + 11'sd127 - (b[23] ? 11'sd0 : 11'sd1)) >>> 1;
    end
    else begin
      start_rem      = a_below ? {3'b000, a_mant, 1'b0} : {4'b0000, a_mant};
      start_radicand = '0;
      start_exp      = $signed({3'b000, a[30:23]}) - $signed({3'b000, b[30:23]}) + 11'sd127
                       - (a_below ? 11'sd1 : 11'sd0);
    end
  end

  // ----------------------------------------------------------------------
  // Iteration: one radix-4 digit a cycle
  // ----------------------------------------------------------------------

  logic               busy;
  logic [3:0]         count;
  logic               mode_sqrt;
  logic               result_sign;
  logic               held_special;
  logic [31:0]        held_value;
  logic signed [10:0] held_exp;
  logic [30:0]        partial;
  logic [30:0]        trial [1:3];
  logic [25:0]        radicand;
  logic [25:0]        quotient;
  logic [27:0]        root_3_1_up;
  logic [27:0]        root_3_1_down;
  logic [27:0]        root_3_1;

  logic [30:0] diff [1:3];
  logic        take [1:3];
  logic [1:0]  digit;
  logic [27:0] rem_next;
  logic [25:0] quotient_next;
  logic [27:0] root_3_1_next [4];
  logic [27:0] root_3_1_up_next [4];
  logic [27:0] root_3_1_down_next [4];

  // The partial remainder and the three trial multiples are registered
  // already aligned for the next step, so that the subtractors start at
  // the flops. Division subtracts q times twice the divisor, the square
  // root (8 root + 1), (16 root + 4) and (24 root + 9). The root is also
  // kept as (3 root + 1), in the top of the third trial, so that no adder
  // sits in front of a comparison.
  assign root_3_1 = trial[3][30:3];

  // The three candidates are compared in parallel, so a digit costs one
  // subtraction and a select
  for (genvar q = 1; q <= 3; q++) begin : g_compare
    logic carry;
    mhe_fp_prefix_adder #(.WIDTH(31)) u_subtract (
      .a         (partial),
      .b         (~trial[q]),
      .carry_in  (1'b1),
      .sum       (diff[q]),
      .carry_out (carry)
    );
    assign take[q]     = carry;
  end

  // The trial multiples grow with the digit, so each take implies the
  // ones below it
  assign digit = {take[2], take[3] || (take[1] && !take[2])};

  always_comb begin
    if (take[3])
      rem_next = diff[3][27:0];
    else if (take[2])
      rem_next = diff[2][27:0];
    else if (take[1])
      rem_next = diff[1][27:0];
    else
      rem_next = partial[27:0];
  end

  assign quotient_next = {quotient[23:0], digit};

  // The next (3 root + 1) is 4 (3 root + 1) + 3 digit - 3. Keeping the
  // value and its neighbours one above and one below makes every
  // candidate, and its own neighbours, a shift of a register.
  assign root_3_1_next[0]      = {root_3_1_down[25:0], 2'b01};
  assign root_3_1_next[1]      = {root_3_1[25:0], 2'b00};
  assign root_3_1_next[2]      = {root_3_1[25:0], 2'b11};
  assign root_3_1_next[3]      = {root_3_1_up[25:0], 2'b10};
  assign root_3_1_up_next[0]   = {root_3_1_down[25:0], 2'b10};
  assign root_3_1_up_next[1]   = {root_3_1[25:0], 2'b01};
  assign root_3_1_up_next[2]   = {root_3_1_up[25:0], 2'b00};
  assign root_3_1_up_next[3]   = {root_3_1_up[25:0], 2'b11};
  assign root_3_1_down_next[0] = {root_3_1_down[25:0], 2'b00};
  assign root_3_1_down_next[1] = {root_3_1_down[25:0], 2'b11};
  assign root_3_1_down_next[2] = {root_3_1[25:0], 2'b10};
  assign root_3_1_down_next[3] = {root_3_1_up[25:0], 2'b01};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      count <= '0;
      done  <= 1'b0;
    end
    else begin
      done <= busy && count == 4'(STEPS - 1);
      if (start) begin
        busy  <= 1'b1;
        count <= '0;
      end
      else if (busy) begin
        busy  <= count != 4'(STEPS - 1);
        count <= count + 4'd1;
      end
    end
  end

  // The square root remainder stays below 2^27, so its top bit is never
  // dropped by the four-bit shift
  always_ff @(posedge clk) begin
    if (start) begin
      mode_sqrt     <= sqrt;
      result_sign   <= sqrt ? 1'b0 : a[31] ^ b[31];
      held_special  <= special;
      held_value    <= special_value;
      held_exp      <= start_exp;
      radicand      <= {start_radicand[21:0], 4'b0000};
      quotient      <= '0;
      root_3_1_up   <= 28'd2;
      root_3_1_down <= 28'd0;
      if (sqrt) begin
        partial  <= {27'd0, start_radicand[25:22]};
        trial[1] <= 31'd1;
        trial[2] <= 31'd4;
        trial[3] <= 31'd9;
      end
      else begin
        partial  <= {1'b0, start_rem, 2'b00};
        trial[1] <= {6'd0, b_mant, 1'b0};
        trial[2] <= {5'd0, b_mant, 2'b00};
        trial[3] <= {4'd0, {2'b00, b_mant} + {1'b0, b_mant, 1'b0}, 1'b0};
      end
    end
    else if (busy) begin
      radicand      <= {radicand[21:0], 4'b0000};
      quotient      <= quotient_next;
      root_3_1_up   <= root_3_1_up_next[digit];
      root_3_1_down <= root_3_1_down_next[digit];
      if (mode_sqrt) begin
        partial  <= {rem_next[26:0], radicand[25:22]};
        trial[1] <= {2'b00, quotient_next, 3'b001};
        trial[2] <= {1'b0, quotient_next, 4'b0100};
        trial[3] <= {root_3_1_next[digit], 3'b001};
      end
      else begin
        partial <= {1'b0, rem_next, 2'b00};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Rounding, range and special results
  // ----------------------------------------------------------------------

  logic               round_up;
  logic        [24:0] rounded;
  logic signed [10:0] final_exp;

  // The radicand is used up long before the last step, so the partial
  // remainder is the final remainder shifted left
  assign round_up  = quotient[1] && (quotient[0] || partial != '0 || quotient[2]);
  assign rounded   = {1'b0, quotient[25:2]} + {24'd0, round_up};
  assign final_exp = held_exp + {10'd0, rounded[24]};

  always_comb begin
    if (held_special)
      result = held_value;
    else if (final_exp >= 11'sd255)
      result = {result_sign, 8'hFF, 23'd0};
    else if (final_exp <= 11'sd0)
      result = {result_sign, 31'd0};
    else
      result = {result_sign, final_exp[7:0], rounded[22:0]};
  end

endmodule
