// ----------------------------------------------------------------------
// cfg_tb.sv    Unit bench of the configuration ring and crossing
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module cfg_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam logic [7:0]    NODE_ID      = 8'h21;
  localparam logic [7:0]    CMD_WRITE    = 8'h01;
  localparam logic [7:0]    CMD_READ     = 8'h02;
  localparam logic [7:0]    CMD_COMMIT   = 8'h03;

  localparam logic [7:0]    ADDR_LAMBDA  = 8'h80;
  localparam logic [7:0]    ADDR_FLOOR   = 8'h84;
  localparam logic [7:0]    ADDR_CONTROL = 8'h90;
  localparam logic [7:0]    ADDR_FRAME   = 8'h94;
  localparam logic [7:0]    ADDR_ERRORS  = 8'h96;

  localparam int            SET_BITS     = 1122;

  // Staging set packed in address order, byte a at bit 8a
  localparam logic [SET_BITS-1:0] RESET_SET = {2'd2, 16'h0000, 16'h0000, 32'h3780_0000, 32'h3C80_0000, {64{16'hFFFF}}};

  localparam int            CORE_RESET_MIN = 32;
  localparam int            CFG_RESET_MIN  = 8;

  // ----------------------------------------------------------------------
  // Clocks with drifting phase
  // ----------------------------------------------------------------------

  logic core_clk;
  logic cfg_clk;

  initial begin
    core_clk = 1'b0;
    forever begin
      #($urandom_range(562, 549));
      core_clk = ~core_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #($urandom_range(5000, 0));
    forever begin
      #($urandom_range(2515, 2485));
      cfg_clk = ~cfg_clk;
    end
  end

  // ----------------------------------------------------------------------
  // Design under test, wired as in the top
  // ----------------------------------------------------------------------

  logic          core_rst_n;
  logic          cfg_rst_n;
  logic          core_rst;
  logic          cfg_rst;
  logic          core_rst_cfg;

  logic          cfg_in_valid;
  logic [7:0]    cfg_in_data;
  logic          cfg_out_valid;
  logic [7:0]    cfg_out_data;

  logic          reg_wr_en;
  logic [7:0]    reg_wr_addr;
  logic [7:0]    reg_wr_data;
  logic [7:0]    reg_rd_addr;
  logic [7:0]    reg_rd_data;
  logic          reg_commit;

  logic [1023:0] stg_weight;
  logic [31:0]   stg_lambda;
  logic [31:0]   stg_floor;
  logic [15:0]   stg_origin_x;
  logic [15:0]   stg_origin_y;
  logic [1:0]    stg_cell_size;
  logic          commit_req;
  logic          commit_ack;
  logic          status_req;
  logic [23:0]   status_data;
  logic          status_ack;

  logic          front_idle;
  logic          ev_sof;
  logic          ev_count;
  logic          ev_range;
  logic          ev_pivot;
  logic          ev_replaced;
  logic          ev_frame_done;

  logic [1023:0] act_weight;
  logic [15:0]   act_origin_x;
  logic [15:0]   act_origin_y;
  logic [1:0]    act_cell_size;
  logic [31:0]   act_lambda;
  logic [31:0]   act_floor;

  mhe_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  mhe_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .rst       (cfg_rst)
  );

  mhe_reset_sync u_core_rst_cfg_sync (
    .clk       (cfg_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst_cfg)
  );

  mhe_cfg_ring #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .reg_wr_en     (reg_wr_en),
    .reg_wr_addr   (reg_wr_addr),
    .reg_wr_data   (reg_wr_data),
    .reg_rd_addr   (reg_rd_addr),
    .reg_rd_data   (reg_rd_data),
    .reg_commit    (reg_commit)
  );

  mhe_cfg_regs u_regs (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .core_rst      (core_rst_cfg),
    .scan_en       (1'b0),
    .reg_wr_en     (reg_wr_en),
    .reg_wr_addr   (reg_wr_addr),
    .reg_wr_data   (reg_wr_data),
    .reg_rd_addr   (reg_rd_addr),
    .reg_rd_data   (reg_rd_data),
    .reg_commit    (reg_commit),
    .stg_weight    (stg_weight),
    .stg_lambda    (stg_lambda),
    .stg_floor     (stg_floor),
    .stg_origin_x  (stg_origin_x),
    .stg_origin_y  (stg_origin_y),
    .stg_cell_size (stg_cell_size),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack)
  );

  mhe_core_cfg u_core (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (1'b0),
    .front_idle    (front_idle),
    .ev_sof        (ev_sof),
    .ev_count      (ev_count),
    .ev_range      (ev_range),
    .ev_pivot      (ev_pivot),
    .ev_replaced   (ev_replaced),
    .ev_frame_done (ev_frame_done),
    .stg_weight    (stg_weight),
    .stg_lambda    (stg_lambda),
    .stg_floor     (stg_floor),
    .stg_origin_x  (stg_origin_x),
    .stg_origin_y  (stg_origin_y),
    .stg_cell_size (stg_cell_size),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack),
    .act_weight    (act_weight),
    .act_origin_x  (act_origin_x),
    .act_origin_y  (act_origin_y),
    .act_cell_size (act_cell_size),
    .act_lambda    (act_lambda),
    .act_floor     (act_floor)
  );

  logic [SET_BITS-1:0] stg_all;
  logic [SET_BITS-1:0] act_all;

  assign stg_all = {stg_cell_size, stg_origin_y, stg_origin_x, stg_floor, stg_lambda, stg_weight};
  assign act_all = {act_cell_size, act_origin_y, act_origin_x, act_floor, act_lambda, act_weight};

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  int                  errors;
  logic                mon_on;
  logic [SET_BITS-1:0] shadow;
  logic                shadow_live;
  logic [7:0]          resp_q[$];
  int                  fills;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %0t %s", $time, what);
    if (errors > 20) begin
      $display("FAIL too many errors");
      $finish;
    end
  endtask

  // Floor in effect: positive, finite and at least 2^-16 (biased exponent 111)
  function automatic logic [31:0] clamp_floor(input logic [31:0] value);
    if (value[31] || value[30:23] == 8'hFF || value[30:23] < 8'd111) begin
      return 32'h3780_0000;
    end
    return value;
  endfunction

  function automatic logic [SET_BITS-1:0] clamp_set(input logic [SET_BITS-1:0] set);
    logic [SET_BITS-1:0] result;
    result = set;
    result[1056 +: 32] = clamp_floor(set[1056 +: 32]);
    return result;
  endfunction

  function automatic logic [SET_BITS-1:0] shadow_write(input logic [SET_BITS-1:0] set, input logic [7:0] addr, input logic [7:0] data);
    logic [SET_BITS-1:0] result;
    result = set;
    if (addr <= 8'h8B) begin
      result[8*addr +: 8] = data;
    end else if (addr == 8'h8C) begin
      result[1120 +: 2] = data[1:0];
    end
    return result;
  endfunction

  // Register value as the read must return it, from the state before the edge
  function automatic logic [7:0] ref_read(input logic [7:0] addr);
    if (addr <= 8'h8B) begin
      return stg_all[8*addr +: 8];
    end
    case (addr)
      8'h8C:        return {6'h00, stg_cell_size};
      ADDR_CONTROL: return {6'h00, core_rst_cfg, commit_req || u_regs.commit_ack_sync};
      8'h94:        return u_regs.frame_count_q[7:0];
      8'h95:        return u_regs.frame_count_q[15:8];
      ADDR_ERRORS:  return {1'b0, u_regs.errors_q};
      default:      return 8'h00;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Ring monitor
  // ----------------------------------------------------------------------

  // A spec-level model of the node: every beat leaves one edge later,
  // byte 3 of a complete read to this node carries the register value.
  logic [1:0] m_beat;
  logic       m_hit;
  logic [7:0] m_cmd;
  logic [7:0] m_addr;
  logic       exp_valid;
  logic [7:0] exp_data;
  logic       exp_known;
  logic       ring_first_after_rst;
  logic       m_rst_prev;
  logic [7:0] m_packet_first;
  int         first_beat_after_rst;
  int         packets_done;
  int         packets_after_rst;

  initial begin
    exp_known            = 1'b0;
    m_beat               = 2'd0;
    m_rst_prev           = 1'b1;
    first_beat_after_rst = 0;
    packets_done         = 0;
    packets_after_rst    = 0;
    fills                = 0;
  end

  // The output valid is gated by the synchronized reset itself, so a beat
  // taken on the edge the ring enters reset is not offered.
  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      if (cfg_out_valid !== 1'b0) begin
        fail("cfg_out_valid high while the ring is in reset");
      end
    end else if (exp_known) begin
      if (cfg_out_valid !== exp_valid) begin
        fail($sformatf("cfg_out_valid %b, expected %b", cfg_out_valid, exp_valid));
      end else if (exp_valid && mon_on && cfg_out_data !== exp_data) begin
        fail($sformatf("cfg_out_data %02h, expected %02h", cfg_out_data, exp_data));
      end
    end

    if (cfg_rst) begin
      exp_valid = 1'b0;
      exp_known = 1'b1;
      m_beat    = 2'd0;
    end else if (!mon_on) begin
      exp_known = 1'b0;
    end else if (!cfg_in_valid) begin
      exp_valid = 1'b0;
      exp_known = 1'b1;
      m_beat    = 2'd0;
    end else begin
      exp_valid = 1'b1;
      exp_known = 1'b1;
      exp_data  = cfg_in_data;
      if (m_beat == 2'd0) begin
        m_hit                = cfg_in_data == NODE_ID;
        ring_first_after_rst = m_rst_prev;
        if (m_rst_prev) begin
          first_beat_after_rst = first_beat_after_rst + 1;
        end
      end
      if (m_beat == 2'd1) begin
        m_cmd = cfg_in_data;
      end
      if (m_beat == 2'd2) begin
        m_addr = cfg_in_data;
      end
      if (m_beat == 2'd3) begin
        packets_done = packets_done + 1;
        if (ring_first_after_rst) begin
          packets_after_rst = packets_after_rst + 1;
        end
        if (m_hit && m_cmd == CMD_READ) begin
          exp_data = ref_read(m_addr);
          fills    = fills + 1;
          resp_q.push_back(exp_data);
          if (shadow_live && m_addr <= 8'h8C && exp_data !== ref_shadow(m_addr)) begin
            fail($sformatf("read of %02h gave %02h, shadow %02h", m_addr, exp_data, ref_shadow(m_addr)));
          end
        end
        if (shadow_live && m_hit && m_cmd == CMD_WRITE) begin
          shadow = shadow_write(shadow, m_addr, cfg_in_data);
        end
      end
      m_beat = m_beat + 2'd1;
    end
    m_rst_prev = cfg_rst;
  end

  function automatic logic [7:0] ref_shadow(input logic [7:0] addr);
    if (addr <= 8'h8B) begin
      return shadow[8*addr +: 8];
    end
    return {6'h00, shadow[1120 +: 2]};
  endfunction

  // ----------------------------------------------------------------------
  // Read responses as they leave the ring
  // ----------------------------------------------------------------------

  // Independent of the monitor above, so a read-back is checked against the
  // bench's own copy of the registers and not against the staging outputs
  logic [1:0] out_beat;
  logic       out_hit;
  logic [7:0] out_cmd;
  logic [7:0] out_addr;
  logic [7:0] out_read_q[$];
  logic [7:0] out_addr_q[$];

  initial begin
    out_beat = 2'd0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst || cfg_out_valid !== 1'b1) begin
      out_beat = 2'd0;
    end else begin
      if (out_beat == 2'd0) begin
        out_hit = cfg_out_data == NODE_ID;
      end
      if (out_beat == 2'd1) begin
        out_cmd = cfg_out_data;
      end
      if (out_beat == 2'd2) begin
        out_addr = cfg_out_data;
      end
      if (out_beat == 2'd3 && out_hit && out_cmd == CMD_READ) begin
        out_read_q.push_back(cfg_out_data);
        out_addr_q.push_back(out_addr);
      end
      out_beat = out_beat + 2'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Commit crossing monitor, core side
  // ----------------------------------------------------------------------

  time                 t_stg_change;
  time                 t_req_rise;
  time                 t_sd_change;
  time                 t_sreq_rise;

  initial begin
    t_stg_change = 0;
    t_req_rise   = 0;
    t_sd_change  = 0;
    t_sreq_rise  = 0;
  end

  always @(stg_all) begin
    t_stg_change = $time;
  end

  always @(posedge commit_req) begin
    t_req_rise = $time;
  end

  always @(status_data) begin
    t_sd_change = $time;
  end

  always @(posedge status_req) begin
    t_sreq_rise = $time;
  end

  logic                c_have;
  logic [SET_BITS-1:0] c_stg;
  logic [SET_BITS-1:0] c_act;
  logic                c_ack;
  logic                c_req;
  logic                c_rst;
  logic                c_idle;
  logic                c_stable;
  logic                c_sreq;
  logic                c_sack;
  logic [23:0]         c_sdata;
  logic [23:0]         c_sdata_entry;
  int                  c_rst_edges;
  int                  takes;
  int                  takes_stale;
  int                  commit_phase_hits[4];
  int                  status_phase_hits[4];
  int                  last_commit_phase;
  int                  last_status_phase;

  initial begin
    c_have       = 1'b0;
    c_rst_edges  = 0;
    takes        = 0;
    takes_stale  = 0;
    for (int i = 0; i < 4; i++) begin
      commit_phase_hits[i] = 0;
      status_phase_hits[i] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (c_have && mon_on) begin
      // Active set
      if (c_rst) begin
        if (act_all !== RESET_SET) begin
          fail("active set not at reset values after a core reset edge");
        end
        if (commit_ack !== 1'b0) begin
          fail("commit_ack not cleared by core reset");
        end
      end else if (!c_ack && commit_ack) begin
        takes = takes + 1;
        if (!c_req) begin
          takes_stale = takes_stale + 1;
        end
        if (!c_idle) begin
          fail("active set taken while the front end was busy");
        end
        if (!c_stable) begin
          fail("active set taken from a staging set that changed after the request");
        end
        if (act_all !== clamp_set(c_stg)) begin
          fail("active set differs from the staging set it was taken from");
        end
      end else if (act_all !== c_act) begin
        fail("active set changed without a commit");
      end

      // Status sender across a core reset
      if (c_rst) begin
        if (status_req !== 1'b0) begin
          fail("status_req not cleared on the first edge of core reset");
        end
        if (c_rst_edges <= 16 && status_data !== c_sdata_entry) begin
          fail($sformatf("status word changed %0d edges into core reset", c_rst_edges));
        end
        if (c_rst_edges > 16 && status_data !== 24'h00_0000) begin
          fail("status word not cleared after its hold");
        end
      end
      if (!c_sreq && status_req && c_sack) begin
        fail("status_req raised while status_ack high");
      end
    end

    // Sample before this edge
    if (core_rst) begin
      if (c_rst_edges == 0) begin
        c_sdata_entry     = status_data;
        last_commit_phase = {commit_ack, commit_req ^ commit_ack};
        last_status_phase = {status_ack, status_req ^ status_ack};
        if (mon_on) begin
          commit_phase_hits[last_commit_phase] = commit_phase_hits[last_commit_phase] + 1;
          status_phase_hits[last_status_phase] = status_phase_hits[last_status_phase] + 1;
        end
      end
      c_rst_edges = c_rst_edges + 1;
    end else begin
      c_rst_edges = 0;
    end
    c_have   = 1'b1;
    c_stg    = stg_all;
    c_act    = act_all;
    c_ack    = commit_ack;
    c_req    = commit_req;
    c_rst    = core_rst;
    c_idle   = front_idle;
    c_stable = t_stg_change < t_req_rise;
    c_sreq   = status_req;
    c_sack   = status_ack;
    c_sdata  = status_data;
  end

  // ----------------------------------------------------------------------
  // Status crossing and register monitor, cfg side
  // ----------------------------------------------------------------------

  logic                g_have;
  logic                g_rst;
  logic                g_sack;
  logic                g_req;
  logic                g_ack_raw;
  logic                g_stable;
  logic [23:0]         g_sdata;
  logic [6:0]          g_errors;
  logic [6:0]          g_clear;
  logic [SET_BITS-1:0] g_stg_entry;
  int                  g_rst_edges;
  int                  status_takes;
  int                  w1c_collisions;

  initial begin
    g_have         = 1'b0;
    g_rst_edges    = 0;
    status_takes   = 0;
    w1c_collisions = 0;
  end

  always @(posedge cfg_clk) begin
    logic [4:0] set_bits;
    logic [4:0] expect_bits;

    if (g_have && mon_on) begin
      set_bits = 5'h00;
      if (!g_rst && !g_sack && status_ack) begin
        status_takes = status_takes + 1;
        set_bits     = g_sdata[20:16];
        if (!g_stable) begin
          fail("status word changed between its request and its sampling");
        end
        if (u_regs.frame_count_q !== g_sdata[15:0]) begin
          fail("FRAME_COUNT not loaded from the status word");
        end
      end
      expect_bits = g_rst ? 5'h00 : (g_errors[4:0] & ~g_clear[4:0]) | set_bits;
      if (u_regs.errors_q[4:0] !== expect_bits) begin
        fail($sformatf("ERRORS[4:0] %02h, expected %02h", u_regs.errors_q[4:0], expect_bits));
      end
      if (!g_rst && (set_bits & g_clear[4:0]) != 5'h00) begin
        w1c_collisions = w1c_collisions + 1;
      end
      if (!g_req && commit_req && g_ack_raw) begin
        fail("commit_req raised while commit_ack high");
      end

      // Cfg reset: request first, staging three edges later
      if (g_rst) begin
        if (commit_req !== 1'b0 || status_ack !== 1'b0 || u_regs.errors_q !== 7'h00) begin
          fail("request, acknowledge or ERRORS not cleared on the first edge of cfg reset");
        end
        if (g_rst_edges <= 3 && stg_all !== g_stg_entry) begin
          fail($sformatf("staging changed %0d edges into cfg reset", g_rst_edges));
        end
        if (g_rst_edges > 3 && stg_all !== RESET_SET) begin
          fail("staging not at reset values after its hold");
        end
      end
    end

    // Sample before this edge
    if (cfg_rst) begin
      if (g_rst_edges == 0) begin
        g_stg_entry = stg_all;
      end
      g_rst_edges = g_rst_edges + 1;
    end else begin
      g_rst_edges = 0;
    end
    g_have    = 1'b1;
    g_rst     = cfg_rst;
    g_sack    = status_ack;
    g_req     = commit_req;
    g_ack_raw = commit_ack;
    g_stable  = t_sd_change <= t_sreq_rise;
    g_sdata   = status_data;
    g_errors  = u_regs.errors_q;
    g_clear   = (reg_wr_en && reg_wr_addr == ADDR_ERRORS) ? reg_wr_data[6:0] : 7'h00;
  end

  // ----------------------------------------------------------------------
  // Commit action monitor, cfg side
  // ----------------------------------------------------------------------

  // Classifies every commit command by the core reset seen in cfg_clk
  int commits_accepted;
  int commits_refused_core;
  int commits_first_after_core_rst;
  logic q_core_rst_prev;
  logic q_commit;
  logic q_core_rst;
  logic q_first;
  logic q_pending;

  initial begin
    commits_accepted             = 0;
    commits_refused_core         = 0;
    commits_first_after_core_rst = 0;
    q_core_rst_prev              = 1'b0;
    q_commit                     = 1'b0;
  end

  always @(posedge cfg_clk) begin
    if (q_commit && mon_on) begin
      if (!q_core_rst && !q_pending) begin
        if (commit_req !== 1'b1) begin
          fail("commit not accepted with the core out of reset and nothing pending");
        end
        commits_accepted = commits_accepted + 1;
        if (q_first) begin
          commits_first_after_core_rst = commits_first_after_core_rst + 1;
        end
      end else begin
        if (u_regs.errors_q[6] !== 1'b1) begin
          fail("refused commit did not set COMMIT_REFUSED");
        end
        if (q_core_rst) begin
          commits_refused_core = commits_refused_core + 1;
          if (commit_req !== 1'b0) begin
            fail("commit accepted while the core was in reset");
          end
        end
      end
    end
    q_commit        = reg_commit && !cfg_rst;
    q_core_rst      = core_rst_cfg;
    q_first         = q_core_rst_prev && !core_rst_cfg;
    q_pending       = commit_req || u_regs.commit_ack_sync;
    q_core_rst_prev = core_rst_cfg;
  end

  // ----------------------------------------------------------------------
  // Ring host
  // ----------------------------------------------------------------------

  task automatic beat(input logic valid, input logic [7:0] data);
    @(negedge cfg_clk);
    cfg_in_valid = valid;
    cfg_in_data  = valid ? data : 8'hxx;
  endtask

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      beat(1'b0, 8'h00);
    end
  endtask

  task automatic ring_packet(input logic [7:0] node, input logic [7:0] cmd, input logic [7:0] addr, input logic [7:0] data);
    beat(1'b1, node);
    beat(1'b1, cmd);
    beat(1'b1, addr);
    beat(1'b1, data);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [7:0] data);
    ring_packet(NODE_ID, CMD_WRITE, addr, data);
    ring_idle(1);
  endtask

  task automatic ring_commit();
    ring_packet(NODE_ID, CMD_COMMIT, 8'h00, 8'h00);
    ring_idle(1);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [7:0] data);
    resp_q.delete();
    ring_packet(NODE_ID, CMD_READ, addr, 8'h5A);
    ring_idle(2);
    if (resp_q.size() != 1) begin
      fail($sformatf("read of %02h gave %0d responses", addr, resp_q.size()));
      data = 8'hxx;
    end else begin
      data = resp_q.pop_front();
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [7:0] value, input string what);
    logic [7:0] data;
    ring_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: read of %02h gave %02h, expected %02h", what, addr, data, value));
    end
  endtask

  task automatic expect_read_mask(input logic [7:0] addr, input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [7:0] data;
    ring_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read of %02h gave %02h, expected %02h under mask %02h", what, addr, data, value, mask));
    end
  endtask

  task automatic wait_cfg(input int cycles);
    ring_idle(cycles);
  endtask

  task automatic wait_core(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_commit_done(input string what);
    logic [7:0] control;
    int         polls;
    polls = 0;
    do begin
      ring_read(ADDR_CONTROL, control);
      polls = polls + 1;
    end while (control[0] && polls < 200);
    if (control[0]) begin
      fail($sformatf("%s: commit still pending", what));
    end
  endtask

  task automatic write_set(input logic [SET_BITS-1:0] set);
    for (int a = 0; a <= 8'h8C; a++) begin
      if (a == 8'h8C) begin
        ring_write(8'h8C, {6'h00, set[1120 +: 2]});
      end else begin
        ring_write(a[7:0], set[8*a +: 8]);
      end
    end
    shadow = set;
  endtask

  task automatic clear_errors();
    ring_write(ADDR_ERRORS, 8'h7F);
  endtask

  function automatic logic [SET_BITS-1:0] random_set();
    logic [1151:0] wide;
    for (int i = 0; i < 1152; i += 32) begin
      wide[i +: 32] = $urandom;
    end
    return wide[SET_BITS-1:0];
  endfunction

  function automatic logic [7:0] set_byte(input logic [SET_BITS-1:0] set, input logic [7:0] addr);
    if (addr <= 8'h8B) begin
      return set[8*addr +: 8];
    end
    return {6'h00, set[1120 +: 2]};
  endfunction

  task automatic check_staging(input string what);
    ring_idle(2);
    if (stg_all !== shadow) begin
      fail($sformatf("%s: staging set differs from the writes", what));
    end
  endtask

  task automatic check_active(input logic [SET_BITS-1:0] set, input string what);
    if (act_all !== clamp_set(set)) begin
      fail($sformatf("%s: active set differs", what));
    end
  endtask

  // ----------------------------------------------------------------------
  // Core side drivers
  // ----------------------------------------------------------------------

  task automatic pulse_events(input logic [5:0] mask);
    @(negedge core_clk);
    {ev_frame_done, ev_sof, ev_count, ev_range, ev_replaced, ev_pivot} = mask;
    @(negedge core_clk);
    {ev_frame_done, ev_sof, ev_count, ev_range, ev_replaced, ev_pivot} = 6'h00;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    wait_core(cycles);
    #($urandom_range(1100, 0));
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    cfg_rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge cfg_clk);
    end
    #($urandom_range(4900, 0));
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_rst_seen_low();
    while (core_rst_cfg !== 1'b0 || core_rst !== 1'b0) begin
      @(negedge cfg_clk);
    end
    ring_idle(1);
  endtask

  task automatic read_frame_count(output logic [15:0] count);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(ADDR_FRAME, low);
    ring_read(ADDR_FRAME + 8'h01, high);
    count = {high, low};
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  task automatic test_regs();
    logic [7:0] value;
    logic [7:0] written[256];
    logic [7:0] expect_value;

    for (int a = 0; a < 256; a++) begin
      if (a <= 8'h8B) begin
        expect_value = RESET_SET[8*a +: 8];
      end else if (a == 8'h8C) begin
        expect_value = 8'h02;
      end else begin
        expect_value = 8'h00;
      end
      expect_read(a[7:0], expect_value, "reset value");
    end
    check_active(RESET_SET, "active reset values");

    for (int a = 0; a < 256; a++) begin
      written[a] = $urandom;
      if (a == ADDR_ERRORS) begin
        written[a] = 8'h00;
      end
      ring_write(a[7:0], written[a]);
      shadow = shadow_write(shadow, a[7:0], written[a]);
    end
    for (int a = 0; a < 256; a++) begin
      if (a <= 8'h8B) begin
        expect_value = written[a];
      end else if (a == 8'h8C) begin
        expect_value = {6'h00, written[a][1:0]};
      end else begin
        expect_value = 8'h00;
      end
      expect_read(a[7:0], expect_value, "write and read back");
    end
    check_staging("after writes");
    check_active(RESET_SET, "active set without commit");
  endtask

  task automatic test_ring();
    logic [7:0] node;
    logic [7:0] cmd;
    logic [7:0] addr;
    int         kind;
    int         partial;
    int         start_fills;
    int         start_packets;

    start_fills   = fills;
    start_packets = packets_done;
    shadow_live   = 1'b1;
    for (int i = 0; i < 4000; i++) begin
      kind = $urandom_range(99, 0);
      node = NODE_ID;
      cmd  = CMD_READ;
      addr = $urandom;
      if (kind < 40) begin
        node = $urandom;
        if (node == NODE_ID) begin
          node = 8'h20;
        end
        cmd = $urandom_range(3, 0);
      end else if (kind < 65) begin
        cmd  = CMD_READ;
        addr = $urandom_range(1, 0) == 1 ? $urandom_range(8'h8C, 0) : $urandom;
      end else if (kind < 80) begin
        cmd = CMD_WRITE;
        if (addr == ADDR_ERRORS) begin
          addr = 8'h00;
        end
      end else if (kind < 88) begin
        cmd = $urandom_range(255, 4);
      end else begin
        partial = $urandom_range(3, 1);
        beat(1'b1, $urandom_range(1, 0) == 1 ? NODE_ID : 8'h33);
        if (partial > 1) begin
          beat(1'b1, $urandom_range(3, 1));
        end
        if (partial > 2) begin
          beat(1'b1, $urandom_range(8'h8C, 0));
        end
        ring_idle(1);
        continue;
      end
      ring_packet(node, cmd, addr, $urandom);
      if ($urandom_range(9, 0) < 3) begin
        ring_idle($urandom_range(2, 1));
      end
    end
    ring_idle(3);
    shadow_live = 1'b0;
    check_staging("after random traffic");
    $display("NOTE ring: %0d complete packets, %0d reads filled", packets_done - start_packets, fills - start_fills);
    if (fills - start_fills < 500) begin
      fail("too few reads in the random traffic");
    end
  endtask

  task automatic test_commit();
    logic [SET_BITS-1:0] set;
    logic [31:0]         floors[12];
    logic [7:0]          value;

    set = random_set();
    write_set(set);
    front_idle = 1'b0;
    clear_errors();
    ring_commit();
    expect_read(ADDR_CONTROL, 8'h01, "pending after commit");
    wait_cfg(60);
    expect_read(ADDR_CONTROL, 8'h01, "pending while the front end is busy");
    check_active(RESET_SET, "mid-frame commit not applied yet");

    // Refused write, refused commit, ERRORS served
    ring_write(8'h10, ~set[8*8'h10 +: 8]);
    check_staging("refused write");
    expect_read(8'h10, set[8*8'h10 +: 8], "refused write");
    ring_write(8'h8C, ~{6'h00, set[1120 +: 2]});
    check_staging("refused write of CELL_SIZE");
    expect_read(ADDR_ERRORS, 8'h20, "WRITE_REFUSED");
    ring_commit();
    expect_read(ADDR_ERRORS, 8'h60, "COMMIT_REFUSED");
    ring_write(ADDR_ERRORS, 8'h20);
    expect_read(ADDR_ERRORS, 8'h40, "W1C during a pending commit");
    ring_write(8'h91, 8'hFF);
    ring_write(ADDR_FRAME, 8'hFF);
    expect_read(ADDR_ERRORS, 8'h40, "read-only writes raise nothing");
    clear_errors();

    wait_core($urandom_range(20, 0));
    front_idle = 1'b1;
    wait_commit_done("commit");
    check_active(set, "commit applied");
    expect_read(ADDR_ERRORS, 8'h00, "clean commit");

    // Floor clamp
    floors[0]  = 32'h7FC0_0000;
    floors[1]  = 32'h7F80_0000;
    floors[2]  = 32'hFF80_0000;
    floors[3]  = 32'hBF80_0000;
    floors[4]  = 32'h0000_0000;
    floors[5]  = 32'h8000_0000;
    floors[6]  = 32'h3700_0000;
    floors[7]  = 32'h377F_FFFF;
    floors[8]  = 32'h3780_0000;
    floors[9]  = 32'h3780_0001;
    floors[10] = 32'h7F7F_FFFF;
    floors[11] = 32'h0000_0001;
    for (int i = 0; i < 12; i++) begin
      for (int b = 0; b < 4; b++) begin
        ring_write(ADDR_FLOOR + b[7:0], floors[i][8*b +: 8]);
        set[1056 + 8*b +: 8] = floors[i][8*b +: 8];
      end
      shadow = set;
      ring_commit();
      wait_commit_done("floor commit");
      check_active(set, $sformatf("floor %08h", floors[i]));
      expect_read(ADDR_FLOOR + 8'h03, floors[i][31:24], "floor read back as written");
    end

    // Commits against a busy front end
    for (int i = 0; i < 40; i++) begin
      set = random_set();
      for (int k = 0; k < 6; k++) begin
        value = $urandom_range(8'h8C, 0);
        ring_write(value, set_byte(set, value));
        shadow = shadow_write(shadow, value, set_byte(set, value));
      end
      ring_commit();
      fork
        begin
          for (int k = 0; k < 40; k++) begin
            @(negedge core_clk);
            front_idle = $urandom_range(9, 0) < 2;
          end
          front_idle = 1'b1;
        end
      join
      wait_commit_done("commit against a busy front end");
      check_active(shadow, "commit against a busy front end");
    end
    expect_read(ADDR_ERRORS, 8'h00, "no refusals in clean commits");
  endtask

  task automatic test_commit_core_reset();
    logic [7:0]          value;
    int                  refused_before;
    int                  takes_after;
    logic                open_request;
    int                  delay;
    logic [SET_BITS-1:0] set;

    // Commit while the core is in reset
    shadow = shadow_write(shadow, ADDR_LAMBDA, 8'h11);
    ring_write(ADDR_LAMBDA, 8'h11);
    clear_errors();
    core_rst_n = 1'b0;
    wait_cfg(4);
    expect_read(ADDR_CONTROL, 8'h02, "CONTROL shows core in reset");
    ring_commit();
    expect_read(ADDR_ERRORS, 8'h40, "commit during core reset refused");
    expect_read(ADDR_CONTROL, 8'h02, "nothing pending after a refused commit");
    ring_write(ADDR_LAMBDA + 8'h01, 8'h22);
    shadow = shadow_write(shadow, ADDR_LAMBDA + 8'h01, 8'h22);
    check_staging("staging writable during core reset");
    core_rst_n = 1'b1;
    wait_core_rst_seen_low();
    takes_after = takes;
    wait_cfg(20);
    if (takes != takes_after) begin
      fail("core took a refused commit");
    end
    check_active(RESET_SET, "refused commit not applied");
    clear_errors();

    // Core reset in every cycle of the commit handshake
    for (int pass = 0; pass < 2; pass++) begin
      for (delay = 0; delay < 60; delay++) begin
        set    = shadow;
        value  = $urandom_range(8'h8B, 0);
        set[8*value +: 8] = $urandom;
        ring_write(value, set[8*value +: 8]);
        shadow = set;
        clear_errors();
        front_idle = 1'b0;
        fork
          ring_commit();
          begin
            @(posedge commit_req);
            wait_core(pass == 0 ? 1 : 20);
            front_idle = 1'b1;
          end
          begin
            @(posedge commit_req);
            wait_core(delay);
            #($urandom_range(1100, 0));
            core_rst_n = 1'b0;
            @(posedge core_rst_cfg);
            @(negedge cfg_clk);
            open_request = commit_req;
            wait_core(CORE_RESET_MIN + $urandom_range(8, 0));
            core_rst_n = 1'b1;
          end
        join
        wait_core_rst_seen_low();
        takes_after = takes;
        wait_cfg(20);
        if (takes != takes_after) begin
          fail("core took a commit again after its reset");
        end
        check_active(RESET_SET, $sformatf("active set after core reset at delay %0d", delay));
        expect_read(ADDR_CONTROL, 8'h00, "nothing pending after core reset");
        expect_read_mask(ADDR_ERRORS, 8'h40, open_request ? 8'h40 : 8'h00, $sformatf("COMMIT_REFUSED after core reset in phase %0d", last_commit_phase));
        clear_errors();
        ring_commit();
        wait_commit_done("commit after core reset");
        check_active(shadow, "commit after core reset");
      end
    end

    // Commits around the end of a core reset
    for (int offset = -3; offset <= 3; offset++) begin
      clear_errors();
      core_rst_n = 1'b0;
      wait_core(CORE_RESET_MIN + 4);
      @(negedge cfg_clk);
      fork
        begin
          for (int k = 0; k < offset + 3; k++) begin
            @(negedge cfg_clk);
          end
          #(500);
          core_rst_n = 1'b1;
        end
        ring_commit();
      join
      wait_core_rst_seen_low();
      wait_commit_done("commit near core reset release");
    end
    if (commits_first_after_core_rst == 0) begin
      fail("no commit landed in the first cycle after a core reset");
    end

    // Events in the first core cycle after reset
    clear_errors();
    core_rst_n = 1'b0;
    wait_core(CORE_RESET_MIN + 2);
    core_rst_n = 1'b1;
    @(negedge core_rst);
    {ev_frame_done, ev_pivot} = 2'b11;
    @(posedge core_clk);
    @(negedge core_clk);
    {ev_frame_done, ev_pivot} = 2'b00;
    wait_core_rst_seen_low();
    wait_cfg(30);
    expect_read(ADDR_FRAME, 8'h01, "frame done in the first cycle after core reset");
    expect_read(ADDR_ERRORS, 8'h01, "event in the first cycle after core reset");
    clear_errors();

    for (int i = 0; i < 4; i++) begin
      $display("NOTE core reset in commit phase %0d: %0d times", i, commit_phase_hits[i]);
      if (commit_phase_hits[i] == 0) begin
        fail($sformatf("core reset never hit commit phase %0d", i));
      end
    end
    $display("NOTE commits in the first cycle after core reset: %0d, refused during core reset: %0d", commits_first_after_core_rst, commits_refused_core);
  endtask

  task automatic test_status();
    logic [4:0]  mask;
    logic [15:0] count;
    int          frames;

    clear_errors();
    for (int i = 0; i < 200; i++) begin
      mask = $urandom_range(31, 1);
      wait_core($urandom_range(60, 0));
      pulse_events({1'b0, mask});
      wait_cfg(16);
      expect_read(ADDR_ERRORS, {3'b000, mask}, "events reach ERRORS");
      ring_write(ADDR_ERRORS, {3'b000, mask});
      wait_cfg(16);
      expect_read(ADDR_ERRORS, 8'h00, "ERRORS cleared");
    end

    frames = 0;
    for (int i = 0; i < 600; i++) begin
      wait_core($urandom_range(7, 0));
      pulse_events(6'h20);
      frames = frames + 1;
    end
    wait_cfg(16);
    read_frame_count(count);
    if (count !== frames[15:0]) begin
      fail($sformatf("FRAME_COUNT %0d, expected %0d", count, frames));
    end

    // Wrap of the frame count
    @(negedge core_clk);
    ev_frame_done = 1'b1;
    for (int i = 0; i < 65536; i++) begin
      @(negedge core_clk);
    end
    ev_frame_done = 1'b0;
    wait_cfg(16);
    read_frame_count(count);
    if (count !== frames[15:0]) begin
      fail($sformatf("FRAME_COUNT after wrap %0d, expected %0d", count, frames));
    end

    // Clears against new events
    fork
      begin
        for (int i = 0; i < 1200; i++) begin
          ring_packet(NODE_ID, CMD_WRITE, ADDR_ERRORS, 8'h1F);
          ring_idle($urandom_range(1, 0));
        end
      end
      begin
        for (int i = 0; i < 7000; i++) begin
          @(negedge core_clk);
          {ev_sof, ev_count, ev_range, ev_replaced, ev_pivot} = $urandom_range(9, 0) < 2 ? 5'($urandom) : 5'h00;
        end
        {ev_sof, ev_count, ev_range, ev_replaced, ev_pivot} = 5'h00;
      end
    join
    ring_idle(20);
    $display("NOTE status transfers: %0d, clears meeting an event: %0d", status_takes, w1c_collisions);
    if (w1c_collisions == 0) begin
      fail("no ERRORS clear met a new event");
    end
    clear_errors();
  endtask

  task automatic test_status_core_reset();
    logic [15:0] count;
    logic [7:0]  value;
    int          frames;

    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = 0; delay < 40; delay++) begin
        frames = $urandom_range(5, 1);
        for (int i = 0; i < frames; i++) begin
          pulse_events(6'h20 | 6'($urandom_range(31, 0)));
        end
        @(posedge status_req);
        wait_core(delay);
        #($urandom_range(1100, 0));
        core_reset_pulse(CORE_RESET_MIN + $urandom_range(4, 0) + pass * 20);
        wait_core_rst_seen_low();
        wait_cfg(16);
        read_frame_count(count);
        if (count !== 16'h0000) begin
          fail($sformatf("FRAME_COUNT %0d after core reset", count));
        end
        clear_errors();
        pulse_events(6'h20);
        pulse_events(6'h20);
        wait_cfg(16);
        read_frame_count(count);
        if (count !== 16'h0002) begin
          fail($sformatf("FRAME_COUNT %0d after two frames", count));
        end
        expect_read(ADDR_ERRORS, 8'h00, "no events after core reset");
      end
    end
    for (int i = 0; i < 4; i++) begin
      $display("NOTE core reset in status phase %0d: %0d times", i, status_phase_hits[i]);
      if (status_phase_hits[i] == 0) begin
        fail($sformatf("core reset never hit status phase %0d", i));
      end
    end
  endtask

  task automatic test_cfg_reset();
    logic [SET_BITS-1:0] act_before;
    logic [SET_BITS-1:0] set;
    logic [7:0]          value;
    logic [15:0]         count;
    int                  takes_before;
    int                  taken_stale;
    int                  taken;
    int                  not_taken;
    int                  idle_delay;

    taken       = 0;
    taken_stale = 0;
    not_taken   = 0;
    for (int delay = 0; delay < 10; delay++) begin
      for (int rep = 0; rep < 6; rep++) begin
        act_before = act_all;
        set    = random_set();
        write_set(set);
        front_idle   = 1'b0;
        takes_before = takes_stale;
        ring_commit();
        idle_delay = $urandom_range(50, 0);
        fork
          begin
            ring_idle(delay);
            cfg_reset_pulse(CFG_RESET_MIN + $urandom_range(2, 0));
          end
          begin
            if (rep % 2 == 0) begin
              wait_core(delay * 4 + idle_delay);
            end else begin
              @(negedge commit_req);
              wait_core(rep / 2);
            end
            front_idle = 1'b1;
          end
        join
        shadow = RESET_SET;
        ring_idle(2);
        check_staging("staging after cfg reset");
        expect_read(ADDR_ERRORS, 8'h00, "ERRORS after cfg reset");
        wait_commit_done("handshake after cfg reset");
        if (act_all === clamp_set(set)) begin
          taken = taken + 1;
          if (takes_stale != takes_before) begin
            taken_stale = taken_stale + 1;
          end
        end else if (act_all === act_before) begin
          not_taken = not_taken + 1;
        end else begin
          fail("active set after cfg reset is neither the old nor the committed set");
        end
      end
    end
    $display("NOTE cfg reset during commit: %0d taken (%0d after the request cleared), %0d not taken", taken, taken_stale, not_taken);
    if (taken_stale == 0 || not_taken == 0) begin
      fail("cfg reset sweep missed a case");
    end

    // Status resumes after a cfg reset
    pulse_events(6'h20);
    wait_cfg(16);
    read_frame_count(count);
    cfg_reset_pulse(CFG_RESET_MIN);
    ring_idle(8);
    expect_read(ADDR_FRAME, count[7:0], "FRAME_COUNT resumes after cfg reset");

    // Packets around the end of a cfg reset
    for (int offset = -3; offset <= 3; offset++) begin
      cfg_rst_n = 1'b0;
      ring_idle(CFG_RESET_MIN);
      value = 8'h40 + offset[7:0];
      fork
        begin
          #(1000);
          cfg_rst_n = 1'b1;
        end
        begin
          if (offset + 3 > 0) begin
            ring_idle(offset + 3);
          end
          takes_before = packets_done;
          ring_packet(NODE_ID, CMD_WRITE, value, 8'hA5);
          ring_idle(1);
        end
      join
      if (packets_done != takes_before) begin
        shadow = shadow_write(RESET_SET, value, 8'hA5);
      end else begin
        shadow = RESET_SET;
      end
      check_staging($sformatf("write at offset %0d to the end of cfg reset", offset));
    end
    $display("NOTE packets starting in the first cycle after cfg reset: %0d", first_beat_after_rst);
    if (first_beat_after_rst == 0) begin
      fail("no packet started in the first cycle after a cfg reset");
    end
  endtask

  task automatic test_both_resets();
    logic [15:0] count;
    logic        stop;

    for (int i = 0; i < 24; i++) begin
      stop = 1'b0;
      fork
        begin
          while (!stop) begin
            ring_packet($urandom_range(1, 0) == 1 ? NODE_ID : 8'h12, $urandom_range(3, 1), $urandom, $urandom);
          end
        end
        begin
          while (!stop) begin
            @(negedge core_clk);
            {ev_frame_done, ev_sof, ev_count, ev_range, ev_replaced, ev_pivot} = $urandom_range(9, 0) < 2 ? 6'($urandom) : 6'h00;
            front_idle = $urandom_range(3, 0) != 0;
          end
          {ev_frame_done, ev_sof, ev_count, ev_range, ev_replaced, ev_pivot} = 6'h00;
          front_idle = 1'b1;
        end
        begin
          wait_cfg($urandom_range(60, 10));
          #($urandom_range(5000, 0));
          core_rst_n = 1'b0;
          cfg_rst_n  = 1'b0;
          wait_core(CORE_RESET_MIN + $urandom_range(8, 0));
          ring_idle(CFG_RESET_MIN);
          stop = 1'b1;
        end
      join
      #($urandom_range(3000, 0));
      core_rst_n = 1'b1;
      #($urandom_range(3000, 0));
      cfg_rst_n = 1'b1;
      ring_idle(1);
      shadow = RESET_SET;
      check_staging("staging after both resets");
      expect_read(ADDR_ERRORS, 8'h00, "ERRORS after both resets");
      wait_core_rst_seen_low();
      wait_cfg(16);
      expect_read(ADDR_CONTROL, 8'h00, "CONTROL after both resets");
      read_frame_count(count);
      if (count !== 16'h0000) begin
        fail("FRAME_COUNT after both resets");
      end
      check_active(RESET_SET, "active set after both resets");
      ring_write(8'h00, 8'h3C);
      shadow = shadow_write(shadow, 8'h00, 8'h3C);
      ring_commit();
      wait_commit_done("commit after both resets");
      check_active(shadow, "commit after both resets");
    end
  endtask

  // A core reset too short for the cfg side to see leaves the request
  // standing. The core must not act on it again, so the commit stays
  // pending until a cfg reset clears the request.
  task automatic test_short_core_reset();
    logic [SET_BITS-1:0] set;
    int                  takes_before;

    for (int rep = 0; rep < 8; rep++) begin
      set = shadow;
      set[8*rep +: 8] = $urandom;
      ring_write(rep[7:0], set[8*rep +: 8]);
      shadow       = set;
      front_idle   = 1'b0;
      takes_before = takes;
      ring_commit();
      wait_cfg($urandom_range(6, 2));
      @(posedge cfg_clk);
      #($urandom_range(400, 100));
      core_rst_n = 1'b0;
      wait_core(3);
      core_rst_n = 1'b1;
      front_idle = 1'b1;
      wait_cfg(40);
      if (core_rst_cfg !== 1'b0 || last_commit_phase != 1) begin
        fail("short core reset was seen in cfg_clk or missed the request");
      end
      expect_read(ADDR_CONTROL, 8'h01, "stale request held after a short core reset");
      if (takes != takes_before) begin
        fail("core acted on a request it had not seen low after its reset");
      end
      check_active(RESET_SET, "active set after a short core reset");
      cfg_reset_pulse(CFG_RESET_MIN);
      shadow = RESET_SET;
      ring_idle(2);
      expect_read(ADDR_CONTROL, 8'h00, "cfg reset clears the stale request");
      ring_write(8'h00, 8'h77);
      shadow = shadow_write(shadow, 8'h00, 8'h77);
      ring_commit();
      wait_commit_done("commit after the stale request");
      check_active(shadow, "commit after the stale request");
    end
  endtask

  // Value that a read of addr must return with the given staging set, the
  // core out of reset, nothing pending and no frames or errors
  function automatic logic [7:0] idle_read(input logic [SET_BITS-1:0] set, input logic [7:0] addr);
    if (addr <= 8'h8C) begin
      return set_byte(set, addr);
    end
    return 8'h00;
  endfunction

  // Reads of every address from first to last in back-to-back packets,
  // each compared with the value that idle_read gives for the set
  task automatic read_sweep(input logic [7:0] first, input logic [7:0] last, input logic [SET_BITS-1:0] set, input string what);
    logic [7:0] data;
    logic [7:0] addr;
    out_read_q.delete();
    out_addr_q.delete();
    for (int a = first; a <= last; a++) begin
      ring_packet(NODE_ID, CMD_READ, a[7:0], 8'h5A);
    end
    ring_idle(3);
    if (out_read_q.size() != last - first + 1) begin
      fail($sformatf("%s: %0d read responses for %0d reads", what, out_read_q.size(), last - first + 1));
    end
    while (out_read_q.size() > 0) begin
      data = out_read_q.pop_front();
      addr = out_addr_q.pop_front();
      if (data !== idle_read(set, addr)) begin
        fail($sformatf("%s: read of %02h gave %02h, expected %02h", what, addr, data, idle_read(set, addr)));
      end
    end
  endtask

  // One staging byte written, then all 141 read back, for every byte in
  // turn. The first pass starts from the reset values and writes the
  // inverse of each byte in address order, the second random values in
  // random order, and a third pass writes every address above the set.
  task automatic test_byte_write();
    logic [7:0] addr;
    logic [7:0] value;
    int         order[141];
    int         swap;
    int         other;

    read_sweep(8'h00, 8'h8C, shadow, "staging set at reset");
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i <= 8'h8C; i++) begin
        order[i] = i;
      end
      if (pass == 1) begin
        for (int i = 8'h8C; i > 0; i--) begin
          swap     = $urandom_range(i, 0);
          other    = order[i];
          order[i] = order[swap];
          order[swap] = other;
        end
      end
      for (int i = 0; i <= 8'h8C; i++) begin
        addr  = order[i][7:0];
        value = ~set_byte(shadow, addr);
        if (pass == 1) begin
          value = $urandom;
          if (set_byte(shadow_write(shadow, addr, value), addr) == set_byte(shadow, addr)) begin
            value = ~value;
          end
        end
        ring_write(addr, value);
        shadow = shadow_write(shadow, addr, value);
        read_sweep(8'h00, 8'h8C, shadow, $sformatf("after a write of %02h to byte %02h", value, addr));
        check_staging($sformatf("after a write to byte %02h", addr));
      end
    end

    // Writes above the staging set change no staging byte
    for (int a = 8'h8D; a <= 8'hFF; a++) begin
      value = (a == ADDR_ERRORS) ? 8'h00 : $urandom;
      ring_write(a[7:0], value);
      read_sweep(8'h00, 8'h8C, shadow, $sformatf("after a write of %02h to address %02h", value, a));
    end
    check_staging("after writes above the staging set");
    expect_read(ADDR_ERRORS, 8'h00, "no errors from byte writes");
  endtask

  // Every staging byte written away from its reset value, then a cfg reset,
  // then every address read back. The reset lands after the last write with
  // no gap, during a pending commit, and at its minimum and a longer length.
  task automatic test_reset_readback();
    logic [SET_BITS-1:0] set;
    logic [7:0]          value;

    for (int rep = 0; rep < 6; rep++) begin
      set = random_set();
      for (int a = 0; a <= 8'h8C; a++) begin
        if (set_byte(set, a[7:0]) == set_byte(RESET_SET, a[7:0])) begin
          set = shadow_write(set, a[7:0], ~set_byte(set, a[7:0]));
        end
      end
      write_set(set);
      read_sweep(8'h00, 8'h8C, shadow, $sformatf("set before cfg reset %0d", rep));
      if (rep % 3 == 1) begin
        front_idle = 1'b0;
        ring_commit();
        expect_read(ADDR_CONTROL, 8'h01, "commit pending before cfg reset");
      end
      if (rep % 3 == 2) begin
        value = 8'h8C - rep[7:0];
        ring_packet(NODE_ID, CMD_WRITE, value, ~set_byte(RESET_SET, value));
        beat(1'b0, 8'h00);
      end
      cfg_reset_pulse(rep < 3 ? CFG_RESET_MIN : CFG_RESET_MIN + $urandom_range(40, 1));
      front_idle = 1'b1;
      shadow = RESET_SET;
      while (cfg_rst !== 1'b0) begin
        @(negedge cfg_clk);
      end
      read_sweep(8'h00, 8'hFF, RESET_SET, $sformatf("read-back after cfg reset %0d", rep));
      check_staging($sformatf("staging after cfg reset %0d", rep));
    end
  endtask

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin
    #(64'd5_000_000_000);
    fail("watchdog: test did not finish within 5 ms");
    $display("FAIL watchdog");
    $finish;
  end

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  string test_name;

  initial begin
    errors        = 0;
    mon_on        = 1'b0;
    shadow_live   = 1'b0;
    cfg_in_valid  = 1'b0;
    cfg_in_data   = 8'h00;
    front_idle    = 1'b1;
    {ev_frame_done, ev_sof, ev_count, ev_range, ev_replaced, ev_pivot} = 6'h00;
    core_rst_n    = 1'b0;
    cfg_rst_n     = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "regs";
    end

    // Power-up reset from a random state
    wait_core(CORE_RESET_MIN);
    wait_cfg(CFG_RESET_MIN);
    mon_on = 1'b1;
    #($urandom_range(5000, 0));
    core_rst_n = 1'b1;
    #($urandom_range(5000, 0));
    cfg_rst_n = 1'b1;
    wait_core_rst_seen_low();
    wait_cfg(16);
    shadow = RESET_SET;
    check_staging("staging after power-up reset");
    check_active(RESET_SET, "active set after power-up reset");

    if (test_name == "regs") begin
      test_regs();
    end else if (test_name == "ring") begin
      test_ring();
    end else if (test_name == "commit") begin
      test_commit();
    end else if (test_name == "commit_core_reset") begin
      test_commit_core_reset();
    end else if (test_name == "status") begin
      test_status();
    end else if (test_name == "status_core_reset") begin
      test_status_core_reset();
    end else if (test_name == "cfg_reset") begin
      test_cfg_reset();
    end else if (test_name == "both_resets") begin
      test_both_resets();
    end else if (test_name == "short_core_reset") begin
      test_short_core_reset();
    end else if (test_name == "byte_write") begin
      test_byte_write();
    end else if (test_name == "reset_readback") begin
      test_reset_readback();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    ring_idle(4);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
