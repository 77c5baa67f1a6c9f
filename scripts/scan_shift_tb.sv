`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CORE_CHAINS = 40;
  localparam int CHAINS = 41;
`else
  localparam int CORE_CHAINS = 4;
  localparam int CHAINS = 4;
`endif
  localparam int LIMIT = 8192;

  // The clocks differ in period, so that a flop on the wrong clock breaks its chain.
  localparam real CORE_PERIOD = 10.0;
  localparam real SENSOR_PERIOD = 14.0;

  bit core_clk;
  bit sensor_clk;
  logic [CORE_CHAINS-1:0] core_in;
  logic sensor_in;
  wire [CHAINS-1:0] scan_out;
  bit shifted_in [CHAINS][LIMIT];
  bit shifted_out [CHAINS][LIMIT];
  int cycles;
  int done;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SENSOR_PERIOD / 2) sensor_clk = ~sensor_clk;

`ifdef LEVEL_TOP
  hyvinkaa_l1c dut (
    .core_clk   (core_clk),
    .sensor_clk (sensor_clk),
    .scan_en    (1'b1),
    .scan_in    ({sensor_in, core_in}),
    .scan_out   (scan_out)
  );
`else
  l1c_bank dut (
    .core_clk (core_clk),
    .scan_en  (1'b1),
    .scan_in  (core_in),
    .scan_out (scan_out)
  );
`endif

  function automatic bit [31:0] next_pattern(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Each cycle drives scan_in a quarter period after the falling edge and samples
  // scan_out just before the rising edge. A chain of n flops, the falling-edge ones
  // first, then shows at cycle t the bit driven at cycle t - n.
  initial begin : core_shift
    bit [31:0] pattern [CORE_CHAINS];
    for (int k = 0; k < CORE_CHAINS; k++) begin
      pattern[k] = 32'h1234_5678 + 32'h0101_7f3d * (k + 1);
    end
    @(negedge core_clk);
    for (int t = 0; t < cycles; t++) begin
      #(CORE_PERIOD / 4);
      for (int k = 0; k < CORE_CHAINS; k++) begin
        shifted_in[k][t] = pattern[k][0];
        core_in[k] = pattern[k][0];
        pattern[k] = next_pattern(pattern[k]);
      end
      #(CORE_PERIOD / 8);
      for (int k = 0; k < CORE_CHAINS; k++) begin
        shifted_out[k][t] = scan_out[k];
      end
      @(negedge core_clk);
    end
    done++;
  end

  initial begin : sensor_shift
    bit [31:0] pattern = 32'h0bad_cafe;
    sensor_in = 0;
    if (CHAINS > CORE_CHAINS) begin
      @(negedge sensor_clk);
      for (int t = 0; t < cycles; t++) begin
        #(SENSOR_PERIOD / 4);
        shifted_in[CHAINS-1][t] = pattern[0];
        sensor_in = pattern[0];
        pattern = next_pattern(pattern);
        #(SENSOR_PERIOD / 8);
        shifted_out[CHAINS-1][t] = scan_out[CHAINS-1];
        @(negedge sensor_clk);
      end
    end
    done++;
  end

  // the smallest delay at which scan_out repeats scan_in, or its inverse, over at
  // least 64 cycles
  function automatic void measure(int k);
    for (int delay = 0; delay + 64 <= cycles; delay++) begin
      bit inverted = shifted_out[k][delay] ^ shifted_in[k][0];
      bit same = 1;
      for (int t = delay; t < cycles && same; t++) begin
        same = shifted_out[k][t] == (shifted_in[k][t - delay] ^ inverted);
      end
      if (same) begin
        string output_kind = inverted ? "inverted" : "true";
        $display("scan_shift: chain %0d length %0d %s", k, delay, output_kind);
        return;
      end
    end
    $display("scan_shift: chain %0d shows no shifted pattern in %0d cycles", k, cycles);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 64 || cycles > LIMIT) begin
      $display("scan_shift: +cycles must lie between 64 and %0d", LIMIT);
      $finish;
    end
    wait (done == 2);
    for (int k = 0; k < CHAINS; k++) begin
      measure(k);
    end
    $display("scan_shift: end");
    $finish;
  end

endmodule
