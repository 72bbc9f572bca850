// ---------------------------------------------------------------------------
// saentis_adb.sv  Adaptive-driving-beam pattern generator top level
// ---------------------------------------------------------------------------

module saentis_adb #(
  parameter int N_BOXES = 11
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // Ingress stream
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  // Response stream
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic        rsp_last,
  input  logic        rsp_ready,

  // Pixel stream
  output logic        pix_valid,
  output logic [19:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  input  logic        pix_ready,
  input  logic        frame_sync,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement and drive these ports there.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The SRAM controls take these resets synchronously and all other flops
  // asynchronously, and each reset also crosses to the other clock as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic fabric_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  adb_reset_sync u_reset_sync_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  adb_reset_sync u_reset_sync_fabric (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Reset handshakes between the domains
  // ---------------------------------------------------------------------------

  // These synchronizers have one stage less than the pointer synchronizers.
  // Each FIFO side is then cleared before the reset pointer of the other side
  // reaches it.
  logic core_seen_n;
  logic fabric_seen_n;
  logic core_clear;
  logic fabric_clear;
  logic core_ready;
  logic core_ready_seen;
  logic fabric_settled;
  logic core_settled;
  logic fabric_clearing;
  logic fabric_cleared;
  logic fabric_cleared_seen;
  logic fabric_acknowledge;
  logic fabric_seen;

  // Core reset crossing into the fabric clock
  // The core's settled flag crosses in place of the reset. The core reset
  // clears it, and it stays low until the core has seen the fabric side's
  // acknowledgement, so a core reset given while fabric_clk is stopped is
  // still seen by the fabric side once fabric_clk runs.
  adb_sync #(.STAGES(2)) u_sync_core_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_reset_n),
    .d     (core_settled),
    .q     (core_seen_n)
  );

  // Fabric side's acknowledgement: it has seen the core's flag low. The
  // first register is loaded at the edge that zeroes the fabric sides'
  // pointers, and the second one fabric_clk edge later. That edge is at
  // least one core_clk period later, since fabric_clk is the slower clock,
  // so the core sees the acknowledgement no sooner than those pointers,
  // even when a synchronizer resolves one edge early.
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      fabric_clearing <= 1'b0;
      fabric_cleared  <= 1'b0;
    end else begin
      fabric_clearing <= core_clear;
      fabric_cleared  <= fabric_clearing;
    end
  end

  // The acknowledgement as the core may still see it
  assign fabric_acknowledge = fabric_clearing || fabric_cleared;

  // Acknowledgement crossing into the core clock. Every stage resets to 0,
  // so after a core reset the core waits for an acknowledgement given after
  // it.
  adb_sync #(.STAGES(2)) u_sync_fabric_cleared (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (fabric_cleared),
    .q     (fabric_cleared_seen)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_settled <= 1'b0;
    end else begin
      core_settled <= core_settled || fabric_cleared_seen;
    end
  end

  // Fabric reset crossing into the core clock
  // The fabric side's settled flag crosses in place of the reset. The reset
  // clears it, and it stays low until the fabric side has seen the core's
  // ready status fall, so a reset given while either clock is stopped still
  // flushes the core side once core_clk runs.
  adb_sync #(.STAGES(2)) u_sync_fabric_reset (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (fabric_settled),
    .q     (fabric_seen_n)
  );

  // The core side stays flushed, and its ready status low, until the core
  // has seen both handshakes end.
  assign fabric_seen  = fabric_seen_n && core_settled;
  assign core_clear   = !core_seen_n;
  assign fabric_clear = !fabric_seen;

  // Core ready status
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= fabric_seen;
    end
  end

  // Core ready status crossing into the fabric clock. It resets to ready, and
  // after a fabric reset the ingress control waits for it to be seen low.
  adb_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_sync_core_ready (
    .clk   (fabric_clk),
    .rst_n (fabric_reset_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // ---------------------------------------------------------------------------
  // Ingress path
  // ---------------------------------------------------------------------------

  logic        ingress_push;
  logic [32:0] ingress_push_data;
  logic [4:0]  ingress_write_pointer;
  logic [4:0]  ingress_write_read_pointer;
  logic        ingress_valid;
  logic [32:0] ingress_word;
  logic        ingress_pop;
  logic        read_accepted;

  adb_ingress_control u_ingress_control (
    .clk                (fabric_clk),
    .rst_n              (fabric_reset_n),
    .core_clear         (core_clear),
    .core_acknowledge   (fabric_acknowledge),
    .core_ready         (core_ready_seen),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_last            (in_last),
    .in_ready           (in_ready),
    .settled            (fabric_settled),
    .push               (ingress_push),
    .push_data          (ingress_push_data),
    .write_pointer      (ingress_write_pointer),
    .write_read_pointer (ingress_write_read_pointer),
    .read_accepted      (read_accepted)
  );

  adb_async_fifo #(.WIDTH(33)) u_ingress_fifo (
    .write_clk          (fabric_clk),
    .write_rst_n        (fabric_reset_n),
    .write_clear        (core_clear),
    .push               (ingress_push),
    .push_data          (ingress_push_data),
    .write_pointer      (ingress_write_pointer),
    .write_read_pointer (ingress_write_read_pointer),
    .read_clk           (core_clk),
    .read_rst_n         (core_reset_n),
    .read_clear         (fabric_clear),
    .pop                (ingress_pop),
    .out_valid          (ingress_valid),
    .out_data           (ingress_word)
  );

  // ---------------------------------------------------------------------------
  // Decoder, registers and host memory port
  // ---------------------------------------------------------------------------

  logic [12:0]           check_address;
  logic                  check_readable;
  logic                  check_writable;
  logic                  commit_busy;
  logic                  reg_write_valid;
  logic [6:0]            reg_write_address;
  logic [31:0]           reg_write_data;
  logic                  reg_read_valid;
  logic [6:0]            reg_read_address;
  logic [31:0]           reg_read_data;
  logic                  commit_request;
  logic                  error_event;
  logic                  host_valid;
  logic                  host_write;
  logic [11:0]           host_address;
  logic [31:0]           host_data;
  logic [31:0]           host_read_data;
  logic [4:0]            response_write_pointer;
  logic [4:0]            response_write_read_pointer;
  logic                  response_push;
  logic [32:0]           response_push_data;

  logic                  frame_active;
  logic                  frame_end;
  logic                  sync_held;
  logic [15:0]           dropped_count;
  logic [15:0]           frame_count;
  logic [31:0]           stall_count;
  logic [31:0]           host_stall_count;
  logic [9*32-1:0]       active_h;
  logic [N_BOXES*32-1:0] active_box_x;
  logic [N_BOXES*32-1:0] active_box_y;
  logic [N_BOXES*32-1:0] active_box_shape;

  logic                  write_ahead_valid;
  logic [2:0]            write_ahead_bank;
  logic [8:0]            write_ahead_word;
  logic [7:0]            bank_enable;
  logic                  bank_write;
  logic [8:0]            bank_address;
  logic [31:0]           bank_data;
  logic [8*32-1:0]       bank_read_data;
  logic [7:0]            fetch_enable;
  logic [8*9-1:0]        fetch_address;
  logic [8*32-1:0]       fetch_data;

  adb_packet_decoder u_decoder (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .flush                  (fabric_clear),
    .word_valid             (ingress_valid),
    .word_data              (ingress_word),
    .word_pop               (ingress_pop),
    .check_address          (check_address),
    .check_readable         (check_readable),
    .check_writable         (check_writable),
    .commit_busy            (commit_busy),
    .reg_write_valid        (reg_write_valid),
    .reg_write_address      (reg_write_address),
    .reg_write_data         (reg_write_data),
    .reg_read_valid         (reg_read_valid),
    .reg_read_address       (reg_read_address),
    .reg_read_data          (reg_read_data),
    .commit_request         (commit_request),
    .error_event            (error_event),
    .host_valid             (host_valid),
    .host_write             (host_write),
    .host_address           (host_address),
    .host_data              (host_data),
    .host_read_data         (host_read_data),
    .response_write_pointer (response_write_pointer),
    .response_read_pointer  (response_write_read_pointer),
    .response_push          (response_push),
    .response_data          (response_push_data)
  );

  adb_register_file #(.N_BOXES(N_BOXES)) u_register_file (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .check_address    (check_address),
    .check_readable   (check_readable),
    .check_writable   (check_writable),
    .commit_busy      (commit_busy),
    .write_valid      (reg_write_valid),
    .write_address    (reg_write_address),
    .write_data       (reg_write_data),
    .read_valid       (reg_read_valid),
    .read_address     (reg_read_address),
    .read_data        (reg_read_data),
    .commit_request   (commit_request),
    .error_event      (error_event),
    .frame_active     (frame_active),
    .frame_end        (frame_end),
    .sync_held        (sync_held),
    .dropped_count    (dropped_count),
    .frame_count      (frame_count),
    .stall_count      (stall_count),
    .host_stall_count (host_stall_count),
    .active_h         (active_h),
    .active_box_x     (active_box_x),
    .active_box_y     (active_box_y),
    .active_box_shape (active_box_shape)
  );

  adb_host_port u_host_port (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .command_valid     (host_valid),
    .command_write     (host_write),
    .command_address   (host_address),
    .command_data      (host_data),
    .read_data         (host_read_data),
    .write_ahead_valid (write_ahead_valid),
    .write_ahead_bank  (write_ahead_bank),
    .write_ahead_word  (write_ahead_word),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_data         (bank_data),
    .bank_read_data    (bank_read_data)
  );

  // ---------------------------------------------------------------------------
  // Response path
  // ---------------------------------------------------------------------------

  logic        response_valid;
  logic [32:0] response_word;
  logic        response_pop;
  logic        response_read_clear;

  // A core stopped during a fabric reset may hold words in its write side.
  // The read side stays flushed until the core is seen ready again, by which
  // time that write pointer has been zero for longer than its synchronizer
  // takes.
  assign response_read_clear = core_clear || !fabric_settled || !core_ready_seen;

  adb_async_fifo #(.WIDTH(33)) u_response_fifo (
    .write_clk          (core_clk),
    .write_rst_n        (core_reset_n),
    .write_clear        (fabric_clear),
    .push               (response_push),
    .push_data          (response_push_data),
    .write_pointer      (response_write_pointer),
    .write_read_pointer (response_write_read_pointer),
    .read_clk           (fabric_clk),
    .read_rst_n         (fabric_reset_n),
    .read_clear         (response_read_clear),
    .pop                (response_pop),
    .out_valid          (response_valid),
    .out_data           (response_word)
  );

  adb_response_control u_response_control (
    .clk           (fabric_clk),
    .rst_n         (fabric_reset_n),
    .core_clear    (core_clear),
    .read_accepted (read_accepted),
    .word_valid    (response_valid),
    .word_data     (response_word),
    .pop           (response_pop),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .rsp_ready     (rsp_ready)
  );

  // ---------------------------------------------------------------------------
  // Pixel pipeline
  // ---------------------------------------------------------------------------

  adb_pixel_pipe #(.N_BOXES(N_BOXES)) u_pixel_pipe (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .frame_sync             (frame_sync),
    .pix_ready              (pix_ready),
    .pix_valid              (pix_valid),
    .pix_data               (pix_data),
    .pix_sof                (pix_sof),
    .pix_eol                (pix_eol),
    .active_h               (active_h),
    .active_box_x           (active_box_x),
    .active_box_y           (active_box_y),
    .active_box_shape       (active_box_shape),
    .frame_active           (frame_active),
    .frame_end              (frame_end),
    .sync_held              (sync_held),
    .dropped_count          (dropped_count),
    .frame_count            (frame_count),
    .stall_count            (stall_count),
    .host_stall_count       (host_stall_count),
    .host_write_ahead_valid (write_ahead_valid),
    .host_write_ahead_bank  (write_ahead_bank),
    .host_write_ahead_word  (write_ahead_word),
    .fetch_en               (fetch_enable),
    .fetch_addr             (fetch_address),
    .fetch_data             (fetch_data)
  );

  // ---------------------------------------------------------------------------
  // SRAM banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_bank
    adb_sram_bank u_bank (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .host_enable    (bank_enable[b]),
      .host_write     (bank_write),
      .host_address   (bank_address),
      .host_data      (bank_data),
      .host_read_data (bank_read_data[32*b +: 32]),
      .fetch_enable   (fetch_enable[b]),
      .fetch_address  (fetch_address[9*b +: 9]),
      .fetch_data     (fetch_data[32*b +: 32])
    );
  end

endmodule
