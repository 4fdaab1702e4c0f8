module rtr_starve
  import rtr_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [6*OCC_W-1:0] occ_avg,
  input  logic [9:0]     starve_hi,
  input  logic [9:0]     starve_lo,
  input  logic [15:0]    starve_cycles,
  input  logic [3:0]     starve_share,
  output logic [9:0]     starve_sum,
  output logic           throttle_on,
  output logic           throttle
);

  logic rst_q;
  logic [9:0] sum;
  logic [15:0] count;
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // link occupancy
  always_comb begin
    sum = '0;
    for (int p = 0; p < 6; p++) begin
      sum = sum + 10'(occ_avg[p*OCC_W +: OCC_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      starve_sum <= '0;
    end else begin
      starve_sum <= sum;
    end
  end

  // congestion state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count <= '0;
      throttle_on <= 1'b0;
    end else if (starve_sum < starve_lo) begin
      count <= '0;
      throttle_on <= 1'b0;
    end else if (starve_sum <= starve_hi) begin
      count <= '0;
    end else if (!throttle_on) begin
      if (count >= starve_cycles) begin
        throttle_on <= 1'b1;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // share of masked cycles in sixteenths
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase <= '0;
      throttle <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      throttle <= throttle_on & (phase < starve_share);
    end
  end

endmodule
