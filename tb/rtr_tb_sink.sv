`timescale 1ns/1ps

module rtr_tb_sink
  import rtr_pkg::*;
  import rtr_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              judge,
  input  logic [NUM_VC-1:0] release_credit,
  input  logic              tx_valid,
  input  logic [2:0]        tx_vc,
  input  logic              tx_head,
  input  logic              tx_tail,
  input  logic              tx_active,
  output logic              tx_ready,
  output logic [NUM_VC-1:0] tx_credit,
  output logic              take,
  output logic [8*NUM_VC-1:0] held_levels
);

  localparam int READY_LOW_MIN = 2;

  int held [NUM_VC];
  logic [NUM_VC-1:0] open_packet;
  logic draining;
  logic active_seen;
  logic ready_before;
  logic ready_older;
  int low_cycles;
  int received;

  // A flit counts only while this receiver's own ready is high at the pins. That includes the
  // cycle in which the receiver enters reset, because ready falls one cycle later.
  assign take = tx_valid && tx_ready;

  initial begin
    tx_ready = 1'b0;
    tx_credit = '0;
    open_packet = '0;
    draining = 1'b0;
    active_seen = 1'b0;
    ready_before = 1'b0;
    ready_older = 1'b0;
    low_cycles = 0;
    received = 0;
    held_levels = '0;
    for (int v = 0; v < NUM_VC; v++)
      held[v] = 0;
  end

  always @(posedge clk) begin
    logic [NUM_VC-1:0] credit_next;
    credit_next = '0;

    // The router registers tx_ready at its pin and decides on a flit one cycle
    // later, so a flit in cycle C needs ready high in cycle C-2. After ready falls
    // in cycle T, flits may still come in T and T+1.
    if (judge && tx_valid && !ready_older)
      fail($sformatf("sink %0d: flit although the partner's ready was low two cycles before", PORT));
    if (judge && tx_valid && !tx_active)
      fail($sformatf("sink %0d: flit while the router's sender is in reset", PORT));
    if (judge && $isunknown({tx_valid, tx_active}))
      fail($sformatf("sink %0d: valid or active unknown", PORT));

    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++)
        held[v] = 0;
      open_packet = '0;
      draining = 1'b0;
    end else begin
      // the router's sender was reset: drain without credits
      if (active_seen && !tx_active) begin
        draining = 1'b1;
        open_packet = '0;
      end

      if (take) begin
        received++;
        if (tx_vc >= NUM_VC)
          fail($sformatf("sink %0d: VC %0d out of range", PORT, tx_vc));
        else begin
          if (held[tx_vc] >= ALLOW)
            fail($sformatf("sink %0d VC %0d: flit beyond the allowance", PORT, tx_vc));
          held[tx_vc]++;
          if (tx_head && open_packet[tx_vc])
            fail($sformatf("sink %0d VC %0d: head inside an open packet", PORT, tx_vc));
          if (!tx_head && !open_packet[tx_vc])
            fail($sformatf("sink %0d VC %0d: body flit without its head", PORT, tx_vc));
          open_packet[tx_vc] = !tx_tail;
        end
      end

      if (draining) begin
        for (int v = 0; v < NUM_VC; v++)
          if (held[v] > 0) begin
            held[v]--;
            break;
          end
        if (tx_active && held.sum() == 0)
          draining = 1'b0;
      end else if (tx_ready) begin
        for (int v = 0; v < NUM_VC; v++)
          if (release_credit[v] && held[v] > 0) begin
            held[v]--;
            credit_next[v] = 1'b1;
          end
      end
    end

    // Ready stays low for at least two cycles, so that the flits the router may
    // still send in T and T+1 meet a low ready and are not taken.
    if (tx_ready)
      low_cycles = 0;
    else if (low_cycles < READY_LOW_MIN)
      low_cycles++;

    active_seen = tx_active;
    ready_older = ready_before;
    ready_before = tx_ready;
    for (int v = 0; v < NUM_VC; v++)
      held_levels[8*v +: 8] <= 8'(held[v]);
    tx_credit <= credit_next;
    tx_ready <= rst_n && tx_active && !draining && (tx_ready || low_cycles >= READY_LOW_MIN);
  end

endmodule
