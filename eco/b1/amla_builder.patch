# Builder of the one-lane block's B1 ECO
#
# Reason: a step that hands over two nodes from sets of one parity
# took two edges on one capture port and held the lane for three cycles
# inside a chunk (the top-level run capture). It happens where a chunk's
# steps run right behind the chunk before, whose root (set 9) meets the new
# chunk's first spill (set 1). Port 0 now takes the lowest waiting set of
# sets 0 to 8 and port 1 the highest of sets 1 to 9, so any two nodes of a
# step go in one edge, and the hold counts the nodes of a step instead of
# those of each port. The lookahead counts the same way.

--- a/amla_builder.sv
+++ b/amla_builder.sv
@@ -262,8 +262,8 @@
 
     // Run the lookahead three steps ahead of the levels
     logic [49:0] ranks;
-    logic [6:0]  next_jobs;
-    logic [6:0]  later_jobs;
+    logic [4:0]  next_jobs;
+    logic [4:0]  later_jobs;
 
     amla_builder_lookahead u_lookahead (
         .clk            (lane_clk),
@@ -492,46 +492,63 @@
         end
     end
 
-    // Capture ports: even sets, odd sets and leaf records
-    logic [4:0] captured_even;
-    logic [4:0] captured_odd;
+    // Capture ports: the lowest and the highest waiting set, and leaf records
+    // A step's two nodes may come from sets of either parity, because the
+    // steps of two chunks overlap after a chunk's end. Port 0 takes the lowest
+    // waiting set of sets 0 to 8 and port 1 the highest of sets 1 to 9, so two
+    // nodes from any two sets go in one edge.
+    logic [9:0] captured;
     logic       captured_leaf;
-    logic [4:0] remaining_even;
-    logic [4:0] remaining_odd;
+    logic [9:0] remaining;
     logic       remaining_leaf;
-    logic [4:0] pick_even;
-    logic [4:0] pick_odd;
+    logic [9:0] pick_low;
+    logic [9:0] pick_high;
+    logic       wants_low;
+    logic       wants_high;
     logic [3:0] free_count;
     logic [2:0] record_free;
     logic       record_write;
     logic [1:0] write_valid;
+    logic [9:0] write_pick [2];
     logic [JOB_WIDTH-1:0] write_data [2];
 
-    for (genvar port = 0; port < 5; port++) begin : g_remaining
-        assign remaining_even[port] = set_job[2 * port] & ~captured_even[port];
-        assign remaining_odd[port]  = set_job[2 * port + 1] & ~captured_odd[port];
+    assign remaining      = set_job & ~captured;
+    assign remaining_leaf = leaf_record & ~captured_leaf;
+
+    // Pick the lowest of sets 0 to 8 and the highest of sets 1 to 9
+    always_comb begin
+        pick_low  = 10'd0;
+        pick_high = 10'd0;
+        for (int set = 8; set >= 0; set--) begin
+            if (remaining[set]) begin
+                pick_low = 10'd1 << set;
+            end
+        end
+        for (int set = 1; set < 10; set++) begin
+            if (remaining[set]) begin
+                pick_high = 10'd1 << set;
+            end
+        end
     end
 
-    assign remaining_leaf = leaf_record & ~captured_leaf;
-    assign pick_even      = remaining_even & (~remaining_even + 5'd1);
-    assign pick_odd       = remaining_odd & (~remaining_odd + 5'd1);
+    assign wants_low  = remaining[8:0] != 9'd0;
+    assign wants_high = (remaining[9:1] & ~pick_low[9:1]) != 9'd0;
 
     assign record_write   = remaining_leaf & (record_free != 3'd0);
-    assign write_valid[0] = (remaining_even != 5'd0) & (free_count != 4'd0);
-    assign write_valid[1] = (remaining_odd != 5'd0) & (free_count > {3'd0, write_valid[0]});
+    assign write_valid[0] = wants_low & (free_count != 4'd0);
+    assign write_valid[1] = wants_high & (free_count > {3'd0, write_valid[0]});
+    assign write_pick[0]  = pick_low;
+    assign write_pick[1]  = pick_high;
 
     always_ff @(posedge clk) begin
         if (reset) begin
-            captured_even <= 5'd0;
-            captured_odd  <= 5'd0;
+            captured      <= 10'd0;
             captured_leaf <= 1'b0;
         end else if (step) begin
-            captured_even <= 5'd0;
-            captured_odd  <= 5'd0;
+            captured      <= 10'd0;
             captured_leaf <= 1'b0;
         end else begin
-            captured_even <= captured_even | (write_valid[0] ? pick_even : 5'd0);
-            captured_odd  <= captured_odd | (write_valid[1] ? pick_odd : 5'd0);
+            captured      <= captured | (write_valid[0] ? pick_low : 10'd0) | (write_valid[1] ? pick_high : 10'd0);
             captured_leaf <= captured_leaf | record_write;
         end
     end
@@ -566,7 +583,7 @@
 
     // Node entries from the picked sets
     for (genvar port = 0; port < 2; port++) begin : g_capture
-        logic [4:0]  pick;
+        logic [9:0]  pick;
         logic        parent;
         logic [3:0]  count;
         logic [63:0] rows;
@@ -577,7 +594,7 @@
         logic [1:0]  chunk;
         logic [5:0]  exponents;
 
-        assign pick = (port == 0) ? pick_even : pick_odd;
+        assign pick = write_pick[port];
 
         always_comb begin
             count  = 4'd0;
@@ -587,21 +604,21 @@
             box    = 60'd0;
             index  = 8'd0;
             chunk  = 2'd0;
-            for (int position = 0; position < 5; position++) begin
-                if (pick[position]) begin
-                    count  = count | set_count[2 * position + port];
-                    rows   = rows | set_rows[2 * position + port];
-                    refs   = refs | set_refs[2 * position + port];
-                    leaves = leaves | set_leaves[2 * position + port];
-                    box    = box | set_box[2 * position + port];
-                    index  = index | set_index[2 * position + port];
-                    chunk  = chunk | set_chunk[2 * position + port];
+            for (int set = 0; set < 10; set++) begin
+                if (pick[set]) begin
+                    count  = count | set_count[set];
+                    rows   = rows | set_rows[set];
+                    refs   = refs | set_refs[set];
+                    leaves = leaves | set_leaves[set];
+                    box    = box | set_box[set];
+                    index  = index | set_index[set];
+                    chunk  = chunk | set_chunk[set];
                 end
             end
         end
 
         // Only the root, from set 9 after level 9 closed, has no parent
-        assign parent = ~(port == 1 && pick[4] && !spill[9]);
+        assign parent = ~(pick[9] && !spill[9]);
 
         // Choose the scale exponent of each axis
         for (genvar axis = 0; axis < 3; axis++) begin : g_exponent
@@ -616,8 +633,7 @@
     // A step may only run once all its writes are captured
     always_ff @(posedge clk) begin
         if (!reset && step) begin
-            assert ((remaining_even & ~(write_valid[0] ? pick_even : 5'd0)) == 5'd0
-                    && (remaining_odd & ~(write_valid[1] ? pick_odd : 5'd0)) == 5'd0
+            assert ((remaining & ~(write_valid[0] ? pick_low : 10'd0) & ~(write_valid[1] ? pick_high : 10'd0)) == 10'd0
                     && (remaining_leaf & ~record_write) == 1'b0)
                 else $error("builder step ran with writes not captured");
             assert (!leaf_closes || row_ready[leaf_memory])
@@ -646,40 +662,33 @@
             job_exponents, job_index, job_chunk} = job_data;
 
     // Hold conditions
-    logic [2:0] step_even;
-    logic [2:0] step_odd;
+    logic [3:0] step_jobs;
     logic       third_step;
-    logic [3:0] jobs_ahead;
+    logic [4:0] jobs_ahead;
     logic [1:0] records_ahead;
     logic [4:0] jobs_room;
     logic [3:0] records_room;
     logic       jobs_unsafe;
 
     always_comb begin
-        step_even = 3'd0;
-        step_odd  = 3'd0;
-        for (int position = 0; position < 5; position++) begin
-            step_even = step_even + {2'd0, remaining_even[position]};
-            step_odd  = step_odd + {2'd0, remaining_odd[position]};
+        step_jobs = 4'd0;
+        for (int set = 0; set < 10; set++) begin
+            step_jobs = step_jobs + {3'd0, remaining[set]};
         end
     end
 
     // Count the jobs of the steps that can still run before a hold raised
     // now takes effect: the third step only if the lane runs and no hold is
     // pending. Jobs that the encoder is sure to take free their entries.
-    assign third_step   = run & ~hold_request;
-    assign jobs_ahead   = {1'b0, step_even} + {1'b0, step_odd}
-                        + {1'b0, next_jobs[2:0]} + {1'b0, next_jobs[5:3]}
-                        + (third_step ? {1'b0, later_jobs[2:0]} + {1'b0, later_jobs[5:3]} : 4'd0);
-    assign records_ahead = 2'(remaining_leaf) + 2'(next_jobs[6]) + 2'(third_step & later_jobs[6]);
+    assign third_step    = run & ~hold_request;
+    assign jobs_ahead    = {1'b0, step_jobs} + {1'b0, next_jobs[3:0]} + (third_step ? {1'b0, later_jobs[3:0]} : 5'd0);
+    assign records_ahead = 2'(remaining_leaf) + 2'(next_jobs[4]) + 2'(third_step & later_jobs[4]);
     assign jobs_room     = {1'b0, free_count} + {3'd0, job_leaving};
     assign records_room  = {1'b0, record_free} + {3'd0, record_take};
 
-    // Each step must be captured at its own edge, one job per port
-    assign jobs_unsafe = (step_even > 3'd1) | (step_odd > 3'd1)
-                       | (next_jobs[2:0] > 3'd1) | (next_jobs[5:3] > 3'd1)
-                       | (later_jobs[2:0] > 3'd1) | (later_jobs[5:3] > 3'd1)
-                       | ({1'b0, jobs_ahead} > jobs_room) | ({2'd0, records_ahead} > records_room);
+    // Each step must be captured at its own edge, two jobs at most
+    assign jobs_unsafe = (step_jobs > 4'd2) | (next_jobs[3:0] > 4'd2) | (later_jobs[3:0] > 4'd2)
+                       | (jobs_ahead > jobs_room) | ({2'd0, records_ahead} > records_room);
 
     always_ff @(posedge clk) begin
         if (reset) begin
