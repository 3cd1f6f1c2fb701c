--- a/rtl/hbp_sched.sv
+++ b/rtl/hbp_sched.sv
@@ -256,6 +256,7 @@ module hbp_sched (
     .last_valid     (last_valid),
     .last_write     (last_write),
     .last_channel   (last_channel),
+    .write_count    (write_count),
     .eligible       (eligible),
     .prefer_write   (prefer_write)
   );
--- a/rtl/hbp_sched_eligible.sv
+++ b/rtl/hbp_sched_eligible.sv
@@ -37,6 +37,9 @@ module hbp_sched_eligible (
   input  logic        last_write,
   input  logic [1:0]  last_channel,
 
+  // Bundles in each pseudo-channel's write queue
+  input  logic [2:0]  write_count [4],
+
   // Registered eligibility, reads in 3:0 and writes in 7:4
   output logic [7:0]  eligible,
   output logic [3:0]  prefer_write
@@ -44,6 +47,7 @@ module hbp_sched_eligible (
 
   logic [3:0] prefer_write_next;
   (* keep *) logic [3:0] prefer_write_load;
+  logic [3:0] write_backlog;
   logic [3:0] write_grant;
   logic [3:0] lane_write_grant;
   logic [3:0] read_passing;
@@ -106,14 +110,19 @@ module hbp_sched_eligible (
   end
 
   // Pass the preference into its flop through a kept net
-  // A1 rewires this net, the flop's D input, and finds it by this name. The
-  // reset is applied on the net, so that synthesis builds no other net between
-  // it and the pin. The write's claim and the turnaround hold below read the
-  // alternation before it.
+  // The write's claim and the turnaround hold below read the alternation
+  // before it, since A1 rewires only the flop's D input.
   assign prefer_write_load = rst_n ? prefer_write_next : '0;
 
+  // Give reads priority unless three or more bundles wait in the write queue
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      write_backlog[p] = write_count[p] >= 3'd3;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    prefer_write <= prefer_write_load;
+    prefer_write <= prefer_write_load & write_backlog;
   end
 
   // Mark a candidate passed by a grant to another candidate of its pseudo-channel,
