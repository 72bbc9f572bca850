--- a/tb/adb_tb.sv
+++ b/tb/adb_tb.sv
@@ -2553,6 +2553,38 @@
   always @(posedge in_ready)
     ready_rise_time = $realtime;
 
+  // Late pointer crossing
+  // When the core's zeroed response write pointer first reaches the fabric
+  // side, that view is held at the stale pointer for one more fabric_clk
+  // edge, as when the first stage of u_sync_write_pointer resolves to the
+  // old value. One edge on one crossing is all that a synchronizer can add,
+  // so this is the only delay injected. In zero-delay simulation the
+  // pointer and core_ready_seen arrive together, and the stale words that
+  // the response read side must not release never show otherwise.
+  bit         late_pointer_armed;
+  bit         late_pointer_held;
+  logic [4:0] pointer_seen_last;
+  logic [4:0] pointer_held;
+
+  initial begin
+    late_pointer_armed = 1'b0;
+    late_pointer_held  = 1'b0;
+    pointer_seen_last  = '0;
+  end
+
+  always @(dut.u_response_fifo.write_gray_seen) begin
+    if (late_pointer_armed && pointer_seen_last != '0 && dut.u_response_fifo.write_gray_seen == '0) begin
+      late_pointer_armed = 1'b0;
+      pointer_held       = pointer_seen_last;
+      force dut.u_response_fifo.write_gray_seen = pointer_held;
+      @(posedge fabric_clk);
+      #(0.25 * fabric_period);
+      release dut.u_response_fifo.write_gray_seen;
+      late_pointer_held = 1'b1;
+    end
+    pointer_seen_last = dut.u_response_fifo.write_gray_seen;
+  end
+
   function automatic int modulo_32(input longint value);
     return int'(((value % 32) + 32) % 32);
   endfunction
@@ -2651,13 +2683,14 @@
   // RELEASE_RUNNING), before the restart with test_low_first, or in the
   // middle of the pulse with RELEASE_TEST_LOW. With mid_packet, case B stops
   // the clocks with the core inside a write packet whose remaining words
-  // never come, which the reset must cut.
+  // never come, which the reset must cut. With late_pointer, the zeroed
+  // response write pointer reaches the fabric side one edge late.
   task automatic stopped_reset_case(input string name, input bit core_stops,
                                     input real fall_phase, input real pulse_ns,
                                     input int release_mode, input bit test_low_first,
                                     input bit core_first, input real gap,
                                     input real stopped_ns, input real test_low_ns,
-                                    input bit mid_packet);
+                                    input bit mid_packet, input bit late_pointer);
     word_t       values [$];
     word_t       kept_h5;
     word_t       kept_h6;
@@ -2823,6 +2856,8 @@
     end else begin
       #(pulse_ns + stopped_ns);
     end
+    late_pointer_held  = 1'b0;
+    late_pointer_armed = late_pointer;
     restart_clocks(core_stops, core_first, gap);
 
     // Last of the three events
@@ -2891,6 +2926,10 @@
       registers.mask[n] = '0;
     words.mask[0] = '0;
     wait_reads();
