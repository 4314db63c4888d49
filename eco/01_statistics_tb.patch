--- a/tb/mre_engine_tb.sv
+++ b/tb/mre_engine_tb.sv
@@ -1115,9 +1115,14 @@
     bit burst_open;
     header_record_t header;
 
-    path = {"tests/cases/", name, ".hex"};
+    // the revision's own cases first, then the base cases that it plays unchanged
+    path = {"tests/cases/eco/", name, ".hex"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
+      path = {"tests/cases/", name, ".hex"};
+      handle = $fopen(path, "r");
+    end
+    if (handle == 0) begin
       fail($sformatf("case file %s missing", path));
       return;
     end
@@ -1144,7 +1149,7 @@
     end
     if (inputs != outputs)
       fail($sformatf("case %s has %0d headers in and %0d out", name, inputs, outputs));
-    $display("case %s: %0d headers", name, inputs);
+    $display("case %s: %0d headers from %s", name, inputs, path);
     for (int index = 0; index < CASE_WORDS && case_memory[index][703:696] != OP_END; index++)
       watchdog_deadline_ns += 30.0;
 
