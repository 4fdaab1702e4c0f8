`timescale 1ns/1ps

module rtr_tb;

  import rtr_pkg::*;
  import rtr_tb_pkg::*;

  localparam int ROUTING_CASES = 1024;
  localparam int REGISTER_CASES = 128;
  localparam int WINDOW = 2000;
  localparam int WARMUP = 300;

  // clocks
  real ref_period;
  real period_arg;
  logic ref_clk;
  logic ref_stop;
  logic test_clk;
  logic clk;
  logic aclk;

  initial begin
    ref_period = 6.4;
    // the period of the first clock that the design names: the reference at the top, the core
    // clock at a partition, which the PLL makes from an eight times slower reference
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      ref_period = (period_arg < 1.6) ? 8.0 * period_arg : period_arg;
    end
    ref_clk = 1'b0;
    ref_stop = 1'b0;
    forever begin
      #(ref_period / 2.0);
      if (!ref_stop)
        ref_clk = ~ref_clk;
    end
  end

  initial begin
    test_clk = 1'b0;
    forever #5 test_clk = ~test_clk;
  end

  // router pins
  logic              rx_valid  [NUM_PORTS];
  logic [2:0]        rx_vc     [NUM_PORTS];
  logic              rx_head   [NUM_PORTS];
  logic              rx_tail   [NUM_PORTS];
  logic              rx_poison [NUM_PORTS];
  logic [FLIT_W-1:0] rx_flit   [NUM_PORTS];
  logic              rx_active [NUM_PORTS];
  logic [NUM_VC-1:0] rx_credit [NUM_PORTS];
  logic              rx_ready  [NUM_PORTS];
  logic              tx_valid  [NUM_PORTS];
  logic [2:0]        tx_vc     [NUM_PORTS];
  logic              tx_head   [NUM_PORTS];
  logic              tx_tail   [NUM_PORTS];
  logic              tx_poison [NUM_PORTS];
  logic [FLIT_W-1:0] tx_flit   [NUM_PORTS];
  logic              tx_active [NUM_PORTS];
  logic [NUM_VC-1:0] tx_credit [NUM_PORTS];
  logic              tx_ready  [NUM_PORTS];

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic rst_core_n;
  logic rst_axi_n;
  logic [7:0] pll_cfg;
  logic [7:0] pll_cfg_word;
  logic clk_net_out;
  logic clk_axi_out;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign clk = clk_net_out;
  assign aclk = clk_axi_out;

  rtr_top dut (
    .lnk_xp_rx_valid  (rx_valid[0]),
    .lnk_xp_rx_vc     (rx_vc[0]),
    .lnk_xp_rx_head   (rx_head[0]),
    .lnk_xp_rx_tail   (rx_tail[0]),
    .lnk_xp_rx_poison (rx_poison[0]),
    .lnk_xp_rx_flit   (rx_flit[0]),
    .lnk_xp_rx_active (rx_active[0]),
    .lnk_xp_rx_credit (rx_credit[0]),
    .lnk_xp_rx_ready  (rx_ready[0]),
    .lnk_xp_tx_valid  (tx_valid[0]),
    .lnk_xp_tx_vc     (tx_vc[0]),
    .lnk_xp_tx_head   (tx_head[0]),
    .lnk_xp_tx_tail   (tx_tail[0]),
    .lnk_xp_tx_poison (tx_poison[0]),
    .lnk_xp_tx_flit   (tx_flit[0]),
    .lnk_xp_tx_active (tx_active[0]),
    .lnk_xp_tx_credit (tx_credit[0]),
    .lnk_xp_tx_ready  (tx_ready[0]),
    .lnk_xn_rx_valid  (rx_valid[1]),
    .lnk_xn_rx_vc     (rx_vc[1]),
    .lnk_xn_rx_head   (rx_head[1]),
    .lnk_xn_rx_tail   (rx_tail[1]),
    .lnk_xn_rx_poison (rx_poison[1]),
    .lnk_xn_rx_flit   (rx_flit[1]),
    .lnk_xn_rx_active (rx_active[1]),
    .lnk_xn_rx_credit (rx_credit[1]),
    .lnk_xn_rx_ready  (rx_ready[1]),
    .lnk_xn_tx_valid  (tx_valid[1]),
    .lnk_xn_tx_vc     (tx_vc[1]),
    .lnk_xn_tx_head   (tx_head[1]),
    .lnk_xn_tx_tail   (tx_tail[1]),
    .lnk_xn_tx_poison (tx_poison[1]),
    .lnk_xn_tx_flit   (tx_flit[1]),
    .lnk_xn_tx_active (tx_active[1]),
    .lnk_xn_tx_credit (tx_credit[1]),
    .lnk_xn_tx_ready  (tx_ready[1]),
    .lnk_yp_rx_valid  (rx_valid[2]),
    .lnk_yp_rx_vc     (rx_vc[2]),
    .lnk_yp_rx_head   (rx_head[2]),
    .lnk_yp_rx_tail   (rx_tail[2]),
    .lnk_yp_rx_poison (rx_poison[2]),
    .lnk_yp_rx_flit   (rx_flit[2]),
    .lnk_yp_rx_active (rx_active[2]),
    .lnk_yp_rx_credit (rx_credit[2]),
    .lnk_yp_rx_ready  (rx_ready[2]),
    .lnk_yp_tx_valid  (tx_valid[2]),
    .lnk_yp_tx_vc     (tx_vc[2]),
    .lnk_yp_tx_head   (tx_head[2]),
    .lnk_yp_tx_tail   (tx_tail[2]),
    .lnk_yp_tx_poison (tx_poison[2]),
    .lnk_yp_tx_flit   (tx_flit[2]),
    .lnk_yp_tx_active (tx_active[2]),
    .lnk_yp_tx_credit (tx_credit[2]),
    .lnk_yp_tx_ready  (tx_ready[2]),
    .lnk_yn_rx_valid  (rx_valid[3]),
    .lnk_yn_rx_vc     (rx_vc[3]),
    .lnk_yn_rx_head   (rx_head[3]),
    .lnk_yn_rx_tail   (rx_tail[3]),
    .lnk_yn_rx_poison (rx_poison[3]),
    .lnk_yn_rx_flit   (rx_flit[3]),
    .lnk_yn_rx_active (rx_active[3]),
    .lnk_yn_rx_credit (rx_credit[3]),
    .lnk_yn_rx_ready  (rx_ready[3]),
    .lnk_yn_tx_valid  (tx_valid[3]),
    .lnk_yn_tx_vc     (tx_vc[3]),
    .lnk_yn_tx_head   (tx_head[3]),
    .lnk_yn_tx_tail   (tx_tail[3]),
    .lnk_yn_tx_poison (tx_poison[3]),
    .lnk_yn_tx_flit   (tx_flit[3]),
    .lnk_yn_tx_active (tx_active[3]),
    .lnk_yn_tx_credit (tx_credit[3]),
    .lnk_yn_tx_ready  (tx_ready[3]),
    .lnk_zp_rx_valid  (rx_valid[4]),
    .lnk_zp_rx_vc     (rx_vc[4]),
    .lnk_zp_rx_head   (rx_head[4]),
    .lnk_zp_rx_tail   (rx_tail[4]),
    .lnk_zp_rx_poison (rx_poison[4]),
    .lnk_zp_rx_flit   (rx_flit[4]),
    .lnk_zp_rx_active (rx_active[4]),
    .lnk_zp_rx_credit (rx_credit[4]),
    .lnk_zp_rx_ready  (rx_ready[4]),
    .lnk_zp_tx_valid  (tx_valid[4]),
    .lnk_zp_tx_vc     (tx_vc[4]),
    .lnk_zp_tx_head   (tx_head[4]),
    .lnk_zp_tx_tail   (tx_tail[4]),
    .lnk_zp_tx_poison (tx_poison[4]),
    .lnk_zp_tx_flit   (tx_flit[4]),
    .lnk_zp_tx_active (tx_active[4]),
    .lnk_zp_tx_credit (tx_credit[4]),
    .lnk_zp_tx_ready  (tx_ready[4]),
    .lnk_zn_rx_valid  (rx_valid[5]),
    .lnk_zn_rx_vc     (rx_vc[5]),
    .lnk_zn_rx_head   (rx_head[5]),
    .lnk_zn_rx_tail   (rx_tail[5]),
    .lnk_zn_rx_poison (rx_poison[5]),
    .lnk_zn_rx_flit   (rx_flit[5]),
    .lnk_zn_rx_active (rx_active[5]),
    .lnk_zn_rx_credit (rx_credit[5]),
    .lnk_zn_rx_ready  (rx_ready[5]),
    .lnk_zn_tx_valid  (tx_valid[5]),
    .lnk_zn_tx_vc     (tx_vc[5]),
    .lnk_zn_tx_head   (tx_head[5]),
    .lnk_zn_tx_tail   (tx_tail[5]),
    .lnk_zn_tx_poison (tx_poison[5]),
    .lnk_zn_tx_flit   (tx_flit[5]),
    .lnk_zn_tx_active (tx_active[5]),
    .lnk_zn_tx_credit (tx_credit[5]),
    .lnk_zn_tx_ready  (tx_ready[5]),
    .nic0_rx_valid  (rx_valid[6]),
    .nic0_rx_vc     (rx_vc[6]),
    .nic0_rx_head   (rx_head[6]),
    .nic0_rx_tail   (rx_tail[6]),
    .nic0_rx_poison (rx_poison[6]),
    .nic0_rx_flit   (rx_flit[6]),
    .nic0_rx_active (rx_active[6]),
    .nic0_rx_credit (rx_credit[6]),
    .nic0_rx_ready  (rx_ready[6]),
    .nic0_tx_valid  (tx_valid[6]),
    .nic0_tx_vc     (tx_vc[6]),
    .nic0_tx_head   (tx_head[6]),
    .nic0_tx_tail   (tx_tail[6]),
    .nic0_tx_poison (tx_poison[6]),
    .nic0_tx_flit   (tx_flit[6]),
    .nic0_tx_active (tx_active[6]),
    .nic0_tx_credit (tx_credit[6]),
    .nic0_tx_ready  (tx_ready[6]),
    .nic1_rx_valid  (rx_valid[7]),
    .nic1_rx_vc     (rx_vc[7]),
    .nic1_rx_head   (rx_head[7]),
    .nic1_rx_tail   (rx_tail[7]),
    .nic1_rx_poison (rx_poison[7]),
    .nic1_rx_flit   (rx_flit[7]),
    .nic1_rx_active (rx_active[7]),
    .nic1_rx_credit (rx_credit[7]),
    .nic1_rx_ready  (rx_ready[7]),
    .nic1_tx_valid  (tx_valid[7]),
    .nic1_tx_vc     (tx_vc[7]),
    .nic1_tx_head   (tx_head[7]),
    .nic1_tx_tail   (tx_tail[7]),
    .nic1_tx_poison (tx_poison[7]),
    .nic1_tx_flit   (tx_flit[7]),
    .nic1_tx_active (tx_active[7]),
    .nic1_tx_credit (tx_credit[7]),
    .nic1_tx_ready  (tx_ready[7]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .ref_clk     (ref_clk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .pll_cfg     (pll_cfg),
    .clk_net_out (clk_net_out),
    .clk_axi_out (clk_axi_out),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // forwarded clocks at the pins
  // In func mode the core clock runs at an eighth of the reference period and the AXI clock at
  // twice the core period, while test_clk keeps toggling. An interval across a stopped reference
  // (power-up, a lock loss) is not judged. In test mode both clocks follow test_clk edge for edge.
  localparam real CLOCK_TOLERANCE = 0.01;

  realtime net_last;
  realtime axi_last;
  logic net_seen;
  logic axi_seen;
  logic net_gap;
  logic axi_gap;
  logic test_clock_check;
  int net_edges_checked;
  int axi_edges_checked;
  int test_edges_checked;

  initial begin
    net_last = 0.0;
    axi_last = 0.0;
    net_seen = 1'b0;
    axi_seen = 1'b0;
    net_gap = 1'b0;
    axi_gap = 1'b0;
    test_clock_check = 1'b0;
    net_edges_checked = 0;
    axi_edges_checked = 0;
    test_edges_checked = 0;
  end

  function automatic logic near(realtime value, realtime target);
    return (value > target * (1.0 - CLOCK_TOLERANCE)) && (value < target * (1.0 + CLOCK_TOLERANCE));
  endfunction

  always @(posedge ref_stop) begin
    net_gap = 1'b1;
    axi_gap = 1'b1;
  end

  logic net_level = 1'b0;

  always @(clk_net_out) begin
    if (test_mode === 1'b0 && (clk_net_out === 1'b0 || clk_net_out === 1'b1) && clk_net_out !== net_level) begin
      net_level = clk_net_out;
      if (net_seen && !net_gap) begin
        net_edges_checked++;
        if (!near($realtime - net_last, ref_period / 16.0))
          fail($sformatf("clk_net_out edge %0.3f ns after the last one, the core clock gives %0.3f ns",
                         $realtime - net_last, ref_period / 16.0));
      end
      net_last = $realtime;
      net_seen = 1'b1;
      if (ref_stop === 1'b0)
        net_gap = 1'b0;
    end
  end

  always @(posedge clk_axi_out) begin
    if (test_mode === 1'b0 && clk_axi_out === 1'b1) begin
      if (axi_seen && !axi_gap) begin
        axi_edges_checked++;
        if (!near($realtime - axi_last, ref_period / 4.0))
          fail($sformatf("clk_axi_out period %0.3f ns, the AXI clock gives %0.3f ns",
                         $realtime - axi_last, ref_period / 4.0));
      end
      axi_last = $realtime;
      axi_seen = 1'b1;
      if (ref_stop === 1'b0)
        axi_gap = 1'b0;
    end
  end

  // test mode: the core clock is test_clk and the AXI clock gate is held open
  always @(test_clk) begin
    #0.001;
    if (test_clock_check) begin
      test_edges_checked++;
      if (clk_net_out !== test_clk)
        fail($sformatf("test mode: clk_net_out %b at a test_clk edge to %b", clk_net_out, test_clk));
      if (clk_axi_out !== test_clk)
        fail($sformatf("test mode: clk_axi_out %b at a test_clk edge to %b", clk_axi_out, test_clk));
    end
  end

  // link partners
  logic              judge;
  logic              src_rst_n [NUM_PORTS];
  logic              src_enable [NUM_PORTS];
  logic              src_eager [NUM_PORTS];
  logic              snk_rst_n [NUM_PORTS];
  logic [NUM_VC-1:0] release_credit [NUM_PORTS];
  logic              take [NUM_PORTS];
  int                backlog [NUM_PORTS];
  logic [8*NUM_VC-1:0] credit_levels [NUM_PORTS];
  logic [8*NUM_VC-1:0] held_levels [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    rtr_tb_source #(.PORT(p)) u_source (
      .clk       (clk),
      .rst_n     (src_rst_n[p]),
      .enable    (src_enable[p]),
      .eager     (src_eager[p]),
      .rx_ready  (rx_ready[p]),
      .rx_credit (rx_credit[p]),
      .rx_valid  (rx_valid[p]),
      .rx_vc     (rx_vc[p]),
      .rx_head   (rx_head[p]),
      .rx_tail   (rx_tail[p]),
      .rx_poison (rx_poison[p]),
      .rx_flit   (rx_flit[p]),
      .rx_active (rx_active[p]),
      .backlog_count (backlog[p]),
      .credit_levels (credit_levels[p])
    );

    rtr_tb_sink #(.PORT(p)) u_sink (
      .clk            (clk),
      .rst_n          (snk_rst_n[p]),
      .judge          (judge),
      .release_credit (release_credit[p]),
      .tx_valid       (tx_valid[p]),
      .tx_vc          (tx_vc[p]),
      .tx_head        (tx_head[p]),
      .tx_tail        (tx_tail[p]),
      .tx_active      (tx_active[p]),
      .tx_ready       (tx_ready[p]),
      .tx_credit      (tx_credit[p]),
      .take           (take[p]),
      .held_levels    (held_levels[p])
    );
  end

  rtr_tb_axi u_axi (
    .aclk    (aclk),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // partner access by port number
  function automatic void source_push(int p, int vc, tb_flit_t entry);
    case (p)
      0: g_port[0].u_source.push(vc, entry);
      1: g_port[1].u_source.push(vc, entry);
      2: g_port[2].u_source.push(vc, entry);
      3: g_port[3].u_source.push(vc, entry);
      4: g_port[4].u_source.push(vc, entry);
      5: g_port[5].u_source.push(vc, entry);
      6: g_port[6].u_source.push(vc, entry);
      default: g_port[7].u_source.push(vc, entry);
    endcase
  endfunction

  function automatic int source_next_vc(int p);
    case (p)
      0: return g_port[0].u_source.next_vc;
      1: return g_port[1].u_source.next_vc;
      2: return g_port[2].u_source.next_vc;
      3: return g_port[3].u_source.next_vc;
      4: return g_port[4].u_source.next_vc;
      5: return g_port[5].u_source.next_vc;
      6: return g_port[6].u_source.next_vc;
      default: return g_port[7].u_source.next_vc;
    endcase
  endfunction

  function automatic int source_backlog(int p);
    return backlog[p];
  endfunction

  function automatic int source_credits(int p, int vc);
    return int'(credit_levels[p][8*vc +: 8]);
  endfunction

  function automatic int sink_occupancy(int p, int vc);
    return int'(held_levels[p][8*vc +: 8]);
  endfunction

  // configuration: register mirror and the copy the core sampled
  logic [31:0] reg_node;
  logic [31:0] reg_ring;
  logic config_written;
  tb_coord_t cfg_node;
  tb_coord_t cfg_ring;

  function automatic tb_coord_t coord(logic [31:0] value);
    tb_coord_t result;
    result.x = value[5:0];
    result.y = value[13:8];
    result.z = value[21:16];
    return result;
  endfunction

  function automatic logic [31:0] coord_reg(tb_coord_t value);
    return {10'd0, value.z, 2'd0, value.y, 2'd0, value.x};
  endfunction

  // scoreboard
  // a planned double error leaves the flit poisoned with the data of its macro unreliable
  typedef struct packed {
    tb_flit_t entry;
    logic [31:0] t_in;
    logic [2:0] out;
    logic [1:0] allowed;
    logic double_error;
    logic [2:0] error_macro;
    logic [11:0] seq;
  } expect_t;

  typedef struct packed {
    logic [31:0] when;
    logic [2:0] out;
    logic [2:0] ovc;
    logic [2:0] port;
    logic [2:0] vc;
    logic [11:0] seq;
    logic [5:0] index;
    logic head;
    logic tail;
    logic poison;
  } trace_t;

  expect_t expected [NUM_PORTS][NUM_VC][$];
  expect_t in_head [NUM_PORTS][NUM_VC];
  logic in_open [NUM_PORTS][NUM_VC];
  logic in_discard [NUM_PORTS][NUM_VC];
  logic out_open [NUM_PORTS][NUM_VC];
  int out_port [NUM_PORTS][NUM_VC];
  int out_vc [NUM_PORTS][NUM_VC];
  logic lossy [NUM_PORTS];
  logic tolerant;
  bit may_cut [NUM_PORTS][NUM_VC][4096];
  logic ready_seen [NUM_PORTS];
  int cut_window [NUM_PORTS];
  int last_fall [NUM_PORTS];
  int out_seq [NUM_PORTS][NUM_VC];
  logic flush_armed;
  logic active_before [NUM_PORTS];
  int next_seq [NUM_PORTS][NUM_VC];
  int accepted [NUM_PORTS];
  int delivered [NUM_PORTS];
  int discards [NUM_PORTS];
  int discards_since_reset [NUM_PORTS];
  logic errors_planned = 1'b0;
  int latency_max;
  logic ecc_plan;
  int double_port;
  int ecc_index [NUM_PORTS];
  logic ecc_pending [NUM_PORTS];
  logic [2:0] ecc_pending_macro [NUM_PORTS];
  logic [63:0] ecc_pending_mask [NUM_PORTS];
  int ecc_poisoned;
  logic trace_on;
  trace_t trace [$];

  // output VC state at the pins: credits, counted credit pulses of the last eight cycles and the
  // last cycle that ended with a packet open
  int out_credit [NUM_PORTS][NUM_VC];
  logic [7:0] out_pulses [NUM_PORTS][NUM_VC];
  int last_open [NUM_PORTS][NUM_VC];
  int tx_ready_run [NUM_PORTS];
  int either_heads;
  int either_high;
  int either_checked;

  int outstanding_count;
  int backlog_total;

  function automatic int outstanding();
    return outstanding_count;
  endfunction

  function automatic void flush_all();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        expected[p][v].delete();
        in_open[p][v] = 1'b0;
        in_discard[p][v] = 1'b0;
        out_open[p][v] = 1'b0;
      end
  endfunction

  function automatic int push_packet(int p, int vc, tb_coord_t dest, logic nic, int age, int length);
    int seq;
    seq = next_seq[p][vc];
    next_seq[p][vc] = (seq + 1) % 4096;
    for (int index = 0; index < length; index++)
      source_push(p, vc, make_flit(p, vc, seq, index, length, dest, nic, age));
    return seq;
  endfunction

  // SEC-DED plan: flit n of a port gets a single error at position n % 64 of macro n / 64, and
  // from flit 384 on a double error at that position and one more. A flit taken at the pins in
  // cycle 0 is written to the buffer at the end of cycle 1, so the flip is armed at the falling
  // edge in between and applies to that write alone.
  localparam int ECC_SINGLE = 6 * 64;
  localparam int ECC_FLITS = 2 * ECC_SINGLE;

  function automatic void plan_error(int p, int n, output logic double_error, output logic [2:0] macro);
    int position;
    int second;
    logic [63:0] mask;
    double_error = (n >= ECC_SINGLE);
    macro = 3'((n % ECC_SINGLE) / 64);
    position = n % 64;
    mask = '0;
    mask[position] = 1'b1;
    if (double_error) begin
      second = position ^ (1 + (7 * n + p) % 63);
      mask[second] = 1'b1;
    end
    ecc_pending[p] = 1'b1;
    ecc_pending_macro[p] = macro;
    ecc_pending_mask[p] = mask;
  endfunction

  always @(negedge clk)
    for (int p = 0; p < NUM_PORTS; p++)
      if (ecc_pending[p]) begin
        rtr_sram_inject_pkg::arm_flip(3'(p), ecc_pending_macro[p], ecc_pending_mask[p]);
        ecc_pending[p] = 1'b0;
      end

  // accepted flits on the input pins
  function automatic void record_input(int p);
    expect_t item;
    tb_route_t path;
    int v;
    v = int'(rx_vc[p]);
    item.entry.head = rx_head[p];
    item.entry.tail = rx_tail[p];
    item.entry.poison = rx_poison[p];
    item.entry.flit = rx_flit[p];
    item.double_error = 1'b0;
    item.error_macro = '0;
    accepted[p]++;
    if (p == double_port) begin
      item.double_error = 1'b1;
      item.error_macro = 3'd1;
    end
    if (ecc_plan && ecc_index[p] < ECC_FLITS) begin
      plan_error(p, ecc_index[p], item.double_error, item.error_macro);
      ecc_index[p]++;
    end
    if (rx_head[p]) begin
      logic [31:0] tag;
      logic found;
      if (in_open[p][v] || in_discard[p][v])
        fail($sformatf("bench: port %0d VC %0d head inside a packet", p, v));
      tag = flit_tag(rx_flit[p], found);
      item.seq = tag[17:6];
      may_cut[p][v][item.seq] = 1'b0;
      path = route(p, v, coord({10'd0, rx_flit[p][17:12], 2'd0, rx_flit[p][11:6], 2'd0, rx_flit[p][5:0]}),
                   rx_flit[p][18], cfg_node, cfg_ring);
      if (path.discard) begin
        discards[p]++;
        discards_since_reset[p]++;
        in_discard[p][v] = !rx_tail[p];
        return;
      end
      item.t_in = cycle;
      item.out = path.out;
      item.allowed = path.allowed;
      in_head[p][v] = item;
      in_open[p][v] = !rx_tail[p];
      expected[p][v].push_back(item);
    end else if (in_discard[p][v]) begin
      in_discard[p][v] = !rx_tail[p];
    end else begin
      if (!in_open[p][v])
        fail($sformatf("bench: port %0d VC %0d body outside a packet", p, v));
      item.t_in = in_head[p][v].t_in;
      item.out = in_head[p][v].out;
      item.allowed = in_head[p][v].allowed;
      item.seq = in_head[p][v].seq;
      in_open[p][v] = !rx_tail[p];
      expected[p][v].push_back(item);
    end
  endfunction

  // the receiver ends open packets with a poisoned tail when the partner's sender resets
  function automatic void partner_sender_reset(int p);
    expect_t item;
    for (int v = 0; v < NUM_VC; v++) begin
      if (in_open[p][v]) begin
        item = in_head[p][v];
        item.entry.head = 1'b0;
        item.entry.tail = 1'b1;
        item.entry.poison = 1'b1;
        item.entry.flit = '0;
        item.double_error = 1'b0;
        expected[p][v].push_back(item);
      end
      in_open[p][v] = 1'b0;
      in_discard[p][v] = 1'b0;
    end
  endfunction

  function automatic void compare(int o, int ovc, expect_t item, int sp, int sv);
    logic [FLIT_W-1:0] got;
    logic [FLIT_W-1:0] want;
    logic [FLIT_W-1:0] mask;
    int age;
    got = tx_flit[o];
    want = item.entry.flit;
    mask = '1;
    if (tx_head[o] !== item.entry.head || tx_tail[o] !== item.entry.tail)
      fail($sformatf("output %0d: flit of port %0d VC %0d head/tail %b%b, expected %b%b",
                     o, sp, sv, tx_head[o], tx_tail[o], item.entry.head, item.entry.tail));
    if (o != int'(item.out))
      fail($sformatf("packet of port %0d VC %0d left on output %0d, expected %0d", sp, sv, o, item.out));
    if (ovc >= NUM_VC || !item.allowed[class_of(ovc)])
      fail($sformatf("output %0d: packet of port %0d VC %0d on VC %0d, allowed classes {1, 0} %b",
                     o, sp, sv, ovc, item.allowed));
    if (item.entry.head) begin
      age = age_after(int'(item.entry.flit[34:19]), int'(item.t_in), int'(cycle));
      want[34:19] = 16'(age);
      if (int'(cycle - item.t_in) > latency_max)
        latency_max = int'(cycle - item.t_in);
    end
    if (item.double_error) begin
      ecc_poisoned++;
      if (tx_poison[o] !== 1'b1)
        fail($sformatf("output %0d: flit of port %0d VC %0d with a double error in macro %0d left without poison",
                       o, sp, sv, item.error_macro));
      mask = ~group_bits(int'(item.error_macro));
      if (item.entry.head)
        mask[34:0] = '1;
    end else if (tx_poison[o] !== item.entry.poison) begin
      fail($sformatf("output %0d: flit of port %0d VC %0d poison %b, expected %b",
                     o, sp, sv, tx_poison[o], item.entry.poison));
    end
    if (item.entry.head && got[34:19] != want[34:19])
      fail($sformatf("output %0d: head of port %0d VC %0d age %0d, expected %0d (age %0d in at cycle %0d)",
                     o, sp, sv, got[34:19], want[34:19], item.entry.flit[34:19], item.t_in));
    if (item.entry.head)
      got[34:19] = want[34:19];
    if (((got ^ want) & mask) != '0)
      fail($sformatf("output %0d: flit of port %0d VC %0d data differs in bits %h",
                     o, sp, sv, (got ^ want) & mask));
  endfunction

  // A head that may take either class must be bound to class 0 while a class-0 VC is free. Its
  // grant was four cycles before the pins, and a credit pulse reaches the allocator's view three
  // cycles after it is on tx_credit. A class-0 VC counts as free here when no packet was open on
  // it at the pins in the last six cycles and its credits, less the pulses of the last seven
  // cycles, are at least one. Both margins are one or more cycles wider than the pipeline needs.
  function automatic void check_class_zero_first(int o, int ovc, expect_t item, int sp, int sv);
    int view;
    if (item.allowed != 2'b11)
      return;
    either_heads++;
    if (!class_of(ovc))
      return;
    either_high++;
    if (!judge || tolerant || lossy[o] || tx_ready_run[o] < 8 || tx_ready[o] !== 1'b1)
      return;
    either_checked++;
    for (int u = 0; u < VC_CLASS; u++) begin
      view = out_credit[o][u];
      for (int k = 1; k <= 7; k++)
        view -= int'(out_pulses[o][u][(cycle - k) % 8]);
      if (int'(cycle) - last_open[o][u] > 6 && view >= 1) begin
        fail($sformatf("output %0d: head of port %0d VC %0d (either class) on class-1 VC %0d while class-0 VC %0d was free (no packet since cycle %0d, %0d credits)",
                       o, sp, sv, ovc, u, last_open[o][u], view));
        return;
      end
    end
  endfunction

  // flits taken by the partners on the output pins
  function automatic void record_output(int o);
    logic [31:0] tag;
    logic found;
    int ovc;
    int sp;
    int sv;
    int at;
    trace_t event_item;
    at = 0;
    ovc = int'(tx_vc[o]);
    delivered[o]++;
    if (ovc >= NUM_VC) begin
      fail($sformatf("output %0d: VC %0d out of range", o, ovc));
      return;
    end
    if (tx_head[o]) begin
      tag = flit_tag(tx_flit[o], found);
      if (!found) begin
        if (!tolerant)
          fail($sformatf("output %0d: head with no valid tag", o));
        return;
      end
      sp = int'(tag[23:21]);
      sv = int'(tag[20:18]);
      while (expected[sp][sv].size() > 0) begin
        logic [31:0] front_tag;
        logic front_found;
        front_tag = flit_tag(expected[sp][sv][0].entry.flit, front_found);
        if (expected[sp][sv][0].entry.head && front_found && front_tag == tag)
          break;
        if (!(tolerant || may_cut[sp][sv][expected[sp][sv][0].seq]))
          break;
        void'(expected[sp][sv].pop_front());
      end
      if (expected[sp][sv].size() == 0 || !expected[sp][sv][0].entry.head) begin
        if (!tolerant)
          fail($sformatf("output %0d: unexpected head of port %0d VC %0d seq %0d", o, sp, sv, tag[17:6]));
        return;
      end
      begin
        logic [31:0] front_tag;
        logic front_found;
        front_tag = flit_tag(expected[sp][sv][0].entry.flit, front_found);
        if (front_tag != tag) begin
          int later;
          later = -1;
          foreach (expected[sp][sv][k])
            if (later < 0 && expected[sp][sv][k].entry.head && expected[sp][sv][k].seq == tag[17:6])
              later = k;
          if (later < 0) begin
            fail($sformatf("output %0d: head of port %0d VC %0d seq %0d out of order, expected seq %0d",
                           o, sp, sv, tag[17:6], front_tag[17:6]));
            return;
          end

          // Packets skipped on this input VC are lost, unless the partner of their own output
          // lowered ready after they arrived. Such a packet may wait in that output's hold queue
          // while later ones of its VC leave on other outputs, so it stays expected.
          begin
            expect_t kept [$];
            for (int k = 0; k < later; k++) begin
              if (int'(expected[sp][sv][k].out) != o && last_fall[expected[sp][sv][k].out] >= int'(expected[sp][sv][k].t_in)
                  && !may_cut[sp][sv][expected[sp][sv][k].seq]) begin
                kept.push_back(expected[sp][sv][k]);
                continue;
              end
              if (expected[sp][sv][k].entry.head && !may_cut[sp][sv][expected[sp][sv][k].seq])
                fail($sformatf("output %0d: packet of port %0d VC %0d seq %0d for output %0d lost, seq %0d came after it",
                               o, sp, sv, expected[sp][sv][k].seq, expected[sp][sv][k].out, tag[17:6]));
            end
            repeat (later)
              void'(expected[sp][sv].pop_front());
            at = kept.size();
            while (kept.size() > 0)
              expected[sp][sv].push_front(kept.pop_back());
          end
        end
      end
      check_class_zero_first(o, ovc, expected[sp][sv][at], sp, sv);
      out_open[o][ovc] = !tx_tail[o];
      out_port[o][ovc] = sp;
      out_vc[o][ovc] = sv;
      out_seq[o][ovc] = int'(tag[17:6]);
    end else begin
      if (!out_open[o][ovc])
        return;
      sp = out_port[o][ovc];
      sv = out_vc[o][ovc];

      // the packet's next flit, behind any packet held on another output
      while (at < expected[sp][sv].size() && int'(expected[sp][sv][at].seq) != out_seq[o][ovc]
             && int'(expected[sp][sv][at].out) != o)
        at++;
      if (at == expected[sp][sv].size()) at = 0;
      if (expected[sp][sv].size() == 0 || expected[sp][sv][at].entry.head) begin
        if (!tolerant)
          fail($sformatf("output %0d VC %0d: flit of port %0d VC %0d beyond its packet", o, ovc, sp, sv));
        out_open[o][ovc] = 1'b0;
        return;
      end
      if (tx_tail[o])
        out_open[o][ovc] = 1'b0;
    end
    compare(o, ovc, expected[sp][sv][at], sp, sv);
    if (trace_on) begin
      tag = flit_tag(expected[sp][sv][at].entry.flit, found);
      event_item.when = cycle;
      event_item.out = 3'(o);
      event_item.ovc = 3'(ovc);
      event_item.port = 3'(sp);
      event_item.vc = 3'(sv);
      event_item.seq = tag[17:6];
      event_item.index = tag[5:0];
      event_item.head = tx_head[o];
      event_item.tail = tx_tail[o];
      event_item.poison = tx_poison[o];
      trace.push_back(event_item);
    end
    expected[sp][sv].delete(at);
  endfunction

  // When the partner's ready falls in cycle T, only the packets that were open on the output or
  // whose head is on the pins in T or T+1 may lose their rest. Every other packet for that
  // output must be delivered in full after ready rises.
  function automatic void mark_cuts(int o);
    logic [31:0] tag;
    logic found;
    int sp;
    int sv;
    if (ready_seen[o] && tx_ready[o] !== 1'b1) begin
      cut_window[o] = 2;
      last_fall[o] = int'(cycle);
      for (int u = 0; u < NUM_VC; u++)
        if (out_open[o][u]) begin
          sp = out_port[o][u];
          sv = out_vc[o][u];
          if (expected[sp][sv].size() > 0 && !expected[sp][sv][0].entry.head)
            may_cut[sp][sv][expected[sp][sv][0].seq] = 1'b1;

          // the rest of the open packet has not reached the input pins yet
          if (expected[sp][sv].size() == 0 && in_open[sp][sv] && int'(in_head[sp][sv].out) == o)
            may_cut[sp][sv][in_head[sp][sv].seq] = 1'b1;
        end
    end
    ready_seen[o] = (tx_ready[o] === 1'b1);
    if (cut_window[o] > 0) begin
      cut_window[o]--;
      if (tx_valid[o] === 1'b1 && tx_head[o] === 1'b1) begin
        tag = flit_tag(tx_flit[o], found);
        if (found)
          may_cut[tag[23:21]][tag[20:18]][tag[17:6]] = 1'b1;
      end
    end
  endfunction

  // port-level monitors
  localparam int ROUTER_READY_LOW = 3;
  localparam int IDLE_LIMIT = 13;
  localparam int HISTORY = 256;
  localparam int OCC_BEFORE = 3;
  localparam int OCC_AFTER = 6;
  localparam int CLEAR_POSITIONS = 16;

  logic link_timing;
  logic busy_check;
  logic credit_probe;
  int ready_low [NUM_PORTS];
  logic active_q1 [NUM_PORTS];
  logic active_q2 [NUM_PORTS];
  logic ready_q1 [NUM_PORTS];
  int probe_at [NUM_PORTS];
  int probe_vc [NUM_PORTS];
  int credit_delay_min;
  int credit_delay_max;
  int accepted_total [NUM_PORTS];
  int credits_total [NUM_PORTS];
  int accepted_history [NUM_PORTS][HISTORY];
  int credits_history [NUM_PORTS][HISTORY];
  logic tx_ready_q1 [NUM_PORTS];
  int idle_run [NUM_PORTS];
  int idle_max;

  function automatic void check_receivers();
    int slot;
    slot = int'(cycle % HISTORY);
    for (int p = 0; p < NUM_PORTS; p++) begin
      // once low, ready stays low for three cycles, one more than a register on each
      // of the ready and flit wires, so that no flit of the old allowance is taken
      if (judge && rx_ready[p] === 1'b1 && ready_low[p] > 0 && ready_low[p] < ROUTER_READY_LOW)
        fail($sformatf("port %0d: rx_ready low for only %0d cycles, the link needs %0d",
                       p, ready_low[p], ROUTER_READY_LOW));
      if (rx_ready[p] === 1'b0)
        ready_low[p]++;
      else
        ready_low[p] = 0;

      // rx_active is registered at the pin, so ready follows it after two cycles
      if (judge && link_timing && tx_active[p] === 1'b1) begin
        if (rx_ready[p] === 1'b1 && active_q2[p] !== 1'b1)
          fail($sformatf("port %0d: rx_ready high although rx_active was low two cycles before", p));
        if (ready_q1[p] === 1'b1 && active_q2[p] === 1'b1 && rx_ready[p] !== 1'b1)
          fail($sformatf("port %0d: rx_ready fell although rx_active was high two cycles before", p));
      end
      active_q2[p] = active_q1[p];
      active_q1[p] = rx_active[p];
      ready_q1[p] = rx_ready[p];

      // zero-load credit return
      if (credit_probe && probe_at[p] >= 0 && rx_credit[p][probe_vc[p]] === 1'b1) begin
        if (int'(cycle) - probe_at[p] < credit_delay_min)
          credit_delay_min = int'(cycle) - probe_at[p];
        if (int'(cycle) - probe_at[p] > credit_delay_max)
          credit_delay_max = int'(cycle) - probe_at[p];
        probe_at[p] = -1;
      end
      if (credit_probe && rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1) begin
        probe_at[p] = int'(cycle);
        probe_vc[p] = int'(rx_vc[p]);
      end

      // flits in the input buffer, from the pins
      // counted from the first judged cycle, because a random start leaves the outputs
      // undefined until the reset has acted
      if (judge && rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1)
        accepted_total[p]++;
      if (judge)
        credits_total[p] += $countones(rx_credit[p]);
      accepted_history[p][slot] = accepted_total[p];
      credits_history[p][slot] = credits_total[p];
    end
  endfunction

  function automatic logic front_grantable(int o, expect_t item, int p, int v);
    for (int u = 0; u < NUM_VC; u++)
      if (out_credit[o][u] > 0) begin
        if (item.entry.head && item.allowed[class_of(u)] && !out_open[o][u])
          return 1'b1;
        if (!item.entry.head && out_open[o][u] && out_port[o][u] == p && out_vc[o][u] == v)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // An output must not stay idle while some port holds flits only for it and
  // one of its front flits could be granted as far as the pins tell: a head with
  // a free output VC of its class that has credit, or a body whose output VC has
  // credit. The limit covers the zero-load latency limit and the bounded wait.
  function automatic void check_outputs();
    logic candidate;
    logic only_this;
    logic grantable;
    logic any;
    for (int o = 0; o < NUM_PORTS; o++) begin
      // credits of the output VCs as seen at the pins
      for (int u = 0; u < NUM_VC; u++)
        out_pulses[o][u][cycle % 8] = 1'b0;
      if (tx_ready[o] !== 1'b1) begin
        for (int u = 0; u < NUM_VC; u++)
          out_credit[o][u] = 0;
        tx_ready_run[o] = 0;
      end else begin
        for (int u = 0; u < NUM_VC; u++)
          if (!tx_ready_q1[o])
            out_credit[o][u] = ALLOW;
          else if (tx_credit[o][u] === 1'b1 && out_credit[o][u] < ALLOW) begin
            out_credit[o][u]++;
            out_pulses[o][u][cycle % 8] = 1'b1;
          end
        if (tx_ready_run[o] < 8)
          tx_ready_run[o]++;
      end
      for (int u = 0; u < NUM_VC; u++)
        if (out_open[o][u])
          last_open[o][u] = int'(cycle);
      if (tx_valid[o] === 1'b1 && tx_vc[o] < NUM_VC && out_credit[o][tx_vc[o]] > 0)
        out_credit[o][tx_vc[o]]--;
      tx_ready_q1[o] = (tx_ready[o] === 1'b1);

      candidate = 1'b0;
      if (judge && busy_check && tx_ready_run[o] >= 4)
        for (int p = 0; p < NUM_PORTS; p++) begin
          only_this = 1'b1;
          grantable = 1'b0;
          any = 1'b0;
          for (int v = 0; v < NUM_VC; v++)
            if (expected[p][v].size() > 0 && !may_cut[p][v][expected[p][v][0].seq]) begin
              any = 1'b1;
              if (int'(expected[p][v][0].out) != o)
                only_this = 1'b0;
              else if (front_grantable(o, expected[p][v][0], p, v))
                grantable = 1'b1;
            end
          if (any && only_this && grantable)
            candidate = 1'b1;
        end
      if (candidate && tx_valid[o] !== 1'b1)
        idle_run[o]++;
      else
        idle_run[o] = 0;
      if (idle_run[o] > idle_max)
        idle_max = idle_run[o];
      if (idle_run[o] == IDLE_LIMIT + 1)
        fail($sformatf("output %0d idle for %0d cycles while a port holds a grantable flit only for it",
                       o, IDLE_LIMIT + 1));
    end
  endfunction

  always @(posedge clk) begin
    logic all_down;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (active_before[p] && !rx_active[p])
        partner_sender_reset(p);
      active_before[p] = rx_active[p];
      if (rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1)
        record_input(p);
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      mark_cuts(o);
      if (take[o])
        record_output(o);
    end
    all_down = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++)
      if (tx_active[p] !== 1'b0 || rx_ready[p] !== 1'b0)
        all_down = 1'b0;
    if (flush_armed && all_down) begin
      flush_all();
      flush_armed = 1'b0;
    end
    outstanding_count = 0;
    backlog_total = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      backlog_total += backlog[p];
      for (int v = 0; v < NUM_VC; v++)
        foreach (expected[p][v][k])
          if (!may_cut[p][v][expected[p][v][k].seq])
            outstanding_count++;
    end
    check_receivers();
    check_outputs();
    cycle <= cycle + 1;
  end

  // credit return of the partners' receivers
  logic hold [NUM_PORTS];
  int stall_percent [NUM_PORTS];

  always @(posedge clk)
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VC; v++)
        release_credit[o][v] <= !hold[o] && ($urandom_range(99) >= stall_percent[o]);

  // traffic generator
  localparam int GEN_OFF = 0;
  localparam int GEN_FIXED = 1;
  localparam int GEN_UNIFORM = 2;

  int gen_mode [NUM_PORTS];
  int gen_out [NUM_PORTS];
  int gen_length;
  logic [NUM_VC-1:0] gen_vcs [NUM_PORTS];
  int gen_backlog [NUM_PORTS];
  logic gen_rotate [NUM_PORTS];
  int gen_next_vc [NUM_PORTS];
  logic gen_later [NUM_PORTS];

  function automatic int random_vc(logic [NUM_VC-1:0] allowed);
    int v;
    do
      v = $urandom_range(NUM_VC - 1);
    while (!allowed[v]);
    return v;
  endfunction

  // a destination whose route leaves by a link output and crosses its wrap link at a later node
  function automatic tb_coord_t dest_crossing_later(int out, tb_coord_t node, tb_coord_t ring);
    tb_coord_t dest;
    int own;
    int size;
    int low;
    int high;
    dest = dest_for(out, node, ring);
    own = (out / 2 == 0) ? int'(node.x) : (out / 2 == 1) ? int'(node.y) : int'(node.z);
    size = (out / 2 == 0) ? int'(ring.x) : (out / 2 == 1) ? int'(ring.y) : int'(ring.z);
    low = (out % 2 == 0) ? 0 : own + size / 2 + 1;
    high = (out % 2 == 0) ? own + size / 2 - size : size - 1;
    if (out >= 6 || low > high || own == ((out % 2 == 0) ? size - 1 : 0)) begin
      fail($sformatf("no route over output %0d crosses its wrap link later", out));
      return dest;
    end
    if (out / 2 == 0)
      dest.x = 6'(low + $urandom_range(high - low));
    else if (out / 2 == 1)
      dest.y = 6'(low + $urandom_range(high - low));
    else
      dest.z = 6'(low + $urandom_range(high - low));
    return dest;
  endfunction

  function automatic void generate_packet(int p);
    int out;
    int vc;
    tb_coord_t dest;
    out = (gen_mode[p] == GEN_FIXED) ? gen_out[p] : $urandom_range(NUM_PORTS - 1);
    dest = gen_later[p] ? dest_crossing_later(out, cfg_node, cfg_ring) : dest_for(out, cfg_node, cfg_ring);
    if (gen_rotate[p]) begin
      do begin
        vc = gen_next_vc[p];
        gen_next_vc[p] = (vc + 1) % NUM_VC;
      end while (!gen_vcs[p][vc]);
    end else
      vc = random_vc(gen_vcs[p]);
    void'(push_packet(p, vc, dest, out == 7, $urandom_range(255), 1 + $urandom_range(gen_length - 1)));
  endfunction

  always @(posedge clk)
    for (int p = 0; p < NUM_PORTS; p++)
      if (gen_mode[p] != GEN_OFF && source_backlog(p) < gen_backlog[p])
        generate_packet(p);

  // common steps
  int reset_release_cycle;
  int router_delay;

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [31:0] keep;
    keep = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & 32'h003f3f3f;
    u_axi.write(addr, data, strobe);
    if (addr == 12'h004) begin
      reg_node = (reg_node & ~keep) | (data & keep);
      config_written = config_written || strobe != 0;
    end
    if (addr == 12'h008) begin
      reg_ring = (reg_ring & ~keep) | (data & keep);
      config_written = config_written || strobe != 0;
    end
    if (addr >= 12'h100 && addr < 12'(12'h100 + 16 * NUM_PORTS) && addr[3:0] == 4'hc)
      discards_since_reset[(addr - 12'h100) / 16] = 0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    u_axi.read(addr, data);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h (%s) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     addr, what, data, value, mask));
  endtask

  // Buffer occupancy from the pins. A flit taken in cycle t holds an entry from
  // t+1 or t+2 on, and the entry is free zero to two cycles before the flit's
  // credit is on the pins. The register is compared with the four-cycle average
  // over every such alignment and over a window around the read, because the
  // path from the buffer to the register is not part of the interface.
  function automatic int occupancy_at(int p, int t, int taken, int freed);
    int value;
    value = accepted_history[p][(t - taken + HISTORY) % HISTORY] - credits_history[p][(t + freed) % HISTORY];
    return (value < 0) ? 0 : value;
  endfunction

  function automatic int average_at(int p, int t, int taken, int freed);
    int sum;
    sum = 0;
    for (int k = 1; k <= 4; k++)
      sum += occupancy_at(p, t - k, taken, freed);
    return sum / 4;
  endfunction

  task automatic check_occupancy(string what);
    logic [31:0] value;
    int at;
    int estimate;
    int low;
    int high;
    for (int p = 0; p <= NUM_PORTS; p++) begin
      if (p < NUM_PORTS)
        axi_read(12'(12'h100 + 16 * p), value);
      else
        axi_read(12'h020, value);
      at = int'(u_axi.read_cycle);
      cycles(OCC_AFTER + 4);
      low = 1 << 30;
      high = -1;
      for (int t = at - OCC_BEFORE; t <= at + OCC_AFTER; t++)
        for (int taken = 1; taken <= 2; taken++)
          for (int freed = 0; freed <= 2; freed++) begin
            estimate = 0;
            if (p < NUM_PORTS)
              estimate = average_at(p, t, taken, freed);
            else
              for (int q = 0; q < 6; q++)
                estimate += average_at(q, t, taken, freed);
            if (estimate < low)
              low = estimate;
            if (estimate > high)
              high = estimate;
          end
      if (p < NUM_PORTS) begin
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("%s: OCC[%0d] reads %0d, the pins give %0d to %0d around the read",
                         what, p, value, low, high));
      end else if (int'(value) < low || int'(value) > high)
        fail($sformatf("%s: STARVE_SUM reads %0d, the pins give %0d to %0d around the read",
                       what, value, low, high));
      $display("%s: %s reads %0d, pins %0d to %0d", what, (p < NUM_PORTS) ? $sformatf("OCC[%0d]", p) : "STARVE_SUM",
               value, low, high);
    end
  endtask

  task automatic configure(tb_coord_t node, tb_coord_t ring);
    axi_write(12'h004, coord_reg(node));
    axi_write(12'h008, coord_reg(ring));
  endtask

  function automatic logic router_up();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (tx_active[p] !== 1'b1)
        return 1'b0;
      if (src_rst_n[p] && rx_ready[p] !== 1'b1)
        return 1'b0;
      if (snk_rst_n[p] && tx_ready[p] !== 1'b1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_router(int limit);
    int waited;
    waited = 0;
    while (!router_up()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("router not ready after its reset");
        return;
      end
    end
  endtask

  task automatic release_core();
    @(posedge clk);
    rst_core_n <= 1'b1;
    cfg_node = coord(reg_node);
    cfg_ring = coord(reg_ring);
    reset_release_cycle = cycle;
    for (int p = 0; p < NUM_PORTS; p++)
      discards_since_reset[p] = 0;
    while (tx_active[0] !== 1'b1) begin
      @(posedge clk);
      if (cycle - reset_release_cycle > 400) begin
        fail("tx_active not raised after the core reset");
        break;
      end
    end
    router_delay = cycle - reset_release_cycle;
    wait_router(400);
  endtask

  // A configuration word taken from the run's name. Over the twelve runs every CFG bit is
  // driven both low and high, so a pin inverted or stuck on the way to the PLL fails a run.
  function automatic logic [7:0] run_cfg_word(string name);
    logic [7:0] word;
    word = 8'ha5;
    foreach (name[i])
      word = {word[6:0], word[7]} ^ 8'(name[i]);
    return word;
  endfunction

  // the PLL model's record of CFG against the word driven
  function automatic void check_pll_record();
    $display("PLL: %0d locks, CFG 0x%02h at the last, %0d changes while locked, 0x%02h driven",
             rtr_pll_record_pkg::locks, rtr_pll_record_pkg::cfg_at_lock,
             rtr_pll_record_pkg::cfg_changes, pll_cfg_word);
    if (rtr_pll_record_pkg::locks == 0)
      fail("PLL: no lock recorded by its model");
    else if (rtr_pll_record_pkg::cfg_at_lock !== pll_cfg_word)
      fail($sformatf("PLL: CFG 0x%02h at lock, the bench drives pll_cfg 0x%02h",
                     rtr_pll_record_pkg::cfg_at_lock, pll_cfg_word));
    if (rtr_pll_record_pkg::cfg_changes != 0)
      fail($sformatf("PLL: CFG changed %0d times while locked", rtr_pll_record_pkg::cfg_changes));
  endfunction

  task automatic power_up(tb_coord_t node, tb_coord_t ring);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    pll_cfg = pll_cfg_word;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      src_rst_n[p] = 1'b0;
      snk_rst_n[p] = 1'b0;
    end
    #(ref_period * 4);
    rst_axi_n = 1'b1;
    cycles(40);
    judge = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      src_rst_n[p] <= 1'b1;
      snk_rst_n[p] <= 1'b1;
    end
    configure(node, ring);
    release_core();
    busy_check = 1'b1;
  endtask

  task automatic core_reset(int hold_cycles);
    busy_check = 1'b0;
    tolerant = 1'b1;
    flush_armed = 1'b1;
    @(posedge clk);
    rst_core_n <= 1'b0;
    cycles(hold_cycles);
    release_core();
    if (flush_armed)
      fail("router outputs never all inactive during the core reset");
    flush_armed = 1'b0;
    tolerant = 1'b0;
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (expected[p][v].size() > 0 && shown < 8) begin
          logic [31:0] tag;
          logic found;
          tag = flit_tag(expected[p][v][0].entry.flit, found);
          fail($sformatf("port %0d VC %0d: %0d flits never delivered, first seq %0d index %0d for output %0d",
                         p, v, expected[p][v].size(), tag[17:6], tag[5:0], expected[p][v][0].out));
          shown++;
        end
  endfunction

  function automatic int total_backlog();
    return backlog_total;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    cycles(2);
    while (total_backlog() > 0 || outstanding() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("traffic not drained after %0d cycles (%0d flits queued at the sources)",
                       limit, total_backlog()));
        report_outstanding();
        return;
      end
    end
    cycles(12);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        expected[p][v].delete();
  endtask

  task automatic traffic_off();
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_mode[p] = GEN_OFF;
      gen_backlog[p] = 24;
      gen_rotate[p] = 1'b0;
      gen_later[p] = 1'b0;
      hold[p] = 1'b0;
      stall_percent[p] = 0;
      src_enable[p] = 1'b1;
    end
  endtask

  // error counters at the end of a run with no planned SRAM error
  task automatic check_counters();
    int count;
    for (int p = 0; p < NUM_PORTS; p++) begin
      count = (discards_since_reset[p] > 16'hffff) ? 16'hffff : discards_since_reset[p];
      expect_register(12'(12'h104 + 16 * p), 0, 32'hffff, "corrected errors at the end");
      expect_register(12'(12'h108 + 16 * p), 0, 32'hffff, "uncorrectable errors at the end");
      expect_register(12'(12'h10c + 16 * p), count, 32'hffff, "discarded packets at the end");
    end
  endtask

  task automatic finish_run();
    traffic_off();
    drain(6000);
    cycles(20);
    if (!errors_planned)
      check_counters();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        if (src_rst_n[p] && source_credits(p, v) != ALLOW)
          fail($sformatf("port %0d VC %0d: sender holds %0d credits at the end, expected %0d",
                         p, v, source_credits(p, v), ALLOW));
        if (sink_occupancy(p, v) != 0)
          fail($sformatf("output %0d VC %0d: partner still holds %0d flits", p, v, sink_occupancy(p, v)));
      end
    for (int p = 0; p < NUM_PORTS; p++)
      $display("port %0d: %0d flits accepted, %0d delivered, %0d packets discarded",
               p, accepted[p], delivered[p], discards[p]);
    $display("longest idle run of an output with a grantable flit waiting only for it: %0d cycles", idle_max);
    $display("heads allowed either class: %0d, %0d of them on class 1, %0d of these checked for a free class-0 VC",
             either_heads, either_high, either_checked);
    $display("forwarded clocks: %0d core clock edges, %0d AXI clock periods and %0d test-mode edges checked",
             net_edges_checked, axi_edges_checked, test_edges_checked);
    if (net_edges_checked == 0 || axi_edges_checked == 0)
      fail("forwarded clocks not measured");
    check_pll_record();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  function automatic logic [NUM_VC-1:0] vc_set(int first, int last);
    logic [NUM_VC-1:0] set;
    set = '0;
    for (int v = first; v <= last; v++)
      set[v] = 1'b1;
    return set;
  endfunction

  function automatic tb_coord_t xyz(int x, int y, int z);
    tb_coord_t value;
    value.x = 6'(x);
    value.y = 6'(y);
    value.z = 6'(z);
    return value;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    cycles(2);
    while (total_backlog() > 0 || outstanding() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("packets not delivered in time");
        report_outstanding();
        return;
      end
    end
  endtask

  // output trace helpers for the directed checks
  function automatic int trace_count(int o);
    int count;
    count = 0;
    foreach (trace[k])
      if (trace[k].out == o)
        count++;
    return count;
  endfunction

  function automatic trace_t trace_at(int o, int position);
    int count;
    count = 0;
    foreach (trace[k])
      if (trace[k].out == o) begin
        if (count == position)
          return trace[k];
        count++;
      end
    return '0;
  endfunction

  function automatic void expect_no_gap(int o, int first, int last, string what);
    for (int k = first + 1; k <= last; k++)
      if (trace_at(o, k).when != trace_at(o, k - 1).when + 1)
        fail($sformatf("%s: output %0d idle between flits %0d and %0d (cycles %0d and %0d)",
                       what, o, k - 1, k, trace_at(o, k - 1).when, trace_at(o, k).when));
  endfunction

  // While the partner returns nothing, every output VC of an allowed class takes exactly its
  // allowance. An output allowed either class fills class 0 first and takes the rest on class 1.
  task automatic allowance_check();
    int out;
    int count;
    int extra;
    int pushed;
    tb_coord_t dest;
    logic [1:0] allowed [NUM_PORTS];
    pushed = VC_CLASS * ALLOW + 8;
    for (int o = 0; o < NUM_PORTS; o++)
      hold[o] = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      out = (p + 1) % NUM_PORTS;
      dest = dest_for(out, cfg_node, cfg_ring);
      allowed[out] = route(p, 0, dest, out == 7, cfg_node, cfg_ring).allowed;
      for (int k = 0; k < pushed; k++)
        void'(push_packet(p, k % VC_CLASS, dest, out == 7, 10, 1));
    end
    cycles(VC_CLASS * ALLOW + 200);
    for (int o = 0; o < NUM_PORTS; o++) begin
      extra = 0;
      for (int v = 0; v < NUM_VC; v++) begin
        count = sink_occupancy(o, v);
        if (allowed[o] == 2'b11 && class_of(v))
          extra += count;
        else if (count != (allowed[o][class_of(v)] ? ALLOW : 0))
          fail($sformatf("allowance: output %0d VC %0d delivered %0d flits while no credit came back, expected %0d",
                         o, v, count, allowed[o][class_of(v)] ? ALLOW : 0));
      end
      if (allowed[o] == 2'b11 && extra != pushed - VC_CLASS * ALLOW)
        fail($sformatf("allowance: output %0d class 1 took %0d flits beyond the class-0 allowance, expected %0d",
                       o, extra, pushed - VC_CLASS * ALLOW));
    end
    for (int o = 0; o < NUM_PORTS; o++)
      hold[o] = 1'b0;
    drain(2000);
  endtask

  // runs

  // X+ to Y+ from eight interleaved input VCs, the other ports to outputs with no dateline case
  task automatic permutation(string figure, logic later);
    int order [NUM_PORTS] = '{2, 5, 4, 6, 1, 0, 3, 7};
    int start;
    int featured;
    gen_length = 8;
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_out[p] = order[p];
      gen_vcs[p] = '1;
    end
    gen_rotate[0] = 1'b1;
    gen_backlog[0] = NUM_VC * gen_length;
    gen_later[0] = later;
    cycles(WARMUP);
    start = delivered.sum();
    featured = delivered[2];
    cycles(WINDOW);
    $display("%s: X+ to Y+ %0d flits in %0d cycles (%0d Gb/s)", figure, delivered[2] - featured, WINDOW,
             (delivered[2] - featured) * 400 / WINDOW);
    $display("FIGURE %s %0d", figure, (delivered.sum() - start) * 400 / WINDOW);
  endtask

  task automatic run_workload();
    int order [NUM_PORTS];
    int window_start [NUM_PORTS];
    int window_accepted [NUM_PORTS];
    int start;
    int pick;
    int swap;
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    for (int p = 0; p < NUM_PORTS; p++)
      order[p] = p;
    for (int p = NUM_PORTS - 1; p > 0; p--) begin
      pick = $urandom_range(p);
      swap = order[p];
      order[p] = order[pick];
      order[pick] = swap;
    end
    gen_length = 8;
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_out[p] = order[p];
      gen_vcs[p] = '1;
    end

    // permutation at full offered load
    cycles(WARMUP);
    start = delivered.sum();
    for (int o = 0; o < NUM_PORTS; o++) begin
      window_start[o] = delivered[o];
      window_accepted[o] = accepted[o];
    end
    cycles(WINDOW);
    for (int p = 0; p < NUM_PORTS; p++)
      $display("port %0d to output %0d: %0d flits accepted and %0d delivered in %0d cycles", p, order[p],
               accepted[p] - window_accepted[p], delivered[order[p]] - window_start[order[p]], WINDOW);
    $display("FIGURE throughput_gbps %0d", (delivered.sum() - start) * 400 / WINDOW);
    if (delivered.sum() - start < NUM_PORTS * WINDOW)
      note($sformatf("permutation: %0d flits delivered in %0d cycles, one flit per port per cycle gives %0d",
                     delivered.sum() - start, WINDOW, NUM_PORTS * WINDOW));

    // uniform random destinations at full offered load
    for (int p = 0; p < NUM_PORTS; p++)
      gen_mode[p] = GEN_UNIFORM;
    cycles(WARMUP);
    start = delivered.sum();
    cycles(WINDOW);
    $display("FIGURE uniform_gbps %0d", (delivered.sum() - start) * 400 / WINDOW);
    check_occupancy("uniform traffic");

    // X+ input turning into Y+ on eight interleaved VCs, at y = ky-1 where Y+ is the wrap link
    traffic_off();
    drain(3000);
    configure(xyz(3, 7, 3), xyz(8, 8, 8));
    core_reset(8);
    busy_check = 1'b1;
    permutation("turn_wrap_gbps", 1'b0);

    // the same at y = 6, to destinations beyond the wrap link, so class 0 only
    traffic_off();
    drain(3000);
    configure(xyz(3, 6, 3), xyz(8, 8, 8));
    core_reset(8);
    busy_check = 1'b1;
    permutation("enter_crossing_gbps", 1'b1);
    finish_run();
  endtask

  task automatic run_registers();
    logic [127:0] cases [REGISTER_CASES];
    logic [11:0] addr;
    int kind;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] want;
    logic [31:0] strobe_mask;
    foreach (cases[k])
      cases[k] = '1;
    $readmemh("tests/cases/registers.hex", cases);
    for (int k = 0; k < REGISTER_CASES && cases[k][127] !== 1'b1; k++) begin
      addr = cases[k][11:0];
      kind = int'(cases[k][15:12]);
      reset_value = cases[k][47:16];
      mask = cases[k][79:48];
      case (kind)
        0: begin
          expect_register(addr, reset_value, '1, "read-only");
          axi_write(addr, ~reset_value);
          expect_register(addr, reset_value, '1, "read-only after a write");
        end
        1: begin
          want = (addr == 12'h004) ? reg_node : (addr == 12'h008) ? reg_ring : reset_value;
          expect_register(addr, want, '1, "read-write");
          strobe_mask = 32'h00ff00ff;
          axi_write(addr, ~want, 4'b0101);
          expect_register(addr, (want & ~(mask & strobe_mask)) | (~want & mask & strobe_mask), '1, "byte strobes");
          axi_write(addr, want);
          expect_register(addr, want, '1, "read-write restored");
        end
        2: begin
          expect_register(addr, 0, '1, "counter");
          axi_write(addr, 32'hffff_ffff, 4'b1000);
          expect_register(addr, 0, '1, "counter after a clearing write");
        end
        3: begin
          if (addr == 12'h00c)
            expect_register(addr, {28'd0, 1'b0, 1'b1, 1'b0, config_written}, 32'hf, "status");
          else
            expect_register(addr, 0, '1, "idle status");
        end
        default: begin
          axi_write(addr, 32'hffff_ffff);
          expect_register(addr, 0, '1, "unmapped");
        end
      endcase
    end
  endtask

  task automatic run_latency();
    tb_coord_t dest;
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));

    // zero load: every partner's ready has risen and the allowance is loaded
    cycles(8);
    credit_probe = 1'b1;
    for (int o = 0; o < NUM_PORTS; o++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        dest = dest_for(o, cfg_node, cfg_ring);
        void'(push_packet(p, $urandom_range(NUM_VC - 1), dest, o == 7, $urandom_range(1000), 1));
        wait_quiet(60);
        cycles(2);
      end
    credit_probe = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max == 0)
      fail("zero-load latency not measured");
    if (latency_max > 9)
      fail($sformatf("zero-load latency %0d cycles, limit 9", latency_max));
    if (latency_max != 7)
      note($sformatf("zero-load latency %0d cycles where the pipeline gives 7", latency_max));
    $display("FIGURE credit_cycles %0d", credit_delay_max);
    if (credit_delay_max < 0)
      fail("zero-load credit return not measured");
    else if (credit_delay_max > 6)
      fail($sformatf("zero-load credit on rx_credit %0d cycles after the flit, the credit loop allows 6",
                     credit_delay_max));
    else if (credit_delay_min != 6)
      note($sformatf("zero-load credit on rx_credit %0d to %0d cycles after the flit where the interface gives 6",
                     credit_delay_min, credit_delay_max));
    run_registers();
    finish_run();
  endtask

  // Held heads: single-flit packets wait while the partners of their outputs hold ready low,
  // and all become eligible in one cycle when ready rises. The relative ages are set by the
  // age fields, corrected for the cycle in which each head enters. Each output must carry its
  // heads oldest first, ties to the lower port and then the lower VC. With ready high at the
  // pins from cycle T, the allowance is loaded at the end of T+1 and the report of T+2 is the
  // first with credit, so the free VC view and the head hint follow in T+3 and T+4. A waiting
  // head is then selected in T+4, granted in T+5 and on the pins in T+9.
  localparam int HELD_MAX = 64;
  localparam int RELEASE_LATENCY = 9;

  int held_count;
  int held_port [HELD_MAX];
  int held_vc [HELD_MAX];
  int held_out [HELD_MAX];
  int held_rel [HELD_MAX];
  int held_target;
  int held_latency [NUM_PORTS];
  int release_checked;

  function automatic void held_clear();
    held_count = 0;
    for (int o = 0; o < NUM_PORTS; o++)
      held_latency[o] = RELEASE_LATENCY;
  endfunction

  function automatic void held_add(int p, int v, int o, int rel);
    held_port[held_count] = p;
    held_vc[held_count] = v;
    held_out[held_count] = o;
    held_rel[held_count] = rel;
    held_count++;
  endfunction

  task automatic held_round(string what);
    logic [NUM_PORTS-1:0] used_out;
    logic [NUM_PORTS-1:0] used_port;
    int start;
    int base;
    int rank;
    int nv;
    int rise_at [NUM_PORTS];
    int first_at [NUM_PORTS];
    int want [$];
    int got [$];
    used_out = '0;
    used_port = '0;
    for (int k = 0; k < held_count; k++) begin
      used_out[held_out[k]] = 1'b1;
      used_port[held_port[k]] = 1'b1;
    end

    // outputs held, sources stopped
    @(posedge clk);
    for (int o = 0; o < NUM_PORTS; o++)
      if (used_out[o])
        snk_rst_n[o] <= 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (used_port[p])
        src_enable[p] <= 1'b0;
    cycles(4);

    // each port sends its heads in VC rotation from its next VC, one per cycle
    start = int'(cycle) + 1;
    base = held_target - (start + 30);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!used_port[p])
        continue;
      nv = source_next_vc(p);
      for (int k = 0; k < held_count; k++) begin
        if (held_port[k] != p)
          continue;
        rank = 0;
        for (int m = 0; m < held_count; m++)
          if (held_port[m] == p && (held_vc[m] - nv + NUM_VC) % NUM_VC < (held_vc[k] - nv + NUM_VC) % NUM_VC)
            rank++;
        void'(push_packet(p, held_vc[k], dest_for(held_out[k], cfg_node, cfg_ring), held_out[k] == 7,
                          base + start + held_rel[k] + rank + 1, 1));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (used_port[p])
        src_enable[p] <= 1'b1;
    cycles(14);
    trace.delete();

    // release
    for (int o = 0; o < NUM_PORTS; o++) begin
      rise_at[o] = -1;
      first_at[o] = -1;
      if (used_out[o])
        snk_rst_n[o] <= 1'b1;
    end
    for (int n = 0; n < 40; n++) begin
      logic waiting;
      @(posedge clk);
      waiting = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (used_out[o] && rise_at[o] < 0 && tx_ready[o] === 1'b1)
          rise_at[o] = int'(cycle);
        if (used_out[o] && first_at[o] < 0 && tx_valid[o] === 1'b1)
          first_at[o] = int'(cycle);
        if (used_out[o] && first_at[o] < 0)
          waiting = 1'b1;
      end
      if (!waiting)
        break;
    end
    wait_quiet(200);

    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!used_out[o])
        continue;
      if (rise_at[o] < 0 || first_at[o] < 0)
        fail($sformatf("%s: output %0d not released", what, o));
      else begin
        release_checked++;
        if (first_at[o] - rise_at[o] != held_latency[o])
          fail($sformatf("%s: output %0d first head %0d cycles after its partner's ready rose, expected %0d",
                         what, o, first_at[o] - rise_at[o], held_latency[o]));
      end

      // expected order: older first, then lower port, then lower VC
      want.delete();
      for (int k = 0; k < held_count; k++)
        if (held_out[k] == o)
          want.push_back(k);
      for (int a = 0; a < want.size(); a++)
        for (int b = a + 1; b < want.size(); b++) begin
          int x;
          int y;
          x = want[a];
          y = want[b];
          if (held_rel[y] > held_rel[x]
              || (held_rel[y] == held_rel[x] && (held_port[y] < held_port[x]
                  || (held_port[y] == held_port[x] && held_vc[y] < held_vc[x])))) begin
            want[a] = y;
            want[b] = x;
          end
        end
      got.delete();
      foreach (trace[k])
        if (trace[k].out == o)
          got.push_back(8 * int'(trace[k].port) + int'(trace[k].vc));
      if (got.size() != want.size())
        fail($sformatf("%s: output %0d carried %0d heads, expected %0d", what, o, got.size(), want.size()));
      else
        foreach (want[k])
          if (got[k] != 8 * held_port[want[k]] + held_vc[want[k]]) begin
            fail($sformatf("%s: head %0d on output %0d is port %0d VC %0d, expected port %0d VC %0d",
                           what, k, o, got[k] / 8, got[k] % 8, held_port[want[k]], held_vc[want[k]]));
            break;
          end
    end
  endtask

  // a target age at release with bit b clear, so that adding 2^b changes that bit alone, and
  // low enough that no age saturates
  function automatic int target_age(int b);
    int value;
    do
      value = int'($urandom_range(32000, 64)) & ~(1 << b);
    while (value < 64);
    return value;
  endfunction

  task automatic age_rounds();
    logic [7:0] split [3] = '{8'h0f, 8'h33, 8'h55};
    int outs [NUM_PORTS];
    release_checked = 0;

    // within each port: all eight VCs for one output, equal ages of both parities
    for (int round = 0; round < 4; round++) begin
      held_clear();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          held_add(p, v, (p + round + 1) % NUM_PORTS, 0);
      held_target = target_age(15) + round;
      held_round($sformatf("equal ages within a port, round %0d", round));
    end

    // within each port: two groups of VCs whose ages differ in bit b alone
    for (int b = 0; b < 16; b++)
      for (int s = 0; s < ((b < 6) ? 3 : 1); s++)
        for (int flip = 0; flip < 2; flip++) begin
          logic [7:0] older;
          older = split[(b + s) % 3] ^ {8{flip[0]}};
          held_clear();
          for (int p = 0; p < NUM_PORTS; p++)
            for (int v = 0; v < NUM_VC; v++)
              held_add(p, v, (p + b + s + 1) % NUM_PORTS, older[v] ? (1 << b) : 0);
          held_target = target_age(b);
          held_round($sformatf("ages differing in bit %0d within a port", b));
        end

    // across ports at one output: equal ages, then two groups differing in bit b alone
    for (int round = 0; round < 4; round++) begin
      held_clear();
      for (int p = 0; p < NUM_PORTS; p++)
        held_add(p, (p + round) % NUM_VC, (2 * round + 1) % NUM_PORTS, 0);
      held_target = target_age(15) + round;
      held_round($sformatf("equal ages across ports, round %0d", round));
    end
    for (int b = 0; b < 16; b++)
      for (int s = 0; s < ((b < 6) ? 3 : 1); s++)
        for (int flip = 0; flip < 2; flip++) begin
          logic [7:0] older;
          older = split[(b + s) % 3] ^ {8{flip[0]}};
          held_clear();
          for (int p = 0; p < NUM_PORTS; p++)
            held_add(p, (p + b) % NUM_VC, (b + s) % NUM_PORTS, older[p] ? (1 << b) : 0);
          held_target = target_age(b);
          held_round($sformatf("ages differing in bit %0d across ports", b));
        end

    // A port that loses its oldest head selects again from its committed state, passing over the
    // lost output. The loser holds one older head on VC k for output A, which an older head of
    // the paired port takes, and heads on a set of other VCs for output B. Equal ages in the set
    // make its lowest VC win against every other, and one VC one cycle older than the rest makes
    // it win against every lower one. Pairs (2m, 2m+1) share A = 2m+1 and B = 2m. The loss is
    // seen two cycles after the request, so the first head on B leaves two cycles later.
    for (int loser_odd = 0; loser_odd < 2; loser_odd++)
      for (int kind = 0; kind < 3; kind++)
        for (int n = 0; n < 8; n++) begin
          int first;
          int last;
          int lost_vc;
          int pick;
          if (kind < 2) begin
            first = (n < 7) ? n : 0;
            last = NUM_VC - 1;
            lost_vc = (n == 0) ? 7 : (n == 7) ? 3 : n - 1;
            pick = -1;
          end else begin
            first = 0;
            last = (n < 7) ? n + 1 : NUM_VC - 1;
            lost_vc = (n < 6) ? 7 : (n == 6) ? 0 : 3;
            pick = last;
          end
          held_clear();
          for (int m = 0; m < NUM_PORTS / 2; m++) begin
            int loser;
            int winner;
            loser = 2 * m + loser_odd;
            winner = 2 * m + 1 - loser_odd;
            held_add(loser, lost_vc, 2 * m + 1, 40);
            for (int v = first; v <= last; v++)
              if (v != lost_vc)
                held_add(loser, v, 2 * m, (v == pick) ? 1 : 0);
            held_add(winner, (m + n) % NUM_VC, 2 * m + 1, 80);
            held_latency[2 * m] = RELEASE_LATENCY + 2;
          end
          held_target = target_age(15) + kind;
          held_round($sformatf("selection after a loss, lost VC %0d, VCs %0d to %0d", lost_vc, first, last));
        end
    $display("%0d held outputs released and checked", release_checked);
  endtask

  // Every input VC of every port carries a multi-flit packet, each VC of a port to another
  // output, so that the bodies of one port interleave and each must follow its own head's VC.
  // In the stalled rounds half of the outputs return no credit for a while. Long packets to
  // them wait on empty output VCs while the same ports send short packets to the other
  // outputs. A waiting body must be held back by the credit of its own output VC, so none is
  // lost, and every input VC of every port waits once.
  task automatic binding_rounds();
    int out;
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        out = (p + v) % NUM_PORTS;
        void'(push_packet(p, v, dest_for(out, cfg_node, cfg_ring), out == 7, $urandom_range(200), 3 + v % 4));
      end
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] <= 1'b1;
    wait_quiet(600);

    for (int round = 0; round < 2; round++) begin
      for (int o = 0; o < NUM_PORTS; o++)
        hold[o] = (o % 2 == round);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VC; v++) begin
          out = (p + v + 1) % NUM_PORTS;
          if (hold[out])
            void'(push_packet(p, v, dest_for(out, cfg_node, cfg_ring), out == 7, $urandom_range(200), ALLOW + 4));
        end
      cycles(ALLOW * NUM_VC);
      for (int k = 0; k < 3; k++)
        for (int p = 0; p < NUM_PORTS; p++)
          for (int v = 0; v < NUM_VC; v++) begin
            out = (p + v + 1) % NUM_PORTS;
            if (!hold[out])
              void'(push_packet(p, v, dest_for(out, cfg_node, cfg_ring), out == 7, $urandom_range(200), 3));
          end
      cycles(60);
      for (int o = 0; o < NUM_PORTS; o++)
        hold[o] = 1'b0;
      wait_quiet(1000);
    end
  endtask

  task automatic run_order();
    trace_t item;
    int count;
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    trace_on = 1'b1;

    // equal ages, single-flit packets in the same cycle
    for (int p = 0; p < NUM_PORTS; p++) begin
      src_enable[p] = 1'b0;
      void'(push_packet(p, 0, cfg_node, 1'b1, 100, 1));
    end
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] <= 1'b1;
    wait_quiet(200);
    for (int k = 0; k < NUM_PORTS; k++)
      if (trace_at(7, k).port != k)
        fail($sformatf("equal ages: flit %0d on NIC1 came from port %0d, expected port %0d",
                       k, trace_at(7, k).port, k));

    // equal ages, four-flit packets
    for (int p = 0; p < NUM_PORTS; p++) begin
      src_enable[p] = 1'b0;
      void'(push_packet(p, 1, cfg_node, 1'b0, 300, 4));
    end
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] <= 1'b1;
    wait_quiet(300);
    for (int k = 0; k < 4 * NUM_PORTS; k++) begin
      item = trace_at(6, k);
      if (item.port != k / 4 || item.index != k % 4)
        fail($sformatf("equal ages: flit %0d on NIC0 is port %0d index %0d, expected port %0d index %0d",
                       k, item.port, item.index, k / 4, k % 4));
    end

    // X+ head of age 40, then a Y+ head of age 60 one cycle later, both for Z-
    trace.delete();
    src_enable[0] = 1'b0;
    src_enable[2] = 1'b0;
    void'(push_packet(0, 0, xyz(3, 3, 2), 1'b0, 40, 6));
    void'(push_packet(2, 0, xyz(3, 3, 2), 1'b0, 60, 6));
    @(posedge clk);
    src_enable[0] <= 1'b1;
    @(posedge clk);
    src_enable[2] <= 1'b1;
    wait_quiet(200);
    count = trace_count(5);
    if (count != 12)
      fail($sformatf("Z- carried %0d flits, expected 12", count));
    for (int k = 0; k < 12; k++) begin
      int want_port;
      int want_index;
      item = trace_at(5, k);
      want_port = (k == 0) ? 0 : (k < 7) ? 2 : 0;
      want_index = (k == 0) ? 0 : (k < 7) ? k - 1 : k - 6;
      if (item.port != want_port || item.index != want_index)
        fail($sformatf("age order: flit %0d on Z- is port %0d index %0d, expected port %0d index %0d",
                       k, item.port, item.index, want_port, want_index));
    end
    expect_no_gap(5, 0, 11, "age order");

    busy_check = 1'b0;
    age_rounds();
    binding_rounds();
    finish_run();
  endtask

  task automatic run_stream();
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    trace_on = 1'b1;
    src_enable[6] = 1'b0;
    void'(push_packet(6, 0, xyz(2, 3, 3), 1'b0, 0, 16));
    for (int k = 0; k < 32; k++)
      void'(push_packet(6, 0, xyz(2, 3, 3), 1'b0, 0, 1));
    @(posedge clk);
    src_enable[6] <= 1'b1;
    wait_quiet(400);
    if (trace_count(1) != 48)
      fail($sformatf("X- carried %0d flits, expected 48", trace_count(1)));
    expect_no_gap(1, 0, 47, "single stream");
    finish_run();
  endtask

  // X+ and Z- hold 40 and 60 flits for a stalled NIC1, so the sum is 100 in every cycle.
  // STARVE_HI is 99 for 210 cycles, 100 for 50 and then 99 again. The dip clears the counter,
  // so the throttle must turn on STARVE_CYCLES after the last write and not earlier. The write
  // takes effect two core cycles before its response, and the throttle and STATUS add a cycle
  // each, which the window allows for with some margin.
  localparam int DIP_CYCLES = 300;
  localparam int DIP_EARLY = 290;
  localparam int DIP_LATE = 315;

  task automatic starve_dip_case();
    logic [31:0] value;
    int ports [2] = '{0, 5};
    int counts [2] = '{40, 60};
    int left;
    int length;
    int vc;
    int written;
    int off_last;
    int on_at;
    int at;
    string verdict;
    axi_write(12'h010, 32'h3ff);
    axi_write(12'h014, 10);
    axi_write(12'h018, DIP_CYCLES);
    @(posedge clk);
    snk_rst_n[7] <= 1'b0;
    cycles(4);
    for (int k = 0; k < 2; k++) begin
      left = counts[k];
      vc = 0;
      while (left > 0) begin
        length = (left < ALLOW) ? left : ALLOW;
        void'(push_packet(ports[k], vc, cfg_node, 1'b1, 0, length));
        left -= length;
        vc++;
      end
    end
    cycles(80);
    verdict = "";
    axi_read(12'h020, value);
    if (value != 100)
      verdict = $sformatf(" STARVE_SUM reads %0d before the dip, the case needs 100", value);
    axi_read(12'h00c, value);
    if (value[3])
      verdict = {verdict, " throttle on before the case"};

    axi_write(12'h010, 99);
    written = int'(cycle);
    while (int'(cycle) < written + 210)
      @(posedge clk);
    axi_write(12'h010, 100);
    written = int'(cycle);
    while (int'(cycle) < written + 50)
      @(posedge clk);
    axi_write(12'h010, 99);
    written = int'(cycle);

    off_last = -1;
    on_at = -1;
    while (on_at < 0 && int'(cycle) < written + 2 * DIP_LATE) begin
      axi_read(12'h00c, value);
      at = int'(u_axi.read_cycle) - written;
      if (value[3])
        on_at = at;
      else
        off_last = at;
    end
    axi_read(12'h020, value);
    if (value != 100)
      verdict = {verdict, $sformatf(" STARVE_SUM reads %0d after the dip, the case needs 100", value)};
    if (on_at < 0)
      verdict = {verdict, $sformatf(" throttle not on %0d cycles after STARVE_HI was 99 again", 2 * DIP_LATE)};
    else if (on_at <= DIP_EARLY)
      verdict = {verdict, $sformatf(" throttle on %0d cycles after STARVE_HI was 99 again (off at %0d), expected %0d to %0d",
                                    on_at, off_last, DIP_EARLY, DIP_LATE)};
    else if (off_last >= DIP_LATE)
      verdict = {verdict, $sformatf(" throttle still off %0d cycles after STARVE_HI was 99 again, expected on by %0d",
                                    off_last, DIP_LATE)};
    if (verdict == "")
      $display("case starve_dip: PASS throttle on between %0d and %0d cycles after STARVE_HI was 99 again",
               off_last, on_at);
    else begin
      $display("case starve_dip: FAIL%s", verdict);
      fail($sformatf("case starve_dip:%s", verdict));
    end

    @(posedge clk);
    snk_rst_n[7] <= 1'b1;
    drain(2000);
    axi_write(12'h010, 32'h3ff);
    axi_write(12'h014, 0);
    axi_write(12'h018, 32'hffff);
  endtask

  task automatic run_throttle();
    logic [31:0] status;
    int waited;
    int start;
    int start_nic [2];
    int total;
    int want;
    int shares [5] = '{0, 4, 8, 12, 15};
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    busy_check = 1'b0;
    axi_write(12'h010, 150);
    axi_write(12'h014, 60);
    axi_write(12'h018, 16);

    // link buffers held full behind a stalled Z+ partner
    hold[4] = 1'b1;
    gen_length = 8;
    for (int p = 0; p < 6; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_out[p] = 4;
      gen_vcs[p] = '1;
    end
    waited = 0;
    do begin
      cycles(50);
      axi_read(12'h00c, status);
      waited += 50;
    end while (!status[3] && waited < 3000);
    if (!status[3])
      fail("throttle not on with the link buffers full");
    check_occupancy("link traffic held by Z+");

    // both NICs inject to Y+
    trace_on = 1'b1;
    for (int p = 6; p < 8; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_out[p] = 2;
      gen_vcs[p] = '1;
    end
    foreach (shares[s])
      for (int parity = 0; parity < 2; parity++) begin
        axi_write(12'h01c, shares[s]);
        cycles(40);
        while (cycle % 2 != parity)
          @(posedge clk);
        trace.delete();
        start = delivered[2];
        cycles(512);
        total = delivered[2] - start;
        start_nic[0] = 0;
        start_nic[1] = 0;
        foreach (trace[k])
          if (trace[k].out == 2 && trace[k].port >= 6)
            start_nic[trace[k].port - 6]++;
        want = 512 * (16 - shares[s]) / 16;
        $display("share %0d/16 from parity %0d: %0d grants to Y+ in 512 cycles (NIC0 %0d, NIC1 %0d), expected %0d",
                 shares[s], parity, total, start_nic[0], start_nic[1], want);
        if (total < want - 8 || total > want + 8)
          fail($sformatf("share %0d/16: %0d grants in 512 cycles, expected %0d", shares[s], total, want));
      end
    axi_read(12'h00c, status);
    if (!status[3])
      fail("throttle dropped while the link buffers stayed full");
    axi_write(12'h01c, 0);
    trace_on = 1'b0;
    traffic_off();
    drain(6000);
    starve_dip_case();
    finish_run();
  endtask

  // Y- carries three long packets, the oldest for Y+, the next for X- and the youngest for Z+.
  // Older streams from X+ and Z- then take Y+ and X- in every cycle. In the credit variant the
  // Y+ partner returns no credit and only X- is taken, and in the head variant every Y+ VC the
  // Y- head may take has run out of credit before it arrives. Z+ must keep carrying the Y-
  // packet, idle for at most four cycles in a row while Y- holds a selectable flit of it and
  // the Z+ partner has ready and credit.
  localparam int REFUSAL_WINDOW = 200;
  localparam int REFUSAL_SETTLE = 20;
  localparam int REFUSAL_GAP = 5;
  localparam int REFUSED_LOST = 0;
  localparam int REFUSED_CREDIT = 1;
  localparam int REFUSED_HEAD = 2;

  // A flit taken at the Y- pins in cycle 0 can be selected from cycle 2, and a selection
  // reaches the Z+ pins five cycles later. An idle Z+ cycle is judged only against flits
  // taken at least this many cycles before it.
  localparam int REFUSAL_REACH = 7;

  function automatic logic refusal_credit(int o, int ovc);
    int view;
    if (tx_ready[o] !== 1'b1 || tx_ready_run[o] < 8)
      return 1'b0;
    view = out_credit[o][ovc];
    for (int k = 0; k < 8; k++)
      view -= int'(out_pulses[o][ovc][k]);
    return view >= 1;
  endfunction

  function automatic int refusal_fill();
    tb_coord_t dest;
    logic [1:0] allowed;
    int count;
    dest = dest_for(2, cfg_node, cfg_ring);
    allowed = route(3, 0, dest, 1'b0, cfg_node, cfg_ring).allowed;
    if (route(0, 0, dest, 1'b0, cfg_node, cfg_ring).allowed != allowed)
      return -1;
    count = 0;
    for (int v = 0; v < NUM_VC; v++)
      if (allowed[class_of(v)])
        count++;
    for (int k = 0; k < count * ALLOW; k++)
      void'(push_packet(0, k % NUM_VC, dest, 1'b0, 0, 1));
    return count * ALLOW;
  endfunction

  task automatic two_refusals_case(string name, int refusal);
    int seq;
    int start;
    int moved;
    int last;
    int gap_max;
    int ovc;
    int idle;
    int idle_max;
    int idle_end;
    int filled;
    int held;
    int blocked;
    int taken [$];
    logic [31:0] tag;
    logic found;
    logic ours;
    string verdict;
    wait_quiet(600);
    if (refusal != REFUSED_LOST)
      hold[2] = 1'b1;
    verdict = "";

    // Y+ VCs of the head's classes used up
    if (refusal == REFUSED_HEAD) begin
      filled = refusal_fill();
      cycles(filled + 60);
      held = 0;
      for (int v = 0; v < NUM_VC; v++)
        held += sink_occupancy(2, v);
      if (filled < 0 || held != filled || total_backlog() > 0 || outstanding() > 0)
        verdict = $sformatf(" Y+ not filled before the Y- head (%0d of %0d flits held, %0d outstanding)",
                            held, filled, outstanding());
    end

    src_enable[3] = 1'b0;
    void'(push_packet(3, 0, dest_for(2, cfg_node, cfg_ring), 1'b0, 50000, 300));
    void'(push_packet(3, 1, dest_for(1, cfg_node, cfg_ring), 1'b0, 40000, 300));
    seq = push_packet(3, 2, dest_for(4, cfg_node, cfg_ring), 1'b0, 30000, 300);
    @(posedge clk);
    src_enable[3] <= 1'b1;
    start = int'(cycle) + 31;
    moved = 0;
    last = -1;
    gap_max = 0;
    ovc = -1;
    idle = 0;
    idle_max = 0;
    idle_end = -1;
    blocked = 0;
    while (int'(cycle) < start + REFUSAL_WINDOW) begin
      @(posedge clk);
      if (int'(cycle) == start - 1) begin
        if (refusal == REFUSED_LOST)
          void'(push_packet(0, 0, dest_for(2, cfg_node, cfg_ring), 1'b0, 65000, 400));
        void'(push_packet(5, 0, dest_for(1, cfg_node, cfg_ring), 1'b0, 65000, 400));
      end
      if (take[2])
        blocked++;
      ours = 1'b0;
      if (take[4]) begin
        tag = flit_tag(tx_flit[4], found);
        ours = found && tag[23:21] == 3'd3 && tag[20:18] == 3'd2 && int'(tag[17:6]) == seq;
      end
      if (ours) begin
        void'(taken.pop_front());
        ovc = int'(tx_vc[4]);
        if (int'(cycle) >= start + REFUSAL_SETTLE)
          moved++;
        if (int'(cycle) >= start && last >= 0 && int'(cycle) - last > gap_max)
          gap_max = int'(cycle) - last;
        last = int'(cycle);
      end

      // idle Z+ cycles with a selectable Y- flit
      if (take[4] || int'(cycle) < start || ovc < 0 || taken.size() == 0 ||
          int'(cycle) - taken[0] < REFUSAL_REACH || !refusal_credit(4, ovc))
        idle = 0;
      else if (++idle > idle_max) begin
        idle_max = idle;
        idle_end = int'(cycle);
      end
      if (rx_valid[3] === 1'b1 && rx_ready[3] === 1'b1 && rx_vc[3] == 3'd2)
        taken.push_back(int'(cycle));
    end

    if (verdict == "" && refusal == REFUSED_HEAD && blocked > 0)
      verdict = $sformatf(" Y+ carried %0d flits while none of its VCs had credit", blocked);
    if (verdict == "" && moved == 0)
      verdict = $sformatf(" Y- sent no flit to Z+ in cycles %0d to %0d after the older streams started",
                          REFUSAL_SETTLE, REFUSAL_WINDOW);
    else if (verdict == "" && idle_max > REFUSAL_GAP - 1)
      verdict = $sformatf(" %0d flits to Z+, idle for %0d cycles up to cycle %0d while Y- held a selectable flit for it",
                          moved, idle_max, idle_end);
    if (verdict == "")
      $display("case %s: PASS %0d flits to Z+ in %0d cycles, longest gap %0d cycles, at most %0d idle with a selectable flit",
               name, moved, REFUSAL_WINDOW - REFUSAL_SETTLE, gap_max, idle_max);
    else begin
      $display("case %s: FAIL%s", name, verdict);
      fail($sformatf("case %s:%s", name, verdict));
    end
    hold[2] = 1'b0;
    wait_quiet(3000);
  endtask

  // X- sends a packet for X+ while Y- and Z- send longer ones for Y+ and Z+, all of them old.
  // NIC0 then gets young packets for X+, Y+ and Z+, and in the variant one for Z- while an old
  // stream from Y+ holds Z-. The NIC0 X+ head loses to the last X- flit and its other heads are
  // refused. Once the X- packet has ended, X+ must carry the NIC0 packet, idle for at most four
  // cycles in a row while NIC0 is granted nothing and holds the head with a free X+ VC of its
  // class that has credit.
  localparam int IDLE_OUTPUT_LENGTH = 66;
  localparam int IDLE_OUTPUT_STREAM = 220;
  localparam int IDLE_OUTPUT_WINDOW = 300;

  // While X+ is busy, the NIC0 X+ head comes round every seven cycles with three refused heads
  // and every nine with four, so the variant starts NIC0 three cycles earlier to have that head
  // lose to the last X- flit again.
  localparam int IDLE_OUTPUT_DELAY = 30;
  localparam int IDLE_OUTPUT_DELAY_FOUR = 27;

  function automatic logic idle_output_credit(logic [1:0] allowed);
    for (int u = 0; u < NUM_VC; u++)
      if (allowed[class_of(u)] && !out_open[0][u] && refusal_credit(0, u))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic idle_output_case(string name, logic fourth, int delay);
    int seq;
    int stream_seq;
    int start;
    int taken;
    int tail_at;
    int head_at;
    int idle;
    int idle_max;
    int idle_end;
    logic [1:0] allowed;
    logic [31:0] tag;
    logic found;
    logic granted;
    string verdict;
    wait_quiet(600);
    verdict = "";

    // old streams
    stream_seq = push_packet(1, 0, dest_for(0, cfg_node, cfg_ring), 1'b0, 1000, IDLE_OUTPUT_LENGTH);
    void'(push_packet(3, 0, dest_for(2, cfg_node, cfg_ring), 1'b0, 1000, IDLE_OUTPUT_STREAM));
    void'(push_packet(5, 0, dest_for(4, cfg_node, cfg_ring), 1'b0, 1000, IDLE_OUTPUT_STREAM));
    if (fourth)
      void'(push_packet(2, 0, dest_for(5, cfg_node, cfg_ring), 1'b0, 1000, IDLE_OUTPUT_STREAM));
    cycles(delay);

    // young NIC0 packets
    seq = push_packet(6, 0, dest_for(0, cfg_node, cfg_ring), 1'b0, 0, 4);
    void'(push_packet(6, 1, dest_for(2, cfg_node, cfg_ring), 1'b0, 0, 4));
    void'(push_packet(6, 2, dest_for(4, cfg_node, cfg_ring), 1'b0, 0, 4));
    if (fourth)
      void'(push_packet(6, 3, dest_for(5, cfg_node, cfg_ring), 1'b0, 0, 4));
    allowed = route(6, 0, dest_for(0, cfg_node, cfg_ring), 1'b0, cfg_node, cfg_ring).allowed;

    start = int'(cycle);
    taken = -1;
    tail_at = -1;
    head_at = -1;
    idle = 0;
    idle_max = 0;
    idle_end = -1;
    while (head_at < 0 && int'(cycle) < start + IDLE_OUTPUT_WINDOW) begin
      @(posedge clk);
      if (take[0]) begin
        tag = flit_tag(tx_flit[0], found);
        if (found && tag[23:21] == 3'd1 && int'(tag[17:6]) == stream_seq && tx_tail[0])
          tail_at = int'(cycle);
        if (found && tag[23:21] == 3'd6 && tag[20:18] == 3'd0 && int'(tag[17:6]) == seq && tx_head[0])
          head_at = int'(cycle);
      end
      granted = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++)
        if (take[o]) begin
          tag = flit_tag(tx_flit[o], found);
          if (found && tag[23:21] == 3'd6)
            granted = 1'b1;
        end

      // idle X+ cycles with a grantable NIC0 head and no NIC0 grant
      if (take[0] || granted || tail_at < 0 || int'(cycle) <= tail_at || taken < 0 ||
          int'(cycle) - taken < REFUSAL_REACH || !idle_output_credit(allowed))
        idle = 0;
      else if (++idle > idle_max) begin
        idle_max = idle;
        idle_end = int'(cycle);
      end
      if (rx_valid[6] === 1'b1 && rx_ready[6] === 1'b1 && rx_vc[6] == 3'd0 && rx_head[6] === 1'b1)
        taken = int'(cycle);
    end

    if (head_at < 0 || tail_at < 0)
      verdict = $sformatf(" X+ carried no NIC0 head or no X- tail within %0d cycles", IDLE_OUTPUT_WINDOW);
    else if (head_at < tail_at)
      verdict = $sformatf(" NIC0 head on X+ at cycle %0d, before the X- tail at %0d", head_at, tail_at);
    else if (idle_max > REFUSAL_GAP - 1)
      verdict = $sformatf(" X+ idle for %0d cycles up to cycle %0d while NIC0 held a grantable head for it and was granted nothing",
                          idle_max, idle_end);
    if (verdict == "")
      $display("case %s: PASS NIC0 head on X+ %0d cycles after the X- tail, at most %0d idle with a grantable head",
               name, head_at - tail_at, idle_max);
    else begin
      $display("case %s: FAIL%s", name, verdict);
      fail($sformatf("case %s:%s", name, verdict));
    end
    wait_quiet(3000);
  endtask

  // X+ and Z- each take an old head in every fourth cycle, for Y+ and X-, Z- at a phase of its
  // own. Y- then sends heads for Y+, X- and Z+ on VCs 0 to 2, the Y+ ones oldest. Both refused
  // outputs fall idle between the old heads, and Z+ carries nothing else, so Z+ may stay idle
  // for at most four cycles in a row while Y- is granted nothing and holds a selectable Z+ head.
  localparam int INTERMITTENT_PERIOD = 4;
  localparam int INTERMITTENT_PACKETS = 40;

  function automatic logic refusal_head_credit(int o, logic [1:0] allowed);
    for (int u = 0; u < NUM_VC; u++)
      if (allowed[class_of(u)] && !out_open[o][u] && refusal_credit(o, u))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic intermittent_refusals_case(string name, int start_offset, int phase);
    int base;
    int start;
    int finish;
    int heads;
    int at;
    int placed;
    int misplaced;
    int anchor;
    int idle;
    int idle_max;
    int idle_end;
    int sent [3];
    int outputs [3] = '{2, 1, 4};
    int taken [$];
    logic [1:0] allowed;
    logic [31:0] tag;
    logic found;
    logic granted;
    string figures;
    string verdict;
    wait_quiet(600);
    verdict = "";

    // queued heads
    heads = (start_offset + REFUSAL_SETTLE + REFUSAL_WINDOW) / INTERMITTENT_PERIOD;
    src_enable[0] = 1'b0;
    src_enable[3] = 1'b0;
    src_enable[5] = 1'b0;
    for (int k = 0; k < heads; k++) begin
      void'(push_packet(0, k % NUM_VC, dest_for(2, cfg_node, cfg_ring), 1'b0, 65000, 1));
      void'(push_packet(5, k % NUM_VC, dest_for(1, cfg_node, cfg_ring), 1'b0, 65000, 1));
    end
    for (int k = 0; k < INTERMITTENT_PACKETS; k++) begin
      void'(push_packet(3, 0, dest_for(2, cfg_node, cfg_ring), 1'b0, 50000, 1));
      void'(push_packet(3, 1, dest_for(1, cfg_node, cfg_ring), 1'b0, 40000, 1));
      void'(push_packet(3, 2, dest_for(4, cfg_node, cfg_ring), 1'b0, 30000, 1));
    end
    allowed = route(3, 2, dest_for(4, cfg_node, cfg_ring), 1'b0, cfg_node, cfg_ring).allowed;

    base = int'(cycle) + 4;
    start = base + start_offset;
    finish = start + REFUSAL_SETTLE + REFUSAL_WINDOW;
    placed = 0;
    misplaced = 0;
    anchor = -1;
    idle = 0;
    idle_max = 0;
    idle_end = -1;
    for (int k = 0; k < 3; k++)
      sent[k] = 0;
    while (int'(cycle) < finish) begin
      @(posedge clk);

      // A source samples its enable at the edge that starts its offer, so the enable written
      // here decides the offer two cycles on.
      at = int'(cycle) + 2 - base;
      src_enable[0] <= at >= 0 && at % INTERMITTENT_PERIOD == 0 && at / INTERMITTENT_PERIOD < heads;
      src_enable[5] <= at >= phase && (at - phase) % INTERMITTENT_PERIOD == 0
                       && (at - phase) / INTERMITTENT_PERIOD < heads;
      src_enable[3] <= at >= start_offset;

      // old heads on their cycles
      // The first X+ head sets the reference, since simulators differ by a cycle in when the
      // sources take their enables.
      if (rx_valid[0] === 1'b1 && rx_ready[0] === 1'b1 && anchor < 0)
        anchor = int'(cycle);
      at = int'(cycle) - anchor;
      if (rx_valid[0] === 1'b1 && rx_ready[0] === 1'b1) begin
        if (at % INTERMITTENT_PERIOD == 0)
          placed++;
        else
          misplaced++;
      end
      if (rx_valid[5] === 1'b1 && rx_ready[5] === 1'b1) begin
        if (anchor >= 0 && at >= phase && (at - phase) % INTERMITTENT_PERIOD == 0)
          placed++;
        else
          misplaced++;
      end

      // Y- heads on the outputs
      granted = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++)
        if (take[o]) begin
          tag = flit_tag(tx_flit[o], found);
          if (found && tag[23:21] == 3'd3) begin
            granted = 1'b1;
            for (int k = 0; k < 3; k++)
              if (o == outputs[k] && int'(cycle) >= start + REFUSAL_SETTLE)
                sent[k]++;
            if (o == 4 && tag[20:18] == 3'd2)
              void'(taken.pop_front());
          end
        end

      // idle Z+ cycles with a selectable Y- head and no Y- grant
      if (take[4] || granted || int'(cycle) < start || taken.size() == 0 ||
          int'(cycle) - taken[0] < REFUSAL_REACH || !refusal_head_credit(4, allowed))
        idle = 0;
      else if (++idle > idle_max) begin
        idle_max = idle;
        idle_end = int'(cycle);
      end
      if (rx_valid[3] === 1'b1 && rx_ready[3] === 1'b1 && rx_vc[3] == 3'd2)
        taken.push_back(int'(cycle));
    end
    src_enable[0] <= 1'b1;
    src_enable[5] <= 1'b1;

    figures = $sformatf("Y- sent %0d flits to Y+, %0d to X- and %0d to Z+ in %0d cycles, longest Z+ idle run with a selectable flit %0d cycles",
                        sent[0], sent[1], sent[2], REFUSAL_WINDOW, idle_max);
    if (idle_end >= 0)
      figures = {figures, $sformatf(" up to cycle %0d", idle_end)};
    if (misplaced > 0 || placed != 2 * heads)
      verdict = $sformatf(" %0d of %0d X+ and Z- heads taken on their cycles, %0d on others",
                          placed, 2 * heads, misplaced);
    else if (sent.sum() == 0)
      verdict = $sformatf(" Y- sent no flit in cycles %0d to %0d after it started",
                          REFUSAL_SETTLE, REFUSAL_SETTLE + REFUSAL_WINDOW);
    else if (sent[2] == 0)
      verdict = " Y- sent nothing to Z+";
    else if (idle_max > REFUSAL_GAP - 1)
      verdict = $sformatf(" Z+ idle for %0d cycles up to cycle %0d while Y- held a selectable flit for it and was granted nothing",
                          idle_max, idle_end);
    if (verdict == "")
      $display("case %s: PASS %s", name, figures);
    else begin
      $display("case %s: FAIL%s; %s", name, verdict, figures);
      fail($sformatf("case %s:%s", name, verdict));
    end
    wait_quiet(3000);
  endtask

  // X+ holds an old head for Z+ on VC 0 and a young stream for X- on VC 1, which X- takes in
  // every cycle. An older Y- packet holds Z+ when the head arrives, so the head loses and Z+
  // joins the X+ pass-over set. X+ is granted at X- after that loss, so once the Y- tail has
  // left, Z+ is idle and must carry the X+ head within IDLE_LEAVES_BOUND cycles of that tail,
  // two more than the simulator gives. The variants move the tail over the 17 cycles after
  // which a refused output that stays busy is tried again.
  localparam int IDLE_LEAVES_LENGTH = 30;
  localparam int IDLE_LEAVES_VARIANTS = 17;
  localparam int IDLE_LEAVES_BOUND = 7;

  task automatic idle_leaves_case(string name, int length);
    int stream_seq;
    int young_seq;
    int head_seq;
    int tail_at;
    int head_at;
    int young_after;
    trace_t item;
    string verdict;
    wait_quiet(600);
    trace.delete();
    verdict = "";
    stream_seq = push_packet(3, 0, xyz(3, 3, 4), 1'b0, 65000, length);
    cycles(8);
    young_seq = push_packet(0, 1, xyz(2, 3, 3), 1'b0, 100, length + 24);
    head_seq = push_packet(0, 0, xyz(3, 3, 4), 1'b0, 50000, 4);
    wait_quiet(400);

    tail_at = -1;
    head_at = -1;
    foreach (trace[k]) begin
      item = trace[k];
      if (item.out == 4 && item.port == 3 && int'(item.seq) == stream_seq && item.tail)
        tail_at = int'(item.when);
      if (item.out == 4 && item.port == 0 && item.vc == 0 && int'(item.seq) == head_seq && item.head)
        head_at = int'(item.when);
    end
    young_after = 0;
    foreach (trace[k])
      if (trace[k].out == 1 && trace[k].port == 0 && int'(trace[k].seq) == young_seq
          && tail_at >= 0 && int'(trace[k].when) > tail_at)
        young_after++;

    if (tail_at < 0 || head_at < 0)
      verdict = " the Y- packet or the X+ head did not leave on Z+";
    else if (head_at < tail_at)
      verdict = $sformatf(" the X+ head left on Z+ at cycle %0d, before the older Y- tail at %0d", head_at, tail_at);
    else if (young_after == 0)
      verdict = " the X+ stream for X- had ended before the Y- tail";
    else if (head_at - tail_at > IDLE_LEAVES_BOUND)
      verdict = $sformatf(" the X+ head left on Z+ %0d cycles after the Y- tail, at most %0d allowed",
                          head_at - tail_at, IDLE_LEAVES_BOUND);
    if (verdict == "")
      $display("case %s: PASS X+ head on Z+ %0d cycles after the Y- tail", name, head_at - tail_at);
    else begin
      $display("case %s: FAIL%s", name, verdict);
      fail($sformatf("case %s:%s", name, verdict));
    end
  endtask

  // X+ holds heads for Z+ on a low and a high VC, their ages apart by the given difference (low
  // VC less high VC), while an older Y- packet holds Z+. Every X+ request loses, and each replay
  // finds only these passed-over VCs. Once the Y- tail has left, the older head, or the low VC
  // on a tie, must be the first X+ head on Z+, and both packets must arrive whole. With one
  // refused output an idle output waits at most two cycles, so that head must follow the tail
  // within three. The variants move the tail over eight cycles of the ages.
  //
  // The turn order has an age comparator for every pair of VCs, so the cases run over the
  // adjacent pairs and the pairs four apart. To keep the run short, a pair takes only as many
  // differences from the front of the list as its count gives, and the list starts with those
  // in which the high VC is older.
  localparam int TURN_AGE_LENGTH = 24;
  localparam int TURN_AGE_VARIANTS = 8;
  localparam int TURN_AGE_BOUND = 3;
  localparam int TURN_AGE_DIFFERENCES [4] = '{-1, -3, 0, 2};
  localparam int TURN_AGE_PAIRS = 11;
  localparam int TURN_AGE_LOWS [TURN_AGE_PAIRS] = '{1, 0, 3, 5, 1, 2, 0, 2, 3, 4, 6};
  localparam int TURN_AGE_HIGHS [TURN_AGE_PAIRS] = '{2, 4, 7, 6, 5, 6, 1, 3, 4, 5, 7};
  localparam int TURN_AGE_COUNTS [TURN_AGE_PAIRS] = '{4, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1};

  task automatic turn_age_case(string name, int low, int high, int length, int difference);
    int stream_seq;
    int vcs [2] = '{low, high};
    int ages [2];
    int birth [2];
    int older;
    int tail_at;
    int head_at;
    int head_vc;
    logic low_first;
    trace_t item;
    string verdict;
    wait_quiet(600);
    trace.delete();
    verdict = "";
    stream_seq = push_packet(3, 0, xyz(3, 3, 4), 1'b0, 65000, length);
    cycles(6);

    // the source offers the two heads one cycle apart, in its rotation over the VCs
    low_first = (low - source_next_vc(0) + NUM_VC) % NUM_VC
                < (high - source_next_vc(0) + NUM_VC) % NUM_VC;
    ages[1] = 1000;
    ages[0] = ages[1] + difference + (low_first ? -1 : 1);
    src_enable[0] = 1'b0;
    for (int k = 0; k < 2; k++)
      void'(push_packet(0, vcs[k], xyz(3, 3, 4), 1'b0, ages[k], 3));
    @(posedge clk);
    src_enable[0] <= 1'b1;
    cycles(8);
    for (int k = 0; k < 2; k++)
      birth[k] = int'(in_head[0][vcs[k]].t_in) - ages[k];
    wait_quiet(400);

    tail_at = -1;
    head_at = -1;
    head_vc = -1;
    foreach (trace[k]) begin
      item = trace[k];
      if (item.out == 4 && item.port == 3 && int'(item.seq) == stream_seq && item.tail)
        tail_at = int'(item.when);
      if (item.out == 4 && item.port == 0 && item.head && head_at < 0) begin
        head_at = int'(item.when);
        head_vc = int'(item.vc);
      end
    end
    older = (difference >= 0) ? low : high;

    if (birth[1] - birth[0] != difference)
      verdict = $sformatf(" bench: the X+ heads differ in age by %0d, not %0d", birth[1] - birth[0], difference);
    else if (tail_at < 0 || head_at < 0)
      verdict = " the Y- packet or the X+ heads did not leave on Z+";
    else if (head_at < tail_at)
      verdict = $sformatf(" an X+ head left on Z+ at cycle %0d, before the older Y- tail at %0d", head_at, tail_at);
    else if (head_vc != older)
      verdict = $sformatf(" the first X+ head on Z+ came from VC %0d, the older head is on VC %0d", head_vc, older);
    else if (head_at - tail_at > TURN_AGE_BOUND)
      verdict = $sformatf(" the first X+ head left on Z+ %0d cycles after the Y- tail, at most %0d allowed",
                          head_at - tail_at, TURN_AGE_BOUND);
    if (verdict == "")
      $display("case %s: PASS X+ VC %0d head on Z+ %0d cycles after the Y- tail", name, head_vc, head_at - tail_at);
    else begin
      $display("case %s: FAIL%s", name, verdict);
      fail($sformatf("case %s:%s", name, verdict));
    end
  endtask

  task automatic run_passover();
    trace_t item;
    int stream_tail;
    int blocked_head;
    int other_tail;
    int pushed;
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    trace_on = 1'b1;
    void'(push_packet(0, 0, xyz(2, 3, 3), 1'b0, 1000, 160));
    cycles(30);
    pushed = cycle;
    void'(push_packet(2, 1, xyz(2, 3, 3), 1'b0, 0, 4));
    void'(push_packet(2, 3, xyz(3, 2, 3), 1'b0, 0, 4));
    wait_quiet(600);
    stream_tail = -1;
    blocked_head = -1;
    other_tail = -1;
    foreach (trace[k]) begin
      item = trace[k];
      if (item.port == 0 && item.tail)
        stream_tail = item.when;
      if (item.port == 2 && item.vc == 1 && item.head)
        blocked_head = item.when;
      if (item.port == 2 && item.vc == 3 && item.tail)
        other_tail = item.when;
    end
    if (other_tail < 0 || stream_tail < 0 || blocked_head < 0)
      fail("pass-over: a packet was not delivered");
    else begin
      if (other_tail > stream_tail)
        fail($sformatf("pass-over: Y- carried the VC3 packet at cycle %0d, after the X+ stream ended at %0d",
                       other_tail, stream_tail));
      if (other_tail - pushed > 40)
        fail($sformatf("pass-over: VC3 packet took %0d cycles", other_tail - pushed));
      if (blocked_head < stream_tail)
        fail("pass-over: the younger X- packet overtook the older stream");
    end

    // a head for X+ on VC 0 that loses to an older X+ stream, and a head for Y+ on VC 1
    trace.delete();
    void'(push_packet(1, 0, xyz(4, 3, 3), 1'b0, 1000, 160));
    cycles(30);
    pushed = cycle;
    void'(push_packet(7, 0, xyz(4, 3, 3), 1'b0, 0, 4));
    void'(push_packet(7, 1, xyz(3, 4, 3), 1'b0, 0, 4));
    wait_quiet(600);
    stream_tail = -1;
    blocked_head = -1;
    other_tail = -1;
    foreach (trace[k]) begin
      item = trace[k];
      if (item.port == 1 && item.tail)
        stream_tail = item.when;
      if (item.port == 7 && item.vc == 0 && item.head)
        blocked_head = item.when;
      if (item.port == 7 && item.vc == 1 && item.tail)
        other_tail = item.when;
    end
    if (other_tail < 0 || stream_tail < 0 || blocked_head < 0)
      fail("lost head: a packet was not delivered");
    else begin
      if (other_tail > stream_tail)
        fail($sformatf("lost head: Y+ carried the VC1 packet at cycle %0d, after the X+ stream ended at %0d",
                       other_tail, stream_tail));
      if (other_tail - pushed > 40)
        fail($sformatf("lost head: VC1 packet took %0d cycles", other_tail - pushed));
      if (blocked_head < stream_tail)
        fail("lost head: the younger X+ packet overtook the older stream");
    end
    expect_no_gap(0, 0, 159, "lost head");
    two_refusals_case("two_refused", REFUSED_LOST);
    two_refusals_case("two_refused_credit", REFUSED_CREDIT);
    two_refusals_case("two_refused_head", REFUSED_HEAD);
    idle_output_case("idle_output", 1'b0, IDLE_OUTPUT_DELAY);
    idle_output_case("idle_output_four", 1'b1, IDLE_OUTPUT_DELAY_FOUR);
    intermittent_refusals_case("intermittent_refused_24", 24, 2);
    intermittent_refusals_case("intermittent_refused_25", 25, 2);
    intermittent_refusals_case("intermittent_refused_26", 26, 2);
    intermittent_refusals_case("intermittent_refused_27", 27, 2);
    intermittent_refusals_case("intermittent_phase_0", 24, 0);
    intermittent_refusals_case("intermittent_phase_1", 24, 1);
    intermittent_refusals_case("intermittent_phase_3", 24, 3);
    for (int k = 0; k < IDLE_LEAVES_VARIANTS; k++)
      idle_leaves_case($sformatf("idle_leaves_%0d", IDLE_LEAVES_LENGTH + k), IDLE_LEAVES_LENGTH + k);
    // pairs with a VC that the design does not have are left out
    for (int pair = 0; pair < TURN_AGE_PAIRS; pair++) begin
      if (TURN_AGE_HIGHS[pair] >= NUM_VC)
        continue;
      for (int d = 0; d < TURN_AGE_COUNTS[pair]; d++)
        for (int k = 0; k < TURN_AGE_VARIANTS; k++)
          turn_age_case($sformatf("turn_age_%0d_%0d_%0d_%0d", TURN_AGE_LOWS[pair], TURN_AGE_HIGHS[pair],
                                  TURN_AGE_DIFFERENCES[d], TURN_AGE_LENGTH + k),
                        TURN_AGE_LOWS[pair], TURN_AGE_HIGHS[pair], TURN_AGE_LENGTH + k, TURN_AGE_DIFFERENCES[d]);
    end
    finish_run();
  endtask

  task automatic run_review();
    int start;
    int done;
    trace_t item;
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    trace_on = 1'b1;

    // two-flit packets back to back on one VC
    src_enable[7] = 1'b0;
    for (int k = 0; k < 20; k++)
      void'(push_packet(7, 2, xyz(3, 3, 4), 1'b0, 0, 2));
    @(posedge clk);
    src_enable[7] <= 1'b1;
    wait_quiet(300);
    if (trace_count(4) != 40)
      fail($sformatf("two-flit packets: Z+ carried %0d flits, expected 40", trace_count(4)));
    expect_no_gap(4, 0, 39, "two-flit packets");

    // a grantable VC is served while an older VC waits for credit
    trace.delete();
    hold[1] = 1'b1;
    for (int k = 0; k < VC_CLASS * ALLOW + 4; k++)
      void'(push_packet(6, k % NUM_VC, xyz(2, 3, 3), 1'b0, 0, 1));
    cycles(VC_CLASS * ALLOW + 60);
    start = cycle;
    void'(push_packet(2, 1, xyz(2, 3, 3), 1'b0, 5000, 4));
    void'(push_packet(2, 3, xyz(3, 2, 3), 1'b0, 0, 4));
    cycles(60);
    done = -1;
    foreach (trace[k])
      if (trace[k].port == 2 && trace[k].vc == 3 && trace[k].tail)
        done = trace[k].when;
    if (done < 0)
      fail("blocked older VC: the grantable VC3 packet did not leave within 60 cycles");
    hold[1] = 1'b0;
    drain(1000);

    // a body without credit on VC 0 and a head on VC 1 for the same output, which
    // has another free VC with credit
    trace.delete();
    hold[4] = 1'b1;
    void'(push_packet(0, 0, xyz(3, 3, 4), 1'b0, 500, ALLOW + 8));
    cycles(ALLOW + 40);
    start = cycle;
    void'(push_packet(0, 1, xyz(3, 3, 4), 1'b0, 0, 4));
    cycles(60);
    done = 0;
    foreach (trace[k])
      if (trace[k].port == 0 && trace[k].vc == 1) begin
        item = trace[k];
        if (item.head && item.when - start > 2 + 9 + 4)
          fail($sformatf("body without credit: the VC1 head left %0d cycles after it was queued", item.when - start));
        if (!item.head && item.when - done > 5)
          fail($sformatf("body without credit: Z+ idle for %0d cycles within the VC1 packet", item.when - done - 1));
        done = item.when;
      end
    if (done == 0)
      fail("body without credit: the VC1 packet did not leave");
    if (trace_count(4) != ALLOW + 4)
      fail($sformatf("body without credit: Z+ carried %0d flits while its partner returned no credit, expected %0d",
                     trace_count(4), ALLOW + 4));
    hold[4] = 1'b0;
    drain(1000);

    // core reset alone while the partners hold flits
    trace_on = 1'b0;
    gen_length = 8;
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_mode[p] = GEN_UNIFORM;
      gen_vcs[p] = '1;
      stall_percent[p] = 70;
      src_eager[p] = 1'b1;
    end
    cycles(400);
    core_reset(20);
    cycles(400);
    for (int p = 0; p < NUM_PORTS; p++)
      stall_percent[p] = 0;
    traffic_off();
    drain(6000);
    test_mode_phase();
    finish_run();
  endtask

  // a read and a write of one register accepted in one cycle: the read returns
  // the value before the write
  task automatic same_cycle_access();
    logic [31:0] old_value;
    logic [31:0] value;
    logic together;
    axi_read(12'h014, old_value);
    u_axi.write_read(12'h014, old_value ^ 32'h155, 4'hf, value, together);
    if (!together)
      fail("STARVE_LO: write and read not accepted in one cycle");
    if (value !== old_value)
      fail($sformatf("STARVE_LO: read beside a write of its cycle returned 0x%08h, expected the old 0x%08h",
                     value, old_value));
    expect_register(12'h014, (old_value ^ 32'h155) & 32'h3ff, '1, "STARVE_LO after the write");
    axi_write(12'h014, old_value);
  endtask

  // Node (0, 2, 2) of a 4 x 4 x 4 torus. Towards X+ (0, 2, 2) takes class 1 alone from X-,
  // after the wrap, and either class from the other ports. Towards Y+ (0, 0, 2) takes class 0
  // alone, because the route crosses the dateline later, and (0, 3, 2) either class.
  localparam int CLASS_LENGTH = 8;
  localparam int CLASS_OPEN = 4;

  function automatic logic [1:0] allowed_to(int p, int v, tb_coord_t dest);
    return route(p, v, dest, 1'b0, cfg_node, cfg_ring).allowed;
  endfunction

  // the first flits of packets on some VCs of a port, so they hold output VCs without a tail
  task automatic open_packets(int p, int first, int last, tb_coord_t dest, int length, output int seq [NUM_VC]);
    for (int v = first; v <= last; v++) begin
      seq[v] = next_seq[p][v];
      next_seq[p][v] = (seq[v] + 1) % 4096;
      for (int index = 0; index < CLASS_OPEN; index++)
        source_push(p, v, make_flit(p, v, seq[v], index, length, dest, 1'b0, 900));
    end
  endtask

  task automatic close_packets(int p, int first, int last, tb_coord_t dest, int seq [NUM_VC]);
    for (int v = first; v <= last; v++)
      for (int index = CLASS_OPEN; index < CLASS_LENGTH; index++)
        source_push(p, v, make_flit(p, v, seq[v], index, CLASS_LENGTH, dest, 1'b0, 900));
  endtask

  // Every VC of every port sends a packet of one class need and then one of the other, towards
  // an output with every VC of one class held by open packets. A head that needs the held class
  // waits for the tails, and a head that may take the free class must not.
  task automatic class_round(logic held_class);
    tb_coord_t only_zero;
    tb_coord_t either_y;
    tb_coord_t to_x;
    tb_coord_t first_dest;
    tb_coord_t second_dest;
    tb_coord_t blocked_dest;
    int blocker;
    int first_vc;
    int seq [NUM_VC];
    logic [1:0] need;
    logic waits [NUM_PORTS][NUM_VC];
    int waiting;
    only_zero = xyz(0, 0, 2);
    either_y = xyz(0, 3, 2);
    to_x = xyz(1, 2, 2);
    blocker = held_class ? 1 : 6;
    first_vc = held_class ? VC_CLASS : 0;
    blocked_dest = held_class ? to_x : only_zero;
    open_packets(blocker, first_vc, first_vc + VC_CLASS - 1, blocked_dest, CLASS_LENGTH, seq);
    cycles(60);

    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] = 1'b0;
    waiting = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        waits[p][v] = 1'b0;
        if (p == blocker && v >= first_vc && v < first_vc + VC_CLASS)
          continue;
        if (!held_class) begin
          // class 1 or either towards X+, then class 0 alone or either towards Y+
          first_dest = to_x;
          second_dest = (v % 2 == 0) ? only_zero : either_y;
        end else begin
          // class 0 alone towards Y+, then class 1 alone or either towards X+
          first_dest = only_zero;
          second_dest = to_x;
        end
        void'(push_packet(p, v, first_dest, 1'b0, 40 + v, 2));
        void'(push_packet(p, v, second_dest, 1'b0, 60 + v, 2));
        need = allowed_to(p, v, second_dest);
        waits[p][v] = !need[!held_class];
        waiting += int'(waits[p][v]);
      end
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] <= 1'b1;
    cycles(300);

    // only the heads that need the held class still wait
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (!(p == blocker && v >= first_vc && v < first_vc + VC_CLASS)) begin
          if (waits[p][v] && expected[p][v].size() != 2)
            fail($sformatf("class %0d held: port %0d VC %0d has %0d flits left, expected its second packet to wait",
                           held_class, p, v, expected[p][v].size()));
          if (!waits[p][v] && expected[p][v].size() != 0)
            fail($sformatf("class %0d held: port %0d VC %0d has %0d flits left, expected none",
                           held_class, p, v, expected[p][v].size()));
        end
    if (waiting == 0)
      fail($sformatf("class %0d held: no head needed the held class", held_class));
    close_packets(blocker, first_vc, first_vc + VC_CLASS - 1, blocked_dest, seq);
    wait_quiet(1000);
  endtask

  // Ports 2 and 3 stream towards Z+ against each other, so each loses arbitration now and then,
  // and between the streams send heads of either class towards X+, where class 0 is free. The
  // X+ heads go out at the same cycles whether class 1 of X+ is held by open packets or free,
  // because the choice of class 0 does not depend on class 1. Both variants start from a core
  // reset and the same flits from X- on class 1, ending their packets in one variant alone, so
  // that no arbiter state differs.
  task automatic class_timing_variant(logic held, output int times [$]);
    tb_coord_t to_x;
    tb_coord_t to_z;
    int seq [NUM_VC];
    int start;
    to_x = xyz(1, 2, 2);
    to_z = xyz(0, 2, 3);
    core_reset(8);
    cycles(20);

    // the sources' rotation restarts at VC 0
    for (int p = 2; p <= 3; p++)
      void'(push_packet(p, NUM_VC - 1, to_z, 1'b0, 0, 1));
    wait_quiet(100);
    open_packets(1, VC_CLASS, NUM_VC - 1, to_x, held ? CLASS_LENGTH : CLASS_OPEN, seq);
    cycles(60);
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      void'(push_packet(2, 0, to_z, 1'b0, 500, 12));
      void'(push_packet(3, 0, to_z, 1'b0, 500, 12));
    end
    for (int k = 0; k < 24; k++)
      for (int p = 2; p <= 3; p++)
        void'(push_packet(p, 1 + k % 3, to_x, 1'b0, 0, 1));
    trace.delete();
    trace_on = 1'b1;
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] <= 1'b1;
    start = cycle + 1;
    wait_quiet(1000);
    trace_on = 1'b0;
    times.delete();
    foreach (trace[k])
      times.push_back(100 * (int'(trace[k].when) - start) + 10 * int'(trace[k].port) + int'(trace[k].out));
    times.sort();
    if (held) begin
      close_packets(1, VC_CLASS, NUM_VC - 1, to_x, seq);
      wait_quiet(200);
    end
  endtask

  task automatic class_timing();
    int held_times [$];
    int free_times [$];
    class_timing_variant(1'b1, held_times);
    class_timing_variant(1'b0, free_times);
    if (held_times.size() != 8 * 12 + 48 || free_times.size() != held_times.size())
      fail($sformatf("class timing: %0d and %0d flits traced, expected %0d", held_times.size(),
                     free_times.size(), 8 * 12 + 48));
    else
      foreach (held_times[k])
        if (held_times[k] != free_times[k]) begin
          fail($sformatf("class timing: flit %0d with class 1 held is port %0d, output %0d, cycle %0d; with it free port %0d, output %0d, cycle %0d",
                         k, (held_times[k] / 10) % 10, held_times[k] % 10, held_times[k] / 100,
                         (free_times[k] / 10) % 10, free_times[k] % 10, free_times[k] / 100));
          break;
        end
  endtask

  task automatic class_rounds();
    power_up(xyz(0, 2, 2), xyz(4, 4, 4));
    class_round(1'b0);
    class_round(1'b1);
    class_timing();
    traffic_off();
    drain(2000);
    check_counters();
  endtask

  task automatic run_discard();
    int lost;
    tb_coord_t dest;
    int out;
    int dim;
    logic [31:0] value;
    class_rounds();
    configure(xyz(2, 2, 2), xyz(4, 4, 4));
    core_reset(8);
    u_axi.check_timing = 1'b1;
    same_cycle_access();
    clear_sweep(2, 6, 0, CLEAR_POSITIONS, lost);
    discards_since_reset[6] = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      stall_percent[p] = 40;

    // a buffered packet, then a discarded one on the same VC
    hold[0] = 1'b1;
    void'(push_packet(6, 4, xyz(3, 2, 2), 1'b0, 0, 8));
    cycles(20);
    void'(push_packet(6, 4, xyz(9, 2, 2), 1'b0, 0, 8));
    cycles(3);
    hold[0] = 1'b0;
    cycles(40);

    // random mix on every port
    for (int round = 0; round < 40; round++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        out = $urandom_range(NUM_PORTS - 1);
        dest = dest_for(out, cfg_node, cfg_ring);
        if ($urandom_range(99) < 35) begin
          dim = $urandom_range(2);
          if (dim == 0)
            dest.x = 6'(4 + $urandom_range(59));
          else if (dim == 1)
            dest.y = 6'(4 + $urandom_range(59));
          else
            dest.z = 6'(4 + $urandom_range(59));
        end
        void'(push_packet(p, $urandom_range(NUM_VC - 1), dest, out == 7, $urandom_range(100),
                          1 + $urandom_range(5)));
      end
    traffic_off();
    drain(6000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_register(12'(12'h10c + 16 * p), discards_since_reset[p], 32'hffff, "discarded packets");
      expect_register(12'(12'h104 + 16 * p), 0, 32'hffff, "corrected errors");
      expect_register(12'(12'h108 + 16 * p), 0, 32'hffff, "uncorrectable errors");
      axi_write(12'(12'h10c + 16 * p), 0);
      expect_register(12'(12'h10c + 16 * p), 0, 32'hffff, "discarded packets after clearing");
    end
    finish_run();
  endtask

  task automatic run_routing();
    logic [127:0] cases [ROUTING_CASES];
    logic [35:0] config_bits;
    tb_coord_t node;
    tb_coord_t ring;
    tb_coord_t dest;
    tb_route_t path;
    int in_port;
    int in_vc;
    int nic;
    int age;
    int count;
    foreach (cases[k])
      cases[k] = '1;
    $readmemh("tests/cases/routing.hex", cases);
    config_bits = '1;
    count = 0;
    trace_on = 1'b1;
    for (int k = 0; k < ROUTING_CASES && cases[k][127] !== 1'b1; k++) begin
      node = xyz(int'(cases[k][5:0]), int'(cases[k][11:6]), int'(cases[k][17:12]));
      ring = xyz(int'(cases[k][23:18]), int'(cases[k][29:24]), int'(cases[k][35:30]));
      if (cases[k][35:0] != config_bits) begin
        if (config_bits != '1)
          for (int p = 0; p < NUM_PORTS; p++)
            expect_register(12'(12'h10c + 16 * p), discards_since_reset[p], 32'hffff, "discarded packets");
        if (config_bits == '1)
          power_up(node, ring);
        else begin
          configure(node, ring);
          core_reset(4);
        end
        config_bits = cases[k][35:0];
      end
      in_port = int'(cases[k][38:36]);
      in_vc = int'(cases[k][41:39]);
      dest = xyz(int'(cases[k][47:42]), int'(cases[k][53:48]), int'(cases[k][59:54]));
      nic = int'(cases[k][60]);
      age = int'(cases[k][79:64]);
      path = route(in_port, in_vc, dest, nic[0], cfg_node, cfg_ring);
      if (path.discard !== cases[k][101] || (!path.discard && (path.out !== cases[k][98:96] || path.allowed !== cases[k][100:99])))
        fail($sformatf("case %0d: bench routing %b/%0d/%b differs from the model's %b/%0d/%b", k,
                       path.discard, path.out, path.allowed, cases[k][101], cases[k][98:96], cases[k][100:99]));
      trace.delete();
      void'(push_packet(in_port, in_vc, dest, nic[0], age, 1));
      wait_quiet(60);
      cycles(10);
      if (cases[k][101]) begin
        if (trace.size() != 0)
          fail($sformatf("case %0d: out-of-range head was delivered", k));
      end else if (trace.size() != 1)
        fail($sformatf("case %0d: %0d flits delivered, expected 1", k, trace.size()));
      else if (trace[0].out != cases[k][98:96] || !cases[k][99 + int'(class_of(trace[0].ovc))])
        fail($sformatf("case %0d: output %0d VC %0d, expected output %0d, classes {1, 0} %b", k,
                       trace[0].out, trace[0].ovc, cases[k][98:96], cases[k][100:99]));
      count++;
    end
    $display("%0d routing cases", count);
    if (count == 0)
      fail("no routing cases read");
    finish_run();
  endtask

  task automatic pulse_source_reset(int p, int length);
    @(posedge clk);
    src_rst_n[p] <= 1'b0;
    cycles(length);
    src_rst_n[p] <= 1'b1;
  endtask

  task automatic wait_rx_ready(int p, logic level, int limit);
    int waited;
    waited = 0;
    while (rx_ready[p] !== level) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("port %0d: rx_ready not %0d within %0d cycles of the partner's reset", p, level, limit));
        return;
      end
    end
  endtask

  task automatic expect_allowance(int p, string what);
    cycles(20);
    for (int v = 0; v < NUM_VC; v++)
      if (source_credits(p, v) != ALLOW)
        fail($sformatf("%s: port %0d VC %0d sender holds %0d credits, expected %0d",
                       what, p, v, source_credits(p, v), ALLOW));
  endtask

  // directed cases of the link protocol
  task automatic link_cases();
    int out;
    tb_coord_t dest;
    tb_flit_t entry;

    // partner's sender reset for one cycle right after the link comes up, on every port
    for (int p = 0; p < NUM_PORTS; p++) begin
      pulse_source_reset(p, 1);
      wait_rx_ready(p, 1'b0, 20);
      wait_rx_ready(p, 1'b1, 200);
      cycles(p % 3);
      pulse_source_reset(p, 1);
      out = (p + 2) % NUM_PORTS;
      dest = dest_for(out, cfg_node, cfg_ring);
      void'(push_packet(p, 0, dest, out == 7, 20, 2));
      for (int n = 0; n < ALLOW + 4; n++)
        void'(push_packet(p, 0, dest, out == 7, 20, 1));
      wait_quiet(600);
      expect_allowance(p, "sender reset after link up");
    end

    // partner's receiver reset for one and for two cycles while two-flit packets stream
    out = 2;
    dest = dest_for(out, cfg_node, cfg_ring);
    lossy[out] = 1'b1;
    for (int n = 0; n < 60; n++)
      void'(push_packet(6, 0, dest, 1'b0, 30, 2));
    for (int k = 0; k < 6; k++) begin
      cycles(9 + 3 * k);
      @(posedge clk);
      snk_rst_n[out] <= 1'b0;
      cycles(1 + k % 2);
      snk_rst_n[out] <= 1'b1;
    end
    wait_quiet(1000);
    cycles(20);
    lossy[out] = 1'b0;
    for (int v = 0; v < NUM_VC; v++)
      expected[6][v].delete();
    expect_allowance(6, "receiver reset");

    // out-of-range packet cut by the partner's sender reset, then a valid packet on its VC
    entry = make_flit(2, 1, next_seq[2][1], 0, 2, xyz(9, 3, 3), 1'b0, 0);
    next_seq[2][1] = (next_seq[2][1] + 1) % 4096;
    source_push(2, 1, entry);
    wait_quiet(100);
    pulse_source_reset(2, 1);
    wait_rx_ready(2, 1'b0, 20);
    wait_rx_ready(2, 1'b1, 200);
    void'(push_packet(2, 1, xyz(3, 4, 3), 1'b0, 0, 1));
    wait_quiet(100);
    expect_register(12'h12c, discards_since_reset[2], 32'hffff, "discard cut by the sender reset");
    if (discards_since_reset[2] != 1)
      fail($sformatf("bench counted %0d discards on port 2, expected 1", discards_since_reset[2]));
    cycles(20);
  endtask

  // A single-flit packet enters in cycle 0 and the partner of its output lowers ready for four
  // cycles from cycle T, before the head reaches the pins. The packet has not started, so it must
  // wait for ready and leave exactly once, no earlier than three cycles after ready rises.
  task automatic ready_fall_case(string name, int p, int out, int fall);
    int seq;
    int t_in;
    int fall_at;
    int rise_at;
    int credit_at;
    int pins [$];
    int taken [$];
    int errors_before;
    string verdict;
    logic [31:0] tag;
    logic found;
    errors_before = errors;
    src_enable[p] = 1'b0;
    seq = push_packet(p, 1, dest_for(out, cfg_node, cfg_ring), out == 7, 20, 1);
    @(posedge clk);
    src_enable[p] <= 1'b1;
    t_in = -1;
    fall_at = -1;
    rise_at = -1;
    credit_at = -1;
    // sampled mid-cycle, where every simulator shows the same values
    for (int n = 0; n < 80; n++) begin
      @(negedge clk);
      if (t_in < 0 && rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1 && rx_vc[p] == 3'd1)
        t_in = int'(cycle);
      if (t_in < 0)
        continue;

      // partner's ready low in T to T+3
      if (int'(cycle) == t_in + fall - 1)
        snk_rst_n[out] <= 1'b0;
      if (int'(cycle) == t_in + fall + 3)
        snk_rst_n[out] <= 1'b1;
      if (fall_at < 0 && tx_ready[out] !== 1'b1)
        fall_at = int'(cycle);
      if (fall_at >= 0 && rise_at < 0 && tx_ready[out] === 1'b1)
        rise_at = int'(cycle);
      if (credit_at < 0 && rx_credit[p][1] === 1'b1)
        credit_at = int'(cycle) - t_in;

      if (tx_valid[out] === 1'b1 && tx_head[out] === 1'b1) begin
        tag = flit_tag(tx_flit[out], found);
        if (found && tag[23:21] == 3'(p) && tag[20:18] == 3'd1 && int'(tag[17:6]) == seq) begin
          pins.push_back(int'(cycle));
          if (take[out])
            taken.push_back(int'(cycle));
        end
      end
    end

    verdict = "";
    if (t_in < 0)
      verdict = " packet not taken at the input";
    else if (fall_at != t_in + fall || rise_at != t_in + fall + 4)
      verdict = $sformatf(" bench: ready low from cycle %0d to %0d, planned %0d to %0d", fall_at - t_in,
                          rise_at - t_in - 1, fall, fall + 3);
    else begin
      foreach (pins[k])
        if (pins[k] >= fall_at + 2 && pins[k] < rise_at)
          verdict = {verdict, $sformatf(" head on the pins in cycle %0d while ready was low", pins[k] - t_in)};
      if (taken.size() == 0)
        verdict = {verdict, $sformatf(" packet lost (credit returned in cycle %0d, head never taken on the output)",
                                      credit_at)};
      else if (taken.size() > 1)
        verdict = {verdict, $sformatf(" packet taken %0d times", taken.size())};
      else if (taken[0] < rise_at + 3)
        verdict = {verdict, $sformatf(" packet left in cycle %0d, before ready rose in %0d plus three",
                                      taken[0] - t_in, rise_at - t_in)};
      if (errors != errors_before && verdict == "")
        verdict = " scoreboard error";
    end
    if (verdict == "")
      $display("case %s T=%0d: PASS left in cycle %0d, ready low in %0d to %0d", name, fall, taken[0] - t_in,
               fall, fall + 3);
    else begin
      $display("case %s T=%0d: FAIL%s", name, fall, verdict);
      fail($sformatf("case %s T=%0d:%s", name, fall, verdict));
    end

    // a lost packet leaves the scoreboard here so that later checks start clean
    if (taken.size() == 0)
      expected[p][1].delete();
    cycles(20);
  endtask

  task automatic ready_fall_cases();
    for (int fall = 3; fall <= 5; fall++)
      ready_fall_case("ready_fall_xp", 2, 0, fall);
    for (int fall = 3; fall <= 5; fall++)
      ready_fall_case("ready_fall_nic0", 1, 6, fall);
  endtask

  // Every output is held and every input VC carries a packet longer than two allowances, so
  // each buffer ends with all of its entries in use and a packet open on every VC. The poisoned
  // tails of the partner's sender reset must then wait for entries freed by the outputs.
  task automatic full_buffer_reset();
    int out;
    int settled;
    int waited;
    logic moving;
    tb_coord_t dest;
    for (int o = 0; o < NUM_PORTS; o++)
      hold[o] = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      out = (p + 1) % NUM_PORTS;
      dest = dest_for(out, cfg_node, cfg_ring);
      for (int v = 0; v < NUM_VC; v++)
        void'(push_packet(p, v, dest, out == 7, 10 * v, 3 * ALLOW));
    end

    // full once no sender has a credit left for a while
    settled = 0;
    waited = 0;
    while (settled < 40) begin
      @(posedge clk);
      moving = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VC; v++)
          if (source_credits(p, v) != 0 || rx_credit[p][v] !== 1'b0)
            moving = 1'b1;
      settled = moving ? 0 : settled + 1;
      if (++waited > 3000) begin
        fail("full buffers: senders still hold credits");
        break;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++)
      expect_register(12'(12'h100 + 16 * p), NUM_VC * ALLOW, 32'hff, "occupancy with every entry in use");

    // every sender resets with a packet open on each VC
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      src_rst_n[p] <= 1'b0;
    cycles(4);
    for (int p = 0; p < NUM_PORTS; p++)
      src_rst_n[p] <= 1'b1;
    cycles(40);
    for (int p = 0; p < NUM_PORTS; p++)
      if (rx_ready[p] !== 1'b0)
        fail($sformatf("full buffers: port %0d ready again before its buffer drained", p));
    for (int o = 0; o < NUM_PORTS; o++)
      hold[o] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      wait_rx_ready(p, 1'b1, 2000);
    drain(2000);
    for (int p = 0; p < NUM_PORTS; p++)
      expect_allowance(p, "full buffers");
  endtask

  // The AXI reset leaves the PLL locked, so a STATUS read held from the second AXI cycle after
  // the reset must return bit 2 set in its first data. Bit 0 is cleared by the reset.
  task automatic status_after_axi_reset();
    logic [31:0] value;
    for (int length = 2; length <= 5; length++) begin
      @(posedge aclk);
      rst_axi_n <= 1'b0;
      repeat (length) @(posedge aclk);
      rst_axi_n <= 1'b1;
      u_axi.read(12'h00c, value);
      if (value[3:0] === 4'b0100)
        $display("case status_axi_reset length=%0d: PASS first read 0x%08h", length, value);
      else begin
        $display("case status_axi_reset length=%0d: FAIL first read 0x%08h, expected 0x00000004", length, value);
        fail($sformatf("case status_axi_reset length=%0d: first STATUS read 0x%08h, expected 0x00000004",
                       length, value));
      end
      repeat (4) @(posedge aclk);
    end
  endtask

  task automatic run_resets();
    int start;
    int release_at;
    int source_offset [NUM_PORTS] = '{-500, -2, -1, 1, 2, 500, -1, 2};
    int sink_offset [NUM_PORTS] = '{500, 2, 1, -1, -2, -500, 1, -2};
    logic [31:0] status;
    int expected_discards;
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    busy_check = 1'b0;
    link_timing = 1'b1;
    link_cases();
    ready_fall_cases();
    link_timing = 1'b0;
    gen_length = 8;
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_mode[p] = GEN_UNIFORM;
      gen_vcs[p] = '1;
      stall_percent[p] = 20;
      src_eager[p] = 1'b1;
    end
    cycles(300);

    // core reset alone in mid-traffic
    core_reset(24);
    note($sformatf("router outputs active %0d cycles after the core reset pin", router_delay));
    cycles(300);

    // AXI reset alone in mid-traffic: traffic goes on, registers return to reset values
    @(posedge aclk);
    rst_axi_n <= 1'b0;
    repeat (8) @(posedge aclk);
    rst_axi_n <= 1'b1;
    reg_node = 32'h000000;
    reg_ring = 32'h010101;
    config_written = 1'b0;
    repeat (4) @(posedge aclk);
    expect_register(12'h00c, 0, 32'h1, "configuration written after the AXI reset");
    expect_register(12'h004, 0, '1, "NODE after the AXI reset");
    expect_register(12'h008, 32'h010101, '1, "RING after the AXI reset");
    status_after_axi_reset();
    cycles(200);

    // a core reset without rewriting samples the reset configuration
    traffic_off();
    drain(3000);
    core_reset(8);
    expected_discards = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(push_packet(p, 0, xyz(3, 4, 3), 1'b0, 0, 3));
      void'(push_packet(p, 1, xyz(0, 0, 0), 1'b1, 0, 2));
    end
    drain(1000);
    for (int p = 0; p < NUM_PORTS; p++)
      expect_register(12'(12'h10c + 16 * p), 1, 32'hffff, "discards with the reset configuration");
    expect_register(12'h00c, 0, 32'h1, "configuration not yet rewritten");
    configure(xyz(3, 3, 3), xyz(8, 8, 8));
    expect_register(12'h00c, 1, 32'h1, "configuration rewritten");
    core_reset(8);

    // partner resets ending before and after the router's
    for (int p = 0; p < NUM_PORTS; p++)
      gen_mode[p] = GEN_UNIFORM;
    cycles(200);
    tolerant = 1'b1;
    flush_armed = 1'b1;
    @(posedge clk);
    rst_core_n <= 1'b0;
    start = cycle;
    cycles(10);
    for (int p = 0; p < NUM_PORTS; p++) begin
      src_rst_n[p] <= 1'b0;
      snk_rst_n[p] <= 1'b0;
    end
    release_at = start + 600 + router_delay;
    while (cycle < release_at + 510) begin
      @(posedge clk);
      if (cycle == start + 600) begin
        rst_core_n <= 1'b1;
        cfg_node = coord(reg_node);
        cfg_ring = coord(reg_ring);
        for (int p = 0; p < NUM_PORTS; p++)
          discards_since_reset[p] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (cycle == release_at + source_offset[p])
          src_rst_n[p] <= 1'b1;
        if (cycle == release_at + sink_offset[p])
          snk_rst_n[p] <= 1'b1;
      end
      if (cycle == release_at + 4)
        tolerant = 1'b0;
    end
    if (flush_armed)
      fail("router outputs never all inactive during the core reset");
    flush_armed = 1'b0;
    wait_router(100);
    cycles(300);

    // partner resets in mid-traffic, the senders of every port in two groups
    for (int group = 0; group < 2; group++) begin
      @(posedge clk);
      for (int p = group; p < NUM_PORTS; p += 2)
        src_rst_n[p] <= 1'b0;
      if (group == 0) begin
        snk_rst_n[3] <= 1'b0;
        lossy[3] = 1'b1;
      end
      cycles(20);
      for (int p = group; p < NUM_PORTS; p += 2)
        src_rst_n[p] <= 1'b1;
      snk_rst_n[3] <= 1'b1;
      cycles(150);
    end

    // every packet not cut by the Y- partner's ready fall arrives
    for (int p = 0; p < NUM_PORTS; p++)
      gen_mode[p] = GEN_OFF;
    wait_quiet(2000);
    for (int p = 0; p < NUM_PORTS; p++)
      gen_mode[p] = GEN_UNIFORM;
    cycles(150);

    // lock loss in mid-packet
    tolerant = 1'b1;
    flush_armed = 1'b1;
    @(posedge ref_clk);
    ref_stop = 1'b1;
    #(ref_period * 5);
    ref_stop = 1'b0;
    @(posedge clk);
    cycles(4);
    wait_router(600);
    if (flush_armed)
      fail("router outputs never all inactive after the lock loss");
    flush_armed = 1'b0;
    tolerant = 1'b0;
    cycles(300);

    // every VC back to its allowance
    traffic_off();
    drain(4000);
    for (int p = 0; p < NUM_PORTS; p++)
      lossy[p] = 1'b0;
    full_buffer_reset();
    allowance_check();
    finish_run();
  endtask

  function automatic void arm_injection(int port, int macro, logic [63:0] pattern);
    rtr_sram_inject_pkg::arm_flip(port, macro, pattern);
  endfunction

  // One counter event is moved a core cycle at a time past a clearing write and a read of the
  // counter accepted in one AXI cycle: a discarded packet, or a flit with a corrected or an
  // uncorrectable error. The read (value before the write, less the count left by the last
  // position) and the counter afterwards give 1/0 while the event comes before the clear and
  // 0/1 once it comes after. Exactly one position gives 0/0, the event in the clear's own core
  // cycle, which the clear wins. The lost position is returned.
  localparam logic [63:0] SINGLE_FLIP = 64'h0000_0000_0000_0100;
  localparam logic [63:0] DOUBLE_FLIP = 64'h0000_0000_0000_0300;

  task automatic clear_sweep(int kind, int port, int first, int count, output int lost);
    logic [11:0] addr;
    logic [31:0] seen [CLEAR_POSITIONS];
    logic [31:0] later [CLEAR_POSITIONS];
    logic [31:0] left;
    logic together;
    int out;
    int state;
    string name;
    string pattern;
    name = (kind == 0) ? "CORR" : (kind == 1) ? "UNCORR" : "DISCARD";
    addr = 12'(12'h104 + 16 * port + 4 * kind);
    out = (port + 1) % NUM_PORTS;
    axi_write(addr, 0);
    cycles(6);
    left = 0;
    if (kind == 1)
      double_port = port;
    for (int n = 0; n < count; n++) begin
      src_enable[port] = 1'b0;
      if (kind == 2)
        void'(push_packet(port, 0, xyz(9, 2, 2), 1'b0, 0, 1));
      else begin
        arm_injection(port, 1, (kind == 0) ? SINGLE_FLIP : DOUBLE_FLIP);
        void'(push_packet(port, 0, dest_for(out, cfg_node, cfg_ring), out == 7, 0, 1));
      end
      @(posedge aclk);
      fork
        begin
          cycles(first + n);
          src_enable[port] <= 1'b1;
        end
        begin
          repeat (4) @(posedge aclk);
          u_axi.write_read(addr, 0, 4'hf, seen[n], together);
        end
      join
      if (!together)
        fail($sformatf("%s[%0d]: write and read not accepted in one cycle", name, port));
      cycles(12);
      axi_read(addr, later[n]);
      seen[n] = seen[n] - left;
      left = later[n];
    end
    double_port = -1;
    state = 0;
    lost = -1;
    pattern = "";
    for (int n = 0; n < count; n++) begin
      pattern = {pattern, $sformatf(" %0d/%0d", seen[n], later[n])};
      if (seen[n] == 1 && later[n] == 0 && state == 0)
        continue;
      if (seen[n] == 0 && later[n] == 0 && state == 0) begin
        state = 1;
        lost = first + n;
      end else if (seen[n] == 0 && later[n] == 1 && state != 0)
        state = 2;
      else begin
        fail($sformatf("%s[%0d] clearing write and event: position %0d gives %0d/%0d", name, port, first + n,
                       seen[n], later[n]));
        state = 3;
      end
    end
    $display("%s[%0d] clearing write against one event, read/after from position %0d:%s", name, port, first, pattern);
    if (lost < 0)
      fail($sformatf("%s[%0d] clearing write and event: no position lost the event", name, port));
    else if (lost == first || state != 2)
      fail($sformatf("%s[%0d] clearing write and event: the positions do not reach from before the clear to after it",
                     name, port));
    axi_write(addr, 0);
  endtask

  task automatic run_ecc();
    int out;
    int lost;
    int centre;
    power_up(xyz(3, 3, 3), xyz(8, 8, 8));
    errors_planned = 1'b1;

    // every position of every macro of every port, single and double errors
    ecc_plan = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      out = (p + 1) % NUM_PORTS;
      for (int k = 0; k < ECC_FLITS / 8; k++)
        void'(push_packet(p, k % NUM_VC, dest_for(out, cfg_node, cfg_ring), out == 7, $urandom_range(300), 8));
    end
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      src_enable[p] <= 1'b1;
    wait_quiet(4000);
    ecc_plan = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (ecc_index[p] != ECC_FLITS)
        fail($sformatf("SEC-DED: port %0d took %0d planned flits, expected %0d", p, ecc_index[p], ECC_FLITS));
    if (ecc_poisoned != NUM_PORTS * (ECC_FLITS - ECC_SINGLE))
      fail($sformatf("SEC-DED: %0d flits with a double error delivered, expected %0d", ecc_poisoned,
                     NUM_PORTS * (ECC_FLITS - ECC_SINGLE)));
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_register(12'(12'h104 + 16 * p), ECC_SINGLE, 32'hffff, "corrected errors");
      expect_register(12'(12'h108 + 16 * p), ECC_FLITS - ECC_SINGLE, 32'hffff, "uncorrectable errors");
      expect_register(12'(12'h10c + 16 * p), 0, 32'hffff, "discarded packets");
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      axi_write(12'(12'h104 + 16 * p), 0);
      axi_write(12'(12'h108 + 16 * p), 32'hffff_ffff, 4'b0001);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_register(12'(12'h104 + 16 * p), 0, 32'hffff, "corrected errors after clearing");
      expect_register(12'(12'h108 + 16 * p), 0, 32'hffff, "uncorrectable errors after clearing");
    end
    $display("%0d planned errors on each port, %0d flits poisoned by double errors", ECC_FLITS, ecc_poisoned);

    // clearing writes against events, in full on one counter and around its lost position on
    // the others
    clear_sweep(0, 0, 0, CLEAR_POSITIONS, lost);
    centre = (lost < 2) ? 2 : lost;
    for (int kind = 0; kind < 2; kind++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (kind != 0 || p != 0)
          clear_sweep(kind, p, centre - 2, 5, lost);
    finish_run();
  endtask

  // Test mode with scan_en low: the core runs from test_clk with the PLL unlocked. The mode
  // changes only while both resets are asserted, after the reset has acted under the PLL clock,
  // and it stays on to the end of the run.
  task automatic test_mode_phase();
    for (int p = 0; p < NUM_PORTS; p++)
      src_eager[p] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      void'(push_packet(p, p, dest_for((p + 3) % NUM_PORTS, cfg_node, cfg_ring), (p + 3) % NUM_PORTS == 7, 5, 3));
    wait_quiet(300);

    busy_check = 1'b0;
    tolerant = 1'b1;
    flush_armed = 1'b1;
    @(posedge clk);
    rst_core_n <= 1'b0;
    rst_axi_n <= 1'b0;
    cycles(40);
    if (flush_armed)
      fail("router outputs never all inactive during the resets");
    ref_stop = 1'b1;
    #(ref_period * 6);
    test_mode = 1'b1;
    #(ref_period * 2);
    @(negedge test_clk);
    test_clock_check = 1'b1;
    cycles(4);
    rst_axi_n <= 1'b1;
    rst_core_n <= 1'b1;
    reg_node = 32'h000000;
    reg_ring = 32'h010101;
    config_written = 1'b0;
    cfg_node = coord(reg_node);
    cfg_ring = coord(reg_ring);
    for (int p = 0; p < NUM_PORTS; p++)
      discards_since_reset[p] = 0;
    wait_router(200);
    flush_armed = 1'b0;
    tolerant = 1'b0;
    busy_check = 1'b1;

    // registers on the test clock, PLL not locked
    expect_register(12'h00c, 32'h0, 32'hf, "STATUS in test mode with the PLL unlocked");
    expect_register(12'h000, 32'h00010808, '1, "ID in test mode");
    axi_write(12'h014, 32'h2a5);
    expect_register(12'h014, 32'h2a5, '1, "STARVE_LO written in test mode");
    axi_write(12'h014, 32'h0);
    expect_register(12'h014, 32'h0, '1, "STARVE_LO restored in test mode");
    same_cycle_access();

    // flits through the router on the test clock, node 0 of rings of one
    for (int p = 0; p < NUM_PORTS; p++)
      void'(push_packet(p, (p + 1) % NUM_VC, xyz(0, 0, 0), p[0], 20 * p, 4));
    wait_quiet(400);
    for (int p = 0; p < NUM_PORTS; p++)
      expect_register(12'(12'h10c + 16 * p), 0, 32'hffff, "DISCARD in test mode");
    expect_register(12'h00c, 32'h0, 32'hf, "STATUS after traffic in test mode");
    if (test_edges_checked < 100)
      fail($sformatf("test mode: only %0d test_clk edges checked", test_edges_checked));
  endtask

  // A head waits behind another on its VC while the Z- partner holds its ready low for longer
  // than the router's 17-bit cycle count wraps with the second head's age added. Both heads must
  // still leave at the saturated age. Three more heads wait on another VC of the same link, the
  // two behind its front on the last two head records. Short packets to the NIC move that VC's
  // record pointer there first.
  localparam int AGE_WAIT = 66500;
  localparam int AGE_HEADS = 5;

  task automatic run_age();
    int vcs [AGE_HEADS] = '{1, 1, 0, 0, 0};
    int records [AGE_HEADS] = '{0, 1, ALLOW - 3, ALLOW - 2, ALLOW - 1};
    int ages [AGE_HEADS] = '{100, 65000, 300, 65000, 65500};
    int seq [AGE_HEADS];
    int t_in [AGE_HEADS];
    int t_out [AGE_HEADS];
    int got [AGE_HEADS];
    int taken;
    int left;
    int want;
    int tag_seq;
    logic [31:0] tag;
    logic found;
    logic pending;
    power_up(xyz(2, 2, 2), xyz(5, 5, 5));

    @(posedge clk);
    snk_rst_n[5] <= 1'b0;
    cycles(4);
    src_enable[0] = 1'b0;
    for (int k = 0; k < 2; k++)
      seq[k] = push_packet(0, vcs[k], xyz(2, 2, 1), 1'b0, ages[k], 1);

    // records 0 to ALLOW-4 of the second VC
    for (int n = 0; n < records[2]; n++)
      void'(push_packet(0, vcs[2], xyz(2, 2, 2), 1'b0, n, 1));
    for (int k = 2; k < AGE_HEADS; k++)
      seq[k] = push_packet(0, vcs[k], xyz(2, 2, 1), 1'b0, ages[k], 1);
    for (int k = 0; k < AGE_HEADS; k++) begin
      t_in[k] = -1;
      t_out[k] = -1;
      got[k] = -1;
    end

    @(posedge clk);
    src_enable[0] <= 1'b1;
    taken = 0;
    while (taken < AGE_HEADS && cycle < reset_release_cycle + 2000) begin
      @(posedge clk);
      if (rx_valid[0] === 1'b1 && rx_ready[0] === 1'b1) begin
        tag = flit_tag(rx_flit[0], found);
        tag_seq = int'(tag[17:6]);
        for (int k = 0; k < AGE_HEADS; k++)
          if (found && int'(tag[20:18]) == vcs[k] && tag_seq == seq[k] && t_in[k] < 0) begin
            t_in[k] = int'(cycle);
            taken++;
          end
      end
    end
    if (taken < AGE_HEADS)
      fail($sformatf("age case: %0d of the %0d heads taken on X+", taken, AGE_HEADS));
    while (int'(cycle) < t_in[0] + AGE_WAIT - 2)
      @(posedge clk);
    snk_rst_n[5] <= 1'b1;

    left = 200;
    pending = 1'b1;
    while (left > 0 && pending) begin
      left--;
      @(posedge clk);
      if (take[5] && tx_head[5] === 1'b1) begin
        tag = flit_tag(tx_flit[5], found);
        tag_seq = int'(tag[17:6]);
        for (int k = 0; k < AGE_HEADS; k++)
          if (found && tag[23:21] == 3'd0 && int'(tag[20:18]) == vcs[k] && tag_seq == seq[k] && t_out[k] < 0) begin
            t_out[k] = int'(cycle);
            got[k] = int'(tx_flit[5][34:19]);
          end
      end
      pending = 1'b0;
      for (int k = 0; k < AGE_HEADS; k++)
        if (t_out[k] < 0)
          pending = 1'b1;
    end

    for (int k = 0; k < AGE_HEADS; k++) begin
      want = age_after(ages[k], t_in[k], t_out[k]);
      if (t_out[k] < 0) begin
        $display("case age_wait head %0d (age %0d, VC %0d record %0d): FAIL not delivered",
                 k, ages[k], vcs[k], records[k]);
        fail($sformatf("age case: head %0d (VC %0d record %0d) not delivered", k, vcs[k], records[k]));
      end else if (got[k] != want) begin
        $display("case age_wait head %0d (age %0d, VC %0d record %0d): FAIL left with age %0d after %0d cycles, expected %0d",
                 k, ages[k], vcs[k], records[k], got[k], t_out[k] - t_in[k], want);
        fail($sformatf("age case: head %0d (VC %0d record %0d) left with age %0d, expected %0d",
                       k, vcs[k], records[k], got[k], want));
      end else
        $display("case age_wait head %0d (age %0d, VC %0d record %0d): PASS age %0d after %0d cycles",
                 k, ages[k], vcs[k], records[k], got[k], t_out[k] - t_in[k]);
    end
    finish_run();
  endtask

  // main
  string test;
  int limit_us;

  initial begin
    int seed;
    errors = 0;
    notes = 0;
    cycle = 0;
    tolerant = 1'b0;
    flush_armed = 1'b0;
    trace_on = 1'b0;
    latency_max = 0;
    ecc_plan = 1'b0;
    double_port = -1;
    ecc_poisoned = 0;
    reg_node = 32'h000000;
    reg_ring = 32'h010101;
    config_written = 1'b0;
    cfg_node = xyz(0, 0, 0);
    cfg_ring = xyz(1, 1, 1);
    gen_length = 8;
    router_delay = 0;
    judge = 1'b0;
    link_timing = 1'b0;
    busy_check = 1'b0;
    credit_probe = 1'b0;
    credit_delay_min = 1 << 30;
    credit_delay_max = -1;
    idle_max = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ready_low[p] = 0;
      active_q1[p] = 1'b0;
      active_q2[p] = 1'b0;
      ready_q1[p] = 1'b0;
      probe_at[p] = -1;
      probe_vc[p] = 0;
      accepted_total[p] = 0;
      credits_total[p] = 0;
      tx_ready_q1[p] = 1'b0;
      tx_ready_run[p] = 0;
      ready_seen[p] = 1'b0;
      cut_window[p] = 0;
      last_fall[p] = -1;
      idle_run[p] = 0;
      for (int k = 0; k < HISTORY; k++) begin
        accepted_history[p][k] = 0;
        credits_history[p][k] = 0;
      end
      for (int v = 0; v < NUM_VC; v++) begin
        out_credit[p][v] = 0;
        out_pulses[p][v] = '0;
        last_open[p][v] = 0;
      end
    end
    either_heads = 0;
    either_high = 0;
    either_checked = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      src_rst_n[p] = 1'b0;
      snk_rst_n[p] = 1'b0;
      src_enable[p] = 1'b1;
      src_eager[p] = 1'b0;
      hold[p] = 1'b0;
      stall_percent[p] = 0;
      lossy[p] = 1'b0;
      gen_mode[p] = GEN_OFF;
      gen_out[p] = 0;
      gen_vcs[p] = '1;
      gen_backlog[p] = 24;
      gen_rotate[p] = 1'b0;
      gen_next_vc[p] = 0;
      gen_later[p] = 1'b0;
      accepted[p] = 0;
      ecc_index[p] = 0;
      ecc_pending[p] = 1'b0;
      delivered[p] = 0;
      discards[p] = 0;
      discards_since_reset[p] = 0;
      active_before[p] = 1'b0;
      release_credit[p] = '0;
      for (int v = 0; v < NUM_VC; v++) begin
        next_seq[p][v] = 0;
        in_open[p][v] = 1'b0;
        in_discard[p][v] = 1'b0;
        out_open[p][v] = 1'b0;
      end
    end
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    pll_cfg_word = run_cfg_word(test);
    pll_cfg = pll_cfg_word;
    $display("run %s, seed %0d, reference clock %0.3f ns", test, seed, ref_period);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "order": run_order();
      "stream": run_stream();
      "throttle": run_throttle();
      "passover": run_passover();
      "resets": run_resets();
      "ecc": run_ecc();
      "discard": run_discard();
      "routing": run_routing();
      "review": run_review();
      "age": run_age();
      default: begin
        fail($sformatf("unknown run %s", test));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // watchdog
  // the age run waits longer than the others
  initial begin
    string run_name;
    run_name = "";
    void'($value$plusargs("test=%s", run_name));
    limit_us = (run_name == "age") ? 120 : 60;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: run not finished after %0d us of simulated time", limit_us));
    report_outstanding();
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
