module mre_stats (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stat_valid,
  input  logic [1:0]   stat_kind,
  input  logic [9:0]   stat_stream,
  input  logic [15:0]  stat_seq,
  input  logic [31:0]  stat_timestamp,
  input  logic [31:0]  arrival_rtp,
  input  logic [1:0]   stat_class,
  input  logic [255:0] cmd_wdata,
  output logic         seq_valid,
  output logic         seq_probation,
  output logic [255:0] stat_rdata
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;
  localparam logic [1:0] CLASS_DROP = 2'd1;
  localparam logic [1:0] CLASS_SEQUENCE = 2'd2;
  localparam logic [15:0] MAX_DROPOUT = 16'd3000;
  localparam logic [15:0] MAX_MISORDER = 16'd100;
  localparam logic [16:0] BAD_NONE = 17'h10001;

  typedef struct packed {
    logic [31:0] drops;
    logic [31:0] jitter;
    logic [31:0] last_timestamp;
    logic [31:0] last_transit;
    logic [31:0] received;
    logic [27:0] reserved;
    logic        seen;
    logic [1:0]  probation;
    logic [16:0] bad;
    logic [15:0] base;
    logic [15:0] cycles;
    logic [15:0] highest;
  } stat_row_t;

  logic        valid_7;
  logic        valid_8;
  logic        valid_9;
  logic        valid_10;
  logic        clock_7;
  logic        clock_8;
  logic        clock_9;
  logic        clock_10;

  logic        read_6;
  logic        match_one_back_6;
  logic        match_two_back_6;
  logic [1:0]  kind_7;
  logic [9:0]  stream_7;
  logic [15:0] seq_7;
  logic [31:0] timestamp_7;
  logic        match_one_back_7;
  logic        match_two_back_7;

  logic [3:0]   bank_enable;
  logic [7:0]   bank_address;
  logic [255:0] bank_rdata [4];
  stat_row_t    row_7;

  stat_row_t   row_8;
  logic [1:0]  kind_8;
  logic [9:0]  stream_8;
  logic [15:0] seq_8;
  logic [31:0] timestamp_8;
  logic        match_one_back_8;
  stat_row_t   current;
  logic [15:0] seq_delta;
  logic [31:0] jitter_decayed;

  logic        seq_next_9;
  logic        seq_in_order_9;
  logic        seq_in_window_9;
  logic        seq_wrapped_9;
  logic        seq_bad_9;
  logic [31:0] reference_9;
  logic [31:0] jitter_decayed_9;

  logic signed [31:0] delta;
  logic [31:0] jitter_rise;
  logic [31:0] jitter_fall;
  logic [31:0] transit;
  logic        first;
  logic        restart;
  logic        packet_valid;
  stat_row_t   updated;
  stat_row_t   result;
  logic        header_checked;
  logic        row_written;
  logic [3:0]  write_bank_9;

  stat_row_t   result_10;
  logic [9:0]  stream_10;
  logic        init_10;
  logic [3:0]  write_bank_10;
  logic [3:0]  write_bank_11;

  // slot valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
    end else begin
      valid_7 <= stat_valid;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
    end
  end

  // Registers behind these gates hold data only and have no reset, so the enables are not
  // forced on during reset. Each group is loaded once a slot and holds for both of its cycles.
  mre_clock_gate u_gate_7 (
    .clk        (clk),
    .enable     (stat_valid),
    .test_enable(scan_en),
    .gclk       (clock_7)
  );

  mre_clock_gate u_gate_8 (
    .clk        (clk),
    .enable     (valid_7),
    .test_enable(scan_en),
    .gclk       (clock_8)
  );

  mre_clock_gate u_gate_9 (
    .clk        (clk),
    .enable     (valid_8),
    .test_enable(scan_en),
    .gclk       (clock_9)
  );

  mre_clock_gate u_gate_10 (
    .clk        (clk),
    .enable     (valid_9),
    .test_enable(scan_en),
    .gclk       (clock_10)
  );

  // Updates of the two previous slots are not in the macro yet when this slot reads it. The
  // previous slot registers its result on this slot's edge 8, and the one before it writes on
  // edge 8, after this read. An initialization row clears its row in every bank.
  assign match_one_back_6 = valid_8 & (stream_8[7:0] == stat_stream[7:0])
                          & ((kind_8 == KIND_INIT) | (stream_8[9:8] == stat_stream[9:8]));
  assign match_two_back_6 = valid_10 & (stream_10[7:0] == stat_stream[7:0])
                          & (init_10 | (stream_10[9:8] == stat_stream[9:8]));

  always_ff @(posedge clock_7) begin
    kind_7 <= stat_kind;
    stream_7 <= stat_stream;
    seq_7 <= stat_seq;
    timestamp_7 <= stat_timestamp;
    match_one_back_7 <= match_one_back_6;
    match_two_back_7 <= match_two_back_6;
  end

  // statistics banks
  // Reads take the odd slot edges and writes the even ones, so the address pins alternate
  // between the read of one slot (its cycle 6) and the write of an earlier one (its cycle 11).
  assign read_6 = stat_valid & ((stat_kind == KIND_HEADER) | (stat_kind == KIND_READ));
  assign bank_address = (write_bank_11 != 4'b0000) ? stream_10[7:0] : stat_stream[7:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = ((read_6 & (stat_stream[9:8] == 2'(bank))) | write_bank_11[bank]) & ~scan_en;

    mre_sram_256x256 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (bank_enable[bank]),
      .we     (write_bank_11[bank]),
      .addr   (bank_address),
      .wdata  (result_10),
      .rdata  (bank_rdata[bank])
    );
  end

  // read data and older bypass
  assign row_7 = match_two_back_7 ? result_10 : bank_rdata[stream_7[9:8]];

  always_ff @(posedge clock_8) begin
    row_8 <= row_7;
    kind_8 <= kind_7;
    stream_8 <= stream_7;
    seq_8 <= seq_7;
    timestamp_8 <= timestamp_7;
    match_one_back_8 <= match_one_back_7;
  end

  // row as it stands, cycles 8 and 9
  assign current = match_one_back_8 ? result_10 : row_8;

  // sequence compare and jitter terms
  assign seq_delta = seq_8 - current.highest;

  // jitter - ((jitter + 8) >> 4) in one add, with bit 3 as the rounding carry. When jitter + 8
  // wraps past 2^32 the shifted term is 0 and jitter is kept.
  assign jitter_decayed = (&current.jitter[31:3]) ? current.jitter
                        : current.jitter + {4'hf, ~current.jitter[31:4]} + {31'd0, ~current.jitter[3]};

  always_ff @(posedge clock_9) begin
    seq_next_9 <= seq_delta == 16'd1;
    seq_in_order_9 <= seq_delta < MAX_DROPOUT;
    seq_in_window_9 <= seq_delta <= 16'd0 - MAX_MISORDER;
    seq_wrapped_9 <= seq_8 < current.highest;
    seq_bad_9 <= {1'b0, seq_8} == current.bad;
    reference_9 <= timestamp_8 + current.last_transit;
    jitter_decayed_9 <= jitter_decayed;
  end

  // transit and jitter
  // Both signs of the transit difference are summed in parallel and one is picked by the sign,
  // because arrival_rtp only arrives in this cycle.
  assign delta = arrival_rtp - reference_9;
  assign jitter_rise = jitter_decayed_9 + arrival_rtp - reference_9;
  assign jitter_fall = jitter_decayed_9 + reference_9 - arrival_rtp;
  assign transit = arrival_rtp - timestamp_8;

  // sequence check
  assign first = ~current.seen;
  assign restart = current.seen & (current.probation == 2'd0) & ~seq_in_order_9 & seq_in_window_9 & seq_bad_9;

  always_comb begin
    updated = current;
    updated.reserved = '0;
    updated.seen = 1'b1;
    updated.last_transit = transit;
    updated.last_timestamp = timestamp_8;
    packet_valid = 1'b1;

    if (first) begin
      updated.highest = seq_8;
      updated.base = seq_8;
      updated.bad = BAD_NONE;
      updated.cycles = '0;
      updated.received = '0;
      updated.probation = 2'd1;
      packet_valid = 1'b0;
    end else if (current.probation != 2'd0) begin
      updated.highest = seq_8;
      packet_valid = 1'b0;
      if (!seq_next_9) begin
        updated.probation = 2'd1;
      end else if (current.probation != 2'd1) begin
        updated.probation = current.probation - 2'd1;
      end else begin
        updated.base = seq_8;
        updated.bad = BAD_NONE;
        updated.cycles = '0;
        updated.received = 32'd1;
        updated.probation = 2'd0;
        packet_valid = 1'b1;
      end
    end else if (seq_in_order_9) begin
      updated.highest = seq_8;
      updated.cycles = current.cycles + 16'(seq_wrapped_9);
      updated.received = current.received + 32'd1;
    end else if (restart) begin
      updated.highest = seq_8;
      updated.base = seq_8;
      updated.bad = BAD_NONE;
      updated.cycles = '0;
      updated.received = 32'd1;
    end else if (seq_in_window_9) begin
      updated.bad = {1'b0, seq_8 + 16'd1};
      packet_valid = 1'b0;
    end else begin
      updated.received = current.received + 32'd1;
    end

    if (!first && !restart) begin
      updated.jitter = (delta < 0) ? jitter_fall : jitter_rise;
    end

    if (!packet_valid) begin
      updated.drops = current.drops + 32'd1;
    end
  end

  // slot result
  assign header_checked = (kind_8 == KIND_HEADER) & (stat_class == CLASS_SEQUENCE);

  always_comb begin
    result = current;
    row_written = 1'b1;
    case (kind_8)
      KIND_HEADER: begin
        if (stat_class == CLASS_SEQUENCE) begin
          result = updated;
        end else if (stat_class == CLASS_DROP) begin
          result.drops = current.drops + 32'd1;
          result.reserved = '0;
        end else begin
          row_written = 1'b0;
        end
      end
      KIND_READ: begin
        row_written = 1'b0;
      end
      KIND_WRITE: begin
        result = cmd_wdata;
      end
      default: begin
        result = '0;
      end
    endcase
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign write_bank_9[bank] = valid_9 & row_written & ((kind_8 == KIND_INIT) | (stream_8[9:8] == 2'(bank)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_valid <= 1'b0;
      seq_probation <= 1'b0;
      write_bank_10 <= 4'b0000;
      write_bank_11 <= 4'b0000;
    end else begin
      seq_valid <= valid_9 & header_checked & packet_valid;
      seq_probation <= valid_9 & header_checked & ~packet_valid & (first | (current.probation != 2'd0));
      write_bank_10 <= write_bank_9;
      write_bank_11 <= write_bank_10;
    end
  end

  always_ff @(posedge clock_10) begin
    result_10 <= result;
    stream_10 <= stream_8;
    init_10 <= kind_8 == KIND_INIT;
  end

  assign stat_rdata = result_10;

endmodule
