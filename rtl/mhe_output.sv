// ----------------------------------------------------------------------
// mhe_output.sv    Homography output register and handshake
// ----------------------------------------------------------------------

module mhe_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [263:0] res_data,
  output logic         hom_valid,
  input  logic         hom_ready,
  output logic [263:0] hom_data,
  output logic         ev_frame_done
);

  localparam logic [7:0] LAST_VERTEX = 8'd116;

  logic valid_q;

  // The synchronized reset is itself a register, so gating the port with
  // it drops hom_valid on the edge the core enters reset, glitch-free
  assign hom_valid = valid_q & ~rst;

  // The register takes a result only when empty, which keeps hom_ready
  // out of the solver's handover logic
  assign res_ready = !valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q       <= 1'b0;
      ev_frame_done <= 1'b0;
    end
    else begin
      ev_frame_done <= hom_valid && hom_ready && hom_data[263:256] == LAST_VERTEX;
      if (res_valid && res_ready)
        valid_q <= 1'b1;
      else if (hom_ready)
        valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid && res_ready)
      hom_data <= res_data;
  end

endmodule
