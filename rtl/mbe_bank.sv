module mbe_bank
  import mbe_pkg::*;
(
  input  logic                  clk,

  input  logic                  lane_buffer,
  input  logic                  clear_enable,
  input  logic [6:0]            clear_address,

  input  logic                  lane_read_enable,
  input  logic [ENTRY_BITS-1:0] lane_read_address,
  output logic [4*SUM_BITS-1:0] lane_read_data,
  input  logic                  lane_write_enable,
  input  logic [ENTRY_BITS-1:0] lane_write_address,
  input  logic [4*SUM_BITS-1:0] lane_write_data,

  input  logic                  readout_read_enable,
  input  logic [ENTRY_BITS-1:0] readout_read_address,
  output logic [4*SUM_BITS-1:0] readout_read_data,
  input  logic                  readout_write_enable,
  input  logic [ENTRY_BITS-1:0] readout_write_address
);

  localparam int HALF = 2 * SUM_BITS;

  logic [HALF-1:0] macro_data [2][MACROS_DEEP][2];

  logic [ENTRY_BITS-1:0] lane_depth;
  logic [ENTRY_BITS-1:0] readout_depth;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar d = 0; d < MACROS_DEEP; d++) begin : g_depth
      logic            lane_owns;
      logic            read_enable;
      logic [6:0]      read_address;
      logic            write_enable;
      logic [6:0]      write_address;
      logic            pass_data;

      assign lane_owns = (lane_buffer == 1'(b));

      always_comb begin
        if (lane_owns) begin
          read_enable = lane_read_enable & (int'(lane_read_address) / MACRO_DEPTH == d);
          read_address = lane_read_address[6:0];
          write_enable = lane_write_enable & (int'(lane_write_address) / MACRO_DEPTH == d);
          write_address = lane_write_address[6:0];
        end else begin
          read_enable = readout_read_enable & (int'(readout_read_address) / MACRO_DEPTH == d);
          read_address = readout_read_address[6:0];
          write_enable = readout_write_enable & (int'(readout_write_address) / MACRO_DEPTH == d);
          write_address = readout_write_address[6:0];
        end
      end

      // readout and sweep both write zero
      assign pass_data = lane_owns & ~clear_enable;

      for (genvar h = 0; h < 2; h++) begin : g_half
        mbe_rf_128x64 u_macro (
          .clk          (clk),
          .read_enable  (read_enable),
          .read_address (read_address),
          .read_data    (macro_data[b][d][h]),
          .write_enable (write_enable | clear_enable),
          .write_address(clear_enable ? clear_address : write_address),
          .write_data   (lane_write_data[h*HALF +: HALF] & {HALF{pass_data}})
        );
      end
    end
  end

  // read data select
  if (MACROS_DEEP > 1) begin : g_depth_select
    logic [ENTRY_BITS-1:0] lane_depth_q;
    logic [ENTRY_BITS-1:0] readout_depth_q;

    always_ff @(posedge clk) begin
      if (lane_read_enable) begin
        lane_depth_q <= lane_read_address / MACRO_DEPTH;
      end
      if (readout_read_enable) begin
        readout_depth_q <= readout_read_address / MACRO_DEPTH;
      end
    end

    assign lane_depth = lane_depth_q;
    assign readout_depth = readout_depth_q;
  end else begin : g_single
    assign lane_depth = '0;
    assign readout_depth = '0;
  end

  always_comb begin
    lane_read_data = '0;
    readout_read_data = '0;
    for (int d = 0; d < MACROS_DEEP; d++) begin
      for (int h = 0; h < 2; h++) begin
        if (int'(lane_depth) == d) begin
          lane_read_data[h*HALF +: HALF] = macro_data[lane_buffer][d][h];
        end
        if (int'(readout_depth) == d) begin
          readout_read_data[h*HALF +: HALF] = macro_data[!lane_buffer][d][h];
        end
      end
    end
  end

endmodule
