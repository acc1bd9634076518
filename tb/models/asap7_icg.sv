module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;
  string instance_name;

  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

  // open gates for the bench's idle check
  // The enable itself is tracked, not the gated clock, because a gate below a closed gate sees
  // no edge and would hide an enable that is stuck on. The block runs once at time 0, so that an
  // enable that never changes is seen too.
  always begin
    if (instance_name.len() == 0) begin
      instance_name = $sformatf("%m");
      mbe_sim_pkg::clock_gates[instance_name] = 1'b1;
    end
    if ((ENA | SE) !== 1'b0) begin
      mbe_sim_pkg::gates_enabled[instance_name] = 1'b1;
    end else begin
      mbe_sim_pkg::gates_enabled.delete(instance_name);
    end
    @(ENA or SE);
  end

endmodule
