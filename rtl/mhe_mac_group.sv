// ----------------------------------------------------------------------
// mhe_mac_group.sv    Group broadcast register and its two lanes
// ----------------------------------------------------------------------

module mhe_mac_group #(
  parameter int MAC_LANES = 8,
  parameter int GROUP     = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         full_next,
  input  logic [287:0] bcast_q,
  input  logic         bcast_start,
  input  logic         bcast_first,
  input  logic         bcast_end,
  input  logic         bcast_filled,
  input  logic [7:0]   bcast_vertex,
  output logic [703:0] acc_out,
  output logic         acc_end,
  output logic         acc_end_filled,
  output logic [7:0]   acc_end_vertex
);

  localparam int CYCLES = (88 + MAC_LANES - 1) / MAC_LANES;
  localparam int LANES  = (2 * GROUP + 1 < MAC_LANES) ? 2 : 1;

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
  // Group broadcast register
  // ----------------------------------------------------------------------

  logic         data_clk;
  logic [287:0] bcast_grp_q;
  logic         grp_first_q;
  logic         grp_end_q;
  logic         grp_filled_q;
  logic [7:0]   grp_vertex_q;

  mhe_clock_gate u_data_gate (
    .clk     (clk),
    .en      (~stall_q & bcast_start),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bcast_grp_q  <= bcast_q;
    grp_first_q  <= bcast_first;
    grp_end_q    <= bcast_end;
    grp_filled_q <= bcast_filled;
    grp_vertex_q <= bcast_vertex;
  end

  // ----------------------------------------------------------------------
  // Contribution phase
  // ----------------------------------------------------------------------

  logic       grp_valid_q;
  logic [3:0] grp_phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid_q <= 1'b0;
      grp_phase_q <= '0;
    end else if (!stall_q) begin
      if (bcast_start) begin
        grp_valid_q <= 1'b1;
        grp_phase_q <= '0;
      end else if (grp_phase_q == 4'(CYCLES - 1)) begin
        grp_valid_q <= 1'b0;
        grp_phase_q <= '0;
      end else if (grp_valid_q) begin
        grp_phase_q <= grp_phase_q + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  logic [1:0] lane_end;
  logic [1:0] lane_end_filled;
  logic [7:0] lane_end_vertex [2];

  for (genvar i = 0; i < 2; i++) begin : g_lane
    if (i < LANES) begin : g_used
      mhe_mac_lane #(
        .MAC_LANES (MAC_LANES),
        .LANE      (2 * GROUP + i)
      ) u_lane (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .full_next      (full_next),
        .grp_data       (bcast_grp_q),
        .grp_valid      (grp_valid_q),
        .grp_phase      (grp_phase_q),
        .grp_first      (grp_first_q),
        .grp_end        (grp_end_q),
        .grp_filled     (grp_filled_q),
        .grp_vertex     (grp_vertex_q),
        .acc_out        (acc_out[352 * i +: 352]),
        .acc_end        (lane_end[i]),
        .acc_end_filled (lane_end_filled[i]),
        .acc_end_vertex (lane_end_vertex[i])
      );
    end else begin : g_unused
      assign acc_out[352 * i +: 352] = '0;
      assign lane_end[i]             = 1'b0;
      assign lane_end_filled[i]      = 1'b0;
      assign lane_end_vertex[i]      = '0;
    end
  end

  assign acc_end        = lane_end[0];
  assign acc_end_filled = lane_end_filled[0];
  assign acc_end_vertex = lane_end_vertex[0];

endmodule
