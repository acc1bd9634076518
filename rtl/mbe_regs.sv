module mbe_regs
  import mbe_pkg::*;
(
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        axil_rst_n_sync,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        ctrl_enable,
  output logic        ctrl_gate_off,
  output logic [31:0] p_a [0:8],
  output logic [31:0] p_b [0:8],
  output logic        p_blur,
  output logic [31:0] p_wfloor,
  output logic        commit_req_toggle,
  input  logic        commit_ack_toggle,

  input  logic        busy,
  input  logic        clearing,
  input  logic        map_idle,
  input  logic        blur_active,
  input  logic        tile_done,
  input  logic        set_wfloor,
  input  logic        set_sat,
  input  logic        set_stream
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int COEFS = 9;

  // register word indices
  localparam logic [5:0] WORD_CTRL = REG_CTRL[7:2];
  localparam logic [5:0] WORD_COMMIT = REG_COMMIT[7:2];
  localparam logic [5:0] WORD_STATUS = REG_STATUS[7:2];
  localparam logic [5:0] WORD_TILES = REG_TILES[7:2];
  localparam logic [5:0] WORD_ERR = REG_ERR[7:2];
  localparam logic [5:0] WORD_IRQ_EN = REG_IRQ_EN[7:2];
  localparam logic [5:0] WORD_P_CTRL = REG_P_CTRL[7:2];
  localparam logic [5:0] WORD_P_WFLOOR = REG_P_WFLOOR[7:2];
  localparam logic [5:0] WORD_P_A0 = REG_P_A0[7:2];
  localparam logic [5:0] WORD_P_B0 = REG_P_B0[7:2];
  localparam logic [5:0] WORD_DONE = REG_DONE[7:2];
  localparam logic [5:0] WORD_ID = REG_ID[7:2];

  logic        write_ready;
  logic        write_accept;
  logic        write_pending;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;

  logic        read_ready;
  logic        read_accept;
  logic        read_wait;
  logic        read_sample;
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;

  logic [3:0]  irq_enable;
  logic        commit_pending;
  logic        clear_toggle;
  logic [2:0]  clear_mask;
  logic        clear_seen;
  logic        clear_taken;
  logic [2:0]  clear_mask_taken;
  logic        clear_now;
  logic [2:0]  err;
  logic [2:0]  err_set;
  logic [31:0] tiles;
  logic        done_clear_toggle;
  logic        done_clear_taken;
  logic        done_clear_seen;
  logic        done_clear_now;
  logic        done;

  // write address and data
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_ready <= ~write_ready & s_axil_awvalid & s_axil_wvalid & ~write_pending & ~s_axil_bvalid;
      write_pending <= write_accept;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_accept) begin
      write_word <= s_axil_awaddr[7:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // write decode
  always_comb begin
    write_error = 1'b1;
    if (write_word == WORD_CTRL || write_word == WORD_COMMIT || write_word == WORD_ERR || write_word == WORD_DONE) begin
      write_error = 1'b0;
    end else if (write_word == WORD_IRQ_EN || write_word == WORD_P_CTRL || write_word == WORD_P_WFLOOR) begin
      write_error = 1'b0;
    end else if (write_word >= WORD_P_A0 && write_word < WORD_P_B0 + 6'(COEFS)) begin
      write_error = 1'b0;
    end
  end

  // write response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_pending) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_pending) begin
      s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // control
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      ctrl_enable <= 1'b0;
      ctrl_gate_off <= 1'b0;
      irq_enable <= 4'd0;
      p_blur <= 1'b0;
    end else if (write_pending && write_strobe[0]) begin
      if (write_word == WORD_CTRL) begin
        ctrl_enable <= write_data[0];
        ctrl_gate_off <= write_data[1];
      end
      if (write_word == WORD_IRQ_EN) begin
        irq_enable <= write_data[3:0];
      end
      if (write_word == WORD_P_CTRL) begin
        p_blur <= write_data[0];
      end
    end
  end

  // pending coefficient set
  for (genvar lane = 0; lane < 4; lane++) begin : g_byte
    always_ff @(posedge axil_clk) begin
      if (!axil_rst_n_sync) begin
        p_wfloor[8*lane +: 8] <= WFLOOR_DEFAULT[8*lane +: 8];
      end else if (write_pending && write_strobe[lane] && write_word == WORD_P_WFLOOR) begin
        p_wfloor[8*lane +: 8] <= write_data[8*lane +: 8];
      end
    end

    for (genvar coef = 0; coef < COEFS; coef++) begin : g_coef
      localparam logic [31:0] DEFAULT = (coef == 0 || coef == 4) ? ONE_Q20 : (coef == 8) ? ONE_Q28 : 32'd0;

      always_ff @(posedge axil_clk) begin
        if (!axil_rst_n_sync) begin
          p_a[coef][8*lane +: 8] <= DEFAULT[8*lane +: 8];
        end else if (write_pending && write_strobe[lane] && write_word == WORD_P_A0 + 6'(coef)) begin
          p_a[coef][8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end

      always_ff @(posedge axil_clk) begin
        if (!axil_rst_n_sync) begin
          p_b[coef][8*lane +: 8] <= DEFAULT[8*lane +: 8];
        end else if (write_pending && write_strobe[lane] && write_word == WORD_P_B0 + 6'(coef)) begin
          p_b[coef][8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // a register-file reset sets the request here and clears the mapper's
  // acknowledge on clk, so GO is 1 and the defaults are committed at the next
  // start of field; a GO written while one is pending leaves it pending
  assign commit_pending = commit_req_toggle ^ commit_ack_toggle;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      commit_req_toggle <= 1'b1;
    end else if (write_pending && write_word == WORD_COMMIT && write_strobe[0] && write_data[0] && !commit_pending) begin
      commit_req_toggle <= ~commit_req_toggle;
    end
  end

  // error flag clear request
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      clear_toggle <= 1'b0;
      clear_mask <= 3'd0;
    end else if (write_pending && write_word == WORD_ERR) begin
      clear_toggle <= ~clear_toggle;
      clear_mask <= write_data[2:0] & {3{write_strobe[0]}};
    end
  end

  // error flags on clk, hardware set wins over a clear
  // The request is taken into clk flops before any logic, so that the path from axil_clk
  // has the whole period even where the two trees arrive apart.
  always_ff @(posedge clk) begin
    clear_taken <= clear_toggle;
    clear_mask_taken <= clear_mask;
    clear_seen <= clear_taken;
  end

  assign clear_now = clear_taken ^ clear_seen;
  assign err_set[ERR_WFLOOR] = set_wfloor;
  assign err_set[ERR_SAT] = set_sat;
  assign err_set[ERR_STREAM] = set_stream;

  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      err <= 3'd0;
    end else begin
      err <= err_set | (err & ~(clear_mask_taken & {3{clear_now}}));
    end
  end

  // tile done flag, cleared like the error flags and set by the tile counter's event
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      done_clear_toggle <= 1'b0;
    end else if (write_pending && write_word == WORD_DONE && write_strobe[0] && write_data[DONE_TILE]) begin
      done_clear_toggle <= ~done_clear_toggle;
    end
  end

  always_ff @(posedge clk) begin
    done_clear_taken <= done_clear_toggle;
    done_clear_seen <= done_clear_taken;
  end

  assign done_clear_now = done_clear_taken ^ done_clear_seen;

  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= tile_done | (done & ~done_clear_now);
    end
  end

  // tile counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles <= 32'd0;
    end else if (tile_done) begin
      tiles <= tiles + 32'd1;
    end
  end

  // interrupt
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      irq <= 1'b0;
    end else begin
      irq <= |(err & irq_enable[2:0]) | (done & irq_enable[3]);
    end
  end

  // read data is sampled two cycles after the address is taken, so that a
  // write taken in the same cycle, and its flag clear on clk, land first
  assign s_axil_arready = read_ready;
  assign read_accept = read_ready & s_axil_arvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      read_ready <= 1'b0;
      read_wait <= 1'b0;
      read_sample <= 1'b0;
    end else begin
      read_ready <= ~read_ready & s_axil_arvalid & ~read_wait & ~read_sample & ~s_axil_rvalid;
      read_wait <= read_accept;
      read_sample <= read_wait;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_accept) begin
      read_word <= s_axil_araddr[7:2];
    end
  end

  // read decode
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_word == WORD_CTRL) begin
      read_value[1:0] = {ctrl_gate_off, ctrl_enable};
    end else if (read_word == WORD_COMMIT) begin
      read_value[0] = commit_pending;
    end else if (read_word == WORD_STATUS) begin
      read_value[4:0] = {blur_active, map_idle, clearing, commit_pending, busy};
    end else if (read_word == WORD_TILES) begin
      read_value = tiles;
    end else if (read_word == WORD_ERR) begin
      read_value[2:0] = err;
    end else if (read_word == WORD_DONE) begin
      read_value[DONE_TILE] = done;
    end else if (read_word == WORD_IRQ_EN) begin
      read_value[3:0] = irq_enable;
    end else if (read_word == WORD_P_CTRL) begin
      read_value[0] = p_blur;
    end else if (read_word == WORD_P_WFLOOR) begin
      read_value = p_wfloor;
    end else if (read_word >= WORD_P_A0 && read_word < WORD_P_A0 + 6'(COEFS)) begin
      read_value = p_a[4'(read_word - WORD_P_A0)];
    end else if (read_word >= WORD_P_B0 && read_word < WORD_P_B0 + 6'(COEFS)) begin
      read_value = p_b[4'(read_word - WORD_P_B0)];
    end else if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else begin
      read_error = 1'b1;
    end
  end

  // read response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_sample) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_sample) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n_sync) begin
      s_axil_rresp <= RESP_OKAY;
    end else if (read_sample) begin
      s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
