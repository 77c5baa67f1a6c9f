`timescale 1ns/1ps

module thermal_droop_sensor (
  input  wire       clk,
  input  wire [7:0] trim,
  output reg  [9:0] temp_code,
  output reg        temp_valid,
  output reg        droop_alert
);

  // The code and valid stay unknown until the first clock edge, as at power-up.
  // The alert is a comparator output and is low from the start.
  integer cycle;
  integer since_sample;

  initial begin
    cycle = 0;
    since_sample = 0;
    droop_alert = 1'b0;
  end

  // a sample every 16 cycles, with the code converting in between, and one
  // droop event placed off both clock grids
  always @(posedge clk) begin
    cycle = cycle + 1;
    since_sample = since_sample + 1;
    #1.5;
    if (since_sample >= 16) begin
      temp_code = 10'h155 ^ cycle[9:0];
      temp_valid = 1'b1;
      since_sample = 0;
    end else begin
      temp_code = ~cycle[9:0];
      temp_valid = 1'b0;
    end
    #1.8;
    if (cycle == 60) begin
      droop_alert = 1'b1;
    end
    if (cycle == 68) begin
      droop_alert = 1'b0;
    end
  end

endmodule
