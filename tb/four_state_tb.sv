// ---------------------------------------------------------------------------
// four_state_tb.sv  Unknown control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD   = 12.5;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_PHASE  = 3.1;
  localparam real DRIVE_DELAY   = 1.0;

  // Resets are held for twice the datasheet minimum of four slow cycles.
  localparam int  RESET_CYCLES  = 8;
  localparam int  IDLE_CYCLES   = 300;
  localparam int  SETTLE_CYCLES = 200;
  localparam real RESET_OFFSET  = 3.0;

  // Every control output must be known from this rising edge of its own
  // clock after power-up, with both resets asserted from time 0, to the end.
  localparam int KNOWN_FROM_EDGE = 2;

  // Reset latencies of the interface datasheet, section 6, in rising edges
  localparam int RESET_TO_LOW      = 2;
  localparam int CORE_RESET_FABRIC = 3;

  localparam int FIRST_PAIR_LIMIT = 3000;
  localparam int PAIRS_PER_LINE   = 576;
  localparam int LINES_CHECKED    = 2;
  localparam int WAIT_LIMIT       = 5000;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Clocks and edge counts
  // ---------------------------------------------------------------------------

  // The fabric clock is offset so that none of its edges meets a core edge.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  int core_edge;
  int fabric_edge;
  int core_reset_edges;
  int fabric_reset_edges;
  int fabric_edges_after_core_reset;

  initial begin
    core_edge                     = 0;
    fabric_edge                   = 0;
    core_reset_edges              = 0;
    fabric_reset_edges            = 0;
    fabric_edges_after_core_reset = 0;
  end

  always @(posedge core_clk) begin
    core_edge++;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_edge++;
    fabric_reset_edges = fabric_rst_n ? 0 : fabric_reset_edges + 1;
    if (core_rst_n)
      fabric_edges_after_core_reset = 0;
    else if (core_reset_edges >= RESET_TO_LOW)
      fabric_edges_after_core_reset++;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  localparam int WATCHED = 14;

  string watched_name  [WATCHED] = '{"in_ready", "rsp_valid", "rsp_last", "scan_out[7]",
                                     "pix_valid", "pix_sof", "pix_eol", "scan_out[0]", "scan_out[1]",
                                     "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"};
  string watched_clock [WATCHED] = '{"fabric_clk", "fabric_clk", "fabric_clk", "fabric_clk",
                                     "core_clk", "core_clk", "core_clk", "core_clk", "core_clk",
                                     "core_clk", "core_clk", "core_clk", "core_clk", "core_clk"};
  int    samples       [WATCHED];
  int    unknown       [WATCHED];
  int    last_unknown  [WATCHED];

  localparam int RULES = 3;

  string rule_name  [RULES] = '{"fabric_reset_ports_low", "core_reset_pix_valid_low", "core_reset_in_ready_low"};
  int    checked    [RULES];
  int    violations [RULES];

  int rsp_data_samples;
  int rsp_data_unknown;
  int pix_data_samples;
  int pix_data_unknown;
  int errors;

  initial begin
    foreach (samples[index]) begin
      samples[index]      = 0;
      unknown[index]      = 0;
      last_unknown[index] = -1;
    end
    foreach (checked[index]) begin
      checked[index]    = 0;
      violations[index] = 0;
    end
    rsp_data_samples = 0;
    rsp_data_unknown = 0;
    pix_data_samples = 0;
    pix_data_unknown = 0;
    errors           = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%t] ERROR %s", $realtime, message);
  endfunction

  function automatic void watch(input int index, input logic value, input int edge_count);
    if ($isunknown(value))
      last_unknown[index] = edge_count;
    if (edge_count < KNOWN_FROM_EDGE)
      return;
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] == 1)
        fail($sformatf("%s is %b at %s edge %0d", watched_name[index], value, watched_clock[index], edge_count));
    end
  endfunction

  function automatic void rule(input int index, input bit holds, input string message);
    checked[index]++;
    if (!holds) begin
      violations[index]++;
      if (violations[index] == 1)
        fail(message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their clock, where they hold
  // the value that the next rising edge sees.
  always @(negedge fabric_clk) begin
    watch(0, in_ready, fabric_edge);
    watch(1, rsp_valid, fabric_edge);
    watch(2, rsp_last, fabric_edge);
    watch(3, scan_out[7], fabric_edge);

    if (rsp_valid === 1'b1 && fabric_edge >= KNOWN_FROM_EDGE) begin
      rsp_data_samples++;
      if ($isunknown(rsp_data)) begin
        rsp_data_unknown++;
        fail($sformatf("rsp_data is %h while rsp_valid is high", rsp_data));
      end
    end

    if (!fabric_rst_n && fabric_reset_edges >= RESET_TO_LOW)
      rule(0, in_ready === 1'b0 && rsp_valid === 1'b0,
           $sformatf("in_ready %b, rsp_valid %b at fabric edge %0d of the fabric reset",
                     in_ready, rsp_valid, fabric_reset_edges));
    if (!core_rst_n && fabric_edges_after_core_reset >= CORE_RESET_FABRIC)
      rule(2, in_ready === 1'b0,
           $sformatf("in_ready %b at fabric edge %0d after the core reset took effect",
                     in_ready, fabric_edges_after_core_reset));
  end

  always @(negedge core_clk) begin
    watch(4, pix_valid, core_edge);
    watch(5, pix_sof, core_edge);
    watch(6, pix_eol, core_edge);
    for (int chain = 0; chain < 7; chain++)
      watch(7 + chain, scan_out[chain], core_edge);

    if (pix_valid === 1'b1 && core_edge >= KNOWN_FROM_EDGE) begin
      pix_data_samples++;
      if ($isunknown(pix_data)) begin
        pix_data_unknown++;
        fail($sformatf("pix_data is %h while pix_valid is high", pix_data));
      end
    end

    if (!core_rst_n && core_reset_edges >= RESET_TO_LOW)
      rule(1, pix_valid === 1'b0,
           $sformatf("pix_valid %b at core edge %0d of the core reset", pix_valid, core_reset_edges));
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic [32:0] expected [$];
  int          responses;

  initial responses = 0;

  always @(negedge fabric_clk) begin
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      responses++;
      if (expected.size() == 0) begin
        fail($sformatf("response %h with none expected", rsp_data));
      end else begin
        if ({rsp_last, rsp_data} !== expected[0])
          fail($sformatf("response %b %h, expected %b %h", rsp_last, rsp_data, expected[0][32], expected[0][31:0]));
        void'(expected.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel stream
  // ---------------------------------------------------------------------------

  int pairs;
  int lines;
  int first_pair_edge;
  int sync_edge;

  initial begin
    pairs           = 0;
    lines           = 0;
    first_pair_edge = -1;
    sync_edge       = -1;
  end

  always @(negedge core_clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      if (pix_sof === 1'b1 && first_pair_edge < 0)
        first_pair_edge = core_edge;
      if (first_pair_edge >= 0)
        pairs++;
      if (pix_eol === 1'b1 && first_pair_edge >= 0) begin
        lines++;
        if (pairs != lines * PAIRS_PER_LINE)
          fail($sformatf("line %0d ends after %0d pairs", lines, pairs));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // Called just after a fabric edge. The word moves at the first rising edge
  // that finds in_ready high.
  task automatic send_word(input logic [31:0] data, input logic last);
    bit taken;
    int waited;
    in_valid = 1'b1;
    in_data  = data;
    in_last  = last;
    waited   = 0;
    do begin
      @(negedge fabric_clk);
      taken = (in_ready === 1'b1);
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      waited++;
      if (waited > WAIT_LIMIT)
        $fatal(1, "in_ready stayed low for %0d fabric cycles", WAIT_LIMIT);
    end while (!taken);
    in_valid = 1'b0;
    in_data  = '0;
    in_last  = 1'b0;
  endtask

  function automatic logic [31:0] header(input int op, input int count, input int address);
    return {4'(op), 12'(count), 4'd0, 12'(address)};
  endfunction

  task automatic send_packet(input logic [31:0] words [$]);
    foreach (words[index])
      send_word(words[index], index == words.size() - 1);
  endtask

  task automatic expect_words(input logic [31:0] words [$]);
    foreach (words[index])
      expected.push_back({index == words.size() - 1, words[index]});
  endtask

  task automatic wait_responses();
    int waited;
    waited = 0;
    while (expected.size() != 0) begin
      fabric_cycles(1);
      waited++;
      if (waited > WAIT_LIMIT)
        $fatal(1, "%0d responses missing after %0d fabric cycles", expected.size(), WAIT_LIMIT);
    end
  endtask

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic phase(input string name);
    $display("PHASE %s core edge %6d  fabric edge %6d", pad(name, 16), core_edge, fabric_edge);
  endtask

  // ---------------------------------------------------------------------------
  // Packet exchange
  // ---------------------------------------------------------------------------

  // H6 to H8 stay 0, so that every corner has D = 0 and the frame reads no
  // bank. The banks hold x wherever nothing was written.
  localparam logic [31:0] ID_VALUE   = 32'h41444231;
  localparam logic [31:0] CORE_RESET = 32'h00000010;
  localparam int          BOX_COUNT  = 11;

  logic [31:0] coefficients [$] = '{32'd114713, -32'sd24114, -32'sd8388608};
  logic [31:0] distribution [$] = '{32'h01020304, 32'h80ff7f00, 32'hdeadbeef, 32'h5a5aa5a5};

  task automatic exchange();
    send_packet({header(1, 3, 'h010), coefficients});
    send_packet({header(2, 4, 'h040), distribution});
    expect_words('{ID_VALUE, CORE_RESET, 32'd0, 32'd0, 32'd0, 32'd0, 32'(BOX_COUNT)});
    send_packet('{header(3, 7, 'h000)});
    expect_words(coefficients);
    send_packet('{header(3, 3, 'h010)});
    expect_words(distribution);
    send_packet('{header(4, 4, 'h040)});
    send_packet('{header(5, 0, 'h000)});
    wait_responses();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // Both ready inputs stay low through reset and idle, since a ready port
  // register reloads every cycle and would hide a valid flop without reset.
  initial begin
    int waited;

    $timeformat(-9, 1, " ns", 0);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    in_valid     = 1'b0;
    in_last      = 1'b0;
    in_data      = '0;
    rsp_ready    = 1'b0;
    pix_ready    = 1'b0;
    frame_sync   = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;

    phase("power-up reset");
    fabric_cycles(RESET_CYCLES);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    phase("release");
    core_cycles(IDLE_CYCLES);

    phase("exchange");
    fabric_cycles(1);
    rsp_ready = 1'b1;
    exchange();

    // Frame sync, two core cycles high
    phase("frame");
    core_cycles(1);
    pix_ready  = 1'b1;
    frame_sync = 1'b1;
    sync_edge  = core_edge;
    core_cycles(2);
    frame_sync = 1'b0;
    waited = 0;
    // pix_ready drops for 3 of every 50 cycles once pairs flow
    while (lines < LINES_CHECKED) begin
      core_cycles(1);
      waited++;
      pix_ready = first_pair_edge < 0 || (waited % 50) >= 3;
      if (first_pair_edge < 0 && waited > FIRST_PAIR_LIMIT)
        $fatal(1, "no first pair %0d cycles after the frame sync", FIRST_PAIR_LIMIT);
      if (waited > FIRST_PAIR_LIMIT + 2 * LINES_CHECKED * PAIRS_PER_LINE)
        $fatal(1, "%0d of %0d lines after %0d cycles", lines, LINES_CHECKED, waited);
    end
    pix_ready = 1'b1;

    // Core reset alone, in the middle of the frame and between clock edges
    phase("core reset");
    core_cycles(1);
    #(RESET_OFFSET);
    core_rst_n = 1'b0;
    fabric_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    phase("core release");
    core_cycles(SETTLE_CYCLES);

    // Fabric reset alone
    phase("fabric reset");
    fabric_cycles(1);
    #(RESET_OFFSET);
    fabric_rst_n = 1'b0;
    fabric_cycles(RESET_CYCLES);
    fabric_rst_n = 1'b1;
    phase("fabric release");
    core_cycles(SETTLE_CYCLES);

    phase("final exchange");
    fabric_cycles(1);
    expect_words('{CORE_RESET});
    send_packet('{header(3, 1, 'h001)});
    expect_words('{ID_VALUE});
    send_packet('{header(3, 1, 'h000)});
    wait_responses();
    core_cycles(SETTLE_CYCLES);
    phase("end");

    report();
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  task automatic report();
    bit passed;
    passed = (errors == 0);
    foreach (watched_name[index]) begin
      $display("OUTPUT %s %s known from edge %0d  last unknown edge %6d  samples %6d  unknown %6d  %s",
               pad(watched_name[index], 14), pad(watched_clock[index], 11), KNOWN_FROM_EDGE, last_unknown[index],
               samples[index], unknown[index], unknown[index] == 0 ? "pass" : "FAIL");
      passed &= (unknown[index] == 0 && samples[index] > 0);
    end
    $display("DATA   %s while rsp_valid  samples %6d  unknown %6d  %s",
             pad("rsp_data", 14), rsp_data_samples, rsp_data_unknown, rsp_data_unknown == 0 ? "pass" : "FAIL");
    $display("DATA   %s while pix_valid  samples %6d  unknown %6d  %s",
             pad("pix_data", 14), pix_data_samples, pix_data_unknown, pix_data_unknown == 0 ? "pass" : "FAIL");
    passed &= (rsp_data_unknown == 0 && pix_data_unknown == 0 && rsp_data_samples > 0 && pix_data_samples > 0);
    foreach (rule_name[index]) begin
      $display("RULE   %s checked %6d  violations %6d  %s", pad(rule_name[index], 26), checked[index],
               violations[index], violations[index] == 0 && checked[index] > 0 ? "pass" : "FAIL");
      passed &= (violations[index] == 0 && checked[index] > 0);
    end
    $display("EXCHANGE responses %0d  missing %0d", responses, expected.size());
    $display("FRAME first pair %0d cycles after the sync  pairs %0d  lines %0d",
             first_pair_edge - sync_edge, pairs, lines);
    passed &= (expected.size() == 0 && lines == LINES_CHECKED);
    if (passed) begin
      $display("FOUR-STATE PASS %0d errors", errors);
      $finish;
    end else begin
      $display("FOUR-STATE FAIL %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
  endtask

endmodule
