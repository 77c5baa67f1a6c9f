module l1c_ref_model;

  import l1c_tb_pkg::*;

  // memory image: L2 content at the last core reset, then every accepted store
  bit [63:0]   base [bit [41:0]];
  store_record history [bit [41:0]][$];
  store_record by_serial [int unsigned];

  // register fields
  bit          pf_enable;
  bit          pf_throttle;
  int          pf_degree;
  bit          pf_insert_lru;
  int          pf_interval;
  int          up_threshold;
  int          pollution_threshold;
  bit [7:0]    trim;

  // throttle
  int unsigned access_count;
  int unsigned interval_length;
  int unsigned intervals;
  int          internal_degree;
  bit          internal_lru;
  bit          internal_known;
  int          ends_since_check;
  longint      last_end_edge;
  int          end_up_threshold;
  int          end_pollution_threshold;
  bit          exact_valid;
  int          exact_used;
  int          exact_unused;
  int          exact_pollution;
  bit          ended_exact_valid;
  int          ended_used;
  int          ended_unused;
  int          ended_pollution;

  initial begin
    core_reset();
  end

  function automatic void core_reset();
    history.delete();
    by_serial.delete();
    pf_enable = 1'b1;
    pf_throttle = 1'b1;
    pf_degree = 2;
    pf_insert_lru = 1'b0;
    pf_interval = 4096;
    up_threshold = 16;
    pollution_threshold = 16;
    trim = 8'h80;
    access_count = 0;
    interval_length = 4096;
    intervals = 0;
    internal_degree = 2;
    internal_lru = 1'b0;
    internal_known = 1'b1;
    ends_since_check = 0;
    last_end_edge = -1;
    exact_valid = 1'b0;

    // the counts read zero until the first interval ends
    ended_exact_valid = 1'b1;
    ended_used = 0;
    ended_unused = 0;
    ended_pollution = 0;
  endfunction

  function automatic bit [63:0] base_word(bit [41:0] addr);
    if (base.exists(addr)) begin
      return base[addr];
    end
    return initial_word(addr);
  endfunction

  function automatic void store_accepted(int unsigned serial, int port, bit [41:0] addr, bit [7:0] byte_en,
                                         bit [63:0] wdata, longint clock_edge);
    store_record record = new();
    record.serial = serial;
    record.port = port;
    record.value = wdata;
    record.byte_en = byte_en;
    record.accept_edge = clock_edge;
    record.known_edge = NEVER;
    for (int i = 0; i < 8; i++) begin
      record.superseded_edge[i] = NEVER;
    end
    history[addr].push_back(record);
    by_serial[serial] = record;
  endfunction

  function automatic void store_acknowledged(int unsigned serial, longint clock_edge);
    if (by_serial.exists(serial)) begin
      if (clock_edge < by_serial[serial].known_edge) begin
        by_serial[serial].known_edge = clock_edge;
      end
      by_serial.delete(serial);
    end
  endfunction

  // ordering rules: one port to one bank in acceptance order, and a store
  // known to be performed (acknowledged or seen by a load) before an access
  // is accepted is ordered before it
  function automatic bit store_before_load(store_record record, int port, longint accept_edge);
    return (record.port == port && record.accept_edge < accept_edge) || record.known_edge <= accept_edge;
  endfunction

  function automatic bit store_after_load(store_record record, int port, longint accept_edge, longint response_edge);
    return (record.port == port && record.accept_edge > accept_edge) || record.accept_edge >= response_edge;
  endfunction

  function automatic bit store_before_store(store_record first, store_record second);
    return (first.port == second.port && first.accept_edge < second.accept_edge)
           || first.known_edge <= second.accept_edge;
  endfunction

  // Every byte of the returned chunk must be the value of a store that can be
  // the last one performed before the load, or the base value when no store
  // is known to come before it. A byte that only one store explains orders
  // that store before every later access.
  function automatic string check_load(int port, bit [41:0] addr, longint accept_edge, longint response_edge,
                                       bit [127:0] data);
    for (int half = 0; half < 2; half++) begin
      bit [41:0]   word;
      bit [63:0]   start;
      store_record list [$];
      word = {addr[41:1], half[0]};
      start = base_word(word);
      list.delete();
      if (history.exists(word)) begin
        list = history[word];
      end
      for (int i = 0; i < 8; i++) begin
        bit [7:0]    seen;
        bit          any_before;
        bit          base_allowed;
        bit          dominated;
        int          match_count;
        store_record matched;
        store_record candidates [$];
        string       allowed;
        seen = data[64*half + 8*i +: 8];
        any_before = 1'b0;
        match_count = 0;
        matched = null;
        candidates.delete();
        foreach (list[k]) begin
          if (list[k].byte_en[i] && store_before_load(list[k], port, accept_edge)) begin
            any_before = 1'b1;
          end
        end
        foreach (list[k]) begin
          if (!list[k].byte_en[i] || store_after_load(list[k], port, accept_edge, response_edge)
              || list[k].superseded_edge[i] <= accept_edge) begin
            continue;
          end
          dominated = 1'b0;
          foreach (list[j]) begin
            if (j != k && list[j].byte_en[i] && store_before_load(list[j], port, accept_edge)
                && store_before_store(list[k], list[j])) begin
              dominated = 1'b1;
            end
          end
          if (!dominated) begin
            candidates.push_back(list[k]);
          end
        end
        base_allowed = !any_before;
        foreach (candidates[k]) begin
          if (candidates[k].value[8*i +: 8] == seen) begin
            match_count++;
            matched = candidates[k];
          end
        end
        if (match_count == 0 && !(base_allowed && start[8*i +: 8] == seen)) begin
          allowed = base_allowed ? $sformatf("%02h", start[8*i +: 8]) : "";
          foreach (candidates[k]) begin
            allowed = {allowed, $sformatf(" %02h", candidates[k].value[8*i +: 8])};
          end
          return $sformatf("word %h byte %0d is %02h, allowed {%s}", word, i, seen, allowed);
        end
        if (match_count == 1 && !(base_allowed && start[8*i +: 8] == seen)) begin
          if (response_edge < matched.known_edge) begin
            matched.known_edge = response_edge;
          end
          foreach (list[j]) begin
            if (list[j] != matched && list[j].byte_en[i] && store_before_load(list[j], port, accept_edge)
                && response_edge < list[j].superseded_edge[i]) begin
              list[j].superseded_edge[i] = response_edge;
            end
          end
        end
      end
    end
    return "";
  endfunction

  // expected chunk when every store to it is ordered; used to print misses
  function automatic bit [127:0] ordered_chunk(bit [41:0] addr);
    bit [127:0] chunk;
    for (int half = 0; half < 2; half++) begin
      bit [41:0] word;
      bit [63:0] value;
      word = {addr[41:1], half[0]};
      value = base_word(word);
      if (history.exists(word)) begin
        foreach (history[word][k]) begin
          for (int i = 0; i < 8; i++) begin
            if (history[word][k].byte_en[i]) begin
              value[8*i +: 8] = history[word][k].value[8*i +: 8];
            end
          end
        end
      end
      chunk[64*half +: 64] = value;
    end
    return chunk;
  endfunction

  // register map
  function automatic void register_written(bit [7:0] addr, bit [31:0] data);
    int value;
    case (addr)
      8'h01: begin
        pf_enable = data[0];
        pf_throttle = data[1];
        pf_degree = (data[4:2] > 3'd4) ? 4 : int'(data[4:2]);
        pf_insert_lru = data[5];
      end
      8'h02: begin
        value = int'(data[14:0]);
        pf_interval = (value < 1024) ? 1024 : (value > 16384) ? 16384 : value;
      end
      8'h03: up_threshold = int'(data[15:0]);
      8'h04: pollution_threshold = int'(data[15:0]);
      8'h11: trim = data[7:0];
      default: ;
    endcase
  endfunction

  function automatic bit [31:0] pf_status();
    if (pf_throttle) begin
      return {28'd0, internal_lru, 3'(internal_degree)};
    end
    return {28'd0, pf_insert_lru, 3'(pf_degree)};
  endfunction

  // expected read value; known is low for fields that only the bench can judge
  function automatic bit [31:0] register_value(bit [7:0] addr, output bit known);
    known = 1'b1;
    case (addr)
      8'h00: return 32'h4C31_4331;
      8'h01: return {26'd0, pf_insert_lru, 3'(pf_degree), pf_throttle, pf_enable};
      8'h02: return 32'(pf_interval);
      8'h03: return 32'(up_threshold);
      8'h04: return 32'(pollution_threshold);
      8'h05: begin
        known = !pf_throttle || (internal_known && ends_since_check == 0);
        return pf_status();
      end
      8'h06: begin
        known = ended_exact_valid && ends_since_check == 0;
        return 32'(ended_used);
      end
      8'h07: begin
        known = ended_exact_valid && ends_since_check == 0;
        return 32'(ended_unused);
      end
      8'h08: begin
        known = ended_exact_valid && ends_since_check == 0;
        return 32'(ended_pollution);
      end
      8'h09: return 32'(intervals % 65536);
      8'h10, 8'h12: begin
        known = 1'b0;
        return 32'd0;
      end
      8'h11: return {24'd0, trim};
      default: return 32'd0;
    endcase
  endfunction

  // exact event counts that a test expects in the running interval
  function automatic void expect_events(int used, int unused, int pollution);
    exact_valid = 1'b1;
    exact_used = used;
    exact_unused = unused;
    exact_pollution = pollution;
  endfunction

  // demand accesses accepted at one edge; returns 1 when an interval ends there
  function automatic bit demand(int count, longint clock_edge);
    if (count == 0) begin
      return 1'b0;
    end
    access_count += count;
    if (access_count < interval_length) begin
      return 1'b0;
    end
    access_count = 0;
    interval_length = pf_interval;
    intervals++;
    ends_since_check++;
    last_end_edge = clock_edge;
    end_up_threshold = up_threshold;
    end_pollution_threshold = pollution_threshold;
    ended_exact_valid = exact_valid;
    ended_used = exact_used;
    ended_unused = exact_unused;
    ended_pollution = exact_pollution;
    exact_valid = 1'b0;
    return 1'b1;
  endfunction

  // the throttle rule at the end of an interval
  function automatic void throttle_rule(int degree, int used, int unused, int pollution, int up, int limit,
                                        output int next_degree, output bit next_lru);
    if (unused > used || pollution >= limit) begin
      next_degree = (degree > 0) ? degree - 1 : 0;
      next_lru = 1'b1;
    end else begin
      next_degree = (used >= up || degree == 0) ? ((degree < 4) ? degree + 1 : 4) : degree;
      next_lru = 1'b0;
    end
  endfunction

  // registers read back after an interval end, checked against the rule
  function automatic string throttle_check(bit [31:0] status, bit [31:0] used, bit [31:0] unused,
                                           bit [31:0] pollution, bit [31:0] completed);
    string message;
    int    next_degree;
    bit    next_lru;
    message = "";
    if (completed != 32'(intervals % 65536)) begin
      message = $sformatf("PF_INTERVALS is %0d, expected %0d", completed, intervals % 65536);
    end
    if (used[31:16] != 0 || unused[31:16] != 0 || pollution[31:16] != 0 || status[31:4] != 0) begin
      message = {message, " unused register bits are set"};
    end
    if (ends_since_check == 1 && ended_exact_valid) begin
      if (used != 32'(ended_used) || unused != 32'(ended_unused) || pollution != 32'(ended_pollution)) begin
        message = {message, $sformatf(" counts used %0d unused %0d pollution %0d, expected %0d %0d %0d",
                                      used, unused, pollution, ended_used, ended_unused, ended_pollution)};
      end
    end
    if (ends_since_check == 1 && internal_known) begin
      throttle_rule(internal_degree, int'(used), int'(unused), int'(pollution), end_up_threshold,
                    end_pollution_threshold, next_degree, next_lru);
      internal_degree = next_degree;
      internal_lru = next_lru;
    end else if (ends_since_check > 1) begin
      internal_known = 1'b0;
    end
    if (pf_throttle && !internal_known) begin
      internal_degree = int'(status[2:0]);
      internal_lru = status[3];
      internal_known = 1'b1;
    end
    if (status != pf_status()) begin
      message = {message, $sformatf(" PF_STATUS is %h, expected %h", status, pf_status())};
    end
    ends_since_check = 0;
    ended_exact_valid = 1'b0;
    return message;
  endfunction

endmodule
