module rtr_top (ref_clk, lnk_xp_rx_valid, lnk_xp_tx_valid);
  input ref_clk;
  input lnk_xp_rx_valid;
  output lnk_xp_tx_valid;

  wire pll_clk;
  wire clk_spine;
  wire request;
  wire grant;

  netpll u_pll (.REFCLK(ref_clk), .CLKOUT(pll_clk), .CFG({1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0}));
  BUFx4_ASAP7_75t_R u_clkbuf (.A(pll_clk), .Y(clk_spine));
  DFFHQNx1_ASAP7_75t_R u_grant (.CLK(clk_spine), .D(request), .QN(grant));
  rtr_port u_port_xp (.clk(clk_spine), .rx_valid(lnk_xp_rx_valid), .tx_valid(lnk_xp_tx_valid),
    .req_valid(request), .gnt_valid(grant));
endmodule
