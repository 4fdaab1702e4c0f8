module rtr_secded_enc
  import rtr_pkg::*;
(
  input  logic [GROUP_W-1:0] data,
  output logic [CODE_W-1:0]  code
);

  // code positions covered by check bit b
  function automatic logic [CODE_W-1:0] covered(input int b);
    logic [CODE_W-1:0] mask;
    for (int p = 0; p < CODE_W; p++) begin
      mask[p] = ((p >> b) & 1) == 1;
    end
    return mask;
  endfunction

  logic [CODE_W-1:0] spread;

  // data bits in ascending positions, skipping powers of two
  assign spread[0] = 1'b0;
  for (genvar p = 1; p < CODE_W; p++) begin : g_pos
    if ((p & (p - 1)) == 0) begin : g_check
      assign spread[p] = 1'b0;
    end else begin : g_data
      assign spread[p] = data[p - 1 - $clog2(p)];
    end
  end

  logic [5:0] check;

  for (genvar b = 0; b < 6; b++) begin : g_check_bit
    assign check[b] = ^(spread & covered(b));
  end

  always_comb begin
    code = spread;
    for (int b = 0; b < 6; b++) begin
      code[1 << b] = check[b];
    end
    code[0] = ^code[CODE_W-1:1];
  end

endmodule
