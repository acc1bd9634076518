module xcheck_tb;

  // both resets are asserted from time 0 and released together
  int reset_cycles = 16;
  int run_cycles = 400;
  int check_from = 8;
  string label = "design";

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic s_axis_tready;
  logic [39:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic irq;
  logic [35:0] scan_out;

  lovat_mbe dut (
    .clk           (clk),
    .axil_clk      (axil_clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .s_axis_tdata  (40'h0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .s_axil_awaddr (8'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'h0),
    .s_axil_wstrb  (4'h0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_araddr (8'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b0),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out)
  );

  // clocks as in the testbench, axil_clk toggling at each rising edge of clk
  initial begin : clocks
    forever begin
      #355ps;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #354ps;
      clk = 1'b0;
    end
  end

  int cycle = 0;
  int faults[string];
  int first_fault[string];

  task automatic expect_known(string name, logic [39:0] value, bit valid_gate = 1'b0, logic valid = 1'b1);
    if (valid_gate && valid === 1'b0)
      return;
    if ($isunknown(value)) begin
      if (!faults.exists(name)) begin
        faults[name] = 0;
        first_fault[name] = cycle;
      end
      faults[name]++;
    end
  endtask

  // outputs settle after each rising edge, so they are sampled at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (cycle >= check_from) begin
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tuser", m_axis_tuser);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("m_axis_tdata", m_axis_tdata, 1'b1, m_axis_tvalid);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_rresp", s_axil_rresp);
      expect_known("s_axil_rdata", s_axil_rdata, 1'b1, s_axil_rvalid);
      expect_known("irq", irq);
      expect_known("scan_out", scan_out);
    end
  end

  initial begin : sequencer
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("label=%s", label));
    if (reset_cycles == 0) begin
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
    wait (cycle == reset_cycles);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait (cycle == reset_cycles + run_cycles);
    foreach (faults[name])
      $display("FAIL xcheck %s: %s unknown at %0d of the sampled cycles, first at cycle %0d (%0s)", label, name,
               faults[name], first_fault[name], first_fault[name] < reset_cycles ? "reset asserted" : "after reset");
    if (faults.num()) begin
      $display("FAIL xcheck %s: %0d outputs unknown between cycles %0d and %0d", label, faults.num(), check_from, cycle);
      $error("unknown outputs");
    end else begin
      $display("PASS xcheck %s: every output known from cycle %0d to %0d, reset released at cycle %0d",
               label, check_from, cycle, reset_cycles);
    end
    $finish;
  end

endmodule
