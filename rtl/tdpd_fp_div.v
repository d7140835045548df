// ----------------------------------------------------------------------------
// tdpd_fp_div.v : binary32 divide, one quotient bit a cycle
// ----------------------------------------------------------------------------

module tdpd_fp_div (
  input             clk,
  input             rst_n,
  input             flush,
  input             start,
  input      [31:0] dividend,
  input      [31:0] divisor,
  output            busy,
  output reg        done,
  output reg [31:0] result,
  output reg        overflow
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] DIVIDE = 2'd1;
  localparam [1:0] ROUND  = 2'd2;

  reg   [1:0] state;
  reg   [4:0] count;
  reg  [25:0] remainder;
  reg  [23:0] denominator;
  reg  [24:0] quotient;
  reg  signed [10:0] exponent;
  reg         sign;

  assign busy = (state != IDLE);

  // Operand decode
  wire        top_zero    = (dividend[30:23] == 8'd0);
  wire        bottom_zero = (divisor[30:23] == 8'd0);
  wire [23:0] top_mant    = {1'b1, dividend[22:0]};
  wire [23:0] bottom_mant = {1'b1, divisor[22:0]};
  wire        prescale    = (top_mant < bottom_mant);
  wire signed [10:0] exp_start = $signed({3'd0, dividend[30:23]}) - $signed({3'd0, divisor[30:23]})
                                 + 11'sd127 - $signed({10'd0, prescale});

  // Restoring step
  wire [25:0] trial   = remainder - {2'b00, denominator};
  wire        fits    = ~trial[25];
  wire [25:0] reduced = fits ? trial : remainder;

  // Rounding
  wire        round_up = quotient[0] & ((remainder != 26'd0) | quotient[1]);
  wire [24:0] rounded  = {1'b0, quotient[24:1]} + {24'd0, round_up};
  wire signed [10:0] exp_out = exponent + {10'd0, rounded[24]};

  // Control
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (bottom_zero || top_zero)
              done <= 1'b1;
            else
              state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (count == 5'd0)
            state <= ROUND;
        end
        default: begin
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // Datapath
  always @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          sign        <= dividend[31] ^ divisor[31];
          denominator <= bottom_mant;
          remainder   <= prescale ? {1'b0, top_mant, 1'b0} : {2'b00, top_mant};
          exponent    <= exp_start;
          quotient    <= 25'd0;
          count       <= 5'd24;
          result      <= bottom_zero ? 32'h7F7FFFFF : 32'd0;
          overflow    <= bottom_zero;
        end
      end
      DIVIDE: begin
        quotient  <= {quotient[23:0], fits};
        remainder <= {reduced[24:0], 1'b0};
        count     <= count - 5'd1;
      end
      default: begin
        overflow <= 1'b0;
        if (exp_out <= 11'sd0) begin
          result <= 32'd0;
        end else if (exp_out >= 11'sd255) begin
          result   <= {sign, 31'h7F7FFFFF};
          overflow <= 1'b1;
        end else begin
          result <= {sign, exp_out[7:0], rounded[22:0]};
        end
      end
    endcase
  end

endmodule
