// Macros of the shift run, with their pins alone. No chain passes through a macro,
// while the shifted data drive its enables at random, which the full models reject.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  assign rdata_out = '0;

endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in
);

  assign rd_out = '0;

endmodule
