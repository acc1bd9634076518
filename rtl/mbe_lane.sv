module mbe_lane
  import mbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [ENTRY_BITS-1:0]   in_entry,
  input  logic [WEIGHT_BITS-1:0]  in_w,
  input  logic [PRODUCT_BITS-1:0] in_wy,
  input  logic [PRODUCT_BITS-1:0] in_wcb,
  input  logic [PRODUCT_BITS-1:0] in_wcr,

  output logic                    read_enable,
  output logic [ENTRY_BITS-1:0]   read_address,
  input  logic [4*SUM_BITS-1:0]   read_data,

  output logic                    write_enable,
  output logic [ENTRY_BITS-1:0]   write_address,
  output logic [4*SUM_BITS-1:0]   write_data,

  output logic                    busy,
  output logic                    saturated
);

  localparam int SUMS = 4;
  localparam int DEPTH = 6;

  // forwarding sources, one-hot
  localparam int FROM_MACRO = 0;
  localparam int FROM_SUM = 1;
  localparam int FROM_WRITE = 2;
  localparam int FROM_HOLD5 = 3;
  localparam int FROM_HOLD6 = 4;

  logic [DEPTH:1]        valid_q;
  logic [ENTRY_BITS-1:0] entry_q [1:4];

  logic [4:1] hit;
  logic [4:0] select_l0;
  logic [4:0] select_l1_q;
  logic [4:0] select_l2_q [SUMS];

  logic [SUM_BITS-1:0] value_l0 [SUMS];
  logic [SUM_BITS-1:0] value_l1_q [SUMS];
  logic [SUM_BITS-1:0] value_l2_q [SUMS];

  logic [SUM_BITS-1:0] read_q [SUMS];
  logic [SUM_BITS:0]   operand [SUMS];
  logic [SUM_BITS:0]   total [SUMS];
  logic [SUM_BITS:0]   sum_q [SUMS];
  logic [SUM_BITS:0]   write_q [SUMS];
  logic [SUM_BITS:0]   hold5_q [SUMS];
  logic [SUM_BITS:0]   hold6_q [SUMS];

  logic [SUMS-1:0] carry_l4;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], in_valid};
    end
  end

  // stage registers load only behind a valid sample and keep stale data otherwise, which is
  // safe because every reader, the forwarding select included, looks at valid stages only
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_q[1] <= in_entry;
    end
    for (int s = 2; s <= 4; s++) begin
      if (valid_q[s-1]) begin
        entry_q[s] <= entry_q[s-1];
      end
    end
  end

  // address compare against L1..L4
  // a sample d cycles older sits in stage d now and in the loop source for d
  // two cycles later, so the compare is made here and registered twice
  always_comb begin
    for (int d = 1; d <= 4; d++) begin
      hit[d] = valid_q[d] & (entry_q[d] == in_entry);
    end
  end

  always_comb begin
    select_l0[FROM_SUM] = hit[1];
    select_l0[FROM_WRITE] = hit[2] & ~hit[1];
    select_l0[FROM_HOLD5] = hit[3] & ~hit[2] & ~hit[1];
    select_l0[FROM_HOLD6] = hit[4] & ~hit[3] & ~hit[2] & ~hit[1];
    select_l0[FROM_MACRO] = ~|hit;
  end

  // the read is skipped whenever a forward covers it, which also keeps it
  // off an entry that stage L4 writes in the same cycle
  assign read_enable = in_valid & ~|hit;
  assign read_address = in_entry;

  // one copy of the loop select per sum to keep its load small
  always_ff @(posedge clk) begin
    if (in_valid) begin
      select_l1_q <= select_l0;
    end
    if (valid_q[1]) begin
      for (int s = 0; s < SUMS; s++) begin
        select_l2_q[s] <= select_l1_q;
      end
    end
  end

  // addends
  assign value_l0[0] = SUM_BITS'(in_w);
  assign value_l0[1] = SUM_BITS'(in_wy);
  assign value_l0[2] = SUM_BITS'(in_wcb);
  assign value_l0[3] = SUM_BITS'(in_wcr);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      value_l1_q <= value_l0;
    end
    if (valid_q[1]) begin
      value_l2_q <= value_l1_q;
    end
  end

  // L1 macro data
  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      for (int s = 0; s < SUMS; s++) begin
        read_q[s] <= read_data[s*SUM_BITS +: SUM_BITS];
      end
    end
  end

  // L2 accumulate loop
  always_comb begin
    for (int s = 0; s < SUMS; s++) begin
      operand[s] = ({(SUM_BITS+1){select_l2_q[s][FROM_MACRO]}} & {1'b0, read_q[s]})
                 | ({(SUM_BITS+1){select_l2_q[s][FROM_SUM]}} & sum_q[s])
                 | ({(SUM_BITS+1){select_l2_q[s][FROM_WRITE]}} & write_q[s])
                 | ({(SUM_BITS+1){select_l2_q[s][FROM_HOLD5]}} & hold5_q[s])
                 | ({(SUM_BITS+1){select_l2_q[s][FROM_HOLD6]}} & hold6_q[s]);
      total[s] = {1'b0, operand[s][SUM_BITS-1:0]} + {1'b0, value_l2_q[s]};
    end
  end

  // carry stays set once a sum has wrapped
  // the load enable must become a clock gate, since a mux here would lengthen the loop
  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      for (int s = 0; s < SUMS; s++) begin
        sum_q[s] <= {operand[s][SUM_BITS] | total[s][SUM_BITS], total[s][SUM_BITS-1:0]};
      end
    end
  end

  // L3 saturate
  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      for (int s = 0; s < SUMS; s++) begin
        if (sum_q[s][SUM_BITS]) begin
          write_q[s] <= '1;
        end else begin
          write_q[s] <= sum_q[s];
        end
      end
    end
  end

  // L4 write, L5 and L6 hold
  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      hold5_q <= write_q;
    end
    if (valid_q[5]) begin
      hold6_q <= hold5_q;
    end
  end

  always_comb begin
    for (int s = 0; s < SUMS; s++) begin
      write_data[s*SUM_BITS +: SUM_BITS] = write_q[s][SUM_BITS-1:0];
      carry_l4[s] = write_q[s][SUM_BITS];
    end
  end

  assign write_enable = valid_q[4];
  assign write_address = entry_q[4];

  assign saturated = valid_q[4] & |carry_l4;
  assign busy = |valid_q;

endmodule
