package rtr_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int FLIT_W = 320;
  localparam int NUM_VC = 8;
  localparam int VC_CLASS = NUM_VC / 2;
  localparam int DEPTH = 128;
  localparam int PTR_W = 7;
  localparam int ALLOW = DEPTH / NUM_VC;
  localparam int AGE_W = 16;
  localparam int COORD_W = 6;
  localparam int OCC_W = 8;
  localparam int SCAN_CHAINS_PORT = 2;
  localparam int SCAN_CHAINS_SPINE = 2;
  localparam int SCAN_CHAINS = NUM_PORTS * SCAN_CHAINS_PORT + SCAN_CHAINS_SPINE;

  // port numbers
  localparam logic [2:0] PORT_XP = 3'd0;
  localparam logic [2:0] PORT_XN = 3'd1;
  localparam logic [2:0] PORT_YP = 3'd2;
  localparam logic [2:0] PORT_YN = 3'd3;
  localparam logic [2:0] PORT_ZP = 3'd4;
  localparam logic [2:0] PORT_ZN = 3'd5;
  localparam logic [2:0] PORT_NIC0 = 3'd6;
  localparam logic [2:0] PORT_NIC1 = 3'd7;

  // head flit fields
  localparam int HDR_X_LSB = 0;
  localparam int HDR_Y_LSB = 6;
  localparam int HDR_Z_LSB = 12;
  localparam int HDR_NIC_BIT = 18;
  localparam int HDR_W = 19;
  localparam int AGE_LSB = 19;

  // port buffer
  localparam int RING_DEPTH = ALLOW + 1;
  localparam int RING_W = $clog2(RING_DEPTH);
  localparam int REC_W = $clog2(ALLOW);
  localparam int VC_CNT_W = $clog2(RING_DEPTH + 1);
  localparam int CRED_W = $clog2(ALLOW + 1);
  localparam int BIRTH_W = AGE_W + 1;
  localparam int SLOT_W = PTR_W + 3;
  localparam int REC_BITS = 3 + 2 + BIRTH_W;

  // buffer word code
  localparam int CODE_GROUPS = 6;
  localparam int GROUP_W = 57;
  localparam int CODE_W = 64;
  localparam int WORD_W = CODE_GROUPS * CODE_W;
  localparam int COPY_LSB = FLIT_W;

endpackage
