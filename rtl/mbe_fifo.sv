module mbe_fifo
  import mbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_beat,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_beat,
  output logic                 empty,
  input  logic                 scan_en
);

  localparam int WORD_BEATS = 6;
  localparam int WORD_BITS = 256;
  localparam int WORDS = 512;
  localparam int POINTER_BITS = $clog2(WORDS) + 1;
  localparam int ADDRESS_BITS = $clog2(WORDS) - 1;
  localparam int INDEX_LSB = WORD_BEATS * BEAT_BITS;
  localparam int FLUSH_IDLE = 4;

  // write side
  logic [BEAT_BITS-1:0]    assembly [WORD_BEATS-1];
  logic [2:0]              fill;
  logic                    take;
  logic                    complete;
  logic                    complete_beat;
  logic                    flush;
  logic [1:0]              idle;
  logic [WORD_BITS-1:0]    write_word;
  logic                    write_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic [POINTER_BITS:0]   committed;

  // macro ports
  logic [1:0]              ram_ce;
  logic [1:0]              ram_we;
  logic [ADDRESS_BITS-1:0] ram_addr [2];
  logic [WORD_BITS-1:0]    ram_rd [2];
  logic [1:0]              write_here;
  logic [1:0]              fetch_here;

  // read side
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic                    fetch;
  logic                    fetch_macro;
  logic [1:0]              loaded;
  logic [1:0]              held;
  logic [1:0]              move;
  logic [WORD_BITS-1:0]    word [2];
  logic                    head;
  logic [2:0]              index;
  logic [INDEX_LSB+2:0]    head_word;
  logic [BEAT_BITS-1:0]    head_beat;
  logic                    advance;
  logic                    head_done;

  // assembly
  assign take = in_valid & in_ready;
  assign complete_beat = take & ((fill == 3'(WORD_BEATS - 1)) | in_beat[BEAT_BITS-1]);
  assign complete = complete_beat | flush;

  // a partial word is written after FLUSH_IDLE cycles without a beat, so that a stream
  // that pauses inside a tile never leaves beats stranded in the assembly registers
  assign flush = ~take & (fill != 3'd0) & (idle == 2'(FLUSH_IDLE - 1)) &
                 ({1'b0, stored} + (POINTER_BITS+1)'(write_valid) < (POINTER_BITS+1)'(WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 2'd0;
    end else if (take || fill == 3'd0) begin
      idle <= 2'd0;
    end else if (idle != 2'(FLUSH_IDLE - 1)) begin
      idle <= idle + 2'd1;
    end
  end

  for (genvar slot = 0; slot < WORD_BEATS - 1; slot++) begin : g_assembly
    always_ff @(posedge clk) begin
      if (take && !complete && fill == 3'(slot)) begin
        assembly[slot] <= in_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (complete) begin
        write_word[slot*BEAT_BITS +: BEAT_BITS] <= (fill == 3'(slot)) ? in_beat : assembly[slot];
      end
    end
  end

  // the last index of a word rides in the spare bits above its six beats
  always_ff @(posedge clk) begin
    if (complete) begin
      write_word[(WORD_BEATS-1)*BEAT_BITS +: BEAT_BITS] <= in_beat;
      write_word[WORD_BITS-1:INDEX_LSB] <= {1'b0, complete_beat ? fill : fill - 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
    end else if (complete) begin
      fill <= 3'd0;
    end else if (take) begin
      fill <= fill + 3'd1;
    end
  end

  // a finished word is written in the cycle after it completes, because
  // writes win the macro port and in_ready keeps room for it and the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_valid <= complete;
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
    end
  end

  assign stored = write_pointer - fetch_pointer;
  assign committed = {1'b0, stored} + (POINTER_BITS+1)'(write_valid) + (POINTER_BITS+1)'(complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (committed <= (POINTER_BITS+1)'(WORDS - 1));
    end
  end

  // port arbitration
  assign fetch_macro = fetch_pointer[0];

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    assign write_here[macro] = write_valid & (write_pointer[0] == 1'(macro));
    assign fetch_here[macro] = fetch & (fetch_macro == 1'(macro));
    assign ram_ce[macro] = (write_here[macro] | fetch_here[macro]) & ~scan_en;
    assign ram_we[macro] = write_here[macro];
    assign ram_addr[macro] = write_here[macro] ? write_pointer[ADDRESS_BITS:1] : fetch_pointer[ADDRESS_BITS:1];

    mbe_sram_256x256 u_ram (
      .clk     (clk),
      .ce_in   (ram_ce[macro]),
      .we_in   (ram_we[macro]),
      .addr_in (ram_addr[macro]),
      .wd_in   (write_word),
      .rd_out  (ram_rd[macro])
    );
  end

  // fetch
  assign fetch = (fetch_pointer != write_pointer) & ~write_here[fetch_macro] & (~loaded[fetch_macro] | move[fetch_macro]);

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
    end else begin
      fetch_pointer <= fetch_pointer + POINTER_BITS'(fetch);
    end
  end

  // word registers
  for (genvar macro = 0; macro < 2; macro++) begin : g_word
    assign move[macro] = loaded[macro] & ~held[macro];

    always_ff @(posedge read_clk) begin
      if (move[macro]) begin
        word[macro] <= ram_rd[macro];
      end
    end

    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        loaded[macro] <= 1'b0;
        held[macro] <= 1'b0;
      end else begin
        loaded[macro] <= fetch_here[macro] | (loaded[macro] & ~move[macro]);
        held[macro] <= move[macro] | (held[macro] & ~(head_done & (head == 1'(macro))));
      end
    end
  end

  // read-out
  assign head_word = word[head][INDEX_LSB+2:0];
  assign advance = held[head] & (~out_valid | out_ready);
  assign head_done = advance & (index == head_word[INDEX_LSB +: 3]);

  always_comb begin
    case (index)
      3'd0: head_beat = head_word[0*BEAT_BITS +: BEAT_BITS];
      3'd1: head_beat = head_word[1*BEAT_BITS +: BEAT_BITS];
      3'd2: head_beat = head_word[2*BEAT_BITS +: BEAT_BITS];
      3'd3: head_beat = head_word[3*BEAT_BITS +: BEAT_BITS];
      3'd4: head_beat = head_word[4*BEAT_BITS +: BEAT_BITS];
      default: head_beat = head_word[5*BEAT_BITS +: BEAT_BITS];
    endcase
  end

  always_ff @(posedge read_clk) begin
    if (advance) begin
      out_beat <= head_beat;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head <= 1'b0;
      index <= 3'd0;
    end else begin
      out_valid <= advance | (out_valid & ~out_ready);
      head <= head ^ head_done;
      if (head_done) begin
        index <= 3'd0;
      end else if (advance) begin
        index <= index + 3'd1;
      end
    end
  end

  assign empty = (fill == 3'd0) & ~write_valid & (stored == '0) & ~(|loaded) & ~(|held) & ~out_valid;

  // checks
  // Each qualifier starts at 0 by its initializer, not a reset, and rises one
  // edge after the first reset edge of its side, since from a random start
  // state the values sampled at that edge are still random.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;
  logic read_reset_seen = 1'b0;
  logic read_checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_reset_seen <= 1'b1;
    end
    read_checks_on <= read_reset_seen;
  end

  a_write_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on || !read_checks_on) !write_valid || (stored < POINTER_BITS'(WORDS)));
  a_fetch_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on || !read_checks_on) !fetch || (stored != '0));

endmodule
