// ----------------------------------------------------------------------
// mhe_cfg_regs.sv    Staging registers, commit and status receiver
// ----------------------------------------------------------------------

module mhe_cfg_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic          reg_wr_en,
  input  logic [7:0]    reg_wr_addr,
  input  logic [7:0]    reg_wr_data,
  input  logic [7:0]    reg_rd_addr,
  output logic [7:0]    reg_rd_data,
  input  logic          reg_commit,

  output logic [1023:0] stg_weight,
  output logic [31:0]   stg_lambda,
  output logic [31:0]   stg_floor,
  output logic [15:0]   stg_origin_x,
  output logic [15:0]   stg_origin_y,
  output logic [1:0]    stg_cell_size,

  output logic          commit_req,
  input  logic          commit_ack,

  input  logic          status_req,
  input  logic [23:0]   status_data,
  output logic          status_ack
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [7:0]    ADDR_CELL_SIZE   = 8'h8C;
  localparam logic [7:0]    ADDR_CONTROL     = 8'h90;
  localparam logic [7:0]    ADDR_FRAME_LOW   = 8'h94;
  localparam logic [7:0]    ADDR_FRAME_HIGH  = 8'h95;
  localparam logic [7:0]    ADDR_ERRORS      = 8'h96;

  localparam logic [1023:0] RESET_WEIGHT     = {64{16'hFFFF}};
  localparam logic [31:0]   RESET_LAMBDA     = 32'h3C80_0000;
  localparam logic [31:0]   RESET_FLOOR      = 32'h3780_0000;
  localparam logic [15:0]   RESET_ORIGIN_X   = 16'h0000;
  localparam logic [15:0]   RESET_ORIGIN_Y   = 16'h0000;
  localparam logic [1:0]    RESET_CELL_SIZE  = 2'd2;

  // Full staging bytes, addresses 0x00 to 0x8B
  localparam int            FULL_BYTES       = 140;
  localparam logic [1119:0] RESET_BYTES      = {RESET_ORIGIN_Y, RESET_ORIGIN_X, RESET_FLOOR, RESET_LAMBDA, RESET_WEIGHT};

  logic [1119:0] staging_q;
  logic [1:0]    stg_cell_size_q;
  logic          cell_size_clk;

  logic          commit_req_q;
  logic          commit_ack_sync;
  logic          status_req_sync;
  logic          status_ack_q;
  logic [6:0]    errors_q;
  logic [15:0]   frame_count_q;
  logic          frame_count_clk;
  logic [2:0]    reset_history_q;

  logic          pending;
  logic          staging_clear;
  logic          wr_staging;
  logic          wr_errors;
  logic          staging_write;
  logic          write_refused;
  logic          commit_issue;
  logic          commit_refused;
  logic          status_take;
  logic [6:0]    error_set;
  logic [6:0]    error_clear;

  // ----------------------------------------------------------------------
  // Handshake synchronizers
  // ----------------------------------------------------------------------

  mhe_sync u_commit_ack_sync (
    .clk (clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  mhe_sync u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  // ----------------------------------------------------------------------
  // Access decode
  // ----------------------------------------------------------------------

  // The handshake counts as pending until the core has dropped its
  // acknowledge, so that no new request can meet an old acknowledge.
  assign pending = commit_req_q || commit_ack_sync;

  assign wr_staging    = reg_wr_en && !rst && reg_wr_addr <= ADDR_CELL_SIZE;
  assign wr_errors     = reg_wr_en && !rst && reg_wr_addr == ADDR_ERRORS;
  assign staging_write = wr_staging && !pending;
  assign write_refused = wr_staging && pending;

  assign commit_issue   = reg_commit && !rst && !core_rst && !pending;
  assign commit_refused = !rst && ((reg_commit && (core_rst || pending)) || (commit_req_q && core_rst));

  assign status_take = status_req_sync && !status_ack_q && !rst;

  // ----------------------------------------------------------------------
  // Staging set
  // ----------------------------------------------------------------------

  // On a cfg reset the staging set holds for three edges after the
  // request has cleared, because a core that saw the request just before
  // may still be sampling it. A shift register keeps the decision known
  // from an unknown start state.
  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[1:0], rst};
  end

  assign staging_clear = rst && &reset_history_q;

  // One gate a byte, opened by that byte's write or by the staging clear.
  // Behind its gate each byte takes the ring data byte, or its reset value
  // in reset, and needs no hold multiplexer.
  for (genvar i = 0; i < FULL_BYTES; i++) begin : g_byte
    logic       byte_clk;
    logic [7:0] byte_q;

    mhe_clock_gate u_gate (
      .clk     (clk),
      .en      (staging_clear || (staging_write && reg_wr_addr == 8'(i))),
      .scan_en (scan_en),
      .gclk    (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (rst) byte_q <= RESET_BYTES[8*i +: 8];
      else     byte_q <= reg_wr_data;
    end

    assign staging_q[8*i +: 8] = byte_q;
  end

  mhe_clock_gate u_cell_size_gate (
    .clk     (clk),
    .en      (staging_clear || (staging_write && reg_wr_addr == ADDR_CELL_SIZE)),
    .scan_en (scan_en),
    .gclk    (cell_size_clk)
  );

  always_ff @(posedge cell_size_clk) begin
    if (rst) stg_cell_size_q <= RESET_CELL_SIZE;
    else     stg_cell_size_q <= reg_wr_data[1:0];
  end

  assign stg_weight    = staging_q[1023:0];
  assign stg_lambda    = staging_q[1055:1024];
  assign stg_floor     = staging_q[1087:1056];
  assign stg_origin_x  = staging_q[1103:1088];
  assign stg_origin_y  = staging_q[1119:1104];
  assign stg_cell_size = stg_cell_size_q;

  // ----------------------------------------------------------------------
  // Commit request
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      commit_req_q <= 1'b0;
    end else if (commit_issue) begin
      commit_req_q <= 1'b1;
    end else if (commit_ack_sync) begin
      commit_req_q <= 1'b0;
    end
  end

  assign commit_req = commit_req_q;

  // ----------------------------------------------------------------------
  // Status receiver
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack_q <= 1'b0;
    end else if (status_take) begin
      status_ack_q <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  assign status_ack = status_ack_q;

  mhe_clock_gate u_frame_count_gate (
    .clk     (clk),
    .en      (rst || status_take),
    .scan_en (scan_en),
    .gclk    (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (rst) frame_count_q <= 16'h0000;
    else     frame_count_q <= status_data[15:0];
  end

  // ----------------------------------------------------------------------
  // Error register
  // ----------------------------------------------------------------------

  // A new event wins over a clear of the same bit on the same edge
  assign error_set   = {commit_refused, write_refused, status_take ? status_data[20:16] : 5'h00};
  assign error_clear = wr_errors ? reg_wr_data[6:0] : 7'h00;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors_q <= 7'h00;
    end else begin
      errors_q <= (errors_q & ~error_clear) | error_set;
    end
  end

  // ----------------------------------------------------------------------
  // Read mux
  // ----------------------------------------------------------------------

  always_comb begin
    reg_rd_data = 8'h00;
    if (!reg_rd_addr[7]) begin
      reg_rd_data = stg_weight[8*reg_rd_addr[6:0] +: 8];
    end else begin
      case (reg_rd_addr)
        8'h80:           reg_rd_data = stg_lambda[7:0];
        8'h81:           reg_rd_data = stg_lambda[15:8];
        8'h82:           reg_rd_data = stg_lambda[23:16];
        8'h83:           reg_rd_data = stg_lambda[31:24];
        8'h84:           reg_rd_data = stg_floor[7:0];
        8'h85:           reg_rd_data = stg_floor[15:8];
        8'h86:           reg_rd_data = stg_floor[23:16];
        8'h87:           reg_rd_data = stg_floor[31:24];
        8'h88:           reg_rd_data = stg_origin_x[7:0];
        8'h89:           reg_rd_data = stg_origin_x[15:8];
        8'h8A:           reg_rd_data = stg_origin_y[7:0];
        8'h8B:           reg_rd_data = stg_origin_y[15:8];
        ADDR_CELL_SIZE:  reg_rd_data = {6'b00_0000, stg_cell_size_q};
        ADDR_CONTROL:    reg_rd_data = {6'b00_0000, core_rst, pending};
        ADDR_FRAME_LOW:  reg_rd_data = frame_count_q[7:0];
        ADDR_FRAME_HIGH: reg_rd_data = frame_count_q[15:8];
        ADDR_ERRORS:     reg_rd_data = {1'b0, errors_q};
        default:         reg_rd_data = 8'h00;
      endcase
    end
  end

endmodule
