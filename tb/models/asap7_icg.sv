module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
