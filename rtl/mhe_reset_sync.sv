// ----------------------------------------------------------------------
// mhe_reset_sync.sv    Reset synchronizer for assertion and release
// ----------------------------------------------------------------------

module mhe_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic rst_meta_q;
  logic rst_q;

  // Both edges of the pin pass through the two stages, so the logic behind
  // enters and leaves reset on clock edges. These two flops stay out of scan.
  always_ff @(posedge clk) begin
    rst_meta_q <= ~rst_n_pin;
    rst_q      <= rst_meta_q;
  end

  assign rst = rst_q;

endmodule
