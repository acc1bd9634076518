module mbe_xform (
  input  logic        clk,
  input  logic [31:0] step_x,
  input  logic [31:0] step_y,
  input  logic [31:0] step_w,
  input  logic [31:0] wfloor,
  input  logic [13:0] origin_x,
  input  logic [12:0] origin_y,

  input  logic        w_load,
  input  logic        w_step,
  input  logic [47:0] w_sum,
  output logic        w_fail,

  input  logic        xy_load,
  input  logic        xy_step,
  input  logic [47:0] x_sum,
  input  logic [47:0] y_sum,

  input  logic [7:0]  load,
  output logic [11:0] local_x,
  output logic [11:0] local_y
);

  // w accumulator
  logic [47:0] acc_w;

  always_ff @(posedge clk) begin
    if (w_load) begin
      acc_w <= w_sum;
    end else if (w_step) begin
      acc_w <= acc_w + 48'($signed(step_w));
    end
  end

  assign w_fail = $signed(acc_w) <= $signed({16'd0, wfloor});

  // reciprocal of w
  logic [17:0] recip;
  logic [5:0]  zeros;

  mbe_recip u_recip (
    .clk  (clk),
    .load (load[3:0]),
    .value(acc_w[46:0]),
    .recip(recip),
    .zeros(zeros)
  );

  // x and y accumulators
  logic [47:0] acc_x;
  logic [47:0] acc_y;

  always_ff @(posedge clk) begin
    if (xy_load) begin
      acc_x <= x_sum;
      acc_y <= y_sum;
    end else if (xy_step) begin
      acc_x <= acc_x + 48'($signed(step_x));
      acc_y <= acc_y + 48'($signed(step_y));
    end
  end

  // saturate to 40 bits
  logic [39:0] clip_x;
  logic [39:0] clip_y;
  logic [39:0] clip_x_q;
  logic [39:0] clip_y_q;

  assign clip_x = (acc_x[47:39] == {9{acc_x[47]}}) ? acc_x[39:0] : {acc_x[47], {39{~acc_x[47]}}};
  assign clip_y = (acc_y[47:39] == {9{acc_y[47]}}) ? acc_y[39:0] : {acc_y[47], {39{~acc_y[47]}}};

  always_ff @(posedge clk) begin
    if (load[3]) begin
      clip_x_q <= clip_x;
      clip_y_q <= clip_y;
    end
  end

  // partial products with the reciprocal
  logic signed [48:0] x_low_q;
  logic signed [48:0] x_high_q;
  logic signed [48:0] y_low_q;
  logic signed [48:0] y_high_q;
  logic [5:0]         zeros_7;

  always_ff @(posedge clk) begin
    if (load[4]) begin
      x_low_q <= $signed(clip_x_q) * $signed({1'b0, recip[8:0]});
      x_high_q <= $signed(clip_x_q) * $signed({1'b0, recip[17:9]});
      y_low_q <= $signed(clip_y_q) * $signed({1'b0, recip[8:0]});
      y_high_q <= $signed(clip_y_q) * $signed({1'b0, recip[17:9]});
      zeros_7 <= zeros;
    end
  end

  // product with the rounding half of the final shift
  logic signed [58:0] half;
  logic signed [58:0] x_product;
  logic signed [58:0] y_product;
  logic signed [58:0] x_product_q;
  logic signed [58:0] y_product_q;
  logic [5:0]         shift_8;

  assign half = 59'sd1 <<< (6'd55 - zeros_7);
  assign x_product = 59'(x_low_q) + (59'(x_high_q) <<< 9) + half;
  assign y_product = 59'(y_low_q) + (59'(y_high_q) <<< 9) + half;

  always_ff @(posedge clk) begin
    if (load[5]) begin
      x_product_q <= x_product;
      y_product_q <= y_product;
      shift_8 <= 6'd56 - zeros_7;
    end
  end

  // shift and saturate to 16 bits
  logic signed [58:0] x_shifted;
  logic signed [58:0] y_shifted;
  logic [15:0]        x_pixel;
  logic [15:0]        y_pixel;
  logic [15:0]        x_pixel_q;
  logic [15:0]        y_pixel_q;

  assign x_shifted = x_product_q >>> shift_8;
  assign y_shifted = y_product_q >>> shift_8;
  assign x_pixel = (x_shifted[58:15] == {44{x_shifted[58]}}) ? x_shifted[15:0] : {x_shifted[58], {15{~x_shifted[58]}}};
  assign y_pixel = (y_shifted[58:15] == {44{y_shifted[58]}}) ? y_shifted[15:0] : {y_shifted[58], {15{~y_shifted[58]}}};

  always_ff @(posedge clk) begin
    if (load[6]) begin
      x_pixel_q <= x_pixel;
      y_pixel_q <= y_pixel;
    end
  end

  // tile-local, saturate to 12 bits
  logic [16:0] x_local;
  logic [16:0] y_local;

  assign x_local = {x_pixel_q[15], x_pixel_q} - {3'd0, origin_x};
  assign y_local = {y_pixel_q[15], y_pixel_q} - {4'd0, origin_y};

  always_ff @(posedge clk) begin
    if (load[7]) begin
      local_x <= (x_local[16:11] == {6{x_local[16]}}) ? x_local[11:0] : {x_local[16], {11{~x_local[16]}}};
      local_y <= (y_local[16:11] == {6{y_local[16]}}) ? y_local[11:0] : {y_local[16], {11{~y_local[16]}}};
    end
  end

endmodule
