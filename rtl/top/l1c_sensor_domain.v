module l1c_sensor_domain (
  input  wire       sensor_clk,
  input  wire       sensor_rst_n,
  output wire       sensor_reset_n,
  input  wire       core_link,
  output reg        link_echo,
  input  wire       trim_request,
  input  wire [7:0] trim_hold,
  output reg        trim_ack,
  output reg  [7:0] trim,
  input  wire [9:0] temp_code,
  input  wire       temp_valid,
  output reg        sample_request,
  output reg  [9:0] sample_hold,
  input  wire       sample_ack
);

  // reset and levels from the core
  wire link;
  wire trim_seen;
  wire ack_seen;

  l1c_sync u_reset_sync (
    .clk   (sensor_clk),
    .rst_n (1'b1),
    .d     (sensor_rst_n),
    .q     (sensor_reset_n)
  );

  l1c_sync #(.WIDTH(3)) u_core_sync (
    .clk   (sensor_clk),
    .rst_n (sensor_reset_n),
    .d     ({core_link, trim_request, sample_ack}),
    .q     ({link, trim_seen, ack_seen})
  );

  // the trim is taken at the falling edge inside the cycle that sees the
  // request and acknowledged at the next rising edge
  wire take = link & trim_seen & ~trim_ack;

  always @(posedge sensor_clk) begin
    if (!sensor_reset_n) begin
      link_echo <= 1'b0;
      trim_ack <= 1'b0;
    end else begin
      link_echo <= link;
      trim_ack <= link & trim_seen;
    end
  end

  always @(negedge sensor_clk) begin
    if (!sensor_reset_n) begin
      trim <= 8'h80;
    end else if (take) begin
      trim <= trim_hold;
    end
  end

  // a newer sample replaces one still waiting to be sent
  reg [9:0] pending_code;
  reg       pending;
  wire      idle = ~sample_request & ~ack_seen;
  wire      send = link & idle & pending;

  always @(posedge sensor_clk) begin
    if (temp_valid) begin
      pending_code <= temp_code;
    end
    if (send) begin
      sample_hold <= pending_code;
    end
  end

  always @(posedge sensor_clk) begin
    if (!sensor_reset_n) begin
      pending <= 1'b0;
      sample_request <= 1'b0;
    end else begin
      pending <= temp_valid | (pending & ~send);
      if (!link) begin
        sample_request <= 1'b0;
      end else if (send) begin
        sample_request <= 1'b1;
      end else if (ack_seen) begin
        sample_request <= 1'b0;
      end
    end
  end

endmodule
