module power_window;

  mbe_tb bench ();

  // the first and last rising edges at which the source stream takes a beat
  realtime first_ns = -1.0;
  realtime last_ns = -1.0;

  always @(posedge bench.clk)
    if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (first_ns < 0.0)
        first_ns = $realtime / 1ns;
      last_ns = $realtime / 1ns;
    end

  final begin
    $display("FIGURE accept_first_ns %0.3f", first_ns);
    $display("FIGURE accept_last_ns %0.3f", last_ns);
    $display("FIGURE period_ns %0.3f", bench.period_ns);
  end

endmodule

// enabled cycles of one macro between +enables_from_ps and +enables_to_ps
// A cycle counts once when any port of the macro is enabled at its rising edge.
// The count is printed 1 ps before the end, because the run is cut there and
// final blocks do not run.
module power_enable_probe #(parameter string MACRO = "") (
  input logic clock,
  input logic enable
);

  longint unsigned cycles = 0;
  longint from_ps = -1;
  longint to_ps = -1;

  initial begin
    if ($value$plusargs("enables_from_ps=%d", from_ps) && $value$plusargs("enables_to_ps=%d", to_ps)) begin
      #(to_ps * 1ps - 1ps);
      $display("ENABLES %m %s %0d", MACRO, cycles);
    end
  end

  always @(posedge clock)
    if (enable === 1'b1 && to_ps > 0 && $realtime >= (from_ps - 0.5) * 1ps && $realtime < (to_ps - 0.5) * 1ps)
      cycles++;

endmodule

bind fakeregfile_128x64 power_enable_probe #(.MACRO("fakeregfile_128x64")) power_enables (
  .clock (rclk),
  .enable(ren_in === 1'b1 || wen_in === 1'b1)
);

bind fakeram7_256x256 power_enable_probe #(.MACRO("fakeram7_256x256")) power_enables (
  .clock (clk),
  .enable(ce_in)
);
