--- a/tb/hbp_tb.sv
+++ b/tb/hbp_tb.sv
@@ -933,6 +933,10 @@ module hbp_tb;
     return slot == 8 ? WRITES_ADDRESS : READS_ADDRESS;
   endfunction
 
+  // Lanes whose STATUS.no_credit bit the bench expects set
+  logic [3:0] no_credit_expected = 4'd0;
+  int last_request_cycle = 0;
+
   task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe = 4'hF);
     logic [1:0] response;
@@ -979,6 +983,10 @@ module hbp_tb;
       fail($sformatf("AXI write to %h answered %b, expected %b", address, response, expected));
     end
     last_response_cycle = response_cycle;
+    last_request_cycle = request_cycle;
+    if (address == STATUS_ADDRESS && strobe[0]) begin
+      no_credit_expected = no_credit_expected & ~data[3:0];
+    end
 
     // Register effects, each within eight clk cycles of the response
     if (address == CONTROL_ADDRESS) begin
@@ -1041,8 +1049,9 @@ module hbp_tb;
       expected = idle_timeout_value;
     end
     if (address == STATUS_ADDRESS) begin
-      if (data[3:0] !== 4'd0 || data[31:9] !== 23'd0 || $isunknown(data)) begin
-        fail($sformatf("STATUS reads %h; bits 3:0 and 31:9 must be zero in A0", data));
+      if (data[3:0] !== no_credit_expected || data[31:9] !== 23'd0 || $isunknown(data)) begin
+        fail($sformatf("STATUS reads %h; bits 31:9 must be zero and bits 3:0 %h, the lanes that had a return without credit",
+                       data, no_credit_expected));
       end
       resolve_forced_close(data);
       return;
@@ -1088,6 +1097,7 @@ module hbp_tb;
     @(posedge clk);
     #(period_ns / 4.0);
     rst_n = 1'b0;
+    no_credit_expected = 4'd0;
     note($sformatf("rst_n low for %0d cycles", low_cycles));
     repeat (low_cycles) @(posedge clk);
     while (align && axi_clk !== 1'b1) begin
@@ -3547,6 +3557,141 @@ module hbp_tb;
     final_drain(0);
   endtask
 
+  // STATUS.no_credit, set by returns to a lane whose return buffers all hold unrequested bundles
+  // A drop sets its bit on the clk edge after the return's first beat at the pin, and a clearing
+  // write acts on the clk edge after its address and data handshake, so a drop whose first beat
+  // comes on the handshake's edge falls in the clear's cycle.
+  localparam int NO_CREDIT_CLEAR_DELTA = 0;
+  localparam int NO_CREDIT_SWEEP_FROM = -3;
+  localparam int NO_CREDIT_SWEEP_TO = 12;
+
+  // Send one unrequested return on a port and wait until its last beat has left the controller
+  task automatic inject_return(int port, logic [5:0] tag, output int first_beat);
+    case (port)
+      0: u_controller0.inject_return(tag);
+      1: u_controller1.inject_return(tag);
+      2: u_controller2.inject_return(tag);
+      default: u_controller3.inject_return(tag);
+    endcase
+    first_beat = -1;
+    for (int wait_cycle = 0; first_beat < 0 || returns_busy(port); wait_cycle++) begin
+      if (wait_cycle > 200) begin
+        fail($sformatf("no credit: the unrequested return on e_pc%0d took no 8 beats in 200 cycles", port));
+      end
+      @(posedge clk);
+      #0;
+      case (port)
+        0: first_beat = u_controller0.injected_first_beat;
+        1: first_beat = u_controller1.injected_first_beat;
+        2: first_beat = u_controller2.injected_first_beat;
+        default: first_beat = u_controller3.injected_first_beat;
+      endcase
+    end
+  endtask
+
+  function automatic bit returns_busy(int port);
+    case (port)
+      0: return u_controller0.returning;
+      1: return u_controller1.returning;
+      2: return u_controller2.returning;
+      default: return u_controller3.returning;
+    endcase
+  endfunction
+
+  // Reset before the held egress opens, so that no unrequested bundle leaves a lane
+  task automatic reset_after_drops();
+    pulse_clk_reset(8, 1);
+    configure_defaults();
+    wait_cycles(8);
+  endtask
+
+  // Fill every return buffer of a lane with unrequested bundles while its egress is held
+  task automatic exhaust_credit(int lane, int port);
+    int first_beat;
+    egress_ready_percent[lane] = 0;
+    for (int buffer = 0; buffer < 16; buffer++) begin
+      inject_return(port, {2'(lane), 4'(buffer)}, first_beat);
+      wait_cycles(4);
+    end
+    wait_cycles(20);
+  endtask
+
+  // Set a lane's bit, clear it with a write while a second drop arrives near the write, and read it
+  task automatic no_credit_trial(int lane, int port, int lead, output int delta, output bit result);
+    logic [31:0] data;
+    int first_beat;
+    int start;
+    inject_return(port, {2'(lane), 4'd0}, first_beat);
+    wait_cycles(4);
+    no_credit_expected[lane] = 1'b1;
+    start = cycle;
+    fork
+      register_write(STATUS_ADDRESS, 32'(1 << lane));
+      begin
+        if (lead > 0) begin
+          wait_until_cycle(start + lead);
+        end
+        inject_return(port, {2'(lane), 4'd1}, first_beat);
+      end
+    join
+    wait_cycles(4);
+    delta = first_beat - last_request_cycle;
+    no_credit_expected[lane] = delta >= NO_CREDIT_CLEAR_DELTA;
+    register_read(STATUS_ADDRESS, data);
+    result = data[lane];
+    note($sformatf("no credit trial: drop's first beat %0d edges after the clearing handshake, STATUS.no_credit[%0d] %0d",
+                   delta, lane, result));
+  endtask
+
+  task automatic test_no_credit();
+    logic [31:0] data;
+    int first_beat;
+    int delta;
+    bit result;
+    bit seen [int];
+
+    // Each lane alone, its unrequested returns on one port and the dropped one on the next
+    for (int lane = 0; lane < 4; lane++) begin
+      note($sformatf("case N1: lane %0d holds 16 unrequested bundles, then one more arrives", lane));
+      reset_after_drops();
+      exhaust_credit(lane, lane);
+      register_read(STATUS_ADDRESS, data);
+      inject_return((lane + 1) % 4, {2'(lane), 4'd0}, first_beat);
+      wait_cycles(4);
+      no_credit_expected[lane] = 1'b1;
+      register_read(STATUS_ADDRESS, data);
+      note($sformatf("case N1: STATUS reads %h after the drop on lane %0d", data, lane));
+      register_write(STATUS_ADDRESS, 32'(4'hF & ~(1 << lane)));
+      register_read(STATUS_ADDRESS, data);
+      register_write(STATUS_ADDRESS, 32'(1 << lane));
+      register_read(STATUS_ADDRESS, data);
+      note($sformatf("case N1: STATUS reads %h after writing one to bit %0d", data, lane));
+    end
+
+    // A drop in every cycle around a clearing write
+    note("case N2: lane 2 without credit, drops on e_pc1 in each cycle around a clearing write");
+    reset_after_drops();
+    exhaust_credit(2, 1);
+    for (int lead = NO_CREDIT_SWEEP_FROM; lead <= NO_CREDIT_SWEEP_TO; lead++) begin
+      no_credit_trial(2, 1, lead, delta, result);
+      seen[delta] = 1;
+    end
+    for (int want = NO_CREDIT_CLEAR_DELTA - 2; want <= NO_CREDIT_CLEAR_DELTA + 2; want++) begin
+      if (!seen.exists(want)) begin
+        fail($sformatf("case N2: no trial put the drop %0d edges from the clearing handshake; the case was not made",
+                       want));
+      end
+    end
+
+    // Traffic after the drops
+    reset_after_drops();
+    register_read(STATUS_ADDRESS, data);
+    generate_on_all_lanes(60, 8);
+    read_on_all_lanes(60, READ_STREAM_ORDER);
+    wait_cycles(500);
+    final_drain();
+  endtask
+
   // Test selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -3574,6 +3719,7 @@ module hbp_tb;
       "slot_reuse": test_slot_reuse();
       "protocol": test_protocol();
       "pick": test_pick();
+      "no_credit": test_no_credit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_egress_idle();
--- a/tb/hbp_tb_controller.sv
+++ b/tb/hbp_tb_controller.sv
@@ -75,6 +75,10 @@ module hbp_tb_controller (
   logic [5:0] return_tag;
   logic [20:0] return_address;
 
+  // Return that no read asked for, which the bench sends to a lane without credit
+  bit injected;
+  int injected_first_beat;
+
   // Keep bundles by address through a reset, as a DRAM does
   logic [2047:0] memory [int];
 
@@ -112,6 +116,24 @@ module hbp_tb_controller (
     return_bundle = '0;
     return_tag = '0;
     return_address = '0;
+    injected = 0;
+  endfunction
+
+  // Send a bundle that no read asked for, with a full payload length in its header
+  function automatic void inject_return(logic [5:0] tag);
+    if (returning || commands.size() > 0) begin
+      fail($sformatf("e_pc%0d: bench fault: a return was injected while the port had reads to answer", port));
+    end
+    returning = 1;
+    injected = 1;
+    injected_first_beat = -1;
+    return_beat = 0;
+    hold_until = cycle + 1;
+    return_tag = tag;
+    return_address = '0;
+    return_bundle = '0;
+    return_bundle[21:14] = 8'd240;
+    return_bundle[22] = 1'b1;
   endfunction
 
   function automatic void idle_outputs();
@@ -148,7 +170,16 @@ module hbp_tb_controller (
     if (rready !== 1'b0 && rready !== 1'b1) begin
       fail($sformatf("e_pc%0d_rready is unknown while rvalid is high", port));
     end
-    if (rready) begin
+    if (rready && injected) begin
+      if (return_beat == 0) begin
+        injected_first_beat = cycle;
+      end
+      return_beat++;
+      if (return_beat == 8) begin
+        returning = 0;
+        injected = 0;
+      end
+    end else if (rready) begin
       if (return_beat == 0) begin
         return_first_beat(port, return_tag, return_address, cycle);
       end
