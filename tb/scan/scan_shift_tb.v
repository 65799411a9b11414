// ----------------------------------------------------------------------
// scan_shift_tb.v    Scan shift bench for the mhe netlist
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_tb;

  // ----------------------------------------------------------------------
  // Settings from the command line
  // ----------------------------------------------------------------------

  integer         cycles;
  integer         core_period;
  integer         cfg_period;
  reg [15:0]      core_mask;
  reg [15:0]      cfg_mask;
  reg [8*512-1:0] pattern_file;
  reg [8*512-1:0] trace_file;
  integer         trace;

  reg [15:0]      pattern [0:16383];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("core_period=%d", core_period)
        || !$value$plusargs("cfg_period=%d", cfg_period)
        || !$value$plusargs("core_mask=%h", core_mask)
        || !$value$plusargs("cfg_mask=%h", cfg_mask)
        || !$value$plusargs("patterns=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: FAIL missing plusarg");
      $finish;
    end
    if (cycles < 1 || cycles > 16383) begin
      $display("scan_shift_tb: FAIL cycles %0d out of range", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: FAIL cannot open the trace file");
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------------

  reg            core_clk;
  reg            cfg_clk;
  reg [15:0]     core_bits;
  reg [15:0]     cfg_bits;
  wire [15:0]    scan_in = (core_bits & core_mask) | (cfg_bits & cfg_mask);
  wire [15:0]    scan_out;
  wire           pt_ready;
  wire           hom_valid;
  wire [263:0]   hom_data;
  wire           cfg_out_valid;
  wire [7:0]     cfg_out_data;

  mhe dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pt_valid      (1'b0),
    .pt_sof        (1'b0),
    .pt_data       (64'd0),
    .pt_ready      (pt_ready),
    .hom_ready     (1'b0),
    .hom_valid     (hom_valid),
    .hom_data      (hom_data),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (8'd0),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data)
  );

  // ----------------------------------------------------------------------
  // Shift, one process per clock
  // ----------------------------------------------------------------------

  // Each clock starts high and falls first, so that every clock-gate
  // latch is transparent before the first rising edge. scan_out is
  // sampled and scan_in changed on the falling edge.
  reg            core_done;
  integer        core_cycle;

  initial begin
    core_done = 0;
    core_clk  = 1;
    core_bits = 16'd0;
    #1;
    core_bits = pattern[0];
    #(core_period / 2 - 1);
    core_clk = 0;
    for (core_cycle = 0; core_cycle < cycles; core_cycle = core_cycle + 1) begin
      #(core_period / 2);
      core_clk = 1;
      #(core_period / 2);
      core_clk = 0;
      $fwrite(trace, "C %0d %b\n", core_cycle, scan_out);
      core_bits = pattern[core_cycle + 1];
    end
    core_done = 1;
  end

  // cfg_clk runs a quarter period behind, as the two are asynchronous
  reg            cfg_done;
  integer        cfg_cycle;

  initial begin
    cfg_done = 0;
    cfg_clk  = 1;
    cfg_bits = 16'd0;
    #1;
    cfg_bits = pattern[0];
    #(cfg_period / 2 + cfg_period / 4 - 1);
    cfg_clk = 0;
    for (cfg_cycle = 0; cfg_cycle < cycles; cfg_cycle = cfg_cycle + 1) begin
      #(cfg_period / 2);
      cfg_clk = 1;
      #(cfg_period / 2);
      cfg_clk = 0;
      $fwrite(trace, "G %0d %b\n", cfg_cycle, scan_out);
      cfg_bits = pattern[cfg_cycle + 1];
    end
    cfg_done = 1;
  end

  // ----------------------------------------------------------------------
  // Flop states after the shift
  // ----------------------------------------------------------------------

  `include "scan_shift_states.vh"

  initial begin
    wait (core_done && cfg_done);
    #1;
    write_states;
    $fwrite(trace, "END\n");
    $fclose(trace);
    $finish;
  end

endmodule
