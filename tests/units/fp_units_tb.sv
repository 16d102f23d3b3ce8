// fp_fma and fp_mul against the model vectors in +vectors=DIR
module fp_units_tb;

  localparam int TAG_WIDTH = 20;
  localparam int FMA_LATENCY = 5;
  localparam int MUL_LATENCY = 3;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Units under test
  logic                 fma_in_valid;
  logic [31:0]          fma_a;
  logic [31:0]          fma_b;
  logic [31:0]          fma_c;
  logic [TAG_WIDTH-1:0] fma_in_tag;
  logic                 fma_out_valid;
  logic [TAG_WIDTH-1:0] fma_out_tag;
  logic [31:0]          fma_result;

  logic                 mul_in_valid;
  logic                 mul_op;
  logic [31:0]          mul_a;
  logic [31:0]          mul_b;
  logic [TAG_WIDTH-1:0] mul_in_tag;
  logic                 mul_out_valid;
  logic [TAG_WIDTH-1:0] mul_out_tag;
  logic [31:0]          mul_result;

  fp_fma #(.TAG_WIDTH(TAG_WIDTH)) u_fma (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (fma_in_valid),
    .a        (fma_a),
    .b        (fma_b),
    .c        (fma_c),
    .in_tag   (fma_in_tag),
    .out_valid(fma_out_valid),
    .out_tag  (fma_out_tag),
    .result   (fma_result)
  );

  fp_mul #(.TAG_WIDTH(TAG_WIDTH)) u_mul (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (mul_in_valid),
    .op       (mul_op),
    .a        (mul_a),
    .b        (mul_b),
    .in_tag   (mul_in_tag),
    .out_valid(mul_out_valid),
    .out_tag  (mul_out_tag),
    .result   (mul_result)
  );

  // Vectors
  logic [31:0] fma_vector_a [$];
  logic [31:0] fma_vector_b [$];
  logic [31:0] fma_vector_c [$];
  logic [31:0] fma_expected [$];
  logic        mul_vector_op [$];
  logic [31:0] mul_vector_a [$];
  logic [31:0] mul_vector_b [$];
  logic [31:0] mul_expected [$];

  task automatic load_vectors(input string directory);
    int          file;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] expected;
    logic [3:0]  op;

    file = $fopen({directory, "/fma_vectors.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/fma_vectors.hex", directory);
    end
    while ($fscanf(file, "%h %h %h %h\n", a, b, c, expected) == 4) begin
      fma_vector_a.push_back(a);
      fma_vector_b.push_back(b);
      fma_vector_c.push_back(c);
      fma_expected.push_back(expected);
    end
    $fclose(file);

    file = $fopen({directory, "/mul_vectors.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/mul_vectors.hex", directory);
    end
    while ($fscanf(file, "%h %h %h %h\n", op, a, b, expected) == 4) begin
      mul_vector_op.push_back(op[0]);
      mul_vector_a.push_back(a);
      mul_vector_b.push_back(b);
      mul_expected.push_back(expected);
    end
    $fclose(file);

    if (fma_expected.size() == 0 || mul_expected.size() == 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
  endtask

  // Scoreboard
  int cycle = 0;
  int fma_issued = 0;
  int mul_issued = 0;
  int fma_passed = 0;
  int fma_failed = 0;
  int mul_passed = 0;
  int mul_failed = 0;
  int fma_issue_cycle [];
  int mul_issue_cycle [];
  bit fma_seen [];
  bit mul_seen [];

  function automatic bit check_output(input string unit, input int tag, input int latency, input int issue_cycle,
                                      input bit seen, input logic [31:0] result, input logic [31:0] expected,
                                      input string operands, input int failures);
    bit good;

    good = !seen && (cycle - issue_cycle == latency) && (result === expected);
    if (!good && failures < REPORT_LIMIT) begin
      $display("%s vector %0d (%s): result %08h expected %08h, latency %0d, repeated %0d", unit, tag, operands,
               result, expected, cycle - issue_cycle, seen);
    end
    return good;
  endfunction

  always @(negedge clk) begin
    if (!rst_n && (fma_out_valid || mul_out_valid)) begin
      $display("out_valid asserted during reset");
      fma_failed++;
    end

    if (rst_n && fma_out_valid) begin
      if (int'(fma_out_tag) >= fma_issued) begin
        $display("fp_fma returned tag %0d that was never issued", fma_out_tag);
        fma_failed++;
      end else if (check_output("fp_fma", int'(fma_out_tag), FMA_LATENCY, fma_issue_cycle[fma_out_tag], fma_seen[fma_out_tag],
                                fma_result, fma_expected[fma_out_tag],
                                $sformatf("%08h %08h %08h", fma_vector_a[fma_out_tag], fma_vector_b[fma_out_tag],
                                          fma_vector_c[fma_out_tag]),
                                fma_failed)) begin
        fma_passed++;
        fma_seen[fma_out_tag] = 1'b1;
      end else begin
        fma_failed++;
        fma_seen[fma_out_tag] = 1'b1;
      end
    end

    if (rst_n && mul_out_valid) begin
      if (int'(mul_out_tag) >= mul_issued) begin
        $display("fp_mul returned tag %0d that was never issued", mul_out_tag);
        mul_failed++;
      end else if (check_output("fp_mul", int'(mul_out_tag), MUL_LATENCY, mul_issue_cycle[mul_out_tag], mul_seen[mul_out_tag],
                                mul_result, mul_expected[mul_out_tag],
                                $sformatf("op %0d %08h %08h", mul_vector_op[mul_out_tag], mul_vector_a[mul_out_tag],
                                          mul_vector_b[mul_out_tag]),
                                mul_failed)) begin
        mul_passed++;
        mul_seen[mul_out_tag] = 1'b1;
      end else begin
        mul_failed++;
        mul_seen[mul_out_tag] = 1'b1;
      end
    end
  end

  // Stimulus
  // About one cycle in eight is idle, with noise on the operands, to exercise the valid pipeline.
  always @(negedge clk) begin
    cycle <= cycle + 1;

    fma_in_valid <= 1'b0;
    fma_a <= $urandom();
    fma_b <= $urandom();
    fma_c <= $urandom();
    fma_in_tag <= TAG_WIDTH'($urandom());
    if (rst_n && fma_issued < fma_expected.size() && $urandom_range(7) != 0) begin
      fma_in_valid <= 1'b1;
      fma_a <= fma_vector_a[fma_issued];
      fma_b <= fma_vector_b[fma_issued];
      fma_c <= fma_vector_c[fma_issued];
      fma_in_tag <= TAG_WIDTH'(fma_issued);
      fma_issue_cycle[fma_issued] = cycle;
      fma_issued++;
    end

    mul_in_valid <= 1'b0;
    mul_op <= 1'($urandom());
    mul_a <= $urandom();
    mul_b <= $urandom();
    mul_in_tag <= TAG_WIDTH'($urandom());
    if (rst_n && mul_issued < mul_expected.size() && $urandom_range(7) != 0) begin
      mul_in_valid <= 1'b1;
      mul_op <= mul_vector_op[mul_issued];
      mul_a <= mul_vector_a[mul_issued];
      mul_b <= mul_vector_b[mul_issued];
      mul_in_tag <= TAG_WIDTH'(mul_issued);
      mul_issue_cycle[mul_issued] = cycle;
      mul_issued++;
    end
  end

  // Run
  initial begin
    string directory;
    int    fma_missing;
    int    mul_missing;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "give the vector directory as +vectors=DIR");
    end
    load_vectors(directory);
    if (fma_expected.size() >= (1 << TAG_WIDTH) || mul_expected.size() >= (1 << TAG_WIDTH)) begin
      $fatal(1, "more vectors than tags");
    end
    fma_issue_cycle = new[fma_expected.size()];
    mul_issue_cycle = new[mul_expected.size()];
    fma_seen = new[fma_expected.size()];
    mul_seen = new[mul_expected.size()];

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    wait (fma_issued == fma_expected.size() && mul_issued == mul_expected.size());
    repeat (FMA_LATENCY + 4) @(posedge clk);

    fma_missing = fma_expected.size() - fma_passed - fma_failed;
    mul_missing = mul_expected.size() - mul_passed - mul_failed;
    fma_failed += fma_missing;
    mul_failed += mul_missing;
    $display("fp_fma: %0d passed, %0d failed (%0d missing)", fma_passed, fma_failed, fma_missing);
    $display("fp_mul: %0d passed, %0d failed (%0d missing)", mul_passed, mul_failed, mul_missing);
    $display("%0d passed, %0d failed", fma_passed + mul_passed, fma_failed + mul_failed);
    $finish;
  end

endmodule
