// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam real DRIVE_DELAY  = 5.0;

  logic        core_clk;
  logic        fabric_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        rsp_valid;
  logic        rsp_last;
  logic [31:0] rsp_data;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  logic [19:0] pix_data;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  // Both resets stay released, because in test mode the reset synchronizers
  // pass the port through and would clear every flop with a reset.
  saentis_adb dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
    .in_valid     (1'b0),
    .in_data      (32'd0),
    .in_last      (1'b0),
    .in_ready     (in_ready),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .rsp_ready    (1'b0),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_ready    (1'b0),
    .frame_sync   (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks run at the shift period and in phase.
  initial begin
    core_clk   = 1'b0;
    fabric_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      core_clk   = ~core_clk;
      fabric_clk = ~fabric_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each line of the stimulus holds the eight scan inputs of one shift
  // cycle, chain 7 first. The output of every cycle is printed before that
  // cycle's input is driven, and the judge compares it with the chain list.
  string stimulus_path;
  int    stimulus_file;
  int    cycle;
  int    fields;
  logic [7:0] value;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "no +stimulus file given");
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0)
      $fatal(1, "cannot read %s", stimulus_path);

    cycle = 0;
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%b\n", value);
      if (fields != 1)
        break;
      @(posedge core_clk);
      #(DRIVE_DELAY);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = value;
      cycle++;
    end
    $fclose(stimulus_file);

    @(posedge core_clk);
    #(DRIVE_DELAY);
    $display("SHIFT %0d %b", cycle, scan_out);
    $display("SHIFT DONE %0d", cycle + 1);
    $finish;
  end

endmodule
