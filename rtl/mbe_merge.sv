module mbe_merge
  import mbe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SLICES-1:0]                 ro_valid,
  output logic [SLICES-1:0]                 ro_ready,
  input  logic [SLICES-1:0][DATA_BITS-1:0]  ro_data,
  input  logic [SLICES-1:0]                 ro_last,
  output logic [DATA_BITS-1:0]              m_axis_tdata,
  output logic                              m_axis_tuser,
  output logic                              m_axis_tlast,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic                              tile_done,
  output logic                              busy
);

  localparam int QUEUE_BITS = DATA_BITS + 1;
  localparam int TURN_BITS = $clog2(SLICES);
  localparam int PIXEL_BITS = $clog2(TILE_PIXELS);
  localparam int OUT_BITS = DATA_BITS + 2;

  logic [SLICES-1:0][QUEUE_BITS-1:0] first;
  logic [SLICES-1:0][QUEUE_BITS-1:0] second;
  logic [SLICES-1:0][1:0]            count;
  logic [SLICES-1:0]                 push;
  logic [SLICES-1:0]                 pop;

  logic [TURN_BITS-1:0]              turn;
  logic [PIXEL_BITS-1:0]             pixel;
  logic                              up_valid;
  logic [QUEUE_BITS-1:0]             up_entry;
  logic [OUT_BITS-1:0]               up_beat;
  logic                              fire;

  logic                              spare_valid;
  logic [OUT_BITS-1:0]               spare_beat;
  logic                              out_load;

  // check qualifier
  // It starts at 0 by its initializer, not a reset, and rises one edge after
  // the reset has been seen at three edges in a row. The slices' reset stage
  // and gates take that long to reach every slice flop, and a shorter pulse
  // from a random start state resets the merge but leaves the readout random.
  logic [1:0]                        reset_edges = 2'd0;
  logic                              checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    checks_on <= checks_on | (reset_edges == 2'd3);
  end

  // slice queues
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    logic [1:0] count_next;

    assign push[slice] = ro_valid[slice] & ro_ready[slice];
    assign pop[slice] = fire & (turn == TURN_BITS'(slice));
    assign count_next = count[slice] + {1'b0, push[slice]} - {1'b0, pop[slice]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[slice] <= 2'd0;
        ro_ready[slice] <= 1'b0;
      end else begin
        count[slice] <= count_next;
        ro_ready[slice] <= (count_next <= 2'd1);
      end
    end

    always_ff @(posedge clk) begin
      if (pop[slice]) begin
        first[slice] <= (count[slice] == 2'd2) ? second[slice] : {ro_last[slice], ro_data[slice]};
      end else if (push[slice] && count[slice] == 2'd0) begin
        first[slice] <= {ro_last[slice], ro_data[slice]};
      end
    end

    always_ff @(posedge clk) begin
      if (push[slice] && (count[slice] - {1'b0, pop[slice]}) == 2'd1) begin
        second[slice] <= {ro_last[slice], ro_data[slice]};
      end
    end

    a_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) count[slice] <= 2'd2);
  end

  // raster order
  assign up_valid = (count[turn] != 2'd0);
  assign up_entry = first[turn];
  assign up_beat = {pixel == '0, pixel == '1, up_entry[DATA_BITS-1:0]};
  assign fire = up_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      pixel <= '0;
    end else if (fire) begin
      turn <= turn + TURN_BITS'(1);
      pixel <= pixel + PIXEL_BITS'(1);
    end
  end

  // output skid, so that m_axis_tready only steers the port registers
  assign out_load = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= spare_valid | fire;
      spare_valid <= 1'b0;
    end else if (fire) begin
      spare_valid <= 1'b1;
    end
  end

  // the tile markers are reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (out_load && spare_valid) begin
      {m_axis_tuser, m_axis_tlast} <= spare_beat[DATA_BITS+1:DATA_BITS];
    end else if (out_load && fire) begin
      {m_axis_tuser, m_axis_tlast} <= up_beat[DATA_BITS+1:DATA_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && spare_valid) begin
      m_axis_tdata <= spare_beat[DATA_BITS-1:0];
    end else if (out_load && fire) begin
      m_axis_tdata <= up_beat[DATA_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !out_load) begin
      spare_beat <= up_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  // tile_done is counted on the ungated clock, so it keeps the gate open
  assign busy = (|count) | m_axis_tvalid | spare_valid | tile_done;

  a_slice_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !fire || (up_entry[DATA_BITS] == (pixel >= PIXEL_BITS'(TILE_PIXELS - SLICES))));

endmodule
