# Builder of the one-lane block's B1
#
# The one-lane RTL carries B1's capture ports (Builder page, section
# Capture and jobs) and, after B1, a job queue of eight entries. B1 keeps
# the job queue of six entries that it was released with, so this patch
# sets it back, and make b1-rtl writes B1's RTL as released.

--- a/amla_builder.sv
+++ b/amla_builder.sv
@@ -1,6 +1,6 @@
 // Tree builder
 module amla_builder #(
-    parameter int JOB_DEPTH = 8
+    parameter int JOB_DEPTH = 6
 ) (
     input  logic         clk,
     input  logic         lane_clk,
@@ -641,7 +641,7 @@
         end
     end
 
-    // Job queue in step order
+    // Job queue in node order
     logic [JOB_WIDTH-1:0] job_data;
 
     amla_job_queue #(
