// ----------------------------------------------------------------------
// mhe_tb.sv    Self-checking top-level testbench of mhe
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module mhe_tb;

  // ----------------------------------------------------------------------
  // Sizes and constants
  // ----------------------------------------------------------------------

  localparam int MAX_BEATS    = 8192;
  localparam int MAX_RESULTS  = 2048;
  localparam int MAX_FRAMES   = 16;
  localparam int MAX_CONFIGS  = 8;
  localparam int FRAME_WORDS  = 6;
  localparam int PARAM_WORDS  = 2 + MAX_FRAMES * FRAME_WORDS;
  localparam int STAGING      = 141;
  localparam int VERTICES     = 117;
  localparam int ERROR_LIMIT  = 12;
  localparam int T_MIN        = 8;
  localparam int STATUS_WAIT  = 30;
  localparam int CORE_RST_MIN = 32;
  localparam int CFG_RST_MIN  = 8;

  localparam logic [7:0] NODE        = 8'h21;
  localparam logic [7:0] CMD_WRITE   = 8'h01;
  localparam logic [7:0] CMD_READ    = 8'h02;
  localparam logic [7:0] CMD_COMMIT  = 8'h03;
  localparam logic [7:0] REG_LAMBDA  = 8'h80;
  localparam logic [7:0] REG_CELL    = 8'h8C;
  localparam logic [7:0] REG_CONTROL = 8'h90;
  localparam logic [7:0] REG_COUNT   = 8'h94;
  localparam logic [7:0] REG_ERRORS  = 8'h96;

  localparam logic [7:0] UNLISTED [12] = '{8'h8D, 8'h8E, 8'h8F, 8'h91, 8'h92, 8'h93, 8'h97, 8'h98, 8'h9F, 8'hA0, 8'hC5, 8'hFF};

  localparam logic [7:0] ERR_SOF            = 8'h10;
  localparam logic [7:0] ERR_WRITE_REFUSED  = 8'h20;
  localparam logic [7:0] ERR_COMMIT_REFUSED = 8'h40;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic         core_clk      = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         pt_valid      = 1'b0;
  logic         pt_ready;
  logic         pt_sof        = 1'b0;
  logic [63:0]  pt_data       = '0;
  logic         hom_valid;
  logic         hom_ready     = 1'b0;
  logic [263:0] hom_data;
  logic         cfg_in_valid  = 1'b0;
  logic [7:0]   cfg_in_data   = '0;
  logic         cfg_out_valid;
  logic [7:0]   cfg_out_data;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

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

  real core_period = 1.111;
  real core_high   = 0.555;
  real core_low    = 0.556;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // The ring clock starts off the core grid so that edges rarely coincide
  initial begin
    #1.3;
    forever begin
      #2.5 cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  int unsigned rng_state = 32'h2545F491;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------------

  longint core_cycle = 0;
  int     errors     = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("bench failed with %0d mismatches", errors);
    end
    $finish;
  endtask

  always @(posedge core_clk)
    if (errors >= ERROR_LIMIT)
      finish_bench();

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  string test_name = "workload";
  string case_dir  = "";
  int    seed      = 1;

  logic [64:0]  beat_mem   [0:MAX_BEATS-1];
  logic [263:0] expect_mem [0:MAX_RESULTS-1];
  logic [31:0]  param_mem  [0:PARAM_WORDS-1];
  logic [7:0]   config_mem [0:MAX_CONFIGS*STAGING-1];

  int         frame_total  = 0;
  int         config_total = 0;
  int         frame_first  [MAX_FRAMES];
  int         frame_end    [MAX_FRAMES];
  logic [7:0] frame_events [MAX_FRAMES];
  int         frame_commit [MAX_FRAMES];
  int         frame_contrib[MAX_FRAMES];
  int         frame_stray  [MAX_FRAMES];

  task automatic load_vectors();
    int position;
    for (int i = 0; i < PARAM_WORDS; i++)
      param_mem[i] = '0;
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/beats.hex"}, beat_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/params.hex"}, param_mem);
    $readmemh({case_dir, "/config.hex"}, config_mem);
    frame_total  = int'(param_mem[0]);
    config_total = int'(param_mem[1]);
    if (frame_total < 1 || frame_total > MAX_FRAMES || config_total < 1 || config_total > MAX_CONFIGS) begin
      fail($sformatf("unreadable vectors in %s", case_dir));
      finish_bench();
    end
    position = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_first[f]   = position;
      frame_end[f]     = position;
      frame_events[f]  = '0;
      frame_commit[f]  = 0;
      frame_contrib[f] = 1;
      frame_stray[f]   = 0;
      if (f < frame_total) begin
        frame_end[f]     = position + int'(param_mem[2 + FRAME_WORDS * f]);
        frame_events[f]  = param_mem[3 + FRAME_WORDS * f][7:0];
        frame_commit[f]  = int'(param_mem[4 + FRAME_WORDS * f]);
        frame_contrib[f] = int'(param_mem[5 + FRAME_WORDS * f]);
        frame_stray[f]   = int'(param_mem[6 + FRAME_WORDS * f]);
        position         = frame_end[f];
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset views
  // ----------------------------------------------------------------------

  // Two-flop pictures of the synchronized resets: bit 1 is the logic's reset
  logic [1:0] core_rst_view     = 2'b00;
  logic [1:0] cfg_rst_view      = 2'b00;
  logic [1:0] core_rst_cfg_view = 2'b00;
  bit         core_reset_seen   = 1'b0;
  bit         cfg_reset_seen    = 1'b0;

  always @(posedge core_clk) begin
    core_rst_view <= {core_rst_view[0], !core_rst_n};
    if (core_rst_view[1])
      core_reset_seen <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_view      <= {cfg_rst_view[0], !cfg_rst_n};
    core_rst_cfg_view <= {core_rst_cfg_view[0], !core_rst_n};
    if (cfg_rst_view[1])
      cfg_reset_seen <= 1'b1;
  end

  wire core_in_reset = core_rst_view[1];
  wire cfg_in_reset  = cfg_rst_view[1];

  // Ports stay quiet from the edge the logic enters reset
  always @(negedge core_clk) begin
    if (core_in_reset) begin
      if (pt_ready !== 1'b0)
        fail("pt_ready is not low while the core is in reset");
      if (hom_valid !== 1'b0)
        fail("hom_valid is not low while the core is in reset");
    end
  end

  always @(negedge cfg_clk)
    if (cfg_in_reset && cfg_out_valid !== 1'b0)
      fail("cfg_out_valid is not low while the ring is in reset");

  // ----------------------------------------------------------------------
  // Point input
  // ----------------------------------------------------------------------

  int          beat_next        = 0;
  int          beat_stop        = 0;
  int          beat_gap_percent = 0;
  bit          offering         = 1'b0;
  int          offer_index      = 0;
  logic        offer_sof        = 1'b0;
  logic [63:0] offer_data       = '0;
  bit          stray_request    = 1'b0;
  logic [63:0] stray_data       = '0;
  int          strays_taken     = 0;
  int          last_taken       = -1;
  longint      first_beat_cycle = -1;
  bit          frame_in     [MAX_FRAMES];
  bit          frame_done   [MAX_FRAMES];
  bit          frame_dropped[MAX_FRAMES];

  // Frame parse as the interface defines it, for the pt_ready rules
  bit     shadow_in_frame  = 1'b0;
  int     shadow_position  = 0;
  int     shadow_total     = 0;
  bit     held             = 1'b0;
  longint held_since       = 0;
  longint held_minimum     = 0;

  function automatic int frame_of_end(int index);
    for (int f = 0; f < frame_total; f++)
      if (frame_end[f] == index + 1)
        return f;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    bit   accepted;
    int   frame;
    accepted = (pt_valid === 1'b1) && (pt_ready === 1'b1);

    if (core_in_reset) begin
      shadow_in_frame = 1'b0;
      held            = 1'b0;
    end
    else if (core_reset_seen) begin
      if (held) begin
        if (pt_ready === 1'b1) begin
          if (core_cycle - held_since < held_minimum)
            fail($sformatf("pt_ready rose %0d cycles after a frame's last beat, before its passes can have ended (%0d)",
                           core_cycle - held_since, held_minimum));
          held = 1'b0;
        end
        else if (pt_ready !== 1'b0) begin
          fail("pt_ready unknown while a frame is held");
        end
      end
      else if (pt_ready !== 1'b1) begin
        fail("pt_ready is low while no frame is held");
      end

      if (accepted) begin
        if (first_beat_cycle < 0)
          first_beat_cycle = core_cycle;
        if (offer_index < 0)
          strays_taken = strays_taken + 1;
        else
          last_taken = offer_index;
        if (!shadow_in_frame && offer_sof) begin
          shadow_in_frame = 1'b1;
          shadow_position = 0;
          shadow_total    = 0;
        end
        if (shadow_in_frame) begin
          if (shadow_position < 24)
            shadow_total = shadow_total + int'(offer_data[15:0]) + int'(offer_data[31:16])
                                        + int'(offer_data[47:32]) + int'(offer_data[63:48]);
          shadow_position = shadow_position + 1;
          if (shadow_position >= 24 && shadow_position == 24 + shadow_total) begin
            shadow_in_frame = 1'b0;
            held            = 1'b1;
            held_since      = core_cycle;
            frame           = offer_index < 0 ? -1 : frame_of_end(offer_index);
            held_minimum    = frame < 0 ? 1 : longint'(frame_contrib[frame]) * T_MIN;
          end
        end
        if (offer_index >= 0) begin
          frame = frame_of_end(offer_index);
          if (frame >= 0)
            frame_in[frame] = 1'b1;
        end
        offering = 1'b0;
      end
    end

    // Offer from the cycle the logic leaves reset, drop the offer when it enters
    if (core_rst_view[0]) begin
      offering = 1'b0;
    end
    else if (!offering) begin
      if (stray_request) begin
        offering      = 1'b1;
        offer_index   = -1;
        offer_sof     = 1'b0;
        offer_data    = stray_data;
        stray_request = 1'b0;
      end
      else if (beat_next < beat_stop && !chance(beat_gap_percent)) begin
        offering    = 1'b1;
        offer_index = beat_next;
        offer_sof   = beat_mem[beat_next][64];
        offer_data  = beat_mem[beat_next][63:0];
        beat_next   = beat_next + 1;
      end
    end
    pt_valid <= offering;
    pt_sof   <= offering ? offer_sof : 1'b0;
    pt_data  <= offering ? offer_data : 64'h0;
  end

  // ----------------------------------------------------------------------
  // Homography output
  // ----------------------------------------------------------------------

  int           result_next       = 0;
  int           result_end        = 0;
  int           frames_completed  = 0;
  longint       result_cycle [MAX_RESULTS];
  int           hom_mode          = 0;
  int           hom_percent       = 100;
  bit           previous_valid    = 1'b0;
  bit           previous_ready    = 1'b0;
  logic [263:0] previous_data     = '0;
  logic [7:0]   err_known         = '0;
  logic [7:0]   err_allowed       = '0;

  function automatic string fields(logic [263:0] word);
    string text;
    text = $sformatf("vertex %0d:", word[263:256]);
    for (int k = 0; k < 8; k++)
      text = {text, $sformatf(" %08h", word[32*k +: 32])};
    return text;
  endfunction

  always @(posedge core_clk) begin
    logic [7:0] exponent;
    int         frame;
    if (!core_in_reset && core_reset_seen) begin
      if (previous_valid && !previous_ready) begin
        if (hom_valid !== 1'b1)
          fail("hom_valid fell without a transfer");
        else if (hom_data !== previous_data)
          fail("hom_data changed while hom_valid was high and hom_ready low");
      end
      if (hom_valid === 1'b1 && hom_ready === 1'b1) begin
        for (int k = 0; k < 8; k++) begin
          exponent = hom_data[32*k+23 +: 8];
          if (exponent == 8'hFF || (exponent == 8'h00 && hom_data[32*k +: 23] != 0))
            fail($sformatf("result field %0d is not a finite normal number or zero: %s", k, fields(hom_data)));
        end
        if (result_next >= result_end) begin
          fail($sformatf("unexpected result %s", fields(hom_data)));
        end
        else begin
          if (hom_data !== expect_mem[result_next])
            fail($sformatf("result %0d of frame %0d differs\n  got      %s\n  expected %s",
                           result_next % VERTICES, result_next / VERTICES,
                           fields(hom_data), fields(expect_mem[result_next])));
          result_cycle[result_next] = core_cycle;
          result_next = result_next + 1;
          if (result_next % VERTICES == 0) begin
            frame = result_next / VERTICES - 1;
            frame_done[frame] = 1'b1;
            frames_completed  = frames_completed + 1;
            err_known         = err_known | frame_events[frame];
          end
        end
      end
    end
    previous_valid = hom_valid === 1'b1;
    previous_ready = hom_ready === 1'b1;
    previous_data  = hom_data;
  end

  always @(posedge core_clk) begin
    case (hom_mode)
      0:       hom_ready <= 1'b1;
      1:       hom_ready <= chance(hom_percent);
      default: ;
    endcase
  end

  // ----------------------------------------------------------------------
  // Configuration ring
  // ----------------------------------------------------------------------

  logic [8:0]  ring_queue [$];
  bit          ring_send_in_reset = 1'b0;
  int          reads_issued       = 0;
  int          replies_received   = 0;
  logic [7:0]  reply_log [int];
  logic [7:0]  stage [STAGING];

  always @(posedge cfg_clk) begin
    logic [8:0] entry;
    if (ring_queue.size() > 0 && (!cfg_rst_view[0] || ring_send_in_reset)) begin
      entry = ring_queue.pop_front();
      cfg_in_valid <= entry[8];
      cfg_in_data  <= entry[7:0];
    end
    else begin
      cfg_in_valid <= 1'b0;
    end
  end

  // Every beat leaves one cycle later, and byte 3 of a read to this node carries the register
  bit         last_in_valid = 1'b0;
  logic [7:0] last_in_data  = '0;
  bit         last_reply    = 1'b0;
  bit         last_rst      = 1'b0;
  bit         last_framed   = 1'b0;
  int         ring_position = 0;
  logic [7:0] packet [4];

  always @(posedge cfg_clk) begin
    bit expected_valid;
    bit reply;
    expected_valid = last_in_valid && !last_rst && !cfg_in_reset;
    if (cfg_reset_seen && !cfg_in_reset) begin
      if (cfg_out_valid !== expected_valid) begin
        fail($sformatf("cfg_out_valid is %b, expected %b", cfg_out_valid, expected_valid));
      end
      else if (expected_valid) begin
        if (last_reply) begin
          reply_log[replies_received] = cfg_out_data;
          replies_received = replies_received + 1;
        end
        else if (cfg_out_data !== last_in_data) begin
          fail($sformatf("ring byte %02h left as %02h", last_in_data, cfg_out_data));
        end
      end
    end

    reply = 1'b0;
    if (cfg_in_valid && !cfg_in_reset) begin
      ring_position = last_framed ? (ring_position + 1) % 4 : 0;
      packet[ring_position] = cfg_in_data;
      reply = ring_position == 3 && packet[0] == NODE && packet[1] == CMD_READ;
      last_framed = 1'b1;
    end
    else begin
      last_framed = 1'b0;
    end
    last_in_valid = cfg_in_valid;
    last_in_data  = cfg_in_data;
    last_reply    = reply;
    last_rst      = cfg_in_reset;
  end

  task automatic ring_push(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3);
    ring_queue.push_back({1'b1, b0});
    ring_queue.push_back({1'b1, b1});
    ring_queue.push_back({1'b1, b2});
    ring_queue.push_back({1'b1, b3});
  endtask

  task automatic ring_gap();
    ring_queue.push_back(9'h000);
  endtask

  task automatic ring_drain();
    while (!(ring_queue.size() == 0))
      @(posedge cfg_clk);
    repeat (3) @(posedge cfg_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    int ticket;
    ticket       = reads_issued;
    reads_issued = reads_issued + 1;
    ring_push(NODE, CMD_READ, address, 8'h5A);
    while (!(replies_received > ticket))
      @(posedge cfg_clk);
    value = reply_log[ticket];
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask,
                            input string what);
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %02h, expected %02h (mask %02h)", what, address, value, expected, mask));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data, input bit refused = 1'b0);
    ring_push(NODE, CMD_WRITE, address, data);
    if (!refused && int'(address) < STAGING)
      stage[address] = address == REG_CELL ? data & 8'h03 : data;
  endtask

  task automatic ring_commit();
    ring_push(NODE, CMD_COMMIT, 8'h00, 8'h00);
  endtask

  function automatic logic [7:0] staging_reset(int address);
    return config_mem[address];
  endfunction

  task automatic check_staging(input string what);
    for (int a = 0; a < STAGING; a++)
      ring_check(a[7:0], stage[a], 8'hFF, what);
  endtask

  task automatic wait_commit_done();
    logic [7:0] value;
    for (int poll = 0; poll < 4000; poll++) begin
      ring_read(REG_CONTROL, value);
      if (value[7:2] != 0)
        fail($sformatf("CONTROL reads %02h", value));
      if (!value[0])
        return;
    end
    fail("commit still pending after 4,000 polls");
  endtask

  task automatic apply_config(input int index);
    wait_commit_done();
    for (int a = 0; a < STAGING; a++)
      if (stage[a] != config_mem[index * STAGING + a])
        ring_write(a[7:0], config_mem[index * STAGING + a]);
    ring_commit();
  endtask

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  task automatic check_status(input string where);
    logic [7:0] value;
    logic [7:0] low;
    logic [7:0] high;
    repeat (STATUS_WAIT) @(posedge cfg_clk);
    ring_read(REG_ERRORS, value);
    if ((value & err_known) != err_known || (value & ~(err_known | err_allowed)) != 0)
      fail($sformatf("%s: ERRORS reads %02h, expected %02h with %02h allowed", where, value, err_known, err_allowed));
    ring_read(REG_COUNT, low);
    ring_read(REG_COUNT + 8'd1, high);
    if ({high, low} != frames_completed[15:0])
      fail($sformatf("%s: FRAME_COUNT reads %0d, expected %0d", where, {high, low}, frames_completed));
  endtask

  task automatic clear_errors(input logic [7:0] bits);
    ring_write(REG_ERRORS, bits);
    err_known   = err_known & ~bits;
    err_allowed = err_allowed & ~bits;
    ring_drain();
  endtask

  // ----------------------------------------------------------------------
  // Frame control
  // ----------------------------------------------------------------------

  task automatic send_frames(input int first, input int last);
    @(negedge core_clk);
    for (int f = first; f <= last; f++)
      err_allowed = err_allowed | frame_events[f];
    beat_stop = frame_end[last];
  endtask

  task automatic send_until(input int index);
    @(negedge core_clk);
    beat_stop = index;
  endtask

  task automatic wait_frame(input int frame);
    while (!(frame_done[frame]))
      @(posedge core_clk);
  endtask

  task automatic wait_frame_in(input int frame);
    while (!(frame_in[frame]))
      @(posedge core_clk);
  endtask

  // Hold a result at the port so that a reset meets hom_valid high
  task automatic hold_result();
    hom_mode = 2;
    @(negedge core_clk);
    hom_ready <= 1'b0;
    while (!(hom_valid === 1'b1))
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_results(input int count);
    while (!(result_next >= count))
      @(posedge core_clk);
  endtask

  // Forget frames that a core reset discards and continue with another
  task automatic restart_at(input int frame);
    @(negedge core_clk);
    for (int f = 0; f < frame; f++)
      if (!frame_done[f])
        frame_dropped[f] = 1'b1;
    result_next      = VERTICES * frame;
    beat_next        = frame_first[frame];
    beat_stop        = frame_first[frame];
    frames_completed = 0;
  endtask

  task automatic inject_stray(input logic [63:0] data);
    @(negedge core_clk);
    stray_data    = data;
    stray_request = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (!(!core_rst_view[0] && !core_rst_view[1] && core_rst_n))
      @(posedge core_clk);
  endtask

  task automatic wait_cfg_out_of_reset();
    while (!(!cfg_rst_view[0] && !cfg_rst_view[1] && cfg_rst_n))
      @(posedge cfg_clk);
  endtask

  // Staging returns to reset values after a ring reset
  task automatic stage_to_reset();
    for (int a = 0; a < STAGING; a++)
      stage[a] = staging_reset(a);
  endtask

  // Both resets from time zero at their minimum lengths
  task automatic initial_reset(input int core_extra, input int cfg_extra);
    fork
      begin
        repeat (CORE_RST_MIN + core_extra) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RST_MIN + cfg_extra) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    wait_core_out_of_reset();
    wait_cfg_out_of_reset();
    repeat (4) @(posedge cfg_clk);
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  // Send frames one after the other, committing each frame's set while the previous one is processed
  task automatic run_back_to_back(input int first, input int last);
    for (int f = first; f <= last; f++) begin
      if (frame_commit[f] != 0) begin
        if (f > first)
          wait_frame_in(f - 1);
        apply_config(frame_commit[f] - 1);
        if (f == first)
          wait_commit_done();
      end
      send_frames(f, f);
    end
    wait_frame(last);
  endtask

  // Frame 0 is the throughput frame. Frame 1 has one pair per cell, so its
  // queue stays full and the interval between its results 1 to 116 is the solve.
  task automatic test_workload();
    longint interval;
    longint longest;
    initial_reset(0, 0);
    hom_mode = 0;
    run_back_to_back(0, 1);
    $display("FIGURE frame_cycles %0d", result_cycle[VERTICES - 1] - first_beat_cycle);

    longest = 0;
    for (int k = VERTICES + 2; k < 2 * VERTICES; k++) begin
      interval = result_cycle[k] - result_cycle[k - 1];
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE solve_cycles_max %0d", longest);
    check_status("after the workload frames");
  endtask

  // Back-pressure on both ports: long holds fill the queue, then single releases at varied delays
  task automatic hom_pattern(input int last);
    int delay;
    hom_mode = 2;
    while (!frame_done[last]) begin
      @(negedge core_clk);
      hom_ready <= 1'b0;
      repeat (random_range(2500, 5000)) @(negedge core_clk);
      for (int k = 0; k < 30 && !frame_done[last]; k++) begin
        while (!(hom_valid === 1'b1 || frame_done[last]))
          @(negedge core_clk);
        delay = k % 17;
        repeat (delay) @(negedge core_clk);
        hom_ready <= 1'b1;
        @(negedge core_clk);
        hom_ready <= 1'b0;
        @(negedge core_clk);
      end
      for (int n = 0; n < 2000 && !frame_done[last]; n++) begin
        @(negedge core_clk);
        hom_ready <= chance(50);
      end
      for (int burst = 0; burst < 6 && !frame_done[last]; burst++) begin
        @(negedge core_clk);
        hom_ready <= 1'b1;
        repeat (random_range(1, 1500)) @(negedge core_clk);
        hom_ready <= 1'b0;
        repeat (random_range(1, 1500)) @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    hom_ready <= 1'b1;
  endtask

  task automatic test_stalls();
    initial_reset(0, 0);
    beat_gap_percent = 30;
    fork
      hom_pattern(frame_total - 1);
    join_none
    run_back_to_back(0, frame_total - 1);
    check_status("after the back-pressure frames");
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] data;
    initial_reset(0, 0);
    hom_mode = 1;
    hom_percent = 80;

    // Reset values and unlisted addresses
    check_staging("reset value");
    ring_check(REG_CONTROL, 8'h00, 8'hFF, "CONTROL after reset");
    ring_check(REG_COUNT, 8'h00, 8'hFF, "FRAME_COUNT after reset");
    ring_check(REG_COUNT + 8'd1, 8'h00, 8'hFF, "FRAME_COUNT after reset");
    ring_check(REG_ERRORS, 8'h00, 8'hFF, "ERRORS after reset");
    foreach (UNLISTED[i])
      ring_check(UNLISTED[i], 8'h00, 8'hFF, "unlisted address");

    // Packets for other nodes pass unchanged, back to back with this node's
    ring_push(8'h22, CMD_READ, REG_LAMBDA, 8'h5A);
    ring_read(REG_LAMBDA + 8'd3, value);
    if (value !== 8'h3C)
      fail($sformatf("LAMBDA byte 3 reads %02h between foreign packets", value));
    ring_push(8'h20, CMD_WRITE, 8'h81, 8'h33);
    ring_write(8'h88, 8'h12);
    ring_push(8'h13, CMD_COMMIT, 8'h00, 8'h00);
    ring_push(8'h21, 8'h07, 8'h82, 8'h99);
    ring_push(8'h21, 8'h00, 8'h83, 8'h98);
    ring_push(8'hA1, CMD_READ, 8'h90, 8'h11);
    ring_check(8'h88, 8'h12, 8'hFF, "write between foreign packets");
    ring_check(8'h81, stage[8'h81], 8'hFF, "foreign write");
    ring_check(8'h82, stage[8'h82], 8'hFF, "unknown command");
    ring_check(8'h83, stage[8'h83], 8'hFF, "null command");
    ring_check(REG_CONTROL, 8'h00, 8'hFF, "foreign commit");

    // A partial packet is dropped at the gap
    ring_queue.push_back({1'b1, NODE});
    ring_queue.push_back({1'b1, CMD_WRITE});
    ring_queue.push_back({1'b1, 8'h84});
    ring_gap();
    ring_push(8'h55, CMD_READ, 8'h84, 8'h00);
    ring_check(8'h84, stage[8'h84], 8'hFF, "partial write");

    // Read-only and unlisted addresses ignore writes
    ring_write(REG_CONTROL, 8'hFF);
    ring_write(REG_COUNT, 8'h55);
    ring_write(8'h8D, 8'h77);
    ring_write(8'hA0, 8'h11);
    ring_check(REG_CONTROL, 8'h00, 8'hFF, "write to CONTROL");
    ring_check(REG_COUNT, 8'h00, 8'hFF, "write to FRAME_COUNT");
    ring_check(8'h8D, 8'h00, 8'hFF, "write to an unlisted address");
    ring_check(8'hA0, 8'h00, 8'hFF, "write to an unlisted address");
    ring_write(REG_CELL, 8'hFE);
    ring_check(REG_CELL, 8'h02, 8'hFF, "CELL_SIZE keeps bits 1:0");

    // Every staging byte written and read back
    for (int a = 0; a < STAGING; a++)
      ring_write(a[7:0], 8'(random32()));
    check_staging("random staging");

    // Frame 0 with the first set, a mid-frame commit of the second
    apply_config(frame_commit[0] - 1);
    wait_commit_done();
    send_frames(0, 0);
    wait_frame_in(0);
    for (int a = 0; a < STAGING; a++)
      if (stage[a] != config_mem[(frame_commit[1] - 1) * STAGING + a])
        ring_write(a[7:0], config_mem[(frame_commit[1] - 1) * STAGING + a]);
    ring_commit();
    ring_check(REG_CONTROL, 8'h01, 8'hFF, "commit pending during a frame");

    // Requests that meet a pending commit
    data = stage[REG_LAMBDA] ^ 8'h5A;
    ring_write(REG_LAMBDA, data, 1'b1);
    ring_check(REG_LAMBDA, stage[REG_LAMBDA], 8'hFF, "write during a pending commit");
    err_known = err_known | ERR_WRITE_REFUSED;
    check_status("write refused");
    ring_commit();
    err_known = err_known | ERR_COMMIT_REFUSED;
    check_status("commit refused");
    ring_write(REG_ERRORS, ERR_WRITE_REFUSED);
    err_known = err_known & ~ERR_WRITE_REFUSED;
    ring_check(REG_ERRORS, ERR_COMMIT_REFUSED, 8'hFF, "partial clear of ERRORS");
    ring_write(REG_ERRORS, 8'hC0);
    err_known = err_known & ~ERR_COMMIT_REFUSED;
    ring_check(REG_ERRORS, 8'h00, 8'hFF, "clear of ERRORS");
    ring_check(REG_CONTROL, 8'h01, 8'hFF, "commit still pending");

    // Frame 1 uses the second set
    send_frames(1, 1);
    wait_commit_done();
    wait_frame(1);
    check_status("after both frames");
    clear_errors(8'hFF);
    ring_check(REG_ERRORS, 8'h00, 8'hFF, "ERRORS cleared");
  endtask

  // Frames one at a time, with the status read after each and after every misplaced pt_sof
  task automatic test_limits();
    int start;
    initial_reset(0, 0);
    hom_mode = 1;
    hom_percent = 90;
    beat_gap_percent = 10;
    for (int f = 0; f < frame_total; f++) begin
      if (frame_commit[f] != 0) begin
        apply_config(frame_commit[f] - 1);
        wait_commit_done();
      end
      err_allowed = err_allowed | frame_events[f];
      start = frame_first[f];
      if (frame_stray[f] > 0) begin
        send_until(start + frame_stray[f]);
        while (!(last_taken == start + frame_stray[f] - 1))
          @(posedge core_clk);
        err_known = err_known | ERR_SOF;
        check_status("after stray beats");
        clear_errors(ERR_SOF);
        start = start + frame_stray[f];
      end
      for (int b = start + 1; b < frame_end[f]; b++) begin
        if (beat_mem[b][64]) begin
          send_until(b + 1);
          while (!(last_taken == b))
            @(posedge core_clk);
          err_known = err_known | ERR_SOF;
          check_status("after a misplaced pt_sof");
          clear_errors(ERR_SOF);
          frame_events[f] = frame_events[f] & ~ERR_SOF;
        end
      end
      if (frame_stray[f] > 0)
        frame_events[f] = frame_events[f] & ~ERR_SOF;
      send_frames(f, f);
      wait_frame(f);
      check_status($sformatf("after frame %0d", f));
      clear_errors(8'hFF);
    end
  endtask

  task automatic test_empty();
    initial_reset(0, 0);
    hom_mode = 0;
    run_back_to_back(0, frame_total - 1);
    check_status("after the empty and degenerate frames");
  endtask

  // Time of the latest ring clock edge
  realtime cfg_edge_time = 0.0;

  always @(posedge cfg_clk)
    cfg_edge_time = $realtime;

  // The first status request after a core reset rises no sooner than 16 core
  // cycles after the logic leaves reset, and the ring side takes it through
  // two stages before FRAME_COUNT can change. The read is queued so that its
  // byte 3 is sampled on the third ring edge after those 16 cycles, the last
  // edge on which the old count is certain.
  task automatic check_count_hold(input logic [7:0] old_count);
    realtime    release_time;
    realtime    first_edge;
    realtime    sample_time;
    logic [7:0] value;
    ring_drain();
    core_reset_pulse(CORE_RST_MIN);
    @(negedge core_clk);
    while (!(core_rst_view[1] === 1'b0))
      @(negedge core_clk);
    release_time = $realtime - core_high;
    first_edge   = cfg_edge_time;
    while (!(first_edge > release_time + 16 * core_period))
      first_edge = first_edge + 5.0;
    sample_time = first_edge + 10.0;
    #(sample_time - 22.5 - $realtime);
    frames_completed = 0;
    ring_read(REG_COUNT, value);
    if (value !== old_count)
      fail($sformatf("FRAME_COUNT reads %0d %0.1f ns after the core left reset, expected the old count %0d",
                     value, sample_time - release_time, old_count));
  endtask

  // Core reset alone: mid-traffic, in each phase of the commit and status handshakes
  task automatic test_core_reset();
    int offset;
    logic [7:0] value;
    initial_reset(0, 0);
    hom_mode = 1;
    hom_percent = 85;
    apply_config(frame_commit[0] - 1);
    wait_commit_done();
    send_frames(0, 1);
    wait_frame(0);
    check_status("frame before the reset");

    // A commit pending behind frame 1, dropped by a core reset while results leave
    wait_frame_in(1);
    ring_commit();
    ring_check(REG_CONTROL, 8'h01, 8'hFF, "commit pending during frame 1");
    wait_results(VERTICES + 10);
    hold_result();
    fork
      core_reset_pulse(CORE_RST_MIN + 8);
      begin
        while (!(core_in_reset))
          @(posedge core_clk);
        restart_at(2);
        hom_mode = 1;
        repeat (4) @(posedge cfg_clk);
        ring_check(REG_CONTROL, 8'h02, 8'hFF, "CONTROL with the core in reset");
        ring_commit();
      end
    join
    err_known = err_known | ERR_COMMIT_REFUSED;
    ring_drain();
    check_status("commit dropped and refused by the core reset");
    clear_errors(ERR_COMMIT_REFUSED);

    // A stray beat in the first cycle after the reset ends
    inject_stray(64'h0123_4567_89AB_CDEF);
    while (!(strays_taken == 1))
      @(posedge core_clk);
    err_known = err_known | ERR_SOF;
    check_status("stray beat after the reset");
    clear_errors(ERR_SOF);

    // Core reset against each phase of a commit on an idle core
    for (int k = -24; k <= 40; k += 4) begin
      wait_commit_done();
      @(negedge cfg_clk);
      fork
        ring_commit();
        begin
          // Queued at a falling edge, byte 3 of the commit is sampled 22.5 ns later
          offset = 22500 + k * 1111;
          if (offset > 0)
            #(offset * 1ps);
          core_reset_pulse(CORE_RST_MIN);
        end
      join
      wait_core_out_of_reset();
      ring_drain();
      repeat (12) @(posedge cfg_clk);
      ring_check(REG_CONTROL, 8'h00, 8'hFF, $sformatf("CONTROL after a reset %0d cycles from a commit", k));
      ring_read(REG_ERRORS, value);
      if (k <= 4 && value !== ERR_COMMIT_REFUSED)
        fail($sformatf("ERRORS reads %02h after a core reset %0d cycles from a commit, expected %02h",
                       value, k, ERR_COMMIT_REFUSED));
      if ((value & ~ERR_COMMIT_REFUSED) !== 8'h00)
        fail($sformatf("ERRORS reads %02h after a core reset %0d cycles from a commit", value, k));
      clear_errors(ERR_COMMIT_REFUSED);
    end

    // A completed commit is undone by the next core reset
    ring_commit();
    wait_commit_done();
    core_reset_pulse(CORE_RST_MIN);
    wait_core_out_of_reset();

    // Core reset against each phase of the status transfer
    for (int k = 0; k < 12; k++) begin
      @(posedge cfg_clk);
      #(k * 433ps);
      core_reset_pulse(CORE_RST_MIN + k);
      wait_core_out_of_reset();
      check_status($sformatf("status after core reset %0d", k));
    end

    // Frame 2 starts in the first cycle after a reset and uses the reset-value set
    fork
      core_reset_pulse(CORE_RST_MIN);
      begin
        while (!(core_in_reset))
          @(posedge core_clk);
        restart_at(2);
        send_frames(2, 2);
      end
    join
    wait_frame(2);
    check_status("frame after the resets");

    // FRAME_COUNT keeps the count of frame 2 through the next reset
    check_count_hold(8'd1);
    check_status("count after the last reset");
  endtask

  // Ring reset alone: mid-traffic, in each phase of the commit and status handshakes
  task automatic foreign_traffic(input int packets);
    for (int p = 0; p < packets; p++)
      ring_push(8'h30 + p[7:0], CMD_READ, p[7:0], 8'hE7);
  endtask

  task automatic stage_config(input int index);
    for (int a = 0; a < STAGING; a++)
      if (stage[a] != config_mem[index * STAGING + a])
        ring_write(a[7:0], config_mem[index * STAGING + a]);
  endtask

  task automatic test_cfg_reset();
    initial_reset(0, 0);
    hom_mode = 1;
    hom_percent = 80;

    // Ring reset against each phase of a commit on an idle core; the core takes the set each time
    for (int k = 1; k <= 8; k++) begin
      stage_config(frame_commit[0] - 1);
      ring_commit();
      ring_drain();
      repeat (k - 3 > 0 ? k - 3 : 0) @(posedge cfg_clk);
      #(k * 613ps);
      fork
        cfg_reset_pulse(CFG_RST_MIN + k % 3);
        begin
          while (!(cfg_in_reset))
            @(posedge cfg_clk);
          stage_to_reset();
          err_known = '0;
          ring_check(8'h8C, 8'h02, 8'hFF, "first access after the ring reset");
        end
      join
      ring_drain();
      ring_check(REG_CONTROL, 8'h00, 8'hFF, $sformatf("CONTROL after a ring reset %0d cycles from a commit", k));
      check_status($sformatf("status after a ring reset %0d cycles from a commit", k));
    end
    check_staging("staging after the ring resets");

    // Frame 0 with that set; a commit pending behind it is dropped by a ring reset while results leave
    send_frames(0, 0);
    wait_frame_in(0);
    stage_config(2);
    ring_commit();
    ring_check(REG_CONTROL, 8'h01, 8'hFF, "commit pending behind frame 0");
    wait_results(20);
    foreign_traffic(6);
    repeat (9) @(posedge cfg_clk);
    fork
      cfg_reset_pulse(CFG_RST_MIN + 1);
      begin
        while (!(cfg_in_reset))
          @(posedge cfg_clk);
        ring_queue.delete();
        ring_send_in_reset = 1'b1;
        foreign_traffic(1);
        ring_drain();
        ring_send_in_reset = 1'b0;
        stage_to_reset();
        err_known = '0;
        ring_check(REG_LAMBDA + 8'd3, 8'h3C, 8'hFF, "first access after the ring reset");
      end
    join
    wait_cfg_out_of_reset();
    ring_drain();
    ring_check(REG_CONTROL, 8'h00, 8'hFF, "commit dropped by the ring reset");
    check_staging("staging after the ring reset");
    check_status("during a frame after a ring reset");
    wait_frame(0);
    check_status("frame through a ring reset");

    // Frame 1 shows the dropped set was never taken; ring resets against the status transfer meanwhile
    send_frames(1, 1);
    wait_results(VERTICES + 5);
    for (int k = 0; k < 10; k++) begin
      @(posedge core_clk);
      #(k * 457ps);
      cfg_reset_pulse(CFG_RST_MIN + k % 2);
      stage_to_reset();
      err_known = '0;
      wait_cfg_out_of_reset();
      check_status($sformatf("status after ring reset %0d", k));
    end
    wait_frame(1);
    check_status("after frame 1");
  endtask

  // Both resets together at their minimum lengths, from a random start and in mid-traffic
  task automatic test_resets();
    int lead;
    initial_reset(random_range(0, 12), random_range(0, 3));
    hom_mode = 1;
    hom_percent = 70;
    beat_gap_percent = 20;
    send_frames(0, 0);
    wait_results(random_range(5, 60));
    foreign_traffic(40);
    repeat (random_range(3, 30)) @(posedge cfg_clk);
    lead = random_range(0, 9);
    hold_result();
    fork
      begin
        #(lead * 1ns);
        core_reset_pulse(CORE_RST_MIN);
      end
      begin
        cfg_reset_pulse(CFG_RST_MIN);
      end
      begin
        while (!(core_in_reset))
          @(posedge core_clk);
        restart_at(1);
        send_frames(1, 1);
        hom_mode = 1;
      end
      begin
        while (!(cfg_in_reset))
          @(posedge cfg_clk);
        ring_queue.delete();
        stage_to_reset();
        err_known = '0;
        ring_check(REG_LAMBDA + 8'd3, 8'h3C, 8'hFF, "first access after both resets");
      end
    join
    wait_frame(1);
    check_status("after both resets");
  endtask

  // ----------------------------------------------------------------------
  // Main sequence and watchdog
  // ----------------------------------------------------------------------

  longint watchdog_ns = 400000;

  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_in[f]      = 1'b0;
      frame_done[f]    = 1'b0;
      frame_dropped[f] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (rng_state == 0)
      rng_state = 32'h1;
    load_vectors();
    stage_to_reset();
    result_end = VERTICES * frame_total;
    watchdog_ns = 60000 + (test_name == "stalls" ? 260000 : 130000) * longint'(frame_total);
    $display("test %s: %0d frames, %0d configurations", test_name, frame_total, config_total);

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "ring":       test_ring();
      "limits":     test_limits();
      "empty":      test_empty();
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "resets":     test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int f = 0; f < frame_total; f++)
      if (!frame_done[f] && !frame_dropped[f])
        fail($sformatf("frame %0d did not complete", f));
    repeat (200) @(posedge core_clk);
    finish_bench();
  end

  initial begin
    #1;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d ns, %0d of %0d results",
                   test_name, watchdog_ns, result_next, result_end));
    finish_bench();
  end

endmodule
