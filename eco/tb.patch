--- a/tb/adb_tb.sv
+++ b/tb/adb_tb.sv
@@ -290,6 +290,7 @@
   longint        previous_transfer_core_cycle;
   bit            offered_at_rise;
   logic          in_ready_before;
+  bit            ingress_hold;
 
   initial begin
     in_valid                     = 1'b0;
@@ -302,6 +303,7 @@
     ingress_blocked              = 0;
     offered_at_rise              = 1'b0;
     in_ready_before              = 1'b0;
+    ingress_hold                 = 1'b0;
   end
 
   always @(posedge fabric_clk) begin
@@ -332,7 +334,7 @@
       in_valid <= 1'b0;
       in_data  <= rng.word();
     end else if (!offering) begin
-      if (ingress_queue.size() > 0 && !rng.percent(ingress_gap_percent)) begin
+      if (ingress_queue.size() > 0 && !ingress_hold && !rng.percent(ingress_gap_percent)) begin
         in_valid <= 1'b1;
         in_data  <= ingress_queue[0].data;
         in_last  <= ingress_queue[0].last;
@@ -523,10 +525,26 @@
     stale_words = 0;
   end
 
+  // With the journal on, response words are kept in arrival order for the
+  // test to match
+  bit          response_journal;
+  logic [32:0] journal_words [$];
+  longint      journal_cycle;
+
+  initial begin
+    response_journal = 1'b0;
+    journal_cycle    = 0;
+  end
+
   function automatic void accept_response(input word_t data, input logic last);
     read_request request;
     int index;
     bit word_matches;
+    if (response_journal) begin
+      journal_words.push_back({last, data});
+      journal_cycle = fabric_cycle;
+      return;
+    end
     if (stale_watch && (pending_reads.size() == 0 || !pending_reads[0].header_sent)) begin
       if (stale_words == 0) begin
         stale_first      = {last, data};
@@ -1131,6 +1149,7 @@
       "frames":              return 2000.0;
       "test_mode":           return 500.0;
       "stopped_clock_reset": return 300.0;
+      "core_reset_stopped":  return 600.0;
       default:               return 0.0;
     endcase
   endfunction
@@ -1150,6 +1169,7 @@
       "frames":              run_frames();
       "test_mode":           run_test_mode();
       "stopped_clock_reset": run_stopped_clock_reset();
+      "core_reset_stopped":  run_core_reset_stopped();
       default:               ;
     endcase
   endtask
