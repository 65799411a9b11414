// ----------------------------------------------------------------------
// mhe_solution_store.sv    Solution SRAM with registered read word
// ----------------------------------------------------------------------

module mhe_solution_store (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic         read_pending;

  mhe_sram_64x256 u_solution (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (macro_rdata)
  );

  // The macro output is valid only in the cycle after a read, so the word
  // is captured then and held until the next read
  always_ff @(posedge clk) begin
    read_pending <= en && !we;
    if (read_pending)
      rdata <= macro_rdata;
  end

endmodule
