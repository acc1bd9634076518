module mbe_readout
  import mbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  output logic                  scanning,
  output logic                  busy,

  output logic [LANES-1:0]      read_enable,
  output logic [ENTRY_BITS-1:0] read_address,
  input  logic [4*SUM_BITS-1:0] read_data [LANES],
  output logic [LANES-1:0]      write_enable,
  output logic [ENTRY_BITS-1:0] write_address,

  output logic                  ro_valid,
  input  logic                  ro_ready,
  output logic [DATA_BITS-1:0]  ro_data,
  output logic                  ro_last
);

  localparam int PIXEL_BITS = $clog2(SLICE_PIXELS);
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PACE = 3;
  localparam logic [COMP_BITS-1:0] KEY_MAX = '1;

  // scan
  logic                  scanning_q;
  logic [PIXEL_BITS-1:0] pixel_q;
  logic [1:0]            pace_q;
  logic [SLOT_BITS:0]    outstanding_q;
  logic                  issue;
  logic                  pop;
  logic                  output_free;

  logic [4:0] row;
  logic [3:0] column;

  logic                  read_valid_q;
  logic [BANK_BITS-1:0]  read_bank_q;
  logic [ENTRY_BITS-1:0] read_entry_q;
  logic                  read_last_q;

  logic                  fetch_valid_q;
  logic [BANK_BITS-1:0]  fetch_bank_q;
  logic [ENTRY_BITS-1:0] fetch_entry_q;
  logic                  fetch_last_q;

  // sums and divider issue
  logic [4*SUM_BITS-1:0] sums_q;
  logic                  sums_last_q;
  logic [2:0]            phase_q;
  logic [SUM_BITS-1:0]   weight_sum;
  logic [SUM_BITS-6:0]   key_round;
  logic [COMP_BITS-1:0]  key;
  logic                  divide_valid;
  logic [SUM_BITS-1:0]   divide_sum;
  logic                  quotient_valid;
  logic [COMP_BITS-1:0]  quotient;

  // output slots
  logic [COMP_BITS-1:0]  slot_key [SLOTS];
  logic                  slot_last [SLOTS];
  logic [3*COMP_BITS-1:0] slot_color [SLOTS];
  logic [SLOTS-1:0]      slot_ready_q;
  logic [SLOT_BITS-1:0]  key_pointer_q;
  logic [SLOT_BITS-1:0]  result_pointer_q;
  logic [SLOT_BITS-1:0]  head_pointer_q;
  logic [1:0]            result_phase_q;
  logic [COMP_BITS-1:0]  y_hold_q;
  logic [COMP_BITS-1:0]  cb_hold_q;
  logic                  ro_valid_q;
  logic [DATA_BITS-1:0]  ro_data_q;
  logic                  ro_last_q;

  // one pixel every third cycle, so one divider takes Y, Cb and Cr
  assign issue = scanning_q & (pace_q == '0) & (int'(outstanding_q) < SLOTS);
  assign output_free = ~ro_valid_q | ro_ready;
  assign pop = slot_ready_q[head_pointer_q] & output_free;

  assign row = pixel_q[PIXEL_BITS-1 -: 5];
  assign column = pixel_q[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning_q <= 1'b0;
      pixel_q <= '0;
      pace_q <= '0;
      outstanding_q <= '0;
      read_valid_q <= 1'b0;
      read_last_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      if (start) begin
        scanning_q <= 1'b1;
      end else if (fetch_valid_q & fetch_last_q) begin
        scanning_q <= 1'b0;
      end

      if (issue) begin
        pixel_q <= pixel_q + 1'b1;
        pace_q <= 2'(PACE - 1);
      end else if (pace_q != '0) begin
        pace_q <= pace_q - 1'b1;
      end

      outstanding_q <= outstanding_q + (SLOT_BITS+1)'(issue) - (SLOT_BITS+1)'(pop);

      read_valid_q <= issue;
      read_last_q <= issue & (pixel_q == '1);
      fetch_valid_q <= read_valid_q;
      fetch_last_q <= read_last_q;
    end
  end

  // bank and entry of pixel (4c + slice, y)
  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank_q <= BANK_BITS'((int'(column) + int'(row)) % LANES);
      read_entry_q <= ENTRY_BITS'((COLUMNS / LANES) * int'(row) + int'(column) / LANES);
    end
    if (read_valid_q) begin
      fetch_bank_q <= read_bank_q;
      fetch_entry_q <= read_entry_q;
    end
  end

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      read_enable[b] = read_valid_q & (int'(read_bank_q) == b);
      write_enable[b] = fetch_valid_q & (int'(fetch_bank_q) == b);
    end
  end

  assign read_address = read_entry_q;

  // the entry is cleared one cycle after its read
  assign write_address = fetch_entry_q;

  always_ff @(posedge clk) begin
    if (fetch_valid_q) begin
      sums_q <= read_data[fetch_bank_q];
      sums_last_q <= fetch_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[1:0], fetch_valid_q};
    end
  end

  // key, a zero weight gives zero
  assign weight_sum = sums_q[0 +: SUM_BITS];
  assign key_round = (SUM_BITS-5)'(({1'b0, weight_sum} + (SUM_BITS+1)'(32)) >> 6);
  assign key = (key_round > (SUM_BITS-5)'(KEY_MAX)) ? KEY_MAX : key_round[COMP_BITS-1:0];

  assign divide_valid = |phase_q;

  always_comb begin
    if (phase_q[0]) begin
      divide_sum = sums_q[1*SUM_BITS +: SUM_BITS];
    end else if (phase_q[1]) begin
      divide_sum = sums_q[2*SUM_BITS +: SUM_BITS];
    end else begin
      divide_sum = sums_q[3*SUM_BITS +: SUM_BITS];
    end
  end

  mbe_div u_div (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (divide_valid),
    .in_sum      (divide_sum),
    .in_weight   (weight_sum),
    .out_valid   (quotient_valid),
    .out_quotient(quotient)
  );

  // slot fill in issue order
  always_ff @(posedge clk) begin
    if (phase_q[0]) begin
      slot_key[key_pointer_q] <= key;
      slot_last[key_pointer_q] <= sums_last_q;
    end
    if (quotient_valid && result_phase_q == 2'd0) begin
      y_hold_q <= quotient;
    end
    if (quotient_valid && result_phase_q == 2'd1) begin
      cb_hold_q <= quotient;
    end
    if (quotient_valid && result_phase_q == 2'd2) begin
      slot_color[result_pointer_q] <= {quotient, cb_hold_q, y_hold_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pointer_q <= '0;
      result_pointer_q <= '0;
      head_pointer_q <= '0;
      result_phase_q <= '0;
      slot_ready_q <= '0;
    end else begin
      if (phase_q[0]) begin
        key_pointer_q <= key_pointer_q + 1'b1;
      end

      if (quotient_valid) begin
        if (result_phase_q == 2'd2) begin
          result_phase_q <= '0;
          result_pointer_q <= result_pointer_q + 1'b1;
        end else begin
          result_phase_q <= result_phase_q + 1'b1;
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (quotient_valid && result_phase_q == 2'd2 && int'(result_pointer_q) == s) begin
          slot_ready_q[s] <= 1'b1;
        end else if (pop && int'(head_pointer_q) == s) begin
          slot_ready_q[s] <= 1'b0;
        end
      end

      if (pop) begin
        head_pointer_q <= head_pointer_q + 1'b1;
      end
    end
  end

  // output register
  // data is loaded whenever the register is free, ready or not, to keep the
  // slot lookup off its enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid_q <= 1'b0;
    end else if (output_free) begin
      ro_valid_q <= slot_ready_q[head_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      ro_data_q <= {slot_key[head_pointer_q], slot_color[head_pointer_q]};
    end
    if (pop) begin
      ro_last_q <= slot_last[head_pointer_q];
    end
  end

  assign ro_valid = ro_valid_q;
  assign ro_data = ro_data_q;
  assign ro_last = ro_last_q;

  assign scanning = scanning_q;
  assign busy = scanning_q | (outstanding_q != '0) | ro_valid_q;

endmodule
