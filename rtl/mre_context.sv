module mre_context (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [12:0][1:0] stage_kind,
  input  logic             phase,
  input  logic             key_hit,
  input  logic [9:0]       key_stream,
  input  logic [7:0]       init_row,
  input  logic [2:0]       cmd_table,
  input  logic             cmd_write,
  input  logic             cmd_keep,
  input  logic [9:0]       cmd_index,
  input  logic [127:0]     table_wdata,
  input  logic             latch,
  input  logic [15:0]      latch_port,
  input  logic [15:0]      header_sequence,
  input  logic [31:0]      header_timestamp,
  input  logic [31:0]      header_arrival,
  output logic             slot_hit,
  output logic [9:0]       stream_late,
  output logic [9:0]       stream_final,
  output logic             hit_late,
  output logic [31:0]      own_ssrc,
  output logic             own_enabled,
  output logic             own_ipv6,
  output logic             own_latch_allowed,
  output logic [3:0]       own_relay_index,
  output logic [15:0]      own_relay_port,
  output logic [7:0]       remote_pointer,
  output logic [7:0]       peer_pointer,
  output logic [15:0]      own_remote_port,
  output logic [15:0]      own_peer_port,
  output logic             own_latched,
  output logic [127:0]     read_row,
  output logic             stat_valid,
  output logic [1:0]       stat_kind,
  output logic [9:0]       stat_stream,
  output logic [15:0]      stat_seq,
  output logic [31:0]      stat_timestamp,
  output logic             sample_valid,
  output logic [2:0]       sample_code,
  output logic [31:0]      sample_arrival
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;

  // remote port [47:32], peer port [63:48] and latched [104] change with a latch
  localparam logic [127:0] LATCH_MASK = {23'b0, 1'b1, 40'b0, 32'hFFFF_FFFF, 32'b0};

  // rows are kept by side: side 0 is stream bit 9 clear, side 1 is set, so
  // a stream and its peer are the two sides of one pair (stream bits 8:0)
  logic [3:0]            bank_ce;
  logic [3:0]            bank_we;
  logic [3:0][7:0]       bank_addr;
  logic [3:0][127:0]     bank_rdata;
  logic                  read_active;
  logic [7:0]            read_addr;
  logic                  read_pair_bit;
  logic                  slot_read;
  logic                  header4;
  logic                  command4;
  logic [9:0]            slot_stream;
  logic [1:0][127:0]     side_macro;
  logic [1:0][127:0]     side_bypass;
  logic [1:0][127:0]     side_new;
  logic [127:0]          own_new;
  logic                  record_match_early;
  logic                  record_match_late;
  logic                  command_match;
  logic [1:0][127:0]     row_q;
  logic [1:0][32:0]      latched_d;
  logic [1:0][32:0]      latched_q;
  logic [1:0][127:0]     side_current;
  logic                  row_clk;
  logic                  latched_clk;
  logic                  record_clk;
  logic [8:0]            record_pair;
  logic [1:0]            record_we;
  logic                  record_all;
  logic [1:0][127:0]     record_row;
  logic [1:0][127:0]     record_row_d;
  logic [1:0]            record_we_d;
  logic                  own_side_late;
  logic                  header7;
  logic                  command_write7;
  logic                  init7;
  logic                  paired_late;

  // read pins, set up in cycle 4 for the read at edge 5
  assign header4 = stage_kind[4] == KIND_HEADER;
  assign command4 = stage_kind[4] == KIND_COMMAND && cmd_table == 3'd2;
  assign read_active = (header4 & key_hit) | command4;
  assign read_addr = header4 ? key_stream[7:0] : cmd_index[7:0];
  assign read_pair_bit = header4 ? key_stream[8] : cmd_index[8];

  // write pins in the second cycle of a slot, from the record of edge 8
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (phase) begin
        bank_ce[b] = record_we[b / 2] & (record_all | record_pair[8] == b[0]);
        bank_we[b] = bank_ce[b];
        bank_addr[b] = record_pair[7:0];
      end else begin
        bank_ce[b] = read_active & read_pair_bit == b[0];
        bank_we[b] = 1'b0;
        bank_addr[b] = read_addr;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mre_sram_256x128 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (record_row[b / 2]),
      .rdata   (bank_rdata[b])
    );
  end

  // slot index at edge 5
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_read <= 1'b0;
      slot_hit <= 1'b0;
    end else if (stage_kind[4] != KIND_IDLE) begin
      slot_read <= read_active;
      slot_hit <= header4 & key_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_kind[4] != KIND_IDLE) begin
      if (header4) begin
        slot_stream <= key_stream;
      end else if (stage_kind[4] == KIND_INIT) begin
        slot_stream <= {2'b0, init_row};
      end else begin
        slot_stream <= cmd_index;
      end
    end
  end

  // bypass of the record from two slots back and of a command write one slot back
  assign record_match_early = record_pair == slot_stream[8:0];
  assign command_match = stage_kind[7] == KIND_COMMAND && cmd_table == 3'd2 && cmd_write &&
                         cmd_index[8:0] == slot_stream[8:0];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      side_macro[side] = slot_stream[8] ? bank_rdata[2 * side + 1] : bank_rdata[2 * side];
      side_bypass[side] = (record_match_early && record_we[side]) ? record_row[side] : side_macro[side];
      if (command_match && cmd_index[9] == side[0]) begin
        side_new[side] = (side_bypass[side] & LATCH_MASK) | (table_wdata & ~LATCH_MASK);
      end else begin
        side_new[side] = side_bypass[side];
      end
    end
  end

  assign own_new = side_new[slot_stream[9]];

  // rows at edge 6
  mre_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((stage_kind[5] != KIND_IDLE && slot_read) || reset),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= side_new;
    remote_pointer <= own_new[87:80];
  end

  // own fields for the validator and the rewriter
  assign own_ssrc = row_q[slot_stream[9]][31:0];
  assign own_relay_port = row_q[slot_stream[9]][79:64];
  assign own_relay_index = row_q[slot_stream[9]][99:96];
  assign own_enabled = row_q[slot_stream[9]][103];
  assign own_ipv6 = row_q[slot_stream[9]][105];
  assign own_latch_allowed = row_q[slot_stream[9]][106];

  // statistics and media-clock slot at edge 6
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      stat_valid <= (stage_kind[5] == KIND_HEADER && slot_hit) ||
                    (stage_kind[5] == KIND_COMMAND && cmd_table == 3'd4) ||
                    stage_kind[5] == KIND_INIT;
      sample_valid <= stage_kind[5] == KIND_HEADER && slot_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_kind[5] != KIND_IDLE) begin
      if (stage_kind[5] == KIND_HEADER) begin
        stat_kind <= 2'd0;
      end else if (stage_kind[5] == KIND_INIT) begin
        stat_kind <= 2'd3;
      end else begin
        stat_kind <= cmd_write ? 2'd2 : 2'd1;
      end
      stat_stream <= slot_stream;
      stat_seq <= header_sequence;
      stat_timestamp <= header_timestamp;
      sample_code <= own_new[102:100];
      sample_arrival <= header_arrival;
    end
  end

  // latched fields after the record from one slot back
  assign record_match_late = record_pair == slot_stream[8:0];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      if (record_match_late && record_we[side]) begin
        latched_d[side] = {record_row[side][104], record_row[side][63:32]};
      end else begin
        latched_d[side] = {row_q[side][104], row_q[side][63:32]};
      end
    end
  end

  mre_clock_gate u_latched_gate (
    .clk         (clk),
    .enable      ((stage_kind[6] != KIND_IDLE && slot_read) || reset),
    .test_enable (scan_en),
    .gclk        (latched_clk)
  );

  always_ff @(posedge latched_clk) begin
    latched_q <= latched_d;
  end

  always_ff @(posedge clk) begin
    if (stage_kind[6] != KIND_IDLE) begin
      stream_late <= slot_stream;
      hit_late <= slot_hit;
    end
    if (stage_kind[8] != KIND_IDLE) begin
      stream_final <= stream_late;
    end
  end

  // rows as they stand in cycle 7
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      side_current[side] = row_q[side];
      side_current[side][104] = latched_q[side][32];
      side_current[side][63:32] = latched_q[side][31:0];
    end
  end

  assign own_side_late = stream_late[9];
  assign own_remote_port = latched_q[own_side_late][15:0];
  assign own_peer_port = latched_q[own_side_late][31:16];
  assign own_latched = latched_q[own_side_late][32];
  assign peer_pointer = row_q[own_side_late][95:88];
  assign paired_late = row_q[own_side_late][107];
  assign read_row = side_current[own_side_late];

  // write record at edge 8, written to the banks at edge 10
  assign header7 = stage_kind[7] == KIND_HEADER;
  assign command_write7 = stage_kind[7] == KIND_COMMAND && cmd_table == 3'd2 && cmd_write;
  assign init7 = stage_kind[7] == KIND_INIT;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      record_row_d[side] = side_current[side];
      if (init7) begin
        record_row_d[side] = '0;
      end else if (command_write7 && stream_late[9] == side[0]) begin
        if (cmd_keep) begin
          record_row_d[side] = (side_current[side] & LATCH_MASK) | (table_wdata & ~LATCH_MASK);
        end else begin
          record_row_d[side] = table_wdata;
        end
      end else if (own_side_late == side[0]) begin
        record_row_d[side][47:32] = latch_port;
        record_row_d[side][104] = 1'b1;
      end else begin
        record_row_d[side][63:48] = latch_port;
      end
      record_we_d[side] = init7 || (command_write7 && stream_late[9] == side[0]) ||
                          (latch && header7 && (own_side_late == side[0] || paired_late));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_we <= 2'b00;
      record_all <= 1'b0;
    end else if (phase) begin
      record_we <= record_we_d;
      record_all <= init7;
    end
  end

  mre_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((phase && (header7 || command_write7 || init7)) || reset),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_pair <= stream_late[8:0];
    record_row <= record_row_d;
  end

endmodule
