// ----------------------------------------------------------------------
// mhe.sv    Mesh homography estimator top level
// ----------------------------------------------------------------------

module mhe #(
  parameter int         MAC_LANES = 6,
  parameter logic [7:0] NODE_ID   = 8'h21
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic         pt_sof,
  input  logic [63:0]  pt_data,

  output logic         hom_valid,
  input  logic         hom_ready,
  output logic [263:0] hom_data,

  input  logic         cfg_in_valid,
  input  logic [7:0]   cfg_in_data,
  output logic         cfg_out_valid,
  output logic [7:0]   cfg_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = (MAC_LANES + 1) / 2;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic core_rst;
  logic cfg_rst;
  logic core_rst_cfg;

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

  // Chains are stitched after placement
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Active configuration and events
  // ----------------------------------------------------------------------

  logic [1023:0] act_weight;
  logic [15:0]   act_origin_x;
  logic [15:0]   act_origin_y;
  logic [1:0]    act_cell_size;
  logic [31:0]   act_lambda;
  logic [31:0]   act_floor;
  logic          front_idle;

  logic          ev_sof;
  logic          ev_count;
  logic          ev_range;
  logic          ev_pivot;
  logic          ev_replaced;
  logic          ev_frame_done;

  // ----------------------------------------------------------------------
  // Ingest and point store
  // ----------------------------------------------------------------------

  logic          store_wr_en;
  logic [9:0]    store_wr_addr;
  logic [63:0]   store_wr_data;
  logic [1055:0] cell_end;
  logic          frame_stored;
  logic          frame_release;
  logic          store_rd_en;
  logic [9:0]    store_rd_addr;
  logic [63:0]   tok_pair;

  mhe_ingest u_ingest (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_sof        (pt_sof),
    .pt_data       (pt_data),
    .wr_en         (store_wr_en),
    .wr_addr       (store_wr_addr),
    .wr_data       (store_wr_data),
    .cell_end      (cell_end),
    .frame_stored  (frame_stored),
    .frame_release (frame_release),
    .ev_sof        (ev_sof),
    .ev_count      (ev_count)
  );

  mhe_point_store u_point_store (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (store_wr_en),
    .wr_addr (store_wr_addr),
    .wr_data (store_wr_data),
    .rd_en   (store_rd_en),
    .rd_addr (store_rd_addr),
    .rd_pair (tok_pair)
  );

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  logic       full_next;
  logic       tok_valid;
  logic       tok_ready;
  logic       tok_null;
  logic       tok_end;
  logic       tok_global;
  logic [7:0] tok_vertex;
  logic       acc_end;
  logic       acc_end_filled;
  logic [7:0] acc_end_vertex;

  mhe_sequencer u_sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .full_next      (full_next),
    .frame_stored   (frame_stored),
    .cell_end       (cell_end),
    .frame_release  (frame_release),
    .rd_en          (store_rd_en),
    .rd_addr        (store_rd_addr),
    .tok_valid      (tok_valid),
    .tok_ready      (tok_ready),
    .tok_null       (tok_null),
    .tok_end        (tok_end),
    .tok_global     (tok_global),
    .tok_vertex     (tok_vertex),
    .acc_end        (acc_end),
    .acc_end_vertex (acc_end_vertex),
    .front_idle     (front_idle)
  );

  // ----------------------------------------------------------------------
  // Row formation
  // ----------------------------------------------------------------------

  logic [287:0] bcast_q;
  logic         bcast_start;
  logic         bcast_first;
  logic         bcast_end;
  logic         bcast_filled;
  logic [7:0]   bcast_vertex;

  mhe_rowform #(
    .MAC_LANES (MAC_LANES)
  ) u_rowform (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .full_next     (full_next),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_pair      (tok_pair),
    .tok_null      (tok_null),
    .tok_end       (tok_end),
    .tok_global    (tok_global),
    .tok_vertex    (tok_vertex),
    .act_weight    (act_weight),
    .act_origin_x  (act_origin_x),
    .act_origin_y  (act_origin_y),
    .act_cell_size (act_cell_size),
    .ev_range      (ev_range),
    .bcast_q       (bcast_q),
    .bcast_start   (bcast_start),
    .bcast_first   (bcast_first),
    .bcast_end     (bcast_end),
    .bcast_filled  (bcast_filled),
    .bcast_vertex  (bcast_vertex)
  );

  // ----------------------------------------------------------------------
  // MAC array
  // ----------------------------------------------------------------------

  logic [GROUPS*704-1:0] group_acc;
  logic [GROUPS-1:0]     group_end;
  logic [GROUPS-1:0]     group_end_filled;
  logic [7:0]            group_end_vertex [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    mhe_mac_group #(
      .MAC_LANES (MAC_LANES),
      .GROUP     (g)
    ) u_group (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .full_next      (full_next),
      .bcast_q        (bcast_q),
      .bcast_start    (bcast_start),
      .bcast_first    (bcast_first),
      .bcast_end      (bcast_end),
      .bcast_filled   (bcast_filled),
      .bcast_vertex   (bcast_vertex),
      .acc_out        (group_acc[704 * g +: 704]),
      .acc_end        (group_end[g]),
      .acc_end_filled (group_end_filled[g]),
      .acc_end_vertex (group_end_vertex[g])
    );
  end

  // Every group runs in lockstep, so group 0 carries the end mark
  assign acc_end        = group_end[0];
  assign acc_end_filled = group_end_filled[0];
  assign acc_end_vertex = group_end_vertex[0];

  // ----------------------------------------------------------------------
  // Conversion and normal-matrix queue
  // ----------------------------------------------------------------------

  logic [3:0]   wr_slot;
  logic         wr_lo;
  logic [5:0]   wr_lo_addr;
  logic         wr_hi;
  logic [5:0]   wr_hi_addr;
  logic         wr_last;
  logic [255:0] wdata_lo;
  logic [255:0] wdata_hi;

  logic         slot_ready;
  logic         q_rd_en;
  logic [1:0]   q_rd_word;
  logic         q_rd_gnt;
  logic         q_rd_valid;
  logic [511:0] q_rd_data;
  logic         slot_pop;

  mhe_convert #(
    .MAC_LANES (MAC_LANES)
  ) u_convert (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lane_acc       (group_acc[MAC_LANES*352-1:0]),
    .acc_end        (acc_end),
    .acc_end_filled (acc_end_filled),
    .acc_end_vertex (acc_end_vertex),
    .act_lambda     (act_lambda),
    .act_floor      (act_floor),
    .wr_slot        (wr_slot),
    .wr_lo          (wr_lo),
    .wr_lo_addr     (wr_lo_addr),
    .wr_hi          (wr_hi),
    .wr_hi_addr     (wr_hi_addr),
    .wr_last        (wr_last),
    .wdata_lo       (wdata_lo),
    .wdata_hi       (wdata_hi)
  );

  mhe_nmq u_nmq (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .acc_end    (acc_end),
    .full_next  (full_next),
    .wr_slot    (wr_slot),
    .wr_lo      (wr_lo),
    .wr_lo_addr (wr_lo_addr),
    .wr_hi      (wr_hi),
    .wr_hi_addr (wr_hi_addr),
    .wr_last    (wr_last),
    .wdata_lo   (wdata_lo),
    .wdata_hi   (wdata_hi),
    .slot_ready (slot_ready),
    .q_rd_en    (q_rd_en),
    .q_rd_word  (q_rd_word),
    .q_rd_gnt   (q_rd_gnt),
    .q_rd_valid (q_rd_valid),
    .q_rd_data  (q_rd_data),
    .slot_pop   (slot_pop)
  );

  // ----------------------------------------------------------------------
  // Solver, solution store and output
  // ----------------------------------------------------------------------

  logic         ss_en;
  logic         ss_we;
  logic [5:0]   ss_addr;
  logic [255:0] ss_wdata;
  logic [255:0] ss_rdata;
  logic         res_valid;
  logic         res_ready;
  logic [263:0] res_data;

  mhe_solver u_solver (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .slot_ready  (slot_ready),
    .q_rd_en     (q_rd_en),
    .q_rd_word   (q_rd_word),
    .q_rd_gnt    (q_rd_gnt),
    .q_rd_valid  (q_rd_valid),
    .q_rd_data   (q_rd_data),
    .slot_pop    (slot_pop),
    .ss_en       (ss_en),
    .ss_we       (ss_we),
    .ss_addr     (ss_addr),
    .ss_wdata    (ss_wdata),
    .ss_rdata    (ss_rdata),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .ev_pivot    (ev_pivot),
    .ev_replaced (ev_replaced)
  );

  mhe_solution_store u_solution_store (
    .clk   (core_clk),
    .en    (ss_en),
    .we    (ss_we),
    .addr  (ss_addr),
    .wdata (ss_wdata),
    .rdata (ss_rdata)
  );

  mhe_output u_output (
    .clk           (core_clk),
    .rst           (core_rst),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .hom_valid     (hom_valid),
    .hom_ready     (hom_ready),
    .hom_data      (hom_data),
    .ev_frame_done (ev_frame_done)
  );

  // ----------------------------------------------------------------------
  // Core configuration and status
  // ----------------------------------------------------------------------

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

  mhe_core_cfg u_core_cfg (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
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

  // ----------------------------------------------------------------------
  // Configuration ring
  // ----------------------------------------------------------------------

  logic       reg_wr_en;
  logic [7:0] reg_wr_addr;
  logic [7:0] reg_wr_data;
  logic [7:0] reg_rd_addr;
  logic [7:0] reg_rd_data;
  logic       reg_commit;

  mhe_cfg_ring #(
    .NODE_ID (NODE_ID)
  ) u_cfg_ring (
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

  mhe_cfg_regs u_cfg_regs (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .core_rst      (core_rst_cfg),
    .scan_en       (scan_en),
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

endmodule
