module netpll (
  input  logic       REFCLK,
  output logic       CLKOUT,
  output logic       LOCK,
  input  logic [7:0] CFG
);
endmodule
