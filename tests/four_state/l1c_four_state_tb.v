`timescale 1ns/1ps

module l1c_four_state_tb;

  // clocks and resets
  reg     core_clk = 1'b0;
  reg     sensor_clk = 1'b0;
  reg     core_rst_n = 1'b0;
  reg     sensor_rst_n = 1'b0;
  integer core_edge = 0;
  integer sensor_edge = 0;
  event   sample;

  // inputs, idle from power-up
  reg [3:0]    lsu_req_valid = 4'd0;
  reg [3:0]    lsu_req_write = 4'd0;
  reg [167:0]  lsu_req_addr = 168'd0;
  reg [31:0]   lsu_req_byte_en = 32'd0;
  reg [255:0]  lsu_req_wdata = 256'd0;
  reg [47:0]   lsu_req_id = 48'd0;
  reg          l2_miss_ready = 1'b1;
  reg          l2_fill_valid = 1'b0;
  reg [4:0]    l2_fill_id = 5'd0;
  reg          l2_fill_beat = 1'b0;
  reg [255:0]  l2_fill_data = 256'd0;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg [7:0]    reg_addr = 8'd0;
  reg [31:0]   reg_wdata = 32'd0;
  reg          scan_en = 1'b0;
  reg [40:0]   scan_in = 41'd0;

  // outputs
  wire [3:0]    lsu_req_ready;
  wire [7:0]    lsu_rsp_valid;
  wire [95:0]   lsu_rsp_id;
  wire [1023:0] lsu_rsp_data;
  wire          l2_miss_valid;
  wire          l2_miss_write;
  wire [41:0]   l2_miss_addr;
  wire [7:0]    l2_miss_byte_en;
  wire [63:0]   l2_miss_wdata;
  wire [4:0]    l2_miss_id;
  wire          l2_fill_ready;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [9:0]    sensor_temp_code;
  wire          sensor_temp_valid;
  wire          sensor_droop_alert;
  wire [40:0]   scan_out;

  hyvinkaa_l1c dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .sensor_clk         (sensor_clk),
    .sensor_rst_n       (sensor_rst_n),
    .lsu_req_valid      (lsu_req_valid),
    .lsu_req_ready      (lsu_req_ready),
    .lsu_req_write      (lsu_req_write),
    .lsu_req_addr       (lsu_req_addr),
    .lsu_req_byte_en    (lsu_req_byte_en),
    .lsu_req_wdata      (lsu_req_wdata),
    .lsu_req_id         (lsu_req_id),
    .lsu_rsp_valid      (lsu_rsp_valid),
    .lsu_rsp_id         (lsu_rsp_id),
    .lsu_rsp_data       (lsu_rsp_data),
    .l2_miss_valid      (l2_miss_valid),
    .l2_miss_ready      (l2_miss_ready),
    .l2_miss_write      (l2_miss_write),
    .l2_miss_addr       (l2_miss_addr),
    .l2_miss_byte_en    (l2_miss_byte_en),
    .l2_miss_wdata      (l2_miss_wdata),
    .l2_miss_id         (l2_miss_id),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_ready      (l2_fill_ready),
    .l2_fill_id         (l2_fill_id),
    .l2_fill_beat       (l2_fill_beat),
    .l2_fill_data       (l2_fill_data),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .sensor_temp_code   (sensor_temp_code),
    .sensor_temp_valid  (sensor_temp_valid),
    .sensor_droop_alert (sensor_droop_alert),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // inputs change at the falling edge and outputs are read a quarter period
  // before the rising edge, away from the edges of the gated clocks
  initial begin
    forever begin
      #0.228;
      -> sample;
      #0.227;
      core_clk = 1'b1;
      core_edge = core_edge + 1;
      #0.454;
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.137;
    forever begin
      sensor_clk = 1'b1;
      sensor_edge = sensor_edge + 1;
      #5;
      sensor_clk = 1'b0;
      #5;
    end
  end

  // each reset for its minimum of four edges of its own clock; at power-up
  // the core reset also waits for four sensor_clk edges
  realtime core_release = 0;
  realtime sensor_release = 0;

  initial begin
    repeat (4) @(posedge core_clk);
    wait (sensor_edge >= 4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release = $realtime;
  end

  initial begin
    repeat (4) @(posedge sensor_clk);
    @(negedge sensor_clk);
    sensor_rst_n = 1'b1;
    sensor_release = $realtime;
  end

  // checks start with the value sampled at the third edge after edge 1, the
  // first that samples core_rst_n low
  localparam CHECK_FROM_EDGE = 4;

  reg         failed = 1'b0;
  reg [511:0] name;
  integer     lane;

  task flag;
    input [511:0] what;
    begin
      $display("four-state: %0s unknown at %0.3f ns, core edge %0d", what, $realtime, core_edge + 1);
      failed = 1'b1;
    end
  endtask

  task finish_fail;
    input [511:0] why;
    begin
      $display("four-state: %0s at %0.3f ns", why, $realtime);
      $display("FOUR-STATE FAIL");
      $finish(0);
    end
  endtask

  always @(sample) begin
    if (core_edge + 1 >= CHECK_FROM_EDGE) begin
      if (^lsu_req_ready === 1'bx) flag("lsu_req_ready");
      if (^lsu_rsp_valid === 1'bx) flag("lsu_rsp_valid");
      if (^l2_miss_valid === 1'bx) flag("l2_miss_valid");
      if (^l2_fill_ready === 1'bx) flag("l2_fill_ready");
      if (^reg_ack === 1'bx) flag("reg_ack");
      if (^sensor_temp_valid === 1'bx) flag("sensor_temp_valid");
      if (^sensor_droop_alert === 1'bx) flag("sensor_droop_alert");
      if (^sensor_temp_code === 1'bx) flag("sensor_temp_code");

      // fields while their valid is high
      for (lane = 0; lane < 8; lane = lane + 1) begin
        if (lsu_rsp_valid[lane] === 1'b1 && ^{lsu_rsp_id[12*lane +: 12], lsu_rsp_data[128*lane +: 128]} === 1'bx) begin
          $sformat(name, "lsu_rsp_id or lsu_rsp_data of lane %0d", lane);
          flag(name);
        end
      end
      if (l2_miss_valid === 1'b1 && ^{l2_miss_write, l2_miss_addr, l2_miss_byte_en, l2_miss_wdata, l2_miss_id} === 1'bx) begin
        flag("an l2_miss_ field");
      end
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
        $sformat(name, "reg_rdata of register %h", reg_addr);
        flag(name);
      end

      if (failed) begin
        $display("FOUR-STATE FAIL");
        $finish(0);
      end
    end
  end

  // the sensor applies its trim at every rising edge, and the trim must be
  // known once both resets have been over for 40 sensor cycles
  always @(posedge sensor_clk) begin
    if (core_release > 0 && sensor_release > 0 && $realtime > core_release + 400 && $realtime > sensor_release + 400) begin
      if (^dut.u_sensor.trim === 1'bx) begin
        $display("four-state: trim at the sensor unknown at %0.3f ns, sensor edge %0d", $realtime, sensor_edge);
        $display("FOUR-STATE FAIL");
        $finish(0);
      end
    end
  end

  // outcome counts
  integer pending [0:4095];
  integer responses = 0;
  integer line_reads = 0;
  integer stores_to_l2 = 0;
  integer fills_sent = 0;
  integer samples_seen = 0;
  integer droop_seen = 0;
  integer id_index;
  integer response_lane;

  initial begin
    for (id_index = 0; id_index < 4096; id_index = id_index + 1) begin
      pending[id_index] = 0;
    end
  end

  always @(sample) begin
    for (response_lane = 0; response_lane < 8; response_lane = response_lane + 1) begin
      if (lsu_rsp_valid[response_lane] === 1'b1) begin
        responses = responses + 1;
        pending[lsu_rsp_id[12*response_lane +: 12]] = pending[lsu_rsp_id[12*response_lane +: 12]] - 1;
      end
    end
    if (sensor_temp_valid === 1'b1) begin
      samples_seen = samples_seen + 1;
    end
    if (sensor_droop_alert === 1'b1) begin
      droop_seen = 1;
    end
  end

  // l2, taking every transfer and answering line reads in order with two beats
  reg [4:0] read_id [0:63];
  integer   read_head = 0;
  integer   read_tail = 0;

  always @(sample) begin
    if (l2_miss_valid === 1'b1 && l2_miss_ready) begin
      if (l2_miss_write === 1'b1) begin
        stores_to_l2 = stores_to_l2 + 1;
      end else begin
        read_id[read_tail % 64] = l2_miss_id;
        read_tail = read_tail + 1;
        line_reads = line_reads + 1;
      end
    end
  end

  reg beat_taken;

  task take_beat;
    integer wait_cycles;
    begin
      beat_taken = 1'b0;
      wait_cycles = 0;
      while (!beat_taken) begin
        @(sample);
        beat_taken = (l2_fill_ready === 1'b1);
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 500) finish_fail("fill beat not taken");
        @(negedge core_clk);
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (read_head != read_tail) begin
        repeat (16) @(negedge core_clk);
        l2_fill_valid = 1'b1;
        l2_fill_id = read_id[read_head % 64];
        l2_fill_beat = 1'b0;
        l2_fill_data = {8{24'hF11000, 3'd0, read_id[read_head % 64]}};
        take_beat;
        l2_fill_beat = 1'b1;
        l2_fill_data = ~l2_fill_data;
        take_beat;
        l2_fill_valid = 1'b0;
        l2_fill_data = 256'd0;
        read_head = read_head + 1;
        fills_sent = fills_sent + 1;
      end
    end
  end

  // lsu requests, each task starting and ending at a falling edge
  function [41:0] word_address;
    input [29:0] tag;
    input [5:0]  set;
    input [2:0]  bank;
    input [1:0]  chunk;
    input        word;
    begin
      word_address = {tag, set, bank, chunk, word};
    end
  endfunction

  reg [3:0] accepted;

  task request;
    input integer port;
    input         write;
    input [41:0]  address;
    input [11:0]  id;
    integer wait_cycles;
    begin
      lsu_req_valid[port] = 1'b1;
      lsu_req_write[port] = write;
      lsu_req_addr[42*port +: 42] = address;
      lsu_req_byte_en[8*port +: 8] = write ? 8'h0F : 8'h00;
      lsu_req_wdata[64*port +: 64] = write ? 64'h0123456789ABCDEF : 64'd0;
      lsu_req_id[12*port +: 12] = id;
      accepted[port] = 1'b0;
      wait_cycles = 0;
      while (!accepted[port]) begin
        @(sample);
        accepted[port] = (lsu_req_ready[port] === 1'b1);
        if (accepted[port]) begin
          pending[id] = pending[id] + 1;
        end
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 500) finish_fail("request not accepted");
        @(negedge core_clk);
      end
      lsu_req_valid[port] = 1'b0;
    end
  endtask

  task wait_answered;
    input [11:0] id;
    integer wait_cycles;
    begin
      wait_cycles = 0;
      while (pending[id] != 0) begin
        @(negedge core_clk);
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 1000) finish_fail("request not answered");
      end
    end
  endtask

  // a stream of loads from one port, every one to the same line
  task automatic stream;
    input integer port;
    input integer count;
    input [41:0]  address;
    input [11:0]  id;
    integer sent;
    integer wait_cycles;
    begin
      sent = 0;
      wait_cycles = 0;
      lsu_req_valid[port] = 1'b1;
      lsu_req_write[port] = 1'b0;
      lsu_req_addr[42*port +: 42] = address;
      lsu_req_byte_en[8*port +: 8] = 8'h00;
      lsu_req_wdata[64*port +: 64] = 64'd0;
      lsu_req_id[12*port +: 12] = id;
      while (sent < count) begin
        @(sample);
        if (lsu_req_ready[port] === 1'b1) begin
          pending[id] = pending[id] + 1;
          sent = sent + 1;
        end
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 4 * count + 500) finish_fail("stream stalled");
        @(negedge core_clk);
      end
      lsu_req_valid[port] = 1'b0;
    end
  endtask

  // register transfers
  reg [31:0] read_data;

  task register;
    input        write;
    input [7:0]  address;
    input [31:0] data;
    integer wait_cycles;
    reg     done;
    begin
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      done = 1'b0;
      wait_cycles = 0;
      while (!done) begin
        @(sample);
        done = (reg_ack === 1'b1);
        read_data = reg_rdata;
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 2000) finish_fail("register transfer not acknowledged");
        @(negedge core_clk);
      end
      reg_req = 1'b0;
    end
  endtask

  // test sequence
  localparam [41:0] LINE_EVEN = {30'h0000123, 6'd4, 3'd2, 2'd1, 1'b0};
  localparam [41:0] LINE_ODD  = {30'h0000456, 6'd9, 3'd5, 2'd2, 1'b1};
  localparam [41:0] LINE_HIT  = {30'h0000123, 6'd4, 3'd2, 2'd3, 1'b0};
  localparam [41:0] STRIDE    = {30'h0000789, 6'd8, 3'd0, 2'd0, 1'b0};
  localparam STREAM_LOADS = 1100;

  integer port;

  initial begin
    // idle after reset
    wait (core_rst_n === 1'b1);
    repeat (300) @(negedge core_clk);
    register(1'b0, 8'h00, 32'd0);
    register(1'b0, 8'h12, 32'd0);

    // load misses to an even and an odd set, a hit, a store and a miss again
    request(0, 1'b0, LINE_EVEN, 12'h101);
    wait_answered(12'h101);
    request(2, 1'b0, LINE_ODD, 12'h102);
    wait_answered(12'h102);
    request(1, 1'b0, LINE_HIT, 12'h103);
    wait_answered(12'h103);
    request(3, 1'b1, LINE_EVEN, 12'h104);
    wait_answered(12'h104);
    request(0, 1'b0, LINE_EVEN, 12'h105);
    wait_answered(12'h105);

    // three lines at a stride of one line train a prefetch stream
    request(1, 1'b0, STRIDE, 12'h106);
    request(1, 1'b0, STRIDE + 42'd8, 12'h107);
    request(1, 1'b0, STRIDE + 42'd16, 12'h108);
    wait_answered(12'h106);
    wait_answered(12'h107);
    wait_answered(12'h108);

    // one line per port in its own bank and page, then hits on all four
    // ports until the first throttle interval of 4096 accesses has ended
    for (port = 0; port < 4; port = port + 1) begin
      request(port, 1'b0, word_address(30'h0000A00 + port, 6'd2 * port, port, 2'd0, 1'b0), 12'h200 + port);
      wait_answered(12'h200 + port);
    end
    fork
      stream(0, STREAM_LOADS, word_address(30'h0000A00, 6'd0, 3'd0, 2'd1, 1'b0), 12'h300);
      stream(1, STREAM_LOADS, word_address(30'h0000A01, 6'd2, 3'd1, 2'd2, 1'b0), 12'h301);
      stream(2, STREAM_LOADS, word_address(30'h0000A02, 6'd4, 3'd2, 2'd3, 1'b1), 12'h302);
      stream(3, STREAM_LOADS, word_address(30'h0000A03, 6'd6, 3'd3, 2'd0, 1'b1), 12'h303);
    join
    for (port = 0; port < 4; port = port + 1) begin
      wait_answered(12'h300 + port);
    end
    repeat (20) @(negedge core_clk);

    // registers behind the throttle and the sensor
    register(1'b0, 8'h05, 32'd0);
    register(1'b0, 8'h06, 32'd0);
    register(1'b0, 8'h07, 32'd0);
    register(1'b0, 8'h08, 32'd0);
    register(1'b0, 8'h09, 32'd0);
    if (read_data[15:0] === 16'd0) finish_fail("no throttle interval has ended");
    register(1'b0, 8'h10, 32'd0);
    register(1'b1, 8'h11, 32'h0000005A);
    register(1'b0, 8'h11, 32'd0);
    register(1'b0, 8'h12, 32'd0);

    // drain
    repeat (200) @(negedge core_clk);
    for (id_index = 0; id_index < 4096; id_index = id_index + 1) begin
      if (pending[id_index] != 0) begin
        $sformat(name, "identifier %h has %0d responses missing", id_index[11:0], pending[id_index]);
        finish_fail(name);
      end
    end
    if (read_head != read_tail) finish_fail("line reads left without a fill");
    if (samples_seen == 0) finish_fail("no sensor sample reached sensor_temp_valid");
    if (droop_seen == 0) finish_fail("the droop alert never reached sensor_droop_alert");
    $display("four-state: %0d core edges, %0d responses, %0d line reads, %0d fills, %0d stores to L2, %0d sensor samples",
             core_edge, responses, line_reads, fills_sent, stores_to_l2, samples_seen);
    $display("FOUR-STATE PASS");
    $finish(0);
  end

  // watchdog
  initial begin
    #20000;
    finish_fail("watchdog expired");
  end

endmodule
