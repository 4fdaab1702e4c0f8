`timescale 1ns/1ps

module rtr_tb_axi
  import rtr_tb_pkg::*;
(
  input  logic        aclk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 2000;

  int order;
  logic check_timing;
  int unsigned read_cycle;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
    order = 0;
    check_timing = 1'b0;
    read_cycle = 0;
  end

  // address and data in turn first, second or together
  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       input logic [3:0] strobe = 4'hf);
    logic aw_done;
    logic w_done;
    int wait_cycles;
    aw_done = 1'b0;
    w_done = 1'b0;
    order = (order + 1) % 3;
    @(posedge aclk);
    if (order != 2) begin
      awvalid <= 1'b1;
      awaddr <= addr;
    end
    if (order != 1) begin
      wvalid <= 1'b1;
      wdata <= data;
      wstrb <= strobe;
    end
    wait_cycles = 0;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      if (awvalid && awready) begin
        aw_done = 1'b1;
        awvalid <= 1'b0;
      end
      if (wvalid && wready) begin
        w_done = 1'b1;
        wvalid <= 1'b0;
      end
      if (!awvalid && !aw_done) begin
        awvalid <= 1'b1;
        awaddr <= addr;
      end
      if (!wvalid && !w_done) begin
        wvalid <= 1'b1;
        wdata <= data;
        wstrb <= strobe;
      end
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI write 0x%03h not accepted", addr));
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        return;
      end
    end
    bready <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge aclk);
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI write 0x%03h without response", addr));
        break;
      end
    end while (!bvalid);
    if (bvalid && bresp != 2'b00)
      fail($sformatf("AXI write 0x%03h response %0d", addr, bresp));
    if (check_timing && wait_cycles != 1)
      fail($sformatf("AXI write 0x%03h: bvalid first high %0d cycles after the cycle of the later handshake, expected 1",
                     addr, wait_cycles));
    bready <= 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    int wait_cycles;
    @(posedge aclk);
    arvalid <= 1'b1;
    araddr <= addr;
    wait_cycles = 0;
    do begin
      @(posedge aclk);
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI read 0x%03h not accepted", addr));
        break;
      end
    end while (!arready);
    read_cycle = cycle;
    arvalid <= 1'b0;
    rready <= 1'b1;
    wait_cycles = 0;
    while (!rvalid) begin
      @(posedge aclk);
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI read 0x%03h without data", addr));
        break;
      end
    end
    data = rdata;
    if (rvalid && rresp != 2'b00)
      fail($sformatf("AXI read 0x%03h response %0d", addr, rresp));
    if (check_timing && wait_cycles != 1)
      fail($sformatf("AXI read 0x%03h: rvalid first high %0d cycles after the handshake cycle, expected 1",
                     addr, wait_cycles));
    @(posedge aclk);
    rready <= 1'b0;
  endtask

  // address, data and read address offered together; together tells whether
  // all three were accepted in one cycle
  task automatic write_read(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output logic together);
    int aw_at;
    int w_at;
    int ar_at;
    logic b_done;
    logic r_done;
    int wait_cycles;
    aw_at = -1;
    w_at = -1;
    ar_at = -1;
    read_data = '0;
    @(posedge aclk);
    awvalid <= 1'b1;
    awaddr <= addr;
    wvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    arvalid <= 1'b1;
    araddr <= addr;
    wait_cycles = 0;
    while (aw_at < 0 || w_at < 0 || ar_at < 0) begin
      @(posedge aclk);
      wait_cycles++;
      if (awvalid && awready) begin
        aw_at = wait_cycles;
        awvalid <= 1'b0;
      end
      if (wvalid && wready) begin
        w_at = wait_cycles;
        wvalid <= 1'b0;
      end
      if (arvalid && arready) begin
        ar_at = wait_cycles;
        arvalid <= 1'b0;
      end
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI write and read 0x%03h not accepted", addr));
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        arvalid <= 1'b0;
        together = 1'b0;
        return;
      end
    end
    together = (aw_at == w_at) && (w_at == ar_at);
    read_cycle = cycle;
    bready <= 1'b1;
    rready <= 1'b1;
    b_done = 1'b0;
    r_done = 1'b0;
    wait_cycles = 0;
    while (!(b_done && r_done)) begin
      @(posedge aclk);
      if (bvalid && bready) begin
        b_done = 1'b1;
        bready <= 1'b0;
      end
      if (rvalid && rready) begin
        r_done = 1'b1;
        read_data = rdata;
        rready <= 1'b0;
      end
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI write and read 0x%03h without response", addr));
        bready <= 1'b0;
        rready <= 1'b0;
        return;
      end
    end
  endtask

endmodule
