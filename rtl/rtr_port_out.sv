module rtr_port_out
  import rtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  xi_valid,
  input  logic                  xi_head,
  input  logic                  xi_tail,
  input  logic                  xi_poison,
  input  logic [2:0]            xi_ovc,
  input  logic [FLIT_W-1:0]     xi_flit,

  output logic                  tx_valid,
  output logic [2:0]            tx_vc,
  output logic                  tx_head,
  output logic                  tx_tail,
  output logic                  tx_poison,
  output logic [FLIT_W-1:0]     tx_flit,
  input  logic [NUM_VC-1:0]     tx_credit,
  input  logic                  tx_ready,
  output logic                  tx_active,

  output logic [3*NUM_VC-1:0]   cr_count,
  output logic                  cr_ready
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

  // crossbar input register
  logic              in_valid;
  logic              in_head;
  logic              in_tail;
  logic              in_poison;
  logic [2:0]        in_ovc;
  logic [FLIT_W-1:0] in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xi_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_head <= xi_head;
    in_tail <= xi_tail;
    in_poison <= xi_poison;
    in_ovc <= xi_ovc;
    in_flit <= xi_flit;
  end

  // partner ready level and credit pulses, sampled at the edge
  logic              ready;
  logic              ready_prev;
  logic              ready_rise;
  logic              ready_fall;
  logic [NUM_VC-1:0] credit;

  always_ff @(posedge clk) begin
    ready <= tx_ready;
  end

  // a level already high when the reset ends must not load the allowance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_prev <= 1'b1;
      credit <= '0;
      tx_active <= 1'b0;
    end else begin
      ready_prev <= ready;
      credit <= tx_credit;
      tx_active <= 1'b1;
    end
  end

  assign ready_rise = ready && !ready_prev;
  assign ready_fall = !ready && ready_prev;

  // hold queue
  // Flits granted in the three cycles before the allocator sees ready low arrive while it is
  // low. Those of packets not yet started wait here and leave first once the allowance is
  // loaded. The allocator sees ready low until the queue has been empty for a cycle, so no
  // new flit meets a held one and its credit view includes every flit sent from the queue.
  localparam int HOLD = 3;
  localparam int HOLD_W = $clog2(HOLD + 1);
  localparam int ITEM_W = FLIT_W + 6;

  // a head's age counts the cycles it waits here
  function automatic logic [ITEM_W-1:0] aged(input logic [ITEM_W-1:0] item);
    logic [AGE_W-1:0] age;
    age = item[AGE_LSB +: AGE_W];
    if (item[ITEM_W-1] && !(&age)) begin
      item[AGE_LSB +: AGE_W] = age + 1'b1;
    end
    return item;
  endfunction

  logic [ITEM_W-1:0] queue [HOLD];
  logic [HOLD_W-1:0] held;
  logic [HOLD_W-1:0] held_next;
  logic [HOLD_W-1:0] slot;
  logic              from_queue;
  logic              pop;
  logic              push;

  logic              cand_valid;
  logic              cand_head;
  logic              cand_tail;
  logic              cand_poison;
  logic [2:0]        cand_ovc;
  logic [FLIT_W-1:0] cand_flit;

  assign from_queue = held != '0;
  assign cand_valid = from_queue || in_valid;
  assign {cand_head, cand_tail, cand_poison, cand_ovc, cand_flit} =
    from_queue ? queue[0] : {in_head, in_tail, in_poison, in_ovc, in_flit};

  // per output vc: credits, open packet, cut packet
  logic [NUM_VC-1:0] send;
  logic [NUM_VC-1:0] discard;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [CRED_W-1:0] count;
    logic [CRED_W-1:0] count_next;
    logic [CRED_W:0]   count_sum;
    logic              open;
    logic              cut;
    logic              hit;

    // a flit of a cut packet, or of an open one when ready is low, is discarded
    assign hit = cand_valid && (cand_ovc == 3'(v));
    assign send[v] = hit && ready && !cut && (count != '0);
    assign discard[v] = hit && (cut || (!ready && open));
    assign count_sum = count + (CRED_W+1)'(credit[v]) - (CRED_W+1)'(send[v]);

    always_comb begin
      if (!ready) begin
        count_next = '0;
      end else if (ready_rise) begin
        count_next = CRED_W'(ALLOW);
      end else if (count_sum > (CRED_W+1)'(ALLOW)) begin
        count_next = CRED_W'(ALLOW);
      end else begin
        count_next = CRED_W'(count_sum);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        open <= 1'b0;
        cut <= 1'b0;
        cr_count[3*v +: 3] <= '0;
      end else begin
        count <= count_next;
        cr_count[3*v +: 3] <= (count_next > CRED_W'(7)) ? 3'd7 : count_next[2:0];
        if (send[v]) begin
          open <= !cand_tail;
        end else if (ready_fall || discard[v]) begin
          open <= 1'b0;
        end
        if (discard[v]) begin
          cut <= !cand_tail;
        end else if (ready_fall && open) begin
          cut <= 1'b1;
        end
      end
    end

    // checks
    a_credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (ready && !ready_rise) |-> count_sum <= (CRED_W+1)'(ALLOW));
    a_send_credit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      send[v] |-> (count != '0 && ready));
    a_held_open: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (hit && !send[v] && !discard[v]) |-> !open);
  end

  // queue moves
  assign pop = from_queue && ((|send) || (|discard));
  assign push = in_valid && (from_queue || !((|send) || (|discard)));
  assign slot = held - HOLD_W'(pop);
  assign held_next = slot + HOLD_W'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD; i++) begin
      if (push && slot == HOLD_W'(i)) begin
        queue[i] <= aged({in_head, in_tail, in_poison, in_ovc, in_flit});
      end else if (pop && i < HOLD - 1) begin
        queue[i] <= aged(queue[i+1]);
      end else begin
        queue[i] <= aged(queue[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    cr_ready <= tx_ready && held_next == '0 && held == '0;
  end

  a_hold_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push |-> 32'(slot) < HOLD);
  a_hold_gated: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    from_queue |-> !cr_ready);

  // output register at the link edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= |send;
    end
  end

  always_ff @(posedge clk) begin
    tx_vc <= cand_ovc;
    tx_head <= cand_head;
    tx_tail <= cand_tail;
    tx_poison <= cand_poison;
    tx_flit <= cand_flit;
  end

  a_ovc_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid |-> 32'(in_ovc) < NUM_VC);

endmodule
