module l1c_bank_issue (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        gap,
  input  wire        response_hold,
  input  wire        blocked,

  input  wire        demand_valid,
  input  wire        demand_write,
  input  wire [29:0] demand_tag,
  input  wire [5:0]  demand_set,
  input  wire [2:0]  demand_offset,
  input  wire [7:0]  demand_byte_en,
  input  wire [63:0] demand_wdata,
  input  wire [11:0] demand_id,
  output wire        demand_take,

  input  wire        probe_valid,
  input  wire [29:0] probe_tag,
  input  wire [5:0]  probe_set,
  output wire        probe_take,

  input  wire        fill_read_request,
  input  wire [5:0]  fill_read_set,
  output wire        fill_read_grant,

  output wire        tag_read_enable,
  output wire [5:0]  tag_read_set,
  output wire        shadow_read_enable,
  output wire [4:0]  shadow_read_row,

  output reg         s1_valid,
  output reg         s1_probe,
  output reg         s1_write,
  output reg  [29:0] s1_tag,
  output reg  [5:0]  s1_set,
  output reg  [2:0]  s1_offset,
  output reg  [7:0]  s1_byte_en,
  output reg  [63:0] s1_wdata,
  output reg  [11:0] s1_id
);

  // replay_pending marks a blocked request in the replay register that waits to be issued again
  reg replay_pending;
  reg s1_replayed;

  reg        replay_write;
  reg [29:0] replay_tag;
  reg [5:0]  replay_set;
  reg [2:0]  replay_offset;
  reg [7:0]  replay_byte_en;
  reg [63:0] replay_wdata;
  reg [11:0] replay_id;

  // issue select
  wire demand_allowed = ~gap & ~response_hold;
  wire replay_issue = replay_pending & demand_allowed;
  wire new_issue = ~replay_pending & ~s1_replayed & demand_allowed & demand_valid;
  wire demand_slot = replay_issue | new_issue;
  wire probe_issue = probe_valid & ~replay_pending & ~demand_slot & ~fill_read_request;

  assign fill_read_grant = fill_read_request & ~demand_slot;

  // whatever was picked behind a blocked request stays where it was
  assign demand_take = new_issue & ~blocked;
  assign probe_take = probe_issue & ~blocked;

  // tag and shadow reads
  reg [5:0] read_set;

  always @(*) begin
    if (replay_issue) begin
      read_set = replay_set;
    end else if (new_issue) begin
      read_set = demand_set;
    end else if (fill_read_grant) begin
      read_set = fill_read_set;
    end else begin
      read_set = probe_set;
    end
  end

  assign tag_read_enable = demand_slot | fill_read_grant | probe_issue;
  assign tag_read_set = read_set;

  wire replay_even_load = replay_issue & ~replay_write & ~replay_set[0];
  wire new_even_load = new_issue & ~demand_write & ~demand_set[0];

  assign shadow_read_enable = replay_even_load | new_even_load;
  assign shadow_read_row = replay_issue ? replay_set[5:1] : demand_set[5:1];

  // the tag-stage register loads on every issue, and blocked only decides whether the entry counts
  wire stage_load = demand_slot | probe_issue;
  wire stage_clk;

  l1c_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_replayed <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      s1_valid <= replay_issue | ((new_issue | probe_issue) & ~blocked);
      s1_replayed <= replay_issue;
      replay_pending <= blocked | (replay_pending & ~replay_issue);
    end
  end

  always @(posedge stage_clk) begin
    s1_probe <= probe_issue;
    s1_write <= replay_issue ? replay_write : new_issue & demand_write;
    s1_tag <= replay_issue ? replay_tag : new_issue ? demand_tag : probe_tag;
    s1_set <= read_set;
    s1_offset <= replay_issue ? replay_offset : demand_offset;
    s1_byte_en <= replay_issue ? replay_byte_en : demand_byte_en;
    s1_wdata <= replay_issue ? replay_wdata : demand_wdata;
    s1_id <= replay_issue ? replay_id : demand_id;
  end

  // replay register, a copy of every demand request at the tag stage
  wire replay_clk;

  l1c_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      ((s1_valid & ~s1_probe) | reset),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always @(posedge replay_clk) begin
    replay_write <= s1_write;
    replay_tag <= s1_tag;
    replay_set <= s1_set;
    replay_offset <= s1_offset;
    replay_byte_en <= s1_byte_en;
    replay_wdata <= s1_wdata;
    replay_id <= s1_id;
  end

endmodule
