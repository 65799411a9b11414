// ----------------------------------------------------------------------
// mhe_solver.sv    FP32 regularized Cholesky solver with static program
// ----------------------------------------------------------------------

module mhe_solver
  import mhe_solver_program::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         slot_ready,
  output logic         q_rd_en,
  output logic [1:0]   q_rd_word,
  input  logic         q_rd_gnt,
  input  logic         q_rd_valid,
  input  logic [511:0] q_rd_data,
  output logic         slot_pop,

  output logic         ss_en,
  output logic         ss_we,
  output logic [5:0]   ss_addr,
  output logic [255:0] ss_wdata,
  input  logic [255:0] ss_rdata,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [263:0] res_data,

  output logic         ev_pivot,
  output logic         ev_replaced
);

  localparam logic [31:0] FP_ONE      = 32'h3F80_0000;
  localparam logic [31:0] FP_HALF     = 32'h3F00_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_EIGHT    = 32'h4100_0000;
  localparam logic [31:0] FP_EIGHTH   = 32'h3E00_0000;
  localparam logic [31:0] FP_MINUS_4  = 32'hC080_0000;
  localparam logic [31:0] FP_MINUS_6  = 32'hC0C0_0000;

  localparam int ENTRIES     = 44;
  localparam int GLOBAL_WORD = 26;

  // Operand replacement codes of the adder ports
  localparam logic [2:0] REPLACE_P    = 3'd1;
  localparam logic [2:0] REPLACE_Q    = 3'd2;
  localparam logic [2:0] REPLACE_PR   = 3'd3;
  localparam logic [2:0] REPLACE_H    = 3'd4;
  localparam logic [2:0] REPLACE_NOTH = 3'd5;

  // ----------------------------------------------------------------------
  // Slot control
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DONE
  } state_t;

  state_t               state;
  logic [2:0]           grants;
  logic                 grant_d1;
  logic                 grant_d2;
  logic [1:0]           word_d1;
  logic [1:0]           word_d2;
  logic                 pop_d1;
  logic                 pop_d2;
  logic [PC_BITS-1:0]   pc;
  issue_t               issue;
  logic                 handover;
  logic                 start_load;
  logic                 last_grant;
  logic                 global_solve;

  assign handover   = state == DONE && (global_solve || res_ready);
  assign start_load = slot_ready && (state == IDLE || handover);
  assign last_grant = state == LOAD && q_rd_gnt && grants == 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      grants    <= '0;
      q_rd_en   <= 1'b0;
      q_rd_word <= 2'd3;
      pc        <= '0;
      issue     <= '0;
      res_valid <= 1'b0;
    end
    else begin
      issue <= state == RUN ? issue_rom(pc) : '0;

      case (state)
        IDLE, DONE: begin
          if (handover)
            res_valid <= 1'b0;
          if (start_load) begin
            state     <= LOAD;
            grants    <= '0;
            q_rd_en   <= 1'b1;
            q_rd_word <= 2'd3;
          end
          else if (handover) begin
            state <= IDLE;
          end
        end

        // Words 3, 0, 1, 2 in that order, each repeated until granted
        LOAD: begin
          if (q_rd_gnt) begin
            grants    <= grants + 3'd1;
            q_rd_word <= grants[1:0];
            if (grants == 3'd3) begin
              q_rd_en <= 1'b0;
              state   <= RUN;
              pc      <= '0;
            end
          end
        end

        RUN: begin
          pc <= pc + 1'b1;
          if (issue.store == 2'd3) begin
            state     <= DONE;
            res_valid <= !global_solve;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Granted words arrive two cycles later; the slot is freed once all are in
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_d1 <= 1'b0;
      grant_d2 <= 1'b0;
      pop_d1   <= 1'b0;
      pop_d2   <= 1'b0;
      slot_pop <= 1'b0;
    end
    else begin
      grant_d1 <= q_rd_en && q_rd_gnt;
      grant_d2 <= grant_d1;
      pop_d1   <= last_grant;
      pop_d2   <= pop_d1;
      slot_pop <= pop_d2;
    end
  end

  always_ff @(posedge clk) begin
    word_d1 <= q_rd_word;
    word_d2 <= word_d1;
  end

  // ----------------------------------------------------------------------
  // Slot parameters
  // ----------------------------------------------------------------------

  // The 44 matrix entries are loaded into adder bank words 0 to 43
  logic [31:0] lambda;
  logic [31:0] floor;
  logic [7:0]  vertex;
  logic [3:0]  slot_load;
  logic [3:0]  slot_gclk;

  for (genvar w = 0; w < 4; w++) begin : g_slot_gate
    assign slot_load[w] = grant_d2 && word_d2 == 2'(w);
    mhe_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_load[w]),
      .scan_en (scan_en),
      .gclk    (slot_gclk[w])
    );
  end

  always_ff @(posedge slot_gclk[3]) begin
    lambda <= q_rd_data[31:0];
    floor  <= q_rd_data[63:32];
    vertex <= q_rd_data[71:64];
  end

  // ----------------------------------------------------------------------
  // Vertex decode: prior sources, offsets, scale factors, store words
  // ----------------------------------------------------------------------

  logic [3:0]  row;
  logic [3:0]  col;
  logic [5:0]  left_word;
  logic [5:0]  upper_word;
  logic [5:0]  own_word;
  logic        corner;
  logic        top_row;
  logic        left_col;

  always_comb begin
    row = '0;
    for (int k = 1; k <= 8; k++)
      if (vertex >= 8'(13 * k))
        row = 4'(k);
  end

  assign col        = 4'(vertex - 8'(13 * row));
  assign left_word  = (row[0] ? 6'd13 : 6'd0) + 6'(col) - 6'd1;
  assign upper_word = (row[0] ? 6'd0 : 6'd13) + 6'(col);
  assign own_word   = (row[0] ? 6'd13 : 6'd0) + 6'(col);
  assign corner     = vertex == 8'd0;
  assign top_row    = row == '0;
  assign left_col   = col == '0;

  // One-hot prior cases; none set is the global solve
  logic        prior_corner;
  logic        prior_top;
  logic        prior_left;
  logic        prior_inner;
  logic [5:0]  source_p;
  logic [5:0]  source_q;
  logic [5:0]  write_word;
  logic [31:0] dx_p;
  logic [31:0] dy_p;
  logic [31:0] dx_q;
  logic [31:0] dy_q;
  logic [31:0] k1;
  logic [31:0] k2;

  always_ff @(posedge clk) begin
    global_solve <= vertex == 8'd255;
    write_word   <= vertex == 8'd255 ? 6'(GLOBAL_WORD) : own_word;
    if (vertex == 8'd255 || corner) begin
      prior_corner <= corner;
      prior_top    <= 1'b0;
      prior_left   <= 1'b0;
      prior_inner  <= 1'b0;
      source_p   <= 6'(GLOBAL_WORD);
      source_q   <= 6'(GLOBAL_WORD);
    end
    else if (top_row) begin
      prior_corner <= 1'b0;
      prior_top    <= 1'b1;
      prior_left   <= 1'b0;
      prior_inner  <= 1'b0;
      source_p   <= left_word;
      source_q   <= left_word;
    end
    else if (left_col) begin
      prior_corner <= 1'b0;
      prior_top    <= 1'b0;
      prior_left   <= 1'b1;
      prior_inner  <= 1'b0;
      source_p   <= upper_word;
      source_q   <= upper_word;
    end
    else begin
      prior_corner <= 1'b0;
      prior_top    <= 1'b0;
      prior_left   <= 1'b0;
      prior_inner  <= 1'b1;
      source_p   <= left_word;
      source_q   <= upper_word;
    end
  end

  // Offsets and scale factors of the two sources
  always_comb begin
    k1   = prior_corner ? FP_EIGHT : FP_ONE;
    k2   = prior_corner ? FP_EIGHTH : FP_ONE;
    dx_p = ({32{prior_corner}} & FP_MINUS_6) | ({32{prior_top | prior_inner}} & FP_ONE);
    dy_p = ({32{prior_corner}} & FP_MINUS_4) | ({32{prior_left}} & FP_ONE);
    dx_q = ({32{prior_corner}} & FP_MINUS_6) | ({32{prior_top}} & FP_ONE);
    dy_q = ({32{prior_corner}} & FP_MINUS_4) | ({32{prior_left | prior_inner}} & FP_ONE);
  end

  // ----------------------------------------------------------------------
  // Instruction streams of the three units
  // ----------------------------------------------------------------------

  logic [MUL_INDEX_BITS-1:0] mul_index;
  logic [ADD_INDEX_BITS-1:0] add_index;
  logic [DS_INDEX_BITS-1:0]  ds_index;
  logic [MUL_INDEX_BITS-1:0] mul_index_next;
  logic [ADD_INDEX_BITS-1:0] add_index_next;
  logic [DS_INDEX_BITS-1:0]  ds_index_next;
  mul_t                      mul_ir;
  add_t                      add_ir;
  ds_t                       ds_ir;
  logic                      ds_start;

  assign mul_index_next = state == RUN ? mul_index + MUL_INDEX_BITS'(issue.mul) : '0;
  assign add_index_next = state == RUN ? add_index + ADD_INDEX_BITS'(issue.add) : '0;
  assign ds_index_next  = state == RUN ? ds_index + DS_INDEX_BITS'(ds_start) : '0;

  always_ff @(posedge clk) begin
    mul_index <= mul_index_next;
    add_index <= add_index_next;
    ds_index  <= ds_index_next;
    mul_ir    <= mul_rom(mul_index_next);
    add_ir    <= add_rom(add_index_next);
    ds_ir     <= ds_rom(ds_index_next);
  end

  // ----------------------------------------------------------------------
  // Register banks
  // ----------------------------------------------------------------------

  logic [31:0] tm [TM_WORDS];
  logic [31:0] ta [TA_WORDS];
  logic [31:0] rd [RD_WORDS];
  logic [31:0] result_word [8];
  logic [31:0] mul_result;
  logic [31:0] add_result;
  logic [31:0] ds_result;

  // Result tags: stage 3 is the last unit stage, stage 4 the write-back
  // register that feeds the banks and the bypass
  logic                 mul_valid [1:4];
  logic                 mul_dest_bank [1:4];
  logic                 mul_write [1:4];
  logic [ADDR_BITS-1:0] mul_dest [1:4];
  logic [2:0]           mul_check [1:4];
  logic                 add_valid [1:4];
  logic [1:0]           add_dest_kind [1:4];
  logic [ADDR_BITS-1:0] add_dest [1:4];
  logic [1:0]           add_ti [1:4];
  logic                 add_forward [1:3];
  logic [31:0]          mul_wb;
  logic [31:0]          add_wb;
  logic                 ds_write;
  logic [ADDR_BITS-1:0] ds_dest;

  for (genvar k = 0; k < TM_WORDS; k++) begin : g_tm
    logic gclk;
    mhe_clock_gate u_gate (
      .clk     (clk),
      .en      (mul_valid[4] && mul_write[4] && !mul_dest_bank[4] && mul_dest[4] == ADDR_BITS'(k)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );
    logic [31:0] word;
    always_ff @(posedge gclk)
      word <= mul_wb;
    assign tm[k] = word;
  end

  // The adder bank holds the slot entries and takes multiplier results
  // that the adder reads on its A port. The program never writes it from
  // both units in one cycle.
  logic        add_to_ta;
  logic        mul_to_ta;
  logic [31:0] ta_data;

  assign add_to_ta = add_valid[4] && add_dest_kind[4] == 2'd1;
  assign mul_to_ta = mul_valid[4] && mul_write[4] && mul_dest_bank[4];
  assign ta_data   = add_to_ta ? add_wb : mul_wb;

  // An entry word that the program also writes takes the slot word while
  // the slot loads, and results only once the program runs
  for (genvar k = 0; k < TA_WORDS; k++) begin : g_ta
    logic [31:0] word;

    if (k < ENTRIES && !TA_SHARED[k]) begin : g_entry
      always_ff @(posedge slot_gclk[k / 16])
        word <= q_rd_data[32 * (k % 16) +: 32];
    end
    else begin : g_written
      logic program_write;
      logic load;
      logic gclk;

      assign program_write = (add_to_ta && add_dest[4] == ADDR_BITS'(k)) || (mul_to_ta && mul_dest[4] == ADDR_BITS'(k));
      assign load          = k < ENTRIES && slot_load[k / 16];

      mhe_clock_gate u_gate (
        .clk     (clk),
        .en      (load || program_write),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk)
        word <= load ? q_rd_data[32 * (k % 16) +: 32] : ta_data;
    end

    assign ta[k] = word;
  end

  for (genvar k = 0; k < RD_WORDS; k++) begin : g_rd
    logic gclk;
    mhe_clock_gate u_gate (
      .clk     (clk),
      .en      (ds_write && ds_dest == ADDR_BITS'(k)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );
    logic [31:0] word;
    always_ff @(posedge gclk)
      word <= ds_result;
    assign rd[k] = word;
  end

  for (genvar k = 0; k < 8; k++) begin : g_result
    logic gclk;
    mhe_clock_gate u_gate (
      .clk     (clk),
      .en      (add_valid[3] && add_dest_kind[3] == 2'd2 && add_dest[3][2:0] == 3'(k)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );
    logic [31:0] word;
    always_ff @(posedge gclk)
      word <= add_result;
    assign result_word[k] = word;
  end

  // ----------------------------------------------------------------------
  // Replacement and event flags
  // ----------------------------------------------------------------------

  logic flag_p;
  logic flag_q;
  logic flag_prior;
  logic flag_h;
  logic flag_pivot;
  logic pivot_fail;
  logic mul_bad;
  logic add_bad;

  // The checks test the write-back registers, one cycle after the unit
  // outputs, because the rounding carry leaves no time for them in stage 3
  assign mul_bad = mul_wb[30:23] == 8'hFF;
  assign add_bad = add_wb[30:23] == 8'hFF || add_wb[30:23] == 8'h00;

  always_ff @(posedge clk) begin
    if (rst || start_load) begin
      flag_p     <= 1'b0;
      flag_q     <= 1'b0;
      flag_prior <= 1'b0;
      flag_h     <= 1'b0;
      flag_pivot <= 1'b0;
    end
    else begin
      if ((mul_valid[4] && mul_check[4] == 3'd1 && mul_bad) || (add_valid[4] && add_ti[4] == 2'd1 && add_bad))
        flag_p <= 1'b1;
      if ((mul_valid[4] && mul_check[4] == 3'd2 && mul_bad) || (add_valid[4] && add_ti[4] == 2'd2 && add_bad))
        flag_q <= 1'b1;
      if (mul_valid[4] && mul_check[4] == 3'd3 && mul_bad)
        flag_prior <= 1'b1;
      if (mul_valid[4] && mul_check[4] == 3'd4 && mul_bad)
        flag_h <= 1'b1;
      if (pivot_fail)
        flag_pivot <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_pivot    <= 1'b0;
      ev_replaced <= 1'b0;
    end
    else begin
      ev_pivot    <= state == RUN && issue.store == 2'd3 && flag_pivot;
      ev_replaced <= state == RUN && issue.store == 2'd3 && (flag_p || flag_q || flag_prior || flag_h);
    end
  end

  // ----------------------------------------------------------------------
  // Operand reads into the unit input registers
  // ----------------------------------------------------------------------

  logic [31:0] mul_constant [8];
  logic [31:0] add_constant [3];
  logic [31:0] source_word [8];

  assign mul_constant[0] = FP_HALF;
  assign mul_constant[1] = lambda;
  assign mul_constant[2] = k1;
  assign mul_constant[3] = k2;
  assign mul_constant[4] = dx_p;
  assign mul_constant[5] = dy_p;
  assign mul_constant[6] = dx_q;
  assign mul_constant[7] = dy_q;

  assign add_constant[0] = FP_NEG_ZERO;
  assign add_constant[1] = FP_ONE;
  assign add_constant[2] = lambda;

  // The global solve takes the identity for both sources
  for (genvar k = 0; k < 8; k++) begin : g_source
    localparam logic [31:0] IDENTITY = (k == 0 || k == 4) ? FP_ONE : 32'h0;
    assign source_word[k] = global_solve ? IDENTITY : ss_rdata[32 * k +: 32];
  end

  // Operand list, in the order the program package gives
  logic [31:0] operand [OPERANDS];

  for (genvar k = 0; k < TM_WORDS; k++) begin : g_operand_tm
    assign operand[OPERAND_TM + k] = tm[k];
  end

  for (genvar k = 0; k < TA_WORDS; k++) begin : g_operand_ta
    assign operand[OPERAND_TA + k] = ta[k];
  end

  for (genvar k = 0; k < RD_WORDS; k++) begin : g_operand_rd
    assign operand[OPERAND_RD + k] = rd[k];
  end

  for (genvar k = 0; k < 8; k++) begin : g_operand_source
    assign operand[OPERAND_SOURCE + k] = source_word[k];
  end

  for (genvar k = 0; k < 8; k++) begin : g_operand_mul_constant
    assign operand[OPERAND_MUL_CONSTANT + k] = mul_constant[k];
  end

  for (genvar k = 0; k < 3; k++) begin : g_operand_add_constant
    assign operand[OPERAND_ADD_CONSTANT + k] = add_constant[k];
  end

  // A read in the cycle a result is being written takes the write-back register
  assign operand[OPERAND_WB + 0] = mul_wb;
  assign operand[OPERAND_WB + 1] = add_wb;

  // Each read port selects only among the operands the program sends it
  logic [31:0] mul_a_input [MUL_A_INPUTS];
  logic [31:0] mul_b_input [MUL_B_INPUTS];
  logic [31:0] add_a_input [ADD_A_INPUTS];
  logic [31:0] add_b_input [ADD_B_INPUTS];

  for (genvar i = 0; i < MUL_A_INPUTS; i++) begin : g_mul_a_input
    assign mul_a_input[i] = operand[MUL_A_OPERAND[i]];
  end

  for (genvar i = 0; i < MUL_B_INPUTS; i++) begin : g_mul_b_input
    assign mul_b_input[i] = operand[MUL_B_OPERAND[i]];
  end

  for (genvar i = 0; i < ADD_A_INPUTS; i++) begin : g_add_a_input
    assign add_a_input[i] = operand[ADD_A_OPERAND[i]];
  end

  for (genvar i = 0; i < ADD_B_INPUTS; i++) begin : g_add_b_input
    assign add_b_input[i] = operand[ADD_B_OPERAND[i]];
  end

  logic [31:0] mul_a_read;
  logic [31:0] mul_b_read;
  logic [31:0] add_a_read;
  logic [31:0] add_b_read;
  logic [31:0] add_a_in;
  logic [31:0] add_b_in;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] add_a;
  logic [31:0] add_b;

  // Each select is decoded and ORed, because synthesis maps an indexed read
  // to a multiplexer tree of nearly twice the cells
  always_comb begin
    mul_a_read = '0;
    mul_b_read = '0;
    add_a_read = '0;
    add_b_read = '0;
    for (int i = 0; i < MUL_A_INPUTS; i++)
      mul_a_read |= {32{mul_ir.a_sel == MUL_A_SEL_BITS'(i)}} & mul_a_input[i];
    for (int i = 0; i < MUL_B_INPUTS; i++)
      mul_b_read |= {32{mul_ir.b_sel == MUL_B_SEL_BITS'(i)}} & mul_b_input[i];
    for (int i = 0; i < ADD_A_INPUTS; i++)
      add_a_read |= {32{add_ir.a_sel == ADD_A_SEL_BITS'(i)}} & add_a_input[i];
    for (int i = 0; i < ADD_B_INPUTS; i++)
      add_b_read |= {32{add_ir.b_sel == ADD_B_SEL_BITS'(i)}} & add_b_input[i];
  end

  function automatic logic replace_on(input logic [2:0] code, input logic p, input logic q,
                                      input logic prior, input logic h);
    case (code)
      REPLACE_P:    return p;
      REPLACE_Q:    return q;
      REPLACE_PR:   return prior;
      REPLACE_H:    return h;
      REPLACE_NOTH: return !h;
      default:      return 1'b0;
    endcase
  endfunction

  // Replaced operands become the identity element, or -0 for the final select
  always_comb begin
    logic [31:0] identity;
    identity = add_ir.one ? FP_ONE : 32'h0;
    add_a_in = add_a_read;
    add_b_in = add_b_read;
    if (replace_on(add_ir.replace_a, flag_p, flag_q, flag_prior, flag_h))
      add_a_in = add_ir.replace_a >= REPLACE_H ? FP_NEG_ZERO : identity;
    if (replace_on(add_ir.replace_b, flag_p, flag_q, flag_prior, flag_h))
      add_b_in = add_ir.replace_b >= REPLACE_H ? FP_NEG_ZERO : identity;
    add_b_in[31] = add_b_in[31] ^ add_ir.sub;
  end

  always_ff @(posedge clk) begin
    mul_a <= mul_a_read;
    mul_b <= mul_b_read;
    add_a <= add_a_in;
    add_b <= add_b_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 4; s++) begin
        mul_valid[s] <= 1'b0;
        add_valid[s] <= 1'b0;
      end
    end
    else begin
      mul_valid[1] <= issue.mul;
      add_valid[1] <= issue.add;
      for (int s = 2; s <= 4; s++) begin
        mul_valid[s] <= mul_valid[s - 1];
        add_valid[s] <= add_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mul_dest_bank[1] <= mul_ir.dest_bank;
    mul_write[1]     <= mul_ir.write;
    mul_dest[1]      <= mul_ir.dest;
    mul_check[1]     <= mul_ir.check;
    add_dest_kind[1] <= add_ir.dest_kind;
    add_dest[1]      <= add_ir.dest;
    add_ti[1]        <= add_ir.ti;
    add_forward[1]   <= add_ir.forward;
    for (int s = 2; s <= 4; s++) begin
      mul_dest_bank[s] <= mul_dest_bank[s - 1];
      mul_write[s]     <= mul_write[s - 1];
      mul_dest[s]      <= mul_dest[s - 1];
      add_dest_kind[s] <= add_dest_kind[s - 1];
      add_dest[s]      <= add_dest[s - 1];
    end
    for (int s = 2; s <= 4; s++) begin
      mul_check[s] <= mul_check[s - 1];
      add_ti[s]    <= add_ti[s - 1];
    end
    for (int s = 2; s <= 3; s++)
      add_forward[s] <= add_forward[s - 1];
    mul_wb <= mul_result;
    add_wb <= add_result;
  end

  // ----------------------------------------------------------------------
  // Multiplier and adder
  // ----------------------------------------------------------------------

  mhe_fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  mhe_fp_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  // ----------------------------------------------------------------------
  // Divide and square root with the pivot guard
  // ----------------------------------------------------------------------

  // A forwarded sum starts the unit on the next cycle. A pivot goes through
  // the square root and then the reciprocal; a transform sum only through
  // the reciprocal.
  logic [31:0] forward_value;
  logic        ds_second;
  logic        ds_chain;
  logic [31:0] chain_value;
  logic        ds_unit_start;
  logic        ds_unit_sqrt;
  logic [31:0] ds_operand;
  logic [31:0] guarded;
  logic        pivot_ok;
  logic        ds_done;

  logic        forward_load;
  logic        forward_gclk;
  logic        chain_gclk;

  assign forward_load = add_valid[3] && add_forward[3];

  mhe_clock_gate u_forward_gate (
    .clk     (clk),
    .en      (forward_load),
    .scan_en (scan_en),
    .gclk    (forward_gclk)
  );

  always_ff @(posedge forward_gclk)
    forward_value <= add_result;

  // Floor is a positive normal number, so an unsigned compare of the
  // magnitude bits orders every non-negative, non-NaN pivot against it
  assign pivot_ok   = !forward_value[31] && forward_value[30:23] != 8'hFF
                      && forward_value[30:0] >= floor[30:0];
  assign guarded    = pivot_ok ? forward_value : floor;
  assign pivot_fail = ds_start && !ds_ir.recip && !pivot_ok;

  assign ds_unit_start = ds_start || ds_chain;
  assign ds_unit_sqrt  = ds_start && !ds_ir.recip;
  assign ds_operand    = ds_chain ? chain_value : (ds_ir.recip ? forward_value : guarded);
  assign ds_write      = ds_done && ds_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      ds_start  <= 1'b0;
      ds_second <= 1'b0;
      ds_chain  <= 1'b0;
    end
    else begin
      ds_start <= forward_load;
      ds_chain <= ds_done && !ds_second;
      if (ds_start)
        ds_second <= ds_ir.recip;
      else if (ds_chain)
        ds_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ds_start)
      ds_dest <= ds_ir.dest;
  end

  mhe_clock_gate u_chain_gate (
    .clk     (clk),
    .en      (ds_done),
    .scan_en (scan_en),
    .gclk    (chain_gclk)
  );

  always_ff @(posedge chain_gclk)
    chain_value <= ds_result;

  mhe_fp_divsqrt u_divsqrt (
    .clk    (clk),
    .rst    (rst),
    .start  (ds_unit_start),
    .sqrt   (ds_unit_sqrt),
    .a      (FP_ONE),
    .b      (ds_operand),
    .done   (ds_done),
    .result (ds_result)
  );

  // ----------------------------------------------------------------------
  // Solution store and result
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ss_en   <= 1'b0;
      ss_we   <= 1'b0;
      ss_addr <= '0;
    end
    else begin
      ss_en <= state == RUN && issue.store != 2'd0;
      ss_we <= state == RUN && issue.store == 2'd3;
      case (issue.store)
        2'd1:    ss_addr <= source_p;
        2'd2:    ss_addr <= source_q;
        2'd3:    ss_addr <= write_word;
        default: ss_addr <= ss_addr;
      endcase
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_res_data
    assign ss_wdata[32 * k +: 32] = result_word[k];
    assign res_data[32 * k +: 32] = result_word[k];
  end
  assign res_data[263:256] = vertex;

endmodule
