`timescale 1ns/1ps

// The level comes from the command line: SCAN_TOP names its module, SCAN_TEST_MODE marks a level with test_mode.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PIN_REPORTS = 10;

  int cycles;
  int seed;
  logic clk_core;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
`ifdef SCAN_TEST_MODE
  wire vddp_en;
  int vddp_en_wrong;
`endif

  `SCAN_TOP dut (
`ifdef SCAN_TEST_MODE
    .test_mode (1'b1),
    .vddp_en   (vddp_en),
`endif
    .clk_core  (clk_core),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock, 10 ns
  initial begin
    clk_core = 1'b0;
    forever #5 clk_core = ~clk_core;
  end

  // SHIFT
  // Each line gives one cycle's scan_in and the scan_out seen 1 ns later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan shift: +cycles is missing");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    scan_in = '0;
`ifdef SCAN_TEST_MODE
    vddp_en_wrong = 0;
`endif
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      scan_in = $random(seed);
      #1;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);

`ifdef SCAN_TEST_MODE
      // pins fixed by test mode
      if (vddp_en !== 1'b1) begin
        vddp_en_wrong++;
        if (vddp_en_wrong <= PIN_REPORTS)
          $display("pin vddp_en %b at shift cycle %0d, test mode holds it at 1", vddp_en, cycle);
      end
`endif
    end
`ifdef SCAN_TEST_MODE
    $display("pin vddp_en checked in %0d cycles, %0d of them off its test-mode value", cycles, vddp_en_wrong);
`endif
    $display("shift done");
    $finish;
  end

endmodule
