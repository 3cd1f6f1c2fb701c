--- a/rtl/hbp_sched.sv
+++ b/rtl/hbp_sched.sv
@@ -254,6 +254,7 @@
     .last_valid     (last_valid),
     .last_write     (last_write),
     .last_channel   (last_channel),
+    .write_count    (write_count),
     .eligible       (eligible),
     .prefer_write   (prefer_write)
   );
--- a/rtl/hbp_sched_eligible.sv
+++ b/rtl/hbp_sched_eligible.sv
@@ -33,12 +33,16 @@
   input  logic        last_write,
   input  logic [1:0]  last_channel,
 
+  // Bundles in each pseudo-channel's write queue
+  input  logic [2:0]  write_count [4],
+
   // Registered eligibility, reads in 3:0 and writes in 7:4
   output logic [7:0]  eligible,
   output logic [3:0]  prefer_write
 );
 
   logic [3:0] prefer_write_next;
+  logic [3:0] write_backlog;
   logic [3:0] write_grant;
   logic [3:0] lane_write_grant;
   logic [3:0] read_passing;
@@ -62,9 +66,8 @@
   logic [3:0] write_ready;
 
   // Load the preference with the kind opposite to the last grant there
-  // This D input is the one that the A1 stepping rewires to a compare of the
-  // pseudo-channel's write count against three. The turnaround hold below reads
-  // the same net, so it follows the stepping's rule too.
+  // The turnaround hold below reads this alternation, not the flop's input,
+  // since A1 rewires only the flop's D input.
   always_comb begin
     for (int p = 0; p < 4; p++) begin
       if (last_valid && last_channel == 2'(p)) begin
@@ -75,11 +78,18 @@
     end
   end
 
+  // Give reads priority unless three or more bundles wait in the write queue
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      write_backlog[p] = write_count[p] >= 3'd3;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       prefer_write <= '0;
     end else begin
-      prefer_write <= prefer_write_next;
+      prefer_write <= prefer_write_next & write_backlog;
     end
   end
 
