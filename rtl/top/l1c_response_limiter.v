module l1c_response_limiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       hole_next,
  input  wire [7:0] bank_rsp_valid,
  input  wire [7:0] bank_rsp_forward,
  input  wire [7:0] demand_sent,
  output reg  [7:0] take_hit,
  output reg  [7:0] take_fwd,
  output reg        gap_wanted
);

  // cycles a response may wait before it asks for a gap
  localparam [2:0] PATIENCE = 3'd4;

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

  // The choice for the next cycle is made from the lanes' next state and
  // registered, so that the lanes steer their output registers from flops.
  // The limiter keeps its own copy of each lane's queue count, forward valid
  // and demand line, updated from the bank pins and its own choices, so
  // that the choice loop stays here and does not run out to the lanes and back.
  //
  // The bank pins are registered here first (the pipeline's spare cycle):
  // the far banks' rsp_valid crosses half the die, and with the choice in
  // the same cycle it missed setup by 133 ps after the clock tree. The
  // limiter therefore sees each arrival one cycle after its lane has taken
  // it, and its demand line and hole are one cycle longer to match.
  reg  [2:0]  pointer;
  reg  [7:0]  seen_valid;
  reg  [7:0]  seen_forward;
  wire [7:0]  fwd_valid;
  wire [7:0]  hit_arrive = seen_valid & ~seen_forward;
  wire [7:0]  fwd_arrive = seen_valid & seen_forward;
  wire [7:0]  hit_valid;
  wire [7:0]  hit_next;
  wire [7:0]  on_time_next;
  wire [63:0] older;
  wire [7:0]  staying = fwd_valid & ~take_fwd;
  wire [7:0]  fwd_next = fwd_arrive | staying;
  wire [7:0]  ripe;

  // outside a hole hits go first and a lane with a hit offers no forward, and
  // in a hole forwards go first and hits take the slots that the forwards
  // present in this cycle leave, which keeps the hole off the forward loop
  wire [7:0] forward_present = fwd_valid | fwd_arrive;
  wire [7:0] hit_request = hole_next ? hit_next & ~forward_present : hit_next;
  wire [7:0] forward_request = hole_next ? fwd_next : fwd_next & ~hit_next;
  wire [3:0] hit_count = ones(hit_request);
  wire [3:0] present_count = ones(forward_present);
  wire [3:0] hit_reserved = !hole_next ? 4'd0 : (present_count > 4'd4) ? 4'd4 : present_count;
  wire [3:0] forward_reserved = hole_next ? 4'd0 : (hit_count > 4'd4) ? 4'd4 : hit_count;

  // every on-time hit is taken, of which there are at most four because the
  // crossbar sends at most four demand requests a cycle and none before a
  // hole, and late hits follow from a rotating start
  wire [7:0] on_time_hits = hit_request & on_time_next;
  wire [7:0] late_hits = hit_request & ~on_time_next;
  wire [7:0] hit_choice;
  wire [7:0] forward_choice;

  genvar lane;
  genvar other;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      localparam [2:0] LANE = lane;

      // lane state, as the lane holds it
      reg  [2:0] queued;
      reg  [4:0] sent_line;
      reg        held;
      wire [2:0] queued_next = queued + {2'b00, hit_arrive[lane]} - {2'b00, take_hit[lane]};

      assign hit_valid[lane] = (queued != 3'd0);
      assign hit_next[lane] = (queued_next != 3'd0);
      assign on_time_next[lane] = sent_line[4];
      assign fwd_valid[lane] = held;

      always @(posedge clk) begin
        if (!rst_n) begin
          queued <= 3'd0;
          sent_line <= 5'b00000;
          held <= 1'b0;
        end else begin
          queued <= queued_next;
          sent_line <= {sent_line[3:0], demand_sent[lane]};
          held <= fwd_next[lane];
        end
      end

      reg  [2:0] hit_age;
      reg  [2:0] forward_age;
      reg  [7:0] ahead_of_lane;
      reg  [2:0] rank;
      wire [2:0] lane_rank = LANE - pointer;
      integer    step;

      // lanes that come before this one from the pointer on
      always @(*) begin
        for (step = 0; step < 8; step = step + 1) begin
          rank = step[2:0] - pointer;
          ahead_of_lane[step] = (rank < lane_rank);
        end
      end

      wire [3:0] hits_ahead = ones(on_time_hits | (late_hits & ahead_of_lane));

      // forwards go oldest first, and one that arrives now is younger than
      // every one already held, while held forwards count ahead even if they leave
      // in this cycle or a hit blocks their lane, which keeps the order off
      // the critical loop and still lets the four oldest leave within a
      // cycle and the hole after it
      wire [7:0] held_ahead = fwd_arrive[lane] ? fwd_valid : older[8*lane+7:8*lane] & fwd_valid;
      wire [7:0] arrived_ahead = fwd_arrive[lane] ? fwd_arrive & ((8'h01 << lane) - 8'h01) : 8'h00;
      wire [3:0] forwards_ahead = ones(held_ahead | arrived_ahead);

      assign hit_choice[lane] = on_time_hits[lane] | (late_hits[lane] & ((hits_ahead + hit_reserved) < 4'd4));
      assign forward_choice[lane] = forward_request[lane] & ((forwards_ahead + forward_reserved) < 4'd4);

      // waiting time of the lane's oldest hit and of its forward
      wire hit_waits = hit_valid[lane] & ~take_hit[lane];

      assign ripe[lane] = (hit_waits & (hit_age >= PATIENCE - 3'd1)) | (staying[lane] & (forward_age >= PATIENCE - 3'd1));

      always @(posedge clk) begin
        if (!rst_n) begin
          hit_age <= 3'd0;
          forward_age <= 3'd0;
        end else begin
          if (!hit_waits) begin
            hit_age <= 3'd0;
          end else if (hit_age != PATIENCE) begin
            hit_age <= hit_age + 3'd1;
          end
          if (fwd_arrive[lane]) begin
            forward_age <= 3'd0;
          end else if (staying[lane] && forward_age != PATIENCE) begin
            forward_age <= forward_age + 3'd1;
          end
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
      seen_valid <= 8'h00;
      seen_forward <= 8'h00;
      take_hit <= 8'h00;
      take_fwd <= 8'h00;
      gap_wanted <= 1'b0;
    end else begin
      pointer <= pointer + 3'd1;
      seen_valid <= bank_rsp_valid;
      seen_forward <= bank_rsp_forward;
      take_hit <= hit_choice;
      take_fwd <= forward_choice;
      gap_wanted <= |ripe;
    end
  end

endmodule
