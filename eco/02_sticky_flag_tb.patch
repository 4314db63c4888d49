--- a/tb/mre_engine_tb.sv
+++ b/tb/mre_engine_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [15:0] REG_INCREMENT = 16'h0040;
   localparam logic [15:0] REG_RECEIVED = 16'h0060;
   localparam logic [15:0] REG_TIME_BASE = 16'h0070;
+  localparam logic [15:0] REG_SOURCE_FLAG = 16'h0080;
   localparam logic [15:0] REG_RELAY = 16'h0100;
   localparam int RELAY_SLOTS = 16;
   localparam logic [31:0] IDENTITY = 32'h4D52_4531;
@@ -45,6 +46,7 @@
   localparam int RESET_CYCLES = 6;
   localparam int INIT_CYCLES = 512;
   localparam int QUEUE_DEPTH = 8;
+  localparam int CAUSE_EFFECT_CYCLES = 11;
 
   // allowances where the interface gives no figure
   localparam int ACK_RELEASE_CYCLES = 16;
@@ -115,6 +117,7 @@
     int access_serial;
     bit timed;
     int tables_mark;
+    longint serial;
   } header_record_t;
 
   typedef struct {
@@ -123,6 +126,8 @@
     bit core_straddle;
     bit ctrl_disturbed;
     bit abandoned;
+    longint request_core_edge;
+    longint ack_core_edge;
   } access_result_t;
 
   // run settings
@@ -280,6 +285,15 @@
   longint outputs_total;
   longint outputs_verdict [3];
 
+  // source-change flag, as far as the bench can tell it
+  bit flag_value;
+  logic [9:0] flag_index;
+  bit flag_known;
+  bit flag_index_known;
+  bit flag_access_quiet;
+  longint flag_blur_serial;
+  longint cause_inputs;
+
   function automatic int row_key(int table_number, int index);
     if (table_number == TABLE_CONTEXT || table_number == TABLE_STATS)
       return table_number * 1024 + (index & 1023);
@@ -335,6 +349,10 @@
     outputs_total = 0;
     for (int verdict = 0; verdict < 3; verdict++)
       outputs_verdict[verdict] = 0;
+    flag_value = 1'b0;
+    flag_index = '0;
+    flag_known = 1'b1;
+    flag_index_known = 1'b1;
   endfunction
 
   // header streams
@@ -391,6 +409,51 @@
     endcase
   endfunction
 
+  function automatic bit may_cause(header_record_t record);
+    if (record.expect_index >= 0)
+      return expect_tuser[record.expect_index][5:2] == 4'd7;
+    return record.reasons == 0 || record.reasons[7];
+  endfunction
+
+  function automatic int causes_in_engine();
+    int count;
+    count = 0;
+    foreach (in_queue[position])
+      if (may_cause(in_queue[position]))
+        count++;
+    return count;
+  endfunction
+
+  function automatic void flag_cause(int stream, longint serial);
+    // the header entered before an uncertain clear ended, so its order against that clear is free
+    if (serial < flag_blur_serial) begin
+      flag_known = 1'b0;
+      flag_index_known = 1'b0;
+      return;
+    end
+    if (!flag_known)
+      flag_index_known = flag_index_known && flag_index == 10'(stream);
+    else if (!flag_value)
+      flag_index_known = 1'b1;
+    if (!flag_known || !flag_value)
+      flag_index = 10'(stream);
+    flag_value = 1'b1;
+    flag_known = 1'b1;
+  endfunction
+
+  function automatic void flag_clear(bit certain);
+    if (certain) begin
+      flag_value = 1'b0;
+      flag_known = 1'b1;
+    end else begin
+      flag_known = 1'b0;
+      if (!flag_access_quiet) begin
+        flag_index_known = 1'b0;
+        flag_blur_serial = inputs_total;
+      end
+    end
+  endfunction
+
   function automatic void check_output(longint out_edge);
     header_record_t record;
     logic [63:0] want_user;
