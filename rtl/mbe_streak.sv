module mbe_streak (
  input  logic        clk,
  input  logic [6:0]  load,
  input  logic [11:0] open_x,
  input  logic [11:0] open_y,
  input  logic [11:0] close_x,
  input  logic [11:0] close_y,
  input  logic [9:0]  key,
  input  logic [29:0] color,

  output logic [11:0] x0,
  output logic [11:0] y0,
  output logic        major_y,
  output logic        neg,
  output logic [9:0]  step,
  output logic [6:0]  count,
  output logic [15:0] weight,
  output logic [25:0] weight_y,
  output logic [25:0] weight_cb,
  output logic [25:0] weight_cr
);

  // one restoring division step, quotient bit on top
  function automatic logic [13:0] divide_step(input logic [12:0] remainder, input logic [12:0] divisor, input logic numerator_bit);
    logic [13:0] trial;
    trial = {remainder, numerator_bit};
    if (trial >= {1'b0, divisor}) begin
      divide_step = {1'b1, 13'(trial - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, trial[12:0]};
    end
  endfunction

  // weight table
  logic [16:0] share_table [64];

  for (genvar span = 0; span < 64; span++) begin : g_share
    assign share_table[span] = 17'((65536 + (span + 1) / 2) / (span + 1));
  end

  // differences and magnitudes
  logic [12:0] forward_x;
  logic [12:0] backward_x;
  logic [12:0] forward_y;
  logic [12:0] backward_y;
  logic [11:0] size_x_11;
  logic [11:0] size_y_11;
  logic        neg_x_11;
  logic        neg_y_11;
  logic [11:0] x0_11;
  logic [11:0] y0_11;

  assign forward_x = {close_x[11], close_x} - {open_x[11], open_x};
  assign backward_x = {open_x[11], open_x} - {close_x[11], close_x};
  assign forward_y = {close_y[11], close_y} - {open_y[11], open_y};
  assign backward_y = {open_y[11], open_y} - {close_y[11], close_y};

  always_ff @(posedge clk) begin
    if (load[0]) begin
      size_x_11 <= forward_x[12] ? backward_x[11:0] : forward_x[11:0];
      size_y_11 <= forward_y[12] ? backward_y[11:0] : forward_y[11:0];
      neg_x_11 <= forward_x[12];
      neg_y_11 <= forward_y[12];
      x0_11 <= open_x;
      y0_11 <= open_y;
    end
  end

  // major axis, count and first quotient bit
  logic        pick_y;
  logic [11:0] length;
  logic [11:0] minor;
  logic [5:0]  span;
  logic [12:0] divisor;
  logic [12:0] start;
  logic [13:0] first;

  assign pick_y = size_y_11 > size_x_11;
  assign length = pick_y ? size_y_11 : size_x_11;
  assign minor = pick_y ? size_x_11 : size_y_11;
  assign span = (length > 12'd63) ? 6'd63 : length[5:0];

  // the divisor is 2L, or 1 when L is 0 so that the quotient comes out 0
  assign divisor = {length, length == 12'd0};
  assign start = {1'b0, minor} + 13'(length[11:9]);
  assign first = divide_step(start, divisor, length[8]);

  logic [12:0] remainder_12;
  logic [12:0] divisor_12;
  logic [7:0]  numerator_12;
  logic [8:0]  quotient_12;
  logic        minor_neg_12;
  logic        major_y_12;
  logic        neg_12;
  logic [5:0]  span_12;
  logic [11:0] x0_12;
  logic [11:0] y0_12;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      remainder_12 <= first[12:0];
      divisor_12 <= divisor;
      numerator_12 <= length[7:0];
      quotient_12 <= {first[13], 8'd0};
      minor_neg_12 <= pick_y ? neg_x_11 : neg_y_11;
      major_y_12 <= pick_y;
      neg_12 <= pick_y ? neg_y_11 : neg_x_11;
      span_12 <= span;
      x0_12 <= x0_11;
      y0_12 <= y0_11;
    end
  end

  // quotient bits 7 to 2, two a stage
  logic [12:0] remainder_q [13:15];
  logic [12:0] divisor_q [13:15];
  logic [7:0]  numerator_q [13:15];
  logic [8:0]  quotient_q [13:15];
  logic        minor_neg_q [13:15];
  logic        major_y_q [13:15];
  logic        neg_q [13:15];
  logic [5:0]  span_q [13:15];
  logic [11:0] x0_q [13:15];
  logic [11:0] y0_q [13:15];

  for (genvar stage = 13; stage <= 15; stage++) begin : g_divide
    logic [12:0] remainder_in;
    logic [12:0] divisor_in;
    logic [7:0]  numerator_in;
    logic [8:0]  quotient_in;
    logic        minor_neg_in;
    logic        major_y_in;
    logic        neg_in;
    logic [5:0]  span_in;
    logic [11:0] x0_in;
    logic [11:0] y0_in;
    logic [13:0] upper;
    logic [13:0] lower;
    localparam int BIT = 32 - 2 * stage;

    if (stage == 13) begin : g_first
      assign remainder_in = remainder_12;
      assign divisor_in = divisor_12;
      assign numerator_in = numerator_12;
      assign quotient_in = quotient_12;
      assign minor_neg_in = minor_neg_12;
      assign major_y_in = major_y_12;
      assign neg_in = neg_12;
      assign span_in = span_12;
      assign x0_in = x0_12;
      assign y0_in = y0_12;
    end else begin : g_next
      assign remainder_in = remainder_q[stage-1];
      assign divisor_in = divisor_q[stage-1];
      assign numerator_in = numerator_q[stage-1];
      assign quotient_in = quotient_q[stage-1];
      assign minor_neg_in = minor_neg_q[stage-1];
      assign major_y_in = major_y_q[stage-1];
      assign neg_in = neg_q[stage-1];
      assign span_in = span_q[stage-1];
      assign x0_in = x0_q[stage-1];
      assign y0_in = y0_q[stage-1];
    end

    assign upper = divide_step(remainder_in, divisor_in, numerator_in[BIT+1]);
    assign lower = divide_step(upper[12:0], divisor_in, numerator_in[BIT]);

    always_ff @(posedge clk) begin
      if (load[stage-11]) begin
        remainder_q[stage] <= lower[12:0];
        divisor_q[stage] <= divisor_in;
        numerator_q[stage] <= numerator_in;
        quotient_q[stage] <= quotient_in | (9'({upper[13], lower[13]}) << BIT);
        minor_neg_q[stage] <= minor_neg_in;
        major_y_q[stage] <= major_y_in;
        neg_q[stage] <= neg_in;
        span_q[stage] <= span_in;
        x0_q[stage] <= x0_in;
        y0_q[stage] <= y0_in;
      end
    end
  end

  // weight and weighted color
  logic [16:0] share_13;
  logic [18:0] scaled_low_14;
  logic [17:0] scaled_high_14;
  logic [26:0] scaled;
  logic [15:0] weight_15;
  logic [15:0] weight_16;
  logic [20:0] color_low_16 [3];
  logic [20:0] color_high_16 [3];

  assign scaled = 27'(scaled_low_14) + (27'(scaled_high_14) << 9);

  always_ff @(posedge clk) begin
    if (load[2]) begin
      share_13 <= share_table[span_12];
    end
    if (load[3]) begin
      scaled_low_14 <= key * share_13[8:0];
      scaled_high_14 <= key * share_13[16:9];
    end
    if (load[4]) begin
      weight_15 <= scaled[25:10];
    end
    if (load[5]) begin
      weight_16 <= weight_15;
      for (int channel = 0; channel < 3; channel++) begin
        color_low_16[channel] <= weight_15 * color[10*channel +: 5];
        color_high_16[channel] <= weight_15 * color[10*channel+5 +: 5];
      end
    end
  end

  // last quotient bits and sign
  logic [13:0] last_upper;
  logic [13:0] last_lower;
  logic [8:0]  magnitude;
  logic [11:0] x0_16;
  logic [11:0] y0_16;
  logic        major_y_16;
  logic        neg_16;
  logic [9:0]  step_16;
  logic [5:0]  span_16;

  assign last_upper = divide_step(remainder_q[15], divisor_q[15], numerator_q[15][1]);
  assign last_lower = divide_step(last_upper[12:0], divisor_q[15], numerator_q[15][0]);
  assign magnitude = quotient_q[15] | {7'd0, last_upper[13], last_lower[13]};

  always_ff @(posedge clk) begin
    if (load[5]) begin
      x0_16 <= x0_q[15];
      y0_16 <= y0_q[15];
      major_y_16 <= major_y_q[15];
      neg_16 <= neg_q[15];
      step_16 <= minor_neg_q[15] ? -{1'b0, magnitude} : {1'b0, magnitude};
      span_16 <= span_q[15];
    end
  end

  // outputs
  function automatic logic [25:0] join_color(input logic [20:0] low, input logic [20:0] high);
    join_color = 26'(low) + (26'(high) << 5);
  endfunction

  always_ff @(posedge clk) begin
    if (load[6]) begin
      x0 <= x0_16;
      y0 <= y0_16;
      major_y <= major_y_16;
      neg <= neg_16;
      step <= step_16;
      count <= {1'b0, span_16} + 7'd1;
      weight <= weight_16;
      weight_y <= join_color(color_low_16[0], color_high_16[0]);
      weight_cb <= join_color(color_low_16[1], color_high_16[1]);
      weight_cr <= join_color(color_low_16[2], color_high_16[2]);
    end
  end

endmodule
