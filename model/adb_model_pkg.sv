// ---------------------------------------------------------------------------
// adb_model_pkg.sv  Bit-exact reference model of the pixel function
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

package adb_model_pkg;

  // =========================================================================
  // Geometry
  // =========================================================================

  localparam int FRAME_WIDTH    = 1152;
  localparam int FRAME_HEIGHT   = 576;
  localparam int PAIRS_PER_LINE = FRAME_WIDTH / 2;
  localparam int TILE_SIZE      = 64;
  localparam int TILE_SHIFT     = 6;
  localparam int CORNER_COLUMNS = FRAME_WIDTH / TILE_SIZE + 1;
  localparam int CORNER_ROWS    = FRAME_HEIGHT / TILE_SIZE + 1;

  localparam int SAMPLES        = 128;
  localparam int QUADS          = SAMPLES / 2;
  localparam int DIST_WORDS     = QUADS * QUADS;
  localparam int BANKS          = 8;

  localparam int MAX_BOXES      = 16;
  localparam int FULL_LIGHT     = 256;
  localparam int MAX_DISTANCE   = 1023;

  localparam int POSITION_MIN   = -32768;
  localparam int POSITION_MAX   = 32767;

  typedef logic [31:0] word_t;

  // =========================================================================
  // Distribution addressing
  // =========================================================================

  function automatic int dist_address(input int x, input int y);
    return QUADS * (y >>> 1) + (x >>> 1);
  endfunction

  function automatic int byte_select(input int x, input int y);
    return 2 * (y & 1) + (x & 1);
  endfunction

  function automatic bit sample_in_range(input int x, input int y);
    return x >= 0 && x < SAMPLES && y >= 0 && y < SAMPLES;
  endfunction

  function automatic int quad_bank(input int qx, input int qy);
    return 4 * (qy & 1) + (qx & 3);
  endfunction

  function automatic int quad_bank_word(input int qx, input int qy);
    return 16 * ((qy >>> 1) & 31) + ((qx >>> 2) & 15);
  endfunction

  function automatic int word_byte(input word_t word, input int n);
    return int'((word >> (8 * n)) & 32'hFF);
  endfunction

  // =========================================================================
  // Homography at tile corners
  // =========================================================================

  // SystemVerilog division truncates toward zero, and the specification
  // asks for floor. The divisor is always positive here.
  function automatic longint floor_divide(input longint numerator, input longint divisor);
    longint quotient;
    quotient = numerator / divisor;
    if (numerator % divisor != 0 && numerator < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int clamp_position(input longint position);
    if (position < longint'(POSITION_MIN))
      return POSITION_MIN;
    if (position > longint'(POSITION_MAX))
      return POSITION_MAX;
    return int'(position);
  endfunction

  function automatic void corner_position(input int h[9], input int u, input int v,
                                          output int x, output int y);
    longint nx;
    longint ny;
    longint d;
    nx = longint'(h[0]) * u + longint'(h[1]) * v + longint'(h[2]);
    ny = longint'(h[3]) * u + longint'(h[4]) * v + longint'(h[5]);
    d  = longint'(h[6]) * u + longint'(h[7]) * v + longint'(h[8]);
    if (d <= 0) begin
      x = POSITION_MIN;
      y = POSITION_MIN;
    end else begin
      x = clamp_position(floor_divide(nx * 256, d));
      y = clamp_position(floor_divide(ny * 256, d));
    end
  endfunction

  // =========================================================================
  // Interpolation and bilinear lanes
  // =========================================================================

  function automatic int tile_blend(input int a, input int b,
                                    input int c00, input int c10, input int c01, input int c11);
    return (64 - a) * (64 - b) * c00 + a * (64 - b) * c10 + (64 - a) * b * c01 + a * b * c11;
  endfunction

  function automatic int bilinear(input int s00, input int s10, input int s01, input int s11,
                                  input int fx, input int fy);
    int top;
    int bottom;
    top    = s00 * (64 - fx) + s10 * fx;
    bottom = s01 * (64 - fx) + s11 * fx;
    return top * (64 - fy) + bottom * fy;
  endfunction

  // =========================================================================
  // Glare mask
  // =========================================================================

  function automatic int box_attenuation(input word_t box_x, input word_t box_y,
                                         input word_t box_shape, input int u, input int v);
    int left;
    int right;
    int top;
    int bottom;
    int margin;
    int dx;
    int dy;
    int distance;
    int attenuation;
    if (!box_shape[31])
      return FULL_LIGHT;
    margin   = int'(box_shape[7:0]);
    left     = int'(box_x[10:0]) - margin;
    right    = int'(box_x[26:16]) + margin;
    top      = int'(box_y[9:0]) - margin;
    bottom   = int'(box_y[25:16]) + margin;
    dx       = max3(left - u, u - right, 0);
    dy       = max3(top - v, v - bottom, 0);
    distance = dx > dy ? dx : dy;
    if (distance > MAX_DISTANCE)
      distance = MAX_DISTANCE;
    attenuation = int'(box_shape[23:16]) + ((int'(box_shape[15:8]) * distance) >>> 2);
    return attenuation < FULL_LIGHT ? attenuation : FULL_LIGHT;
  endfunction

  function automatic int max3(input int a, input int b, input int c);
    int m;
    m = a > b ? a : b;
    return m > c ? m : c;
  endfunction

  function automatic int output_pixel(input int value, input int attenuation);
    return int'((longint'(value) * attenuation) >>> 18);
  endfunction

  // =========================================================================
  // Frame model
  // =========================================================================

  class adb_model;

    word_t distribution [DIST_WORDS];
    int    h [9];
    word_t box_x [MAX_BOXES];
    word_t box_y [MAX_BOXES];
    word_t box_shape [MAX_BOXES];
    int    n_boxes;

    int    corner_x [CORNER_ROWS][CORNER_COLUMNS];
    int    corner_y [CORNER_ROWS][CORNER_COLUMNS];

    // Second word per address for pixels fetched while the host writes
    word_t distribution_new [DIST_WORDS];
    bit    changed [DIST_WORDS];

    function new(int boxes);
      n_boxes = boxes;
      foreach (distribution[a]) begin
        distribution[a]     = '0;
        distribution_new[a] = '0;
        changed[a]  = 1'b0;
      end
      foreach (h[i])
        h[i] = 0;
      foreach (box_x[k]) begin
        box_x[k]     = '0;
        box_y[k]     = '0;
        box_shape[k] = '0;
      end
      update_corners();
    endfunction

    function void copy_configuration(adb_model source);
      h = source.h;
      box_x = source.box_x;
      box_y = source.box_y;
      box_shape = source.box_shape;
      update_corners();
    endfunction

    function void update_corners();
      for (int j = 0; j < CORNER_ROWS; j++)
        for (int i = 0; i < CORNER_COLUMNS; i++)
          corner_position(h, TILE_SIZE * i, TILE_SIZE * j, corner_x[j][i], corner_y[j][i]);
    endfunction

    // Position with 20 fractional bits
    function void position(input int u, input int v, output int px, output int py);
      int ti;
      int tj;
      int a;
      int b;
      ti = u >>> TILE_SHIFT;
      tj = v >>> TILE_SHIFT;
      a  = u & (TILE_SIZE - 1);
      b  = v & (TILE_SIZE - 1);
      px = tile_blend(a, b, corner_x[tj][ti], corner_x[tj][ti + 1],
                      corner_x[tj + 1][ti], corner_x[tj + 1][ti + 1]);
      py = tile_blend(a, b, corner_y[tj][ti], corner_y[tj][ti + 1],
                      corner_y[tj + 1][ti], corner_y[tj + 1][ti + 1]);
    endfunction

    function void footprint(input int u, input int v,
                            output int xi, output int yi, output int fx, output int fy);
      int px;
      int py;
      position(u, v, px, py);
      xi = px >>> 20;
      yi = py >>> 20;
      fx = (px >>> 14) & 63;
      fy = (py >>> 14) & 63;
    endfunction

    // use_new selects distribution_new for a changed word
    function int sample_from(input int x, input int y, input bit use_new);
      int address;
      if (!sample_in_range(x, y))
        return 0;
      address = dist_address(x, y);
      if (use_new && changed[address])
        return word_byte(distribution_new[address], byte_select(x, y));
      return word_byte(distribution[address], byte_select(x, y));
    endfunction

    function int sample(input int x, input int y);
      return sample_from(x, y, 1'b0);
    endfunction

    function int attenuation(input int u, input int v);
      int minimum;
      int att;
      minimum = FULL_LIGHT;
      for (int k = 0; k < n_boxes; k++) begin
        att = box_attenuation(box_x[k], box_y[k], box_shape[k], u, v);
        if (att < minimum)
          minimum = att;
      end
      return minimum;
    endfunction

    function int value(input int u, input int v);
      int xi;
      int yi;
      int fx;
      int fy;
      footprint(u, v, xi, yi, fx, fy);
      return bilinear(sample(xi, yi), sample(xi + 1, yi),
                      sample(xi, yi + 1), sample(xi + 1, yi + 1), fx, fy);
    endfunction

    function int pixel(input int u, input int v);
      return output_pixel(value(u, v), attenuation(u, v));
    endfunction

    // True when the observed pixel equals the model with each footprint
    // word taken old or new. Samples that share a word take the same one.
    function bit pixel_allowed(input int u, input int v, input int observed);
      int xi;
      int yi;
      int fx;
      int fy;
      int att;
      int sample_x [4];
      int sample_y [4];
      int address [4];
      bit use_new [4];
      footprint(u, v, xi, yi, fx, fy);
      att = attenuation(u, v);
      sample_x = '{xi, xi + 1, xi, xi + 1};
      sample_y = '{yi, yi, yi + 1, yi + 1};
      foreach (address[n])
        address[n] = sample_in_range(sample_x[n], sample_y[n])
                     ? dist_address(sample_x[n], sample_y[n]) : -1;
      for (int mask = 0; mask < 16; mask++) begin
        bit consistent;
        consistent = 1'b1;
        foreach (use_new[n])
          use_new[n] = mask[n];
        for (int n = 0; n < 4; n++)
          for (int m = 0; m < n; m++)
            if (address[n] >= 0 && address[n] == address[m] && use_new[n] != use_new[m])
              consistent = 1'b0;
        if (consistent &&
            output_pixel(bilinear(sample_from(sample_x[0], sample_y[0], use_new[0]),
                                  sample_from(sample_x[1], sample_y[1], use_new[1]),
                                  sample_from(sample_x[2], sample_y[2], use_new[2]),
                                  sample_from(sample_x[3], sample_y[3], use_new[3]), fx, fy),
                         att) == observed)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // =======================================================================
    // Bank conflicts
    // =======================================================================

    // Adds the in-range quads of a footprint to a per-bank word list. A bank
    // word of -1 is unused.
    function void footprint_words(input int u, input int v, ref int bank_word [BANKS]);
      int xi;
      int yi;
      int fx;
      int fy;
      int qx;
      int qy;
      footprint(u, v, xi, yi, fx, fy);
      for (int dy = 0; dy < 2; dy++)
        for (int dx = 0; dx < 2; dx++)
          if (sample_in_range(xi + dx, yi + dy)) begin
            qx = (xi + dx) >>> 1;
            qy = (yi + dy) >>> 1;
            bank_word[quad_bank(qx, qy)] = quad_bank_word(qx, qy);
          end
    endfunction

    // A pair conflicts where its two footprints need two different words
    // of one bank.
    function bit pair_conflicts(input int pair, input int line);
      int even_word [BANKS];
      int odd_word [BANKS];
      foreach (even_word[bank]) begin
        even_word[bank] = -1;
        odd_word[bank]  = -1;
      end
      footprint_words(2 * pair, line, even_word);
      footprint_words(2 * pair + 1, line, odd_word);
      foreach (even_word[bank])
        if (even_word[bank] >= 0 && odd_word[bank] >= 0 && even_word[bank] != odd_word[bank])
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
