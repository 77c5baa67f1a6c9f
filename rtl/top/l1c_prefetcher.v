module l1c_prefetcher (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   port_load,
  input  wire [155:0] port_line,
  input  wire         enable,
  input  wire [2:0]   degree,
  output wire         probe_valid,
  output wire [2:0]   probe_bank,
  output wire [29:0]  probe_tag,
  output wire [5:0]   probe_set,
  input  wire         probe_accept
);

  // The enable and the degree come from the register block near the north
  // edge and are registered again here, so that the long wire does not
  // lead into the probe path through the crossbar.
  reg       enable_copy;
  reg [2:0] degree_copy;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_copy <= 1'b0;
      degree_copy <= 3'd0;
    end else begin
      enable_copy <= enable;
      degree_copy <= degree;
    end
  end

  function [3:0] rotate_pick;
    input [3:0] request;
    input [1:0] start;
    integer step;
    reg [1:0] index;
    reg found;
    begin
      rotate_pick = 4'b0000;
      found = 1'b0;
      for (step = 0; step < 4; step = step + 1) begin
        index = start + step[1:0];
        if (request[index] && !found) begin
          rotate_pick[index] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  // training pick of the first load taken at the last edge, at or after a
  // pointer that moves every cycle
  reg  [1:0]  train_pointer;
  reg         train_valid;
  reg  [32:0] train_page;
  reg  [5:0]  train_line;
  wire [3:0]  pick = rotate_pick(port_load, train_pointer);
  reg  [38:0] picked;
  integer     source;

  always @(*) begin
    picked = 39'd0;
    for (source = 0; source < 4; source = source + 1) begin
      if (pick[source]) begin
        picked = picked | port_line[39*source+38 -: 39];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      train_pointer <= 2'd0;
      train_valid <= 1'b0;
    end else begin
      train_pointer <= train_pointer + 2'd1;
      train_valid <= |port_load;
    end
  end

  always @(posedge clk) begin
    train_page <= picked[38:6];
    train_line <= picked[5:0];
  end

  // stream table, fully associative by page, with the page compare one
  // stage ahead of the stream update
  reg  [3:0]   victim;
  wire [15:0]  match;
  wire [95:0]  last_lines;
  wire [111:0] strides;
  reg  [15:0]  match_q;
  reg          update_valid;
  reg  [32:0]  update_page;
  reg  [5:0]   update_line;
  wire         hit = |match_q;
  wire         allocate_now = update_valid & ~hit;
  wire [15:0]  victim_slot = 16'h0001 << victim;

  // a stream allocated in the update stage is matched, or its old page is
  // not, by the load behind it
  wire         same_page = (train_page == update_page);
  wire [15:0]  match_fixed = allocate_now ? ((match & ~victim_slot) | (same_page ? victim_slot : 16'h0000)) : match;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      match_q <= 16'h0000;
    end else begin
      update_valid <= train_valid;
      match_q <= train_valid ? match_fixed : 16'h0000;
    end
  end

  always @(posedge clk) begin
    update_page <= train_page;
    update_line <= train_line;
  end

  reg [5:0] last_line;
  reg [6:0] last_stride;
  integer   entry;

  always @(*) begin
    last_line = 6'd0;
    last_stride = 7'd0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (match_q[entry]) begin
        last_line = last_line | last_lines[6*entry+5 -: 6];
        last_stride = last_stride | strides[7*entry+6 -: 7];
      end
    end
  end

  // a load to the stream's last line is not a step
  wire [6:0] step = {1'b0, update_line} - {1'b0, last_line};
  wire       moved = (update_line != last_line);
  wire       trigger = update_valid & hit & moved & (step == last_stride);

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_stream
      reg        valid;
      reg [32:0] page;
      reg [5:0]  line;
      reg [6:0]  stride;
      wire       stream_clk;
      wire       allocate = allocate_now & victim_slot[slot];
      wire       advance = update_valid & match_q[slot] & moved;

      assign match[slot] = valid & (page == train_page);
      assign last_lines[6*slot+5:6*slot] = line;
      assign strides[7*slot+6:7*slot] = stride;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else if (allocate) begin
          valid <= 1'b1;
        end
      end

      l1c_clock_gate u_gate (
        .clk         (clk),
        .enable      (allocate | advance | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
      );

      // a new stream has no step yet
      always @(posedge stream_clk) begin
        page <= update_page;
        line <= update_line;
        stride <= allocate ? 7'd0 : step;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      victim <= 4'd0;
    end else if (allocate_now) begin
      victim <= victim + 4'd1;
    end
  end

  // issue of the next lines at the stride, inside the page
  reg  [32:0] issue_page;
  reg  [5:0]  issue_line;
  reg  [6:0]  issue_stride;
  reg  [2:0]  remaining;
  wire [7:0]  first_line = {1'b0, update_line, 1'b0} - {2'b00, last_line};
  wire [7:0]  next_line = {2'b00, issue_line} + {issue_stride[6], issue_stride};

  assign probe_valid = enable_copy & (remaining != 3'd0);
  assign probe_bank = issue_line[2:0];
  assign probe_tag = issue_page[32:3];
  assign probe_set = {issue_page[2:0], issue_line[5:3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd0;
    end else if (trigger) begin
      remaining <= (first_line[7:6] == 2'b00) ? degree_copy : 3'd0;
    end else if (probe_accept) begin
      remaining <= (next_line[7:6] == 2'b00) ? remaining - 3'd1 : 3'd0;
    end
  end

  always @(posedge clk) begin
    if (trigger) begin
      issue_page <= update_page;
      issue_line <= first_line[5:0];
      issue_stride <= step;
    end else if (probe_accept) begin
      issue_line <= next_line[5:0];
    end
  end

endmodule
