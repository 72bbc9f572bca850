// ---------------------------------------------------------------------------
// adb_pixel_pipe.sv  Pixel side from frame sync to pixel port
// ---------------------------------------------------------------------------

module adb_pixel_pipe #(
  parameter int N_BOXES = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_sync,
  input  logic                  pix_ready,
  output logic                  pix_valid,
  output logic [19:0]           pix_data,
  output logic                  pix_sof,
  output logic                  pix_eol,
  input  logic [9*32-1:0]       active_h,
  input  logic [N_BOXES*32-1:0] active_box_x,
  input  logic [N_BOXES*32-1:0] active_box_y,
  input  logic [N_BOXES*32-1:0] active_box_shape,
  output logic                  frame_active,
  output logic                  frame_end,
  output logic                  sync_held,
  output logic [15:0]           dropped_count,
  output logic [15:0]           frame_count,
  output logic [31:0]           stall_count,
  output logic [31:0]           host_stall_count,
  input  logic                  host_write_ahead_valid,
  input  logic [2:0]            host_write_ahead_bank,
  input  logic [8:0]            host_write_ahead_word,
  output logic [7:0]            fetch_en,
  output logic [8*9-1:0]        fetch_addr,
  input  logic [8*32-1:0]       fetch_data
);

  // Nine cycles from grant to the port register, plus two entries to cover
  // the credit return.
  localparam int OUTPUT_DEPTH = 11;

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  logic frame_start;

  adb_frame_control u_frame_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_sync    (frame_sync),
    .frame_end     (frame_end),
    .frame_active  (frame_active),
    .frame_start   (frame_start),
    .sync_held     (sync_held),
    .dropped_count (dropped_count),
    .frame_count   (frame_count)
  );

  // ---------------------------------------------------------------------------
  // Coordinate generator
  // ---------------------------------------------------------------------------

  logic        advance;
  logic        pair_valid;
  logic [13:0] pair_x_even;
  logic [13:0] pair_y_even;
  logic [13:0] pair_x_odd;
  logic [13:0] pair_y_odd;
  logic [10:0] pair_u;
  logic [9:0]  pair_v;
  logic [2:0]  pair_flags;

  adb_coord_gen u_coord_gen (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .active_h    (active_h),
    .advance     (advance),
    .pair_valid  (pair_valid),
    .pair_x_even (pair_x_even),
    .pair_y_even (pair_y_even),
    .pair_x_odd  (pair_x_odd),
    .pair_y_odd  (pair_y_odd),
    .pair_u      (pair_u),
    .pair_v      (pair_v),
    .pair_flags  (pair_flags)
  );

  // ---------------------------------------------------------------------------
  // Fetch request and arbitration
  // ---------------------------------------------------------------------------

  logic            request_valid;
  logic [7:0]      request_even_read;
  logic [7:0][8:0] request_even_word;
  logic [7:0]      request_odd_read;
  logic [7:0][8:0] request_odd_word;
  logic [8:0]      request_even_select;
  logic [8:0]      request_odd_select;
  logic [11:0]     request_even_fraction;
  logic [11:0]     request_odd_fraction;
  logic [10:0]     request_u;
  logic [9:0]      request_v;
  logic [2:0]      request_flags;

  adb_fetch_request u_fetch_request (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .advance               (advance),
    .pair_valid            (pair_valid),
    .pair_x_even           (pair_x_even),
    .pair_y_even           (pair_y_even),
    .pair_x_odd            (pair_x_odd),
    .pair_y_odd            (pair_y_odd),
    .pair_u                (pair_u),
    .pair_v                (pair_v),
    .pair_flags            (pair_flags),
    .request_valid         (request_valid),
    .request_even_read     (request_even_read),
    .request_even_word     (request_even_word),
    .request_odd_read      (request_odd_read),
    .request_odd_word      (request_odd_word),
    .request_even_select   (request_even_select),
    .request_odd_select    (request_odd_select),
    .request_even_fraction (request_even_fraction),
    .request_odd_fraction  (request_odd_fraction),
    .request_u             (request_u),
    .request_v             (request_v),
    .request_flags         (request_flags)
  );

  logic            credit_return;
  logic            fetch_first;
  logic            fetch_last;
  logic [8:0]      fetch_even_select;
  logic [8:0]      fetch_odd_select;
  logic [11:0]     fetch_even_fraction;
  logic [11:0]     fetch_odd_fraction;
  logic [2:0]      fetch_flags;

  adb_fetch_arbiter #(
    .CREDITS (OUTPUT_DEPTH)
  ) u_fetch_arbiter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .request_valid          (request_valid),
    .request_even_read      (request_even_read),
    .request_even_word      (request_even_word),
    .request_odd_read       (request_odd_read),
    .request_odd_word       (request_odd_word),
    .request_even_select    (request_even_select),
    .request_odd_select     (request_odd_select),
    .request_even_fraction  (request_even_fraction),
    .request_odd_fraction   (request_odd_fraction),
    .request_flags          (request_flags),
    .advance                (advance),
    .host_write_ahead_valid (host_write_ahead_valid),
    .host_write_ahead_bank  (host_write_ahead_bank),
    .host_write_ahead_word  (host_write_ahead_word),
    .credit_return          (credit_return),
    .fetch_en               (fetch_en),
    .fetch_addr             (fetch_addr),
    .fetch_first            (fetch_first),
    .fetch_last             (fetch_last),
    .fetch_even_select      (fetch_even_select),
    .fetch_odd_select       (fetch_odd_select),
    .fetch_even_fraction    (fetch_even_fraction),
    .fetch_odd_fraction     (fetch_odd_fraction),
    .fetch_flags            (fetch_flags),
    .stall_count            (stall_count),
    .host_stall_count       (host_stall_count)
  );

  // ---------------------------------------------------------------------------
  // Read return and lanes
  // ---------------------------------------------------------------------------

  logic            sample_valid;
  logic [3:0][7:0] sample_even;
  logic [3:0][7:0] sample_odd;
  logic [11:0]     sample_even_fraction;
  logic [11:0]     sample_odd_fraction;
  logic [2:0]      sample_flags;

  adb_read_return u_read_return (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fetch_first          (fetch_first),
    .fetch_last           (fetch_last),
    .fetch_even_select    (fetch_even_select),
    .fetch_odd_select     (fetch_odd_select),
    .fetch_even_fraction  (fetch_even_fraction),
    .fetch_odd_fraction   (fetch_odd_fraction),
    .fetch_flags          (fetch_flags),
    .fetch_data           (fetch_data),
    .sample_valid         (sample_valid),
    .sample_even          (sample_even),
    .sample_odd           (sample_odd),
    .sample_even_fraction (sample_even_fraction),
    .sample_odd_fraction  (sample_odd_fraction),
    .sample_flags         (sample_flags)
  );

  logic [19:0] value_even;
  logic [19:0] value_odd;

  adb_bilinear_lane u_lane_even (
    .clk      (clk),
    .sample   (sample_even),
    .fraction (sample_even_fraction),
    .value    (value_even)
  );

  adb_bilinear_lane u_lane_odd (
    .clk      (clk),
    .sample   (sample_odd),
    .fraction (sample_odd_fraction),
    .value    (value_odd)
  );

  // ---------------------------------------------------------------------------
  // Glare mask
  // ---------------------------------------------------------------------------

  logic [8:0] atten_even;
  logic [8:0] atten_odd;

  adb_glare_mask #(
    .N_BOXES (N_BOXES)
  ) u_glare_mask (
    .clk              (clk),
    .scan_en          (scan_en),
    .advance          (advance),
    .pixel_u          (request_u),
    .pixel_v          (request_v),
    .active_box_x     (active_box_x),
    .active_box_y     (active_box_y),
    .active_box_shape (active_box_shape),
    .atten_even       (atten_even),
    .atten_odd        (atten_odd)
  );

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  adb_output_stage #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_granted  (fetch_last),
    .sample_valid  (sample_valid),
    .sample_flags  (sample_flags),
    .value_even    (value_even),
    .value_odd     (value_odd),
    .atten_even    (atten_even),
    .atten_odd     (atten_odd),
    .pix_ready     (pix_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .frame_end     (frame_end),
    .credit_return (credit_return)
  );

endmodule