+    late_pointer_armed = 1'b0;
+    if (late_pointer && !late_pointer_held)
+      fail($sformatf("%s: the stale response write pointer never reached the fabric side, %s", name,
+                     "so it was not held one edge late"));
     stale_watch = 1'b0;
     if (stale_words > 0)
       fail($sformatf("%s: stale response word %h (rsp_last %b) on rsp_data at %0t, %0d %s", name,
@@ -2935,12 +2974,13 @@
   real    case_stopped_ns [$];
   real    case_test_low_ns [$];
   bit     case_mid_packet [$];
+  bit     case_late_pointer [$];
 
   function automatic void add_case(input string name, input bit core_stops, input real fall_phase,
                                    input real pulse_ns, input int release_mode,
                                    input bit test_low_first, input bit core_first, input real gap,
                                    input real stopped_ns, input real test_low_ns,
-                                   input bit mid_packet);
+                                   input bit mid_packet, input bit late_pointer);
     case_names.push_back(name);
     case_core_stops.push_back(core_stops);
     case_fall_phase.push_back(fall_phase);
@@ -2952,6 +2992,7 @@
     case_stopped_ns.push_back(stopped_ns);
     case_test_low_ns.push_back(test_low_ns);
     case_mid_packet.push_back(mid_packet);
+    case_late_pointer.push_back(late_pointer);
   endfunction
 
   task automatic run_stopped_clock_reset();
@@ -2974,8 +3015,8 @@
 
     // c and f are the core and fabric clock periods. The columns are the arguments
     // of stopped_reset_case: case name, core_stops, fall_phase, pulse_ns,
-    // release_mode, test_low_first, core_first, gap, stopped_ns, test_low_ns and
-    // mid_packet.
+    // release_mode, test_low_first, core_first, gap, stopped_ns, test_low_ns,
+    // mid_packet and late_pointer.
     case_names.delete();
     case_core_stops.delete();
     case_fall_phase.delete();
@@ -2987,28 +3028,30 @@
     case_stopped_ns.delete();
     case_test_low_ns.delete();
     case_mid_packet.delete();
-    add_case("A1",  0, 0.37 * c, 6.21 * c, RELEASE_STOPPED,  0, 0, 0.0,   24.0 * c, 8.3 * f, 0);
-    add_case("A2",  0, 0.81 * c, 3.4 * c,  RELEASE_STOPPED,  1, 0, 0.0,   13.7 * c, 0.0,     0);
-    add_case("B1",  1, 7.3,      61.0,     RELEASE_STOPPED,  0, 1, 37.0,  90.0,     1.3 * f, 0);
-    add_case("B2",  1, 2.9,      45.5,     RELEASE_STOPPED,  1, 0, 23.3,  70.0,     0.0,     0);
-    add_case("A3",  0, 0.13 * c, 9.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   2.0 * c,  2.9 * f, 0);
-    add_case("B3",  1, 11.1,     30.0,     RELEASE_STOPPED,  1, 1, 4.1,   55.0,     0.0,     0);
-    add_case("A4",  0, 0.55 * c, 5.0 * c,  RELEASE_LAST,     0, 0, 0.0,   3.0 * c,  1.7 * f, 0);
-    add_case("B4",  1, 4.4,      52.0,     RELEASE_STOPPED,  0, 0, 0.0,   40.0,     3.7,     0);
-    add_case("A5",  0, 0.66 * c, 7.7 * c,  RELEASE_STOPPED,  0, 0, 0.0,   19.3 * c, 0.3 * f, 0);
-    add_case("B5",  1, 8.8,      33.0,     RELEASE_STOPPED,  1, 1, 213.0, 25.0,     0.0,     0);
-    add_case("B6",  1, 5.6,      40.0,     RELEASE_RUNNING,  0, 1, 61.0,  20.0,     4.1 * f, 0);
-    add_case("A6",  0, 0.29 * c, 8.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   3.0 * c,  0.3 * f, 0);
-    add_case("B7",  1, 6.1,      47.0,     RELEASE_STOPPED,  1, 0, 900.0, 35.0,     0.0,     0);
-    add_case("B8",  1, 3.3,      38.0,     RELEASE_STOPPED,  0, 1, 14.2,  60.0,     2.2 * f, 1);
-    add_case("B9",  1, 9.7,      44.0,     RELEASE_STOPPED,  1, 0, 5.9,   50.0,     0.0,     1);
-    add_case("A7",  0, 0.47 * c, 5.3 * c,  RELEASE_TEST_LOW, 1, 0, 0.0,   21.0 * c, 0.0,     0);
-    add_case("B10", 1, 7.9,      58.0,     RELEASE_TEST_LOW, 1, 0, 31.0,  45.0,     0.0,     0);
+    case_late_pointer.delete();
+    add_case("A1",  0, 0.37 * c, 6.21 * c, RELEASE_STOPPED,  0, 0, 0.0,   24.0 * c, 8.3 * f, 0, 0);
+    add_case("A2",  0, 0.81 * c, 3.4 * c,  RELEASE_STOPPED,  1, 0, 0.0,   13.7 * c, 0.0,     0, 0);
+    add_case("B1",  1, 7.3,      61.0,     RELEASE_STOPPED,  0, 1, 37.0,  90.0,     1.3 * f, 0, 0);
+    add_case("B2",  1, 2.9,      45.5,     RELEASE_STOPPED,  1, 0, 23.3,  70.0,     0.0,     0, 0);
+    add_case("A3",  0, 0.13 * c, 9.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   2.0 * c,  2.9 * f, 0, 0);
+    add_case("B3",  1, 11.1,     30.0,     RELEASE_STOPPED,  1, 1, 4.1,   55.0,     0.0,     0, 0);
+    add_case("A4",  0, 0.55 * c, 5.0 * c,  RELEASE_LAST,     0, 0, 0.0,   3.0 * c,  1.7 * f, 0, 0);
+    add_case("B4",  1, 4.4,      52.0,     RELEASE_STOPPED,  0, 0, 0.0,   40.0,     3.7,     0, 0);
+    add_case("A5",  0, 0.66 * c, 7.7 * c,  RELEASE_STOPPED,  0, 0, 0.0,   19.3 * c, 0.3 * f, 0, 0);
+    add_case("B5",  1, 8.8,      33.0,     RELEASE_STOPPED,  1, 1, 213.0, 25.0,     0.0,     0, 0);
+    add_case("B6",  1, 5.6,      40.0,     RELEASE_RUNNING,  0, 1, 61.0,  20.0,     4.1 * f, 0, 0);
+    add_case("A6",  0, 0.29 * c, 8.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   3.0 * c,  0.3 * f, 0, 0);
+    add_case("B7",  1, 6.1,      47.0,     RELEASE_STOPPED,  1, 0, 900.0, 35.0,     0.0,     0, 0);
+    add_case("B8",  1, 3.3,      38.0,     RELEASE_STOPPED,  0, 1, 14.2,  60.0,     2.2 * f, 1, 0);
+    add_case("B9",  1, 9.7,      44.0,     RELEASE_STOPPED,  1, 0, 5.9,   50.0,     0.0,     1, 0);
+    add_case("A7",  0, 0.47 * c, 5.3 * c,  RELEASE_TEST_LOW, 1, 0, 0.0,   21.0 * c, 0.0,     0, 0);
+    add_case("B10", 1, 7.9,      58.0,     RELEASE_TEST_LOW, 1, 0, 31.0,  45.0,     0.0,     0, 0);
+    add_case("B11", 1, 6.7,      49.0,     RELEASE_STOPPED,  0, 0, 41.0,  65.0,     1.9 * f, 0, 1);
     foreach (case_names[n])
       stopped_reset_case(case_names[n], case_core_stops[n], case_fall_phase[n], case_pulse_ns[n],
                          case_release_mode[n], case_test_low_first[n], case_core_first[n],
                          case_gap[n], case_stopped_ns[n], case_test_low_ns[n],
-                         case_mid_packet[n]);
+                         case_mid_packet[n], case_late_pointer[n]);
 
     // New traffic after all of them
     values.push_back(32'h3333_C3C3);
