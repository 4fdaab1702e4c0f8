module rtr_sram_2p
  import rtr_pkg::*;
(
  input  logic               clk,
  input  logic               wen,
  input  logic [PTR_W-1:0] waddr,
  input  logic [CODE_W-1:0]  wdata,
  input  logic               ren,
  input  logic [PTR_W-1:0] raddr,
  output logic [CODE_W-1:0]  rdata
);

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({CODE_W{1'b1}}),
    .wen_in    (wen),
    .rclk      (clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata)
  );

endmodule
