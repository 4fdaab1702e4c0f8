module rtr_port_vcsel
  import rtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       throttle,
  input  logic [2*NUM_PORTS-1:0]     hint_head,
  input  logic [NUM_PORTS-1:0]       hint_idle,
  input  logic [NUM_VC-1:0]          hint_body,
  input  logic                       gnt_valid,

  input  logic                       wr_valid,
  input  logic [NUM_VC-1:0]          wr_vc,
  input  logic                       rec_we,
  input  logic [2:0]                 rec_out,
  input  logic [1:0]                 rec_class,
  input  logic [BIRTH_W-1:0]         rec_birth,
  input  logic [NUM_VC*REC_W-1:0]    rec_wp,

  output logic [NUM_VC*RING_W-1:0]   spec_rp,
  output logic [NUM_VC*RING_W-1:0]   comm_rp,
  input  logic [NUM_VC*SLOT_W-1:0]   spec_slot,
  input  logic [NUM_VC*SLOT_W-1:0]   comm_slot,
  output logic [NUM_VC*REC_W-1:0]    spec_hp,
  output logic [NUM_VC*REC_W-1:0]    comm_hp,
  input  logic [NUM_VC*REC_BITS-1:0] spec_rec,
  input  logic [NUM_VC*REC_BITS-1:0] comm_rec,
  input  logic [NUM_VC-1:0]          spec_old,
  input  logic [NUM_VC-1:0]          comm_old,

  output logic [BIRTH_W-1:0]         cycle,

  output logic                       req_valid,
  output logic [2:0]                 req_out,
  output logic [2:0]                 req_vc,
  output logic                       req_head,
  output logic                       req_tail,
  output logic [1:0]                 req_class,
  output logic [AGE_W-1:0]           req_age,

  output logic                       rd_en,
  output logic [PTR_W-1:0]         rd_addr,

  output logic [NUM_VC-1:0]          grant_vc,
  output logic [PTR_W-1:0]         grant_entry,
  output logic                       grant_head,
  output logic                       grant_tail,
  output logic                       grant_poison,
  output logic [AGE_W-1:0]           grant_age
);

  // a gate-level start is random, and so are the first two values out of the reset pipeline, so
  // the checks wait for a reset held for three cycles
  logic [1:0] reset_low;
  logic       reset_seen;

  initial begin
    reset_low = '0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low <= '0;
    end else if (reset_low != 2'd2) begin
      reset_low <= reset_low + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  function automatic logic [AGE_W-1:0] age_since(input logic [BIRTH_W-1:0] now,
                                                 input logic [BIRTH_W-1:0] birth);
    logic [BIRTH_W-1:0] diff;
    diff = now - birth;
    return diff[AGE_W] ? '1 : diff[AGE_W-1:0];
  endfunction

  function automatic logic [AGE_W-1:0] age_step(input logic [AGE_W-1:0] age);
    return (&age) ? age : age + 1'b1;
  endfunction

  function automatic logic [RING_W-1:0] ring_step(input logic [RING_W-1:0] ptr);
    return (ptr == RING_W'(RING_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [REC_W-1:0] rec_step(input logic [REC_W-1:0] ptr);
    return (ptr == REC_W'(ALLOW - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // oldest eligible vc, ties to the lower number
  function automatic logic [NUM_VC-1:0] oldest(input logic [NUM_VC-1:0] elig,
                                               input logic [NUM_VC*AGE_W-1:0] ages);
    logic [NUM_VC-1:0] win;
    logic              older;
    win = elig;
    for (int i = 0; i < NUM_VC; i++) begin
      for (int j = i + 1; j < NUM_VC; j++) begin
        older = ages[AGE_W*i +: AGE_W] >= ages[AGE_W*j +: AGE_W];
        if (elig[j] && !older) begin
          win[i] = 1'b0;
        end
        if (elig[i] && older) begin
          win[j] = 1'b0;
        end
      end
    end
    return win;
  endfunction

  // cycle count for packet ages
  logic [BIRTH_W-1:0] cycle_next;

  assign cycle_next = cycle + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
    end
  end

  // request in flight: the one of two cycles ago, now answered
  logic               late_valid;
  logic [NUM_VC-1:0]  late_vc;
  logic [2:0]         late_out;
  logic               lost;

  assign lost = late_valid && !gnt_valid;

  // outputs passed over, kept for PASS_HOLD cycles after the last loss
  // From a loss until the next grant the set only grows, because an output that refuses the
  // port now and then looks idle in between and would be chosen again ahead of the others.
  // Once the port is granted, an output that the allocator saw idle leaves the set at once.
  localparam int PASS_HOLD = 16;
  localparam int HOLD_W = $clog2(PASS_HOLD);

  logic [NUM_PORTS-1:0] pass;
  logic [NUM_PORTS-1:0] pass_live;
  logic [NUM_PORTS-1:0] pass_late;
  logic [HOLD_W-1:0]    pass_hold;
  logic                 unserved;

  assign pass_live = unserved ? pass : pass & ~hint_idle;
  assign pass_late = pass_live | (NUM_PORTS'(1) << late_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unserved <= 1'b0;
    end else if (lost) begin
      unserved <= 1'b1;
    end else if (gnt_valid) begin
      unserved <= 1'b0;
    end
  end

  // order of the last refusals
  // Each output has a rank, 0 for the one that refused the port longest ago. A refusal moves
  // its output to the last rank and the ranks above its old one down by one.
  logic [2:0] turn_rank [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        turn_rank[o] <= 3'(NUM_PORTS - 1 - o);
      end
    end else if (lost) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (late_out == 3'(o)) begin
          turn_rank[o] <= 3'(NUM_PORTS - 1);
        end else if (turn_rank[o] > turn_rank[late_out]) begin
          turn_rank[o] <= turn_rank[o] - 1'b1;
        end
      end
    end
  end

  // per-vc state, speculative and committed
  logic [RING_W-1:0]   s_rp [NUM_VC];
  logic [RING_W-1:0]   c_rp [NUM_VC];
  logic [VC_CNT_W-1:0] s_cnt [NUM_VC];
  logic [VC_CNT_W-1:0] c_cnt [NUM_VC];
  logic [REC_W-1:0]    s_hp [NUM_VC];
  logic [REC_W-1:0]    c_hp [NUM_VC];
  logic [REC_W-1:0]    s_hq [NUM_VC];
  logic [REC_W-1:0]    c_hq [NUM_VC];
  logic [2:0]          s_out [NUM_VC];
  logic [2:0]          c_out [NUM_VC];
  logic [1:0]          s_cls [NUM_VC];
  logic [1:0]          c_cls [NUM_VC];
  logic [AGE_W-1:0]    s_age [NUM_VC];
  logic [AGE_W-1:0]    c_age [NUM_VC];

  logic [NUM_VC-1:0]        s_ready;
  logic [NUM_VC-1:0]        c_ready;
  logic [NUM_VC-1:0]        s_fresh;
  logic [NUM_VC-1:0]        c_fresh;
  logic [NUM_VC-1:0]        s_elig;
  logic [NUM_VC-1:0]        c_turn;
  logic [NUM_VC*AGE_W-1:0]  s_ages;
  logic [NUM_VC*AGE_W-1:0]  c_ages;
  logic [NUM_VC-1:0]        s_pick;
  logic [NUM_VC-1:0]        c_pick;
  logic [NUM_VC-1:0]        s_take;
  logic [NUM_VC-1:0]        c_take;

  logic [PTR_W-1:0] s_entry [NUM_VC];
  logic [PTR_W-1:0] c_entry [NUM_VC];
  logic               s_head [NUM_VC];
  logic               c_head [NUM_VC];
  logic               s_tail [NUM_VC];
  logic               c_tail [NUM_VC];
  logic               s_poison [NUM_VC];
  logic               c_poison [NUM_VC];

  logic [AGE_W-1:0] write_age;

  assign write_age = age_since(cycle_next, rec_birth);

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [REC_W-1:0]   s_hp_step;
    logic [REC_W-1:0]   c_hp_step;
    logic [2:0]         s_rec_out;
    logic [2:0]         c_rec_out;
    logic [1:0]         s_rec_cls;
    logic [1:0]         c_rec_cls;
    logic [AGE_W-1:0]   s_rec_age;
    logic [AGE_W-1:0]   c_rec_age;
    logic [REC_W-1:0]   wp;
    logic               append;
    logic               rec_here;

    // front flits and next packet records from the buffer
    assign spec_rp[RING_W*v +: RING_W] = s_rp[v];
    assign comm_rp[RING_W*v +: RING_W] = c_rp[v];
    assign {s_poison[v], s_tail[v], s_head[v], s_entry[v]} = spec_slot[SLOT_W*v +: SLOT_W];
    assign {c_poison[v], c_tail[v], c_head[v], c_entry[v]} = comm_slot[SLOT_W*v +: SLOT_W];

    // the record after the front one, kept as its own register for timing
    assign s_hp_step = s_hq[v];
    assign c_hp_step = c_hq[v];
    assign spec_hp[REC_W*v +: REC_W] = s_hp_step;
    assign comm_hp[REC_W*v +: REC_W] = c_hp_step;
    assign s_rec_out = spec_rec[REC_BITS*v + BIRTH_W + 2 +: 3];
    assign c_rec_out = comm_rec[REC_BITS*v + BIRTH_W + 2 +: 3];
    assign s_rec_cls = spec_rec[REC_BITS*v + BIRTH_W +: 2];
    assign c_rec_cls = comm_rec[REC_BITS*v + BIRTH_W +: 2];
    assign s_rec_age = spec_old[v] ? '1 : age_since(cycle_next, spec_rec[REC_BITS*v +: BIRTH_W]);
    assign c_rec_age = comm_old[v] ? '1 : age_since(cycle_next, comm_rec[REC_BITS*v +: BIRTH_W]);

    assign wp = rec_wp[REC_W*v +: REC_W];
    assign append = wr_valid && wr_vc[v];
    assign rec_here = rec_we && wr_vc[v];

    // eligibility; outputs that refused the port are passed over
    logic s_head_ok;
    logic c_head_ok;

    assign s_head_ok = (s_cls[v][0] && hint_head[{s_out[v], 1'b0}])
                       || (s_cls[v][1] && hint_head[{s_out[v], 1'b1}]);
    assign c_head_ok = (c_cls[v][0] && hint_head[{c_out[v], 1'b0}])
                       || (c_cls[v][1] && hint_head[{c_out[v], 1'b1}]);
    assign s_ready[v] = (s_cnt[v] != '0) && (s_head[v] ? s_head_ok : hint_body[v]);
    assign c_ready[v] = (c_cnt[v] != '0) && (c_head[v] ? c_head_ok : hint_body[v]);
    assign s_fresh[v] = s_ready[v] && !pass_live[s_out[v]];
    assign c_fresh[v] = c_ready[v] && !pass_late[c_out[v]];
    assign s_ages[AGE_W*v +: AGE_W] = s_age[v];
    assign c_ages[AGE_W*v +: AGE_W] = c_age[v];

    // next state without a loss: speculative state advanced by its own pick
    logic                s_end;
    logic [RING_W-1:0]   s_rp_next;
    logic [VC_CNT_W-1:0] s_cnt_next;
    logic [REC_W-1:0]    s_hp_next;
    logic [2:0]          s_out_next;
    logic [1:0]          s_cls_next;
    logic [AGE_W-1:0]    s_age_next;
    logic                s_load;

    assign s_end = s_take[v] && s_tail[v];
    assign s_rp_next = s_take[v] ? ring_step(s_rp[v]) : s_rp[v];
    assign s_cnt_next = s_cnt[v] + VC_CNT_W'(append) - VC_CNT_W'(s_take[v]);
    assign s_hp_next = s_end ? s_hp_step : s_hp[v];
    assign s_load = rec_here && (s_end ? (s_hp_step == wp) : (s_hp[v] == wp));

    always_comb begin
      if (s_load) begin
        s_out_next = rec_out;
        s_cls_next = rec_class;
        s_age_next = write_age;
      end else if (s_end) begin
        s_out_next = s_rec_out;
        s_cls_next = s_rec_cls;
        s_age_next = s_rec_age;
      end else begin
        s_out_next = s_out[v];
        s_cls_next = s_cls[v];
        s_age_next = age_step(s_age[v]);
      end
    end

    // next state after a loss: committed state advanced by the new pick
    logic                r_end;
    logic [RING_W-1:0]   r_rp_next;
    logic [VC_CNT_W-1:0] r_cnt_next;
    logic [REC_W-1:0]    r_hp_next;
    logic [2:0]          r_out_next;
    logic [1:0]          r_cls_next;
    logic [AGE_W-1:0]    r_age_next;
    logic                r_load;

    assign r_end = c_take[v] && c_tail[v];
    assign r_rp_next = c_take[v] ? ring_step(c_rp[v]) : c_rp[v];
    assign r_cnt_next = c_cnt[v] + VC_CNT_W'(append) - VC_CNT_W'(c_take[v]);
    assign r_hp_next = r_end ? c_hp_step : c_hp[v];
    assign r_load = rec_here && (r_end ? (c_hp_step == wp) : (c_hp[v] == wp));

    always_comb begin
      if (r_load) begin
        r_out_next = rec_out;
        r_cls_next = rec_class;
        r_age_next = write_age;
      end else if (r_end) begin
        r_out_next = c_rec_out;
        r_cls_next = c_rec_cls;
        r_age_next = c_rec_age;
      end else begin
        r_out_next = c_out[v];
        r_cls_next = c_cls[v];
        r_age_next = age_step(c_age[v]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s_rp[v] <= '0;
        s_cnt[v] <= '0;
        s_hp[v] <= '0;
        s_hq[v] <= REC_W'(1);
      end else if (lost) begin
        s_rp[v] <= r_rp_next;
        s_cnt[v] <= r_cnt_next;
        s_hp[v] <= r_hp_next;
        s_hq[v] <= r_end ? rec_step(c_hq[v]) : c_hq[v];
      end else begin
        s_rp[v] <= s_rp_next;
        s_cnt[v] <= s_cnt_next;
        s_hp[v] <= s_hp_next;
        s_hq[v] <= s_end ? rec_step(s_hq[v]) : s_hq[v];
      end
    end

    always_ff @(posedge clk) begin
      if (lost) begin
        s_out[v] <= r_out_next;
        s_cls[v] <= r_cls_next;
        s_age[v] <= r_age_next;
      end else begin
        s_out[v] <= s_out_next;
        s_cls[v] <= s_cls_next;
        s_age[v] <= s_age_next;
      end
    end

    // committed state advanced by a grant
    logic                granted;
    logic                c_end;
    logic                c_load;

    assign granted = gnt_valid && late_vc[v];
    assign c_end = granted && c_tail[v];
    assign c_load = rec_here && (c_end ? (c_hp_step == wp) : (c_hp[v] == wp));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        c_rp[v] <= '0;
        c_cnt[v] <= '0;
        c_hp[v] <= '0;
        c_hq[v] <= REC_W'(1);
      end else begin
        if (granted) begin
          c_rp[v] <= ring_step(c_rp[v]);
        end
        c_cnt[v] <= c_cnt[v] + VC_CNT_W'(append) - VC_CNT_W'(granted);
        if (c_end) begin
          c_hp[v] <= c_hp_step;
          c_hq[v] <= rec_step(c_hq[v]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (c_load) begin
        c_out[v] <= rec_out;
        c_cls[v] <= rec_class;
        c_age[v] <= write_age;
      end else if (c_end) begin
        c_out[v] <= c_rec_out;
        c_cls[v] <= c_rec_cls;
        c_age[v] <= c_rec_age;
      end else begin
        c_age[v] <= age_step(c_age[v]);
      end
    end

    // checks
    a_count_max: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      c_cnt[v] <= VC_CNT_W'(RING_DEPTH));
    a_spec_behind: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      s_cnt[v] <= c_cnt[v]);
    a_grant_front: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      granted |-> (c_cnt[v] != '0 && c_entry[v] == grant_entry && c_tail[v] == grant_tail));
  end

  // turn order of the VCs for a replay with nothing fresh
  // The output that refused the port longest ago goes first and the lost one last, and the
  // VCs of one output go by age. The order comes from registers only, so that the late ready
  // bits meet a single arbiter, as in the selection by age.
  logic [3:0]        vc_rank [NUM_VC];
  logic [NUM_VC-1:0] turn_first [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      vc_rank[v] = (c_out[v] == late_out) ? 4'(NUM_PORTS) : {1'b0, turn_rank[c_out[v]]};
    end
    for (int v = 0; v < NUM_VC; v++) begin
      for (int u = 0; u < NUM_VC; u++) begin
        logic older;
        older = (v < u) ? c_age[v] >= c_age[u] : c_age[v] > c_age[u];
        turn_first[v][u] = vc_rank[v] < vc_rank[u] || (vc_rank[v] == vc_rank[u] && older);
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      c_turn[v] = c_ready[v];
      for (int u = 0; u < NUM_VC; u++) begin
        if (u != v) begin
          c_turn[v] = c_turn[v] && (!c_ready[u] || turn_first[v][u]);
        end
      end
    end
  end

  // selection, both ways; the loss picks between them late
  // The passed-over VCs are taken only when no other VC is ready. A replay then takes the
  // output that refused the port longest ago, so that the refused outputs are tried in turn.
  assign s_elig = (|s_fresh) ? s_fresh : s_ready;
  assign s_pick = oldest(s_elig, s_ages);
  assign c_pick = (|c_fresh) ? oldest(c_fresh, c_ages) : c_turn;
  assign s_take = throttle ? '0 : s_pick;
  assign c_take = throttle ? '0 : c_pick;

  logic [2:0]         s_sel_out;
  logic [2:0]         c_sel_out;
  logic [2:0]         s_sel_vc;
  logic [2:0]         c_sel_vc;
  logic               s_sel_head;
  logic               c_sel_head;
  logic               s_sel_tail;
  logic               c_sel_tail;
  logic [1:0]         s_sel_cls;
  logic [1:0]         c_sel_cls;
  logic [AGE_W-1:0]   s_sel_age;
  logic [AGE_W-1:0]   c_sel_age;
  logic [PTR_W-1:0] s_sel_entry;
  logic [PTR_W-1:0] c_sel_entry;
  logic               s_sel_poison;
  logic               c_sel_poison;

  always_comb begin
    s_sel_out = '0;
    c_sel_out = '0;
    s_sel_vc = '0;
    c_sel_vc = '0;
    s_sel_head = 1'b0;
    c_sel_head = 1'b0;
    s_sel_tail = 1'b0;
    c_sel_tail = 1'b0;
    s_sel_cls = '0;
    c_sel_cls = '0;
    s_sel_age = '0;
    c_sel_age = '0;
    s_sel_entry = '0;
    c_sel_entry = '0;
    s_sel_poison = 1'b0;
    c_sel_poison = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      s_sel_out |= s_pick[v] ? s_out[v] : '0;
      c_sel_out |= c_pick[v] ? c_out[v] : '0;
      s_sel_vc |= s_pick[v] ? 3'(v) : '0;
      c_sel_vc |= c_pick[v] ? 3'(v) : '0;
      s_sel_head |= s_pick[v] && s_head[v];
      c_sel_head |= c_pick[v] && c_head[v];
      s_sel_tail |= s_pick[v] && s_tail[v];
      c_sel_tail |= c_pick[v] && c_tail[v];
      s_sel_cls |= (s_pick[v] && s_head[v]) ? s_cls[v] : '0;
      c_sel_cls |= (c_pick[v] && c_head[v]) ? c_cls[v] : '0;
      s_sel_age |= s_pick[v] ? s_age[v] : '0;
      c_sel_age |= c_pick[v] ? c_age[v] : '0;
      s_sel_entry |= s_pick[v] ? s_entry[v] : '0;
      c_sel_entry |= c_pick[v] ? c_entry[v] : '0;
      s_sel_poison |= s_pick[v] && s_poison[v];
      c_sel_poison |= c_pick[v] && c_poison[v];
    end
  end

  // pass-over set
  // A refused output that stays busy is tried again in its turn or once the set times out. One
  // that falls idle after the port's next grant leaves the set through the idle hint.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= '0;
      pass_hold <= '0;
    end else if (lost) begin
      pass <= pass_late;
      pass_hold <= HOLD_W'(PASS_HOLD - 1);
    end else if (pass_hold == '0) begin
      pass <= '0;
    end else begin
      pass <= pass_live;
      pass_hold <= pass_hold - 1'b1;
    end
  end

  // request register at the spine edge and the buffer read address
  logic              pick_any;
  logic [NUM_VC-1:0] req_onehot;
  logic [PTR_W-1:0] req_entry;
  logic              req_poison;

  assign pick_any = !throttle && (lost ? (|c_pick) : (|s_pick));
  assign rd_en = pick_any;
  assign rd_addr = lost ? c_sel_entry : s_sel_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (lost) begin
      req_out <= c_sel_out;
      req_vc <= c_sel_vc;
      req_head <= c_sel_head;
      req_tail <= c_sel_tail;
      req_class <= c_sel_cls;
      req_age <= c_sel_age;
      req_onehot <= c_pick;
      req_entry <= c_sel_entry;
      req_poison <= c_sel_poison;
    end else begin
      req_out <= s_sel_out;
      req_vc <= s_sel_vc;
      req_head <= s_sel_head;
      req_tail <= s_sel_tail;
      req_class <= s_sel_cls;
      req_age <= s_sel_age;
      req_onehot <= s_pick;
      req_entry <= s_sel_entry;
      req_poison <= s_sel_poison;
    end
  end

  // request being arbitrated moves on; a loss drops it with the lost one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= req_valid && !lost;
    end
  end

  always_ff @(posedge clk) begin
    late_vc <= req_onehot;
    late_out <= req_out;
    grant_entry <= req_entry;
    grant_head <= req_head;
    grant_tail <= req_tail;
    grant_poison <= req_poison;
    grant_age <= (req_age > AGE_W'(16'hFFFF - 16'd6)) ? '1 : req_age + AGE_W'(6);
  end

  assign grant_vc = late_vc;

  // checks
  a_grant_valid: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    gnt_valid |-> late_valid);
  a_one_pick: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot0(s_pick) && $onehot0(c_pick));

endmodule
