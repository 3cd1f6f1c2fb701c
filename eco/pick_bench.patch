--- a/tb/hbp_tb.sv
+++ b/tb/hbp_tb.sv
@@ -3692,6 +3692,157 @@ module hbp_tb;
     final_drain();
   endtask
 
+  // Read and write order on one pseudo-channel, cases R1 to R3
+  // Four slow reads of lane 0 take every command credit of pc1, lane 1 asks
+  // for one more read, and the trial's bundles wait in pc1's write queue. In
+  // R1 and R2 they wait before the slow reads are granted, held back by a
+  // completion queue that eight writes have filled and that is let go at the
+  // end; in R3 they close after the reads took the credits. No candidate has
+  // been passed, so the first command once a credit returns shows the kind
+  // that the pick chose after a read.
+  localparam int PRIORITY_LATENCY = 400;
+
+  // Counts that the trial waits on: pc1's write and read commands, lane 1's read requests
+  localparam int PC1_WRITES = 0;
+  localparam int PC1_READS = 1;
+  localparam int LANE1_REQUESTS = 2;
+
+  function automatic int trial_count(int which);
+    case (which)
+      PC1_WRITES: return u_controller1.write_commands;
+      PC1_READS: return u_controller1.read_commands;
+      default: return request_count[1];
+    endcase
+  endfunction
+
+  // Wait for a count to reach a value
+  task automatic wait_count(int which, int target, int limit, string reason);
+    int start;
+    start = cycle;
+    while (trial_count(which) < target) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("cases R1 to R3: %s took more than %0d cycles", reason, limit));
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // Close one 240-byte bundle of a queue on a lane
+  function automatic void script_bundle(int lane, int queue);
+    for (int i = 0; i < 15; i++) begin
+      script_queue[lane].push_back(queue);
+      script_count[lane].push_back(16);
+      script_eop[lane].push_back(i == 14);
+      script_edge[lane].push_back(cycle + 2);
+    end
+    ingress_mode[lane] = INGRESS_SCRIPTED;
+  endfunction
+
+  task automatic priority_trial(int writes, bit before_reads, output bit read_first);
+    int reads_before;
+    int writes_before;
+    int requests_before;
+    restart_with_addresses('{0, 1, 0, 0}, '{1, 1, 1, 1}, '{1, 1, 1, 1});
+
+    // Fill the completion queue and queue the trial's bundles behind it
+    if (before_reads) begin
+      wdone_ready_percent = 0;
+      writes_before = u_controller1.write_commands;
+      for (int bundle = 0; bundle < COMPLETIONS_WAITING; bundle++) begin
+        script_bundle(2 + bundle % 2, bundle);
+      end
+      wait_scripts_sent(600, "cases R1 to R3");
+      wait_count(PC1_WRITES, writes_before + COMPLETIONS_WAITING, 2000, "eight writes");
+      for (int bundle = 0; bundle < writes; bundle++) begin
+        script_bundle(2 + bundle % 2, COMPLETIONS_WAITING + bundle);
+      end
+      wait_scripts_sent(300, "cases R1 to R3");
+      wait_cycles(60);
+    end
+
+    // Take every command credit of pc1 with slow reads
+    latency_min[1] = PRIORITY_LATENCY;
+    latency_max[1] = PRIORITY_LATENCY;
+    reads_before = u_controller1.read_commands;
+    read_channel_only[0] = 1;
+    read_limit[0] = 4;
+    read_percent[0] = 100;
+    wait_count(PC1_READS, reads_before + 4, 1000, "four reads of lane 0");
+    read_percent[0] = 0;
+    writes_before = u_controller1.write_commands;
+
+    // Or queue them now, when no command can be granted
+    if (!before_reads) begin
+      for (int bundle = 0; bundle < writes; bundle++) begin
+        script_bundle(2 + bundle % 2, bundle);
+      end
+      wait_scripts_sent(300, "cases R1 to R3");
+    end
+
+    // Ask for the read that contends, and let the completions go
+    requests_before = request_count[1];
+    read_channel_only[1] = 1;
+    read_limit[1] = 1;
+    read_percent[1] = 100;
+    wait_count(LANE1_REQUESTS, requests_before + 1, 1000, "the read request of lane 1");
+    read_percent[1] = 0;
+    wdone_ready_percent = 100;
+    wait_cycles(60);
+    if (u_controller1.write_commands != writes_before) begin
+      fail("cases R1 to R3: pc1 took a write while its credits were out; the case was not made");
+    end
+    reads_before = u_controller1.read_commands;
+
+    // Watch the first command after a credit returns
+    while (u_controller1.read_commands == reads_before && u_controller1.write_commands == writes_before) begin
+      if (cycle > clk_rise_cycle + 6000) begin
+        fail("cases R1 to R3: pc1 took no command after its credits returned");
+      end
+      @(posedge clk);
+    end
+    read_first = u_controller1.read_commands != reads_before;
+    note($sformatf("cases R1 to R3: %0d bundles waiting on pc1 %s the last grant, a read, and a read waiting; the %s went first",
+                   writes, before_reads ? string'("since before") : string'("only after"),
+                   read_first ? string'("read") : string'("write")));
+
+    // Let everything finish at the usual latency
+    latency_min[1] = 4;
+    latency_max[1] = 16;
+    wait_all_written(6000, "cases R1 to R3");
+    wait_reads_idle(6000, "cases R1 to R3");
+    wait_completions(3000);
+    read_channel_only[0] = -1;
+    read_channel_only[1] = -1;
+    read_limit[0] = 64;
+    read_limit[1] = 64;
+  endtask
+
+  task automatic test_priority();
+    bit read_first;
+    fill_bundles(600, 16);
+    read_any_lane = 1;
+    read_again = 1;
+    read_policy = READ_RANDOM_ORDER;
+    for (int writes = 1; writes <= 4; writes++) begin
+      note($sformatf("case %s: a read and %0d bundles wait on pc1 after a read", writes < 3 ? "R1" : "R2", writes));
+      priority_trial(writes, 1, read_first);
+      if (writes < 3 && !read_first) begin
+        fail($sformatf("case R1: with %0d bundles in pc1's write queue a write went before the waiting read", writes));
+      end
+      if (writes >= 3 && read_first) begin
+        fail($sformatf("case R2: with %0d bundles in pc1's write queue since before the last grant, a read, the read went before the write",
+                       writes));
+      end
+    end
+    note("case R3: a read and 4 bundles wait on pc1, the bundles only since the last grant, a read");
+    priority_trial(4, 0, read_first);
+    if (!read_first) begin
+      fail("case R3: with 4 bundles in pc1's write queue, none of them there at the last grant, a write went before the waiting read");
+    end
+    read_again = 0;
+    final_drain(0);
+  endtask
+
   // Test selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -3720,6 +3871,7 @@ module hbp_tb;
       "protocol": test_protocol();
       "pick": test_pick();
       "no_credit": test_no_credit();
+      "priority": test_priority();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_egress_idle();
