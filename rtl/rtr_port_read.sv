module rtr_port_read
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [WORD_W-1:0] rd_word,

  input  logic              gnt_valid,
  input  logic [2:0]        gnt_ovc,
  input  logic              grant_head,
  input  logic              grant_tail,
  input  logic              grant_poison,
  input  logic [AGE_W-1:0]  grant_age,

  output logic              xo_valid,
  output logic              xo_head,
  output logic              xo_tail,
  output logic              xo_poison,
  output logic [2:0]        xo_ovc,
  output logic [FLIT_W-1:0] xo_flit,
  output logic              ev_corr,
  output logic              ev_uncorr
);

  // read data register
  logic [WORD_W-1:0] word;

  always_ff @(posedge clk) begin
    word <= rd_word;
  end

  // check and correct each group
  logic [CODE_GROUPS*GROUP_W-1:0] data;
  logic [CODE_GROUPS-1:0]         corrected;
  logic [CODE_GROUPS-1:0]         uncorrectable;

  for (genvar k = 0; k < CODE_GROUPS; k++) begin : g_dec
    rtr_secded_dec u_dec (
      .code          (word[CODE_W*k +: CODE_W]),
      .data          (data[GROUP_W*k +: GROUP_W]),
      .corrected     (corrected[k]),
      .uncorrectable (uncorrectable[k])
    );
  end

  logic [CODE_GROUPS*GROUP_W-COPY_LSB-HDR_W-1:0] spare_unused;

  assign spare_unused = data[CODE_GROUPS*GROUP_W-1:COPY_LSB+HDR_W];

  // header copy replaces a lost first group; a head takes its new age
  logic [FLIT_W-1:0] flit;

  always_comb begin
    flit = data[FLIT_W-1:0];
    if (uncorrectable[0]) begin
      flit[HDR_W-1:0] = data[COPY_LSB +: HDR_W];
    end
    if (grant_head) begin
      flit[AGE_LSB +: AGE_W] = grant_age;
    end
  end

  // crossbar output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= 1'b0;
      ev_corr <= 1'b0;
      ev_uncorr <= 1'b0;
    end else begin
      xo_valid <= gnt_valid;
      ev_corr <= gnt_valid && (|corrected);
      ev_uncorr <= gnt_valid && (|uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    xo_head <= grant_head;
    xo_tail <= grant_tail;
    xo_poison <= grant_poison || (|uncorrectable);
    xo_ovc <= gnt_ovc;
    xo_flit <= flit;
  end

endmodule
