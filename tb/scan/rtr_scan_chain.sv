`timescale 1ns/1ps

module rtr_scan_chain #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  input  int   flush,
  input  int   least,
  input  logic done,
  input  logic scan_out,
  output logic scan_in,
  output logic good
);

  // The seed is odd, so the first pattern bit shifted in is a one.
  localparam logic [31:0] TAPS = 32'h8020_0003;
  localparam logic [31:0] SEED = 32'h5CA1_0001 ^ (32'(CHAIN) << 8);

  logic [31:0] source;
  logic [31:0] expect_state;
  int edges;
  int length;
  int compared;
  int mismatches;
  logic baseline;
  logic found;

  function automatic logic [31:0] step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ TAPS : state >> 1;
  endfunction

  initial begin
    source = SEED;
    scan_in = 1'b0;
    edges = 0;
    length = -1;
    compared = 0;
    mismatches = 0;
    baseline = 1'bx;
    found = 1'b0;
    good = 1'b0;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Zeros fill the chain for the first flush edges, then the pattern follows. Each
  // falling edge samples scan_out and sets scan_in for the next rising edge. The
  // pattern's first one shows at scan_out exactly one chain length later.
  always @(negedge clk) begin
    if (edges >= flush) begin
      if (edges == flush) begin
        baseline = scan_out;
      end else if (!found && scan_out !== baseline) begin
        found = 1'b1;
        length = edges - flush;
        expect_state = SEED;
      end
      if (found) begin
        compared++;
        if (scan_out !== (expect_state[0] ^ baseline)) begin
          mismatches++;
        end
        expect_state = step(expect_state);
      end
      scan_in = source[0];
      source = step(source);
    end else begin
      scan_in = 1'b0;
    end
  end

  // Every SDFH stage stores the complement of its scan input, so a chain of L flops
  // gives out the pattern inverted L times.
  always @(posedge done) begin
    good = baseline !== 1'bx && baseline !== 1'bz && found && mismatches == 0 && compared >= least
           && baseline == 1'(length % 2);
    $display("chain %0d length %0d parity %b compared %0d mismatches %0d %s", CHAIN, length, baseline,
             compared, mismatches, good ? "ok" : "broken");
  end

endmodule