@@ -3019,4 +3039,1009 @@
     expect_status('0, FLAG_BITS);
   endtask
 
+  // -------------------------------------------------------------------------
+  // Core reset with fabric_clk stopped
+  // -------------------------------------------------------------------------
+
+  // The core reset is given and ends while fabric_clk is stopped, in
+  // function mode with core_clk running or in test mode with core_clk
+  // running or stopped. Once fabric_clk runs, the fabric side must act as
+  // after a core reset of interface section 6.2. in_ready may stay high for
+  // 3 fabric edges, and a word taken at one of them counts as taken before
+  // the reset. It must rise again within 4 fabric, 8 core and 6 fabric
+  // edges of the last of core_rst_n high, test_mode low and both clocks
+  // running.
+  localparam int FALL_EDGES      = 3;
+  localparam int FALL_WAIT       = 12;
+  localparam int LONG_READ_WORDS = 24;
+
+  // The answers of a case are taken as complete after QUIET_CYCLES fabric
+  // cycles with no response word
+  localparam int QUIET_CYCLES = 64;
+  localparam int QUIET_LIMIT  = 800;
+
+  // Function mode, or test mode until test_mode falls
+  localparam int FUNCTION_MODE    = 0;
+  localparam int TEST_LOW_PULSE   = 1;
+  localparam int TEST_LOW_STOPPED = 2;
+  localparam int TEST_LOW_RUNNING = 3;
+
+  // Words offered after the restart: the first packet once in_ready has
+  // fallen, a stream from fabric edge 1, 2 or 3, or the rest of a packet
+  // cut as fabric_clk stopped, from edge 1 or once in_ready has fallen
+  localparam int OFFER_FALL      = 0;
+  localparam int OFFER_EDGE_1    = 1;
+  localparam int OFFER_EDGE_2    = 2;
+  localparam int OFFER_EDGE_3    = 3;
+  localparam int OFFER_REST_1    = 4;
+  localparam int OFFER_REST_FALL = 5;
+
+  // Release of the held ingress words
+  localparam int HOLD_TO_FALL = -1;
+  localparam int HOLD_BY_TEST = 0;
+
+  // core_delay is the restart of a stopped core_clk against that of
+  // fabric_clk, negative for before
+  typedef struct {
+    string name;
+    bit    core_stops;
+    real   core_delay;
+    real   pulse_ns;
+    real   stopped_ns;
+    int    test_low;
+    real   test_low_ns;
+    int    offer;
+    int    repeat_edges;
+  } stopped_core_case_t;
+
+  stopped_core_case_t stopped_core_cases [$];
+
+  function automatic void add_core_case(input string name, input bit core_stops,
+                                        input real core_delay, input real pulse_ns,
+                                        input real stopped_ns, input int test_low,
+                                        input real test_low_ns, input int offer,
+                                        input int repeat_edges);
+    stopped_core_case_t trial;
+    trial.name         = name;
+    trial.core_stops   = core_stops;
+    trial.core_delay   = core_delay;
+    trial.pulse_ns     = pulse_ns;
+    trial.stopped_ns   = stopped_ns;
+    trial.test_low     = test_low;
+    trial.test_low_ns  = test_low_ns;
+    trial.offer        = offer;
+    trial.repeat_edges = repeat_edges;
+    stopped_core_cases.push_back(trial);
+  endfunction
+
+  bit     restart_watch;
+  int     restart_edge;
+  int     ready_fall_edge;
+  int     taken_edges [$];
+  int     hold_release_edge;
+  longint rise_fabric_cycle;
+  longint rise_core_cycle;
+
+  initial begin
+    restart_watch     = 1'b0;
+    restart_edge      = 0;
+    ready_fall_edge   = 0;
+    hold_release_edge = HOLD_BY_TEST;
+    rise_fabric_cycle = 0;
+    rise_core_cycle   = 0;
+  end
+
+  // Fabric edges after the restart
+  always @(posedge fabric_clk) begin
+    if (restart_watch) begin
+      restart_edge++;
+      if (in_valid === 1'b1 && in_ready === 1'b1)
+        taken_edges.push_back(restart_edge);
+    end
+  end
+
+  // The release falls between edges, so that the driver sees it at the next
+  // edge whatever the order of the processes
+  always @(negedge fabric_clk) begin
+    if (restart_watch && (restart_edge == hold_release_edge
+                          || (hold_release_edge == HOLD_TO_FALL && restart_edge == FALL_WAIT)))
+      ingress_hold = 1'b0;
+  end
+
+  always @(negedge in_ready) begin
+    if (restart_watch && ready_fall_edge == 0) begin
+      ready_fall_edge = restart_edge;
+      if (hold_release_edge == HOLD_TO_FALL)
+        ingress_hold = 1'b0;
+    end
+  end
+
+  always @(posedge in_ready) begin
+    if (restart_watch) begin
+      rise_fabric_cycle = fabric_cycle;
+      rise_core_cycle   = core_cycle;
+    end
+  end
+
+  task automatic wait_quiet();
+    int waited;
+    waited        = 0;
+    journal_cycle = fabric_cycle;
+    while (fabric_cycle - journal_cycle < QUIET_CYCLES && waited < QUIET_LIMIT) begin
+      @(posedge fabric_clk);
+      waited++;
+    end
+  endtask
+
+  // Called at the last event. The first edge after it is edge 1.
+  task automatic check_rise_bound(input string what);
+    realtime start;
+    realtime step_time [18];
+    longint  fabric_start;
+    longint  core_start;
+    int      step;
+    start        = $realtime;
+    fabric_start = fabric_cycle;
+    core_start   = core_cycle;
+    for (int n = 0; n < 18; n++) begin
+      if (n >= 4 && n < 12)
+        @(posedge core_clk);
+      else
+        @(posedge fabric_clk);
+      step_time[n] = $realtime;
+    end
+    #0.01;
+    if (in_ready !== 1'b1) begin
+      fail($sformatf("%s: in_ready still low %0d fabric and %0d core edges after %s (bound: %s)",
+                     what, fabric_cycle - fabric_start, core_cycle - core_start,
+                     "the last of core_rst_n high, test_mode low and both clocks running",
+                     "4 fabric, 8 core and 6 fabric edges"));
+    end else if (ready_rise_time < start) begin
+      $display("[%0t] %s: in_ready already high at the last event", $realtime, what);
+    end else begin
+      step = 0;
+      while (step < 17 && step_time[step] < ready_rise_time)
+        step++;
+      $display("[%0t] %s: in_ready rose %0d fabric and %0d core edges after the last event, %s %0d",
+               $realtime, what, rise_fabric_cycle - fabric_start, rise_core_cycle - core_start,
+               "by edge", step + 1);
+    end
+  endtask
+
+  function automatic bit already_sent(input word_t data, input word_t sent [$]);
+    if (data == 0)
+      return 1'b0;
+    foreach (sent[n])
+      if (sent[n] == data)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A read marked must_end may take one zero word with rsp_last and nothing
+  // else. With repeats checked, a nonzero word equal to one already sent is
+  // an answer sent twice, because every value read in a case is distinct.
+  function automatic void check_journal(input string what, input read_request reads [$],
+                                        input bit must_end [$], input string roles [$],
+                                        input bit repeats_checked, inout int next_word,
+                                        inout word_t sent [$]);
+    int          late;
+    int          wrong;
+    int          repeats;
+    int          stray;
+    string       late_first;
+    string       wrong_first;
+    string       open_reads;
+    logic [32:0] repeat_first;
+    logic [32:0] stray_first;
+    late       = 0;
+    wrong      = 0;
+    repeats    = 0;
+    stray      = 0;
+    open_reads = "";
+
+    // Reads in request order
+    foreach (reads[r]) begin
+      read_request request;
+      int          index;
+      bit          ended;
+      request = reads[r];
+      index   = request.received.size();
+      ended   = 1'b0;
+      while (!ended && next_word < journal_words.size()) begin
+        logic [32:0] word;
+        bit          agrees;
+        word = journal_words[next_word];
+        next_word++;
+        agrees = ((word[31:0] ^ request.expected[index]) & request.mask[index]) == 0;
+        if (word[32] && word[31:0] == 0 && (index < request.count - 1 || !agrees)) begin
+          request.ended_early = 1'b1;
+          ended = 1'b1;
+        end else begin
+          if (must_end[r]) begin
+            if (late == 0)
+              late_first = $sformatf("%s at %h with %h", roles[r], request.address, word[31:0]);
+            late++;
+          end else if (!agrees || word[32] !== (index == request.count - 1)) begin
+            if (wrong == 0)
+              wrong_first = $sformatf("read at %h word %0d: got %h with rsp_last %b, %s %h",
+                                      request.address, index, word[31:0], word[32],
+                                      "expected", request.expected[index]);
+            wrong++;
+          end
+          if (repeats_checked && already_sent(word[31:0], sent)) begin
+            if (repeats == 0)
+              repeat_first = word;
+            repeats++;
+          end
+          sent.push_back(word[31:0]);
+          request.received.push_back(word[31:0]);
+          index++;
+          ended = word[32] || index >= request.count;
+        end
+      end
+      if (ended)
+        request.done = 1'b1;
+      else
+        open_reads = {open_reads, $sformatf(" %h (%0d of %0d words)", request.address, index,
+                                            request.count)};
+    end
+
+    // Words left over
+    while (next_word < journal_words.size()) begin
+      logic [32:0] word;
+      word = journal_words[next_word];
+      next_word++;
+      if (repeats_checked && already_sent(word[31:0], sent)) begin
+        if (repeats == 0)
+          repeat_first = word;
+        repeats++;
+      end else begin
+        if (stray == 0)
+          stray_first = word;
+        stray++;
+      end
+      sent.push_back(word[31:0]);
+    end
+
+    if (late > 0)
+      fail($sformatf("%s: %0d response words answer reads that the core reset flushed, %s %s, %s",
+                     what, late, "first", late_first, "instead of one zero word with rsp_last"));
+    if (wrong > 0)
+      fail($sformatf("%s: %0d wrong response words, first %s", what, wrong, wrong_first));
+    if (open_reads != "")
+      fail($sformatf("%s: reads not ended:%s", what, open_reads));
+    if (repeats > 0)
+      fail($sformatf("%s: answer sent twice, %0d response words repeat words already sent, %s %h",
+                     what, repeats, "first", repeat_first[31:0]));
+    if (stray > 0)
+      fail($sformatf("%s: %0d response words with no read outstanding, first %h with rsp_last %b",
+                     what, stray, stray_first[31:0], stray_first[32]));
+  endfunction
+
+  // Register index after the reset, written by a packet whose header was
+  // taken before the reset or in the window. A word taken in the window may
+  // be lost, and a later word of that packet must be discarded.
+  function automatic void expect_written(input int index, input word_t value,
+                                         input bit header_before, input bit word_in_window,
+                                         inout word_t expected [9], inout word_t other [9],
+                                         inout bit either [9], inout bit executed [9]);
+    if (!header_before) begin
+      expected[index] = value;
+      executed[index] = 1'b1;
+    end else if (word_in_window) begin
+      either[index] = 1'b1;
+      other[index]  = value;
+    end
+  endfunction
+
+  task automatic stopped_core_reset_case(input stopped_core_case_t trial);
+    word_t         values [$];
+    word_t         sent [$];
+    word_t         executed_h5;
+    word_t         executed_h6;
+    word_t         flushed_h7;
+    word_t         flushed_h8;
+    word_t         flushed_h0;
+    word_t         first_h4;
+    word_t         marker_h2;
+    word_t         header_word;
+    word_t         last_word;
+    word_t         expected [9];
+    word_t         other [9];
+    bit            either [9];
+    bit            executed [9];
+    bit            in_window [6];
+    int            taken [6];
+    int            window_end;
+    int            next_word;
+    bit            cut_at_stop;
+    bit            test_on;
+    string         mode;
+    string         clocks;
+    string         replayed;
+    string         flushed;
+    string         wrong;
+    string         not_executed;
+    ingress_word_t cut_word;
+    read_request   long_read;
+    read_request   window_read;
+    read_request   registers;
+    read_request   reads [$];
+    bit            must_end [$];
+    string         roles [$];
+
+    // Locals cleared by hand, because Verilator keeps them from one call to
+    // the next
+    values.delete();
+    sent.delete();
+    reads.delete();
+    must_end.delete();
+    roles.delete();
+    window_read = null;
+    cut_at_stop = trial.offer == OFFER_REST_1 || trial.offer == OFFER_REST_FALL;
+    test_on     = trial.test_low != FUNCTION_MODE;
+    mode        = "function";
+    clocks      = "fabric_clk";
+    if (test_on)
+      mode = "test";
+    if (trial.core_stops)
+      clocks = "fabric_clk and core_clk";
+    $display("[%0t] %s: core reset in %s mode with %s stopped", $realtime, trial.name, mode,
+             clocks);
+
+    // Clean start
+    response_journal = 1'b0;
+    restart_watch    = 1'b0;
+    ingress_hold     = 1'b0;
+    test_mode        = 1'b0;
+    flush_host();
+    abandon_frame();
+    reset_expected_registers();
+    error_known   = 1'b1;
+    response_mode = READY_HIGH;
+    reset_all();
+
+    // Box registers for the long read. The fabric reset then zeroes both
+    // FIFOs' pointers, so that a core restarting from zero finds this case's
+    // words.
+    for (int k = 0; k < 6; k++) begin
+      values.delete();
+      values.push_back(rng.word() & MASK_BOX_X);
+      values.push_back(rng.word() & MASK_BOX_Y);
+      values.push_back(rng.word() & MASK_BOX_SHAPE);
+      write_registers(box_register(k, 0), values);
+    end
+    void'(read_registers(box_register(5, 0), 3));
+    wait_reads(2000);
+    #(0.41 * fabric_period);
+    fabric_rst_n = 1'b0;
+    wait_fabric(6);
+    #(0.29 * fabric_period);
+    fabric_rst_n = 1'b1;
+    wait_in_ready(200);
+
+    // Executed and answered before the stop
+    executed_h5 = rng.word() | 32'h0000_0100;
+    executed_h6 = rng.word() | 32'h0000_0200;
+    flushed_h7  = rng.word() | 32'h0000_0400;
+    flushed_h8  = rng.word() | 32'h0000_0800;
+    flushed_h0  = rng.word() | 32'h0000_1000;
+    first_h4    = rng.word() | 32'h0000_2000;
+    marker_h2   = rng.word() | 32'h0000_4000;
+    header_word = header(OP_WRITE_REG, 1, REG_H0 + 3);
+    last_word   = rng.word() | 32'h0000_8000;
+    values = '{executed_h5};
+    write_registers(REG_H0 + 5, values);
+    values = '{executed_h6};
+    write_registers(REG_H0 + 6, values);
+    void'(read_registers(REG_H0 + 5, 2));
+    wait_reads(2000);
+    sent.push_back(executed_h5);
+    sent.push_back(executed_h6);
+
+    if (test_on) begin
+      @(posedge core_clk);
+      test_mode = 1'b1;
+      wait_core(4);
+    end
+
+    // A long read stalls at the full response FIFO, with seven words behind
+    // it, and in the cut cases the header and first word of a write to H0
+    response_mode = READY_LOW;
+    wait_fabric(3);
+    long_read = read_registers(REG_BOX_BASE, LONG_READ_WORDS);
+    values = '{flushed_h7};
+    write_registers(REG_H0 + 7, values);
+    void'(read_registers(REG_H0 + 5, 2));
+    values = '{flushed_h8};
+    write_registers(REG_H0 + 8, values);
+    void'(read_registers(REG_ID, 1));
+    void'(read_registers(REG_H0 + 7, 2));
+    if (cut_at_stop) begin
+      cut_word.read_header = 1'b0;
+      cut_word.last        = 1'b0;
+      cut_word.data        = header(OP_WRITE_REG, 2, REG_H0);
+      ingress_queue.push_back(cut_word);
+      cut_word.data        = flushed_h0;
+      ingress_queue.push_back(cut_word);
+    end
+    wait_ingress_empty(2000);
+    wait_fabric(40);
+    if (in_ready !== 1'b1 || rsp_valid !== 1'b1)
+      fail($sformatf("%s: in_ready %b and rsp_valid %b as fabric_clk stops, expected both high",
+                     trial.name, in_ready, rsp_valid));
+
+    // Clocks stop
+    @(posedge fabric_clk);
+    fabric_clock_stopped = 1'b1;
+    wait_core(3);
+    if (trial.core_stops) begin
+      core_clock_stopped = 1'b1;
+      #(2.0 * core_period);
+    end
+    foreach (pending_reads[n]) begin
+      reads.push_back(pending_reads[n]);
+      must_end.push_back(pending_reads[n] != long_read);
+      roles.push_back("read queued behind the long read");
+    end
+    journal_words.delete();
+    taken_edges.delete();
+    response_journal  = 1'b1;
+    restart_edge      = 0;
+    ready_fall_edge   = 0;
+    rise_fabric_cycle = 0;
+    offered_at_rise   = 1'b0;
+    restart_watch     = 1'b1;
+
+    // Core reset
+    core_rst_n = 1'b0;
+    if (trial.test_low == TEST_LOW_PULSE) begin
+      #(0.5 * trial.pulse_ns);
+      test_mode = 1'b0;
+      #(0.5 * trial.pulse_ns);
+    end else begin
+      #(trial.pulse_ns);
+    end
+    core_rst_n = 1'b1;
+    reset_expected_registers();
+    error_known = 1'b0;
+    if (trial.test_low == TEST_LOW_STOPPED) begin
+      #(0.5 * trial.stopped_ns);
+      test_mode = 1'b0;
+      #(0.5 * trial.stopped_ns);
+    end else begin
+      #(trial.stopped_ns);
+    end
+
+    // Words after the restart. The stream is a read, a write to H0 and H1
+    // whose first data word is the header of a write to H3, and a write to
+    // H2. The rest of the cut packet is that header word and one more.
+    if (trial.offer == OFFER_FALL) begin
+      values = '{first_h4};
+      write_registers(REG_H0 + 4, values);
+    end else if (cut_at_stop) begin
+      cut_word.data = header_word;
+      ingress_queue.push_back(cut_word);
+      cut_word.last = 1'b1;
+      cut_word.data = last_word;
+      ingress_queue.push_back(cut_word);
+      values = '{marker_h2};
+      write_registers(REG_H0 + 2, values);
+    end else begin
+      window_read = read_registers(REG_ID, 1);
+      values = '{header_word, last_word};
+      queue_packet(header(OP_WRITE_REG, 2, REG_H0), values, null);
+      values = '{marker_h2};
+      write_registers(REG_H0 + 2, values);
+    end
+    case (trial.offer)
+      OFFER_EDGE_1, OFFER_REST_1: begin
+        in_valid = 1'b1;
+        in_data  = ingress_queue[0].data;
+        in_last  = ingress_queue[0].last;
+      end
+      OFFER_EDGE_2: ;
+      OFFER_EDGE_3: begin
+        ingress_hold      = 1'b1;
+        hold_release_edge = 1;
+      end
+      default: begin
+        ingress_hold      = 1'b1;
+        hold_release_edge = trial.repeat_edges > 0 ? HOLD_BY_TEST : HOLD_TO_FALL;
+      end
+    endcase
+
+    // Clocks run again
+    core_flush_cycles = FLUSH_CYCLES;
+    response_mode     = READY_HIGH;
+    if (trial.core_stops && trial.core_delay < 0.0) begin
+      core_clock_stopped = 1'b0;
+      #(-trial.core_delay);
+    end
+    fabric_clock_stopped = 1'b0;
+    if (trial.core_stops && trial.core_delay == 0.0)
+      core_clock_stopped = 1'b0;
+    if (trial.core_stops && trial.core_delay > 0.0) begin
+      #(trial.core_delay);
+      core_clock_stopped = 1'b0;
+    end
+
+    // Second core reset with both clocks running, before in_ready is back.
+    // It is held past CROSS_RESET_GRACE, so that in_ready is checked low.
+    if (trial.repeat_edges > 0) begin
+      while (restart_edge < trial.repeat_edges)
+        @(posedge fabric_clk);
+      #(0.37 * fabric_period);
+      core_rst_n = 1'b0;
+      wait_fabric(12);
+      #(0.23 * fabric_period);
+      core_rst_n = 1'b1;
+      reset_expected_registers();
+      ingress_hold = 1'b0;
+    end
+    if (trial.test_low == TEST_LOW_RUNNING) begin
+      #(trial.test_low_ns);
+      test_mode = 1'b0;
+    end
+    check_rise_bound(trial.name);
+
+    // Fall of in_ready
+    while (restart_edge < FALL_WAIT)
+      @(posedge fabric_clk);
+    if (ready_fall_edge == 0)
+      fail($sformatf("%s: in_ready still high %0d fabric_clk edges after the clock ran again, %s",
+                     trial.name, restart_edge, $sformatf("limit %0d", FALL_EDGES)));
+    else if (ready_fall_edge > FALL_EDGES)
+      fail($sformatf("%s: in_ready fell at fabric_clk edge %0d after the clock ran again, %s",
+                     trial.name, ready_fall_edge, $sformatf("limit %0d", FALL_EDGES)));
+    else
+      $display("[%0t] %s: in_ready fell at fabric_clk edge %0d after the clock ran again",
+               $realtime, trial.name, ready_fall_edge);
+    wait_ingress_empty(2000);
+    if (ready_fall_edge > 0 && !offered_at_rise)
+      fail($sformatf("%s: no word was offered as in_ready rose after the core reset", trial.name));
+
+    // Answers to the reads from before the reset and from the window
+    window_end = ready_fall_edge > 0 ? ready_fall_edge : FALL_EDGES;
+    foreach (taken[n]) begin
+      taken[n]     = n < taken_edges.size() ? taken_edges[n] : 0;
+      in_window[n] = taken[n] > 0 && taken[n] <= window_end;
+    end
+    if (trial.offer != OFFER_FALL)
+      $display("[%0t] %s: words after the restart taken at fabric_clk edges %0d %0d %0d %0d %s",
+               $realtime, trial.name, taken[0], taken[1], taken[2], taken[3],
+               $sformatf("%0d %0d", taken[4], taken[5]));
+    if (window_read != null) begin
+      reads.push_back(window_read);
+      must_end.push_back(in_window[0]);
+      roles.push_back($sformatf("read taken at fabric_clk edge %0d", taken[0]));
+    end
+    wait_quiet();
+    next_word = 0;
+    check_journal(trial.name, reads, must_end, roles, 1'b1, next_word, sent);
+    $display("[%0t] %s: long read ended after %0d of %0d words", $realtime, trial.name,
+             long_read.received.size(), LONG_READ_WORDS);
+
+    // Registers and STATUS after the reset
+    reads.delete();
+    must_end.delete();
+    roles.delete();
+    status_expected = '0;
+    status_mask     = '0;
+    registers = read_registers(REG_H0, 9);
+    foreach (registers.mask[n])
+      registers.mask[n] = '0;
+    reads.push_back(registers);
+    reads.push_back(read_registers(REG_STATUS, 1));
+    foreach (reads[r]) begin
+      must_end.push_back(1'b0);
+      roles.push_back("");
+    end
+    wait_ingress_empty(2000);
+    wait_quiet();
+    check_journal(trial.name, reads, must_end, roles, 1'b0, next_word, sent);
+
+    foreach (expected[i]) begin
+      expected[i] = '0;
+      other[i]    = '0;
+      either[i]   = 1'b0;
+      executed[i] = 1'b0;
+    end
+    case (trial.offer)
+      OFFER_FALL:
+        expect_written(4, first_h4, 1'b0, 1'b0, expected, other, either, executed);
+      OFFER_REST_1, OFFER_REST_FALL: begin
+        expect_written(1, header_word, 1'b1, in_window[0], expected, other, either, executed);
+        expect_written(2, marker_h2, in_window[2], in_window[3], expected, other, either,
+                       executed);
+      end
+      default: begin
+        expect_written(0, header_word, in_window[1], in_window[2], expected, other, either,
+                       executed);
+        expect_written(1, last_word, in_window[1], in_window[3], expected, other, either,
+                       executed);
+        expect_written(2, marker_h2, in_window[4], in_window[5], expected, other, either,
+                       executed);
+      end
+    endcase
+    replayed     = "";
+    flushed      = "";
+    wrong        = "";
+    not_executed = "";
+    if (registers.received.size() == 9) begin
+      foreach (expected[i]) begin
+        word_t observed;
+        observed = registers.received[i];
+        if (observed === expected[i] || (either[i] && observed === other[i]))
+          continue;
+        if ((i == 5 && observed === executed_h5) || (i == 6 && observed === executed_h6))
+          replayed = {replayed, $sformatf(" H%0d=%h", i, observed)};
+        else if ((i == 7 && observed === flushed_h7) || (i == 8 && observed === flushed_h8)
+                 || (i == 0 && cut_at_stop && observed === flushed_h0))
+          flushed = {flushed, $sformatf(" H%0d=%h", i, observed)};
+        else if (executed[i])
+          not_executed = {not_executed, $sformatf(" H%0d=%h (expected %h)", i, observed,
+                                                  expected[i])};
+        else
+          wrong = {wrong, $sformatf(" H%0d=%h (expected %h)", i, observed, expected[i])};
+      end
+      if (replayed != "")
+        fail($sformatf("%s: register write executed again after the core reset:%s", trial.name,
+                       replayed));
+      if (flushed != "")
+        fail($sformatf("%s: register write flushed by the core reset executed after it:%s",
+                       trial.name, flushed));
+      if (not_executed != "")
+        fail($sformatf("%s: a packet taken after in_ready rose was not executed:%s", trial.name,
+                       not_executed));
+      if (registers.received[3] === last_word)
+        fail($sformatf("%s: a data word of the packet cut by the core reset was executed as %s",
+                       trial.name, "a header"));
+      else if (wrong != "")
+        fail($sformatf("%s: registers after the core reset:%s", trial.name, wrong));
+    end
+
+    response_journal = 1'b0;
+    restart_watch    = 1'b0;
+    ingress_hold     = 1'b0;
+    pending_reads.delete();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Second core reset on a stale acknowledgement
+  // -------------------------------------------------------------------------
+
+  // fabric_clk stops at the edge where the fabric side leaves the clear of a
+  // first core reset, while its acknowledgement can still be seen by the
+  // core. A second core reset then ends with fabric_clk stopped, and the
+  // core must not take that old acknowledgement for it. The ingress FIFO
+  // still holds the 16 words written before the first reset, so a core that
+  // leaves its clear too early executes them again.
+  localparam int STALE_RESET_CYCLES = 10;
+
+  // The stop edge is counted from the rise of core_rst_n: the core's reset
+  // synchronizer, the acknowledgement's synchronizer and the core's flag
+  // take 5 core_clk edges, and the fabric side's synchronizer 2 fabric_clk
+  // edges.
+  localparam int STALE_CORE_EDGES   = 5;
+  localparam int STALE_FABRIC_EDGES = 2;
+
+  // Spacing of the core_clk edges against the fabric_clk ticks, at 12.5
+  // and 20 ns
+  localparam real STALE_RESTART_STEP = 2.5;
+
+  typedef struct {
+    string name;
+    bit    test_on;
+    int    phase;
+    real   restart_ns;
+    real   test_low_ns;
+  } stale_case_t;
+
+  stale_case_t stale_cases [$];
+
+  function automatic void add_stale_case(input string name, input bit test_on, input int phase,
+                                         input real restart_ns, input real test_low_ns);
+    stale_case_t trial;
+    trial.name        = name;
+    trial.test_on     = test_on;
+    trial.phase       = phase;
+    trial.restart_ns  = restart_ns;
+    trial.test_low_ns = test_low_ns;
+    stale_cases.push_back(trial);
+  endfunction
+
+  function automatic realtime next_fabric_tick(input realtime grid, input realtime after);
+    realtime tick;
+    tick = grid;
+    while (tick < after)
+      tick += fabric_period / 2.0;
+    return tick;
+  endfunction
+
+  task automatic stale_acknowledge_case(input stale_case_t trial);
+    word_t       values [$];
+    word_t       written [$];
+    word_t       sent [$];
+    word_t       new_h0;
+    word_t       expected [9];
+    word_t       other [9];
+    bit          either [9];
+    bit          executed [9];
+    bit          in_window [3];
+    int          taken [3];
+    int          next_word;
+    realtime     stop_time;
+    realtime     release_time;
+    realtime     restart_time;
+    string       mode;
+    string       replayed;
+    string       wrong;
+    string       not_executed;
+    read_request window_read;
+    read_request registers;
+    read_request reads [$];
+    bit          must_end [$];
+    string       roles [$];
+
+    // Locals cleared by hand, because Verilator keeps them from one call to
+    // the next
+    values.delete();
+    written.delete();
+    sent.delete();
+    reads.delete();
+    must_end.delete();
+    roles.delete();
+    mode = trial.test_on ? "test" : "function";
+    $display("[%0t] %s: second core reset in %s mode with fabric_clk stopped in the first one's %s",
+             $realtime, trial.name, mode, "handshake");
+
+    // Clean start
+    response_journal = 1'b0;
+    restart_watch    = 1'b0;
+    ingress_hold     = 1'b0;
+    test_mode        = 1'b0;
+    flush_host();
+    abandon_frame();
+    reset_expected_registers();
+    error_known   = 1'b1;
+    response_mode = READY_HIGH;
+    reset_all();
+
+    // Ingress FIFO filled from zero: writes of H1 to H6, a read of H5 and
+    // H6, and a write of H7 and H8
+    for (int i = 1; i < 9; i++)
+      written.push_back((rng.word() & 32'hFFFF_FFF0) | word_t'(i));
+    for (int i = 1; i < 7; i++) begin
+      values = '{written[i - 1]};
+      write_registers(REG_H0 + i, values);
+    end
+    void'(read_registers(REG_H0 + 5, 2));
+    values = '{written[6], written[7]};
+    write_registers(REG_H0 + 7, values);
+    wait_reads(2000);
+    sent.push_back(written[4]);
+    sent.push_back(written[5]);
+
+    // First core reset, both clocks running
+    core_rst_n = 1'b0;
+    wait_fabric(STALE_RESET_CYCLES);
+    wait_core(trial.phase + 1);
+    #1.1;
+    core_rst_n = 1'b1;
+    reset_expected_registers();
+
+    // fabric_clk stops
+    wait_core(STALE_CORE_EDGES);
+    wait_fabric(STALE_FABRIC_EDGES);
+    stop_time            = $realtime;
+    fabric_clock_stopped = 1'b1;
+    if (in_ready !== 1'b0)
+      fail($sformatf("%s: in_ready high as fabric_clk stops in the first core reset's handshake",
+                     trial.name));
+    wait_core(16);
+    if (trial.test_on)
+      test_mode = 1'b1;
+    wait_core(2);
+    journal_words.delete();
+    taken_edges.delete();
+    response_journal  = 1'b1;
+    restart_edge      = 0;
+    ready_fall_edge   = 0;
+    rise_fabric_cycle = 0;
+    offered_at_rise   = 1'b0;
+    restart_watch     = 1'b1;
+
+    // Second core reset. In function mode it ends in the core two core_clk
+    // edges after core_rst_n rises, and the rise waits for the core_clk edge
+    // that puts that end restart_ns to restart_ns + 2.5 ns before a
+    // fabric_clk tick.
+    #1.1;
+    core_rst_n = 1'b0;
+    if (trial.test_on) begin
+      #(2.0 * core_period);
+      restart_time = next_fabric_tick(stop_time, $realtime + trial.restart_ns);
+      #(restart_time - trial.restart_ns - $realtime);
+      release_time = $realtime;
+    end else begin
+      wait_core(4);
+      for (int n = 0; n < 8; n++) begin
+        @(posedge core_clk);
+        release_time = $realtime + 2.0 * core_period;
+        restart_time = next_fabric_tick(stop_time, release_time + trial.restart_ns);
+        if (restart_time - release_time < trial.restart_ns + STALE_RESTART_STEP)
+          break;
+      end
+      #1.1;
+    end
+    core_rst_n = 1'b1;
+    reset_expected_registers();
+    error_known = 1'b0;
+
+    // A write of H0 and a read, offered from the first fabric_clk edge
+    new_h0 = (rng.word() & 32'hFFFF_FFF0) | 32'h0000_0009;
+    values = '{new_h0};
+    write_registers(REG_H0, values);
+    window_read = read_registers(REG_ID, 1);
+    in_valid = 1'b1;
+    in_data  = ingress_queue[0].data;
+    in_last  = ingress_queue[0].last;
+
+    // fabric_clk runs again
+    core_flush_cycles = FLUSH_CYCLES;
+    #(restart_time - 0.2 - $realtime);
+    fabric_clock_stopped = 1'b0;
+    $display("[%0t] %s: fabric_clk runs again %0.1f ns after the core reset ends", restart_time,
+             trial.name, restart_time - release_time);
+    if (trial.test_on) begin
+      #(trial.test_low_ns);
+      test_mode = 1'b0;
+    end
+    check_rise_bound(trial.name);
+    wait_ingress_empty(2000);
+    foreach (taken[n]) begin
+      taken[n]     = n < taken_edges.size() ? taken_edges[n] : 0;
+      in_window[n] = taken[n] > 0 && taken[n] <= FALL_EDGES;
+    end
+    if (!in_window[0] && !offered_at_rise)
+      fail($sformatf("%s: no word was offered as in_ready rose after the core reset", trial.name));
+
+    // Answers
+    $display("[%0t] %s: words after the restart taken at fabric_clk edges %0d %0d %0d", $realtime,
+             trial.name, taken[0], taken[1], taken[2]);
+    reads.push_back(window_read);
+    must_end.push_back(in_window[2]);
+    roles.push_back($sformatf("read taken at fabric_clk edge %0d", taken[2]));
+    wait_quiet();
+    next_word = 0;
+    check_journal(trial.name, reads, must_end, roles, 1'b1, next_word, sent);
+
+    // Registers and STATUS after the second reset
+    reads.delete();
+    must_end.delete();
+    roles.delete();
+    status_expected = '0;
+    status_mask     = '0;
+    registers = read_registers(REG_H0, 9);
+    foreach (registers.mask[n])
+      registers.mask[n] = '0;
+    reads.push_back(registers);
+    reads.push_back(read_registers(REG_STATUS, 1));
+    foreach (reads[r]) begin
+      must_end.push_back(1'b0);
+      roles.push_back("");
+    end
+    wait_ingress_empty(2000);
+    wait_quiet();
+    check_journal(trial.name, reads, must_end, roles, 1'b0, next_word, sent);
+
+    foreach (expected[i]) begin
+      expected[i] = '0;
+      other[i]    = '0;
+      either[i]   = 1'b0;
+      executed[i] = 1'b0;
+    end
+    expect_written(0, new_h0, in_window[0], in_window[1], expected, other, either, executed);
+    replayed     = "";
+    wrong        = "";
+    not_executed = "";
+    if (registers.received.size() == 9) begin
+      foreach (expected[i]) begin
+        word_t observed;
+        observed = registers.received[i];
+        if (observed === expected[i] || (either[i] && observed === other[i]))
+          continue;
+        if (already_sent(observed, written))
+          replayed = {replayed, $sformatf(" H%0d=%h", i, observed)};
+        else if (executed[i])
+          not_executed = {not_executed, $sformatf(" H%0d=%h (expected %h)", i, observed,
+                                                  expected[i])};
+        else
+          wrong = {wrong, $sformatf(" H%0d=%h (expected %h)", i, observed, expected[i])};
+      end
+      if (replayed != "")
+        fail($sformatf("%s: register write from before the first core reset executed again %s:%s",
+                       trial.name, "after the second", replayed));
+      if (not_executed != "")
+        fail($sformatf("%s: a packet taken after in_ready rose was not executed:%s", trial.name,
+                       not_executed));
+      if (wrong != "")
+        fail($sformatf("%s: registers after the second core reset:%s", trial.name, wrong));
+    end
+
+    response_journal = 1'b0;
+    restart_watch    = 1'b0;
+    pending_reads.delete();
+  endtask
+
+  task automatic run_core_reset_stopped();
+    real c;
+    real f;
+    c = core_period;
+    f = fabric_period;
+
+    // c and f are the clock periods, and the columns the arguments of
+    // add_core_case
+    stopped_core_cases.delete();
+    add_core_case("F1", 0, 0.0,   7.3 * c, 21.0 * c, FUNCTION_MODE,    0.0,     OFFER_FALL,      0);
+    add_core_case("F2", 0, 0.0,   6.7 * c, 9.1 * c,  FUNCTION_MODE,    0.0,     OFFER_EDGE_1,    0);
+    add_core_case("F3", 0, 0.0,   8.2 * c, 14.0 * c, FUNCTION_MODE,    0.0,     OFFER_EDGE_2,    0);
+    add_core_case("F4", 0, 0.0,   6.9 * c, 30.0 * c, FUNCTION_MODE,    0.0,     OFFER_EDGE_3,    0);
+    add_core_case("F5", 0, 0.0,   7.1 * c, 17.0 * c, FUNCTION_MODE,    0.0,     OFFER_REST_1,    0);
+    add_core_case("F6", 0, 0.0,   8.6 * c, 0.4 * c,  FUNCTION_MODE,    0.0,     OFFER_REST_FALL, 0);
+    add_core_case("F7", 0, 0.0,   7.7 * c, 12.0 * c, FUNCTION_MODE,    0.0,     OFFER_FALL,      2);
+    add_core_case("F8", 0, 0.0,   9.1 * c, 16.0 * c, FUNCTION_MODE,    0.0,     OFFER_FALL,      5);
+    add_core_case("F9", 0, 0.0,   6.6 * c, 1.1 * c,  FUNCTION_MODE,    0.0,     OFFER_FALL,      8);
+    add_core_case("T1", 0, 0.0,   3.3 * c, 12.0 * c, TEST_LOW_RUNNING, 2.3 * f, OFFER_FALL,      0);
+    add_core_case("T2", 0, 0.0,   2.1 * c, 15.0 * c, TEST_LOW_STOPPED, 0.0,     OFFER_EDGE_2,    0);
+    add_core_case("T3", 0, 0.0,   8.0 * c, 13.0 * c, TEST_LOW_PULSE,   0.0,     OFFER_FALL,      0);
+    add_core_case("T4", 0, 0.0,   4.4 * c, 10.0 * c, TEST_LOW_RUNNING, 5.1 * f, OFFER_EDGE_1,    0);
+    add_core_case("T5", 0, 0.0,   5.2 * c, 18.0 * c, TEST_LOW_RUNNING, 3.7 * f, OFFER_FALL,      4);
+    add_core_case("T6", 0, 0.0,   1.4 * c, 0.2 * c,  TEST_LOW_RUNNING, 0.9 * f, OFFER_REST_FALL, 0);
+    add_core_case("S1", 1, -37.0, 45.0,    60.0,     TEST_LOW_RUNNING, 1.3 * f, OFFER_FALL,      0);
+    add_core_case("S2", 1, 0.0,   52.0,    40.0,     TEST_LOW_RUNNING, 0.7 * f, OFFER_EDGE_1,    0);
+    add_core_case("S3", 1, 150.0, 38.0,    55.0,     TEST_LOW_RUNNING, 2.1 * f, OFFER_FALL,      0);
+    add_core_case("S4", 1, 410.0, 61.0,    35.0,     TEST_LOW_STOPPED, 0.0,     OFFER_EDGE_3,    0);
+    add_core_case("S5", 1, -95.0, 33.0,    70.0,     TEST_LOW_RUNNING, 0.4 * f, OFFER_EDGE_2,    0);
+    add_core_case("S6", 1, 0.0,   47.0,    25.0,     TEST_LOW_STOPPED, 0.0,     OFFER_FALL,      0);
+    add_core_case("S7", 1, 23.3,  40.0,    50.0,     TEST_LOW_RUNNING, 1.9 * f, OFFER_EDGE_3,    0);
+    add_core_case("S8", 1, 95.0,  29.0,    44.0,     TEST_LOW_RUNNING, 1.1 * f, OFFER_REST_1,    0);
+    foreach (stopped_core_cases[n])
+      stopped_core_reset_case(stopped_core_cases[n]);
+
+    // Second core reset on the first one's acknowledgement. The first reset
+    // is released phase + 1 core_clk edges after a fabric_clk edge, which
+    // takes the stop through the 8 alignments of the two clocks in each
+    // mode. The columns are the arguments of add_stale_case.
+    stale_cases.delete();
+    add_stale_case("K1a", 0, 0, 0.8,  0.0);
+    add_stale_case("K1b", 1, 0, 32.3, 1.3 * f);
+    add_stale_case("K1c", 0, 1, 5.3,  0.0);
+    add_stale_case("K1d", 1, 1, 27.3, 9.9 * f);
+    add_stale_case("K1e", 0, 2, 10.3, 0.0);
+    add_stale_case("K1f", 1, 2, 23.3, 2.1 * f);
+    add_stale_case("K1g", 0, 3, 15.3, 0.0);
+    add_stale_case("K1h", 1, 3, 19.3, 0.7 * f);
+    add_stale_case("K1i", 0, 4, 20.3, 0.0);
+    add_stale_case("K1j", 1, 4, 14.3, 3.7 * f);
+    add_stale_case("K1k", 0, 5, 25.3, 0.0);
+    add_stale_case("K1l", 1, 5, 9.3,  5.1 * f);
+    add_stale_case("K1m", 0, 6, 29.3, 0.0);
+    add_stale_case("K1n", 1, 6, 4.3,  1.9 * f);
+    add_stale_case("K1o", 0, 7, 32.3, 0.0);
+    add_stale_case("K1p", 1, 7, 0.8,  0.4 * f);
+    foreach (stale_cases[n])
+      stale_acknowledge_case(stale_cases[n]);
+
+    // Function mode with both domains out of reset
+    test_mode = 1'b0;
+    flush_host();
+    reset_expected_registers();
+    error_known = 1'b1;
+    reset_all();
+    void'(read_registers(REG_ID, 7));
+    void'(read_registers(REG_H0, 9));
+    wait_reads(2000);
+  endtask
+
 endmodule
