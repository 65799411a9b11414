// ----------------------------------------------------------------------
// four_state_tb.sv    Reset from an unknown state, mhe netlist
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module four_state_tb;

  // ----------------------------------------------------------------------
  // Settings from the command line
  // ----------------------------------------------------------------------

  integer         core_period;
  integer         cfg_period;
  integer         core_start;
  integer         cfg_start;
  integer         core_x_cycles;
  integer         cfg_x_cycles;
  integer         core_reset_cycles;
  integer         cfg_reset_cycles;
  integer         run_cycles;
  reg [8*512-1:0] trace_file;
  integer         trace;
  reg             started;

  initial begin
    started = 1'b0;
    if (!$value$plusargs("core_period=%d", core_period)
        || !$value$plusargs("cfg_period=%d", cfg_period)
        || !$value$plusargs("core_start=%d", core_start)
        || !$value$plusargs("cfg_start=%d", cfg_start)
        || !$value$plusargs("core_x_cycles=%d", core_x_cycles)
        || !$value$plusargs("cfg_x_cycles=%d", cfg_x_cycles)
        || !$value$plusargs("core_reset=%d", core_reset_cycles)
        || !$value$plusargs("cfg_reset=%d", cfg_reset_cycles)
        || !$value$plusargs("run=%d", run_cycles)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("four_state_tb: FAIL missing plusarg");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("four_state_tb: FAIL cannot open the trace file");
      $finish;
    end
    started = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Block under test
  // ----------------------------------------------------------------------

  // Every input, clocks included, starts unknown
  reg          core_clk;
  reg          cfg_clk;
  reg          core_rst_n;
  reg          cfg_rst_n;
  reg          pt_valid;
  reg          pt_sof;
  reg  [63:0]  pt_data;
  reg          hom_ready;
  reg          cfg_in_valid;
  reg  [7:0]   cfg_in_data;
  reg          scan_en;
  reg  [15:0]  scan_in;

  wire         pt_ready;
  wire         hom_valid;
  wire [263:0] hom_data;
  wire         cfg_out_valid;
  wire [7:0]   cfg_out_data;
  wire [15:0]  scan_out;

  mhe dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_sof        (pt_sof),
    .pt_data       (pt_data),
    .hom_valid     (hom_valid),
    .hom_ready     (hom_ready),
    .hom_data      (hom_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  initial begin
    wait (started);
    #(core_start);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    wait (started);
    #(cfg_start);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2);
      cfg_clk = 1'b0;
      #(cfg_period - cfg_period / 2);
    end
  end

  // ----------------------------------------------------------------------
  // Flop states at the end, written by the driver
  // ----------------------------------------------------------------------

  `include "four_state_flops.vh"

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  // Sample k is taken on the falling edge after rising edge k, before the
  // inputs change, so its pin value is the one that rising edge k saw.
  // Beats are offered on both input ports throughout the reset, as a
  // neighbour outside the reset may do, so that the port gating is used.
  integer core_cycle = 0;

  always @(negedge core_clk) begin
    $fwrite(trace, "C %0d %b %b %b %b %b\n",
            core_cycle, core_rst_n, pt_ready, hom_valid, scan_out, hom_data);

    if (core_cycle == core_x_cycles - 1) begin
      core_rst_n = 1'b0;
      pt_valid   = 1'b1;
      pt_sof     = 1'b1;
      pt_data    = 64'h0001_0001_0001_0001;
      hom_ready  = 1'b1;
      scan_en    = 1'b0;
      scan_in    = 16'd0;
    end
    if (core_cycle == core_x_cycles + core_reset_cycles - 1) begin
      core_rst_n = 1'b1;
      pt_valid   = 1'b0;
      pt_sof     = 1'b0;
      pt_data    = 64'd0;
    end

    if (core_cycle == core_x_cycles + core_reset_cycles + run_cycles) begin
      write_flops;
      $fwrite(trace, "END\n");
      $fclose(trace);
      $finish;
    end
    core_cycle = core_cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------------

  integer cfg_cycle = 0;

  always @(negedge cfg_clk) begin
    $fwrite(trace, "G %0d %b %b %b\n", cfg_cycle, cfg_rst_n, cfg_out_valid, cfg_out_data);

    if (cfg_cycle == cfg_x_cycles - 1) begin
      cfg_rst_n    = 1'b0;
      cfg_in_valid = 1'b1;
      cfg_in_data  = 8'h21;
    end
    if (cfg_cycle == cfg_x_cycles + cfg_reset_cycles - 1) begin
      cfg_rst_n    = 1'b1;
      cfg_in_valid = 1'b0;
      cfg_in_data  = 8'd0;
    end

    cfg_cycle = cfg_cycle + 1;
  end

endmodule
