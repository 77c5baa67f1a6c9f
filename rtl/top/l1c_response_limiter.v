module l1c_response_limiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       hole_next,
  input  wire [7:0] hit_next,
  input  wire [7:0] on_time_next,
  input  wire [7:0] fwd_valid,
  input  wire [7:0] fwd_arrive,
  output reg  [7:0] take_hit,
  output reg  [7:0] take_fwd,
  output reg        forward_gap_request
);

  // cycles a forward may wait before it asks for a gap
  localparam [2:0] FORWARD_PATIENCE = 3'd4;

  function [3:0] ones;
    input [7:0] value;
    integer k;
    begin
      ones = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        ones = ones + {3'd0, value[k]};
      end
    end
  endfunction

  // the choice for the next cycle is made from the lanes' next state and
  // registered, so that the lanes steer their output registers from flops
  reg  [2:0]  pointer;
  wire [63:0] older;
  wire [7:0]  staying = fwd_valid & ~take_fwd;
  wire [7:0]  fwd_next = fwd_arrive | staying;
  wire [7:0]  ripe;

  // hits: every on-time lane, of which there are at most four because the
  // crossbar sends at most four demand requests a cycle, then late ones from
  // a rotating start; none in a hole
  wire [7:0] hit_request = hit_next & {8{~hole_next}};
  wire [7:0] on_time_hits = hit_request & on_time_next;
  wire [7:0] late_hits = hit_request & ~on_time_next;
  wire [7:0] hit_choice;

  // forwards: oldest first in the slots that hits leave; hits fill up to four
  // slots, so the free slots follow from the requests alone. A forward that
  // arrives now is younger than every one already held. Forwards held now
  // count ahead even if they leave in this cycle or are blocked by a hit in
  // their own lane, which keeps the order off the critical loop; the four
  // oldest still leave within a cycle and its hole.
  wire [3:0] hit_count = ones(hit_request);
  wire [7:0] forward_choice;

  genvar lane;
  genvar other;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      localparam [2:0] LANE = lane;

      reg  [2:0] age;
      reg  [7:0] ahead_of_lane;
      reg  [2:0] rank;
      wire [2:0] lane_rank = LANE - pointer;
      wire [3:0] hits_ahead = ones(on_time_hits | (late_hits & ahead_of_lane));
      wire [7:0] held_ahead = fwd_arrive[lane] ? fwd_valid : older[8*lane+7:8*lane] & fwd_valid;
      wire [7:0] arrived_ahead = fwd_arrive[lane] ? fwd_arrive & ((8'h01 << lane) - 8'h01) : 8'h00;
      wire [3:0] forwards_ahead = ones(held_ahead | arrived_ahead);
      integer    step;

      // lanes that come before this one from the pointer on
      always @(*) begin
        for (step = 0; step < 8; step = step + 1) begin
          rank = step[2:0] - pointer;
          ahead_of_lane[step] = (rank < lane_rank);
        end
      end

      assign hit_choice[lane] = on_time_hits[lane] | (late_hits[lane] & (hits_ahead < 4'd4));
      assign forward_choice[lane] = fwd_next[lane] & ~hit_request[lane] & ((hit_count + forwards_ahead) < 4'd4);
      assign ripe[lane] = staying[lane] & (age >= FORWARD_PATIENCE - 3'd1);

      always @(posedge clk) begin
        if (!rst_n) begin
          age <= 3'd0;
        end else if (fwd_arrive[lane]) begin
          age <= 3'd0;
        end else if (staying[lane] && age != FORWARD_PATIENCE) begin
          age <= age + 3'd1;
        end
      end

      // older[8*lane+other] is set while the forward of lane other came first
      for (other = 0; other < 8; other = other + 1) begin : g_order
        if (other == lane) begin : g_self
          assign older[8*lane+other] = 1'b0;
        end else begin : g_pair
          reg  first;
          wire first_next = fwd_arrive[lane] ? (staying[other] | (fwd_arrive[other] & (other < lane))) :
                            fwd_arrive[other] ? 1'b0 : first;

          always @(posedge clk) begin
            if (!rst_n) begin
              first <= 1'b0;
            end else begin
              first <= first_next;
            end
          end

          assign older[8*lane+other] = first;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      take_hit <= 8'h00;
      take_fwd <= 8'h00;
      forward_gap_request <= 1'b0;
    end else begin
      pointer <= pointer + 3'd1;
      take_hit <= hit_choice;
      take_fwd <= forward_choice;
      forward_gap_request <= |ripe;
    end
  end

endmodule
