module l1c_gap_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] bank_gap_request,
  input  wire       limiter_gap_request,
  output wire       gap_decide,
  output wire       gap_slot_next,
  output wire       hole_next
);

  reg [7:0] bank_request;
  reg       ready_off;
  reg       marker;
  reg [5:0] hole_line;
  reg       gap_slot;

  // a bank request captured within five cycles of a decision predates the
  // bank's sight of that gap's marker, so it is not served again
  wire bank_blocked = ready_off | gap_slot | marker | hole_line[0] | hole_line[1];
  wire in_flight = bank_blocked | hole_line[2] | hole_line[3] | hole_line[4] | hole_line[5];

  assign gap_decide = ((|bank_request) & ~bank_blocked) | (limiter_gap_request & ~in_flight);
  assign hole_next = hole_line[4];
  // the crossbar keeps its own copies of the gap slot, one for each bank
  assign gap_slot_next = ready_off;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_request <= 8'h00;
      ready_off <= 1'b0;
      gap_slot <= 1'b0;
      marker <= 1'b0;
      hole_line <= 6'b000000;
    end else begin
      bank_request <= bank_gap_request;
      ready_off <= gap_decide;
      gap_slot <= ready_off;
      marker <= gap_slot;
      hole_line <= {hole_line[4:0], marker};
    end
  end

endmodule
