--- a/rtl/mre_ctrl_port.sv
+++ b/rtl/mre_ctrl_port.sv
@@ -23,6 +23,7 @@
 
   localparam logic [31:0] IDENTITY = 32'h4D52_4531;
   localparam logic [15:0] COMMAND_ADDR = 16'h0030;
+  localparam logic [15:0] SOURCE_FLAG_ADDR = 16'h0080;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -91,6 +92,9 @@
     if (addr[15:6] == 10'h001) begin
       core_access = 1'b1;
     end
+    if (addr[15:2] == SOURCE_FLAG_ADDR[15:2]) begin
+      core_access = 1'b1;
+    end
     // relay entries, room for sixteen
     if (addr[15:10] == 6'd0 && (addr[9:8] == 2'd1 || addr[9:8] == 2'd2)) begin
       core_access = 1'b1;
--- a/rtl/mre_ctrl_regs.sv
+++ b/rtl/mre_ctrl_regs.sv
@@ -32,7 +32,9 @@
   input  logic [255:0] increments,
   input  logic [31:0]  time_base,
   input  logic         out_fire,
-  input  logic [1:0]   out_verdict
+  input  logic [1:0]   out_verdict,
+  input  logic         patch_valid,
+  input  logic [15:0]  patch_word
 );
 
   typedef enum logic [1:0] {
@@ -61,12 +63,18 @@
   logic        counter_access;
   logic        increment_access;
   logic        cam_access;
+  logic        source_access;
   logic [4:0]  cam_slot;
   logic [31:0] register_rdata;
   logic        copy;
   logic        register_done;
   logic        table_done;
 
+  logic        source_cause;
+  logic        source_clear;
+  logic        source_changed;
+  logic [9:0]  source_stream;
+
   mre_sync u_request_sync (
     .clk(clk),
     .d  (xreq),
@@ -104,6 +112,7 @@
                    && access_addr[9:8] != 2'd0
                    && {1'b0, cam_slot} < 6'(CAM_DEPTH)
                    && access_addr[4:2] <= 3'd4;
+  assign source_access = access_addr[15:2] == 14'h0020;
 
   always_comb begin
     register_rdata = 32'd0;
@@ -113,6 +122,9 @@
     if (cam_access) begin
       register_rdata = cam_rdata;
     end
+    if (source_access) begin
+      register_rdata = {6'd0, source_stream, 15'd0, source_changed};
+    end
     if (counter_access) begin
       case (access_addr[4:2])
         3'd0: register_rdata = received;
@@ -228,6 +240,24 @@
 
   assign xresult = {result_high, result_low};
 
+  // source-change flag
+  // A cause on the edge of a clear sets the flag again and loads its own stream, so that no
+  // event is lost.
+  assign source_cause = patch_valid && patch_word[5:2] == 4'd7;
+  assign source_clear = state == DECODE && access_write && source_access && access_data[0];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      source_changed <= 1'b0;
+      source_stream <= 10'd0;
+    end else begin
+      source_changed <= source_cause | (source_changed & ~source_clear);
+      if (source_cause && (!source_changed || source_clear)) begin
+        source_stream <= patch_word[15:6];
+      end
+    end
+  end
+
   // global counters
 
   logic       fire;
--- a/rtl/mre_engine.sv
+++ b/rtl/mre_engine.sv
@@ -230,7 +230,9 @@
     .increments  (increments),
     .time_base   (time_base),
     .out_fire    (out_fire),
-    .out_verdict (out_verdict)
+    .out_verdict (out_verdict),
+    .patch_valid (patch_valid),
+    .patch_word  (patch_verdict)
   );
 
   // command completion, on the edge where the row is read or written