@@ -440,6 +503,8 @@
     outputs_total++;
     if (reason >= 4)
       stream_hits++;
+    if (reason == 7)
+      flag_cause(stream, record.serial);
     if (verdict < 3)
       outputs_verdict[verdict]++;
     if (out_ready_constant && record.timed && record.access_serial == core_access_serial && !core_access_active) begin
@@ -511,6 +576,9 @@
           record.reasons = (1 << 1) | (1 << 2);
           record.stream = -1;
         end
+        record.serial = inputs_total;
+        if (may_cause(record))
+          cause_inputs++;
         in_queue.push_back(record);
         inputs_total++;
         headers_since_flush++;
@@ -709,7 +777,7 @@
       return KIND_LOCAL;
     if (word >= REG_STAGING && word <= REG_STAGING + 16'h1C)
       return KIND_LOCAL;
-    if (word == REG_COMMAND)
+    if (word == REG_COMMAND || word == REG_SOURCE_FLAG)
       return KIND_CORE;
     if (word >= REG_INCREMENT && word <= REG_TIME_BASE)
       return KIND_CORE;
@@ -757,6 +825,15 @@
         if (word == REG_COMMAND) begin
           value = command_value;
           known = command_known ? '1 : '0;
+        end else if (word == REG_SOURCE_FLAG) begin
+          value = {6'b0, flag_index, 15'b0, flag_value};
+          known = 32'hFC00_FFFE;
+          if (flag_known && flag_value && flag_index_known)
+            known = '1;
+          else if (causes_in_engine() == 0) begin
+            known[0] = flag_known;
+            known[25:16] = {10{flag_index_known}};
+          end
         end else if (word >= REG_INCREMENT && word < REG_RECEIVED) begin
           index = (word - REG_INCREMENT) / 4;
           value = increment_value[index];
@@ -809,6 +886,9 @@
         if (uncertain)
           staging_known &= ~table_mask(table_number);
       end
+    end else if (word == REG_SOURCE_FLAG) begin
+      if (data[0])
+        flag_clear(!uncertain && flag_access_quiet);
     end else if (word >= REG_INCREMENT && word < REG_RECEIVED) begin
       index = (word - REG_INCREMENT) / 4;
       increment_value[index] = data;
@@ -859,6 +939,8 @@
     longint start;
     int waited;
     int bound;
+    longint start_cause_inputs;
+    int start_causes;
     result = '{default: 0};
     kind = register_kind(address);
     if (!aligned)
@@ -884,6 +966,8 @@
     start_core_resets = core_reset_count;
     start_ready = core_ready_known && rst_core_n;
     arrived_in_reset = core_in_reset_window(rise_time);
+    start_cause_inputs = cause_inputs;
+    start_causes = causes_in_engine();
     if (kind != KIND_LOCAL) begin
       core_access_serial++;
       core_access_active = 1'b1;
@@ -906,6 +990,8 @@
       end
     end
     result.read_data = ctrl_rdata_seen;
+    result.request_core_edge = rise_core_edge;
+    result.ack_core_edge = ack_rise_core_edge;
     result.ctrl_disturbed = ctrl_reset_count != start_ctrl_resets;
     result.core_straddle = core_reset_count != start_core_resets && !arrived_in_reset;
     if (arrived_in_reset && core_reset_count != start_core_resets)
@@ -926,6 +1012,7 @@
     ctrl_read_open = 1'b0;
     if (kind != KIND_LOCAL)
       core_access_active = 1'b0;
+    flag_access_quiet = start_causes == 0 && cause_inputs == start_cause_inputs;
     if (result.abandoned) begin
       note_access(write, address, data, 1'b1);
       return;
@@ -956,6 +1043,10 @@
                        address));
     end
 
