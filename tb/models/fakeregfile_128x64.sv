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

  logic [63:0] mem [128];
  int unsigned edges = 0;

  // read during write of one address is undefined in the macro
  // The check starts at the 16th edge, because from a random start state the enables are
  // random until the design's reset tree has acted.
  always @(posedge rclk) begin
    if (edges < 16) begin
      edges <= edges + 1;
    end else if (ren_in && wen_in && raddr_in == waddr_in) begin
      $error("read and write of address %0d in one cycle", raddr_in);
    end
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      mbe_sim_pkg::sram_enable_cycles += 1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      mbe_sim_pkg::sram_enable_cycles += 1;
    end
  end

endmodule
