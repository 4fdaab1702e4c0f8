module rtr_clkrst (
  input  logic       pll_clk,
  input  logic       pll_lock,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_axi_n,
  output logic       clk_core,
  output logic       clk_axi,
  output logic       axi_phase,
  output logic [3:0] rst_row_n,
  output logic       rst_spine_n,
  output logic       rst_axi_sync_n,
  output logic       pll_locked
);

  localparam int STRETCH_W = 5;

  logic core_arst_n;
  logic core_sync_n;
  logic core_rst_n;
  logic axi_sync_n;
  logic [STRETCH_W-1:0] stretch;
  logic axi_div;
  logic axi_toggle;
  logic axi_toggle_core;

  // clock selection
  rtr_clkmux u_clkmux (
    .clk_func    (pll_clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (clk_core)
  );

  // divide by two
  // The divider has no reset, so the AXI clock keeps running through every
  // reset. Either start value is a valid phase, and the if form leaves an unknown
  // start in simulation after one edge. It feeds the clock gate's enable and nothing
  // else, since it is clocked at the root of the tree.
  always_ff @(posedge clk_core) begin
    if (axi_div) begin
      axi_div <= 1'b0;
    end else begin
      axi_div <= 1'b1;
    end
  end

  rtr_clkgate u_clkgate (
    .clk         (clk_core),
    .enable      (axi_div),
    .test_enable (test_mode),
    .clk_gated   (clk_axi)
  );

  // phase for the core's readers
  // A toggle on the AXI clock and its copy on the core clock differ in the first core
  // cycle of each AXI cycle, where the divider is low. The phase alternates every core
  // cycle, so a core register takes their difference a cycle ahead and holds the divider's
  // value; the readers then see a register of their own clock. All sit on the leaf trees,
  // so no reader times against the divider.
  always_ff @(posedge clk_axi) begin
    if (axi_toggle) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    axi_toggle_core <= axi_toggle;
    axi_phase <= axi_toggle ^ axi_toggle_core;
  end

  // core reset, cleared at once when the pll loses lock
  assign core_arst_n = rst_core_n & pll_lock;

  rtr_sync_rst u_sync_rst_core (
    .clk    (clk_core),
    .arst_n (core_arst_n),
    .rst_n  (core_sync_n)
  );

  assign core_rst_n = core_sync_n | test_mode;

  // stretch by 16 cycles
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stretch <= '0;
    end else if (!stretch[STRETCH_W-1]) begin
      stretch <= stretch + 1'b1;
    end
  end

  // one register per partition row and one for the spine
  always_ff @(posedge clk_core) begin
    rst_row_n <= {4{stretch[STRETCH_W-1]}};
    rst_spine_n <= stretch[STRETCH_W-1];
  end

  // axi reset
  rtr_sync_rst u_sync_rst_axi (
    .clk    (clk_axi),
    .arst_n (rst_axi_n),
    .rst_n  (axi_sync_n)
  );

  assign rst_axi_sync_n = axi_sync_n | test_mode;

  // lock status
  // The synchronizer has no reset, so the first read after an AXI reset already shows the
  // lock. The AXI clock stops with the PLL, so a reset would give the only low value read.
  rtr_sync u_sync_lock (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (pll_lock),
    .q     (pll_locked)
  );

endmodule