+    // a cause that entered during the access may act before or after it
+    if ({address[15:2], 2'b00} == REG_SOURCE_FLAG && cause_inputs != start_cause_inputs && want_known != '1)
+      want_known = 32'hFC00_FFFE;
+
     // read value
     if (!write && !result.core_straddle) begin
       if ((result.read_data & want_known) !== (want_value & want_known))
@@ -2035,6 +2126,331 @@
     check_counters();
   endtask
 
+  // source-change flag runs
+
+  localparam int FLAG_STREAMS = 16;
+  localparam int FLAG_SWEEP = 40;
+  int flag_stream [FLAG_STREAMS];
+  logic [31:0] flag_address [FLAG_STREAMS];
+  logic [15:0] flag_port [FLAG_STREAMS];
+  logic [15:0] flag_relay_port [FLAG_STREAMS];
+  logic [31:0] flag_ssrc [FLAG_STREAMS];
+  logic [15:0] flag_sequence [FLAG_STREAMS];
+  longint flag_cause_edge [FLAG_STREAMS];
+
+  function automatic logic [31:0] flag_word(bit set, int number);
+    return {6'b0, 10'(flag_stream[number]), 15'b0, set};
+  endfunction
+
+  // latched streams of their own, placed beside the bench streams
+  task automatic load_flag_streams(int count);
+    logic [255:0] context_row;
+    logic [255:0] key_row;
+    logic [19:0] key;
+    logic [31:0] hash;
+    int row;
+    int way;
+    int bank;
+    flag_stream = '{10'h3A5, 10'h05A, 10'h1C3, 10'h2F0, 10'h0FF, 10'h300, 10'h17E, 10'h281,
+                    10'h0C6, 10'h39B, 10'h244, 10'h111, 10'h1EE, 10'h3D7, 10'h068, 10'h2B9};
+    for (int number = 0; number < count; number++) begin
+      flag_address[number] = 32'hC633_6420 + 32'(number);
+      flag_port[number] = 16'h4000 + 16'(4 * number);
+      flag_relay_port[number] = 16'h3000 + 16'(2 * number);
+      flag_ssrc[number] = random_word();
+      flag_sequence[number] = 16'(random_word());
+      write_row(TABLE_ADDRESS, 32 + number, {224'b0, flag_address[number]}, 1'b0);
+      context_row = '0;
+      context_row[31:0] = flag_ssrc[number];
+      context_row[47:32] = flag_port[number];
+      context_row[63:48] = 16'd5004;
+      context_row[79:64] = flag_relay_port[number];
+      context_row[87:80] = 8'(32 + number);
+      context_row[95:88] = 8'(32 + number);
+      context_row[99:96] = 4'd1;
+      context_row[103] = 1'b1;
+      context_row[104] = 1'b1;
+      write_row(TABLE_CONTEXT, flag_stream[number], context_row, 1'b0);
+      key = {4'd0, flag_relay_port[number]};
+      hash = crc32c_key(key);
+      way = -1;
+      for (bank = 0; bank < 2 && way < 0; bank++) begin
+        row = bank == 0 ? hash[7:0] : hash[15:8];
+        key_row = row_shadow(bank, row);
+        for (int slot = 0; slot < 4 && way < 0; slot++)
+          if (!key_row[32*slot + 31])
+            way = slot;
+        if (way >= 0)
+          break;
+      end
+      if (way < 0) begin
+        fail($sformatf("bench error: no free way for flag stream %0d", number));
+        finish_run();
+      end
+      key_row[32*way +: 32] = {1'b1, 1'b0, key, 10'(flag_stream[number])};
+      write_row(bank, row, key_row, 1'b0);
+    end
+  endtask
+
+  // a header of a flag stream, from its own source or from a moved one
+  function automatic header_record_t flag_header(int number, bit moved);
+    header_record_t record;
+    logic [15:0] length;
+    length = 16'd200;
+    flag_sequence[number] += 16'd1;
+    record.tdata = ipv4_rtp(flag_address[number], RELAY_ADDRESS, moved ? flag_port[number] ^ 16'h0101 : flag_port[number],
+                            flag_relay_port[number], flag_sequence[number], 32'(flag_sequence[number]) * 160,
+                            flag_ssrc[number], length);
+    record.reasons = moved ? 1 << 7 : (1 << 0) | (1 << 9) | (1 << 10);
+    record.stream = flag_stream[number];
+    record.expect_index = -1;
+    record.origin = 0;
+    record.burst = -1;
+    record.in_edge = 0;
+    record.access_serial = 0;
+    record.timed = 1'b0;
+    record.tables_mark = core_reset_count;
+    arrival_tag += 32'd3;
+    record.tuser = {length, arrival_tag};
+    return record;
+  endfunction
+
+  // tvalid is driven at the core drive point, or the monitor misses the transfer
+  task automatic send_flag_header(int number, bit moved, bit core_aligned);
+    if (!core_aligned)
+      core_step();
+    send_header(flag_header(number, moved), 0);
+    flag_cause_edge[number] = core_edge;
+  endtask
+
+  task automatic flag_expect(logic [31:0] value, string what);
+    logic [31:0] data;
+    wait_engine_empty(what);
+    host_read(REG_SOURCE_FLAG, data);
+    if (data !== value)
+      fail($sformatf("source flag %s: read %08x expected %08x", what, data, value));
+  endtask
+
+  // flag set by stream 0 alone, or cleared after it
+  task automatic flag_prepare(bit set, string what);
+    wait_engine_empty(what);
+    host_write(REG_SOURCE_FLAG, 32'h1);
+    send_flag_header(0, 1'b1, 1'b0);
+    if (!set) begin
+      wait_engine_empty(what);
+      host_write(REG_SOURCE_FLAG, 32'h1);
+    end
+    flag_expect(flag_word(set, 0), what);
+  endtask
+
+  // A clear is swept across a burst of causes from streams 1 to 15, two cycles apart. The first
+  // cause that takes effect in or after the clear's cycle is the one that the flag must name.
+  task automatic flag_sweep();
+    access_result_t result;
+    logic [31:0] data;
+    longint effect;
+    longint previous;
+    int found;
+    int in_burst;
+    int past_burst;
+    int earliest;
+    int latest;
+    in_burst = 0;
+    past_burst = 0;
+    earliest = 1 << 30;
+    latest = -(1 << 30);
+    for (int delay = 0; delay < FLAG_SWEEP; delay++) begin
+      flag_prepare(1'b1, "before the clear");
+      for (int number = 0; number < FLAG_STREAMS; number++)
+        flag_cause_edge[number] = 0;
+      core_step();
+      fork
+        for (int number = 1; number < FLAG_STREAMS; number++)
+          send_flag_header(number, 1'b1, 1'b1);
+        begin
+          core_wait(delay);
+          ctrl_lock();
+          ctrl_access(1'b1, REG_SOURCE_FLAG, 32'h1, 1'b0, result);
+          ctrl_unlock();
+        end
+      join
+      wait_engine_empty("sweep");
+      host_read(REG_SOURCE_FLAG, data);
+
+      found = -1;
+      for (int number = 1; number < FLAG_STREAMS; number++)
+        if (data == flag_word(1'b1, number))
+          found = number;
+      if (data == flag_word(1'b0, 0)) begin
+        effect = flag_cause_edge[FLAG_STREAMS - 1] + CAUSE_EFFECT_CYCLES;
+        if (effect >= result.ack_core_edge)
+          fail($sformatf("source flag sweep %0d: cleared, but the last cause acted on edge %0d, after the acknowledge on %0d",
+                         delay, effect, result.ack_core_edge));
+        past_burst++;
+      end else if (found < 0) begin
+        fail($sformatf("source flag sweep %0d: read %08x, neither cleared nor named after a cause of the burst", delay, data));
+      end else begin
+        effect = flag_cause_edge[found] + CAUSE_EFFECT_CYCLES;
+        previous = found == 1 ? -1 : flag_cause_edge[found - 1] + CAUSE_EFFECT_CYCLES;
+        if (effect <= result.request_core_edge || previous >= result.ack_core_edge)
+          fail($sformatf("source flag sweep %0d: cause %0d named, acting on edge %0d after one on %0d, but the clear ran between edges %0d and %0d",
+                         delay, found, effect, previous, result.request_core_edge + 1, result.ack_core_edge));
+        if (found > 1) begin
+          in_burst++;
+          if (effect - result.request_core_edge < earliest)
+            earliest = int'(effect - result.request_core_edge);
+          if (effect - result.request_core_edge > latest)
+            latest = int'(effect - result.request_core_edge);
+        end
+      end
+    end
+    $display("flag sweep: %0d clears inside the burst, %0d after it, the named cause acted %0d to %0d core cycles after the request",
+             in_burst, past_burst, earliest, latest);
+    if (in_burst < FLAG_SWEEP / 4)
+      fail($sformatf("source flag sweep: only %0d of %0d clears fell inside the burst", in_burst, FLAG_SWEEP));
+  endtask
+
+  // A reset cuts off a flag read in each cycle of the access, and the read is repeated in the first
+  // cycle after the reset ends. A cause can arrive while the control side is in reset.
+  task automatic flag_read_resets();
+    access_result_t result;
+    logic [31:0] data;
+    logic [31:0] want;
+    longint start_edge;
+    int length;
+    int kind;
+    start_edge = ctrl_edge;
+    host_read(REG_SOURCE_FLAG, data);
+    length = int'(ctrl_edge - start_edge);
+    $display("flag resets: a flag read takes %0d clk_ctrl cycles", length);
+
+    // control reset, the flag keeps its state
+    for (int offset = 0; offset <= length + 1; offset++) begin
+      kind = offset % 3;
+      flag_prepare(kind == 0, "before the control reset");
+      want = kind == 2 ? flag_word(1'b1, 1) : flag_word(kind == 0, 0);
+      ctrl_lock();
+      reset_released = 1'b0;
+      fork
+        reset_driver(0, offset, 0);
+        if (kind == 2) begin
+          wait (!rst_ctrl_n);
+          send_flag_header(1, 1'b1, 1'b0);
+        end
+      join_none
+      abandon_on_reset = 1'b1;
+      ctrl_access(1'b0, REG_SOURCE_FLAG, 32'h0, 1'b1, result);
+      abandon_on_reset = 1'b0;
+      if (!result.abandoned && !result.ctrl_disturbed && result.read_data !== flag_word(kind == 0, 0) &&
+          result.read_data !== want)
+        fail($sformatf("source flag read before the control reset %0d: %08x", offset, result.read_data));
+      wait (reset_released);
+      ctrl_access(1'b0, REG_SOURCE_FLAG, 32'h0, 1'b1, result);
+      ctrl_unlock();
+      wait_engine_empty("control reset");
+      if (result.read_data !== want)
+        fail($sformatf("source flag after a control reset at offset %0d: read %08x expected %08x", offset,
+                       result.read_data, want));
+      flag_expect(want, "after the control reset");
+    end
+
+    // Core reset, the read returns the flag or, when it runs again after the initialization, zero.
+    // Only relay entry 0 and stream 0 are loaded again, which is all that the next pass needs.
+    for (int offset = 0; offset <= length + 1; offset++) begin
+      flag_prepare(1'b1, "before the core reset");
+      ctrl_lock();
+      reset_released = 1'b0;
+      fork
+        reset_driver(1, offset, 0);
+      join_none
+      ctrl_access(1'b0, REG_SOURCE_FLAG, 32'h0, 1'b1, result);
+      if (result.read_data !== flag_word(1'b1, 0) && result.read_data !== 32'h0)
+        fail($sformatf("source flag read cut off by a core reset at offset %0d: %08x", offset, result.read_data));
+      wait (reset_released);
+      ctrl_access(1'b0, REG_SOURCE_FLAG, 32'h0, 1'b1, result);
+      ctrl_unlock();
+      if (result.read_data !== 32'h0)
+        fail($sformatf("source flag after a core reset at offset %0d: read %08x expected 0", offset, result.read_data));
+      wait_core_ready("flag core reset");
+      host_write(REG_RELAY + 16'h00, RELAY_ADDRESS);
+      host_write(REG_RELAY + 16'h10, 32'h1);
+      load_flag_streams(1);
+    end
+    load_streams();
+    load_flag_streams(FLAG_STREAMS);
+  endtask
+
+  // Each reset alone, with traffic running and the flag set by stream 0. A flag read goes either
+  // while the reset is asserted or in the first cycle after it ends.
+  task automatic flag_traffic_reset(int kind, bit during);
+    access_result_t result;
+    logic [31:0] want;
+    string what;
+    what = kind == 0 ? "control reset" : "core reset";
+    flag_prepare(1'b1, {"before the ", what, " under traffic"});
+    want = kind == 0 ? flag_word(1'b1, 0) : 32'h0;
+    out_ready_mode = 2;
+    start_traffic();
+    repeat (20 + random_below(40)) ctrl_step();
+    ctrl_lock();
+    reset_released = 1'b0;
+    fork
+      reset_driver(kind, 0, 0);
+    join_none
+    if (during) begin
+      repeat (2) ctrl_step();
+      ctrl_access(1'b0, REG_SOURCE_FLAG, 32'h0, 1'b1, result);
+      if (result.read_data !== want)
+        fail($sformatf("source flag read sent during the %s: %08x expected %08x", what, result.read_data, want));
+    end
+    wait (reset_released);
+    if (!during) begin
+      ctrl_access(1'b0, REG_SOURCE_FLAG, 32'h0, 1'b1, result);
+      if (result.read_data !== want)
+        fail($sformatf("source flag in the first cycle after the %s: read %08x expected %08x", what,
+                       result.read_data, want));
+    end
+    ctrl_unlock();
+    if (kind == 1)
+      wait_core_ready({what, " under traffic"});
+    repeat (20 + random_below(20)) ctrl_step();
+    stop_traffic();
+    flag_expect(want, {"after the ", what, " under traffic"});
+    if (kind == 1) begin
+      load_streams();
+      load_flag_streams(FLAG_STREAMS);
+      send_flag_header(2, 1'b1, 1'b0);
+      flag_expect(flag_word(1'b1, 2), {"first cause after the ", what});
+    end
+  endtask
+
+  task automatic flag_test();
+    watchdog_deadline_ns += 150000.0;
+    load_streams();
+    load_flag_streams(FLAG_STREAMS);
+    traffic_tables = 1'b1;
+    flag_expect(32'h0, "after start");
+    send_flag_header(3, 1'b0, 1'b0);
+    flag_expect(32'h0, "after a header from the own source");
+    send_flag_header(0, 1'b1, 1'b0);
+    flag_expect(flag_word(1'b1, 0), "first cause");
+    send_flag_header(1, 1'b1, 1'b0);
+    flag_expect(flag_word(1'b1, 0), "second cause");
+
+    flag_sweep();
+    flag_read_resets();
+    flag_traffic_reset(0, 1'b0);
+    flag_traffic_reset(0, 1'b1);
+    flag_traffic_reset(1, 1'b0);
+    flag_traffic_reset(1, 1'b1);
+
+    traffic_tables = 1'b0;
+    core_reset_pulse();
+    if (case_names != "")
+      play_cases();
+    check_counters();
+  endtask
+
   // test selection
 
   task automatic play_cases();
@@ -2161,6 +2577,9 @@
     case_running = 1'b0;
     command_count = 0;
     reset_released = 1'b0;
+    flag_access_quiet = 1'b1;
+    flag_blur_serial = 0;
+    cause_inputs = 0;
     clear_core_shadows();
 
     if (!$value$plusargs("test=%s", test_name))
@@ -2225,6 +2644,8 @@
       end
       "resets":
         resets_test();
+      "flag":
+        flag_test();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
