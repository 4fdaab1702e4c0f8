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
    cr_ready <= tx_ready;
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

  // per output vc: credits, open packet, cut packet
  logic [NUM_VC-1:0] send;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [CRED_W-1:0] count;
    logic [CRED_W-1:0] count_next;
    logic [CRED_W:0]   count_sum;
    logic              open;
    logic              cut;
    logic              hit;
    logic              drop;

    assign hit = in_valid && (in_ovc == 3'(v));
    assign send[v] = hit && ready && !cut && (count != '0);
    assign drop = hit && !send[v];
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
          open <= !in_tail;
        end else if (ready_fall || drop) begin
          open <= 1'b0;
        end
        if (drop) begin
          cut <= !in_tail;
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
  end

  // output register at the link edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= |send;
    end
  end

  always_ff @(posedge clk) begin
    tx_vc <= in_ovc;
    tx_head <= in_head;
    tx_tail <= in_tail;
    tx_poison <= in_poison;
    tx_flit <= in_flit;
  end

  a_ovc_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid |-> 32'(in_ovc) < NUM_VC);

endmodule
