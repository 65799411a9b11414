// ----------------------------------------------------------------------
// mhe_nmq.sv    Normal-matrix queue, occupancy and queue-full flag
// ----------------------------------------------------------------------

module mhe_nmq (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         acc_end,
  output logic         full_next,
  output logic [3:0]   wr_slot,
  input  logic         wr_lo,
  input  logic [5:0]   wr_lo_addr,
  input  logic         wr_hi,
  input  logic [5:0]   wr_hi_addr,
  input  logic         wr_last,
  input  logic [255:0] wdata_lo,
  input  logic [255:0] wdata_hi,
  output logic         slot_ready,
  input  logic         q_rd_en,
  input  logic [1:0]   q_rd_word,
  output logic         q_rd_gnt,
  output logic         q_rd_valid,
  output logic [511:0] q_rd_data,
  input  logic         slot_pop
);

  // ----------------------------------------------------------------------
  // Occupancy
  // ----------------------------------------------------------------------

  // Taken counts slots from the end mark on, written counts slots whose last
  // word is in the macro. Only the taken count limits the accumulation.
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [4:0] taken_q;
  logic [4:0] taken_next;
  logic [4:0] written_q;
  logic       last_write_q;

  always_comb begin
    taken_next = taken_q + 5'(acc_end) - 5'(slot_pop);
    full_next  = taken_next == 5'd16;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      taken_q         <= '0;
      written_q       <= '0;
    end else begin
      taken_q   <= taken_next;
      written_q <= written_q + 5'(last_write_q) - 5'(slot_pop);
      if (acc_end)  write_pointer_q <= write_pointer_q + 4'd1;
      if (slot_pop) read_pointer_q  <= read_pointer_q + 4'd1;
    end
  end

  assign wr_slot    = write_pointer_q;
  assign slot_ready = written_q != 5'd0;

  // ----------------------------------------------------------------------
  // Macro port registers
  // ----------------------------------------------------------------------

  // A waiting request is loaded into the port registers ahead of its grant, so
  // the macro reads on the grant edge and the data is in the read register two
  // edges after it. The grant goes to the request whose word is already loaded.
  // Writes have priority, and a read needs both halves.
  logic       lo_en_q;
  logic       lo_we_q;
  logic [5:0] lo_addr_q;
  logic       hi_en_q;
  logic       hi_we_q;
  logic [5:0] hi_addr_q;
  logic       write;
  logic       read_load;
  logic       read_loaded_q;
  logic [1:0] read_word_q;
  logic [5:0] read_addr;

  assign write     = wr_lo | wr_hi;
  assign read_load = ~write & q_rd_en & slot_ready & ~slot_pop;
  assign read_addr = {read_pointer_q, q_rd_word};
  assign q_rd_gnt  = q_rd_en & slot_ready & read_loaded_q & (read_word_q == q_rd_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_en_q       <= 1'b0;
      lo_we_q       <= 1'b0;
      hi_en_q       <= 1'b0;
      hi_we_q       <= 1'b0;
      read_loaded_q <= 1'b0;
      last_write_q  <= 1'b0;
    end else begin
      lo_en_q       <= wr_lo | read_load;
      lo_we_q       <= wr_lo;
      hi_en_q       <= wr_hi | read_load;
      hi_we_q       <= wr_hi;
      read_loaded_q <= read_load;
      last_write_q  <= wr_last;
    end
  end

  always_ff @(posedge clk) begin
    lo_addr_q   <= wr_lo ? wr_lo_addr : read_addr;
    hi_addr_q   <= wr_hi ? wr_hi_addr : read_addr;
    read_word_q <= q_rd_word;
  end

  // ----------------------------------------------------------------------
  // Queue macros
  // ----------------------------------------------------------------------

  logic [255:0] lo_rdata;
  logic [255:0] hi_rdata;

  mhe_sram_64x256 u_nmq_lo (
    .clk   (clk),
    .en    (lo_en_q),
    .we    (lo_we_q),
    .addr  (lo_addr_q),
    .wdata (wdata_lo),
    .rdata (lo_rdata)
  );

  mhe_sram_64x256 u_nmq_hi (
    .clk   (clk),
    .en    (hi_en_q),
    .we    (hi_we_q),
    .addr  (hi_addr_q),
    .wdata (wdata_hi),
    .rdata (hi_rdata)
  );

  // ----------------------------------------------------------------------
  // Read register
  // ----------------------------------------------------------------------

  // Only granted reads are captured, so the register holds until the next one
  logic         read_granted_q;
  logic         read_valid_q;
  logic         read_clk;
  logic [511:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_granted_q <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      read_granted_q <= q_rd_gnt;
      read_valid_q   <= read_granted_q;
    end
  end

  mhe_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_granted_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) read_data_q <= {hi_rdata, lo_rdata};

  assign q_rd_valid = read_valid_q;
  assign q_rd_data  = read_data_q;

endmodule
