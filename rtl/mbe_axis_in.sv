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
  logic [1:0]           entry_tile_open;
  logic [1:0]           entry_run_open;
  logic [1:0]           count;
  logic                 write_slot;
  logic                 read_slot;
  logic                 take;
  logic                 taken;

  logic [BEAT_BITS-1:0] newest;
  logic                 newest_last;
  logic                 newest_is_tile;
  logic                 newest_is_run;
  logic [2:0]           newest_rule;

  logic                 synced;
  logic                 tile_open;
  logic                 run_open;
  logic                 synced_next;
  logic                 tile_open_next;
  logic                 run_open_next;

  logic [BEAT_BITS-1:0] head;
  logic                 head_valid;
  logic [2:0]           head_rule;
  logic                 pass;
  logic                 close_only;
  logic                 emit;
  logic                 out_free;
  logic                 pop;
  logic [1:0]           count_next;
  logic [1:0]           count_bound;

  // beat rules
  // {pass, close_only, error} of a beat under the tile and run state in force for it
  function automatic logic [2:0] beat_rule(input logic [BEAT_BITS-1:0] value, input logic open_tile,
                                           input logic open_run, input logic tile_seen);
    logic is_tile;
    logic is_run;
    logic is_pixel;
    is_tile = value[DATA_BITS] & (value[DATA_BITS-1 -: 2] == HDR_TILE);
    is_run = value[DATA_BITS] & (value[DATA_BITS-1 -: 2] == HDR_RUN);
    is_pixel = ~value[DATA_BITS];
    if (!open_tile) begin
      beat_rule = {is_tile, 1'b0, ~is_tile & tile_seen};
    end else if (is_run || (is_pixel && open_run)) begin
      beat_rule = 3'b100;
    end else begin
      beat_rule = {1'b0, value[BEAT_BITS-1], 1'b1};
    end
  endfunction

  // port queue
  assign take = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_slot] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  // beat check
  // every beat is checked in the cycle after it is taken, in arrival order and
  // whatever waits ahead of it, and the tile and run state advance there
  assign newest = entry[~write_slot];
  assign newest_last = newest[BEAT_BITS-1];
  assign newest_is_tile = newest[DATA_BITS] & (newest[DATA_BITS-1 -: 2] == HDR_TILE);
  assign newest_is_run = newest[DATA_BITS] & (newest[DATA_BITS-1 -: 2] == HDR_RUN);
  assign newest_rule = beat_rule(newest, tile_open, run_open, synced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= taken & newest_rule[0];
    end
  end

  // tile and run state
  always_comb begin
    synced_next = synced;
    tile_open_next = tile_open;
    run_open_next = run_open;
    if (taken && !tile_open) begin
      synced_next = synced | newest_is_tile;
      tile_open_next = newest_is_tile & ~newest_last;
      run_open_next = 1'b0;
    end else if (taken && newest_last) begin
      tile_open_next = 1'b0;
      run_open_next = 1'b0;
    end else if (taken && newest_is_run) begin
      run_open_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      tile_open <= 1'b0;
      run_open <= 1'b0;
    end else begin
      synced <= synced_next;
      tile_open <= tile_open_next;
      run_open <= run_open_next;
    end
  end

  // the state in force for a beat is kept beside it, so that its verdict at the
  // head is the one that its check gave, while the pop path stays as short as a
  // check at the head
  always_ff @(posedge clk) begin
    if (take) begin
      entry_tile_open[write_slot] <= tile_open_next;
      entry_run_open[write_slot] <= run_open_next;
    end
  end

  // queue head
  assign head = entry[read_slot];
  assign head_valid = (count != 2'd0);
  assign head_rule = beat_rule(head, entry_tile_open[read_slot], entry_run_open[read_slot], synced);
  assign pass = head_rule[2];
  assign close_only = head_rule[1];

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

  // checks
  // The qualifier starts at 0 by its initializer, not a reset, and rises one
  // edge after the first reset edge, since from a random start state the values
  // sampled at that edge are still random.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) count <= 2'd2);

endmodule
