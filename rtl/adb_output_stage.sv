// ---------------------------------------------------------------------------
// adb_output_stage.sv  Attenuation, output FIFO and pixel port
// ---------------------------------------------------------------------------

module adb_output_stage #(
  parameter int DEPTH = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pair_granted,
  input  logic        sample_valid,
  input  logic [2:0]  sample_flags,
  input  logic [19:0] value_even,
  input  logic [19:0] value_odd,
  input  logic [8:0]  atten_even,
  input  logic [8:0]  atten_odd,

  input  logic        pix_ready,
  output logic        pix_valid,
  output logic [19:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        frame_end,
  output logic        credit_return
);

  // The lane values and attenuations arrive two cycles after the sample
  // token, and a pair enters the FIFO eight cycles after its grant.
  localparam int LANE_DELAY      = 2;
  localparam int GRANT_TO_RESULT = 8;
  localparam int GRANT_TO_PORT   = GRANT_TO_RESULT + 1;
  localparam int STORE_DEPTH     = DEPTH - 1;
  localparam int POINTER_W       = 4;
  localparam int COUNT_W         = 4;

  // ---------------------------------------------------------------------------
  // Token alignment
  // ---------------------------------------------------------------------------

  logic [LANE_DELAY-1:0]      token_valid;
  logic [LANE_DELAY-1:0][2:0] token_flags;
  logic                       product_valid;
  logic [2:0]                 product_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid   <= '0;
      product_valid <= 1'b0;
    end else begin
      token_valid   <= {token_valid[LANE_DELAY-2:0], sample_valid};
      product_valid <= token_valid[LANE_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    token_flags   <= {token_flags[LANE_DELAY-2:0], sample_flags};
    product_flags <= token_flags[LANE_DELAY-1];
  end

  // ---------------------------------------------------------------------------
  // Attenuation
  // ---------------------------------------------------------------------------

  // value * A is split at bit 4 of A over two cycles. The result takes bits
  // 27:18 of the product, so the registers keep product bits 27:4 alone: the
  // low partial product from bit 4 up (its bits 3:0 carry nothing into bit
  // 4), and the high one below its bit 24 (which only reaches bit 28).
  logic [23:0] low_full_even;
  logic [23:0] low_full_odd;
  logic [24:0] high_full_even;
  logic [24:0] high_full_odd;
  logic [19:0] low_even;
  logic [23:0] high_even;
  logic [19:0] low_odd;
  logic [23:0] high_odd;
  logic [23:0] product_even;
  logic [23:0] product_odd;

  always_comb begin
    low_full_even  = value_even * atten_even[3:0];
    high_full_even = value_even * atten_even[8:4];
    low_full_odd   = value_odd * atten_odd[3:0];
    high_full_odd  = value_odd * atten_odd[8:4];
  end

  always_ff @(posedge clk) begin
    low_even  <= low_full_even[23:4];
    high_even <= high_full_even[23:0];
    low_odd   <= low_full_odd[23:4];
    high_odd  <= high_full_odd[23:0];
  end

  // product bits 27:4
  always_comb begin
    product_even = {4'd0, low_even} + high_even;
    product_odd  = {4'd0, low_odd} + high_odd;
  end

  logic        result_valid;
  logic [22:0] result;

  assign result_valid = product_valid;
  assign result       = {product_flags, product_odd[23:14], product_even[23:14]};

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  // The port register is the FIFO head. The arbiter grants only against free
  // entries, so a result is never refused.
  logic [STORE_DEPTH-1:0][22:0] store;
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [COUNT_W-1:0]           store_count;
  logic                         pix_last;
  logic                         head_free;
  logic                         store_empty;
  logic                         store_pop;
  logic                         store_push;
  logic                         result_to_head;
  logic [22:0]                  store_head;

  // the pointers stay below STORE_DEPTH, so unused codes select nothing
  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (read_pointer == POINTER_W'(entry)) begin
        store_head = store[entry];
      end
    end
  end

  always_comb begin
    head_free      = ~pix_valid | pix_ready;
    store_empty    = (store_count == '0);
    store_pop      = head_free & ~store_empty;
    result_to_head = head_free & store_empty & result_valid;
    store_push     = result_valid & ~result_to_head;
    credit_return  = pix_valid & pix_ready;
    frame_end      = pix_valid & pix_ready & pix_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid     <= 1'b0;
      pix_data      <= '0;
      pix_sof       <= 1'b0;
      pix_eol       <= 1'b0;
      pix_last      <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
    end else begin
      if (head_free) begin
        pix_valid <= ~store_empty | result_valid;
        if (!store_empty) begin
          {pix_last, pix_eol, pix_sof, pix_data} <= store_head;
        end else if (result_valid) begin
          {pix_last, pix_eol, pix_sof, pix_data} <= result;
        end
      end

      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_push && !store_pop) begin
        store_count <= store_count + 1'b1;
      end else if (store_pop && !store_push) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= result;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A grant is followed by its result exactly GRANT_TO_RESULT cycles later,
  // and a result that finds the FIFO empty is on the port one cycle after.
  // The register that only the checks read stands outside synthesis.
`ifndef SYNTHESIS
  logic [GRANT_TO_RESULT-1:0] grant_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_history <= '0;
    end else begin
      grant_history <= {grant_history[GRANT_TO_RESULT-2:0], pair_granted};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (DEPTH >= 2 && DEPTH <= 16)
        else $error("DEPTH is %0d, outside 2 to 16", DEPTH);
      assert (GRANT_TO_PORT <= 10)
        else $error("grant to pixel output takes %0d cycles, above 10", GRANT_TO_PORT);
      assert (result_valid == grant_history[GRANT_TO_RESULT-1])
        else $error("pair result not %0d cycles after its grant, grant to pixel output above %0d cycles",
                    GRANT_TO_RESULT, GRANT_TO_PORT);
      assert (!(store_push && !store_pop && store_count == COUNT_W'(STORE_DEPTH)))
        else $error("output FIFO overflow");
    end
  end
`endif

endmodule
