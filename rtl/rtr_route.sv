module rtr_route
  import rtr_pkg::*;
(
  input  logic [2:0]           in_port,
  input  logic [3*COORD_W-1:0] cfg_node,
  input  logic [3*COORD_W-1:0] cfg_ring,
  input  logic [HDR_W-1:0]     dest,
  input  logic                 in_class,
  output logic [2:0]           out_port,
  output logic [1:0]           out_class,
  output logic                 out_range
);

  logic [2:0] done;
  logic [2:0] minus;
  logic [2:0] wrap;
  logic [2:0] entered;
  logic [2:0] ahead;
  logic [2:0] beyond;

  // per dimension: direction, dateline and range
  localparam int FIELD_LSB [3] = '{HDR_X_LSB, HDR_Y_LSB, HDR_Z_LSB};

  for (genvar d = 0; d < 3; d++) begin : g_dim
    logic [COORD_W-1:0] own;
    logic [COORD_W-1:0] size;
    logic [COORD_W-1:0] target;
    logic [COORD_W-1:0] delta;
    logic [COORD_W:0]   twice;

    assign own = cfg_node[COORD_W*d +: COORD_W];
    assign size = cfg_ring[COORD_W*d +: COORD_W];
    assign target = dest[FIELD_LSB[d] +: COORD_W];

    // (target - own) mod size, with both below size
    assign delta = target - own + ((target < own) ? size : '0);
    assign twice = {delta, 1'b0};

    assign done[d] = target == own;
    assign minus[d] = twice > {1'b0, size};
    assign wrap[d] = minus[d] ? (own == '0) : (own == size - 1'b1);
    assign entered[d] = minus[d] ? (own == size - 1'b1) : (own == '0);
    assign ahead[d] = minus[d] ? (target > own) : (target < own);
    assign beyond[d] = target >= size;
  end

  // dimension order x, y, z, then ejection
  logic [1:0] out_dim;
  logic       out_minus;
  logic       out_wrap;
  logic       out_entered;
  logic       out_ahead;

  always_comb begin
    if (!done[0]) begin
      out_dim = 2'd0;
      out_minus = minus[0];
      out_wrap = wrap[0];
      out_entered = entered[0];
      out_ahead = ahead[0];
    end else if (!done[1]) begin
      out_dim = 2'd1;
      out_minus = minus[1];
      out_wrap = wrap[1];
      out_entered = entered[1];
      out_ahead = ahead[1];
    end else if (!done[2]) begin
      out_dim = 2'd2;
      out_minus = minus[2];
      out_wrap = wrap[2];
      out_entered = entered[2];
      out_ahead = ahead[2];
    end else begin
      out_dim = 2'd3;
      out_minus = dest[HDR_NIC_BIT];
      out_wrap = 1'b0;
      out_entered = 1'b0;
      out_ahead = 1'b0;
    end
  end

  assign out_port = {out_dim, out_minus};

  // allowed classes {1, 0}
  // A packet that stays in its ring keeps class 1 once it has it or has just come over the wrap
  // link. One whose dateline is still ahead, beyond this hop, must stay in class 0 until it.
  logic eject;
  logic same_ring;
  logic only_one;
  logic only_zero;

  assign eject = out_dim == 2'd3;
  assign same_ring = !eject && (in_port == {out_dim, !out_minus});
  assign only_one = same_ring && (in_class || out_entered);
  assign only_zero = !eject && !only_one && out_ahead && !out_wrap;
  assign out_class = {!only_zero, !only_one};
  assign out_range = |beyond;

endmodule
