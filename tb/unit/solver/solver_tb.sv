// ----------------------------------------------------------------------
// solver_tb.sv    Unit bench of the solver, store and output
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module solver_tb;

  localparam int MAX_SLOTS = 4096;
  localparam int NO_FORCE  = 8'hFF;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  int           slots;
  int           solve_cycles;
  int           grant_percent;
  int           ready_percent;
  int           seed;
  logic [511:0] slot_words [MAX_SLOTS * 4];
  logic [263:0] forces [MAX_SLOTS];
  logic [267:0] expect_words [MAX_SLOTS];
  logic [255:0] store_init [64];
  logic [255:0] store_final [64];

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic         slot_ready;
  logic         q_rd_en;
  logic [1:0]   q_rd_word;
  logic         q_rd_gnt;
  logic         q_rd_valid;
  logic [511:0] q_rd_data;
  logic         slot_pop;
  logic         ss_en;
  logic         ss_we;
  logic [5:0]   ss_addr;
  logic [255:0] ss_wdata;
  logic [255:0] ss_rdata;
  logic         res_valid;
  logic         res_ready;
  logic [263:0] res_data;
  logic         ev_pivot;
  logic         ev_replaced;
  logic         hom_valid;
  logic         hom_ready;
  logic [263:0] hom_data;
  logic         ev_frame_done;

  mhe_solver u_solver (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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

  mhe_solution_store u_store (
    .clk   (clk),
    .en    (ss_en),
    .we    (ss_we),
    .addr  (ss_addr),
    .wdata (ss_wdata),
    .rdata (ss_rdata)
  );

  mhe_output u_output (
    .clk           (clk),
    .rst           (rst),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .hom_valid     (hom_valid),
    .hom_ready     (hom_ready),
    .hom_data      (hom_data),
    .ev_frame_done (ev_frame_done)
  );

  // ----------------------------------------------------------------------
  // Queue model: released slots, random grants, data two cycles later
  // ----------------------------------------------------------------------

  int   head;
  int   released;
  int   completed;
  int   delivered;
  int   errors;
  int   cycle;
  logic grant_d1;
  logic grant_d2;
  logic [1:0] word_d1;
  logic [1:0] word_d2;
  logic handover;

  assign handover   = u_solver.handover;
  assign slot_ready = head < released;

  // As in the queue, a request is loaded into the macro port registers
  // unless a converter write takes the port, and granted on the next cycle
  // if the same word is still requested
  logic       write_roll;
  logic       read_load;
  logic       loaded;
  logic [1:0] loaded_word;

  always @(negedge clk)
    write_roll = ($urandom % 100) >= grant_percent;

  assign read_load = q_rd_en && !write_roll && slot_ready && !slot_pop;
  assign q_rd_gnt  = q_rd_en && slot_ready && loaded && loaded_word == q_rd_word;

  always_ff @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else
      loaded <= read_load;
    loaded_word <= q_rd_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_d1   <= 1'b0;
      grant_d2   <= 1'b0;
      q_rd_valid <= 1'b0;
      delivered  <= 0;
    end
    else begin
      grant_d1 <= q_rd_gnt;
      word_d1  <= q_rd_word;
      grant_d2 <= grant_d1;
      word_d2  <= word_d1;
      q_rd_valid <= grant_d1;
      // Data outside the promised cycle is scrambled to catch a late capture
      if (grant_d1) begin
        q_rd_data <= slot_words[4 * head + word_d1];
        delivered <= delivered + 1;
      end
      else begin
        q_rd_data <= {16{32'hDEAD_BEEF}};
      end
      if (q_rd_en && !slot_ready) begin
        $display("ERROR cycle %0d: read request with no slot waiting", cycle);
        errors <= errors + 1;
      end
      if (slot_pop) begin
        if (delivered != 4) begin
          $display("ERROR cycle %0d: slot %0d popped after %0d words", cycle, head, delivered);
          errors <= errors + 1;
        end
        head      <= head + 1;
        delivered <= 0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Cycle accounting and events per slot
  // ----------------------------------------------------------------------

  int first_request;
  int refused;
  int waited;
  int pivots;
  int replacements;
  int out_count;
  int frame_done_count;
  int worst_solve;
  logic in_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle            <= 0;
      completed        <= 0;
      in_slot          <= 1'b0;
      refused          <= 0;
      waited           <= 0;
      pivots           <= 0;
      replacements     <= 0;
      frame_done_count <= 0;
      worst_solve      <= 0;
    end
    else begin
      cycle <= cycle + 1;
      if (q_rd_en && !in_slot) begin
        in_slot       <= 1'b1;
        first_request <= cycle;
        refused       <= q_rd_en && write_roll && !q_rd_gnt ? 1 : 0;
        waited        <= 0;
      end
      else if (q_rd_en && write_roll && !q_rd_gnt) begin
        refused <= refused + 1;
      end
      if (u_solver.state == 2'd3 && !handover)
        waited <= waited + 1;
      if (ev_pivot)
        pivots <= pivots + 1;
      if (ev_replaced)
        replacements <= replacements + 1;
      if (ev_frame_done)
        frame_done_count <= frame_done_count + 1;

      if (handover) begin
        automatic int length = cycle - first_request + 1 - refused - waited;
        automatic logic [267:0] expected = expect_words[completed];
        automatic int pivot_count = pivots + (ev_pivot ? 1 : 0);
        automatic int replaced_count = replacements + (ev_replaced ? 1 : 0);
        if (length != solve_cycles) begin
          $display("ERROR slot %0d: solve took %0d cycles, model %0d", completed, length, solve_cycles);
          errors <= errors + 1;
        end
        if (length > worst_solve)
          worst_solve <= length;
        if (pivot_count != int'(expected[265]) || replaced_count != int'(expected[264])) begin
          $display("ERROR slot %0d vertex %0d: events pivot %0d replaced %0d, model %0d %0d", completed,
                   expected[263:256], pivot_count, replaced_count, expected[265], expected[264]);
          errors <= errors + 1;
        end
        completed    <= completed + 1;
        in_slot      <= 1'b0;
        pivots       <= 0;
        replacements <= 0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output checks with random back-pressure
  // ----------------------------------------------------------------------

  int next_output;

  always @(negedge clk)
    hom_ready = ($urandom % 100) < ready_percent;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_output <= 0;
      out_count   <= 0;
    end
    else if (hom_valid && hom_ready) begin
      automatic int n = next_output;
      while (n < slots && expect_words[n][263:256] == 8'd255)
        n++;
      if (n >= slots) begin
        $display("ERROR cycle %0d: unexpected result %h", cycle, hom_data);
        errors <= errors + 1;
      end
      else if (hom_data != expect_words[n][263:0]) begin
        $display("ERROR slot %0d vertex %0d: result mismatch", n, expect_words[n][263:256]);
        $display("  got      %h", hom_data[255:0]);
        $display("  expected %h", expect_words[n][255:0]);
        errors <= errors + 1;
      end
      next_output <= n + 1;
      out_count   <= out_count + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Slot release, with forced store words applied while the solver is idle
  // ----------------------------------------------------------------------

  initial begin
    string vectors;
    int expected_outputs;
    int expected_frame_done;
    int pending_frame;

    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/solver/vectors";
    if (!$value$plusargs("slots=%d", slots))
      $fatal(1, "no +slots");
    if (!$value$plusargs("solve_cycles=%d", solve_cycles))
      $fatal(1, "no +solve_cycles");
    if (!$value$plusargs("grant=%d", grant_percent))
      grant_percent = 70;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 60;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    $readmemh({vectors, "/slots.hex"}, slot_words);
    $readmemh({vectors, "/forces.hex"}, forces);
    $readmemh({vectors, "/expect.hex"}, expect_words);
    $readmemh({vectors, "/store_init.hex"}, store_init);
    $readmemh({vectors, "/store_final.hex"}, store_final);
    for (int w = 0; w < 64; w++)
      u_store.u_solution.u_macro.mem[w] = store_init[w];

    head     = 0;
    released = 0;
    errors   = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    for (int n = 0; n < slots; n++) begin
      if (forces[n][263:256] != 8'(NO_FORCE)) begin
        wait (completed == n && !q_rd_en);
        @(negedge clk);
        u_store.u_solution.u_macro.mem[forces[n][261:256]] = forces[n][255:0];
      end
      else begin
        repeat ($urandom % 3) @(negedge clk);
      end
      wait (released - completed < 16);
      @(negedge clk);
      released = released + 1;
    end

    fork
      wait (completed == slots && out_count == expected_outputs_count());
      begin
        repeat (slots * 2000) @(posedge clk);
        $display("ERROR timeout: %0d of %0d slots, %0d outputs", completed, slots, out_count);
        errors = errors + 1;
      end
    join_any
    repeat (4) @(posedge clk);

    for (int w = 0; w < 64; w++) begin
      if (u_store.u_solution.u_macro.mem[w] !== store_final[w]) begin
        $display("ERROR store word %0d: %h, model %h", w, u_store.u_solution.u_macro.mem[w], store_final[w]);
        errors = errors + 1;
      end
    end
    expected_frame_done = 0;
    for (int n = 0; n < slots; n++)
      if (expect_words[n][263:256] == 8'd116)
        expected_frame_done++;
    if (frame_done_count != expected_frame_done) begin
      $display("ERROR frame done pulses %0d, expected %0d", frame_done_count, expected_frame_done);
      errors = errors + 1;
    end

    $display("FIGURE solver_unit_slots %0d", completed);
    $display("FIGURE solver_unit_solve_cycles %0d", worst_solve);
    if (errors == 0)
      $display("PASS solver unit bench: %0d slots, %0d results", completed, out_count);
    else
      $display("FAIL solver unit bench: %0d errors", errors);
    $finish;
  end

  function automatic int expected_outputs_count();
    int total = 0;
    for (int n = 0; n < slots; n++)
      if (expect_words[n][263:256] != 8'd255)
        total++;
    return total;
  endfunction

endmodule
