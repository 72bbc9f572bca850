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
  // core clock edge. A stopped fabric clock is held low and restarts on its
  // own grid.
  bit fabric_clock_stopped;

  initial begin
    core_clk = 1'b0;
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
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
      if (ingress_queue.size() > 0 && !rng.percent(ingress_gap_percent)) begin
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

  function automatic void accept_response(input word_t data, input logic last);
    read_request request;
    int index;
    bit word_matches;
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
      "stopped_clock_reset": return 100.0;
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
  // identification back on the way
  task automatic configure(input coefficients_t h, input int boxes);
    read_request identity;
    set_homography(h);
    random_boxes(boxes);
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
  // Nominal mapping, two pixels in every clock
  // -------------------------------------------------------------------------

  task automatic run_nominal();
    word_t words [DIST_WORDS];
    frame_plan band;
    word_t value;
    random_distribution(words);
    load_distribution(words);
    configure(H_NOMINAL, BUILD_BOXES);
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
  // Fabric reset in test mode with the fabric clock stopped
  // -------------------------------------------------------------------------

  // The reset reaches the fabric flops through the test bypass while no
  // fabric edge can clear them synchronously, so only their asynchronous
  // reset empties the ingress FIFO. The words moved before it are no
  // multiple of 32, so a write pointer left standing differs from a reset one.
  task automatic run_stopped_clock_reset();
    int target;
    word_t first_value [$];
    word_t second_value [$];
    word_t third_value [$];
    word_t samples [$];
    read_request request;
    longint transfers_before;
    longint moved;

    // Traffic before the reset
    target = REG_H0 + 4;
    first_value.push_back(32'h1111_A5A5);
    second_value.push_back(32'h2222_5A5A);
    for (int n = 0; n < 3; n++)
      samples.push_back(rng.word());
    transfers_before = ingress_transfers;
    write_registers(target, first_value);
    write_registers(target, second_value);
    write_distribution(700, samples);
    request = read_registers(target, 1);
    wait_reads();
    moved = ingress_transfers - transfers_before;
    $display("[%0t] %0d ingress words moved before the reset", $realtime, moved);
    if (moved % 32 == 0)
      fail($sformatf("%0d ingress words moved, a multiple of 32", moved));
    wait_fabric(20);

    // Test mode holds both SRAM chip selects inactive, so the pixel stream
    // and the host port stay idle until it ends.
    @(posedge core_clk);
    test_mode = 1'b1;
    wait_core(4);
    fabric_clock_stopped = 1'b1;
    wait_core(4);

    // Reset pulse with the fabric clock low, and the core flushed and out of
    // its clear before the clock restarts
    #(0.37 * core_period);
    fabric_rst_n = 1'b0;
    wait_core(6);
    #(0.21 * core_period);
    fabric_rst_n = 1'b1;
    wait_core(24);
    fabric_clock_stopped = 1'b0;
    wait_fabric(8);
    @(posedge core_clk);
    test_mode = 1'b0;
    wait_fabric(40);

    // The fabric side never saw the core's ready status fall, so in_ready
    // waits for a fabric reset with the clock running.
    $display("[%0t] in_ready is %b after the stopped-clock reset", $realtime, in_ready);
    #(0.41 * fabric_period);
    fabric_rst_n = 1'b0;
    wait_fabric(6);
    #(0.29 * fabric_period);
    fabric_rst_n = 1'b1;
    wait_in_ready(200);

    // Nothing replayed, answered or flagged
    expect_status('0, FLAG_BITS);
    request = read_registers(target, 1);
    request = read_distribution(700, 3);
    wait_reads();

    // New traffic after the reset
    third_value.push_back(32'h3333_C3C3);
    write_registers(target, third_value);
    request = read_registers(target, 1);
    request = read_registers(REG_ID, 7);
    wait_reads();
    expect_status('0, FLAG_BITS);
  endtask

endmodule
