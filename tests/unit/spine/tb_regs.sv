`timescale 1ns/1ps

module tb_regs;
  import rtr_pkg::*;

  logic ref_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic clk_core;
  logic clk_axi;
  logic axi_phase;
  logic pll_clk;
  logic pll_lock;
  logic pll_locked;
  logic [3:0] rst_row_n;
  logic rst_spine_n;
  logic rst_axi_sync_n;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [NUM_PORTS*OCC_W-1:0] occ_avg;
  logic [NUM_PORTS-1:0] ev_corr = '0;
  logic [NUM_PORTS-1:0] ev_uncorr = '0;
  logic [NUM_PORTS-1:0] ev_discard = '0;
  logic [4*3*COORD_W-1:0] cfg_node;
  logic [4*3*COORD_W-1:0] cfg_ring;
  logic [3:0] port_rst_q = '0;
  logic [3:0] row_checked = '0;
  logic [4*3*COORD_W-1:0] first_node;
  logic [4*3*COORD_W-1:0] first_ring;
  logic [9:0] starve_hi;
  logic [9:0] starve_lo;
  logic [15:0] starve_cycles;
  logic [3:0] starve_share;

  int errors = 0;

  always #3.2 ref_clk = ~ref_clk;

  netpll u_pll (
    .REFCLK (ref_clk),
    .CLKOUT (pll_clk),
    .LOCK   (pll_lock),
    .CFG    (8'h00)
  );

  rtr_clkrst u_clkrst (
    .pll_clk        (pll_clk),
    .pll_lock       (pll_lock),
    .test_clk       (1'b0),
    .test_mode      (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .axi_phase      (axi_phase),
    .rst_row_n      (rst_row_n),
    .rst_spine_n    (rst_spine_n),
    .rst_axi_sync_n (rst_axi_sync_n),
    .pll_locked     (pll_locked)
  );

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      occ_avg[p*OCC_W +: OCC_W] = OCC_W'(16 * p + 3);
    end
  end

  rtr_regs u_regs (
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_sync_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_spine_n),
    .axi_phase     (axi_phase),
    .axi_awprot    (3'd0),
    .axi_arprot    (3'd0),
    .starve_sum    (10'h155),
    .throttle_on   (1'b0),
    .*
  );

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic aw_go;
    logic w_go;
    @(negedge clk_axi);
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    while (axi_awvalid || axi_wvalid) begin
      aw_go = axi_awvalid && axi_awready;
      w_go = axi_wvalid && axi_wready;
      @(negedge clk_axi);
      if (aw_go) axi_awvalid = 1'b0;
      if (w_go) axi_wvalid = 1'b0;
    end
    // the response follows in the cycle after the later handshake
    if (!axi_bvalid) begin
      $error("write %h: bvalid not high in the cycle after the handshake", addr);
      errors++;
    end
    axi_bready = 1'b1;
    while (!axi_bvalid) @(negedge clk_axi);
    @(negedge clk_axi);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    logic ar_go;
    @(negedge clk_axi);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    while (axi_arvalid) begin
      ar_go = axi_arready;
      @(negedge clk_axi);
      if (ar_go) axi_arvalid = 1'b0;
    end
    if (!axi_rvalid) begin
      $error("read %h: rvalid not high in the cycle after the handshake", addr);
      errors++;
    end
    axi_rready = 1'b1;
    while (!axi_rvalid) @(negedge clk_axi);
    data = axi_rdata;
    @(negedge clk_axi);
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value) begin
      $error("%s: read %h from %h, expected %h", name, data, addr, value);
      errors++;
    end
  endtask

  // each partition registers its row reset once more, and must find the sampled
  // configuration at its inputs in its first cycle out of reset
  always @(posedge clk_core) begin
    port_rst_q <= rst_row_n;
  end

  always @(negedge clk_core) begin
    for (int r = 0; r < 4; r++) begin
      if (port_rst_q[r] && !row_checked[r]) begin
        row_checked[r] = 1'b1;
        first_node[r*3*COORD_W +: 3*COORD_W] = cfg_node[r*3*COORD_W +: 3*COORD_W];
        first_ring[r*3*COORD_W +: 3*COORD_W] = cfg_ring[r*3*COORD_W +: 3*COORD_W];
      end
      if (!port_rst_q[r]) begin
        row_checked[r] = 1'b0;
      end
    end
  end

  function automatic logic rows_hold(logic [3*COORD_W-1:0] node, logic [3*COORD_W-1:0] ring);
    for (int r = 0; r < 4; r++) begin
      if (cfg_node[r*3*COORD_W +: 3*COORD_W] != node || cfg_ring[r*3*COORD_W +: 3*COORD_W] != ring) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic pulse_corr(int p, int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk_core);
      ev_corr[p] = 1'b1;
      @(negedge clk_core);
      ev_corr[p] = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] old_node;

    // lock, then ready stays low in the axi reset
    wait (pll_lock);
    repeat (20) @(negedge clk_axi);
    if (axi_awready || axi_wready || axi_arready) begin
      $error("ready high during the axi reset");
      errors++;
    end
    rst_axi_n = 1'b1;
    repeat (6) @(negedge clk_axi);

    expect_read(12'h000, {16'h0001, 8'(NUM_PORTS), 8'(NUM_VC)}, "id");
    expect_read(12'h00C, 32'h0000_0006, "status in core reset");
    expect_read(12'h008, 32'h0001_0101, "ring reset");
    expect_read(12'h010, 32'h0000_03ff, "starve high reset");

    // configuration follows the registers while the core is in reset
    axi_write(12'h004, 32'h0003_0201, 4'hf);
    expect_read(12'h004, 32'h0003_0201, "node");
    expect_read(12'h00C, 32'h0000_0007, "status written");
    axi_write(12'h008, 32'h003f_3f3f, 4'b0010);
    expect_read(12'h008, 32'h0001_3f01, "ring with strobe");
    repeat (4) @(negedge clk_core);
    if (!rows_hold({6'd3, 6'd2, 6'd1}, {6'd1, 6'd63, 6'd1})) begin
      $error("configuration not sampled during the core reset");
      errors++;
    end

    // core reset ends after the stretch, configuration then frozen
    rst_core_n = 1'b1;
    repeat (30) @(negedge clk_core);
    expect_read(12'h00C, 32'h0000_0005, "status out of reset");
    if (row_checked != 4'hf || first_node != {4{6'd3, 6'd2, 6'd1}} || first_ring != {4{6'd1, 6'd63, 6'd1}}) begin
      $error("partition rows leave reset without the sampled configuration");
      errors++;
    end
    axi_write(12'h004, 32'h0005_0505, 4'hf);
    repeat (4) @(negedge clk_core);
    if (!rows_hold({6'd3, 6'd2, 6'd1}, {6'd1, 6'd63, 6'd1})) begin
      $error("configuration changed after the core reset");
      errors++;
    end

    // read and write of one register accepted together
    axi_read(12'h004, old_node);
    fork
      axi_write(12'h004, 32'h0007_0707, 4'hf);
      expect_read(12'h004, old_node, "read beside write");
    join
    expect_read(12'h004, 32'h0007_0707, "write beside read");

    // counters, clear by write, unmapped address
    pulse_corr(3, 5);
    expect_read(12'h134, 32'd5, "corrected count");
    expect_read(12'h130, 32'd51, "occupancy");
    axi_write(12'h134, 32'h0, 4'h0);
    expect_read(12'h134, 32'd0, "corrected count cleared");
    axi_write(12'h200, 32'hffff_ffff, 4'hf);
    expect_read(12'h200, 32'd0, "unmapped");
    expect_read(12'h020, 32'h0000_0155, "starve sum");

    // The rows must hold their final value in a partition's first cycle out of reset, even
    // with the node register rewritten in every few cycles around the end of the core reset.
    // The release moves by one core cycle a round, so that one round meets a write there.
    for (int offset = 0; offset < 12; offset++) begin
      rst_core_n = 1'b0;
      repeat (8) @(negedge clk_core);
      fork
        begin
          for (int k = 0; k < 12; k++) begin
            axi_write(12'h004, {8'd0, 2'd0, 6'(k), 2'd0, 6'(k), 2'd0, 6'(offset)}, 4'hf);
          end
        end
        begin
          repeat (offset + 12) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join
      repeat (4) @(negedge clk_core);
      if (row_checked != 4'hf) begin
        $error("round %0d: partition rows not out of reset", offset);
        errors++;
      end else if (cfg_node != first_node || cfg_ring != first_ring || !rows_hold(cfg_node[0 +: 3*COORD_W], cfg_ring[0 +: 3*COORD_W])) begin
        $error("round %0d: configuration changed after a partition left reset", offset);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #80000;
    $error("timeout");
    $display("FAIL tb_regs: timeout");
    $finish;
  end

endmodule
