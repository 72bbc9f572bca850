// ---------------------------------------------------------------------------
// adb_glare_mask.sv  Glare boxes and their minimum attenuation
// ---------------------------------------------------------------------------

module adb_glare_mask #(
  parameter int N_BOXES = 11
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [10:0]           pixel_u,
  input  logic [9:0]            pixel_v,
  input  logic [N_BOXES*32-1:0] active_box_x,
  input  logic [N_BOXES*32-1:0] active_box_y,
  input  logic [N_BOXES*32-1:0] active_box_shape,
  output logic [8:0]            atten_even,
  output logic [8:0]            atten_odd
);

  // The minimum is taken in two stages of up to four inputs each.
  localparam int GROUPS = (N_BOXES + 3) / 4;

  // ---------------------------------------------------------------------------
  // Boxes
  // ---------------------------------------------------------------------------

  logic [4*GROUPS-1:0][8:0] box_even;
  logic [4*GROUPS-1:0][8:0] box_odd;

  for (genvar box = 0; box < 4 * GROUPS; box++) begin : g_box
    if (box < N_BOXES) begin : g_unit
      adb_glare_box u_box (
        .clk        (clk),
        .scan_en    (scan_en),
        .advance    (advance),
        .pixel_u    (pixel_u),
        .pixel_v    (pixel_v),
        .box_x      (active_box_x[32*box +: 32]),
        .box_y      (active_box_y[32*box +: 32]),
        .box_shape  (active_box_shape[32*box +: 32]),
        .atten_even (box_even[box]),
        .atten_odd  (box_odd[box])
      );
    end else begin : g_pad
      assign box_even[box] = 9'd256;
      assign box_odd[box]  = 9'd256;
    end
  end

  // ---------------------------------------------------------------------------
  // Minimum over the boxes
  // ---------------------------------------------------------------------------

  function automatic logic [8:0] minimum4(input logic [3:0][8:0] level);
    logic [8:0] low_pair;
    logic [8:0] high_pair;
    low_pair  = (level[0] < level[1]) ? level[0] : level[1];
    high_pair = (level[2] < level[3]) ? level[2] : level[3];
    return (low_pair < high_pair) ? low_pair : high_pair;
  endfunction

  logic [GROUPS-1:0][8:0] group_even;
  logic [GROUPS-1:0][8:0] group_odd;
  logic [3:0][8:0]        group_even_padded;
  logic [3:0][8:0]        group_odd_padded;
  logic [8:0]             total_even;
  logic [8:0]             total_odd;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_even[group] <= minimum4(box_even[4*group +: 4]);
      group_odd[group]  <= minimum4(box_odd[4*group +: 4]);
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    if (group < GROUPS) begin : g_used
      assign group_even_padded[group] = group_even[group];
      assign group_odd_padded[group]  = group_odd[group];
    end else begin : g_pad
      assign group_even_padded[group] = 9'd256;
      assign group_odd_padded[group]  = 9'd256;
    end
  end

  always_ff @(posedge clk) begin
    total_even <= minimum4(group_even_padded);
    total_odd  <= minimum4(group_odd_padded);
  end

  // transport to the output stage
  always_ff @(posedge clk) begin
    atten_even <= total_even;
    atten_odd  <= total_odd;
  end

  always_ff @(posedge clk) begin
    assert (N_BOXES >= 1 && N_BOXES <= 16)
      else $error("N_BOXES is %0d, outside 1 to 16", N_BOXES);
  end

endmodule
