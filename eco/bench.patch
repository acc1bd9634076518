--- a/tb/mbe_tb.sv
+++ b/tb/mbe_tb.sv
@@ -210,6 +210,7 @@
   longint last_output_cycle = -1;
   bit sink_random = 1'b0;
   bit sink_hold = 1'b0;
+  bit reset_edge_handshake = 1'b0;
   int unsigned sink_state = 32'h2;
   int stall_left = 0;
   int stall_pixel = -1;
@@ -236,7 +237,7 @@
     // outputs mean nothing before the first reset has acted, from a random start state
     if (outputs_known && m_axis_tvalid === 1'b1 && m_axis_tready) begin
       got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
-      if (!rst_n && m_axis_tlast === 1'b1)
+      if (!rst_n && m_axis_tlast === 1'b1 && !reset_edge_handshake)
         fail("an output tile was completed while the core reset was asserted");
       if (expected_position >= expected_beats.size()) begin
         fail($sformatf("output beat beyond the expected %0d beats: %s", expected_beats.size(), beat_text(got)));
@@ -1406,6 +1407,7 @@
       expect_register(8'(address), reset_value(8'(address)), when);
     expect_register(ADDR_IRQ_EN, 32'h0, when);
     expect_register(ADDR_ERR, 32'h0, when);
+    expect_register(ADDR_DONE, done_after_register_reset(), when);
     expect_register(ADDR_COMMIT, 32'h1, when);
     expect_irq(1'b0, when);
   endtask
@@ -2411,6 +2413,8 @@
     logic [31:0] err_late;
     logic [31:0] go_kept;
     logic [31:0] err_kept;
+    logic [31:0] done_kept;
+    logic [31:0] done_after;
     logic [31:0] status_kept;
     logic [31:0] go_after;
     logic [31:0] err_after;
@@ -2458,6 +2462,7 @@
           wait_clk(64);
       end
       read_register(ADDR_ERR, err_kept);
+      read_register(ADDR_DONE, done_kept);
       read_register(ADDR_COMMIT, go_kept);
       map_settled = status_kept[STATUS_MAP_IDLE] === 1'b1;
       err_late = settled ? 32'h0 : map_settled ? ERR_SAT : ERR_WFLOOR | ERR_SAT | ERR_STREAM;
@@ -2479,9 +2484,12 @@
       // kept through the core reset
       read_register(ADDR_COMMIT, go_after);
       read_register(ADDR_ERR, err_after);
+      read_register(ADDR_DONE, done_after);
       read_register(ADDR_STATUS, status);
       check(map_settled ? go_after === go_kept : (go_after & ~go_kept) === 32'h0,
             $sformatf("COMMIT reads %h after the core reset, %h before it", go_after, go_kept));
+      check(done_after === done_kept || (!settled && done_kept === 32'h0 && done_after === DONE_TILE),
+            $sformatf("DONE reads %h after the core reset, %h before it", done_after, done_kept));
       check((err_kept & ~err_after) === 32'h0 && (err_after & ~err_kept & ~err_late) === 32'h0,
             $sformatf("ERR reads %h after the core reset, %h before it", err_after, err_kept));
       if (map_settled)
@@ -2590,14 +2598,22 @@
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
@@ -2614,4 +2630,784 @@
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
+    int first_end;
+    expect_register(ADDR_DONE, 32'h0, "after reset");
+    done_enable_source();
+    done_hold_last_pixel();
+    done_queue_tile();
+    first_end = expected_beats.size();
+    done_queue_tile();
+    done_wait_last_pixel("in the first tile");
+    wait_clk(200);
+    expect_register(ADDR_DONE, 32'h0, "while the last pixel of the first tile waits for m_axis_tready");
+    expect_register(ADDR_TILES, 32'h0, "while the last pixel of the first tile waits for m_axis_tready");
+    done_release_last_pixel();
+    done_hold_last_pixel();
+    wait (expected_position == first_end);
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
+    watchdog_cycles = cycle + 400000;
+    start_clean();
+    check_done_set();
+    check_done_write_one_to_clear();
+    check_done_against_clear();
+    check_done_clear_like_err();
+    check_read_with_clear();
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
+    watchdog_cycles = cycle + 200000;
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
+    watchdog_cycles = cycle + 1000000;
+    start_clean();
+
+    // last pixels at the edges of each reset, and clears that meet them
+    check_done_clear_reset_crossings();
+    check_done_core_reset_edges();
+    check_done_register_reset_edges();
+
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
+  // a read and a clear of one flag register taken together return the flags before the clear
+  task automatic done_read_with_clear(input logic [7:0] address, input logic [31:0] flags);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] value;
+    expect_register(address, flags, "before a read and a clear taken together");
+    fork
+      axil_write(address, flags, 4'hF, 0, 0, 1'b1, write_response);
+      axil_read(address, 1'b1, value, read_response);
+    join
+    check(write_response === RESP_OKAY && read_response === RESP_OKAY,
+          $sformatf("a clear and a read of %s together were answered %b and %b", register_name(address),
+                    write_response, read_response));
+    check(last_aw_cycle == last_ar_cycle && last_w_cycle == last_ar_cycle,
+          $sformatf("a clear and a read of %s offered together were taken apart (AW %0d, W %0d, AR %0d)",
+                    register_name(address), last_aw_cycle, last_w_cycle, last_ar_cycle));
+    check(value === flags,
+          $sformatf("a read of %s taken with its clear returned %h, expected the flags before the clear, %h",
+                    register_name(address), value, flags));
+    expect_register(address, 32'h0, "after a clear taken with a read");
+  endtask
+
+  task automatic check_read_with_clear();
+    int count;
+    done_finish_tile();
+    @(negedge clk);
+    count = source_beats.size() + 1;
+    source_beats.push_back(invalid_header(1'b1));
+    send_limit = source_beats.size();
+    wait (source_position == count);
+    settle();
+    wait_clk(20);
+    done_read_with_clear(ADDR_DONE, DONE_TILE);
+    done_read_with_clear(ADDR_ERR, ERR_STREAM);
+  endtask
+
+  // tile ends at the output port, and the clk cycle of the third axil_clk edge after axil_rst_n rises,
+  // the last one at which a tile end is lost to the register-file reset
+  localparam int DONE_RELEASE_EDGE = 3;
+
+  longint done_tile_end_cycle = -1;
+  longint done_release_cycle = -1;
+  int done_release_edges = 0;
+
+  always @(posedge clk) begin : done_tile_end_monitor
+    if (outputs_known && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1)
+      done_tile_end_cycle = cycle;
+  end
+
+  always @(posedge axil_clk) begin : done_release_monitor
+    if (axil_rst_n !== 1'b1) begin
+      done_release_edges = 0;
+      done_release_cycle = -1;
+    end else if (done_release_edges < DONE_RELEASE_EDGE) begin
+      done_release_edges++;
+      if (done_release_edges == DONE_RELEASE_EDGE)
+        done_release_cycle = cycle;
+    end
+  end
+
+  function automatic logic [31:0] done_after_register_reset();
+    return {31'h0, done_release_cycle >= 0 && done_tile_end_cycle > done_release_cycle};
+  endfunction
+
+  // The last pixel is accepted at clk edge edge_index, counted from the edge before rst_n falls. The
+  // engine still offers it at the first two edges of the reset, and only one accepted at the first
+  // edge finishes its tile.
+  task automatic done_core_reset_edge(input int edge_index, output bit mismatch);
+    logic [31:0] flag;
+    longint fall_cycle;
+    int accepted_edge;
+    bit expected;
+    if (ctrl_value != CTRL_ENABLE)
+      done_enable_source();
+    write_register(ADDR_DONE, DONE_TILE);
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel($sformatf("for a core reset at edge %0d", edge_index));
+    expect_register(ADDR_DONE, 32'h0, "with the last pixel waiting before a core reset");
+    @(posedge axil_clk);
+    @(negedge clk);
+    reset_edge_handshake = 1'b1;
+    if (edge_index < 2) begin
+      done_release_last_pixel();
+      wait_clk(2 - edge_index);
+      rst_n = 1'b0;
+      fall_cycle = cycle;
+    end else begin
+      rst_n = 1'b0;
+      fall_cycle = cycle;
+      wait_clk(edge_index - 2);
+      done_release_last_pixel();
+    end
+    wait_clk(CORE_RESET_CYCLES);
+    reset_edge_handshake = 1'b0;
+    if (expected_position == expected_beats.size()) begin
+      accepted_edge = int'(last_output_cycle - fall_cycle + 1);
+    end else begin
+      accepted_edge = -100;
+      expected_position = expected_beats.size();
+    end
+    check(accepted_edge == edge_index,
+          $sformatf("the last pixel was to be accepted at edge %0d of a core reset and was at %0d", edge_index,
+                    accepted_edge));
+    done_core_reset_rise(fall_cycle);
+    read_register(ADDR_DONE, flag);
+    expected = edge_index <= 1;
+    mismatch = flag !== {31'h0, expected};
+    $display("done: last pixel accepted at clk edge %0d of a core reset, DONE reads %h, expected %0d", accepted_edge,
+             flag, expected);
+    expect_register(ADDR_TILES, 32'h0, "after a core reset that met a last pixel");
+  endtask
+
+  task automatic check_done_core_reset_edges();
+    int mismatches;
+    bit mismatch;
+    mismatches = 0;
+    for (int edge_index = -1; edge_index <= 2; edge_index++) begin
+      done_core_reset_edge(edge_index, mismatch);
+      mismatches += mismatch;
+      checks++;
+    end
+    if (mismatches > 0)
+      fail($sformatf("%0d placements of the last pixel against a core reset gave the wrong DONE", mismatches));
+  endtask
+
+  // The last pixel is released release_delay falling clk edges after axil_rst_n falls, from the high or
+  // the low half of axil_clk, and the reset lasts its minimum of 4 axil_clk cycles.
+  task automatic done_register_reset_edge(input bit low_half, input int release_delay, output int offset,
+                                          output logic [31:0] flag);
+    done_enable_source();
+    write_register(ADDR_DONE, DONE_TILE);
+    done_hold_last_pixel();
+    done_queue_tile();
+    done_wait_last_pixel("before a register-file reset");
+    @(posedge axil_clk);
+    @(negedge clk);
+    if (low_half)
+      @(negedge clk);
+    fork
+      begin
+        axil_rst_n = 1'b0;
+        wait_clk(2 * AXIL_RESET_CYCLES);
+        axil_rst_n = 1'b1;
+      end
+      begin
+        wait_clk(release_delay);
+        done_release_last_pixel();
+      end
+    join
+    ctrl_value = '0;
+    done_wait_output();
+    wait_clk(8);
+    offset = int'(done_tile_end_cycle - done_release_cycle);
+    read_register(ADDR_DONE, flag);
+  endtask
+
+  task automatic check_done_register_reset_edges();
+    logic [31:0] flag;
+    int offset;
+    int mismatches;
+    bit expected;
+    bit placed[int];
+    mismatches = 0;
+    for (int low_half = 0; low_half < 2; low_half++) begin
+      placed.delete();
+      for (int release_delay = 2; release_delay <= 16; release_delay++) begin
+        if (release_delay > 2 && release_delay < 7)
+          continue;
+        done_register_reset_edge(low_half, release_delay, offset, flag);
+        placed[offset] = 1'b1;
+        expected = offset > 0;
+        $display("done: axil_rst_n asserted with axil_clk %s, last pixel accepted %0d clk edges after the third axil_clk edge of the release, DONE reads %h, expected %0d",
+                 low_half ? "low" : "high", offset, flag, expected);
+        checks++;
+        if (flag !== {31'h0, expected})
+          mismatches++;
+      end
+      for (int target = -3; target <= 3; target++)
+        check(placed.exists(target),
+              $sformatf("no trial accepted the last pixel %0d clk edges from the end of a register-file reset", target));
+    end
+    if (mismatches > 0)
+      fail($sformatf("%0d placements of the last pixel against a register-file reset gave the wrong DONE", mismatches));
+  endtask
+
+  // a clear of DONE in flight while one reset is asserted at each clk cycle of the write
+  task automatic done_clear_meets_reset(input reset_kind_t kind, input int offset, output int window,
+                                        output bit mismatch);
+    logic [31:0] flag;
+    logic [1:0] response;
+    longint taken_cycle;
+    longint taken_axil;
+    longint start;
+    bit answered;
+    if (ctrl_value != CTRL_ENABLE)
+      done_enable_source();
+    done_finish_tile();
+    expect_register(ADDR_DONE, DONE_TILE, "before a clear that meets a reset");
+    @(posedge axil_clk);
+    @(negedge clk);
+    start = cycle;
+    reset_applied = 1'b0;
+    fork
+      try_write(ADDR_DONE, DONE_TILE, answered, response, taken_cycle, taken_axil);
+      if (offset >= 0) begin
+        wait_clk(offset);
+        pulse_reset(kind);
+      end
+    join
+    window = int'(cycle - start);
+    if (offset >= 0 && resets_core(kind))
+      wait_clear_done();
+    else
+      wait_clk(4);
+    read_register(ADDR_DONE, flag);
+    mismatch = flag !== 32'h0;
+    if (offset < 0 || kind == RESET_CORE)
+      mismatch |= !(answered && response === RESP_OKAY);
+    if (mismatch || offset < 0)
+      $display("done: clear of DONE with %s: answered %0b with %b, DONE reads %h, expected 0",
+               offset < 0 ? "no reset" : $sformatf("%s at +%0d", reset_kind_name(kind), offset), answered, response,
+               flag);
+  endtask
+
+  task automatic check_done_clear_reset_crossings();
+    reset_kind_t kinds[2];
+    int window;
+    int unused;
+    int mismatches;
+    bit mismatch;
+    kinds = '{RESET_CORE, RESET_REGS};
+    mismatches = 0;
+    done_clear_meets_reset(RESET_CORE, -1, window, mismatch);
+    mismatches += mismatch;
+    foreach (kinds[k])
+      for (int offset = 0; offset <= window; offset++) begin
+        done_clear_meets_reset(kinds[k], offset, unused, mismatch);
+        mismatches += mismatch;
+        checks++;
+      end
+    $display("done: a clear of DONE takes %0d clk cycles, %0d placements of a reset against it gave the wrong outcome",
+             window, mismatches);
+    if (mismatches > 0)
+      fail($sformatf("%0d placements of a reset against a clear of DONE gave the wrong outcome", mismatches));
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
