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

  logic               short_streak;
  logic [1:0]         reach;
  logic signed [11:0] minor_travel;
  logic signed [2:0]  travel;
  logic [1:0]         span;
  logic [1:0]         first_column;
  logic [1:0]         distance;
  logic [3:0]         covered;
  logic [3:0]         target;

  assign streak = {st_eot, st_x0, st_y0, st_major_y, st_neg, st_step, st_n, st_w, st_wy, st_wcb, st_wcr};

  // x span of a streak of up to three samples, from st_x0 to the x of its last sample
  // A longer streak goes to every slice, which keeps a multiply off the buffer enables.
  // The minor offset of sample i is (i * step + 128) >>> 8, so x moves by at most one
  // a sample and the samples take every x between the two ends.
  assign short_streak = (st_n < 7'd4);
  assign reach = 2'(st_n - 7'd1);
  assign minor_travel = $signed({1'b0, reach}) * $signed(st_step) + 12'sd128;

  always_comb begin
    if (st_major_y) begin
      travel = 3'(minor_travel >>> 8);
    end else begin
      travel = st_neg ? -$signed({1'b0, reach}) : $signed({1'b0, reach});
    end
    span = travel[2] ? 2'(-travel) : travel[1:0];
    first_column = travel[2] ? st_x0[1:0] + travel[1:0] : st_x0[1:0];
    for (int slice = 0; slice < 4; slice++) begin
      distance = 2'(slice) - first_column;
      covered[slice] = ~short_streak | (distance <= span);
    end
  end

  // markers go to every slice
  assign target = st_eot ? 4'hF : covered;

  // Ready ignores the mask and waits for room in every slice's buffer. This keeps
  // the mask off the mapper's stall path.
  assign st_ready = &slice_ready;
  assign send = st_valid & st_ready;

  // two entries a slice, each written once straight from the mapper
  // The entries load only on a push, so they can be clock gated. A skid that moves
  // data between entries would need the slice's late st_ready on its enables.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [WIDTH-1:0] entry [2];
    logic [1:0]       entry_valid;
    logic             write_pointer;
    logic             read_pointer;
    logic             push;
    logic             pop;
    logic [WIDTH-1:0] held;
    logic             held_eot;

    assign push = send & target[slice];
    assign pop = out_valid[slice] & out_ready[slice];
    assign slice_ready[slice] = ~(&entry_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= ~write_pointer;
        end
        if (pop) begin
          read_pointer <= ~read_pointer;
        end
        for (int k = 0; k < 2; k++) begin
          if (push && write_pointer == 1'(k)) begin
            entry_valid[k] <= 1'b1;
          end else if (pop && read_pointer == 1'(k)) begin
            entry_valid[k] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push && !write_pointer) begin
        entry[0] <= streak;
      end
      if (push && write_pointer) begin
        entry[1] <= streak;
      end
    end

    assign out_valid[slice] = |entry_valid;
    assign held = read_pointer ? entry[1] : entry[0];

    // a stale marker bit never leaves an empty buffer
    assign out_eot[slice] = held_eot & out_valid[slice];

    assign {held_eot, out_x0[slice], out_y0[slice], out_major_y[slice], out_neg[slice], out_step[slice], out_n[slice], out_w[slice], out_wy[slice], out_wcb[slice], out_wcr[slice]} = held;
  end

  assign busy = (|out_valid) | ~(&slice_ready);

endmodule
