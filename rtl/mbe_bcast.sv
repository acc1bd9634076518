module mbe_bcast (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             st_valid,
  output logic             st_ready,
  input  logic             st_eot,
  input  logic [11:0]      st_x0,
  input  logic [11:0]      st_y0,
  input  logic             st_major_y,
  input  logic             st_neg,
  input  logic [9:0]       st_step,
  input  logic [6:0]       st_n,
  input  logic [15:0]      st_w,
  input  logic [25:0]      st_wy,
  input  logic [25:0]      st_wcb,
  input  logic [25:0]      st_wcr,

  output logic [3:0]       out_valid,
  input  logic [3:0]       out_ready,
  output logic [3:0]       out_eot,
  output logic [3:0][11:0] out_x0,
  output logic [3:0][11:0] out_y0,
  output logic [3:0]       out_major_y,
  output logic [3:0]       out_neg,
  output logic [3:0][9:0]  out_step,
  output logic [3:0][6:0]  out_n,
  output logic [3:0][15:0] out_w,
  output logic [3:0][25:0] out_wy,
  output logic [3:0][25:0] out_wcb,
  output logic [3:0][25:0] out_wcr,

  output logic             busy
);

  localparam int WIDTH = 1 + 12 + 12 + 1 + 1 + 10 + 7 + 16 + 3 * 26;

  logic [WIDTH-1:0] streak;
  logic [3:0]       slice_ready;
  logic             send;

  assign streak = {st_eot, st_x0, st_y0, st_major_y, st_neg, st_step, st_n, st_w, st_wy, st_wcb, st_wcr};

  // all four skids take the streak together
  assign st_ready = &slice_ready;
  assign send = st_valid & st_ready;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [WIDTH-1:0] held;

    mbe_skid #(
      .WIDTH(WIDTH)
    ) u_skid (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (send),
      .in_ready (slice_ready[slice]),
      .in_data  (streak),
      .out_valid(out_valid[slice]),
      .out_ready(out_ready[slice]),
      .out_data (held)
    );

    logic held_eot;

    // a stale marker bit never leaves an empty skid
    assign out_eot[slice] = held_eot & out_valid[slice];

    assign {held_eot, out_x0[slice], out_y0[slice], out_major_y[slice], out_neg[slice], out_step[slice], out_n[slice], out_w[slice], out_wy[slice], out_wcb[slice], out_wcr[slice]} = held;
  end

  assign busy = (|out_valid) | ~(&slice_ready);

endmodule
