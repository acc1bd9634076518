module lovat_mbe
  import mbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 axil_clk,
  input  logic                 rst_n,
  input  logic                 axil_rst_n,

  input  logic [DATA_BITS-1:0] s_axis_tdata,
  input  logic                 s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  output logic [DATA_BITS-1:0] m_axis_tdata,
  output logic                 m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  input  logic [7:0]           s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [7:0]           s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic                 irq,

  input  logic                 scan_en,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out
);

  // resets
  logic                          core_rst_n;
  logic [SLICES-1:0]             slice_rst_n;
  logic                          reg_rst_n;
  logic                          axil_side_rst_n;
  logic                          reset_tail_n;

  // register file
  logic                          ctrl_enable;
  logic                          ctrl_gate_off;
  logic [COEF_BITS-1:0]          p_a [0:8];
  logic [COEF_BITS-1:0]          p_b [0:8];
  logic                          p_blur;
  logic [COEF_BITS-1:0]          p_wfloor;
  logic                          commit_req_toggle;
  logic                          commit_ack_toggle;

  // status and flags on clk
  logic                          enable_q;
  logic                          gate_off_q;
  logic                          clearing_q;
  logic                          busy_q;
  logic                          map_idle_q;
  logic                          blur_active_q;
  logic                          set_wfloor_q;
  logic                          set_sat_q;
  logic                          set_stream_q;

  // engine clock
  logic                          engine_clk;
  logic                          engine_on;
  logic                          engine_enable;

  // source path
  logic                          input_enable;
  logic                          beat_valid;
  logic                          beat_ready;
  logic [BEAT_BITS-1:0]          beat;
  logic                          stream_error;
  logic                          input_busy;
  logic                          fifo_valid;
  logic                          fifo_ready;
  logic [BEAT_BITS-1:0]          fifo_beat;
  logic                          fifo_empty;

  // mapper to broadcast
  logic                          active_blur;
  logic                          wfloor_error;
  logic                          mapper_busy;
  logic                          st_valid;
  logic                          st_ready;
  logic                          st_eot;
  logic [COORD_BITS-1:0]         st_x0;
  logic [COORD_BITS-1:0]         st_y0;
  logic                          st_major_y;
  logic                          st_neg;
  logic [STEP_BITS-1:0]          st_step;
  logic [COUNT_BITS-1:0]         st_n;
  logic [WEIGHT_BITS-1:0]        st_w;
  logic [PRODUCT_BITS-1:0]       st_wy;
  logic [PRODUCT_BITS-1:0]       st_wcb;
  logic [PRODUCT_BITS-1:0]       st_wcr;

  // broadcast to slices
  logic                          bcast_busy;
  logic [SLICES-1:0]             slice_valid;
  logic [SLICES-1:0]             slice_ready;
  logic [SLICES-1:0]             slice_eot;
  logic [SLICES-1:0][COORD_BITS-1:0]   slice_x0;
  logic [SLICES-1:0][COORD_BITS-1:0]   slice_y0;
  logic [SLICES-1:0]             slice_major_y;
  logic [SLICES-1:0]             slice_neg;
  logic [SLICES-1:0][STEP_BITS-1:0]    slice_step;
  logic [SLICES-1:0][COUNT_BITS-1:0]   slice_n;
  logic [SLICES-1:0][WEIGHT_BITS-1:0]  slice_w;
  logic [SLICES-1:0][PRODUCT_BITS-1:0] slice_wy;
  logic [SLICES-1:0][PRODUCT_BITS-1:0] slice_wcb;
  logic [SLICES-1:0][PRODUCT_BITS-1:0] slice_wcr;

  // slices to merge
  logic [SLICES-1:0]             ro_valid;
  logic [SLICES-1:0]             ro_ready;
  logic [SLICES-1:0][DATA_BITS-1:0] ro_data;
  logic [SLICES-1:0]             ro_last;
  logic [SLICES-1:0]             sts_busy;
  logic [SLICES-1:0]             sts_clearing;
  logic [SLICES-1:0]             sts_sat;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;
  logic                          tile_done;
  logic                          merge_busy;

  // reset tree
  mbe_rst u_rst (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .rst_n           (rst_n),
    .axil_rst_n      (axil_rst_n),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .reg_rst_n       (reg_rst_n),
    .axil_side_rst_n (axil_side_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_tail_n <= core_rst_n;
  end

  // register file
  mbe_regs u_regs (
    .clk               (clk),
    .axil_clk          (axil_clk),
    .rst_n             (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .axil_rst_n_sync   (axil_side_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .ctrl_enable       (ctrl_enable),
    .ctrl_gate_off     (ctrl_gate_off),
    .p_a               (p_a),
    .p_b               (p_b),
    .p_blur            (p_blur),
    .p_wfloor          (p_wfloor),
    .commit_req_toggle (commit_req_toggle),
    .commit_ack_toggle (commit_ack_toggle),
    .busy              (busy_q),
    .clearing          (clearing_q),
    .map_idle          (map_idle_q),
    .blur_active       (blur_active_q),
    .tile_done         (tile_done),
    .set_wfloor        (set_wfloor_q),
    .set_sat           (set_sat_q),
    .set_stream        (set_stream_q)
  );

  // control into clk
  always_ff @(posedge clk) begin
    enable_q <= ctrl_enable;
    gate_off_q <= ctrl_gate_off;
  end

  // status and error sets
  always_ff @(posedge clk) begin
    clearing_q <= ~core_rst_n | ~reset_tail_n | (|sts_clearing);
    busy_q <= input_busy | ~fifo_empty | mapper_busy | bcast_busy | merge_busy | (|sts_busy);
    map_idle_q <= ~input_busy & fifo_empty & ~mapper_busy;
    blur_active_q <= active_blur;
    set_wfloor_q <= wfloor_error;
    set_sat_q <= |sts_sat;
    set_stream_q <= stream_error;
  end

  // engine clock gate, held open through reset and by GATE_OFF
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine_on <= 1'b1;
    end else begin
      engine_on <= ~reset_tail_n | gate_off_q | ~fifo_empty | mapper_busy | bcast_busy | merge_busy | (|sts_busy) | (|sts_clearing);
    end
  end

  // the gate opens in the first cycle of either reset, so that the registers behind
  // it are reset at the same edge as those on the free-running clock; the mapper's
  // commit acknowledge is under the register-file reset
  assign engine_enable = engine_on | ~core_rst_n | ~reg_rst_n;

  mbe_icg u_engine_icg (
    .clk_in      (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .clk_out     (engine_clk)
  );

  // source stream
  assign input_enable = enable_q & ~clearing_q;

  mbe_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (input_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat          (beat),
    .stream_error  (stream_error),
    .busy          (input_busy)
  );

  mbe_fifo u_fifo (
    .clk       (clk),
    .read_clk  (engine_clk),
    .rst_n     (core_rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_beat   (beat),
    .out_valid (fifo_valid),
    .out_ready (fifo_ready),
    .out_beat  (fifo_beat),
    .empty     (fifo_empty),
    .scan_en   (scan_en)
  );

  // mapper
  mbe_mapper u_mapper (
    .clk               (engine_clk),
    .rst_n             (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .in_valid          (fifo_valid),
    .in_ready          (fifo_ready),
    .in_beat           (fifo_beat),
    .p_a               (p_a),
    .p_b               (p_b),
    .p_blur            (p_blur),
    .p_wfloor          (p_wfloor),
    .commit_req_toggle (commit_req_toggle),
    .commit_ack_toggle (commit_ack_toggle),
    .active_blur       (active_blur),
    .wfloor_error      (wfloor_error),
    .busy              (mapper_busy),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_eot            (st_eot),
    .st_x0             (st_x0),
    .st_y0             (st_y0),
    .st_major_y        (st_major_y),
    .st_neg            (st_neg),
    .st_step           (st_step),
    .st_n              (st_n),
    .st_w              (st_w),
    .st_wy             (st_wy),
    .st_wcb            (st_wcb),
    .st_wcr            (st_wcr)
  );

  // broadcast
  mbe_bcast u_bcast (
    .clk         (engine_clk),
    .rst_n       (core_rst_n),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_eot      (st_eot),
    .st_x0       (st_x0),
    .st_y0       (st_y0),
    .st_major_y  (st_major_y),
    .st_neg      (st_neg),
    .st_step     (st_step),
    .st_n        (st_n),
    .st_w        (st_w),
    .st_wy       (st_wy),
    .st_wcb      (st_wcb),
    .st_wcr      (st_wcr),
    .out_valid   (slice_valid),
    .out_ready   (slice_ready),
    .out_eot     (slice_eot),
    .out_x0      (slice_x0),
    .out_y0      (slice_y0),
    .out_major_y (slice_major_y),
    .out_neg     (slice_neg),
    .out_step    (slice_step),
    .out_n       (slice_n),
    .out_w       (slice_w),
    .out_wy      (slice_wy),
    .out_wcb     (slice_wcb),
    .out_wcr     (slice_wcr),
    .busy        (bcast_busy)
  );

  // slices
  mbe_slice u_slice0 (
    .clk          (engine_clk),
    .rst_n        (slice_rst_n[0]),
    .slice_id     (2'd0),
    .st_valid     (slice_valid[0]),
    .st_ready     (slice_ready[0]),
    .st_eot       (slice_eot[0]),
    .st_x0        (slice_x0[0]),
    .st_y0        (slice_y0[0]),
    .st_major_y   (slice_major_y[0]),
    .st_neg       (slice_neg[0]),
    .st_step      (slice_step[0]),
    .st_n         (slice_n[0]),
    .st_w         (slice_w[0]),
    .st_wy        (slice_wy[0]),
    .st_wcb       (slice_wcb[0]),
    .st_wcr       (slice_wcr[0]),
    .ro_valid     (ro_valid[0]),
    .ro_ready     (ro_ready[0]),
    .ro_data      (ro_data[0]),
    .ro_last      (ro_last[0]),
    .cfg_gate_off (gate_off_q),
    .sts_busy     (sts_busy[0]),
    .sts_clearing (sts_clearing[0]),
    .sts_sat      (sts_sat[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[0])
  );

  mbe_slice u_slice1 (
    .clk          (engine_clk),
    .rst_n        (slice_rst_n[1]),
    .slice_id     (2'd1),
    .st_valid     (slice_valid[1]),
    .st_ready     (slice_ready[1]),
    .st_eot       (slice_eot[1]),
    .st_x0        (slice_x0[1]),
    .st_y0        (slice_y0[1]),
    .st_major_y   (slice_major_y[1]),
    .st_neg       (slice_neg[1]),
    .st_step      (slice_step[1]),
    .st_n         (slice_n[1]),
    .st_w         (slice_w[1]),
    .st_wy        (slice_wy[1]),
    .st_wcb       (slice_wcb[1]),
    .st_wcr       (slice_wcr[1]),
    .ro_valid     (ro_valid[1]),
    .ro_ready     (ro_ready[1]),
    .ro_data      (ro_data[1]),
    .ro_last      (ro_last[1]),
    .cfg_gate_off (gate_off_q),
    .sts_busy     (sts_busy[1]),
    .sts_clearing (sts_clearing[1]),
    .sts_sat      (sts_sat[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[1])
  );

  mbe_slice u_slice2 (
    .clk          (engine_clk),
    .rst_n        (slice_rst_n[2]),
    .slice_id     (2'd2),
    .st_valid     (slice_valid[2]),
    .st_ready     (slice_ready[2]),
    .st_eot       (slice_eot[2]),
    .st_x0        (slice_x0[2]),
    .st_y0        (slice_y0[2]),
    .st_major_y   (slice_major_y[2]),
    .st_neg       (slice_neg[2]),
    .st_step      (slice_step[2]),
    .st_n         (slice_n[2]),
    .st_w         (slice_w[2]),
    .st_wy        (slice_wy[2]),
    .st_wcb       (slice_wcb[2]),
    .st_wcr       (slice_wcr[2]),
    .ro_valid     (ro_valid[2]),
    .ro_ready     (ro_ready[2]),
    .ro_data      (ro_data[2]),
    .ro_last      (ro_last[2]),
    .cfg_gate_off (gate_off_q),
    .sts_busy     (sts_busy[2]),
    .sts_clearing (sts_clearing[2]),
    .sts_sat      (sts_sat[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[2])
  );

  mbe_slice u_slice3 (
    .clk          (engine_clk),
    .rst_n        (slice_rst_n[3]),
    .slice_id     (2'd3),
    .st_valid     (slice_valid[3]),
    .st_ready     (slice_ready[3]),
    .st_eot       (slice_eot[3]),
    .st_x0        (slice_x0[3]),
    .st_y0        (slice_y0[3]),
    .st_major_y   (slice_major_y[3]),
    .st_neg       (slice_neg[3]),
    .st_step      (slice_step[3]),
    .st_n         (slice_n[3]),
    .st_w         (slice_w[3]),
    .st_wy        (slice_wy[3]),
    .st_wcb       (slice_wcb[3]),
    .st_wcr       (slice_wcr[3]),
    .ro_valid     (ro_valid[3]),
    .ro_ready     (ro_ready[3]),
    .ro_data      (ro_data[3]),
    .ro_last      (ro_last[3]),
    .cfg_gate_off (gate_off_q),
    .sts_busy     (sts_busy[3]),
    .sts_clearing (sts_clearing[3]),
    .sts_sat      (sts_sat[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[3])
  );

  // merge
  mbe_merge u_merge (
    .clk           (engine_clk),
    .rst_n         (core_rst_n),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .ro_data       (ro_data),
    .ro_last       (ro_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tile_done     (tile_done),
    .busy          (merge_busy)
  );

  // the top's own chains are stitched in the layout, so their outputs stand
  // as constants here and scan_in[35:32] has no load yet
  assign scan_out = {{TOP_CHAINS{1'b0}}, slice_scan_out};

endmodule
