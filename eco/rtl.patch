--- a/rtl/adb_ingress_control.sv
+++ b/rtl/adb_ingress_control.sv
@@ -14,6 +14,9 @@
   input  logic        in_last,
   output logic        in_ready,
 
+  // Fabric reset handshake, to the core
+  output logic        settled,
+
   // Ingress FIFO write side
   output logic        push,
   output logic [32:0] push_data,
@@ -29,8 +32,7 @@
   logic       at_header_next;
   logic       discard;
   logic       discard_next;
-  logic       waiting;
-  logic       waiting_next;
+  logic       settled_next;
   logic [3:0] header_op;
   logic       header_counted;
   logic [4:0] level_next;
@@ -46,9 +48,13 @@
   assign discard_next = (discard && !(accept && in_last)) || (core_clear && !at_header_next);
 
   // Handshake after a fabric reset
-  // in_ready waits until the core has been seen to leave its ready state and
-  // come back. The core sides of both FIFOs are then known to be flushed.
-  assign waiting_next = waiting && core_ready;
+  // settled is cleared by the reset and crosses to the core, which keeps its
+  // FIFO sides flushed and its ready status low until it sees settled high.
+  // Being a level, it reaches a core whose clock was stopped during the
+  // reset. in_ready waits until the core has been seen to leave its ready
+  // state and come back. The core sides of both FIFOs are then known to be
+  // flushed.
+  assign settled_next = settled || !core_ready;
 
   // Reads the core will answer
   assign header_op      = in_data[31:28];
@@ -61,18 +67,18 @@
   // Ready for the next cycle
   assign level_next = write_pointer + {4'd0, push} - write_read_pointer;
   assign space_next = (level_next < 5'd16);
-  assign ready_next = !core_clear && core_ready && !waiting_next && (discard_next || space_next);
+  assign ready_next = !core_clear && core_ready && settled_next && (discard_next || space_next);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       at_header <= 1'b1;
       discard   <= 1'b0;
-      waiting   <= 1'b1;
+      settled   <= 1'b0;
       in_ready  <= 1'b0;
     end else begin
       at_header <= at_header_next;
       discard   <= discard_next;
-      waiting   <= waiting_next;
+      settled   <= settled_next;
       in_ready  <= ready_next;
     end
   end
--- a/rtl/saentis_adb.sv
+++ b/rtl/saentis_adb.sv
@@ -80,6 +80,7 @@
   logic fabric_clear;
   logic core_ready;
   logic core_ready_seen;
+  logic fabric_settled;
 
   // Core reset crossing into the fabric clock
   adb_sync #(.STAGES(2)) u_sync_core_reset (
@@ -90,10 +91,14 @@
   );
 
   // Fabric reset crossing into the core clock
+  // The fabric side's settled flag crosses in place of the reset. The reset
+  // clears it, and it stays low until the fabric side has seen the core's
+  // ready status fall, so a reset given while either clock is stopped still
+  // flushes the core side once core_clk runs.
   adb_sync #(.STAGES(2)) u_sync_fabric_reset (
     .clk   (core_clk),
     .rst_n (core_reset_n),
-    .d     (fabric_reset_n),
+    .d     (fabric_settled),
     .q     (fabric_seen_n)
   );
 
@@ -140,6 +145,7 @@
     .in_data            (in_data),
     .in_last            (in_last),
     .in_ready           (in_ready),
+    .settled            (fabric_settled),
     .push               (ingress_push),
     .push_data          (ingress_push_data),
     .write_pointer      (ingress_write_pointer),
@@ -297,6 +303,13 @@
   logic        response_valid;
   logic [32:0] response_word;
   logic        response_pop;
+  logic        response_read_clear;
+
+  // A core stopped during a fabric reset may hold words in its write side.
+  // The read side stays flushed until the core is seen ready again, by which
+  // time that write pointer has been zero for longer than its synchronizer
+  // takes.
+  assign response_read_clear = core_clear || !fabric_settled || !core_ready_seen;
 
   adb_async_fifo #(.WIDTH(33)) u_response_fifo (
     .write_clk          (core_clk),
@@ -308,7 +321,7 @@
     .write_read_pointer (response_write_read_pointer),
     .read_clk           (fabric_clk),
     .read_rst_n         (fabric_reset_n),
-    .read_clear         (core_clear),
+    .read_clear         (response_read_clear),
     .pop                (response_pop),
     .out_valid          (response_valid),
     .out_data           (response_word)
