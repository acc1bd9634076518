module mbe_tb;

  import mbe_tb_pkg::*;

  // a reset reaches the port registers through the synchronizer, which asserts at once, and one
  // registered tree stage, so a ready or valid may still be high at the first two edges after the
  // reset input falls
  localparam int RESET_LATENCY = 2;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int AXIL_TIMEOUT = 20000;
  localparam int FIFO_BEATS = 3072;
  localparam real FULL_LOAD_TARGET = 15.2;
  localparam int IRQ_DELAY = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // source stream
  logic [39:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // output stream
  logic [39:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // register interface
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  // test ports
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  lovat_mbe dut (
    .clk           (clk),
    .axil_clk      (axil_clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock generation
  real period_ns = 0.709;
  int period_ps = 709;

  initial begin : clock_source
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    // axil_clk toggles on every rising edge of clk, so its rising edges line up with clk's
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint axil_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // verdict
  string test_name = "";
  string case_name = "";
  longint checks = 0;
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime / 1ns);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // source driver
  beat_t source_beats[$];
  int source_position = 0;
  int send_limit = 0;
  bit source_hold = 1'b0;
  bit source_gaps = 1'b0;
  int unsigned source_state = 32'h1;
  int gap_left = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  realtime last_accept_time = 0;
  bit accept_watch = 1'b0;
  int accept_misses = 0;
  longint source_waits = 0;

  function automatic bit source_gap();
    int unsigned draw;
    if (!source_gaps)
      return 1'b0;
    if (gap_left == 0) begin
      draw = next_random(source_state);
      if (draw[9:0] == 10'd0)
        gap_left = 100 + int'(draw[31:16] % 400);
      else if (draw[1:0] == 2'd0)
        gap_left = 1 + int'(draw[31:16] % 4);
    end
    if (gap_left == 0)
      return 1'b0;
    gap_left--;
    return 1'b1;
  endfunction

  always @(posedge clk) begin : source_driver
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      last_accept_time = $realtime;
      source_position++;
    end
    if (accept_watch && !accepted)
      accept_misses++;
    if (s_axis_tvalid && s_axis_tready !== 1'b1)
      source_waits++;

    if (source_hold) begin
      s_axis_tvalid <= 1'b0;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= '0;
    end else if (s_axis_tvalid && !accepted) begin
      // a presented beat stays until it is taken
    end else if (source_position < source_beats.size() && source_position < send_limit && !source_gap()) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= source_beats[source_position];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= '0;
    end
  end

  // output sink and checker
  beat_t expected_beats[$];
  int expected_labels[$];
  int expected_position = 0;
  longint tiles_received = 0;
  longint tile_start_cycle = -1;
  longint last_output_cycle = -1;
  realtime tile_start_times[$];
  realtime tile_end_times[$];
  bit sink_random = 1'b0;
  bit sink_hold = 1'b0;
  bit reset_edge_handshake = 1'b0;
  int unsigned sink_state = 32'h2;
  int stall_left = 0;
  int stall_pixel = -1;
  int stall_length = 0;

  function automatic string beat_text(beat_t beat);
    return $sformatf("tuser %0b tlast %0b key %0d cr %0d cb %0d y %0d (%h)", beat[41], beat[40], beat[39:30],
                     beat[29:20], beat[19:10], beat[9:0], beat[39:0]);
  endfunction

  function automatic void report_mismatch(beat_t got);
    int pixel;
    pixel = expected_position % TILE_PIXELS;
    fail($sformatf("output mismatch in %s, tile %0d pixel %0d (x %0d, y %0d): expected %s, got %s", case_name,
                   expected_labels[expected_position / TILE_PIXELS], pixel, pixel % TILE_WIDTH, pixel / TILE_WIDTH,
                   beat_text(expected_beats[expected_position]), beat_text(got)));
  endfunction

  bit outputs_known = 1'b0;

  always @(posedge clk) begin : output_sink
    beat_t got;
    int unsigned draw;
    // outputs mean nothing before the first reset has acted, from a random start state
    if (outputs_known && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (!rst_n && m_axis_tlast === 1'b1 && !reset_edge_handshake)
        fail("an output tile was completed while the core reset was asserted");
      if (expected_position >= expected_beats.size()) begin
        fail($sformatf("output beat beyond the expected %0d beats: %s", expected_beats.size(), beat_text(got)));
      end else if (got !== expected_beats[expected_position]) begin
        report_mismatch(got);
      end else begin
        checks++;
        expected_position++;
        last_output_cycle = cycle;
        if (got[41]) begin
          tile_start_cycle = cycle;
          tile_start_times.push_back($realtime);
        end
        if (got[40]) begin
          tiles_received++;
          tile_end_times.push_back($realtime);
        end
        if (expected_position % TILE_PIXELS == stall_pixel)
          stall_left = stall_length;
      end
    end

    if (sink_random && stall_left == 0) begin
      draw = next_random(sink_state);
      if (draw[11:0] == 12'd0)
        stall_left = 300 + int'(draw[31:16] % 2200);
      else if (draw[2:0] < 3'd3)
        stall_left = 1 + int'(draw[31:16] % 6);
    end
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= !sink_hold;
    end
  end

  longint watchdog_cycles = 200000;

  always @(posedge clk) begin : watchdog
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d cycles (source at beat %0d of %0d, output at beat %0d of %0d)",
                     watchdog_cycles, source_position, source_beats.size(), expected_position,
                     expected_beats.size()));
  end

  // ports under reset
  int core_low_edges = 0;
  int axil_low_edges = 0;
  int core_latency = RESET_LATENCY + 1;
  int axil_latency = RESET_LATENCY + 1;
  longint core_release_cycle = 0;
  longint tready_rise_cycle = 0;
  bit sweep_watch = 1'b1;

  // the first reset has no falling edge at its input, so it acts one edge later
  always @(posedge clk) begin : core_reset_monitor
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges > core_latency) begin
        checks++;
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low while rst_n is asserted");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not low while rst_n is asserted");
      end
      sweep_watch = 1'b1;
    end else begin
      if (core_low_edges > 0) begin
        core_release_cycle = cycle;
        core_latency = RESET_LATENCY;
      end
      core_low_edges = 0;
      if (sweep_watch && s_axis_tready === 1'b1) begin
        sweep_watch = 1'b0;
        tready_rise_cycle = cycle;
        check(cycle - core_release_cycle >= CLEAR_ENTRIES,
              $sformatf("s_axis_tready rose %0d cycles after the core reset, before a clear sweep of %0d entries could end",
                        cycle - core_release_cycle, CLEAR_ENTRIES));
      end
    end
    if (outputs_known && $isunknown({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                                     s_axil_arready, s_axil_rvalid, irq}))
      fail("a control output is unknown after reset");
  end

  always @(posedge axil_clk) begin : axil_reset_monitor
    if (!axil_rst_n) begin
      axil_low_edges++;
      if (axil_low_edges > axil_latency) begin
        checks++;
        if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
          fail("an AXI4-Lite ready is not low while axil_rst_n is asserted");
        if ({s_axil_bvalid, s_axil_rvalid} !== 2'b00)
          fail("an AXI4-Lite response is valid while axil_rst_n is asserted");
        if (irq !== 1'b0)
          fail("irq is not low while axil_rst_n is asserted");
      end
    end else begin
      if (axil_low_edges > 0)
        axil_latency = RESET_LATENCY;
      axil_low_edges = 0;
    end
  end

  // register interface protocol
  int aw_taken = 0;
  int w_taken = 0;
  int reads_open = 0;
  bit r_waiting = 1'b0;
  bit b_waiting = 1'b0;
  logic [33:0] r_held = '0;
  logic [1:0] b_held = '0;
  bit axil_known = 1'b1;

  // the register file answers nothing meaningful before its first reset
  always @(posedge axil_clk) begin : axil_protocol_monitor
    if (!axil_rst_n || !axil_known) begin
      aw_taken = 0;
      w_taken = 0;
      reads_open = 0;
      r_waiting = 1'b0;
      b_waiting = 1'b0;
    end else begin
      if (r_waiting && (s_axil_rvalid !== 1'b1 || {s_axil_rdata, s_axil_rresp} !== r_held))
        fail("a read response changed or was withdrawn before it was taken");
      if (b_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held))
        fail("a write response changed or was withdrawn before it was taken");
      if (s_axil_arvalid && s_axil_arready)
        reads_open++;
      if (s_axil_awvalid && s_axil_awready)
        aw_taken++;
      if (s_axil_wvalid && s_axil_wready)
        w_taken++;
      if (s_axil_rvalid === 1'b1) begin
        if (reads_open == 0)
          fail("a read response came with no read outstanding");
        if (s_axil_rready)
          reads_open--;
      end
      if (s_axil_bvalid === 1'b1) begin
        if (aw_taken == 0 || w_taken == 0)
          fail("a write response came with no write outstanding");
        if (s_axil_bready) begin
          aw_taken--;
          w_taken--;
        end
      end
      r_waiting = s_axil_rvalid === 1'b1 && !s_axil_rready;
      r_held = {s_axil_rdata, s_axil_rresp};
      b_waiting = s_axil_bvalid === 1'b1 && !s_axil_bready;
      b_held = s_axil_bresp;
    end
  end

  // idle window
  wire [121:0] all_outputs = {s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axil_awready,
                              s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp,
                              s_axil_rvalid, irq, scan_out};
  logic [121:0] idle_snapshot = '0;
  bit idle_window = 1'b0;

  always @(all_outputs) begin : idle_monitor
    if (idle_window && all_outputs !== idle_snapshot)
      fail($sformatf("an output toggled in the idle window (%h, was %h)", all_outputs, idle_snapshot));
  end

  // irq held high across clears
  bit irq_watch = 1'b0;

  always @(posedge axil_clk) begin : irq_monitor
    if (irq_watch) begin
      checks++;
      if (irq !== 1'b1)
        fail("irq fell while ERR.STREAM was being set in every cycle");
    end
  end

  // register access
  longint last_aw_cycle = 0;
  longint last_w_cycle = 0;
  longint last_ar_cycle = 0;

  // the master samples at rising edges of axil_clk and drives at the next falling edge of clk, so that
  // every simulator sees settled inputs at the edge that takes them
  task automatic axil_write_transfer(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input int aw_delay, input int w_delay, input bit align, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit finished;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    finished = 1'b0;
    waited = 0;
    if (align) begin
      @(posedge axil_clk);
      @(negedge clk);
    end
    s_axil_bready = 1'b1;
    while (!finished) begin
      if (!aw_done && waited == aw_delay) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (!w_done && waited == w_delay) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
      end
      @(posedge axil_clk);
      waited++;
      aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      b_fire = s_axil_bvalid === 1'b1 && s_axil_bready;
      if (b_fire) begin
        if (!(aw_done && w_done))
          fail($sformatf("write response for %s before the write was taken", register_name(address)));
        response = s_axil_bresp;
      end
      if (aw_fire && !s_axil_wvalid)
        fail($sformatf("write address for %s taken without valid write data", register_name(address)));
      if (w_fire && !s_axil_awvalid)
        fail($sformatf("write data for %s taken without a valid write address", register_name(address)));
      if (aw_fire)
        last_aw_cycle = axil_cycle;
      if (w_fire)
        last_w_cycle = axil_cycle;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("write to %s got no response", register_name(address)));
      @(negedge clk);
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
      end
      if (b_fire) begin
        s_axil_bready = 1'b0;
        finished = 1'b1;
      end
    end
  endtask

  task automatic axil_read_transfer(input logic [7:0] address, input bit align, output logic [31:0] data,
                                    output logic [1:0] response);
    bit ar_done;
    bit ar_fire;
    bit r_fire;
    bit finished;
    int waited;
    ar_done = 1'b0;
    finished = 1'b0;
    waited = 0;
    if (align) begin
      @(posedge axil_clk);
      @(negedge clk);
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!finished) begin
      @(posedge axil_clk);
      waited++;
      ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      r_fire = s_axil_rvalid === 1'b1 && s_axil_rready;
      if (r_fire) begin
        if (!ar_done)
          fail($sformatf("read response for %s before the address was taken", register_name(address)));
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      if (ar_fire)
        last_ar_cycle = axil_cycle;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("read of %s got no response", register_name(address)));
      @(negedge clk);
      if (ar_fire) begin
        ar_done = 1'b1;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = '0;
      end
      if (r_fire) begin
        s_axil_rready = 1'b0;
        finished = 1'b1;
      end
    end
  endtask


  // one process drives each channel pair; the tasks below hand it the request and wait,
  // which keeps the simulator from copying the whole handshake into every caller
  logic [7:0]  write_request_address;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strobe;
  int          write_request_aw_delay;
  int          write_request_w_delay;
  bit          write_request_align;
  logic [1:0]  write_request_response;
  bit          write_request_pending = 1'b0;
  logic [7:0]  read_request_address;
  bit          read_request_align;
  logic [31:0] read_request_data;
  logic [1:0]  read_request_response;
  bit          read_request_pending = 1'b0;

  initial begin : write_master
    forever begin
      wait (write_request_pending);
      axil_write_transfer(write_request_address, write_request_data, write_request_strobe, write_request_aw_delay,
                          write_request_w_delay, write_request_align, write_request_response);
      write_request_pending = 1'b0;
    end
  end

  initial begin : read_master
    forever begin
      wait (read_request_pending);
      axil_read_transfer(read_request_address, read_request_align, read_request_data, read_request_response);
      read_request_pending = 1'b0;
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_delay, input int w_delay, input bit align, output logic [1:0] response);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_aw_delay = aw_delay;
    write_request_w_delay = w_delay;
    write_request_align = align;
    write_request_pending = 1'b1;
    wait (!write_request_pending);
    response = write_request_response;
  endtask

  task automatic axil_read(input logic [7:0] address, input bit align, output logic [31:0] data,
                           output logic [1:0] response);
    read_request_address = address;
    read_request_align = align;
    read_request_pending = 1'b1;
    wait (!read_request_pending);
    data = read_request_data;
    response = read_request_response;
  endtask

  function automatic logic [1:0] expected_response(logic [7:0] address, bit write);
    if (!is_mapped(address))
      return RESP_SLVERR;
    if (write && (address == ADDR_STATUS || address == ADDR_TILES || address == ADDR_ID))
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axil_write(address, data, strobe, 0, 0, 1'b1, response);
    check(response === expected_response(address, 1'b1),
          $sformatf("write of %h (strobe %b) to %s answered %b", data, strobe, register_name(address), response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, 1'b1, data, response);
    check(response === expected_response(address, 1'b0),
          $sformatf("read of %s answered %b", register_name(address), response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s reads %h %s, expected %h", register_name(address), value, when, expected));
  endtask

  task automatic expect_field(input logic [7:0] address, input int bit_index, input logic expected,
                              input string field, input string when);
    logic [31:0] value;
    read_register(address, value);
    check(value[bit_index] === expected,
          $sformatf("%s.%s reads %b %s, expected %b", register_name(address), field, value[bit_index], when, expected));
  endtask

  task automatic expect_irq(input logic expected, input string when);
    repeat (IRQ_DELAY) @(posedge axil_clk);
    @(negedge clk);
    check(irq === expected, $sformatf("irq is %b %s, expected %b", irq, when, expected));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
      if (reads > 10000)
        fail($sformatf("STATUS never showed %s in %0d reads, it reads %h", what, reads, status));
    end while (status[bit_index] !== value);
  endtask

  // a STATUS read that still shows CLEARING must not come long after s_axis_tready rose, the margin
  // covering the read path from the status flops to the read data
  task automatic wait_clear_done();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
      if (reads > 10000)
        fail($sformatf("STATUS.CLEARING never fell, STATUS reads %h", status));
      if (status[STATUS_CLEARING] === 1'b1 && !sweep_watch)
        check(cycle - tready_rise_cycle <= 8,
              $sformatf("s_axis_tready rose %0d cycles before a STATUS read that still shows CLEARING",
                        cycle - tready_rise_cycle));
    end while (status[STATUS_CLEARING] !== 1'b0);
  endtask

  task automatic wait_map_idle();
    wait_status(STATUS_MAP_IDLE, 1'b1, "MAP_IDLE");
  endtask

  task automatic write_pending_defaults();
    for (int address = ADDR_P_CTRL; address <= 8'h64; address += 4)
      write_register(8'(address), reset_value(8'(address)));
  endtask

  // the sequencer acts at falling edges of clk
  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic settle();
    @(negedge clk);
  endtask

  // resets
  logic [31:0] ctrl_value = '0;

  task automatic reset_both(input int clk_cycles);
    ctrl_value = '0;
    @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_clk(clk_cycles);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    outputs_known = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // case files
  beat_t case_source[$];
  beat_t case_expected[$];
  reg_write_t case_writes[$];
  longint case_meta[string];

  task automatic load_case(input string name);
    string base;
    string keys[$];
    int count;
    base = {"tests/cases/", name};
    case_name = name;
    if (load_beats({base, ".src.hex"}, case_source) <= 0)
      fail($sformatf("cannot read %s.src.hex", base));
    if (load_beats({base, ".exp.hex"}, case_expected) < 0)
      fail($sformatf("cannot read %s.exp.hex", base));
    count = load_writes({base, ".regs.hex"}, case_writes);
    if (count == -1)
      fail($sformatf("cannot read %s.regs.hex", base));
    if (count == -2)
      fail($sformatf("%s.regs.hex has no terminating line", base));
    if (load_meta({base, ".meta"}, case_meta) < 0)
      fail($sformatf("cannot read %s.meta", base));
    keys = '{"tiles", "beats", "pixels", "updates", "wfloor", "sat", "stream"};
    foreach (keys[i])
      if (!case_meta.exists(keys[i]))
        fail($sformatf("%s.meta has no %s", base, keys[i]));
    check(case_expected.size() == case_meta["tiles"] * TILE_PIXELS,
          $sformatf("%s.exp.hex holds %0d beats for %0d tiles", base, case_expected.size(), case_meta["tiles"]));
    check(case_source.size() == case_meta["beats"],
          $sformatf("%s.src.hex holds %0d beats, the meta file says %0d", base, case_source.size(), case_meta["beats"]));
  endtask

  function automatic logic [31:0] meta_flags();
    logic [31:0] flags;
    flags = '0;
    if (case_meta["wfloor"] != 0)
      flags |= ERR_WFLOOR;
    if (case_meta["sat"] != 0)
      flags |= ERR_SAT;
    if (case_meta["stream"] != 0)
      flags |= ERR_STREAM;
    return flags;
  endfunction

  function automatic void expect_tiles(beat_t beats[$], int first_label);
    foreach (beats[i])
      expected_beats.push_back(beats[i]);
    for (int tile = 0; tile < beats.size() / TILE_PIXELS; tile++)
      expected_labels.push_back(first_label + tile);
  endfunction

  task automatic apply_write(input reg_write_t entry);
    logic [31:0] data;
    data = entry.data;
    if (entry.address == ADDR_COMMIT)
      wait_map_idle();
    // the stream only runs with ENABLE set, whatever the case writes
    if (entry.address == ADDR_CTRL)
      data |= CTRL_ENABLE;
    write_register(entry.address, data);
    if (entry.address == ADDR_CTRL)
      ctrl_value = data;
  endtask

  task automatic wait_output_done();
    wait (expected_position == expected_beats.size());
    settle();
    wait_clk(200);
  endtask

  task automatic run_case(input string name, input bit gaps, input bit random_sink, input bit hold_last = 1'b0);
    int next_write;
    int stop;
    load_case(name);

    @(negedge clk);
    expect_tiles(case_expected, 0);
    source_beats = case_source;
    source_position = 0;
    send_limit = 0;
    source_gaps = gaps;
    sink_random = random_sink;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    watchdog_cycles = cycle + 100000 + 12 * longint'(case_source.size() + case_expected.size());

    // register writes before their beats
    next_write = 0;
    while (next_write < case_writes.size()) begin
      stop = case_writes[next_write].beat_index;
      if (stop > case_source.size())
        stop = case_source.size();
      send_limit = stop;
      wait (source_position >= stop);
      settle();
      apply_write(case_writes[next_write]);
      next_write++;
    end
    if (!ctrl_value[0]) begin
      ctrl_value |= CTRL_ENABLE;
      write_register(ADDR_CTRL, ctrl_value);
    end

    // once STATUS reads idle, every flag raised by the beats taken so far must be set
    if (hold_last) begin
      send_limit = case_source.size() - 1;
      wait (source_position == send_limit);
      settle();
      wait_status(STATUS_BUSY, 1'b0, "BUSY clear");
      expect_register(ADDR_ERR, meta_flags(), $sformatf("with the engine idle before the last beat of %s", name));
    end

    send_limit = case_source.size();
    wait (source_position == case_source.size());
    settle();
    wait_output_done();
    source_gaps = 1'b0;
    sink_random = 1'b0;
  endtask

  task automatic check_case_end(input logic [31:0] err_expected, input longint tiles_expected);
    expect_register(ADDR_ERR, err_expected, $sformatf("after case %s", case_name));
    expect_register(ADDR_TILES, 32'(tiles_expected), $sformatf("after case %s", case_name));
  endtask

  function automatic longint window_cycles();
    return last_accept_cycle - first_accept_cycle + 1;
  endfunction

  task automatic start_clean();
    reset_both(16);
    wait_clear_done();
  endtask

  // streaming runs
  task automatic test_stream_case(input string name, input bit gaps, input bit random_sink,
                                  input bit hold_last = 1'b0);
    start_clean();
    run_case(name, gaps, random_sink, hold_last);
    check_case_end(meta_flags(), case_meta["tiles"]);
    expect_irq(1'b0, "with IRQ_EN clear");
  endtask

  task automatic test_workload();
    real rate;
    real period;
    longint window;
    longint drain;
    longint drain_bound;
    int first;
    int last;
    int lanes;
    logic [31:0] id;
    tile_start_times.delete();
    tile_end_times.delete();
    test_stream_case("workload", 1'b0, 1'b0);

    // first source beat taken to last output beat, less the last tile's readout
    window = last_output_cycle - first_accept_cycle + 1 - TILE_PIXELS;
    rate = real'(case_meta["updates"]) / real'(window);
    $display("FIGURE updates_per_cycle %0.3f", rate);

    // settled part of the run: the first output beat of the third tile to the last output beat of the
    // last-but-one tile or the last source beat, whichever comes first, while the source, the slices and
    // the readout are all busy
    first = 2;
    last = int'(case_meta["tiles"]) - 2;
    check(first < last && tile_start_times.size() > first && tile_end_times.size() > last,
          $sformatf("the workload has %0d output tiles, too few for a settled window", tile_end_times.size()));
    period = (tile_start_times[last] - tile_start_times[first]) / (period_ns * 1ns) / real'(last - first);
    $display("workload: an output tile every %0.1f cycles from tile %0d to tile %0d", period, first, last);
    $display("FIGURE load_start_ns %0.3f", tile_start_times[first] / 1ns);
    $display("FIGURE load_end_ns %0.3f", (tile_end_times[last] < last_accept_time ? tile_end_times[last]
                                          : last_accept_time) / 1ns);
    check(rate >= FULL_LOAD_TARGET,
          $sformatf("updates_per_cycle %0.3f is below %0.1f (%0d updates in %0d cycles)", rate, FULL_LOAD_TARGET,
                    case_meta["updates"], window));

    // the FIFO and the slices hold less than one tile's readout when the source ends, and the FIFO's
    // share drains at the lanes' rate
    read_register(ADDR_ID, id);
    lanes = int'(id[7:0]);
    check(lanes == 1 || lanes == 2 || lanes == 4, $sformatf("ID reads %h, LANES must be 1, 2 or 4", id));
    drain = last_output_cycle - last_accept_cycle;
    drain_bound = 2 * TILE_PIXELS + FIFO_BEATS * 4 / lanes;
    $display("workload: last output beat %0d cycles after the last source beat, bound %0d", drain, drain_bound);
    check(drain <= drain_bound,
          $sformatf("the last output beat left %0d cycles after the last source beat, more than %0d", drain,
                    drain_bound));
  endtask

  task automatic test_layer11();
    test_stream_case("layer11", 1'b0, 1'b0);
    $display("FIGURE source_pixels_per_cycle %0.3f", real'(case_meta["pixels"]) / real'(window_cycles()));
  endtask

  task automatic test_bluroff();
    test_stream_case("bluroff", 1'b0, 1'b0);
    $display("FIGURE bluroff_pixels_per_cycle %0.3f", real'(case_meta["pixels"]) / real'(window_cycles()));
  endtask

  task automatic test_slopes();
    longint taken;
    longint lower;
    real upper;
    test_stream_case("slopes", 1'b0, 1'b0);
    if (!case_meta.exists("cycles_min"))
      fail("slopes.meta has no cycles_min");
    // the FIFO takes most of this tile at one beat a cycle, so the source side cannot show the slices'
    // pace. The tile is measured instead from its first source beat to its first output pixel, which
    // leaves the readout once every slice has retired the last sample.
    taken = tile_start_cycle - first_accept_cycle;
    lower = case_meta["cycles_min"];
    // 5% above the slices' lower bound, plus 200 cycles for the mapper, broadcast, lanes and readout latency
    upper = real'(lower) * 1.05 + 200.0;
    $display("slopes: %0d cycles from the first source beat to the first output pixel, bound %0d", taken, lower);
    check(taken >= lower, $sformatf("slopes took %0d cycles, below the bound of %0d", taken, lower));
    check(real'(taken) <= upper, $sformatf("slopes took %0d cycles, above %0.1f", taken, upper));
  endtask

  // the backlog case leaves slice 0 alone with work while the source waits for the last beat
  task automatic test_saturate();
    test_stream_case("saturate", 1'b0, 1'b0);
    test_stream_case("backlog", 1'b0, 1'b0, 1'b1);
  endtask

  task automatic test_random();
    test_stream_case("random", 1'b1, 1'b0);
    test_stream_case("divide", 1'b0, 1'b0);
  endtask

  // an empty tile sent to an idle engine must reach the output port in the same number of cycles
  // whatever came before. Each tile here follows one whose output stalled for a different number of
  // cycles near its end, after a different idle gap, first with the clock gates working and then
  // with them forced open.
  task automatic check_start_latency();
    longint reference;
    longint taken;
    for (int gate_off = 0; gate_off < 2; gate_off++) begin
      ctrl_value = gate_off ? (CTRL_ENABLE | CTRL_GATE_OFF) : CTRL_ENABLE;
      write_register(ADDR_CTRL, ctrl_value);
      stall_pixel = TILE_PIXELS - 32;
      for (int round = 0; round < 8; round++) begin
        stall_length = round;
        wait_clk(round);
        send_empty_tile(1'b0);
        taken = tile_start_cycle - last_accept_cycle;
        if (round == 0)
          reference = taken;
        check(taken == reference,
              $sformatf("an empty tile took %0d cycles to its first output pixel, the first one %0d (GATE_OFF %0d)",
                        taken, reference, gate_off));
      end
      $display("start latency %0d cycles with GATE_OFF %0d", reference, gate_off);
    end
    stall_pixel = -1;
  endtask

  task automatic test_backpressure();
    test_stream_case("random", 1'b1, 1'b1);
    check_start_latency();
  endtask

  // two error cases with a core reset between them, the flags of the first cleared or kept
  task automatic run_error_cases(input logic [31:0] irq_enable, input bit clear_between);
    logic [31:0] first_flags;
    logic [31:0] second_flags;
    run_case("stream", 1'b0, 1'b0);
    first_flags = meta_flags();
    check_case_end(first_flags, case_meta["tiles"]);
    expect_irq(|(first_flags & irq_enable), "after the stream case");
    if (clear_between) begin
      write_register(ADDR_ERR, 32'h7);
      expect_register(ADDR_ERR, 32'h0, "after clearing every flag");
      expect_irq(1'b0, "after clearing every flag");
      first_flags = '0;
    end

    pulse_core_reset();
    wait_clear_done();
    expect_register(ADDR_ERR, first_flags, "after a core reset");
    write_pending_defaults();
    wait_map_idle();
    write_register(ADDR_COMMIT, 32'h1);

    run_case("wfloor", 1'b0, 1'b0);
    second_flags = first_flags | meta_flags();
    check_case_end(second_flags, case_meta["tiles"]);
    expect_irq(|(second_flags & irq_enable), "after the wfloor case");
  endtask

  task automatic test_errors();
    logic [31:0] flags;
    start_clean();
    write_register(ADDR_IRQ_EN, 32'h7);
    run_error_cases(32'h7, 1'b1);
    read_register(ADDR_ERR, flags);
    check(flags[0], "the wfloor case did not set WFLOOR");
    write_register(ADDR_ERR, 32'h7);
    expect_register(ADDR_ERR, 32'h0, "after clearing every flag");
    expect_irq(1'b0, "after clearing every flag");

    // an invalid header that waits at the port behind a full FIFO
    commit_slow_set();
    check_stream_behind_full_fifo(1'b0);
    check_stream_behind_full_fifo(1'b1);
  endtask

  // idle
  task automatic test_idle();
    start_clean();
    expect_field(ADDR_STATUS, STATUS_BUSY, 1'b0, "BUSY", "after the clear sweep");
    expect_field(ADDR_STATUS, STATUS_MAP_IDLE, 1'b1, "MAP_IDLE", "after the clear sweep");
    check(mbe_sim_pkg::sram_enable_cycles > 0, "the memory models counted no enabled edge during the clear sweep");

    // set-up as for a layer
    write_register(ADDR_IRQ_EN, 32'h7);
    write_register(ADDR_P_CTRL, 32'h1);
    write_register(ADDR_P_WFLOOR, 32'h0008_0000);
    write_register(ADDR_P_A0 + 8'd8, 32'h0004_0000);
    write_register(ADDR_P_B0 + 8'd8, 32'h0004_4000);
    write_register(ADDR_COMMIT, 32'h1);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    expect_register(ADDR_CTRL, CTRL_ENABLE, "after set-up");
    wait_clk(200);

    watch_idle_window();
    expect_field(ADDR_STATUS, STATUS_BUSY, 1'b0, "BUSY", "after the idle window");
  endtask

  // clock gates enabled at each rising edge of the idle window, by instance
  longint unsigned idle_gate_cycles[string];

  always @(posedge clk) begin : idle_gate_monitor
    if (idle_window)
      foreach (mbe_sim_pkg::gates_enabled[gate])
        idle_gate_cycles[gate]++;
  end

  // An idle cycle is one with both resets released, the clear sweep over, GATE_OFF and scan_en
  // low, nothing held in the engine and no source beat offered. A register-file access may fall in
  // one, since no gate enable depends on it, but the windows here make none, so that the outputs
  // can be held steady too.
  task automatic watch_idle_window();
    longint unsigned enables_before;
    string gate_list;
    real start_ns;
    real end_ns;
    idle_snapshot = all_outputs;
    enables_before = mbe_sim_pkg::sram_enable_cycles;
    idle_gate_cycles.delete();
    start_ns = $realtime / 1ns;
    idle_window = 1'b1;
    repeat (2000) begin
      @(negedge clk);
      checks++;
    end
    idle_window = 1'b0;
    end_ns = $realtime / 1ns;
    check(mbe_sim_pkg::sram_enable_cycles == enables_before,
          $sformatf("memory enables were asserted on %0d edges in the idle window",
                    mbe_sim_pkg::sram_enable_cycles - enables_before));

    // every gate, the engine gate and those below it
    if (mbe_sim_pkg::clock_gates.num() == 0) begin
      $display("%s: no clock gate model with an enable count, gate enables were not counted", test_name);
    end else begin
      $display("%s: %0d clock gates watched in the idle window", test_name, mbe_sim_pkg::clock_gates.num());
      gate_list = "";
      foreach (idle_gate_cycles[gate])
        if (gate_list.len() < 400)
          gate_list = {gate_list, gate_list.len() > 0 ? ", " : "", $sformatf("%s on %0d", gate, idle_gate_cycles[gate])};
      check(idle_gate_cycles.num() == 0,
            $sformatf("clock gates enabled in the idle window of 2000 cycles, %0d of %0d: %s", idle_gate_cycles.num(),
                      mbe_sim_pkg::clock_gates.num(), gate_list));
    end

    check(all_outputs === idle_snapshot, "outputs differ at the end of the idle window");
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", end_ns);
  endtask

  // idle after a finished layer, with ENABLE, IRQ_EN and the committed sets left as they are
  task automatic test_idle_layer();
    start_clean();
    write_register(ADDR_IRQ_EN, 32'h7);
    run_case("random", 1'b0, 1'b0);
    check_case_end(meta_flags(), case_meta["tiles"]);
    expect_register(ADDR_CTRL, CTRL_ENABLE, "after the layer");
    expect_register(ADDR_COMMIT, 32'h0, "after the layer");
    expect_register(ADDR_IRQ_EN, 32'h7, "after the layer");
    expect_field(ADDR_STATUS, STATUS_BUSY, 1'b0, "BUSY", "after the layer");
    expect_field(ADDR_STATUS, STATUS_MAP_IDLE, 1'b1, "MAP_IDLE", "after the layer");
    expect_irq(1'b0, "after the layer");

    watch_idle_window();
    expect_field(ADDR_STATUS, STATUS_BUSY, 1'b0, "BUSY", "after the idle window");
  endtask

  // empty tiles built here: a tile with no pixel reads out 2048 zeros
  int empty_tiles = 0;

  task automatic send_empty_tile(input bit sof);
    beat_t zeros[$];
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      zeros.push_back({pixel == 0, pixel == TILE_PIXELS - 1, 40'h0});
    @(negedge clk);
    case_name = "empty tiles";
    expect_tiles(zeros, empty_tiles);
    source_beats.push_back(tile_header(empty_tiles % 8, empty_tiles / 8, sof, 1'b1));
    send_limit = source_beats.size();
    empty_tiles++;
    wait (source_position == source_beats.size());
    settle();
    wait_output_done();
    wait_map_idle();
  endtask

  // Every pixel of the slow set maps to a vertical streak of 64 samples down column 9 from row 0,
  // which takes slice 1 ten cycles, so a long run fills the source FIFO and s_axis_tready then paces
  // the source. A 64-sample streak weighs each sample at its key, so column 9 of every row reads back
  // the pixel itself, with the key at its 1023 limit, and every other pixel of the tile reads 0.
  localparam int SLOW_PIXELS = 3600;
  localparam int SLOW_COLUMN = 9;
  localparam logic [39:0] SLOW_PIXEL = {10'd1023, 10'd300, 10'd500, 10'd700};

  task automatic commit_slow_set();
    logic [31:0] open_set[9];
    logic [31:0] close_set[9];
    open_set = '{32'h0, 32'h0, 32'h0000_9000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h1000_0000};
    close_set = open_set;
    close_set[5] = 32'h0003_F000;
    watchdog_cycles = cycle + 200000;
    write_register(ADDR_P_CTRL, 32'h1);
    write_register(ADDR_P_WFLOOR, reset_value(ADDR_P_WFLOOR));
    foreach (open_set[k]) begin
      write_register(ADDR_P_A0 + 8'(4 * k), open_set[k]);
      write_register(ADDR_P_B0 + 8'(4 * k), close_set[k]);
    end
    wait_map_idle();
    write_register(ADDR_COMMIT, 32'h1);
    send_empty_tile(1'b1);
    expect_register(ADDR_COMMIT, 32'h0, "after the slow set was committed");
  endtask

  // The invalid header comes right behind the last pixel of the slow run and is taken while the FIFO
  // is full. STREAM must be set within a few cycles of its handshake, so a read started at the
  // handshake shows it, and a register-file reset asserted at the next edge clears it.
  task automatic check_stream_behind_full_fifo(input bit register_reset);
    beat_t tile[$];
    beat_t run;
    logic [31:0] flags;
    logic [31:0] first_flags;
    logic [31:0] status;
    longint taken;
    longint answered;
    longint seen;
    int invalid_count;
    string when;
    when = register_reset ? "with a register-file reset after the invalid header" : "after the invalid header";
    write_register(ADDR_ERR, 32'h7);
    expect_register(ADDR_ERR, 32'h0, "before the slow run");

    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      tile.push_back({pixel == 0, pixel == TILE_PIXELS - 1, pixel % TILE_WIDTH == SLOW_COLUMN ? SLOW_PIXEL : 40'h0});
    run = '0;
    run[41] = 1'b1;
    run[39:38] = 2'b01;
    @(negedge clk);
    case_name = "slow tile";
    expect_tiles(tile, empty_tiles);
    empty_tiles++;
    source_beats.push_back(tile_header(0, 0, 1'b0, 1'b0));
    source_beats.push_back(run);
    repeat (SLOW_PIXELS)
      source_beats.push_back({2'b00, SLOW_PIXEL});
    source_beats.push_back(invalid_header(1'b0));
    invalid_count = source_beats.size();
    source_waits = 0;
    send_limit = source_beats.size();
    wait (source_position == invalid_count);
    taken = last_accept_cycle;
    settle();
    check(source_waits > SLOW_PIXELS / 10,
          $sformatf("the source waited %0d cycles, so the FIFO did not fill", source_waits));

    if (register_reset) begin
      axil_rst_n = 1'b0;
      wait_clk(2 * AXIL_RESET_CYCLES);
      axil_rst_n = 1'b1;
      ctrl_value = '0;
      write_register(ADDR_CTRL, CTRL_ENABLE);
      ctrl_value = CTRL_ENABLE;
      wait_clk(300);
      expect_register(ADDR_ERR, 32'h0, when);
    end else begin
      read_register(ADDR_ERR, first_flags);
      answered = cycle;
      flags = first_flags;
      while (!flags[2] && cycle - taken < 4000)
        read_register(ADDR_ERR, flags);
      seen = cycle;
      read_register(ADDR_STATUS, status);
      $display("errors: STREAM read back %0d cycles after an invalid header taken behind a full FIFO, the first read answered after %0d (source waited %0d cycles)",
               seen - taken, answered - taken, source_waits);
      check(flags[2] === 1'b1, "ERR.STREAM was not set by an invalid header inside a tile");
      check(status[STATUS_MAP_IDLE] === 1'b0, "the FIFO drained before STREAM was seen, so the check lost its load");
      check(first_flags[2] === 1'b1,
            $sformatf("ERR reads %h in a read started at the handshake of an invalid header behind a full FIFO, answered %0d cycles after it, and STREAM first read back after %0d",
                      first_flags, answered - taken, seen - taken));
      check(flags === ERR_STREAM, $sformatf("ERR reads %h %s, expected STREAM alone", flags, when));
    end

    // a run header with tlast ends the tile
    run[40] = 1'b1;
    source_beats.push_back(run);
    send_limit = source_beats.size();
    wait (source_position == source_beats.size());
    settle();
    wait_output_done();
    expect_register(ADDR_ERR, register_reset ? 32'h0 : ERR_STREAM, $sformatf("at the end of the slow tile %s", when));
  endtask

  task automatic check_read_write_registers();
    logic [31:0] mask;
    logic [31:0] pattern;
    logic [31:0] mixed;
    logic [3:0] strobes[9];
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0101, 4'b1010, 4'b0000};
    for (int address = 0; address <= 8'h64; address += 4) begin
      if (!is_read_write(8'(address)))
        continue;
      mask = field_mask(8'(address));
      pattern = 32'hA5C3_5A3C ^ {4{8'(address)}};
      write_register(8'(address), 32'hFFFF_FFFF);
      expect_register(8'(address), mask, "after writing all ones");
      write_register(8'(address), 32'h0);
      expect_register(8'(address), 32'h0, "after writing zero");
      write_register(8'(address), pattern);
      expect_register(8'(address), pattern & mask, "after a full write");
      foreach (strobes[i]) begin
        mixed = (pattern & ~strobe_mask(strobes[i])) | (~pattern & strobe_mask(strobes[i]));
        write_register(8'(address), ~pattern, strobes[i]);
        expect_register(8'(address), mixed & mask, $sformatf("after a write with strobe %b", strobes[i]));
        write_register(8'(address), pattern);
      end
      write_register(8'(address), reset_value(8'(address)));
      expect_register(8'(address), reset_value(8'(address)), "after restoring its reset value");
    end
  endtask

  task automatic check_read_only_registers();
    logic [7:0] read_only[3];
    logic [31:0] original;
    read_only = '{ADDR_STATUS, ADDR_TILES, ADDR_ID};
    foreach (read_only[i]) begin
      read_register(read_only[i], original);
      write_register(read_only[i], 32'hFFFF_FFFF);
      write_register(read_only[i], ~original, 4'b0101);
      write_register(read_only[i], 32'h0, 4'b0000);
      expect_register(read_only[i], original, "after refused writes");
    end
  endtask

  task automatic check_unmapped();
    logic [31:0] snapshot[int];
    logic [31:0] value;
    for (int address = 0; address < 256; address += 4) begin
      if (is_mapped(8'(address))) begin
        read_register(8'(address), value);
        snapshot[address] = value;
      end
    end
    for (int address = 0; address < 256; address += 4) begin
      if (is_mapped(8'(address)))
        continue;
      expect_register(8'(address), 32'h0, "at an unmapped address");
      write_register(8'(address), 32'hFFFF_FFFF);
    end
    foreach (snapshot[address])
      expect_register(8'(address), snapshot[address], "after writes to unmapped addresses");
  endtask

  task automatic check_write_with_read();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    write_register(ADDR_P_A0 + 8'd4, 32'h1111_2222);
    fork
      axil_write(ADDR_P_A0 + 8'd4, 32'h1357_9BDF, 4'hF, 0, 0, 1'b1, write_response);
      axil_read(ADDR_P_A0 + 8'd4, 1'b1, value, read_response);
    join
    check(write_response === RESP_OKAY && read_response === RESP_OKAY, "a write and a read together were refused");
    check(last_aw_cycle == last_ar_cycle && last_w_cycle == last_ar_cycle,
          $sformatf("a write and a read offered together were taken apart (AW %0d, W %0d, AR %0d)",
                    last_aw_cycle, last_w_cycle, last_ar_cycle));
    check(value === 32'h1357_9BDF,
          $sformatf("a read taken with a write to P_A1 returned %h, not the new value", value));
    write_register(ADDR_P_A0 + 8'd4, 32'h0);
  endtask

  task automatic check_channel_order();
    logic [1:0] response;
    axil_write(ADDR_P_B0 + 8'd4, 32'hCAFE_0001, 4'hF, 0, 3, 1'b1, response);
    check(response === RESP_OKAY, "a write with its address first was refused");
    expect_register(ADDR_P_B0 + 8'd4, 32'hCAFE_0001, "after a write with its address first");
    axil_write(ADDR_P_B0 + 8'd4, 32'hCAFE_0002, 4'hF, 5, 0, 1'b1, response);
    check(response === RESP_OKAY, "a write with its data first was refused");
    expect_register(ADDR_P_B0 + 8'd4, 32'hCAFE_0002, "after a write with its data first");
    write_register(ADDR_P_B0 + 8'd4, 32'h0);
  endtask

  task automatic check_commit();
    expect_register(ADDR_COMMIT, 32'h1, "after reset");
    expect_field(ADDR_STATUS, STATUS_PENDING, 1'b1, "COMMIT_PENDING", "after reset");
    write_register(ADDR_COMMIT, 32'h0);
    expect_register(ADDR_COMMIT, 32'h1, "after writing 0");

    // the stream waits while ENABLE is clear
    write_register(ADDR_P_CTRL, 32'h1);
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b0, "BLUR_ACTIVE", "before any commit");
    write_register(ADDR_CTRL, 32'h0);
    fork
      send_empty_tile(1'b1);
      begin
        wait (s_axis_tvalid);
        settle();
        repeat (64) begin
          @(posedge clk);
          check(s_axis_tready === 1'b0, "s_axis_tready is high with CTRL.ENABLE clear");
        end
        check(source_position == source_beats.size() - 1, "a beat was taken with CTRL.ENABLE clear");
        write_register(ADDR_CTRL, CTRL_ENABLE);
      end
    join
    expect_register(ADDR_COMMIT, 32'h0, "after a start-of-field header");
    expect_field(ADDR_STATUS, STATUS_PENDING, 1'b0, "COMMIT_PENDING", "after a start-of-field header");
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b1, "BLUR_ACTIVE", "after committing blur");

    // no commit without GO
    write_register(ADDR_P_CTRL, 32'h0);
    send_empty_tile(1'b1);
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b1, "BLUR_ACTIVE", "after a start-of-field header without GO");

    // GO waits for a start-of-field header
    write_register(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_COMMIT, 32'h1, "after writing 1");
    send_empty_tile(1'b0);
    expect_register(ADDR_COMMIT, 32'h1, "after a tile header without start of field");
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b1, "BLUR_ACTIVE", "after a tile header without start of field");
    send_empty_tile(1'b1);
    expect_register(ADDR_COMMIT, 32'h0, "after the next start-of-field header");
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b0, "BLUR_ACTIVE", "after committing blur off");
    expect_register(ADDR_TILES, 32'(empty_tiles), "after the empty tiles");
  endtask

  task automatic check_error_flags();
    logic [31:0] flags;
    logic [31:0] remaining;
    read_register(ADDR_ERR, flags);
    check(flags[2] === 1'b1 && flags[0] === 1'b1, $sformatf("ERR reads %h, STREAM and WFLOOR must both be set", flags));

    // irq per enable
    write_register(ADDR_IRQ_EN, 32'h0);
    expect_irq(1'b0, "with IRQ_EN clear");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      write_register(ADDR_IRQ_EN, 32'h1 << bit_index);
      expect_irq(flags[bit_index], $sformatf("with IRQ_EN = %0d and ERR = %h", 1 << bit_index, flags));
    end

    // writes that clear nothing
    write_register(ADDR_ERR, 32'h0);
    expect_register(ADDR_ERR, flags, "after writing 0");
    write_register(ADDR_ERR, 32'h7, 4'b0000);
    expect_register(ADDR_ERR, flags, "after writing ones with no strobe");
    write_register(ADDR_ERR, 32'hFFFF_FFF8);
    expect_register(ADDR_ERR, flags, "after writing ones outside its fields");

    // one flag at a time
    remaining = flags;
    write_register(ADDR_IRQ_EN, ERR_STREAM);
    write_register(ADDR_ERR, ERR_STREAM, 4'b0001);
    remaining &= ~ERR_STREAM;
    expect_register(ADDR_ERR, remaining, "after clearing STREAM");
    expect_irq(1'b0, "after clearing STREAM with only its enable set");
    write_register(ADDR_IRQ_EN, ERR_WFLOOR);
    expect_irq(1'b1, "with WFLOOR still set");
    write_register(ADDR_ERR, ERR_WFLOOR);
    remaining &= ~ERR_WFLOOR;
    expect_register(ADDR_ERR, remaining, "after clearing WFLOOR");
    expect_irq(1'b0, "after clearing WFLOOR");
    write_register(ADDR_ERR, 32'h7);
    expect_register(ADDR_ERR, 32'h0, "after clearing every flag");
    write_register(ADDR_IRQ_EN, 32'h0);
  endtask

  // every beat offered here is an invalid header outside a tile, so STREAM is set in every core cycle
  // while they flow. A W1C clear that won for even one cycle would show on irq whenever that cycle
  // meets an axil_clk edge, and the flag must read 1 after each clear.
  task automatic check_set_against_clear();
    beat_t invalid;
    logic [31:0] flags;
    invalid = '0;
    invalid[41] = 1'b1;
    invalid[39:38] = KIND_INVALID;
    write_register(ADDR_IRQ_EN, ERR_STREAM);
    @(negedge clk);
    for (int i = 0; i < 3000; i++)
      source_beats.push_back(invalid);
    send_limit = source_beats.size();
    do
      read_register(ADDR_ERR, flags);
    while (!flags[2]);
    expect_irq(1'b1, "with STREAM set");
    accept_misses = 0;
    accept_watch = 1'b1;
    irq_watch = 1'b1;
    repeat (4) begin
      write_register(ADDR_ERR, ERR_STREAM);
      expect_field(ADDR_ERR, 2, 1'b1, "STREAM", "after a clear while the hardware sets it in every cycle");
    end
    accept_watch = 1'b0;
    irq_watch = 1'b0;
    check(accept_misses == 0 && source_position < source_beats.size(),
          $sformatf("the invalid beats did not flow in every cycle of the clears (%0d cycles missed)", accept_misses));
    wait (source_position == source_beats.size());
    settle();
    wait_clk(20);
    write_register(ADDR_ERR, ERR_STREAM);
    expect_register(ADDR_ERR, 32'h0, "after the last clear");
    expect_irq(1'b0, "after the last clear");
    write_register(ADDR_IRQ_EN, 32'h0);
  endtask

  // a read response held back by the master keeps its data while the register is rewritten
  task automatic check_read_held();
    logic [31:0] held;
    int waited;
    write_register(ADDR_P_A0, 32'h1357_9BDF);
    s_axil_araddr = ADDR_P_A0;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail("a read of P_A0 was never taken");
    end while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    do
      @(posedge axil_clk);
    while (s_axil_rvalid !== 1'b1);
    @(negedge clk);

    write_register(ADDR_P_A0, 32'h2468_ACE0);
    repeat (4) @(posedge axil_clk);
    @(negedge clk);
    held = s_axil_rdata;
    check(s_axil_rvalid === 1'b1 && held === 32'h1357_9BDF,
          $sformatf("a held read of P_A0 shows %h after the register was rewritten, expected 13579bdf", held));
    s_axil_rready = 1'b1;
    @(posedge axil_clk);
    @(negedge clk);
    s_axil_rready = 1'b0;
    expect_register(ADDR_P_A0, 32'h2468_ACE0, "after the write behind a held read");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    start_clean();

    // reset values
    for (int address = 0; address < 256; address += 4) begin
      if (!is_mapped(8'(address)))
        continue;
      if (address == ADDR_STATUS)
        expect_register(8'(address), 32'h0000_000A, "after reset and the clear sweep");
      else
        expect_register(8'(address), reset_value(8'(address)), "after reset");
    end
    expect_register(ADDR_ID, ID_VALUE, "at any time");

    check_read_write_registers();
    check_read_only_registers();
    check_unmapped();
    check_write_with_read();
    check_channel_order();
    check_read_held();
    check_commit();

    // flags set by traffic
    start_clean();
    run_error_cases(32'h0, 1'b0);
    check_error_flags();
    check_set_against_clear();
  endtask

  // resets in mid-traffic
  int tile_first[$];
  int tile_last[$];
  int slot_start[int];
  int slot_end[int];
  int slots_queued = 0;

  function automatic void find_tiles();
    bit open;
    open = 1'b0;
    tile_first.delete();
    tile_last.delete();
    foreach (case_source[i]) begin
      if (!open && is_tile_header(case_source[i])) begin
        tile_first.push_back(i);
        open = 1'b1;
      end
      if (open && case_source[i][40]) begin
        tile_last.push_back(i);
        open = 1'b0;
      end
    end
  endfunction

  // every resent tile loses its start-of-field bit, which leaves the active set at the defaults and keeps
  // a COMMIT.GO raised by a register-file reset visible
  function automatic void queue_slot();
    int tile;
    beat_t beat;
    beat_t tile_beats[$];
    tile = slots_queued % tile_first.size();
    slot_start[slots_queued] = source_beats.size();
    for (int i = tile_first[tile]; i <= tile_last[tile]; i++) begin
      beat = case_source[i];
      if (slots_queued > 0 && is_tile_header(beat))
        beat[16] = 1'b0;
      source_beats.push_back(beat);
    end
    slot_end[slots_queued] = source_beats.size() - 1;
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      tile_beats.push_back(case_expected[tile * TILE_PIXELS + pixel]);
    expect_tiles(tile_beats, slots_queued);
    slots_queued++;
    send_limit = source_beats.size();
  endfunction

  function automatic void queue_invalid_beat();
    beat_t invalid;
    invalid = '0;
    invalid[41] = 1'b1;
    invalid[39:38] = KIND_INVALID;
    source_beats.push_back(invalid);
    send_limit = source_beats.size();
  endfunction

  task automatic wait_mid_slot(input int slot);
    int middle;
    middle = slot_start[slot] + (slot_end[slot] - slot_start[slot]) / 2;
    while (source_position < middle)
      @(posedge clk);
    settle();
  endtask

  logic [31:0] first_read = '0;
  logic [1:0] first_read_response = '0;
  logic [1:0] first_write_response = '0;

  // rst_n, and axil_rst_n with both, is asserted for the minimum length from the falling clk edge after
  // a rising edge of axil_clk. The header of resume_slot is offered in the last reset cycle and a read
  // of STATUS in the first cycle after the release.
  task automatic core_reset_in_traffic(input int resume_slot, input bit both);
    @(posedge axil_clk);
    @(negedge clk);
    source_hold = 1'b1;
    rst_n = 1'b0;
    if (both)
      axil_rst_n = 1'b0;
    if (expected_position % TILE_PIXELS != 0)
      $display("core reset at cycle %0d interrupts output tile %0d at pixel %0d", cycle,
               expected_labels[expected_position / TILE_PIXELS], expected_position % TILE_PIXELS);
    else
      $display("core reset at cycle %0d with no output tile open", cycle);
    wait_clk(RESET_LATENCY + 3);

    // the interrupted tiles are dropped
    expected_position = resume_slot * TILE_PIXELS;
    source_position = slot_start[resume_slot];
    send_limit = source_beats.size();
    wait_clk(CORE_RESET_CYCLES - RESET_LATENCY - 4);
    source_hold = 1'b0;
    wait_clk(1);
    rst_n = 1'b1;
    if (both)
      axil_rst_n = 1'b1;
    axil_read(ADDR_STATUS, 1'b0, first_read, first_read_response);
    check(first_read_response === RESP_OKAY, "the read in the first cycle after the reset was refused");
    check(first_read[STATUS_CLEARING] === 1'b1,
          $sformatf("STATUS read in the first cycle after the core reset is %h, CLEARING is not set", first_read));
  endtask

  task automatic register_defaults_after_reset(input string when);
    for (int address = ADDR_P_CTRL; address <= 8'h64; address += 4)
      expect_register(8'(address), reset_value(8'(address)), when);
    expect_register(ADDR_IRQ_EN, 32'h0, when);
    expect_register(ADDR_ERR, 32'h0, when);
    expect_register(ADDR_DONE, done_after_register_reset(), when);
    expect_register(ADDR_COMMIT, 32'h1, when);
    expect_irq(1'b0, when);
  endtask

  // axil_rst_n alone is asserted for the minimum length, from the falling clk edge in the high or in the
  // low half of axil_clk, with a read response held back and a write address offered without its data
  task automatic register_reset_in_traffic(input bit falling);
    int waited;
    logic [31:0] tiles_before;
    read_register(ADDR_TILES, tiles_before);

    // read in flight
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail("a read of ID was never taken");
    end while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    do
      @(posedge axil_clk);
    while (s_axil_rvalid !== 1'b1);
    @(negedge clk);

    // write address without its data
    s_axil_awaddr = ADDR_P_A0 + 8'd12;
    s_axil_awvalid = 1'b1;
    repeat (3) begin
      @(posedge axil_clk);
      check(s_axil_awready !== 1'b1, "a write address was taken without its data");
    end

    if (falling)
      @(negedge axil_clk);
    else
      @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    if (falling)
      $display("register-file reset at cycle %0d with axil_clk low", cycle);
    else
      $display("register-file reset at cycle %0d with axil_clk high", cycle);
    wait_clk(2 * AXIL_RESET_CYCLES);
    axil_rst_n = 1'b1;
    fork
      axil_read(ADDR_COMMIT, 1'b0, first_read, first_read_response);
      axil_write(ADDR_CTRL, CTRL_ENABLE, 4'hF, 0, 0, 1'b0, first_write_response);
    join
    check(first_read_response === RESP_OKAY && first_write_response === RESP_OKAY,
          "an access in the first axil_clk cycle after the register-file reset was refused");
    check(first_read === 32'h1,
          $sformatf("COMMIT reads %h in the first cycle after a register-file reset, expected GO set", first_read));
    expect_register(ADDR_CTRL, CTRL_ENABLE, "after the register-file reset and one write");
    register_defaults_after_reset("after a register-file reset");
    expect_field(ADDR_STATUS, STATUS_PENDING, 1'b1, "COMMIT_PENDING", "after a register-file reset");
    read_register(ADDR_TILES, first_read);
    check(first_read >= tiles_before, "TILES went back after a register-file reset");
  endtask

  task automatic wait_stream_flag();
    logic [31:0] flags;
    do
      read_register(ADDR_ERR, flags);
    while (!flags[2]);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int waited;
    load_case("reset");
    find_tiles();
    check(tile_first.size() > 0 && tile_first.size() == tile_last.size(), "reset.src.hex holds no complete tile");
    foreach (case_writes[i])
      check(case_writes[i].beat_index == 0, "reset.regs.hex writes after beat 0");
    watchdog_cycles = 400000;

    start_clean();
    foreach (case_writes[i])
      apply_write(case_writes[i]);
    write_register(ADDR_IRQ_EN, ERR_STREAM);
    write_register(ADDR_CTRL, CTRL_ENABLE);

    // core reset alone, inside tile 2, with the values written before
    @(negedge clk);
    source_beats.delete();
    source_position = 0;
    queue_slot();
    queue_invalid_beat();
    queue_slot();
    queue_slot();
    queue_slot();
    send_limit = slot_end[2];
    do
      read_register(ADDR_COMMIT, value);
    while (value[0]);
    write_register(ADDR_P_A0 + 8'd8, 32'h0000_1234);
    do
      read_register(ADDR_ERR, value);
    while (!value[2]);
    expect_irq(1'b1, "with STREAM set and enabled");
    wait_mid_slot(2);
    waited = 0;
    while (waited < 8000 && !(expected_position % TILE_PIXELS >= 256 && expected_position % TILE_PIXELS < 1792)) begin
      @(posedge clk);
      waited++;
    end
    expect_field(ADDR_STATUS, STATUS_BUSY, 1'b1, "BUSY", "in mid-traffic");
    core_reset_in_traffic(3, 1'b0);
    expect_register(ADDR_TILES, 32'h0, "after a core reset");
    expect_register(ADDR_ERR, ERR_STREAM, "after a core reset");
    expect_register(ADDR_CTRL, CTRL_ENABLE, "after a core reset");
    expect_register(ADDR_IRQ_EN, ERR_STREAM, "after a core reset");
    expect_register(ADDR_P_A0 + 8'd8, 32'h0000_1234, "after a core reset");
    expect_register(ADDR_COMMIT, 32'h0, "after a core reset");
    expect_irq(1'b1, "after a core reset");
    wait_clear_done();
    wait_clk(8);
    check(!sweep_watch, "s_axis_tready did not rise after the clear sweep");

    // register-file reset alone, at both phases of axil_clk
    queue_slot();
    wait_mid_slot(4);
    register_reset_in_traffic(1'b0);
    queue_slot();
    queue_invalid_beat();
    queue_slot();
    wait_stream_flag();
    write_register(ADDR_IRQ_EN, ERR_STREAM);
    expect_irq(1'b1, "with STREAM set and enabled");
    wait_mid_slot(6);
    register_reset_in_traffic(1'b1);

    // both resets together
    queue_slot();
    queue_invalid_beat();
    queue_slot();
    queue_slot();
    wait_stream_flag();
    wait_mid_slot(8);
    core_reset_in_traffic(9, 1'b1);
    expect_register(ADDR_TILES, 32'h0, "after both resets");
    expect_register(ADDR_CTRL, 32'h0, "after both resets");
    register_defaults_after_reset("after both resets");
    write_register(ADDR_CTRL, CTRL_ENABLE);
    queue_slot();
    wait (source_position == source_beats.size());
    settle();
    wait_output_done();
    check(expected_position == slots_queued * TILE_PIXELS, "the tiles after both resets did not complete");
    expect_register(ADDR_TILES, 32'(slots_queued - 9), "after the tiles that follow both resets");
    expect_register(ADDR_ERR, 32'h0, "at the end");
  endtask

  // A register-file reset raises GO whatever a core reset that follows it does. Each round starts from
  // both resets and takes one commit, then releases axil_rst_n in the high or the low half of axil_clk
  // and lets rst_n fall gap clk cycles later. A pending set written afterwards without GO is taken at
  // the next start-of-field header.
  task automatic check_commit_after_close_resets(input bit low_half, input int gap);
    string when;
    when = $sformatf("after a core reset that fell %0d cycles after a register-file reset released with axil_clk %s",
                     gap, low_half ? "low" : "high");
    // both resets leave GO set, so the first start-of-field header takes one commit
    start_clean();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    ctrl_value = CTRL_ENABLE;
    send_empty_tile(1'b1);
    expect_register(ADDR_COMMIT, 32'h0, "after one commit");
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b0, "BLUR_ACTIVE", "after one commit");

    @(posedge axil_clk);
    @(negedge clk);
    if (low_half)
      @(negedge clk);
    axil_rst_n = 1'b0;
    wait_clk(2 * AXIL_RESET_CYCLES);
    axil_rst_n = 1'b1;
    ctrl_value = '0;
    wait_clk(gap);
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_clear_done();
    expect_register(ADDR_COMMIT, 32'h1, when);
    expect_field(ADDR_STATUS, STATUS_PENDING, 1'b1, "COMMIT_PENDING", when);

    write_register(ADDR_P_CTRL, 32'h1);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    ctrl_value = CTRL_ENABLE;
    send_empty_tile(1'b1);
    expect_register(ADDR_COMMIT, 32'h0, {"at the first start-of-field header ", when});
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b1, "BLUR_ACTIVE",
                 {"at the first start-of-field header ", when, ", with blur written to the pending set"});
  endtask

  task automatic test_commit_after_close_resets();
    watchdog_cycles = cycle + 100000;
    for (int low_half = 0; low_half < 2; low_half++)
      for (int gap = 3; gap <= 4; gap++)
        check_commit_after_close_resets(low_half, gap);
  endtask

  // resets across the clock crossings
  localparam int AXIL_RESET_WINDOW = 5;
  localparam int TRANSFER_TIMEOUT = 400;
  localparam logic [7:0] ADDR_MARKER = ADDR_P_A0 + 8'd8;
  localparam logic [31:0] MARKER = 32'h0000_5A5A;
  localparam logic [31:0] STATUS_AFTER_BOTH = 32'h0000_000A;

  int crossing_failures = 0;
  int crossing_trials = 0;
  string trial_name = "";
  longint reset_fall_cycle = 0;
  realtime reset_fall_time = 0;
  longint reset_rise_cycle = 0;
  longint reset_rise_axil = 0;
  bit reset_applied = 1'b0;
  bit engine_synced = 1'b0;
  bit tiles_held = 1'b0;
  bit registers_defaulted = 1'b0;
  bit tready_watch = 1'b0;

  // commit outcomes that the interface leaves open, counted for the log
  int commit_taken_before = 0;
  int commit_dropped = 0;
  int commit_taken_after = 0;

  // a mismatch here is logged and the sweep goes on, so that one run lists every failing case
  function automatic void expect_outcome(bit condition, string message);
    checks++;
    if (!condition) begin
      crossing_failures++;
      $display("reset crossing mismatch at %0.3f ns (cycle %0d), %s: %s", $realtime / 1ns, cycle, trial_name,
               message);
    end
  endfunction

  always @(negedge clk) begin : tready_watch_monitor
    if (tready_watch) begin
      expect_outcome(s_axis_tready === 1'b0,
                     "s_axis_tready is high more than 5 axil_clk cycles after axil_rst_n fell, before ENABLE was written");
      if (s_axis_tready !== 1'b0)
        tready_watch = 1'b0;
    end
  end

  function automatic void release_master();
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endfunction

  // both inputs fall and rise at the same falling edge of clk, which gives rst_n its 8 clk cycles and
  // axil_rst_n its 4 axil_clk cycles. The master is reset with the register file and drops its requests.
  task automatic pulse_reset(input reset_kind_t kind);
    reset_fall_cycle = cycle;
    reset_fall_time = $realtime;
    reset_applied = 1'b1;
    if (resets_core(kind)) begin
      rst_n = 1'b0;
      engine_synced = 1'b0;
      tiles_held = 1'b0;
    end
    if (resets_regs(kind)) begin
      axil_rst_n = 1'b0;
      release_master();
      registers_defaulted = 1'b1;
      ctrl_value = '0;
    end
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    reset_rise_cycle = cycle;
    reset_rise_axil = axil_cycle;
  endtask

  // the handshake cycles are read at the rising edge, before the cycle counters advance
  task automatic try_write(input logic [7:0] address, input logic [31:0] data, output bit answered,
                           output logic [1:0] response, output longint taken_cycle, output longint taken_axil);
    bit taken;
    int waited;
    answered = 1'b0;
    response = '1;
    taken = 1'b0;
    taken_cycle = -1;
    taken_axil = -1;
    waited = 0;
    if (axil_rst_n) begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
    end
    while (axil_rst_n && !answered) begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("write to %s got no response", register_name(address)));
      if (axil_rst_n) begin
        if (taken && s_axil_bvalid === 1'b1) begin
          answered = 1'b1;
          response = s_axil_bresp;
        end
        if (!taken && s_axil_awready === 1'b1) begin
          taken = 1'b1;
          taken_cycle = cycle;
          taken_axil = axil_cycle;
        end
        @(negedge clk);
        if (taken) begin
          s_axil_awvalid = 1'b0;
          s_axil_awaddr = '0;
          s_axil_wvalid = 1'b0;
          s_axil_wdata = '0;
          s_axil_wstrb = '0;
        end
        if (answered)
          s_axil_bready = 1'b0;
      end
    end
    if (!axil_rst_n)
      release_master();
  endtask

  task automatic try_read(input logic [7:0] address, output bit answered, output logic [31:0] data,
                          output logic [1:0] response, output longint taken_cycle, output longint taken_axil);
    bit taken;
    int waited;
    answered = 1'b0;
    data = '0;
    response = '1;
    taken = 1'b0;
    taken_cycle = -1;
    taken_axil = -1;
    waited = 0;
    if (axil_rst_n) begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
    end
    while (axil_rst_n && !answered) begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("read of %s got no response", register_name(address)));
      if (axil_rst_n) begin
        if (taken && s_axil_rvalid === 1'b1) begin
          answered = 1'b1;
          data = s_axil_rdata;
          response = s_axil_rresp;
        end
        if (!taken && s_axil_arready === 1'b1) begin
          taken = 1'b1;
          taken_cycle = cycle;
          taken_axil = axil_cycle;
        end
        @(negedge clk);
        if (taken) begin
          s_axil_arvalid = 1'b0;
          s_axil_araddr = '0;
        end
        if (answered)
          s_axil_rready = 1'b0;
      end
    end
    if (!axil_rst_n)
      release_master();
  endtask

  task automatic expect_reading(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(address, value);
    expect_outcome(value === expected,
                   $sformatf("%s reads %h %s, expected %h", register_name(address), value, when, expected));
  endtask

  task automatic expect_irq_outcome(input logic expected, input string when);
    repeat (IRQ_DELAY) @(posedge axil_clk);
    @(negedge clk);
    expect_outcome(irq === expected, $sformatf("irq is %b %s, expected %b", irq, when, expected));
  endtask

  function automatic int push_beat(beat_t beat);
    source_beats.push_back(beat);
    send_limit = source_beats.size();
    return source_beats.size();
  endfunction

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (source_position < count) begin
      @(negedge clk);
      waited++;
      if (waited > TRANSFER_TIMEOUT)
        fail($sformatf("%s: source beat %0d was not taken (s_axis_tready %b)", trial_name, count - 1, s_axis_tready));
    end
  endtask

  task automatic enable_source();
    tready_watch = 1'b0;
    write_register(ADDR_CTRL, CTRL_ENABLE);
    ctrl_value = CTRL_ENABLE;
  endtask

  // a core reset at the minimum length drops the tiles whose output is held back
  task automatic flush_engine();
    @(posedge axil_clk);
    @(negedge clk);
    pulse_reset(RESET_CORE);
    wait_clear_done();
  endtask

  // STREAM is raised by an invalid header outside a tile, which needs a tile header since the last core reset
  task automatic arm_stream(input bit idle);
    logic [31:0] flags;
    int count;
    read_register(ADDR_ERR, flags);
    if (!flags[2]) begin
      if (ctrl_value != CTRL_ENABLE)
        enable_source();
      if (!engine_synced) begin
        void'(push_beat(tile_header(1, 1, 1'b0, 1'b0)));
        tiles_held = 1'b1;
        engine_synced = 1'b1;
      end
      count = push_beat(invalid_header(1'b1));
      wait_beats(count);
      wait_stream_flag();
    end
    if (idle && tiles_held)
      flush_engine();
  endtask

  // GO back at 0 and blur off in the active set
  task automatic restore_commit();
    logic [31:0] status;
    int count;
    read_register(ADDR_STATUS, status);
    if (status[STATUS_PENDING] === 1'b0 && status[STATUS_BLUR] === 1'b0)
      return;
    write_register(ADDR_P_CTRL, 32'h0);
    write_register(ADDR_COMMIT, 32'h1);
    count = push_beat(tile_header(2, 0, 1'b1, 1'b1));
    tiles_held = 1'b1;
    engine_synced = 1'b1;
    wait_beats(count);
    wait_status(STATUS_PENDING, 1'b0, "COMMIT_PENDING clear");
    flush_engine();
    read_register(ADDR_STATUS, status);
    check(status[STATUS_BLUR] === 1'b0 && status[STATUS_PENDING] === 1'b0,
          $sformatf("STATUS reads %h after committing blur off", status));
  endtask

  // a tile run to the end before a read, so that TILES is not 0 when the core reset meets its read
  bit counted_tile = 1'b0;
  longint tiles_read_start = 0;
  longint tiles_read_end = 0;

  task automatic complete_tile();
    beat_t zeros[$];
    int count;
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      zeros.push_back({pixel == 0, pixel == TILE_PIXELS - 1, 40'h0});
    case_name = "empty tile before a read";
    expect_tiles(zeros, empty_tiles);
    empty_tiles++;
    sink_hold = 1'b0;
    count = push_beat(tile_header(6, 1, 1'b0, 1'b1));
    engine_synced = 1'b1;
    wait_beats(count);
    wait (expected_position == expected_beats.size());
    settle();
    sink_hold = 1'b1;
    wait_status(STATUS_BUSY, 1'b0, "BUSY clear");
  endtask

  // state before a transfer, and what the judgement compares with
  logic [31:0] status_before;
  logic [31:0] tiles_before;
  logic [31:0] err_before;
  bit synced_before;
  int transfer_beat;

  task automatic prepare_transfer(input transfer_t transfer);
    if (registers_defaulted) begin
      write_register(ADDR_IRQ_EN, ERR_STREAM);
      write_register(ADDR_MARKER, MARKER);
      registers_defaulted = 1'b0;
    end
    case (transfer)
      TRANSFER_ERR_CLEAR: begin
        arm_stream(1'b0);
        if (ctrl_value != CTRL_ENABLE)
          enable_source();
      end
      TRANSFER_ENABLE: begin
        write_register(ADDR_ERR, 32'h7);
        tready_watch = 1'b0;
        write_register(ADDR_CTRL, 32'h0);
        ctrl_value = '0;
        wait_clk(6);
        check(s_axis_tready === 1'b0, "s_axis_tready is high after ENABLE was cleared");
        transfer_beat = push_beat(invalid_header(1'b0));
        wait_clk(6);
        check(source_position == transfer_beat - 1, "a beat was taken with ENABLE clear");
        synced_before = engine_synced;
      end
      TRANSFER_READ: begin
        arm_stream(1'b1);
        if (ctrl_value != CTRL_ENABLE)
          enable_source();
        if (counted_tile)
          complete_tile();
        read_register(ADDR_STATUS, status_before);
        read_register(ADDR_TILES, tiles_before);
        read_register(ADDR_ERR, err_before);
        check(status_before[STATUS_BUSY] === 1'b0 && status_before[STATUS_MAP_IDLE] === 1'b1 &&
              status_before[STATUS_CLEARING] === 1'b0,
              $sformatf("STATUS reads %h before a read transfer, the engine is not idle", status_before));
      end
      default: begin
        if (tiles_held)
          flush_engine();
        if (ctrl_value != CTRL_ENABLE)
          enable_source();
        restore_commit();
        write_register(ADDR_P_CTRL, 32'h1);
      end
    endcase
  endtask

  // the transfer itself; it ends early when the register-file reset makes the master drop it
  bit answered[3];
  logic [31:0] read_data[3];
  logic [1:0] responses[3];
  longint taken_cycles[3];
  longint answer_cycles[3];
  longint end_cycle;

  task automatic run_transfer(input transfer_t transfer, input bit measure);
    longint taken_axil;
    int waited;
    logic [7:0] addresses[3];
    foreach (answered[i]) begin
      answered[i] = 1'b0;
      taken_cycles[i] = -1;
    end
    case (transfer)
      TRANSFER_ERR_CLEAR: begin
        try_write(ADDR_ERR, ERR_STREAM, answered[0], responses[0], taken_cycles[0], taken_axil);
        // the clear has crossed once irq falls
        waited = 0;
        while (measure && irq !== 1'b0 && waited < TRANSFER_TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
      end
      TRANSFER_ENABLE: begin
        try_write(ADDR_CTRL, CTRL_ENABLE, answered[0], responses[0], taken_cycles[0], taken_axil);
        if (measure)
          wait_beats(transfer_beat);
      end
      TRANSFER_READ: begin
        addresses = '{ADDR_STATUS, ADDR_TILES, ADDR_ERR};
        for (int i = 0; i < 3; i++) begin
          if (i == 0 || answered[i - 1]) begin
            try_read(addresses[i], answered[i], read_data[i], responses[i], taken_cycles[i], taken_axil);
            answer_cycles[i] = cycle;
          end
        end
      end
      default: begin
        try_write(ADDR_COMMIT, 32'h1, answered[0], responses[0], taken_cycles[0], taken_axil);
        if (answered[0]) begin
          transfer_beat = push_beat(tile_header(3, 0, 1'b1, 1'b1));
          tiles_held = 1'b1;
          waited = 0;
          do begin
            try_read(ADDR_COMMIT, answered[1], read_data[1], responses[1], taken_cycles[1], taken_axil);
            waited++;
            if (waited > 50)
              fail($sformatf("%s: COMMIT.GO did not return to 0", trial_name));
          end while (answered[1] && read_data[1][0] && !reset_applied);
        end
      end
    endcase
    end_cycle = cycle;
  endtask

  task automatic judge_err_clear(input reset_kind_t kind);
    if (answered[0] || kind == RESET_CORE)
      expect_outcome(answered[0] && responses[0] === RESP_OKAY,
                     $sformatf("the ERR write was answered %0b with %b", answered[0], responses[0]));
    expect_reading(ADDR_ERR, 32'h0, "after the clear");
    expect_irq_outcome(1'b0, "after the clear");
  endtask

  task automatic judge_enable(input reset_kind_t kind);
    longint accepted;
    logic [31:0] flags;
    if (kind == RESET_CORE) begin
      expect_outcome(answered[0] && responses[0] === RESP_OKAY,
                     $sformatf("the CTRL write was answered %0b with %b under the core reset", answered[0], responses[0]));
      ctrl_value = CTRL_ENABLE;
      wait_clk(4);
      expect_outcome(source_position == transfer_beat && s_axis_tready === 1'b1,
                     $sformatf("after the clear sweep with ENABLE set, the beat is %0staken and s_axis_tready is %b",
                               source_position == transfer_beat ? "" : "not ", s_axis_tready));
      wait_beats(transfer_beat);
      accepted = last_accept_cycle;
      expect_reading(ADDR_CTRL, CTRL_ENABLE, "after a CTRL write that met a core reset");
      read_register(ADDR_ERR, flags);
      // taken after the reset the beat precedes any tile header, so it goes without an error
      if (accepted >= reset_rise_cycle || !synced_before)
        expect_outcome(flags === 32'h0, $sformatf("ERR reads %h, the beat was taken at cycle %0d after the reset",
                                                  flags, accepted));
      else
        expect_outcome(flags === 32'h0 || flags === ERR_STREAM,
                       $sformatf("ERR reads %h for a beat taken at cycle %0d before the reset", flags, accepted));
      return;
    end

    // register-file reset: ENABLE is 0 and the source waits for software
    expect_reading(ADDR_CTRL, 32'h0, "after a register-file reset");
    wait_clk(24);
    read_register(ADDR_ERR, flags);
    if (source_position == transfer_beat) begin
      accepted = last_accept_cycle;
      expect_outcome(accepted < reset_rise_cycle,
                     $sformatf("the beat was taken at cycle %0d, after the reset and before ENABLE was written",
                               accepted));
      if (kind == RESET_BOTH || !synced_before)
        expect_outcome(flags === 32'h0, $sformatf("ERR reads %h after the reset", flags));
      else
        expect_outcome(flags === 32'h0 || flags === ERR_STREAM,
                       $sformatf("ERR reads %h for a beat taken before the reset", flags));
      enable_source();
    end else begin
      expect_outcome(flags === 32'h0, $sformatf("ERR reads %h with the beat still waiting", flags));
      enable_source();
      wait_beats(transfer_beat);
      wait_clk(8);
      // after both resets no tile header came before the beat, so it goes without an error
      expect_reading(ADDR_ERR, (kind == RESET_REGS && synced_before) ? ERR_STREAM : 32'h0,
                     "after the waiting beat was taken");
    end
  endtask

  function automatic logic [31:0] status_in_core_reset(logic [31:0] status);
    logic [31:0] value;
    value = status;
    value[STATUS_BUSY] = 1'b0;
    value[STATUS_CLEARING] = 1'b1;
    value[STATUS_MAP_IDLE] = 1'b1;
    return value;
  endfunction

  task automatic judge_read(input reset_kind_t kind);
    logic [31:0] previous[3];
    logic [31:0] during[3];
    bit in_reset;
    string names[3];
    previous = '{status_before, tiles_before, err_before};
    during = '{status_in_core_reset(status_before), 32'h0, err_before};
    names = '{"STATUS", "TILES", "ERR"};
    for (int i = 0; i < 3; i++) begin
      if (kind == RESET_CORE) begin
        expect_outcome(answered[i] && responses[i] === RESP_OKAY,
                       $sformatf("the %s read was answered %0b with %b under a core reset", names[i], answered[i],
                                 responses[i]));
        // an address taken from the third clk edge of the reset on is read during it
        in_reset = taken_cycles[i] >= reset_fall_cycle + RESET_LATENCY;
        if (in_reset)
          expect_outcome(read_data[i] === during[i],
                         $sformatf("%s read %h with its address taken at cycle %0d in the core reset from %0.3f ns (cycle %0d), expected %h",
                                   names[i], read_data[i], taken_cycles[i], reset_fall_time / 1ns, reset_fall_cycle,
                                   during[i]));
        else
          expect_outcome(read_data[i] === previous[i] || read_data[i] === during[i],
                         $sformatf("%s read %h with its address taken at cycle %0d and rst_n low from %0.3f ns (cycle %0d), expected %h or %h",
                                   names[i], read_data[i], taken_cycles[i], reset_fall_time / 1ns, reset_fall_cycle,
                                   previous[i], during[i]));
      end else if (answered[i]) begin
        expect_outcome(responses[i] === RESP_OKAY && read_data[i] === previous[i],
                       $sformatf("%s read %h (%b) before the reset, expected %h", names[i], read_data[i],
                                 responses[i], previous[i]));
      end
    end
  endtask

  // which commit outcomes the interface allows depends on when the start-of-field header was taken
  task automatic judge_commit(input reset_kind_t kind);
    logic [31:0] go;
    logic [31:0] status;
    longint accepted;
    bit taken_after;
    bit blur_new;
    int count;
    blur_new = kind == RESET_CORE;
    if (kind == RESET_CORE)
      expect_outcome(answered[0] && responses[0] === RESP_OKAY,
                     $sformatf("the GO write was answered %0b with %b under a core reset", answered[0], responses[0]));
    if (kind == RESET_BOTH) begin
      expect_reading(ADDR_COMMIT, 32'h1, "after both resets");
      expect_reading(ADDR_STATUS, STATUS_AFTER_BOTH, "after both resets");
    end
    if (resets_regs(kind))
      enable_source();
    if (!answered[0] && kind != RESET_CORE)
      transfer_beat = push_beat(tile_header(3, 0, 1'b1, 1'b1));
    wait_beats(transfer_beat);
    accepted = last_accept_cycle;
    taken_after = accepted >= reset_rise_cycle;
    if (taken_after) begin
      engine_synced = 1'b1;
      tiles_held = 1'b1;
    end
    wait_map_idle();
    read_register(ADDR_COMMIT, go);
    read_register(ADDR_STATUS, status);
    expect_outcome(status[STATUS_PENDING] === go[0],
                   $sformatf("STATUS.COMMIT_PENDING %b differs from COMMIT.GO %b", status[STATUS_PENDING], go[0]));
    if (taken_after) begin
      expect_outcome(go === 32'h0 && status[STATUS_BLUR] === blur_new,
                     $sformatf("GO %0d, BLUR_ACTIVE %b after the header was taken at cycle %0d after the reset",
                               go, status[STATUS_BLUR], accepted));
      commit_taken_after++;
    end else begin
      case (kind)
        RESET_CORE:
          expect_outcome((go === 32'h0 && status[STATUS_BLUR] === 1'b1) || (go === 32'h1 && status[STATUS_BLUR] === 1'b0),
                         $sformatf("GO %0d, BLUR_ACTIVE %b after the header was taken at cycle %0d before the core reset",
                                   go, status[STATUS_BLUR], accepted));
        RESET_REGS:
          expect_outcome(go === 32'h1 || status[STATUS_BLUR] === 1'b0,
                         $sformatf("GO %0d, BLUR_ACTIVE %b after the header was taken at cycle %0d before the reset",
                                   go, status[STATUS_BLUR], accepted));
        default:
          expect_outcome(go === 32'h1 && status[STATUS_BLUR] === 1'b0,
                         $sformatf("GO %0d, BLUR_ACTIVE %b after the header was taken at cycle %0d before both resets",
                                   go, status[STATUS_BLUR], accepted));
      endcase
      if (go === 32'h0)
        commit_taken_before++;
      else
        commit_dropped++;
    end

    // a commit still pending is taken at the next start-of-field header, from the set the reset left
    if (go === 32'h1) begin
      count = push_beat(tile_header(4, 0, 1'b1, 1'b1));
      tiles_held = 1'b1;
      engine_synced = 1'b1;
      wait_beats(count);
      wait_map_idle();
      read_register(ADDR_STATUS, status);
      expect_outcome(status[STATUS_PENDING] === 1'b0 && status[STATUS_BLUR] === blur_new,
                     $sformatf("STATUS reads %h after the next start-of-field header, expected BLUR_ACTIVE %b",
                               status, blur_new));
    end
  endtask

  // registers of the reset table that the transfer does not decide
  task automatic judge_registers(input transfer_t transfer, input reset_kind_t kind);
    string when;
    when = $sformatf("after %s", reset_kind_name(kind));
    if (transfer != TRANSFER_ENABLE && transfer != TRANSFER_COMMIT)
      expect_reading(ADDR_CTRL, resets_regs(kind) ? 32'h0 : CTRL_ENABLE, when);
    expect_reading(ADDR_IRQ_EN, resets_regs(kind) ? 32'h0 : ERR_STREAM, when);
    expect_reading(ADDR_MARKER, resets_regs(kind) ? 32'h0 : MARKER, when);
    if (transfer == TRANSFER_READ) begin
      case (kind)
        RESET_CORE: begin
          expect_reading(ADDR_STATUS, status_before, when);
          expect_reading(ADDR_TILES, 32'h0, when);
          expect_reading(ADDR_ERR, err_before, when);
        end
        RESET_REGS: begin
          expect_reading(ADDR_STATUS, status_before | (32'h1 << STATUS_PENDING), when);
          expect_reading(ADDR_TILES, tiles_before, when);
          expect_reading(ADDR_ERR, 32'h0, when);
        end
        default: begin
          expect_reading(ADDR_STATUS, STATUS_AFTER_BOTH, when);
          expect_reading(ADDR_TILES, 32'h0, when);
          expect_reading(ADDR_ERR, 32'h0, when);
        end
      endcase
    end else if (transfer == TRANSFER_ERR_CLEAR && kind != RESET_REGS) begin
      expect_reading(ADDR_TILES, 32'h0, when);
    end
    if (kind != RESET_CORE && transfer != TRANSFER_COMMIT)
      expect_reading(ADDR_COMMIT, 32'h1, when);
  endtask

  // one transfer with one reset asserted offset clk cycles after it starts, or none for an offset below 0
  task automatic crossing_trial(input transfer_t transfer, input reset_kind_t kind, input int offset,
                                output int window);
    longint start;
    if (offset < 0)
      trial_name = $sformatf("%s without a reset", transfer_name(transfer));
    else
      trial_name = $sformatf("%s, %s at +%0d", transfer_name(transfer), reset_kind_name(kind), offset);
    counted_tile = transfer == TRANSFER_READ && kind == RESET_CORE && offset >= tiles_read_start &&
                 offset <= tiles_read_end;
    prepare_transfer(transfer);
    crossing_trials++;

    @(posedge axil_clk);
    @(negedge clk);
    start = cycle;
    reset_applied = 1'b0;
    fork
      run_transfer(transfer, offset < 0);
      if (offset >= 0) begin
        wait_clk(offset);
        pulse_reset(kind);
      end
      if (offset >= 0 && resets_regs(kind)) begin
        wait_clk(offset);
        repeat (AXIL_RESET_WINDOW) @(posedge axil_clk);
        @(negedge clk);
        tready_watch = 1'b1;
      end
    join
    window = int'(end_cycle - start);

    if (offset < 0) begin
      case (transfer)
        TRANSFER_ERR_CLEAR: judge_err_clear(RESET_CORE);
        TRANSFER_ENABLE: begin
          check(answered[0] && responses[0] === RESP_OKAY, "a CTRL write was refused");
          ctrl_value = CTRL_ENABLE;
          wait_clk(8);
          expect_reading(ADDR_ERR, synced_before ? ERR_STREAM : 32'h0, "after the beat was taken");
        end
        TRANSFER_READ: begin
          tiles_read_start = answer_cycles[0] - start - CORE_RESET_CYCLES;
          tiles_read_end = answer_cycles[1] - start;
          check(answered[2] && read_data[0] === status_before && read_data[1] === tiles_before &&
                read_data[2] === err_before, "reads of STATUS, TILES and ERR differ from the same reads before");
        end
        default: begin
          check(answered[1] && read_data[1] === 32'h0, "COMMIT.GO did not return to 0");
          expect_field(ADDR_STATUS, STATUS_BLUR, 1'b1, "BLUR_ACTIVE", "after the commit");
        end
      endcase
      return;
    end

    if (resets_core(kind))
      wait_clear_done();
    else
      wait_clk(4);
    case (transfer)
      TRANSFER_ERR_CLEAR: judge_err_clear(kind);
      TRANSFER_ENABLE: judge_enable(kind);
      TRANSFER_READ: judge_read(kind);
      default: judge_commit(kind);
    endcase
    judge_registers(transfer, kind);
  endtask

  // an AXI4-Lite read and write offered in the first axil_clk cycle after the reset, released at either
  // phase of axil_clk
  task automatic first_cycle_access(input reset_kind_t kind, input bit late, input logic [7:0] address,
                                    input logic [31:0] mask, input logic [31:0] expected);
    bit read_answered;
    bit write_answered;
    logic [31:0] value;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint read_cycle;
    longint write_cycle;
    longint read_axil;
    longint write_axil;
    logic [31:0] pattern;
    trial_name = $sformatf("access in the first cycle after %s released %s", reset_kind_name(kind),
                           late ? "with axil_clk low" : "with axil_clk high");
    pattern = 32'h3C00_0000 | {24'h0, address};
    if (tiles_held)
      flush_engine();
    @(posedge axil_clk);
    @(negedge clk);
    if (late)
      @(negedge clk);
    pulse_reset(kind);
    fork
      try_read(address, read_answered, value, read_response, read_cycle, read_axil);
      try_write(ADDR_P_A0 + 8'd4, pattern, write_answered, write_response, write_cycle, write_axil);
      repeat (2) begin
        @(posedge axil_clk);
        if (resets_regs(kind))
          expect_outcome({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === 5'b0,
                         "a ready or response of the register file is high in the first axil_clk cycle after the reset");
      end
    join
    expect_outcome(read_answered && read_response === RESP_OKAY && (value & mask) === expected,
                   $sformatf("%s reads %h (%b), expected %h under mask %h", register_name(address), value,
                             read_response, expected, mask));
    expect_outcome(write_answered && write_response === RESP_OKAY, "the write of P_A1 was refused");
    expect_outcome(read_axil - reset_rise_axil < AXIL_RESET_WINDOW && write_axil - reset_rise_axil < AXIL_RESET_WINDOW,
                   $sformatf("the read was taken at axil_clk edge %0d and the write at edge %0d after the release",
                             read_axil - reset_rise_axil + 1, write_axil - reset_rise_axil + 1));
    expect_reading(ADDR_P_A0 + 8'd4, pattern, "after a write in the first cycle after the reset");
    write_register(ADDR_P_A0 + 8'd4, 32'h0);
    if (resets_core(kind))
      wait_clear_done();
  endtask

  // beats offered through the reset are taken from the first cycle after the clear sweep: an invalid
  // header, which goes without an error, then an empty tile
  task automatic first_beat_after_sweep(input reset_kind_t kind);
    beat_t zeros[$];
    longint ready_cycle;
    int first;
    int count;
    trial_name = $sformatf("source beat in the first cycle after the clear sweep of %s", reset_kind_name(kind));
    if (tiles_held)
      flush_engine();
    write_register(ADDR_ERR, 32'h7);
    if (ctrl_value != CTRL_ENABLE)
      enable_source();
    @(posedge axil_clk);
    @(negedge clk);
    fork
      pulse_reset(kind);
      begin
        wait_clk(RESET_LATENCY + 1);
        first = push_beat(invalid_header(1'b1));
        count = push_beat(tile_header(5, 1, kind == RESET_BOTH, 1'b1));
      end
    join
    if (kind == RESET_BOTH) begin
      write_register(ADDR_IRQ_EN, ERR_STREAM);
      write_register(ADDR_MARKER, MARKER);
      registers_defaulted = 1'b0;
      enable_source();
    end
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
    ready_cycle = cycle;
    wait_beats(first);
    expect_outcome(last_accept_cycle == ready_cycle,
                   $sformatf("s_axis_tready rose at cycle %0d and the waiting beat was taken at cycle %0d",
                             ready_cycle, last_accept_cycle));

    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      zeros.push_back({pixel == 0, pixel == TILE_PIXELS - 1, 40'h0});
    case_name = "empty tile after a reset";
    expect_tiles(zeros, empty_tiles);
    empty_tiles++;
    sink_hold = 1'b0;
    wait_beats(count);
    engine_synced = 1'b1;
    wait_output_done();
    sink_hold = 1'b1;
    expect_reading(ADDR_ERR, 32'h0, "after a beat ahead of the first tile header");
    expect_reading(ADDR_TILES, 32'h1, "after the empty tile");
    if (kind == RESET_BOTH)
      expect_reading(ADDR_COMMIT, 32'h0, "after the start-of-field header that follows both resets");
  endtask

  task automatic test_reset_crossings();
    transfer_t transfers[4];
    reset_kind_t kinds[3];
    int window;
    int unused;
    int points;
    transfers = '{TRANSFER_ERR_CLEAR, TRANSFER_ENABLE, TRANSFER_READ, TRANSFER_COMMIT};
    kinds = '{RESET_CORE, RESET_REGS, RESET_BOTH};
    watchdog_cycles = cycle + 1000000;
    start_clean();
    ctrl_value = '0;
    registers_defaulted = 1'b1;
    engine_synced = 1'b0;
    tiles_held = 1'b0;
    sink_hold = 1'b1;
    source_beats.delete();
    source_position = 0;
    send_limit = 0;

    // every clk cycle of each transfer, which covers both clk phases of an axil_clk cycle
    points = 0;
    foreach (transfers[t]) begin
      crossing_trial(transfers[t], RESET_CORE, -1, window);
      $display("reset crossing: %s takes %0d clk cycles", transfer_name(transfers[t]), window);
      foreach (kinds[k])
        for (int offset = 0; offset <= window; offset++) begin
          crossing_trial(transfers[t], kinds[k], offset, unused);
          points++;
        end
    end
    $display("reset crossing: %0d assertion points, commit headers taken before the reset %0d, dropped %0d, after it %0d",
             points, commit_taken_before, commit_dropped, commit_taken_after);

    // accesses in the first cycle after each reset
    if (tiles_held)
      flush_engine();
    first_cycle_access(RESET_CORE, 1'b0, ADDR_STATUS, 32'h0000_000D, 32'h0000_000C);
    first_cycle_access(RESET_CORE, 1'b1, ADDR_TILES, 32'hFFFF_FFFF, 32'h0);
    first_cycle_access(RESET_REGS, 1'b0, ADDR_COMMIT, 32'hFFFF_FFFF, 32'h1);
    first_cycle_access(RESET_REGS, 1'b1, ADDR_P_WFLOOR, 32'hFFFF_FFFF, 32'h0010_0000);
    first_cycle_access(RESET_BOTH, 1'b0, ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    first_cycle_access(RESET_BOTH, 1'b1, ADDR_ERR, 32'hFFFF_FFFF, 32'h0);
    registers_defaulted = 1'b0;
    write_register(ADDR_IRQ_EN, ERR_STREAM);
    write_register(ADDR_MARKER, MARKER);
    first_beat_after_sweep(RESET_CORE);
    first_beat_after_sweep(RESET_BOTH);
    sink_hold = 1'b0;

    $display("reset crossing: %0d trials, %0d mismatches", crossing_trials, crossing_failures);
    if (crossing_failures > 0)
      fail($sformatf("%0d reset crossing outcomes differ from the interface", crossing_failures));
  endtask

  // from random flop values, both resets at once, the core reset and then the register-file reset, or
  // the register-file reset and then the core reset
  task automatic test_reset_start();
    string order;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    longint taken_cycle;
    longint taken_axil;
    beat_t beat;
    beat_t beats[$];
    beat_t tile[$];
    bit together;
    bit rf_first;
    bit settled;
    bit map_settled;
    logic [31:0] err_late;
    logic [31:0] go_kept;
    logic [31:0] err_kept;
    logic [31:0] done_kept;
    logic [31:0] done_after;
    logic [31:0] status_kept;
    logic [31:0] go_after;
    logic [31:0] err_after;
    string when;
    if (!$value$plusargs("order=%s", order))
      order = "together";
    together = order == "together";
    rf_first = order == "rf_first";
    if (!together && !rf_first && order != "core_first")
      fail($sformatf("unknown reset order '%s'", order));
    trial_name = $sformatf("random start, resets %s", order);
    when = $sformatf("from a random start, resets %s", order);
    watchdog_cycles = 60000;
    go_after = 32'h1;
    err_after = 32'h0;

    // neither input falls here, so the synchronizers take the reset at their first edges
    if (together) begin
      wait_clk(CORE_RESET_CYCLES);
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end else if (rf_first) begin
      // the core runs from its random values until its own reset, so its ports mean nothing before it
      sweep_watch = 1'b0;
      rst_n = 1'b1;
      wait_clk(CORE_RESET_CYCLES);
      axil_rst_n = 1'b1;
      reset_rise_axil = axil_cycle;
      try_read(ADDR_P_WFLOOR, answered, value, response, taken_cycle, taken_axil);
      check(answered && response === RESP_OKAY && value === reset_value(ADDR_P_WFLOOR),
            $sformatf("P_WFLOOR reads %h (%b) in the first cycle after the register-file reset, expected %h", value,
                      response, reset_value(ADDR_P_WFLOOR)));

      // The core can still take a start-of-field header or raise a flag from its random state, and
      // the core reset must keep what it finds. GO, ERR and BLUR_ACTIVE are read once the engine
      // shows idle, or just before the reset where it stays busy. Only a flag or a commit that the
      // engine could still make after that read is then let pass: none with the engine idle, only
      // SAT from the slices with the source FIFO and mapper empty, since only the mapper commits.
      wait_clk(2 * CLEAR_ENTRIES);
      settled = 1'b0;
      for (int poll = 0; poll < 64 && !settled; poll++) begin
        read_register(ADDR_STATUS, status_kept);
        settled = status_kept[STATUS_BUSY] === 1'b0 && status_kept[STATUS_MAP_IDLE] === 1'b1;
        if (!settled)
          wait_clk(64);
      end
      read_register(ADDR_ERR, err_kept);
      read_register(ADDR_DONE, done_kept);
      read_register(ADDR_COMMIT, go_kept);
      map_settled = status_kept[STATUS_MAP_IDLE] === 1'b1;
      err_late = settled ? 32'h0 : map_settled ? ERR_SAT : ERR_WFLOOR | ERR_SAT | ERR_STREAM;
      $display("reset_start: before the core reset STATUS %h, ERR %h, COMMIT %h", status_kept, err_kept, go_kept);

      @(posedge axil_clk);
      @(negedge clk);
      core_latency = RESET_LATENCY;
      rst_n = 1'b0;
      wait_clk(CORE_RESET_CYCLES);
      rst_n = 1'b1;
      outputs_known = 1'b1;
      axil_read(ADDR_STATUS, 1'b0, status, response);
      check(response === RESP_OKAY && (status & 32'h0000_000D) === 32'h0000_000C,
            $sformatf("STATUS reads %h (%b) in the first cycle after the core reset, expected BUSY 0, CLEARING 1, MAP_IDLE 1",
                      status, response));
      wait_clear_done();

      // kept through the core reset
      read_register(ADDR_COMMIT, go_after);
      read_register(ADDR_ERR, err_after);
      read_register(ADDR_DONE, done_after);
      read_register(ADDR_STATUS, status);
      check(map_settled ? go_after === go_kept : (go_after & ~go_kept) === 32'h0,
            $sformatf("COMMIT reads %h after the core reset, %h before it", go_after, go_kept));
      check(done_after === done_kept || (!settled && done_kept === 32'h0 && done_after === DONE_TILE),
            $sformatf("DONE reads %h after the core reset, %h before it", done_after, done_kept));
      check((err_kept & ~err_after) === 32'h0 && (err_after & ~err_kept & ~err_late) === 32'h0,
            $sformatf("ERR reads %h after the core reset, %h before it", err_after, err_kept));
      if (map_settled)
        check(status[STATUS_BLUR] === status_kept[STATUS_BLUR],
              $sformatf("STATUS.BLUR_ACTIVE is %b after the core reset, %b before it", status[STATUS_BLUR],
                        status_kept[STATUS_BLUR]));
      check(status[STATUS_PENDING] === go_after[0],
            $sformatf("STATUS.COMMIT_PENDING is %b with COMMIT.GO %b", status[STATUS_PENDING], go_after[0]));
    end else begin
      axil_known = 1'b0;
      axil_rst_n = 1'b1;
      wait_clk(CORE_RESET_CYCLES);
      rst_n = 1'b1;
      wait_clk(2 * CLEAR_ENTRIES);
      @(posedge axil_clk);
      @(negedge clk);
      axil_latency = RESET_LATENCY;
      axil_rst_n = 1'b0;
      axil_known = 1'b1;
      wait_clk(CORE_RESET_CYCLES);
      axil_rst_n = 1'b1;
    end

    if (!rf_first) begin
      reset_rise_axil = axil_cycle;
      outputs_known = 1'b1;

      try_read(ADDR_COMMIT, answered, value, response, taken_cycle, taken_axil);
      check(answered && response === RESP_OKAY && value === 32'h1,
            $sformatf("COMMIT reads %h (%b) in the first cycle after the reset, expected GO set", value, response));
      read_register(ADDR_STATUS, status);
      if (together)
        check(status === 32'h0000_000E, $sformatf("STATUS reads %h during the clear sweep, expected 0000000e", status));
      else
        check((status & 32'h0000_000F) === 32'h0000_000A,
              $sformatf("STATUS reads %h after the register-file reset, expected BUSY 0, COMMIT_PENDING 1, CLEARING 0, MAP_IDLE 1",
                        status));
      wait_clear_done();
      register_defaults_after_reset(when);
    end else begin
      for (int address = ADDR_P_CTRL; address <= 8'h64; address += 4)
        expect_register(8'(address), reset_value(8'(address)), when);
      expect_register(ADDR_IRQ_EN, 32'h0, when);
      expect_irq(1'b0, when);
    end
    expect_register(ADDR_CTRL, 32'h0, "from a random start");
    expect_register(ADDR_TILES, 32'h0, "from a random start");
    expect_register(ADDR_ID, ID_VALUE, "from a random start");
    read_register(ADDR_STATUS, status);
    if (together)
      check(status === STATUS_AFTER_BOTH, $sformatf("STATUS reads %h after the clear sweep, expected 0000000a", status));
    else
      check((status & 32'h0000_000F) === (32'h0000_0008 | (go_after << STATUS_PENDING)),
            $sformatf("STATUS reads %h after the clear sweep", status));
    repeat (32) begin
      @(negedge clk);
      check(s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0,
            "s_axis_tready or m_axis_tvalid is high with ENABLE clear and no tile");
    end

    // the active set after both resets is the default one; without a start-of-field header nothing is
    // committed, so the first tile of the reset case shows it. With the resets apart the active set is
    // kept, so the tile commits the defaults instead. Where the core took a header of its own after
    // the register-file reset, it committed the defaults already.
    load_case("reset");
    find_tiles();
    for (int i = tile_first[0]; i <= tile_last[0]; i++) begin
      beat = case_source[i];
      if (i == tile_first[0])
        beat[16] = !together;
      beats.push_back(beat);
    end
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      tile.push_back(case_expected[pixel]);
    expect_tiles(tile, 0);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    @(negedge clk);
    source_beats = beats;
    source_position = 0;
    send_limit = beats.size();
    wait (source_position == beats.size());
    settle();
    wait_output_done();
    expect_register(ADDR_COMMIT, together ? 32'h1 : 32'h0, "after the first tile");
    expect_field(ADDR_STATUS, STATUS_BLUR, 1'b0, "BLUR_ACTIVE", "after the first tile");
    expect_register(ADDR_TILES, 32'h1, "after the first tile");
    expect_register(ADDR_ERR, err_after, "after the first tile");
  endtask

  // test selection
  // each step of a test runs in a process of its own, which the sequencer below starts
  // in turn, so that no single process of the compiled bench holds every test
  typedef enum int {
    STEP_NONE,
    STEP_WORKLOAD,
    STEP_LAYER11,
    STEP_BLUROFF,
    STEP_IDLE,
    STEP_IDLE_LAYER,
    STEP_RANDOM,
    STEP_BACKPRESSURE,
    STEP_REGS,
    STEP_DONE,
    STEP_DONE_IRQ,
    STEP_COMMIT,
    STEP_SLOPES,
    STEP_SATURATE,
    STEP_ERRORS,
    STEP_DONE_RESETS,
    STEP_RESETS,
    STEP_RESET_CROSSINGS,
    STEP_RESET_START,
    STEP_COMMIT_AFTER_CLOSE_RESETS,
    STEP_HEADERS,
    STEP_STREAM_CLEAR
  } step_t;

  step_t step = STEP_NONE;

  initial begin : run_workload
    forever begin
      wait (step == STEP_WORKLOAD);
      test_workload();
      step = STEP_NONE;
    end
  end

  initial begin : run_layer11
    forever begin
      wait (step == STEP_LAYER11);
      test_layer11();
      step = STEP_NONE;
    end
  end

  initial begin : run_bluroff
    forever begin
      wait (step == STEP_BLUROFF);
      test_bluroff();
      step = STEP_NONE;
    end
  end

  initial begin : run_idle
    forever begin
      wait (step == STEP_IDLE);
      test_idle();
      step = STEP_NONE;
    end
  end

  initial begin : run_idle_layer
    forever begin
      wait (step == STEP_IDLE_LAYER);
      test_idle_layer();
      step = STEP_NONE;
    end
  end

  initial begin : run_random
    forever begin
      wait (step == STEP_RANDOM);
      test_random();
      step = STEP_NONE;
    end
  end

  initial begin : run_backpressure
    forever begin
      wait (step == STEP_BACKPRESSURE);
      test_backpressure();
      step = STEP_NONE;
    end
  end

  initial begin : run_regs
    forever begin
      wait (step == STEP_REGS);
      test_regs();
      step = STEP_NONE;
    end
  end

  initial begin : run_done
    forever begin
      wait (step == STEP_DONE);
      test_done();
      step = STEP_NONE;
    end
  end

  initial begin : run_done_irq
    forever begin
      wait (step == STEP_DONE_IRQ);
      test_done_irq();
      step = STEP_NONE;
    end
  end

  initial begin : run_commit
    forever begin
      wait (step == STEP_COMMIT);
      test_stream_case("commit", 1'b0, 1'b0);
      step = STEP_NONE;
    end
  end

  initial begin : run_slopes
    forever begin
      wait (step == STEP_SLOPES);
      test_slopes();
      step = STEP_NONE;
    end
  end

  initial begin : run_saturate
    forever begin
      wait (step == STEP_SATURATE);
      test_saturate();
      step = STEP_NONE;
    end
  end

  initial begin : run_errors
    forever begin
      wait (step == STEP_ERRORS);
      test_errors();
      step = STEP_NONE;
    end
  end

  initial begin : run_done_resets
    forever begin
      wait (step == STEP_DONE_RESETS);
      test_done_resets();
      step = STEP_NONE;
    end
  end

  initial begin : run_resets
    forever begin
      wait (step == STEP_RESETS);
      test_resets();
      step = STEP_NONE;
    end
  end

  initial begin : run_reset_crossings
    forever begin
      wait (step == STEP_RESET_CROSSINGS);
      test_reset_crossings();
      step = STEP_NONE;
    end
  end

  initial begin : run_reset_start
    forever begin
      wait (step == STEP_RESET_START);
      test_reset_start();
      step = STEP_NONE;
    end
  end

  initial begin : run_commit_after_close_resets
    forever begin
      wait (step == STEP_COMMIT_AFTER_CLOSE_RESETS);
      test_commit_after_close_resets();
      step = STEP_NONE;
    end
  end

  initial begin : run_headers
    forever begin
      wait (step == STEP_HEADERS);
      test_stream_case("headers", 1'b0, 1'b0);
      step = STEP_NONE;
    end
  end

  initial begin : run_stream_clear
    forever begin
      wait (step == STEP_STREAM_CLEAR);
      test_stream_clear();
      step = STEP_NONE;
    end
  end

  initial begin : sequencer
    int unsigned seed;
    step_t steps[$];
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    source_state = (seed * 32'h9E37_79B9) | 32'h1;
    sink_state = (seed * 32'h85EB_CA6B) ^ 32'h2545_F491;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": steps = {STEP_WORKLOAD};
      "layer11": steps = {STEP_LAYER11};
      "bluroff": steps = {STEP_BLUROFF};
      "idle": steps = {STEP_IDLE};
      "idle_layer": steps = {STEP_IDLE_LAYER};
      "random": steps = {STEP_RANDOM};
      "backpressure": steps = {STEP_BACKPRESSURE};
      "regs": steps = {STEP_REGS, STEP_DONE, STEP_DONE_IRQ};
      "commit": steps = {STEP_COMMIT, STEP_HEADERS};
      "headers": steps = {STEP_HEADERS};
      "slopes": steps = {STEP_SLOPES};
      "saturate": steps = {STEP_SATURATE};
      "errors": steps = {STEP_ERRORS, STEP_STREAM_CLEAR};
      "stream_clear": steps = {STEP_STREAM_CLEAR};
      "done": steps = {STEP_DONE};
      "done_irq": steps = {STEP_DONE_IRQ};
      "done_resets": steps = {STEP_DONE_RESETS};
      "resets": steps = {STEP_RESETS, STEP_RESET_CROSSINGS, STEP_DONE_RESETS, STEP_COMMIT_AFTER_CLOSE_RESETS};
      "reset_crossings": steps = {STEP_RESET_CROSSINGS};
      "reset_start": steps = {STEP_RESET_START};
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    foreach (steps[index]) begin
      step = steps[index];
      wait (step == STEP_NONE);
    end

    wait_clk(10);
    if (checks == 0)
      fail("nothing was checked");
    if (!failed) begin
      $display("%s: %0d checks, %0d cycles", test_name, checks, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // tile-done flag
  // a clear acts in the core cycle after the axil_clk edge that follows the one taking the write, so a
  // last pixel accepted up to that edge, two clk edges on, is cleared and one accepted later stays
  localparam int DONE_CLEAR_EDGE = 2;
  localparam int DONE_SWEEP_FIRST = DONE_CLEAR_EDGE - 7;
  localparam int DONE_SWEEP_LAST = DONE_CLEAR_EDGE + 7;
  localparam int DONE_OFFER_TIMEOUT = 20000;

  int done_write_latency = 0;

  // an empty tile reads out 2048 zero pixels
  task automatic done_queue_tile();
    beat_t zeros[$];
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      zeros.push_back({pixel == 0, pixel == TILE_PIXELS - 1, 40'h0});
    case_name = "tiles for DONE";
    expect_tiles(zeros, empty_tiles);
    source_beats.push_back(tile_header(empty_tiles % 8, (empty_tiles / 8) % 32, 1'b0, 1'b1));
    send_limit = source_beats.size();
    empty_tiles++;
  endtask

  // the sink lowers m_axis_tready after a tile's second-to-last pixel and keeps it low until released
  task automatic done_hold_last_pixel();
    stall_pixel = TILE_PIXELS - 1;
    stall_length = 1 << 30;
  endtask

  task automatic done_wait_last_pixel(input string when);
    int waited;
    waited = 0;
    while (!(expected_position % TILE_PIXELS == TILE_PIXELS - 1 && expected_position < expected_beats.size() &&
             m_axis_tvalid === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > DONE_OFFER_TIMEOUT)
        fail($sformatf("the last pixel of a tile was not offered %s", when));
    end
    check(m_axis_tlast === 1'b1 && m_axis_tready === 1'b0,
          $sformatf("the held pixel has m_axis_tlast %b and m_axis_tready %b %s", m_axis_tlast, m_axis_tready, when));
  endtask

  // m_axis_tready rises at the next clk edge, so the waiting pixel is accepted at the edge after it
  task automatic done_release_last_pixel();
    stall_pixel = -1;
    stall_left = 0;
  endtask

  task automatic done_wait_output();
    int waited;
    waited = 0;
    while (expected_position != expected_beats.size()) begin
      @(negedge clk);
      waited++;
      if (waited > DONE_OFFER_TIMEOUT)
        fail($sformatf("the output stream stopped at pixel %0d of %0d", expected_position, expected_beats.size()));
    end
  endtask

  task automatic done_finish_tile();
    done_queue_tile();
    done_wait_output();
  endtask

  task automatic done_enable_source();
    ctrl_value = CTRL_ENABLE;
    write_register(ADDR_CTRL, ctrl_value);
  endtask

  // the rising clk edge that takes the write is read before the cycle counter advances
  task automatic done_timed_write(input logic [7:0] address, input logic [31:0] data, output longint taken_cycle,
                                  output logic [1:0] response);
    bit taken;
    bit answered;
    int waited;
    taken = 1'b0;
    answered = 1'b0;
    waited = 0;
    taken_cycle = -1;
    response = '1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!answered) begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("write to %s got no response", register_name(address)));
      if (taken && s_axil_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axil_bresp;
      end
      if (!taken && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        taken = 1'b1;
        taken_cycle = cycle;
      end
      @(negedge clk);
      if (taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
      end
      if (answered)
        s_axil_bready = 1'b0;
    end
  endtask

  // set by the handshake of the last pixel, not by its offer or by any other pixel
  task automatic check_done_set();
    int first_end;
    expect_register(ADDR_DONE, 32'h0, "after reset");
    done_enable_source();
    done_hold_last_pixel();
    done_queue_tile();
    first_end = expected_beats.size();
    done_queue_tile();
    done_wait_last_pixel("in the first tile");
    wait_clk(200);
    expect_register(ADDR_DONE, 32'h0, "while the last pixel of the first tile waits for m_axis_tready");
    expect_register(ADDR_TILES, 32'h0, "while the last pixel of the first tile waits for m_axis_tready");
    done_release_last_pixel();
    done_hold_last_pixel();
    wait (expected_position == first_end);
    settle();
    expect_register(ADDR_DONE, DONE_TILE, "after the last pixel of the first tile was accepted");
    expect_register(ADDR_TILES, 32'h1, "after the last pixel of the first tile was accepted");
    write_register(ADDR_DONE, DONE_TILE);
    expect_register(ADDR_DONE, 32'h0, "after a clear while the second tile streams");
    done_wait_last_pixel("in the second tile");
    expect_register(ADDR_DONE, 32'h0, "with every pixel of the second tile but the last accepted");
    expect_register(ADDR_TILES, 32'h1, "with every pixel of the second tile but the last accepted");
    done_release_last_pixel();
    done_wait_output();
    expect_register(ADDR_DONE, DONE_TILE, "after the last pixel of the second tile was accepted");
    expect_register(ADDR_TILES, 32'h2, "after the last pixel of the second tile was accepted");
  endtask

  task automatic check_done_write_one_to_clear();
    write_register(ADDR_DONE, 32'h0);
    expect_register(ADDR_DONE, DONE_TILE, "after writing 0");
    write_register(ADDR_DONE, 32'hFFFF_FFFE);
    expect_register(ADDR_DONE, DONE_TILE, "after writing ones outside its field");
    write_register(ADDR_DONE, DONE_TILE, 4'b1110);
    expect_register(ADDR_DONE, DONE_TILE, "after writing 1 with wstrb[0] clear");
    write_register(ADDR_DONE, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ADDR_DONE, 32'h0, "after writing 1");
    write_register(ADDR_DONE, 32'hFFFF_FFFF);
    expect_register(ADDR_DONE, 32'h0, "after writing all ones to the clear flag");
  endtask

  // one trial places the last pixel's handshake offset clk edges after the edge that takes a clear of
  // DONE. The release of m_axis_tready and the write start from the same falling edge, the write later
  // by an even count so that it meets axil_clk in the same phase.
  task automatic done_clear_trial(input int target, output int offset, output logic [31:0] flag);
    logic [31:0] tiles_before;
    logic [1:0] response;
    longint start;
    longint taken;
    int lead;
    int write_delay;
    int release_delay;
    write_register(ADDR_DONE, DONE_TILE);
    read_register(ADDR_TILES, tiles_before);
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel($sformatf("for the trial at %0d", target));
    expect_register(ADDR_DONE, 32'h0, "with the last pixel waiting before a trial");

    lead = target + done_write_latency - 1;
    write_delay = lead < 0 ? ((1 - lead) / 2) * 2 : 0;
    release_delay = lead + write_delay;
    @(posedge axil_clk);
    @(negedge clk);
    start = cycle;
    fork
      begin
        wait_clk(write_delay);
        done_timed_write(ADDR_DONE, DONE_TILE, taken, response);
      end
      begin
        wait_clk(release_delay);
        done_release_last_pixel();
      end
    join
    done_wait_output();
    check(response === RESP_OKAY, $sformatf("a clear of DONE was answered %b", response));
    offset = int'(last_output_cycle - taken);
    wait_clk(8);
    read_register(ADDR_DONE, flag);
    expect_register(ADDR_TILES, tiles_before + 32'h1, "after a trial");
  endtask

  task automatic check_done_against_clear();
    logic [31:0] flag;
    logic [1:0] response;
    longint start;
    longint taken;
    int offset;
    int mismatches;
    bit expected;
    bit placed[int];

    // edges from the falling clk edge after an axil_clk edge to the edge that takes a write
    @(posedge axil_clk);
    @(negedge clk);
    start = cycle;
    done_timed_write(ADDR_DONE, DONE_TILE, taken, response);
    check(response === RESP_OKAY, $sformatf("a clear of DONE was answered %b", response));
    done_write_latency = int'(taken - start);
    $display("done: a write offered after an axil_clk edge is taken %0d clk edges later", done_write_latency);

    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
    mismatches = 0;
    for (int target = DONE_SWEEP_FIRST; target <= DONE_SWEEP_LAST; target++) begin
      done_clear_trial(target, offset, flag);
      placed[offset] = 1'b1;
      expected = offset > DONE_CLEAR_EDGE;
      repeat (IRQ_DELAY) @(posedge axil_clk);
      @(negedge clk);
      $display("done: last pixel accepted %0d clk edges after the clear was taken, DONE reads %h and irq %b, expected %0d",
               offset, flag, irq, expected);
      checks += 2;
      if (flag !== {31'h0, expected} || irq !== expected)
        mismatches++;
    end
    if (mismatches > 0)
      fail($sformatf("%0d placements of the last pixel against a clear of DONE gave the wrong flag or irq", mismatches));
    for (int target = DONE_SWEEP_FIRST; target <= DONE_SWEEP_LAST; target++)
      check(placed.exists(target), $sformatf("no trial accepted the last pixel %0d clk edges after the clear", target));
    write_register(ADDR_IRQ_EN, 32'h0);
  endtask

  // the edge at which irq is first seen low after a clear, counted from the edge that takes the write
  task automatic done_clear_to_irq(input logic [7:0] address, input logic [31:0] data, output int edges);
    logic [1:0] response;
    longint taken;
    longint low_cycle;
    @(posedge axil_clk);
    @(negedge clk);
    low_cycle = -1;
    taken = -1;
    fork
      done_timed_write(address, data, taken, response);
      while (low_cycle < 0) begin
        @(posedge axil_clk);
        if (irq === 1'b0)
          low_cycle = cycle;
        else if (taken >= 0 && cycle > taken + 200)
          fail($sformatf("irq stayed high after a clear of %s", register_name(address)));
      end
    join
    check(response === RESP_OKAY, $sformatf("a clear of %s was answered %b", register_name(address), response));
    edges = int'(low_cycle - taken);
  endtask

  // a clear of DONE must reach irq at the same edge as a clear of ERR
  task automatic check_done_clear_like_err();
    int err_edges;
    int done_edges;
    int count;
    done_finish_tile();
    @(negedge clk);
    count = source_beats.size() + 1;
    source_beats.push_back(invalid_header(1'b1));
    send_limit = source_beats.size();
    wait (source_position == count);
    settle();
    wait_clk(20);
    expect_register(ADDR_ERR, ERR_STREAM, "after an invalid header outside a tile");
    expect_register(ADDR_DONE, DONE_TILE, "after a tile");
    write_register(ADDR_IRQ_EN, ERR_STREAM);
    expect_irq(1'b1, "with ERR.STREAM set and enabled");
    done_clear_to_irq(ADDR_ERR, ERR_STREAM, err_edges);
    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
    expect_irq(1'b1, "with DONE set and enabled");
    done_clear_to_irq(ADDR_DONE, DONE_TILE, done_edges);
    $display("done: irq is seen low %0d clk edges after a clear of ERR is taken and %0d after one of DONE",
             err_edges, done_edges);
    check(done_edges == err_edges,
          $sformatf("irq fell %0d clk edges after a clear of DONE and %0d after one of ERR", done_edges, err_edges));
    write_register(ADDR_IRQ_EN, 32'h0);
  endtask

  task automatic test_done();
    watchdog_cycles = cycle + 400000;
    start_clean();
    check_done_set();
    check_done_write_one_to_clear();
    check_done_against_clear();
    check_done_clear_like_err();
    check_read_with_clear();
  endtask

  // irq against every enable with DONE and ERR.STREAM in each combination
  task automatic done_irq_table(input logic done_flag, input logic stream_flag);
    logic [31:0] flags;
    bit expected;
    read_register(ADDR_DONE, flags);
    check(flags === {31'h0, done_flag}, $sformatf("DONE reads %h before the irq table, expected %0d", flags, done_flag));
    read_register(ADDR_ERR, flags);
    check(flags === (stream_flag ? ERR_STREAM : 32'h0),
          $sformatf("ERR reads %h before the irq table, expected STREAM %0d alone", flags, stream_flag));
    for (int enable = 0; enable < 16; enable++) begin
      write_register(ADDR_IRQ_EN, 32'(enable));
      expected = (done_flag && enable[3]) || (stream_flag && enable[2]);
      expect_irq(expected, $sformatf("with IRQ_EN = %h, DONE = %0d and ERR = %h", enable, done_flag, flags));
    end
  endtask

  task automatic test_done_irq();
    logic [31:0] id;
    int count;
    watchdog_cycles = cycle + 200000;
    start_clean();

    read_register(ADDR_ID, id);
    check(id[31:16] === 16'h4D42 && id[15:8] === 8'd1 && id[7:0] === ID_VALUE[7:0],
          $sformatf("ID reads %h, expected 4d42 in [31:16], 1 in [15:8] and %0d in [7:0]", id, ID_VALUE[7:0]));

    // enable readback
    write_register(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_EN, 32'hF, "after writing all ones");
    write_register(ADDR_IRQ_EN, 32'h0);
    expect_register(ADDR_IRQ_EN, 32'h0, "after writing 0");
    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
    expect_register(ADDR_IRQ_EN, IRQ_EN_DONE, "after writing 8");
    write_register(ADDR_IRQ_EN, 32'h0, 4'b1110);
    expect_register(ADDR_IRQ_EN, IRQ_EN_DONE, "after writing 0 with wstrb[0] clear");

    // DONE alone raises irq once the last pixel is accepted
    done_enable_source();
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel("in the first tile");
    expect_irq(1'b0, "with IRQ_EN = 8 and the last pixel waiting");
    done_release_last_pixel();
    done_wait_output();
    expect_irq(1'b1, "with IRQ_EN = 8 after the last pixel was accepted");
    done_irq_table(1'b1, 1'b0);

    // an invalid header outside a tile sets STREAM
    write_register(ADDR_IRQ_EN, 32'h0);
    @(negedge clk);
    count = source_beats.size() + 1;
    source_beats.push_back(invalid_header(1'b1));
    send_limit = source_beats.size();
    wait (source_position == count);
    settle();
    wait_clk(20);
    done_irq_table(1'b1, 1'b1);

    // one flag cleared under both enables leaves irq to the other
    write_register(ADDR_IRQ_EN, IRQ_EN_DONE | ERR_STREAM);
    write_register(ADDR_DONE, DONE_TILE);
    expect_irq(1'b1, "after clearing DONE with ERR.STREAM still set");
    done_irq_table(1'b0, 1'b1);
    write_register(ADDR_IRQ_EN, IRQ_EN_DONE | ERR_STREAM);
    write_register(ADDR_ERR, ERR_STREAM);
    expect_irq(1'b0, "after clearing ERR.STREAM with DONE clear");
    done_irq_table(1'b0, 1'b0);
    write_register(ADDR_IRQ_EN, IRQ_EN_DONE | ERR_STREAM);
    done_finish_tile();
    expect_irq(1'b1, "with IRQ_EN = c after a tile");
    write_register(ADDR_IRQ_EN, 32'h0);
  endtask

  // both resets at their minimum lengths unless a transfer inside them needs longer
  task automatic done_core_reset_fall();
    @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic done_core_reset_rise(input longint fall_cycle);
    while (cycle - fall_cycle < CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    wait_clear_done();
  endtask

  task automatic done_register_reset(input string when);
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b0;
    wait_clk(2 * AXIL_RESET_CYCLES);
    axil_rst_n = 1'b1;
    ctrl_value = '0;
    expect_register(ADDR_DONE, 32'h0, when);
    expect_register(ADDR_IRQ_EN, 32'h0, when);
    expect_irq(1'b0, when);
  endtask

  task automatic test_done_resets();
    logic [31:0] value;
    longint fall_cycle;
    longint accept_cycle;
    watchdog_cycles = cycle + 1000000;
    start_clean();

    // last pixels at the edges of each reset, and clears that meet them
    check_done_clear_reset_crossings();
    check_done_core_reset_edges();
    check_done_register_reset_edges();

    done_enable_source();
    write_register(ADDR_IRQ_EN, IRQ_EN_DONE);
    done_finish_tile();
    expect_register(ADDR_DONE, DONE_TILE, "after a tile");

    // kept under a core reset, readable and clearable during it, irq unaffected
    done_core_reset_fall();
    fall_cycle = cycle;
    wait_clk(RESET_LATENCY + 2);
    check(irq === 1'b1, "irq fell under a core reset with DONE set and enabled");
    expect_register(ADDR_DONE, DONE_TILE, "during a core reset");
    check(irq === 1'b1, "irq fell under a core reset with DONE set and enabled");
    done_core_reset_rise(fall_cycle);
    expect_register(ADDR_DONE, DONE_TILE, "after a core reset");
    expect_register(ADDR_TILES, 32'h0, "after a core reset");
    expect_irq(1'b1, "after a core reset with DONE set and enabled");
    done_core_reset_fall();
    fall_cycle = cycle;
    wait_clk(RESET_LATENCY + 2);
    write_register(ADDR_DONE, DONE_TILE);
    expect_register(ADDR_DONE, 32'h0, "after a clear during a core reset");
    expect_irq(1'b0, "after a clear during a core reset");
    check(!rst_n, "the core reset ended before its clear was checked");
    done_core_reset_rise(fall_cycle);
    expect_register(ADDR_DONE, 32'h0, "after a core reset that met a clear");

    // a tile held at its last pixel and then cut by a core reset sets nothing
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel("before a core reset");
    done_core_reset_fall();
    fall_cycle = cycle;
    wait_clk(CORE_RESET_CYCLES);
    expected_position = expected_beats.size();
    done_release_last_pixel();
    done_core_reset_rise(fall_cycle);
    wait_clk(50);
    expect_register(ADDR_DONE, 32'h0, "after a core reset cut a tile at its last pixel");
    expect_register(ADDR_TILES, 32'h0, "after a core reset cut a tile at its last pixel");
    expect_irq(1'b0, "after a core reset cut a tile at its last pixel");

    // a tile cut in mid-output
    done_queue_tile();
    while (expected_position % TILE_PIXELS < TILE_PIXELS / 2)
      @(negedge clk);
    done_core_reset_fall();
    fall_cycle = cycle;
    wait_clk(RESET_LATENCY + 2);
    expected_position = expected_beats.size();
    done_core_reset_rise(fall_cycle);
    wait_clk(50);
    expect_register(ADDR_DONE, 32'h0, "after a core reset cut a tile in mid-output");
    expect_register(ADDR_TILES, 32'h0, "after a core reset cut a tile in mid-output");

    // the next tile counts and sets DONE again
    done_finish_tile();
    expect_register(ADDR_DONE, DONE_TILE, "after the first tile that follows the core resets");
    expect_register(ADDR_TILES, 32'h1, "after the first tile that follows the core resets");
    expect_irq(1'b1, "after the first tile that follows the core resets");

    // a last pixel accepted at the edge before rst_n falls has finished its tile
    write_register(ADDR_DONE, DONE_TILE);
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel("just before a core reset");
    done_release_last_pixel();
    wait (expected_position == expected_beats.size());
    accept_cycle = last_output_cycle;
    @(negedge clk);
    rst_n = 1'b0;
    fall_cycle = cycle;
    check(fall_cycle == accept_cycle + 1, "the core reset did not fall right after the last pixel was accepted");
    done_core_reset_rise(fall_cycle);
    expect_register(ADDR_DONE, DONE_TILE, "after a core reset that fell right after a last pixel was accepted");
    expect_register(ADDR_TILES, 32'h0, "after a core reset that fell right after a last pixel was accepted");

    // cleared by a register-file reset, with irq low under it
    done_register_reset("after a register-file reset");
    done_enable_source();

    // a last pixel accepted right before axil_rst_n falls, or while it is low, leaves DONE clear
    done_finish_tile();
    expect_register(ADDR_DONE, DONE_TILE, "after a tile that follows the register-file reset");
    write_register(ADDR_DONE, DONE_TILE);
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel("just before a register-file reset");
    done_release_last_pixel();
    wait (expected_position == expected_beats.size());
    @(negedge clk);
    axil_rst_n = 1'b0;
    wait_clk(2 * AXIL_RESET_CYCLES);
    axil_rst_n = 1'b1;
    ctrl_value = '0;
    expect_register(ADDR_DONE, 32'h0, "after a register-file reset that fell right after a last pixel was accepted");
    done_enable_source();
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel("before a register-file reset");
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b0;
    fall_cycle = cycle;
    wait_clk(2);
    done_release_last_pixel();
    wait (expected_position == expected_beats.size());
    accept_cycle = last_output_cycle;
    settle();
    while (cycle - accept_cycle < 2 * AXIL_RESET_CYCLES)
      @(negedge clk);
    check(!axil_rst_n && accept_cycle > fall_cycle,
          "the last pixel was not accepted while axil_rst_n was low");
    axil_rst_n = 1'b1;
    ctrl_value = '0;
    expect_register(ADDR_DONE, 32'h0, "after a register-file reset during which a last pixel was accepted");
    read_register(ADDR_TILES, value);
    check(value === 32'h3, $sformatf("TILES reads %h after the tiles through the register-file resets, expected 3", value));

    // and set again by the next tile
    done_enable_source();
    done_finish_tile();
    expect_register(ADDR_DONE, DONE_TILE, "after the tile that follows the register-file resets");
  endtask

  // a read and a clear of one flag register taken together return the flags before the clear
  task automatic done_read_with_clear(input logic [7:0] address, input logic [31:0] flags);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    expect_register(address, flags, "before a read and a clear taken together");
    fork
      axil_write(address, flags, 4'hF, 0, 0, 1'b1, write_response);
      axil_read(address, 1'b1, value, read_response);
    join
    check(write_response === RESP_OKAY && read_response === RESP_OKAY,
          $sformatf("a clear and a read of %s together were answered %b and %b", register_name(address),
                    write_response, read_response));
    check(last_aw_cycle == last_ar_cycle && last_w_cycle == last_ar_cycle,
          $sformatf("a clear and a read of %s offered together were taken apart (AW %0d, W %0d, AR %0d)",
                    register_name(address), last_aw_cycle, last_w_cycle, last_ar_cycle));
    check(value === flags,
          $sformatf("a read of %s taken with its clear returned %h, expected the flags before the clear, %h",
                    register_name(address), value, flags));
    expect_register(address, 32'h0, "after a clear taken with a read");
  endtask

  task automatic check_read_with_clear();
    int count;
    done_finish_tile();
    @(negedge clk);
    count = source_beats.size() + 1;
    source_beats.push_back(invalid_header(1'b1));
    send_limit = source_beats.size();
    wait (source_position == count);
    settle();
    wait_clk(20);
    done_read_with_clear(ADDR_DONE, DONE_TILE);
    done_read_with_clear(ADDR_ERR, ERR_STREAM);
  endtask

  // tile ends at the output port, and the clk cycle of the third axil_clk edge after axil_rst_n rises,
  // the last one at which a tile end is lost to the register-file reset
  localparam int DONE_RELEASE_EDGE = 3;

  longint done_tile_end_cycle = -1;
  longint done_release_cycle = -1;
  int done_release_edges = 0;

  always @(posedge clk) begin : done_tile_end_monitor
    if (outputs_known && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1)
      done_tile_end_cycle = cycle;
  end

  always @(posedge axil_clk) begin : done_release_monitor
    if (axil_rst_n !== 1'b1) begin
      done_release_edges = 0;
      done_release_cycle = -1;
    end else if (done_release_edges < DONE_RELEASE_EDGE) begin
      done_release_edges++;
      if (done_release_edges == DONE_RELEASE_EDGE)
        done_release_cycle = cycle;
    end
  end

  function automatic logic [31:0] done_after_register_reset();
    return {31'h0, done_release_cycle >= 0 && done_tile_end_cycle > done_release_cycle};
  endfunction

  // The last pixel is accepted at clk edge edge_index, counted from the edge before rst_n falls. The
  // engine still offers it at the first two edges of the reset, and only one accepted at the first
  // edge finishes its tile.
  task automatic done_core_reset_edge(input int edge_index, output bit mismatch);
    logic [31:0] flag;
    longint fall_cycle;
    int accepted_edge;
    bit expected;
    if (ctrl_value != CTRL_ENABLE)
      done_enable_source();
    write_register(ADDR_DONE, DONE_TILE);
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel($sformatf("for a core reset at edge %0d", edge_index));
    expect_register(ADDR_DONE, 32'h0, "with the last pixel waiting before a core reset");
    @(posedge axil_clk);
    @(negedge clk);
    reset_edge_handshake = 1'b1;
    if (edge_index < 2) begin
      done_release_last_pixel();
      wait_clk(2 - edge_index);
      rst_n = 1'b0;
      fall_cycle = cycle;
    end else begin
      rst_n = 1'b0;
      fall_cycle = cycle;
      wait_clk(edge_index - 2);
      done_release_last_pixel();
    end
    wait_clk(CORE_RESET_CYCLES);
    reset_edge_handshake = 1'b0;
    if (expected_position == expected_beats.size()) begin
      accepted_edge = int'(last_output_cycle - fall_cycle + 1);
    end else begin
      accepted_edge = -100;
      expected_position = expected_beats.size();
    end
    check(accepted_edge == edge_index,
          $sformatf("the last pixel was to be accepted at edge %0d of a core reset and was at %0d", edge_index,
                    accepted_edge));
    done_core_reset_rise(fall_cycle);
    read_register(ADDR_DONE, flag);
    expected = edge_index <= 1;
    mismatch = flag !== {31'h0, expected};
    $display("done: last pixel accepted at clk edge %0d of a core reset, DONE reads %h, expected %0d", accepted_edge,
             flag, expected);
    expect_register(ADDR_TILES, 32'h0, "after a core reset that met a last pixel");
  endtask

  task automatic check_done_core_reset_edges();
    int mismatches;
    bit mismatch;
    mismatches = 0;
    for (int edge_index = -1; edge_index <= 2; edge_index++) begin
      done_core_reset_edge(edge_index, mismatch);
      mismatches += mismatch;
      checks++;
    end
    if (mismatches > 0)
      fail($sformatf("%0d placements of the last pixel against a core reset gave the wrong DONE", mismatches));
  endtask

  // The last pixel is released release_delay falling clk edges after axil_rst_n falls, from the high or
  // the low half of axil_clk, and the reset lasts its minimum of 4 axil_clk cycles.
  task automatic done_register_reset_edge(input bit low_half, input int release_delay, output int offset,
                                          output logic [31:0] flag);
    done_enable_source();
    write_register(ADDR_DONE, DONE_TILE);
    done_hold_last_pixel();
    done_queue_tile();
    done_wait_last_pixel("before a register-file reset");
    @(posedge axil_clk);
    @(negedge clk);
    if (low_half)
      @(negedge clk);
    fork
      begin
        axil_rst_n = 1'b0;
        wait_clk(2 * AXIL_RESET_CYCLES);
        axil_rst_n = 1'b1;
      end
      begin
        wait_clk(release_delay);
        done_release_last_pixel();
      end
    join
    ctrl_value = '0;
    done_wait_output();
    wait_clk(8);
    offset = int'(done_tile_end_cycle - done_release_cycle);
    read_register(ADDR_DONE, flag);
  endtask

  task automatic check_done_register_reset_edges();
    logic [31:0] flag;
    int offset;
    int mismatches;
    bit expected;
    bit placed[int];
    mismatches = 0;
    for (int low_half = 0; low_half < 2; low_half++) begin
      placed.delete();
      for (int release_delay = 2; release_delay <= 16; release_delay++) begin
        if (release_delay > 2 && release_delay < 7)
          continue;
        done_register_reset_edge(low_half, release_delay, offset, flag);
        placed[offset] = 1'b1;
        expected = offset > 0;
        $display("done: axil_rst_n asserted with axil_clk %s, last pixel accepted %0d clk edges after the third axil_clk edge of the release, DONE reads %h, expected %0d",
                 low_half ? "low" : "high", offset, flag, expected);
        checks++;
        if (flag !== {31'h0, expected})
          mismatches++;
      end
      for (int target = -3; target <= 3; target++)
        check(placed.exists(target),
              $sformatf("no trial accepted the last pixel %0d clk edges from the end of a register-file reset", target));
    end
    if (mismatches > 0)
      fail($sformatf("%0d placements of the last pixel against a register-file reset gave the wrong DONE", mismatches));
  endtask

  // a clear of DONE in flight while one reset is asserted at each clk cycle of the write
  task automatic done_clear_meets_reset(input reset_kind_t kind, input int offset, output int window,
                                        output bit mismatch);
    logic [31:0] flag;
    logic [1:0] response;
    longint taken_cycle;
    longint taken_axil;
    longint start;
    bit answered;
    if (ctrl_value != CTRL_ENABLE)
      done_enable_source();
    done_finish_tile();
    expect_register(ADDR_DONE, DONE_TILE, "before a clear that meets a reset");
    @(posedge axil_clk);
    @(negedge clk);
    start = cycle;
    reset_applied = 1'b0;
    fork
      try_write(ADDR_DONE, DONE_TILE, answered, response, taken_cycle, taken_axil);
      if (offset >= 0) begin
        wait_clk(offset);
        pulse_reset(kind);
      end
    join
    window = int'(cycle - start);
    if (offset >= 0 && resets_core(kind))
      wait_clear_done();
    else
      wait_clk(4);
    read_register(ADDR_DONE, flag);
    mismatch = flag !== 32'h0;
    if (offset < 0 || kind == RESET_CORE)
      mismatch |= !(answered && response === RESP_OKAY);
    if (mismatch || offset < 0)
      $display("done: clear of DONE with %s: answered %0b with %b, DONE reads %h, expected 0",
               offset < 0 ? "no reset" : $sformatf("%s at +%0d", reset_kind_name(kind), offset), answered, response,
               flag);
  endtask

  task automatic check_done_clear_reset_crossings();
    reset_kind_t kinds[2];
    int window;
    int unused;
    int mismatches;
    bit mismatch;
    kinds = '{RESET_CORE, RESET_REGS};
    mismatches = 0;
    done_clear_meets_reset(RESET_CORE, -1, window, mismatch);
    mismatches += mismatch;
    foreach (kinds[k])
      for (int offset = 0; offset <= window; offset++) begin
        done_clear_meets_reset(kinds[k], offset, unused, mismatch);
        mismatches += mismatch;
        checks++;
      end
    $display("done: a clear of DONE takes %0d clk cycles, %0d placements of a reset against it gave the wrong outcome",
             window, mismatches);
    if (mismatches > 0)
      fail($sformatf("%0d placements of a reset against a clear of DONE gave the wrong outcome", mismatches));
  endtask

  // STREAM against a clear of ERR
  // a bad beat taken up to and including the axil_clk edge that takes the clear is cleared with it
  localparam int STREAM_CLEAR_EDGE = 0;
  localparam int STREAM_SWEEP_FIRST = STREAM_CLEAR_EDGE - 7;
  localparam int STREAM_SWEEP_LAST = STREAM_CLEAR_EDGE + 7;
  localparam logic [39:0] STRAY_PIXEL = {10'd1023, 10'd300, 10'd500, 10'd700};

  int stream_write_latency = 0;

  // even placements send a pixel before any run header, odd ones an invalid header, both inside the
  // open tile, so each is discarded and the tile still reads out zeros
  function automatic beat_t stray_beat(int target);
    if (target % 2 == 0)
      return {2'b00, STRAY_PIXEL};
    return invalid_header(1'b0);
  endfunction

  // The bad beat and the write start from the same falling edge, the write later by an even count so
  // that it meets axil_clk in the same phase. A beat released at a falling edge is offered at the next
  // rising edge and taken at the one after.
  task automatic stream_clear_trial(input int target, output int offset, output logic [31:0] flag,
                                    output logic irq_level);
    logic [1:0] response;
    longint taken;
    int lead;
    int write_delay;
    int send_delay;
    write_register(ADDR_ERR, ERR_STREAM);
    expect_register(ADDR_ERR, 32'h0, $sformatf("before the trial at %0d", target));
    check(s_axis_tready === 1'b1, $sformatf("s_axis_tready is %b before the trial at %0d", s_axis_tready, target));

    lead = target + stream_write_latency - 1;
    write_delay = lead < 0 ? ((1 - lead) / 2) * 2 : 0;
    send_delay = lead + write_delay;
    @(posedge axil_clk);
    @(negedge clk);
    fork
      begin
        wait_clk(write_delay);
        done_timed_write(ADDR_ERR, ERR_STREAM, taken, response);
      end
      begin
        wait_clk(send_delay);
        source_beats.push_back(stray_beat(target));
        send_limit = source_beats.size();
      end
    join
    wait (source_position == source_beats.size());
    settle();
    check(response === RESP_OKAY, $sformatf("a clear of ERR was answered %b", response));
    offset = int'(last_accept_cycle - taken);

    wait_clk(8);
    read_register(ADDR_ERR, flag);
    repeat (IRQ_DELAY) @(posedge axil_clk);
    @(negedge clk);
    irq_level = irq;
  endtask

  task automatic check_stream_against_clear();
    beat_t tile[$];
    beat_t closing;
    logic [31:0] flag;
    logic [1:0] response;
    logic irq_level;
    longint start;
    longint taken;
    int offset;
    int mismatches;
    string first_mismatch;
    bit expected;
    bit placed[int];

    // one tile stays open through the sweep
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      tile.push_back({pixel == 0, pixel == TILE_PIXELS - 1, 40'h0});
    @(negedge clk);
    case_name = "tile around the STREAM trials";
    source_gaps = 1'b0;
    expect_tiles(tile, empty_tiles);
    empty_tiles++;
    source_beats.push_back(tile_header(0, 0, 1'b0, 1'b0));
    send_limit = source_beats.size();
    wait (source_position == source_beats.size());
    settle();

    // edges from the falling clk edge after an axil_clk edge to the edge that takes a write
    @(posedge axil_clk);
    @(negedge clk);
    start = cycle;
    done_timed_write(ADDR_ERR, ERR_STREAM, taken, response);
    check(response === RESP_OKAY, $sformatf("a clear of ERR was answered %b", response));
    stream_write_latency = int'(taken - start);

    write_register(ADDR_IRQ_EN, ERR_STREAM);
    mismatches = 0;
    for (int target = STREAM_SWEEP_FIRST; target <= STREAM_SWEEP_LAST; target++) begin
      stream_clear_trial(target, offset, flag, irq_level);
      placed[offset] = 1'b1;
      expected = offset > STREAM_CLEAR_EDGE;
      $display("stream_clear: %s taken %0d clk edges after the clear, ERR reads %h and irq %b, expected STREAM %0d",
               target % 2 == 0 ? "pixel with no run" : "invalid header", offset, flag, irq_level, expected);
      checks += 2;
      if (flag !== (expected ? ERR_STREAM : 32'h0) || irq_level !== expected) begin
        if (mismatches == 0)
          first_mismatch = $sformatf("ERR reads %h and irq %b with the beat taken %0d clk edges after the clear", flag,
                                     irq_level, offset);
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d placements of a bad beat against a clear of ERR.STREAM gave the wrong flag or irq, first: %s",
                     mismatches, first_mismatch));
    for (int target = STREAM_SWEEP_FIRST; target <= STREAM_SWEEP_LAST; target++)
      check(placed.exists(target), $sformatf("no trial took the bad beat %0d clk edges after the clear", target));

    // a run header with tlast closes the tile
    closing = '0;
    closing[41] = 1'b1;
    closing[40] = 1'b1;
    closing[39:38] = 2'b01;
    source_beats.push_back(closing);
    send_limit = source_beats.size();
    wait (source_position == source_beats.size());
    settle();
    wait_output_done();
    expect_register(ADDR_ERR, ERR_STREAM, "after the tile around the STREAM trials");
    write_register(ADDR_ERR, ERR_STREAM);
    expect_register(ADDR_ERR, 32'h0, "after the last clear of STREAM");
    expect_irq(1'b0, "after the last clear of STREAM");
    write_register(ADDR_IRQ_EN, 32'h0);
  endtask

  task automatic test_stream_clear();
    watchdog_cycles = cycle + 40000;
    start_clean();
    ctrl_value = CTRL_ENABLE;
    write_register(ADDR_CTRL, ctrl_value);
    check_stream_against_clear();
  endtask

endmodule
