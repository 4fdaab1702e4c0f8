module rtr_port
  import rtr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  port_id,
  input  logic [3*COORD_W-1:0]        cfg_node,
  input  logic [3*COORD_W-1:0]        cfg_ring,
  input  logic                        throttle,

  input  logic                        rx_valid,
  input  logic [2:0]                  rx_vc,
  input  logic                        rx_head,
  input  logic                        rx_tail,
  input  logic                        rx_poison,
  input  logic [FLIT_W-1:0]           rx_flit,
  output logic [NUM_VC-1:0]           rx_credit,
  output logic                        rx_ready,
  input  logic                        rx_active,

  output logic                        tx_valid,
  output logic [2:0]                  tx_vc,
  output logic                        tx_head,
  output logic                        tx_tail,
  output logic                        tx_poison,
  output logic [FLIT_W-1:0]           tx_flit,
  input  logic [NUM_VC-1:0]           tx_credit,
  input  logic                        tx_ready,
  output logic                        tx_active,

  output logic                        req_valid,
  output logic [2:0]                  req_out,
  output logic [2:0]                  req_vc,
  output logic                        req_head,
  output logic                        req_tail,
  output logic [1:0]                  req_class,
  output logic [AGE_W-1:0]            req_age,
  input  logic                        gnt_valid,
  input  logic [2:0]                  gnt_ovc,
  input  logic [2*NUM_PORTS-1:0]      hint_head,
  input  logic [NUM_PORTS-1:0]        hint_idle,
  input  logic [NUM_VC-1:0]           hint_body,

  output logic                        xo_valid,
  output logic                        xo_head,
  output logic                        xo_tail,
  output logic                        xo_poison,
  output logic [2:0]                  xo_ovc,
  output logic [FLIT_W-1:0]           xo_flit,
  input  logic                        xi_valid,
  input  logic                        xi_head,
  input  logic                        xi_tail,
  input  logic                        xi_poison,
  input  logic [2:0]                  xi_ovc,
  input  logic [FLIT_W-1:0]           xi_flit,

  output logic [3*NUM_VC-1:0]         cr_count,
  output logic                        cr_ready,
  output logic [OCC_W-1:0]            occ_avg,
  output logic                        ev_corr,
  output logic                        ev_uncorr,
  output logic                        ev_discard,

  input  logic                        scan_en,
  input  logic [SCAN_CHAINS_PORT-1:0] scan_in,
  output logic [SCAN_CHAINS_PORT-1:0] scan_out
);

  // chains are stitched in layout
  logic [SCAN_CHAINS_PORT:0] tie_unused;

  assign tie_unused = {scan_en, scan_in};
  assign scan_out = '0;

  // last stage of the reset pipeline
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // link receive
  logic                 wr_valid;
  logic [NUM_VC-1:0]    wr_vc;
  logic                 wr_head;
  logic                 wr_tail;
  logic                 wr_poison;
  logic [WORD_W-1:0]    wr_word;
  logic                 rec_we;
  logic [2:0]           rec_out;
  logic [1:0]           rec_class;
  logic [BIRTH_W-1:0]   rec_birth;
  logic [NUM_VC-1:0]    disc_credit;
  logic                 credit_clear;
  logic [BIRTH_W-1:0]   cycle;
  logic                 alloc_ok;
  logic [PTR_W-1:0]   alloc_entry;
  logic                 buf_empty;

  rtr_port_rx u_rx (
    .clk         (clk),
    .rst_n       (rst_q),
    .port_id     (port_id),
    .cfg_node    (cfg_node),
    .cfg_ring    (cfg_ring),
    .rx_valid    (rx_valid),
    .rx_vc       (rx_vc),
    .rx_head     (rx_head),
    .rx_tail     (rx_tail),
    .rx_poison   (rx_poison),
    .rx_flit     (rx_flit),
    .rx_ready    (rx_ready),
    .rx_active   (rx_active),
    .cycle       (cycle),
    .alloc_ok    (alloc_ok),
    .buf_empty   (buf_empty),
    .wr_valid    (wr_valid),
    .wr_vc       (wr_vc),
    .wr_head     (wr_head),
    .wr_tail     (wr_tail),
    .wr_poison   (wr_poison),
    .wr_word     (wr_word),
    .rec_we      (rec_we),
    .rec_out     (rec_out),
    .rec_class   (rec_class),
    .rec_birth   (rec_birth),
    .disc_credit (disc_credit),
    .credit_clear (credit_clear),
    .ev_discard  (ev_discard)
  );

  // buffer state beside the memories
  logic [NUM_VC*RING_W-1:0]   spec_rp;
  logic [NUM_VC*RING_W-1:0]   comm_rp;
  logic [NUM_VC*SLOT_W-1:0]   spec_slot;
  logic [NUM_VC*SLOT_W-1:0]   comm_slot;
  logic [NUM_VC*REC_W-1:0]    spec_hp;
  logic [NUM_VC*REC_W-1:0]    comm_hp;
  logic [NUM_VC*REC_BITS-1:0] spec_rec;
  logic [NUM_VC*REC_BITS-1:0] comm_rec;
  logic [NUM_VC-1:0]          spec_old;
  logic [NUM_VC-1:0]          comm_old;
  logic [NUM_VC*REC_W-1:0]    rec_wp;
  logic [NUM_VC-1:0]          grant_vc;
  logic [PTR_W-1:0]         grant_entry;

  rtr_port_buf u_buf (
    .clk         (clk),
    .rst_n       (rst_q),
    .wr_valid    (wr_valid),
    .wr_vc       (wr_vc),
    .wr_head     (wr_head),
    .wr_tail     (wr_tail),
    .wr_poison   (wr_poison),
    .rec_we      (rec_we),
    .rec_out     (rec_out),
    .rec_class   (rec_class),
    .rec_birth   (rec_birth),
    .cycle       (cycle),
    .alloc_ok    (alloc_ok),
    .alloc_entry (alloc_entry),
    .free_valid  (gnt_valid),
    .free_entry  (grant_entry),
    .spec_rp     (spec_rp),
    .comm_rp     (comm_rp),
    .spec_slot   (spec_slot),
    .comm_slot   (comm_slot),
    .spec_hp     (spec_hp),
    .comm_hp     (comm_hp),
    .spec_rec    (spec_rec),
    .comm_rec    (comm_rec),
    .spec_old    (spec_old),
    .comm_old    (comm_old),
    .rec_wp      (rec_wp),
    .buf_empty   (buf_empty),
    .occ_avg     (occ_avg)
  );

  // vc selection and switch request
  logic               rd_en;
  logic [PTR_W-1:0] rd_addr;
  logic               grant_head;
  logic               grant_tail;
  logic               grant_poison;
  logic [AGE_W-1:0]   grant_age;

  rtr_port_vcsel u_vcsel (
    .clk          (clk),
    .rst_n        (rst_q),
    .throttle     (throttle),
    .hint_head    (hint_head),
    .hint_idle    (hint_idle),
    .hint_body    (hint_body),
    .gnt_valid    (gnt_valid),
    .wr_valid     (wr_valid),
    .wr_vc        (wr_vc),
    .rec_we       (rec_we),
    .rec_out      (rec_out),
    .rec_class    (rec_class),
    .rec_birth    (rec_birth),
    .rec_wp       (rec_wp),
    .spec_rp      (spec_rp),
    .comm_rp      (comm_rp),
    .spec_slot    (spec_slot),
    .comm_slot    (comm_slot),
    .spec_hp      (spec_hp),
    .comm_hp      (comm_hp),
    .spec_rec     (spec_rec),
    .comm_rec     (comm_rec),
    .spec_old     (spec_old),
    .comm_old     (comm_old),
    .cycle        (cycle),
    .req_valid    (req_valid),
    .req_out      (req_out),
    .req_vc       (req_vc),
    .req_head     (req_head),
    .req_tail     (req_tail),
    .req_class    (req_class),
    .req_age      (req_age),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .grant_vc     (grant_vc),
    .grant_entry  (grant_entry),
    .grant_head   (grant_head),
    .grant_tail   (grant_tail),
    .grant_poison (grant_poison),
    .grant_age    (grant_age)
  );

  // buffer memories, one code group each
  logic [WORD_W-1:0] rd_word;

  rtr_sram_2p u_mem0 (
    .clk   (clk),
    .wen   (wr_valid),
    .waddr (alloc_entry),
    .wdata (wr_word[0*CODE_W +: CODE_W]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_word[0*CODE_W +: CODE_W])
  );

  rtr_sram_2p u_mem1 (
    .clk   (clk),
    .wen   (wr_valid),
    .waddr (alloc_entry),
    .wdata (wr_word[1*CODE_W +: CODE_W]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_word[1*CODE_W +: CODE_W])
  );

  rtr_sram_2p u_mem2 (
    .clk   (clk),
    .wen   (wr_valid),
    .waddr (alloc_entry),
    .wdata (wr_word[2*CODE_W +: CODE_W]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_word[2*CODE_W +: CODE_W])
  );

  rtr_sram_2p u_mem3 (
    .clk   (clk),
    .wen   (wr_valid),
    .waddr (alloc_entry),
    .wdata (wr_word[3*CODE_W +: CODE_W]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_word[3*CODE_W +: CODE_W])
  );

  rtr_sram_2p u_mem4 (
    .clk   (clk),
    .wen   (wr_valid),
    .waddr (alloc_entry),
    .wdata (wr_word[4*CODE_W +: CODE_W]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_word[4*CODE_W +: CODE_W])
  );

  rtr_sram_2p u_mem5 (
    .clk   (clk),
    .wen   (wr_valid),
    .waddr (alloc_entry),
    .wdata (wr_word[5*CODE_W +: CODE_W]),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_word[5*CODE_W +: CODE_W])
  );

  // buffer read and crossbar output register
  rtr_port_read u_read (
    .clk          (clk),
    .rst_n        (rst_q),
    .rd_word      (rd_word),
    .gnt_valid    (gnt_valid),
    .gnt_ovc      (gnt_ovc),
    .grant_head   (grant_head),
    .grant_tail   (grant_tail),
    .grant_poison (grant_poison),
    .grant_age    (grant_age),
    .xo_valid     (xo_valid),
    .xo_head      (xo_head),
    .xo_tail      (xo_tail),
    .xo_poison    (xo_poison),
    .xo_ovc       (xo_ovc),
    .xo_flit      (xo_flit),
    .ev_corr      (ev_corr),
    .ev_uncorr    (ev_uncorr)
  );

  // credits to the sender
  rtr_port_credit u_credit (
    .clk         (clk),
    .rst_n       (rst_q),
    .clear       (credit_clear),
    .grant       (gnt_valid),
    .grant_vc    (grant_vc),
    .disc_credit (disc_credit),
    .rx_credit   (rx_credit)
  );

  // output stage
  rtr_port_out u_out (
    .clk       (clk),
    .rst_n     (rst_q),
    .xi_valid  (xi_valid),
    .xi_head   (xi_head),
    .xi_tail   (xi_tail),
    .xi_poison (xi_poison),
    .xi_ovc    (xi_ovc),
    .xi_flit   (xi_flit),
    .tx_valid  (tx_valid),
    .tx_vc     (tx_vc),
    .tx_head   (tx_head),
    .tx_tail   (tx_tail),
    .tx_poison (tx_poison),
    .tx_flit   (tx_flit),
    .tx_credit (tx_credit),
    .tx_ready  (tx_ready),
    .tx_active (tx_active),
    .cr_count  (cr_count),
    .cr_ready  (cr_ready)
  );

endmodule
