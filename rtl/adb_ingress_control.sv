// ---------------------------------------------------------------------------
// adb_ingress_control.sv  Fabric-side ingress flow control and packet tracking
// ---------------------------------------------------------------------------

module adb_ingress_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        core_acknowledge,
  input  logic        core_ready,

  // Ingress port
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  // Fabric reset handshake, to the core
  output logic        settled,

  // Ingress FIFO write side
  output logic        push,
  output logic [32:0] push_data,
  input  logic [4:0]  write_pointer,
  input  logic [4:0]  write_read_pointer,

  // Read header accepted, to the response control
  output logic        read_accepted
);

  logic       accept;
  logic       at_header;
  logic       at_header_next;
  logic       discard;
  logic       discard_next;
  logic       settled_next;
  logic [3:0] header_op;
  logic       header_counted;
  logic [4:0] level_next;
  logic       space_next;
  logic       ready_next;

  assign accept         = in_valid && in_ready;
  assign at_header_next = accept ? in_last : at_header;

  // Packet cut by a core reset
  // A core reset seen in mid-packet drops the rest of that packet, because
  // the decoder behind the flushed FIFO would take its next word as a header.
  assign discard_next = (discard && !(accept && in_last)) || (core_clear && !at_header_next);

  // Handshake after a fabric reset
  // settled is cleared by the reset and crosses to the core, which keeps its
  // FIFO sides flushed and its ready status low until it sees settled high.
  // Being a level, it reaches a core whose clock was stopped during the
  // reset. in_ready waits until the core has been seen to leave its ready
  // state and come back. The core sides of both FIFOs are then known to be
  // flushed.
  assign settled_next = settled || !core_ready;

  // Reads the core will answer
  assign header_op      = in_data[31:28];
  assign header_counted = (header_op == 4'd3 || header_op == 4'd4) && (in_data[27:16] != 12'd0);
  assign read_accepted  = accept && at_header && !discard && header_counted;

  assign push      = accept && !discard;
  assign push_data = {in_last, in_data};

  // Ready for the next cycle
  // No word is taken while the acknowledgement of a core reset can still be
  // seen by the core. A core reset given while fabric_clk then stops, and
  // acknowledged by that stale level, finds the pointers still at zero.
  assign level_next = write_pointer + {4'd0, push} - write_read_pointer;
  assign space_next = (level_next < 5'd16);
  assign ready_next = !core_clear && !core_acknowledge && core_ready && settled_next && (discard_next || space_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_header <= 1'b1;
      discard   <= 1'b0;
      settled   <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      at_header <= at_header_next;
      discard   <= discard_next;
      settled   <= settled_next;
      in_ready  <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !core_clear && level_next == 5'd17))
        else $error("adb_ingress_control: ingress FIFO overrun");
    end
  end

endmodule
