module thermal_droop_sensor (
  input  wire       clk,
  input  wire [7:0] trim,
  output reg  [9:0] temp_code,
  output reg        temp_valid,
  output wire       droop_alert
);

  import l1c_sensor_pkg::*;

  integer   cycles_since_sample;
  integer   sample_index;
  realtime  last_rise;
  realtime  last_trim_change;
  reg [7:0] trim_taken;
  reg       trim_started;
  reg [9:0] next_code;
  reg       next_valid;

  initial begin
    cycles_since_sample = 0;
    sample_index = 0;
    last_rise = -100ns;
    last_trim_change = -100ns;
    trim_taken = 8'h00;
    trim_started = 1'b0;
    temp_code = 10'd0;
    temp_valid = 1'b0;
  end

  assign droop_alert = droop_level;

  always @(droop_alert) begin
    droop_time.push_back($realtime);
    droop_value.push_back(droop_alert);
  end

  // trim hold after the rising edge
  always @(trim) begin
    if ($realtime - last_rise < 0.5ns) begin
      trim_violations++;
      $display("sensor model: trim changed %0t after the clock edge", $realtime - last_rise);
    end
    last_trim_change = $realtime;
    trim_pins = trim;
  end

  always @(posedge clk) begin
    // trim setup before the rising edge
    if ($realtime - last_trim_change < 0.5ns) begin
      trim_violations++;
      $display("sensor model: trim changed %0t before the clock edge", $realtime - last_trim_change);
    end
    last_rise = $realtime;
    if (!trim_started || trim !== trim_taken) begin
      trim_value.push_back(trim);
      trim_time.push_back($realtime);
      trim_taken = trim;
      trim_started = 1'b1;
    end

    // The code keeps converting between samples, so it is only meaningful
    // while temp_valid is high.
    cycles_since_sample = cycles_since_sample + 1;
    next_valid = 1'b0;
    next_code = ~code_of(sample_index) ^ 10'(cycles_since_sample);
    if (sample_interval != 0 && cycles_since_sample >= sample_interval) begin
      next_valid = 1'b1;
      next_code = code_of(sample_index);
      cycles_since_sample = 0;
    end

    #1.5ns;
    temp_code = next_code;
    temp_valid = next_valid;
    if (next_valid) begin
      sample_code.push_back(next_code);
      sample_time.push_back($realtime);
      sample_index = sample_index + 1;
    end
  end

endmodule
