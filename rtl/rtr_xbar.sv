module rtr_xbar
  import rtr_pkg::*;
(
  input  logic [NUM_PORTS*NUM_PORTS-1:0] xsel,
  input  logic [NUM_PORTS-1:0]           xo_valid,
  input  logic [NUM_PORTS-1:0]           xo_head,
  input  logic [NUM_PORTS-1:0]           xo_tail,
  input  logic [NUM_PORTS-1:0]           xo_poison,
  input  logic [NUM_PORTS*3-1:0]         xo_ovc,
  input  logic [NUM_PORTS*FLIT_W-1:0]    xo_flit,
  output logic [NUM_PORTS-1:0]           xi_valid,
  output logic [NUM_PORTS-1:0]           xi_head,
  output logic [NUM_PORTS-1:0]           xi_tail,
  output logic [NUM_PORTS-1:0]           xi_poison,
  output logic [NUM_PORTS*3-1:0]         xi_ovc,
  output logic [NUM_PORTS*FLIT_W-1:0]    xi_flit
);

  // and-or selection by the one-hot select of each output
  always_comb begin
    xi_valid = '0;
    xi_head = '0;
    xi_tail = '0;
    xi_poison = '0;
    xi_ovc = '0;
    xi_flit = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic on;
        on = xsel[o*NUM_PORTS+p];
        xi_valid[o] = xi_valid[o] | (on & xo_valid[p]);
        xi_head[o] = xi_head[o] | (on & xo_head[p]);
        xi_tail[o] = xi_tail[o] | (on & xo_tail[p]);
        xi_poison[o] = xi_poison[o] | (on & xo_poison[p]);
        xi_ovc[o*3 +: 3] = xi_ovc[o*3 +: 3] | ({3{on}} & xo_ovc[p*3 +: 3]);
        xi_flit[o*FLIT_W +: FLIT_W] = xi_flit[o*FLIT_W +: FLIT_W] | ({FLIT_W{on}} & xo_flit[p*FLIT_W +: FLIT_W]);
      end
    end
  end

endmodule
