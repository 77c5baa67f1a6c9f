module l1c_pulse_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_enable,
  input  wire d,
  output wire q
);

  // A high pulse of d that falls before an edge of clk has sampled it sets the
  // catch flop, which holds it until the synchronized value shows it. The set
  // is held off while test_enable is high. The flop stays off the scan chains,
  // because no ASAP7 scan flop has an asynchronous set.
  wire catch_set = d & ~test_enable;
  reg  caught;

  always @(posedge clk or posedge catch_set) begin
    if (catch_set) begin
      caught <= 1'b1;
    end else if (!rst_n || q) begin
      caught <= 1'b0;
    end
  end

  // once q is high the catch flop is left out, so a fall of d reaches q as
  // soon as it would without it
  l1c_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d | (caught & ~q)),
    .q     (q)
  );

endmodule
