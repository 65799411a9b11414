// ----------------------------------------------------------------------
// mhe_cfg_ring.sv    Configuration ring node
// ----------------------------------------------------------------------

module mhe_cfg_ring #(
  parameter logic [7:0] NODE_ID = 8'h21
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       cfg_in_valid,
  input  logic [7:0] cfg_in_data,
  output logic       cfg_out_valid,
  output logic [7:0] cfg_out_data,

  output logic       reg_wr_en,
  output logic [7:0] reg_wr_addr,
  output logic [7:0] reg_wr_data,
  output logic [7:0] reg_rd_addr,
  input  logic [7:0] reg_rd_data,
  output logic       reg_commit
);

  localparam logic [7:0] CMD_WRITE  = 8'h01;
  localparam logic [7:0] CMD_READ   = 8'h02;
  localparam logic [7:0] CMD_COMMIT = 8'h03;

  logic [1:0] beat_q;
  logic       node_hit_q;
  logic       cmd_write_q;
  logic       cmd_read_q;
  logic       cmd_commit_q;
  logic [7:0] address_q;
  logic       last_beat;
  logic       fill_read;

  // ----------------------------------------------------------------------
  // Packet framing
  // ----------------------------------------------------------------------

  // A cycle without a valid beat ends any partial packet
  always_ff @(posedge clk) begin
    if (rst || !cfg_in_valid) begin
      beat_q <= 2'd0;
    end else begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // Header capture
  always_ff @(posedge clk) begin
    if (cfg_in_valid && beat_q == 2'd0) begin
      node_hit_q <= cfg_in_data == NODE_ID;
    end
    if (cfg_in_valid && beat_q == 2'd1) begin
      cmd_write_q  <= node_hit_q && cfg_in_data == CMD_WRITE;
      cmd_read_q   <= node_hit_q && cfg_in_data == CMD_READ;
      cmd_commit_q <= node_hit_q && cfg_in_data == CMD_COMMIT;
    end
    if (cfg_in_valid && beat_q == 2'd2) begin
      address_q <= cfg_in_data;
    end
  end

  assign last_beat = !rst && cfg_in_valid && beat_q == 2'd3;
  assign fill_read = last_beat && cmd_read_q;

  // ----------------------------------------------------------------------
  // Forwarding
  // ----------------------------------------------------------------------

  logic out_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      cfg_out_data <= 8'h00;
    end else begin
      out_valid_q  <= cfg_in_valid;
      cfg_out_data <= fill_read ? reg_rd_data : cfg_in_data;
    end
  end

  // Gated by the synchronized reset, a register, so the next node sees
  // valid fall on the edge the ring enters reset
  assign cfg_out_valid = out_valid_q & ~rst;

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  // Writes and commits act one cycle after the last beat. The address
  // register holds until the next packet's third beat, so it serves both
  // the read in this cycle and the write in the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_wr_en  <= 1'b0;
      reg_commit <= 1'b0;
    end else begin
      reg_wr_en  <= last_beat && cmd_write_q;
      reg_commit <= last_beat && cmd_commit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      reg_wr_data <= cfg_in_data;
    end
  end

  assign reg_wr_addr = address_q;
  assign reg_rd_addr = address_q;

endmodule
