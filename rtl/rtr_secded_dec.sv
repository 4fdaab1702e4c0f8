module rtr_secded_dec
  import rtr_pkg::*;
(
  input  logic [CODE_W-1:0]  code,
  output logic [GROUP_W-1:0] data,
  output logic               corrected,
  output logic               uncorrectable
);

  function automatic logic [CODE_W-1:0] covered(input int b);
    logic [CODE_W-1:0] mask;
    for (int p = 0; p < CODE_W; p++) begin
      mask[p] = ((p >> b) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] syndrome;
  logic       parity;

  for (genvar b = 0; b < 6; b++) begin : g_syndrome
    assign syndrome[b] = ^(code & covered(b));
  end

  assign parity = ^code;

  // odd parity: one flipped bit at the syndrome position (bit 0 when zero)
  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != '0);

  for (genvar p = 1; p < CODE_W; p++) begin : g_pos
    if ((p & (p - 1)) != 0) begin : g_data
      assign data[p - 1 - $clog2(p)] = code[p] ^ (parity && (syndrome == 6'(p)));
    end
  end

endmodule
