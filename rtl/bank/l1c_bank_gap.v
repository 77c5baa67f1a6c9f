module l1c_bank_gap (
  input  wire clk,
  input  wire reset,
  input  wire gap,
  input  wire chunk_denied,
  input  wire read_denied,
  input  wire forward_denied,
  output reg  gap_request
);

  // a gap frees the issue slot at once, the data srams one cycle later and the output register
  // two cycles later, so denials in those cycles are not counted against it
  localparam [1:0] WAIT = 2'd2;
  localparam [1:0] HOLD = 2'd2;

  reg  [1:0] hold;
  reg  [1:0] waited;
  wire       denied = chunk_denied | read_denied | forward_denied;
  wire [1:0] waited_next = (waited == WAIT) ? WAIT : waited + 2'd1;

  always @(posedge clk) begin
    if (reset) begin
      hold <= 2'd0;
      waited <= 2'd0;
      gap_request <= 1'b0;
    end else if (gap) begin
      hold <= HOLD;
      waited <= 2'd0;
      gap_request <= 1'b0;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
      waited <= 2'd0;
      gap_request <= 1'b0;
    end else if (denied) begin
      waited <= waited_next;
      gap_request <= (waited_next == WAIT);
    end else begin
      waited <= 2'd0;
      gap_request <= 1'b0;
    end
  end

endmodule
