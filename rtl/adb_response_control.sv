// ---------------------------------------------------------------------------
// adb_response_control.sv  Fabric-side response port and early read end
// ---------------------------------------------------------------------------

module adb_response_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        read_accepted,

  // Response FIFO read side
  input  logic        word_valid,
  input  logic [32:0] word_data,
  output logic        pop,

  // Response port
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic        rsp_last,
  input  logic        rsp_ready
);

  logic [5:0] outstanding;
  logic [5:0] early_count;
  logic       port_free;
  logic       load_early;
  logic       load_word;
  logic       load_last;

  assign port_free  = !rsp_valid || rsp_ready;
  assign load_early = port_free && !core_clear && (early_count != 6'd0);
  assign load_word  = port_free && !core_clear && (early_count == 6'd0) && word_valid;
  assign load_last  = load_early || (load_word && word_data[32]);
  assign pop        = load_word;

  // Reads accepted and not fully answered
  // A read leaves the count when its last word enters the port register. A
  // word already offered on the port is then never ended early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {5'd0, read_accepted} - {5'd0, load_last};
    end
  end

  // Early end after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count <= '0;
    end else if (core_clear) begin
      early_count <= outstanding + {5'd0, read_accepted};
    end else if (load_early) begin
      early_count <= early_count - 6'd1;
    end
  end

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_last  <= 1'b0;
      rsp_data  <= '0;
    end else begin
      if (port_free) begin
        rsp_valid <= load_early || load_word;
        rsp_last  <= load_last;
      end
      if (load_early) begin
        rsp_data <= '0;
      end else if (load_word) begin
        rsp_data <= word_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_accepted && !load_last && outstanding == 6'd63))
        else $error("adb_response_control: outstanding read count overflow");
      assert (!(load_last && !read_accepted && outstanding == 6'd0))
        else $error("adb_response_control: response with no outstanding read");
    end
  end

endmodule
