module mbe_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [41:0] in_beat,

  input  logic [31:0] p_a [0:8],
  input  logic [31:0] p_b [0:8],
  input  logic        p_blur,
  input  logic [31:0] p_wfloor,
  input  logic        commit_req_toggle,
  output logic        commit_ack_toggle,
  output logic        active_blur,
  output logic        wfloor_error,
  output logic        busy,

  output logic        st_valid,
  input  logic        st_ready,
  output logic        st_eot,
  output logic [11:0] st_x0,
  output logic [11:0] st_y0,
  output logic        st_major_y,
  output logic        st_neg,
  output logic [9:0]  st_step,
  output logic [6:0]  st_n,
  output logic [15:0] st_w,
  output logic [25:0] st_wy,
  output logic [25:0] st_wcb,
  output logic [25:0] st_wcr
);

  import mbe_pkg::*;

  // token stages
  // w is summed at W_SUM and complete at W_FULL, x and y are summed at
  // XY_SUM, the points are tile-local at LOCAL and the streak is set up after
  localparam int W_SUM = 3;
  localparam int W_FULL = W_SUM + 2;
  localparam int XY_SUM = 8;
  localparam int LOCAL = 15;
  localparam int KEY = LOCAL + 4;
  localparam int COLOR = LOCAL + 6;
  localparam int LAST = LOCAL + 7;
  localparam int PAYLOAD_LAST = COLOR;

  // active coefficient set
  logic [31:0] active_a [0:8];
  logic [31:0] active_b [0:8];
  logic [31:0] active_wfloor;
  logic        commit;
  logic        request;
  logic        pending;

  // the request is registered once to cut the path from the register clock,
  // and has no reset so that a core reset alone cannot fake a pending commit
  always_ff @(posedge clk) begin
    request <= commit_req_toggle;
  end

  assign pending = request ^ commit_ack_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n && !reg_rst_n) begin
      for (int index = 0; index < 9; index++) begin
        active_a[index] <= '0;
        active_b[index] <= '0;
      end
      active_a[0] <= ONE_Q20;
      active_a[4] <= ONE_Q20;
      active_a[8] <= ONE_Q28;
      active_b[0] <= ONE_Q20;
      active_b[4] <= ONE_Q20;
      active_b[8] <= ONE_Q28;
      active_blur <= 1'b0;
      active_wfloor <= WFLOOR_DEFAULT;
    end else if (commit) begin
      active_a <= p_a;
      active_b <= p_b;
      active_blur <= p_blur;
      active_wfloor <= p_wfloor;
    end
  end

  // the register-file reset alone decides the acknowledge, as it decides the
  // request, so GO is 1 after it whatever the core reset does
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      commit_ack_toggle <= 1'b0;
    end else if (commit) begin
      commit_ack_toggle <= request;
    end
  end

  // input buffer
  logic        head_valid;
  logic        head_pop;
  logic [41:0] head;

  mbe_skid #(
    .WIDTH(BEAT_BITS)
  ) u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_beat),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data (head)
  );

  // beat decode
  logic head_last;
  logic head_pixel;
  logic head_run;
  logic head_tile;
  logic head_sof;

  assign head_last = head[41];
  assign head_pixel = ~head[40];
  assign head_run = head[40] & (head[39:38] == HDR_RUN);
  assign head_tile = head[40] & (head[39:38] == HDR_TILE);
  assign head_sof = head[16];

  // token issue
  // a pixel that ends a tile issues a second token for the marker
  logic             phase;
  logic             split;
  logic             final_phase;
  logic             advance;
  logic             hold;
  logic             issue;
  logic [LAST:1]    tk_valid;
  logic [LAST:1]    tk_pix;
  logic [LAST:1]    tk_run;
  logic [LAST:1]    tk_tile;
  logic [LAST:1]    tk_eot;
  logic [LAST:1]    tk_blur;
  logic [LAST:1]    tk_drop;
  logic [39:0]      tk_data [1:PAYLOAD_LAST];

  assign advance = ~st_valid | st_ready;
  assign split = head_pixel & head_last;
  assign final_phase = ~split | phase;

  // a commit waits until no earlier token still needs the old set
  assign hold = head_tile & head_sof & pending & (|tk_valid[XY_SUM:1]);
  assign issue = head_valid & advance & ~hold;
  assign head_pop = issue & final_phase;
  assign commit = rst_n & issue & head_tile & head_sof & pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (issue) begin
      phase <= ~final_phase;
    end
  end

  // token pipeline
  logic             fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tk_valid <= '0;
    end else if (advance) begin
      tk_valid <= {tk_valid[LAST-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tk_pix[1] <= head_pixel & ~phase;
      tk_run[1] <= head_run;
      tk_tile[1] <= head_tile;
      tk_eot[1] <= head_last & final_phase;
      tk_blur[1] <= active_blur;
      tk_drop[1] <= 1'b0;
      tk_data[1] <= head[39:0];
    end
    for (int stage = 2; stage <= LAST; stage++) begin
      if (advance && tk_valid[stage-1]) begin
        tk_pix[stage] <= tk_pix[stage-1];
        tk_run[stage] <= tk_run[stage-1];
        tk_tile[stage] <= tk_tile[stage-1];
        tk_eot[stage] <= tk_eot[stage-1];
        tk_blur[stage] <= tk_blur[stage-1];
        tk_drop[stage] <= tk_drop[stage-1];
      end
    end
    for (int stage = 2; stage <= PAYLOAD_LAST; stage++) begin
      if (advance && tk_valid[stage-1]) begin
        tk_data[stage] <= tk_data[stage-1];
      end
    end
    if (advance && tk_valid[W_FULL]) begin
      tk_drop[W_FULL+1] <= tk_pix[W_FULL] & fail;
    end
  end

  // stage enables
  logic [LAST:1] live;
  logic [LAST:1] live_close;

  assign live = tk_valid & tk_pix & ~tk_drop;
  assign live_close = live & tk_blur;

  // run-header products
  // each transform has its own multipliers, so that a run header loads both
  // in one token; the close set loads only with blur on
  logic [3:0]  w_header;
  logic [3:0]  w_close_header;
  logic [3:0]  xy_header;
  logic [3:0]  xy_close_header;

  assign w_header[0] = issue & head_run;
  assign w_close_header[0] = issue & head_run & active_blur;
  for (genvar stage = 1; stage < 4; stage++) begin : g_w_header
    assign w_header[stage] = advance & tk_valid[stage] & tk_run[stage];
    assign w_close_header[stage] = w_header[stage] & tk_blur[stage];
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_xy_header
    assign xy_header[stage] = advance & tk_valid[XY_SUM-3+stage] & tk_run[XY_SUM-3+stage];
    assign xy_close_header[stage] = xy_header[stage] & tk_blur[XY_SUM-3+stage];
  end

  // open transform products
  logic [23:0] w_low_first;
  logic [23:0] w_low_second;
  logic [23:0] w_low_third;
  logic [23:0] w_high;
  logic [23:0] x_low_first;
  logic [23:0] x_low_second;
  logic [23:0] x_low_third;
  logic [23:0] x_high;
  logic [23:0] y_low_first;
  logic [23:0] y_low_second;
  logic [23:0] y_low_third;
  logic [23:0] y_high;

  mbe_runmul #(
    .BIAS_SHIFT(0)
  ) u_w_sum (
    .clk       (clk),
    .load      (w_header),
    .coef_u    (active_a[6]),
    .coef_v    (active_a[7]),
    .u         (tk_data[W_SUM-2][11:0]),
    .v         (tk_data[W_SUM-2][23:12]),
    .bias      (active_a[8]),
    .step      (active_a[6]),
    .low_first (w_low_first),
    .low_second(w_low_second),
    .low_third (w_low_third),
    .high      (w_high)
  );

  mbe_runmul #(
    .BIAS_SHIFT(8)
  ) u_x_sum (
    .clk       (clk),
    .load      (xy_header),
    .coef_u    (active_a[0]),
    .coef_v    (active_a[1]),
    .u         (tk_data[XY_SUM-2][11:0]),
    .v         (tk_data[XY_SUM-2][23:12]),
    .bias      (active_a[2]),
    .step      (active_a[0]),
    .low_first (x_low_first),
    .low_second(x_low_second),
    .low_third (x_low_third),
    .high      (x_high)
  );

  mbe_runmul #(
    .BIAS_SHIFT(8)
  ) u_y_sum (
    .clk       (clk),
    .load      (xy_header),
    .coef_u    (active_a[3]),
    .coef_v    (active_a[4]),
    .u         (tk_data[XY_SUM-2][11:0]),
    .v         (tk_data[XY_SUM-2][23:12]),
    .bias      (active_a[5]),
    .step      (active_a[3]),
    .low_first (y_low_first),
    .low_second(y_low_second),
    .low_third (y_low_third),
    .high      (y_high)
  );

  // close transform products
  logic [23:0] close_w_low_first;
  logic [23:0] close_w_low_second;
  logic [23:0] close_w_low_third;
  logic [23:0] close_w_high;
  logic [23:0] close_x_low_first;
  logic [23:0] close_x_low_second;
  logic [23:0] close_x_low_third;
  logic [23:0] close_x_high;
  logic [23:0] close_y_low_first;
  logic [23:0] close_y_low_second;
  logic [23:0] close_y_low_third;
  logic [23:0] close_y_high;

  mbe_runmul #(
    .BIAS_SHIFT(0)
  ) u_w_close_sum (
    .clk       (clk),
    .load      (w_close_header),
    .coef_u    (active_b[6]),
    .coef_v    (active_b[7]),
    .u         (tk_data[W_SUM-2][11:0]),
    .v         (tk_data[W_SUM-2][23:12]),
    .bias      (active_b[8]),
    .step      (active_b[6]),
    .low_first (close_w_low_first),
    .low_second(close_w_low_second),
    .low_third (close_w_low_third),
    .high      (close_w_high)
  );

  mbe_runmul #(
    .BIAS_SHIFT(8)
  ) u_x_close_sum (
    .clk       (clk),
    .load      (xy_close_header),
    .coef_u    (active_b[0]),
    .coef_v    (active_b[1]),
    .u         (tk_data[XY_SUM-2][11:0]),
    .v         (tk_data[XY_SUM-2][23:12]),
    .bias      (active_b[2]),
    .step      (active_b[0]),
    .low_first (close_x_low_first),
    .low_second(close_x_low_second),
    .low_third (close_x_low_third),
    .high      (close_x_high)
  );

  mbe_runmul #(
    .BIAS_SHIFT(8)
  ) u_y_close_sum (
    .clk       (clk),
    .load      (xy_close_header),
    .coef_u    (active_b[3]),
    .coef_v    (active_b[4]),
    .u         (tk_data[XY_SUM-2][11:0]),
    .v         (tk_data[XY_SUM-2][23:12]),
    .bias      (active_b[5]),
    .step      (active_b[3]),
    .low_first (close_y_low_first),
    .low_second(close_y_low_second),
    .low_third (close_y_low_third),
    .high      (close_y_high)
  );

  // tile origin, taken where the coordinates become tile-local
  logic [13:0] origin_x;
  logic [12:0] origin_y;

  always_ff @(posedge clk) begin
    if (advance && tk_valid[LOCAL] && tk_tile[LOCAL]) begin
      origin_x <= {tk_data[LOCAL][7:0], 6'd0};
      origin_y <= {tk_data[LOCAL][15:8], 5'd0};
    end
  end

  // open and close transforms
  logic        open_fail;
  logic        close_fail;
  logic [11:0] open_x;
  logic [11:0] open_y;
  logic [11:0] close_x;
  logic [11:0] close_y;
  logic [1:0]  w_run;
  logic [1:0]  w_pixel;
  logic [1:0]  w_blur;
  logic [1:0]  xy_run;
  logic [1:0]  xy_pixel;
  logic [1:0]  xy_blur;

  // the accumulators take advance as an enable of their own
  for (genvar half = 0; half < 2; half++) begin : g_acc
    assign w_run[half] = tk_valid[W_SUM+half] & tk_run[W_SUM+half];
    assign w_pixel[half] = tk_valid[W_SUM+half] & tk_pix[W_SUM+half];
    assign w_blur[half] = tk_blur[W_SUM+half];
    assign xy_run[half] = tk_valid[XY_SUM+half] & tk_run[XY_SUM+half];
    assign xy_pixel[half] = tk_valid[XY_SUM+half] & tk_pix[XY_SUM+half];
    assign xy_blur[half] = tk_blur[XY_SUM+half];
  end

  mbe_xform u_open (
    .clk         (clk),
    .advance     (advance),
    .step_x      (active_a[0]),
    .step_y      (active_a[3]),
    .step_w      (active_a[6]),
    .wfloor      (active_wfloor),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .w_load      (w_run),
    .w_step      (w_pixel),
    .w_low_first (w_low_first),
    .w_low_second(w_low_second),
    .w_low_third (w_low_third),
    .w_high      (w_high),
    .w_fail      (open_fail),
    .xy_load     (xy_run),
    .xy_step     (xy_pixel),
    .x_low_first (x_low_first),
    .x_low_second(x_low_second),
    .x_low_third (x_low_third),
    .x_high      (x_high),
    .y_low_first (y_low_first),
    .y_low_second(y_low_second),
    .y_low_third (y_low_third),
    .y_high      (y_high),
    .load        ({11{advance}} & live[LOCAL:W_FULL]),
    .local_x     (open_x),
    .local_y     (open_y)
  );

  mbe_xform u_close (
    .clk         (clk),
    .advance     (advance),
    .step_x      (active_b[0]),
    .step_y      (active_b[3]),
    .step_w      (active_b[6]),
    .wfloor      (active_wfloor),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .w_load      (w_run & w_blur),
    .w_step      (w_pixel & w_blur),
    .w_low_first (close_w_low_first),
    .w_low_second(close_w_low_second),
    .w_low_third (close_w_low_third),
    .w_high      (close_w_high),
    .w_fail      (close_fail),
    .xy_load     (xy_run & xy_blur),
    .xy_step     (xy_pixel & xy_blur),
    .x_low_first (close_x_low_first),
    .x_low_second(close_x_low_second),
    .x_low_third (close_x_low_third),
    .x_high      (close_x_high),
    .y_low_first (close_y_low_first),
    .y_low_second(close_y_low_second),
    .y_low_third (close_y_low_third),
    .y_high      (close_y_high),
    .load        ({11{advance}} & live_close[LOCAL:W_FULL]),
    .local_x     (close_x),
    .local_y     (close_y)
  );

  // w floor test
  assign fail = open_fail | (tk_blur[W_FULL] & close_fail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wfloor_error <= 1'b0;
    end else begin
      wfloor_error <= advance & tk_valid[W_FULL] & tk_pix[W_FULL] & fail;
    end
  end

  // streak setup
  // with blur off the close point is the open point, so the streak is one sample
  mbe_streak u_streak (
    .clk      (clk),
    .load     ({7{advance}} & live[LAST:LOCAL+1]),
    .open_x   (open_x),
    .open_y   (open_y),
    .close_x  (tk_blur[LOCAL+1] ? close_x : open_x),
    .close_y  (tk_blur[LOCAL+1] ? close_y : open_y),
    .key      (tk_data[KEY][39:30]),
    .color    (tk_data[COLOR][29:0]),
    .x0       (st_x0),
    .y0       (st_y0),
    .major_y  (st_major_y),
    .neg      (st_neg),
    .step     (st_step),
    .count    (st_n),
    .weight   (st_w),
    .weight_y (st_wy),
    .weight_cb(st_wcb),
    .weight_cr(st_wcr)
  );

  // output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_eot <= 1'b0;
    end else if (advance) begin
      st_valid <= tk_valid[LAST] & (tk_eot[LAST] | (tk_pix[LAST] & ~tk_drop[LAST]));
      st_eot <= tk_valid[LAST] & tk_eot[LAST];
    end
  end

  assign busy = head_valid | ~in_ready | (|tk_valid) | st_valid;

endmodule
