// ----------------------------------------------------------------------
// mhe_fp_prefix_adder.sv    Sklansky parallel-prefix adder
// ----------------------------------------------------------------------

module mhe_fp_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS + 1];
  logic [WIDTH-1:0] propagate_bits [LEVELS + 1];
  logic [WIDTH-1:0] carries;

  always_comb begin
    generate_bits[0]     = a & b;
    propagate_bits[0]    = a ^ b;
    generate_bits[0][0]  = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      generate_bits[level + 1]  = generate_bits[level];
      propagate_bits[level + 1] = propagate_bits[level];
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          automatic int j = ((i >> level) << level) - 1;
          generate_bits[level + 1][i]  = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][j]);
          propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][j];
        end
      end
    end
  end

  assign carries   = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum       = (a ^ b) ^ carries;
  assign carry_out = generate_bits[LEVELS][WIDTH-1];

endmodule
