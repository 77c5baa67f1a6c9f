module l1c_reg_block (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  input  wire [2:0]  throttle_degree,
  input  wire        throttle_insert_lru,
  input  wire [15:0] used_count,
  input  wire [15:0] unused_count,
  input  wire [15:0] pollution_count,
  input  wire [15:0] interval_count,
  input  wire [9:0]  temp_code,
  input  wire        temp_taken,
  input  wire [7:0]  trim,
  input  wire        droop,
  input  wire        sensor_reset,
  output wire        trim_write,
  output wire [7:0]  trim_wdata,
  input  wire        trim_done,
  output reg         pf_enable,
  output reg  [2:0]  degree_in_force,
  output reg         insert_in_force,
  output reg  [14:0] interval_setting,
  output reg  [15:0] up_threshold,
  output reg  [15:0] pollution_threshold
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] ACCESS = 2'd1;
  localparam [1:0] TRIM_WAIT = 2'd2;
  localparam [1:0] ACK = 2'd3;

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_PF_CTRL = 8'h01;
  localparam [7:0] ADDR_PF_INTERVAL = 8'h02;
  localparam [7:0] ADDR_PF_UP_THRESHOLD = 8'h03;
  localparam [7:0] ADDR_PF_POLLUTION_THRESHOLD = 8'h04;
  localparam [7:0] ADDR_PF_STATUS = 8'h05;
  localparam [7:0] ADDR_PF_USED = 8'h06;
  localparam [7:0] ADDR_PF_UNUSED = 8'h07;
  localparam [7:0] ADDR_PF_POLLUTION = 8'h08;
  localparam [7:0] ADDR_PF_INTERVALS = 8'h09;
  localparam [7:0] ADDR_SENSOR_TEMP = 8'h10;
  localparam [7:0] ADDR_SENSOR_TRIM = 8'h11;
  localparam [7:0] ADDR_SENSOR_STATUS = 8'h12;

  reg [1:0]  state;
  reg        write;
  reg [7:0]  addr;
  reg [15:0] wdata;
  reg        pf_throttle;
  reg [2:0]  pf_degree;
  reg        pf_insert_lru;
  reg        droop_seen;
  reg [31:0] read_value;

  wire writing = (state == ACCESS) & write;
  wire trim_access = (addr == ADDR_SENSOR_TRIM) & write;

  assign trim_write = (state == TRIM_WAIT);
  assign trim_wdata = wdata[7:0];

  // reg_req is not sampled at the edge that ends a transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (trim_access) begin
            state <= TRIM_WAIT;
          end else begin
            state <= ACK;
            reg_ack <= 1'b1;
            reg_rdata <= write ? 32'd0 : read_value;
          end
        end
        TRIM_WAIT: begin
          if (trim_done) begin
            state <= ACK;
            reg_ack <= 1'b1;
            reg_rdata <= 32'd0;
          end
        end
        default: begin
          state <= IDLE;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata[15:0];
    end
  end

  // read mux
  always @(*) begin
    case (addr)
      ADDR_ID: read_value = 32'h4C314331;
      ADDR_PF_CTRL: read_value = {26'd0, pf_insert_lru, pf_degree, pf_throttle, pf_enable};
      ADDR_PF_INTERVAL: read_value = {17'd0, interval_setting};
      ADDR_PF_UP_THRESHOLD: read_value = {16'd0, up_threshold};
      ADDR_PF_POLLUTION_THRESHOLD: read_value = {16'd0, pollution_threshold};
      ADDR_PF_STATUS: read_value = {28'd0, insert_in_force, degree_in_force};
      ADDR_PF_USED: read_value = {16'd0, used_count};
      ADDR_PF_UNUSED: read_value = {16'd0, unused_count};
      ADDR_PF_POLLUTION: read_value = {16'd0, pollution_count};
      ADDR_PF_INTERVALS: read_value = {16'd0, interval_count};
      ADDR_SENSOR_TEMP: read_value = {15'd0, temp_taken, 6'd0, temp_code};
      ADDR_SENSOR_TRIM: read_value = {24'd0, trim};
      ADDR_SENSOR_STATUS: read_value = {29'd0, sensor_reset, droop_seen, droop};
      default: read_value = 32'd0;
    endcase
  end

  // writable fields, stored clamped
  wire [14:0] interval_written = wdata[14:0];
  wire [14:0] interval_clamped = (interval_written < 15'd1024) ? 15'd1024 :
                                 (interval_written > 15'd16384) ? 15'd16384 : interval_written;
  wire [2:0]  degree_clamped = (wdata[4:2] > 3'd4) ? 3'd4 : wdata[4:2];

  always @(posedge clk) begin
    if (!rst_n) begin
      pf_enable <= 1'b1;
      pf_throttle <= 1'b1;
      pf_degree <= 3'd2;
      pf_insert_lru <= 1'b0;
      interval_setting <= 15'd4096;
      up_threshold <= 16'd16;
      pollution_threshold <= 16'd16;
      droop_seen <= 1'b0;
      degree_in_force <= 3'd2;
      insert_in_force <= 1'b0;
    end else begin
      if (writing && addr == ADDR_PF_CTRL) begin
        pf_enable <= wdata[0];
        pf_throttle <= wdata[1];
        pf_degree <= degree_clamped;
        pf_insert_lru <= wdata[5];
      end
      if (writing && addr == ADDR_PF_INTERVAL) begin
        interval_setting <= interval_clamped;
      end
      if (writing && addr == ADDR_PF_UP_THRESHOLD) begin
        up_threshold <= wdata[15:0];
      end
      if (writing && addr == ADDR_PF_POLLUTION_THRESHOLD) begin
        pollution_threshold <= wdata[15:0];
      end
      // a droop still present wins over the clear
      droop_seen <= droop | (droop_seen & ~(writing & (addr == ADDR_SENSOR_STATUS) & wdata[1]));
      degree_in_force <= pf_throttle ? throttle_degree : pf_degree;
      insert_in_force <= pf_throttle ? throttle_insert_lru : pf_insert_lru;
    end
  end

endmodule
