module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        rclk,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // error injection: port and macro taken from the instance path
  integer port_index;
  integer macro_index;
  int unsigned served;

  function automatic integer find(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic integer port_of(input string text);
    string name;
    integer at;
    at = find(text, "u_port_");
    if (at < 0) begin
      return -1;
    end
    name = "";
    for (int i = at + 7; i < text.len() && text[i] != "."; i++) begin
      name = {name, string'(text[i])};
    end
    case (name)
      "xp": return 0;
      "xn": return 1;
      "yp": return 2;
      "yn": return 3;
      "zp": return 4;
      "zn": return 5;
      "nic0": return 6;
      "nic1": return 7;
      default: return -1;
    endcase
  endfunction

  function automatic integer macro_of(input string text);
    integer at;
    at = find(text, "u_mem");
    if (at < 0 || at + 5 >= text.len()) begin
      return -1;
    end
    if (text[at + 5] < "0" || text[at + 5] > "5") begin
      return -1;
    end
    return int'(text[at + 5]) - int'("0");
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    port_index = port_of(path);
    macro_index = macro_of(path);
    served = 0;
  end

  reg [2:0]   port_slot;
  reg [2:0]   macro_slot;
  wire        armed;
  wire [63:0] flip;

  assign port_slot = (port_index < 0) ? 3'd0 : port_index[2:0];
  assign macro_slot = (macro_index < 0) ? 3'd0 : macro_index[2:0];
  assign armed = port_index >= 0 && macro_index >= 0
                 && rtr_sram_inject_pkg::flip_seq[port_slot][macro_slot] != served;
  assign flip = armed ? rtr_sram_inject_pkg::flip_mask[port_slot][macro_slot] : 64'd0;

  // mask bits high are written; an armed flip applies to this one write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((wdata_in ^ flip) & wmask_in) | (mem[waddr_in] & ~wmask_in);
      if (armed) begin
        served <= rtr_sram_inject_pkg::flip_seq[port_slot][macro_slot];
      end
    end
  end

  // a read of the address written at the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
