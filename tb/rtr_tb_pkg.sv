`timescale 1ns/1ps

package rtr_tb_pkg;

  import rtr_pkg::*;

  localparam int AGE_MAX = 65535;
  localparam int MAX_ERRORS_SHOWN = 25;

  typedef struct packed {
    logic head;
    logic tail;
    logic poison;
    logic [FLIT_W-1:0] flit;
  } tb_flit_t;

  // allowed is {class 1, class 0} as in the request
  typedef struct packed {
    logic discard;
    logic [2:0] out;
    logic [1:0] allowed;
  } tb_route_t;

  typedef struct packed {
    logic [5:0] x;
    logic [5:0] y;
    logic [5:0] z;
  } tb_coord_t;

  // shared run state
  int unsigned cycle;
  int unsigned errors;
  int unsigned notes;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 200)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  // routing function of the specification
  function automatic int dimension_of(int port);
    if (port >= 6)
      return -1;
    return port / 2;
  endfunction

  function automatic logic class_of(int vc);
    return vc >= VC_CLASS;
  endfunction

  function automatic logic [1:0] allowed_classes(int in_port, int in_vc, int out, int own, int target,
                                                  int size);
    logic plus;
    logic same;
    logic after_wrap;
    logic this_crosses;
    logic route_crosses;
    if (out >= 6)
      return 2'b11;
    plus = (out % 2 == 0);
    same = (in_port == (plus ? out + 1 : out - 1));
    after_wrap = same && (plus ? (own == 0) : (own == size - 1));
    this_crosses = plus ? (own == size - 1) : (own == 0);
    route_crosses = plus ? (target < own) : (target > own);
    if (same && (class_of(in_vc) || after_wrap))
      return 2'b10;
    if (route_crosses && !this_crosses)
      return 2'b01;
    return 2'b11;
  endfunction

  function automatic tb_route_t route(int in_port, int in_vc, tb_coord_t dest, logic nic,
                                      tb_coord_t node, tb_coord_t ring);
    tb_route_t result;
    int own;
    int target;
    int size;
    int delta;
    result = '0;
    if (dest.x >= ring.x || dest.y >= ring.y || dest.z >= ring.z) begin
      result.discard = 1'b1;
      return result;
    end
    for (int dim = 0; dim < 3; dim++) begin
      own = (dim == 0) ? int'(node.x) : (dim == 1) ? int'(node.y) : int'(node.z);
      target = (dim == 0) ? int'(dest.x) : (dim == 1) ? int'(dest.y) : int'(dest.z);
      size = (dim == 0) ? int'(ring.x) : (dim == 1) ? int'(ring.y) : int'(ring.z);
      if (target != own) begin
        delta = ((target - own) % size + size) % size;
        result.out = 3'(2 * dim + ((2 * delta <= size) ? 0 : 1));
        result.allowed = allowed_classes(in_port, in_vc, int'(result.out), own, target, size);
        return result;
      end
    end
    result.out = nic ? 3'd7 : 3'd6;
    result.allowed = 2'b11;
    return result;
  endfunction

  // a destination that leaves this node by the given output
  function automatic tb_coord_t dest_for(int out, tb_coord_t node, tb_coord_t ring);
    tb_coord_t dest;
    int dim;
    int size;
    int own;
    int reach;
    int step;
    dest = node;
    if (out >= 6)
      return dest;
    dim = out / 2;
    size = (dim == 0) ? int'(ring.x) : (dim == 1) ? int'(ring.y) : int'(ring.z);
    own = (dim == 0) ? int'(node.x) : (dim == 1) ? int'(node.y) : int'(node.z);
    reach = (out % 2 == 0) ? size / 2 : (size - 1) / 2;
    if (reach < 1)
      reach = 1;
    step = 1 + int'($urandom_range(reach - 1));
    if (out % 2 == 0)
      own = (own + step) % size;
    else
      own = (own - step + size) % size;
    for (int later = dim + 1; later < 3; later++) begin
      size = (later == 1) ? int'(ring.y) : int'(ring.z);
      if (later == 1)
        dest.y = 6'($urandom_range(size - 1));
      else
        dest.z = 6'($urandom_range(size - 1));
    end
    if (dim == 0)
      dest.x = 6'(own);
    else if (dim == 1)
      dest.y = 6'(own);
    else
      dest.z = 6'(own);
    return dest;
  endfunction

  function automatic int age_after(int age_in, int t_in, int t_out);
    int age;
    age = age_in + (t_out - t_in) + 1;
    return (age > AGE_MAX) ? AGE_MAX : age;
  endfunction

  // packet tag, kept twice in the payload so that one uncorrectable group leaves a copy
  function automatic logic [7:0] tag_check(logic [23:0] body);
    logic [7:0] sum;
    sum = 8'h5a ^ body[7:0] ^ body[15:8] ^ body[23:16];
    return {sum[6:0], sum[7]} ^ 8'h3c;
  endfunction

  function automatic logic [31:0] make_tag(int port, int vc, int seq, int index);
    logic [23:0] body;
    body = {3'(port), 3'(vc), 12'(seq), 6'(index)};
    return {tag_check(body), body};
  endfunction

  function automatic logic tag_valid(logic [31:0] tag);
    return tag[31:24] == tag_check(tag[23:0]);
  endfunction

  function automatic logic [31:0] flit_tag(logic [FLIT_W-1:0] flit, output logic found);
    found = 1'b1;
    if (tag_valid(flit[95:64]))
      return flit[95:64];
    if (tag_valid(flit[271:240]))
      return flit[271:240];
    found = 1'b0;
    return '0;
  endfunction

  function automatic logic [FLIT_W-1:0] payload(logic [31:0] tag);
    logic [FLIT_W-1:0] data;
    logic [31:0] word;
    word = tag ^ 32'h9e3779b9;
    for (int k = 0; k < FLIT_W / 32; k++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      data[32*k +: 32] = word;
    end
    data[95:64] = tag;
    data[271:240] = tag;
    return data;
  endfunction

  function automatic tb_flit_t make_flit(int port, int vc, int seq, int index, int length,
                                         tb_coord_t dest, logic nic, int age);
    tb_flit_t entry;
    entry.flit = payload(make_tag(port, vc, seq, index));
    entry.head = (index == 0);
    entry.tail = (index == length - 1);
    entry.poison = 1'b0;
    if (entry.head) begin
      entry.flit[5:0] = dest.x;
      entry.flit[11:6] = dest.y;
      entry.flit[17:12] = dest.z;
      entry.flit[18] = nic;
      entry.flit[34:19] = 16'(age);
    end
    return entry;
  endfunction

  // flit bits held in one SRAM group (macro) of the buffer word
  function automatic logic [FLIT_W-1:0] group_bits(int macro);
    logic [FLIT_W-1:0] mask;
    mask = '0;
    for (int bit_index = 0; bit_index < FLIT_W; bit_index++)
      if (bit_index / 57 == macro)
        mask[bit_index] = 1'b1;
    return mask;
  endfunction

endpackage
