module mbe_xform (
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] step_x,
  input  logic [31:0] step_y,
  input  logic [31:0] step_w,
  input  logic [31:0] wfloor,
  input  logic [13:0] origin_x,
  input  logic [12:0] origin_y,

  input  logic [1:0]  w_load,
  input  logic [1:0]  w_step,
  input  logic [23:0] w_low_first,
  input  logic [23:0] w_low_second,
  input  logic [23:0] w_low_third,
  input  logic [23:0] w_high,
  output logic        w_fail,

  input  logic [1:0]  xy_load,
  input  logic [1:0]  xy_step,
  input  logic [23:0] x_low_first,
  input  logic [23:0] x_low_second,
  input  logic [23:0] x_low_third,
  input  logic [23:0] x_high,
  input  logic [23:0] y_low_first,
  input  logic [23:0] y_low_second,
  input  logic [23:0] y_low_third,
  input  logic [23:0] y_high,

  input  logic [10:0] load,
  output logic [11:0] local_x,
  output logic [11:0] local_y
);

  // 48-bit accumulators in two halves
  // the low half and its carry are written a cycle ahead of the high half,
  // and a copy of the low half waits for the high half, so each sum is
  // complete one cycle after its high half. The load selects do not hold the
  // stall, which only enables the registers, so it stays off the adders.
  function automatic logic [25:0] add_low(input logic load_sum, input logic [23:0] first,
                                          input logic [23:0] second, input logic [23:0] third,
                                          input logic [23:0] acc, input logic [31:0] step);
    logic [23:0] left;
    logic [23:0] right;
    left = load_sum ? first : acc;
    right = load_sum ? second : step[23:0];
    add_low = {2'b0, left} + {2'b0, right} + {2'b0, load_sum ? third : 24'd0};
  endfunction

  function automatic logic [23:0] add_high(input logic load_sum, input logic [23:0] sum_high,
                                           input logic [23:0] acc, input logic [31:0] step,
                                           input logic [1:0] carry);
    logic [23:0] left;
    logic [23:0] right;
    left = load_sum ? sum_high : acc;
    right = load_sum ? 24'd0 : {{16{step[31]}}, step[31:24]};
    add_high = left + right + {22'd0, carry};
  endfunction

  // w accumulator
  logic [23:0] w_low;
  logic [1:0]  w_carry;
  logic [23:0] w_low_q;
  logic [23:0] w_high_q;
  logic        w_low_below_q;
  logic [47:0] acc_w;

  always_ff @(posedge clk) begin
    if (advance && (w_load[0] || w_step[0])) begin
      {w_carry, w_low} <= add_low(w_load[0], w_low_first, w_low_second, w_low_third, w_low, step_w);
    end
    if (advance && (w_load[1] || w_step[1])) begin
      w_high_q <= add_high(w_load[1], w_high, w_high_q, step_w, w_carry);
      w_low_q <= w_low;
      w_low_below_q <= w_low <= wfloor[23:0];
    end
  end

  assign acc_w = {w_high_q, w_low_q};

  // floor test by halves
  // the low halves are compared as the low half is copied, a cycle ahead of
  // the high halves; the floor cannot change while a token is in flight
  logic [23:0] floor_high;

  assign floor_high = {16'd0, wfloor[31:24]};
  assign w_fail = ($signed(w_high_q) < $signed(floor_high)) || (w_high_q == floor_high && w_low_below_q);

  // reciprocal of w
  logic [17:0] recip;
  logic [17:0] recip_y;
  logic [5:0]  zeros;

  mbe_recip u_recip (
    .clk       (clk),
    .load      (load[5:0]),
    .value     (acc_w[46:0]),
    .recip     (recip),
    .recip_copy(recip_y),
    .zeros     (zeros)
  );

  // x and y accumulators
  logic [23:0] x_low;
  logic [23:0] y_low;
  logic [1:0]  x_carry;
  logic [1:0]  y_carry;
  logic [23:0] x_low_q;
  logic [23:0] y_low_q;
  logic [23:0] x_high_q;
  logic [23:0] y_high_q;
  logic [47:0] acc_x;
  logic [47:0] acc_y;

  always_ff @(posedge clk) begin
    if (advance && (xy_load[0] || xy_step[0])) begin
      {x_carry, x_low} <= add_low(xy_load[0], x_low_first, x_low_second, x_low_third, x_low, step_x);
      {y_carry, y_low} <= add_low(xy_load[0], y_low_first, y_low_second, y_low_third, y_low, step_y);
    end
    if (advance && (xy_load[1] || xy_step[1])) begin
      x_high_q <= add_high(xy_load[1], x_high, x_high_q, step_x, x_carry);
      y_high_q <= add_high(xy_load[1], y_high, y_high_q, step_y, y_carry);
      x_low_q <= x_low;
      y_low_q <= y_low;
    end
  end

  assign acc_x = {x_high_q, x_low_q};
  assign acc_y = {y_high_q, y_low_q};

  // saturate to 40 bits
  logic [39:0] clip_x;
  logic [39:0] clip_y;
  logic [39:0] clip_x_q;
  logic [39:0] clip_y_q;

  assign clip_x = (acc_x[47:39] == {9{acc_x[47]}}) ? acc_x[39:0] : {acc_x[47], {39{~acc_x[47]}}};
  assign clip_y = (acc_y[47:39] == {9{acc_y[47]}}) ? acc_y[39:0] : {acc_y[47], {39{~acc_y[47]}}};

  always_ff @(posedge clk) begin
    if (load[5]) begin
      clip_x_q <= clip_x;
      clip_y_q <= clip_y;
    end
  end

  // partial products with the reciprocal
  // each coordinate is split into an unsigned low and a signed high half of
  // 20 bits and the reciprocal into three six-bit digits
  logic [25:0]        x_low_part_q [3];
  logic [25:0]        y_low_part_q [3];
  logic signed [26:0] x_high_part_q [3];
  logic signed [26:0] y_high_part_q [3];
  logic [5:0]         zeros_p;

  always_ff @(posedge clk) begin
    if (load[6]) begin
      for (int digit = 0; digit < 3; digit++) begin
        x_low_part_q[digit] <= clip_x_q[19:0] * recip[6*digit +: 6];
        y_low_part_q[digit] <= clip_y_q[19:0] * recip_y[6*digit +: 6];
        x_high_part_q[digit] <= $signed(clip_x_q[39:20]) * $signed({1'b0, recip[6*digit +: 6]});
        y_high_part_q[digit] <= $signed(clip_y_q[39:20]) * $signed({1'b0, recip_y[6*digit +: 6]});
      end
      zeros_p <= zeros;
    end
  end

  // products of each half with the whole reciprocal
  logic [37:0]        x_low_sum_q;
  logic [37:0]        y_low_sum_q;
  logic signed [37:0] x_high_sum_q;
  logic signed [37:0] y_high_sum_q;
  logic [5:0]         zeros_s;

  always_ff @(posedge clk) begin
    if (load[7]) begin
      x_low_sum_q <= 38'(x_low_part_q[0]) + (38'(x_low_part_q[1]) << 6) + (38'(x_low_part_q[2]) << 12);
      y_low_sum_q <= 38'(y_low_part_q[0]) + (38'(y_low_part_q[1]) << 6) + (38'(y_low_part_q[2]) << 12);
      x_high_sum_q <= 38'(x_high_part_q[0]) + (38'(x_high_part_q[1]) <<< 6) + (38'(x_high_part_q[2]) <<< 12);
      y_high_sum_q <= 38'(y_high_part_q[0]) + (38'(y_high_part_q[1]) <<< 6) + (38'(y_high_part_q[2]) <<< 12);
      zeros_s <= zeros_p;
    end
  end

  // product with the rounding half of the final shift
  // the shift is at least 10, so the ten low bits of the product are dropped
  // here and the shifter is narrower
  logic signed [58:0] half;
  logic signed [58:0] x_product;
  logic signed [58:0] y_product;
  logic signed [48:0] x_product_q;
  logic signed [48:0] y_product_q;
  logic [5:0]         shift_q;

  assign half = 59'sd1 <<< (6'd55 - zeros_s);
  assign x_product = $signed({21'd0, x_low_sum_q}) + (59'(x_high_sum_q) <<< 20) + half;
  assign y_product = $signed({21'd0, y_low_sum_q}) + (59'(y_high_sum_q) <<< 20) + half;

  always_ff @(posedge clk) begin
    if (load[8]) begin
      x_product_q <= x_product[58:10];
      y_product_q <= y_product[58:10];
      shift_q <= 6'd46 - zeros_s;
    end
  end

  // shift and saturate to 16 bits
  logic signed [48:0] x_shifted;
  logic signed [48:0] y_shifted;
  logic [15:0]        x_pixel;
  logic [15:0]        y_pixel;
  logic [15:0]        x_pixel_q;
  logic [15:0]        y_pixel_q;

  assign x_shifted = x_product_q >>> shift_q;
  assign y_shifted = y_product_q >>> shift_q;
  assign x_pixel = (x_shifted[48:15] == {34{x_shifted[48]}}) ? x_shifted[15:0] : {x_shifted[48], {15{~x_shifted[48]}}};
  assign y_pixel = (y_shifted[48:15] == {34{y_shifted[48]}}) ? y_shifted[15:0] : {y_shifted[48], {15{~y_shifted[48]}}};

  always_ff @(posedge clk) begin
    if (load[9]) begin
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
    if (load[10]) begin
      local_x <= (x_local[16:11] == {6{x_local[16]}}) ? x_local[11:0] : {x_local[16], {11{~x_local[16]}}};
      local_y <= (y_local[16:11] == {6{y_local[16]}}) ? y_local[11:0] : {y_local[16], {11{~y_local[16]}}};
    end
  end

endmodule
