package l1c_sensor_pkg;

  // stimulus from the bench
  int unsigned sample_interval = 0;
  bit          droop_level = 1'b0;

  // samples the model marked valid
  bit [9:0]    sample_code [$];
  realtime     sample_time [$];

  // trim values as taken at rising clock edges, and the pins as they are now
  bit [7:0]    trim_value [$];
  realtime     trim_time [$];
  bit [7:0]    trim_pins = 8'h00;
  int unsigned trim_violations = 0;

  // changes of the droop alert pin
  realtime     droop_time [$];
  bit          droop_value [$];

  // Consecutive codes are nearly complements of each other, so a code torn
  // between two samples matches neither. Zero is never a sample.
  function automatic bit [9:0] code_of(int unsigned index);
    bit [9:0] code;
    code = 10'((index * 139 + 53) % 1024);
    if (index % 2 == 1) begin
      code = ~code;
    end
    if (code == 10'd0) begin
      code = 10'h2A5;
    end
    return code;
  endfunction

endpackage
