module mbe_recip (
  input  logic        clk,
  input  logic [5:0]  load,
  input  logic [46:0] value,
  output logic [17:0] recip,
  output logic [17:0] recip_copy,
  output logic [5:0]  zeros
);

  // seed table
  logic [15:0] seed_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_table[index] = 16'((1 << 24) / (257 + 2 * index));
  end

  // coarse normalize by 32, 16, 8
  logic [46:0] coarse_32;
  logic [46:0] coarse_16;
  logic [46:0] coarse_8;
  logic [2:0]  coarse_zeros;
  logic [22:0] coarse_q;
  logic [2:0]  coarse_zeros_q;

  assign coarse_zeros[2] = ~|value[46:15];
  assign coarse_32 = coarse_zeros[2] ? {value[14:0], 32'b0} : value;
  assign coarse_zeros[1] = ~|coarse_32[46:31];
  assign coarse_16 = coarse_zeros[1] ? {coarse_32[30:0], 16'b0} : coarse_32;
  assign coarse_zeros[0] = ~|coarse_16[46:39];
  assign coarse_8 = coarse_zeros[0] ? {coarse_16[38:0], 8'b0} : coarse_16;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      coarse_q <= coarse_8[46:24];
      coarse_zeros_q <= coarse_zeros;
    end
  end

  // fine normalize by 4, 2, 1 and seed lookup
  logic [22:0] fine_4;
  logic [22:0] fine_2;
  logic [22:0] fine_1;
  logic [2:0]  fine_zeros;
  logic [15:0] mantissa;
  logic [15:0] mantissa_q;
  logic [15:0] seed_q;
  logic [5:0]  zeros_2;

  assign fine_zeros[2] = ~|coarse_q[22:19];
  assign fine_4 = fine_zeros[2] ? {coarse_q[18:0], 4'b0} : coarse_q;
  assign fine_zeros[1] = ~|fine_4[22:21];
  assign fine_2 = fine_zeros[1] ? {fine_4[20:0], 2'b0} : fine_4;
  assign fine_zeros[0] = ~fine_2[22];
  assign fine_1 = fine_zeros[0] ? {fine_2[21:0], 1'b0} : fine_2;
  assign mantissa = fine_1[22:7];

  always_ff @(posedge clk) begin
    if (load[1]) begin
      mantissa_q <= mantissa;
      seed_q <= seed_table[mantissa[14:8]];
      zeros_2 <= {coarse_zeros_q, fine_zeros};
    end
  end

  // seed times mantissa, by byte of the seed
  logic [23:0] product_low_q;
  logic [23:0] product_high_q;
  logic [15:0] seed_3;
  logic [5:0]  zeros_3;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      product_low_q <= mantissa_q * seed_q[7:0];
      product_high_q <= mantissa_q * seed_q[15:8];
      seed_3 <= seed_q;
      zeros_3 <= zeros_2;
    end
  end

  logic [31:0] product;
  logic [16:0] error_q;
  logic        exact_q;
  logic [15:0] seed_4;
  logic [5:0]  zeros_4;

  assign product = 32'(product_low_q) + (32'(product_high_q) << 8);

  always_ff @(posedge clk) begin
    if (load[3]) begin
      error_q <= ~product[31:15];
      exact_q <= ~|product[14:0];
      seed_4 <= seed_3;
      zeros_4 <= zeros_3;
    end
  end

  // newton step
  // the error term is (2^32 - P) >> 15, taken as the inverted high part plus
  // one when the low part of P is zero, so the increment joins the product
  logic [24:0] refine_low_q;
  logic [24:0] refine_high_q;
  logic [15:0] refine_extra_q;
  logic [5:0]  zeros_5;

  always_ff @(posedge clk) begin
    if (load[4]) begin
      refine_low_q <= seed_4 * error_q[8:0];
      refine_high_q <= seed_4 * error_q[16:9];
      refine_extra_q <= exact_q ? seed_4 : 16'd0;
      zeros_5 <= zeros_4;
    end
  end

  logic [33:0] refined;

  assign refined = 34'(refine_low_q) + (34'(refine_high_q) << 9) + 34'(refine_extra_q);

  // the result is held twice to halve the load of each copy
  always_ff @(posedge clk) begin
    if (load[5]) begin
      recip <= refined[31:14];
      recip_copy <= refined[31:14];
      zeros <= zeros_5;
    end
  end

endmodule
