`timescale 1ns/1ps

module l1c_sensor_monitor (
  input wire [9:0] temp_code,
  input wire       temp_valid,
  input wire       droop_alert
);

  import l1c_tb_pkg::*;
  import l1c_sensor_pkg::*;

  localparam realtime SENSOR_PERIOD = 10.0ns;
  localparam int      SAMPLE_LIMIT = 12;
  localparam int      DROOP_LIMIT = 4;
  // Without wire and cell delays the synchronizer and the output register take
  // three edges, and the port shows every alert for at least two cycles.
  localparam int      DROOP_EDGES = 3;
  localparam int      DROOP_HELD = 2;

  realtime core_period = 0.909ns;

  // samples
  int        next_sample;
  int        samples_shown;
  bit [9:0]  last_code;
  bit        any_sample;
  longint    first_sample_edge;
  realtime   excuse_start [$];
  realtime   excuse_end [$];
  bit [9:0]  code_at [longint];

  // droop
  realtime   alert_time [$];
  bit        alert_value [$];
  int        droop_first;
  int        alert_first;
  int        droop_worst;
  int        droop_measured;
  bit        watching = 1'b0;

  // trim values that may reach the sensor, in the order of their writes
  bit [7:0]  trim_expect [$];
  int        trim_first;

  initial begin
    next_sample = 0;
    samples_shown = 0;
    last_code = 10'd0;
    any_sample = 1'b0;
    first_sample_edge = -1;
    droop_first = 0;
    alert_first = 0;
    droop_worst = 0;
    droop_measured = 0;
    trim_first = 0;
  end

  always @(droop_alert) begin
    if (watching) begin
      alert_time.push_back($realtime);
      alert_value.push_back(droop_alert);
    end
  end

  // a sample produced in this window may be lost
  function automatic void excuse(realtime from_time, realtime until_time);
    excuse_start.push_back(from_time);
    excuse_end.push_back(until_time);
  endfunction

  function automatic bit excused(realtime when);
    foreach (excuse_start[i]) begin
      if (when >= excuse_start[i] && when <= excuse_end[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void core_reset();
    last_code = 10'd0;
    any_sample = 1'b0;
    first_sample_edge = -1;
  endfunction

  function automatic void sample(longint clock_edge, bit checks_on, bit quiet);
    realtime now;
    int      found;
    now = $realtime;
    if (!checks_on) begin
      return;
    end
    if ($isunknown(temp_valid) || $isunknown(droop_alert)) begin
      fail($sformatf("sensor_temp_valid or sensor_droop_alert unknown at edge %0d", clock_edge));
      return;
    end
    code_at[clock_edge] = temp_code;
    if (quiet) begin
      if (temp_valid !== 1'b0 || temp_code !== 10'd0 || droop_alert !== 1'b0) begin
        fail($sformatf("sensor outputs not at reset values at edge %0d", clock_edge));
      end
      last_code = 10'd0;
      return;
    end
    if (temp_valid !== 1'b1) begin
      if (temp_code !== last_code) begin
        fail($sformatf("sensor_temp_code changed from %h to %h without sensor_temp_valid at edge %0d",
                       last_code, temp_code, clock_edge));
        last_code = temp_code;
      end
      return;
    end
    found = -1;
    for (int k = next_sample; k < sample_code.size() && sample_time[k] < now; k++) begin
      if (sample_code[k] == temp_code) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("sensor_temp_code %h at edge %0d is no sample the sensor produced since the last one shown",
                     temp_code, clock_edge));
    end else begin
      if (now - sample_time[found] > SAMPLE_LIMIT * SENSOR_PERIOD) begin
        fail($sformatf("sample %h reached the port %0.1f ns after the sensor produced it (limit %0d sensor cycles)",
                       temp_code, (now - sample_time[found]) / 1.0ns, SAMPLE_LIMIT));
      end
      for (int k = next_sample; k < found; k++) begin
        if (!excused(sample_time[k]) && sample_interval >= 16) begin
          fail($sformatf("sample %h produced at %0t was lost", sample_code[k], sample_time[k]));
        end
      end
      next_sample = found + 1;
    end
    samples_shown++;
    last_code = temp_code;
    if (!any_sample) begin
      first_sample_edge = clock_edge;
    end
    any_sample = 1'b1;
  endfunction

  // every sample old enough to have arrived was shown
  function automatic void samples_final();
    realtime now;
    now = $realtime;
    for (int k = next_sample; k < sample_code.size(); k++) begin
      if (now - sample_time[k] > (SAMPLE_LIMIT + 1) * SENSOR_PERIOD && !excused(sample_time[k])
          && sample_interval >= 16) begin
        fail($sformatf("sample %h produced at %0t never reached the port", sample_code[k], sample_time[k]));
        next_sample = k + 1;
      end
    end
  endfunction

  // a register read of SENSOR_TEMP returns the code shown at some edge of the transfer
  function automatic string temp_read(longint start_edge, longint end_edge, bit [31:0] value);
    if (value[31:17] != 0 || value[15:10] != 0) begin
      return $sformatf("SENSOR_TEMP reads %h, unused bits set", value);
    end
    if (value[16] != (first_sample_edge >= 0 && first_sample_edge < start_edge - 2)
        && !(first_sample_edge >= start_edge - 2 && first_sample_edge <= end_edge + 1)) begin
      return $sformatf("SENSOR_TEMP bit 16 is %b, first sample since reset at edge %0d", value[16], first_sample_edge);
    end
    for (longint e = start_edge - 2; e <= end_edge + 1; e++) begin
      if (code_at.exists(e) && code_at[e] == value[9:0]) begin
        return "";
      end
    end
    return $sformatf("SENSOR_TEMP reads code %h, never shown on sensor_temp_code between edges %0d and %0d",
                     value[9:0], start_edge, end_edge);
  endfunction

  // droop alert: pair each change of the sensor pin with the next change of the port
  function automatic void droop_restart();
    droop_first = droop_time.size();
    alert_first = alert_time.size();
    watching = 1'b1;
  endfunction

  function automatic void droop_check(bit final_check);
    realtime now;
    int      latency;
    real     held;
    now = $realtime;
    if (!watching) begin
      return;
    end
    while (droop_first < droop_time.size()) begin
      if (alert_first >= alert_time.size()) begin
        if (final_check || now - droop_time[droop_first] > (DROOP_LIMIT + 2) * core_period) begin
          fail($sformatf("droop alert change at %0t never reached sensor_droop_alert", droop_time[droop_first]));
          droop_first++;
          continue;
        end
        return;
      end
      if (alert_value[alert_first] != droop_value[droop_first] || alert_time[alert_first] < droop_time[droop_first]) begin
        fail($sformatf("sensor_droop_alert changed to %b at %0t with no matching change of the sensor pin",
                       alert_value[alert_first], alert_time[alert_first]));
        alert_first++;
        continue;
      end
      latency = int'($ceil((alert_time[alert_first] - droop_time[droop_first]) / core_period));
      if (alert_value[alert_first] == 1'b0 && alert_first > 0) begin
        held = (alert_time[alert_first] - alert_time[alert_first - 1]) / core_period;
        if (held < DROOP_HELD - 0.25) begin
          fail($sformatf("sensor_droop_alert fell at %0t, %0.2f core cycles after it rose (at least %0d)",
                         alert_time[alert_first], held, DROOP_HELD));
        end
        // a fall that the port's two cycles hide is not counted as latency
        if (held <= DROOP_HELD + 0.25) begin
          latency = 0;
        end
      end
      if (latency > droop_worst) begin
        droop_worst = latency;
      end
      droop_measured++;
      if (latency > DROOP_EDGES) begin
        fail($sformatf("droop alert change at %0t reached sensor_droop_alert after %0d core cycles (%0d without delays, limit %0d)",
                       droop_time[droop_first], latency, DROOP_EDGES, DROOP_LIMIT));
      end
      droop_first++;
      alert_first++;
    end
    if (alert_first < alert_time.size() && droop_first >= droop_time.size()) begin
      fail($sformatf("sensor_droop_alert changed to %b at %0t with no change of the sensor pin",
                     alert_value[alert_first], alert_time[alert_first]));
      alert_first++;
    end
  endfunction

  // trim
  function automatic void trim_expected(bit [7:0] value);
    trim_expect.push_back(value);
  endfunction

  // the value applied once both resets have acted is where the check starts
  function automatic void trim_start();
    trim_first = trim_value.size() - 1;
    if (trim_first < 0 || trim_value[trim_first] != 8'h80) begin
      fail($sformatf("trim at the sensor after reset is %h, expected 80", trim_pins));
      trim_first = trim_value.size();
    end
  endfunction

  // Every value the sensor takes is the reset value or a value written to
  // SENSOR_TRIM, in the order of the writes; a torn value matches none. That
  // no write is lost is checked at its acknowledgement.
  function automatic void trim_final();
    int    k;
    int    position;
    string applied;
    string wanted;
    if (trim_violations != 0) begin
      fail($sformatf("%0d trim setup or hold violations at the sensor", trim_violations));
    end
    position = 0;
    for (int i = trim_first + 1; i < trim_value.size(); i++) begin
      if (trim_value[i] == 8'h80) begin
        continue;
      end
      k = position;
      while (k < trim_expect.size() && trim_expect[k] != trim_value[i]) begin
        k++;
      end
      if (k < trim_expect.size()) begin
        position = k;
        continue;
      end
      applied = "";
      wanted = "";
      for (int n = trim_first; n < trim_value.size(); n++) begin
        applied = {applied, $sformatf(" %h", trim_value[n])};
      end
      foreach (trim_expect[n]) begin
        wanted = {wanted, $sformatf(" %h", trim_expect[n])};
      end
      fail($sformatf("trim %h taken by the sensor at %0t is out of order or torn: taken {%s }, written {%s }",
                     trim_value[i], trim_time[i], applied, wanted));
      return;
    end
  endfunction

endmodule
