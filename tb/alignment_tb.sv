// ---------------------------------------------------------------------------
// alignment_tb.sv  Clock alignment sweep of the stale acknowledgement cases
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module adb_alignment_tb;

  import adb_model_pkg::*;
  import adb_tb_pkg::*;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        in_valid;
  logic        in_last;
  logic [31:0] in_data;
  logic        in_ready;
  logic        rsp_valid;
  logic        rsp_last;
  logic [31:0] rsp_data;
  logic        rsp_ready;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  logic [19:0] pix_data;
  logic        pix_ready;
  logic        frame_sync;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  saentis_adb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .rsp_valid    (rsp_valid),
    .rsp_last     (rsp_last),
    .rsp_data     (rsp_data),
    .rsp_ready    (rsp_ready),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_data     (pix_data),
    .pix_ready    (pix_ready),
    .frame_sync   (frame_sync),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Handshake edge counts
  // =========================================================================

  // Stages (Saentis-ADB specification, section 4.2)
  localparam int CORE_RESET_SYNC  = 2;   // passed through in test mode
  localparam int ACKNOWLEDGE_SYNC = 2;
  localparam int FLAG_EDGES       = 1;
  localparam int FLAG_SYNC        = 2;

  // in_ready (Saentis-ADB interface datasheet, section 6.5, and Saentis-ADB
  // design review, section 1.7, rows K5 and K16)
  localparam int WINDOW_EDGES     = 3;   // restart cycles with in_ready free
  localparam int CLEAR_TO_READY   = 3;   // fabric_clk edges after core_clear falls
  localparam int ONE_CYCLE_RISE   = 6;   // restart edge after a one-cycle core_clear

  // Rise bound after a core reset (Saentis-ADB interface datasheet, section 6)
  localparam int BOUND_FIRST      = 4;   // fabric_clk edges
  localparam int BOUND_CORE       = 8;   // core_clk edges
  localparam int BOUND_LAST       = 6;   // fabric_clk edges
  localparam int BOUND_EDGES      = BOUND_FIRST + BOUND_CORE + BOUND_LAST;

  // Sweep limits
  localparam int K1_STOP_LAST     = 2;   // fabric_clk edges after the leave edge
  localparam int K1_PAST_SETTLE   = 2;   // core periods
  localparam int K16_PAST_SETTLE  = 1;   // core periods
  localparam int K16_RUN_FIRST    = 3;   // fabric_clk edges after the second restart
  localparam int K16_RUN_LAST     = 4;

  // Lengths, in cycles of the clock named
  localparam int RESET_FABRIC_CYCLES  = 5;    // resets with both clocks running
  localparam int STOPPED_RESET_CYCLES = 6;    // core_clk, resets with fabric_clk stopped
  localparam int QUIET_CYCLES         = 16;   // fabric_clk edges with no response word
  localparam int WAIT_LIMIT           = 400;  // fabric_clk edges for any wait
  localparam int WATCHDOG_CYCLES      = 600;  // fabric_clk periods for each case

  localparam real FABRIC_PERIOD  = 20.0;
  localparam int  MAX_ALIGNMENTS = 64;
  localparam int  ERROR_LIMIT    = 12;

  // =========================================================================
  // Run settings and results
  // =========================================================================

  real             core_period;      // as given
  real             core_period_run;  // M * Tf / N
  real             unit_ns;          // Tf / (4 N)
  int              N;                // alignments, core periods in one repeat
  int              M;                // fabric periods in one repeat
  string           case_list;
  bit              run_k1;
  bit              run_k16_function;
  bit              run_k16_test;
  random_source    rng;
  int              errors;
  int              bench_errors;
  string           case_name;
  int              cases_run;
  bit              clock_ready;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0t] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  // Errors of the schedule and case lists say nothing of the design, so
  // they are kept apart and the fault target does not count them as a catch.
  function automatic void bench_error(input string message);
    errors++;
    bench_errors++;
    $display("[%0t] BENCH ERROR %s: %s", $realtime, case_name, message);
  endfunction

  // Nothing may follow $finish here, because Verilator lets the calling
  // process run on after it
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d of them the bench's own", case_list,
               errors, bench_errors);
      $fatal(1, "alignment bench found errors");
    end
  endtask

  // Early stop after the error limit
  always @(posedge core_clk)
    if (errors > ERROR_LIMIT)
      finish_run();

  // Case list plusarg
  function automatic void read_case_list();
    int first;
    run_k1           = 1'b0;
    run_k16_function = 1'b0;
    run_k16_test     = 1'b0;
    first            = 0;
    for (int n = 0; n <= case_list.len(); n++) begin
      if (n == case_list.len() || case_list.getc(n) == ",") begin
        string item;
        item = case_list.substr(first, n - 1);
        case (item)
          "all":          begin run_k1 = 1'b1; run_k16_function = 1'b1; run_k16_test = 1'b1; end
          "k1":           run_k1 = 1'b1;
          "k16":          begin run_k16_function = 1'b1; run_k16_test = 1'b1; end
          "k16_function": run_k16_function = 1'b1;
          "k16_test":     run_k16_test = 1'b1;
          default:        bench_error($sformatf("unknown case list '%s'", item));
        endcase
        first = n + 1;
      end
    end
  endfunction

  // The core clock runs at M * Tf / N for the smallest N that matches the
  // given period to half a picosecond, so that its edges meet fabric_clk at
  // N alignments that repeat. At 11.111 ns it runs at 100/9 ns.
  function automatic void find_alignments();
    N = 0;
    M = 0;
    for (int n = 1; n <= MAX_ALIGNMENTS && N == 0; n++) begin
      int  m;
      real exact;
      m     = $rtoi(n * core_period / FABRIC_PERIOD + 0.5);
      exact = m * FABRIC_PERIOD / n;
      if (m >= 1 && exact - core_period <= 0.0005 && core_period - exact <= 0.0005) begin
        N = n;
        M = m;
      end
    end
    if (core_period > FABRIC_PERIOD)
      bench_error($sformatf("core_clk at %0.3f ns is slower than fabric_clk at %0.1f ns %s",
                            core_period, FABRIC_PERIOD,
                            "(Saentis-ADB interface datasheet, section 2)"));
    else if (N == 0)
      bench_error($sformatf("no %0d core periods of %0.4f ns make a whole number of %0.1f ns %s",
                            MAX_ALIGNMENTS, core_period, FABRIC_PERIOD, "fabric periods"));
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors       = 0;
    bench_errors = 0;
    cases_run    = 0;
    case_name    = "setup";
    clock_ready  = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "all";

    read_case_list();
    find_alignments();
    if (errors > 0) begin
      finish_run();
    end else begin
      core_period_run = M * FABRIC_PERIOD / N;
      unit_ns         = FABRIC_PERIOD / (4.0 * N);
      rng             = new(64'd1 + 64'(N) * 64'd1000 + 64'(M));
      clock_ready     = 1'b1;
    end
  end

  // =========================================================================
  // Time grid and clocks
  // =========================================================================

  // Edges are placed on a grid of Tf / (4 N) and computed from time zero, to
  // avoid rounding that adds up. fabric_clk edges lie one unit after the
  // core_clk grid, so no two rising edges meet.
  function automatic real core_units(input int k);
    return 4.0 * M * k;
  endfunction

  function automatic real fabric_units(input int j);
    return 1.0 + 4.0 * N * j;
  endfunction

  function automatic real now_units();
    return $realtime / unit_ns;
  endfunction

  // Next grid edges. A process woken by an edge counts as after it.
  function automatic int next_core_edge();
    return $rtoi(now_units() / (4.0 * M) + 0.001) + 1;
  endfunction

  function automatic int next_fabric_edge();
    real position;
    position = (now_units() - 1.0) / (4.0 * N) + 0.001;
    if (position < 0.0)
      return 0;
    return $rtoi(position) + 1;
  endfunction

  // Alignment of core_clk edge k, in steps of Tf / N
  function automatic int alignment(input int k);
    return (M * k) % N;
  endfunction

  task automatic wait_until(input real units);
    real delay;
    delay = units * unit_ns - $realtime;
    if (delay < -0.0005)
      bench_error($sformatf("schedule %0.3f ns in the past", -delay));
    else if (delay > 0.0)
      #(delay);
  endtask

  // fabric_clk stops and runs again only at its own grid edges
  bit fabric_run;

  initial begin
    core_clk = 1'b0;
    wait (clock_ready);
    for (int k = 1; ; k++) begin
      #(core_units(k) * unit_ns - $realtime);
      core_clk = 1'b1;
      #((core_units(k) + 2.0 * M) * unit_ns - $realtime);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    fabric_run = 1'b1;
    wait (clock_ready);
    for (int j = 1; ; j++) begin
      #(fabric_units(j) * unit_ns - $realtime);
      fabric_clk = fabric_run;
      #((fabric_units(j) + 2.0 * N) * unit_ns - $realtime);
      fabric_clk = 1'b0;
    end
  end

  // =========================================================================
  // Ports
  // =========================================================================

  typedef struct {
    logic [31:0] data;
    logic        last;
  } ingress_word_t;

  ingress_word_t ingress_queue [$];
  int            taken_edges [$];   // restart edge of each word taken
  int            restart_edge;      // fabric_clk edges since the restart
  bit            ready_watch;
  logic          ready_cycles [$];  // in_ready in each cycle since the restart
  logic [32:0]   journal [$];       // response words in arrival order
  bit            reset_watch;       // in_ready must stay low
  string         reset_watch_what;

  initial begin
    in_valid     = 1'b0;
    in_last      = 1'b0;
    in_data      = '0;
    rsp_ready    = 1'b1;
    pix_ready    = 1'b1;
    frame_sync   = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    restart_edge = 0;
    ready_watch  = 1'b0;
    reset_watch  = 1'b0;
  end

  // Monitor and ingress driver
  always @(posedge fabric_clk) begin
    restart_edge++;
    if (ready_watch)
      ready_cycles.push_back(in_ready);
    if (reset_watch && in_ready !== 1'b0)
      fail($sformatf("in_ready high during the %s", reset_watch_what));

    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (ingress_queue.size() == 0)
        bench_error("a word was taken with none queued");
      else
        void'(ingress_queue.pop_front());
      taken_edges.push_back(restart_edge);
    end
    if (fabric_rst_n === 1'b1 && rsp_valid === 1'b1 && rsp_ready === 1'b1)
      journal.push_back({rsp_last, rsp_data});

    if (ingress_queue.size() > 0) begin
      in_valid <= 1'b1;
      in_data  <= ingress_queue[0].data;
      in_last  <= ingress_queue[0].last;
    end else begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_last  <= 1'b0;
    end
  end

  function automatic void queue_word(input logic [31:0] data, input logic last);
    ingress_word_t word;
    word.data = data;
    word.last = last;
    ingress_queue.push_back(word);
  endfunction

  // First word offered while fabric_clk is stopped, for edge 1 to take
  function automatic void offer_now();
    if (ingress_queue.size() > 0) begin
      in_valid = 1'b1;
      in_data  = ingress_queue[0].data;
      in_last  = ingress_queue[0].last;
    end
  endfunction

  // Restart at grid edge j, which becomes restart edge 1
  task automatic restart_at(input int j);
    if ((fabric_units(j) - 2.0) * unit_ns > $realtime)
      wait_until(fabric_units(j) - 2.0);
    else if (fabric_units(j) * unit_ns <= $realtime)
      bench_error($sformatf("restart edge %0d has passed", j));
    restart_edge = 0;
    ready_cycles.delete();
    taken_edges.delete();
    ready_watch  = 1'b1;
    fabric_run   = 1'b1;
  endtask

  // Last edge before the stop
  task automatic stop_after(input int j);
    wait_until(fabric_units(j) + 2.0);
    fabric_run = 1'b0;
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_taken(input string what);
    int waited;
    waited = 0;
    while ((ingress_queue.size() > 0 || in_valid === 1'b1) && waited < WAIT_LIMIT) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("%0d ingress words of the %s still waiting after %0d fabric_clk edges",
                     ingress_queue.size(), what, WAIT_LIMIT));
  endtask

  // Count words with rsp_last, then quiet_edges edges with no word
  task automatic wait_answers(input int count, input string what, input int quiet_edges);
    int waited;
    int lasts;
    int quiet;
    int seen;
    waited = 0;
    quiet  = 0;
    seen   = journal.size();
    lasts  = 0;
    while (waited < WAIT_LIMIT && (lasts < count || quiet < quiet_edges)) begin
      @(posedge fabric_clk);
      waited++;
      quiet = journal.size() == seen ? quiet + 1 : 0;
      seen  = journal.size();
      lasts = 0;
      foreach (journal[n])
        lasts += journal[n][32];
    end
    if (lasts < count)
      fail($sformatf("%0d of %0d answers of the %s came within %0d fabric_clk edges", lasts, count,
                     what, WAIT_LIMIT));
  endtask

  // =========================================================================
  // Steps of a case
  // =========================================================================

  // Reset of both domains
  task automatic clean_start();
    int k;
    ingress_queue.delete();
    journal.delete();
    in_valid    = 1'b0;
    ready_watch = 1'b0;
    test_mode   = 1'b0;
    fabric_run  = 1'b1;
    wait_fabric(2);

    k = next_core_edge();
    wait_until(core_units(k) + 0.5);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    wait_fabric(RESET_FABRIC_CYCLES);

    k = next_core_edge();
    wait_until(core_units(k) + 0.5);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    for (int waited = 0; in_ready !== 1'b1 && waited < WAIT_LIMIT; waited++)
      @(posedge fabric_clk);
    if (in_ready !== 1'b1)
      fail("in_ready still low after the reset of both domains that starts the case");
  endtask

  // Ingress words before the first core reset
  // The 16 words fill the ingress FIFO. The one-word read goes first, so that
  // a replay from word 1 still executes whole packets.
  word_t written [9];
  word_t answered [$];

  task automatic fill(input string what);
    for (int i = 1; i < 9; i++)
      written[i] = (rng.word() & 32'hFFFF_FFF0) | word_t'(i) | 32'h0001_0000;
    written[0] = '0;
    answered.delete();

    queue_word(header(OP_READ_REG, 1, REG_ID), 1'b1);
    for (int i = 1; i < 5; i++) begin
      queue_word(header(OP_WRITE_REG, 1, REG_H0 + i), 1'b0);
      queue_word(written[i], 1'b1);
    end
    queue_word(header(OP_READ_REG, 4, REG_H0 + 1), 1'b1);
    queue_word(header(OP_WRITE_REG, 2, REG_H0 + 5), 1'b0);
    queue_word(written[5], 1'b0);
    queue_word(written[6], 1'b1);
    queue_word(header(OP_WRITE_REG, 2, REG_H0 + 7), 1'b0);
    queue_word(written[7], 1'b0);
    queue_word(written[8], 1'b1);
    wait_taken(what);
    wait_answers(2, what, 0);

    answered.push_back(ID_VALUE);
    for (int i = 1; i < 5; i++)
      answered.push_back(written[i]);
    if (journal.size() != 5 || journal[0] !== {1'b1, ID_VALUE}
        || journal[1] !== {1'b0, written[1]} || journal[2] !== {1'b0, written[2]}
        || journal[3] !== {1'b0, written[3]} || journal[4] !== {1'b1, written[4]})
      fail($sformatf("the %s was answered with %0d words, expected ID and H1 to H4", what,
                     journal.size()));
    journal.delete();
  endtask

  // First core reset, both clocks running
  // leave_edge is the fabric_clk grid edge where the fabric side leaves the
  // clear, FLAG_SYNC edges after the core sets its flag.
  task automatic first_reset(input int target_alignment, output int leave_edge);
    int  k;
    int  settle;
    real settle_units;
    k = next_core_edge();
    wait_until(core_units(k) + 0.5);
    core_rst_n = 1'b0;

    // Fall of in_ready
    repeat (2) @(posedge core_clk);
    repeat (3) @(posedge fabric_clk);
    #(2.0 * unit_ns);
    if (in_ready !== 1'b0)
      fail("in_ready still high 2 core_clk and 3 fabric_clk edges after core_rst_n fell");
    reset_watch_what = "first core reset";
    reset_watch      = 1'b1;

    // Release
    k = next_core_edge() + $rtoi(RESET_FABRIC_CYCLES * FABRIC_PERIOD / core_period_run);
    while (alignment(k) != target_alignment)
      k++;
    wait_until(core_units(k) + 0.5);
    reset_watch = 1'b0;
    core_rst_n  = 1'b1;

    settle       = k + CORE_RESET_SYNC + ACKNOWLEDGE_SYNC + FLAG_EDGES;
    settle_units = core_units(settle);
    leave_edge   = $rtoi((settle_units - 1.0) / (4.0 * N)) + FLAG_SYNC;
  endtask

  // Core reset with fabric_clk stopped
  // The release follows core_clk edge c, which is chosen so that grid edge j
  // lies 1 + 4 * offset units after it.
  task automatic stopped_reset(input bit test, input int offset, output int j);
    int k;
    int c;
    k = next_core_edge() + 3;
    if (test) begin
      wait_until(core_units(k) + 2.0);
      test_mode = 1'b1;
      k += 2;
    end

    c = k + STOPPED_RESET_CYCLES;
    while ((M * c + offset) % N != 0)
      c++;
    j = (M * c + offset) / N;
    wait_until(core_units(c - STOPPED_RESET_CYCLES) + 0.5);
    core_rst_n = 1'b0;
    wait_until(core_units(c) + 0.5);
    core_rst_n = 1'b1;
  endtask

  // Release to a possible settle, in core_clk edges
  function automatic int settle_edges(input bit test);
    return (test ? 0 : CORE_RESET_SYNC) + ACKNOWLEDGE_SYNC + FLAG_EDGES;
  endfunction

  // in_ready over the restart (Saentis-ADB interface datasheet, section 6.5)
  // cycle[e] is in_ready in the cycle that restart edge e ends, so cycle[1]
  // is the level as fabric_clk runs again. Returns the edge of the last rise.
  function automatic void check_window(input string what, input int upto, output int high_edge);
    logic cycle [$];
    int   rise_edge;
    int   fall_edge;
    high_edge = -1;
    cycle.delete();
    cycle.push_back(1'b0);
    foreach (ready_cycles[e])
      cycle.push_back(ready_cycles[e]);
    for (int e = 1; e < cycle.size(); e++)
      if (cycle[e] === 1'b1 && (e == 1 || cycle[e - 1] !== 1'b1))
        high_edge = e - 1;
    if (cycle.size() <= WINDOW_EDGES + 1)
      return;

    // High after the window only where it rose at edge 2 or 3
    if (cycle[WINDOW_EDGES + 1] === 1'b1 && cycle[2] === 1'b1 && cycle[3] === 1'b1)
      fail($sformatf("%s: in_ready high after fabric_clk edge %0d of the restart %s (%s)",
                     what, WINDOW_EDGES, "without rising at edge 2 or 3", ready_text(upto)));

    // No fall after the window
    // A rise past the window is the one that the rise bound counts, so a
    // fall after it means in_ready was high while the fabric side still
    // waited for the handshake, as in row K16's case.
    rise_edge = WINDOW_EDGES;
    fall_edge = -1;
    for (int e = WINDOW_EDGES + 2; e < cycle.size() && e <= upto + 1 && fall_edge < 0; e++)
      if (cycle[e - 1] !== 1'b1 && cycle[e] === 1'b1)
        rise_edge = e - 1;
      else if (cycle[e - 1] === 1'b1 && cycle[e] !== 1'b1)
        fall_edge = e - 1;
    if (fall_edge >= 0)
      fail($sformatf("%s: in_ready high after fabric_clk edge %0d of the restart %s %0d (%s)",
                     what, rise_edge, "and falling again at edge", fall_edge,
                     ready_text(upto)));
  endfunction

  function automatic string ready_text(input int upto);
    string text;
    text = "in_ready by cycle:";
    foreach (ready_cycles[e])
      if (e < upto)
        text = {text, $sformatf(" %0b", ready_cycles[e])};
    return text;
  endfunction

  // Rise bound
  // Called at the last of core_rst_n high, test_mode low and both clocks
  // running, so the next edge is edge 1 of the bound.
  task automatic check_rise_bound(output int bound_edge);
    int rise_step;
    rise_step = in_ready === 1'b1 ? 0 : -1;
    for (int n = 0; n < BOUND_EDGES; n++) begin
      if (n >= BOUND_FIRST && n < BOUND_FIRST + BOUND_CORE)
        @(posedge core_clk);
      else
        @(posedge fabric_clk);
      #(0.5 * unit_ns);
      if (in_ready !== 1'b1)
        rise_step = -1;
      else if (rise_step < 0)
        rise_step = n + 1;
    end
    bound_edge = rise_step;
    if (in_ready !== 1'b1)
      fail($sformatf("in_ready still low %0d fabric_clk, %0d core_clk and %0d fabric_clk %s %s",
                     BOUND_FIRST, BOUND_CORE, BOUND_LAST, "edges after the last of core_rst_n",
                     "high, test_mode low and both clocks running"));
  endtask

  // =========================================================================
  // Words after the last restart, and the outcome
  // =========================================================================

  // Restart words
  // At most 3 words fit in the first 3 cycles, so the write of H8 and the
  // last read are always taken after them and must be executed.
  localparam int WORD_WRITE_H0 = 0;
  localparam int WORD_READ     = 2;
  localparam int WORD_WRITE_H8 = 3;
  localparam int WORD_FINAL    = 5;

  word_t new_h0;
  word_t new_h8;

  function automatic void queue_restart_words();
    new_h0 = (rng.word() & 32'hFFFF_FFF0) | 32'h0002_0009;
    new_h8 = (rng.word() & 32'hFFFF_FFF0) | 32'h0004_000A;
    queue_word(header(OP_WRITE_REG, 1, REG_H0), 1'b0);
    queue_word(new_h0, 1'b1);
    queue_word(header(OP_READ_REG, 9, REG_H0), 1'b1);
    queue_word(header(OP_WRITE_REG, 1, REG_H0 + 8), 1'b0);
    queue_word(new_h8, 1'b1);
    queue_word(header(OP_READ_REG, 9, REG_H0), 1'b1);
    offer_now();
  endfunction

  function automatic bit is_answered(input word_t data);
    foreach (answered[n])
      if (answered[n] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  // Replayed writes named after a failure
  task automatic name_replayed_writes();
    string replayed;
    int    first;
    wait_answers(0, "words after the restart", QUIET_CYCLES);
    journal.delete();
    queue_word(header(OP_READ_REG, 8, REG_H0 + 1), 1'b1);
    wait_taken("read of H1 to H8");
    wait_answers(1, "read of H1 to H8", QUIET_CYCLES);

    replayed = "";
    first    = journal.size() - 8;
    if (first >= 0)
      for (int n = 0; n < 8; n++)
        if (journal[first + n][31:0] == written[n + 1])
          replayed = {replayed, $sformatf(" H%0d=%h", n + 1, written[n + 1])};
    if (replayed != "")
      fail($sformatf("register write from before the first core reset executed again %s:%s",
                     "after the last core reset", replayed));
  endtask

  bit replay_named;

  // Outcome (Saentis-ADB interface datasheet, sections 6.2 and 6.5)
  // The response words since the first reset must be the answer of the
  // first read, or one zero word with rsp_last where that read was taken in
  // the first cycles, then the answer of the last read. H0 may be lost where
  // its write was taken in the first cycles, and H1 to H7 hold their reset
  // value.
  task automatic check_outcome();
    bit          h0_window;
    bit          read_window;
    int          expected_words;
    int          next;
    int          stale;
    int          mismatches;
    string       first_mismatch;
    string       replayed;
    word_t       h0_seen;
    logic [32:0] word;

    h0_window   = taken_edges.size() > WORD_WRITE_H0 && taken_edges[WORD_WRITE_H0] <= WINDOW_EDGES;
    read_window = taken_edges.size() > WORD_READ && taken_edges[WORD_READ] <= WINDOW_EDGES;
    foreach (taken_edges[n])
      if ((n == WORD_WRITE_H8 || n == WORD_FINAL) && taken_edges[n] <= WINDOW_EDGES)
        bench_error($sformatf("word %0d taken at fabric_clk edge %0d of the restart", n,
                              taken_edges[n]));

    // Answers sent twice
    stale = 0;
    foreach (journal[n])
      if (journal[n][31:0] != 0 && is_answered(journal[n][31:0]))
        stale++;
    if (stale > 0)
      fail($sformatf("answer sent twice: %0d response words after the core reset %s", stale,
                     "repeat answers sent before it"));

    // Both reads, word by word
    mismatches     = 0;
    first_mismatch = "";
    replayed       = "";
    next           = 0;
    h0_seen        = h0_window ? 32'hFFFF_FFFF : new_h0;
    expected_words = 9 + 9;
    if (read_window && journal.size() > 0 && journal[0] === {1'b1, 32'h0}) begin
      next           = 1;
      expected_words = 1 + 9;
    end
    for (int r = 0; r < 2; r++) begin
      if (r == 0 && next == 1)
        continue;
      for (int n = 0; n < 9; n++) begin
        word_t want;
        bit    good;
        if (next >= journal.size())
          break;
        word = journal[next];
        next++;
        want = n == 0 ? new_h0 : (n == 8 && r == 1 ? new_h8 : 32'h0);
        if (n == 0 && h0_window) begin
          good = word[31:0] == new_h0 || word[31:0] == 32'h0;
          if (good && h0_seen != 32'hFFFF_FFFF && word[31:0] != h0_seen)
            good = 1'b0;
          if (good)
            h0_seen = word[31:0];
        end else begin
          good = word[31:0] == want;
        end
        good &= word[32] == (n == 8);
        if (!good) begin
          if (mismatches == 0)
            first_mismatch = $sformatf("%s read, word %0d (H%0d): got %h with rsp_last %b, %s %h",
                                       r == 0 ? "first" : "last", n, n, word[31:0], word[32],
                                       "expected", want);
          mismatches++;
          if (n > 0 && word[31:0] == written[n])
            replayed = {replayed, $sformatf(" H%0d=%h", n, word[31:0])};
        end
      end
    end
    if (replayed != "")
      fail($sformatf("register write from before the first core reset executed again %s:%s",
                     "after the last core reset", replayed));
    if (mismatches > 0)
      fail($sformatf("%0d response words differ, the first in the %s", mismatches,
                     first_mismatch));

    // Word count
    if (journal.size() > expected_words) begin
      word = journal[expected_words];
      fail($sformatf("%0d response words with no read outstanding, first %h with rsp_last %b",
                     journal.size() - expected_words, word[31:0], word[32]));
    end else if (journal.size() < expected_words) begin
      fail($sformatf("%0d response words after the core reset, expected %0d", journal.size(),
                     expected_words));
    end
    replay_named = replayed != "";
  endtask

  // =========================================================================
  // Cases
  // =========================================================================

  typedef struct {
    bit k16;
    int first_alignment;  // of the first reset's release
    int stop;             // K1, fabric_clk edges after the leave edge
    bit second_test;      // second reset in test mode
    int second_offset;    // second restart
    int run_edges;        // K16, fabric_clk edges run after the second restart
    bit third_test;       // K16, third reset in test mode
    int third_offset;     // K16, third restart
    int test_low;         // core periods from the last restart to test_mode's fall
  } case_t;

  case_t cases [$];

  // Restart after the core_clk edge before the release, in core periods
  function automatic string offset_text(input int offset);
    return $sformatf("+%0.2f Tc", (1.0 + 4.0 * offset) / (4.0 * M));
  endfunction

  // Alignment of the core_clk edge that the release follows, for which
  // M * c + offset is a multiple of N
  function automatic int release_alignment(input int offset);
    return (N - offset % N) % N;
  endfunction

  function automatic string mode_text(input bit test);
    return test ? "test" : "function";
  endfunction

  // Last restart, its checks and the outcome
  task automatic last_restart(input string what, input bit test, input int j,
                              input int test_low, input int watch_cycles,
                              output int bound_edge, output int high_edge);
    int k;
    int errors_before;
    errors_before = errors;
    restart_at(j);
    if (test) begin
      k = next_core_edge() + test_low;
      wait_until(core_units(k) + 2.0);
      test_mode = 1'b0;
    end

    check_rise_bound(bound_edge);
    wait_taken("words after the restart");
    wait_answers(2, "reads after the restart", QUIET_CYCLES);
    check_window(what, watch_cycles, high_edge);
    check_outcome();
    ready_watch = 1'b0;
    if (errors > errors_before && !replay_named)
      name_replayed_writes();
  endtask

  // One case
  // Case names give the stop in fabric_clk edges after the leave edge, the
  // alignment (a0 on) of the core_clk edge that each release follows, and
  // the restart edge in core periods after that core_clk edge.
  task automatic run_case(input case_t trial);
    int    leave_edge;
    int    second_restart;
    int    third_restart;
    int    bound_edge;
    int    high_edge;
    int    second_high;
    logic  stop_ready;
    string line;

    if (!trial.k16)
      case_name = $sformatf("K1 %s stop+%0d, release a%0d restart %s",
                            mode_text(trial.second_test), trial.stop,
                            release_alignment(trial.second_offset),
                            offset_text(trial.second_offset));
    else
      case_name = $sformatf("K16 %s, release a%0d restart %s, run %0d, %s, release a%0d %s %s",
                            mode_text(trial.second_test), release_alignment(trial.second_offset),
                            offset_text(trial.second_offset), trial.run_edges,
                            mode_text(trial.third_test), release_alignment(trial.third_offset),
                            "restart", offset_text(trial.third_offset));

    // First core reset and the stop
    clean_start();
    fill("words before the first core reset");
    first_reset(trial.first_alignment, leave_edge);
    stop_after(leave_edge + trial.stop);
    stop_ready = in_ready;
    if (in_ready !== 1'b0)
      fail("in_ready high as fabric_clk stops in the first core reset's handshake");

    // Second core reset
    stopped_reset(trial.second_test, trial.second_offset, second_restart);
    if (!trial.k16) begin
      queue_restart_words();
      last_restart("restart", trial.second_test, second_restart, trial.test_low, BOUND_EDGES,
                   bound_edge, high_edge);
      line = $sformatf("in_ready rose at restart edge %0d, by edge %0d of the bound", high_edge,
                       bound_edge);
      count_one_cycle(trial, high_edge);
    end else begin
      restart_at(second_restart);
      if (trial.second_test) begin
        int k;
        k = next_core_edge() + 1;
        wait_until(core_units(k) + 2.0);
        test_mode = 1'b0;
      end
      stop_after(second_restart + trial.run_edges - 1);
      stop_ready = in_ready;
      ready_cycles.push_back(in_ready);
      check_window("second restart", trial.run_edges, second_high);
      ready_watch = 1'b0;
      if (journal.size() != 0)
        fail($sformatf("%0d response words with no read outstanding after the second core reset",
                       journal.size()));

      // Third core reset
      stopped_reset(trial.third_test, trial.third_offset, third_restart);
      queue_restart_words();
      last_restart("third restart", trial.third_test, third_restart, trial.test_low, BOUND_EDGES,
                   bound_edge, high_edge);
      line = $sformatf("in_ready %0b at the second stop (%s), %s %0d, by edge %0d", stop_ready,
                       second_high < 0 ? "no rise" : $sformatf("rose at edge %0d", second_high),
                       "rose at restart edge", high_edge, bound_edge);
    end

    $display("[%0t] %s: %s, words taken at edges %s", $realtime, case_name, line, taken_text());
    cases_run++;
  endtask

  function automatic string taken_text();
    string text;
    text = "";
    foreach (taken_edges[n])
      text = {text, n == 0 ? "" : " ", $sformatf("%0d", taken_edges[n])};
    return text;
  endfunction

  // Case lists
  // Offsets count steps of Tf / N from one unit after the core_clk edge
  // before the release. M steps make a core period, and any N consecutive
  // offsets put the release at each alignment once, so each alignment meets
  // every fabric_clk edge of the swept span as its restart.
  function automatic void list_k1();
    int number;
    number = 0;
    for (int test = 0; test < 2; test++) begin
      int settle;
      settle = settle_edges(bit'(test));
      for (int stop = 0; stop <= K1_STOP_LAST; stop++)
        for (int offset = 0; offset < (settle + K1_PAST_SETTLE) * M; offset++) begin
          case_t trial;
          trial.k16             = 1'b0;
          trial.first_alignment = number % N;
          trial.stop            = stop;
          trial.second_test     = bit'(test);
          trial.second_offset   = offset;
          trial.run_edges       = 0;
          trial.third_test      = 1'b0;
          trial.third_offset    = 0;
          trial.test_low        = 1 + number % 7;
          cases.push_back(trial);
          number++;
        end
    end
  endfunction

  // The second K16 restart lies in the fabric period before the core can
  // settle on the old acknowledgement, where it gives the one-cycle
  // core_clear. That is N offsets, one at each alignment.
  function automatic void list_k16(input bit third_test);
    int number;
    number = 0;
    for (int second_test = 0; second_test < 2; second_test++) begin
      int second_settle;
      int third_settle;
      second_settle = settle_edges(bit'(second_test));
      third_settle  = settle_edges(third_test);
      for (int run = K16_RUN_FIRST; run <= K16_RUN_LAST; run++)
        for (int second_offset = second_settle * M < N ? 0 : second_settle * M - N;
             second_offset < second_settle * M; second_offset++)
          for (int third_offset = 0; third_offset < (third_settle + K16_PAST_SETTLE) * M;
               third_offset++) begin
            case_t trial;
            trial.k16             = 1'b1;
            trial.first_alignment = number % N;
            trial.stop            = 0;
            trial.second_test     = bit'(second_test);
            trial.second_offset   = second_offset;
            trial.run_edges       = run;
            trial.third_test      = third_test;
            trial.third_offset    = third_offset;
            trial.test_low        = 1 + number % 7;
            cases.push_back(trial);
            number++;
          end
    end
  endfunction

  // Every release group meets all N alignments
  function automatic void check_alignments();
    longint unsigned reached [string];
    string           key;
    if (cases.size() == 0)
      bench_error("no case in the lists chosen");
    foreach (cases[n]) begin
      case_t trial;
      trial = cases[n];
      key = trial.k16 ? "K16" : "K1";
      reached[{key, " first"}] |= 64'd1 << trial.first_alignment;
      if (trial.k16)
        key = $sformatf("K16 %s, run %0d, %s", mode_text(trial.second_test), trial.run_edges,
                        mode_text(trial.third_test));
      else
        key = $sformatf("K1 %s stop+%0d", mode_text(trial.second_test), trial.stop);
      reached[{key, " second"}] |= 64'd1 << release_alignment(trial.second_offset);
      if (trial.k16) begin
        key = $sformatf("%s third after a%0d", key, release_alignment(trial.second_offset));
        reached[key] |= 64'd1 << release_alignment(trial.third_offset);
      end
    end
    foreach (reached[name])
      if ($countones(reached[name]) != N)
        bench_error($sformatf("the releases of %s meet %0d of the %0d alignments", name,
                              $countones(reached[name]), N));
  endfunction

  // Leave edges
  // The K1 stops are counted from the leave edge that first_reset derives, so
  // that edge is checked first at each alignment with fabric_clk running.
  task automatic check_leave_edges();
    for (int a = 0; a < N; a++) begin
      int leave_edge;
      int rise_edge;
      case_name = $sformatf("leave edge, release a%0d", a);
      clean_start();
      first_reset(a, leave_edge);
      rise_edge = -1;
      for (int waited = 0; rise_edge < 0 && waited < WAIT_LIMIT; waited++) begin
        @(posedge fabric_clk);
        #(0.5 * unit_ns);
        if (in_ready === 1'b1)
          rise_edge = next_fabric_edge() - 1;
      end
      $display("[%0t] %s: in_ready rose at fabric_clk edge %0d, %0d after the leave edge",
               $realtime, case_name, rise_edge, rise_edge - leave_edge);
      if (rise_edge != leave_edge + CLEAR_TO_READY)
        fail($sformatf("in_ready rose at fabric_clk edge %0d after the first core reset, %s %0d",
                       rise_edge, $sformatf("expected %0d edges after the leave edge, at",
                                            CLEAR_TO_READY), leave_edge + CLEAR_TO_READY));
    end
  endtask

  // K16 window in the K1 cases
  // Every K1 restart at stop+0 in the second K16 window must give the
  // one-cycle core_clear, seen as in_ready rising at restart edge 6, or the
  // K16 lists do not reach row K16's case.
  int one_cycle_cases;
  int one_cycle_rises;

  function automatic void count_one_cycle(input case_t trial, input int high_edge);
    int settle;
    settle = settle_edges(trial.second_test);
    if (trial.k16 || trial.stop != 0 || trial.second_offset < settle * M - N
        || trial.second_offset >= settle * M)
      return;
    one_cycle_cases++;
    one_cycle_rises += high_edge == ONE_CYCLE_RISE;
  endfunction

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    real watchdog_ns;
    wait (clock_ready);
    cases.delete();
    if (run_k1)
      list_k1();
    if (run_k16_function)
      list_k16(1'b0);
    if (run_k16_test)
      list_k16(1'b1);
    $display("[%0t] cases %s: %0d, core clock %0.4f ns given as %0.4f ns, fabric clock %0.1f ns",
             $realtime, case_list, cases.size(), core_period_run, core_period, FABRIC_PERIOD);
    $display("[%0t] %0d core periods make %0d fabric periods: %0d alignments %0.3f ns apart",
             $realtime, N, M, N, FABRIC_PERIOD / N);
    case_name = "case lists";
    check_alignments();

    // Watchdog
    watchdog_ns = (1 + N + cases.size()) * WATCHDOG_CYCLES * FABRIC_PERIOD;
    fork
      begin
        #(watchdog_ns);
        case_name = "watchdog";
        bench_error($sformatf("still running after %0d fabric_clk periods",
                              (1 + N + cases.size()) * WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    // Cases
    check_leave_edges();
    one_cycle_cases = 0;
    one_cycle_rises = 0;
    foreach (cases[n])
      run_case(cases[n]);

    // Summary
    case_name = "summary";
    $display("[%0t] %0d cases run", $realtime, cases_run);
    if (run_k1) begin
      $display("[%0t] K1 restarts at stop+0 in the K16 window of the second restart: %0d, %s %0d",
               $realtime, one_cycle_cases,
               $sformatf("in_ready rose at restart edge %0d in", ONE_CYCLE_RISE), one_cycle_rises);
      if (one_cycle_cases == 0 || one_cycle_rises != one_cycle_cases)
        fail($sformatf("%0d of %0d K1 restarts in the K16 window gave the one-cycle core_clear",
                       one_cycle_rises, one_cycle_cases));
    end
    if (cases_run != cases.size())
      bench_error($sformatf("%0d of %0d cases run", cases_run, cases.size()));
    finish_run();
  end

endmodule
