`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs held at 0, resets released
  abacus_wss dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .sub_valid   (1'b0),
    .sub_data    (128'b0),
    .cpl0_valid  (1'b0),
    .cpl0_data   (48'b0),
    .cpl1_valid  (1'b0),
    .cpl1_data   (48'b0),
    .disp_ready  (8'b0),
    .axi_awvalid (1'b0),
    .axi_awaddr  (12'b0),
    .axi_wvalid  (1'b0),
    .axi_wdata   (32'b0),
    .axi_wstrb   (4'b0),
    .axi_bready  (1'b0),
    .axi_arvalid (1'b0),
    .axi_araddr  (12'b0),
    .axi_rready  (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // each stimulus word holds the clk_cfg and clk_core pulses above the scan inputs
  logic [CHAINS+1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  // 10 ns cycle: inputs at 2 ns, scan_out sampled at 4 ns, rising edge at 5 ns
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: needs +stimulus=, +response= and +cycles= (1 to %0d)", MAX_CYCLES);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2 scan_in = stimulus[cycle][CHAINS-1:0];
      #2 $fdisplay(response, "%b", scan_out);
      #1 clk_core = stimulus[cycle][CHAINS];
      clk_cfg = stimulus[cycle][CHAINS+1];
      #5 clk_core = 1'b0;
      clk_cfg = 1'b0;
    end

    $fdisplay(response, "done %0d", cycles);
    $fclose(response);
    $finish;
  end

endmodule
