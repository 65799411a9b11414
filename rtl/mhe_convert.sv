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

  // Each group of UNITS entries lands in one half of a queue word. Four units
  // are enough where the 11 groups fit in one contribution time, else eight.
  localparam int CYCLES  = (88 + MAC_LANES - 1) / MAC_LANES;
  localparam int UNITS   = (11 <= CYCLES) ? 4 : 8;
  localparam int GROUPS  = (44 + UNITS - 1) / UNITS;
  localparam int ENTRIES = GROUPS * UNITS;
  localparam int META_GROUP = 8 / UNITS;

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
  // Slot metadata
  // ----------------------------------------------------------------------

  // Taken on the end-mark edge, because the configuration may change on the next one
  logic        meta_clk;
  logic [31:0] meta_lambda_q;
  logic [31:0] meta_floor_q;
  logic [7:0]  meta_vertex_q;
  logic [3:0]  meta_slot_q;
  logic        capture_q;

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
    meta_slot_q   <= wr_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) capture_q <= 1'b0;
    else     capture_q <= acc_end;
  end

  // ----------------------------------------------------------------------
  // Snapshot of the entry sums
  // ----------------------------------------------------------------------

  // Loaded one edge after the end mark, when the last product has been added.
  // The conversion units then read one group per cycle, the last group no
  // later than the edge that loads the next vertex.
  logic [43:0] entry_sum [ENTRIES];
  logic [43:0] snapshot_value [ENTRIES];
  logic        run_q;
  logic [3:0]  run_group_q;
  logic [3:0]  run_slot_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_sum[e] = '0;
      for (int l = 0; l < MAC_LANES; l++) begin
        if (e >= int'(FIRST_ENTRY[8 * l +: 8]) && e <= int'(LAST_ENTRY[8 * l +: 8]))
          entry_sum[e] = entry_sum[e] + lane_acc[352 * l + 44 * (e - int'(FIRST_ENTRY[8 * l +: 8])) +: 44];
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_snapshot
    logic        snapshot_clk;
    logic [43:0] snapshot_q [UNITS];

    mhe_clock_gate u_snapshot_gate (
      .clk     (clk),
      .en      (capture_q),
      .scan_en (scan_en),
      .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      for (int n = 0; n < UNITS; n++) snapshot_q[n] <= entry_sum[g * UNITS + n];
    end

    for (genvar n = 0; n < UNITS; n++) begin : g_unit
      assign snapshot_value[g * UNITS + n] = snapshot_q[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q       <= 1'b0;
      run_group_q <= '0;
    end else if (capture_q) begin
      run_q       <= 1'b1;
      run_group_q <= '0;
    end else if (run_q) begin
      run_q       <= (run_group_q != 4'(GROUPS - 1));
      run_group_q <= run_group_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) run_slot_q <= meta_slot_q;
  end

  // ----------------------------------------------------------------------
  // Conversion stage 1: magnitude
  // ----------------------------------------------------------------------

  // One-hot group selects, one register per unit and slice, so no select
  // fans out beyond its own slice. The capture edge clears every bit but the
  // first, so the shift register needs no reset.
  logic              select_clk;
  logic [GROUPS-1:0] select [UNITS][SLICES];

  mhe_clock_gate u_select_gate (
    .clk     (clk),
    .en      (capture_q | run_q),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  for (genvar n = 0; n < UNITS; n++) begin : g_select_unit
    for (genvar s = 0; s < SLICES; s++) begin : g_select_slice
      (* keep *) logic [GROUPS-1:0] select_q;

      // Kept as cells, so synthesis does not merge the replicated copies
      (* keep *)
      always_ff @(posedge select_clk) select_q <= GROUPS'({select_q & {GROUPS{~capture_q}}, capture_q});

      assign select[n][s] = select_q;
    end
  end

  logic        stage1_clk;
  logic        stage1_valid_q;
  logic [3:0]  stage1_group_q;
  logic [3:0]  stage1_slot_q;
  logic [43:0] magnitude_q [UNITS];
  logic        sign_q [UNITS];
  logic [43:0] selected [UNITS];
  logic        slice_sign [UNITS][SLICES];
  logic [43:0] lower_nonzero [UNITS];
  logic [43:0] magnitude [UNITS];

  // Each slice also selects its own copy of the sign, which drives only the
  // slice's negation. The negation inverts every bit above the lowest one.
  always_comb begin
    for (int n = 0; n < UNITS; n++) begin
      selected[n] = '0;
      for (int s = 0; s < SLICES; s++) begin
        slice_sign[n][s] = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          selected[n][SLICE_BITS * s +: SLICE_BITS] = selected[n][SLICE_BITS * s +: SLICE_BITS]
            | ({SLICE_BITS{select[n][s][g]}} & snapshot_value[g * UNITS + n][SLICE_BITS * s +: SLICE_BITS]);
          slice_sign[n][s] = slice_sign[n][s] | (select[n][s][g] & snapshot_value[g * UNITS + n][43]);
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
    stage1_slot_q  <= run_slot_q;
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
  logic [3:0]  stage2_slot_q;
  logic [43:0] normalized [UNITS];
  logic [5:0]  leading_zeros [UNITS];
  logic [7:0]  exponent [UNITS];
  logic [23:0] mantissa_q [UNITS];
  logic        round_q [UNITS];
  logic        sticky_q [UNITS];
  logic [7:0]  exponent_q [UNITS];
  logic [UNITS-1:0][7:0] exponent_base_q;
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
    stage2_slot_q  <= stage1_slot_q;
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
  // Conversion stage 3: rounding into the word buffers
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

  // Group g covers entries g * UNITS onward, all in half (g * UNITS / 8) % 2
  // of word g * UNITS / 16. The high half also takes the zeros of word 3 on
  // the first group's edge, and the low half the metadata on META_GROUP's.
  logic        buffer_half;
  logic [2:0]  buffer_base;
  logic [1:0]  buffer_word;
  logic        first_group;
  logic        meta_group;
  logic        last_group;
  logic [31:0] buffer_value [16];

  always_comb begin
    buffer_half = 1'((int'(stage2_group_q) * UNITS / 8) % 2);
    buffer_base = 3'((int'(stage2_group_q) * UNITS) % 8);
    buffer_word = 2'(int'(stage2_group_q) * UNITS / 16);
    first_group = stage2_group_q == 4'd0;
    meta_group  = stage2_group_q == 4'(META_GROUP);
    last_group  = stage2_group_q == 4'(GROUPS - 1);
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < 8; k++) begin : g_slot
      localparam int UNIT = k % UNITS;

      logic        slot_clk;
      logic [31:0] slot_q;
      logic        slot_load;
      logic        slot_clear;
      logic        slot_meta;
      logic [31:0] slot_data;

      always_comb begin
        slot_clear = 1'b0;
        slot_meta  = 1'b0;
        slot_load  = (buffer_half == 1'(h)) && (int'(buffer_base) == k - UNIT);
        if (h == 1 && first_group)          slot_clear = 1'b1;
        if (h == 1 && last_group && k >= 4) slot_clear = 1'b1;
        if (h == 0 && meta_group)           slot_meta  = 1'b1;
        case (k)
          0:       slot_data = meta_lambda_q;
          1:       slot_data = meta_floor_q;
          2:       slot_data = {24'd0, meta_vertex_q};
          default: slot_data = '0;
        endcase
        if (slot_load && !slot_clear) slot_data = result[UNIT];
        if (slot_clear)               slot_data = '0;
      end

      mhe_clock_gate u_slot_gate (
        .clk     (clk),
        .en      (stage2_valid_q & (slot_load | slot_clear | slot_meta)),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) slot_q <= slot_data;

      assign buffer_value[8 * h + k] = slot_q;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      wdata_lo[32 * k +: 32] = buffer_value[k];
      wdata_hi[32 * k +: 32] = buffer_value[8 + k];
    end
  end

  // ----------------------------------------------------------------------
  // Write requests, registered by the queue on the buffer edge
  // ----------------------------------------------------------------------

  logic half_complete;

  assign half_complete = (int'(buffer_base) + UNITS == 8) || last_group;

  always_comb begin
    wr_lo      = stage2_valid_q & ((buffer_half == 1'b0 && half_complete) || meta_group);
    wr_hi      = stage2_valid_q & ((buffer_half == 1'b1 && half_complete) || first_group);
    wr_lo_addr = {stage2_slot_q, meta_group ? 2'd3 : buffer_word};
    wr_hi_addr = {stage2_slot_q, first_group ? 2'd3 : buffer_word};
    wr_last    = stage2_valid_q & last_group;
  end

endmodule
