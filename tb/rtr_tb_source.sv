`timescale 1ns/1ps

module rtr_tb_source
  import rtr_pkg::*;
  import rtr_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              eager,
  input  logic              rx_ready,
  input  logic [NUM_VC-1:0] rx_credit,
  output logic              rx_valid,
  output logic [2:0]        rx_vc,
  output logic              rx_head,
  output logic              rx_tail,
  output logic              rx_poison,
  output logic [FLIT_W-1:0] rx_flit,
  output logic              rx_active,
  output int                backlog_count,
  output logic [8*NUM_VC-1:0] credit_levels
);

  tb_flit_t queue [NUM_VC][$];
  int credit [NUM_VC];
  logic [NUM_VC-1:0] open_packet;
  logic ready_seen;
  int next_vc;
  int sent;

  function automatic void push(int vc, tb_flit_t entry);
    queue[vc].push_back(entry);
  endfunction

  // drop the rest of a cut packet, tail included
  function automatic void cut(int vc);
    while (queue[vc].size() > 0 && !queue[vc][0].head)
      void'(queue[vc].pop_front());
    open_packet[vc] = 1'b0;
  endfunction

  initial begin
    rx_valid = 1'b0;
    rx_vc = '0;
    rx_head = 1'b0;
    rx_tail = 1'b0;
    rx_poison = 1'b0;
    rx_flit = '0;
    rx_active = 1'b0;
    backlog_count = 0;
    credit_levels = '0;
    ready_seen = 1'b1;
    open_packet = '0;
    next_vc = 0;
    sent = 0;
    for (int v = 0; v < NUM_VC; v++)
      credit[v] = 0;
  end

  always @(posedge clk) begin
    int pick;
    logic accepted;

    accepted = rx_valid && rx_ready;

    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        credit[v] = 0;
        if (open_packet[v])
          cut(v);
      end
      ready_seen = 1'b1;
      rx_valid <= 1'b0;
      rx_active <= 1'b0;
    end else begin
      rx_active <= 1'b1;

      // ready edges
      if (rx_ready && !ready_seen)
        for (int v = 0; v < NUM_VC; v++)
          credit[v] = ALLOW;
      if (!rx_ready && ready_seen)
        for (int v = 0; v < NUM_VC; v++)
          credit[v] = 0;

      // outcome of the flit offered in the last cycle
      if (accepted) begin
        void'(queue[rx_vc].pop_front());
        credit[rx_vc]--;
        sent++;
        if (credit[rx_vc] < 0)
          fail($sformatf("source %0d VC %0d sent without a credit", PORT, rx_vc));
        open_packet[rx_vc] = !rx_tail;
      end

      if (ready_seen && !rx_ready)
        for (int v = 0; v < NUM_VC; v++)
          if (open_packet[v])
            cut(v);

      for (int v = 0; v < NUM_VC; v++)
        if (rx_credit[v] && rx_ready) begin
          credit[v]++;
          if (credit[v] > ALLOW)
            fail($sformatf("source %0d VC %0d got a credit beyond its allowance", PORT, v));
        end
      ready_seen = rx_ready;

      // next offer, in rotation over the VCs
      pick = -1;
      for (int k = 0; k < NUM_VC; k++) begin
        int v;
        v = (next_vc + k) % NUM_VC;
        if (pick < 0 && enable && queue[v].size() > 0) begin
          if (rx_ready && credit[v] > 0)
            pick = v;
          else if (eager && !rx_ready && queue[v][0].head)
            pick = v;
        end
      end
      if (pick >= 0) begin
        rx_valid <= 1'b1;
        rx_vc <= 3'(pick);
        rx_head <= queue[pick][0].head;
        rx_tail <= queue[pick][0].tail;
        rx_poison <= queue[pick][0].poison;
        rx_flit <= queue[pick][0].flit;
        next_vc = (pick + 1) % NUM_VC;
      end else begin
        rx_valid <= 1'b0;
      end
    end

    pick = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      pick += queue[v].size();
      credit_levels[8*v +: 8] <= 8'(credit[v]);
    end
    backlog_count <= pick;
  end

endmodule
