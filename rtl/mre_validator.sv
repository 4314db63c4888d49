module mre_validator (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [12:0][1:0] stage_kind,
  input  logic             parsed,
  input  logic             ipv6,
  input  logic             zero_checksum_v6,
  input  logic [15:0]      source_port,
  input  logic [15:0]      sequence_number,
  input  logic [31:0]      timestamp,
  input  logic [31:0]      ssrc,
  input  logic             relay_hit,
  input  logic             key_hit,
  input  logic [31:0]      own_ssrc,
  input  logic             own_enabled,
  input  logic             own_ipv6,
  input  logic             own_latch_allowed,
  input  logic [15:0]      own_remote_port,
  input  logic             own_latched,
  input  logic             address_match,
  input  logic             seq_valid,
  input  logic             seq_probation,
  input  logic [9:0]       stream_final,
  output logic             header_ipv6,
  output logic [15:0]      header_sequence,
  output logic [31:0]      header_timestamp,
  output logic             latch,
  output logic [15:0]      latch_port,
  output logic [1:0]       stat_class,
  output logic             forward,
  output logic [15:0]      verdict_word
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;

  localparam logic [3:0] NOT_PARSED = 4'd1;
  localparam logic [3:0] CAM_MISS = 4'd2;
  localparam logic [3:0] KEY_MISS = 4'd3;
  localparam logic [3:0] DISABLED = 4'd4;
  localparam logic [3:0] ZERO_CHECKSUM_V6 = 4'd5;
  localparam logic [3:0] SOURCE_MISMATCH = 4'd6;
  localparam logic [3:0] SOURCE_CHANGED = 4'd7;
  localparam logic [3:0] SSRC_MISMATCH = 4'd8;
  localparam logic [3:0] PROBATION = 4'd9;
  localparam logic [3:0] SEQUENCE_BAD = 4'd10;

  logic        early_clk;
  logic        middle_clk;
  logic        late_clk;
  logic        parsed_early;
  logic        relay_early;
  logic        ipv6_early;
  logic        zero_early;
  logic [15:0] port_early;
  logic [31:0] ssrc_early;
  logic [15:0] sequence_early;
  logic [31:0] timestamp_early;
  logic        parsed_middle;
  logic        relay_middle;
  logic        key_middle;
  logic        zero_middle;
  logic [31:0] ssrc_middle;
  logic [15:0] port_middle;
  logic        parsed_late;
  logic        relay_late;
  logic        key_late;
  logic        zero_late;
  logic        enabled_late;
  logic        allowed_late;
  logic        family_late;
  logic        ssrc_match_late;
  logic        port_ok;
  logic        source_match;
  logic        latched_final;
  logic [3:0]  pre_reason_d;
  logic [3:0]  pre_reason;
  logic [3:0]  reason;
  logic [1:0]  verdict;

  // header fields carried one slot at a time
  mre_clock_gate u_early_gate (
    .clk         (clk),
    .enable      ((stage_kind[2] == KIND_HEADER) | reset),
    .test_enable (scan_en),
    .gclk        (early_clk)
  );

  always_ff @(posedge early_clk) begin
    parsed_early <= parsed;
    relay_early <= relay_hit;
    ipv6_early <= ipv6;
    zero_early <= zero_checksum_v6;
    port_early <= source_port;
    ssrc_early <= ssrc;
    sequence_early <= sequence_number;
    timestamp_early <= timestamp;
  end

  mre_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      ((stage_kind[4] == KIND_HEADER) | reset),
    .test_enable (scan_en),
    .gclk        (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    parsed_middle <= parsed_early;
    relay_middle <= relay_early;
    key_middle <= key_hit;
    header_ipv6 <= ipv6_early;
    zero_middle <= zero_early;
    port_middle <= port_early;
    ssrc_middle <= ssrc_early;
    header_sequence <= sequence_early;
    header_timestamp <= timestamp_early;
  end

  // ssrc and family compared on the context row
  mre_clock_gate u_late_gate (
    .clk         (clk),
    .enable      ((stage_kind[6] == KIND_HEADER) | reset),
    .test_enable (scan_en),
    .gclk        (late_clk)
  );

  always_ff @(posedge late_clk) begin
    parsed_late <= parsed_middle;
    relay_late <= relay_middle;
    key_late <= key_middle;
    zero_late <= zero_middle;
    enabled_late <= own_enabled;
    allowed_late <= own_latch_allowed;
    family_late <= own_ipv6 == header_ipv6;
    ssrc_match_late <= own_ssrc == ssrc_middle;
    latch_port <= port_middle;
  end

  // latch and source match in cycle 7
  assign latch = key_late & enabled_late & allowed_late & ~own_latched & family_late & address_match & ssrc_match_late;
  assign port_ok = latch_port == own_remote_port || (allowed_late && !own_latched);

  always_ff @(posedge clk) begin
    if (stage_kind[7] == KIND_HEADER) begin
      source_match <= family_late & address_match & port_ok;
      latched_final <= own_latched;
    end
  end

  // reasons known before the sequence check
  always_comb begin
    if (!parsed_late) begin
      pre_reason_d = NOT_PARSED;
    end else if (!relay_late) begin
      pre_reason_d = CAM_MISS;
    end else if (!key_late) begin
      pre_reason_d = KEY_MISS;
    end else if (!enabled_late) begin
      pre_reason_d = DISABLED;
    end else if (zero_late) begin
      pre_reason_d = ZERO_CHECKSUM_V6;
    end else if (!source_match) begin
      pre_reason_d = latched_final ? SOURCE_CHANGED : SOURCE_MISMATCH;
    end else if (!ssrc_match_late) begin
      pre_reason_d = SSRC_MISMATCH;
    end else begin
      pre_reason_d = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_class <= 2'd0;
    end else if (stage_kind[8] != KIND_IDLE) begin
      if (stage_kind[8] != KIND_HEADER || pre_reason_d inside {NOT_PARSED, CAM_MISS, KEY_MISS, ZERO_CHECKSUM_V6, SOURCE_CHANGED}) begin
        stat_class <= 2'd0;
      end else if (pre_reason_d != 4'd0) begin
        stat_class <= 2'd1;
      end else begin
        stat_class <= 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_kind[8] == KIND_HEADER) begin
      pre_reason <= pre_reason_d;
    end
  end

  // verdict in cycle 10, with the sequence check
  always_comb begin
    if (pre_reason != 4'd0) begin
      reason = pre_reason;
    end else if (seq_valid) begin
      reason = 4'd0;
    end else if (seq_probation) begin
      reason = PROBATION;
    end else begin
      reason = SEQUENCE_BAD;
    end
  end

  always_comb begin
    case (reason)
      4'd0: verdict = 2'd0;
      NOT_PARSED, CAM_MISS, ZERO_CHECKSUM_V6, SOURCE_CHANGED: verdict = 2'd2;
      default: verdict = 2'd1;
    endcase
  end

  assign forward = reason == 4'd0;
  assign verdict_word = {stream_final, reason, verdict};

endmodule
