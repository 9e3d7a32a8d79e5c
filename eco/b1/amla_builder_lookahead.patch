# Builder lookahead of the one-lane block's B1 ECO
#
# Reason: the builder's two capture ports take any
# two sets, so the lookahead counts the node jobs of each step as one total
# (four bits, with the leaf record above them) instead of even and odd sets.

--- a/amla_builder_lookahead.sv
+++ b/amla_builder_lookahead.sv
@@ -10,8 +10,8 @@
 
     output logic [49:0] ranks,
     output logic [19:0] increments,
-    output logic [6:0]  next_jobs,
-    output logic [6:0]  later_jobs
+    output logic [4:0]  next_jobs,
+    output logic [4:0]  later_jobs
 );
 
     localparam logic [3:0] EQUAL = 4'd15;
@@ -165,22 +165,19 @@
         end
     end
 
-    // Count jobs per capture port (even sets, odd sets, leaf records)
-    function automatic logic [6:0] port_jobs(input logic [9:0] spills, input logic [9:0] item_nodes,
+    // Count the node jobs and the leaf record of the step
+    function automatic logic [4:0] port_jobs(input logic [9:0] spills, input logic [9:0] item_nodes,
                                              input logic root, input logic leaf);
         logic [9:0] sets;
-        logic [2:0] even;
-        logic [2:0] odd;
+        logic [3:0] nodes;
         for (int set = 0; set < 10; set++) begin
             sets[set] = spills[set] | ((set < 9) ? item_nodes[(set + 1) % 10] : root);
         end
-        even = 3'd0;
-        odd  = 3'd0;
-        for (int set = 0; set < 10; set += 2) begin
-            even = even + {2'd0, sets[set]};
-            odd  = odd + {2'd0, sets[set + 1]};
+        nodes = 4'd0;
+        for (int set = 0; set < 10; set++) begin
+            nodes = nodes + {3'd0, sets[set]};
         end
-        return {leaf, odd, even};
+        return {leaf, nodes};
     endfunction
 
 
