diff --git a/tb/eco_trial_tb.sv b/tb/eco_trial_tb.sv
new file mode 100644
index 0000000..ad25eec
--- /dev/null
+++ b/tb/eco_trial_tb.sv
@@ -0,0 +1,622 @@
+// ----------------------------------------------------------------------
+// eco_trial_tb.sv    Directed testbench of the trial ECO
+// ----------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module eco_trial_tb;
+
+  // ----------------------------------------------------------------------
+  // Sizes and constants
+  // ----------------------------------------------------------------------
+
+  localparam int MAX_BEATS    = 8192;
+  localparam int MAX_RESULTS  = 2048;
+  localparam int MAX_FRAMES   = 16;
+  localparam int FRAME_WORDS  = 6;
+  localparam int PARAM_WORDS  = 2 + MAX_FRAMES * FRAME_WORDS;
+  localparam int VERTICES     = 117;
+  localparam int COUNT_BEATS  = 24;
+  localparam int RESULTS      = 8;
+  localparam int ERROR_LIMIT  = 12;
+  localparam int T_MIN        = 8;
+  localparam int STATUS_WAIT  = 30;
+  localparam int CORE_RST_MIN = 32;
+  localparam int CFG_RST_MIN  = 8;
+
+  localparam logic [7:0] NODE       = 8'h21;
+  localparam logic [7:0] CMD_WRITE  = 8'h01;
+  localparam logic [7:0] CMD_READ   = 8'h02;
+  localparam logic [7:0] REG_ERRORS = 8'h96;
+
+  localparam logic [7:0] ERR_COUNT  = 8'h08;
+  localparam logic [7:0] ERR_SOF    = 8'h10;
+
+  // Frame 0 of this case has pairs, no commit and no error of its own
+  localparam string CASE = "resets";
+
+  // ----------------------------------------------------------------------
+  // Device under test
+  // ----------------------------------------------------------------------
+
+  logic         core_clk      = 1'b0;
+  logic         cfg_clk       = 1'b0;
+  logic         core_rst_n    = 1'b0;
+  logic         cfg_rst_n     = 1'b0;
+  logic         pt_valid      = 1'b0;
+  logic         pt_ready;
+  logic         pt_sof        = 1'b0;
+  logic [63:0]  pt_data       = '0;
+  logic         hom_valid;
+  logic         hom_ready     = 1'b1;
+  logic [263:0] hom_data;
+  logic         cfg_in_valid  = 1'b0;
+  logic [7:0]   cfg_in_data   = '0;
+  logic         cfg_out_valid;
+  logic [7:0]   cfg_out_data;
+  logic         scan_en       = 1'b0;
+  logic [15:0]  scan_in       = '0;
+  logic [15:0]  scan_out;
+
+  mhe dut (
+    .core_clk      (core_clk),
+    .cfg_clk       (cfg_clk),
+    .core_rst_n    (core_rst_n),
+    .cfg_rst_n     (cfg_rst_n),
+    .pt_valid      (pt_valid),
+    .pt_ready      (pt_ready),
+    .pt_sof        (pt_sof),
+    .pt_data       (pt_data),
+    .hom_valid     (hom_valid),
+    .hom_ready     (hom_ready),
+    .hom_data      (hom_data),
+    .cfg_in_valid  (cfg_in_valid),
+    .cfg_in_data   (cfg_in_data),
+    .cfg_out_valid (cfg_out_valid),
+    .cfg_out_data  (cfg_out_data),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  // ----------------------------------------------------------------------
+  // Clocks
+  // ----------------------------------------------------------------------
+
+  real core_period = 1.111;
+  real core_high   = 0.555;
+  real core_low    = 0.556;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", core_period))
+      core_period = 1.111;
+    core_high = $floor(core_period * 500.0) / 1000.0;
+    core_low  = core_period - core_high;
+    forever begin
+      #(core_low) core_clk = 1'b1;
+      #(core_high) core_clk = 1'b0;
+    end
+  end
+
+  // The ring clock starts off the core grid so that edges rarely coincide
+  initial begin
+    #1.3;
+    forever begin
+      #2.5 cfg_clk = 1'b1;
+      #2.5 cfg_clk = 1'b0;
+    end
+  end
+
+  // ----------------------------------------------------------------------
+  // Random numbers
+  // ----------------------------------------------------------------------
+
+  int unsigned rng_state = 32'h2545F491;
+
+  function automatic int unsigned random32();
+    rng_state = rng_state ^ (rng_state << 13);
+    rng_state = rng_state ^ (rng_state >> 17);
+    rng_state = rng_state ^ (rng_state << 5);
+    return rng_state;
+  endfunction
+
+  function automatic bit chance(int percent);
+    return int'(random32() % 100) < percent;
+  endfunction
+
+  // ----------------------------------------------------------------------
+  // Failure reporting
+  // ----------------------------------------------------------------------
+
+  longint core_cycle = 0;
+  int     errors     = 0;
+
+  always @(posedge core_clk)
+    core_cycle <= core_cycle + 1;
+
+  function automatic void fail(string message);
+    errors = errors + 1;
+    if (errors <= ERROR_LIMIT)
+      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
+  endfunction
+
+  task automatic finish_bench();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end
+    else begin
+      $display("BENCH FAIL: %0d mismatches", errors);
+      $error("bench failed with %0d mismatches", errors);
+    end
+    $finish;
+  endtask
+
+  always @(posedge core_clk)
+    if (errors >= ERROR_LIMIT)
+      finish_bench();
+
+  // ----------------------------------------------------------------------
+  // Vectors
+  // ----------------------------------------------------------------------
+
+  string test_name = "count_sof";
+  int    seed      = 1;
+
+  logic [64:0]  beat_mem   [0:MAX_BEATS-1];
+  logic [263:0] expect_mem [0:MAX_RESULTS-1];
+  logic [31:0]  param_mem  [0:PARAM_WORDS-1];
+
+  int         frame_total  = 0;
+  int         frame_first  [MAX_FRAMES];
+  int         frame_end    [MAX_FRAMES];
+  logic [7:0] frame_events [MAX_FRAMES];
+  int         frame_contrib[MAX_FRAMES];
+
+  task automatic load_vectors();
+    string case_dir;
+    int    position;
+    for (int i = 0; i < PARAM_WORDS; i++)
+      param_mem[i] = '0;
+    case_dir = {"tests/cases/", CASE};
+    $readmemh({case_dir, "/beats.hex"}, beat_mem);
+    $readmemh({case_dir, "/expect.hex"}, expect_mem);
+    $readmemh({case_dir, "/params.hex"}, param_mem);
+    frame_total = int'(param_mem[0]);
+    if (frame_total < 1 || frame_total > MAX_FRAMES || int'(param_mem[1]) < 1) begin
+      fail($sformatf("unreadable vectors in %s", case_dir));
+      finish_bench();
+    end
+    position = 0;
+    for (int f = 0; f < MAX_FRAMES; f++) begin
+      frame_first[f]   = position;
+      frame_end[f]     = position;
+      frame_events[f]  = '0;
+      frame_contrib[f] = 1;
+      if (f < frame_total) begin
+        frame_end[f]     = position + int'(param_mem[2 + FRAME_WORDS * f]);
+        frame_events[f]  = param_mem[3 + FRAME_WORDS * f][7:0];
+        frame_contrib[f] = int'(param_mem[5 + FRAME_WORDS * f]);
+        position         = frame_end[f];
+      end
+    end
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Reset views
+  // ----------------------------------------------------------------------
+
+  // Two-flop pictures of the synchronized resets: bit 1 is the logic's reset
+  logic [1:0] core_rst_view   = 2'b00;
+  logic [1:0] cfg_rst_view    = 2'b00;
+  bit         core_reset_seen = 1'b0;
+  bit         cfg_reset_seen  = 1'b0;
+
+  always @(posedge core_clk) begin
+    core_rst_view <= {core_rst_view[0], !core_rst_n};
+    if (core_rst_view[1])
+      core_reset_seen <= 1'b1;
+  end
+
+  always @(posedge cfg_clk) begin
+    cfg_rst_view <= {cfg_rst_view[0], !cfg_rst_n};
+    if (cfg_rst_view[1])
+      cfg_reset_seen <= 1'b1;
+  end
+
+  wire core_in_reset = core_rst_view[1];
+  wire cfg_in_reset  = cfg_rst_view[1];
+
+  // ----------------------------------------------------------------------
+  // Point input
+  // ----------------------------------------------------------------------
+
+  int          beat_next        = 0;
+  int          beat_stop        = 0;
+  int          beat_gap_percent = 0;
+  bit          offering         = 1'b0;
+  int          offer_index      = 0;
+  logic        offer_sof        = 1'b0;
+  logic [63:0] offer_data       = '0;
+  bit          stray_request    = 1'b0;
+  logic [63:0] stray_data       = '0;
+  int          strays_taken     = 0;
+  int          last_taken       = -1;
+
+  // Frame parse as the interface defines it, for the pt_ready rules
+  bit     shadow_in_frame = 1'b0;
+  int     shadow_position = 0;
+  int     shadow_total    = 0;
+  bit     held            = 1'b0;
+  longint held_since      = 0;
+  longint held_minimum    = 0;
+
+  function automatic int frame_of_end(int index);
+    for (int f = 0; f < frame_total; f++)
+      if (frame_end[f] == index + 1)
+        return f;
+    return -1;
+  endfunction
+
+  always @(posedge core_clk) begin
+    bit accepted;
+    int frame;
+    accepted = (pt_valid === 1'b1) && (pt_ready === 1'b1);
+
+    if (core_in_reset) begin
+      shadow_in_frame = 1'b0;
+      held            = 1'b0;
+    end
+    else if (core_reset_seen) begin
+      if (held) begin
+        if (pt_ready === 1'b1) begin
+          if (core_cycle - held_since < held_minimum)
+            fail($sformatf("pt_ready rose %0d cycles after a frame's last beat, before its passes can have ended (%0d)",
+                           core_cycle - held_since, held_minimum));
+          held = 1'b0;
+        end
+        else if (pt_ready !== 1'b0) begin
+          fail("pt_ready unknown while a frame is held");
+        end
+      end
+      else if (pt_ready !== 1'b1) begin
+        fail("pt_ready is low while no frame is held");
+      end
+
+      if (accepted) begin
+        if (offer_index < 0)
+          strays_taken = strays_taken + 1;
+        else
+          last_taken = offer_index;
+        if (!shadow_in_frame && offer_sof) begin
+          shadow_in_frame = 1'b1;
+          shadow_position = 0;
+          shadow_total    = 0;
+        end
+        if (shadow_in_frame) begin
+          if (shadow_position < COUNT_BEATS)
+            shadow_total = shadow_total + int'(offer_data[15:0]) + int'(offer_data[31:16])
+                                        + int'(offer_data[47:32]) + int'(offer_data[63:48]);
+          shadow_position = shadow_position + 1;
+          if (shadow_position >= COUNT_BEATS && shadow_position == COUNT_BEATS + shadow_total) begin
+            shadow_in_frame = 1'b0;
+            held            = 1'b1;
+            held_since      = core_cycle;
+            frame           = offer_index < 0 ? -1 : frame_of_end(offer_index);
+            held_minimum    = frame < 0 ? 1 : longint'(frame_contrib[frame]) * T_MIN;
+          end
+        end
+        offering = 1'b0;
+      end
+    end
+
+    // Offer from the cycle the logic leaves reset, drop the offer when it enters
+    if (core_rst_view[0]) begin
+      offering = 1'b0;
+    end
+    else if (!offering) begin
+      if (stray_request) begin
+        offering      = 1'b1;
+        offer_index   = -1;
+        offer_sof     = 1'b0;
+        offer_data    = stray_data;
+        stray_request = 1'b0;
+      end
+      else if (beat_next < beat_stop && !chance(beat_gap_percent)) begin
+        offering    = 1'b1;
+        offer_index = beat_next;
+        offer_sof   = beat_mem[beat_next][64];
+        offer_data  = beat_mem[beat_next][63:0];
+        beat_next   = beat_next + 1;
+      end
+    end
+    pt_valid <= offering;
+    pt_sof   <= offering ? offer_sof : 1'b0;
+    pt_data  <= offering ? offer_data : 64'h0;
+  end
+
+  // ----------------------------------------------------------------------
+  // Homography output
+  // ----------------------------------------------------------------------
+
+  int           result_next      = 0;
+  int           result_end       = 0;
+  logic [7:0]   err_known        = '0;
+  logic [7:0]   err_allowed      = '0;
+
+  function automatic string fields(logic [263:0] word);
+    string text;
+    text = $sformatf("vertex %0d:", word[263:256]);
+    for (int k = 0; k < 8; k++)
+      text = {text, $sformatf(" %08h", word[32*k +: 32])};
+    return text;
+  endfunction
+
+  // hom_ready stays high, so every offered result is taken on its first edge
+  always @(posedge core_clk) begin
+    if (!core_in_reset && core_reset_seen) begin
+      if (hom_valid === 1'b1) begin
+        if (result_next >= result_end) begin
+          fail($sformatf("unexpected result %s", fields(hom_data)));
+        end
+        else begin
+          if (hom_data !== expect_mem[result_next])
+            fail($sformatf("result %0d of frame %0d differs\n  got      %s\n  expected %s",
+                           result_next % VERTICES, result_next / VERTICES,
+                           fields(hom_data), fields(expect_mem[result_next])));
+          result_next = result_next + 1;
+        end
+      end
+      else if (hom_valid !== 1'b0) begin
+        fail("hom_valid unknown");
+      end
+    end
+  end
+
+  // ----------------------------------------------------------------------
+  // Configuration ring
+  // ----------------------------------------------------------------------
+
+  logic [8:0] ring_queue [$];
+  int         reads_issued     = 0;
+  int         replies_received = 0;
+  logic [7:0] reply_log [int];
+
+  always @(posedge cfg_clk) begin
+    logic [8:0] entry;
+    if (ring_queue.size() > 0 && !cfg_rst_view[0]) begin
+      entry = ring_queue.pop_front();
+      cfg_in_valid <= entry[8];
+      cfg_in_data  <= entry[7:0];
+    end
+    else begin
+      cfg_in_valid <= 1'b0;
+    end
+  end
+
+  // Every beat leaves one cycle later, and byte 3 of a read to this node carries the register
+  bit         last_in_valid = 1'b0;
+  logic [7:0] last_in_data  = '0;
+  bit         last_reply    = 1'b0;
+  bit         last_rst      = 1'b0;
+  bit         last_framed   = 1'b0;
+  int         ring_position = 0;
+  logic [7:0] packet [4];
+
+  always @(posedge cfg_clk) begin
+    bit expected_valid;
+    bit reply;
+    expected_valid = last_in_valid && !last_rst && !cfg_in_reset;
+    if (cfg_reset_seen && !cfg_in_reset) begin
+      if (cfg_out_valid !== expected_valid) begin
+        fail($sformatf("cfg_out_valid is %b, expected %b", cfg_out_valid, expected_valid));
+      end
+      else if (expected_valid) begin
+        if (last_reply) begin
+          reply_log[replies_received] = cfg_out_data;
+          replies_received = replies_received + 1;
+        end
+        else if (cfg_out_data !== last_in_data) begin
+          fail($sformatf("ring byte %02h left as %02h", last_in_data, cfg_out_data));
+        end
+      end
+    end
+
+    reply = 1'b0;
+    if (cfg_in_valid && !cfg_in_reset) begin
+      ring_position = last_framed ? (ring_position + 1) % 4 : 0;
+      packet[ring_position] = cfg_in_data;
+      reply = ring_position == 3 && packet[0] == NODE && packet[1] == CMD_READ;
+      last_framed = 1'b1;
+    end
+    else begin
+      last_framed = 1'b0;
+    end
+    last_in_valid = cfg_in_valid;
+    last_in_data  = cfg_in_data;
+    last_reply    = reply;
+    last_rst      = cfg_in_reset;
+  end
+
+  task automatic ring_push(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3);
+    ring_queue.push_back({1'b1, b0});
+    ring_queue.push_back({1'b1, b1});
+    ring_queue.push_back({1'b1, b2});
+    ring_queue.push_back({1'b1, b3});
+  endtask
+
+  task automatic ring_drain();
+    while (!(ring_queue.size() == 0))
+      @(posedge cfg_clk);
+    repeat (3) @(posedge cfg_clk);
+  endtask
+
+  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
+    int ticket;
+    ticket       = reads_issued;
+    reads_issued = reads_issued + 1;
+    ring_push(NODE, CMD_READ, address, 8'h5A);
+    while (!(replies_received > ticket))
+      @(posedge cfg_clk);
+    value = reply_log[ticket];
+  endtask
+
+  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
+    ring_push(NODE, CMD_WRITE, address, data);
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Status
+  // ----------------------------------------------------------------------
+
+  task automatic check_status(input string where);
+    logic [7:0] value;
+    repeat (STATUS_WAIT) @(posedge cfg_clk);
+    ring_read(REG_ERRORS, value);
+    if ((value & err_known) != err_known || (value & ~(err_known | err_allowed)) != 0)
+      fail($sformatf("%s: ERRORS reads %02h, expected %02h with %02h allowed", where, value, err_known, err_allowed));
+  endtask
+
+  task automatic clear_errors(input logic [7:0] bits);
+    ring_write(REG_ERRORS, bits);
+    err_known   = err_known & ~bits;
+    err_allowed = err_allowed & ~bits;
+    ring_drain();
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Frame control
+  // ----------------------------------------------------------------------
+
+  task automatic send_frames(input int first, input int last);
+    @(negedge core_clk);
+    for (int f = first; f <= last; f++)
+      err_allowed = err_allowed | frame_events[f];
+    beat_stop = frame_end[last];
+  endtask
+
+  task automatic send_until(input int index);
+    @(negedge core_clk);
+    beat_stop = index;
+  endtask
+
+  task automatic wait_results(input int count);
+    while (!(result_next >= count))
+      @(posedge core_clk);
+  endtask
+
+  task automatic inject_stray(input logic [63:0] data);
+    @(negedge core_clk);
+    stray_data    = data;
+    stray_request = 1'b1;
+  endtask
+
+  task automatic wait_core_out_of_reset();
+    while (!(!core_rst_view[0] && !core_rst_view[1] && core_rst_n))
+      @(posedge core_clk);
+  endtask
+
+  task automatic wait_cfg_out_of_reset();
+    while (!(!cfg_rst_view[0] && !cfg_rst_view[1] && cfg_rst_n))
+      @(posedge cfg_clk);
+  endtask
+
+  // Both resets from time zero at their minimum lengths
+  task automatic initial_reset();
+    fork
+      begin
+        repeat (CORE_RST_MIN) @(posedge core_clk);
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+      begin
+        repeat (CFG_RST_MIN) @(posedge cfg_clk);
+        @(negedge cfg_clk);
+        cfg_rst_n = 1'b1;
+      end
+    join
+    wait_core_out_of_reset();
+    wait_cfg_out_of_reset();
+    repeat (4) @(posedge cfg_clk);
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Test
+  // ----------------------------------------------------------------------
+
+  // Beats of frame 0 that carry a misplaced pt_sof: the first and the last
+  // count beat after the frame start, then the first pair beat
+  localparam int SOF_BEATS [3] = '{1, COUNT_BEATS - 1, COUNT_BEATS};
+
+  // A stray beat and a pt_sof on a pair beat raise SOF alone, and a pt_sof on
+  // a count beat raises SOF and COUNT, though the counts stay within 1,024.
+  // The first results then show that every beat kept its place. The test
+  // stops there, since a whole frame would add minutes to a netlist run.
+  task automatic test_count_sof();
+    int beat;
+    logic [7:0] raised;
+    initial_reset();
+    beat_gap_percent = 10;
+    foreach (SOF_BEATS[i])
+      beat_mem[frame_first[0] + SOF_BEATS[i]][64] = 1'b1;
+
+    inject_stray(64'h0000_0003_0000_0001);
+    while (!(strays_taken == 1))
+      @(posedge core_clk);
+    err_known = ERR_SOF;
+    check_status("after a stray beat");
+    clear_errors(ERR_SOF);
+
+    foreach (SOF_BEATS[i]) begin
+      beat = frame_first[0] + SOF_BEATS[i];
+      send_until(beat + 1);
+      while (!(last_taken == beat))
+        @(posedge core_clk);
+      raised    = SOF_BEATS[i] < COUNT_BEATS ? ERR_SOF | ERR_COUNT : ERR_SOF;
+      err_known = raised;
+      check_status($sformatf("after a pt_sof on beat %0d of the frame", SOF_BEATS[i]));
+      clear_errors(raised);
+    end
+
+    send_frames(0, 0);
+    wait_results(RESULTS);
+    check_status($sformatf("after %0d results", RESULTS));
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Main sequence and watchdog
+  // ----------------------------------------------------------------------
+
+  longint watchdog_ns = 40000;
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "count_sof";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
+    if (rng_state == 0)
+      rng_state = 32'h1;
+    load_vectors();
+    result_end = VERTICES;
+    $display("test %s: frame 0 of case %s", test_name, CASE);
+
+    case (test_name)
+      "count_sof": test_count_sof();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+
+    if (result_next < RESULTS)
+      fail($sformatf("%0d of %0d results", result_next, RESULTS));
+    repeat (200) @(posedge core_clk);
+    finish_bench();
+  end
+
+  initial begin
+    #1;
+    #(watchdog_ns * 1ns);
+    fail($sformatf("watchdog: test %s still running after %0d ns, %0d of %0d results",
+                   test_name, watchdog_ns, result_next, result_end));
+    finish_bench();
+  end
+
+endmodule
