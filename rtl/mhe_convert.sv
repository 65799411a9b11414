// ----------------------------------------------------------------------
// mhe_convert.sv    Entry sums to FP32 and queue slot writes
// ----------------------------------------------------------------------

module mhe_convert #(
  parameter int MAC_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [MAC_LANES*352-1:0]   lane_acc,
  input  logic                       acc_end,
  input  logic                       acc_end_filled,
  input  logic [7:0]                 acc_end_vertex,
  input  logic [31:0]                act_lambda,
  input  logic [31:0]                act_floor,
  input  logic [3:0]                 wr_slot,
  output logic                       wr_lo,
  output logic [5:0]                 wr_lo_addr,
  output logic                       wr_hi,
  output logic [5:0]                 wr_hi_addr,
  output logic                       wr_last,
  output logic [255:0]               wdata_lo,
  output logic [255:0]               wdata_hi
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  // Each group of UNITS entries lands in one half of a queue word. The word
  // buffer takes word 3 and the groups in GROUPS + 2 edges, so four units are
  // enough where that fits in one contribution time, else eight.
  localparam int CYCLES  = (88 + MAC_LANES - 1) / MAC_LANES;
  localparam int UNITS   = (11 + 2 <= CYCLES) ? 4 : 8;
  localparam int GROUPS  = (44 + UNITS - 1) / UNITS;
  localparam int ENTRIES = GROUPS * UNITS;

  // Each conversion unit reads its entry in four 11-bit slices
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = 11;

  function automatic int lane_start(int lane);
    return lane * (88 / MAC_LANES) + ((lane < 88 % MAC_LANES) ? lane : 88 % MAC_LANES);
  endfunction

  function automatic int lane_size(int lane);
    return 88 / MAC_LANES + ((lane < 88 % MAC_LANES) ? 1 : 0);
  endfunction

  function automatic int lane_first_entry(int lane);
    return lane_start(lane) / 2;
  endfunction

  function automatic int lane_last_entry(int lane);
    return (lane_start(lane) + lane_size(lane) - 1) / 2;
  endfunction

  function automatic logic [8 * MAC_LANES - 1:0] entry_bounds(bit last);
    logic [8 * MAC_LANES - 1:0] bounds;
    for (int l = 0; l < MAC_LANES; l++) bounds[8 * l +: 8] = 8'(last ? lane_last_entry(l) : lane_first_entry(l));
    return bounds;
  endfunction

  localparam logic [8 * MAC_LANES - 1:0] FIRST_ENTRY = entry_bounds(1'b0);
  localparam logic [8 * MAC_LANES - 1:0] LAST_ENTRY  = entry_bounds(1'b1);

  // Cycle of a contribution in which a lane forms the first product of its
  // slot, which overwrites the slot
  function automatic int open_cycle(int lane, int slot);
    return (slot == 0) ? 0 : 2 * slot - lane_start(lane) % 2;
  endfunction

  // Lowest lane holding a partial of entry e, and the slot in it
  function automatic logic [8 * ENTRIES - 1:0] entry_places(bit slot);
    logic [8 * ENTRIES - 1:0] places;
    places = '0;
    for (int e = 0; e < 44; e++)
      for (int l = MAC_LANES - 1; l >= 0; l--)
        if (e >= lane_first_entry(l) && e <= lane_last_entry(l))
          places[8 * e +: 8] = 8'(slot ? e - lane_first_entry(l) : l);
    return places;
  endfunction

  // Entries whose second partial is slot 0 of the next lane
  function automatic logic [ENTRIES-1:0] entry_splits();
    logic [ENTRIES-1:0] splits;
    splits = '0;
    for (int l = 1; l < MAC_LANES; l++)
      if (lane_start(l) % 2 == 1) splits[lane_first_entry(l)] = 1'b1;
    return splits;
  endfunction

  // Entries that the next vertex can overwrite before their group is read.
  // These are captured on the first edge after the end mark.
  function automatic logic [ENTRIES-1:0] entry_holds();
    logic [ENTRIES-1:0] holds;
    int               deadline;
    holds = '0;
    for (int e = 0; e < 44; e++) begin
      deadline = 88;
      for (int l = 0; l < MAC_LANES; l++)
        if (e >= lane_first_entry(l) && e <= lane_last_entry(l) && open_cycle(l, e - lane_first_entry(l)) < deadline)
          deadline = open_cycle(l, e - lane_first_entry(l));
      holds[e] = deadline < e / UNITS;
    end
    return holds;
  endfunction

  localparam logic [8 * ENTRIES - 1:0] ENTRY_LANE  = entry_places(1'b0);
  localparam logic [8 * ENTRIES - 1:0] ENTRY_SLOT  = entry_places(1'b1);
  localparam logic [ENTRIES-1:0]       ENTRY_SPLIT = entry_splits();
  localparam logic [ENTRIES-1:0]       ENTRY_HOLD  = entry_holds();

  // Power of two of one unit of column c: -13, -14 or -10
  function automatic int column_scale(int col);
    int scale;
    case (col)
      2, 5:    scale = -14;
      6, 7:    scale = -10;
      default: scale = -13;
    endcase
    return scale;
  endfunction

  // Biased exponent of an entry whose leading one is bit 43, before normalization
  function automatic int exponent_base(int entry);
    int first;
    int scale;
    first = 0;
    scale = 0;
    if (entry >= 36) begin
      scale = column_scale(entry - 36) - 13;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (entry >= first && entry < first + 8 - i) scale = column_scale(i) + column_scale(i + entry - first);
        first += 8 - i;
      end
    end
    return 127 + 43 + scale;
  endfunction

  // Entry g * UNITS + n at bits 8 * (n * GROUPS + g) upward
  function automatic logic [8 * UNITS * GROUPS - 1:0] exponent_table();
    logic [8 * UNITS * GROUPS - 1:0] table_bits;
    table_bits = '0;
    for (int n = 0; n < UNITS; n++)
      for (int g = 0; g < GROUPS; g++) table_bits[8 * (n * GROUPS + g) +: 8] = 8'(exponent_base(g * UNITS + n));
    return table_bits;
  endfunction

  localparam logic [8 * UNITS * GROUPS - 1:0] EXPONENT_BASE = exponent_table();

  // Bits of a unit's exponent base that differ between the groups its group
  // register can select
  function automatic logic [8 * UNITS - 1:0] base_varying();
    logic [8 * UNITS - 1:0] mask;
    mask = '0;
    for (int n = 0; n < UNITS; n++)
      for (int g = 0; g < 16; g++)
        if (n * GROUPS + g < UNITS * GROUPS)
          mask[8 * n +: 8] = mask[8 * n +: 8]
                           | (EXPONENT_BASE[8 * (n * GROUPS + g) +: 8] ^ EXPONENT_BASE[8 * n * GROUPS +: 8]);
    return mask;
  endfunction

  function automatic logic [8 * UNITS - 1:0] base_fixed();
    logic [8 * UNITS - 1:0] bits;
    for (int n = 0; n < UNITS; n++) bits[8 * n +: 8] = EXPONENT_BASE[8 * n * GROUPS +: 8];
    return bits & ~base_varying();
  endfunction

  localparam logic [8 * UNITS - 1:0] BASE_VARYING = base_varying();
  localparam logic [8 * UNITS - 1:0] BASE_FIXED   = base_fixed();

  // ----------------------------------------------------------------------
  // Slot metadata and read sequence
  // ----------------------------------------------------------------------

  // Taken on the end-mark edge, because the configuration may change on the next one
  logic        meta_clk;
  logic [31:0] meta_lambda_q;
  logic [31:0] meta_floor_q;
  logic [7:0]  meta_vertex_q;
  logic        hold_load_q;
  logic        run_q;
  logic [3:0]  run_group_q;
  logic [3:0]  run_slot_q;

  mhe_clock_gate u_meta_gate (
    .clk     (clk),
    .en      (acc_end),
    .scan_en (scan_en),
    .gclk    (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_lambda_q <= act_lambda;
    meta_floor_q  <= act_floor;
    meta_vertex_q <= acc_end_vertex;
    run_slot_q    <= wr_slot;
  end

  // Group g is read on the (g + 1)th edge after the end mark, and the next
  // end mark comes no sooner than GROUPS edges after this one
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_load_q <= 1'b0;
      run_q       <= 1'b0;
      run_group_q <= '0;
    end else begin
      hold_load_q <= acc_end & acc_end_filled;
      if (acc_end) begin
        run_q       <= 1'b1;
        run_group_q <= '0;
      end else if (run_q) begin
        run_q       <= (run_group_q != 4'(GROUPS - 1));
        run_group_q <= run_group_q + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Entry sums in place
  // ----------------------------------------------------------------------

  // The next vertex can overwrite slot 0 of every lane on the first edge
  // after the end mark, and slot j on edge 2j (odd lane start) or 2j + 1.
  // An entry whose group is read after that edge is held from the first
  // edge, and the others are read from the lanes. A stall freezes only the
  // lanes, so it can only move the overwrites later.
  logic        hold_clk;
  logic [43:0] entry_value [ENTRIES];

  mhe_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load_q),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int LANE = int'(ENTRY_LANE[8 * e +: 8]);
    localparam int SLOT = int'(ENTRY_SLOT[8 * e +: 8]);

    logic [43:0] sum;

    if (e >= 44) begin : g_pad
      assign sum = '0;
    end else if (ENTRY_SPLIT[e]) begin : g_split
      assign sum = lane_acc[352 * LANE + 44 * SLOT +: 44] + lane_acc[352 * (LANE + 1) +: 44];
    end else begin : g_whole
      assign sum = lane_acc[352 * LANE + 44 * SLOT +: 44];
    end

    if (ENTRY_HOLD[e]) begin : g_hold
      logic [43:0] hold_q;

      always_ff @(posedge hold_clk) hold_q <= sum;

      assign entry_value[e] = hold_q;
    end else begin : g_read
      assign entry_value[e] = sum;
    end
  end

  // ----------------------------------------------------------------------
  // Conversion stage 1: magnitude
  // ----------------------------------------------------------------------

  // One-hot group selects, one register per unit and slice, so no select
  // fans out beyond its own slice. The end mark clears every bit but the
  // first, so the shift register needs no reset. A vertex without a
  // contribution selects nothing and converts zeros.
  logic              select_clk;
  logic [GROUPS-1:0] select [UNITS][SLICES];

  mhe_clock_gate u_select_gate (
    .clk     (clk),
    .en      (acc_end | run_q),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  for (genvar n = 0; n < UNITS; n++) begin : g_select_unit
    for (genvar s = 0; s < SLICES; s++) begin : g_select_slice
      (* keep *) logic [GROUPS-1:0] select_q;

      // Kept as cells, so synthesis does not merge the replicated copies
      (* keep *)
      always_ff @(posedge select_clk)
        select_q <= GROUPS'({select_q & {GROUPS{~acc_end}}, acc_end & acc_end_filled});

      assign select[n][s] = select_q;
    end
  end

  logic                  stage1_clk;
  logic                  stage1_valid_q;
  logic [3:0]            stage1_group_q;
  logic [UNITS-1:0][7:0] exponent_base_q;
  logic [43:0]           magnitude_q [UNITS];
  logic                  sign_q [UNITS];
  logic [43:0]           selected [UNITS];
  logic                  slice_sign [UNITS][SLICES];
  logic [43:0]           lower_nonzero [UNITS];
  logic [43:0]           magnitude [UNITS];

  // Each slice also selects its own copy of the sign, which drives only the
  // slice's negation. The negation inverts every bit above the lowest one.
  always_comb begin
    for (int n = 0; n < UNITS; n++) begin
      selected[n] = '0;
      for (int s = 0; s < SLICES; s++) begin
        slice_sign[n][s] = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          selected[n][SLICE_BITS * s +: SLICE_BITS] = selected[n][SLICE_BITS * s +: SLICE_BITS]
            | ({SLICE_BITS{select[n][s][g]}} & entry_value[g * UNITS + n][SLICE_BITS * s +: SLICE_BITS]);
          slice_sign[n][s] = slice_sign[n][s] | (select[n][s][g] & entry_value[g * UNITS + n][43]);
        end
      end
      // Prefix OR of the bits below
      lower_nonzero[n] = {selected[n][42:0], 1'b0};
      for (int level = 0; level < 6; level++)
        for (int i = 0; i < 44; i++)
          if (i[level]) lower_nonzero[n][i] = lower_nonzero[n][i] | lower_nonzero[n][((i >> level) << level) - 1];
      for (int i = 0; i < 44; i++)
        magnitude[n][i] = selected[n][i] ^ (slice_sign[n][i / SLICE_BITS] & lower_nonzero[n][i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) stage1_valid_q <= 1'b0;
    else     stage1_valid_q <= run_q;
  end

  mhe_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (run_q),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_group_q <= run_group_q;
    for (int n = 0; n < UNITS; n++)
      exponent_base_q[n] <= EXPONENT_BASE[8 * (n * GROUPS + int'(run_group_q)) +: 8] & BASE_VARYING[8 * n +: 8];
    for (int n = 0; n < UNITS; n++) begin
      sign_q[n]      <= slice_sign[n][SLICES - 1];
      magnitude_q[n] <= magnitude[n];
    end
  end

  // ----------------------------------------------------------------------
  // Conversion stage 2: normalization
  // ----------------------------------------------------------------------

  logic        stage2_clk;
  logic        stage2_valid_q;
  logic [3:0]  stage2_group_q;
  logic [43:0] normalized [UNITS];
  logic [5:0]  leading_zeros [UNITS];
  logic [7:0]  exponent [UNITS];
  logic [23:0] mantissa_q [UNITS];
  logic        round_q [UNITS];
  logic        sticky_q [UNITS];
  logic [7:0]  exponent_q [UNITS];
  logic        zero_q [UNITS];
  logic        stage2_sign_q [UNITS];

  always_comb begin
    for (int n = 0; n < UNITS; n++) begin
      normalized[n]    = magnitude_q[n];
      leading_zeros[n] = '0;
      if (normalized[n][43:12] == '0) begin
        normalized[n]       = normalized[n] << 32;
        leading_zeros[n][5] = 1'b1;
      end
      if (normalized[n][43:28] == '0) begin
        normalized[n]       = normalized[n] << 16;
        leading_zeros[n][4] = 1'b1;
      end
      if (normalized[n][43:36] == '0) begin
        normalized[n]       = normalized[n] << 8;
        leading_zeros[n][3] = 1'b1;
      end
      if (normalized[n][43:40] == '0) begin
        normalized[n]       = normalized[n] << 4;
        leading_zeros[n][2] = 1'b1;
      end
      if (normalized[n][43:42] == '0) begin
        normalized[n]       = normalized[n] << 2;
        leading_zeros[n][1] = 1'b1;
      end
      if (normalized[n][43] == 1'b0) begin
        normalized[n]       = normalized[n] << 1;
        leading_zeros[n][0] = 1'b1;
      end
      exponent[n] = (exponent_base_q[n] | BASE_FIXED[8 * n +: 8]) - 8'(leading_zeros[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) stage2_valid_q <= 1'b0;
    else     stage2_valid_q <= stage1_valid_q;
  end

  mhe_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid_q),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_group_q <= stage1_group_q;
    for (int n = 0; n < UNITS; n++) begin
      mantissa_q[n]    <= normalized[n][43:20];
      round_q[n]       <= normalized[n][19];
      sticky_q[n]      <= normalized[n][18:0] != '0;
      exponent_q[n]    <= exponent[n];
      zero_q[n]        <= magnitude_q[n] == '0;
      stage2_sign_q[n] <= sign_q[n];
    end
  end

  // ----------------------------------------------------------------------
  // Conversion stage 3: rounding into the word buffer
  // ----------------------------------------------------------------------

  logic [31:0] result [UNITS];
  logic [24:0] rounded [UNITS];

  always_comb begin
    for (int n = 0; n < UNITS; n++) begin
      rounded[n] = {1'b0, mantissa_q[n]} + {24'd0, round_q[n] & (sticky_q[n] | mantissa_q[n][0])};
      if (zero_q[n])           result[n] = '0;
      else if (rounded[n][24]) result[n] = {stage2_sign_q[n], exponent_q[n] + 8'd1, 23'd0};
      else                     result[n] = {stage2_sign_q[n], exponent_q[n], rounded[n][22:0]};
    end
  end

  // One half-word buffer feeds both queue macros. It takes the metadata of
  // word 3 on the first edge after the end mark, zeros for the high half of
  // word 3 on the second, and group g on edge g + 3. Group g covers entries
  // g * UNITS onward in half (g * UNITS / 8) % 2 of word g * UNITS / 16.
  logic        meta_load_q;
  logic        zero_load_q;
  logic        buffer_half;
  logic [2:0]  buffer_base;
  logic [1:0]  buffer_word;
  logic        last_group;
  logic        half_complete;
  logic [31:0] buffer_value [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_load_q <= 1'b0;
      zero_load_q <= 1'b0;
    end else begin
      meta_load_q <= acc_end;
      zero_load_q <= meta_load_q;
    end
  end

  always_comb begin
    buffer_half   = 1'((int'(stage2_group_q) * UNITS / 8) % 2);
    buffer_base   = 3'((int'(stage2_group_q) * UNITS) % 8);
    buffer_word   = 2'(int'(stage2_group_q) * UNITS / 16);
    last_group    = stage2_group_q == 4'(GROUPS - 1);
    half_complete = (int'(buffer_base) + UNITS == 8) || last_group;
  end

  for (genvar k = 0; k < 8; k++) begin : g_slot
    localparam int UNIT = k % UNITS;

    logic        slot_clk;
    logic [31:0] slot_q;
    logic        slot_load;
    logic [31:0] slot_data;

    // With four units the last group also clears entries 44 to 47
    always_comb begin
      slot_load = stage2_valid_q && (int'(buffer_base) == k - UNIT || (last_group && k >= UNITS));
      slot_data = '0;
      if (stage2_valid_q) begin
        if (!(last_group && k >= UNITS)) slot_data = result[UNIT];
      end else if (meta_load_q) begin
        case (k)
          0:       slot_data = meta_lambda_q;
          1:       slot_data = meta_floor_q;
          2:       slot_data = {24'd0, meta_vertex_q};
          default: slot_data = '0;
        endcase
      end
    end

    mhe_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load | meta_load_q | zero_load_q),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) slot_q <= slot_data;

    assign buffer_value[k] = slot_q;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      wdata_lo[32 * k +: 32] = buffer_value[k];
      wdata_hi[32 * k +: 32] = buffer_value[k];
    end
  end

  // ----------------------------------------------------------------------
  // Write requests, registered by the queue on the buffer edge
  // ----------------------------------------------------------------------

  always_comb begin
    wr_lo      = meta_load_q | (stage2_valid_q & half_complete & (buffer_half == 1'b0));
    wr_hi      = zero_load_q | (stage2_valid_q & half_complete & (buffer_half == 1'b1));
    wr_lo_addr = {run_slot_q, stage2_valid_q ? buffer_word : 2'd3};
    wr_hi_addr = {run_slot_q, stage2_valid_q ? buffer_word : 2'd3};
    wr_last    = stage2_valid_q & last_group;
  end

endmodule
