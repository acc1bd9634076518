module mbe_rast
  import mbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              slice_id,

  input  logic                    in_valid,
  output logic                    in_take,
  input  logic                    in_eot,
  input  logic [COORD_BITS-1:0]   in_x0,
  input  logic [COORD_BITS-1:0]   in_y0,
  input  logic                    in_major_y,
  input  logic                    in_neg,
  input  logic [STEP_BITS-1:0]    in_step,
  input  logic [COUNT_BITS-1:0]   in_n,
  input  logic [WEIGHT_BITS-1:0]  in_w,
  input  logic [PRODUCT_BITS-1:0] in_wy,
  input  logic [PRODUCT_BITS-1:0] in_wcb,
  input  logic [PRODUCT_BITS-1:0] in_wcr,

  input  logic                    swap_ready,
  output logic                    swap,

  output logic [LANES-1:0]        lane_valid,
  output logic [ENTRY_BITS-1:0]   lane_entry [LANES],
  output logic [WEIGHT_BITS-1:0]  lane_w,
  output logic [PRODUCT_BITS-1:0] lane_wy,
  output logic [PRODUCT_BITS-1:0] lane_wcb,
  output logic [PRODUCT_BITS-1:0] lane_wcr,

  output logic                    busy
);

  localparam int MINOR_BITS = COORD_BITS + 9;
  localparam int POINT_BITS = COORD_BITS + 1;
  localparam int VALUE_BITS = WEIGHT_BITS + 3 * PRODUCT_BITS;

  typedef logic signed [MINOR_BITS-1:0] minor_t;
  typedef logic signed [POINT_BITS-1:0] point_t;

  // pairwise tree of (any, two or more)
  function automatic logic two_or_more(logic [CHUNK-1:0] mask);
    logic [CHUNK-1:0] any;
    logic [CHUNK-1:0] two;
    any = mask;
    two = '0;
    for (int width = CHUNK / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        two[k] = two[2*k] | two[2*k+1] | (any[2*k] & any[2*k+1]);
        any[k] = any[2*k] | any[2*k+1];
      end
    end
    return two[0];
  endfunction

  logic advance;
  logic hold;

  // chunk stage
  logic                   chunk_valid_q;
  logic                   chunk_eot_q;
  logic                   chunk_major_y_q;
  logic                   chunk_neg_q;
  minor_t                 minor_base_q;
  point_t                 major_base_q;
  logic [COUNT_BITS-1:0]  remaining_q;
  minor_t                 step_q;
  minor_t                 step3_q;
  logic [VALUE_BITS-1:0]  chunk_values_q;
  logic                   chunk_last;
  logic                   load;

  logic signed [COORD_BITS-1:0] in_minor;
  logic signed [COORD_BITS-1:0] in_major;
  minor_t                       in_step_wide;

  // sample stage
  point_t                sample_x [CHUNK];
  point_t                sample_y [CHUNK];
  logic [CHUNK-1:0]      sample_live;
  logic                  sample_valid_q;
  logic                  sample_eot_q;
  point_t                sample_x_q [CHUNK];
  point_t                sample_y_q [CHUNK];
  logic [CHUNK-1:0]      sample_live_q;
  logic [VALUE_BITS-1:0] sample_values_q;
  logic                  sample_load;

  // bank map of the samples
  logic [CHUNK-1:0]      sample_owned;
  logic [CHUNK-1:0]      sample_mask [LANES];
  logic [ENTRY_BITS-1:0] sample_entry [CHUNK];
  logic [LANES-1:0]      sample_crowded;

  // schedule stage
  logic                  sched_valid_q;
  logic                  sched_eot_q;
  logic                  sched_more_q;
  logic [CHUNK-1:0]      sched_mask_q [LANES];
  logic [ENTRY_BITS-1:0] sched_entry_q [CHUNK];
  logic [VALUE_BITS-1:0] sched_values_q;

  logic [CHUNK-1:0]      below [LANES];
  logic [CHUNK-1:0]      pick [LANES];
  logic [ENTRY_BITS-1:0] pick_entry [LANES];
  logic [LANES-1:0]      pending;
  logic [LANES-1:0]      crowded;

  // issue registers, stage L0 of the lanes
  logic [LANES-1:0]      lane_valid_q;
  logic [ENTRY_BITS-1:0] lane_entry_q [LANES];
  logic [VALUE_BITS-1:0] lane_values_q;

  logic swap_ready_q;

  // stall
  assign swap = sched_valid_q & sched_eot_q & swap_ready_q;
  assign hold = sched_valid_q & (sched_more_q | (sched_eot_q & ~swap_ready_q));
  assign advance = ~hold;

  assign chunk_last = chunk_eot_q | (remaining_q <= COUNT_BITS'(CHUNK));
  assign load = advance & (~chunk_valid_q | chunk_last);
  assign in_take = load & in_valid;

  // streak load
  assign in_minor = in_major_y ? in_x0 : in_y0;
  assign in_major = in_major_y ? in_y0 : in_x0;
  assign in_step_wide = MINOR_BITS'($signed(in_step));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid_q <= 1'b0;
    end else if (load) begin
      chunk_valid_q <= in_valid;
    end
  end

  // fields load only with a streak, so an empty stage keeps its clock gates shut
  // n0 * 256 + 128 is a concatenation
  always_ff @(posedge clk) begin
    if (load && in_valid) begin
      chunk_eot_q <= in_eot;
      chunk_major_y_q <= in_major_y;
      chunk_neg_q <= in_neg;
      minor_base_q <= MINOR_BITS'($signed({in_minor, 8'h80}));
      major_base_q <= POINT_BITS'(in_major);
      remaining_q <= in_n;
      step_q <= in_step_wide;
      step3_q <= in_step_wide + (in_step_wide <<< 1);
      chunk_values_q <= {in_wcr, in_wcb, in_wy, in_w};
    end else if (advance && !load) begin
      minor_base_q <= minor_base_q + (step_q <<< 4);
      major_base_q <= chunk_neg_q ? major_base_q - POINT_BITS'(CHUNK) : major_base_q + POINT_BITS'(CHUNK);
      remaining_q <= remaining_q - COUNT_BITS'(CHUNK);
    end
  end

  // sample positions
  for (genvar j = 0; j < CHUNK; j++) begin : g_position
    // the fraction bits only feed the carry
    /* verilator lint_off UNUSEDSIGNAL */
    minor_t minor_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    point_t minor;
    point_t major;

    // j * step from step and 3 * step in at most one more add
    always_comb begin
      case (j)
        0:  minor_sum = minor_base_q;
        1:  minor_sum = minor_base_q + step_q;
        2:  minor_sum = minor_base_q + (step_q <<< 1);
        3:  minor_sum = minor_base_q + step3_q;
        4:  minor_sum = minor_base_q + (step_q <<< 2);
        5:  minor_sum = minor_base_q + (step_q <<< 2) + step_q;
        6:  minor_sum = minor_base_q + (step3_q <<< 1);
        7:  minor_sum = minor_base_q + (step_q <<< 3) - step_q;
        8:  minor_sum = minor_base_q + (step_q <<< 3);
        9:  minor_sum = minor_base_q + (step_q <<< 3) + step_q;
        10: minor_sum = minor_base_q + (step_q <<< 3) + (step_q <<< 1);
        11: minor_sum = minor_base_q + (step_q <<< 3) + step3_q;
        12: minor_sum = minor_base_q + (step3_q <<< 2);
        13: minor_sum = minor_base_q + (step_q <<< 4) - step3_q;
        14: minor_sum = minor_base_q + (step_q <<< 4) - (step_q <<< 1);
        default: minor_sum = minor_base_q + (step_q <<< 4) - step_q;
      endcase
    end

    assign minor = minor_sum[MINOR_BITS-1:8];
    assign major = major_base_q + (chunk_neg_q ? -POINT_BITS'(j) : POINT_BITS'(j));

    assign sample_x[j] = chunk_major_y_q ? minor : major;
    assign sample_y[j] = chunk_major_y_q ? major : minor;
    assign sample_live[j] = remaining_q > COUNT_BITS'(j);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_eot_q <= 1'b0;
      sample_live_q <= '0;
    end else if (advance && (chunk_valid_q || sample_valid_q)) begin
      sample_valid_q <= chunk_valid_q;
      sample_eot_q <= chunk_valid_q & chunk_eot_q;
      sample_live_q <= sample_live & {CHUNK{chunk_valid_q & ~chunk_eot_q}};
    end
  end

  // positions load only for the samples below N
  assign sample_load = advance & chunk_valid_q & ~chunk_eot_q;

  for (genvar j = 0; j < CHUNK; j++) begin : g_sample_load
    always_ff @(posedge clk) begin
      if (sample_load && sample_live[j]) begin
        sample_x_q[j] <= sample_x[j];
        sample_y_q[j] <= sample_y[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_values_q <= chunk_values_q;
    end
  end

  // clip, slice columns, bank and entry
  for (genvar j = 0; j < CHUNK; j++) begin : g_sample
    point_t               x;
    point_t               y;
    logic                 in_tile;
    logic                 owned;
    logic [3:0]           column;
    logic [4:0]           row;
    logic [BANK_BITS-1:0] bank;

    assign x = sample_x_q[j];
    assign y = sample_y_q[j];
    assign in_tile = (x[POINT_BITS-1:6] == '0) & (y[POINT_BITS-1:5] == '0);
    assign owned = (x[1:0] == slice_id);
    assign column = x[5:2];
    assign row = y[4:0];

    assign bank = BANK_BITS'((int'(column) + int'(row)) % LANES);
    assign sample_entry[j] = ENTRY_BITS'((COLUMNS / LANES) * int'(row) + int'(column) / LANES);

    assign sample_owned[j] = sample_live_q[j] & in_tile & owned;

    for (genvar b = 0; b < LANES; b++) begin : g_bank
      assign sample_mask[b][j] = sample_owned[j] & (int'(bank) == b);
    end
  end

  // a bank with two or more samples holds the chunk for another cycle
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      sample_crowded[b] = two_or_more(sample_mask[b]);
    end
  end

  // schedule stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_valid_q <= 1'b0;
      sched_eot_q <= 1'b0;
      sched_more_q <= 1'b0;
      for (int b = 0; b < LANES; b++) begin
        sched_mask_q[b] <= '0;
      end
    end else if (sample_valid_q || sched_valid_q) begin
      // with both stages empty every register here already holds zero
      if (advance) begin
        sched_valid_q <= sample_valid_q;
        sched_eot_q <= sample_eot_q;
        sched_more_q <= |sample_crowded;
        sched_mask_q <= sample_mask;
      end else begin
        sched_more_q <= |crowded;
        for (int b = 0; b < LANES; b++) begin
          sched_mask_q[b] <= sched_mask_q[b] & below[b];
        end
      end
    end
  end

  // entries and values load only for samples this slice issues
  for (genvar j = 0; j < CHUNK; j++) begin : g_sched_load
    always_ff @(posedge clk) begin
      if (advance && sample_owned[j]) begin
        sched_entry_q[j] <= sample_entry[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (|sample_owned)) begin
      sched_values_q <= sample_values_q;
    end
  end

  // lowest pending sample of each bank
  // crowded looks one pick ahead, at banks that keep two or more samples after this one
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      for (int j = 0; j < CHUNK; j++) begin
        below[b][j] = |(sched_mask_q[b] & CHUNK'((1 << j) - 1));
      end
      pick[b] = sched_mask_q[b] & ~below[b];
      pending[b] = |sched_mask_q[b];
      crowded[b] = two_or_more(sched_mask_q[b] & below[b]);
      pick_entry[b] = '0;
      for (int j = 0; j < CHUNK; j++) begin
        pick_entry[b] = pick_entry[b] | (sched_entry_q[j] & {ENTRY_BITS{pick[b][j]}});
      end
    end
  end

  // issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= pending;
    end
  end

  // the swap condition is registered to keep it off the stall path, and is only
  // taken in a cycle without issue or swap, so it still holds when it is used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_ready_q <= 1'b0;
    end else begin
      swap_ready_q <= swap_ready & ~swap & ~(|pending);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      if (pending[b]) begin
        lane_entry_q[b] <= pick_entry[b];
      end
    end
    if (|pending) begin
      lane_values_q <= sched_values_q;
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_entry = lane_entry_q;
  assign {lane_wcr, lane_wcb, lane_wy, lane_w} = lane_values_q;

  assign busy = chunk_valid_q | sample_valid_q | sched_valid_q | (|lane_valid_q);

endmodule
