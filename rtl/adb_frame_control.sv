// ---------------------------------------------------------------------------
// adb_frame_control.sv  Frame sync events, held and dropped syncs
// ---------------------------------------------------------------------------

module adb_frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_sync,
  input  logic        frame_end,
  output logic        frame_active,
  output logic        frame_start,
  output logic        sync_held,
  output logic [15:0] dropped_count,
  output logic [15:0] frame_count
);

  // ---------------------------------------------------------------------------
  // Sync event
  // ---------------------------------------------------------------------------

  logic sync_sample;
  logic sync_previous;
  logic sync_event;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_sample   <= 1'b0;
      sync_previous <= 1'b0;
    end else begin
      sync_sample   <= frame_sync;
      sync_previous <= sync_sample;
    end
  end

  always_comb begin
    sync_event = sync_sample & ~sync_previous;
    start      = ~frame_active & (sync_held | sync_event);
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // frame_end comes from pix_ready late in the cycle, so the frame counter
  // takes it one cycle later.
  logic frame_done;

  // A held frame starts in the cycle after frame_end. An event in that same
  // cycle is held for the frame after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active  <= 1'b0;
      frame_start   <= 1'b0;
      frame_done    <= 1'b0;
      sync_held     <= 1'b0;
      dropped_count <= '0;
      frame_count   <= '0;
    end else begin
      frame_start <= start;

      if (start) begin
        frame_active <= 1'b1;
        sync_held    <= sync_held & sync_event;
      end else begin
        if (frame_end) begin
          frame_active <= 1'b0;
        end
        if (sync_event && frame_active) begin
          if (!sync_held) begin
            sync_held <= 1'b1;
          end else if (dropped_count != 16'hFFFF) begin
            dropped_count <= dropped_count + 1'b1;
          end
        end
      end

      frame_done <= frame_end;
      if (frame_done) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_end && !frame_active))
        else $error("frame_end outside a frame");
    end
  end

endmodule
