// ---------------------------------------------------------------------------
// adb_tb_pkg.sv  Packet, register and stimulus helpers for the testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

package adb_tb_pkg;

  import adb_model_pkg::*;

  // =========================================================================
  // Packets
  // =========================================================================

  localparam int OP_WRITE_REG  = 1;
  localparam int OP_WRITE_DIST = 2;
  localparam int OP_READ_REG   = 3;
  localparam int OP_READ_DIST  = 4;
  localparam int OP_COMMIT     = 5;

  localparam int MAX_COUNT     = 4095;

  function automatic word_t header(input int op, input int count, input int address);
    return {op[3:0], count[11:0], 4'h0, address[11:0]};
  endfunction

  // =========================================================================
  // Registers
  // =========================================================================

  localparam int REG_ID          = 'h000;
  localparam int REG_STATUS      = 'h001;
  localparam int REG_DROPPED     = 'h002;
  localparam int REG_FRAMES      = 'h003;
  localparam int REG_STALLS      = 'h004;
  localparam int REG_HOST_STALLS = 'h005;
  localparam int REG_BOXES       = 'h006;
  localparam int REG_H0          = 'h010;
  localparam int REG_BOX_BASE    = 'h040;

  localparam word_t ID_VALUE     = 32'h41444231;
  localparam int    BUILD_BOXES  = 11;

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_FRAME_ACTIVE   = 1;
  localparam int STATUS_SYNC_HELD      = 2;
  localparam int STATUS_ERROR          = 3;
  localparam int STATUS_CORE_RESET     = 4;

  localparam word_t MASK_BOX_X     = 32'h07FF07FF;
  localparam word_t MASK_BOX_Y     = 32'h03FF03FF;
  localparam word_t MASK_BOX_SHAPE = 32'h80FFFFFF;

  localparam int FIFO_WORDS      = 16;
  localparam int START_LIMIT     = 3000;
  localparam int BAND_LINES      = 64;
  localparam int BAND_PAIRS      = BAND_LINES * PAIRS_PER_LINE;
  localparam int FRAME_PAIRS     = FRAME_HEIGHT * PAIRS_PER_LINE;

  function automatic int box_register(input int k, input int field);
    return REG_BOX_BASE + 4 * k + field;
  endfunction

  // =========================================================================
  // Homographies
  // =========================================================================

  typedef int coefficients_t [9];

  // Full steering, specification section 2.6
  localparam coefficients_t H_FULL_STEERING = '{114713, -24114, -8388608,
                                                12057, 229426, 33554432,
                                                48, -40, 1048576};

  // Nominal lamp mapping, 0.11 sample in x and 0.22 in y for each pixel
  localparam coefficients_t H_NOMINAL = '{115343, 0, 0,
                                          0, 230686, 0,
                                          0, 0, 1048576};

  // =========================================================================
  // Pseudo-random numbers
  // =========================================================================

  // Generator in the bench, so that every simulator draws the same stimulus
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function word_t word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform over low to high, both included
    function int range(input int low, input int high);
      longint unsigned value;
      value = next();
      return low + int'(value[62:32]) % (high - low + 1);
    endfunction

    function bit percent(input int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  // Smooth beam with a noisy low part, so that a wrong address still shows
  function automatic word_t beam_word(input int address, input longint unsigned seed);
    word_t word;
    random_source noise;
    noise = new(seed + 64'(address) * 64'd7919);
    for (int n = 0; n < 4; n++) begin
      int x;
      int y;
      int level;
      x = 2 * (address % QUADS) + (n & 1);
      y = 2 * (address / QUADS) + (n >> 1);
      level = 255 - ((x - 64) * (x - 64)) / 24 - ((y - 44) * (y - 44)) / 12;
      if (level < 0)
        level = 0;
      level = (level & 'hE0) | noise.range(0, 31);
      word[8 * n +: 8] = level[7:0];
    end
    return word;
  endfunction

  // =========================================================================
  // Reads in flight
  // =========================================================================

  class read_request;
    int     address;
    int     count;
    bit     distribution;
    word_t  expected [$];
    word_t  mask [$];
    word_t  received [$];
    bit     header_sent;
    bit     early_end_allowed;
    bit     ended_early;
    bit     done;
    longint done_cycle;

    function new(input int address, input int count, input bit distribution);
      this.address      = address;
      this.count        = count;
      this.distribution = distribution;
      header_sent       = 1'b0;
      early_end_allowed = 1'b0;
      ended_early       = 1'b0;
      done              = 1'b0;
      done_cycle        = 0;
    endfunction
  endclass

  // =========================================================================
  // Frames to check
  // =========================================================================

  // A frame with a second model runs on exactly one of the two sets
  class frame_plan;
    adb_model model;
    adb_model other;
    int       check_lines;
    bit       old_or_new;
    bit       fits_model;
    bit       fits_other;
    string    name;

    function new(input adb_model model, input int check_lines, input string name);
      this.model       = model;
      this.other       = null;
      this.check_lines = check_lines;
      this.old_or_new  = 1'b0;
      this.fits_model  = 1'b1;
      this.fits_other  = 1'b1;
      this.name        = name;
    endfunction
  endclass

endpackage
