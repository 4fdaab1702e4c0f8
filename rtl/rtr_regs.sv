module rtr_regs
  import rtr_pkg::*;
(
  input  logic                         clk_axi,
  input  logic                         rst_axi_n,
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         axi_phase,

  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [11:0]                  axi_awaddr,
  input  logic [2:0]                   axi_awprot,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  input  logic [11:0]                  axi_araddr,
  input  logic [2:0]                   axi_arprot,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,

  input  logic [NUM_PORTS*OCC_W-1:0]   occ_avg,
  input  logic [NUM_PORTS-1:0]         ev_corr,
  input  logic [NUM_PORTS-1:0]         ev_uncorr,
  input  logic [NUM_PORTS-1:0]         ev_discard,
  input  logic [9:0]                   starve_sum,
  input  logic                         throttle_on,
  input  logic                         pll_locked,

  output logic [4*3*COORD_W-1:0]       cfg_node,
  output logic [4*3*COORD_W-1:0]       cfg_ring,
  output logic [9:0]                   starve_hi,
  output logic [9:0]                   starve_lo,
  output logic [15:0]                  starve_cycles,
  output logic [3:0]                   starve_share
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_NODE = 10'h001;
  localparam logic [9:0] WORD_RING = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_STARVE_HI = 10'h004;
  localparam logic [9:0] WORD_STARVE_LO = 10'h005;
  localparam logic [9:0] WORD_STARVE_CYCLES = 10'h006;
  localparam logic [9:0] WORD_STARVE_SHARE = 10'h007;
  localparam logic [9:0] WORD_STARVE_SUM = 10'h008;
  localparam int COUNT_W = 16;

  // write channel
  logic        aw_full;
  logic        w_full;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic [3:0]  held_strb;
  logic        aw_take;
  logic        w_take;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_do;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  // read channel
  logic        ar_take;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        rvalid_next;

  // registers
  logic [3*COORD_W-1:0] node_q;
  logic [3*COORD_W-1:0] ring_q;
  logic                 cfg_written;

  // core side
  logic rst_core_q;
  logic [3*COORD_W-1:0] node_core;
  logic [3*COORD_W-1:0] ring_core;
  logic [NUM_PORTS-1:0] clear_corr;
  logic [NUM_PORTS-1:0] clear_uncorr;
  logic [NUM_PORTS-1:0] clear_discard;
  logic [NUM_PORTS-1:0] clear_corr_q;
  logic [NUM_PORTS-1:0] clear_uncorr_q;
  logic [NUM_PORTS-1:0] clear_discard_q;
  logic [NUM_PORTS*COUNT_W-1:0] count_corr;
  logic [NUM_PORTS*COUNT_W-1:0] count_uncorr;
  logic [NUM_PORTS*COUNT_W-1:0] count_discard;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // write handshake, one transaction at a time
  // The write takes effect at the end of the cycle in which the later of address and data is
  // accepted, from the half already held and the half on the bus.
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign write_do = (aw_full | aw_take) & (w_full | w_take);
  assign write_word = aw_full ? held_word : axi_awaddr[11:2];
  assign write_data = w_full ? held_data : axi_wdata;
  assign write_strb = w_full ? held_strb : axi_wstrb;
  assign aw_full_next = (aw_full | aw_take) & ~write_do;
  assign w_full_next = (w_full | w_take) & ~write_do;
  assign bvalid_next = write_do | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      held_word <= '0;
      held_data <= '0;
      held_strb <= '0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axi_awready <= ~aw_full_next & ~bvalid_next;
      axi_wready <= ~w_full_next & ~bvalid_next;
      axi_bvalid <= bvalid_next;
      if (aw_take) begin
        held_word <= axi_awaddr[11:2];
      end
      if (w_take) begin
        held_data <= axi_wdata;
        held_strb <= axi_wstrb;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      node_q <= '0;
      ring_q <= {6'd1, 6'd1, 6'd1};
      cfg_written <= 1'b0;
      starve_hi <= 10'h3ff;
      starve_lo <= 10'h000;
      starve_cycles <= 16'hffff;
      starve_share <= 4'h0;
    end else if (write_do) begin
      for (int d = 0; d < 3; d++) begin
        if (write_word == WORD_NODE && write_strb[d]) begin
          node_q[d*COORD_W +: COORD_W] <= write_data[d*8 +: COORD_W];
        end
        if (write_word == WORD_RING && write_strb[d]) begin
          ring_q[d*COORD_W +: COORD_W] <= write_data[d*8 +: COORD_W];
        end
      end
      if (write_word == WORD_NODE || write_word == WORD_RING) begin
        cfg_written <= 1'b1;
      end
      if (write_word == WORD_STARVE_HI && write_strb[0]) begin
        starve_hi[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_STARVE_HI && write_strb[1]) begin
        starve_hi[9:8] <= write_data[9:8];
      end
      if (write_word == WORD_STARVE_LO && write_strb[0]) begin
        starve_lo[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_STARVE_LO && write_strb[1]) begin
        starve_lo[9:8] <= write_data[9:8];
      end
      if (write_word == WORD_STARVE_CYCLES && write_strb[0]) begin
        starve_cycles[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_STARVE_CYCLES && write_strb[1]) begin
        starve_cycles[15:8] <= write_data[15:8];
      end
      if (write_word == WORD_STARVE_SHARE && write_strb[0]) begin
        starve_share <= write_data[3:0];
      end
    end
  end

  // read handshake, with the value of the cycle in which the address is accepted
  assign ar_take = axi_arvalid & axi_arready;
  assign read_word = axi_araddr[11:2];
  assign rvalid_next = ar_take | (axi_rvalid & ~axi_rready);

  always_comb begin
    read_data = '0;
    case (read_word)
      WORD_ID: begin
        read_data = {16'h0001, 8'(NUM_PORTS), 8'(NUM_VC)};
      end
      WORD_NODE: begin
        read_data = {10'd0, node_q[17:12], 2'd0, node_q[11:6], 2'd0, node_q[5:0]};
      end
      WORD_RING: begin
        read_data = {10'd0, ring_q[17:12], 2'd0, ring_q[11:6], 2'd0, ring_q[5:0]};
      end
      WORD_STATUS: begin
        read_data = {28'd0, throttle_on, pll_locked, ~rst_core_q, cfg_written};
      end
      WORD_STARVE_HI: begin
        read_data = {22'd0, starve_hi};
      end
      WORD_STARVE_LO: begin
        read_data = {22'd0, starve_lo};
      end
      WORD_STARVE_CYCLES: begin
        read_data = {16'd0, starve_cycles};
      end
      WORD_STARVE_SHARE: begin
        read_data = {28'd0, starve_share};
      end
      WORD_STARVE_SUM: begin
        read_data = {22'd0, starve_sum};
      end
      default: begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (read_word == 10'h040 + 10'(4*p)) begin
            read_data = {24'd0, occ_avg[p*OCC_W +: OCC_W]};
          end
          if (read_word == 10'h041 + 10'(4*p)) begin
            read_data = {16'd0, count_corr[p*COUNT_W +: COUNT_W]};
          end
          if (read_word == 10'h042 + 10'(4*p)) begin
            read_data = {16'd0, count_uncorr[p*COUNT_W +: COUNT_W]};
          end
          if (read_word == 10'h043 + 10'(4*p)) begin
            read_data = {16'd0, count_discard[p*COUNT_W +: COUNT_W]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
    end else begin
      axi_arready <= ~rvalid_next;
      axi_rvalid <= rvalid_next;
      if (ar_take) begin
        axi_rdata <= read_data;
      end
    end
  end

  // event counters on the core clock
  // A clearing write is registered at the axi edge at which it takes effect, so that no axi
  // input reaches a core register, and applied one core cycle later. The counter then starts
  // from that cycle's event, which gives the result of a clear at the axi edge itself: the
  // events up to that edge are removed and the next ones counted.
  always_ff @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      clear_corr[p] = write_do & (write_word == 10'h041 + 10'(4*p));
      clear_uncorr[p] = write_do & (write_word == 10'h042 + 10'(4*p));
      clear_discard[p] = write_do & (write_word == 10'h043 + 10'(4*p));
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      clear_corr_q <= '0;
      clear_uncorr_q <= '0;
      clear_discard_q <= '0;
    end else begin
      clear_corr_q <= clear_corr;
      clear_uncorr_q <= clear_uncorr;
      clear_discard_q <= clear_discard;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_q) begin
      count_corr <= '0;
      count_uncorr <= '0;
      count_discard <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (clear_corr_q[p] && !axi_phase) begin
          count_corr[p*COUNT_W +: COUNT_W] <= COUNT_W'(ev_corr[p]);
        end else if (ev_corr[p] && count_corr[p*COUNT_W +: COUNT_W] != '1) begin
          count_corr[p*COUNT_W +: COUNT_W] <= count_corr[p*COUNT_W +: COUNT_W] + 1'b1;
        end
        if (clear_uncorr_q[p] && !axi_phase) begin
          count_uncorr[p*COUNT_W +: COUNT_W] <= COUNT_W'(ev_uncorr[p]);
        end else if (ev_uncorr[p] && count_uncorr[p*COUNT_W +: COUNT_W] != '1) begin
          count_uncorr[p*COUNT_W +: COUNT_W] <= count_uncorr[p*COUNT_W +: COUNT_W] + 1'b1;
        end
        if (clear_discard_q[p] && !axi_phase) begin
          count_discard[p*COUNT_W +: COUNT_W] <= COUNT_W'(ev_discard[p]);
        end else if (ev_discard[p] && count_discard[p*COUNT_W +: COUNT_W] != '1) begin
          count_discard[p*COUNT_W +: COUNT_W] <= count_discard[p*COUNT_W +: COUNT_W] + 1'b1;
        end
      end
    end
  end

  // static configuration, sampled while the core is in reset
  // Sampling ends one cycle ahead of the partitions' reset, so that the row copies below hold
  // the final value in the first cycle that a partition is out of reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      node_core <= node_q;
      ring_core <= ring_q;
    end
  end

  // one copy per partition row, placed at the row
  always_ff @(posedge clk_core) begin
    cfg_node <= {4{node_core}};
    cfg_ring <= {4{ring_core}};
  end

endmodule
