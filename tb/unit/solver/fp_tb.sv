// ----------------------------------------------------------------------
// fp_tb.sv    Unit bench of the FP32 units against the model
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module fp_tb;

  localparam int MAX_OPS = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------

  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_result;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;
  logic        ds_start;
  logic        ds_sqrt;
  logic [31:0] ds_a;
  logic [31:0] ds_b;
  logic        ds_done;
  logic [31:0] ds_result;

  mhe_fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  mhe_fp_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  mhe_fp_divsqrt u_divsqrt (
    .clk    (clk),
    .rst    (rst),
    .start  (ds_start),
    .sqrt   (ds_sqrt),
    .a      (ds_a),
    .b      (ds_b),
    .done   (ds_done),
    .result (ds_result)
  );

  // ----------------------------------------------------------------------
  // Vectors: operation code, operands, model result
  // ----------------------------------------------------------------------

  int          count;
  logic [3:0]  op [MAX_OPS];
  logic [31:0] va [MAX_OPS];
  logic [31:0] vb [MAX_OPS];
  logic [31:0] ve [MAX_OPS];
  int          errors;
  int          checked [5];

  task automatic report(input int i, input logic [31:0] got);
    if (errors < 20)
      $display("ERROR op %0d a %h b %h: got %h, model %h", op[i], va[i], vb[i], got, ve[i]);
    errors++;
  endtask

  // ----------------------------------------------------------------------
  // Pipelined multiply and add, one operation a cycle each
  // ----------------------------------------------------------------------

  task automatic run_pipelined();
    int mul_list [$];
    int add_list [$];
    int mul_history [$];
    int add_history [$];
    int steps;
    for (int i = 0; i < count; i++) begin
      if (op[i] == 4'd2)
        mul_list.push_back(i);
      else if (op[i] <= 4'd1)
        add_list.push_back(i);
    end
    // Inputs change at the falling edge, away from the sampling edge, and
    // the result of an input applied at one falling edge is read two later
    steps = (mul_list.size() > add_list.size() ? mul_list.size() : add_list.size()) + 2;
    for (int step = 0; step < steps; step++) begin
      @(negedge clk);
      if (mul_history.size() == 2) begin
        automatic int i = mul_history.pop_front();
        if (i >= 0) begin
          checked[2]++;
          if (mul_result !== ve[i])
            report(i, mul_result);
        end
      end
      if (add_history.size() == 2) begin
        automatic int i = add_history.pop_front();
        if (i >= 0) begin
          checked[op[i]]++;
          if (add_result !== ve[i])
            report(i, add_result);
        end
      end
      if (mul_list.size() > 0) begin
        automatic int i = mul_list.pop_front();
        mul_a = va[i];
        mul_b = vb[i];
        mul_history.push_back(i);
      end
      else begin
        mul_history.push_back(-1);
      end
      if (add_list.size() > 0) begin
        automatic int i = add_list.pop_front();
        add_a = va[i];
        add_b = op[i] == 4'd1 ? {!vb[i][31], vb[i][30:0]} : vb[i];
        add_history.push_back(i);
      end
      else begin
        add_history.push_back(-1);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Divide and square root, back to back
  // ----------------------------------------------------------------------

  task automatic run_iterative();
    for (int i = 0; i < count; i++) begin
      if (op[i] < 4'd3)
        continue;
      @(negedge clk);
      ds_start = 1'b1;
      ds_sqrt  = op[i] == 4'd4;
      ds_a     = va[i];
      ds_b     = vb[i];
      @(negedge clk);
      ds_start = 1'b0;
      ds_a     = 32'hDEAD_BEEF;
      ds_b     = 32'hDEAD_BEEF;
      for (int wait_cycles = 0; wait_cycles < 20 && !ds_done; wait_cycles++)
        @(negedge clk);
      if (!ds_done) begin
        $display("ERROR divide/sqrt did not finish");
        errors++;
      end
      checked[op[i]]++;
      if (ds_result !== ve[i])
        report(i, ds_result);
    end
  endtask

  initial begin
    string vectors;
    int    file;
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/solver/vectors";
    file = $fopen({vectors, "/fp.hex"}, "r");
    if (file == 0)
      $fatal(1, "no fp.hex");
    count = 0;
    while (count < MAX_OPS && $fscanf(file, "%h %h %h %h\n", op[count], va[count], vb[count], ve[count]) == 4)
      count++;
    $fclose(file);
    errors   = 0;
    ds_start = 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    fork
      run_pipelined();
      run_iterative();
    join

    $display("checked: add %0d, sub %0d, mul %0d, div %0d, sqrt %0d",
             checked[0], checked[1], checked[2], checked[3], checked[4]);
    if (errors == 0 && count > 0)
      $display("PASS fp unit bench: %0d operations", count);
    else
      $display("FAIL fp unit bench: %0d errors in %0d operations", errors, count);
    $finish;
  end

endmodule
