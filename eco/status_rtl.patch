--- a/rtl/hbp_regs.sv
+++ b/rtl/hbp_regs.sv
@@ -32,6 +32,7 @@
   input  logic        event_write_done,
   input  logic        event_read_command,
   input  logic        event_free_empty,
+  input  logic [3:0]  event_no_credit,
 
   // Retimed configuration
   output logic [3:0]  lane_enable,
@@ -86,10 +87,11 @@
   logic [8:0]  status_clear;
   logic [3:0]  forced_close;
   logic        free_empty;
+  logic [3:0]  no_credit;
 
-  // The A1 stepping clears its sticky bits, STATUS[3:0], with these pulses, which
-  // are also high in reset, and gates them into the read data between these two
-  // kept nets while STATUS is read.
+  // The sticky bits, STATUS[3:0], clear with these pulses, which are also high in
+  // reset, and pass into the read data between these two kept nets while STATUS
+  // is read.
   (* keep *) logic [3:0] reserved_clear;
   (* keep *) logic       status_read;
   (* keep *) logic [3:0] read_data_low;
@@ -213,6 +215,15 @@
     end
   end
 
+  // Hold each lane's no-credit return, an event wins over a clear
+  // Each bit takes the crossbar's drop pulse in its own cycle, without the event
+  // register of the other status bits, since A1 may only rewire spare cells. The
+  // clear is high in reset, and the crossbar drops nothing from its first reset
+  // cycle on, so the bits are clear from the second reset cycle on.
+  always_ff @(posedge clk) begin
+    no_credit <= event_no_credit | (no_credit & ~reserved_clear);
+  end
+
   // Count events
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -267,7 +278,7 @@
   // Pass the low read data bits through their kept net
   assign status_read   = read_address == ADDRESS_STATUS;
   assign read_data_low = read_value[3:0];
-  assign read_data     = {read_value[31:4], read_data_low};
+  assign read_data     = {read_value[31:4], read_data_low | (no_credit & {4{status_read}})};
 
   // Retime the configuration towards the partitions
   always_ff @(posedge clk) begin
--- a/rtl/hbp_slice.sv
+++ b/rtl/hbp_slice.sv
@@ -258,6 +258,7 @@
   logic          event_write_done;
   logic          event_read_command;
   logic          event_free_empty;
+  logic [3:0]    event_no_credit;
   logic [3:0]    lane_enable;
   logic [3:0]    lane_flush;
   logic [15:0]   idle_cycles;
@@ -545,7 +546,8 @@
     .port_rready    (port_rready),
     .port_rdata     (port_rdata),
     .port_rlast     (port_rlast),
-    .port_rtag      (port_rtag)
+    .port_rtag      (port_rtag),
+    .return_dropped (event_no_credit)
   );
 
   // East pins
@@ -621,6 +623,7 @@
     .event_write_done  (event_write_done),
     .event_read_command(event_read_command),
     .event_free_empty  (event_free_empty),
+    .event_no_credit   (event_no_credit),
     .lane_enable       (lane_enable),
     .lane_flush        (lane_flush),
     .idle_cycles       (idle_cycles),
--- a/rtl/hbp_xbar.sv
+++ b/rtl/hbp_xbar.sv
@@ -37,7 +37,10 @@
   output logic [3:0]    port_rready,
   input  logic [1023:0] port_rdata,
   input  logic [3:0]    port_rlast,
-  input  logic [23:0]   port_rtag
+  input  logic [23:0]   port_rtag,
+
+  // Returns dropped for want of a return buffer credit, one pulse per bundle
+  output logic [3:0]    return_dropped
 );
 
   localparam int LANES = 4;
@@ -104,7 +107,7 @@
   logic [LANES-1:0][4:0]           credit_kept;
   logic [LANES-1:0][4:0]           credit_taken;
 
-  // The A1 stepping taps this per-lane drop event for its sticky status bits.
+  // Per-lane drop event, which sets the sticky status bits
   (* keep *) logic [LANES-1:0]     no_credit_return;
 
   // Lane return registers
@@ -249,6 +252,8 @@
     end
   end
 
+  assign return_dropped = no_credit_return;
+
   // Request free lanes with credit
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
