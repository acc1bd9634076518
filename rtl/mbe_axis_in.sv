module mbe_axis_in
  import mbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic [DATA_BITS-1:0] s_axis_tdata,
  input  logic                 s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [BEAT_BITS-1:0] beat,
  output logic                 stream_error,
  output logic                 busy
);

  logic [BEAT_BITS-1:0] entry [2];
  logic [1:0]           count;
  logic                 write_slot;
  logic                 read_slot;
  logic                 take;

  logic [BEAT_BITS-1:0] head;
  logic                 head_valid;
  logic                 head_last;
  logic                 head_is_tile;
  logic                 head_is_run;
  logic                 head_is_pixel;

  logic                 synced;
  logic                 tile_open;
  logic                 run_open;

  logic                 pass;
  logic                 close_only;
  logic                 error;
  logic                 emit;
  logic                 out_free;
  logic                 pop;
  logic [1:0]           count_next;
  logic [1:0]           count_bound;

  // port queue
  assign take = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_slot] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  // header decode
  assign head = entry[read_slot];
  assign head_valid = (count != 2'd0);
  assign head_last = head[BEAT_BITS-1];
  assign head_is_tile = head[DATA_BITS] & (head[DATA_BITS-1 -: 2] == HDR_TILE);
  assign head_is_run = head[DATA_BITS] & (head[DATA_BITS-1 -: 2] == HDR_RUN);
  assign head_is_pixel = ~head[DATA_BITS];

  // beat check
  always_comb begin
    pass = 1'b0;
    close_only = 1'b0;
    error = 1'b0;
    if (!tile_open) begin
      pass = head_is_tile;
      error = ~head_is_tile & synced;
    end else if (head_is_run || (head_is_pixel && run_open)) begin
      pass = 1'b1;
    end else begin
      close_only = head_last;
      error = 1'b1;
    end
  end

  // a rejected beat that carries tlast still ends the open tile, so it is
  // replaced by an empty run header with last set to close the tile downstream
  assign emit = pass | close_only;
  assign out_free = ~beat_valid | beat_ready;
  assign pop = head_valid & (out_free | ~emit);

  always_ff @(posedge clk) begin
    if (pop && pass) begin
      beat <= head;
    end else if (pop && close_only) begin
      beat <= {1'b1, 1'b1, HDR_RUN, {(DATA_BITS - 2){1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (pop && emit) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // tile and run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      tile_open <= 1'b0;
      run_open <= 1'b0;
    end else if (pop) begin
      if (!tile_open) begin
        synced <= synced | head_is_tile;
        tile_open <= head_is_tile & ~head_last;
        run_open <= 1'b0;
      end else if (head_last) begin
        tile_open <= 1'b0;
        run_open <= 1'b0;
      end else if (head_is_run) begin
        run_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= pop & error;
    end
  end

  // occupancy and ready
  // ready counts a beat as taken whenever ready is high, so that the
  // source's valid has no path to it
  assign count_next = count + {1'b0, take} - {1'b0, pop};
  assign count_bound = count + {1'b0, s_axis_tready} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      count <= count_next;
      write_slot <= write_slot ^ take;
      read_slot <= read_slot ^ pop;
      s_axis_tready <= enable & (count_bound <= 2'd1);
    end
  end

  assign busy = head_valid | beat_valid;

endmodule
