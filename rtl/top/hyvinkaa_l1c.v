module hyvinkaa_l1c (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          sensor_clk,
  input  wire          sensor_rst_n,
  input  wire [3:0]    lsu_req_valid,
  output wire [3:0]    lsu_req_ready,
  input  wire [3:0]    lsu_req_write,
  input  wire [167:0]  lsu_req_addr,
  input  wire [31:0]   lsu_req_byte_en,
  input  wire [255:0]  lsu_req_wdata,
  input  wire [47:0]   lsu_req_id,
  output wire [7:0]    lsu_rsp_valid,
  output wire [95:0]   lsu_rsp_id,
  output wire [1023:0] lsu_rsp_data,
  output wire          l2_miss_valid,
  input  wire          l2_miss_ready,
  output wire          l2_miss_write,
  output wire [41:0]   l2_miss_addr,
  output wire [7:0]    l2_miss_byte_en,
  output wire [63:0]   l2_miss_wdata,
  output wire [4:0]    l2_miss_id,
  input  wire          l2_fill_valid,
  output wire          l2_fill_ready,
  input  wire [4:0]    l2_fill_id,
  input  wire          l2_fill_beat,
  input  wire [255:0]  l2_fill_data,
  input  wire          reg_req,
  input  wire          reg_write,
  input  wire [7:0]    reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata,
  output wire [9:0]    sensor_temp_code,
  output wire          sensor_temp_valid,
  output wire          sensor_droop_alert,
  input  wire          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [40:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [40:0]   scan_out
);

  // core reset
  wire core_reset_n;

  l1c_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_reset_n)
  );

  // request ports
  wire         gap_decide;
  wire         ports_open;
  wire [3:0]   port_accept;
  wire [3:0]   head_valid;
  wire [3:0]   head_write;
  wire [167:0] head_addr;
  wire [31:0]  head_byte_en;
  wire [255:0] head_wdata;
  wire [47:0]  head_id;
  wire [31:0]  head_bank;
  wire [3:0]   head_pop;
  wire [3:0]   port_load;
  wire [155:0] port_line;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      l1c_req_port u_port (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .open         (ports_open),
        .withhold     (gap_decide),
        .lsu_valid    (lsu_req_valid[port]),
        .lsu_ready    (lsu_req_ready[port]),
        .lsu_write    (lsu_req_write[port]),
        .lsu_addr     (lsu_req_addr[42*port+41:42*port]),
        .lsu_byte_en  (lsu_req_byte_en[8*port+7:8*port]),
        .lsu_wdata    (lsu_req_wdata[64*port+63:64*port]),
        .lsu_id       (lsu_req_id[12*port+11:12*port]),
        .accept       (port_accept[port]),
        .head_valid   (head_valid[port]),
        .head_write   (head_write[port]),
        .head_addr    (head_addr[42*port+41:42*port]),
        .head_byte_en (head_byte_en[8*port+7:8*port]),
        .head_wdata   (head_wdata[64*port+63:64*port]),
        .head_id      (head_id[12*port+11:12*port]),
        .head_bank    (head_bank[8*port+7:8*port]),
        .head_pop     (head_pop[port]),
        .load_accepted (port_load[port]),
        .accepted_line (port_line[39*port+38:39*port])
      );
    end
  endgenerate

  // gaps
  wire       gap_slot_next;
  wire       hole_next;
  wire       limiter_gap_request;
  wire [7:0] gap_request;

  l1c_gap_control u_gap_control (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .bank_gap_request    (gap_request),
    .limiter_gap_request (limiter_gap_request),
    .gap_decide          (gap_decide),
    .gap_slot_next       (gap_slot_next),
    .hole_next           (hole_next)
  );

  // prefetcher and crossbar
  wire         pf_enable;
  wire [2:0]   degree_in_force;
  wire         probe_valid;
  wire [2:0]   probe_bank;
  wire [29:0]  probe_tag;
  wire [5:0]   probe_set;
  wire         probe_accept;

  l1c_prefetcher u_prefetcher (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .port_load    (port_load),
    .port_line    (port_line),
    .enable       (pf_enable),
    .degree       (degree_in_force),
    .probe_valid  (probe_valid),
    .probe_bank   (probe_bank),
    .probe_tag    (probe_tag),
    .probe_set    (probe_set),
    .probe_accept (probe_accept)
  );

  wire [7:0]   req_valid;
  wire [7:0]   req_prefetch;
  wire [7:0]   req_write;
  wire [239:0] req_tag;
  wire [47:0]  req_set;
  wire [23:0]  req_offset;
  wire [63:0]  req_byte_en;
  wire [511:0] req_wdata;
  wire [95:0]  req_id;
  wire [7:0]   req_gap;
  wire [7:0]   req_credit;
  wire [7:0]   demand_sent;

  l1c_crossbar u_crossbar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .gap_slot_next   (gap_slot_next),
    .head_valid      (head_valid),
    .head_write      (head_write),
    .head_addr       (head_addr),
    .head_byte_en    (head_byte_en),
    .head_wdata      (head_wdata),
    .head_id         (head_id),
    .head_bank       (head_bank),
    .head_pop        (head_pop),
    .probe_valid     (probe_valid),
    .probe_bank      (probe_bank),
    .probe_tag       (probe_tag),
    .probe_set       (probe_set),
    .probe_accept    (probe_accept),
    .bank_req_credit (req_credit),
    .req_valid       (req_valid),
    .req_prefetch    (req_prefetch),
    .req_write       (req_write),
    .req_tag         (req_tag),
    .req_set         (req_set),
    .req_offset      (req_offset),
    .req_byte_en     (req_byte_en),
    .req_wdata       (req_wdata),
    .req_id          (req_id),
    .req_gap         (req_gap),
    .demand_sent     (demand_sent),
    .open            (ports_open)
  );

  // return path
  wire [7:0]    rsp_valid;
  wire [7:0]    rsp_forward;
  wire [95:0]   rsp_id;
  wire [1023:0] rsp_data;
  wire [7:0]    rsp_stall;
  wire [7:0]    fwd_credit;
  wire [7:0]    take_hit;
  wire [7:0]    take_fwd;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      l1c_return_lane u_lane (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .bank_rsp_valid   (rsp_valid[lane]),
        .bank_rsp_forward (rsp_forward[lane]),
        .bank_rsp_id      (rsp_id[12*lane+11:12*lane]),
        .bank_rsp_data    (rsp_data[128*lane+127:128*lane]),
        .rsp_stall        (rsp_stall[lane]),
        .fwd_credit       (fwd_credit[lane]),
        .take_hit         (take_hit[lane]),
        .take_fwd         (take_fwd[lane]),
        .lsu_valid        (lsu_rsp_valid[lane]),
        .lsu_id           (lsu_rsp_id[12*lane+11:12*lane]),
        .lsu_data         (lsu_rsp_data[128*lane+127:128*lane])
      );
    end
  endgenerate

  l1c_response_limiter u_limiter (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .hole_next           (hole_next),
    .bank_rsp_valid      (rsp_valid),
    .bank_rsp_forward    (rsp_forward),
    .demand_sent         (demand_sent),
    .take_hit            (take_hit),
    .take_fwd            (take_fwd),
    .gap_wanted          (limiter_gap_request)
  );

  // L2 miss and fill
  wire [7:0]   l2_valid;
  wire [7:0]   l2_write;
  wire [239:0] l2_tag;
  wire [47:0]  l2_set;
  wire [23:0]  l2_offset;
  wire [63:0]  l2_byte_en;
  wire [511:0] l2_wdata;
  wire [15:0]  l2_mshr;
  wire [7:0]   l2_grant;

  wire [7:0]   stage_valid;
  wire [911:0] stage_entry;
  wire [7:0]   stage_take;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_miss
      l1c_miss_stage u_stage (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .bank_l2_valid   (l2_valid[bank]),
        .bank_l2_write   (l2_write[bank]),
        .bank_l2_tag     (l2_tag[30*bank+29:30*bank]),
        .bank_l2_set     (l2_set[6*bank+5:6*bank]),
        .bank_l2_offset  (l2_offset[3*bank+2:3*bank]),
        .bank_l2_byte_en (l2_byte_en[8*bank+7:8*bank]),
        .bank_l2_wdata   (l2_wdata[64*bank+63:64*bank]),
        .bank_l2_mshr    (l2_mshr[2*bank+1:2*bank]),
        .bank_l2_grant   (l2_grant[bank]),
        .take_next       (stage_take[bank]),
        .entry_valid     (stage_valid[bank]),
        .entry_taken     (stage_entry[114*bank+113:114*bank])
      );
    end
  endgenerate

  l1c_miss_router u_miss_router (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .stage_valid     (stage_valid),
    .stage_loading   (l2_grant),
    .stage_entry     (stage_entry),
    .take_next       (stage_take),
    .l2_miss_valid   (l2_miss_valid),
    .l2_miss_ready   (l2_miss_ready),
    .l2_miss_write   (l2_miss_write),
    .l2_miss_addr    (l2_miss_addr),
    .l2_miss_byte_en (l2_miss_byte_en),
    .l2_miss_wdata   (l2_miss_wdata),
    .l2_miss_id      (l2_miss_id)
  );

  wire [7:0]   fill_valid;
  wire [7:0]   fill_mshr;
  wire [3:0]   fill_beat;
  wire [1023:0] fill_data;
  wire [7:0]   fill_credit;

  l1c_fill_router u_fill_router (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_data     (l2_fill_data),
    .bank_fill_credit (fill_credit),
    .fill_valid       (fill_valid),
    .fill_mshr        (fill_mshr),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data)
  );

  // throttle and registers
  wire [7:0]  ev_used;
  wire [7:0]  ev_unused;
  wire [7:0]  ev_pollution;
  wire [14:0] interval_setting;
  wire [15:0] up_threshold;
  wire [15:0] pollution_threshold;
  wire [2:0]  throttle_degree;
  wire        throttle_insert_lru;
  wire [15:0] used_count;
  wire [15:0] unused_count;
  wire [15:0] pollution_count;
  wire [15:0] interval_count;
  wire        insert_lru;

  l1c_throttle u_throttle (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .port_accept         (port_accept),
    .bank_ev_used        (ev_used),
    .bank_ev_unused      (ev_unused),
    .bank_ev_pollution   (ev_pollution),
    .interval_setting    (interval_setting),
    .up_threshold        (up_threshold),
    .pollution_threshold (pollution_threshold),
    .degree              (throttle_degree),
    .insert_lru          (throttle_insert_lru),
    .used_count          (used_count),
    .unused_count        (unused_count),
    .pollution_count     (pollution_count),
    .interval_count      (interval_count)
  );

  wire       trim_write;
  wire [7:0] trim_wdata;
  wire       trim_done;
  wire [7:0] trim;
  wire       temp_taken;
  wire       droop;
  wire       sensor_reset;

  l1c_reg_block u_reg_block (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .throttle_degree     (throttle_degree),
    .throttle_insert_lru (throttle_insert_lru),
    .used_count          (used_count),
    .unused_count        (unused_count),
    .pollution_count     (pollution_count),
    .interval_count      (interval_count),
    .temp_code           (sensor_temp_code),
    .temp_taken          (temp_taken),
    .trim                (trim),
    .droop               (droop),
    .sensor_reset        (sensor_reset),
    .trim_write          (trim_write),
    .trim_wdata          (trim_wdata),
    .trim_done           (trim_done),
    .pf_enable           (pf_enable),
    .degree_in_force     (degree_in_force),
    .insert_in_force     (insert_lru),
    .interval_setting    (interval_setting),
    .up_threshold        (up_threshold),
    .pollution_threshold (pollution_threshold)
  );

  // sensor
  wire       sensor_reset_n;
  wire       core_link;
  wire       link_echo;
  wire       trim_request;
  wire [7:0] trim_hold;
  wire       trim_ack;
  wire       sample_request;
  wire [9:0] sample_hold;
  wire       sample_ack;
  wire [7:0] sensor_trim;
  wire [9:0] macro_temp_code;
  wire       macro_temp_valid;
  wire       macro_droop_alert;

  l1c_sensor_bridge u_sensor_bridge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sensor_reset_n (sensor_reset_n),
    .link_echo      (link_echo),
    .trim_ack       (trim_ack),
    .sample_request (sample_request),
    .sample_hold    (sample_hold),
    .droop_alert    (macro_droop_alert),
    .core_link      (core_link),
    .trim_request   (trim_request),
    .trim_hold      (trim_hold),
    .sample_ack     (sample_ack),
    .trim_write     (trim_write),
    .trim_wdata     (trim_wdata),
    .trim_done      (trim_done),
    .trim           (trim),
    .temp_code      (sensor_temp_code),
    .temp_valid     (sensor_temp_valid),
    .temp_taken     (temp_taken),
    .droop          (droop),
    .sensor_reset   (sensor_reset)
  );

  assign sensor_droop_alert = droop;

  l1c_sensor_domain u_sensor_domain (
    .sensor_clk     (sensor_clk),
    .sensor_rst_n   (sensor_rst_n),
    .sensor_reset_n (sensor_reset_n),
    .core_link      (core_link),
    .link_echo      (link_echo),
    .trim_request   (trim_request),
    .trim_hold      (trim_hold),
    .trim_ack       (trim_ack),
    .trim           (sensor_trim),
    .temp_code      (macro_temp_code),
    .temp_valid     (macro_temp_valid),
    .sample_request (sample_request),
    .sample_hold    (sample_hold),
    .sample_ack     (sample_ack)
  );

  thermal_droop_sensor u_sensor (
    .clk         (sensor_clk),
    .trim        (sensor_trim),
    .temp_code   (macro_temp_code),
    .temp_valid  (macro_temp_valid),
    .droop_alert (macro_droop_alert)
  );

  // banks

  l1c_bank u_bank0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .req_valid    (req_valid[0]),
    .req_prefetch (req_prefetch[0]),
    .req_write    (req_write[0]),
    .req_tag      (req_tag[29:0]),
    .req_set      (req_set[5:0]),
    .req_offset   (req_offset[2:0]),
    .req_byte_en  (req_byte_en[7:0]),
    .req_wdata    (req_wdata[63:0]),
    .req_id       (req_id[11:0]),
    .req_gap      (req_gap[0]),
    .req_credit   (req_credit[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_forward  (rsp_forward[0]),
    .rsp_id       (rsp_id[11:0]),
    .rsp_data     (rsp_data[127:0]),
    .rsp_stall    (rsp_stall[0]),
    .fwd_credit   (fwd_credit[0]),
    .gap_request  (gap_request[0]),
    .l2_valid     (l2_valid[0]),
    .l2_write     (l2_write[0]),
    .l2_tag       (l2_tag[29:0]),
    .l2_set       (l2_set[5:0]),
    .l2_offset    (l2_offset[2:0]),
    .l2_byte_en   (l2_byte_en[7:0]),
    .l2_wdata     (l2_wdata[63:0]),
    .l2_mshr      (l2_mshr[1:0]),
    .l2_grant     (l2_grant[0]),
    .fill_valid   (fill_valid[0]),
    .fill_mshr    (fill_mshr[1:0]),
    .fill_beat    (fill_beat[0]),
    .fill_data    (fill_data[255:0]),
    .fill_credit  (fill_credit[0]),
    .ev_used      (ev_used[0]),
    .ev_unused    (ev_unused[0]),
    .ev_pollution (ev_pollution[0]),
    .insert_lru   (insert_lru)
  );

  l1c_bank u_bank1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .req_valid    (req_valid[1]),
    .req_prefetch (req_prefetch[1]),
    .req_write    (req_write[1]),
    .req_tag      (req_tag[59:30]),
    .req_set      (req_set[11:6]),
    .req_offset   (req_offset[5:3]),
    .req_byte_en  (req_byte_en[15:8]),
    .req_wdata    (req_wdata[127:64]),
    .req_id       (req_id[23:12]),
    .req_gap      (req_gap[1]),
    .req_credit   (req_credit[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_forward  (rsp_forward[1]),
    .rsp_id       (rsp_id[23:12]),
    .rsp_data     (rsp_data[255:128]),
    .rsp_stall    (rsp_stall[1]),
    .fwd_credit   (fwd_credit[1]),
    .gap_request  (gap_request[1]),
    .l2_valid     (l2_valid[1]),
    .l2_write     (l2_write[1]),
    .l2_tag       (l2_tag[59:30]),
    .l2_set       (l2_set[11:6]),
    .l2_offset    (l2_offset[5:3]),
    .l2_byte_en   (l2_byte_en[15:8]),
    .l2_wdata     (l2_wdata[127:64]),
    .l2_mshr      (l2_mshr[3:2]),
    .l2_grant     (l2_grant[1]),
    .fill_valid   (fill_valid[1]),
    .fill_mshr    (fill_mshr[3:2]),
    .fill_beat    (fill_beat[1]),
    .fill_data    (fill_data[511:256]),
    .fill_credit  (fill_credit[1]),
    .ev_used      (ev_used[1]),
    .ev_unused    (ev_unused[1]),
    .ev_pollution (ev_pollution[1]),
    .insert_lru   (insert_lru)
  );

  l1c_bank u_bank2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .req_valid    (req_valid[2]),
    .req_prefetch (req_prefetch[2]),
    .req_write    (req_write[2]),
    .req_tag      (req_tag[89:60]),
    .req_set      (req_set[17:12]),
    .req_offset   (req_offset[8:6]),
    .req_byte_en  (req_byte_en[23:16]),
    .req_wdata    (req_wdata[191:128]),
    .req_id       (req_id[35:24]),
    .req_gap      (req_gap[2]),
    .req_credit   (req_credit[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_forward  (rsp_forward[2]),
    .rsp_id       (rsp_id[35:24]),
    .rsp_data     (rsp_data[383:256]),
    .rsp_stall    (rsp_stall[2]),
    .fwd_credit   (fwd_credit[2]),
    .gap_request  (gap_request[2]),
    .l2_valid     (l2_valid[2]),
    .l2_write     (l2_write[2]),
    .l2_tag       (l2_tag[89:60]),
    .l2_set       (l2_set[17:12]),
    .l2_offset    (l2_offset[8:6]),
    .l2_byte_en   (l2_byte_en[23:16]),
    .l2_wdata     (l2_wdata[191:128]),
    .l2_mshr      (l2_mshr[5:4]),
    .l2_grant     (l2_grant[2]),
    .fill_valid   (fill_valid[2]),
    .fill_mshr    (fill_mshr[5:4]),
    .fill_beat    (fill_beat[2]),
    .fill_data    (fill_data[767:512]),
    .fill_credit  (fill_credit[2]),
    .ev_used      (ev_used[2]),
    .ev_unused    (ev_unused[2]),
    .ev_pollution (ev_pollution[2]),
    .insert_lru   (insert_lru)
  );

  l1c_bank u_bank3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .req_valid    (req_valid[3]),
    .req_prefetch (req_prefetch[3]),
    .req_write    (req_write[3]),
    .req_tag      (req_tag[119:90]),
    .req_set      (req_set[23:18]),
    .req_offset   (req_offset[11:9]),
    .req_byte_en  (req_byte_en[31:24]),
    .req_wdata    (req_wdata[255:192]),
    .req_id       (req_id[47:36]),
    .req_gap      (req_gap[3]),
    .req_credit   (req_credit[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_forward  (rsp_forward[3]),
    .rsp_id       (rsp_id[47:36]),
    .rsp_data     (rsp_data[511:384]),
    .rsp_stall    (rsp_stall[3]),
    .fwd_credit   (fwd_credit[3]),
    .gap_request  (gap_request[3]),
    .l2_valid     (l2_valid[3]),
    .l2_write     (l2_write[3]),
    .l2_tag       (l2_tag[119:90]),
    .l2_set       (l2_set[23:18]),
    .l2_offset    (l2_offset[11:9]),
    .l2_byte_en   (l2_byte_en[31:24]),
    .l2_wdata     (l2_wdata[255:192]),
    .l2_mshr      (l2_mshr[7:6]),
    .l2_grant     (l2_grant[3]),
    .fill_valid   (fill_valid[3]),
    .fill_mshr    (fill_mshr[7:6]),
    .fill_beat    (fill_beat[3]),
    .fill_data    (fill_data[1023:768]),
    .fill_credit  (fill_credit[3]),
    .ev_used      (ev_used[3]),
    .ev_unused    (ev_unused[3]),
    .ev_pollution (ev_pollution[3]),
    .insert_lru   (insert_lru)
  );

  l1c_bank u_bank4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .req_valid    (req_valid[4]),
    .req_prefetch (req_prefetch[4]),
    .req_write    (req_write[4]),
    .req_tag      (req_tag[149:120]),
    .req_set      (req_set[29:24]),
    .req_offset   (req_offset[14:12]),
    .req_byte_en  (req_byte_en[39:32]),
    .req_wdata    (req_wdata[319:256]),
    .req_id       (req_id[59:48]),
    .req_gap      (req_gap[4]),
    .req_credit   (req_credit[4]),
    .rsp_valid    (rsp_valid[4]),
    .rsp_forward  (rsp_forward[4]),
    .rsp_id       (rsp_id[59:48]),
    .rsp_data     (rsp_data[639:512]),
    .rsp_stall    (rsp_stall[4]),
    .fwd_credit   (fwd_credit[4]),
    .gap_request  (gap_request[4]),
    .l2_valid     (l2_valid[4]),
    .l2_write     (l2_write[4]),
    .l2_tag       (l2_tag[149:120]),
    .l2_set       (l2_set[29:24]),
    .l2_offset    (l2_offset[14:12]),
    .l2_byte_en   (l2_byte_en[39:32]),
    .l2_wdata     (l2_wdata[319:256]),
    .l2_mshr      (l2_mshr[9:8]),
    .l2_grant     (l2_grant[4]),
    .fill_valid   (fill_valid[4]),
    .fill_mshr    (fill_mshr[1:0]),
    .fill_beat    (fill_beat[0]),
    .fill_data    (fill_data[255:0]),
    .fill_credit  (fill_credit[4]),
    .ev_used      (ev_used[4]),
    .ev_unused    (ev_unused[4]),
    .ev_pollution (ev_pollution[4]),
    .insert_lru   (insert_lru)
  );

  l1c_bank u_bank5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .req_valid    (req_valid[5]),
    .req_prefetch (req_prefetch[5]),
    .req_write    (req_write[5]),
    .req_tag      (req_tag[179:150]),
    .req_set      (req_set[35:30]),
    .req_offset   (req_offset[17:15]),
    .req_byte_en  (req_byte_en[47:40]),
    .req_wdata    (req_wdata[383:320]),
    .req_id       (req_id[71:60]),
    .req_gap      (req_gap[5]),
    .req_credit   (req_credit[5]),
    .rsp_valid    (rsp_valid[5]),
    .rsp_forward  (rsp_forward[5]),
    .rsp_id       (rsp_id[71:60]),
    .rsp_data     (rsp_data[767:640]),
    .rsp_stall    (rsp_stall[5]),
    .fwd_credit   (fwd_credit[5]),
    .gap_request  (gap_request[5]),
    .l2_valid     (l2_valid[5]),
    .l2_write     (l2_write[5]),
    .l2_tag       (l2_tag[179:150]),
    .l2_set       (l2_set[35:30]),
    .l2_offset    (l2_offset[17:15]),
    .l2_byte_en   (l2_byte_en[47:40]),
    .l2_wdata     (l2_wdata[383:320]),
    .l2_mshr      (l2_mshr[11:10]),
    .l2_grant     (l2_grant[5]),
    .fill_valid   (fill_valid[5]),
    .fill_mshr    (fill_mshr[3:2]),
    .fill_beat    (fill_beat[1]),
    .fill_data    (fill_data[511:256]),
    .fill_credit  (fill_credit[5]),
    .ev_used      (ev_used[5]),
    .ev_unused    (ev_unused[5]),
    .ev_pollution (ev_pollution[5]),
    .insert_lru   (insert_lru)
  );

  l1c_bank u_bank6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .req_valid    (req_valid[6]),
    .req_prefetch (req_prefetch[6]),
    .req_write    (req_write[6]),
    .req_tag      (req_tag[209:180]),
    .req_set      (req_set[41:36]),
    .req_offset   (req_offset[20:18]),
    .req_byte_en  (req_byte_en[55:48]),
    .req_wdata    (req_wdata[447:384]),
    .req_id       (req_id[83:72]),
    .req_gap      (req_gap[6]),
    .req_credit   (req_credit[6]),
    .rsp_valid    (rsp_valid[6]),
    .rsp_forward  (rsp_forward[6]),
    .rsp_id       (rsp_id[83:72]),
    .rsp_data     (rsp_data[895:768]),
    .rsp_stall    (rsp_stall[6]),
    .fwd_credit   (fwd_credit[6]),
    .gap_request  (gap_request[6]),
    .l2_valid     (l2_valid[6]),
    .l2_write     (l2_write[6]),
    .l2_tag       (l2_tag[209:180]),
    .l2_set       (l2_set[41:36]),
    .l2_offset    (l2_offset[20:18]),
    .l2_byte_en   (l2_byte_en[55:48]),
    .l2_wdata     (l2_wdata[447:384]),
    .l2_mshr      (l2_mshr[13:12]),
    .l2_grant     (l2_grant[6]),
    .fill_valid   (fill_valid[6]),
    .fill_mshr    (fill_mshr[5:4]),
    .fill_beat    (fill_beat[2]),
    .fill_data    (fill_data[767:512]),
    .fill_credit  (fill_credit[6]),
    .ev_used      (ev_used[6]),
    .ev_unused    (ev_unused[6]),
    .ev_pollution (ev_pollution[6]),
    .insert_lru   (insert_lru)
  );

  l1c_bank u_bank7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .req_valid    (req_valid[7]),
    .req_prefetch (req_prefetch[7]),
    .req_write    (req_write[7]),
    .req_tag      (req_tag[239:210]),
    .req_set      (req_set[47:42]),
    .req_offset   (req_offset[23:21]),
    .req_byte_en  (req_byte_en[63:56]),
    .req_wdata    (req_wdata[511:448]),
    .req_id       (req_id[95:84]),
    .req_gap      (req_gap[7]),
    .req_credit   (req_credit[7]),
    .rsp_valid    (rsp_valid[7]),
    .rsp_forward  (rsp_forward[7]),
    .rsp_id       (rsp_id[95:84]),
    .rsp_data     (rsp_data[1023:896]),
    .rsp_stall    (rsp_stall[7]),
    .fwd_credit   (fwd_credit[7]),
    .gap_request  (gap_request[7]),
    .l2_valid     (l2_valid[7]),
    .l2_write     (l2_write[7]),
    .l2_tag       (l2_tag[239:210]),
    .l2_set       (l2_set[47:42]),
    .l2_offset    (l2_offset[23:21]),
    .l2_byte_en   (l2_byte_en[63:56]),
    .l2_wdata     (l2_wdata[511:448]),
    .l2_mshr      (l2_mshr[15:14]),
    .l2_grant     (l2_grant[7]),
    .fill_valid   (fill_valid[7]),
    .fill_mshr    (fill_mshr[7:6]),
    .fill_beat    (fill_beat[3]),
    .fill_data    (fill_data[1023:768]),
    .fill_credit  (fill_credit[7]),
    .ev_used      (ev_used[7]),
    .ev_unused    (ev_unused[7]),
    .ev_pollution (ev_pollution[7]),
    .insert_lru   (insert_lru)
  );
  // chains of the top are stitched after synthesis
  assign scan_out[40:32] = 9'd0;

endmodule
