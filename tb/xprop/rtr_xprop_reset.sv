`timescale 1ns/1ps

module rtr_xprop_reset (
  input  logic clk,
  input  logic locked,
  output logic rst_core_n,
  output logic rst_axi_n,
  output logic released
);

  localparam int HOLD_CYCLES = 40;

  // both resets asserted from the start and released together, once the clock has run
  // for a while after lock
  initial begin
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    released = 1'b0;
    wait (locked === 1'b1);
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    released = 1'b1;
  end

endmodule
