`timescale 1ns/1ps

module rtr_xprop_tb;

  import rtr_pkg::*;

  localparam int RUN_CYCLES = 300;
  localparam int SEND_CYCLE = 40;
  localparam int REPORT_LIMIT = 10;

  // reference clock; the PLL starts its output only at lock
  logic ref_clk;

  initial begin
    ref_clk = 1'b0;
    forever #3.2 ref_clk = ~ref_clk;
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
  logic released;
  logic clk_net_out;
  logic clk_axi_out;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .ref_clk     (ref_clk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .pll_cfg     (8'd0),
    .clk_net_out (clk_net_out),
    .clk_axi_out (clk_axi_out),
    .test_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // resets, from a driver of their own so that a case can replace it
  rtr_xprop_reset u_reset (
    .clk        (clk_net_out),
    .locked     (dut.u_pll.LOCK),
    .rst_core_n (rst_core_n),
    .rst_axi_n  (rst_axi_n),
    .released   (released)
  );

  // link partners: senders out of reset, receivers ready once the router's sender is active
  int cycle;
  int delivered;

  initial begin
    cycle = 0;
    delivered = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_valid[p] = 1'b0;
      rx_vc[p] = '0;
      rx_head[p] = 1'b0;
      rx_tail[p] = 1'b0;
      rx_poison[p] = 1'b0;
      rx_flit[p] = '0;
      rx_active[p] = 1'b1;
      tx_credit[p] = '0;
      tx_ready[p] = 1'b0;
    end
  end

  always @(posedge clk_net_out) begin
    int sent;
    sent = 0;
    if (released) begin
      cycle <= cycle + 1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_ready[p] <= released && tx_active[p] === 1'b1;
      if (tx_valid[p] === 1'b1) begin
        sent++;
      end
    end
    delivered <= delivered + sent;
  end

  // one single-flit packet from every port to this node's NIC0 or NIC1, sent when the
  // receiver is ready
  always @(negedge clk_net_out) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_valid[p] <= 1'b0;
      rx_head[p] <= 1'b0;
      rx_tail[p] <= 1'b0;
      if (cycle == SEND_CYCLE + p && rx_ready[p] === 1'b1) begin
        rx_valid[p] <= 1'b1;
        rx_head[p] <= 1'b1;
        rx_tail[p] <= 1'b1;
        rx_vc[p] <= 3'd0;
        rx_flit[p] <= {{(FLIT_W - 35){1'b1}}, 16'd0, 1'(p % 2), 18'd0};
      end
    end
  end

  // AXI master: one write and two reads
  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b1;
    wait (released === 1'b1);
    repeat (8) @(posedge clk_axi_out);
    axi_write(12'h01C, 32'd4);
    axi_read(12'h000);
    axi_read(12'h00C);
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_axi_out);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge clk_axi_out);
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
      @(negedge clk_axi_out);
    end
    while (axi_bvalid !== 1'b1) @(posedge clk_axi_out);
  endtask

  task automatic axi_read(logic [11:0] address);
    @(negedge clk_axi_out);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (axi_arvalid) begin
      @(posedge clk_axi_out);
      if (axi_arready === 1'b1) axi_arvalid <= 1'b0;
      @(negedge clk_axi_out);
    end
    while (axi_rvalid !== 1'b1) @(posedge clk_axi_out);
  endtask

  // unknown control outputs
  int samples;
  int unknown;

  function automatic void judge(logic unknown_now, string name);
    samples++;
    if (unknown_now) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("XPROP unknown %s at %t", name, $realtime);
      end
    end
  endfunction

  initial begin
    $timeformat(-9, 2, " ns", 0);
    samples = 0;
    unknown = 0;
  end

  always @(negedge clk_net_out) begin
    if (released) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        judge($isunknown(rx_credit[p]), $sformatf("rx_credit of port %0d", p));
        judge($isunknown(rx_ready[p]), $sformatf("rx_ready of port %0d", p));
        judge($isunknown(tx_valid[p]), $sformatf("tx_valid of port %0d", p));
        judge($isunknown(tx_active[p]), $sformatf("tx_active of port %0d", p));
        if (tx_valid[p] === 1'b1) begin
          judge($isunknown({tx_vc[p], tx_head[p], tx_tail[p], tx_poison[p]}), $sformatf("tx sideband of port %0d", p));
        end
      end
    end
  end

  always @(negedge clk_axi_out) begin
    if (released) begin
      judge($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}), "AXI valid or ready");
      if (axi_bvalid === 1'b1) judge($isunknown(axi_bresp), "axi_bresp");
      if (axi_rvalid === 1'b1) judge($isunknown(axi_rresp), "axi_rresp");
    end
  end

  // forwarded clocks, sampled every 50 ps from four core cycles after lock
  initial begin
    wait (dut.u_pll.LOCK === 1'b1);
    #3.2;
    forever begin
      #0.05;
      judge($isunknown({clk_net_out, clk_axi_out}), "forwarded clock");
    end
  end

  initial begin
    wait (released === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk_net_out);
    if (samples == 0) begin
      $display("XPROP FAIL: nothing was sampled");
    end else if (unknown != 0) begin
      $display("XPROP FAIL: %0d of %0d samples unknown, %0d flits delivered", unknown, samples, delivered);
    end else begin
      $display("XPROP PASS: %0d samples known, %0d flits delivered", samples, delivered);
    end
    $finish;
  end

endmodule
