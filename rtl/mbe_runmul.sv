module mbe_runmul (
  input  logic        clk,
  input  logic [3:0]  load,
  input  logic [31:0] coef_u,
  input  logic [31:0] coef_v,
  input  logic [11:0] u,
  input  logic [11:0] v,
  input  logic [47:0] offset,
  output logic [23:0] low_first,
  output logic [23:0] low_second,
  output logic [23:0] low_third,
  output logic [23:0] high
);

  // coefficients of the transform in use
  logic [31:0] coef_u_q;
  logic [31:0] coef_v_q;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      coef_u_q <= coef_u;
      coef_v_q <= coef_v;
    end
  end

  // partial products by four-bit digit
  logic signed [35:0] u_part_q [3];
  logic signed [35:0] v_part_q [3];

  always_ff @(posedge clk) begin
    if (load[1]) begin
      for (int digit = 0; digit < 3; digit++) begin
        u_part_q[digit] <= $signed(coef_u_q) * $signed({1'b0, u[4*digit +: 4]});
        v_part_q[digit] <= $signed(coef_v_q) * $signed({1'b0, v[4*digit +: 4]});
      end
    end
  end

  // three partial sums of the value at the first pixel minus one step
  // the offset (bias less one step) comes straight from the active set, which
  // holds still while a run header is in flight
  logic [47:0] first_q;
  logic [47:0] second_q;
  logic [47:0] third_q;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      first_q <= 48'(u_part_q[0]) + (48'(u_part_q[1]) <<< 4) + (48'(u_part_q[2]) <<< 8);
      second_q <= 48'(v_part_q[0]) + (48'(v_part_q[1]) <<< 4) + (48'(v_part_q[2]) <<< 8);
      third_q <= offset;
    end
  end

  // the accumulator adds the low halves and their carry, the high half
  // follows a cycle later
  assign low_first = first_q[23:0];
  assign low_second = second_q[23:0];
  assign low_third = third_q[23:0];

  always_ff @(posedge clk) begin
    if (load[3]) begin
      high <= first_q[47:24] + second_q[47:24] + third_q[47:24];
    end
  end

endmodule
