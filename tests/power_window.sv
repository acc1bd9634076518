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
