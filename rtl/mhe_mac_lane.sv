// ----------------------------------------------------------------------
// mhe_mac_lane.sv    Broadcast multiply-accumulate lane
// ----------------------------------------------------------------------

module mhe_mac_lane #(
  parameter int MAC_LANES = 8,
  parameter int LANE      = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         full_next,
  input  logic [287:0] grp_data,
  input  logic         grp_valid,
  input  logic [3:0]   grp_phase,
  input  logic         grp_first,
  input  logic         grp_end,
  input  logic         grp_filled,
  input  logic [7:0]   grp_vertex,
  output logic [351:0] acc_out,
  output logic         acc_end,
  output logic         acc_end_filled,
  output logic [7:0]   acc_end_vertex
);

  // ----------------------------------------------------------------------
  // Product schedule
  // ----------------------------------------------------------------------

  localparam int CYCLES = (88 + MAC_LANES - 1) / MAC_LANES;
  localparam int START  = LANE * (88 / MAC_LANES) + ((LANE < 88 % MAC_LANES) ? LANE : 88 % MAC_LANES);
  localparam int SIZE   = 88 / MAC_LANES + ((LANE < 88 % MAC_LANES) ? 1 : 0);
  localparam int SLOTS  = ((START + SIZE - 1) >> 1) - (START >> 1) + 1;

  localparam logic [43:0] BOOTH_OFFSET = 44'hFFF55560000;

  // Row and column of matrix entry e < 36, upper triangle in row-major order
  function automatic int entry_row(int entry);
    int first;
    int row;
    first = 0;
    row   = 0;
    for (int i = 0; i < 8; i++) begin
      if (entry >= first && entry < first + 8 - i) row = i;
      first += 8 - i;
    end
    return row;
  endfunction

  function automatic int entry_col(int entry);
    int first;
    int col;
    first = 0;
    col   = 0;
    for (int i = 0; i < 8; i++) begin
      if (entry >= first && entry < first + 8 - i) col = i + entry - first;
      first += 8 - i;
    end
    return col;
  endfunction

  // Row value feeding column c of DLT row s, 15 for a structural zero
  function automatic int row_value(int s, int col);
    int value;
    value = 15;
    if (s == 0) begin
      case (col)
        0:       value = 0;
        1:       value = 1;
        2:       value = 2;
        6:       value = 3;
        7:       value = 4;
        default: value = 15;
      endcase
    end else begin
      case (col)
        3:       value = 0;
        4:       value = 1;
        5:       value = 2;
        6:       value = 5;
        7:       value = 6;
        default: value = 15;
      endcase
    end
    return value;
  endfunction

  // Weighted operand index per cycle, 15 where the product is zero
  function automatic logic [63:0] weighted_table();
    logic [63:0] table_bits;
    table_bits = '1;
    for (int k = 0; k < SIZE; k++) begin
      int p;
      int w;
      int v;
      p = START + k;
      if (p / 2 >= 36) begin
        w = row_value(p % 2, p / 2 - 36);
        v = 7 + p % 2;
      end else begin
        w = row_value(p % 2, entry_row(p / 2));
        v = row_value(p % 2, entry_col(p / 2));
      end
      if (w != 15 && v != 15) table_bits[4 * k +: 4] = 4'(w);
    end
    return table_bits;
  endfunction

  function automatic logic [63:0] plain_table();
    logic [63:0] table_bits;
    table_bits = '1;
    for (int k = 0; k < SIZE; k++) begin
      int p;
      int w;
      int v;
      p = START + k;
      if (p / 2 >= 36) begin
        w = row_value(p % 2, p / 2 - 36);
        v = 7 + p % 2;
      end else begin
        w = row_value(p % 2, entry_row(p / 2));
        v = row_value(p % 2, entry_col(p / 2));
      end
      if (w != 15 && v != 15) table_bits[4 * k +: 4] = 4'(v);
    end
    return table_bits;
  endfunction

  // Accumulator slot per cycle, and whether the cycle holds the slot's first product
  function automatic logic [63:0] slot_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < SIZE; k++) table_bits[4 * k +: 4] = 4'((START + k) / 2 - START / 2);
    return table_bits;
  endfunction

  function automatic logic [15:0] opens_table();
    logic [15:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < SIZE; k++) table_bits[k] = (k == 0) || ((START + k) % 2 == 0);
    return table_bits;
  endfunction

  localparam logic [63:0] WEIGHTED_SELECT = weighted_table();
  localparam logic [63:0] PLAIN_SELECT    = plain_table();
  localparam logic [63:0] SLOT_SELECT     = slot_table();
  localparam logic [15:0] SLOT_OPENS      = opens_table();

  // ----------------------------------------------------------------------
  // Partial-product tree
  // ----------------------------------------------------------------------

  // Radix-4 Booth rows with the sign extension folded into a constant, so the
  // rows are non-negative and the 32-bit tree is exact: sum + carry = a * b + 0xAAAA0000.
  function automatic logic [63:0] booth_tree(logic [15:0] a, logic [15:0] b);
    logic [31:0] rows [9];
    logic [16:0] multiplicand;
    logic [16:0] pattern;
    logic [7:0]  negate;
    logic [31:0] level1 [6];
    logic [31:0] level2 [4];
    logic [31:0] level3 [3];
    logic [31:0] sum;
    logic [31:0] carry;
    logic        bit_high;
    logic        bit_mid;
    logic        bit_low;
    logic        one;
    logic        two;

    multiplicand = {a[15], a};
    for (int i = 0; i < 9; i++) rows[i] = '0;
    for (int i = 0; i < 8; i++) begin
      bit_high  = b[2 * i + 1];
      bit_mid   = b[2 * i];
      bit_low   = (i == 0) ? 1'b0 : b[2 * i - 1];
      one       = bit_mid ^ bit_low;
      two       = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
      negate[i] = bit_high;
      pattern   = ({17{one}} & multiplicand) | ({17{two}} & {multiplicand[15:0], 1'b0});
      pattern   = pattern ^ {17{negate[i]}};
      rows[i]   = rows[i] | (32'({~pattern[16], pattern}) << (2 * i));
      rows[i + 1] = rows[i + 1] | (32'(negate[i]) << (2 * i));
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

  // ----------------------------------------------------------------------
  // Stall copy
  // ----------------------------------------------------------------------

  (* keep *) logic stall_q;

  // Kept as a cell, so synthesis does not merge the replicated copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) stall_q <= 1'b0;
    else     stall_q <= full_next;
  end

  // ----------------------------------------------------------------------
  // Operand select
  // ----------------------------------------------------------------------

  logic [15:0] operand_weighted;
  logic [15:0] operand_plain;

  always_comb begin
    operand_weighted = '0;
    operand_plain    = '0;
    for (int k = 0; k < SIZE; k++) begin
      if (WEIGHTED_SELECT[4 * k +: 4] != 4'hF) begin
        operand_weighted = operand_weighted
                         | ({16{grp_phase == 4'(k)}} & grp_data[16 * WEIGHTED_SELECT[4 * k +: 4] +: 16]);
        operand_plain    = operand_plain
                         | ({16{grp_phase == 4'(k)}} & grp_data[144 + 16 * PLAIN_SELECT[4 * k +: 4] +: 16]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pipeline control
  // ----------------------------------------------------------------------

  logic       control_clk;
  logic       operand_valid_q;
  logic [3:0] operand_phase_q;
  logic       operand_first_q;
  logic       operand_end_q;
  logic       operand_filled_q;
  logic [7:0] operand_vertex_q;
  logic       product_valid_q;
  logic [3:0] product_phase_q;
  logic       product_first_q;
  logic       product_end_q;
  logic       product_filled_q;
  logic [7:0] product_vertex_q;

  mhe_clock_gate u_control_gate (
    .clk     (clk),
    .en      (rst | ~stall_q),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= grp_valid;
      product_valid_q <= operand_valid_q;
    end
  end

  always_ff @(posedge control_clk) begin
    operand_phase_q  <= grp_phase;
    operand_first_q  <= grp_first;
    operand_end_q    <= grp_end;
    operand_filled_q <= grp_filled;
    operand_vertex_q <= grp_vertex;
    product_phase_q  <= operand_phase_q;
    product_first_q  <= operand_first_q;
    product_end_q    <= operand_end_q;
    product_filled_q <= operand_filled_q;
    product_vertex_q <= operand_vertex_q;
  end

  // ----------------------------------------------------------------------
  // Operand and carry-save registers
  // ----------------------------------------------------------------------

  logic        operand_clk;
  logic        product_clk;
  logic [15:0] operand_weighted_q;
  logic [15:0] operand_plain_q;
  logic [63:0] tree;
  logic [43:0] product_sum;
  logic [43:0] product_carry;
  logic [31:0] product_sum_q;
  logic [43:0] product_sum_word;
  logic [43:0] product_carry_q;

  mhe_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (~stall_q & grp_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_weighted_q <= operand_weighted;
    operand_plain_q    <= operand_plain;
  end

  // Booth offset removed here, so the pair sums to the product modulo 2^44
  always_comb begin
    tree          = booth_tree(operand_weighted_q, operand_plain_q);
    product_sum   = {12'd0, tree[31:0]} ^ {12'd0, tree[63:32]} ^ BOOTH_OFFSET;
    product_carry = (({12'd0, tree[31:0]} & {12'd0, tree[63:32]})
                  | ({12'd0, tree[31:0]} & BOOTH_OFFSET)
                  | ({12'd0, tree[63:32]} & BOOTH_OFFSET)) << 1;
  end

  mhe_clock_gate u_product_gate (
    .clk     (clk),
    .en      (~stall_q & operand_valid_q),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_q   <= product_sum[31:0];
    product_carry_q <= product_carry;
  end

  // ----------------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------------

  logic [43:0] acc_value [SLOTS];
  logic [3:0]  acc_slot;
  logic        acc_opens;
  logic        acc_active;
  logic [43:0] acc_selected;
  logic [43:0] acc_addend;
  logic [43:0] acc_sum;
  logic [43:0] acc_carry;
  logic [43:0] acc_next;

  assign product_sum_word = {BOOTH_OFFSET[43:32], product_sum_q};

  always_comb begin
    acc_slot     = SLOT_SELECT[4 * product_phase_q +: 4];
    acc_opens    = SLOT_OPENS[product_phase_q];
    acc_active   = product_valid_q && (product_phase_q < 4'(SIZE));
    acc_selected = '0;
    for (int j = 0; j < SLOTS; j++) acc_selected = acc_selected | ({44{acc_slot == 4'(j)}} & acc_value[j]);
    acc_addend   = (product_first_q && acc_opens) ? 44'd0 : acc_selected;
    acc_sum      = acc_addend ^ product_sum_word ^ product_carry_q;
    acc_carry    = ((acc_addend & product_sum_word) | (acc_addend & product_carry_q)
                 | (product_sum_word & product_carry_q)) << 1;
    acc_next     = acc_sum + acc_carry;
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_acc
    logic        acc_clk;
    logic [43:0] acc_q;

    mhe_clock_gate u_acc_gate (
      .clk     (clk),
      .en      (rst | (~stall_q & acc_active & (acc_slot == 4'(j)))),
      .scan_en (scan_en),
      .gclk    (acc_clk)
    );

    // The first product of a slot overwrites the bank, but the reset
    // keeps unknown bits out of the gate-level adder in simulation
    always_ff @(posedge acc_clk) begin
      if (rst) acc_q <= '0;
      else     acc_q <= acc_next;
    end

    assign acc_value[j] = acc_q;
  end

  always_comb begin
    acc_out = '0;
    for (int j = 0; j < SLOTS; j++) acc_out[44 * j +: 44] = acc_value[j];
  end

  // ----------------------------------------------------------------------
  // End mark
  // ----------------------------------------------------------------------

  assign acc_end        = !stall_q && product_valid_q && product_end_q && (product_phase_q == 4'(CYCLES - 1));
  assign acc_end_filled = product_filled_q;
  assign acc_end_vertex = product_vertex_q;

endmodule
