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
  // the open transform sums w at W_SUM and has it complete at W_FULL, sums x
  // and y at XY_SUM and is tile-local at LOCAL. The close transform runs one
  // stage behind it, and the streak is set up from SETUP.
  localparam int W_SUM = 3;
  localparam int W_FULL = W_SUM + 2;
  localparam int XY_SUM = 8;
  localparam int LOCAL = 15;
  localparam int SETUP = LOCAL + 2;
  localparam int KEY = SETUP + 3;
  localparam int COLOR = SETUP + 5;
  localparam int LAST = SETUP + 6;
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
  logic             run_gap;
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

  // a commit waits until no earlier token still needs the old set, and the
  // close transform takes its last x and y step at XY_SUM + 2
  assign hold = head_tile & head_sof & pending & (|tk_valid[XY_SUM+1:1]);

  // a run header right behind a run header with blur on would meet its close
  // products in the run multipliers, so it waits a cycle and leaves a gap
  assign run_gap = head_run & tk_valid[1] & tk_run[1] & tk_blur[1];

  assign issue = head_valid & advance & ~hold & ~run_gap;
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
  logic             open_fail;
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
      tk_drop[W_FULL+1] <= tk_pix[W_FULL] & open_fail;
    end
    if (advance && tk_valid[W_FULL+1]) begin
      tk_drop[W_FULL+2] <= fail;
    end
  end

  // stage enables
  logic [LAST:1] pixel;
  logic [LAST:1] close_pixel;
  logic [LAST:1] open_run;
  logic [LAST:1] close_run;
  logic [LAST:1] live;
  logic [LAST:1] live_close;

  assign pixel = tk_valid & tk_pix;
  assign close_pixel = pixel & tk_blur;
  assign open_run = tk_valid & tk_run;
  assign close_run = open_run & tk_blur;
  assign live = pixel & ~tk_drop;
  assign live_close = live & tk_blur;

  // run-header products
  // both transforms share the run multipliers. A run header's close products
  // pass each stage a cycle after its open products, while the token behind
  // it, which needs no multiplier, stands where the header stood.
  logic [3:0]  w_header;
  logic [3:0]  xy_header;
  logic        w_close_coef;
  logic        w_close_offset;
  logic        xy_close_coef;
  logic        xy_close_offset;

  assign w_header[0] = (issue & head_run) | (advance & close_run[1]);
  for (genvar stage = 1; stage < 4; stage++) begin : g_w_header
    assign w_header[stage] = advance & (open_run[stage] | close_run[stage+1]);
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_xy_header
    assign xy_header[stage] = advance & (open_run[XY_SUM-3+stage] | close_run[XY_SUM-2+stage]);
  end

  assign w_close_coef = close_run[1];
  assign w_close_offset = close_run[W_SUM];
  assign xy_close_coef = close_run[XY_SUM-2];
  assign xy_close_offset = close_run[XY_SUM];

  // bias less one step
  // both sets are subtracted and the difference selected, so that the select
  // stays off the subtraction
  function automatic logic [47:0] offset(input logic [31:0] bias, input logic [31:0] step, input int shift);
    offset = (48'($signed(bias)) <<< shift) - 48'($signed(step));
  endfunction

  // run start
  // registered beside the coefficients, so that no select stands in front of
  // the multipliers
  logic [23:0] w_start;
  logic [23:0] xy_start;

  always_ff @(posedge clk) begin
    if (w_header[0]) begin
      w_start <= w_close_coef ? tk_data[1][23:0] : head[23:0];
    end
    if (xy_header[0]) begin
      xy_start <= xy_close_coef ? tk_data[XY_SUM-2][23:0] : tk_data[XY_SUM-3][23:0];
    end
  end

  // w products
  logic [31:0] w_coef_u;
  logic [31:0] w_coef_v;
  logic [47:0] w_offset;
  logic [23:0] w_low_first;
  logic [23:0] w_low_second;
  logic [23:0] w_low_third;
  logic [23:0] w_high;

  assign w_coef_u = w_close_coef ? active_b[6] : active_a[6];
  assign w_coef_v = w_close_coef ? active_b[7] : active_a[7];
  assign w_offset = w_close_offset ? offset(active_b[8], active_b[6], 0) : offset(active_a[8], active_a[6], 0);

  mbe_runmul u_w_sum (
    .clk       (clk),
    .load      (w_header),
    .coef_u    (w_coef_u),
    .coef_v    (w_coef_v),
    .u         (w_start[11:0]),
    .v         (w_start[23:12]),
    .offset    (w_offset),
    .low_first (w_low_first),
    .low_second(w_low_second),
    .low_third (w_low_third),
    .high      (w_high)
  );

  // x and y products
  logic [31:0] x_coef_u;
  logic [31:0] x_coef_v;
  logic [47:0] x_offset;
  logic [23:0] x_low_first;
  logic [23:0] x_low_second;
  logic [23:0] x_low_third;
  logic [23:0] x_high;
  logic [31:0] y_coef_u;
  logic [31:0] y_coef_v;
  logic [47:0] y_offset;
  logic [23:0] y_low_first;
  logic [23:0] y_low_second;
  logic [23:0] y_low_third;
  logic [23:0] y_high;

  assign x_coef_u = xy_close_coef ? active_b[0] : active_a[0];
  assign x_coef_v = xy_close_coef ? active_b[1] : active_a[1];
  assign x_offset = xy_close_offset ? offset(active_b[2], active_b[0], 8) : offset(active_a[2], active_a[0], 8);
  assign y_coef_u = xy_close_coef ? active_b[3] : active_a[3];
  assign y_coef_v = xy_close_coef ? active_b[4] : active_a[4];
  assign y_offset = xy_close_offset ? offset(active_b[5], active_b[3], 8) : offset(active_a[5], active_a[3], 8);

  mbe_runmul u_x_sum (
    .clk       (clk),
    .load      (xy_header),
    .coef_u    (x_coef_u),
    .coef_v    (x_coef_v),
    .u         (xy_start[11:0]),
    .v         (xy_start[23:12]),
    .offset    (x_offset),
    .low_first (x_low_first),
    .low_second(x_low_second),
    .low_third (x_low_third),
    .high      (x_high)
  );

  mbe_runmul u_y_sum (
    .clk       (clk),
    .load      (xy_header),
    .coef_u    (y_coef_u),
    .coef_v    (y_coef_v),
    .u         (xy_start[11:0]),
    .v         (xy_start[23:12]),
    .offset    (y_offset),
    .low_first (y_low_first),
    .low_second(y_low_second),
    .low_third (y_low_third),
    .high      (y_high)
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
  // the close transform loads and steps a stage after the open one, and the
  // accumulators take advance as an enable of their own
  logic        close_fail;
  logic [11:0] open_x;
  logic [11:0] open_y;
  logic [11:0] close_x;
  logic [11:0] close_y;

  mbe_xform u_open (
    .clk         (clk),
    .advance     (advance),
    .step_x      (active_a[0]),
    .step_y      (active_a[3]),
    .step_w      (active_a[6]),
    .wfloor      (active_wfloor),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .w_load      (open_run[W_SUM+1:W_SUM]),
    .w_step      (pixel[W_SUM+1:W_SUM]),
    .w_low_first (w_low_first),
    .w_low_second(w_low_second),
    .w_low_third (w_low_third),
    .w_high      (w_high),
    .w_fail      (open_fail),
    .xy_load     (open_run[XY_SUM+1:XY_SUM]),
    .xy_step     (pixel[XY_SUM+1:XY_SUM]),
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
    .w_load      (close_run[W_SUM+2:W_SUM+1]),
    .w_step      (close_pixel[W_SUM+2:W_SUM+1]),
    .w_low_first (w_low_first),
    .w_low_second(w_low_second),
    .w_low_third (w_low_third),
    .w_high      (w_high),
    .w_fail      (close_fail),
    .xy_load     (close_run[XY_SUM+2:XY_SUM+1]),
    .xy_step     (close_pixel[XY_SUM+2:XY_SUM+1]),
    .x_low_first (x_low_first),
    .x_low_second(x_low_second),
    .x_low_third (x_low_third),
    .x_high      (x_high),
    .y_low_first (y_low_first),
    .y_low_second(y_low_second),
    .y_low_third (y_low_third),
    .y_high      (y_high),
    .load        ({11{advance}} & live_close[LOCAL+1:W_FULL+1]),
    .local_x     (close_x),
    .local_y     (close_y)
  );

  // w floor test
  // the open test marks the pixel a stage ahead of the close test
  assign fail = tk_pix[W_FULL+1] & (tk_drop[W_FULL+1] | (tk_blur[W_FULL+1] & close_fail));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wfloor_error <= 1'b0;
    end else begin
      wfloor_error <= advance & tk_valid[W_FULL+1] & fail;
    end
  end

  // streak setup
  // the open point waits a stage for the close point; with blur off the close
  // point is the open point, so the streak is one sample
  logic [11:0] open_x_q;
  logic [11:0] open_y_q;

  always_ff @(posedge clk) begin
    if (advance && live[LOCAL+1]) begin
      open_x_q <= open_x;
      open_y_q <= open_y;
    end
  end

  mbe_streak u_streak (
    .clk      (clk),
    .load     ({7{advance}} & live[LAST:SETUP]),
    .open_x   (open_x_q),
    .open_y   (open_y_q),
    .close_x  (tk_blur[SETUP] ? close_x : open_x_q),
    .close_y  (tk_blur[SETUP] ? close_y : open_y_q),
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
