module l1c_l2_model (
  input  wire         rst_n,
  input  wire         miss_valid,
  output reg          miss_ready,
  input  wire         miss_write,
  input  wire [41:0]  miss_addr,
  input  wire [7:0]   miss_byte_en,
  input  wire [63:0]  miss_wdata,
  input  wire [4:0]   miss_id,
  output reg          fill_valid,
  input  wire         fill_ready,
  output reg  [4:0]   fill_id,
  output reg          fill_beat,
  output reg  [255:0] fill_data
);

  import l1c_tb_pkg::*;

  // settings, changed by the bench between phases
  int latency_min = 12;
  int latency_max = 24;
  int miss_ready_percent = 100;
  bit miss_block = 1'b0;
  int fill_idle_percent = 0;
  int beat_gap = 0;
  int beat_gap_percent = 0;
  bit reorder = 1'b0;
  bit hold_beat1 [bit [41:0]];

  // memory image in the order that L2 performs its transfers
  bit [63:0] mem [bit [41:0]];

  // line reads waiting for their fill, by miss identifier
  bit         busy [32];
  bit [41:0]  read_line [32];
  bit [511:0] read_data [32];
  longint     read_due [32];
  longint     read_serial [32];
  longint     serial_count;

  // fill on the channel
  bit     presenting;
  bit     in_fill;
  int     fill_slot;
  longint beat1_not_before;

  // records for the bench
  l2_read_t  read_log [$];
  l2_store_t store_log [$];
  longint    fill_done [bit [41:0]][$];
  longint    beat0_edge [bit [41:0]];
  l2_fill_t  fills [$];
  int        fill_record [32];
  int        stores_of_bank [8];
  int        reads_total;
  int        stores_total;
  int        fills_total;
  int        fill_ready_low_cycles;

  // miss channel state at the previous edge
  bit        held;
  bit        held_write;
  bit [41:0] held_addr;
  bit [7:0]  held_byte_en;
  bit [63:0] held_wdata;
  bit [4:0]  held_id;
  int        reset_recent;

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = 5'd0;
    fill_beat = 1'b0;
    fill_data = '0;
    presenting = 1'b0;
    in_fill = 1'b0;
    fill_slot = 0;
    beat1_not_before = 0;
    serial_count = 0;
    held = 1'b0;
    reset_recent = 4;
    reads_total = 0;
    stores_total = 0;
    fills_total = 0;
    fill_ready_low_cycles = 0;
    for (int i = 0; i < 32; i++) begin
      busy[i] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      stores_of_bank[b] = 0;
    end
  end

  function automatic bit [63:0] read_word(bit [41:0] addr);
    if (mem.exists(addr)) begin
      return mem[addr];
    end
    return initial_word(addr);
  endfunction

  function automatic bit idle();
    if (presenting || in_fill) begin
      return 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      if (busy[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int reads_of(bit [41:0] line, longint since);
    int count = 0;
    foreach (read_log[i]) begin
      if (read_log[i].line == line && read_log[i].clock_edge >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  // latest edge that took beat 1 of a fill of this line, inside (after, before)
  function automatic longint last_fill(bit [41:0] line, longint from_edge, longint until_edge);
    longint found = -1;
    if (fill_done.exists(line)) begin
      foreach (fill_done[line][i]) begin
        if (fill_done[line][i] > from_edge && fill_done[line][i] < until_edge) begin
          found = fill_done[line][i];
        end
      end
    end
    return found;
  endfunction

  function automatic void sample(longint clock_edge);
    bit [63:0] word;

    // a transfer that L2 did not take keeps valid and its fields
    if (held && rst_n && reset_recent == 0) begin
      if (miss_valid !== 1'b1) begin
        fail("l2 miss channel: valid fell before the transfer");
      end else if (miss_write !== held_write || miss_addr !== held_addr || miss_byte_en !== held_byte_en
                   || miss_wdata !== held_wdata || miss_id !== held_id) begin
        fail("l2 miss channel: fields changed before the transfer");
      end
    end

    if (miss_valid === 1'b1 && miss_ready) begin
      if (miss_write) begin
        if (miss_id[1:0] != 2'd0 || miss_id[4:2] != miss_addr[5:3]) begin
          fail($sformatf("l2 store to %h has identifier %h", miss_addr, miss_id));
        end
        word = read_word(miss_addr);
        for (int i = 0; i < 8; i++) begin
          if (miss_byte_en[i]) begin
            word[8*i +: 8] = miss_wdata[8*i +: 8];
          end
        end
        mem[miss_addr] = word;
        store_log.push_back('{addr: miss_addr, byte_en: miss_byte_en, wdata: miss_wdata, clock_edge: clock_edge});
        stores_of_bank[miss_addr[5:3]]++;
        stores_total++;
      end else begin
        if (miss_addr[2:0] != 3'd0 || miss_byte_en != 8'd0 || miss_wdata != 64'd0) begin
          fail($sformatf("l2 line read %h: offset, byte enables or data not zero", miss_addr));
        end
        if (miss_id[4:2] != miss_addr[5:3]) begin
          fail($sformatf("l2 line read %h has identifier %h of another bank", miss_addr, miss_id));
        end
        if (busy[miss_id]) begin
          fail($sformatf("l2 line read %h reuses identifier %h before its fill", miss_addr, miss_id));
        end
        if (rst_n) begin
          busy[miss_id] = 1'b1;
          read_line[miss_id] = miss_addr;
          for (int i = 0; i < 8; i++) begin
            read_data[miss_id][64*i +: 64] = read_word(miss_addr + 42'(i));
          end
          read_due[miss_id] = clock_edge + longint'($urandom_range(latency_max, latency_min));
          read_serial[miss_id] = serial_count;
          serial_count++;
          fill_record[miss_id] = fills.size();
          fills.push_back('{line: miss_addr, id: miss_id, read_edge: clock_edge, beat0_edge: -1, beat1_edge: -1});
        end
        read_log.push_back('{line: miss_addr, id: miss_id, clock_edge: clock_edge});
        reads_total++;
      end
    end

    held = (miss_valid === 1'b1) && !miss_ready;
    held_write = miss_write;
    held_addr = miss_addr;
    held_byte_en = miss_byte_en;
    held_wdata = miss_wdata;
    held_id = miss_id;
    if (!rst_n) begin
      reset_recent = 4;
    end else if (reset_recent > 0) begin
      reset_recent--;
    end

    if ($isunknown(fill_ready) && rst_n && reset_recent == 0) begin
      fail("l2_fill_ready is unknown");
    end
    if (presenting && fill_ready === 1'b1) begin
      presenting = 1'b0;
      if (!fill_beat) begin
        in_fill = 1'b1;
        beat0_edge[read_line[fill_slot]] = clock_edge;
        fills[fill_record[fill_slot]].beat0_edge = clock_edge;
        beat1_not_before = clock_edge + 1 + beat_gap;
        while ($urandom_range(99, 0) < beat_gap_percent && beat1_not_before < clock_edge + 12) begin
          beat1_not_before++;
        end
      end else begin
        in_fill = 1'b0;
        busy[fill_slot] = 1'b0;
        fill_done[read_line[fill_slot]].push_back(clock_edge);
        fills[fill_record[fill_slot]].beat1_edge = clock_edge;
        fills_total++;
      end
    end else if (presenting) begin
      fill_ready_low_cycles++;
    end
  endfunction

  function automatic void present(int slot, bit beat);
    fill_valid = 1'b1;
    fill_id = 5'(slot);
    fill_beat = beat;
    fill_data = read_data[slot][256*beat +: 256];
    presenting = 1'b1;
  endfunction

  // next_edge is the edge that samples what is driven now
  function automatic void drive(longint next_edge);
    int choice;
    int candidates [$];

    miss_ready = !miss_block && ($urandom_range(99, 0) < miss_ready_percent);

    // the reset rule: every line read taken before the reset is dropped
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        busy[i] = 1'b0;
      end
      presenting = 1'b0;
      in_fill = 1'b0;
    end

    if (presenting) begin
      return;
    end

    fill_valid = 1'b0;
    fill_id = 5'($urandom);
    fill_beat = 1'($urandom);
    fill_data = {8{$urandom}};
    if (!rst_n) begin
      return;
    end

    if (in_fill) begin
      if (next_edge >= beat1_not_before && !hold_beat1.exists(read_line[fill_slot])) begin
        present(fill_slot, 1'b1);
      end
      return;
    end

    if ($urandom_range(99, 0) < fill_idle_percent) begin
      return;
    end
    for (int i = 0; i < 32; i++) begin
      if (busy[i] && read_due[i] <= next_edge) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    choice = candidates[0];
    if (reorder) begin
      choice = candidates[$urandom_range(candidates.size() - 1, 0)];
    end else begin
      foreach (candidates[i]) begin
        if (read_serial[candidates[i]] < read_serial[choice]) begin
          choice = candidates[i];
        end
      end
    end
    fill_slot = choice;
    present(choice, 1'b0);
  endfunction

endmodule
