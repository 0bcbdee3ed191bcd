--- a/rtl/slice/ete_config.sv
+++ b/rtl/slice/ete_config.sv
@@ -17,9 +17,12 @@
   // FIELDS
   output logic        promote_enable,
   output logic        age_enable,
+  output logic [3:0]  margin,
   output logic [4:0]  age_shift            // 4 to 24
 );
 
+  localparam logic [3:0] MARGIN_RESET = 4'd2;
+
   logic        write;
   logic [3:0]  address;
   logic [15:0] installs;
@@ -43,16 +46,19 @@
     if (!rst_n) begin
       promote_enable <= SLICE_CFG_RESET[SLICE_CFG_PROMOTE_EN];
       age_enable <= SLICE_CFG_RESET[SLICE_CFG_AGE_EN];
+      margin <= MARGIN_RESET;
       age_shift <= SLICE_CFG_RESET[SLICE_CFG_AGE_SHIFT_LSB +: 5];
     end else if (write && address == 4'd0) begin
       promote_enable <= packet_body[SLICE_CFG_PROMOTE_EN];
       age_enable <= packet_body[SLICE_CFG_AGE_EN];
+      margin <= packet_body[SLICE_CFG_MARGIN_LSB +: 4];
       age_shift <= shift_held;
     end
   end
 
-  assign cfg_value = {11'd0, age_shift, 14'd0, age_enable, promote_enable};
-  assign cfg_next = {11'd0, shift_held, 14'd0, packet_body[SLICE_CFG_AGE_EN], packet_body[SLICE_CFG_PROMOTE_EN]};
+  assign cfg_value = {11'd0, age_shift, 8'd0, margin, 2'd0, age_enable, promote_enable};
+  assign cfg_next = {11'd0, shift_held, 8'd0, packet_body[SLICE_CFG_MARGIN_LSB +: 4], 2'd0,
+                     packet_body[SLICE_CFG_AGE_EN], packet_body[SLICE_CFG_PROMOTE_EN]};
 
   // SLICE_STATS
   always_ff @(posedge clk) begin
--- a/rtl/slice/ete_slice.sv
+++ b/rtl/slice/ete_slice.sv
@@ -239,6 +239,7 @@
   logic        promote_enable;
   logic        age_enable;
   logic [4:0]  age_shift;
+  logic [3:0]  margin;
   logic [31:0] packet_value;
   logic        installed;
   logic        abandoned;
@@ -253,6 +254,7 @@
     .abandoned     (abandoned),
     .promote_enable(promote_enable),
     .age_enable    (age_enable),
+    .margin        (margin),
     .age_shift     (age_shift)
   );
 
@@ -486,6 +488,7 @@
     .clk                     (clk),
     .rst_n                   (reset_n),
     .promote_enable          (promote_enable),
+    .margin                  (margin),
     .check_id                (lk_id_q),
     .check_set               (lookup_set),
     .hot_reserved            (hot_reserved),
--- a/rtl/slice/ete_tracker.sv
+++ b/rtl/slice/ete_tracker.sv
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         promote_enable,
+  input  logic [3:0]   margin,
 
   // HOT PATH CHECK, CYCLE AFTER THE INPUT REGISTER
   input  logic [47:0]  check_id,
@@ -140,6 +141,7 @@
   logic [2:0]  wait_entry [WAIT_SLOTS];
   logic        wait_replay [WAIT_SLOTS];
   logic        wait_promote [WAIT_SLOTS];     // PROMOTE_EN as the lookup passed the packets around it
+  logic [3:0]  wait_margin [WAIT_SLOTS];      // MARGIN, taken with PROMOTE_EN
 
   // DELTA WINDOW
   logic [2:0]   delta_state [WINDOW_SLOTS];
@@ -390,6 +392,14 @@
     end
   end
 
+  // PROMOTION THRESHOLD
+  // The margin is taken from the wait table a stage early, so the adder starts from registers
+  // and only the estimate's slot select stays in front of the compare.
+  logic [3:0]  d_margin;
+  logic [16:0] d_threshold;
+
+  assign d_threshold = {1'b0, d_victim_count} + {13'd0, d_margin};
+
   always_ff @(posedge clk) begin
     b_delta <= request_delta;
     b_slot <= request_slot;
@@ -403,6 +413,7 @@
     c_slot <= b_slot;
     d_delta <= c_delta;
     d_slot <= c_slot;
+    d_margin <= wait_margin[c_slot];
     d_hit <= resolve_hit;
     d_victim_way <= select_way;
     d_victim_valid <= !select_invalid;
@@ -414,7 +425,7 @@
     e_victim_way <= d_victim_way;
     e_victim_valid <= d_victim_valid;
     e_victim_id <= d_victim_id;
-    e_beats <= !d_victim_valid || wait_estimate[d_slot] > d_victim_count;
+    e_beats <= !d_victim_valid || {1'b0, wait_estimate[d_slot]} > d_threshold;
   end
 
   // TRANSIT CHECK, THE CYCLE BEFORE THE DECISION
@@ -1284,6 +1295,7 @@
       wait_set[wait_free] <= miss_set;
       wait_estimate[wait_free] <= miss_estimate;
       wait_promote[wait_free] <= promote_enable;
+      wait_margin[wait_free] <= margin;
     end
   end
 
