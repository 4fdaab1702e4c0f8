module rtr_port_credit
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              grant,
  input  logic [NUM_VC-1:0] grant_vc,
  input  logic [NUM_VC-1:0] disc_credit,
  output logic [NUM_VC-1:0] rx_credit
);

  // a gate-level start is random, and so are the first two values out of the reset pipeline, so
  // the checks wait for a reset held for three cycles
  logic [1:0] reset_low;
  logic       reset_seen;

  initial begin
    reset_low = '0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low <= '0;
    end else if (reset_low != 2'd2) begin
      reset_low <= reset_low + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // pending credits per vc, one sent per cycle
  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [CRED_W-1:0] pending;
    logic [CRED_W:0]   total;
    logic              send;

    assign send = pending != '0;
    assign total = pending + (CRED_W+1)'(grant && grant_vc[v]) + (CRED_W+1)'(disc_credit[v])
                 - (CRED_W+1)'(send);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        pending <= '0;
        rx_credit[v] <= 1'b0;
      end else begin
        pending <= CRED_W'(total);
        rx_credit[v] <= send;
      end
    end

    a_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || clear)
      total <= (CRED_W+1)'(ALLOW));
  end

endmodule
