module rtr_port_rx
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           port_id,
  input  logic [3*COORD_W-1:0] cfg_node,
  input  logic [3*COORD_W-1:0] cfg_ring,

  input  logic                 rx_valid,
  input  logic [2:0]           rx_vc,
  input  logic                 rx_head,
  input  logic                 rx_tail,
  input  logic                 rx_poison,
  input  logic [FLIT_W-1:0]    rx_flit,
  output logic                 rx_ready,
  input  logic                 rx_active,

  input  logic [BIRTH_W-1:0]   cycle,
  input  logic                 alloc_ok,
  input  logic                 buf_empty,

  output logic                 wr_valid,
  output logic [NUM_VC-1:0]    wr_vc,
  output logic                 wr_head,
  output logic                 wr_tail,
  output logic                 wr_poison,
  output logic [WORD_W-1:0]    wr_word,
  output logic                 rec_we,
  output logic [2:0]           rec_out,
  output logic [1:0]           rec_class,
  output logic [BIRTH_W-1:0]   rec_birth,

  output logic [NUM_VC-1:0]    disc_credit,
  output logic                 credit_clear,
  output logic                 ev_discard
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

  // input register
  logic              in_valid;
  logic [2:0]        in_vc;
  logic              in_head;
  logic              in_tail;
  logic              in_poison;
  logic [FLIT_W-1:0] in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid && rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_vc <= rx_vc;
    in_head <= rx_head;
    in_tail <= rx_tail;
    in_poison <= rx_poison;
    in_flit <= rx_flit;
  end

  // static configuration, local copy
  logic [3*COORD_W-1:0] node;
  logic [3*COORD_W-1:0] ring;

  always_ff @(posedge clk) begin
    node <= cfg_node;
    ring <= cfg_ring;
  end

  // route and class of a head
  logic [2:0] route_out;
  logic [1:0] route_class;
  logic       route_range;

  rtr_route u_route (
    .in_port   (port_id),
    .cfg_node  (node),
    .cfg_ring  (ring),
    .dest      (in_flit[HDR_W-1:0]),
    .in_class  (in_vc >= 3'(VC_CLASS)),
    .out_port  (route_out),
    .out_class (route_class),
    .out_range (route_range)
  );

  // discard of out-of-range packets
  logic [NUM_VC-1:0] in_onehot;
  logic [NUM_VC-1:0] discarding;
  logic              discard;
  logic              link_write;

  assign in_onehot = NUM_VC'(1) << in_vc;
  assign discard = in_valid && ((|(discarding & in_onehot)) || (in_head && route_range));
  assign link_write = in_valid && !discard && alloc_ok;
  assign disc_credit = discard ? in_onehot : '0;

  // link activity, registered at the pin, and draining
  logic active;
  logic active_prev;
  logic active_fall;
  logic draining;
  logic [NUM_VC-1:0] open_in;
  logic drain_done;
  logic drain_next;

  assign active_fall = active_prev && !active;
  assign drain_done = active && buf_empty && !in_valid && !(|open_in);
  assign drain_next = active_fall || (draining && !drain_done);
  assign credit_clear = active_fall || draining;

  // Ready stays low for READY_LOW cycles once it falls, because flits that the
  // partner decided under the old allowance arrive up to two cycles after the fall.
  localparam int READY_LOW = 3;

  logic [1:0] ready_hold;
  logic       ready_next;

  assign ready_next = active && !drain_next && (ready_hold == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_prev <= 1'b0;
      draining <= 1'b0;
      rx_ready <= 1'b0;
      ready_hold <= 2'(READY_LOW - 1);
    end else begin
      active <= rx_active;
      active_prev <= active;
      draining <= drain_next;
      rx_ready <= ready_next;
      if (rx_ready && !ready_next) begin
        ready_hold <= 2'(READY_LOW - 1);
      end else if (ready_hold != '0) begin
        ready_hold <= ready_hold - 2'd1;
      end
    end
  end

  // poisoned tails for packets cut by the partner's reset
  logic              inject;
  logic [NUM_VC-1:0] inject_vc;

  assign inject = draining && !in_valid && (|open_in) && alloc_ok;
  assign inject_vc = open_in & (~open_in + 1'b1);

  // buffer write
  logic [FLIT_W-1:0] flit;

  assign wr_valid = link_write || inject;
  assign wr_vc = inject ? inject_vc : in_onehot;
  assign wr_head = !inject && in_head;
  assign wr_tail = inject || in_tail;
  assign wr_poison = inject || in_poison;
  assign flit = in_flit & {FLIT_W{!inject}};

  assign rec_we = link_write && in_head;
  assign rec_out = route_out;
  assign rec_class = route_class;
  assign rec_birth = cycle + ~{1'b0, in_flit[AGE_LSB +: AGE_W]};

  // six code words, header copy in the last group
  logic [CODE_GROUPS*GROUP_W-1:0] data;

  assign data = {{(CODE_GROUPS*GROUP_W-FLIT_W-HDR_W){1'b0}}, flit[HDR_W-1:0], flit};

  for (genvar k = 0; k < CODE_GROUPS; k++) begin : g_enc
    rtr_secded_enc u_enc (
      .data (data[GROUP_W*k +: GROUP_W]),
      .code (wr_word[CODE_W*k +: CODE_W])
    );
  end

  // per-vc packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= '0;
      open_in <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        // the tail of a discarded packet never comes once the partner's sender has reset
        if (draining) begin
          discarding[v] <= 1'b0;
        end else if (in_valid && in_onehot[v]) begin
          discarding[v] <= discard && !in_tail;
        end
        if (wr_valid && wr_vc[v]) begin
          if (wr_tail) begin
            open_in[v] <= 1'b0;
          end else if (wr_head) begin
            open_in[v] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_discard <= 1'b0;
    end else begin
      ev_discard <= in_valid && in_head && !(|(discarding & in_onehot)) && route_range;
    end
  end

  // checks
  a_vc_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid |-> 32'(in_vc) < NUM_VC);
  a_no_overrun: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (in_valid && !discard) |-> alloc_ok);
  a_ring_class: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (in_valid && in_head && port_id < PORT_NIC0 && in_vc >= 3'(VC_CLASS)
     && route_out == (port_id ^ 3'd1)) |-> route_class == 2'b10);
  a_head_class: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (in_valid && in_head) |-> route_class != 2'b00);

endmodule
