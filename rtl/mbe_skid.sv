module mbe_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             main_load;

  assign in_ready = ~spare_valid;
  assign push = in_valid & ~spare_valid;
  assign pop = out_valid & out_ready;
  assign main_load = pop | ~out_valid;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= spare_valid | push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // output entry
  always_ff @(posedge clk) begin
    if (main_load && spare_valid) begin
      out_data <= spare_data;
    end else if (main_load && push) begin
      out_data <= in_data;
    end
  end

  // spare entry
  always_ff @(posedge clk) begin
    if (push && !main_load) begin
      spare_data <= in_data;
    end
  end

endmodule
