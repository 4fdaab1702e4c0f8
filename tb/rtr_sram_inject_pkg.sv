package rtr_sram_inject_pkg;

  // Bit flips for the next write of one macro. Index [port][macro] with ports
  // numbered as the router's (xp 0 .. nic1 7) and macros as u_mem0 .. u_mem5.
  // The memory model compares flip_seq with the last value it served, so a
  // bench arms a flip by changing the mask and then incrementing flip_seq.
  int unsigned flip_seq [8][6];
  logic [63:0] flip_mask [8][6];

  function automatic void arm_flip(logic [2:0] port, logic [2:0] macro, logic [63:0] mask);
    flip_mask[port][macro] = mask;
    flip_seq[port][macro] = flip_seq[port][macro] + 1;
  endfunction

endpackage
