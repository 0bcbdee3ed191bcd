--- a/model/ete_model_pkg.sv
+++ b/model/ete_model_pkg.sv
@@ -404,6 +404,17 @@
       return chosen;
     endfunction
 
+    // A row is promoted over a valid victim only when its estimate is above the
+    // victim's count plus MARGIN, compared in 17 bits. A free way takes it at once.
+    function bit promotes(input int slice, input int set, input logic [15:0] estimate, input logic [3:0] margin);
+      int way;
+      way = victim(slice, set);
+      if (!valid[slice][set][way]) begin
+        return 1'b1;
+      end
+      return {1'b0, estimate} > {1'b0, count[slice][set][way]} + {13'd0, margin};
+    endfunction
+
     function logic [15:0] victim_count(input int slice, input int set);
       int way;
       way = victim(slice, set);
