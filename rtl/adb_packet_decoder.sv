// ---------------------------------------------------------------------------
// adb_packet_decoder.sv  Core-side packet decoder and read return
// ---------------------------------------------------------------------------

module adb_packet_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Ingress FIFO read side
  input  logic        word_valid,
  input  logic [32:0] word_data,
  output logic        word_pop,

  // Register file
  output logic [12:0] check_address,
  input  logic        check_readable,
  input  logic        check_writable,
  input  logic        commit_busy,
  output logic        reg_write_valid,
  output logic [6:0]  reg_write_address,
  output logic [31:0] reg_write_data,
  output logic        reg_read_valid,
  output logic [6:0]  reg_read_address,
  input  logic [31:0] reg_read_data,
  output logic        commit_request,
  output logic        error_event,

  // Host memory port
  output logic        host_valid,
  output logic        host_write,
  output logic [11:0] host_address,
  output logic [31:0] host_data,
  input  logic [31:0] host_read_data,

  // Response FIFO write side
  input  logic [4:0]  response_write_pointer,
  input  logic [4:0]  response_read_pointer,
  output logic        response_push,
  output logic [32:0] response_data
);

  typedef enum logic [1:0] {
    HEADER,
    WRITE,
    READ,
    DISCARD
  } state_t;

  localparam logic [3:0] OP_WRITE_REG  = 4'd1;
  localparam logic [3:0] OP_WRITE_DIST = 4'd2;
  localparam logic [3:0] OP_READ_REG   = 4'd3;
  localparam logic [3:0] OP_READ_DIST  = 4'd4;
  localparam logic [3:0] OP_COMMIT     = 4'd5;

  // Read return latency from issue to response push
  localparam int READ_LATENCY = 6;

  state_t      state;
  state_t      state_next;
  logic        target_dist;
  logic        target_dist_next;
  logic        header_last;
  logic        header_last_next;
  logic [12:0] address;
  logic [12:0] address_next;
  logic [11:0] remaining;
  logic [11:0] remaining_next;
  logic [4:0]  reserve_pointer;
  logic [4:0]  reserve_level;
  logic        reserve_ok;

  logic        valid;
  logic [31:0] data;
  logic        last;
  logic [3:0]  header_op;
  logic [11:0] header_count;
  logic        count_zero;
  logic        final_word;
  logic        in_range;

  logic        issue;
  logic        issue_last;
  logic        issue_zero;
  logic        issue_dist;
  logic        error;

  logic [READ_LATENCY:1] pipe_valid;
  logic [READ_LATENCY:1] pipe_last;
  logic [READ_LATENCY:1] pipe_zero;
  logic [READ_LATENCY:1] pipe_dist;
  logic [31:0]           reg_data_delay [4:READ_LATENCY];

  // ---------------------------------------------------------------------------
  // Word decode
  // ---------------------------------------------------------------------------

  // A flush blocks every pop and every side effect in the cycle it is seen.
  assign valid        = word_valid && !flush;
  assign data         = word_data[31:0];
  assign last         = word_data[32];
  assign header_op    = data[31:28];
  assign header_count = data[27:16];
  assign count_zero   = (header_count == 12'd0);
  assign final_word   = (remaining == 12'd1);

  assign check_address = address;
  assign in_range      = target_dist ? !address[12] : (state == WRITE ? check_writable : check_readable);

  assign reserve_level = reserve_pointer - response_read_pointer;
  assign reserve_ok    = (reserve_level < 5'd16);

  always_comb begin
    state_next        = state;
    target_dist_next  = target_dist;
    header_last_next  = header_last;
    address_next      = address;
    remaining_next    = remaining;
    word_pop          = 1'b0;
    issue             = 1'b0;
    error             = 1'b0;
    commit_request    = 1'b0;
    reg_write_valid   = 1'b0;
    host_valid        = 1'b0;
    host_write        = 1'b0;

    case (state)
      HEADER: begin
        if (valid) begin
          address_next     = {1'b0, data[11:0]};
          remaining_next   = header_count;
          header_last_next = last;
          case (header_op)
            OP_WRITE_REG, OP_WRITE_DIST: begin
              // Register writes wait at the header while a commit is open.
              if (header_op == OP_WRITE_DIST || !commit_busy) begin
                word_pop         = 1'b1;
                target_dist_next = (header_op == OP_WRITE_DIST);
                if (last) begin
                  error = !count_zero;
                end else begin
                  state_next = count_zero ? DISCARD : WRITE;
                end
              end
            end
            OP_READ_REG, OP_READ_DIST: begin
              word_pop         = 1'b1;
              target_dist_next = (header_op == OP_READ_DIST);
              if (count_zero) begin
                error      = 1'b1;
                state_next = last ? HEADER : DISCARD;
              end else begin
                state_next = READ;
              end
            end
            OP_COMMIT: begin
              if (!commit_busy) begin
                word_pop       = 1'b1;
                commit_request = 1'b1;
                state_next     = last ? HEADER : DISCARD;
              end
            end
            default: begin
              word_pop   = 1'b1;
              error      = 1'b1;
              state_next = last ? HEADER : DISCARD;
            end
          endcase
        end
      end

      WRITE: begin
        if (valid) begin
          word_pop        = 1'b1;
          reg_write_valid = !target_dist && in_range;
          host_valid      = target_dist && in_range;
          host_write      = 1'b1;
          error           = !in_range || (last && !final_word);
          address_next    = address + 13'd1;
          remaining_next  = remaining - 12'd1;
          if (last) begin
            state_next = HEADER;
          end else if (final_word) begin
            state_next = DISCARD;
          end
        end
      end

      READ: begin
        if (!flush && reserve_ok) begin
          issue          = 1'b1;
          host_valid     = target_dist && in_range;
          error          = !in_range;
          address_next   = address + 13'd1;
          remaining_next = remaining - 12'd1;
          if (final_word) begin
            state_next = header_last ? HEADER : DISCARD;
          end
        end
      end

      DISCARD: begin
        if (valid) begin
          word_pop = 1'b1;
          error    = 1'b1;
          if (last) begin
            state_next = HEADER;
          end
        end
      end
    endcase
  end

  assign issue_last = final_word;
  assign issue_zero = !in_range;
  assign issue_dist = target_dist;

  assign error_event       = error;
  assign reg_write_address = address[6:0];
  assign reg_write_data    = data;
  assign reg_read_valid    = issue && !target_dist && in_range;
  assign reg_read_address  = address[6:0];
  assign host_address      = address[11:0];
  assign host_data         = data;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HEADER;
      target_dist     <= 1'b0;
      header_last     <= 1'b0;
      reserve_pointer <= '0;
    end else if (flush) begin
      state           <= HEADER;
      target_dist     <= 1'b0;
      header_last     <= 1'b0;
      reserve_pointer <= '0;
    end else begin
      state           <= state_next;
      target_dist     <= target_dist_next;
      header_last     <= header_last_next;
      reserve_pointer <= reserve_pointer + {4'd0, issue};
    end
  end

  always_ff @(posedge clk) begin
    address   <= address_next;
    remaining <= remaining_next;
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  // The push never waits, because every issued word holds a response FIFO slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (flush) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_last <= {pipe_last[READ_LATENCY-1:1], issue_last};
    pipe_zero <= {pipe_zero[READ_LATENCY-1:1], issue_zero};
    pipe_dist <= {pipe_dist[READ_LATENCY-1:1], issue_dist};
  end

  // Register data arrives three cycles after issue and is delayed to match
  // the distribution read through the SRAM.
  always_ff @(posedge clk) begin
    if (pipe_valid[3]) begin
      reg_data_delay[4] <= reg_read_data;
    end
    for (int s = 5; s <= READ_LATENCY; s++) begin
      if (pipe_valid[s-1]) begin
        reg_data_delay[s] <= reg_data_delay[s-1];
      end
    end
  end

  assign response_push = pipe_valid[READ_LATENCY] && !flush;

  always_comb begin
    if (pipe_zero[READ_LATENCY]) begin
      response_data = {pipe_last[READ_LATENCY], 32'd0};
    end else if (pipe_dist[READ_LATENCY]) begin
      response_data = {pipe_last[READ_LATENCY], host_read_data};
    end else begin
      response_data = {pipe_last[READ_LATENCY], reg_data_delay[READ_LATENCY]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_pop && !word_valid)) else $error("adb_packet_decoder: pop without a word");
      assert (5'(reserve_pointer - response_write_pointer) == 5'($countones(pipe_valid)))
        else $error("adb_packet_decoder: response reservation out of step with the read pipeline");
    end
  end

endmodule
