module l1c_crossbar_column (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [495:0] head_request,
  input  wire [29:0]  probe_tag,
  input  wire [5:0]   probe_set,
  input  wire [7:0]   grant,
  input  wire [1:0]   probe_here,
  input  wire [1:0]   gap_slot,
  output wire [1:0]   req_valid,
  output wire [1:0]   req_prefetch,
  output wire [1:0]   req_write,
  output wire [59:0]  req_tag,
  output wire [11:0]  req_set,
  output wire [5:0]   req_offset,
  output wire [15:0]  req_byte_en,
  output wire [127:0] req_wdata,
  output wire [23:0]  req_id,
  output wire [1:0]   req_gap
);

  // a probe is a read of offset zero with no data
  wire [123:0] probe_request = {1'b0, probe_tag, probe_set, 3'b000, 8'h00, 64'h0, 12'h000};

  // the near bank of the column is row 0, the far one row 1
  genvar row;
  generate
    for (row = 0; row < 2; row = row + 1) begin : g_row
      reg          valid;
      reg          prefetch;
      reg          gap;
      reg  [123:0] request;
      reg  [123:0] selected;
      wire [3:0]   row_grant = grant[4*row+3:4*row];
      wire         load = (|row_grant) | probe_here[row];
      wire         request_clk;
      integer      source;

      always @(*) begin
        selected = probe_here[row] ? probe_request : 124'd0;
        for (source = 0; source < 4; source = source + 1) begin
          if (row_grant[source]) begin
            selected = selected | head_request[124*source+123 -: 124];
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
          prefetch <= 1'b0;
          gap <= 1'b0;
        end else begin
          valid <= load;
          prefetch <= probe_here[row];
          gap <= gap_slot[row];
        end
      end

      l1c_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
      );

      always @(posedge request_clk) begin
        request <= selected;
      end

      assign req_valid[row] = valid;
      assign req_prefetch[row] = prefetch;
      assign req_gap[row] = gap;
      assign req_write[row] = request[123];
      assign req_tag[30*row+29:30*row] = request[122:93];
      assign req_set[6*row+5:6*row] = request[92:87];
      assign req_offset[3*row+2:3*row] = request[86:84];
      assign req_byte_en[8*row+7:8*row] = request[83:76];
      assign req_wdata[64*row+63:64*row] = request[75:12];
      assign req_id[12*row+11:12*row] = request[11:0];
    end
  endgenerate

endmodule
