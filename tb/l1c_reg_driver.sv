`timescale 1ns/1ps

module l1c_reg_driver (
  output reg        req,
  output reg        write,
  output reg [7:0]  addr,
  output reg [31:0] wdata,
  input  wire       ack,
  input  wire [31:0] rdata
);

  import l1c_tb_pkg::*;

  localparam int ACK_LIMIT = 4;

  reg_op_t queue [$];
  reg_op_t done [int unsigned];
  bit      active;
  reg_op_t current;
  int      idle_percent = 0;
  int      trim_ack_limit = 400;

  initial begin
    req = 1'b0;
    write = 1'b0;
    addr = 8'd0;
    wdata = 32'd0;
    active = 1'b0;
  end

  function automatic void send(reg_op_t op);
    queue.push_back(op);
  endfunction

  function automatic bit busy();
    return active || queue.size() != 0;
  endfunction

  function automatic void flush();
    queue.delete();
    active = 1'b0;
  endfunction

  // A transfer keeps its fields until the edge that ends it, and the next one
  // may follow with req still high.
  function automatic void drive(longint clock_edge);
    if (active) begin
      return;
    end
    if (queue.size() != 0 && $urandom_range(99, 0) >= idle_percent) begin
      current = queue.pop_front();
      current.start_edge = -1;
      active = 1'b1;
      req = 1'b1;
      write = current.write;
      addr = current.addr;
      wdata = current.data;
    end else begin
      req = 1'b0;
      write = 1'($urandom);
      addr = 8'($urandom);
      wdata = $urandom;
    end
  endfunction

  // returns 1 when a transfer ends at this edge
  function automatic bit sample(longint clock_edge, bit checks_on, bit in_reset, output reg_op_t finished);
    bit ends;
    ends = 1'b0;
    if (checks_on && $isunknown(ack)) begin
      fail($sformatf("reg_ack is unknown at edge %0d", clock_edge));
      return 1'b0;
    end
    // a core reset cancels the transfer in progress
    if (in_reset) begin
      if (active) begin
        current.end_edge = -1;
        done[current.serial] = current;
        active = 1'b0;
      end
      return 1'b0;
    end
    if (ack === 1'b1) begin
      if (!active || current.start_edge < 0) begin
        fail($sformatf("reg_ack at edge %0d with no transfer in progress", clock_edge));
      end else begin
        ends = 1'b1;
        current.end_edge = clock_edge;
        current.rdata = rdata;
        if ($isunknown(rdata)) begin
          fail($sformatf("reg_rdata unknown at edge %0d, register %h", clock_edge, current.addr));
        end
        if (current.write && rdata !== 32'd0) begin
          fail($sformatf("reg_rdata is %h for a write of register %h", rdata, current.addr));
        end
        if (current.addr != 8'h11 || !current.write) begin
          if (clock_edge - current.start_edge > ACK_LIMIT) begin
            fail($sformatf("register %h %s acknowledged after %0d cycles (limit %0d)", current.addr,
                           current.write ? "write" : "read", clock_edge - current.start_edge, ACK_LIMIT));
          end
        end
        finished = current;
        done[current.serial] = current;
        active = 1'b0;
      end
    end else if (active && current.start_edge < 0 && req) begin
      current.start_edge = clock_edge;
    end else if (active && clock_edge - current.start_edge > trim_ack_limit) begin
      fail($sformatf("register %h transfer not acknowledged after %0d cycles", current.addr, trim_ack_limit));
      active = 1'b0;
    end
    return ends;
  endfunction

endmodule
