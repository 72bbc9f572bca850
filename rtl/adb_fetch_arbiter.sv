// ---------------------------------------------------------------------------
// adb_fetch_arbiter.sv  Bank arbitration and stall for one pixel pair
// ---------------------------------------------------------------------------

module adb_fetch_arbiter #(
  parameter int CREDITS = 11
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            request_valid,
  input  logic [7:0]      request_even_read,
  input  logic [7:0][8:0] request_even_word,
  input  logic [7:0]      request_odd_read,
  input  logic [7:0][8:0] request_odd_word,
  input  logic [8:0]      request_even_select,
  input  logic [8:0]      request_odd_select,
  input  logic [11:0]     request_even_fraction,
  input  logic [11:0]     request_odd_fraction,
  input  logic [2:0]      request_flags,
  output logic            advance,

  input  logic            host_write_ahead_valid,
  input  logic [2:0]      host_write_ahead_bank,
  input  logic [8:0]      host_write_ahead_word,

  input  logic            credit_return,

  output logic [7:0]      fetch_en,
  output logic [7:0][8:0] fetch_addr,

  output logic            fetch_first,
  output logic            fetch_last,
  output logic [8:0]      fetch_even_select,
  output logic [8:0]      fetch_odd_select,
  output logic [11:0]     fetch_even_fraction,
  output logic [11:0]     fetch_odd_fraction,
  output logic [2:0]      fetch_flags,

  output logic [31:0]     stall_count,
  output logic [31:0]     host_stall_count
);

  // counts up to 15 credits
  localparam int CREDIT_W = 4;

  // ---------------------------------------------------------------------------
  // Held pair
  // ---------------------------------------------------------------------------

  logic            held_clk;
  logic            held_valid;
  logic [7:0]      held_first_read;
  logic [7:0][8:0] held_first_word;
  logic [7:0]      held_conflict;
  logic [7:0][8:0] held_odd_word;
  logic            held_any_conflict;

  logic [7:0]      next_first_read;
  logic [7:0][8:0] next_first_word;
  logic [7:0]      next_conflict;

  // bank plan of the incoming pair
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_first_read[bank] = request_even_read[bank] | request_odd_read[bank];
      next_first_word[bank] = request_even_read[bank] ? request_even_word[bank] : request_odd_word[bank];
      next_conflict[bank]   = request_even_read[bank] & request_odd_read[bank]
                            & (request_even_word[bank] != request_odd_word[bank]);
    end
  end

  adb_clock_gate u_cg_held (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= request_valid;
    end
  end

  always_ff @(posedge held_clk) begin
    held_first_read     <= next_first_read;
    held_first_word     <= next_first_word;
    held_conflict       <= next_conflict;
    held_odd_word       <= request_odd_word;
    held_any_conflict   <= |next_conflict;
    fetch_even_select   <= request_even_select;
    fetch_odd_select    <= request_odd_select;
    fetch_even_fraction <= request_even_fraction;
    fetch_odd_fraction  <= request_odd_fraction;
    fetch_flags         <= request_flags;
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  logic                second_cycle;
  logic                host_hit_first;
  logic                host_hit_second;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                credit_ok;
  logic                host_hit;
  logic                grant_first;
  logic                grant_second;
  logic                pair_done;

  // grant and stall from flops only
  always_comb begin
    host_hit     = second_cycle ? host_hit_second : host_hit_first;
    grant_first  = held_valid & ~second_cycle & credit_ok & ~host_hit_first;
    grant_second = held_valid & second_cycle & ~host_hit_second;
    pair_done    = grant_second | (grant_first & ~held_any_conflict);
    advance      = ~held_valid | pair_done;
    fetch_first  = grant_first;
    fetch_last   = pair_done;
  end

  // bank requests
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      fetch_en[bank]   = (grant_first & held_first_read[bank]) | (grant_second & held_conflict[bank]);
      fetch_addr[bank] = second_cycle ? held_odd_word[bank] : held_first_word[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Host write hazard
  // ---------------------------------------------------------------------------

  // The write shown now reaches the banks next cycle. Compare it with what
  // each possible owner of the next cycle would present: the incoming pair if
  // the held one leaves, else the held pair in its first or second cycle.
  logic hit_next_first;
  logic hit_held_first;
  logic hit_held_second;

  always_comb begin
    hit_next_first  = host_write_ahead_valid
                    & next_first_read[host_write_ahead_bank]
                    & (next_first_word[host_write_ahead_bank] == host_write_ahead_word);
    hit_held_first  = host_write_ahead_valid
                    & held_first_read[host_write_ahead_bank]
                    & (held_first_word[host_write_ahead_bank] == host_write_ahead_word);
    hit_held_second = host_write_ahead_valid
                    & held_conflict[host_write_ahead_bank]
                    & (held_odd_word[host_write_ahead_bank] == host_write_ahead_word);
  end

  // ---------------------------------------------------------------------------
  // Arbiter state and counters
  // ---------------------------------------------------------------------------

  always_comb begin
    credits_next = credits;
    if (grant_first && !credit_return) begin
      credits_next = credits - 1'b1;
    end else if (credit_return && !grant_first) begin
      credits_next = credits + 1'b1;
    end
  end

  // The counters take their events one cycle late, which keeps the stall
  // and pix_ready off their carry chains.
  logic stall_event;
  logic host_stall_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_cycle     <= 1'b0;
      host_hit_first   <= 1'b0;
      host_hit_second  <= 1'b0;
      credits          <= CREDIT_W'(CREDITS);
      credit_ok        <= 1'b1;
      stall_event      <= 1'b0;
      host_stall_event <= 1'b0;
      stall_count      <= '0;
      host_stall_count <= '0;
    end else begin
      second_cycle     <= ~advance & (second_cycle | grant_first);
      host_hit_first   <= advance ? hit_next_first : hit_held_first;
      host_hit_second  <= ~advance & hit_held_second;
      credits          <= credits_next;
      credit_ok        <= (credits_next != '0);
      stall_event      <= grant_first & held_any_conflict;
      host_stall_event <= held_valid & host_hit & (second_cycle | credit_ok);

      if (stall_event) begin
        stall_count <= stall_count + 1'b1;
      end
      if (host_stall_event) begin
        host_stall_count <= host_stall_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The registers that only the checks read stand outside synthesis.
`ifndef SYNTHESIS
  logic       write_now_valid;
  logic [2:0] write_now_bank;
  logic [8:0] write_now_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now_valid <= 1'b0;
      write_now_bank  <= '0;
      write_now_word  <= '0;
    end else begin
      write_now_valid <= host_write_ahead_valid;
      write_now_bank  <= host_write_ahead_bank;
      write_now_word  <= host_write_ahead_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_now_valid && fetch_en[write_now_bank] && fetch_addr[write_now_bank] == write_now_word))
        else $error("fetch meets a host write on bank %0d word %0d", write_now_bank, write_now_word);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (CREDITS >= 1 && CREDITS <= 15)
        else $error("CREDITS is %0d, outside 1 to 15", CREDITS);
      assert (credits <= CREDIT_W'(CREDITS))
        else $error("credit count %0d above %0d", credits, CREDITS);
    end
  end

endmodule
