// ----------------------------------------------------------------------
// fakeram_256x64.v    Behavioural model of the 256 x 64 point SRAM
// ----------------------------------------------------------------------

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg     [63:0] mem [0:255];
  integer        word;

  // An unknown enable, write enable or address on an enabled cycle
  // corrupts the whole array, since the real macro gives no guarantee.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end
    else if (ce_in !== 1'b1 || we_in === 1'bx || ^addr_in === 1'bx) begin
      rd_out <= {64{1'bx}};
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {64{1'bx}};
    end
    else if (we_in) begin
      rd_out        <= {64{1'bx}};
      mem[addr_in]  <= wd_in;
    end
    else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
