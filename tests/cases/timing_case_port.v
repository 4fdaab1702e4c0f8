module rtr_port (clk, rx_valid, tx_valid, req_valid, gnt_valid);
  input clk;
  input rx_valid;
  output tx_valid;
  output req_valid;
  input gnt_valid;

  wire rx_q;

  DFFHQNx1_ASAP7_75t_R u_rx (.CLK(clk), .D(rx_valid), .QN(rx_q));
  DFFHQNx1_ASAP7_75t_R u_req (.CLK(clk), .D(rx_q), .QN(req_valid));
  DFFHQNx1_ASAP7_75t_R u_tx (.CLK(clk), .D(gnt_valid), .QN(tx_valid));
endmodule
