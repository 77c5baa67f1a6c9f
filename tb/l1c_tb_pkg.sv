`timescale 1ns/1ps

package l1c_tb_pkg;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef struct {
    int          port;
    bit          write;
    bit [41:0]   addr;
    bit [7:0]    byte_en;
    bit [63:0]   wdata;
    bit [11:0]   id;
    bit          expect_fixed;
    longint      not_before;
    longint      accept_edge;
    bit          blocking;
    int unsigned serial;

    // crossbar turn and bank state as the bench works them out
    longint      grant_edge;
    bit          shared_bank;
    bit          turn_unknown;
    bit          may_block;
  } request_t;

  typedef struct {
    bit [41:0] line;
    bit [4:0]  id;
    longint    read_edge;
    longint    beat0_edge;
    longint    beat1_edge;
  } l2_fill_t;

  typedef struct {
    bit          write;
    bit [7:0]    addr;
    bit [31:0]   data;
    int unsigned serial;
    longint      start_edge;
    longint      end_edge;
    bit [31:0]   rdata;
  } reg_op_t;

  typedef struct {
    bit [41:0] line;
    bit [4:0]  id;
    longint    clock_edge;
  } l2_read_t;

  typedef struct {
    bit [41:0] addr;
    bit [7:0]  byte_en;
    bit [63:0] wdata;
    longint    clock_edge;
  } l2_store_t;

  class store_record;
    int unsigned serial;
    int          port;
    bit [63:0]   value;
    bit [7:0]    byte_en;
    longint      accept_edge;
    longint      known_edge;
    longint      superseded_edge [8];
  endclass

  // register numbers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_PF_CTRL = 8'h01;
  localparam bit [7:0] REG_PF_INTERVAL = 8'h02;
  localparam bit [7:0] REG_PF_UP_THRESHOLD = 8'h03;
  localparam bit [7:0] REG_PF_POLLUTION_THRESHOLD = 8'h04;
  localparam bit [7:0] REG_PF_STATUS = 8'h05;
  localparam bit [7:0] REG_PF_USED = 8'h06;
  localparam bit [7:0] REG_PF_UNUSED = 8'h07;
  localparam bit [7:0] REG_PF_POLLUTION = 8'h08;
  localparam bit [7:0] REG_PF_INTERVALS = 8'h09;
  localparam bit [7:0] REG_SENSOR_TEMP = 8'h10;
  localparam bit [7:0] REG_SENSOR_TRIM = 8'h11;
  localparam bit [7:0] REG_SENSOR_STATUS = 8'h12;

  // PF_CTRL: enable, throttle, degree 2
  localparam bit [31:0] PF_OFF = 32'h0000_000A;
  localparam bit [31:0] PF_ON = 32'h0000_000B;

  // failures from every part of the bench
  int unsigned error_count = 0;
  int unsigned error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL at %0t: %s", $realtime, message);
    end
  endfunction

  // word address fields: tag, set, bank, chunk, word
  function automatic bit [41:0] word_address(int tag, int set, int bank, int chunk, int word);
    bit [41:0] addr;
    addr[41:12] = 30'(tag);
    addr[11:6] = 6'(set);
    addr[5:3] = 3'(bank);
    addr[2:1] = 2'(chunk);
    addr[0] = 1'(word);
    return addr;
  endfunction

  // line number inside a 4 KB page; the page is a tag and the upper three set bits
  function automatic bit [41:0] page_line(int tag, int set_group, int index);
    return word_address(tag, set_group * 8 + index / 8, index % 8, 0, 0);
  endfunction

  function automatic bit [41:0] line_of(bit [41:0] addr);
    return {addr[41:3], 3'b000};
  endfunction

  function automatic int bank_of(bit [41:0] addr);
    return int'(addr[5:3]);
  endfunction

  // L2 content of a word that no store has written
  function automatic bit [63:0] initial_word(bit [41:0] addr);
    bit [63:0] x;
    x = {22'd0, addr} + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

endpackage
