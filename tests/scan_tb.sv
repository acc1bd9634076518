module scan_tb;

  import scan_chains_pkg::*;

  // Each chain takes a pseudo-random stream of its own, which must leave the chain exactly
  // LENGTH cycles later, inverted where the chain holds an odd number of inversions.
  int observed_bits = 64;
  int expect_offset = 0;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  lovat_mbe dut (
    .clk           (clk),
    .axil_clk      (clk),
    .rst_n         (1'b1),
    .axil_rst_n    (1'b1),
    .s_axis_tdata  (40'h0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .s_axil_awaddr (8'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  (32'h0),
    .s_axil_wstrb  (4'h0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_araddr (8'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0),
    .irq           (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan clock, 10 ns, on both clock ports
  initial begin : scan_clock
    forever begin
      #5ns;
      clk = 1'b1;
      #5ns;
      clk = 1'b0;
    end
  end

  function automatic logic stream_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (chain + 1) ^ 32'h6A09_E667 * (index + 1);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  int matched[CHAINS];
  int mismatched[CHAINS];
  int first_mismatch[CHAINS];

  initial begin : shift
    int failing;
    int last_cycle;
    int lag;
    logic expected;
    void'($value$plusargs("observed_bits=%d", observed_bits));
    void'($value$plusargs("expect_offset=%d", expect_offset));
    last_cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
      if (LENGTH[chain] + expect_offset + observed_bits > last_cycle)
        last_cycle = LENGTH[chain] + expect_offset + observed_bits;
    end

    // at the falling edge after n rising edges, a chain of L flops shows the bit sent before edge n - L
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lag = cycle - LENGTH[chain] - expect_offset;
        if (lag >= 0 && lag < observed_bits) begin
          expected = stream_bit(chain, lag) ^ INVERTS[chain];
          if (scan_out[IN_BIT[chain]] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        scan_in[IN_BIT[chain]] = stream_bit(chain, cycle);
      end
    end

    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] || matched[chain] != observed_bits) begin
        failing++;
        $display("FAIL scan chain %0d: %0d of %0d bits wrong after %0d flops, first at cycle %0d", IN_BIT[chain],
                 mismatched[chain], observed_bits, LENGTH[chain] + expect_offset, first_mismatch[chain]);
      end
    end
    if (failing)
      $display("FAIL scan: %0d of %0d chains do not shift as traced", failing, CHAINS);
    else
      $display("PASS scan: %0d chains shift %0d bits each after exactly their length (%0d to %0d flops)",
               CHAINS, observed_bits, SHORTEST, LONGEST);
    $finish;
  end

endmodule
