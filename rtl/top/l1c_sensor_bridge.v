module l1c_sensor_bridge (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       sensor_reset_n,
  input  wire       link_echo,
  input  wire       trim_ack,
  input  wire       sample_request,
  input  wire [9:0] sample_hold,
  input  wire       droop_alert,
  output reg        core_link,
  output reg        trim_request,
  output reg  [7:0] trim_hold,
  output reg        sample_ack,
  input  wire       trim_write,
  input  wire [7:0] trim_wdata,
  output reg        trim_done,
  output reg  [7:0] trim,
  output reg  [9:0] temp_code,
  output reg        temp_valid,
  output reg        temp_taken,
  output reg        droop,
  output wire       sensor_reset
);

  // the echo resets high so that the link waits for the sensor domain to
  // answer a core reset, however short
  wire sensor_up;
  wire echo;
  wire ack_seen;
  wire request_seen;
  wire droop_seen;

  l1c_sync #(.RESET_VALUE(1)) u_sensor_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sensor_reset_n),
    .q     (sensor_up)
  );

  l1c_sync #(.RESET_VALUE(1)) u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_echo),
    .q     (echo)
  );

  l1c_sync #(.WIDTH(2)) u_handshake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({trim_ack, sample_request}),
    .q     ({ack_seen, request_seen})
  );

  l1c_pulse_sync u_droop_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .d           (droop_alert),
    .q           (droop_seen)
  );

  assign sensor_reset = ~sensor_up;

  // link sequence
  localparam [1:0] LINK_DOWN = 2'd0;
  localparam [1:0] LINK_RAISE = 2'd1;
  localparam [1:0] LINK_UP = 2'd2;

  reg  [1:0] link_state;
  wire       link_up = (link_state == LINK_UP) & sensor_up;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_DOWN;
      core_link <= 1'b0;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (!echo) begin
            link_state <= LINK_RAISE;
            core_link <= 1'b1;
          end
        end
        LINK_RAISE: begin
          if (echo) begin
            link_state <= LINK_UP;
          end
        end
        default: begin
          if (!echo) begin
            link_state <= LINK_DOWN;
            core_link <= 1'b0;
          end
        end
      endcase
    end
  end

  // the current trim is sent again after every link loss, ahead of a held
  // register write
  localparam [1:0] TRIM_IDLE = 2'd0;
  localparam [1:0] TRIM_SEND = 2'd1;
  localparam [1:0] TRIM_RETURN = 2'd2;

  reg [1:0] trim_state;
  reg       resend;
  reg       loaded;

  always @(posedge clk) begin
    if (!rst_n) begin
      trim_state <= TRIM_IDLE;
      trim_request <= 1'b0;
      trim <= 8'h80;
      resend <= 1'b1;
      loaded <= 1'b0;
      trim_done <= 1'b0;
    end else begin
      trim_done <= 1'b0;
      if (!link_up) begin
        trim_state <= TRIM_IDLE;
        trim_request <= 1'b0;
        resend <= 1'b1;
      end else begin
        case (trim_state)
          TRIM_IDLE: begin
            if (!ack_seen && resend) begin
              trim_state <= TRIM_SEND;
              trim_request <= 1'b1;
              resend <= 1'b0;
            end else if (!ack_seen && trim_write && !loaded) begin
              trim_state <= TRIM_SEND;
              trim_request <= 1'b1;
              trim <= trim_wdata;
              loaded <= 1'b1;
            end
          end
          TRIM_SEND: begin
            if (ack_seen) begin
              trim_state <= TRIM_RETURN;
              trim_request <= 1'b0;
              trim_done <= loaded;
              loaded <= 1'b0;
            end
          end
          default: begin
            if (!ack_seen) begin
              trim_state <= TRIM_IDLE;
            end
          end
        endcase
      end
    end
  end

  // the held trim changes only in the cycle that raises the request
  wire trim_start = link_up & (trim_state == TRIM_IDLE) & ~ack_seen & (resend | (trim_write & ~loaded));

  always @(posedge clk) begin
    if (trim_start) begin
      trim_hold <= resend ? trim : trim_wdata;
    end
  end

  // samples
  always @(posedge clk) begin
    if (!rst_n) begin
      sample_ack <= 1'b0;
      temp_code <= 10'd0;
      temp_valid <= 1'b0;
      temp_taken <= 1'b0;
    end else begin
      temp_valid <= 1'b0;
      if (!link_up) begin
        sample_ack <= 1'b0;
      end else if (request_seen && !sample_ack) begin
        sample_ack <= 1'b1;
        temp_code <= sample_hold;
        temp_valid <= 1'b1;
        temp_taken <= 1'b1;
      end else if (!request_seen) begin
        sample_ack <= 1'b0;
      end
    end
  end

  // droop alert, registered once more near the north edge
  always @(posedge clk) begin
    if (!rst_n) begin
      droop <= 1'b0;
    end else begin
      droop <= droop_seen;
    end
  end

endmodule
