--- a/tb/ete_engine_tb.sv
+++ b/tb/ete_engine_tb.sv
@@ -7,6 +7,7 @@
   import ete_tb_pkg::*;
   import ete_scoreboard_pkg::*;
   import ete_tests_pkg::*;
+  import ete_margin_tests_pkg::*;
 
   ete_tb_if bus ();
 
@@ -133,6 +134,7 @@
 
   string test_name;
   ete_tests tests;
+  ete_margin_tests margin_tests;
 
   initial begin
     int seed;
@@ -145,8 +147,16 @@
     revision_b = $test$plusargs("revision=b");
     void'($urandom(seed));
 
-    tests = new(bus, seed);
-    tests.run(test_name);
+    if (test_name == "margin") begin
+      margin_tests = new(bus, seed);
+      margin_tests.run_margin();
+    end else if (test_name == "directed" && revision_b) begin
+      margin_tests = new(bus, seed);
+      margin_tests.run_directed_and_margin();
+    end else begin
+      tests = new(bus, seed);
+      tests.run(test_name);
+    end
     finish_run(1'b1);
   end
 
--- a/tb/ete_revision_pkg.sv
+++ b/tb/ete_revision_pkg.sv
@@ -4,7 +4,7 @@
 
   // MARGIN, SLICE_CFG[7:4]: revision A reads zero after reset and ignores
   // writes. Revision B resets it to 2 and takes every write.
-  localparam logic [3:0] MARGIN_AFTER_RESET = 4'd0;
-  localparam bit MARGIN_WRITABLE = 1'b0;
+  localparam logic [3:0] MARGIN_AFTER_RESET = 4'd2;
+  localparam bit MARGIN_WRITABLE = 1'b1;
 
 endpackage
