// ---------------------------------------------------------------------------
// adb_tb.sv  Self-checking top-level testbench of saentis_adb
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module adb_tb;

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
  // Run settings and results
  // =========================================================================

  string            test_name;
  string            run_names [$];
  real              core_period;
  real              fabric_period;
  real              fabric_phase;
  longint unsigned  seed;
  bit               seed_given;
  random_source     rng;
  int               errors;
  localparam int    ERROR_LIMIT = 12;

  function automatic longint unsigned name_seed(input string name);
    longint unsigned value;
    value = 1;
    foreach (name[n])
      value = value * 31 + name[n];
    return value;
  endfunction

  // Tests named together, as in +test=test_mode,stopped_clock_reset, run one
  // after the other in one simulation, each from a reset of both domains
  initial begin
    int first;
    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    first = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name.getc(n) == ",") begin
        run_names.push_back(test_name.substr(first, n - 1));
        first = n + 1;
      end
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    seed_given = $value$plusargs("seed=%d", seed);
    if (!seed_given)
      seed = name_seed(run_names[0]);
    fabric_period = 20.0;
    rng = new(seed);
    fabric_phase = 3.1 + 0.37 * rng.range(0, 20);
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // Nothing may follow $finish here, because Verilator lets the calling
  // process run on after it
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "testbench found errors");
    end
  endtask

  // Stops the run soon after the error limit, so a broken design fails fast
  always @(posedge core_clk)
    if (errors > ERROR_LIMIT)
      finish_run();

  // =========================================================================
  // Clocks
  // =========================================================================

  // The fabric clock starts at an odd offset, so none of its edges meets a
  // core clock edge. A stopped clock is held low and restarts on its own
  // grid, with a rising edge at the first tick after its flag clears.
  bit fabric_clock_stopped;
  bit core_clock_stopped;

  initial begin
    core_clk = 1'b0;
    #0.001;
    forever #(core_period / 2.0) core_clk = core_clock_stopped ? 1'b0 : ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.001;
    #(fabric_phase);
    forever #(fabric_period / 2.0) fabric_clk = fabric_clock_stopped ? 1'b0 : ~fabric_clk;
  end

  longint core_cycle;
  longint fabric_cycle;

  initial begin
    core_cycle   = 0;
    fabric_cycle = 0;
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge fabric_clk)
    fabric_cycle++;

  // =========================================================================
  // Expected state
  // =========================================================================

  // Pending configuration and distribution as every queued packet leaves them
  adb_model pending_set;
  bit       error_flag;
  bit       error_known;
  bit       core_reset_flag;
  word_t    status_expected;
  word_t    status_mask;

  initial begin
    pending_set     = new(BUILD_BOXES);
    error_flag      = 1'b0;
    error_known     = 1'b1;
    core_reset_flag = 1'b1;
    status_expected = '0;
    status_mask     = '0;
  end

  function automatic adb_model snapshot();
    adb_model copy;
    copy = new(BUILD_BOXES);
    copy.copy_configuration(pending_set);
    copy.distribution = pending_set.distribution;
    return copy;
  endfunction

  // The model goes through a variable, because Verilator hands a
  // constructor a null handle for a function result
  function automatic frame_plan make_plan(input int check_lines, input string name);
    adb_model model;
    frame_plan next;
    model = snapshot();
    next  = new(model, check_lines, name);
    return next;
  endfunction

  function automatic bit register_writable(input int address);
    if (address >= REG_H0 && address < REG_H0 + 9)
      return 1'b1;
    if (address >= REG_BOX_BASE && address < REG_BOX_BASE + 4 * BUILD_BOXES)
      return (address - REG_BOX_BASE) % 4 != 3;
    return 1'b0;
  endfunction

  function automatic bit register_readable(input int address);
    return address <= REG_BOXES || register_writable(address);
  endfunction

  function automatic void apply_register_write(input int address, input word_t value);
    int k;
    if (!register_writable(address)) begin
      error_flag = 1'b1;
      return;
    end
    if (address < REG_BOX_BASE) begin
      pending_set.h[address - REG_H0] = int'(value);
      return;
    end
    k = (address - REG_BOX_BASE) / 4;
    case ((address - REG_BOX_BASE) % 4)
      0:       pending_set.box_x[k]     = value & MASK_BOX_X;
      1:       pending_set.box_y[k]     = value & MASK_BOX_Y;
      default: pending_set.box_shape[k] = value & MASK_BOX_SHAPE;
    endcase
  endfunction

  function automatic word_t register_value(input int address);
    int k;
    case (address)
      REG_ID:    return ID_VALUE;
      REG_BOXES: return BUILD_BOXES;
      default:   ;
    endcase
    if (address >= REG_H0 && address < REG_H0 + 9)
      return word_t'(pending_set.h[address - REG_H0]);
    if (!register_writable(address))
      return '0;
    k = (address - REG_BOX_BASE) / 4;
    case ((address - REG_BOX_BASE) % 4)
      0:       return pending_set.box_x[k];
      1:       return pending_set.box_y[k];
      default: return pending_set.box_shape[k];
    endcase
  endfunction

  function automatic void reset_expected_registers();
    foreach (pending_set.h[i])
      pending_set.h[i] = 0;
    foreach (pending_set.box_x[k]) begin
      pending_set.box_x[k]     = '0;
      pending_set.box_y[k]     = '0;
      pending_set.box_shape[k] = '0;
    end
    pending_set.update_corners();
    core_reset_flag = 1'b1;
    error_flag      = 1'b0;
  endfunction

  // =========================================================================
  // Ingress driver
  // =========================================================================

  typedef struct packed {
    logic        read_header;
    logic        last;
    logic [31:0] data;
  } ingress_word_t;

  ingress_word_t ingress_queue [$];
  read_request   read_headers [$];
  read_request   pending_reads [$];
  int            ingress_gap_percent;
  longint        ingress_transfers;
  longint        ingress_blocked;
  longint        transfer_core_cycle;
  longint        previous_transfer_core_cycle;
  bit            offered_at_rise;
  logic          in_ready_before;
  bit            ingress_hold;

  initial begin
    in_valid                     = 1'b0;
    in_last                      = 1'b0;
    in_data                      = '0;
    ingress_gap_percent          = 0;
    ingress_transfers            = 0;
    transfer_core_cycle          = 0;
    previous_transfer_core_cycle = 0;
    ingress_blocked              = 0;
    offered_at_rise              = 1'b0;
    in_ready_before              = 1'b0;
    ingress_hold                 = 1'b0;
  end

  always @(posedge fabric_clk) begin
    bit offering;
    offering = in_valid === 1'b1;

    if (in_ready === 1'b1 && in_ready_before !== 1'b1)
      offered_at_rise = offering;
    in_ready_before = in_ready;

    if (offering && in_ready === 1'b1) begin
      ingress_word_t word;
      word = ingress_queue.pop_front();
      ingress_transfers++;
      previous_transfer_core_cycle = transfer_core_cycle;
      transfer_core_cycle          = core_cycle;
      if (word.read_header) begin
        read_request request;
        request = read_headers.pop_front();
        request.header_sent = 1'b1;
      end
      offering = 1'b0;
    end else if (offering) begin
      ingress_blocked++;
    end

    if (fabric_rst_n !== 1'b1) begin
      in_valid <= 1'b0;
      in_data  <= rng.word();
    end else if (!offering) begin
      if (ingress_queue.size() > 0 && !ingress_hold && !rng.percent(ingress_gap_percent)) begin
        in_valid <= 1'b1;
        in_data  <= ingress_queue[0].data;
        in_last  <= ingress_queue[0].last;
      end else begin
        in_valid <= 1'b0;
        in_data  <= rng.word();
        in_last  <= rng.percent(50);
      end
    end
  end

  function automatic void queue_packet(input word_t head, input word_t payload [$],
                                       input read_request request);
    ingress_word_t word;
    word.read_header = request != null;
    word.last        = payload.size() == 0;
    word.data        = head;
    ingress_queue.push_back(word);
    if (request != null) begin
      read_headers.push_back(request);
      if (request.count > 0)
        pending_reads.push_back(request);
    end
    foreach (payload[n]) begin
      word.read_header = 1'b0;
      word.last        = n == payload.size() - 1;
      word.data        = payload[n];
      ingress_queue.push_back(word);
    end
  endfunction

  // A count of -1 takes the number of words
  function automatic void write_registers(input int address, input word_t values [$],
                                          input int count = -1);
    if (count < 0)
      count = values.size();
    for (int n = 0; n < values.size() && n < count; n++)
      apply_register_write(address + n, values[n]);
    if (values.size() != count)
      error_flag = 1'b1;
    queue_packet(header(OP_WRITE_REG, count, address), values, null);
  endfunction

  function automatic void write_distribution(input int address, input word_t values [$],
                                             input int count = -1);
    if (count < 0)
      count = values.size();
    for (int n = 0; n < values.size() && n < count; n++) begin
      if (address + n < DIST_WORDS)
        pending_set.distribution[address + n] = values[n];
      else
        error_flag = 1'b1;
    end
    if (values.size() != count)
      error_flag = 1'b1;
    queue_packet(header(OP_WRITE_DIST, count, address), values, null);
  endfunction

  function automatic read_request read_registers(input int address, input int count);
    word_t none [$];
    return read_registers_packet(address, count, none);
  endfunction

  function automatic read_request read_registers_packet(input int address, input int count,
                                                        input word_t extra [$]);
    read_request request;
    request = new(address, count, 1'b0);
    for (int n = 0; n < count; n++) begin
      int target;
      target = address + n;
      if (!register_readable(target)) begin
        request.expected.push_back('0);
        request.mask.push_back(32'hFFFFFFFF);
        error_flag = 1'b1;
      end else if (target == REG_STATUS) begin
        word_t expected;
        word_t mask;
        expected = status_expected;
        mask     = status_mask;
        expected[STATUS_CORE_RESET] = core_reset_flag;
        mask[STATUS_CORE_RESET]     = 1'b1;
        expected[STATUS_ERROR]      = error_flag;
        mask[STATUS_ERROR]          = error_known;
        request.expected.push_back(expected);
        request.mask.push_back(mask);
        error_flag      = 1'b0;
        error_known     = 1'b1;
        core_reset_flag = 1'b0;
      end else if (target >= REG_DROPPED && target <= REG_HOST_STALLS) begin
        request.expected.push_back('0);
        request.mask.push_back('0);
      end else begin
        request.expected.push_back(register_value(target));
        request.mask.push_back(32'hFFFFFFFF);
      end
    end
    if (count == 0 || extra.size() > 0)
      error_flag = 1'b1;
    queue_packet(header(OP_READ_REG, count, address), extra, request);
    return request;
  endfunction

  function automatic read_request read_distribution(input int address, input int count);
    read_request request;
    word_t none [$];
    request = new(address, count, 1'b1);
    for (int n = 0; n < count; n++) begin
      if (address + n < DIST_WORDS) begin
        request.expected.push_back(pending_set.distribution[address + n]);
      end else begin
        request.expected.push_back('0);
        error_flag = 1'b1;
      end
      request.mask.push_back(32'hFFFFFFFF);
    end
    if (count == 0)
      error_flag = 1'b1;
    none.delete();
    queue_packet(header(OP_READ_DIST, count, address), none, request);
    return request;
  endfunction

  function automatic void commit(input word_t extra [$]);
    if (extra.size() > 0)
      error_flag = 1'b1;
    queue_packet(header(OP_COMMIT, 0, 0), extra, null);
  endfunction

  function automatic void load_distribution(input word_t words [DIST_WORDS]);
    word_t block [$];
    for (int a = 0; a < MAX_COUNT; a++)
      block.push_back(words[a]);
    write_distribution(0, block);
    block.delete();
    block.push_back(words[DIST_WORDS - 1]);
    write_distribution(DIST_WORDS - 1, block);
  endfunction

  function automatic void write_configuration();
    word_t values [$];
    foreach (pending_set.h[i])
      values.push_back(word_t'(pending_set.h[i]));
    write_registers(REG_H0, values);
    for (int k = 0; k < BUILD_BOXES; k++) begin
      values.delete();
      values.push_back(pending_set.box_x[k]);
      values.push_back(pending_set.box_y[k]);
      values.push_back(pending_set.box_shape[k]);
      write_registers(box_register(k, 0), values);
    end
    pending_set.update_corners();
  endfunction

  // =========================================================================
  // Response monitor
  // =========================================================================

  int    response_mode;
  int    response_percent;
  longint response_words;
  logic  response_waiting;
  logic [32:0] response_held;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  initial begin
    rsp_ready        = 1'b1;
    response_mode    = READY_HIGH;
    response_percent = 50;
    response_words   = 0;
    response_waiting = 1'b0;
    response_held    = '0;
  end

  // After a stopped-clock reset every response word must answer a read whose
  // header was taken after that reset. Other words are counted as stale and
  // reported once by the test.
  bit          stale_watch;
  int          stale_words;
  logic [32:0] stale_first;
  realtime     stale_first_time;

  initial begin
    stale_watch = 1'b0;
    stale_words = 0;
  end

  // With the journal on, response words are kept in arrival order for the
  // test to match
  bit          response_journal;
  logic [32:0] journal_words [$];
  longint      journal_cycle;

  initial begin
    response_journal = 1'b0;
    journal_cycle    = 0;
  end

  function automatic void accept_response(input word_t data, input logic last);
    read_request request;
    int index;
    bit word_matches;
    if (response_journal) begin
      journal_words.push_back({last, data});
      journal_cycle = fabric_cycle;
      return;
    end
    if (stale_watch && (pending_reads.size() == 0 || !pending_reads[0].header_sent)) begin
      if (stale_words == 0) begin
        stale_first      = {last, data};
        stale_first_time = $realtime;
      end
      stale_words++;
      return;
    end
    if (pending_reads.size() == 0) begin
      fail($sformatf("response word %h with no read outstanding", data));
      return;
    end
    request = pending_reads[0];
    index   = request.received.size();
    request.received.push_back(data);
    response_words++;
    word_matches = ((data ^ request.expected[index]) & request.mask[index]) == 0;
    if (request.early_end_allowed && last && data == 0
        && (index < request.count - 1 || !word_matches)) begin
      request.ended_early = 1'b1;
    end else begin
      if (!word_matches)
        fail($sformatf("%s read at %h word %0d: got %h, expected %h (mask %h)",
                       request.distribution ? "distribution" : "register", request.address, index,
                       data, request.expected[index], request.mask[index]));
      if (last !== (index == request.count - 1))
        fail($sformatf("read at %h word %0d of %0d: rsp_last is %b", request.address, index,
                       request.count, last));
    end
    if (last || index == request.count - 1) begin
      request.done       = 1'b1;
      request.done_cycle = core_cycle;
      void'(pending_reads.pop_front());
    end
  endfunction

  // A core reset flushes the response FIFO on both sides, so a word that
  // waits at rsp_ready may be withdrawn. The hold check rests until the
  // early end of the cut reads has been sent.
  localparam int FLUSH_CYCLES = 24;
  int core_flush_cycles;

  initial core_flush_cycles = 0;

  always @(posedge fabric_clk) begin
    if (core_rst_n !== 1'b1)
      core_flush_cycles = FLUSH_CYCLES;
    else if (core_flush_cycles > 0)
      core_flush_cycles--;
    if (fabric_rst_n === 1'b1) begin
      if (response_waiting && core_flush_cycles == 0
          && (rsp_valid !== 1'b1 || {rsp_last, rsp_data} !== response_held))
        fail("rsp_valid, rsp_data or rsp_last changed before the word was taken");
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
        accept_response(rsp_data, rsp_last);
      response_waiting = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      response_held    = {rsp_last, rsp_data};
    end else begin
      response_waiting = 1'b0;
    end
    case (response_mode)
      READY_LOW:    rsp_ready <= 1'b0;
      READY_TOGGLE: rsp_ready <= ~rsp_ready;
      READY_RANDOM: rsp_ready <= rng.percent(response_percent);
      default:      rsp_ready <= 1'b1;
    endcase
  end

  // =========================================================================
  // Ports held during resets
  // =========================================================================

  // Every reset is synchronized on assertion, so a port falls a few cycles
  // after its reset pin. The checks start once that time has passed.
  localparam int FABRIC_RESET_GRACE = 4;
  localparam int CORE_RESET_GRACE   = 4;
  localparam int CROSS_RESET_GRACE  = 7;

  int fabric_reset_cycles;
  int core_reset_fabric_cycles;
  int core_reset_cycles;

  initial begin
    fabric_reset_cycles      = 0;
    core_reset_fabric_cycles = 0;
    core_reset_cycles        = 0;
  end

  always @(posedge fabric_clk) begin
    fabric_reset_cycles      = fabric_rst_n === 1'b0 ? fabric_reset_cycles + 1 : 0;
    core_reset_fabric_cycles = core_rst_n === 1'b0 ? core_reset_fabric_cycles + 1 : 0;
    if (fabric_reset_cycles > FABRIC_RESET_GRACE && (in_ready !== 1'b0 || rsp_valid !== 1'b0))
      fail("in_ready or rsp_valid high during the fabric reset");
    if (core_reset_fabric_cycles > CROSS_RESET_GRACE && in_ready !== 1'b0)
      fail("in_ready high during the core reset");
  end

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n === 1'b0 ? core_reset_cycles + 1 : 0;
    if (core_reset_cycles > CORE_RESET_GRACE && pix_valid !== 1'b0)
      fail("pix_valid high during the core reset");
  end

  // =========================================================================
  // Pixel monitor
  // =========================================================================

  frame_plan plans [$];
  frame_plan plan;
  bit        in_frame;
  int        line_index;
  int        pair_index;
  int        frames_seen;
  int        frame_number;
  longint    frame_last_cycle;
  longint    band_first_cycle;
  longint    band_last_cycle;
  int        bands_seen;
  bit        sof_offered;
  longint    sof_offer_cycle;
  int        pixel_mode;
  int        pixel_percent;
  bit        stop_after_band;
  int        frame_end_hold;
  bit        pixel_waiting;
  logic [21:0] pixel_held;
  longint    pairs_checked;
  longint    pixels_lit;

  localparam int PIXEL_HIGH   = 0;
  localparam int PIXEL_RANDOM = 1;
  localparam int PIXEL_LOW    = 2;
  localparam int PIXEL_HELD   = 3;

  initial begin
    pix_ready         = 1'b1;
    frame_sync        = 1'b0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    plan              = null;
    in_frame          = 1'b0;
    line_index        = 0;
    pair_index        = 0;
    frames_seen       = 0;
    frame_number      = 0;
    frame_last_cycle  = 0;
    band_first_cycle  = 0;
    band_last_cycle   = 0;
    bands_seen        = 0;
    sof_offered       = 1'b0;
    sof_offer_cycle   = 0;
    pixel_mode        = PIXEL_HIGH;
    pixel_percent     = 70;
    stop_after_band   = 1'b0;
    frame_end_hold    = 0;
    pixel_waiting     = 1'b0;
    pixel_held        = '0;
    pairs_checked     = 0;
    pixels_lit        = 0;
  end

  // -------------------------------------------------------------------------
  // pix_ready over the fetched part of each line
  // -------------------------------------------------------------------------

  // In the held mode pix_ready is toggled while the output is in the first
  // pairs of a line, and high over the rest. Single-cycle pulses keep the
  // output FIFO full, so that every pair waits at the arbiter for a credit.
  localparam int REGIME_PULSES  = 0;
  localparam int REGIME_RANDOM  = 1;
  localparam int HELD_LAST_PAIR = 34;

  int held_regime [BAND_LINES];
  int ready_low_cycles;

  initial begin
    foreach (held_regime[v])
      held_regime[v] = REGIME_PULSES;
    ready_low_cycles = 0;
  end

  function automatic logic held_ready();
    if (!in_frame || line_index >= BAND_LINES || pair_index > HELD_LAST_PAIR)
      return 1'b1;
    if (ready_low_cycles > 0) begin
      ready_low_cycles--;
      return 1'b0;
    end
    if (rng.percent(4)) begin
      ready_low_cycles = rng.range(30, 90);
      return 1'b0;
    end
    if (held_regime[line_index] == REGIME_PULSES) begin
      ready_low_cycles = rng.range(3, 8);
      return 1'b1;
    end
    return rng.percent(50);
  endfunction

  function automatic void check_pixel(input int u, input int v, input logic [9:0] observed);
    int expected;
    if (plan.other != null) begin
      bit fitted;
      fitted = plan.fits_model || plan.fits_other;
      plan.fits_model &= observed === 10'(plan.model.pixel(u, v));
      plan.fits_other &= observed === 10'(plan.other.pixel(u, v));
      if (fitted && !plan.fits_model && !plan.fits_other)
        fail($sformatf("frame %0d (%s) pixel (%0d, %0d): got %0d, so the frame fits neither set",
                       frame_number, plan.name, u, v, observed));
      return;
    end
    if (plan.old_or_new) begin
      if (^observed === 1'bx || !plan.model.pixel_allowed(u, v, int'(observed)))
        fail($sformatf("frame %0d (%s) pixel (%0d, %0d): got %0d, expected %0d with old words",
                       frame_number, plan.name, u, v, observed, plan.model.pixel(u, v)));
      return;
    end
    expected = plan.model.pixel(u, v);
    if (observed !== 10'(expected))
      fail($sformatf("frame %0d (%s) pixel (%0d, %0d): got %0d, expected %0d",
                     frame_number, plan.name, u, v, observed, expected));
  endfunction

  function automatic void take_pair(input logic [19:0] data, input logic sof, input logic eol);
    if (!in_frame) begin
      if (sof !== 1'b1) begin
        fail($sformatf("pair %h outside a frame without pix_sof", data));
        return;
      end
      frame_number++;
      if (plans.size() == 0) begin
        fail("a frame started that the run did not ask for");
        plan = null;
      end else begin
        plan = plans.pop_front();
      end
      in_frame          = 1'b1;
      line_index        = 0;
      pair_index        = 0;
    end else if (sof !== 1'b0) begin
      fail($sformatf("pix_sof on line %0d pair %0d", line_index, pair_index));
    end
    if (eol !== (pair_index == PAIRS_PER_LINE - 1))
      fail($sformatf("pix_eol is %b on line %0d pair %0d", eol, line_index, pair_index));
    if (plan != null && line_index < plan.check_lines) begin
      check_pixel(2 * pair_index, line_index, data[9:0]);
      check_pixel(2 * pair_index + 1, line_index, data[19:10]);
      pairs_checked++;
      pixels_lit += (data[9:0] != 0) + (data[19:10] != 0);
    end
    if (line_index == 0 && pair_index == 0)
      band_first_cycle = core_cycle;
    if (line_index == BAND_LINES - 1 && pair_index == PAIRS_PER_LINE - 1) begin
      band_last_cycle = core_cycle;
      bands_seen++;
      if (stop_after_band)
        pixel_mode = PIXEL_LOW;
    end
    pair_index++;
    if (pair_index == PAIRS_PER_LINE) begin
      pair_index = 0;
      line_index++;
    end
    if (line_index == FRAME_HEIGHT) begin
      in_frame         = 1'b0;
      sof_offered      = 1'b0;
      frames_seen++;
      frame_last_cycle = core_cycle;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (pix_valid === 1'b1 && pix_sof === 1'b1 && !sof_offered && !in_frame) begin
        sof_offered     = 1'b1;
        sof_offer_cycle = core_cycle;
      end
      if (pixel_waiting && (pix_valid !== 1'b1 || {pix_sof, pix_eol, pix_data} !== pixel_held))
        fail("pix_valid, pix_data or a flag changed before the pair was taken");
      if (pix_valid === 1'b1 && pix_ready === 1'b1)
        take_pair(pix_data, pix_sof, pix_eol);
      pixel_waiting = pix_valid === 1'b1 && pix_ready !== 1'b1;
      pixel_held    = {pix_sof, pix_eol, pix_data};
    end else begin
      pixel_waiting = 1'b0;
    end
    if (frame_end_hold > 0 && in_frame && line_index == FRAME_HEIGHT - 1
        && pair_index == PAIRS_PER_LINE - 1) begin
      frame_end_hold--;
      pix_ready <= 1'b0;
    end else begin
      case (pixel_mode)
        PIXEL_RANDOM: pix_ready <= rng.percent(pixel_percent);
        PIXEL_LOW:    pix_ready <= 1'b0;
        PIXEL_HELD:   pix_ready <= held_ready();
        default:      pix_ready <= 1'b1;
      endcase
    end
  end

  // =========================================================================
  // Waiting
  // =========================================================================

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ingress_empty(input int limit = 20000);
    int waited;
    waited = 0;
    while ((ingress_queue.size() > 0 || in_valid === 1'b1) && waited < limit) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d ingress words still waiting after %0d fabric cycles",
                     ingress_queue.size(), limit));
  endtask

  task automatic wait_reads(input int limit = 20000);
    int waited;
    waited = 0;
    wait_ingress_empty(limit);
    while (pending_reads.size() > 0 && waited < limit) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d reads not answered after %0d fabric cycles", pending_reads.size(),
                     limit));
  endtask

  // Every core cycle the pixel stream may need is bounded, so a stuck
  // stream fails here with its position instead of at the watchdog.
  task automatic wait_bands(input int count, input int limit);
    longint start;
    start = core_cycle;
    while (bands_seen < count && core_cycle - start < limit)
      @(posedge core_clk);
    if (bands_seen < count)
      fail($sformatf("band %0d not finished after %0d cycles (line %0d pair %0d)", count, limit,
                     line_index, pair_index));
  endtask

  task automatic wait_lines(input int frame, input int lines, input int limit);
    longint start;
    start = core_cycle;
    while ((frame_number < frame || (frame_number == frame && in_frame && line_index < lines))
           && core_cycle - start < limit)
      @(posedge core_clk);
    if (core_cycle - start >= limit)
      fail($sformatf("frame %0d line %0d not reached after %0d cycles", frame, lines, limit));
  endtask

  task automatic wait_frames(input int count, input int limit);
    longint start;
    start = core_cycle;
    while (frames_seen < count && core_cycle - start < limit)
      @(posedge core_clk);
    if (frames_seen < count)
      fail($sformatf("frame %0d not finished after %0d cycles (line %0d pair %0d)", count, limit,
                     line_index, pair_index));
  endtask

  // =========================================================================
  // Resets and frame syncs
  // =========================================================================

  task automatic reset_all();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    wait_fabric(8);
    #(0.7 * core_period);
    core_rst_n = 1'b1;
    #(0.3 * fabric_period);
    fabric_rst_n = 1'b1;
    wait_in_ready(200);
  endtask

  task automatic wait_in_ready(input int limit);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 && waited < limit) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      fail($sformatf("in_ready still low %0d fabric cycles after reset", limit));
  endtask

  // The event is the edge that first samples frame_sync high
  task automatic frame_sync_event(output longint event_cycle);
    @(posedge core_clk);
    frame_sync <= 1'b1;
    @(posedge core_clk);
    event_cycle = core_cycle;
    frame_sync <= 1'b0;
    @(posedge core_clk);
  endtask

  task automatic start_frame(input frame_plan next);
    longint event_cycle;
    plans.push_back(next);
    sof_offered = 1'b0;
    frame_sync_event(event_cycle);
    check_frame_start(event_cycle);
  endtask

  task automatic check_frame_start(input longint event_cycle);
    while (!sof_offered && core_cycle - event_cycle < 2 * START_LIMIT)
      @(posedge core_clk);
    if (!sof_offered)
      fail($sformatf("no pix_sof within %0d cycles of the frame sync", 2 * START_LIMIT));
    else if (sof_offer_cycle - event_cycle > START_LIMIT)
      fail($sformatf("first pair offered %0d cycles after the frame sync, limit %0d",
                     sof_offer_cycle - event_cycle, START_LIMIT));
    else
      $display("[%0t] frame start after %0d cycles", $realtime, sof_offer_cycle - event_cycle);
  endtask

  // Drops the frame in progress from the checker, as a core reset does
  function automatic void abandon_frame();
    in_frame    = 1'b0;
    plan        = null;
    sof_offered = 1'b0;
    plans.delete();
  endfunction

  // Reads whose header went in before a core reset may end early
  function automatic void allow_early_end();
    foreach (pending_reads[n])
      if (pending_reads[n].header_sent)
        pending_reads[n].early_end_allowed = 1'b1;
  endfunction

  function automatic void flush_host();
    ingress_queue.delete();
    read_headers.delete();
    pending_reads.delete();
  endfunction

  // =========================================================================
  // Stimulus helpers
  // =========================================================================

  function automatic void random_distribution(output word_t words [DIST_WORDS]);
    foreach (words[a])
      words[a] = rng.word();
  endfunction

  function automatic void beam_distribution(output word_t words [DIST_WORDS]);
    foreach (words[a])
      words[a] = beam_word(a, seed);
  endfunction

  function automatic void set_homography(input coefficients_t h);
    foreach (h[i])
      pending_set.h[i] = h[i];
  endfunction

  // Boxes over the first band and elsewhere, with every field varied
  function automatic void random_boxes(input int enabled);
    for (int k = 0; k < BUILD_BOXES; k++) begin
      int x0;
      int y0;
      int width;
      int height;
      x0     = rng.range(-40, FRAME_WIDTH - 1);
      y0     = k < BUILD_BOXES / 2 ? rng.range(0, 70) : rng.range(0, FRAME_HEIGHT - 1);
      width  = rng.range(0, 200);
      height = rng.range(0, 60);
      if (x0 < 0)
        x0 = 0;
      pending_set.box_x[k]     = {5'd0, 11'(x0 + width), 5'd0, 11'(x0)};
      pending_set.box_y[k]     = {6'd0, 10'(y0 + height), 6'd0, 10'(y0)};
      pending_set.box_shape[k] = {1'(k < enabled), 7'd0, 8'(rng.range(0, 200)),
                                  8'(rng.range(1, 255)), 8'(rng.range(0, 40))};
    end
    // One box reaches the distance limit over the whole frame
    if (enabled > 1)
      pending_set.box_shape[1] = {1'b1, 7'd0, 8'd0, 8'd1, 8'd0};
  endfunction

  function automatic int predicted_conflicts(input adb_model model, input int first_pair,
                                             input int last_pair);
    int total;
    total = 0;
    for (int p = first_pair; p <= last_pair; p++)
      total += model.pair_conflicts(p % PAIRS_PER_LINE, p / PAIRS_PER_LINE);
    return total;
  endfunction

  task automatic read_counter(input int address, output word_t value);
    read_request request;
    request = read_registers(address, 1);
    wait_reads();
    value = request.received.size() > 0 ? request.received[0] : '1;
  endtask

  task automatic expect_status(input word_t expected, input word_t mask);
    read_request request;
    status_expected = expected;
    status_mask     = mask;
    request = read_registers(REG_STATUS, 1);
    status_mask     = '0;
    wait_reads();
  endtask

  function automatic word_t status_bits(input bit commit_pending, input bit frame_active,
                                        input bit sync_held);
    word_t value;
    value = '0;
    value[STATUS_COMMIT_PENDING] = commit_pending;
    value[STATUS_FRAME_ACTIVE]   = frame_active;
    value[STATUS_SYNC_HELD]      = sync_held;
    return value;
  endfunction

  localparam word_t FLAG_BITS = 32'h7;

  // Reads the whole distribution in two packets, without checking
  task automatic read_back(output word_t words [DIST_WORDS]);
    read_request first;
    read_request second;
    first  = read_distribution(0, DIST_WORDS / 2);
    second = read_distribution(DIST_WORDS / 2, DIST_WORDS / 2);
    foreach (first.mask[n]) begin
      first.mask[n]  = '0;
      second.mask[n] = '0;
    end
    wait_reads(40000);
    foreach (words[a])
      words[a] = '0;
    foreach (first.received[n])
      words[n] = first.received[n];
    foreach (second.received[n])
      words[DIST_WORDS / 2 + n] = second.received[n];
  endtask

  // Each range is one write packet that a reset may have cut. Its words
  // are old or new, the new ones first in address order. Every other word
  // must be as expected.
  task automatic check_read_back(input string what, input int first [$], input int count [$],
                                 input word_t old_words [DIST_WORDS]);
    word_t words [DIST_WORDS];
    bit    cut [DIST_WORDS];
    int    written;
    read_back(words);
    foreach (cut[a])
      cut[a] = 1'b0;
    foreach (first[r]) begin
      bit seen_old;
      written  = 0;
      seen_old = 1'b0;
      for (int a = first[r]; a < first[r] + count[r]; a++) begin
        cut[a] = 1'b1;
        if (words[a] === pending_set.distribution[a] && !seen_old) begin
          written++;
        end else if (words[a] === old_words[a]) begin
          seen_old = 1'b1;
        end else begin
          fail($sformatf("%s: word %0d is %h, neither old %h nor new %h in order", what, a,
                         words[a], old_words[a], pending_set.distribution[a]));
        end
        pending_set.distribution[a] = words[a];
      end
      $display("[%0t] %s: %0d of %0d words at %0d written", $realtime, what, written, count[r],
               first[r]);
    end
    foreach (words[a])
      if (!cut[a] && words[a] !== pending_set.distribution[a])
        fail($sformatf("%s: word %0d is %h, expected %h", what, a, words[a],
                       pending_set.distribution[a]));
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  real   watchdog_us;
  word_t no_words [$];
  int    no_ranges [$];

  function automatic real run_watchdog(input string name);
    case (name)
      "workload":            return 1500.0;
      "nominal":             return 1500.0;
      "stress":              return 1500.0;
      "host_write":          return 3000.0;
      "core_reset":          return 2000.0;
      "reset_phases":        return 1500.0;
      "commit":              return 8500.0;
      "read_back":           return 1500.0;
      "errors":              return 500.0;
      "fabric_reset":        return 1500.0;
      "frames":              return 2000.0;
      "test_mode":           return 500.0;
      "stopped_clock_reset": return 300.0;
      "core_reset_stopped":  return 600.0;
      default:               return 0.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":            run_workload();
      "nominal":             run_nominal();
      "stress":              run_stress();
      "host_write":          run_host_write();
      "core_reset":          run_core_reset();
      "reset_phases":        run_reset_phases();
      "commit":              run_commit();
      "read_back":           run_read_back();
      "errors":              run_errors();
      "fabric_reset":        run_fabric_reset();
      "frames":              run_frames();
      "test_mode":           run_test_mode();
      "stopped_clock_reset": run_stopped_clock_reset();
      "core_reset_stopped":  run_core_reset_stopped();
      default:               ;
    endcase
  endtask

  initial begin
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #0.002;
    watchdog_us = 0.0;
    foreach (run_names[r]) begin
      if (run_watchdog(run_names[r]) == 0.0) begin
        $display("BENCH FAIL unknown test %s", run_names[r]);
        $fatal(1, "unknown test");
      end
      watchdog_us += run_watchdog(run_names[r]);
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    $display("[%0t] run %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns", $realtime,
             test_name, seed, core_period, fabric_period);
    foreach (run_names[r]) begin

      // Bench state back to that of a new run
      if (r > 0) begin
        wait_reads();
        abandon_frame();
        reset_expected_registers();
        error_known         = 1'b1;
        response_mode       = READY_HIGH;
        pixel_mode          = PIXEL_HIGH;
        ingress_gap_percent = 0;
        rng = new(seed_given ? seed : name_seed(run_names[r]));
        $display("[%0t] run %s", $realtime, run_names[r]);
      end
      reset_all();
      run_test(run_names[r]);
    end
    $display("[%0t] %0d pairs checked, %0d pixels not dark, %0d response words", $realtime,
             pairs_checked, pixels_lit, response_words);
    finish_run();
  end

  // Configures and commits a set with no frame running, and reads the
  // identification back on the way. A box given as edge_box is moved over
  // the first band.
  task automatic configure(input coefficients_t h, input int boxes, input int edge_box = -1);
    read_request identity;
    set_homography(h);
    random_boxes(boxes);
    if (edge_box >= 0)
      place_edge_box(edge_box);
    write_configuration();
    commit(no_words);
    identity = read_registers(REG_ID, 7);
    identity = read_registers(REG_H0, 9);
    identity = read_registers(REG_BOX_BASE, 4 * BUILD_BOXES - 1);
    wait_reads();
  endtask

  function automatic real band_rate();
    return 2.0 * BAND_PAIRS / real'(band_last_cycle - band_first_cycle + 1);
  endfunction

  // Band throughput against the pairs that conflict in it
  function automatic void check_band_cycles(input adb_model model, input int extra_allowed);
    int conflicts;
    longint cycles;
    conflicts = predicted_conflicts(model, 1, BAND_PAIRS - 1);
    cycles    = band_last_cycle - band_first_cycle + 1;
    $display("[%0t] band: %0d cycles for %0d pairs, %0d conflicting pairs predicted", $realtime,
             cycles, BAND_PAIRS, conflicts);
    if (cycles < BAND_PAIRS + conflicts - 1 || cycles > BAND_PAIRS + conflicts + 1 + extra_allowed)
      fail($sformatf("band took %0d cycles, expected %0d to %0d", cycles,
                     BAND_PAIRS + conflicts - 1, BAND_PAIRS + conflicts + 1 + extra_allowed));
  endfunction

  // -------------------------------------------------------------------------
  // Workload at full steering
  // -------------------------------------------------------------------------

  task automatic run_workload();
    word_t words [DIST_WORDS];
    frame_plan band;
    word_t stalls;
    beam_distribution(words);
    load_distribution(words);
    configure(H_FULL_STEERING, BUILD_BOXES);
    band = make_plan(BAND_LINES, "full steering");
    start_frame(band);
    wait_bands(1, 3 * BAND_PAIRS);
    check_band_cycles(band.model, 0);
    read_counter(REG_STALLS, stalls);
    $display("FIGURE band_pixels_per_clock %0.4f", band_rate());
    $display("FIGURE cycles %0d", band_last_cycle - band_first_cycle + 1);
    $display("FIGURE band_stalls %0d", stalls);
  endtask

  // -------------------------------------------------------------------------
  // Soft edge of one box over the first band
  // -------------------------------------------------------------------------

  // random_boxes places boxes 5 to 10 anywhere in the frame, while most runs
  // check the first band alone, where box 1 sets the level of most pixels,
  // so the soft edges of those boxes are seldom checked. The nominal run
  // moves box 8 into the band with a low floor and a gentle slope, so that
  // the quarter rise of its soft edge runs from 1 to beyond 64 in both
  // lanes. Of a few places along the band, the one where the box sets the
  // most levels is taken.
  localparam int EDGE_BOX        = 8;
  localparam int EDGE_WIDTH      = 64;
  localparam int EDGE_MIN_LEVELS = 1000;
  localparam int EDGE_MIN_RISE   = 64;

  function automatic void set_edge_box(input int k, input int first_column);
    pending_set.box_x[k]     = {5'd0, 11'(first_column + EDGE_WIDTH - 1), 5'd0, 11'(first_column)};
    pending_set.box_y[k]     = {6'd0, 10'd39, 6'd0, 10'd8};
    pending_set.box_shape[k] = {1'b1, 7'd0, 8'd12, 8'd7, 8'd4};
  endfunction

  // Pixels of the first band whose level box k sets alone through its soft
  // edge, and the highest quarter rise among them, for the even and the odd
  // lane
  function automatic void edge_levels(input adb_model model, input int k, output int levels [2],
                                      output int highest [2]);
    int floor_level;
    int level;
    int rise;
    bit alone;
    levels      = '{0, 0};
    highest     = '{0, 0};
    floor_level = int'(model.box_shape[k][23:16]);
    for (int v = 0; v < BAND_LINES; v++) begin
      for (int u = 0; u < FRAME_WIDTH; u++) begin
        level = box_attenuation(model.box_x[k], model.box_y[k], model.box_shape[k], u, v);
        rise  = level - floor_level;
        if (rise > 0 && level < FULL_LIGHT) begin
          alone = 1'b1;
          for (int j = 0; j < model.n_boxes; j++)
            if (j != k && box_attenuation(model.box_x[j], model.box_y[j], model.box_shape[j], u, v)
                          <= level)
              alone = 1'b0;
          if (alone) begin
            levels[u % 2]++;
            if (rise > highest[u % 2])
              highest[u % 2] = rise;
          end
        end
      end
    end
  endfunction

  function automatic void place_edge_box(input int k);
    int levels [2];
    int highest [2];
    int best_column;
    int best_levels;
    best_column = 0;
    best_levels = -1;
    for (int column = 96; column + EDGE_WIDTH + 96 <= FRAME_WIDTH; column += 160) begin
      set_edge_box(k, column);
      edge_levels(pending_set, k, levels, highest);
      if (levels[0] + levels[1] > best_levels) begin
        best_column = column;
        best_levels = levels[0] + levels[1];
      end
    end
    set_edge_box(k, best_column);
  endfunction

  // -------------------------------------------------------------------------
  // Nominal mapping, two pixels in every clock
  // -------------------------------------------------------------------------

  task automatic run_nominal();
    word_t words [DIST_WORDS];
    frame_plan band;
    word_t value;
    int levels [2];
    int highest [2];
    random_distribution(words);
    load_distribution(words);
    configure(H_NOMINAL, BUILD_BOXES, EDGE_BOX);
    band = make_plan(BAND_LINES, "nominal");
    start_frame(band);
    wait_bands(1, 2 * BAND_PAIRS);
    if (predicted_conflicts(band.model, 0, BAND_PAIRS - 1) != 0)
      fail("the nominal mapping has conflicting pairs in the model");
    if (band_last_cycle - band_first_cycle + 1 != BAND_PAIRS)
      fail($sformatf("nominal band took %0d cycles for %0d pairs",
                     band_last_cycle - band_first_cycle + 1, BAND_PAIRS));
    $display("FIGURE nominal_pixels_per_clock %0.4f", band_rate());
    read_counter(REG_STALLS, value);
    if (value != 0)
      fail($sformatf("STALLS is %0d at the nominal mapping", value));
    read_counter(REG_HOST_STALLS, value);
    if (value != 0)
      fail($sformatf("HOST_STALLS is %0d with no host writes", value));

    // Box 8's soft edge in the checked pixels
    edge_levels(band.model, EDGE_BOX, levels, highest);
    $display("[%0t] box %0d sets %0d even and %0d odd levels of the band, %s %0d and %0d",
             $realtime, EDGE_BOX, levels[0], levels[1], "quarter rise up to", highest[0],
             highest[1]);
    if (levels[0] < EDGE_MIN_LEVELS || levels[1] < EDGE_MIN_LEVELS || highest[0] < EDGE_MIN_RISE
        || highest[1] < EDGE_MIN_RISE)
      fail($sformatf("box %0d sets %0d even and %0d odd levels, %s %0d and %0d: %s", EDGE_BOX,
                     levels[0], levels[1], "up to a quarter rise of", highest[0], highest[1],
                     "its soft edge is not exercised"));
  endtask

  // -------------------------------------------------------------------------
  // Stress, a conflict on every pair inside the distribution
  // -------------------------------------------------------------------------

  // Three samples down for each pixel along a line, so every pair that
  // reads the distribution needs two rows of quads of one parity
  localparam coefficients_t H_STRESS = '{104858, 1572864, 10485760,
                                         3145728, 0, -68157440,
                                         0, 0, 1048576};

  task automatic run_stress();
    word_t words [DIST_WORDS];
    frame_plan band;
    word_t stalls;
    int low;
    int high;
    random_distribution(words);
    load_distribution(words);
    configure(H_STRESS, BUILD_BOXES);
    band = make_plan(BAND_LINES, "stress");
    stop_after_band = 1'b1;
    start_frame(band);
    wait_bands(1, 3 * BAND_PAIRS);
    check_band_cycles(band.model, 0);
    wait_core(200);
    read_counter(REG_STALLS, stalls);

    // Granted pairs run ahead of the stopped output by the pipeline depth
    low  = predicted_conflicts(band.model, 0, BAND_PAIRS - 1);
    high = predicted_conflicts(band.model, 0, BAND_PAIRS + 24);
    $display("[%0t] STALLS %0d, %0d to %0d conflicting pairs granted", $realtime, stalls, low,
             high);
    if (low < 1000)
      fail("the stress mapping gives too few conflicts");
    if (stalls < low || stalls > high)
      fail($sformatf("STALLS is %0d, expected %0d to %0d", stalls, low, high));
    $display("FIGURE stress_stalls %0d", stalls);
    $display("FIGURE stress_pixels_per_clock %0.4f", band_rate());
  endtask

  // -------------------------------------------------------------------------
  // Distribution writes under the fetched region
  // -------------------------------------------------------------------------

  // Words written during a frame, oldest first
  int     written_address [$];
  longint written_cycle [$];

  // A changed word is final once its write is surely done
  function automatic void settle_writes(input adb_model model);
    while (written_address.size() > 0 && core_cycle - written_cycle[0] > 1500) begin
      int address;
      address = written_address.pop_front();
      void'(written_cycle.pop_front());
      model.distribution[address] = model.distribution_new[address];
      model.changed[address]      = 1'b0;
    end
  endfunction

  // Consecutive words that the frame may fetch old or new
  function automatic void write_fetched(input adb_model model, input int address,
                                        input int count);
    word_t values [$];
    for (int n = 0; n < count; n++) begin
      values.push_back(rng.word());
      model.distribution_new[address + n] = values[n];
      model.changed[address + n]          = 1'b1;
      written_address.push_back(address + n);
      written_cycle.push_back(core_cycle);
    end
    write_distribution(address, values);
  endfunction

  task automatic run_host_write();
    word_t words [DIST_WORDS];
    frame_plan band;
    int writes;
    int hits;
    word_t host_stalls;
    word_t stalls;
    random_distribution(words);
    load_distribution(words);
    configure(H_NOMINAL, BUILD_BOXES);
    band = make_plan(BAND_LINES, "host writes");
    band.old_or_new = 1'b1;
    writes = 0;
    start_frame(band);

    // Each write goes to a word of a footprint a little ahead of the output
    while (bands_seen == 0 && errors == 0) begin
      int ahead;
      int pair;
      int line;
      int xi;
      int yi;
      int fx;
      int fy;
      int x;
      int y;
      int address;
      settle_writes(band.model);
      ahead = rng.range(0, 60);
      pair  = pair_index + ahead;
      line  = line_index;
      if (pair >= PAIRS_PER_LINE) begin
        pair = pair - PAIRS_PER_LINE;
        line = line + 1;
      end
      band.model.footprint(2 * pair + rng.range(0, 1), line, xi, yi, fx, fy);
      x = xi + rng.range(0, 1);
      y = yi + rng.range(0, 1);
      if (line < BAND_LINES && sample_in_range(x, y)) begin
        address = dist_address(x, y);
        if (!band.model.changed[address]) begin
          write_fetched(band.model, address, 1);
          writes++;
        end
      end
      wait_fabric(rng.range(3, 9));
    end
    wait_bands(1, 3 * BAND_PAIRS);
    wait_reads();
    read_counter(REG_HOST_STALLS, host_stalls);
    read_counter(REG_STALLS, stalls);
    $display("[%0t] %0d distribution writes during the band, HOST_STALLS %0d", $realtime, writes,
             host_stalls);
    check_band_cycles(band.model, writes);
    if (host_stalls == 0)
      fail("no fetch met a host write, so the hazard was not exercised");
    if (host_stalls > writes
        || band_last_cycle - band_first_cycle + 1 > BAND_PAIRS + host_stalls + 1)
      fail($sformatf("HOST_STALLS is %0d for %0d writes, and does not cover the band's lost cycles",
                     host_stalls, writes));
    if (stalls != 0)
      fail($sformatf("STALLS is %0d at the nominal mapping", stalls));
    hits = int'(host_stalls);
    $display("FIGURE host_write_stalls %0d", hits);
    check_read_back("after host writes", no_ranges, no_ranges, words);
    run_held_writes();
  endtask

  // -------------------------------------------------------------------------
  // Host writes against held and deferred fetches
  // -------------------------------------------------------------------------

  localparam int WRITE_FIRST    = 0;
  localparam int WRITE_DEFERRED = 1;
  localparam int OFFSET_FIRST   = 4;
  localparam int OFFSET_COUNT   = 10;
  localparam int SWEEP_LINES    = 2 * OFFSET_COUNT;

  // Adds the in-range quads of one pixel's footprint, by bank
  function automatic void quad_addresses(input adb_model model, input int u, input int v,
                                         ref int bank_word [BANKS], ref int bank_address [BANKS]);
    int xi;
    int yi;
    int fx;
    int fy;
    int qx;
    int qy;
    model.footprint(u, v, xi, yi, fx, fy);
    for (int dy = 0; dy < 2; dy++)
      for (int dx = 0; dx < 2; dx++)
        if (sample_in_range(xi + dx, yi + dy)) begin
          qx = (xi + dx) >>> 1;
          qy = (yi + dy) >>> 1;
          bank_word[quad_bank(qx, qy)]    = quad_bank_word(qx, qy);
          bank_address[quad_bank(qx, qy)] = QUADS * qy + qx;
        end
  endfunction

  // Words of a pair granted in its first arbitration cycle, and the odd
  // pixel's words that a bank conflict defers to the second
  function automatic void pair_words(input adb_model model, input int pair, input int line,
                                     output int first [$], output int deferred [$]);
    int even_word [BANKS];
    int even_address [BANKS];
    int odd_word [BANKS];
    int odd_address [BANKS];
    foreach (even_word[bank]) begin
      even_word[bank]    = -1;
      odd_word[bank]     = -1;
      even_address[bank] = -1;
      odd_address[bank]  = -1;
    end
    quad_addresses(model, 2 * pair, line, even_word, even_address);
    quad_addresses(model, 2 * pair + 1, line, odd_word, odd_address);
    first.delete();
    deferred.delete();
    foreach (even_word[bank]) begin
      if (even_word[bank] >= 0)
        first.push_back(even_address[bank]);
      if (odd_word[bank] >= 0 && even_word[bank] < 0)
        first.push_back(odd_address[bank]);
      else if (odd_word[bank] >= 0 && odd_word[bank] != even_word[bank])
        deferred.push_back(odd_address[bank]);
    end
  endfunction

  function automatic bit listed(input int address, input int addresses [$]);
    foreach (addresses[n])
      if (addresses[n] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  // The stress mapping gives every pixel of a line its own rows of quads, so
  // a written word is fetched by one pair of the line, and a step of
  // HOST_STALLS belongs to a write that met the pair it was aimed at.
  task automatic run_held_writes();
    frame_plan   band;
    read_request line_read [BAND_LINES];
    int          line_offset [BAND_LINES];
    int          line_kind [BAND_LINES];
    int          line_writes [BAND_LINES];
    int          line_hits [BAND_LINES];
    int          best_offset [2];
    int          sweep_writes [2][OFFSET_COUNT];
    int          sweep_hits [2][OFFSET_COUNT];
    int          aimed_writes [2][2];
    int          aimed_hits [2][2];
    int          bands_before;
    int          writes;
    int          double_writes;
    int          one_edge;
    bit          aimed;
    longint      previous;
    word_t       host_stalls;
    word_t       stalls;
    int          low;
    int          high;
    string       kind_name [2] = '{"first-cycle", "deferred"};
    string       regime_name [2] = '{"pulsed", "random"};

    // A core reset ends the frame and keeps the distribution
    #(0.31 * core_period);
    core_rst_n = 1'b0;
    wait_fabric(5);
    abandon_frame();
    reset_expected_registers();
    core_rst_n = 1'b1;
    wait_in_ready(200);
    written_address.delete();
    written_cycle.delete();
    configure(H_STRESS, BUILD_BOXES);
    band = make_plan(BAND_LINES, "held and deferred");
    band.old_or_new = 1'b1;

    // The credit count is not seen at the ports, so the first lines sweep the
    // distance from the output to the aimed pair, and the later lines keep
    // the distance that cost the most fetch cycles.
    foreach (line_offset[v]) begin
      line_kind[v]   = v % 2;
      line_offset[v] = OFFSET_FIRST + (v / 2) % OFFSET_COUNT;
      line_writes[v] = 0;
      line_hits[v]   = 0;
      line_read[v]   = null;
      held_regime[v] = v >= SWEEP_LINES && v % 3 == 2 ? REGIME_RANDOM : REGIME_PULSES;
    end
    foreach (sweep_writes[k, s]) begin
      sweep_writes[k][s] = 0;
      sweep_hits[k][s]   = 0;
    end
    foreach (aimed_writes[k, r]) begin
      aimed_writes[k][r] = 0;
      aimed_hits[k][r]   = 0;
    end
    best_offset     = '{-1, -1};
    writes          = 0;
    double_writes   = 0;
    one_edge        = 0;
    aimed           = 1'b0;
    bands_before    = bands_seen;
    pixel_mode      = PIXEL_HELD;
    stop_after_band = 1'b1;
    start_frame(band);

    while (bands_seen == bands_before && errors == 0) begin
      int v;
      settle_writes(band.model);
      v = line_index;
      if (in_frame && v < BAND_LINES && pair_index <= HELD_LAST_PAIR
          && ingress_queue.size() == 0) begin
        int     target;
        int     first [$];
        int     deferred [$];
        int     choices [$];
        int     address;
        int     count;
        longint transfers;
        target = pair_index + line_offset[v];
        if (target < PAIRS_PER_LINE)
          pair_words(band.model, target, v, first, deferred);
        foreach (first[n])
          if (line_kind[v] == WRITE_FIRST && !band.model.changed[first[n]])
            choices.push_back(first[n]);
        foreach (deferred[n])
          if (line_kind[v] == WRITE_DEFERRED && !band.model.changed[deferred[n]])
            choices.push_back(deferred[n]);
        if (choices.size() > 0) begin
          address = choices[rng.range(0, choices.size() - 1)];
          count   = 1;

          // Two quads of the pair side by side go in one packet
          if (address % QUADS != QUADS - 1 && !band.model.changed[address + 1]
              && (listed(address + 1, first) || listed(address + 1, deferred))
              && rng.percent(70))
            count = 2;
          transfers = ingress_transfers;
          write_fetched(band.model, address, count);
          line_writes[v] += count;
          writes         += count;
          while (ingress_transfers - transfers < count + 1 && errors == 0)
            @(posedge fabric_clk);

          // Data words that cross one core clock edge apart can reach the
          // host port in consecutive core cycles
          if (count == 2) begin
            double_writes++;
            if (transfer_core_cycle - previous_transfer_core_cycle == 1)
              one_edge++;
          end
        end
      end else if (in_frame && v < BAND_LINES && pair_index > HELD_LAST_PAIR + 16
                   && line_read[v] == null) begin
        line_read[v] = read_registers(REG_HOST_STALLS, 1);
      end

      if (!aimed && line_read[SWEEP_LINES - 1] != null && line_read[SWEEP_LINES - 1].done) begin
        int most [2];
        aimed    = 1'b1;
        most     = '{0, 0};
        previous = 0;
        for (int s = 0; s < SWEEP_LINES; s++) begin
          if (line_read[s] == null || line_read[s].received.size() == 0)
            continue;
          if (line_read[s].received[0] - previous > most[line_kind[s]]) begin
            most[line_kind[s]]        = int'(line_read[s].received[0] - previous);
            best_offset[line_kind[s]] = line_offset[s];
          end
          previous = line_read[s].received[0];
        end
        for (int later = line_index + 1; later < BAND_LINES; later++)
          if (best_offset[line_kind[later]] >= 0)
            line_offset[later] = best_offset[line_kind[later]];
        $display("[%0t] aiming %0d pairs ahead of the output for first-cycle words, %0d for deferred",
                 $realtime, best_offset[WRITE_FIRST], best_offset[WRITE_DEFERRED]);
      end
      @(posedge fabric_clk);
    end
    if (errors > 0)
      return;
    wait_core(200);
    wait_reads();
    read_counter(REG_HOST_STALLS, host_stalls);
    read_counter(REG_STALLS, stalls);

    // Fetch cycles lost in each line, by what the writes were aimed at
    previous = 0;
    foreach (line_read[v]) begin
      if (line_read[v] == null || !line_read[v].done || line_read[v].received.size() == 0) begin
        fail($sformatf("no HOST_STALLS reading after line %0d", v));
        continue;
      end
      line_hits[v] = int'(line_read[v].received[0] - previous);
      previous     = line_read[v].received[0];
      if (v < SWEEP_LINES) begin
        sweep_writes[line_kind[v]][line_offset[v] - OFFSET_FIRST] += line_writes[v];
        sweep_hits[line_kind[v]][line_offset[v] - OFFSET_FIRST]   += line_hits[v];
      end else begin
        aimed_writes[line_kind[v]][held_regime[v]] += line_writes[v];
        aimed_hits[line_kind[v]][held_regime[v]]   += line_hits[v];
      end
    end
    for (int s = 0; s < OFFSET_COUNT; s++)
      $display("[%0t] %0d pairs ahead: first-cycle %0d of %0d writes met, deferred %0d of %0d",
               $realtime, OFFSET_FIRST + s, sweep_hits[WRITE_FIRST][s],
               sweep_writes[WRITE_FIRST][s], sweep_hits[WRITE_DEFERRED][s],
               sweep_writes[WRITE_DEFERRED][s]);
    foreach (aimed_writes[k, r])
      $display("[%0t] aimed %s words, %s pix_ready: %0d of %0d writes met the fetch", $realtime,
               kind_name[k], regime_name[r], aimed_hits[k][r], aimed_writes[k][r]);
    $display("[%0t] %0d writes, %0d in two-word packets, %0d of those crossing one core edge apart",
             $realtime, writes, 2 * double_writes, 2 * one_edge);
    $display("[%0t] HOST_STALLS %0d, STALLS %0d", $realtime, host_stalls, stalls);

    if (host_stalls > writes)
      fail($sformatf("HOST_STALLS is %0d for %0d writes", host_stalls, writes));
    if (aimed_hits[WRITE_FIRST][REGIME_PULSES] == 0
        || aimed_hits[WRITE_DEFERRED][REGIME_PULSES] == 0)
      fail("no write met a held or a deferred fetch, so the hazard was not exercised");

    // Granted pairs run ahead of the stopped output by the credit count
    low  = predicted_conflicts(band.model, 0, BAND_PAIRS - 1);
    high = predicted_conflicts(band.model, 0, BAND_PAIRS + 24);
    if (stalls < low || stalls > high)
      fail($sformatf("STALLS is %0d, expected %0d to %0d", stalls, low, high));
    check_read_back("after held writes", no_ranges, no_ranges, pending_set.distribution);
  endtask

  // -------------------------------------------------------------------------
  // Core reset alone, in mid-packet and in mid-read
  // -------------------------------------------------------------------------

  task automatic core_reset_pulse(input real phase, input int hold_cycles);
    frame_plan dark;
    @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b0;
    frame_sync = 1'b1;
    wait_fabric(hold_cycles);
    allow_early_end();
    abandon_frame();
    reset_expected_registers();
    error_known = 1'b0;
    #(0.37 * fabric_period);

    // A frame sync held high across the release is an event in the first
    // cycle after the reset, which starts a frame on the reset values
    dark = make_plan(4, "after core reset");
    plans.push_back(dark);
    core_rst_n = 1'b1;
  endtask

  task automatic check_configuration_reset();
    read_request registers;
    status_expected = '0;
    status_mask     = '0;
    registers = read_registers(REG_ID, 7);
    registers = read_registers(REG_H0, 9);
    registers = read_registers(REG_BOX_BASE, 4 * BUILD_BOXES - 1);
  endtask

  task automatic check_counters_clear();
    word_t value;
    for (int address = REG_DROPPED; address <= REG_HOST_STALLS; address++) begin
      read_counter(address, value);
      if (value != 0)
        fail($sformatf("register %0h is %0d after the core reset", address, value));
    end
  endtask

  task automatic run_core_reset();
    word_t words [DIST_WORDS];
    word_t old_words [DIST_WORDS];
    word_t values [$];
    frame_plan band;
    read_request long_read;
    read_request short_read;
    read_request tail_read;
    longint release_cycle;
    int cut_first [$];
    int cut_count [$];
    random_distribution(words);
    load_distribution(words);
    configure(H_NOMINAL, BUILD_BOXES);
    band = make_plan(BAND_LINES, "before core reset");
    start_frame(band);
    wait_lines(1, 3, 20000);
    old_words = pending_set.distribution;

    // Reset after 20 of 64 payload words, during a frame
    for (int n = 0; n < 64; n++)
      values.push_back(rng.word());
    write_distribution(1000, values);
    cut_first.push_back(1000);
    cut_count.push_back(64);
    while (ingress_queue.size() > 44)
      @(posedge fabric_clk);
    sof_offered = 1'b0;
    core_reset_pulse(2.9, 8);
    release_cycle = core_cycle;
    check_configuration_reset();
    check_frame_start(release_cycle);
    frame_sync <= 1'b0;
    wait_reads();
    check_counters_clear();
    wait_lines(1, 4, 20000);

    // Reset in mid-read, with more reads queued behind it
    response_mode = READY_TOGGLE;
    void'(read_registers(REG_ID, 0));
    long_read  = read_distribution(0, 256);
    short_read = read_registers(REG_ID, 1);
    tail_read  = read_distribution(512, 8);
    while (long_read.received.size() < 50)
      @(posedge fabric_clk);
    sof_offered = 1'b0;
    core_reset_pulse(7.3, 6);
    release_cycle = core_cycle;

    // Offered before in_ready rises, so taken in its first cycle
    check_configuration_reset();
    response_mode = READY_HIGH;
    check_frame_start(release_cycle);
    frame_sync <= 1'b0;
    wait_reads();
    if (!long_read.ended_early || !short_read.ended_early || !tail_read.ended_early)
      fail("a read accepted before the core reset was not ended by a zero word with rsp_last");
    if (!offered_at_rise)
      fail("the first packet after the core reset was not offered as in_ready rose");
    $display("[%0t] cut read ended after %0d words, reads behind it: %0d and %0d words", $realtime,
             long_read.received.size(), short_read.received.size(), tail_read.received.size());
    check_counters_clear();
    check_read_back("core reset", cut_first, cut_count, old_words);

    // A core reset with nothing in flight leaves STATUS at its reset value
    expect_status(status_bits(0, 1, 0), FLAG_BITS);
    #(0.29 * core_period);
    core_rst_n = 1'b0;
    wait_fabric(5);
    abandon_frame();
    reset_expected_registers();
    core_rst_n = 1'b1;
    wait_fabric(200);
    expect_status('0, FLAG_BITS);
  endtask

  // -------------------------------------------------------------------------
  // Core reset at varied phases of a write burst
  // -------------------------------------------------------------------------

  task automatic run_reset_phases();
    word_t words [DIST_WORDS];
    word_t old_words [DIST_WORDS];
    int cut_first [$];
    int cut_count [$];
    real phases [8] = '{0.05, 1.0, 3.1, 6.2, 6.3, 9.25, 11.0, 12.45};
    random_distribution(words);
    load_distribution(words);
    wait_ingress_empty();
    old_words = pending_set.distribution;
    foreach (phases[i]) begin
      word_t first_packet [$];
      word_t second_packet [$];
      int address;
      longint stop_after;
      address = 512 * i + rng.range(0, 300);
      first_packet.delete();
      second_packet.delete();
      for (int n = 0; n < 64; n++) begin
        first_packet.push_back(rng.word());
        second_packet.push_back(rng.word());
      end
      write_distribution(address, first_packet);
      write_distribution(address + 64, second_packet);
      cut_first.push_back(address);
      cut_count.push_back(64);
      cut_first.push_back(address + 64);
      cut_count.push_back(64);
      stop_after = ingress_transfers + rng.range(10, 120);
      while (ingress_transfers < stop_after)
        @(posedge fabric_clk);
      @(posedge core_clk);
      #(phases[i] * core_period / 12.5);
      core_rst_n = 1'b0;
      wait_fabric(4 + rng.range(0, 3));
      #(rng.range(1, 97) * 0.13);
      reset_expected_registers();
      error_known = 1'b0;
      core_rst_n  = 1'b1;
      wait_ingress_empty();
      wait_in_ready(200);
    end
    check_read_back("reset during writes", cut_first, cut_count, old_words);
  endtask

  // -------------------------------------------------------------------------
  // Commit and frame syncs during a frame
  // -------------------------------------------------------------------------

  task automatic run_commit();
    word_t words [DIST_WORDS];
    frame_plan first;
    frame_plan second;
    read_request next_set;
    word_t value;
    longint event_cycle;
    longint blocked_before;
    coefficients_t shifted;
    random_distribution(words);
    load_distribution(words);
    configure(H_NOMINAL, BUILD_BOXES);
    first = make_plan(FRAME_HEIGHT, "set A");
    start_frame(first);
    wait_lines(1, 20, 20000);

    // Set B goes in and waits for the end of the frame
    shifted = H_NOMINAL;
    shifted[2] = 5 * 1048576;
    shifted[5] = 3 * 1048576;
    set_homography(shifted);
    random_boxes(BUILD_BOXES);
    write_configuration();
    commit(no_words);
    second = make_plan(16, "set B");
    plans.push_back(second);
    expect_status(status_bits(1, 1, 0), FLAG_BITS);

    // One sync is held and every later one dropped
    frame_sync_event(event_cycle);
    expect_status(status_bits(1, 1, 1), FLAG_BITS);
    for (int n = 0; n < 140000; n++) begin
      @(posedge core_clk);
      frame_sync <= n % 2 == 0;
    end
    frame_sync <= 1'b0;
    read_counter(REG_DROPPED, value);
    if (value != 32'hFFFF)
      fail($sformatf("DROPPED is %0d after 70,000 dropped syncs, expected 65535", value));

    // Set C waits at its header until set B is active
    blocked_before = ingress_blocked;
    set_homography(H_FULL_STEERING);
    random_boxes(3);
    write_configuration();
    next_set = read_registers(REG_H0, 9);

    // The last pair of the frame waits at pix_ready, and the frame ends
    // only when it moves
    wait_lines(1, FRAME_HEIGHT - 2, FRAME_PAIRS);
    pixel_mode     = PIXEL_RANDOM;
    pixel_percent  = 60;
    frame_end_hold = 40;
    wait_frames(1, FRAME_PAIRS + 20000);
    pixel_mode = PIXEL_HIGH;
    wait_reads();
    if (next_set.done_cycle < frame_last_cycle)
      fail("a register write during the pending commit went ahead before the frame ended");
    if (ingress_blocked - blocked_before < 1000)
      fail($sformatf("in_ready held the waiting set for only %0d cycles",
                     ingress_blocked - blocked_before));
    $display("[%0t] set C waited %0d fabric cycles at in_ready", $realtime,
             ingress_blocked - blocked_before);
    check_frame_start(frame_last_cycle);
    wait_lines(2, 16, 20000);
    expect_status(status_bits(0, 1, 0), FLAG_BITS);
    read_counter(REG_FRAMES, value);
    if (value != 1)
      fail($sformatf("FRAMES is %0d after one frame", value));
    read_counter(REG_DROPPED, value);
    if (value != 32'hFFFF)
      fail($sformatf("DROPPED is %0d, expected to stay at 65535", value));
    run_commit_order();
  endtask

  // -------------------------------------------------------------------------
  // Commits against a pending commit and against frame starts
  // -------------------------------------------------------------------------

  localparam int COMMIT_OFFSETS = 10;

  // Ends the frame and every packet in flight, and keeps the distribution
  task automatic clear_core();
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    wait_fabric(5);
    allow_early_end();
    abandon_frame();
    reset_expected_registers();
    error_known = 1'b0;
    core_rst_n  = 1'b1;
    wait_in_ready(200);
  endtask

  task automatic run_commit_order();
    frame_plan   running;
    read_request behind;
    int          outcome [COMMIT_OFFSETS];
    int          new_set;
    int          old_set;

    // A second COMMIT waits at its header while the first is pending, and
    // the read behind it waits too until a core reset ends it early
    clear_core();
    running = make_plan(2, "reset set");
    start_frame(running);
    set_homography(H_NOMINAL);
    random_boxes(BUILD_BOXES);
    write_configuration();
    commit(no_words);
    expect_status(status_bits(1, 1, 0), FLAG_BITS);
    commit(no_words);
    behind = read_registers(REG_ID, 1);
    wait_ingress_empty();
    wait_core(3000);
    if (behind.received.size() > 0)
      fail("a read behind a second COMMIT was answered while the first commit was pending");
    clear_core();
    wait_reads();
    if (!behind.ended_early)
      fail("the read behind the waiting COMMIT was not ended early by the core reset");

    // The COMMIT reaches the core some cycles after its fabric transfer. A
    // frame sync event moved over that time meets its decode in one of the
    // trials. Each frame runs on one set, the new one exactly when no commit
    // is left pending.
    new_set = 0;
    old_set = 0;
    for (int k = 2; k < COMMIT_OFFSETS + 2; k++) begin
      frame_plan   trial;
      read_request status;
      longint      transfers;
      longint      event_cycle;
      int          number;
      bit          pending;
      clear_core();
      trial = make_plan(2, $sformatf("frame sync %0d core edges after the COMMIT", k));
      set_homography(H_NOMINAL);
      random_boxes(BUILD_BOXES);
      write_configuration();
      trial.other = snapshot();
      wait_ingress_empty();
      wait_fabric(20);
      plans.push_back(trial);
      sof_offered = 1'b0;
      number      = frame_number + 1;
      transfers   = ingress_transfers;
      commit(no_words);
      while (ingress_transfers == transfers)
        @(posedge core_clk);
      repeat (k - 2)
        @(posedge core_clk);
      frame_sync <= 1'b1;
      @(posedge core_clk);
      event_cycle = core_cycle;
      frame_sync <= 1'b0;
      check_frame_start(event_cycle);
      wait_lines(number, 2, 20000);

      status_expected = '0;
      status_mask     = '0;
      status = read_registers(REG_STATUS, 1);
      wait_reads();
      pending = status.received.size() > 0 && status.received[0][STATUS_COMMIT_PENDING];
      outcome[k - 2] = trial.fits_other;
      if (trial.fits_model && trial.fits_other)
        fail("the old and the new set give the same checked lines");
      else if (trial.fits_model != trial.fits_other && trial.fits_other == pending)
        fail($sformatf("%s: the frame ran on the %s set with COMMIT_PENDING %b", trial.name,
                       trial.fits_other ? "new" : "old", pending));
      new_set += trial.fits_other;
      old_set += trial.fits_model;
    end
    foreach (outcome[n])
      $display("[%0t] frame sync %0d core edges after the COMMIT transfer: frame on the %s set",
               $realtime, n + 2, outcome[n] ? "new" : "old");
    if (new_set == 0 || old_set == 0)
      fail($sformatf("%0d frames on the new set and %0d on the old, so no trial met the commit",
                     new_set, old_set));
  endtask

  // -------------------------------------------------------------------------
  // Read back with rsp_ready held low and toggled
  // -------------------------------------------------------------------------

  task automatic run_read_back();
    word_t words [DIST_WORDS];
    word_t values [$];
    read_request whole [2];
    read_request region;
    longint taken_before;
    random_distribution(words);
    load_distribution(words);
    wait_ingress_empty();
    response_mode = READY_LOW;
    whole[0] = read_distribution(0, DIST_WORDS / 2);
    whole[1] = read_distribution(DIST_WORDS / 2, DIST_WORDS / 2);
    void'(read_registers(REG_ID, 1));
    for (int n = 0; n < 40; n++)
      values.push_back(rng.word());
    write_distribution(100, values);
    region = read_distribution(96, 48);

    wait_fabric(1500);
    taken_before = ingress_transfers;
    wait_fabric(1500);
    if (ingress_transfers != taken_before || in_ready !== 1'b0)
      fail("packets still taken with rsp_ready held low");
    if (response_words != 0)
      fail("response words moved with rsp_ready low");
    $display("[%0t] intake stopped after %0d ingress words", $realtime, ingress_transfers);

    response_mode = READY_TOGGLE;
    wait_fabric(3000);
    response_mode    = READY_RANDOM;
    response_percent = 20;
    wait_fabric(3000);
    response_mode = READY_HIGH;
    wait_reads(20000);
    if (!whole[1].done || !region.done)
      fail("the read back did not finish");
  endtask

  // -------------------------------------------------------------------------
  // Packet and address errors
  // -------------------------------------------------------------------------

  task automatic run_errors();
    word_t values [$];
    word_t extra [$];
    word_t words [DIST_WORDS];
    read_request request;
    int unknown_ops [4] = '{0, 6, 7, 15};
    random_distribution(words);
    load_distribution(words);
    wait_ingress_empty();

    // Reset values and identification
    expect_status('0, FLAG_BITS);
    request = read_registers(REG_ID, 7);
    request = read_registers(REG_H0 - 1, 11);
    request = read_registers(REG_BOX_BASE, 4 * BUILD_BOXES + 4);
    expect_status('0, FLAG_BITS);
    expect_status('0, FLAG_BITS);

    // Read-only and unlisted registers
    values = '{32'h12345678};
    write_registers(REG_ID, values);
    write_registers(REG_STATUS, values);
    expect_status('0, FLAG_BITS);
    write_registers(REG_BOXES, values);
    write_registers('h043, values);
    write_registers(box_register(BUILD_BOXES, 0), values);
    write_registers('hFFF, values);
    request = read_registers(REG_ID, 7);
    expect_status('0, FLAG_BITS);

    // Register addresses do not wrap past 0xFFF either
    values.delete();
    for (int n = 0; n < 24; n++)
      values.push_back(rng.word());
    write_registers('hFFF, values);
    request = read_registers('hFFE, 4);
    request = read_registers(REG_H0, 9);
    expect_status('0, FLAG_BITS);

    // Every implemented bit of every register set and read back
    values.delete();
    for (int n = 0; n < 4 * BUILD_BOXES - 1; n++)
      values.push_back(32'hFFFFFFFF);
    write_registers(REG_BOX_BASE, values);
    request = read_registers(REG_BOX_BASE, 4 * BUILD_BOXES - 1);
    expect_status('0, FLAG_BITS);

    // A write running past the coefficients, and unimplemented bits
    values = '{32'h80000001, 32'h7FFFFFFF, 32'hDEADBEEF};
    write_registers(REG_H0 + 7, values);
    values = '{32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
    write_registers(box_register(BUILD_BOXES - 1, 0), values);
    write_registers(REG_H0, values);
    request = read_registers(REG_H0, 12);
    request = read_registers(box_register(BUILD_BOXES - 1, 0), 8);
    expect_status('0, FLAG_BITS);

    // STATUS read first in a packet that then runs out of range
    request = read_registers(REG_STATUS, 8);
    expect_status('0, FLAG_BITS);
    expect_status('0, FLAG_BITS);

    // Distribution writes and reads past word 4095 do not wrap
    values = '{32'h01020304, 32'h05060708, 32'h090A0B0C, 32'h0D0E0F10};
    write_distribution(DIST_WORDS - 2, values);
    request = read_distribution(DIST_WORDS - 3, 6);
    request = read_distribution(0, 3);
    expect_status('0, FLAG_BITS);
    write_distribution(DIST_WORDS - 1, values);
    request = read_distribution(DIST_WORDS - 1, 3);
    request = read_distribution(0, 4);
    expect_status('0, FLAG_BITS);

    // Unknown operations are discarded with their words
    foreach (unknown_ops[i]) begin
      values = '{header(OP_WRITE_DIST, 2, 10), 32'hAAAAAAAA, 32'h55555555};
      queue_packet(header(unknown_ops[i], 3, 10), values, null);
      error_flag = 1'b1;
      request = read_distribution(8, 4);
      expect_status('0, FLAG_BITS);
    end
    queue_packet(header(9, 0, 0), no_words, null);
    error_flag = 1'b1;
    request = read_registers(REG_ID, 1);
    expect_status('0, FLAG_BITS);

    // Count against in_last, both ways
    values = '{32'h11111111, 32'h22222222, 32'h33333333, 32'h44444444, 32'h55555555};
    write_distribution(200, values, 8);
    request = read_distribution(198, 12);
    expect_status('0, FLAG_BITS);
    write_distribution(300, values, 2);
    request = read_distribution(298, 8);
    expect_status('0, FLAG_BITS);
    values = '{32'h00000100, 32'h00000200, 32'h00000300, 32'h00000400};
    write_registers(REG_H0 + 2, values, 2);
    write_registers(REG_H0 + 4, values, 7);
    request = read_registers(REG_H0, 9);
    expect_status('0, FLAG_BITS);
    extra = '{32'hCAFEF00D, 32'h0BADC0DE};
    request = read_registers_packet(REG_ID, 1, extra);
    expect_status('0, FLAG_BITS);
    commit(extra);
    expect_status('0, FLAG_BITS);

    // Zero counts
    request = read_registers(REG_ID, 0);
    expect_status('0, FLAG_BITS);
    values.delete();
    write_distribution(400, values, 0);
    write_registers(REG_H0, values, 0);
    expect_status('0, FLAG_BITS);
    request = read_distribution(0, 0);
    request = read_distribution(400, 2);
    expect_status('0, FLAG_BITS);
    values = '{32'h77777777, 32'h88888888};
    write_distribution(400, values, 0);
    expect_status('0, FLAG_BITS);
    write_registers(REG_H0, values, 0);
    expect_status('0, FLAG_BITS);
    queue_packet(header(OP_READ_DIST, 0, 400), values, null);
    error_flag = 1'b1;
    request = read_distribution(398, 4);
    expect_status('0, FLAG_BITS);

    // Reserved header bits are ignored
    queue_packet(header(OP_READ_REG, 1, REG_ID) | 32'h0000F000, no_words,
                 read_registers_expectation(REG_ID));
    expect_status('0, FLAG_BITS);

    // Everything else is intact
    response_mode = READY_RANDOM;
    wait_reads();
    request = read_registers(REG_ID, 7);
    request = read_registers(REG_H0, 9);
    request = read_registers(REG_BOX_BASE, 4 * BUILD_BOXES - 1);
    wait_reads();
    check_read_back("after errors", no_ranges, no_ranges, pending_set.distribution);
  endtask

  // A read request for one register, for a header built by hand
  function automatic read_request read_registers_expectation(input int address);
    read_request request;
    request = new(address, 1, 1'b0);
    request.expected.push_back(register_value(address));
    request.mask.push_back(32'hFFFFFFFF);
    return request;
  endfunction

  // -------------------------------------------------------------------------
  // Fabric reset alone during a frame
  // -------------------------------------------------------------------------

  task automatic run_fabric_reset();
    word_t words [DIST_WORDS];
    word_t old_words [DIST_WORDS];
    word_t values [$];
    frame_plan band;
    read_request long_read;
    read_request first_after;
    int cut_first [$];
    int cut_count [$];
    longint transfers_before;
    random_distribution(words);
    load_distribution(words);
    configure(H_NOMINAL, BUILD_BOXES);
    expect_status('0, 0);
    band = make_plan(BAND_LINES, "through fabric reset");
    start_frame(band);
    wait_lines(1, 10, 20000);
    old_words = pending_set.distribution;

    // A read in progress and a write half received
    response_mode    = READY_RANDOM;
    response_percent = 60;
    long_read = read_distribution(0, 1024);
    for (int n = 0; n < 64; n++)
      values.push_back(rng.word());
    write_distribution(3000, values);
    cut_first.push_back(3000);
    cut_count.push_back(64);
    ingress_gap_percent = 30;
    transfers_before = ingress_transfers;
    while (ingress_transfers - transfers_before < 30)
      @(posedge fabric_clk);
    #(0.41 * fabric_period);
    fabric_rst_n = 1'b0;
    wait_fabric(6);
    flush_host();
    ingress_gap_percent = 0;
    error_known = 1'b0;

    // Registers keep their values, and CORE_RESET stays clear
    first_after = read_registers(REG_ID, 7);
    void'(read_registers(REG_H0, 9));
    void'(read_registers(REG_BOX_BASE, 4 * BUILD_BOXES - 1));
    #(0.29 * fabric_period);
    fabric_rst_n = 1'b1;
    wait_reads();
    if (!offered_at_rise)
      fail("the first packet after the fabric reset was not offered as in_ready rose");
    if (!first_after.done)
      fail("the first packet after the fabric reset was not answered");
    response_mode = READY_HIGH;
    wait_bands(1, 3 * BAND_PAIRS);
    check_band_cycles(band.model, 64);
    check_read_back("fabric reset", cut_first, cut_count, old_words);

    // A fabric reset with nothing in flight leaves no word behind it
    expect_status(status_bits(0, 1, 0), FLAG_BITS);
    #(0.37 * fabric_period);
    fabric_rst_n = 1'b0;
    wait_fabric(5);
    fabric_rst_n = 1'b1;
    wait_fabric(200);
    expect_status(status_bits(0, 1, 0), FLAG_BITS);

    // Both resets over a read in progress: no early end comes out
    long_read = read_distribution(0, 1024);
    while (long_read.received.size() < 40)
      @(posedge fabric_clk);
    #(0.23 * fabric_period);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    wait_fabric(6);
    flush_host();
    abandon_frame();
    reset_expected_registers();
    error_known = 1'b0;
    #(0.31 * fabric_period);
    core_rst_n = 1'b1;
    #(0.17 * fabric_period);
    fabric_rst_n = 1'b1;
    wait_in_ready(200);
    check_configuration_reset();
    wait_reads();
    wait_fabric(200);
    check_read_back("both resets", no_ranges, no_ranges, pending_set.distribution);
  endtask

  // -------------------------------------------------------------------------
  // Frame syncs, pix_ready back-pressure and flags
  // -------------------------------------------------------------------------

  // Near the nominal mapping, with a small normalization so that the corner
  // division leaves remainders in every bit
  function automatic coefficients_t random_homography();
    coefficients_t h;
    int scale;
    scale = rng.range(2000, 6000);
    h[0] = scale * rng.range(90, 130) / 1000;
    h[1] = scale * rng.range(-30, 30) / 1000;
    h[2] = scale * rng.range(-20, 20);
    h[3] = scale * rng.range(-30, 30) / 1000;
    h[4] = scale * rng.range(180, 250) / 1000;
    h[5] = scale * rng.range(-20, 20);
    h[6] = rng.range(-1, 1);
    h[7] = rng.range(-1, 1);
    h[8] = scale;
    return h;
  endfunction

  task automatic run_frames();
    word_t words [DIST_WORDS];
    frame_plan band;
    word_t value;
    coefficients_t h;
    random_distribution(words);
    load_distribution(words);
    h = random_homography();
    configure(h, BUILD_BOXES);
    expect_status('0, FLAG_BITS);
    band = make_plan(BAND_LINES + 2, "back-pressure");

    // frame_sync stays high, which is one event only
    plans.push_back(band);
    sof_offered = 1'b0;
    @(posedge core_clk);
    frame_sync <= 1'b1;
    check_frame_start(core_cycle + 1);
    expect_status(status_bits(0, 1, 0), FLAG_BITS);
    pixel_mode    = PIXEL_RANDOM;
    pixel_percent = 70;
    wait_lines(1, 12, 20000);
    pixel_mode = PIXEL_LOW;
    wait_core(3000);
    pixel_mode    = PIXEL_RANDOM;
    pixel_percent = 15;
    wait_lines(1, 20, 80000);
    pixel_mode    = PIXEL_RANDOM;
    pixel_percent = 90;
    wait_lines(1, BAND_LINES + 2, 4 * BAND_PAIRS);
    frame_sync <= 1'b0;
    pixel_mode = PIXEL_HIGH;
    expect_status(status_bits(0, 1, 0), FLAG_BITS);
    read_counter(REG_DROPPED, value);
    if (value != 0)
      fail($sformatf("DROPPED is %0d with frame_sync held high", value));
  endtask

  // -------------------------------------------------------------------------
  // Test mode with functional clocks
  // -------------------------------------------------------------------------

  // In test mode both SRAM chip selects are held inactive, so a distribution
  // write is lost, and each reset reaches its logic without synchronizers.
  task automatic run_test_mode();
    word_t words [DIST_WORDS];
    word_t values [$];
    read_request request;
    random_distribution(words);
    load_distribution(words);
    wait_reads();

    @(posedge core_clk);
    test_mode = 1'b1;
    wait_core(8);
    request = read_registers(REG_ID, 7);
    for (int n = 0; n < 8; n++)
      values.push_back(rng.word());
    queue_packet(header(OP_WRITE_DIST, 8, 500), values, null);
    request = read_distribution(500, 8);
    foreach (request.mask[n])
      request.mask[n] = '0;
    wait_reads();

    // Fabric reset alone, then core reset alone, both in test mode
    #(0.41 * fabric_period);
    fabric_rst_n = 1'b0;
    wait_fabric(6);
    error_known = 1'b0;
    #(0.29 * fabric_period);
    fabric_rst_n = 1'b1;
    wait_in_ready(200);
    request = read_registers(REG_ID, 7);
    wait_reads();
    #(0.13 * core_period);
    core_rst_n = 1'b0;
    wait_fabric(6);
    reset_expected_registers();
    error_known = 1'b0;
    core_rst_n  = 1'b1;
    wait_in_ready(200);

    @(posedge core_clk);
    test_mode = 1'b0;
    wait_core(8);
    request = read_registers(REG_ID, 7);
    request = read_distribution(496, 16);
    wait_reads();
  endtask

  // -------------------------------------------------------------------------
  // Fabric reset in test mode with stopped clocks (interface section 6.4)
  // -------------------------------------------------------------------------

  // In test mode the fabric reset reaches the fabric flops directly, so it
  // takes effect with fabric_clk stopped, with core_clk running (case A) or
  // stopped as well (case B). With no further reset, in_ready must then rise
  // within the bound of the second table of section 6, counted from the last
  // of fabric_rst_n high, test_mode low and both clocks running. A packet
  // offered as it rises must be taken and executed, and nothing accepted
  // before the reset may be executed, replayed or answered after it. The
  // cases vary the phases of the reset and of the clock restarts, and let
  // test_mode fall before or after the clocks restart.

  // When fabric_rst_n rises: while the clocks are stopped, after they run
  // again with test_mode still high, last of all after test_mode fell, or
  // while the clocks are stopped after test_mode fell
  localparam int RELEASE_STOPPED  = 0;
  localparam int RELEASE_RUNNING  = 1;
  localparam int RELEASE_LAST     = 2;
  localparam int RELEASE_TEST_LOW = 3;

  // Words moved through each FIFO since it was last emptied, modulo 32,
  // before case B stops the clocks. The pointers are 5-bit Gray counters, so
  // a side that missed the reset stands far from a reset one.
  localparam int CASE_B_INGRESS_WORDS  = 22;
  localparam int CASE_B_RESPONSE_WORDS = 19;

  longint  transfers_at_reset;
  longint  responses_at_reset;
  int      stopped_case_number;
  realtime ready_rise_time;

  initial ready_rise_time = 0.0;

  always @(posedge in_ready)
    ready_rise_time = $realtime;

  function automatic int modulo_32(input longint value);
    return int'(((value % 32) + 32) % 32);
  endfunction

  // Bench state after a fabric reset that no fabric edge sees: the host drops
  // what it had not sent, nothing waits at either port, the FIFOs count from
  // zero, and every response word from now on must answer a read issued
  // after the reset.
  function automatic void forget_before_stopped_reset();
    flush_host();
    in_ready_before    = 1'b0;
    response_waiting   = 1'b0;
    response_mode      = READY_HIGH;
    transfers_at_reset = ingress_transfers;
    responses_at_reset = response_words;
    stale_words        = 0;
    stale_watch        = 1'b1;
  endfunction

  // Clears the stop flags, the second one gap later, and returns at the first
  // rising edge of the clock that runs last
  task automatic restart_clocks(input bit core_too, input bit core_first, input real gap);
    fork
      begin
        if (core_too && core_first)
          #(gap);
        fabric_clock_stopped = 1'b0;
        @(posedge fabric_clk);
      end
      begin
        if (core_too) begin
          if (!core_first)
            #(gap);
          core_clock_stopped = 1'b0;
          @(posedge core_clk);
        end
      end
    join
  endtask

  // Called at the last of the three events. The edges are counted after it.
  task automatic check_ready_bound(input string what, output bit risen);
    realtime start;
    realtime step_time [16];
    longint  fabric_start;
    longint  core_start;
    int      step;
    start        = $realtime;
    fabric_start = fabric_cycle;
    core_start   = core_cycle;
    for (int n = 0; n < 16; n++) begin
      if (n / 4 % 2 == 0)
        @(posedge core_clk);
      else
        @(posedge fabric_clk);
      step_time[n] = $realtime;
    end
    #0.01;
    risen = in_ready === 1'b1;
    if (!risen) begin
      fail($sformatf("%s: in_ready still low %0d fabric and %0d core edges after %s (bound: %s)",
                     what, fabric_cycle - fabric_start, core_cycle - core_start,
                     "the last of fabric_rst_n high, test_mode low and both clocks running",
                     "4 core, 4 fabric, 4 core and 4 fabric edges"));
    end else if (ready_rise_time < start) begin
      $display("[%0t] %s: in_ready already high at the last event", $realtime, what);
    end else begin
      step = 0;
      while (step < 15 && step_time[step] < ready_rise_time)
        step++;
      $display("[%0t] %s: in_ready rose %0.1f ns after the last event, by edge %0d of the 16 %s",
               $realtime, what, ready_rise_time - start, step + 1, "of the bound");
    end
  endtask

  // A value read back after the reset: the expected one, or one that only a
  // word accepted before the reset writes
  function automatic void check_after_reset(input string what, input string target,
                                            input word_t observed, input word_t expected,
                                            input word_t stale, inout string stale_list);
    if (observed === expected)
      return;
    if (observed === stale)
      stale_list = {stale_list, $sformatf(" %s=%h", target, observed)};
    else
      fail($sformatf("%s: %s reads %h after the reset, expected %h", what, target, observed,
                     expected));
  endfunction

  // One fabric reset in test mode with fabric_clk stopped, and core_clk too
  // in case B. fall_phase places the fall of fabric_rst_n after a core edge,
  // or after both clocks stopped. pulse_ns is its width while the clocks are
  // stopped, and stopped_ns the time from then to the first restart. In case
  // B the second clock restarts gap ns after the first. test_mode falls
  // test_low_ns after the restart (or after fabric_rst_n rises with
  // RELEASE_RUNNING), before the restart with test_low_first, or in the
  // middle of the pulse with RELEASE_TEST_LOW. With mid_packet, case B stops
  // the clocks with the core inside a write packet whose remaining words
  // never come, which the reset must cut.
  task automatic stopped_reset_case(input string name, input bit core_stops,
                                    input real fall_phase, input real pulse_ns,
                                    input int release_mode, input bit test_low_first,
                                    input bit core_first, input real gap,
                                    input real stopped_ns, input real test_low_ns,
                                    input bit mid_packet);
    word_t       values [$];
    word_t       kept_h5;
    word_t       kept_h6;
    word_t       kept_word;
    word_t       stale_h5;
    word_t       stale_h6;
    word_t       stale_word;
    word_t       first_h7;
    word_t       cut_h8;
    ingress_word_t cut_word;
    int          address;
    int          padding;
    int          fillers;
    longint      moved;
    longint      answered;
    bit          risen;
    int          waited;
    string       stale_list;
    read_request registers;
    read_request words;

    stopped_case_number++;
    address    = core_stops ? 900 : 901;
    stale_h5   = 32'h5A1E_0500 + stopped_case_number;
    stale_h6   = 32'h5A1E_0600 + stopped_case_number;
    stale_word = 32'h5A1E_D000 + stopped_case_number;
    first_h7   = 32'hF1E5_0700 + stopped_case_number;
    cut_h8     = 32'hC07_0800 + stopped_case_number;
    kept_h5    = rng.word() ^ 32'h0000_8000;
    kept_h6    = rng.word() ^ 32'h0000_4000;
    kept_word  = rng.word() ^ 32'h0000_2000;
    $display("[%0t] %s: fabric reset in test mode with fabric_clk%s stopped", $realtime, name,
             core_stops ? " and core_clk" : "");

    if (!core_stops) begin
      // Case A: a read stalls at the full response FIFO, with packets behind
      // it in the ingress FIFO. The reset must drop them unexecuted.
      values.delete();
      values.push_back(kept_h5);
      values.push_back(kept_h6);
      write_registers(REG_H0 + 5, values);
      values.delete();
      values.push_back(kept_word);
      write_distribution(address, values);
      expect_status('0, FLAG_BITS);
      response_mode = READY_LOW;
      wait_fabric(3);
      void'(read_registers(REG_H0, 9));
      void'(read_distribution(1024, 32));
      values.delete();
      values.push_back(stale_h5);
      queue_packet(header(OP_WRITE_REG, 1, REG_H0 + 5), values, null);
      values.delete();
      values.push_back(stale_word);
      queue_packet(header(OP_WRITE_DIST, 1, address), values, null);
      queue_packet(header(OP_READ_REG, 1, REG_H0 + 5), no_words, null);
      values.delete();
      values.push_back(stale_h6);
      queue_packet(header(OP_WRITE_REG, 1, REG_H0 + 6), values, null);
      wait_ingress_empty();
      wait_fabric(16);
    end else begin
      // Case B: everything executed and answered, with the pointers of both
      // FIFOs far from zero. The last 16 ingress words, the whole of the
      // ingress FIFO's storage, write values that later ones of them
      // overwrite, and read, so that a core that missed the reset replays
      // visible writes and reads from them.
      expect_status('0, FLAG_BITS);
      moved    = ingress_transfers - transfers_at_reset;
      answered = response_words - responses_at_reset;
      padding  = modulo_32(CASE_B_RESPONSE_WORDS - 5 - answered);
      if (padding > 0)
        void'(read_distribution(1024, padding));
      fillers = modulo_32(CASE_B_INGRESS_WORDS - 16 - moved - (padding > 0) - 2 * mid_packet);
      for (int n = 0; n < fillers; n++)
        write_registers(REG_H0, no_words);
      values.delete();
      values.push_back(stale_h5);
      write_registers(REG_H0 + 5, values);
      values.delete();
      values.push_back(stale_word);
      write_distribution(address, values);
      void'(read_registers(REG_H0 + 5, 1));
      values.delete();
      values.push_back(stale_h6);
      write_registers(REG_H0 + 6, values);
      void'(read_distribution(address, 1));
      values.delete();
      values.push_back(kept_h5);
      write_registers(REG_H0 + 5, values);
      values.delete();
      values.push_back(kept_word);
      write_distribution(address, values);
      values.delete();
      values.push_back(kept_h6);
      write_registers(REG_H0 + 6, values);
      void'(read_registers(REG_H0 + 5, 2));
      void'(read_distribution(address, 1));
      wait_reads();
      if (mid_packet) begin
        // Header and first word of a write of H8 and H9, without in_last.
        // The word before the reset is written, the rest never comes.
        cut_word.read_header = 1'b0;
        cut_word.last        = 1'b0;
        cut_word.data        = header(OP_WRITE_REG, 2, REG_H0 + 8);
        ingress_queue.push_back(cut_word);
        cut_word.data        = cut_h8;
        ingress_queue.push_back(cut_word);
        pending_set.h[8] = int'(cut_h8);
        wait_ingress_empty();
        wait_core(12);
        error_known = 1'b0;
      end
      moved    = ingress_transfers - transfers_at_reset;
      answered = response_words - responses_at_reset;
      $display("[%0t] %s: %0d ingress and %0d response words moved since the FIFOs were emptied",
               $realtime, name, moved, answered);
      if (moved % 32 == 0 || answered % 32 == 0)
        fail($sformatf("%s: %0d ingress and %0d response words moved, one a multiple of 32", name,
                       moved, answered));
      wait_fabric(10);
    end

    // Test mode holds both SRAM chip selects inactive, so the pixel stream
    // and the host port stay idle until it ends.
    @(posedge core_clk);
    test_mode = 1'b1;
    wait_core(4);
    fabric_clock_stopped = 1'b1;
    wait_core(4);
    if (core_stops) begin
      core_clock_stopped = 1'b1;
      #(2.0 * core_period + fall_phase);
    end else begin
      @(posedge core_clk);
      #(fall_phase);
    end
    if (in_valid === 1'b1)
      fail($sformatf("%s: bench offered a word as the clocks stopped", name));
    fabric_rst_n = 1'b0;
    forget_before_stopped_reset();

    // The first packet after the reset waits at the port for in_ready
    values.delete();
    values.push_back(first_h7);
    write_registers(REG_H0 + 7, values);
    if (release_mode == RELEASE_TEST_LOW) begin
      #(0.5 * pulse_ns);
      test_mode = 1'b0;
      #(0.5 * pulse_ns);
      fabric_rst_n = 1'b1;
      #(stopped_ns);
    end else if (release_mode == RELEASE_STOPPED) begin
      #(pulse_ns);
      fabric_rst_n = 1'b1;
      if (test_low_first) begin
        #(0.5 * stopped_ns);
        test_mode = 1'b0;
        #(0.5 * stopped_ns);
      end else begin
        #(stopped_ns);
      end
    end else begin
      #(pulse_ns + stopped_ns);
    end
    restart_clocks(core_stops, core_first, gap);

    // Last of the three events
    case (release_mode)
      RELEASE_RUNNING: begin
        wait_fabric(3);
        #(0.43 * fabric_period);
        fabric_rst_n = 1'b1;
        #(test_low_ns);
        test_mode = 1'b0;
      end
      RELEASE_LAST: begin
        #(test_low_ns);
        test_mode = 1'b0;
        wait_fabric(6);
        #(0.43 * fabric_period);
        fabric_rst_n = 1'b1;
      end
      RELEASE_TEST_LOW: ;
      default: begin
        if (!test_low_first) begin
          #(test_low_ns);
          test_mode = 1'b0;
        end
      end
    endcase
    check_ready_bound(name, risen);

    // Time for stale words to show. Release 1.1 kept in_ready low until a
    // fabric reset with the clock running, which follows here so that the
    // checks below still run.
    if (!risen) begin
      waited = 0;
      while (in_ready !== 1'b1 && waited < 200) begin
        @(posedge fabric_clk);
        waited++;
      end
      if (in_ready === 1'b1) begin
        $display("[%0t] %s: in_ready rose %0d fabric cycles late", $realtime, name, waited);
      end else begin
        $display("[%0t] %s: in_ready still low after %0d more fabric cycles, %s", $realtime,
                 name, waited, "fabric reset with the clock running");
        #(0.41 * fabric_period);
        fabric_rst_n = 1'b0;
        wait_fabric(6);
        transfers_at_reset = ingress_transfers;
        responses_at_reset = response_words;
        #(0.29 * fabric_period);
        fabric_rst_n = 1'b1;
        wait_in_ready(200);
      end
      error_known = 1'b0;
    end else begin
      wait_fabric(40);
    end
    wait_ingress_empty();
    if (!offered_at_rise)
      fail($sformatf("%s: the first packet after the stopped-clock reset was not offered as %s",
                     name, "in_ready rose"));

    // The packet taken as in_ready rose is executed, and what the words from
    // before the reset would have changed is unchanged
    registers = read_registers(REG_H0 + 5, 4);
    words     = read_distribution(address, 1);
    foreach (registers.mask[n])
      registers.mask[n] = '0;
    words.mask[0] = '0;
    wait_reads();
    stale_watch = 1'b0;
    if (stale_words > 0)
      fail($sformatf("%s: stale response word %h (rsp_last %b) on rsp_data at %0t, %0d %s", name,
                     stale_first[31:0], stale_first[32], stale_first_time, stale_words,
                     "stale words in all: no read issued after the reset was waiting for it"));
    if (registers.received.size() == 4 && words.received.size() == 1) begin
      stale_list = "";
      check_after_reset(name, "H5", registers.received[0], kept_h5, stale_h5, stale_list);
      check_after_reset(name, "H6", registers.received[1], kept_h6, stale_h6, stale_list);
      check_after_reset(name, $sformatf("distribution word %0d", address), words.received[0],
                        kept_word, stale_word, stale_list);
      if (stale_list != "")
        fail($sformatf("%s: stale ingress word executed after the reset:%s, %s", name,
                       stale_list, "values written only by packets accepted before it"));
      if (registers.received[2] !== first_h7)
        fail($sformatf("%s: the packet taken as in_ready rose was not executed: %s %h, %s %h",
                       name, "H7 reads", registers.received[2], "expected", first_h7));
      if (registers.received[3] !== word_t'(pending_set.h[8]))
        fail($sformatf("%s: H8 reads %h after the reset, expected %h", name, registers.received[3],
                       word_t'(pending_set.h[8])));
      for (int n = 0; n < 4; n++)
        pending_set.h[5 + n] = int'(registers.received[n]);
      pending_set.distribution[address] = words.received[0];
    end else begin
      fail($sformatf("%s: read-back after the reset not answered", name));
    end

    // Nothing flagged, and no core reset
    expect_status('0, FLAG_BITS);
  endtask

  // The cases, one entry of each queue for each. The task runs from a single
  // call, which Verilator inlines once.
  string  case_names [$];
  bit     case_core_stops [$];
  real    case_fall_phase [$];
  real    case_pulse_ns [$];
  int     case_release_mode [$];
  bit     case_test_low_first [$];
  bit     case_core_first [$];
  real    case_gap [$];
  real    case_stopped_ns [$];
  real    case_test_low_ns [$];
  bit     case_mid_packet [$];

  function automatic void add_case(input string name, input bit core_stops, input real fall_phase,
                                   input real pulse_ns, input int release_mode,
                                   input bit test_low_first, input bit core_first, input real gap,
                                   input real stopped_ns, input real test_low_ns,
                                   input bit mid_packet);
    case_names.push_back(name);
    case_core_stops.push_back(core_stops);
    case_fall_phase.push_back(fall_phase);
    case_pulse_ns.push_back(pulse_ns);
    case_release_mode.push_back(release_mode);
    case_test_low_first.push_back(test_low_first);
    case_core_first.push_back(core_first);
    case_gap.push_back(gap);
    case_stopped_ns.push_back(stopped_ns);
    case_test_low_ns.push_back(test_low_ns);
    case_mid_packet.push_back(mid_packet);
  endfunction

  task automatic run_stopped_clock_reset();
    word_t       values [$];
    read_request request;
    real         c;
    real         f;
    c = core_period;
    f = fabric_period;

    // Words that the reads of the cases below return
    for (int n = 0; n < 32; n++)
      values.push_back(rng.word());
    write_distribution(1024, values);
    wait_ingress_empty();
    values.delete();
    transfers_at_reset  = ingress_transfers;
    responses_at_reset  = response_words;
    stopped_case_number = 0;

    // c and f are the core and fabric clock periods. The columns are the arguments
    // of stopped_reset_case: case name, core_stops, fall_phase, pulse_ns,
    // release_mode, test_low_first, core_first, gap, stopped_ns, test_low_ns and
    // mid_packet.
    case_names.delete();
    case_core_stops.delete();
    case_fall_phase.delete();
    case_pulse_ns.delete();
    case_release_mode.delete();
    case_test_low_first.delete();
    case_core_first.delete();
    case_gap.delete();
    case_stopped_ns.delete();
    case_test_low_ns.delete();
    case_mid_packet.delete();
    add_case("A1",  0, 0.37 * c, 6.21 * c, RELEASE_STOPPED,  0, 0, 0.0,   24.0 * c, 8.3 * f, 0);
    add_case("A2",  0, 0.81 * c, 3.4 * c,  RELEASE_STOPPED,  1, 0, 0.0,   13.7 * c, 0.0,     0);
    add_case("B1",  1, 7.3,      61.0,     RELEASE_STOPPED,  0, 1, 37.0,  90.0,     1.3 * f, 0);
    add_case("B2",  1, 2.9,      45.5,     RELEASE_STOPPED,  1, 0, 23.3,  70.0,     0.0,     0);
    add_case("A3",  0, 0.13 * c, 9.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   2.0 * c,  2.9 * f, 0);
    add_case("B3",  1, 11.1,     30.0,     RELEASE_STOPPED,  1, 1, 4.1,   55.0,     0.0,     0);
    add_case("A4",  0, 0.55 * c, 5.0 * c,  RELEASE_LAST,     0, 0, 0.0,   3.0 * c,  1.7 * f, 0);
    add_case("B4",  1, 4.4,      52.0,     RELEASE_STOPPED,  0, 0, 0.0,   40.0,     3.7,     0);
    add_case("A5",  0, 0.66 * c, 7.7 * c,  RELEASE_STOPPED,  0, 0, 0.0,   19.3 * c, 0.3 * f, 0);
    add_case("B5",  1, 8.8,      33.0,     RELEASE_STOPPED,  1, 1, 213.0, 25.0,     0.0,     0);
    add_case("B6",  1, 5.6,      40.0,     RELEASE_RUNNING,  0, 1, 61.0,  20.0,     4.1 * f, 0);
    add_case("A6",  0, 0.29 * c, 8.0 * c,  RELEASE_RUNNING,  0, 0, 0.0,   3.0 * c,  0.3 * f, 0);
    add_case("B7",  1, 6.1,      47.0,     RELEASE_STOPPED,  1, 0, 900.0, 35.0,     0.0,     0);
    add_case("B8",  1, 3.3,      38.0,     RELEASE_STOPPED,  0, 1, 14.2,  60.0,     2.2 * f, 1);
    add_case("B9",  1, 9.7,      44.0,     RELEASE_STOPPED,  1, 0, 5.9,   50.0,     0.0,     1);
    add_case("A7",  0, 0.47 * c, 5.3 * c,  RELEASE_TEST_LOW, 1, 0, 0.0,   21.0 * c, 0.0,     0);
    add_case("B10", 1, 7.9,      58.0,     RELEASE_TEST_LOW, 1, 0, 31.0,  45.0,     0.0,     0);
    foreach (case_names[n])
      stopped_reset_case(case_names[n], case_core_stops[n], case_fall_phase[n], case_pulse_ns[n],
                         case_release_mode[n], case_test_low_first[n], case_core_first[n],
                         case_gap[n], case_stopped_ns[n], case_test_low_ns[n],
                         case_mid_packet[n]);

    // New traffic after all of them
    values.push_back(32'h3333_C3C3);
    write_registers(REG_H0 + 4, values);
    request = read_registers(REG_H0, 9);
    request = read_registers(REG_ID, 7);
    wait_reads();
    expect_status('0, FLAG_BITS);
  endtask

  // -------------------------------------------------------------------------
  // Core reset with fabric_clk stopped
  // -------------------------------------------------------------------------

  // The core reset is given and ends while fabric_clk is stopped, in
  // function mode with core_clk running or in test mode with core_clk
  // running or stopped. Once fabric_clk runs, the fabric side must act as
  // after a core reset of interface section 6.2. in_ready may stay high for
  // 3 fabric edges, and a word taken at one of them counts as taken before
  // the reset. It must rise again within 4 fabric, 8 core and 6 fabric
  // edges of the last of core_rst_n high, test_mode low and both clocks
  // running.
  localparam int FALL_EDGES      = 3;
  localparam int FALL_WAIT       = 12;
  localparam int LONG_READ_WORDS = 24;

  // The answers of a case are taken as complete after QUIET_CYCLES fabric
  // cycles with no response word
  localparam int QUIET_CYCLES = 64;
  localparam int QUIET_LIMIT  = 800;

  // Function mode, or test mode until test_mode falls
  localparam int FUNCTION_MODE    = 0;
  localparam int TEST_LOW_PULSE   = 1;
  localparam int TEST_LOW_STOPPED = 2;
  localparam int TEST_LOW_RUNNING = 3;

  // Words offered after the restart: the first packet once in_ready has
  // fallen, a stream from fabric edge 1, 2 or 3, or the rest of a packet
  // cut as fabric_clk stopped, from edge 1 or once in_ready has fallen
  localparam int OFFER_FALL      = 0;
  localparam int OFFER_EDGE_1    = 1;
  localparam int OFFER_EDGE_2    = 2;
  localparam int OFFER_EDGE_3    = 3;
  localparam int OFFER_REST_1    = 4;
  localparam int OFFER_REST_FALL = 5;

  // Release of the held ingress words
  localparam int HOLD_TO_FALL = -1;
  localparam int HOLD_BY_TEST = 0;

  // core_delay is the restart of a stopped core_clk against that of
  // fabric_clk, negative for before
  typedef struct {
    string name;
    bit    core_stops;
    real   core_delay;
    real   pulse_ns;
    real   stopped_ns;
    int    test_low;
    real   test_low_ns;
    int    offer;
    int    repeat_edges;
  } stopped_core_case_t;

  stopped_core_case_t stopped_core_cases [$];

  function automatic void add_core_case(input string name, input bit core_stops,
                                        input real core_delay, input real pulse_ns,
                                        input real stopped_ns, input int test_low,
                                        input real test_low_ns, input int offer,
                                        input int repeat_edges);
    stopped_core_case_t trial;
    trial.name         = name;
    trial.core_stops   = core_stops;
    trial.core_delay   = core_delay;
    trial.pulse_ns     = pulse_ns;
    trial.stopped_ns   = stopped_ns;
    trial.test_low     = test_low;
    trial.test_low_ns  = test_low_ns;
    trial.offer        = offer;
    trial.repeat_edges = repeat_edges;
    stopped_core_cases.push_back(trial);
  endfunction

  bit     restart_watch;
  int     restart_edge;
  int     ready_fall_edge;
  int     taken_edges [$];
  int     hold_release_edge;
  longint rise_fabric_cycle;
  longint rise_core_cycle;

  initial begin
    restart_watch     = 1'b0;
    restart_edge      = 0;
    ready_fall_edge   = 0;
    hold_release_edge = HOLD_BY_TEST;
    rise_fabric_cycle = 0;
    rise_core_cycle   = 0;
  end

  // Fabric edges after the restart
  always @(posedge fabric_clk) begin
    if (restart_watch) begin
      restart_edge++;
      if (in_valid === 1'b1 && in_ready === 1'b1)
        taken_edges.push_back(restart_edge);
    end
  end

  // The release falls between edges, so that the driver sees it at the next
  // edge whatever the order of the processes
  always @(negedge fabric_clk) begin
    if (restart_watch && (restart_edge == hold_release_edge
                          || (hold_release_edge == HOLD_TO_FALL && restart_edge == FALL_WAIT)))
      ingress_hold = 1'b0;
  end

  always @(negedge in_ready) begin
    if (restart_watch && ready_fall_edge == 0) begin
      ready_fall_edge = restart_edge;
      if (hold_release_edge == HOLD_TO_FALL)
        ingress_hold = 1'b0;
    end
  end

  always @(posedge in_ready) begin
    if (restart_watch) begin
      rise_fabric_cycle = fabric_cycle;
      rise_core_cycle   = core_cycle;
    end
  end

  task automatic wait_quiet();
    int waited;
    waited        = 0;
    journal_cycle = fabric_cycle;
    while (fabric_cycle - journal_cycle < QUIET_CYCLES && waited < QUIET_LIMIT) begin
      @(posedge fabric_clk);
      waited++;
    end
  endtask

  // Called at the last event. The first edge after it is edge 1.
  task automatic check_rise_bound(input string what);
    realtime start;
    realtime step_time [18];
    longint  fabric_start;
    longint  core_start;
    int      step;
    start        = $realtime;
    fabric_start = fabric_cycle;
    core_start   = core_cycle;
    for (int n = 0; n < 18; n++) begin
      if (n >= 4 && n < 12)
        @(posedge core_clk);
      else
        @(posedge fabric_clk);
      step_time[n] = $realtime;
    end
    #0.01;
    if (in_ready !== 1'b1) begin
      fail($sformatf("%s: in_ready still low %0d fabric and %0d core edges after %s (bound: %s)",
                     what, fabric_cycle - fabric_start, core_cycle - core_start,
                     "the last of core_rst_n high, test_mode low and both clocks running",
                     "4 fabric, 8 core and 6 fabric edges"));
    end else if (ready_rise_time < start) begin
      $display("[%0t] %s: in_ready already high at the last event", $realtime, what);
    end else begin
      step = 0;
      while (step < 17 && step_time[step] < ready_rise_time)
        step++;
      $display("[%0t] %s: in_ready rose %0d fabric and %0d core edges after the last event, %s %0d",
               $realtime, what, rise_fabric_cycle - fabric_start, rise_core_cycle - core_start,
               "by edge", step + 1);
    end
  endtask

  function automatic bit already_sent(input word_t data, input word_t sent [$]);
    if (data == 0)
      return 1'b0;
    foreach (sent[n])
      if (sent[n] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  // A read marked must_end may take one zero word with rsp_last and nothing
  // else. With repeats checked, a nonzero word equal to one already sent is
  // an answer sent twice, because every value read in a case is distinct.
  function automatic void check_journal(input string what, input read_request reads [$],
                                        input bit must_end [$], input string roles [$],
                                        input bit repeats_checked, inout int next_word,
                                        inout word_t sent [$]);
    int          late;
    int          wrong;
    int          repeats;
    int          stray;
    string       late_first;
    string       wrong_first;
    string       open_reads;
    logic [32:0] repeat_first;
    logic [32:0] stray_first;
    late       = 0;
    wrong      = 0;
    repeats    = 0;
    stray      = 0;
    open_reads = "";

    // Reads in request order
    foreach (reads[r]) begin
      read_request request;
      int          index;
      bit          ended;
      request = reads[r];
      index   = request.received.size();
      ended   = 1'b0;
      while (!ended && next_word < journal_words.size()) begin
        logic [32:0] word;
        bit          agrees;
        word = journal_words[next_word];
        next_word++;
        agrees = ((word[31:0] ^ request.expected[index]) & request.mask[index]) == 0;
        if (word[32] && word[31:0] == 0 && (index < request.count - 1 || !agrees)) begin
          request.ended_early = 1'b1;
          ended = 1'b1;
        end else begin
          if (must_end[r]) begin
            if (late == 0)
              late_first = $sformatf("%s at %h with %h", roles[r], request.address, word[31:0]);
            late++;
          end else if (!agrees || word[32] !== (index == request.count - 1)) begin
            if (wrong == 0)
              wrong_first = $sformatf("read at %h word %0d: got %h with rsp_last %b, %s %h",
                                      request.address, index, word[31:0], word[32],
                                      "expected", request.expected[index]);
            wrong++;
          end
          if (repeats_checked && already_sent(word[31:0], sent)) begin
            if (repeats == 0)
              repeat_first = word;
            repeats++;
          end
          sent.push_back(word[31:0]);
          request.received.push_back(word[31:0]);
          index++;
          ended = word[32] || index >= request.count;
        end
      end
      if (ended)
        request.done = 1'b1;
      else
        open_reads = {open_reads, $sformatf(" %h (%0d of %0d words)", request.address, index,
                                            request.count)};
    end

    // Words left over
    while (next_word < journal_words.size()) begin
      logic [32:0] word;
      word = journal_words[next_word];
      next_word++;
      if (repeats_checked && already_sent(word[31:0], sent)) begin
        if (repeats == 0)
          repeat_first = word;
        repeats++;
      end else begin
        if (stray == 0)
          stray_first = word;
        stray++;
      end
      sent.push_back(word[31:0]);
    end

    if (late > 0)
      fail($sformatf("%s: %0d response words answer reads that the core reset flushed, %s %s, %s",
                     what, late, "first", late_first, "instead of one zero word with rsp_last"));
    if (wrong > 0)
      fail($sformatf("%s: %0d wrong response words, first %s", what, wrong, wrong_first));
    if (open_reads != "")
      fail($sformatf("%s: reads not ended:%s", what, open_reads));
    if (repeats > 0)
      fail($sformatf("%s: answer sent twice, %0d response words repeat words already sent, %s %h",
                     what, repeats, "first", repeat_first[31:0]));
    if (stray > 0)
      fail($sformatf("%s: %0d response words with no read outstanding, first %h with rsp_last %b",
                     what, stray, stray_first[31:0], stray_first[32]));
  endfunction

  // Register index after the reset, written by a packet whose header was
  // taken before the reset or in the window. A word taken in the window may
  // be lost, and a later word of that packet must be discarded.
  function automatic void expect_written(input int index, input word_t value,
                                         input bit header_before, input bit word_in_window,
                                         inout word_t expected [9], inout word_t other [9],
                                         inout bit either [9], inout bit executed [9]);
    if (!header_before) begin
      expected[index] = value;
      executed[index] = 1'b1;
    end else if (word_in_window) begin
      either[index] = 1'b1;
      other[index]  = value;
    end
  endfunction

  task automatic stopped_core_reset_case(input stopped_core_case_t trial);
    word_t         values [$];
    word_t         sent [$];
    word_t         executed_h5;
    word_t         executed_h6;
    word_t         flushed_h7;
    word_t         flushed_h8;
    word_t         flushed_h0;
    word_t         first_h4;
    word_t         marker_h2;
    word_t         header_word;
    word_t         last_word;
    word_t         expected [9];
    word_t         other [9];
    bit            either [9];
    bit            executed [9];
    bit            in_window [6];
    int            taken [6];
    int            window_end;
    int            next_word;
    bit            cut_at_stop;
    bit            test_on;
    string         mode;
    string         clocks;
    string         replayed;
    string         flushed;
    string         wrong;
    string         not_executed;
    ingress_word_t cut_word;
    read_request   long_read;
    read_request   window_read;
    read_request   registers;
    read_request   reads [$];
    bit            must_end [$];
    string         roles [$];

    // Locals cleared by hand, because Verilator keeps them from one call to
    // the next
    values.delete();
    sent.delete();
    reads.delete();
    must_end.delete();
    roles.delete();
    window_read = null;
    cut_at_stop = trial.offer == OFFER_REST_1 || trial.offer == OFFER_REST_FALL;
    test_on     = trial.test_low != FUNCTION_MODE;
    mode        = "function";
    clocks      = "fabric_clk";
    if (test_on)
      mode = "test";
    if (trial.core_stops)
      clocks = "fabric_clk and core_clk";
    $display("[%0t] %s: core reset in %s mode with %s stopped", $realtime, trial.name, mode,
             clocks);

    // Clean start
    response_journal = 1'b0;
    restart_watch    = 1'b0;
    ingress_hold     = 1'b0;
    test_mode        = 1'b0;
    flush_host();
    abandon_frame();
    reset_expected_registers();
    error_known   = 1'b1;
    response_mode = READY_HIGH;
    reset_all();

    // Box registers for the long read. The fabric reset then zeroes both
    // FIFOs' pointers, so that a core restarting from zero finds this case's
    // words.
    for (int k = 0; k < 6; k++) begin
      values.delete();
      values.push_back(rng.word() & MASK_BOX_X);
      values.push_back(rng.word() & MASK_BOX_Y);
      values.push_back(rng.word() & MASK_BOX_SHAPE);
      write_registers(box_register(k, 0), values);
    end
    void'(read_registers(box_register(5, 0), 3));
    wait_reads(2000);
    #(0.41 * fabric_period);
    fabric_rst_n = 1'b0;
    wait_fabric(6);
    #(0.29 * fabric_period);
    fabric_rst_n = 1'b1;
    wait_in_ready(200);

    // Executed and answered before the stop
    executed_h5 = rng.word() | 32'h0000_0100;
    executed_h6 = rng.word() | 32'h0000_0200;
    flushed_h7  = rng.word() | 32'h0000_0400;
    flushed_h8  = rng.word() | 32'h0000_0800;
    flushed_h0  = rng.word() | 32'h0000_1000;
    first_h4    = rng.word() | 32'h0000_2000;
    marker_h2   = rng.word() | 32'h0000_4000;
    header_word = header(OP_WRITE_REG, 1, REG_H0 + 3);
    last_word   = rng.word() | 32'h0000_8000;
    values = '{executed_h5};
    write_registers(REG_H0 + 5, values);
    values = '{executed_h6};
    write_registers(REG_H0 + 6, values);
    void'(read_registers(REG_H0 + 5, 2));
    wait_reads(2000);
    sent.push_back(executed_h5);
    sent.push_back(executed_h6);

    if (test_on) begin
      @(posedge core_clk);
      test_mode = 1'b1;
      wait_core(4);
    end

    // A long read stalls at the full response FIFO, with seven words behind
    // it, and in the cut cases the header and first word of a write to H0
    response_mode = READY_LOW;
    wait_fabric(3);
    long_read = read_registers(REG_BOX_BASE, LONG_READ_WORDS);
    values = '{flushed_h7};
    write_registers(REG_H0 + 7, values);
    void'(read_registers(REG_H0 + 5, 2));
    values = '{flushed_h8};
    write_registers(REG_H0 + 8, values);
    void'(read_registers(REG_ID, 1));
    void'(read_registers(REG_H0 + 7, 2));
    if (cut_at_stop) begin
      cut_word.read_header = 1'b0;
      cut_word.last        = 1'b0;
      cut_word.data        = header(OP_WRITE_REG, 2, REG_H0);
      ingress_queue.push_back(cut_word);
      cut_word.data        = flushed_h0;
      ingress_queue.push_back(cut_word);
    end
    wait_ingress_empty(2000);
    wait_fabric(40);
    if (in_ready !== 1'b1 || rsp_valid !== 1'b1)
      fail($sformatf("%s: in_ready %b and rsp_valid %b as fabric_clk stops, expected both high",
                     trial.name, in_ready, rsp_valid));

    // Clocks stop
    @(posedge fabric_clk);
    fabric_clock_stopped = 1'b1;
    wait_core(3);
    if (trial.core_stops) begin
      core_clock_stopped = 1'b1;
      #(2.0 * core_period);
    end
    foreach (pending_reads[n]) begin
      reads.push_back(pending_reads[n]);
      must_end.push_back(pending_reads[n] != long_read);
      roles.push_back("read queued behind the long read");
    end
    journal_words.delete();
    taken_edges.delete();
    response_journal  = 1'b1;
    restart_edge      = 0;
    ready_fall_edge   = 0;
    rise_fabric_cycle = 0;
    offered_at_rise   = 1'b0;
    restart_watch     = 1'b1;

    // Core reset
    core_rst_n = 1'b0;
    if (trial.test_low == TEST_LOW_PULSE) begin
      #(0.5 * trial.pulse_ns);
      test_mode = 1'b0;
      #(0.5 * trial.pulse_ns);
    end else begin
      #(trial.pulse_ns);
    end
    core_rst_n = 1'b1;
    reset_expected_registers();
    error_known = 1'b0;
    if (trial.test_low == TEST_LOW_STOPPED) begin
      #(0.5 * trial.stopped_ns);
      test_mode = 1'b0;
      #(0.5 * trial.stopped_ns);
    end else begin
      #(trial.stopped_ns);
    end

    // Words after the restart. The stream is a read, a write to H0 and H1
    // whose first data word is the header of a write to H3, and a write to
    // H2. The rest of the cut packet is that header word and one more.
    if (trial.offer == OFFER_FALL) begin
      values = '{first_h4};
      write_registers(REG_H0 + 4, values);
    end else if (cut_at_stop) begin
      cut_word.data = header_word;
      ingress_queue.push_back(cut_word);
      cut_word.last = 1'b1;
      cut_word.data = last_word;
      ingress_queue.push_back(cut_word);
      values = '{marker_h2};
      write_registers(REG_H0 + 2, values);
    end else begin
      window_read = read_registers(REG_ID, 1);
      values = '{header_word, last_word};
      queue_packet(header(OP_WRITE_REG, 2, REG_H0), values, null);
      values = '{marker_h2};
      write_registers(REG_H0 + 2, values);
    end
    case (trial.offer)
      OFFER_EDGE_1, OFFER_REST_1: begin
        in_valid = 1'b1;
        in_data  = ingress_queue[0].data;
        in_last  = ingress_queue[0].last;
      end
      OFFER_EDGE_2: ;
      OFFER_EDGE_3: begin
        ingress_hold      = 1'b1;
        hold_release_edge = 1;
      end
      default: begin
        ingress_hold      = 1'b1;
        hold_release_edge = trial.repeat_edges > 0 ? HOLD_BY_TEST : HOLD_TO_FALL;
      end
    endcase

    // Clocks run again
    core_flush_cycles = FLUSH_CYCLES;
    response_mode     = READY_HIGH;
    if (trial.core_stops && trial.core_delay < 0.0) begin
      core_clock_stopped = 1'b0;
      #(-trial.core_delay);
    end
    fabric_clock_stopped = 1'b0;
    if (trial.core_stops && trial.core_delay == 0.0)
      core_clock_stopped = 1'b0;
    if (trial.core_stops && trial.core_delay > 0.0) begin
      #(trial.core_delay);
      core_clock_stopped = 1'b0;
    end

    // Second core reset with both clocks running, before in_ready is back.
    // It is held past CROSS_RESET_GRACE, so that in_ready is checked low.
    if (trial.repeat_edges > 0) begin
      while (restart_edge < trial.repeat_edges)
        @(posedge fabric_clk);
      #(0.37 * fabric_period);
      core_rst_n = 1'b0;
      wait_fabric(12);
      #(0.23 * fabric_period);
      core_rst_n = 1'b1;
      reset_expected_registers();
      ingress_hold = 1'b0;
    end
    if (trial.test_low == TEST_LOW_RUNNING) begin
      #(trial.test_low_ns);
      test_mode = 1'b0;
    end
    check_rise_bound(trial.name);

    // Fall of in_ready
    while (restart_edge < FALL_WAIT)
      @(posedge fabric_clk);
    if (ready_fall_edge == 0)
      fail($sformatf("%s: in_ready still high %0d fabric_clk edges after the clock ran again, %s",
                     trial.name, restart_edge, $sformatf("limit %0d", FALL_EDGES)));
    else if (ready_fall_edge > FALL_EDGES)
      fail($sformatf("%s: in_ready fell at fabric_clk edge %0d after the clock ran again, %s",
                     trial.name, ready_fall_edge, $sformatf("limit %0d", FALL_EDGES)));
    else
      $display("[%0t] %s: in_ready fell at fabric_clk edge %0d after the clock ran again",
               $realtime, trial.name, ready_fall_edge);
    wait_ingress_empty(2000);
    if (ready_fall_edge > 0 && !offered_at_rise)
      fail($sformatf("%s: no word was offered as in_ready rose after the core reset", trial.name));

    // Answers to the reads from before the reset and from the window
    window_end = ready_fall_edge > 0 ? ready_fall_edge : FALL_EDGES;
    foreach (taken[n]) begin
      taken[n]     = n < taken_edges.size() ? taken_edges[n] : 0;
      in_window[n] = taken[n] > 0 && taken[n] <= window_end;
    end
    if (trial.offer != OFFER_FALL)
      $display("[%0t] %s: words after the restart taken at fabric_clk edges %0d %0d %0d %0d %s",
               $realtime, trial.name, taken[0], taken[1], taken[2], taken[3],
               $sformatf("%0d %0d", taken[4], taken[5]));
    if (window_read != null) begin
      reads.push_back(window_read);
      must_end.push_back(in_window[0]);
      roles.push_back($sformatf("read taken at fabric_clk edge %0d", taken[0]));
    end
    wait_quiet();
    next_word = 0;
    check_journal(trial.name, reads, must_end, roles, 1'b1, next_word, sent);
    $display("[%0t] %s: long read ended after %0d of %0d words", $realtime, trial.name,
             long_read.received.size(), LONG_READ_WORDS);

    // Registers and STATUS after the reset
    reads.delete();
    must_end.delete();
    roles.delete();
    status_expected = '0;
    status_mask     = '0;
    registers = read_registers(REG_H0, 9);
    foreach (registers.mask[n])
      registers.mask[n] = '0;
    reads.push_back(registers);
    reads.push_back(read_registers(REG_STATUS, 1));
    foreach (reads[r]) begin
      must_end.push_back(1'b0);
      roles.push_back("");
    end
    wait_ingress_empty(2000);
    wait_quiet();
    check_journal(trial.name, reads, must_end, roles, 1'b0, next_word, sent);

    foreach (expected[i]) begin
      expected[i] = '0;
      other[i]    = '0;
      either[i]   = 1'b0;
      executed[i] = 1'b0;
    end
    case (trial.offer)
      OFFER_FALL:
        expect_written(4, first_h4, 1'b0, 1'b0, expected, other, either, executed);
      OFFER_REST_1, OFFER_REST_FALL: begin
        expect_written(1, header_word, 1'b1, in_window[0], expected, other, either, executed);
        expect_written(2, marker_h2, in_window[2], in_window[3], expected, other, either,
                       executed);
      end
      default: begin
        expect_written(0, header_word, in_window[1], in_window[2], expected, other, either,
                       executed);
        expect_written(1, last_word, in_window[1], in_window[3], expected, other, either,
                       executed);
        expect_written(2, marker_h2, in_window[4], in_window[5], expected, other, either,
                       executed);
      end
    endcase
    replayed     = "";
    flushed      = "";
    wrong        = "";
    not_executed = "";
    if (registers.received.size() == 9) begin
      foreach (expected[i]) begin
        word_t observed;
        observed = registers.received[i];
        if (observed === expected[i] || (either[i] && observed === other[i]))
          continue;
        if ((i == 5 && observed === executed_h5) || (i == 6 && observed === executed_h6))
          replayed = {replayed, $sformatf(" H%0d=%h", i, observed)};
        else if ((i == 7 && observed === flushed_h7) || (i == 8 && observed === flushed_h8)
                 || (i == 0 && cut_at_stop && observed === flushed_h0))
          flushed = {flushed, $sformatf(" H%0d=%h", i, observed)};
        else if (executed[i])
          not_executed = {not_executed, $sformatf(" H%0d=%h (expected %h)", i, observed,
                                                  expected[i])};
        else
          wrong = {wrong, $sformatf(" H%0d=%h (expected %h)", i, observed, expected[i])};
      end
      if (replayed != "")
        fail($sformatf("%s: register write executed again after the core reset:%s", trial.name,
                       replayed));
      if (flushed != "")
        fail($sformatf("%s: register write flushed by the core reset executed after it:%s",
                       trial.name, flushed));
      if (not_executed != "")
        fail($sformatf("%s: a packet taken after in_ready rose was not executed:%s", trial.name,
                       not_executed));
      if (registers.received[3] === last_word)
        fail($sformatf("%s: a data word of the packet cut by the core reset was executed as %s",
                       trial.name, "a header"));
      else if (wrong != "")
        fail($sformatf("%s: registers after the core reset:%s", trial.name, wrong));
    end

    response_journal = 1'b0;
    restart_watch    = 1'b0;
    ingress_hold     = 1'b0;
    pending_reads.delete();
  endtask

  // -------------------------------------------------------------------------
  // Second core reset on a stale acknowledgement
  // -------------------------------------------------------------------------

  // fabric_clk stops at the edge where the fabric side leaves the clear of a
  // first core reset, while its acknowledgement can still be seen by the
  // core. A second core reset then ends with fabric_clk stopped, and the
  // core must not take that old acknowledgement for it. The ingress FIFO
  // still holds the 16 words written before the first reset, so a core that
  // leaves its clear too early executes them again.
  localparam int STALE_RESET_CYCLES = 10;

  // The stop edge is counted from the rise of core_rst_n: the core's reset
  // synchronizer, the acknowledgement's synchronizer and the core's flag
  // take 5 core_clk edges, and the fabric side's synchronizer 2 fabric_clk
  // edges.
  localparam int STALE_CORE_EDGES   = 5;
  localparam int STALE_FABRIC_EDGES = 2;

  // Spacing of the core_clk edges against the fabric_clk ticks, at 12.5
  // and 20 ns
  localparam real STALE_RESTART_STEP = 2.5;

  typedef struct {
    string name;
    bit    test_on;
    int    phase;
    real   restart_ns;
    real   test_low_ns;
  } stale_case_t;

  stale_case_t stale_cases [$];

  function automatic void add_stale_case(input string name, input bit test_on, input int phase,
                                         input real restart_ns, input real test_low_ns);
    stale_case_t trial;
    trial.name        = name;
    trial.test_on     = test_on;
    trial.phase       = phase;
    trial.restart_ns  = restart_ns;
    trial.test_low_ns = test_low_ns;
    stale_cases.push_back(trial);
  endfunction

  function automatic realtime next_fabric_tick(input realtime grid, input realtime after);
    realtime tick;
    tick = grid;
    while (tick < after)
      tick += fabric_period / 2.0;
    return tick;
  endfunction

  // First core reset with both clocks running, released phase + 1 core_clk
  // edges after a fabric_clk edge, and fabric_clk stopped as the fabric side
  // leaves its clear
  task automatic stop_in_first_handshake(input string what, input int phase,
                                         output realtime stop_time);
    core_rst_n = 1'b0;
    wait_fabric(STALE_RESET_CYCLES);
    wait_core(phase + 1);
    #1.1;
    core_rst_n = 1'b1;
    reset_expected_registers();

    wait_core(STALE_CORE_EDGES);
    wait_fabric(STALE_FABRIC_EDGES);
    stop_time            = $realtime;
    fabric_clock_stopped = 1'b1;
    if (in_ready !== 1'b0)
      fail($sformatf("%s: in_ready high as fabric_clk stops in the first core reset's handshake",
                     what));
  endtask

  // Core reset with fabric_clk stopped. In function mode it ends in the core
  // two core_clk edges after core_rst_n rises, and in test mode as core_rst_n
  // rises. The rise is placed 1.1 ns after the core_clk edge that puts that
  // end restart_ns to restart_ns + 2.5 ns before a fabric_clk tick, so that
  // the order of the edges does not depend on the clock phases. In test mode
  // without on_core_edge it is placed restart_ns before a tick.
  task automatic stopped_core_reset(input bit test_on, input bit on_core_edge,
                                    input real restart_ns, input realtime grid,
                                    output realtime rise_time, output realtime release_time,
                                    output realtime restart_time);
    real end_delay;
    #1.1;
    core_rst_n = 1'b0;
    if (test_on && !on_core_edge) begin
      #(2.0 * core_period);
      restart_time = next_fabric_tick(grid, $realtime + restart_ns);
      #(restart_time - restart_ns - $realtime);
      release_time = $realtime;
    end else begin
      end_delay = test_on ? 1.1 : 2.0 * core_period;
      wait_core(4);
      for (int n = 0; n < 8; n++) begin
        @(posedge core_clk);
        release_time = $realtime + end_delay;
        restart_time = next_fabric_tick(grid, release_time + restart_ns);
        if (restart_time - release_time < restart_ns + STALE_RESTART_STEP)
          break;
      end
      #1.1;
    end
    core_rst_n = 1'b1;
    rise_time  = $realtime;
    reset_expected_registers();
  endtask

  // Registers and STATUS after the last core reset. A register holding a
  // value written before the first reset shows a replayed write.
  task automatic check_stale_registers(input string what, input string last_reset,
                                       input word_t written [$], input word_t expected [9],
                                       input word_t other [9], input bit either [9],
                                       input bit executed [9], inout int next_word,
                                       inout word_t sent [$]);
    string       replayed;
    string       wrong;
    string       not_executed;
    read_request registers;
    read_request reads [$];
    bit          must_end [$];
    string       roles [$];
    reads.delete();
    must_end.delete();
    roles.delete();
    status_expected = '0;
    status_mask     = '0;
    registers = read_registers(REG_H0, 9);
    foreach (registers.mask[n])
      registers.mask[n] = '0;
    reads.push_back(registers);
    reads.push_back(read_registers(REG_STATUS, 1));
    foreach (reads[r]) begin
      must_end.push_back(1'b0);
      roles.push_back("");
    end
    wait_ingress_empty(2000);
    wait_quiet();
    check_journal(what, reads, must_end, roles, 1'b0, next_word, sent);

    replayed     = "";
    wrong        = "";
    not_executed = "";
    if (registers.received.size() == 9) begin
      foreach (expected[i]) begin
        word_t observed;
        observed = registers.received[i];
        if (observed === expected[i] || (either[i] && observed === other[i]))
          continue;
        if (already_sent(observed, written))
          replayed = {replayed, $sformatf(" H%0d=%h", i, observed)};
        else if (executed[i])
          not_executed = {not_executed, $sformatf(" H%0d=%h (expected %h)", i, observed,
                                                  expected[i])};
        else
          wrong = {wrong, $sformatf(" H%0d=%h (expected %h)", i, observed, expected[i])};
      end
      if (replayed != "")
        fail($sformatf("%s: register write from before the first core reset executed again %s:%s",
                       what, $sformatf("after the %s", last_reset), replayed));
      if (not_executed != "")
        fail($sformatf("%s: a packet taken after in_ready rose was not executed:%s", what,
                       not_executed));
      if (wrong != "")
        fail($sformatf("%s: registers after the %s core reset:%s", what, last_reset, wrong));
    end
  endtask

  task automatic stale_acknowledge_case(input stale_case_t trial);
    word_t       values [$];
    word_t       written [$];
    word_t       sent [$];
    word_t       new_h0;
    word_t       expected [9];
    word_t       other [9];
    bit          either [9];
    bit          executed [9];
    bit          in_window [3];
    int          taken [3];
    int          next_word;
    realtime     stop_time;
    realtime     rise_time;
    realtime     release_time;
    realtime     restart_time;
    string       mode;
    read_request window_read;
    read_request reads [$];
    bit          must_end [$];
    string       roles [$];

    // Locals cleared by hand, because Verilator keeps them from one call to
    // the next
    values.delete();
    written.delete();
    sent.delete();
    reads.delete();
    must_end.delete();
    roles.delete();
    mode = trial.test_on ? "test" : "function";
    $display("[%0t] %s: second core reset in %s mode with fabric_clk stopped in the first one's %s",
             $realtime, trial.name, mode, "handshake");

    // Clean start
    response_journal = 1'b0;
    restart_watch    = 1'b0;
    ingress_hold     = 1'b0;
    test_mode        = 1'b0;
    flush_host();
    abandon_frame();
    reset_expected_registers();
    error_known   = 1'b1;
    response_mode = READY_HIGH;
    reset_all();

    // Ingress FIFO filled from zero: writes of H1 to H6, a read of H5 and
    // H6, and a write of H7 and H8
    for (int i = 1; i < 9; i++)
      written.push_back((rng.word() & 32'hFFFF_FFF0) | word_t'(i));
    for (int i = 1; i < 7; i++) begin
      values = '{written[i - 1]};
      write_registers(REG_H0 + i, values);
    end
    void'(read_registers(REG_H0 + 5, 2));
    values = '{written[6], written[7]};
    write_registers(REG_H0 + 7, values);
    wait_reads(2000);
    sent.push_back(written[4]);
    sent.push_back(written[5]);

    stop_in_first_handshake(trial.name, trial.phase, stop_time);
    wait_core(16);
    if (trial.test_on)
      test_mode = 1'b1;
    wait_core(2);
    journal_words.delete();
    taken_edges.delete();
    response_journal  = 1'b1;
    restart_edge      = 0;
    ready_fall_edge   = 0;
    rise_fabric_cycle = 0;
    offered_at_rise   = 1'b0;
    restart_watch     = 1'b1;

    // Second core reset
    stopped_core_reset(trial.test_on, 1'b0, trial.restart_ns, stop_time, rise_time, release_time,
                       restart_time);
    error_known = 1'b0;

    // A write of H0 and a read, offered from the first fabric_clk edge
    new_h0 = (rng.word() & 32'hFFFF_FFF0) | 32'h0000_0009;
    values = '{new_h0};
    write_registers(REG_H0, values);
    window_read = read_registers(REG_ID, 1);
    in_valid = 1'b1;
    in_data  = ingress_queue[0].data;
    in_last  = ingress_queue[0].last;

    // fabric_clk runs again
    core_flush_cycles = FLUSH_CYCLES;
    #(restart_time - 0.2 - $realtime);
    fabric_clock_stopped = 1'b0;
    $display("[%0t] %s: fabric_clk runs again %0.1f ns after the core reset ends", restart_time,
             trial.name, restart_time - release_time);
    if (trial.test_on) begin
      #(trial.test_low_ns);
      test_mode = 1'b0;
    end
    check_rise_bound(trial.name);
    wait_ingress_empty(2000);
    foreach (taken[n]) begin
      taken[n]     = n < taken_edges.size() ? taken_edges[n] : 0;
      in_window[n] = taken[n] > 0 && taken[n] <= FALL_EDGES;
    end
    if (!in_window[0] && !offered_at_rise)
      fail($sformatf("%s: no word was offered as in_ready rose after the core reset", trial.name));

    // Answers
    $display("[%0t] %s: words after the restart taken at fabric_clk edges %0d %0d %0d", $realtime,
             trial.name, taken[0], taken[1], taken[2]);
    reads.push_back(window_read);
    must_end.push_back(in_window[2]);
    roles.push_back($sformatf("read taken at fabric_clk edge %0d", taken[2]));
    wait_quiet();
    next_word = 0;
    check_journal(trial.name, reads, must_end, roles, 1'b1, next_word, sent);

    foreach (expected[i]) begin
      expected[i] = '0;
      other[i]    = '0;
      either[i]   = 1'b0;
      executed[i] = 1'b0;
    end
    expect_written(0, new_h0, in_window[0], in_window[1], expected, other, either, executed);
    check_stale_registers(trial.name, "second", written, expected, other, either, executed,
                          next_word, sent);

    response_journal = 1'b0;
    restart_watch    = 1'b0;
    pending_reads.delete();
  endtask

  // -------------------------------------------------------------------------
  // Third core reset on a stale acknowledgement
  // -------------------------------------------------------------------------

  // A second core reset ends in the stop of the K1 cases, and fabric_clk
  // restarts just before the core settles on the first reset's
  // acknowledgement. The fabric side's clear then lasts one cycle, and its
  // acknowledgement is still set when fabric_clk stops again after run_edges
  // edges. A third core reset ends while it is stopped, and the core can
  // settle on that acknowledgement once more. A word taken at the restart
  // must not move the write pointer away from the core's, or the core replays
  // the 16 words written before the first reset.
  typedef struct {
    string name;
    int    phase;
    bit    second_test_on;
    real   second_restart_ns;
    int    run_edges;
    bit    test_on;
    real   restart_ns;
    real   test_low_ns;
  } third_case_t;

  third_case_t third_cases [$];

  function automatic void add_third_case(input string name, input int phase,
                                         input bit second_test_on, input real second_restart_ns,
                                         input int run_edges, input bit test_on,
                                         input real restart_ns, input real test_low_ns);
    third_case_t trial;
    trial.name              = name;
    trial.phase             = phase;
    trial.second_test_on    = second_test_on;
    trial.second_restart_ns = second_restart_ns;
    trial.run_edges         = run_edges;
    trial.test_on           = test_on;
    trial.restart_ns        = restart_ns;
    trial.test_low_ns       = test_low_ns;
    third_cases.push_back(trial);
  endfunction

  task automatic third_reset_case(input third_case_t trial);
    word_t       values [$];
    word_t       written [$];
    word_t       sent [$];
    word_t       new_h0;
    word_t       expected [9];
    word_t       other [9];
    bit          either [9];
    bit          executed [9];
    bit          in_window [3];
    int          taken [3];
    int          next_word;
    realtime     stop_time;
    realtime     rise_time;
    realtime     release_time;
    realtime     restart_time;
    string       second_mode;
    string       mode;
    read_request window_read;
    read_request reads [$];
    bit          must_end [$];
    string       roles [$];

    // Locals cleared by hand, because Verilator keeps them from one call to
    // the next
    values.delete();
    written.delete();
    sent.delete();
    reads.delete();
    must_end.delete();
    roles.delete();
    second_mode = trial.second_test_on ? "test" : "function";
    mode        = trial.test_on ? "test" : "function";
    $display("[%0t] %s: third core reset in %s mode, after a second one in %s mode %s",
             $realtime, trial.name, mode, second_mode, "with fabric_clk stopped");

    // Clean start
    response_journal = 1'b0;
    restart_watch    = 1'b0;
    ingress_hold     = 1'b0;
    test_mode        = 1'b0;
    flush_host();
    abandon_frame();
    reset_expected_registers();
    error_known   = 1'b1;
    response_mode = READY_HIGH;
    reset_all();

    // Ingress FIFO filled from zero: a read of ID, writes of H1 to H4, a
    // read of them, and writes of H5 to H8. A one-word packet comes first, so
    // that a replay from word 1 executes whole packets.
    for (int i = 1; i < 9; i++)
      written.push_back((rng.word() & 32'hFFFF_FFF0) | word_t'(i));
    void'(read_registers(REG_ID, 1));
    for (int i = 1; i < 5; i++) begin
      values = '{written[i - 1]};
      write_registers(REG_H0 + i, values);
    end
    void'(read_registers(REG_H0 + 1, 4));
    values = '{written[4], written[5]};
    write_registers(REG_H0 + 5, values);
    values = '{written[6], written[7]};
    write_registers(REG_H0 + 7, values);
    wait_reads(2000);
    for (int i = 0; i < 4; i++)
      sent.push_back(written[i]);

    stop_in_first_handshake(trial.name, trial.phase, stop_time);
    wait_core(16);
    if (trial.second_test_on)
      test_mode = 1'b1;
    wait_core(2);
    journal_words.delete();
    response_journal = 1'b1;

    // Second core reset, and fabric_clk run for run_edges edges
    stopped_core_reset(trial.second_test_on, 1'b1, trial.second_restart_ns, stop_time,
                       rise_time, release_time, restart_time);
    error_known = 1'b0;
    #(restart_time - 0.2 - $realtime);
    fabric_clock_stopped = 1'b0;
    if (trial.second_test_on) begin
      #(trial.test_low_ns);
      test_mode = 1'b0;
    end

    // Stopped a quarter period after the last rising edge, clear of the
    // clock's own events
    stop_time = restart_time + (trial.run_edges - 1) * fabric_period;
    #(stop_time + 0.25 * fabric_period - $realtime);
    fabric_clock_stopped = 1'b1;
    $display("[%0t] %s: fabric_clk ran %0d edges from %0.1f ns after core_rst_n rose, %s %b",
             $realtime, trial.name, trial.run_edges, restart_time - rise_time,
             "and stopped with in_ready", in_ready);

    wait_core(16);
    if (trial.test_on)
      test_mode = 1'b1;
    wait_core(2);
    taken_edges.delete();
    restart_edge      = 0;
    ready_fall_edge   = 0;
    rise_fabric_cycle = 0;
    offered_at_rise   = 1'b0;
    restart_watch     = 1'b1;

    // Third core reset
    stopped_core_reset(trial.test_on, 1'b1, trial.restart_ns, stop_time, rise_time, release_time,
                       restart_time);

    // A read of H1 to H4 and a write of H0, offered from the first fabric_clk
    // edge
    new_h0 = (rng.word() & 32'hFFFF_FFF0) | 32'h0000_0009;
    window_read = read_registers(REG_H0 + 1, 4);
    values = '{new_h0};
    write_registers(REG_H0, values);
    in_valid = 1'b1;
    in_data  = ingress_queue[0].data;
    in_last  = ingress_queue[0].last;

    // fabric_clk runs again
    core_flush_cycles = FLUSH_CYCLES;
    #(restart_time - 0.2 - $realtime);
    fabric_clock_stopped = 1'b0;
    $display("[%0t] %s: fabric_clk runs again %0.1f ns after core_rst_n rises", restart_time,
             trial.name, restart_time - rise_time);
    if (trial.test_on) begin
      #(trial.test_low_ns);
      test_mode = 1'b0;
    end
    check_rise_bound(trial.name);
    wait_ingress_empty(2000);
    foreach (taken[n]) begin
      taken[n]     = n < taken_edges.size() ? taken_edges[n] : 0;
      in_window[n] = taken[n] > 0 && taken[n] <= FALL_EDGES;
    end
    if (!in_window[0] && !offered_at_rise)
      fail($sformatf("%s: no word was offered as in_ready rose after the core reset", trial.name));

    // Answers
    $display("[%0t] %s: words after the restart taken at fabric_clk edges %0d %0d %0d", $realtime,
             trial.name, taken[0], taken[1], taken[2]);
    reads.push_back(window_read);
    must_end.push_back(1'b0);
    roles.push_back("");
    wait_quiet();
    next_word = 0;
    check_journal(trial.name, reads, must_end, roles, 1'b1, next_word, sent);
    if (!in_window[0] && window_read.ended_early)
      fail($sformatf("%s: a read taken after in_ready rose was ended early", trial.name));

    // A packet whose header was taken in the first 3 cycles may be lost
    foreach (expected[i]) begin
      expected[i] = '0;
      other[i]    = '0;
      either[i]   = 1'b0;
      executed[i] = 1'b0;
    end
    expect_written(0, new_h0, in_window[1], in_window[1], expected, other, either, executed);
    check_stale_registers(trial.name, "third", written, expected, other, either, executed,
                          next_word, sent);

    response_journal = 1'b0;
    restart_watch    = 1'b0;
    pending_reads.delete();
  endtask
  task automatic run_core_reset_stopped();
    real c;
    real f;
    c = core_period;
    f = fabric_period;

    // c and f are the clock periods, and the columns the arguments of
    // add_core_case
    stopped_core_cases.delete();
    add_core_case("F1", 0, 0.0,   7.3 * c, 21.0 * c, FUNCTION_MODE,    0.0,     OFFER_FALL,      0);
    add_core_case("F2", 0, 0.0,   6.7 * c, 9.1 * c,  FUNCTION_MODE,    0.0,     OFFER_EDGE_1,    0);
    add_core_case("F3", 0, 0.0,   8.2 * c, 14.0 * c, FUNCTION_MODE,    0.0,     OFFER_EDGE_2,    0);
    add_core_case("F4", 0, 0.0,   6.9 * c, 30.0 * c, FUNCTION_MODE,    0.0,     OFFER_EDGE_3,    0);
    add_core_case("F5", 0, 0.0,   7.1 * c, 17.0 * c, FUNCTION_MODE,    0.0,     OFFER_REST_1,    0);
    add_core_case("F6", 0, 0.0,   8.6 * c, 0.4 * c,  FUNCTION_MODE,    0.0,     OFFER_REST_FALL, 0);
    add_core_case("F7", 0, 0.0,   7.7 * c, 12.0 * c, FUNCTION_MODE,    0.0,     OFFER_FALL,      2);
    add_core_case("F8", 0, 0.0,   9.1 * c, 16.0 * c, FUNCTION_MODE,    0.0,     OFFER_FALL,      5);
    add_core_case("F9", 0, 0.0,   6.6 * c, 1.1 * c,  FUNCTION_MODE,    0.0,     OFFER_FALL,      8);
    add_core_case("T1", 0, 0.0,   3.3 * c, 12.0 * c, TEST_LOW_RUNNING, 2.3 * f, OFFER_FALL,      0);
    add_core_case("T2", 0, 0.0,   2.1 * c, 15.0 * c, TEST_LOW_STOPPED, 0.0,     OFFER_EDGE_2,    0);
    add_core_case("T3", 0, 0.0,   8.0 * c, 13.0 * c, TEST_LOW_PULSE,   0.0,     OFFER_FALL,      0);
    add_core_case("T4", 0, 0.0,   4.4 * c, 10.0 * c, TEST_LOW_RUNNING, 5.1 * f, OFFER_EDGE_1,    0);
    add_core_case("T5", 0, 0.0,   5.2 * c, 18.0 * c, TEST_LOW_RUNNING, 3.7 * f, OFFER_FALL,      4);
    add_core_case("T6", 0, 0.0,   1.4 * c, 0.2 * c,  TEST_LOW_RUNNING, 0.9 * f, OFFER_REST_FALL, 0);
    add_core_case("S1", 1, -37.0, 45.0,    60.0,     TEST_LOW_RUNNING, 1.3 * f, OFFER_FALL,      0);
    add_core_case("S2", 1, 0.0,   52.0,    40.0,     TEST_LOW_RUNNING, 0.7 * f, OFFER_EDGE_1,    0);
    add_core_case("S3", 1, 150.0, 38.0,    55.0,     TEST_LOW_RUNNING, 2.1 * f, OFFER_FALL,      0);
    add_core_case("S4", 1, 410.0, 61.0,    35.0,     TEST_LOW_STOPPED, 0.0,     OFFER_EDGE_3,    0);
    add_core_case("S5", 1, -95.0, 33.0,    70.0,     TEST_LOW_RUNNING, 0.4 * f, OFFER_EDGE_2,    0);
    add_core_case("S6", 1, 0.0,   47.0,    25.0,     TEST_LOW_STOPPED, 0.0,     OFFER_FALL,      0);
    add_core_case("S7", 1, 23.3,  40.0,    50.0,     TEST_LOW_RUNNING, 1.9 * f, OFFER_EDGE_3,    0);
    add_core_case("S8", 1, 95.0,  29.0,    44.0,     TEST_LOW_RUNNING, 1.1 * f, OFFER_REST_1,    0);
    foreach (stopped_core_cases[n])
      stopped_core_reset_case(stopped_core_cases[n]);

    // Second core reset on the first one's acknowledgement. The first reset
    // is released phase + 1 core_clk edges after a fabric_clk edge, which
    // takes the stop through the 8 alignments of the two clocks in each
    // mode. The columns are the arguments of add_stale_case.
    stale_cases.delete();
    add_stale_case("K1a", 0, 0, 0.8,  0.0);
    add_stale_case("K1b", 1, 0, 32.3, 1.3 * f);
    add_stale_case("K1c", 0, 1, 5.3,  0.0);
    add_stale_case("K1d", 1, 1, 27.3, 9.9 * f);
    add_stale_case("K1e", 0, 2, 10.3, 0.0);
    add_stale_case("K1f", 1, 2, 23.3, 2.1 * f);
    add_stale_case("K1g", 0, 3, 15.3, 0.0);
    add_stale_case("K1h", 1, 3, 19.3, 0.7 * f);
    add_stale_case("K1i", 0, 4, 20.3, 0.0);
    add_stale_case("K1j", 1, 4, 14.3, 3.7 * f);
    add_stale_case("K1k", 0, 5, 25.3, 0.0);
    add_stale_case("K1l", 1, 5, 9.3,  5.1 * f);
    add_stale_case("K1m", 0, 6, 29.3, 0.0);
    add_stale_case("K1n", 1, 6, 4.3,  1.9 * f);
    add_stale_case("K1o", 0, 7, 32.3, 0.0);
    add_stale_case("K1p", 1, 7, 0.8,  0.4 * f);
    foreach (stale_cases[n])
      stale_acknowledge_case(stale_cases[n]);

    // Third core reset after a second one whose clear lasts one cycle. The
    // delays are taken through the windows where the second restart gives
    // that clear and the third one finds the stale acknowledgement (K16a to
    // K16j), and just outside them (K16k to K16p). The columns are the
    // arguments of add_third_case.
    third_cases.delete();
    add_third_case("K16a", 0, 0, 31.3, 4, 1, 24.3, 0.3 * f);
    add_third_case("K16b", 1, 0, 33.3, 4, 0, 23.3, 0.0);
    add_third_case("K16c", 2, 1, 30.3, 4, 0, 16.3, 0.9 * f);
    add_third_case("K16d", 3, 1, 29.3, 4, 1, 28.3, 0.7 * f);
    add_third_case("K16e", 4, 0, 30.8, 3, 0, 5.3,  0.0);
    add_third_case("K16f", 5, 1, 31.3, 3, 1, 20.3, 0.4 * f);
    add_third_case("K16g", 6, 0, 32.3, 4, 0, 13.3, 0.0);
    add_third_case("K16h", 7, 0, 34.3, 4, 0, 33.8, 0.0);
    add_third_case("K16i", 0, 1, 32.3, 4, 1, 19.8, 1.1 * f);
    add_third_case("K16j", 1, 0, 31.8, 4, 1, 31.3, 0.9 * f);
    add_third_case("K16k", 2, 0, 27.3, 4, 0, 23.3, 0.0);
    add_third_case("K16l", 3, 0, 37.8, 4, 1, 24.3, 0.7 * f);
    add_third_case("K16m", 4, 1, 25.3, 4, 0, 23.3, 0.5 * f);
    add_third_case("K16n", 5, 0, 32.3, 4, 0, 38.3, 0.0);
    add_third_case("K16o", 6, 1, 30.3, 4, 1, 13.3, 0.3 * f);
    add_third_case("K16p", 7, 0, 30.3, 4, 0, 8.3,  0.0);
    foreach (third_cases[n])
      third_reset_case(third_cases[n]);

    // Function mode with both domains out of reset
    test_mode = 1'b0;
    flush_host();
    reset_expected_registers();
    error_known = 1'b1;
    reset_all();
    void'(read_registers(REG_ID, 7));
    void'(read_registers(REG_H0, 9));
    wait_reads(2000);
  endtask

endmodule
