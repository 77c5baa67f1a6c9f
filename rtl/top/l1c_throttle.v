module l1c_throttle (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  port_accept,
  input  wire [7:0]  bank_ev_used,
  input  wire [7:0]  bank_ev_unused,
  input  wire [7:0]  bank_ev_pollution,
  input  wire [14:0] interval_setting,
  input  wire [15:0] up_threshold,
  input  wire [15:0] pollution_threshold,
  output reg  [2:0]  degree,
  output reg         insert_lru,
  output reg  [15:0] used_count,
  output reg  [15:0] unused_count,
  output reg  [15:0] pollution_count,
  output reg  [15:0] interval_count
);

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

  function [15:0] saturating_add;
    input [15:0] count;
    input [3:0] increment;
    reg [16:0] sum;
    begin
      sum = {1'b0, count} + {13'd0, increment};
      saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
    end
  endfunction

  // accesses and events as they reach the throttle, counted
  reg [2:0] accepted;
  reg [3:0] used_in;
  reg [3:0] unused_in;
  reg [3:0] pollution_in;
  wire [2:0] accept_count = {2'b00, port_accept[0]} + {2'b00, port_accept[1]} + {2'b00, port_accept[2]} + {2'b00, port_accept[3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 3'd0;
      used_in <= 4'd0;
      unused_in <= 4'd0;
      pollution_in <= 4'd0;
    end else begin
      accepted <= accept_count;
      used_in <= ones(bank_ev_used);
      unused_in <= ones(bank_ev_unused);
      pollution_in <= ones(bank_ev_pollution);
    end
  end

  // the length of an interval is taken when it starts
  reg  [14:0] remaining;
  reg  [15:0] used;
  reg  [15:0] unused;
  reg  [15:0] pollution;
  reg         decide;
  wire        interval_end = (remaining[14:3] == 12'd0) & (remaining[2:0] <= accepted);
  wire [15:0] used_next = saturating_add(used, used_in);
  wire [15:0] unused_next = saturating_add(unused, unused_in);
  wire [15:0] pollution_next = saturating_add(pollution, pollution_in);

  always @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 15'd4096;
      used <= 16'd0;
      unused <= 16'd0;
      pollution <= 16'd0;
      used_count <= 16'd0;
      unused_count <= 16'd0;
      pollution_count <= 16'd0;
      interval_count <= 16'd0;
      decide <= 1'b0;
    end else begin
      decide <= interval_end;
      if (interval_end) begin
        remaining <= interval_setting;
        used <= 16'd0;
        unused <= 16'd0;
        pollution <= 16'd0;
        used_count <= used_next;
        unused_count <= unused_next;
        pollution_count <= pollution_next;
        interval_count <= interval_count + 16'd1;
      end else begin
        remaining <= remaining - {12'd0, accepted};
        used <= used_next;
        unused <= unused_next;
        pollution <= pollution_next;
      end
    end
  end

  // degree and insertion, one cycle after the interval ends
  wire polluting = (unused_count > used_count) | (pollution_count >= pollution_threshold);
  wire useful = (used_count >= up_threshold) | (degree == 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      degree <= 3'd2;
      insert_lru <= 1'b0;
    end else if (decide) begin
      insert_lru <= polluting;
      if (polluting) begin
        if (degree != 3'd0) begin
          degree <= degree - 3'd1;
        end
      end else if (useful && degree != 3'd4) begin
        degree <= degree + 3'd1;
      end
    end
  end

endmodule
