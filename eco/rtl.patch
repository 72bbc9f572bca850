--- a/rtl/adb_ingress_control.sv
+++ b/rtl/adb_ingress_control.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        core_clear,
+  input  logic        core_acknowledge,
   input  logic        core_ready,
 
   // Ingress port
@@ -65,9 +66,12 @@
   assign push_data = {in_last, in_data};
 
   // Ready for the next cycle
+  // No word is taken while the acknowledgement of a core reset can still be
+  // seen by the core. A core reset given while fabric_clk then stops, and
+  // acknowledged by that stale level, finds the pointers still at zero.
   assign level_next = write_pointer + {4'd0, push} - write_read_pointer;
   assign space_next = (level_next < 5'd16);
-  assign ready_next = !core_clear && core_ready && settled_next && (discard_next || space_next);
+  assign ready_next = !core_clear && !core_acknowledge && core_ready && settled_next && (discard_next || space_next);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/saentis_adb.sv
+++ b/rtl/saentis_adb.sv
@@ -81,15 +81,62 @@
   logic core_ready;
   logic core_ready_seen;
   logic fabric_settled;
+  logic core_settled;
+  logic fabric_clearing;
+  logic fabric_cleared;
+  logic fabric_cleared_seen;
+  logic fabric_acknowledge;
+  logic fabric_seen;
 
   // Core reset crossing into the fabric clock
+  // The core's settled flag crosses in place of the reset. The core reset
+  // clears it, and it stays low until the core has seen the fabric side's
+  // acknowledgement, so a core reset given while fabric_clk is stopped is
+  // still seen by the fabric side once fabric_clk runs.
   adb_sync #(.STAGES(2)) u_sync_core_reset (
     .clk   (fabric_clk),
     .rst_n (fabric_reset_n),
-    .d     (core_reset_n),
+    .d     (core_settled),
     .q     (core_seen_n)
   );
 
+  // Fabric side's acknowledgement: it has seen the core's flag low. The
+  // first register is loaded at the edge that zeroes the fabric sides'
+  // pointers, and the second one fabric_clk edge later. That edge is at
+  // least one core_clk period later, since fabric_clk is the slower clock,
+  // so the core sees the acknowledgement no sooner than those pointers,
+  // even when a synchronizer resolves one edge early.
+  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
+    if (!fabric_reset_n) begin
+      fabric_clearing <= 1'b0;
+      fabric_cleared  <= 1'b0;
+    end else begin
+      fabric_clearing <= core_clear;
+      fabric_cleared  <= fabric_clearing;
+    end
+  end
+
+  // The acknowledgement as the core may still see it
+  assign fabric_acknowledge = fabric_clearing || fabric_cleared;
+
+  // Acknowledgement crossing into the core clock. Every stage resets to 0,
+  // so after a core reset the core waits for an acknowledgement given after
+  // it.
+  adb_sync #(.STAGES(2)) u_sync_fabric_cleared (
+    .clk   (core_clk),
+    .rst_n (core_reset_n),
+    .d     (fabric_cleared),
+    .q     (fabric_cleared_seen)
+  );
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      core_settled <= 1'b0;
+    end else begin
+      core_settled <= core_settled || fabric_cleared_seen;
+    end
+  end
+
   // Fabric reset crossing into the core clock
   // The fabric side's settled flag crosses in place of the reset. The reset
   // clears it, and it stays low until the fabric side has seen the core's
@@ -102,15 +149,18 @@
     .q     (fabric_seen_n)
   );
 
+  // The core side stays flushed, and its ready status low, until the core
+  // has seen both handshakes end.
+  assign fabric_seen  = fabric_seen_n && core_settled;
   assign core_clear   = !core_seen_n;
-  assign fabric_clear = !fabric_seen_n;
+  assign fabric_clear = !fabric_seen;
 
   // Core ready status
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       core_ready <= 1'b0;
     end else begin
-      core_ready <= fabric_seen_n;
+      core_ready <= fabric_seen;
     end
   end
 
@@ -140,6 +190,7 @@
     .clk                (fabric_clk),
     .rst_n              (fabric_reset_n),
     .core_clear         (core_clear),
+    .core_acknowledge   (fabric_acknowledge),
     .core_ready         (core_ready_seen),
     .in_valid           (in_valid),
     .in_data            (in_data),
