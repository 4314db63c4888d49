module mre_address_table (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [12:0][1:0] stage_kind,
  input  logic             slot_hit,
  input  logic             hit_late,
  input  logic [7:0]       remote_pointer,
  input  logic [7:0]       peer_pointer,
  input  logic [9:0]       stream_late,
  input  logic [2:0]       cmd_table,
  input  logic             cmd_write,
  input  logic [127:0]     table_wdata,
  input  logic [127:0]     probe_source,
  input  logic             probe_ipv6,
  output logic             address_match,
  output logic [127:0]     peer_address
);

  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;

  logic         remote_read;
  logic         peer_read;
  logic         command_access;
  logic         init_write;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] rdata;
  logic [127:0] source;
  logic         source_ipv6;
  logic         source_clk;
  logic         peer_clk;

  // remote address read at edge 7, peer address and table commands at edge 8
  assign remote_read = stage_kind[6] == KIND_HEADER && slot_hit;
  assign peer_read = stage_kind[7] == KIND_HEADER && hit_late;
  assign command_access = stage_kind[7] == KIND_COMMAND && cmd_table == 3'd3;
  assign init_write = stage_kind[7] == KIND_INIT;
  assign ce = remote_read | peer_read | command_access | init_write;
  assign we = init_write | (command_access & cmd_write);

  always_comb begin
    if (remote_read) begin
      addr = remote_pointer;
    end else if (peer_read) begin
      addr = peer_pointer;
    end else begin
      addr = stream_late[7:0];
    end
  end

  mre_sram_256x128 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (table_wdata),
    .rdata   (rdata)
  );

  // header source, held for the compare in cycle 7
  mre_clock_gate u_source_gate (
    .clk         (clk),
    .enable      ((stage_kind[5] == KIND_HEADER) | reset),
    .test_enable (scan_en),
    .gclk        (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source <= probe_source;
    source_ipv6 <= probe_ipv6;
  end

  // ipv4 compares only the low 32 bits
  assign address_match = rdata[31:0] == source[31:0] && (!source_ipv6 || rdata[127:32] == source[127:32]);

  // peer address, also the result of a table read
  mre_clock_gate u_peer_gate (
    .clk         (clk),
    .enable      ((stage_kind[8] == KIND_HEADER) | (stage_kind[8] == KIND_COMMAND) | reset),
    .test_enable (scan_en),
    .gclk        (peer_clk)
  );

  always_ff @(posedge peer_clk) begin
    peer_address <= rdata;
  end

endmodule
