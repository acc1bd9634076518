module mbe_runmul #(
  parameter int BIAS_SHIFT = 0
) (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] coef_u,
  input  logic [31:0] coef_v,
  input  logic [11:0] u,
  input  logic [11:0] v,
  input  logic [31:0] bias,
  input  logic [31:0] step,
  output logic [47:0] sum
);

  // partial products by six-bit digit
  logic signed [37:0] u_low_q;
  logic signed [37:0] u_high_q;
  logic signed [37:0] v_low_q;
  logic signed [37:0] v_high_q;

  always_ff @(posedge clk) begin
    if (load) begin
      u_low_q <= $signed(coef_u) * $signed({1'b0, u[5:0]});
      u_high_q <= $signed(coef_u) * $signed({1'b0, u[11:6]});
      v_low_q <= $signed(coef_v) * $signed({1'b0, v[5:0]});
      v_high_q <= $signed(coef_v) * $signed({1'b0, v[11:6]});
    end
  end

  // sum at the first pixel minus one step
  logic signed [47:0] bias_wide;
  logic signed [47:0] step_wide;

  assign bias_wide = 48'($signed(bias)) <<< BIAS_SHIFT;
  assign step_wide = 48'($signed(step));
  assign sum = 48'(u_low_q) + 48'(v_low_q) + (48'(u_high_q) <<< 6) + (48'(v_high_q) <<< 6) + bias_wide - step_wide;

endmodule
