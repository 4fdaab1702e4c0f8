`timescale 1ns/1ps

module rtr_scan_port_tb;

  localparam int CHAINS = 2;

  logic test_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] good;
  logic done;
  int bound;
  int least;

  // 100 MHz test clock
  initial begin
    test_clk = 1'b0;
    forever #5 test_clk = ~test_clk;
  end

  // shift mode with the reset asserted
  // Functional inputs stay open, because with scan_en high no flop reads them.
  rtr_port dut (
    .clk      (test_clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    rtr_scan_chain #(.CHAIN(c)) u_chain (
      .clk      (test_clk),
      .flush    (bound),
      .least    (least),
      .done     (done),
      .scan_out (scan_out[c]),
      .scan_in  (scan_in[c]),
      .good     (good[c])
    );
  end

  // a flush as long as the longest possible chain, then the pattern
  initial begin
    done = 1'b0;
    bound = 8192;
    least = 64;
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("least=%d", least));
    repeat (2 * bound + least + 2) @(posedge test_clk);
    @(negedge test_clk);
    #1 done = 1'b1;
    #1 $display("SCAN %s", &good ? "PASS" : "FAIL");
    $finish;
  end

endmodule
