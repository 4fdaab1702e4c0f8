module rtr_port_buf
  import rtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       wr_valid,
  input  logic [NUM_VC-1:0]          wr_vc,
  input  logic                       wr_head,
  input  logic                       wr_tail,
  input  logic                       wr_poison,
  input  logic                       rec_we,
  input  logic [2:0]                 rec_out,
  input  logic [1:0]                 rec_class,
  input  logic [BIRTH_W-1:0]         rec_birth,
  input  logic [BIRTH_W-1:0]         cycle,
  output logic                       alloc_ok,
  output logic [PTR_W-1:0]         alloc_entry,

  input  logic                       free_valid,
  input  logic [PTR_W-1:0]         free_entry,

  input  logic [NUM_VC*RING_W-1:0]   spec_rp,
  input  logic [NUM_VC*RING_W-1:0]   comm_rp,
  output logic [NUM_VC*SLOT_W-1:0]   spec_slot,
  output logic [NUM_VC*SLOT_W-1:0]   comm_slot,
  input  logic [NUM_VC*REC_W-1:0]    spec_hp,
  input  logic [NUM_VC*REC_W-1:0]    comm_hp,
  output logic [NUM_VC*REC_BITS-1:0] spec_rec,
  output logic [NUM_VC*REC_BITS-1:0] comm_rec,
  output logic [NUM_VC-1:0]          spec_old,
  output logic [NUM_VC-1:0]          comm_old,
  output logic [NUM_VC*REC_W-1:0]    rec_wp,

  output logic                       buf_empty,
  output logic [OCC_W-1:0]           occ_avg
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

  // free bitmap and the next free entry, found one cycle ahead
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_next;
  logic [DEPTH-1:0] free_after;

  function automatic logic [PTR_W-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH/8-1:0] any;
    logic [2:0]         low [DEPTH/8];
    logic [PTR_W-4:0]   group;
    for (int g = 0; g < DEPTH/8; g++) begin
      any[g] = |bits[8*g +: 8];
      low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          low[g] = 3'(i);
        end
      end
    end
    group = '0;
    for (int g = DEPTH/8 - 1; g >= 0; g--) begin
      if (any[g]) begin
        group = (PTR_W-3)'(g);
      end
    end
    return {group, low[group]};
  endfunction

  always_comb begin
    free_after = free;
    free_after[alloc_entry] = 1'b0;
    free_next = wr_valid ? free_after : free;
    if (free_valid) begin
      free_next[free_entry] = 1'b1;
    end
  end

  // entries freed in this cycle become candidates one cycle later, so that
  // the search starts from registers and only the write picks the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      alloc_ok <= 1'b1;
      alloc_entry <= '0;
    end else begin
      free <= free_next;
      alloc_ok <= wr_valid ? (|free_after) : (|free);
      alloc_entry <= wr_valid ? lowest(free_after) : lowest(free);
    end
  end

  // per-vc ring of entries with their flags, in arrival order
  logic [SLOT_W-1:0] ring [NUM_VC][RING_DEPTH];
  logic [RING_W-1:0] ring_wp [NUM_VC];

  for (genvar v = 0; v < NUM_VC; v++) begin : g_ring
    logic [RING_W-1:0] rp_spec;
    logic [RING_W-1:0] rp_comm;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_wp[v] <= '0;
      end else if (wr_valid && wr_vc[v]) begin
        ring_wp[v] <= (ring_wp[v] == RING_W'(RING_DEPTH - 1)) ? '0 : ring_wp[v] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (wr_valid && wr_vc[v]) begin
        ring[v][ring_wp[v]] <= {wr_poison, wr_tail, wr_head, alloc_entry};
      end
    end

    assign rp_spec = spec_rp[RING_W*v +: RING_W];
    assign rp_comm = comm_rp[RING_W*v +: RING_W];
    assign spec_slot[SLOT_W*v +: SLOT_W] = (32'(rp_spec) < RING_DEPTH) ? ring[v][rp_spec] : '0;
    assign comm_slot[SLOT_W*v +: SLOT_W] = (32'(rp_comm) < RING_DEPTH) ? ring[v][rp_comm] : '0;
  end

  // per-vc head records: output, class and birth cycle of each packet
  logic [REC_BITS-1:0] rec [NUM_VC][ALLOW];
  logic [REC_W-1:0]    rec_ptr [NUM_VC];

  // record sweep for old packets
  // The birth cycle wraps, so a record that waits long enough would show a small age again.
  // One record of each vc is checked per cycle and marked old once its age has reached 65,536,
  // which the top five bits of the difference show for at least 57,000 cycles.
  localparam int GAP_W = 5;

  logic [REC_W-1:0] sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
    end else begin
      sweep <= (sweep == REC_W'(ALLOW - 1)) ? '0 : sweep + 1'b1;
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_rec
    logic [REC_W-1:0] hp_spec;
    logic [REC_W-1:0] hp_comm;
    logic [ALLOW-1:0] old;
    logic [GAP_W-1:0] gap;

    assign gap = cycle[BIRTH_W-1 -: GAP_W] - rec[v][sweep][BIRTH_W-1 -: GAP_W];

    // a record written in the cycle it is checked is new
    always_ff @(posedge clk) begin
      if (gap > GAP_W'(16)) begin
        old[sweep] <= 1'b1;
      end
      if (rec_we && wr_vc[v]) begin
        old[rec_ptr[v]] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_ptr[v] <= '0;
      end else if (rec_we && wr_vc[v]) begin
        rec_ptr[v] <= (rec_ptr[v] == REC_W'(ALLOW - 1)) ? '0 : rec_ptr[v] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rec_we && wr_vc[v]) begin
        rec[v][rec_ptr[v]] <= {rec_out, rec_class, rec_birth};
      end
    end

    assign hp_spec = spec_hp[REC_W*v +: REC_W];
    assign hp_comm = comm_hp[REC_W*v +: REC_W];
    assign spec_rec[REC_BITS*v +: REC_BITS] = (32'(hp_spec) < ALLOW) ? rec[v][hp_spec] : '0;
    assign comm_rec[REC_BITS*v +: REC_BITS] = (32'(hp_comm) < ALLOW) ? rec[v][hp_comm] : '0;
    assign spec_old[v] = (32'(hp_spec) < ALLOW) && old[hp_spec];
    assign comm_old[v] = (32'(hp_comm) < ALLOW) && old[hp_comm];
    assign rec_wp[REC_W*v +: REC_W] = rec_ptr[v];
  end

  // occupancy and its four-cycle average
  logic [OCC_W-1:0] occ;
  logic [OCC_W-1:0] occ_prev [3];
  logic [OCC_W+1:0] occ_sum;

  assign occ_sum = (OCC_W+2)'(occ) + (OCC_W+2)'(occ_prev[0])
                 + (OCC_W+2)'(occ_prev[1]) + (OCC_W+2)'(occ_prev[2]);
  assign buf_empty = occ == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ <= '0;
      occ_prev[0] <= '0;
      occ_prev[1] <= '0;
      occ_prev[2] <= '0;
      occ_avg <= '0;
    end else begin
      occ <= occ + OCC_W'(wr_valid) - OCC_W'(free_valid);
      occ_prev[0] <= occ;
      occ_prev[1] <= occ_prev[0];
      occ_prev[2] <= occ_prev[1];
      occ_avg <= OCC_W'(occ_sum >> 2);
    end
  end

  // checks
  a_write_free: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    wr_valid |-> (alloc_ok && free[alloc_entry]));
  a_free_used: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    free_valid |-> !free[free_entry]);
  a_one_vc: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    wr_valid |-> $onehot(wr_vc));
  a_occ_max: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    occ <= OCC_W'(DEPTH));

endmodule
