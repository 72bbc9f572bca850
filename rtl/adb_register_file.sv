// ---------------------------------------------------------------------------
// adb_register_file.sv  Pending and active sets, status and read mux
// ---------------------------------------------------------------------------

module adb_register_file #(
  parameter int N_BOXES = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Decoder
  input  logic [12:0]            check_address,
  output logic                   check_readable,
  output logic                   check_writable,
  output logic                   commit_busy,
  input  logic                   write_valid,
  input  logic [6:0]             write_address,
  input  logic [31:0]            write_data,
  input  logic                   read_valid,
  input  logic [6:0]             read_address,
  output logic [31:0]            read_data,
  input  logic                   commit_request,
  input  logic                   error_event,

  // Pixel pipeline
  input  logic                   frame_active,
  input  logic                   frame_end,
  input  logic                   sync_held,
  input  logic [15:0]            dropped_count,
  input  logic [15:0]            frame_count,
  input  logic [31:0]            stall_count,
  input  logic [31:0]            host_stall_count,
  output logic [9*32-1:0]        active_h,
  output logic [N_BOXES*32-1:0]  active_box_x,
  output logic [N_BOXES*32-1:0]  active_box_y,
  output logic [N_BOXES*32-1:0]  active_box_shape
);

  localparam logic [31:0] BLOCK_ID = 32'h4144_4231;

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  logic map_misc;
  logic map_h;
  logic map_box;

  assign map_misc = (check_address[12:3] == 10'd0) && (check_address[2:0] != 3'd7);
  assign map_h    = (check_address[12:4] == 9'd1) && (check_address[3:0] <= 4'd8);
  assign map_box  = (check_address[12:6] == 7'd1) && ({1'b0, check_address[5:2]} < 5'(N_BOXES))
                    && (check_address[1:0] != 2'd3);

  assign check_readable = map_misc || map_h || map_box;
  assign check_writable = map_h || map_box;

  // ---------------------------------------------------------------------------
  // Field packing
  // ---------------------------------------------------------------------------

  // Only the implemented bits of the box registers are stored.
  function automatic logic [31:0] box_x_word(input logic [21:0] value);
    return {5'd0, value[21:11], 5'd0, value[10:0]};
  endfunction

  function automatic logic [31:0] box_y_word(input logic [19:0] value);
    return {6'd0, value[19:10], 6'd0, value[9:0]};
  endfunction

  function automatic logic [31:0] box_shape_word(input logic [24:0] value);
    return {value[24], 7'd0, value[23:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Write and commit requests
  // ---------------------------------------------------------------------------

  logic        write_valid_q;
  logic [6:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        commit_q;
  logic        commit_pending;
  logic        copy_now;
  logic        error_q;
  logic        error_flag;
  logic        core_reset_flag;
  logic        read_valid_q;
  logic [6:0]  read_address_q;
  logic        status_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      commit_q      <= 1'b0;
      error_q       <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
      commit_q      <= commit_request;
      error_q       <= error_event;
      read_valid_q  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_address_q <= write_address;
      write_data_q    <= write_data;
    end
    if (read_valid) begin
      read_address_q <= read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending set
  // ---------------------------------------------------------------------------

  logic [31:0] pending_h     [9];
  logic [21:0] pending_x     [N_BOXES];
  logic [19:0] pending_y     [N_BOXES];
  logic [24:0] pending_shape [N_BOXES];

  for (genvar i = 0; i < 9; i++) begin : g_pending_h
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = write_valid_q && (write_address_q == 7'(16 + i));

    adb_clock_gate u_cg_pending_h (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data_q;
      end
    end

    assign pending_h[i] = value;
  end

  for (genvar k = 0; k < N_BOXES; k++) begin : g_pending_box
    logic [2:0]  enable;
    logic [2:0]  gated_clk;
    logic [21:0] value_x;
    logic [19:0] value_y;
    logic [24:0] value_shape;

    for (genvar f = 0; f < 3; f++) begin : g_field
      assign enable[f] = write_valid_q && (write_address_q == 7'(64 + 4 * k + f));

      adb_clock_gate u_cg_pending_box (
        .clk         (clk),
        .enable      (enable[f]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[f])
      );
    end

    always_ff @(posedge gated_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        value_x <= '0;
      end else begin
        value_x <= {write_data_q[26:16], write_data_q[10:0]};
      end
    end

    always_ff @(posedge gated_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        value_y <= '0;
      end else begin
        value_y <= {write_data_q[25:16], write_data_q[9:0]};
      end
    end

    always_ff @(posedge gated_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        value_shape <= '0;
      end else begin
        value_shape <= {write_data_q[31], write_data_q[23:0]};
      end
    end

    assign pending_x[k]     = value_x;
    assign pending_y[k]     = value_y;
    assign pending_shape[k] = value_shape;
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------

  // The copy is made at once when no frame runs, and otherwise at the end of
  // the frame in progress.
  assign copy_now    = (commit_q || commit_pending) && (!frame_active || frame_end);
  assign commit_busy = commit_q || commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_q || commit_pending) && !copy_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Active set
  // ---------------------------------------------------------------------------

  logic active_h_clk;

  adb_clock_gate u_cg_active_h (
    .clk         (clk),
    .enable      (copy_now),
    .test_enable (scan_en),
    .gated_clk   (active_h_clk)
  );

  for (genvar i = 0; i < 9; i++) begin : g_active_h
    logic [31:0] value;

    always_ff @(posedge active_h_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= pending_h[i];
      end
    end

    assign active_h[32*i +: 32] = value;
  end

  for (genvar k = 0; k < N_BOXES; k++) begin : g_active_box
    logic        gated_clk;
    logic [21:0] active_x;
    logic [19:0] active_y;
    logic [24:0] active_shape;

    adb_clock_gate u_cg_active_box (
      .clk         (clk),
      .enable      (copy_now),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_x     <= '0;
        active_y     <= '0;
        active_shape <= '0;
      end else begin
        active_x     <= pending_x[k];
        active_y     <= pending_y[k];
        active_shape <= pending_shape[k];
      end
    end

    assign active_box_x[32*k +: 32]     = box_x_word(active_x);
    assign active_box_y[32*k +: 32]     = box_y_word(active_y);
    assign active_box_shape[32*k +: 32] = box_shape_word(active_shape);
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // A STATUS read clears the sticky bits in the cycle it samples them. Errors
  // are applied in the same stage, which lets an error of a later word of the
  // same packet set ERROR again.
  assign status_clear = read_valid_q && (read_address_q == 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag      <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      error_flag      <= (error_flag && !status_clear) || error_q;
      core_reset_flag <= core_reset_flag && !status_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [31:0] misc_word;
  logic [31:0] h_word;
  logic [27:0] box_word;
  logic        stage_valid;
  logic [1:0]  stage_group;
  logic [31:0] stage_misc;
  logic [31:0] stage_h;
  logic [27:0] stage_box;

  always_comb begin
    case (read_address_q[2:0])
      3'd0:    misc_word = BLOCK_ID;
      3'd1:    misc_word = {27'd0, core_reset_flag, error_flag, sync_held, frame_active, commit_pending};
      3'd2:    misc_word = {16'd0, dropped_count};
      3'd3:    misc_word = {16'd0, frame_count};
      3'd4:    misc_word = stall_count;
      3'd5:    misc_word = host_stall_count;
      default: misc_word = 32'(N_BOXES);
    endcase
  end

  always_comb begin
    h_word = pending_h[8];
    for (int i = 0; i < 8; i++) begin
      if (read_address_q[3:0] == 4'(i)) begin
        h_word = pending_h[i];
      end
    end
  end

  // Box words are carried as bit 31 and bits 26 to 0, the bits any box
  // register implements.
  always_comb begin
    box_word = '0;
    for (int k = 0; k < N_BOXES; k++) begin
      if (read_address_q[5:2] == 4'(k)) begin
        case (read_address_q[1:0])
          2'd0:    box_word = {1'b0, pending_x[k][21:11], 5'd0, pending_x[k][10:0]};
          2'd1:    box_word = {2'd0, pending_y[k][19:10], 6'd0, pending_y[k][9:0]};
          default: box_word = {pending_shape[k][24], 3'd0, pending_shape[k][23:0]};
        endcase
      end
    end
  end

  // Two stages: a mux inside each group, then the group select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      stage_group <= read_address_q[6] ? 2'd2 : (read_address_q[4] ? 2'd1 : 2'd0);
      stage_misc  <= misc_word;
      stage_h     <= h_word;
      stage_box   <= box_word;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      case (stage_group)
        2'd1:    read_data <= stage_h;
        2'd2:    read_data <= {stage_box[27], 4'd0, stage_box[26:0]};
        default: read_data <= stage_misc;
      endcase
    end
  end

endmodule
