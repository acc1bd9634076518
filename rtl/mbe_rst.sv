module mbe_rst (
  input  logic       clk,
  input  logic       axil_clk,
  input  logic       rst_n,
  input  logic       axil_rst_n,
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       reg_rst_n,
  output logic       axil_side_rst_n
);

  logic core_sync_n;
  logic axil_sync_n;

  // synchronizers
  mbe_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  mbe_sync u_axil_sync (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .rst_out_n (axil_sync_n)
  );

  // core tree
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
  end

  // register-file tree
  always_ff @(posedge axil_clk) begin
    axil_side_rst_n <= axil_sync_n;
  end

  // the clocks are synchronous, so the register-file reset is retimed into
  // clk by a plain register rather than a second synchronizer
  always_ff @(posedge clk) begin
    reg_rst_n <= axil_side_rst_n;
  end

endmodule
