module mbe_div
  import mbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [SUM_BITS-1:0]  in_sum,
  input  logic [SUM_BITS-1:0]  in_weight,

  output logic                 out_valid,
  output logic [COMP_BITS-1:0] out_quotient
);

  localparam int STEPS = COMP_BITS;
  localparam int REM_BITS = SUM_BITS + 1;
  localparam logic [COMP_BITS-1:0] QUOTIENT_MAX = '1;

  // stage s holds the state after s quotient bits
  logic                 valid_q [STEPS+1];
  logic [REM_BITS-1:0]  remainder_q [STEPS+1];
  logic [SUM_BITS-1:0]  weight_q [STEPS+1];
  logic [COMP_BITS-1:0] quotient_q [STEPS+1];
  logic                 zero_q [STEPS+1];
  logic                 over_q [STEPS+1];

  logic                 result_valid_q;
  logic [COMP_BITS-1:0] result_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= STEPS; s++) begin
        valid_q[s] <= 1'b0;
      end
      result_valid_q <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      for (int s = 1; s <= STEPS; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
      result_valid_q <= valid_q[STEPS];
    end
  end

  // floor((2S + W) / 2W) equals floor((S + floor(W/2)) / W)
  always_ff @(posedge clk) begin
    remainder_q[0] <= {1'b0, in_sum} + {2'b00, in_weight[SUM_BITS-1:1]};
    weight_q[0] <= in_weight;
    zero_q[0] <= (in_weight == '0);
    quotient_q[0] <= '0;
    over_q[0] <= 1'b0;
  end

  // restoring division, one quotient bit a stage
  for (genvar s = 1; s <= STEPS; s++) begin : g_step
    localparam int K = STEPS - s;

    logic [REM_BITS:0]   difference;
    logic                take;
    logic [REM_BITS-1:0] remainder;

    assign difference = {1'b0, remainder_q[s-1] >> K} - {2'b00, weight_q[s-1]};
    assign take = ~difference[REM_BITS];

    always_comb begin
      remainder = remainder_q[s-1];
      if (take) begin
        remainder = (REM_BITS'(difference) << K) | (remainder_q[s-1] & ((REM_BITS'(1) << K) - 1'b1));
      end
    end

    always_ff @(posedge clk) begin
      remainder_q[s] <= remainder;
      weight_q[s] <= weight_q[s-1];
      zero_q[s] <= zero_q[s-1];
      quotient_q[s] <= quotient_q[s-1] | (COMP_BITS'(take) << K);
    end

    // a quotient of 1024 or more saturates
    if (s == 1) begin : g_over
      always_ff @(posedge clk) begin
        over_q[s] <= ((remainder_q[s-1] >> STEPS) >= REM_BITS'(weight_q[s-1]));
      end
    end else begin : g_carry
      always_ff @(posedge clk) begin
        over_q[s] <= over_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zero_q[STEPS]) begin
      result_q <= '0;
    end else if (over_q[STEPS]) begin
      result_q <= QUOTIENT_MAX;
    end else begin
      result_q <= quotient_q[STEPS];
    end
  end

  assign out_valid = result_valid_q;
  assign out_quotient = result_q;

endmodule
