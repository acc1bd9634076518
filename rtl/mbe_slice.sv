module mbe_slice
  import mbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              slice_id,

  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic                    st_eot,
  input  logic [COORD_BITS-1:0]   st_x0,
  input  logic [COORD_BITS-1:0]   st_y0,
  input  logic                    st_major_y,
  input  logic                    st_neg,
  input  logic [STEP_BITS-1:0]    st_step,
  input  logic [COUNT_BITS-1:0]   st_n,
  input  logic [WEIGHT_BITS-1:0]  st_w,
  input  logic [PRODUCT_BITS-1:0] st_wy,
  input  logic [PRODUCT_BITS-1:0] st_wcb,
  input  logic [PRODUCT_BITS-1:0] st_wcr,

  output logic                    ro_valid,
  input  logic                    ro_ready,
  output logic [DATA_BITS-1:0]    ro_data,
  output logic                    ro_last,

  input  logic                    cfg_gate_off,

  output logic                    sts_busy,
  output logic                    sts_clearing,
  output logic                    sts_sat,

  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  typedef struct packed {
    logic                    eot;
    logic [COORD_BITS-1:0]   x0;
    logic [COORD_BITS-1:0]   y0;
    logic                    major_y;
    logic                    neg;
    logic [STEP_BITS-1:0]    step;
    logic [COUNT_BITS-1:0]   n;
    logic [WEIGHT_BITS-1:0]  w;
    logic [PRODUCT_BITS-1:0] wy;
    logic [PRODUCT_BITS-1:0] wcb;
    logic [PRODUCT_BITS-1:0] wcr;
  } streak_t;

  // reset stage
  logic rst_n_q;
  logic force_clock;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign force_clock = ~rst_n_q | cfg_gate_off;

  // input buffer
  streak_t    buffer_q [2];
  streak_t    incoming;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       push;
  logic       pop;
  logic       st_ready_q;
  logic [1:0] slice_id_q;

  // clear sweep
  logic       clearing_q;
  logic [6:0] clear_address_q;
  logic       clear_enable;
  logic       clear_done;

  // clocks
  logic slice_clk;
  logic slice_enable;
  logic readout_clk;
  logic readout_enable;

  // end of tile
  logic lane_buffer_q;
  logic readout_start_q;
  logic swap;
  logic swap_ready;

  // rasterizer to lanes
  logic                    rast_busy;
  logic [LANES-1:0]        lane_valid;
  logic [ENTRY_BITS-1:0]   lane_entry [LANES];
  logic [WEIGHT_BITS-1:0]  lane_w;
  logic [PRODUCT_BITS-1:0] lane_wy;
  logic [PRODUCT_BITS-1:0] lane_wcb;
  logic [PRODUCT_BITS-1:0] lane_wcr;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_saturated;

  // readout
  logic                    readout_scanning;
  logic                    readout_busy;
  logic [LANES-1:0]        readout_read_enable;
  logic [ENTRY_BITS-1:0]   readout_read_address;
  logic [4*SUM_BITS-1:0]   readout_read_data [LANES];
  logic [LANES-1:0]        readout_write_enable;
  logic [ENTRY_BITS-1:0]   readout_write_address;

  logic sat_q;

  // static, registered to keep it off the sample paths
  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  // input buffer, ready is registered
  // the head always sits in entry 0, so the rasterizer reads it without a mux
  assign push = st_valid & st_ready_q;
  assign count_next = count_q + 2'(push) - 2'(pop);

  assign incoming = '{
    eot:     st_eot,
    x0:      st_x0,
    y0:      st_y0,
    major_y: st_major_y,
    neg:     st_neg,
    step:    st_step,
    n:       st_n,
    w:       st_w,
    wy:      st_wy,
    wcb:     st_wcb,
    wcr:     st_wcr
  };

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count_q <= '0;
      st_ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      st_ready_q <= (count_next != 2'd2) & (~clearing_q | clear_done);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (push && count_q == 2'd1) begin
        buffer_q[0] <= incoming;
      end else begin
        buffer_q[0] <= buffer_q[1];
      end
    end else if (push && count_q == 2'd0) begin
      buffer_q[0] <= incoming;
    end
    if (push && count_q == (pop ? 2'd2 : 2'd1)) begin
      buffer_q[1] <= incoming;
    end
  end

  // clear sweep of both buffers after reset
  assign clear_enable = clearing_q & rst_n_q;
  assign clear_done = clear_enable & (clear_address_q == '1);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      clearing_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 1'b1;
      if (clear_done) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // slice clock gate
  assign slice_enable = force_clock | clearing_q | (count_q != '0) | rast_busy | (|lane_busy)
                      | readout_start_q | readout_busy;

  mbe_icg u_slice_icg (
    .clk_in     (clk),
    .enable     (slice_enable),
    .test_enable(scan_en),
    .clk_out    (slice_clk)
  );

  // buffer swap once the lanes are empty and the readout has let go of the other buffer
  assign swap_ready = ~(|lane_valid) & ~(|lane_busy) & ~readout_scanning & ~readout_start_q;

  always_ff @(posedge slice_clk) begin
    if (!rst_n_q) begin
      lane_buffer_q <= 1'b0;
      readout_start_q <= 1'b0;
    end else begin
      if (swap) begin
        lane_buffer_q <= ~lane_buffer_q;
      end
      readout_start_q <= swap;
    end
  end

  mbe_rast u_rast (
    .clk       (slice_clk),
    .rst_n     (rst_n_q),
    .slice_id  (slice_id_q),
    .in_valid  (count_q != '0),
    .in_take   (pop),
    .in_eot    (buffer_q[0].eot),
    .in_x0     (buffer_q[0].x0),
    .in_y0     (buffer_q[0].y0),
    .in_major_y(buffer_q[0].major_y),
    .in_neg    (buffer_q[0].neg),
    .in_step   (buffer_q[0].step),
    .in_n      (buffer_q[0].n),
    .in_w      (buffer_q[0].w),
    .in_wy     (buffer_q[0].wy),
    .in_wcb    (buffer_q[0].wcb),
    .in_wcr    (buffer_q[0].wcr),
    .swap_ready(swap_ready),
    .swap      (swap),
    .lane_valid(lane_valid),
    .lane_entry(lane_entry),
    .lane_w    (lane_w),
    .lane_wy   (lane_wy),
    .lane_wcb  (lane_wcb),
    .lane_wcr  (lane_wcr),
    .busy      (rast_busy)
  );

  // lanes and banks
  for (genvar b = 0; b < LANES; b++) begin : g_lane
    logic                  lane_clk;
    logic                  read_enable;
    logic [ENTRY_BITS-1:0] read_address;
    logic [4*SUM_BITS-1:0] read_data;
    logic                  write_enable;
    logic [ENTRY_BITS-1:0] write_address;
    logic [4*SUM_BITS-1:0] write_data;

    mbe_icg u_lane_icg (
      .clk_in     (slice_clk),
      .enable     (force_clock | lane_valid[b] | lane_busy[b]),
      .test_enable(scan_en),
      .clk_out    (lane_clk)
    );

    mbe_lane u_lane (
      .clk          (lane_clk),
      .rst_n        (rst_n_q),
      .in_valid     (lane_valid[b]),
      .in_entry     (lane_entry[b]),
      .in_w         (lane_w),
      .in_wy        (lane_wy),
      .in_wcb       (lane_wcb),
      .in_wcr       (lane_wcr),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .busy         (lane_busy[b]),
      .saturated    (lane_saturated[b])
    );

    mbe_bank u_bank (
      .clk                  (slice_clk),
      .lane_buffer          (lane_buffer_q),
      .clear_enable         (clear_enable),
      .clear_address        (clear_address_q),
      .lane_read_enable     (read_enable),
      .lane_read_address    (read_address),
      .lane_read_data       (read_data),
      .lane_write_enable    (write_enable),
      .lane_write_address   (write_address),
      .lane_write_data      (write_data),
      .readout_read_enable  (readout_read_enable[b]),
      .readout_read_address (readout_read_address),
      .readout_read_data    (readout_read_data[b]),
      .readout_write_enable (readout_write_enable[b]),
      .readout_write_address(readout_write_address)
    );
  end

  // readout
  assign readout_enable = force_clock | readout_start_q | readout_busy;

  mbe_icg u_readout_icg (
    .clk_in     (slice_clk),
    .enable     (readout_enable),
    .test_enable(scan_en),
    .clk_out    (readout_clk)
  );

  mbe_readout u_readout (
    .clk          (readout_clk),
    .rst_n        (rst_n_q),
    .start        (readout_start_q),
    .scanning     (readout_scanning),
    .busy         (readout_busy),
    .read_enable  (readout_read_enable),
    .read_address (readout_read_address),
    .read_data    (readout_read_data),
    .write_enable (readout_write_enable),
    .write_address(readout_write_address),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .ro_data      (ro_data),
    .ro_last      (ro_last)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sat_q <= 1'b0;
    end else begin
      sat_q <= |lane_saturated;
    end
  end

  assign st_ready = st_ready_q;
  assign sts_busy = (count_q != '0) | rast_busy | (|lane_busy) | readout_start_q | readout_busy | sat_q;
  assign sts_clearing = clearing_q;
  assign sts_sat = sat_q;

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
