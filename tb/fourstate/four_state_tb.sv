// ----------------------------------------------------------------------
// four_state_tb.sv    Reset and traffic from an unknown state, mhe netlist
// ----------------------------------------------------------------------

`timescale 1ps/100fs

module four_state_tb;

  // ----------------------------------------------------------------------
  // Settings from the command line
  // ----------------------------------------------------------------------

  integer         core_period;
  integer         cfg_period;
  integer         core_start;
  real            cfg_start;
  integer         core_x_cycles;
  integer         cfg_x_cycles;
  integer         core_reset_cycles;
  integer         cfg_reset_cycles;
  integer         run_cycles;
  integer         results_wanted;
  integer         tail_cycles;
  integer         beat_count;
  integer         ring_count;
  reg [8*512-1:0] trace_file;
  reg [8*512-1:0] beat_file;
  reg [8*512-1:0] ring_file;
  integer         trace;
  reg             started;

  // Frame beats {pt_sof, pt_data} and ring lines {cfg_in_valid, cfg_in_data}
  reg [64:0]      frame [0:1023];
  reg [8:0]       ring  [0:255];
  reg             ring_done = 1'b0;

  initial begin
    started = 1'b0;
    if (!$value$plusargs("core_period=%d", core_period)
        || !$value$plusargs("cfg_period=%d", cfg_period)
        || !$value$plusargs("core_start=%d", core_start)
        || !$value$plusargs("cfg_start=%f", cfg_start)
        || !$value$plusargs("core_x_cycles=%d", core_x_cycles)
        || !$value$plusargs("cfg_x_cycles=%d", cfg_x_cycles)
        || !$value$plusargs("core_reset=%d", core_reset_cycles)
        || !$value$plusargs("cfg_reset=%d", cfg_reset_cycles)
        || !$value$plusargs("run=%d", run_cycles)
        || !$value$plusargs("results=%d", results_wanted)
        || !$value$plusargs("tail=%d", tail_cycles)
        || !$value$plusargs("beat_count=%d", beat_count)
        || !$value$plusargs("ring_count=%d", ring_count)
        || !$value$plusargs("beats=%s", beat_file)
        || !$value$plusargs("ring=%s", ring_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("four_state_tb: FAIL missing plusarg");
      $finish;
    end
    if (beat_count < 1 || beat_count > 1024 || ring_count < 1 || ring_count > 256) begin
      $display("four_state_tb: FAIL %0d beats or %0d ring lines out of range", beat_count, ring_count);
      $finish;
    end
    $readmemh(beat_file, frame, 0, beat_count - 1);
    $readmemh(ring_file, ring, 0, ring_count - 1);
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
  // inputs change, so its input values are the ones that rising edge k saw
  // and its outputs the ones that rising edge k + 1 will see. Beats are
  // offered on both input ports throughout the reset, as a neighbour
  // outside the reset may do, so that the port gating is used.
  integer    core_cycle = 0;
  integer    beat_next  = 0;
  integer    taken      = 0;
  integer    tail_left  = -1;
  reg        ready_seen;
  reg        valid_seen;
  reg [15:0] pattern    = 16'hACE1;

  always @(negedge core_clk) begin
    $fwrite(trace, "C %0d %b %b %b %b %b %b %b %b %b\n",
            core_cycle, core_rst_n, pt_valid, pt_sof, pt_data, pt_ready,
            hom_valid, hom_ready, scan_out, hom_data);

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

    // Transfers on the rising edge just passed, then the next offer. The
    // frame waits until the ring traffic, commit included, has been sent,
    // and hom_ready and the gaps between beats follow a 16-bit LFSR.
    if (core_cycle >= core_x_cycles + core_reset_cycles) begin
      if (pt_valid === 1'b1 && ready_seen === 1'b1)
        beat_next = beat_next + 1;
      if (valid_seen === 1'b1 && hom_ready === 1'b1)
        taken = taken + 1;

      pattern   = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      hom_ready = pattern[0];
      if (pt_valid !== 1'b1 || ready_seen === 1'b1) begin
        if (ring_done && beat_next < beat_count && pattern[2:1] != 2'b00) begin
          pt_valid          = 1'b1;
          {pt_sof, pt_data} = frame[beat_next];
        end
        else begin
          pt_valid = 1'b0;
          pt_sof   = 1'b0;
          pt_data  = 64'd0;
        end
      end
    end
    ready_seen = pt_ready;
    valid_seen = hom_valid;

    if (tail_left < 0 && taken >= results_wanted)
      tail_left = tail_cycles;
    if (tail_left == 0 || core_cycle == core_x_cycles + core_reset_cycles + run_cycles) begin
      write_flops;
      $fwrite(trace, "END\n");
      $fclose(trace);
      $finish;
    end
    if (tail_left > 0)
      tail_left = tail_left - 1;
    core_cycle = core_cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------------

  // The ring lines are played from the first cycle after the release
  integer cfg_cycle = 0;
  integer ring_line;

  always @(negedge cfg_clk) begin
    $fwrite(trace, "G %0d %b %b %b %b %b\n",
            cfg_cycle, cfg_rst_n, cfg_in_valid, cfg_in_data, cfg_out_valid, cfg_out_data);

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

    if (cfg_cycle >= cfg_x_cycles + cfg_reset_cycles) begin
      ring_line = cfg_cycle - cfg_x_cycles - cfg_reset_cycles;
      if (ring_line < ring_count) begin
        {cfg_in_valid, cfg_in_data} = ring[ring_line];
      end
      else begin
        cfg_in_valid = 1'b0;
        cfg_in_data  = 8'd0;
        ring_done    = 1'b1;
      end
    end

    cfg_cycle = cfg_cycle + 1;
  end

endmodule
