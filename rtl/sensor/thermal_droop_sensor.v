module thermal_droop_sensor (
  input  wire       clk,
  input  wire [7:0] trim,
  output wire [9:0] temp_code,
  output wire       temp_valid,
  output wire       droop_alert
);

endmodule
