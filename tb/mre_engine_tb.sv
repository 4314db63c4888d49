`timescale 1ns/1ps

module mre_engine_tb #(
  parameter int CAM_DEPTH = 4
);

  // case file records
  localparam int CASE_WORDS = 16384;
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CTRL_WRITE = 8'h01;
  localparam logic [7:0] OP_CTRL_READ = 8'h02;
  localparam logic [7:0] OP_HDR_IN = 8'h03;
  localparam logic [7:0] OP_HDR_OUT = 8'h04;
  localparam logic [7:0] OP_TIME_ORIGIN = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;

  // register map
  localparam logic [15:0] REG_IDENTITY = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_STAGING = 16'h0010;
  localparam logic [15:0] REG_COMMAND = 16'h0030;
  localparam logic [15:0] REG_INCREMENT = 16'h0040;
  localparam logic [15:0] REG_RECEIVED = 16'h0060;
  localparam logic [15:0] REG_TIME_BASE = 16'h0070;
  localparam logic [15:0] REG_RELAY = 16'h0100;
  localparam int RELAY_SLOTS = 16;
  localparam logic [31:0] IDENTITY = 32'h4D52_4531;

  localparam int TABLE_KEY0 = 0;
  localparam int TABLE_KEY1 = 1;
  localparam int TABLE_CONTEXT = 2;
  localparam int TABLE_ADDRESS = 3;
  localparam int TABLE_STATS = 4;

  localparam int KIND_UNLISTED = 0;
  localparam int KIND_LOCAL = 1;
  localparam int KIND_CORE = 2;

  // interface limits
  localparam int LOCAL_ACK_CYCLES = 3;
  localparam int CORE_ACK_CYCLES = 16;
  localparam int RESET_EFFECT_CYCLES = 4;
  localparam int RESET_CYCLES = 6;
  localparam int INIT_CYCLES = 512;
  localparam int QUEUE_DEPTH = 8;

  // allowances where the interface gives no figure
  localparam int ACK_RELEASE_CYCLES = 16;
  localparam int READY_SLACK_CYCLES = 64;
  localparam int TRANSFER_TIMEOUT_CYCLES = 20000;
  localparam int ACCESS_TIMEOUT_CYCLES = 2000;

  // context fields that a latch rewrites
  localparam logic [255:0] LATCH_FIELDS = (256'hFFFF << 32) | (256'hFFFF << 48) | (256'h1 << 104);

  logic clk_core;
  logic clk_ctrl;
  logic rst_core_n;
  logic rst_ctrl_n;
  logic [511:0] hdr_in_tdata;
  logic [47:0] hdr_in_tuser;
  logic hdr_in_tvalid;
  logic hdr_in_tready;
  logic [511:0] hdr_out_tdata;
  logic [63:0] hdr_out_tuser;
  logic hdr_out_tvalid;
  logic hdr_out_tready;
  logic ctrl_req;
  logic ctrl_write;
  logic [15:0] ctrl_addr;
  logic [31:0] ctrl_wdata;
  logic ctrl_ack;
  logic [31:0] ctrl_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mre_engine dut (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_ctrl),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .ctrl_req       (ctrl_req),
    .ctrl_write     (ctrl_write),
    .ctrl_addr      (ctrl_addr),
    .ctrl_wdata     (ctrl_wdata),
    .ctrl_ack       (ctrl_ack),
    .ctrl_rdata     (ctrl_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  typedef struct {
    logic [511:0] tdata;
    logic [47:0] tuser;
    longint in_edge;
    int expect_index;
    logic [31:0] origin;
    int burst;
    int reasons;
    int stream;
    int access_serial;
    bit timed;
    int tables_mark;
  } header_record_t;

  typedef struct {
    logic [31:0] read_data;
    int ack_cycles;
    bit core_straddle;
    bit ctrl_disturbed;
    bit abandoned;
  } access_result_t;

  // run settings
  string test_name;
  string case_names;
  string reset_kinds;
  int unsigned seed;
  int unsigned random_state;
  real core_period_ns;
  real ctrl_period_ns;
  real core_drive_ns;
  real core_sample_ns;
  real ctrl_drive_ns;
  real ctrl_sample_ns;
  int watchdog_us;
  int error_count;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % int'(limit));
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    if (error_count >= 12) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // clocks

  longint core_edge;
  longint ctrl_edge;

  task automatic run_core_clock();
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      core_edge++;
      #(high_ns);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_ctrl_clock(real phase_ns);
    #(phase_ns);
    forever begin
      #(ctrl_period_ns / 2.0);
      clk_ctrl = 1'b1;
      ctrl_edge++;
      #(ctrl_period_ns / 2.0);
      clk_ctrl = 1'b0;
    end
  endtask

  task automatic core_step();
    @(posedge clk_core);
    #(core_drive_ns);
  endtask

  task automatic ctrl_step();
    @(posedge clk_ctrl);
    #(ctrl_drive_ns);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) core_step();
  endtask

  // reset bookkeeping

  int core_reset_count;
  longint core_fall_edge;
  longint core_rise_edge;
  realtime core_fall_time;
  realtime core_rise_time;
  bit core_ready_known;
  bit core_flush_pending;
  int ctrl_reset_count;
  longint ctrl_fall_edge;
  longint ctrl_rise_edge;
  bit scan_active;

  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_count++;
    core_fall_edge = core_edge;
    core_fall_time = $realtime;
    core_ready_known = 1'b0;
    core_flush_pending = 1'b1;
  endfunction

  function automatic void release_core_reset();
    rst_core_n = 1'b1;
    core_rise_edge = core_edge;
    core_rise_time = $realtime;
  endfunction

  function automatic void assert_ctrl_reset();
    rst_ctrl_n = 1'b0;
    ctrl_reset_count++;
    ctrl_fall_edge = ctrl_edge;
  endfunction

  function automatic void release_ctrl_reset();
    rst_ctrl_n = 1'b1;
    ctrl_rise_edge = ctrl_edge;
  endfunction

  function automatic bit core_in_reset_window(realtime moment);
    if (core_fall_time > core_rise_time)
      return moment >= core_fall_time + RESET_EFFECT_CYCLES * core_period_ns;
    return moment >= core_fall_time + RESET_EFFECT_CYCLES * core_period_ns &&
           moment < core_rise_time + INIT_CYCLES * core_period_ns;
  endfunction

  header_record_t in_queue [$];

  // shadows of the engine state that the host can read

  logic [255:0] staging_value;
  logic [255:0] staging_known;
  logic [31:0] command_value;
  bit command_known;
  logic [255:0] row_value [int];
  logic [255:0] row_unknown [int];
  logic [31:0] relay_value [RELAY_SLOTS][5];
  logic [31:0] increment_value [8];
  bit relay_unknown [RELAY_SLOTS][5];
  bit increment_unknown [8];
  int headers_since_flush;
  int stream_hits;
  longint outputs_total;
  longint outputs_verdict [3];

  function automatic int row_key(int table_number, int index);
    if (table_number == TABLE_CONTEXT || table_number == TABLE_STATS)
      return table_number * 1024 + (index & 1023);
    return table_number * 1024 + (index & 255);
  endfunction

  function automatic int table_words(int table_number);
    return table_number == TABLE_STATS ? 8 : 4;
  endfunction

  function automatic logic [255:0] table_mask(int table_number);
    return table_number == TABLE_STATS ? {256{1'b1}} : {128'b0, {128{1'b1}}};
  endfunction

  // bits of a row that the bench can predict
  function automatic logic [255:0] row_known_bits(int table_number, int index);
    logic [255:0] known;
    int key;
    key = row_key(table_number, index);
    known = table_mask(table_number);
    if (row_unknown.exists(key))
      known &= ~row_unknown[key];
    if (table_number == TABLE_CONTEXT && (stream_hits > 0 || in_queue.size() > 0))
      known &= ~LATCH_FIELDS;
    if (table_number == TABLE_STATS && (stream_hits > 0 || in_queue.size() > 0))
      known = '0;
    return known;
  endfunction

  function automatic logic [255:0] row_shadow(int table_number, int index);
    int key;
    key = row_key(table_number, index);
    if (row_value.exists(key))
      return row_value[key];
    return '0;
  endfunction

  function automatic void clear_core_shadows();
    row_value.delete();
    row_unknown.delete();
    for (int entry = 0; entry < RELAY_SLOTS; entry++)
      for (int word = 0; word < 5; word++) begin
        relay_value[entry][word] = '0;
        relay_unknown[entry][word] = 1'b0;
      end
    for (int code = 0; code < 8; code++) begin
      increment_value[code] = '0;
      increment_unknown[code] = 1'b0;
    end
    command_known = 1'b0;
    headers_since_flush = 0;
    stream_hits = 0;
    outputs_total = 0;
    for (int verdict = 0; verdict < 3; verdict++)
      outputs_verdict[verdict] = 0;
  endfunction

  // header streams

  header_record_t in_pending;
  bit in_pending_valid;
  bit in_fire_seen;
  bit prev_in_tready;
  bit prev_out_valid;
  bit prev_out_fire;
  logic [511:0] prev_out_tdata;
  logic [63:0] prev_out_tuser;
  bit prev_rst_core_n;
  int prev_core_reset_count;
  bit monitor_armed;
  longint inputs_total;
  longint outputs_seen;
  int max_latency;
  int timed_headers;
  bit out_ready_constant;
  int out_ready_mode;
  int core_access_serial;
  bit core_access_active;

  logic [511:0] expect_tdata [$];
  logic [63:0] expect_tuser [$];
  int burst_first [int];
  int burst_last [int];
  int burst_count [int];

  function automatic string header_difference(logic [511:0] want_data, logic [63:0] want_user,
                                              logic [511:0] got_data, logic [63:0] got_user);
    string text;
    text = $sformatf("verdict %0d/%0d reason %0d/%0d stream %0d/%0d", want_user[1:0], got_user[1:0],
                     want_user[5:2], got_user[5:2], want_user[15:6], got_user[15:6]);
    if (want_user[31:16] != got_user[31:16])
      text = {text, $sformatf(" length %0d/%0d", want_user[31:16], got_user[31:16])};
    if (want_user[63:32] != got_user[63:32])
      text = {text, $sformatf(" arrival %08x/%08x", want_user[63:32], got_user[63:32])};
    for (int index = 0; index < 64; index++)
      if (want_data[8*index +: 8] != got_data[8*index +: 8]) begin
        text = {text, $sformatf(" byte %0d %02x/%02x", index, want_data[8*index +: 8], got_data[8*index +: 8])};
        break;
      end
    return text;
  endfunction

  function automatic int verdict_of_reason(int reason);
    case (reason)
      0: return 0;
      1, 2, 5, 7: return 2;
      3, 4, 6, 8, 9, 10: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic void check_output(longint out_edge);
    header_record_t record;
    logic [63:0] want_user;
    int verdict;
    int reason;
    int stream;
    bit exact_ok;
    verdict = hdr_out_tuser[1:0];
    reason = hdr_out_tuser[5:2];
    stream = hdr_out_tuser[15:6];
    if (in_queue.size() == 0) begin
      fail($sformatf("header out %0d with no header in the engine", outputs_seen));
      return;
    end
    record = in_queue.pop_front();
    outputs_seen++;
    exact_ok = 1'b1;

    if (record.expect_index >= 0) begin
      want_user = expect_tuser[record.expect_index];
      want_user[63:32] = want_user[63:32] + record.origin;
      if (hdr_out_tdata !== expect_tdata[record.expect_index] || hdr_out_tuser !== want_user) begin
        exact_ok = 1'b0;
        fail($sformatf("header %0d differs (expected/got): %s", record.expect_index,
                       header_difference(expect_tdata[record.expect_index], want_user, hdr_out_tdata, hdr_out_tuser)));
      end
    end

    // checks that hold for any header
    if (exact_ok) begin
      if (hdr_out_tuser[31:16] != record.tuser[47:32] || hdr_out_tuser[63:32] != record.tuser[31:0])
        fail($sformatf("header out of order or lost: length %0d arrival %08x, next in was length %0d arrival %08x",
                       hdr_out_tuser[31:16], hdr_out_tuser[63:32], record.tuser[47:32], record.tuser[31:0]));
      else if (verdict_of_reason(reason) != verdict)
        fail($sformatf("verdict %0d with reason %0d", verdict, reason));
      else if (reason >= 1 && reason <= 3 && stream != 0)
        fail($sformatf("stream %0d with reason %0d", stream, reason));
      else if (verdict != 0 && hdr_out_tdata !== record.tdata)
        fail($sformatf("header with verdict %0d left modified: %s", verdict,
                       header_difference(record.tdata, hdr_out_tuser, hdr_out_tdata, hdr_out_tuser)));
      else if (record.reasons != 0 && !record.reasons[reason])
        fail($sformatf("bench header got reason %0d, allowed mask %04x", reason, record.reasons));
      else if (record.stream >= 0 && (reason == 0 || reason > 3) && stream != record.stream)
        fail($sformatf("bench header for stream %0d reported stream %0d", record.stream, stream));
    end

    outputs_total++;
    if (reason >= 4)
      stream_hits++;
    if (verdict < 3)
      outputs_verdict[verdict]++;
    if (out_ready_constant && record.timed && record.access_serial == core_access_serial && !core_access_active) begin
      timed_headers++;
      if (out_edge - record.in_edge > max_latency)
        max_latency = int'(out_edge - record.in_edge);
    end
    if (record.burst >= 0) begin
      if (!burst_count.exists(record.burst)) begin
        burst_count[record.burst] = 0;
        burst_first[record.burst] = int'(out_edge);
      end
      burst_count[record.burst]++;
      burst_last[record.burst] = int'(out_edge);
    end
  endfunction

  function automatic void core_monitor();
    longint cycle;
    bit in_fire;
    bit out_fire;
    bit quiet;
    header_record_t record;
    cycle = core_edge;
    in_fire = hdr_in_tvalid && hdr_in_tready;
    out_fire = hdr_out_tvalid && hdr_out_tready;

    if (core_fall_time > core_rise_time)
      quiet = cycle >= core_fall_edge + RESET_EFFECT_CYCLES;
    else
      quiet = cycle >= core_fall_edge + RESET_EFFECT_CYCLES && cycle < core_rise_edge + INIT_CYCLES;
    if (quiet)
      monitor_armed = 1'b1;

    // headers still inside are lost once the reset has acted
    if (quiet && core_flush_pending) begin
      in_queue.delete();
      clear_core_shadows();
      core_flush_pending = 1'b0;
    end

    if (monitor_armed && !scan_active) begin
      if (quiet && hdr_in_tready)
        fail("hdr_in_tready high during core reset or initialization");
      if (quiet && hdr_out_tvalid)
        fail("hdr_out_tvalid high during core reset or initialization");
      if (hdr_in_tready && prev_in_tready)
        fail("hdr_in_tready high in two consecutive cycles");
      if (prev_out_valid && !prev_out_fire && prev_rst_core_n && rst_core_n &&
          prev_core_reset_count == core_reset_count) begin
        if (!hdr_out_tvalid)
          fail("hdr_out_tvalid fell before its transfer");
        else if (hdr_out_tdata !== prev_out_tdata || hdr_out_tuser !== prev_out_tuser)
          fail($sformatf("hdr_out changed before its transfer: %s",
                         header_difference(prev_out_tdata, prev_out_tuser, hdr_out_tdata, hdr_out_tuser)));
      end
      if (rst_core_n && hdr_in_tready && cycle > core_rise_edge)
        core_ready_known = 1'b1;
      if (out_fire)
        check_output(cycle + 1);
      if (in_fire) begin
        if (!in_pending_valid)
          fail("bench error: tvalid without a record");
        record = in_pending;
        record.in_edge = cycle + 1;
        record.access_serial = core_access_serial;
        record.timed = !core_access_active;
        if (record.reasons != 0 && record.tables_mark >= 0 && record.tables_mark != core_reset_count) begin
          record.reasons = (1 << 1) | (1 << 2);
          record.stream = -1;
        end
        in_queue.push_back(record);
        inputs_total++;
        headers_since_flush++;
      end
      if (in_queue.size() > QUEUE_DEPTH)
        fail($sformatf("%0d headers held, more than %0d", in_queue.size(), QUEUE_DEPTH));
    end

    in_fire_seen = in_fire;
    prev_in_tready = hdr_in_tready;
    prev_out_valid = hdr_out_tvalid;
    prev_out_fire = out_fire;
    prev_out_tdata = hdr_out_tdata;
    prev_out_tuser = hdr_out_tuser;
    prev_rst_core_n = rst_core_n;
    prev_core_reset_count = core_reset_count;
  endfunction

  always begin
    @(posedge clk_core);
    #(core_sample_ns);
    core_monitor();
  end

  // output ready

  int ready_phase_left;
  int ready_pattern;
  int ready_count;

  always begin
    @(posedge clk_core);
    #(core_drive_ns);
    case (out_ready_mode)
      0: hdr_out_tready = 1'b1;
      1: begin
        if (ready_phase_left == 0) begin
          ready_pattern = random_below(6);
          ready_phase_left = 30 + random_below(200);
          ready_count = 0;
        end
        ready_phase_left--;
        ready_count++;
        case (ready_pattern)
          0: hdr_out_tready = random_below(2) == 1;
          1: hdr_out_tready = random_below(8) == 0;
          2: hdr_out_tready = random_below(8) != 0;
          // a long stall, then single-cycle pulses
          3: hdr_out_tready = ready_count > 24 && ready_count % 3 == 0;
          4: hdr_out_tready = ready_count[0];
          default: hdr_out_tready = ready_count % 5 != 0;
        endcase
      end
      default: hdr_out_tready = random_below(10) != 0;
    endcase
  end

  // input driver

  bit arrival_gate;
  logic [31:0] time_origin;
  logic [31:0] time_base_read;
  longint time_base_edge;
  int gate_cycles;

  function automatic logic [31:0] time_estimate();
    return time_base_read + 32'(core_edge - time_base_edge);
  endfunction

  task automatic send_header(header_record_t record, int idle);
    int waited;
    if (idle > 0)
      hdr_in_tvalid = 1'b0;
    repeat (idle) core_step();
    if (arrival_gate)
      while ($signed(record.tuser[31:0] - time_estimate()) > 0) begin
        hdr_in_tvalid = 1'b0;
        gate_cycles++;
        core_step();
      end
    in_pending = record;
    in_pending_valid = 1'b1;
    hdr_in_tdata = record.tdata;
    hdr_in_tuser = record.tuser;
    hdr_in_tvalid = 1'b1;
    waited = 0;
    do begin
      core_step();
      waited++;
      if (waited == TRANSFER_TIMEOUT_CYCLES) begin
        fail("hdr_in_tready stayed low");
        finish_run();
      end
    end while (!in_fire_seen);
    hdr_in_tvalid = 1'b0;
    in_pending_valid = 1'b0;
  endtask

  task automatic wait_outputs(longint count, string what);
    int waited;
    waited = 0;
    while (outputs_seen < count) begin
      core_step();
      waited++;
      if (waited == TRANSFER_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d of %0d headers came out", what, outputs_seen, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_engine_empty(string what);
    int waited;
    waited = 0;
    while (in_queue.size() > 0) begin
      core_step();
      waited++;
      if (waited == TRANSFER_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d headers never came out", what, in_queue.size()));
        finish_run();
      end
    end
  endtask

  // control port monitor

  bit ctrl_ack_seen;
  logic [31:0] ctrl_rdata_seen;
  bit prev_ctrl_ack;
  logic [31:0] prev_ctrl_rdata;
  bit ctrl_read_open;
  longint ctrl_req_fall_edge;
  longint ack_rise_edge;
  longint ack_rise_core_edge;
  int ack_core_reset_count;
  bit ctrl_monitor_armed;

  function automatic void ctrl_monitor();
    longint cycle;
    bit reset_effect;
    cycle = ctrl_edge;
    reset_effect = !rst_ctrl_n && cycle >= ctrl_fall_edge + RESET_EFFECT_CYCLES;
    if (reset_effect)
      ctrl_monitor_armed = 1'b1;
    if (!ctrl_monitor_armed) begin
      prev_ctrl_ack = ctrl_ack;
      prev_ctrl_rdata = ctrl_rdata;
      return;
    end
    if (scan_active) begin
      ctrl_ack_seen = ctrl_ack;
      ctrl_rdata_seen = ctrl_rdata;
      prev_ctrl_ack = ctrl_ack;
      prev_ctrl_rdata = ctrl_rdata;
      return;
    end

    if (reset_effect && (ctrl_ack || ctrl_rdata != 0))
      fail($sformatf("control reset: ctrl_ack %0d ctrl_rdata %08x", ctrl_ack, ctrl_rdata));
    if (ctrl_ack && !prev_ctrl_ack) begin
      if (!ctrl_req && rst_ctrl_n)
        fail("ctrl_ack rose without ctrl_req");
      ack_rise_edge = cycle;
      ack_rise_core_edge = core_edge;
      ack_core_reset_count = core_reset_count;
    end
    if (!ctrl_ack && prev_ctrl_ack && ctrl_req && rst_ctrl_n && cycle > ctrl_rise_edge + RESET_EFFECT_CYCLES &&
        ack_core_reset_count == core_reset_count)
      fail("ctrl_ack fell while ctrl_req was high");
    if (ctrl_ack && !ctrl_req && rst_ctrl_n && cycle - ctrl_req_fall_edge > ACK_RELEASE_CYCLES &&
        ack_core_reset_count == core_reset_count)
      fail("ctrl_ack stayed high after ctrl_req fell");
    if (ctrl_rdata != prev_ctrl_rdata && !(ctrl_read_open && ctrl_req) &&
        !(ctrl_rdata == 0 && (!rst_ctrl_n || cycle <= ctrl_rise_edge + 1)))
      fail($sformatf("ctrl_rdata changed from %08x to %08x without a read", prev_ctrl_rdata, ctrl_rdata));

    ctrl_ack_seen = ctrl_ack;
    ctrl_rdata_seen = ctrl_rdata;
    prev_ctrl_ack = ctrl_ack;
    prev_ctrl_rdata = ctrl_rdata;
  endfunction

  always begin
    @(posedge clk_ctrl);
    #(ctrl_sample_ns);
    ctrl_monitor();
  end

  // register map

  function automatic int register_kind(logic [15:0] address);
    logic [15:0] word;
    int entry;
    word = {address[15:2], 2'b00};
    if (word == REG_IDENTITY || word == REG_CONFIG || word == REG_STATUS)
      return KIND_LOCAL;
    if (word >= REG_STAGING && word <= REG_STAGING + 16'h1C)
      return KIND_LOCAL;
    if (word == REG_COMMAND)
      return KIND_CORE;
    if (word >= REG_INCREMENT && word <= REG_TIME_BASE)
      return KIND_CORE;
    if (word >= REG_RELAY) begin
      entry = (word - REG_RELAY) / 32;
      if (entry < CAM_DEPTH && word[4:0] <= 5'h10)
        return KIND_CORE;
    end
    return KIND_UNLISTED;
  endfunction

  function automatic bit register_writable(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (register_kind(word) == KIND_UNLISTED)
      return 1'b0;
    return !(word <= REG_STATUS || (word >= REG_RECEIVED && word <= REG_TIME_BASE));
  endfunction

  // what a read must return, with the bits that are known
  function automatic void expected_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] known);
    logic [15:0] word;
    int entry;
    int index;
    word = {address[15:2], 2'b00};
    value = '0;
    known = '1;
    case (register_kind(word))
      KIND_UNLISTED: ;
      KIND_LOCAL: begin
        if (word == REG_IDENTITY)
          value = IDENTITY;
        else if (word == REG_CONFIG) begin
          value = 32'(CAM_DEPTH);
          known = 32'h1F;
        end else if (word == REG_STATUS) begin
          known = '0;
        end else begin
          index = (word - REG_STAGING) / 4;
          value = staging_value[32*index +: 32];
          known = staging_known[32*index +: 32];
        end
      end
      default: begin
        if (word == REG_COMMAND) begin
          value = command_value;
          known = command_known ? '1 : '0;
        end else if (word >= REG_INCREMENT && word < REG_RECEIVED) begin
          index = (word - REG_INCREMENT) / 4;
          value = increment_value[index];
          known = increment_unknown[index] ? '0 : '1;
        end else if (word >= REG_RELAY) begin
          entry = (word - REG_RELAY) / 32;
          index = word[4:2];
          value = relay_value[entry][index];
          known = relay_unknown[entry][index] ? '0 : (index == 4 ? 32'h3 : '1);
        end else begin
          known = '0;
        end
      end
    endcase
  endfunction

  // shadow update after an access
  function automatic void note_access(bit write, logic [15:0] address, logic [31:0] data, bit uncertain);
    logic [15:0] word;
    int entry;
    int index;
    int table_number;
    int row;
    int key;
    word = {address[15:2], 2'b00};
    if (!write || !register_writable(word))
      return;
    if (word >= REG_STAGING && word <= REG_STAGING + 16'h1C) begin
      index = (word - REG_STAGING) / 4;
      staging_value[32*index +: 32] = data;
      staging_known[32*index +: 32] = uncertain ? '0 : '1;
    end else if (word == REG_COMMAND) begin
      command_value = data;
      command_known = !uncertain;
      table_number = data[2:0];
      row = data[25:16];
      if (table_number > TABLE_STATS)
        return;
      key = row_key(table_number, row);
      if (data[4]) begin
        row_value[key] = staging_value & table_mask(table_number);
        row_unknown[key] = ~staging_known & table_mask(table_number);
        if (uncertain)
          row_unknown[key] = table_mask(table_number);
        else if (table_number == TABLE_CONTEXT && data[5])
          row_unknown[key] |= LATCH_FIELDS;
      end else begin
        staging_value = (staging_value & ~table_mask(table_number)) | row_shadow(table_number, row);
        staging_known = (staging_known & ~table_mask(table_number)) | row_known_bits(table_number, row);
        if (uncertain)
          staging_known &= ~table_mask(table_number);
      end
    end else if (word >= REG_INCREMENT && word < REG_RECEIVED) begin
      index = (word - REG_INCREMENT) / 4;
      increment_value[index] = data;
      increment_unknown[index] = uncertain;
    end else if (word >= REG_RELAY) begin
      entry = (word - REG_RELAY) / 32;
      index = word[4:2];
      relay_value[entry][index] = data;
      relay_unknown[entry][index] = uncertain;
    end
  endfunction

  // host side of the control port

  bit ctrl_busy;
  string read_context;
  longint last_time_base_value;
  longint last_time_base_low;
  longint last_time_base_high;
  int last_time_base_reset;
  int max_core_ack;
  int core_accesses;
  bit abandon_on_reset;

  task automatic ctrl_lock();
    while (ctrl_busy)
      @(posedge clk_ctrl);
    ctrl_busy = 1'b1;
  endtask

  task automatic ctrl_unlock();
    ctrl_busy = 1'b0;
  endtask

  task automatic port_access(bit write, logic [15:0] address, logic [31:0] data, bit aligned,
                             output access_result_t result);
    int kind;
    longint rise_edge;
    longint rise_core_edge;
    realtime rise_time;
    int start_ctrl_resets;
    int start_core_resets;
    bit start_ready;
    bit arrived_in_reset;
    longint counter_low;
    logic [31:0] want_value;
    logic [31:0] want_known;
    longint start;
    int waited;
    int bound;
    result = '{default: 0};
    kind = register_kind(address);
    if (!aligned)
      ctrl_step();

    expected_read(address, want_value, want_known);
    case ({address[15:2], 2'b00})
      REG_RECEIVED: counter_low = outputs_total;
      REG_RECEIVED + 4: counter_low = outputs_verdict[0];
      REG_RECEIVED + 8: counter_low = outputs_verdict[1];
      REG_RECEIVED + 12: counter_low = outputs_verdict[2];
      default: counter_low = 0;
    endcase
    ctrl_write = write;
    ctrl_addr = address;
    ctrl_wdata = data;
    ctrl_read_open = !write;
    ctrl_req = 1'b1;
    rise_edge = ctrl_edge;
    rise_core_edge = core_edge;
    rise_time = $realtime;
    start_ctrl_resets = ctrl_reset_count;
    start_core_resets = core_reset_count;
    start_ready = core_ready_known && rst_core_n;
    arrived_in_reset = core_in_reset_window(rise_time);
    if (kind != KIND_LOCAL) begin
      core_access_serial++;
      core_access_active = 1'b1;
    end

    // acknowledge
    waited = 0;
    while (!ctrl_ack_seen) begin
      if (abandon_on_reset && !rst_ctrl_n) begin
        ctrl_req = 1'b0;
        ctrl_req_fall_edge = ctrl_edge;
        result.abandoned = 1'b1;
        break;
      end
      ctrl_step();
      waited++;
      if (waited == ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no acknowledge for %s of %04x", write ? "write" : "read", address));
        finish_run();
      end
    end
    result.read_data = ctrl_rdata_seen;
    result.ctrl_disturbed = ctrl_reset_count != start_ctrl_resets;
    result.core_straddle = core_reset_count != start_core_resets && !arrived_in_reset;
    if (arrived_in_reset && core_reset_count != start_core_resets)
      result.core_straddle = 1'b1;
    ctrl_req = 1'b0;
    ctrl_req_fall_edge = ctrl_edge;

    // release
    waited = 0;
    while (ctrl_ack_seen) begin
      ctrl_step();
      waited++;
      if (waited == ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("ctrl_ack stuck high after %04x", address));
        finish_run();
      end
    end
    ctrl_read_open = 1'b0;
    if (kind != KIND_LOCAL)
      core_access_active = 1'b0;
    if (result.abandoned) begin
      note_access(write, address, data, 1'b1);
      return;
    end

    // acknowledge time
    start = rise_edge;
    if (ctrl_rise_edge + RESET_EFFECT_CYCLES > start)
      start = ctrl_rise_edge + RESET_EFFECT_CYCLES;
    result.ack_cycles = int'(ack_rise_edge - start);
    bound = kind == KIND_LOCAL ? LOCAL_ACK_CYCLES : CORE_ACK_CYCLES;
    if (kind == KIND_LOCAL || (start_ready && core_reset_count == start_core_resets)) begin
      if (result.ack_cycles > bound)
        fail($sformatf("%s of %04x acknowledged after %0d clk_ctrl cycles, limit %0d",
                       write ? "write" : "read", address, result.ack_cycles, bound));
      if (kind != KIND_LOCAL) begin
        core_accesses++;
        if (result.ack_cycles > max_core_ack)
          max_core_ack = result.ack_cycles;
      end
    end else if (core_reset_count != start_core_resets || !start_ready) begin
      if ($realtime > core_rise_time + (RESET_EFFECT_CYCLES + INIT_CYCLES + READY_SLACK_CYCLES) * core_period_ns +
                      (bound + 2) * ctrl_period_ns + (ACK_RELEASE_CYCLES + 2) * ctrl_period_ns &&
          core_rise_time > core_fall_time)
        fail($sformatf("%04x acknowledged too long after the core reset", address));
      if (arrived_in_reset && ack_rise_core_edge < core_rise_edge + INIT_CYCLES)
        fail($sformatf("%04x, sent during core reset or initialization, acknowledged before the initialization ended",
                       address));
    end

    // read value
    if (!write && !result.core_straddle) begin
      if ((result.read_data & want_known) !== (want_value & want_known))
        fail($sformatf("%sread %04x expected %08x (mask %08x) got %08x", read_context, address, want_value, want_known,
                       result.read_data));
      if ({address[15:2], 2'b00} >= REG_RECEIVED && {address[15:2], 2'b00} < REG_TIME_BASE &&
          core_reset_count == start_core_resets && !core_flush_pending && start_ready) begin
        longint counter_high;
        case ({address[15:2], 2'b00})
          REG_RECEIVED: counter_high = outputs_total;
          REG_RECEIVED + 4: counter_high = outputs_verdict[0];
          REG_RECEIVED + 8: counter_high = outputs_verdict[1];
          default: counter_high = outputs_verdict[2];
        endcase
        if (result.read_data - 32'(counter_low) > 32'(counter_high - counter_low))
          fail($sformatf("counter %04x read %0d, headers out %0d to %0d", address, result.read_data, counter_low,
                         counter_high));
      end
      if ({address[15:2], 2'b00} == REG_STATUS) begin
        if (start_ready && core_reset_count == start_core_resets && !result.read_data[0])
          fail("status shows the core not ready");
        if (!rst_core_n && rise_time > core_fall_time + RESET_EFFECT_CYCLES * core_period_ns + 3 * ctrl_period_ns &&
            result.read_data[0])
          fail("status shows the core ready during core reset");
        if (result.read_data[0] && rst_core_n)
          core_ready_known = 1'b1;
      end
      if ({address[15:2], 2'b00} == REG_TIME_BASE && core_reset_count == start_core_resets) begin
        if (result.read_data > ack_rise_core_edge - core_rise_edge)
          fail($sformatf("time base %0d, only %0d core cycles since reset", result.read_data,
                         ack_rise_core_edge - core_rise_edge));
        if (last_time_base_reset == core_reset_count &&
            (32'(result.read_data - last_time_base_value) < 32'(rise_core_edge - last_time_base_high) ||
             32'(result.read_data - last_time_base_value) > 32'(ack_rise_core_edge - last_time_base_low)))
          fail($sformatf("time base went from %0d to %0d", last_time_base_value, result.read_data));
        last_time_base_value = result.read_data;
        last_time_base_low = rise_core_edge;
        last_time_base_high = ack_rise_core_edge;
        last_time_base_reset = core_reset_count;
      end
    end

    // a core reset that lands in the release phase still clears what the access did or read
    if (core_reset_count != start_core_resets && kind != KIND_LOCAL)
      note_access(write, address, data, 1'b1);
    else
      note_access(write, address, data, 1'b0);
  endtask

  // one process runs every access, because Verilator copies a task into each caller
  bit request_pending;
  bit request_write;
  bit request_aligned;
  logic [15:0] request_address;
  logic [31:0] request_data;
  access_result_t request_result;

  task automatic control_server();
    access_result_t result;
    forever begin
      wait (request_pending);
      port_access(request_write, request_address, request_data, request_aligned, result);
      request_result = result;
      request_pending = 1'b0;
    end
  endtask

  task automatic ctrl_access(bit write, logic [15:0] address, logic [31:0] data, bit aligned,
                             output access_result_t result);
    request_write = write;
    request_address = address;
    request_data = data;
    request_aligned = aligned;
    request_pending = 1'b1;
    wait (!request_pending);
    result = request_result;
  endtask

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    access_result_t result;
    ctrl_lock();
    ctrl_access(1'b1, address, data, 1'b0, result);
    ctrl_unlock();
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] data);
    access_result_t result;
    ctrl_lock();
    ctrl_access(1'b0, address, 32'h0, 1'b0, result);
    ctrl_unlock();
    data = result.read_data;
  endtask

  function automatic logic [31:0] command_word(int table_number, bit write, bit keep, int index);
    logic [31:0] word;
    word = '0;
    word[2:0] = 3'(table_number);
    word[4] = write;
    word[5] = keep;
    word[25:16] = 10'(index);
    return word;
  endfunction

  task automatic write_row(int table_number, int index, logic [255:0] value, bit keep);
    for (int word = 0; word < table_words(table_number); word++)
      host_write(REG_STAGING + 16'(4 * word), value[32*word +: 32]);
    host_write(REG_COMMAND, command_word(table_number, 1'b1, keep, index));
  endtask

  // reads a row and compares it through the staging words
  task automatic verify_row(int table_number, int index, bit spare_word);
    logic [31:0] value;
    read_context = $sformatf("table %0d row %0d: ", table_number, index);
    host_write(REG_COMMAND, command_word(table_number, 1'b0, 1'b0, index));
    for (int word = 0; word < table_words(table_number); word++)
      host_read(REG_STAGING + 16'(4 * word), value);
    if (spare_word && table_number != TABLE_STATS)
      host_read(REG_STAGING + 16'(4 * (4 + random_below(4))), value);
    read_context = "";
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      host_read(REG_STATUS, status);
      polls++;
      if (polls == 400) begin
        fail($sformatf("%s: core never ready", what));
        finish_run();
      end
    end while (!status[0]);
  endtask

  // case replay

  logic [703:0] case_memory [0:CASE_WORDS-1];
  int burst_number;
  int gate_in_burst;

  task automatic play_case(string name);
    string path;
    int handle;
    int expect_base;
    int inputs;
    int outputs;
    int outputs_listed;
    longint outputs_start;
    logic [703:0] record;
    logic [7:0] op;
    logic [31:0] arg0;
    logic [31:0] arg1;
    logic [31:0] arg2;
    logic [31:0] value;
    bit core_phase;
    bit burst_open;
    header_record_t header;

    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    $fclose(handle);
    for (int index = 0; index < CASE_WORDS; index++)
      case_memory[index] = '0;
    $readmemh(path, case_memory);

    // expected headers first, since they arrive while inputs are still being sent
    expect_base = expect_tdata.size();
    inputs = 0;
    outputs = 0;
    for (int index = 0; index < CASE_WORDS; index++) begin
      op = case_memory[index][703:696];
      if (op == OP_END)
        break;
      if (op == OP_HDR_IN)
        inputs++;
      if (op == OP_HDR_OUT) begin
        expect_tdata.push_back(case_memory[index][511:0]);
        expect_tuser.push_back(case_memory[index][575:512]);
        outputs++;
      end
    end
    if (inputs != outputs)
      fail($sformatf("case %s has %0d headers in and %0d out", name, inputs, outputs));
    $display("case %s: %0d headers", name, inputs);
    for (int index = 0; index < CASE_WORDS && case_memory[index][703:696] != OP_END; index++)
      watchdog_deadline_ns += 30.0;

    outputs_start = outputs_seen;
    outputs_listed = 0;
    inputs = 0;
    core_phase = 1'b0;
    burst_open = 1'b0;
    for (int index = 0; index < CASE_WORDS; index++) begin
      record = case_memory[index];
      op = record[703:696];
      arg0 = record[671:640];
      arg1 = record[639:608];
      arg2 = record[607:576];
      if (op == OP_END)
        break;
      if (op != OP_HDR_IN && op != OP_HDR_OUT)
        burst_open = 1'b0;
      case (op)
        OP_CTRL_WRITE: begin
          core_phase = 1'b0;
          host_write(arg0[15:0], arg1);
        end
        OP_CTRL_READ: begin
          core_phase = 1'b0;
          host_read(arg0[15:0], value);
          if ((value & arg2) !== (arg1 & arg2))
            fail($sformatf("case %s line %0d: read %04x expected %08x (mask %08x) got %08x", name, index, arg0[15:0],
                           arg1, arg2, value));
        end
        OP_HDR_IN: begin
          if (!core_phase)
            core_step();
          core_phase = 1'b1;
          if (!burst_open || arg0 != 0)
            burst_number++;
          burst_open = 1'b1;
          header.tdata = record[511:0];
          header.tuser = {record[559:544], record[543:512] + time_origin};
          header.expect_index = expect_base + inputs;
          header.origin = time_origin;
          header.burst = burst_number;
          header.reasons = 0;
          header.stream = -1;
          header.in_edge = 0;
          header.access_serial = 0;
          header.timed = 1'b0;
          header.tables_mark = -1;
          gate_in_burst = gate_cycles;
          send_header(header, int'(arg0));
          if (gate_cycles != gate_in_burst)
            burst_number++;
          inputs++;
        end
        OP_HDR_OUT:
          outputs_listed++;
        OP_TIME_ORIGIN: begin
          core_phase = 1'b0;
          host_read(REG_TIME_BASE, value);
          time_base_read = value;
          time_base_edge = ack_rise_core_edge;
          time_origin = value + arg0;
          arrival_gate = 1'b1;
        end
        OP_WAIT: begin
          hdr_in_tvalid = 1'b0;
          if (!core_phase)
            core_step();
          core_phase = 1'b1;
          core_wait(int'(arg0));
        end
        OP_DRAIN: begin
          hdr_in_tvalid = 1'b0;
          core_phase = 1'b1;
          wait_outputs(outputs_start + outputs_listed, $sformatf("case %s drain at line %0d", name, index));
        end
        default:
          fail($sformatf("case %s line %0d: unknown op %02x", name, index, op));
      endcase
    end
    hdr_in_tvalid = 1'b0;
    wait_outputs(outputs_start + outputs, $sformatf("case %s", name));
    core_wait(40);
    if (in_queue.size() != 0 || outputs_seen != outputs_start + outputs)
      fail($sformatf("case %s: %0d headers out, %0d expected", name, outputs_seen - outputs_start, outputs));
  endtask

  // reads the global counters against the headers seen since the last core reset
  task automatic check_counters();
    logic [31:0] value;
    for (int index = 0; index < 4; index++)
      host_read(REG_RECEIVED + 16'(4 * index), value);
  endtask

  // engine start

  task automatic start_engine();
    logic [31:0] value;
    assert_core_reset();
    assert_ctrl_reset();
    repeat (RESET_CYCLES + 2) ctrl_step();
    release_ctrl_reset();
    release_core_reset();
    repeat (RESET_EFFECT_CYCLES) ctrl_step();
    host_read(REG_IDENTITY, value);
    host_read(REG_CONFIG, value);
    if (value[4:0] < 4 || value[4:0] > RELAY_SLOTS) begin
      fail($sformatf("CAM depth %0d outside 4 to %0d", value[4:0], RELAY_SLOTS));
      finish_run();
    end
    if (value[4:0] != CAM_DEPTH) begin
      fail($sformatf("CAM depth %0d, built with %0d", value[4:0], CAM_DEPTH));
      finish_run();
    end
    wait_core_ready("start");
  endtask

  task automatic core_reset_pulse();
    ctrl_step();
    assert_core_reset();
    repeat (RESET_CYCLES) ctrl_step();
    release_core_reset();
    wait_core_ready("core reset");
  endtask

  // bench traffic for the reset runs

  localparam logic [31:0] RELAY_ADDRESS = 32'h0A00_0001;
  localparam logic [31:0] EGRESS_ADDRESS = 32'h0A00_0002;
  localparam int STREAMS = 4;
  int stream_index [STREAMS];
  logic [31:0] stream_address [STREAMS];
  logic [15:0] stream_port [STREAMS];
  logic [15:0] stream_relay_port [STREAMS];
  logic [31:0] stream_ssrc [STREAMS];
  logic [15:0] stream_sequence [STREAMS];
  logic [31:0] stream_timestamp [STREAMS];
  bit stream_latching [STREAMS];
  bit streams_loaded;
  logic [31:0] arrival_tag;
  bit traffic_enable;
  bit traffic_running;
  bit traffic_tables;
  int traffic_reset_mark;

  function automatic logic [31:0] crc32c_key(logic [19:0] key);
    logic [31:0] crc;
    logic [7:0] bytes [3];
    bytes[0] = key[7:0];
    bytes[1] = key[15:8];
    bytes[2] = {4'b0, key[19:16]};
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 3; index++) begin
      crc ^= {24'b0, bytes[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [511:0] put16(logic [511:0] data, int offset, logic [15:0] value);
    data[8*offset +: 8] = value[15:8];
    data[8*(offset+1) +: 8] = value[7:0];
    return data;
  endfunction

  function automatic logic [511:0] put32(logic [511:0] data, int offset, logic [31:0] value);
    data = put16(data, offset, value[31:16]);
    return put16(data, offset + 2, value[15:0]);
  endfunction

  function automatic logic [511:0] ipv4_rtp(logic [31:0] source, logic [31:0] destination, logic [15:0] source_port,
                                            logic [15:0] destination_port, logic [15:0] sequence_number,
                                            logic [31:0] timestamp, logic [31:0] ssrc, logic [15:0] length);
    logic [511:0] data;
    logic [31:0] sum;
    for (int index = 0; index < 16; index++)
      data[32*index +: 32] = random_word();
    data[7:0] = 8'h45;
    data[15:8] = 8'h00;
    data = put16(data, 2, length);
    data = put16(data, 6, 16'h4000);
    data[71:64] = 8'd64;
    data[79:72] = 8'd17;
    data = put16(data, 10, 16'h0000);
    data = put32(data, 12, source);
    data = put32(data, 16, destination);
    sum = 0;
    for (int index = 0; index < 10; index++)
      sum += {data[16*index +: 8], data[16*index + 8 +: 8]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    data = put16(data, 10, ~sum[15:0]);
    data = put16(data, 20, source_port);
    data = put16(data, 22, destination_port);
    data = put16(data, 24, length - 16'd20);
    if (random_below(8) == 0)
      data = put16(data, 26, 16'h0000);
    data[231:224] = 8'h80;
    data[239:232] = 8'h60;
    data = put16(data, 30, sequence_number);
    data = put32(data, 32, timestamp);
    data = put32(data, 36, ssrc);
    return data;
  endfunction

  task automatic load_streams();
    logic [255:0] context_row;
    logic [255:0] key_row;
    logic [19:0] key;
    logic [31:0] hash;
    int bank;
    int row;
    int peer;
    if (!streams_loaded) begin
      stream_index[0] = 10'h005;
      stream_index[1] = 10'h205;
      stream_index[2] = 10'h0A3;
      stream_index[3] = 10'h2A3;
      for (int index = 0; index < STREAMS; index++) begin
        stream_address[index] = 32'hC0A8_0100 + 32'(index * 7 + 5);
        stream_port[index] = 16'h2000 + 16'(2 * index);
        stream_relay_port[index] = 16'h1F40 + 16'(2 * index);
        stream_ssrc[index] = random_word();
        stream_latching[index] = index >= 2;
      end
      streams_loaded = 1'b1;
    end
    for (int index = 0; index < STREAMS; index++) begin
      stream_sequence[index] = 16'(random_word());
      stream_timestamp[index] = random_word();
    end

    host_write(REG_RELAY + 16'h00, RELAY_ADDRESS);
    host_write(REG_RELAY + 16'h10, 32'h1);
    host_write(REG_RELAY + 16'h20, EGRESS_ADDRESS);
    host_write(REG_RELAY + 16'h30, 32'h1);
    host_write(REG_INCREMENT, 32'd364700);
    host_write(REG_INCREMENT + 4, 32'h0100_0000);
    for (int index = 0; index < STREAMS; index++) begin
      peer = index ^ 1;
      write_row(TABLE_ADDRESS, index + 1, {224'b0, stream_address[index]}, 1'b0);
      context_row = '0;
      context_row[31:0] = stream_ssrc[index];
      context_row[47:32] = stream_port[index];
      context_row[63:48] = stream_port[peer];
      context_row[79:64] = stream_relay_port[index];
      context_row[87:80] = 8'(index + 1);
      context_row[95:88] = 8'(peer + 1);
      context_row[99:96] = 4'(index % 2);
      context_row[102:100] = 3'(index % 2);
      context_row[103] = 1'b1;
      context_row[106] = stream_latching[index];
      context_row[107] = 1'b1;
      write_row(TABLE_CONTEXT, stream_index[index], context_row, 1'b0);
      key = {4'd0, stream_relay_port[index]};
      hash = crc32c_key(key);
      bank = index % 2;
      row = bank == 0 ? hash[7:0] : hash[15:8];
      key_row = row_shadow(bank, row);
      key_row[32*index +: 32] = {1'b1, 1'b0, key, 10'(stream_index[index])};
      write_row(bank, row, key_row, 1'b0);
    end
  endtask

  function automatic header_record_t bench_header(bit tables_loaded);
    header_record_t record;
    int choice;
    int index;
    logic [15:0] length;
    choice = random_below(16);
    index = random_below(STREAMS);
    length = 16'd60 + 16'(random_below(1400));
    record.stream = -1;
    record.expect_index = -1;
    record.origin = 0;
    record.burst = -1;
    record.in_edge = 0;
    record.access_serial = 0;
    record.timed = 1'b0;
    record.tables_mark = tables_loaded ? traffic_reset_mark : -1;
    if (choice == 0) begin
      for (int word = 0; word < 16; word++)
        record.tdata[32*word +: 32] = random_word();
      record.tdata[7:0] = record.tdata[7:0] & 8'h3F;
      record.reasons = 1 << 1;
    end else if (choice == 1 || !tables_loaded) begin
      record.tdata = ipv4_rtp(stream_address[index], 32'h0A00_00FE, stream_port[index], stream_relay_port[index],
                              16'(random_word()), random_word(), stream_ssrc[index], length);
      record.reasons = 1 << 2;
    end else if (choice == 2) begin
      record.tdata = ipv4_rtp(stream_address[index], RELAY_ADDRESS, stream_port[index], 16'h9000 + 16'(random_below(256)),
                              16'(random_word()), random_word(), stream_ssrc[index], length);
      record.reasons = 1 << 3;
    end else begin
      stream_sequence[index] += (random_below(16) == 0) ? 16'(random_below(200)) : 16'd1;
      stream_timestamp[index] += 32'd160;
      record.tdata = ipv4_rtp(stream_address[index], RELAY_ADDRESS,
                              (stream_latching[index] && random_below(4) == 0) ? 16'(random_word()) : stream_port[index],
                              stream_relay_port[index], stream_sequence[index], stream_timestamp[index],
                              random_below(10) == 0 ? random_word() : stream_ssrc[index], length);
      record.reasons = 16'h07F1;
      record.stream = stream_index[index];
    end
    arrival_tag += 32'd3;
    record.tuser = {length, arrival_tag};
    return record;
  endfunction

  task automatic traffic_thread();
    header_record_t record;
    traffic_running = 1'b1;
    core_step();
    while (traffic_enable) begin
      record = bench_header(traffic_tables && rst_core_n && core_reset_count == traffic_reset_mark);
      send_header(record, random_below(4) == 0 ? random_below(4) : 0);
    end
    hdr_in_tvalid = 1'b0;
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_reset_mark = core_reset_count;
    traffic_enable = 1'b1;
    fork
      traffic_thread();
    join_none
  endtask

  task automatic stop_traffic();
    out_ready_mode = 0;
    traffic_enable = 1'b0;
    wait (!traffic_running);
    wait_engine_empty("traffic");
  endtask

  // workload figures

  task automatic report_workload();
    int best;
    int best_count;
    real mpps;
    best = -1;
    best_count = 0;
    foreach (burst_count[burst])
      if (burst_count[burst] > best_count) begin
        best = burst;
        best_count = burst_count[burst];
      end
    if (best_count < 16 || burst_last[best] == burst_first[best]) begin
      fail($sformatf("no sustained burst to measure (longest %0d headers)", best_count));
      return;
    end
    mpps = (best_count - 1) * 1000.0 / ((burst_last[best] - burst_first[best]) * core_period_ns);
    $display("workload: %0d headers in the longest burst over %0d cycles, %0d timed, arrival gate held %0d cycles",
             best_count, burst_last[best] - burst_first[best], timed_headers, gate_cycles);
    $display("FIGURE mpps %0.1f", mpps);
    if (timed_headers == 0)
      fail("no header was timed for latency");
    else
      $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // table commands beside a running case

  bit case_running;
  int command_count;

  task automatic save_staging(int words, output logic [255:0] saved);
    logic [31:0] value;
    for (int word = 0; word < words; word++) begin
      if (staging_known[32*word +: 32] != '1) begin
        ctrl_access_locked_read(REG_STAGING + 16'(4 * word), value);
        staging_value[32*word +: 32] = value;
        staging_known[32*word +: 32] = '1;
      end
    end
    saved = staging_value;
  endtask

  task automatic ctrl_access_locked_read(logic [15:0] address, output logic [31:0] data);
    access_result_t result;
    ctrl_access(1'b0, address, 32'h0, 1'b0, result);
    data = result.read_data;
  endtask

  task automatic ctrl_access_locked_write(logic [15:0] address, logic [31:0] data);
    access_result_t result;
    ctrl_access(1'b1, address, data, 1'b0, result);
  endtask

  task automatic restore_staging(int words, logic [255:0] saved);
    for (int word = 0; word < words; word++)
      if (staging_value[32*word +: 32] !== saved[32*word +: 32] || staging_known[32*word +: 32] != '1)
        ctrl_access_locked_write(REG_STAGING + 16'(4 * word), saved[32*word +: 32]);
  endtask

  task automatic command_group(int choice, int key);
    logic [255:0] saved;
    logic [255:0] value;
    logic [31:0] data;
    int table_number;
    int index;
    int words;
    table_number = key / 1024;
    index = key % 1024;
    words = table_words(table_number);
    ctrl_lock();
    case (choice)
      // read a row and compare it
      0, 1, 2: begin
        if (choice == 2)
          table_number = TABLE_STATS;
        words = table_words(table_number);
        save_staging(words, saved);
        read_context = $sformatf("table %0d row %0d under traffic: ", table_number, index);
        ctrl_access_locked_write(REG_COMMAND, command_word(table_number, 1'b0, 1'b0, index));
        for (int word = 0; word < words; word++)
          ctrl_access_locked_read(REG_STAGING + 16'(4 * word), data);
        read_context = "";
        restore_staging(words, saved);
      end
      // write a row back unchanged, keeping latched fields
      3, 4: begin
        if (table_number != TABLE_STATS && row_known_bits(table_number, index) == table_mask(table_number) ||
            table_number == TABLE_CONTEXT) begin
          save_staging(words, saved);
          value = row_shadow(table_number, index);
          for (int word = 0; word < words; word++)
            ctrl_access_locked_write(REG_STAGING + 16'(4 * word), value[32*word +: 32]);
          ctrl_access_locked_write(REG_COMMAND, command_word(table_number, 1'b1, table_number == TABLE_CONTEXT, index));
          restore_staging(words, saved);
        end
      end
      // registers
      default: begin
        case (random_below(5))
          0: ctrl_access_locked_read(REG_RECEIVED + 16'(4 * random_below(4)), data);
          1: ctrl_access_locked_read(REG_TIME_BASE, data);
          2: ctrl_access_locked_read(REG_RELAY + 16'(32 * random_below(RELAY_SLOTS) + 4 * random_below(5)), data);
          3: begin
            index = random_below(8);
            ctrl_access_locked_read(REG_INCREMENT + 16'(4 * index), data);
            if (!increment_unknown[index])
              ctrl_access_locked_write(REG_INCREMENT + 16'(4 * index), increment_value[index]);
          end
          default: ctrl_access_locked_read(REG_IDENTITY, data);
        endcase
      end
    endcase
    command_count++;
    ctrl_unlock();
  endtask

  task automatic commands_thread();
    int keys [$];
    int key;
    int choice;
    while (case_running) begin
      repeat (1 + random_below(4)) ctrl_step();
      if (!case_running)
        break;
      if (headers_since_flush == 0)
        continue;
      keys.delete();
      foreach (row_value[row])
        keys.push_back(row);
      key = keys.size() == 0 ? row_key(TABLE_ADDRESS, random_below(256)) : keys[random_below(keys.size())];
      choice = random_below(6);
      if (choice == 2 && key / 1024 != TABLE_CONTEXT)
        choice = 0;
      command_group(choice, key);
    end
  endtask

  // register map checks

  task automatic register_checks();
    logic [31:0] value;
    logic [255:0] pattern;
    logic [31:0] saved [6];
    int entry;
    host_read(REG_IDENTITY, value);
    host_write(REG_IDENTITY, ~IDENTITY);
    host_read(REG_IDENTITY, value);
    host_read(REG_CONFIG, value);
    host_read(REG_STATUS, value);
    host_read(16'h000C, value);
    host_read(16'h0034, value);
    host_read(16'h0074, value);
    host_write(16'h0080, 32'hFFFF_FFFF);
    host_read(16'h0080, value);
    host_read(16'h00C4, value);
    host_read(16'h00FC, value);
    host_read(REG_RELAY + 16'h14, value);
    host_write(REG_RELAY + 16'h14, 32'hFFFF_FFFF);
    host_read(REG_RELAY + 16'h14, value);
    host_read(REG_RELAY + 16'(32 * RELAY_SLOTS), value);
    host_write(REG_RECEIVED, 32'h5555_5555);
    check_counters();
    host_write(REG_TIME_BASE, 32'h0);
    host_read(REG_TIME_BASE, value);

    // staging words and the commands that do nothing
    for (int word = 0; word < 8; word++) begin
      pattern[32*word +: 32] = random_word();
      host_write(REG_STAGING + 16'(4 * word), pattern[32*word +: 32]);
    end
    host_write(REG_COMMAND, command_word(5 + random_below(3), 1'b0, 1'b0, random_below(1024)));
    host_read(REG_COMMAND, value);
    host_write(REG_COMMAND, command_word(5 + random_below(3), 1'b1, 1'b0, random_below(1024)));
    for (int word = 0; word < 8; word++)
      host_read(REG_STAGING + 16'(4 * word), value);
    verify_row(TABLE_ADDRESS, random_below(256), 1'b1);
    for (int word = 4; word < 8; word++)
      host_read(REG_STAGING + 16'(4 * word), value);
    host_read(REG_COMMAND, value);

    // the last relay entry and increment 7, restored afterwards
    entry = CAM_DEPTH - 1;
    for (int word = 0; word < 5; word++)
      saved[word] = relay_value[entry][word];
    saved[5] = increment_value[7];
    for (int word = 0; word < 5; word++)
      host_write(REG_RELAY + 16'(32 * entry + 4 * word), random_word());
    for (int word = 0; word < 5; word++)
      host_read(REG_RELAY + 16'(32 * entry + 4 * word), value);

    // slots from the depth up read 0 after a write
    for (int missing = CAM_DEPTH; missing < RELAY_SLOTS; missing++)
      for (int word = 0; word < 5; word++) begin
        host_write(REG_RELAY + 16'(32 * missing + 4 * word), random_word() | 32'h1);
        host_read(REG_RELAY + 16'(32 * missing + 4 * word), value);
      end

    // the entries keep their words
    for (int other = 0; other <= entry; other++)
      for (int word = 0; word < 5; word++)
        host_read(REG_RELAY + 16'(32 * other + 4 * word), value);

    for (int word = 4; word >= 0; word--)
      host_write(REG_RELAY + 16'(32 * entry + 4 * word), saved[word]);
    host_write(REG_INCREMENT + 16'h1C, random_word());
    host_read(REG_INCREMENT + 16'h1C, value);
    host_write(REG_INCREMENT + 16'h1C, saved[5]);
  endtask

  // tables in shift mode

  localparam int SCAN_ROWS = 11;

  task automatic scan_checks();
    int table_number [SCAN_ROWS];
    int index [SCAN_ROWS];
    logic [255:0] pattern;
    logic [15:0] first_scan_out;
    bit shifted;
    int waited;

    // rows of every table and bank, from a clean core
    core_reset_pulse();
    table_number = '{TABLE_KEY0, TABLE_KEY1, TABLE_ADDRESS, TABLE_CONTEXT, TABLE_CONTEXT, TABLE_CONTEXT,
                     TABLE_CONTEXT, TABLE_STATS, TABLE_STATS, TABLE_STATS, TABLE_STATS};
    for (int row = 0; row < SCAN_ROWS; row++) begin
      index[row] = row < 3 ? random_below(256) : 256 * ((row - 3) % 4) + random_below(256);
      for (int word = 0; word < 8; word++)
        pattern[32*word +: 32] = random_word();
      write_row(table_number[row], index[row], pattern & table_mask(table_number[row]), 1'b0);
    end
    for (int word = 0; word < 8; word++)
      host_write(REG_STAGING + 16'(4 * word), random_word());

    // a write command for each row, whether or not it is acknowledged
    ctrl_lock();
    ctrl_step();
    scan_active = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    first_scan_out = scan_out;
    shifted = 1'b0;
    for (int row = 0; row < SCAN_ROWS; row++) begin
      ctrl_write = 1'b1;
      ctrl_addr = REG_COMMAND;
      ctrl_wdata = command_word(table_number[row], 1'b1, 1'b0, index[row]);
      ctrl_req = 1'b1;
      for (waited = 0; waited < CORE_ACK_CYCLES && !ctrl_ack; waited++) begin
        ctrl_step();
        shifted |= scan_out !== first_scan_out;
      end
      ctrl_req = 1'b0;
      for (waited = 0; waited < ACK_RELEASE_CYCLES && ctrl_ack; waited++)
        ctrl_step();
      ctrl_step();
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (2) ctrl_step();
    staging_known = '0;
    ctrl_unlock();

    // A netlist with scan chains has shifted every flip-flop in the window, so there both domains are
    // reset and the rows are not compared.
    if (shifted) begin
      $display("scan: scan_out moved, so the rows are not compared after the shift");
      start_engine();
      scan_active = 1'b0;
      return;
    end

    // the registers hold whatever the window left, so the control side is reset first
    scan_active = 1'b0;
    ctrl_lock();
    assert_ctrl_reset();
    repeat (RESET_CYCLES) ctrl_step();
    release_ctrl_reset();
    repeat (RESET_EFFECT_CYCLES + 1) ctrl_step();
    ctrl_unlock();
    for (int row = 0; row < SCAN_ROWS; row++)
      verify_row(table_number[row], index[row], 1'b0);
    core_reset_pulse();
  endtask

  // resets act directly while test_mode is 1
  task automatic test_mode_checks(bit do_core, bit do_ctrl);
    logic [31:0] value;
    test_mode = 1'b1;
    repeat (2) ctrl_step();

    if (do_core) begin
      assert_core_reset();
      for (int cycle = 1; cycle < RESET_EFFECT_CYCLES; cycle++) begin
        core_step();
        if (hdr_in_tready || hdr_out_tvalid)
          fail($sformatf("test mode: core reset not in effect %0d clk_core cycles after rst_core_n fell", cycle));
      end
      repeat (RESET_CYCLES) ctrl_step();
      release_core_reset();
      wait_core_ready("test mode core reset");
    end

    if (do_ctrl) begin
      host_read(REG_IDENTITY, value);
      ctrl_step();
      assert_ctrl_reset();
      ctrl_step();
      if (ctrl_ack || ctrl_rdata != 0)
        fail($sformatf("test mode: control reset not in effect after one clk_ctrl cycle (ack %0d rdata %08x)",
                       ctrl_ack, ctrl_rdata));
      repeat (RESET_CYCLES - 1) ctrl_step();
      release_ctrl_reset();
      host_read(REG_IDENTITY, value);
    end

    // headers and commands as in functional mode
    load_streams();
    out_ready_mode = 2;
    start_traffic();
    repeat (40 + random_below(40)) ctrl_step();
    verify_row(TABLE_CONTEXT, stream_index[random_below(STREAMS)], 1'b0);
    stop_traffic();
    check_counters();
    test_mode = 1'b0;
    repeat (2) ctrl_step();
  endtask

  // reset runs

  bit reset_released;
  longint reset_window_outputs;
  longint reset_window_inputs;

  task automatic reset_driver(int kind, int offset, int spread);
    int core_at;
    int ctrl_at;
    int last;
    core_at = kind == 0 ? -1 : offset;
    ctrl_at = kind == 1 ? -1 : offset + spread;
    if (kind == 2 && ctrl_at < 0)
      ctrl_at = 0;
    last = (core_at > ctrl_at ? core_at : ctrl_at) + RESET_CYCLES;
    for (int cycle = 0; cycle <= last; cycle++) begin
      if (cycle > 0)
        ctrl_step();
      if (cycle == core_at)
        assert_core_reset();
      if (cycle == ctrl_at) begin
        assert_ctrl_reset();
        reset_window_outputs = outputs_seen;
        reset_window_inputs = inputs_total;
      end
      if (core_at >= 0 && cycle == core_at + RESET_CYCLES)
        release_core_reset();
      if (ctrl_at >= 0 && cycle == ctrl_at + RESET_CYCLES) begin
        release_ctrl_reset();
        if (kind == 0 && traffic_enable &&
            (outputs_seen == reset_window_outputs || inputs_total == reset_window_inputs))
          fail($sformatf("headers stopped during the control reset (%0d in, %0d out)",
                         inputs_total - reset_window_inputs, outputs_seen - reset_window_outputs));
      end
    end
    reset_released = 1'b1;
  endtask

  // one reset, asserted a given number of clk_ctrl cycles after a core access starts
  task automatic reset_episode(int kind, int offset, bit abandon);
    access_result_t result;
    logic [31:0] value;
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic [255:0] got_row;
    logic [31:0] increment;
    int victim_row;

    out_ready_mode = 2;
    start_traffic();
    repeat (4 + random_below(20)) ctrl_step();

    // a random mix first
    repeat (random_below(3)) begin
      case (random_below(4))
        0: host_read(REG_STAGING + 16'(4 * random_below(8)), value);
        1: host_write(REG_INCREMENT + 16'h18, random_word());
        2: host_read(REG_RECEIVED + 16'(4 * random_below(4)), value);
        default: host_read(REG_STATUS, value);
      endcase
    end

    // the access that the reset hits
    victim_row = 0;
    old_row = '0;
    new_row = '0;
    ctrl_lock();
    if (kind == 0) begin
      do
        victim_row = random_below(256);
      while (row_value.exists(row_key(TABLE_KEY1, victim_row)));
      old_row = row_shadow(TABLE_KEY1, victim_row);
      for (int way = 0; way < 4; way++)
        new_row[32*way +: 32] = {1'b1, 1'b0, 4'd5, 16'(random_word()), 10'(random_word())};
      for (int word = 0; word < 4; word++)
        ctrl_access_locked_write(REG_STAGING + 16'(4 * word), new_row[32*word +: 32]);
    end
    reset_released = 1'b0;
    fork
      reset_driver(kind, offset, kind == 2 ? random_below(5) - 2 : 0);
    join_none
    abandon_on_reset = abandon;
    if (kind == 0)
      ctrl_access(1'b1, REG_COMMAND, command_word(TABLE_KEY1, 1'b1, 1'b0, victim_row), 1'b1, result);
    else
      ctrl_access(1'b1, REG_COMMAND, command_word(TABLE_STATS, 1'b0, 1'b0, stream_index[0]), 1'b1, result);
    abandon_on_reset = 1'b0;

    // local accesses go on during a core reset
    while (!reset_released && kind == 1 && !rst_core_n) begin
      ctrl_access(1'b0, REG_IDENTITY, 32'h0, 1'b0, result);
      ctrl_access(1'b0, REG_STAGING + 16'(4 * random_below(8)), 32'h0, 1'b0, result);
    end

    // an access in the first cycle after the reset ends
    wait (reset_released);
    increment = random_word();
    if (kind == 0)
      ctrl_access(1'b0, REG_IDENTITY, 32'h0, 1'b1, result);
    else
      ctrl_access(1'b1, REG_INCREMENT + 16'h14, increment, 1'b1, result);
    ctrl_unlock();
    stop_traffic();

    if (kind == 0) begin
      // the staging words survive, and a write the host gave up is done fully or not at all
      for (int word = 0; word < 8; word++)
        host_read(REG_STAGING + 16'(4 * word), value);
      if (abandon) begin
        host_write(REG_COMMAND, command_word(TABLE_KEY1, 1'b0, 1'b0, victim_row));
        for (int word = 0; word < 4; word++) begin
          host_read(REG_STAGING + 16'(4 * word), value);
          got_row[32*word +: 32] = value;
        end
        if (got_row[127:0] !== old_row[127:0] && got_row[127:0] !== new_row[127:0])
          fail($sformatf("key row %0d after a control reset is %032x, neither old %032x nor new %032x", victim_row,
                         got_row[127:0], old_row[127:0], new_row[127:0]));
        write_row(TABLE_KEY1, victim_row, new_row, 1'b0);
      end
      verify_row(TABLE_KEY1, victim_row, 1'b0);
      check_counters();
      write_row(TABLE_KEY1, victim_row, 256'h0, 1'b0);
      row_value.delete(row_key(TABLE_KEY1, victim_row));
      row_unknown.delete(row_key(TABLE_KEY1, victim_row));
    end else begin
      wait_core_ready("after reset");
      check_counters();
      host_read(REG_INCREMENT + 16'h14, value);
      case (offset % 4)
        0: begin
          verify_row(TABLE_STATS, stream_index[offset / 4 % STREAMS], 1'b0);
          verify_row(TABLE_CONTEXT, stream_index[(offset / 4 + 1) % STREAMS], 1'b1);
        end
        1: begin
          host_read(REG_RELAY, value);
          host_read(REG_RELAY + 16'h10, value);
          host_read(REG_RELAY + 16'h30, value);
          host_read(REG_INCREMENT, value);
        end
        2: verify_row(TABLE_ADDRESS, 1 + offset / 4 % STREAMS, 1'b0);
        default: verify_row(TABLE_KEY0, crc32c_key({4'd0, stream_relay_port[0]}) & 255, 1'b0);
      endcase
      load_streams();
    end
  endtask

  task automatic full_zero_check();
    logic [31:0] value;
    check_counters();
    for (int entry = 0; entry < CAM_DEPTH; entry++)
      for (int word = 0; word < 5; word++)
        host_read(REG_RELAY + 16'(32 * entry + 4 * word), value);
    for (int code = 0; code < 8; code++)
      host_read(REG_INCREMENT + 16'(4 * code), value);
    for (int index = 0; index < STREAMS; index++) begin
      verify_row(TABLE_CONTEXT, stream_index[index], 1'b0);
      verify_row(TABLE_STATS, stream_index[index], 1'b0);
      verify_row(TABLE_ADDRESS, index + 1, 1'b0);
      verify_row(index % 2, index % 2 == 0 ? crc32c_key({4'd0, stream_relay_port[index]}) & 255 :
                 crc32c_key({4'd0, stream_relay_port[index]}) >> 8 & 255, 1'b0);
    end
    verify_row(TABLE_STATS, random_below(1024), 1'b0);
  endtask

  task automatic resets_test();
    access_result_t result;
    longint start_edge;
    int length;
    bit do_ctrl;
    bit do_core;
    do_ctrl = reset_kinds == "ctrl" || reset_kinds == "all";
    do_core = reset_kinds == "core" || reset_kinds == "all";
    watchdog_deadline_ns += do_core ? 400000.0 : 150000.0;
    if (crc32c_key(20'h51234) != 32'h422D548D)
      fail("bench CRC-32C does not match the interface example");
    load_streams();
    traffic_tables = 1'b1;

    // length of the access to sweep over
    ctrl_lock();
    start_edge = ctrl_edge;
    ctrl_access(1'b1, REG_COMMAND, command_word(TABLE_STATS, 1'b0, 1'b0, stream_index[0]), 1'b0, result);
    ctrl_unlock();
    length = int'(ctrl_edge - start_edge);
    $display("resets: core access takes %0d clk_ctrl cycles", length);

    if (do_ctrl)
      for (int offset = 0; offset <= length + 1; offset++) begin
        reset_episode(0, offset, 1'b0);
        reset_episode(0, offset, 1'b1);
      end
    if (do_core)
      for (int offset = 0; offset <= length + 1; offset++) begin
        reset_episode(1, offset, 1'b0);
        reset_episode(2, offset, 1'b0);
      end

    // from a random state, then the engine must work again
    out_ready_mode = 2;
    start_traffic();
    repeat (30 + random_below(30)) ctrl_step();
    reset_released = 1'b0;
    fork
      reset_driver(do_core ? 2 : 0, random_below(4), random_below(5) - 2);
    join_none
    wait (reset_released);
    stop_traffic();
    wait_core_ready("final reset");
    if (do_core) begin
      full_zero_check();
      register_checks();
    end
    test_mode_checks(do_core, do_ctrl);
    core_reset_pulse();
    traffic_tables = 1'b0;
    if (case_names != "")
      play_cases();
    check_counters();
  endtask

  // test selection

  task automatic play_cases();
    string name;
    int start;
    bit first;
    start = 0;
    first = 1'b1;
    for (int index = 0; index <= case_names.len(); index++)
      if (index == case_names.len() || case_names.getc(index) == ",") begin
        name = case_names.substr(start, index - 1);
        start = index + 1;
        if (name == "")
          continue;
        if (!first)
          core_reset_pulse();
        first = 1'b0;
        time_origin = 0;
        arrival_gate = 1'b0;
        play_case(name);
        check_counters();
      end
  endtask

  // the deadline grows with the work loaded, so that a hang ends soon
  real watchdog_deadline_ns;

  task automatic watchdog();
    watchdog_deadline_ns = watchdog_us * 1000.0;
    while ($realtime < watchdog_deadline_ns)
      #(1000.0);
    fail($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
    finish_run();
  endtask

  initial begin
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    hdr_in_tdata = '0;
    hdr_in_tuser = '0;
    hdr_in_tvalid = 1'b0;
    hdr_out_tready = 1'b1;
    ctrl_req = 1'b0;
    ctrl_write = 1'b0;
    ctrl_addr = '0;
    ctrl_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_edge = 0;
    ctrl_edge = 0;
    error_count = 0;
    core_reset_count = 0;
    ctrl_reset_count = 0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    core_fall_time = 0.0;
    core_rise_time = -1.0;
    ctrl_fall_edge = 0;
    ctrl_rise_edge = 0;
    scan_active = 1'b0;
    core_ready_known = 1'b0;
    core_flush_pending = 1'b1;
    staging_value = '0;
    staging_known = '0;
    command_value = '0;
    command_known = 1'b0;
    in_pending_valid = 1'b0;
    in_fire_seen = 1'b0;
    prev_in_tready = 1'b0;
    prev_out_valid = 1'b0;
    prev_out_fire = 1'b0;
    prev_out_tdata = '0;
    prev_out_tuser = '0;
    prev_rst_core_n = 1'b0;
    prev_core_reset_count = 0;
    monitor_armed = 1'b0;
    inputs_total = 0;
    outputs_seen = 0;
    max_latency = 0;
    timed_headers = 0;
    out_ready_constant = 1'b1;
    out_ready_mode = 0;
    ready_phase_left = 0;
    ready_pattern = 0;
    ready_count = 0;
    core_access_serial = 0;
    core_access_active = 1'b0;
    arrival_gate = 1'b0;
    time_origin = 0;
    time_base_read = 0;
    time_base_edge = 0;
    gate_cycles = 0;
    ctrl_ack_seen = 1'b0;
    ctrl_rdata_seen = '0;
    prev_ctrl_ack = 1'b0;
    prev_ctrl_rdata = '0;
    ctrl_read_open = 1'b0;
    ctrl_req_fall_edge = 0;
    ack_rise_edge = 0;
    ack_rise_core_edge = 0;
    ack_core_reset_count = 0;
    ctrl_busy = 1'b0;
    request_pending = 1'b0;
    read_context = "";
    last_time_base_value = 0;
    last_time_base_low = 0;
    last_time_base_high = 0;
    last_time_base_reset = -1;
    max_core_ack = 0;
    core_accesses = 0;
    abandon_on_reset = 1'b0;
    burst_number = 0;
    gate_in_burst = 0;
    ctrl_monitor_armed = 1'b0;
    streams_loaded = 1'b0;
    arrival_tag = 32'h1000;
    traffic_enable = 1'b0;
    traffic_running = 1'b0;
    traffic_tables = 1'b0;
    traffic_reset_mark = 0;
    case_running = 1'b0;
    command_count = 0;
    reset_released = 1'b0;
    clear_core_shadows();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_names))
      case_names = test_name == "resets" ? "" : "workload";
    if (!$value$plusargs("reset=%s", reset_kinds))
      reset_kinds = "all";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 60;
    core_period_ns = 0.943;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    ctrl_period_ns = 4.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    core_drive_ns = $rtoi(core_period_ns * 200.0 + 0.5) / 1000.0;
    core_sample_ns = $rtoi(core_period_ns * 600.0 + 0.5) / 1000.0;
    ctrl_drive_ns = 0.8;
    ctrl_sample_ns = 2.4;
    $display("test %s, case %s, seed %0d, clk_core %0.3f ns, CAM depth %0d", test_name, case_names, seed, core_period_ns,
             CAM_DEPTH);

    fork
      run_core_clock();
      run_ctrl_clock(random_below(4000) / 1000.0);
      watchdog();
      control_server();
    join_none

    start_engine();
    case (test_name)
      "workload", "cases": begin
        play_cases();
        if (test_name == "workload")
          report_workload();
      end
      "backpressure": begin
        out_ready_mode = 1;
        out_ready_constant = 1'b0;
        play_cases();
      end
      "commands": begin
        out_ready_mode = 1;
        out_ready_constant = 1'b0;
        case_running = 1'b1;
        fork
          commands_thread();
        join_none
        play_cases();
        case_running = 1'b0;
        wait (!ctrl_busy);
        repeat (20) ctrl_step();
        register_checks();
        scan_checks();
        $display("commands: %0d beside the headers, longest core acknowledge %0d clk_ctrl cycles over %0d accesses",
                 command_count, max_core_ack, core_accesses);
        $display("FIGURE command_ack_cycles %0d", max_core_ack);
      end
      "resets":
        resets_test();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
