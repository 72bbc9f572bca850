--- a/tb/adb_tb.sv
+++ b/tb/adb_tb.sv
@@ -137,14 +137,15 @@
   // =========================================================================
 
   // The fabric clock starts at an odd offset, so none of its edges meets a
-  // core clock edge. A stopped fabric clock is held low and restarts on its
-  // own grid.
+  // core clock edge. A stopped clock is held low and restarts on its own
+  // grid, with a rising edge at the first tick after its flag clears.
   bit fabric_clock_stopped;
+  bit core_clock_stopped;
 
   initial begin
     core_clk = 1'b0;
     #0.001;
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever #(core_period / 2.0) core_clk = core_clock_stopped ? 1'b0 : ~core_clk;
   end
 
   initial begin
@@ -509,10 +510,31 @@
     response_held    = '0;
   end
 
+  // After a stopped-clock reset every response word must answer a read whose
+  // header was taken after that reset. Other words are counted as stale and
+  // reported once by the test.
+  bit          stale_watch;
+  int          stale_words;
+  logic [32:0] stale_first;
+  realtime     stale_first_time;
+
+  initial begin
+    stale_watch = 1'b0;
+    stale_words = 0;
+  end
+
   function automatic void accept_response(input word_t data, input logic last);
     read_request request;
     int index;
     bit word_matches;
+    if (stale_watch && (pending_reads.size() == 0 || !pending_reads[0].header_sent)) begin
+      if (stale_words == 0) begin
+        stale_first      = {last, data};
+        stale_first_time = $realtime;
+      end
+      stale_words++;
+      return;
+    end
     if (pending_reads.size() == 0) begin
       fail($sformatf("response word %h with no read outstanding", data));
       return;
@@ -1108,7 +1130,7 @@
       "fabric_reset":        return 1500.0;
       "frames":              return 2000.0;
       "test_mode":           return 500.0;
-      "stopped_clock_reset": return 100.0;
+      "stopped_clock_reset": return 300.0;
       default:               return 0.0;
     endcase
   endfunction
@@ -1176,11 +1198,14 @@
   end
 
   // Configures and commits a set with no frame running, and reads the
-  // identification back on the way
-  task automatic configure(input coefficients_t h, input int boxes);
+  // identification back on the way. A box given as edge_box is moved over
+  // the first band.
+  task automatic configure(input coefficients_t h, input int boxes, input int edge_box = -1);
     read_request identity;
     set_homography(h);
     random_boxes(boxes);
+    if (edge_box >= 0)
+      place_edge_box(edge_box);
     write_configuration();
     commit(no_words);
     identity = read_registers(REG_ID, 7);
