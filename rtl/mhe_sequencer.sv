// ----------------------------------------------------------------------
// mhe_sequencer.sv    Global and vertex passes over stored pairs
// ----------------------------------------------------------------------

module mhe_sequencer (
  input  logic          clk,
  input  logic          rst,
  input  logic          full_next,

  input  logic          frame_stored,
  input  logic [1055:0] cell_end,
  output logic          frame_release,

  output logic          rd_en,
  output logic [9:0]    rd_addr,

  output logic          tok_valid,
  input  logic          tok_ready,
  output logic          tok_null,
  output logic          tok_end,
  output logic          tok_global,
  output logic [7:0]    tok_vertex,

  input  logic          acc_end,
  input  logic [7:0]    acc_end_vertex,
  output logic          front_idle
);

  localparam logic [6:0] LAST_VERTEX = 7'd116;

  typedef enum logic [1:0] {
    IDLE,
    LOOKUP,
    WALK,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        global_q;
  logic [3:0]  row_q;
  logic [3:0]  col_q;
  logic [6:0]  vertex_q;
  logic [1:0]  phase_q;

  // ----------------------------------------------------------------------
  // Stall copy
  // ----------------------------------------------------------------------

  (* keep *) logic stall_q;

  // Kept as a cell, so synthesis does not merge it with the other copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) stall_q <= 1'b0;
    else     stall_q <= full_next;
  end

  // ----------------------------------------------------------------------
  // Cell boundary lookup
  // ----------------------------------------------------------------------

  // Boundary i is the start of cell i, and boundary 96 the stored pair count.
  // A vertex reads two runs of cells, one in row r-1 and one in row r, each
  // from column c-1 to column c where they exist.
  logic [10:0] boundary [97];
  logic [3:0]  lookup_row;
  logic        lookup_row_valid;
  logic [3:0]  lookup_col;
  logic [6:0]  lookup_index;
  logic [10:0] lookup_value;

  always_comb begin
    boundary[0] = '0;
    for (int n = 0; n < 96; n++) boundary[n + 1] = cell_end[11 * n +: 11];
  end

  always_comb begin
    if (!phase_q[1]) begin
      lookup_row       = row_q - 4'd1;
      lookup_row_valid = (row_q != 4'd0);
    end else begin
      lookup_row       = row_q;
      lookup_row_valid = (row_q != 4'd8);
    end

    if (!phase_q[0]) lookup_col = (col_q == 4'd0) ? 4'd0 : col_q - 4'd1;
    else             lookup_col = (col_q == 4'd12) ? 4'd12 : col_q + 4'd1;

    lookup_index = 7'({lookup_row, 3'b000}) + 7'({lookup_row, 2'b00}) + 7'(lookup_col);
    lookup_value = lookup_row_valid ? boundary[lookup_index] : '0;
  end

  // ----------------------------------------------------------------------
  // Pass walker
  // ----------------------------------------------------------------------

  logic [10:0] first_start_q;
  logic [10:0] first_end_q;
  logic [10:0] second_start_q;
  logic [10:0] pointer_q;
  logic [10:0] run_end_q;
  logic [10:0] next_start_q;
  logic [10:0] next_end_q;
  logic        next_pending_q;
  logic        null_item_q;

  logic [1:0]  flight_q;
  logic        tok_valid_q;
  logic        take;
  logic        issue;
  logic [10:0] pointer_next;
  logic        run_last;
  logic        item_end;
  logic        first_filled;
  logic        second_filled;

  assign take         = tok_valid_q & tok_ready;
  assign issue        = (state_q == WALK) & ~stall_q & (flight_q == 2'b00) & (~tok_valid_q | take);
  assign pointer_next = pointer_q + 11'd1;
  assign run_last     = (pointer_next == run_end_q);
  assign item_end     = null_item_q | (run_last & ~next_pending_q);

  assign first_filled  = (first_start_q != first_end_q);
  assign second_filled = (second_start_q != lookup_value);

  assign frame_release = (state_q == DRAIN) & acc_end & (acc_end_vertex == 8'(LAST_VERTEX));

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q  <= IDLE;
      global_q <= 1'b0;
      phase_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (frame_stored) begin
            state_q  <= WALK;
            global_q <= 1'b1;
          end
        end

        LOOKUP: begin
          phase_q <= phase_q + 2'd1;
          if (phase_q == 2'd3) state_q <= WALK;
        end

        WALK: begin
          if (issue && item_end) begin
            global_q <= 1'b0;
            if (!global_q && vertex_q == LAST_VERTEX) state_q <= DRAIN;
            else                                      state_q <= LOOKUP;
          end
        end

        DRAIN: begin
          if (frame_release) state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        row_q          <= '0;
        col_q          <= '0;
        vertex_q       <= '0;
        pointer_q      <= '0;
        run_end_q      <= boundary[96];
        next_pending_q <= 1'b0;
        null_item_q    <= (boundary[96] == '0);
      end

      LOOKUP: begin
        case (phase_q)
          2'd0: first_start_q  <= lookup_value;
          2'd1: first_end_q    <= lookup_value;
          2'd2: second_start_q <= lookup_value;
          default: begin
            if (first_filled) begin
              pointer_q      <= first_start_q;
              run_end_q      <= first_end_q;
              next_start_q   <= second_start_q;
              next_end_q     <= lookup_value;
              next_pending_q <= second_filled;
            end else begin
              pointer_q      <= second_start_q;
              run_end_q      <= lookup_value;
              next_pending_q <= 1'b0;
            end
            null_item_q <= ~first_filled & ~second_filled;
          end
        endcase
      end

      WALK: begin
        if (issue) begin
          if (item_end) begin
            if (!global_q) begin
              vertex_q <= vertex_q + 7'd1;
              if (col_q == 4'd12) begin
                col_q <= '0;
                row_q <= row_q + 4'd1;
              end else begin
                col_q <= col_q + 4'd1;
              end
            end
          end else if (run_last) begin
            pointer_q      <= next_start_q;
            run_end_q      <= next_end_q;
            next_pending_q <= 1'b0;
          end else begin
            pointer_q <= pointer_next;
          end
        end
      end

      default: begin
      end
    endcase
  end

  assign rd_en   = issue & ~null_item_q;
  assign rd_addr = pointer_q[9:0];

  // ----------------------------------------------------------------------
  // Token register
  // ----------------------------------------------------------------------

  // One item is in flight at a time. An item issued on the edge that takes
  // the previous token reaches the read register two edges later, well inside
  // one contribution time.
  logic       tok_null_q;
  logic       tok_end_q;
  logic       tok_global_q;
  logic [7:0] tok_vertex_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q    <= '0;
      tok_valid_q <= 1'b0;
    end else begin
      flight_q    <= {flight_q[0], issue};
      tok_valid_q <= flight_q[1] | (tok_valid_q & ~take);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tok_null_q   <= null_item_q;
      tok_end_q    <= item_end;
      tok_global_q <= global_q;
      tok_vertex_q <= global_q ? 8'hFF : 8'(vertex_q);
    end
  end

  assign tok_valid  = tok_valid_q;
  assign tok_null   = tok_null_q;
  assign tok_end    = tok_end_q;
  assign tok_global = tok_global_q;
  assign tok_vertex = tok_vertex_q;

  assign front_idle = (state_q == IDLE);

endmodule
