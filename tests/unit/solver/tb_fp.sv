// ----------------------------------------------------------------------------
// tb_fp.sv : arithmetic blocks against the reference model's operations
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_fp;

  localparam RECORDS = 30000;

  reg clk = 1'b0;
  always #0.339 clk = ~clk;

  reg  [111:0] vectors [0:RECORDS];
  string       vector_file;

  reg  [31:0] a = 32'd0;
  reg  [31:0] b = 32'd0;
  reg         scale = 1'b0;
  reg  [31:0] int_in = 32'd0;

  wire [31:0] mul_result;
  wire        mul_overflow;
  wire [31:0] add_result;
  wire        add_overflow;
  wire [31:0] int_result;
  wire [16:0] fix_result;
  wire        fix_saturated;

  tdpd_fp_mul      u_mul  (.clk(clk), .a(a), .b(b), .result(mul_result), .overflow(mul_overflow));
  tdpd_fp_add      u_add  (.clk(clk), .a(a), .b(b), .result(add_result), .overflow(add_overflow));
  tdpd_fp_from_int u_int  (.clk(clk), .value(int_in), .scale(scale), .result(int_result));
  tdpd_fp_to_fix   u_fix  (.clk(clk), .value(a), .result(fix_result), .saturated(fix_saturated));

  reg         rst_n = 1'b0;
  reg         div_start = 1'b0;
  wire        div_busy;
  wire        div_done;
  wire [31:0] div_result;
  wire        div_overflow;

  tdpd_fp_div u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .start    (div_start),
    .dividend (a),
    .divisor  (b),
    .busy     (div_busy),
    .done     (div_done),
    .result   (div_result),
    .overflow (div_overflow)
  );

  integer count;
  integer i;
  integer errors = 0;
  integer checked [0:5];
  reg   [7:0] op;
  reg  [31:0] expect_result;
  reg         expect_overflow;
  reg  [31:0] got_result;
  reg         got_overflow;

  task automatic check(input [7:0] kind, input [31:0] result, input overflow);
    checked[kind] = checked[kind] + 1;
    if (result !== expect_result || overflow !== expect_overflow) begin
      errors = errors + 1;
      if (errors < 20)
        $display("  error: op %0d a %08h b %08h gives %08h/%0d, model %08h/%0d",
                 kind, a, b, result, overflow, expect_result, expect_overflow);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/solver/fp_vectors.hex";
    $readmemh(vector_file, vectors);
    count = vectors[0][31:0];
    for (i = 0; i < 6; i = i + 1)
      checked[i] = 0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // one vector at a time, each block read after its own latency
    for (i = 1; i <= count; i = i + 1) begin
      op              = vectors[i][103:96];
      expect_overflow = vectors[i][104];
      expect_result   = vectors[i][31:0];
      a      = vectors[i][95:64];
      b      = vectors[i][63:32];
      int_in = (op == 8'd5) ? {{15{a[16]}}, a[16:0]} : a;
      scale  = (op == 8'd5);
      case (op)
        8'd0: begin
          repeat (4) @(negedge clk);
          check(op, mul_result, mul_overflow);
        end
        8'd1: begin
          repeat (4) @(negedge clk);
          check(op, add_result, add_overflow);
        end
        8'd2: begin
          div_start = 1'b1;
          @(negedge clk);
          div_start = 1'b0;
          while (!div_done)
            @(negedge clk);
          check(op, div_result, div_overflow);
        end
        8'd3, 8'd5: begin
          repeat (3) @(negedge clk);
          check(op, int_result, 1'b0);
        end
        default: begin
          repeat (2) @(negedge clk);
          check(op, {15'd0, fix_result}, fix_saturated);
        end
      endcase
    end

    $display("checked: multiply %0d, add %0d, divide %0d, from integer %0d, to coefficient %0d, from coefficient %0d",
             checked[0], checked[1], checked[2], checked[3], checked[4], checked[5]);
    $display("%0d passed, %0d failed", count - errors, errors);
    if (errors != 0)
      $fatal(1, "arithmetic test failed");
    $finish;
  end

  // watchdog
  initial begin
    #(RECORDS * 40 * 0.678);
    $fatal(1, "watchdog");
  end

endmodule
