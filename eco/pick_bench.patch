--- a/tb/hbp_tb.sv
+++ b/tb/hbp_tb.sv
@@ -3620,6 +3620,139 @@
     final_drain();
   endtask
 
+  // Read and write order on one pseudo-channel, cases R1 and R2
+  // Eight writes fill the completion queue, which then holds back every write,
+  // and the bundles of the trial wait in pc1's write queue. Four slow reads of
+  // lane 0 are granted meanwhile and take every command credit of pc1, lane 1
+  // asks for one more read, and the completions are let go. No candidate has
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
+        fail($sformatf("cases R1 and R2: %s took more than %0d cycles", reason, limit));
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
+  task automatic priority_trial(int writes, output bit read_first);
+    int reads_before;
+    int writes_before;
+    int requests_before;
+    restart_with_addresses('{0, 1, 0, 0}, '{1, 1, 1, 1}, '{1, 1, 1, 1});
+
+    // Fill the completion queue
+    wdone_ready_percent = 0;
+    writes_before = u_controller1.write_commands;
+    for (int bundle = 0; bundle < COMPLETIONS_WAITING; bundle++) begin
+      script_bundle(2 + bundle % 2, bundle);
+    end
+    wait_scripts_sent(600, "cases R1 and R2");
+    wait_count(PC1_WRITES, writes_before + COMPLETIONS_WAITING, 2000, "eight writes");
+
+    // Queue the trial's bundles behind it
+    for (int bundle = 0; bundle < writes; bundle++) begin
+      script_bundle(2 + bundle % 2, COMPLETIONS_WAITING + bundle);
+    end
+    wait_scripts_sent(300, "cases R1 and R2");
+    wait_cycles(60);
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
+    reads_before = u_controller1.read_commands;
+    writes_before = u_controller1.write_commands;
+
+    // Watch the first command after a credit returns
+    while (u_controller1.read_commands == reads_before && u_controller1.write_commands == writes_before) begin
+      if (cycle > clk_rise_cycle + 6000) begin
+        fail("cases R1 and R2: pc1 took no command after its credits returned");
+      end
+      @(posedge clk);
+    end
+    read_first = u_controller1.read_commands != reads_before;
+    note($sformatf("cases R1 and R2: %0d bundles waiting to be written on pc1 and a read waiting after a read; the %s went first",
+                   writes, read_first ? string'("read") : string'("write")));
+
+    // Let everything finish at the usual latency
+    latency_min[1] = 4;
+    latency_max[1] = 16;
+    wait_all_written(6000, "cases R1 and R2");
+    wait_reads_idle(6000, "cases R1 and R2");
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
+      priority_trial(writes, read_first);
+      if (writes < 3 && !read_first) begin
+        fail($sformatf("case R1: with %0d bundles in pc1's write queue a write went before the waiting read", writes));
+      end
+      if (writes >= 3 && read_first) begin
+        fail($sformatf("case R2: with %0d bundles in pc1's write queue since before the last grant, a read, the read went before the write",
+                       writes));
+      end
+    end
+    read_again = 0;
+    final_drain(0);
+  endtask
+
   // Test selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -3648,6 +3781,7 @@
       "protocol": test_protocol();
       "pick": test_pick();
       "no_credit": test_no_credit();
+      "priority": test_priority();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     note($sformatf("done at edge %0d", cycle));
