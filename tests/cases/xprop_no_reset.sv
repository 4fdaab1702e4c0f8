`timescale 1ns/1ps

// The reset driver of the four-state bench with the resets never asserted. The core is
// still reset while the PLL is unlocked, the AXI side is not, so its outputs stay unknown.
module rtr_xprop_reset (
  input  logic clk,
  input  logic locked,
  output logic rst_core_n,
  output logic rst_axi_n,
  output logic released
);

  localparam int HOLD_CYCLES = 40;

  initial begin
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    released = 1'b0;
    wait (locked === 1'b1);
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    released = 1'b1;
  end

endmodule
