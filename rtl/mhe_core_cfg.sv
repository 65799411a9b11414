// ----------------------------------------------------------------------
// mhe_core_cfg.sv    Active configuration and status sender
// ----------------------------------------------------------------------

module mhe_core_cfg (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          front_idle,

  input  logic          ev_sof,
  input  logic          ev_count,
  input  logic          ev_range,
  input  logic          ev_pivot,
  input  logic          ev_replaced,
  input  logic          ev_frame_done,

  input  logic [1023:0] stg_weight,
  input  logic [31:0]   stg_lambda,
  input  logic [31:0]   stg_floor,
  input  logic [15:0]   stg_origin_x,
  input  logic [15:0]   stg_origin_y,
  input  logic [1:0]    stg_cell_size,
  input  logic          commit_req,
  output logic          commit_ack,

  output logic          status_req,
  output logic [23:0]   status_data,
  input  logic          status_ack,

  output logic [1023:0] act_weight,
  output logic [15:0]   act_origin_x,
  output logic [15:0]   act_origin_y,
  output logic [1:0]    act_cell_size,
  output logic [31:0]   act_lambda,
  output logic [31:0]   act_floor
);

  localparam logic [1023:0] RESET_WEIGHT    = {64{16'hFFFF}};
  localparam logic [31:0]   RESET_LAMBDA    = 32'h3C80_0000;
  localparam logic [31:0]   RESET_FLOOR     = 32'h3780_0000;
  localparam logic [15:0]   RESET_ORIGIN_X  = 16'h0000;
  localparam logic [15:0]   RESET_ORIGIN_Y  = 16'h0000;
  localparam logic [1:0]    RESET_CELL_SIZE = 2'd2;

  // Smallest pivot floor, 2^-16
  localparam logic [30:0]   FLOOR_MIN       = 31'h3780_0000;

  logic        commit_req_sync;
  logic        request_seen_low_q;
  logic        commit_ack_q;
  logic        commit_take;
  logic        active_clk;
  logic        floor_valid;
  logic [31:0] floor_clamped;

  logic        status_ack_sync;
  logic        status_req_q;
  logic [23:0] status_data_q;
  logic [4:0]  events_q;
  logic [4:0]  event_pulses;
  logic [15:0] frame_count_q;
  logic        frame_count_clk;
  logic        status_data_clk;
  logic [15:0] reset_history_q;
  logic        status_send;
  logic        status_clear;

  // ----------------------------------------------------------------------
  // Handshake synchronizers
  // ----------------------------------------------------------------------

  mhe_sync u_commit_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  mhe_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // ----------------------------------------------------------------------
  // Commit receiver
  // ----------------------------------------------------------------------

  // A request still high from before a core reset may already have been
  // served or dropped, so after reset the core waits for it to go low once.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_low_q <= 1'b0;
    end else if (!commit_req_sync) begin
      request_seen_low_q <= 1'b1;
    end
  end

  assign commit_take = request_seen_low_q && commit_req_sync && !commit_ack_q && front_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack_q <= 1'b0;
    end else if (commit_take) begin
      commit_ack_q <= 1'b1;
    end else if (!commit_req_sync) begin
      commit_ack_q <= 1'b0;
    end
  end

  assign commit_ack = commit_ack_q;

  // Pivot floor clamp, positive finite values at or above 2^-16 pass
  assign floor_valid   = !stg_floor[31] && stg_floor[30:23] != 8'hFF && stg_floor[30:0] >= FLOOR_MIN;
  assign floor_clamped = floor_valid ? stg_floor : {1'b0, FLOOR_MIN};

  // ----------------------------------------------------------------------
  // Active set
  // ----------------------------------------------------------------------

  // One gate for the whole set, opened by the commit load and by reset.
  // Between commits the active flops see no clock edge.
  mhe_clock_gate u_active_gate (
    .clk     (clk),
    .en      (rst || commit_take),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      act_weight    <= RESET_WEIGHT;
      act_lambda    <= RESET_LAMBDA;
      act_floor     <= RESET_FLOOR;
      act_origin_x  <= RESET_ORIGIN_X;
      act_origin_y  <= RESET_ORIGIN_Y;
      act_cell_size <= RESET_CELL_SIZE;
    end else begin
      act_weight    <= stg_weight;
      act_lambda    <= stg_lambda;
      act_floor     <= floor_clamped;
      act_origin_x  <= stg_origin_x;
      act_origin_y  <= stg_origin_y;
      act_cell_size <= stg_cell_size;
    end
  end

  // ----------------------------------------------------------------------
  // Event collection
  // ----------------------------------------------------------------------

  assign event_pulses = {ev_sof, ev_count, ev_range, ev_replaced, ev_pivot};

  // The events sent are cleared on the edge they are copied out, and a
  // pulse on that same edge is kept for the next transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= 5'h00;
    end else if (status_send) begin
      events_q <= event_pulses;
    end else begin
      events_q <= events_q | event_pulses;
    end
  end

  mhe_clock_gate u_frame_count_gate (
    .clk     (clk),
    .en      (rst || ev_frame_done),
    .scan_en (scan_en),
    .gclk    (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (rst) begin
      frame_count_q <= 16'h0000;
    end else begin
      frame_count_q <= frame_count_q + 16'h0001;
    end
  end

  // ----------------------------------------------------------------------
  // Status sender
  // ----------------------------------------------------------------------

  // On a core reset the request drops on the first edge and the word
  // holds for 16 more edges, long enough for the cfg side to see the
  // request low before the word changes. No request starts until 16 edges
  // after reset, so a stale acknowledge from before a short reset has
  // settled first. A shift register rather than a counter keeps both
  // decisions known from an unknown start state in reset.
  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[14:0], rst};
  end

  assign status_clear = rst && &reset_history_q;
  assign status_send  = !rst && reset_history_q == 16'h0000 && !status_req_q && !status_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req_q <= 1'b0;
    end else if (status_send) begin
      status_req_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  // The clear comes only in reset and a send only out of it, so the reset
  // alone picks the D value behind the gate.
  mhe_clock_gate u_status_data_gate (
    .clk     (clk),
    .en      (status_clear || status_send),
    .scan_en (scan_en),
    .gclk    (status_data_clk)
  );

  always_ff @(posedge status_data_clk) begin
    if (rst) begin
      status_data_q <= 24'h00_0000;
    end else begin
      status_data_q <= {3'b000, events_q, frame_count_q};
    end
  end

  assign status_req  = status_req_q;
  assign status_data = status_data_q;

endmodule
