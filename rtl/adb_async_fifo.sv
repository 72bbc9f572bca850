// ---------------------------------------------------------------------------
// adb_async_fifo.sv  Sixteen-word Gray-pointer asynchronous FIFO
// ---------------------------------------------------------------------------

module adb_async_fifo #(
  parameter int WIDTH = 33
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [4:0]       write_pointer,
  output logic [4:0]       write_read_pointer,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] storage [16];
  logic [4:0]       write_binary;
  logic [4:0]       write_binary_next;
  logic [4:0]       write_gray;
  logic [4:0]       write_gray_seen;
  logic [4:0]       read_binary;
  logic [4:0]       read_binary_next;
  logic [4:0]       read_gray;
  logic [4:0]       read_gray_seen;
  logic [4:0]       read_binary_seen;
  logic             full;
  logic             empty;
  logic             push_accepted;
  logic             load;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign full              = (write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]});
  assign push_accepted     = push && !write_clear;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push_accepted) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push_accepted) begin
      storage[write_binary[3:0]] <= push_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst_n && push_accepted) begin
      assert (!full) else $error("adb_async_fifo: push into a full FIFO");
    end
  end

  // Read pointer crossing, Gray coded
  adb_sync #(.STAGES(3), .WIDTH(5)) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_binary
    assign read_binary_seen[i] = ^read_gray_seen[4:i];
  end

  assign write_pointer      = write_binary;
  assign write_read_pointer = read_binary_seen;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // Write pointer crossing, Gray coded
  adb_sync #(.STAGES(3), .WIDTH(5)) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign empty            = (read_gray == write_gray_seen);
  assign load             = (!out_valid || pop) && !empty && !read_clear;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      out_valid   <= 1'b0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
      out_valid   <= 1'b0;
    end else if (load) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      out_valid   <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  // The word is read from storage only under the synchronized write pointer,
  // which makes the data path a qualified crossing.
  always_ff @(posedge read_clk) begin
    if (load) begin
      out_data <= storage[read_binary[3:0]];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst_n && pop) begin
      assert (out_valid) else $error("adb_async_fifo: pop from an empty output register");
    end
  end

endmodule
