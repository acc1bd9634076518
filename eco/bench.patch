--- a/tb/mbe_tb.sv
+++ b/tb/mbe_tb.sv
@@ -2590,14 +2590,22 @@
       "idle_layer": test_idle_layer();
       "random": test_random();
       "backpressure": test_backpressure();
-      "regs": test_regs();
+      "regs": begin
+        test_regs();
+        test_done();
+        test_done_irq();
+      end
       "commit": test_stream_case("commit", 1'b0, 1'b0);
       "slopes": test_slopes();
       "saturate": test_saturate();
       "errors": test_errors();
+      "done": test_done();
+      "done_irq": test_done_irq();
+      "done_resets": test_done_resets();
       "resets": begin
         test_resets();
         test_reset_crossings();
+        test_done_resets();
       end
       "reset_crossings": test_reset_crossings();
       "reset_start": test_reset_start();
@@ -2614,4 +2622,528 @@
     $finish;
   end
 
+  // tile-done flag
+  // a clear acts in the core cycle after the axil_clk edge that follows the one taking the write, so a
+  // last pixel accepted up to that edge, two clk edges on, is cleared and one accepted later stays
+  localparam int DONE_CLEAR_EDGE = 2;
+  localparam int DONE_SWEEP_FIRST = DONE_CLEAR_EDGE - 7;
+  localparam int DONE_SWEEP_LAST = DONE_CLEAR_EDGE + 7;
+  localparam int DONE_OFFER_TIMEOUT = 20000;
+
+  int done_write_latency = 0;
+
+  // an empty tile reads out 2048 zero pixels
+  task automatic done_queue_tile();
+    beat_t zeros[$];
+    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
+      zeros.push_back({pixel == 0, pixel == TILE_PIXELS - 1, 40'h0});
+    case_name = "tiles for DONE";
+    expect_tiles(zeros, empty_tiles);
+    source_beats.push_back(tile_header(empty_tiles % 8, (empty_tiles / 8) % 32, 1'b0, 1'b1));
+    send_limit = source_beats.size();
+    empty_tiles++;
+  endtask
+
+  // the sink lowers m_axis_tready after a tile's second-to-last pixel and keeps it low until released
+  task automatic done_hold_last_pixel();
+    stall_pixel = TILE_PIXELS - 1;
+    stall_length = 1 << 30;
+  endtask
+
+  task automatic done_wait_last_pixel(input string when);
+    int waited;
+    waited = 0;
+    while (!(expected_position % TILE_PIXELS == TILE_PIXELS - 1 && expected_position < expected_beats.size() &&
+             m_axis_tvalid === 1'b1)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > DONE_OFFER_TIMEOUT)
+        fail($sformatf("the last pixel of a tile was not offered %s", when));
+    end
+    check(m_axis_tlast === 1'b1 && m_axis_tready === 1'b0,
+          $sformatf("the held pixel has m_axis_tlast %b and m_axis_tready %b %s", m_axis_tlast, m_axis_tready, when));
+  endtask
+
+  // m_axis_tready rises at the next clk edge, so the waiting pixel is accepted at the edge after it
+  task automatic done_release_last_pixel();
+    stall_pixel = -1;
+    stall_left = 0;
+  endtask
+
+  task automatic done_wait_output();
+    int waited;
+    waited = 0;
+    while (expected_position != expected_beats.size()) begin
+      @(negedge clk);
+      waited++;
+      if (waited > DONE_OFFER_TIMEOUT)
+        fail($sformatf("the output stream stopped at pixel %0d of %0d", expected_position, expected_beats.size()));
+    end
+  endtask
+
+  task automatic done_finish_tile();
+    done_queue_tile();
+    done_wait_output();
+  endtask
+
+  task automatic done_enable_source();
+    ctrl_value = CTRL_ENABLE;
+    write_register(ADDR_CTRL, ctrl_value);
+  endtask
+
+  // the rising clk edge that takes the write is read before the cycle counter advances
+  task automatic done_timed_write(input logic [7:0] address, input logic [31:0] data, output longint taken_cycle,
+                                  output logic [1:0] response);
+    bit taken;
+    bit answered;
+    int waited;
+    taken = 1'b0;
+    answered = 1'b0;
+    waited = 0;
+    taken_cycle = -1;
+    response = '1;
+    s_axil_awaddr = address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    while (!answered) begin
+      @(posedge axil_clk);
+      waited++;
+      if (waited > AXIL_TIMEOUT)
+        fail($sformatf("write to %s got no response", register_name(address)));
+      if (taken && s_axil_bvalid === 1'b1) begin
+        answered = 1'b1;
+        response = s_axil_bresp;
+      end
+      if (!taken && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
+        taken = 1'b1;
+        taken_cycle = cycle;
+      end
+      @(negedge clk);
+      if (taken) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_awaddr = '0;
+        s_axil_wvalid = 1'b0;
+        s_axil_wdata = '0;
+        s_axil_wstrb = '0;
+      end
+      if (answered)
+        s_axil_bready = 1'b0;
+    end
+  endtask
+
+  // set by the handshake of the last pixel, not by its offer or by any other pixel
+  task automatic check_done_set();
+    expect_register(ADDR_DONE, 32'h0, "after reset");
+    done_enable_source();
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_queue_tile();
+    done_wait_last_pixel("in the first tile");
+    wait_clk(200);
+    expect_register(ADDR_DONE, 32'h0, "while the last pixel of the first tile waits for m_axis_tready");
+    expect_register(ADDR_TILES, 32'h0, "while the last pixel of the first tile waits for m_axis_tready");
+    done_release_last_pixel();
+    done_hold_last_pixel();
+    wait (expected_position == TILE_PIXELS);
+    settle();
+    expect_register(ADDR_DONE, DONE_TILE, "after the last pixel of the first tile was accepted");
+    expect_register(ADDR_TILES, 32'h1, "after the last pixel of the first tile was accepted");
+    write_register(ADDR_DONE, DONE_TILE);
+    expect_register(ADDR_DONE, 32'h0, "after a clear while the second tile streams");
+    done_wait_last_pixel("in the second tile");
+    expect_register(ADDR_DONE, 32'h0, "with every pixel of the second tile but the last accepted");
+    expect_register(ADDR_TILES, 32'h1, "with every pixel of the second tile but the last accepted");
+    done_release_last_pixel();
+    done_wait_output();
+    expect_register(ADDR_DONE, DONE_TILE, "after the last pixel of the second tile was accepted");
+    expect_register(ADDR_TILES, 32'h2, "after the last pixel of the second tile was accepted");
+  endtask
+
+  task automatic check_done_write_one_to_clear();
+    write_register(ADDR_DONE, 32'h0);
+    expect_register(ADDR_DONE, DONE_TILE, "after writing 0");
+    write_register(ADDR_DONE, 32'hFFFF_FFFE);
+    expect_register(ADDR_DONE, DONE_TILE, "after writing ones outside its field");
+    write_register(ADDR_DONE, DONE_TILE, 4'b1110);
+    expect_register(ADDR_DONE, DONE_TILE, "after writing 1 with wstrb[0] clear");
+    write_register(ADDR_DONE, 32'hFFFF_FFFF, 4'b0001);
+    expect_register(ADDR_DONE, 32'h0, "after writing 1");
+    write_register(ADDR_DONE, 32'hFFFF_FFFF);
+    expect_register(ADDR_DONE, 32'h0, "after writing all ones to the clear flag");
+  endtask
+
+  // one trial places the last pixel's handshake offset clk edges after the edge that takes a clear of
+  // DONE. The release of m_axis_tready and the write start from the same falling edge, the write later
+  // by an even count so that it meets axil_clk in the same phase.
+  task automatic done_clear_trial(input int target, output int offset, output logic [31:0] flag);
+    logic [31:0] tiles_before;
+    logic [1:0] response;
+    longint start;
+    longint taken;
+    int lead;
+    int write_delay;
+    int release_delay;
+    write_register(ADDR_DONE, DONE_TILE);
+    read_register(ADDR_TILES, tiles_before);
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel($sformatf("for the trial at %0d", target));
+    expect_register(ADDR_DONE, 32'h0, "with the last pixel waiting before a trial");
+
+    lead = target + done_write_latency - 1;
+    write_delay = lead < 0 ? ((1 - lead) / 2) * 2 : 0;
+    release_delay = lead + write_delay;
+    @(posedge axil_clk);
+    @(negedge clk);
+    start = cycle;
+    fork
+      begin
+        wait_clk(write_delay);
+        done_timed_write(ADDR_DONE, DONE_TILE, taken, response);
+      end
+      begin
+        wait_clk(release_delay);
+        done_release_last_pixel();
+      end
+    join
+    done_wait_output();
+    check(response === RESP_OKAY, $sformatf("a clear of DONE was answered %b", response));
+    offset = int'(last_output_cycle - taken);
+    wait_clk(8);
+    read_register(ADDR_DONE, flag);
+    expect_register(ADDR_TILES, tiles_before + 32'h1, "after a trial");
+  endtask
+
+  task automatic check_done_against_clear();
+    logic [31:0] flag;
+    logic [1:0] response;
+    longint start;
+    longint taken;
+    int offset;
+    int mismatches;
+    bit expected;
+    bit placed[int];
+
+    // edges from the falling clk edge after an axil_clk edge to the edge that takes a write
+    @(posedge axil_clk);
+    @(negedge clk);
+    start = cycle;
+    done_timed_write(ADDR_DONE, DONE_TILE, taken, response);
+    check(response === RESP_OKAY, $sformatf("a clear of DONE was answered %b", response));
+    done_write_latency = int'(taken - start);
+    $display("done: a write offered after an axil_clk edge is taken %0d clk edges later", done_write_latency);
+
+    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
+    mismatches = 0;
+    for (int target = DONE_SWEEP_FIRST; target <= DONE_SWEEP_LAST; target++) begin
+      done_clear_trial(target, offset, flag);
+      placed[offset] = 1'b1;
+      expected = offset > DONE_CLEAR_EDGE;
+      repeat (IRQ_DELAY) @(posedge axil_clk);
+      @(negedge clk);
+      $display("done: last pixel accepted %0d clk edges after the clear was taken, DONE reads %h and irq %b, expected %0d",
+               offset, flag, irq, expected);
+      checks += 2;
+      if (flag !== {31'h0, expected} || irq !== expected)
+        mismatches++;
+    end
+    if (mismatches > 0)
+      fail($sformatf("%0d placements of the last pixel against a clear of DONE gave the wrong flag or irq", mismatches));
+    for (int target = DONE_SWEEP_FIRST; target <= DONE_SWEEP_LAST; target++)
+      check(placed.exists(target), $sformatf("no trial accepted the last pixel %0d clk edges after the clear", target));
+    write_register(ADDR_IRQ_EN, 32'h0);
+  endtask
+
+  // the edge at which irq is first seen low after a clear, counted from the edge that takes the write
+  task automatic done_clear_to_irq(input logic [7:0] address, input logic [31:0] data, output int edges);
+    logic [1:0] response;
+    longint taken;
+    longint low_cycle;
+    @(posedge axil_clk);
+    @(negedge clk);
+    low_cycle = -1;
+    taken = -1;
+    fork
+      done_timed_write(address, data, taken, response);
+      while (low_cycle < 0) begin
+        @(posedge axil_clk);
+        if (irq === 1'b0)
+          low_cycle = cycle;
+        else if (taken >= 0 && cycle > taken + 200)
+          fail($sformatf("irq stayed high after a clear of %s", register_name(address)));
+      end
+    join
+    check(response === RESP_OKAY, $sformatf("a clear of %s was answered %b", register_name(address), response));
+    edges = int'(low_cycle - taken);
+  endtask
+
+  // a clear of DONE must reach irq at the same edge as a clear of ERR
+  task automatic check_done_clear_like_err();
+    int err_edges;
+    int done_edges;
+    int count;
+    done_finish_tile();
+    @(negedge clk);
+    count = source_beats.size() + 1;
+    source_beats.push_back(invalid_header(1'b1));
+    send_limit = source_beats.size();
+    wait (source_position == count);
+    settle();
+    wait_clk(20);
+    expect_register(ADDR_ERR, ERR_STREAM, "after an invalid header outside a tile");
+    expect_register(ADDR_DONE, DONE_TILE, "after a tile");
+    write_register(ADDR_IRQ_EN, ERR_STREAM);
+    expect_irq(1'b1, "with ERR.STREAM set and enabled");
+    done_clear_to_irq(ADDR_ERR, ERR_STREAM, err_edges);
+    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
+    expect_irq(1'b1, "with DONE set and enabled");
+    done_clear_to_irq(ADDR_DONE, DONE_TILE, done_edges);
+    $display("done: irq is seen low %0d clk edges after a clear of ERR is taken and %0d after one of DONE",
+             err_edges, done_edges);
+    check(done_edges == err_edges,
+          $sformatf("irq fell %0d clk edges after a clear of DONE and %0d after one of ERR", done_edges, err_edges));
+    write_register(ADDR_IRQ_EN, 32'h0);
+  endtask
+
+  task automatic test_done();
+    watchdog_cycles = 400000;
+    start_clean();
+    check_done_set();
+    check_done_write_one_to_clear();
+    check_done_against_clear();
+    check_done_clear_like_err();
+  endtask
+
+  // irq against every enable with DONE and ERR.STREAM in each combination
+  task automatic done_irq_table(input logic done_flag, input logic stream_flag);
+    logic [31:0] flags;
+    bit expected;
+    read_register(ADDR_DONE, flags);
+    check(flags === {31'h0, done_flag}, $sformatf("DONE reads %h before the irq table, expected %0d", flags, done_flag));
+    read_register(ADDR_ERR, flags);
+    check(flags === (stream_flag ? ERR_STREAM : 32'h0),
+          $sformatf("ERR reads %h before the irq table, expected STREAM %0d alone", flags, stream_flag));
+    for (int enable = 0; enable < 16; enable++) begin
+      write_register(ADDR_IRQ_EN, 32'(enable));
+      expected = (done_flag && enable[3]) || (stream_flag && enable[2]);
+      expect_irq(expected, $sformatf("with IRQ_EN = %h, DONE = %0d and ERR = %h", enable, done_flag, flags));
+    end
+  endtask
+
+  task automatic test_done_irq();
+    logic [31:0] id;
+    int count;
+    watchdog_cycles = 200000;
+    start_clean();
+
+    read_register(ADDR_ID, id);
+    check(id[31:16] === 16'h4D42 && id[15:8] === 8'd1 && id[7:0] === ID_VALUE[7:0],
+          $sformatf("ID reads %h, expected 4d42 in [31:16], 1 in [15:8] and %0d in [7:0]", id, ID_VALUE[7:0]));
+
+    // enable readback
+    write_register(ADDR_IRQ_EN, 32'hFFFF_FFFF);
+    expect_register(ADDR_IRQ_EN, 32'hF, "after writing all ones");
+    write_register(ADDR_IRQ_EN, 32'h0);
+    expect_register(ADDR_IRQ_EN, 32'h0, "after writing 0");
+    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
+    expect_register(ADDR_IRQ_EN, IRQ_EN_DONE, "after writing 8");
+    write_register(ADDR_IRQ_EN, 32'h0, 4'b1110);
+    expect_register(ADDR_IRQ_EN, IRQ_EN_DONE, "after writing 0 with wstrb[0] clear");
+
+    // DONE alone raises irq once the last pixel is accepted
+    done_enable_source();
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel("in the first tile");
+    expect_irq(1'b0, "with IRQ_EN = 8 and the last pixel waiting");
+    done_release_last_pixel();
+    done_wait_output();
+    expect_irq(1'b1, "with IRQ_EN = 8 after the last pixel was accepted");
+    done_irq_table(1'b1, 1'b0);
+
+    // an invalid header outside a tile sets STREAM
+    write_register(ADDR_IRQ_EN, 32'h0);
+    @(negedge clk);
+    count = source_beats.size() + 1;
+    source_beats.push_back(invalid_header(1'b1));
+    send_limit = source_beats.size();
+    wait (source_position == count);
+    settle();
+    wait_clk(20);
+    done_irq_table(1'b1, 1'b1);
+
+    // one flag cleared under both enables leaves irq to the other
+    write_register(ADDR_IRQ_EN, IRQ_EN_DONE | ERR_STREAM);
+    write_register(ADDR_DONE, DONE_TILE);
+    expect_irq(1'b1, "after clearing DONE with ERR.STREAM still set");
+    done_irq_table(1'b0, 1'b1);
+    write_register(ADDR_IRQ_EN, IRQ_EN_DONE | ERR_STREAM);
+    write_register(ADDR_ERR, ERR_STREAM);
+    expect_irq(1'b0, "after clearing ERR.STREAM with DONE clear");
+    done_irq_table(1'b0, 1'b0);
+    write_register(ADDR_IRQ_EN, IRQ_EN_DONE | ERR_STREAM);
+    done_finish_tile();
+    expect_irq(1'b1, "with IRQ_EN = c after a tile");
+    write_register(ADDR_IRQ_EN, 32'h0);
+  endtask
+
+  // both resets at their minimum lengths unless a transfer inside them needs longer
+  task automatic done_core_reset_fall();
+    @(posedge axil_clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+  endtask
+
+  task automatic done_core_reset_rise(input longint fall_cycle);
+    while (cycle - fall_cycle < CORE_RESET_CYCLES)
+      @(negedge clk);
+    rst_n = 1'b1;
+    wait_clear_done();
+  endtask
+
+  task automatic done_register_reset(input string when);
+    @(posedge axil_clk);
+    @(negedge clk);
+    axil_rst_n = 1'b0;
+    wait_clk(2 * AXIL_RESET_CYCLES);
+    axil_rst_n = 1'b1;
+    ctrl_value = '0;
+    expect_register(ADDR_DONE, 32'h0, when);
+    expect_register(ADDR_IRQ_EN, 32'h0, when);
+    expect_irq(1'b0, when);
+  endtask
+
+  task automatic test_done_resets();
+    logic [31:0] value;
+    longint fall_cycle;
+    longint accept_cycle;
+    watchdog_cycles = 400000;
+    start_clean();
+    done_enable_source();
+    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
+    done_finish_tile();
+    expect_register(ADDR_DONE, DONE_TILE, "after a tile");
+
+    // kept under a core reset, readable and clearable during it, irq unaffected
+    done_core_reset_fall();
+    fall_cycle = cycle;
+    wait_clk(RESET_LATENCY + 2);
+    check(irq === 1'b1, "irq fell under a core reset with DONE set and enabled");
+    expect_register(ADDR_DONE, DONE_TILE, "during a core reset");
+    check(irq === 1'b1, "irq fell under a core reset with DONE set and enabled");
+    done_core_reset_rise(fall_cycle);
+    expect_register(ADDR_DONE, DONE_TILE, "after a core reset");
+    expect_register(ADDR_TILES, 32'h0, "after a core reset");
+    expect_irq(1'b1, "after a core reset with DONE set and enabled");
+    done_core_reset_fall();
+    fall_cycle = cycle;
+    wait_clk(RESET_LATENCY + 2);
+    write_register(ADDR_DONE, DONE_TILE);
+    expect_register(ADDR_DONE, 32'h0, "after a clear during a core reset");
+    expect_irq(1'b0, "after a clear during a core reset");
+    check(!rst_n, "the core reset ended before its clear was checked");
+    done_core_reset_rise(fall_cycle);
+    expect_register(ADDR_DONE, 32'h0, "after a core reset that met a clear");
+
+    // a tile held at its last pixel and then cut by a core reset sets nothing
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel("before a core reset");
+    done_core_reset_fall();
+    fall_cycle = cycle;
+    wait_clk(CORE_RESET_CYCLES);
+    expected_position = expected_beats.size();
+    done_release_last_pixel();
+    done_core_reset_rise(fall_cycle);
+    wait_clk(50);
+    expect_register(ADDR_DONE, 32'h0, "after a core reset cut a tile at its last pixel");
+    expect_register(ADDR_TILES, 32'h0, "after a core reset cut a tile at its last pixel");
+    expect_irq(1'b0, "after a core reset cut a tile at its last pixel");
+
+    // a tile cut in mid-output
+    done_queue_tile();
+    while (expected_position % TILE_PIXELS < TILE_PIXELS / 2)
+      @(negedge clk);
+    done_core_reset_fall();
+    fall_cycle = cycle;
+    wait_clk(RESET_LATENCY + 2);
+    expected_position = expected_beats.size();
+    done_core_reset_rise(fall_cycle);
+    wait_clk(50);
+    expect_register(ADDR_DONE, 32'h0, "after a core reset cut a tile in mid-output");
+    expect_register(ADDR_TILES, 32'h0, "after a core reset cut a tile in mid-output");
+
+    // the next tile counts and sets DONE again
+    done_finish_tile();
+    expect_register(ADDR_DONE, DONE_TILE, "after the first tile that follows the core resets");
+    expect_register(ADDR_TILES, 32'h1, "after the first tile that follows the core resets");
+    expect_irq(1'b1, "after the first tile that follows the core resets");
+
+    // a last pixel accepted at the edge before rst_n falls has finished its tile
+    write_register(ADDR_DONE, DONE_TILE);
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel("just before a core reset");
+    done_release_last_pixel();
+    wait (expected_position == expected_beats.size());
+    accept_cycle = last_output_cycle;
+    @(negedge clk);
+    rst_n = 1'b0;
+    fall_cycle = cycle;
+    check(fall_cycle == accept_cycle + 1, "the core reset did not fall right after the last pixel was accepted");
+    done_core_reset_rise(fall_cycle);
+    expect_register(ADDR_DONE, DONE_TILE, "after a core reset that fell right after a last pixel was accepted");
+    expect_register(ADDR_TILES, 32'h0, "after a core reset that fell right after a last pixel was accepted");
+
+    // cleared by a register-file reset, with irq low under it
+    done_register_reset("after a register-file reset");
+    done_enable_source();
+
+    // a last pixel accepted right before axil_rst_n falls, or while it is low, leaves DONE clear
+    done_finish_tile();
+    expect_register(ADDR_DONE, DONE_TILE, "after a tile that follows the register-file reset");
+    write_register(ADDR_DONE, DONE_TILE);
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel("just before a register-file reset");
+    done_release_last_pixel();
+    wait (expected_position == expected_beats.size());
+    @(negedge clk);
+    axil_rst_n = 1'b0;
+    wait_clk(2 * AXIL_RESET_CYCLES);
+    axil_rst_n = 1'b1;
+    ctrl_value = '0;
+    expect_register(ADDR_DONE, 32'h0, "after a register-file reset that fell right after a last pixel was accepted");
+    done_enable_source();
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel("before a register-file reset");
+    @(posedge axil_clk);
+    @(negedge clk);
+    axil_rst_n = 1'b0;
+    fall_cycle = cycle;
+    wait_clk(2);
+    done_release_last_pixel();
+    wait (expected_position == expected_beats.size());
+    accept_cycle = last_output_cycle;
+    settle();
+    while (cycle - accept_cycle < 2 * AXIL_RESET_CYCLES)
+      @(negedge clk);
+    check(!axil_rst_n && accept_cycle > fall_cycle,
+          "the last pixel was not accepted while axil_rst_n was low");
+    axil_rst_n = 1'b1;
+    ctrl_value = '0;
+    expect_register(ADDR_DONE, 32'h0, "after a register-file reset during which a last pixel was accepted");
+    read_register(ADDR_TILES, value);
+    check(value === 32'h3, $sformatf("TILES reads %h after the tiles through the register-file resets, expected 3", value));
+
+    // and set again by the next tile
+    done_enable_source();
+    done_finish_tile();
+    expect_register(ADDR_DONE, DONE_TILE, "after the tile that follows the register-file resets");
+  endtask
+
 endmodule
--- a/tb/mbe_tb_pkg.sv
+++ b/tb/mbe_tb_pkg.sv
@@ -24,8 +24,9 @@
   localparam logic [7:0] ADDR_P_WFLOOR = 8'h1C;
   localparam logic [7:0] ADDR_P_A0 = 8'h20;
   localparam logic [7:0] ADDR_P_B0 = 8'h44;
+  localparam logic [7:0] ADDR_DONE = 8'h68;
   localparam logic [7:0] ADDR_ID = 8'h7C;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_0004;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_0104;
 
   // register fields
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
@@ -38,6 +39,8 @@
   localparam logic [31:0] ERR_WFLOOR = 32'h1;
   localparam logic [31:0] ERR_SAT = 32'h2;
   localparam logic [31:0] ERR_STREAM = 32'h4;
+  localparam logic [31:0] DONE_TILE = 32'h1;
+  localparam logic [31:0] IRQ_EN_DONE = 32'h8;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -55,7 +58,7 @@
   endfunction
 
   function automatic bit is_mapped(logic [7:0] address);
-    return address[1:0] == 2'b00 && (address <= 8'h64 || address == ADDR_ID);
+    return address[1:0] == 2'b00 && (address <= ADDR_DONE || address == ADDR_ID);
   endfunction
 
   function automatic logic [31:0] field_mask(logic [7:0] address);
@@ -64,7 +67,8 @@
       ADDR_COMMIT: return 32'h1;
       ADDR_STATUS: return 32'h1F;
       ADDR_ERR: return 32'h7;
-      ADDR_IRQ_EN: return 32'h7;
+      ADDR_IRQ_EN: return 32'hF;
+      ADDR_DONE: return 32'h1;
       ADDR_P_CTRL: return 32'h1;
       default: return 32'hFFFF_FFFF;
     endcase
@@ -97,6 +101,7 @@
       ADDR_IRQ_EN: return "IRQ_EN";
       ADDR_P_CTRL: return "P_CTRL";
       ADDR_P_WFLOOR: return "P_WFLOOR";
+      ADDR_DONE: return "DONE";
       ADDR_ID: return "ID";
       default: begin
         if (address >= ADDR_P_A0 && address < ADDR_P_B0)
