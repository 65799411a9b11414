// ----------------------------------------------------------------------
// fakeram7_64x256.v    Behavioural model of the 64 x 256 SRAM
// ----------------------------------------------------------------------

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg     [255:0] mem [0:63];
  integer         word;

  // An unknown enable, write enable or address on an enabled cycle
  // corrupts the whole array, since the real macro gives no guarantee.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end
    else if (ce_in !== 1'b1 || we_in === 1'bx || ^addr_in === 1'bx) begin
      rd_out <= {256{1'bx}};
      for (word = 0; word < 64; word = word + 1)
        mem[word] <= {256{1'bx}};
    end
    else if (we_in) begin
      rd_out        <= {256{1'bx}};
      mem[addr_in]  <= wd_in;
    end
    else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
