`timescale 1ns/1ps

module l1c_tb;

  import l1c_tb_pkg::*;

  // clocks and resets
  real    period_ns;
  int     period_ps;
  int     high_ps;
  int     guard_ps;
  reg     core_clk = 1'b0;
  reg     sensor_clk = 1'b0;
  reg     core_rst_n = 1'b0;
  reg     sensor_rst_n = 1'b0;
  bit     want_core_reset = 1'b1;
  bit     want_sensor_reset = 1'b1;
  longint edge_number = 1;
  event   sampled;
  string  test_name;

  // reset episodes, as edge numbers of the core clock
  longint core_reset_low_edge = -100;
  longint core_reset_high_edge = -100;
  bit     core_in_reset = 1'b1;
  bit     checks_on = 1'b0;
  bit     first_reset_acted = 1'b0;
  realtime core_reset_low_time;
  realtime sensor_reset_low_time;
  realtime sensor_reset_high_time;
  bit     sensor_in_reset = 1'b1;

  // dut ports
  wire [3:0]    lsu_req_valid;
  wire [3:0]    lsu_req_ready;
  wire [3:0]    lsu_req_write;
  wire [167:0]  lsu_req_addr;
  wire [31:0]   lsu_req_byte_en;
  wire [255:0]  lsu_req_wdata;
  wire [47:0]   lsu_req_id;
  wire [7:0]    lsu_rsp_valid;
  wire [95:0]   lsu_rsp_id;
  wire [1023:0] lsu_rsp_data;
  wire          l2_miss_valid;
  wire          l2_miss_ready;
  wire          l2_miss_write;
  wire [41:0]   l2_miss_addr;
  wire [7:0]    l2_miss_byte_en;
  wire [63:0]   l2_miss_wdata;
  wire [4:0]    l2_miss_id;
  wire          l2_fill_valid;
  wire          l2_fill_ready;
  wire [4:0]    l2_fill_id;
  wire          l2_fill_beat;
  wire [255:0]  l2_fill_data;
  wire          reg_req;
  wire          reg_write;
  wire [7:0]    reg_addr;
  wire [31:0]   reg_wdata;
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
    .scan_en            (1'b0),
    .scan_in            (41'd0),
    .scan_out           (scan_out)
  );

  l1c_lsu_driver lsu (
    .req_valid   (lsu_req_valid),
    .req_ready   (lsu_req_ready),
    .req_write   (lsu_req_write),
    .req_addr    (lsu_req_addr),
    .req_byte_en (lsu_req_byte_en),
    .req_wdata   (lsu_req_wdata),
    .req_id      (lsu_req_id)
  );

  l1c_scoreboard scoreboard (
    .rsp_valid (lsu_rsp_valid),
    .rsp_id    (lsu_rsp_id),
    .rsp_data  (lsu_rsp_data)
  );

  l1c_l2_model l2 (
    .rst_n        (core_rst_n),
    .miss_valid   (l2_miss_valid),
    .miss_ready   (l2_miss_ready),
    .miss_write   (l2_miss_write),
    .miss_addr    (l2_miss_addr),
    .miss_byte_en (l2_miss_byte_en),
    .miss_wdata   (l2_miss_wdata),
    .miss_id      (l2_miss_id),
    .fill_valid   (l2_fill_valid),
    .fill_ready   (l2_fill_ready),
    .fill_id      (l2_fill_id),
    .fill_beat    (l2_fill_beat),
    .fill_data    (l2_fill_data)
  );

  l1c_reg_driver regs (
    .req   (reg_req),
    .write (reg_write),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .ack   (reg_ack),
    .rdata (reg_rdata)
  );

  l1c_sensor_monitor sensor_monitor (
    .temp_code   (sensor_temp_code),
    .temp_valid  (sensor_temp_valid),
    .droop_alert (sensor_droop_alert)
  );

  l1c_ref_model ref_model ();

  // core clock from +period_ns; sampling a quarter period before each rising
  // edge and driving at the falling edge keeps every input change away from
  // the edges of the gated clocks
  reg sample_strobe = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    guard_ps = period_ps / 4;
    sensor_monitor.core_period = period_ps * 1ps;
    forever begin
      #((period_ps - high_ps - guard_ps) * 1ps);
      sample_strobe = !sample_strobe;
      #(guard_ps * 1ps);
      core_clk = 1'b1;
      edge_number++;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // The per-cycle work runs in plain processes. Verilator inlines every
  // function into its caller, and sign-off compiles a large timed process
  // without optimization.
  always @(sample_strobe) begin
    sample_edge(edge_number);
    -> sampled;
  end

  always @(negedge core_clk) begin
    drive_edge(edge_number);
  end

  // sensor clock, asynchronous to the core clock
  initial begin
    #3.137ns;
    forever begin
      sensor_clk = 1'b1;
      #5ns;
      sensor_clk = 1'b0;
      if (sensor_rst_n != !want_sensor_reset) begin
        sensor_rst_n = !want_sensor_reset;
        if (!sensor_rst_n) begin
          sensor_reset_low_time = $realtime;
          sensor_in_reset = 1'b1;
        end else begin
          sensor_reset_high_time = $realtime;
        end
      end
      #5ns;
    end
  end

  `include "l1c_tb_engine.svh"
  `include "l1c_tb_tasks.svh"
  `include "l1c_tests_hits.svh"
  `include "l1c_tests_misses.svh"
  `include "l1c_tests_order.svh"
  `include "l1c_tests_prefetch.svh"
  `include "l1c_tests_sensor.svh"
  `include "l1c_tests_random.svh"

  // watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish in 400 us of simulated time");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    start_up();
    case (test_name)
      "workload":          test_workload();
      "misses_fills":      test_misses_fills();
      "stores":            test_stores();
      "conflicts":         test_conflicts();
      "fill_under_hits":   test_fill_under_hits();
      "forward_bound":     test_forward_bound();
      "prefetch_throttle": test_prefetch_throttle();
      "registers_sensor":  test_registers_sensor();
      "droop_pulses":      test_droop_pulses();
      "reset_core":        test_reset_core();
      "reset_sensor":      test_reset_sensor();
      "random":            test_random();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
