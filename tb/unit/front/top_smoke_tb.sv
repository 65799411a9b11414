// ----------------------------------------------------------------------
// top_smoke_tb.sv    Smoke simulation of the whole block
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module top_smoke_tb;

  localparam int MAX_BEATS   = 256;
  localparam int MAX_RESULTS = 256;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         pt_valid = 1'b0;
  logic         pt_ready;
  logic         pt_sof = 1'b0;
  logic [63:0]  pt_data = '0;
  logic         hom_valid;
  logic         hom_ready = 1'b1;
  logic [263:0] hom_data;
  logic         cfg_out_valid;
  logic [7:0]   cfg_out_data;
  logic [15:0]  scan_out;

  always #0.5 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  mhe u_mhe (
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
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (8'h00),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [64:0]  beats [MAX_BEATS];
  logic [263:0] expect_word [MAX_RESULTS];
  int           beat_count;
  int           result_count;
  string        vector_dir;

  logic [31:0]  sizes [2];

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/front/top";
    $readmemh({vector_dir, "/sizes.hex"}, sizes);
    $readmemh({vector_dir, "/beats.hex"}, beats);
    $readmemh({vector_dir, "/expect.hex"}, expect_word);
    beat_count   = int'(sizes[0]);
    result_count = int'(sizes[1]);
  end

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  int errors = 0;
  int received = 0;
  int first_beat_cycle = -1;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && (hom_valid === 1'bx || pt_ready === 1'bx)) begin
      errors++;
      if (errors <= 10) $display("ERROR cycle %0d: unknown control output", cycle);
    end
    if (hom_valid === 1'b1 && hom_ready) begin
      if (received >= result_count || hom_data !== expect_word[received]) begin
        errors++;
        if (errors <= 10) $display("ERROR result %0d: %h, expected %h", received, hom_data, expect_word[received]);
      end
      received++;
    end
    if (pt_valid && pt_ready && first_beat_cycle < 0) first_beat_cycle = cycle;
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  initial begin
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (10) @(posedge core_clk);

    for (int i = 0; i < beat_count; i++) begin
      @(negedge core_clk);
      pt_valid = 1'b1;
      pt_sof   = beats[i][64];
      pt_data  = beats[i][63:0];
      #0.1;
      while (pt_ready !== 1'b1) begin
        @(negedge core_clk);
        #0.1;
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    pt_valid = 1'b0;

    while (received < result_count && cycle < 400000) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    $display("beats %0d results %0d of %0d cycles %0d errors %0d", beat_count, received, result_count,
             cycle - first_beat_cycle, errors);
    if (errors == 0 && received == result_count) $display("PASS top smoke");
    else                                         $display("FAIL top smoke");
    $finish;
  end

endmodule