@@ -1228,6 +1253,78 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Soft edge of one box over the first band
+  // -------------------------------------------------------------------------
+
+  // random_boxes places boxes 5 to 10 anywhere in the frame, while most runs
+  // check the first band alone, where box 1 sets the level of most pixels,
+  // so the soft edges of those boxes are seldom checked. The nominal run
+  // moves box 8 into the band with a low floor and a gentle slope, so that
+  // the quarter rise of its soft edge runs from 1 to beyond 64 in both
+  // lanes. Of a few places along the band, the one where the box sets the
+  // most levels is taken.
+  localparam int EDGE_BOX        = 8;
+  localparam int EDGE_WIDTH      = 64;
+  localparam int EDGE_MIN_LEVELS = 1000;
+  localparam int EDGE_MIN_RISE   = 64;
+
+  function automatic void set_edge_box(input int k, input int first_column);
+    pending_set.box_x[k]     = {5'd0, 11'(first_column + EDGE_WIDTH - 1), 5'd0, 11'(first_column)};
+    pending_set.box_y[k]     = {6'd0, 10'd39, 6'd0, 10'd8};
+    pending_set.box_shape[k] = {1'b1, 7'd0, 8'd12, 8'd7, 8'd4};
+  endfunction
+
+  // Pixels of the first band whose level box k sets alone through its soft
+  // edge, and the highest quarter rise among them, for the even and the odd
+  // lane
+  function automatic void edge_levels(input adb_model model, input int k, output int levels [2],
+                                      output int highest [2]);
+    int floor_level;
+    int level;
+    int rise;
+    bit alone;
+    levels      = '{0, 0};
+    highest     = '{0, 0};
+    floor_level = int'(model.box_shape[k][23:16]);
+    for (int v = 0; v < BAND_LINES; v++) begin
+      for (int u = 0; u < FRAME_WIDTH; u++) begin
+        level = box_attenuation(model.box_x[k], model.box_y[k], model.box_shape[k], u, v);
+        rise  = level - floor_level;
+        if (rise > 0 && level < FULL_LIGHT) begin
+          alone = 1'b1;
+          for (int j = 0; j < model.n_boxes; j++)
+            if (j != k && box_attenuation(model.box_x[j], model.box_y[j], model.box_shape[j], u, v)
+                          <= level)
+              alone = 1'b0;
+          if (alone) begin
+            levels[u % 2]++;
+            if (rise > highest[u % 2])
+              highest[u % 2] = rise;
+          end
+        end
+      end
+    end
+  endfunction
+
+  function automatic void place_edge_box(input int k);
+    int levels [2];
+    int highest [2];
+    int best_column;
+    int best_levels;
+    best_column = 0;
+    best_levels = -1;
+    for (int column = 96; column + EDGE_WIDTH + 96 <= FRAME_WIDTH; column += 160) begin
+      set_edge_box(k, column);
+      edge_levels(pending_set, k, levels, highest);
+      if (levels[0] + levels[1] > best_levels) begin
+        best_column = column;
+        best_levels = levels[0] + levels[1];
+      end
+    end
+    set_edge_box(k, best_column);
+  endfunction
+
+  // -------------------------------------------------------------------------
   // Nominal mapping, two pixels in every clock
   // -------------------------------------------------------------------------
 
@@ -1235,9 +1332,11 @@
     word_t words [DIST_WORDS];
     frame_plan band;
     word_t value;
+    int levels [2];
+    int highest [2];
     random_distribution(words);
     load_distribution(words);
-    configure(H_NOMINAL, BUILD_BOXES);
+    configure(H_NOMINAL, BUILD_BOXES, EDGE_BOX);
     band = make_plan(BAND_LINES, "nominal");
     start_frame(band);
     wait_bands(1, 2 * BAND_PAIRS);
@@ -1253,6 +1352,17 @@
     read_counter(REG_HOST_STALLS, value);
     if (value != 0)
       fail($sformatf("HOST_STALLS is %0d with no host writes", value));
+
+    // Box 8's soft edge in the checked pixels
+    edge_levels(band.model, EDGE_BOX, levels, highest);
+    $display("[%0t] box %0d sets %0d even and %0d odd levels of the band, %s %0d and %0d",
+             $realtime, EDGE_BOX, levels[0], levels[1], "quarter rise up to", highest[0],
+             highest[1]);
+    if (levels[0] < EDGE_MIN_LEVELS || levels[1] < EDGE_MIN_LEVELS || highest[0] < EDGE_MIN_RISE
+        || highest[1] < EDGE_MIN_RISE)
+      fail($sformatf("box %0d sets %0d even and %0d odd levels, %s %0d and %0d: %s", EDGE_BOX,
+                     levels[0], levels[1], "up to a quarter rise of", highest[0], highest[1],
+                     "its soft edge is not exercised"));
   endtask
 
   // -------------------------------------------------------------------------
@@ -2406,40 +2516,270 @@
   endtask
 
   // -------------------------------------------------------------------------
-  // Fabric reset in test mode with the fabric clock stopped
+  // Fabric reset in test mode with stopped clocks (interface section 6.4)
   // -------------------------------------------------------------------------
 
-  // The reset reaches the fabric flops through the test bypass while no
-  // fabric edge can clear them synchronously, so only their asynchronous
-  // reset empties the ingress FIFO. The words moved before it are no
-  // multiple of 32, so a write pointer left standing differs from a reset one.
-  task automatic run_stopped_clock_reset();
-    int target;
-    word_t first_value [$];
-    word_t second_value [$];
-    word_t third_value [$];
-    word_t samples [$];
-    read_request request;
-    longint transfers_before;
-    longint moved;
+  // In test mode the fabric reset reaches the fabric flops directly, so it
+  // takes effect with fabric_clk stopped, with core_clk running (case A) or
+  // stopped as well (case B). With no further reset, in_ready must then rise
+  // within the bound of the second table of section 6, counted from the last
+  // of fabric_rst_n high, test_mode low and both clocks running. A packet
+  // offered as it rises must be taken and executed, and nothing accepted
+  // before the reset may be executed, replayed or answered after it. The
+  // cases vary the phases of the reset and of the clock restarts, and let
+  // test_mode fall before or after the clocks restart.
+
+  // When fabric_rst_n rises: while the clocks are stopped, after they run
+  // again with test_mode still high, last of all after test_mode fell, or
+  // while the clocks are stopped after test_mode fell
+  localparam int RELEASE_STOPPED  = 0;
+  localparam int RELEASE_RUNNING  = 1;
+  localparam int RELEASE_LAST     = 2;
+  localparam int RELEASE_TEST_LOW = 3;
+
+  // Words moved through each FIFO since it was last emptied, modulo 32,
+  // before case B stops the clocks. The pointers are 5-bit Gray counters, so
+  // a side that missed the reset stands far from a reset one.
+  localparam int CASE_B_INGRESS_WORDS  = 22;
+  localparam int CASE_B_RESPONSE_WORDS = 19;
+
+  longint  transfers_at_reset;
+  longint  responses_at_reset;
+  int      stopped_case_number;
+  realtime ready_rise_time;
+
+  initial ready_rise_time = 0.0;
+
+  always @(posedge in_ready)
+    ready_rise_time = $realtime;
+
+  function automatic int modulo_32(input longint value);
+    return int'(((value % 32) + 32) % 32);
+  endfunction
+
+  // Bench state after a fabric reset that no fabric edge sees: the host drops
+  // what it had not sent, nothing waits at either port, the FIFOs count from
+  // zero, and every response word from now on must answer a read issued
+  // after the reset.
+  function automatic void forget_before_stopped_reset();
+    flush_host();
+    in_ready_before    = 1'b0;
+    response_waiting   = 1'b0;
+    response_mode      = READY_HIGH;
+    transfers_at_reset = ingress_transfers;
+    responses_at_reset = response_words;
+    stale_words        = 0;
+    stale_watch        = 1'b1;
+  endfunction
 
-    // Traffic before the reset
-    target = REG_H0 + 4;
-    first_value.push_back(32'h1111_A5A5);
-    second_value.push_back(32'h2222_5A5A);
-    for (int n = 0; n < 3; n++)
-      samples.push_back(rng.word());
-    transfers_before = ingress_transfers;
-    write_registers(target, first_value);
-    write_registers(target, second_value);
-    write_distribution(700, samples);
-    request = read_registers(target, 1);
-    wait_reads();
-    moved = ingress_transfers - transfers_before;
-    $display("[%0t] %0d ingress words moved before the reset", $realtime, moved);
-    if (moved % 32 == 0)
-      fail($sformatf("%0d ingress words moved, a multiple of 32", moved));
-    wait_fabric(20);
+  // Clears the stop flags, the second one gap later, and returns at the first
+  // rising edge of the clock that runs last
+  task automatic restart_clocks(input bit core_too, input bit core_first, input real gap);
+    fork
+      begin
+        if (core_too && core_first)
+          #(gap);
+        fabric_clock_stopped = 1'b0;
+        @(posedge fabric_clk);
+      end
+      begin
+        if (core_too) begin
+          if (!core_first)
+            #(gap);
+          core_clock_stopped = 1'b0;
+          @(posedge core_clk);
+        end
+      end
+    join
+  endtask
+
+  // Called at the last of the three events. The edges are counted after it.
+  task automatic check_ready_bound(input string what, output bit risen);
+    realtime start;
+    realtime step_time [16];
+    longint  fabric_start;
+    longint  core_start;
+    int      step;
+    start        = $realtime;
+    fabric_start = fabric_cycle;
+    core_start   = core_cycle;
+    for (int n = 0; n < 16; n++) begin
+      if (n / 4 % 2 == 0)
+        @(posedge core_clk);
+      else
+        @(posedge fabric_clk);
+      step_time[n] = $realtime;
+    end
+    #0.01;
+    risen = in_ready === 1'b1;
+    if (!risen) begin
+      fail($sformatf("%s: in_ready still low %0d fabric and %0d core edges after %s (bound: %s)",
+                     what, fabric_cycle - fabric_start, core_cycle - core_start,
+                     "the last of fabric_rst_n high, test_mode low and both clocks running",
+                     "4 core, 4 fabric, 4 core and 4 fabric edges"));
+    end else if (ready_rise_time < start) begin
+      $display("[%0t] %s: in_ready already high at the last event", $realtime, what);
+    end else begin
+      step = 0;
+      while (step < 15 && step_time[step] < ready_rise_time)
+        step++;
+      $display("[%0t] %s: in_ready rose %0.1f ns after the last event, by edge %0d of the 16 %s",
+               $realtime, what, ready_rise_time - start, step + 1, "of the bound");
+    end
+  endtask
+
+  // A value read back after the reset: the expected one, or one that only a
+  // word accepted before the reset writes
+  function automatic void check_after_reset(input string what, input string target,
+                                            input word_t observed, input word_t expected,
+                                            input word_t stale, inout string stale_list);
+    if (observed === expected)
+      return;
+    if (observed === stale)
+      stale_list = {stale_list, $sformatf(" %s=%h", target, observed)};
+    else
+      fail($sformatf("%s: %s reads %h after the reset, expected %h", what, target, observed,
+                     expected));
+  endfunction
+
+  // One fabric reset in test mode with fabric_clk stopped, and core_clk too
+  // in case B. fall_phase places the fall of fabric_rst_n after a core edge,
+  // or after both clocks stopped. pulse_ns is its width while the clocks are
+  // stopped, and stopped_ns the time from then to the first restart. In case
+  // B the second clock restarts gap ns after the first. test_mode falls
+  // test_low_ns after the restart (or after fabric_rst_n rises with
+  // RELEASE_RUNNING), before the restart with test_low_first, or in the
+  // middle of the pulse with RELEASE_TEST_LOW. With mid_packet, case B stops
+  // the clocks with the core inside a write packet whose remaining words
+  // never come, which the reset must cut.
+  task automatic stopped_reset_case(input string name, input bit core_stops,
+                                    input real fall_phase, input real pulse_ns,
+                                    input int release_mode, input bit test_low_first,
+                                    input bit core_first, input real gap,
+                                    input real stopped_ns, input real test_low_ns,
+                                    input bit mid_packet);
+    word_t       values [$];
+    word_t       kept_h5;
+    word_t       kept_h6;
+    word_t       kept_word;
+    word_t       stale_h5;
+    word_t       stale_h6;
+    word_t       stale_word;
+    word_t       first_h7;
+    word_t       cut_h8;
+    ingress_word_t cut_word;
+    int          address;
+    int          padding;
+    int          fillers;
+    longint      moved;
+    longint      answered;
+    bit          risen;
+    int          waited;
+    string       stale_list;
+    read_request registers;
+    read_request words;
+
+    stopped_case_number++;
+    address    = core_stops ? 900 : 901;
+    stale_h5   = 32'h5A1E_0500 + stopped_case_number;
+    stale_h6   = 32'h5A1E_0600 + stopped_case_number;
+    stale_word = 32'h5A1E_D000 + stopped_case_number;
+    first_h7   = 32'hF1E5_0700 + stopped_case_number;
+    cut_h8     = 32'hC07_0800 + stopped_case_number;
+    kept_h5    = rng.word() ^ 32'h0000_8000;
+    kept_h6    = rng.word() ^ 32'h0000_4000;
+    kept_word  = rng.word() ^ 32'h0000_2000;
+    $display("[%0t] %s: fabric reset in test mode with fabric_clk%s stopped", $realtime, name,
+             core_stops ? " and core_clk" : "");
+
+    if (!core_stops) begin
+      // Case A: a read stalls at the full response FIFO, with packets behind
+      // it in the ingress FIFO. The reset must drop them unexecuted.
+      values.delete();
+      values.push_back(kept_h5);
+      values.push_back(kept_h6);
+      write_registers(REG_H0 + 5, values);
+      values.delete();
+      values.push_back(kept_word);
+      write_distribution(address, values);
+      expect_status('0, FLAG_BITS);
+      response_mode = READY_LOW;
+      wait_fabric(3);
+      void'(read_registers(REG_H0, 9));
+      void'(read_distribution(1024, 32));
+      values.delete();
+      values.push_back(stale_h5);
+      queue_packet(header(OP_WRITE_REG, 1, REG_H0 + 5), values, null);
+      values.delete();
+      values.push_back(stale_word);
+      queue_packet(header(OP_WRITE_DIST, 1, address), values, null);
+      queue_packet(header(OP_READ_REG, 1, REG_H0 + 5), no_words, null);
+      values.delete();
+      values.push_back(stale_h6);
+      queue_packet(header(OP_WRITE_REG, 1, REG_H0 + 6), values, null);
+      wait_ingress_empty();
+      wait_fabric(16);
+    end else begin
+      // Case B: everything executed and answered, with the pointers of both
+      // FIFOs far from zero. The last 16 ingress words, the whole of the
+      // ingress FIFO's storage, write values that later ones of them
+      // overwrite, and read, so that a core that missed the reset replays
+      // visible writes and reads from them.
+      expect_status('0, FLAG_BITS);
+      moved    = ingress_transfers - transfers_at_reset;
+      answered = response_words - responses_at_reset;
+      padding  = modulo_32(CASE_B_RESPONSE_WORDS - 5 - answered);
+      if (padding > 0)
+        void'(read_distribution(1024, padding));
+      fillers = modulo_32(CASE_B_INGRESS_WORDS - 16 - moved - (padding > 0) - 2 * mid_packet);
+      for (int n = 0; n < fillers; n++)
+        write_registers(REG_H0, no_words);
+      values.delete();
+      values.push_back(stale_h5);
+      write_registers(REG_H0 + 5, values);
+      values.delete();
+      values.push_back(stale_word);
+      write_distribution(address, values);
+      void'(read_registers(REG_H0 + 5, 1));
+      values.delete();
+      values.push_back(stale_h6);
+      write_registers(REG_H0 + 6, values);
+      void'(read_distribution(address, 1));
+      values.delete();
+      values.push_back(kept_h5);
+      write_registers(REG_H0 + 5, values);
+      values.delete();
+      values.push_back(kept_word);
+      write_distribution(address, values);
+      values.delete();
+      values.push_back(kept_h6);
+      write_registers(REG_H0 + 6, values);
+      void'(read_registers(REG_H0 + 5, 2));
+      void'(read_distribution(address, 1));
+      wait_reads();
+      if (mid_packet) begin
+        // Header and first word of a write of H8 and H9, without in_last.
+        // The word before the reset is written, the rest never comes.
+        cut_word.read_header = 1'b0;
+        cut_word.last        = 1'b0;
+        cut_word.data        = header(OP_WRITE_REG, 2, REG_H0 + 8);
+        ingress_queue.push_back(cut_word);
+        cut_word.data        = cut_h8;
+        ingress_queue.push_back(cut_word);
+        pending_set.h[8] = int'(cut_h8);
+        wait_ingress_empty();
+        wait_core(12);
+        error_known = 1'b0;
+      end
+      moved    = ingress_transfers - transfers_at_reset;
+      answered = response_words - responses_at_reset;
+      $display("[%0t] %s: %0d ingress and %0d response words moved since the FIFOs were emptied",
+               $realtime, name, moved, answered);
+      if (moved % 32 == 0 || answered % 32 == 0)
+        fail($sformatf("%s: %0d ingress and %0d response words moved, one a multiple of 32", name,
+                       moved, answered));
+      wait_fabric(10);
+    end
 
     // Test mode holds both SRAM chip selects inactive, so the pixel stream
     // and the host port stay idle until it ends.
@@ -2448,41 +2788,232 @@
     wait_core(4);
     fabric_clock_stopped = 1'b1;
     wait_core(4);
-
-    // Reset pulse with the fabric clock low, and the core flushed and out of
-    // its clear before the clock restarts
-    #(0.37 * core_period);
+    if (core_stops) begin
+      core_clock_stopped = 1'b1;
+      #(2.0 * core_period + fall_phase);
+    end else begin
+      @(posedge core_clk);
+      #(fall_phase);
+    end
+    if (in_valid === 1'b1)
+      fail($sformatf("%s: bench offered a word as the clocks stopped", name));
     fabric_rst_n = 1'b0;
-    wait_core(6);
-    #(0.21 * core_period);
-    fabric_rst_n = 1'b1;
-    wait_core(24);
-    fabric_clock_stopped = 1'b0;
-    wait_fabric(8);
-    @(posedge core_clk);
-    test_mode = 1'b0;
-    wait_fabric(40);
+    forget_before_stopped_reset();
 
-    // The fabric side never saw the core's ready status fall, so in_ready
-    // waits for a fabric reset with the clock running.
-    $display("[%0t] in_ready is %b after the stopped-clock reset", $realtime, in_ready);
-    #(0.41 * fabric_period);
-    fabric_rst_n = 1'b0;
-    wait_fabric(6);
-    #(0.29 * fabric_period);
-    fabric_rst_n = 1'b1;
-    wait_in_ready(200);
+    // The first packet after the reset waits at the port for in_ready
+    values.delete();
+    values.push_back(first_h7);
+    write_registers(REG_H0 + 7, values);
+    if (release_mode == RELEASE_TEST_LOW) begin
+      #(0.5 * pulse_ns);
+      test_mode = 1'b0;
+      #(0.5 * pulse_ns);
+      fabric_rst_n = 1'b1;
+      #(stopped_ns);
+    end else if (release_mode == RELEASE_STOPPED) begin
+      #(pulse_ns);
+      fabric_rst_n = 1'b1;
+      if (test_low_first) begin
+        #(0.5 * stopped_ns);
+        test_mode = 1'b0;
+        #(0.5 * stopped_ns);
+      end else begin
+        #(stopped_ns);
+      end
+    end else begin
+      #(pulse_ns + stopped_ns);
+    end
+    restart_clocks(core_stops, core_first, gap);
 
-    // Nothing replayed, answered or flagged
-    expect_status('0, FLAG_BITS);
-    request = read_registers(target, 1);
-    request = read_distribution(700, 3);
+    // Last of the three events
+    case (release_mode)
+      RELEASE_RUNNING: begin
+        wait_fabric(3);
+        #(0.43 * fabric_period);
+        fabric_rst_n = 1'b1;
+        #(test_low_ns);
+        test_mode = 1'b0;
+      end
+      RELEASE_LAST: begin
+        #(test_low_ns);
+        test_mode = 1'b0;
+        wait_fabric(6);
+        #(0.43 * fabric_period);
+        fabric_rst_n = 1'b1;
+      end
+      RELEASE_TEST_LOW: ;
+      default: begin
+        if (!test_low_first) begin
+          #(test_low_ns);
+          test_mode = 1'b0;
+        end
+      end
+    endcase
+    check_ready_bound(name, risen);
+
+    // Time for stale words to show. Release 1.1 kept in_ready low until a
+    // fabric reset with the clock running, which follows here so that the
+    // checks below still run.
+    if (!risen) begin
+      waited = 0;
+      while (in_ready !== 1'b1 && waited < 200) begin
+        @(posedge fabric_clk);
+        waited++;
+      end
+      if (in_ready === 1'b1) begin
+        $display("[%0t] %s: in_ready rose %0d fabric cycles late", $realtime, name, waited);
+      end else begin
+        $display("[%0t] %s: in_ready still low after %0d more fabric cycles, %s", $realtime,
+                 name, waited, "fabric reset with the clock running");
+        #(0.41 * fabric_period);
+        fabric_rst_n = 1'b0;
+        wait_fabric(6);
+        transfers_at_reset = ingress_transfers;
+        responses_at_reset = response_words;
+        #(0.29 * fabric_period);
+        fabric_rst_n = 1'b1;
+        wait_in_ready(200);
+      end
+      error_known = 1'b0;
+    end else begin
+      wait_fabric(40);
+    end
+    wait_ingress_empty();
+    if (!offered_at_rise)
+      fail($sformatf("%s: the first packet after the stopped-clock reset was not offered as %s",
+                     name, "in_ready rose"));
+
+    // The packet taken as in_ready rose is executed, and what the words from
+    // before the reset would have changed is unchanged
+    registers = read_registers(REG_H0 + 5, 4);
+    words     = read_distribution(address, 1);
+    foreach (registers.mask[n])
+      registers.mask[n] = '0;
+    words.mask[0] = '0;
     wait_reads();
+    stale_watch = 1'b0;
+    if (stale_words > 0)
+      fail($sformatf("%s: stale response word %h (rsp_last %b) on rsp_data at %0t, %0d %s", name,
+                     stale_first[31:0], stale_first[32], stale_first_time, stale_words,
+                     "stale words in all: no read issued after the reset was waiting for it"));
+    if (registers.received.size() == 4 && words.received.size() == 1) begin
+      stale_list = "";
+      check_after_reset(name, "H5", registers.received[0], kept_h5, stale_h5, stale_list);
+      check_after_reset(name, "H6", registers.received[1], kept_h6, stale_h6, stale_list);
+      check_after_reset(name, $sformatf("distribution word %0d", address), words.received[0],
+                        kept_word, stale_word, stale_list);
+      if (stale_list != "")
+        fail($sformatf("%s: stale ingress word executed after the reset:%s, %s", name,
+                       stale_list, "values written only by packets accepted before it"));
+      if (registers.received[2] !== first_h7)
+        fail($sformatf("%s: the packet taken as in_ready rose was not executed: %s %h, %s %h",
+                       name, "H7 reads", registers.received[2], "expected", first_h7));
+      if (registers.received[3] !== word_t'(pending_set.h[8]))
+        fail($sformatf("%s: H8 reads %h after the reset, expected %h", name, registers.received[3],
+                       word_t'(pending_set.h[8])));
+      for (int n = 0; n < 4; n++)
+        pending_set.h[5 + n] = int'(registers.received[n]);
+      pending_set.distribution[address] = words.received[0];
+    end else begin
+      fail($sformatf("%s: read-back after the reset not answered", name));
+    end
+
+    // Nothing flagged, and no core reset
+    expect_status('0, FLAG_BITS);
+  endtask
+
+  // The cases, one entry of each queue for each. The task runs from a single
+  // call, which Verilator inlines once.
+  string  case_names [$];
+  bit     case_core_stops [$];
+  real    case_fall_phase [$];
+  real    case_pulse_ns [$];
+  int     case_release_mode [$];
+  bit     case_test_low_first [$];
+  bit     case_core_first [$];
+  real    case_gap [$];
+  real    case_stopped_ns [$];
+  real    case_test_low_ns [$];
+  bit     case_mid_packet [$];
+
+  function automatic void add_case(input string name, input bit core_stops, input real fall_phase,
+                                   input real pulse_ns, input int release_mode,
+                                   input bit test_low_first, input bit core_first, input real gap,
+                                   input real stopped_ns, input real test_low_ns,
+                                   input bit mid_packet);
+    case_names.push_back(name);
+    case_core_stops.push_back(core_stops);
+    case_fall_phase.push_back(fall_phase);
+    case_pulse_ns.push_back(pulse_ns);
+    case_release_mode.push_back(release_mode);
+    case_test_low_first.push_back(test_low_first);
+    case_core_first.push_back(core_first);
+    case_gap.push_back(gap);
+    case_stopped_ns.push_back(stopped_ns);
+    case_test_low_ns.push_back(test_low_ns);
+    case_mid_packet.push_back(mid_packet);
+  endfunction
 
-    // New traffic after the reset
-    third_value.push_back(32'h3333_C3C3);
-    write_registers(target, third_value);
-    request = read_registers(target, 1);
+  task automatic run_stopped_clock_reset();
+    word_t       values [$];
+    read_request request;
+    real         c;
+    real         f;
+    c = core_period;
+    f = fabric_period;
+
+    // Words that the reads of the cases below return
+    for (int n = 0; n < 32; n++)
+      values.push_back(rng.word());
+    write_distribution(1024, values);
+    wait_ingress_empty();
+    values.delete();
+    transfers_at_reset  = ingress_transfers;
+    responses_at_reset  = response_words;
+    stopped_case_number = 0;
+
+    // c and f are the core and fabric clock periods. The columns are the arguments
+    // of stopped_reset_case: case name, core_stops, fall_phase, pulse_ns,
+    // release_mode, test_low_first, core_first, gap, stopped_ns, test_low_ns and
+    // mid_packet.
+    case_names.delete();
+    case_core_stops.delete();
+    case_fall_phase.delete();
+    case_pulse_ns.delete();
+    case_release_mode.delete();
+    case_test_low_first.delete();
+    case_core_first.delete();
+    case_gap.delete();
+    case_stopped_ns.delete();
+    case_test_low_ns.delete();
+    case_mid_packet.delete();
+    add_case("A1",  0, 0.37 * c, 6.21 * c, RELEASE_STOPPED,  0, 0, 0.0,   24.0 * c, 8.3 * f, 0);
+    add_case("A2",  0, 0.81 * c, 3.4 * c,  RELEASE_STOPPED,  1, 0, 0.0,   13.7 * c, 0.0,     0);
+    add_case("B1",  1, 7.3,      61.0,     RELEASE_STOPPED,  0, 1, 37.0,  90.0,     1.3 * f, 0);
+    add_case("B2",  1, 2.9,      45.5,     RELEASE_STOPPED,  1, 0, 23.3,  70.0,     0.0,     0);
+    add_case("A3",  0, 0.13 * c, 9.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   2.0 * c,  2.9 * f, 0);
+    add_case("B3",  1, 11.1,     30.0,     RELEASE_STOPPED,  1, 1, 4.1,   55.0,     0.0,     0);
+    add_case("A4",  0, 0.55 * c, 5.0 * c,  RELEASE_LAST,     0, 0, 0.0,   3.0 * c,  1.7 * f, 0);
+    add_case("B4",  1, 4.4,      52.0,     RELEASE_STOPPED,  0, 0, 0.0,   40.0,     3.7,     0);
+    add_case("A5",  0, 0.66 * c, 7.7 * c,  RELEASE_STOPPED,  0, 0, 0.0,   19.3 * c, 0.3 * f, 0);
+    add_case("B5",  1, 8.8,      33.0,     RELEASE_STOPPED,  1, 1, 213.0, 25.0,     0.0,     0);
+    add_case("B6",  1, 5.6,      40.0,     RELEASE_RUNNING,  0, 1, 61.0,  20.0,     4.1 * f, 0);
+    add_case("A6",  0, 0.29 * c, 8.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   3.0 * c,  0.3 * f, 0);
+    add_case("B7",  1, 6.1,      47.0,     RELEASE_STOPPED,  1, 0, 900.0, 35.0,     0.0,     0);
+    add_case("B8",  1, 3.3,      38.0,     RELEASE_STOPPED,  0, 1, 14.2,  60.0,     2.2 * f, 1);
+    add_case("B9",  1, 9.7,      44.0,     RELEASE_STOPPED,  1, 0, 5.9,   50.0,     0.0,     1);
+    add_case("A7",  0, 0.47 * c, 5.3 * c,  RELEASE_TEST_LOW, 1, 0, 0.0,   21.0 * c, 0.0,     0);
+    add_case("B10", 1, 7.9,      58.0,     RELEASE_TEST_LOW, 1, 0, 31.0,  45.0,     0.0,     0);
+    foreach (case_names[n])
+      stopped_reset_case(case_names[n], case_core_stops[n], case_fall_phase[n], case_pulse_ns[n],
+                         case_release_mode[n], case_test_low_first[n], case_core_first[n],
+                         case_gap[n], case_stopped_ns[n], case_test_low_ns[n],
+                         case_mid_packet[n]);
+
+    // New traffic after all of them
+    values.push_back(32'h3333_C3C3);
+    write_registers(REG_H0 + 4, values);
+    request = read_registers(REG_H0, 9);
     request = read_registers(REG_ID, 7);
     wait_reads();
     expect_status('0, FLAG_BITS);
