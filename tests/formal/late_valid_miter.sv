module late_valid_miter
  import rtr_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       throttle,
  input logic [2*NUM_PORTS-1:0]     hint_head,
  input logic [NUM_PORTS-1:0]       hint_idle,
  input logic [NUM_VC-1:0]          hint_body,
  input logic                       gnt_valid,
  input logic                       wr_valid,
  input logic [NUM_VC-1:0]          wr_vc,
  input logic                       wr_tail,
  input logic                       rec_we,
  input logic [2:0]                 rec_out,
  input logic [1:0]                 rec_class,
  input logic [BIRTH_W-1:0]         rec_birth,
  input logic [NUM_VC*SLOT_W-1:0]   spec_slot,
  input logic [NUM_VC*SLOT_W-1:0]   comm_slot,
  input logic [NUM_VC*REC_BITS-1:0] spec_rec,
  input logic [NUM_VC*REC_BITS-1:0] comm_rec,
  input logic [NUM_VC-1:0]          spec_old,
  input logic [NUM_VC-1:0]          comm_old
);

  // record pointers as the buffer keeps them, and open packets as the receive stage writes them
  logic [REC_W-1:0]        rec_ptr [NUM_VC];
  logic [NUM_VC*REC_W-1:0] rec_wp;
  logic [NUM_VC-1:0]       open_vc;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_env
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_ptr[v] <= '0;
      end else if (rec_we && wr_vc[v]) begin
        rec_ptr[v] <= (rec_ptr[v] == REC_W'(ALLOW - 1)) ? '0 : rec_ptr[v] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_vc[v] <= 1'b0;
      end else if (wr_valid && wr_vc[v]) begin
        open_vc[v] <= !wr_tail;
      end
    end

    assign rec_wp[REC_W*v +: REC_W] = rec_ptr[v];
  end

  // writes from the receive stage
  always_comb begin
    assume (!wr_valid || (wr_vc != '0 && (wr_vc & (wr_vc - 1'b1)) == '0));
    assume (!rec_we || wr_valid);
`ifndef ANY_WRITE
    // a write on a VC without an open packet is a head, with its record
    for (int v = 0; v < NUM_VC; v++)
      assume (!(wr_valid && wr_vc[v] && !open_vc[v]) || rec_we);
`endif
  end

  // the design and the mutant on the same inputs
  `define VCSEL_PORTS(p) \
    .clk (clk), .rst_n (rst_n), .throttle (throttle), .hint_head (hint_head), .hint_idle (hint_idle), \
    .hint_body (hint_body), .gnt_valid (gnt_valid), .wr_valid (wr_valid), .wr_vc (wr_vc), \
    .rec_we (rec_we), .rec_out (rec_out), .rec_class (rec_class), .rec_birth (rec_birth), \
    .rec_wp (rec_wp), .spec_rp (p``_spec_rp), .comm_rp (p``_comm_rp), .spec_slot (spec_slot), \
    .comm_slot (comm_slot), .spec_hp (p``_spec_hp), .comm_hp (p``_comm_hp), .spec_rec (spec_rec), \
    .comm_rec (comm_rec), .spec_old (spec_old), .comm_old (comm_old), .cycle (p``_cycle), .req_valid (p``_req_valid), .req_out (p``_req_out), \
    .req_vc (p``_req_vc), .req_head (p``_req_head), .req_tail (p``_req_tail), \
    .req_class (p``_req_class), .req_age (p``_req_age), .rd_en (p``_rd_en), \
    .rd_addr (p``_rd_addr), .grant_vc (p``_grant_vc), .grant_entry (p``_grant_entry), \
    .grant_head (p``_grant_head), .grant_tail (p``_grant_tail), \
    .grant_poison (p``_grant_poison), .grant_age (p``_grant_age)

  `define VCSEL_OUTS(p) \
    logic [NUM_VC*RING_W-1:0] p``_spec_rp, p``_comm_rp; \
    logic [NUM_VC*REC_W-1:0]  p``_spec_hp, p``_comm_hp; \
    logic [BIRTH_W-1:0]       p``_cycle; \
    logic                     p``_req_valid, p``_req_head, p``_req_tail, p``_rd_en; \
    logic [2:0]               p``_req_out, p``_req_vc; \
    logic [1:0]               p``_req_class; \
    logic [AGE_W-1:0]         p``_req_age, p``_grant_age; \
    logic [PTR_W-1:0]         p``_rd_addr, p``_grant_entry; \
    logic [NUM_VC-1:0]        p``_grant_vc; \
    logic                     p``_grant_head, p``_grant_tail, p``_grant_poison;

  `VCSEL_OUTS(d)
  `VCSEL_OUTS(m)

  rtr_port_vcsel d (`VCSEL_PORTS(d));
  rtr_port_vcsel_mut m (`VCSEL_PORTS(m));

  // outputs agree in every cycle, valid or not
  always_comb begin
    assert (d_spec_rp == m_spec_rp && d_comm_rp == m_comm_rp);
    assert (d_spec_hp == m_spec_hp && d_comm_hp == m_comm_hp);
    assert (d_cycle == m_cycle);
    assert (d_req_valid == m_req_valid && d_req_out == m_req_out && d_req_vc == m_req_vc);
    assert (d_req_head == m_req_head && d_req_tail == m_req_tail);
    assert (d_req_class == m_req_class && d_req_age == m_req_age);
    assert (d_rd_en == m_rd_en && d_rd_addr == m_rd_addr);
    assert (d_grant_vc == m_grant_vc && d_grant_entry == m_grant_entry);
    assert (d_grant_head == m_grant_head && d_grant_tail == m_grant_tail);
    assert (d_grant_poison == m_grant_poison && d_grant_age == m_grant_age);
  end

`ifndef NO_HELPERS
  // inductive strengthening: every other register agrees, the speculative front record only
  // where no packet can use it before the next record loads it, and late_valid only in the
  // cycle after a reset edge
  always_comb begin
    assert (d.req_onehot == m.req_onehot && d.req_entry == m.req_entry);
    assert (d.req_poison == m.req_poison && d.late_out == m.late_out);
    if (d.late_valid != m.late_valid) begin
      assert (!d.req_valid);
      for (int v = 0; v < NUM_VC; v++) begin
        assert (d.s_cnt[v] == '0 && d.c_cnt[v] == '0);
        assert (d.s_rp[v] == d.c_rp[v] && d.s_hp[v] == d.c_hp[v] && d.s_hq[v] == d.c_hq[v]);
        assert (d.s_hp[v] == rec_ptr[v] && !open_vc[v]);
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      assert (d.s_rp[v] == m.s_rp[v] && d.c_rp[v] == m.c_rp[v]);
      assert (d.s_cnt[v] == m.s_cnt[v] && d.c_cnt[v] == m.c_cnt[v]);
      assert (d.s_hp[v] == m.s_hp[v] && d.c_hp[v] == m.c_hp[v]);
      assert (d.s_hq[v] == m.s_hq[v] && d.c_hq[v] == m.c_hq[v]);
      assert (d.c_out[v] == m.c_out[v] && d.c_cls[v] == m.c_cls[v] && d.c_age[v] == m.c_age[v]);
      if (d.s_out[v] != m.s_out[v] || d.s_cls[v] != m.s_cls[v] || d.s_age[v] != m.s_age[v])
        assert (d.s_cnt[v] == '0 && d.s_hp[v] == rec_ptr[v] && !open_vc[v]);
    end
  end
`endif

`ifdef REACH
  // the mutant's own difference is reached under the same writes
  always_comb begin
    cover (d.late_valid != m.late_valid && !gnt_valid);
    cover (rst_n && d.s_out[0] != m.s_out[0]);
  end
`endif

endmodule
