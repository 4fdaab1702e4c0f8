// The head and idle hints are held in one register copy for each row of two partitions (ports
// 2r and 2r+1), so that each copy can stand near the row that reads it.
module rtr_swalloc
  import rtr_pkg::*;
#(
  parameter int HINT_ROWS = NUM_PORTS / 2
)
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [NUM_PORTS-1:0]            req_valid,
  input  logic [NUM_PORTS*3-1:0]          req_out,
  input  logic [NUM_PORTS*3-1:0]          req_vc,
  input  logic [NUM_PORTS-1:0]            req_head,
  input  logic [NUM_PORTS-1:0]            req_tail,
  input  logic [NUM_PORTS*2-1:0]          req_class,
  input  logic [NUM_PORTS*AGE_W-1:0]      req_age,
  input  logic [NUM_PORTS*3*NUM_VC-1:0]   cr_count,
  input  logic [NUM_PORTS-1:0]            cr_ready,
  output logic [NUM_PORTS-1:0]            gnt_valid,
  output logic [NUM_PORTS*3-1:0]          gnt_ovc,
  output logic [NUM_PORTS*NUM_PORTS-1:0]  xsel,
  output logic [HINT_ROWS*NUM_PORTS*2-1:0] hint_head,
  output logic [HINT_ROWS*NUM_PORTS-1:0]  hint_idle,
  output logic [NUM_PORTS*NUM_VC-1:0]     hint_body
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

  localparam int NUM_OVC = NUM_PORTS * NUM_VC;
  localparam int NUM_IVC = NUM_PORTS * NUM_VC;
  localparam int ROT_W = $clog2(VC_CLASS);

  logic rst_q;

  // allocation state
  logic [NUM_PORTS-1:0]           drop_q;
  logic [NUM_OVC-1:0]             owned_q;
  logic [NUM_OVC-1:0]             free_q;
  logic [NUM_OVC-1:0]             flight1_q;
  logic [NUM_OVC-1:0]             flight2_q;
  logic [NUM_OVC-1:0]             flight3_q;
  logic [NUM_PORTS*2*ROT_W-1:0]   rotate_q;
  logic [NUM_IVC-1:0]             bind_valid_q;
  logic [NUM_IVC*3-1:0]           bind_out_q;
  logic [NUM_IVC*3-1:0]           bind_ovc_q;
  logic [NUM_IVC-1:0]             ivc_granted_q;
  logic [NUM_PORTS*NUM_PORTS-1:0] select_q;

  // views of the next cycle, prepared in this one
  logic [NUM_OVC-1:0] idle_ok_next;
  logic [NUM_OVC-1:0] taken_ok_next;
  logic [NUM_OVC-1:0] view_next;
  logic [NUM_OVC-1:0] owned_next;
  logic [NUM_IVC-1:0] body_idle_next;
  logic [NUM_IVC-1:0] body_taken_next;
  logic [NUM_IVC-1:0] body_idle_q;
  logic [NUM_IVC-1:0] body_taken_q;

  // body views of this cycle
  logic [NUM_IVC-1:0] body_credit;
  logic [NUM_IVC-1:0] bind_ok;

  // tables padded to eight vcs, read by a 3-bit vc number
  logic [NUM_PORTS*8-1:0]   idle_wide;
  logic [NUM_PORTS*8-1:0]   taken_wide;
  logic [NUM_PORTS*8-1:0]   credit_wide;
  logic [NUM_PORTS*8-1:0]   valid_wide;
  logic [NUM_PORTS*8*3-1:0] out_wide;
  logic [NUM_PORTS*8*3-1:0] ovc_wide;

  // per output and class
  logic [NUM_PORTS*2-1:0]       head_free;
  logic [NUM_PORTS*2-1:0]       head_ok;
  logic [NUM_PORTS*2*ROT_W-1:0] pick;
  logic [NUM_PORTS*2-1:0]       pick_taken_ok;

  // per output, for a head that may take either class: class 0 first
  logic [NUM_PORTS-1:0]         either_class;
  logic [NUM_PORTS*ROT_W-1:0]   either_pick;
  logic [NUM_PORTS-1:0]         either_taken_ok;

  // per port
  logic [NUM_PORTS-1:0]         body_ok;
  logic [NUM_PORTS*3-1:0]       next_ovc;
  logic [NUM_PORTS-1:0]         bind_class;
  logic [NUM_PORTS*3-1:0]       bound_ovc;
  logic [NUM_PORTS-1:0]         bound_valid;
  logic [NUM_PORTS*3-1:0]       bound_out;
  logic [NUM_PORTS-1:0]         new_bind_ok;
  logic [NUM_PORTS-1:0]         granted;
  logic [NUM_PORTS-1:0]         lost;

  // arbitration
  logic [NUM_PORTS*NUM_PORTS-1:0] beats;
  logic [NUM_PORTS*NUM_PORTS-1:0] candidate;
  logic [NUM_PORTS*NUM_PORTS-1:0] class_one;
  logic [NUM_PORTS*NUM_PORTS-1:0] winner;

  // grant effects
  logic [NUM_PORTS*2-1:0] rotate_step;
  logic [NUM_OVC-1:0]     ovc_grant;
  logic [NUM_OVC-1:0]     own_set;
  logic [NUM_OVC-1:0]     own_clear;
  logic [NUM_IVC-1:0]     ivc_grant;
  logic [NUM_IVC-1:0]     bind_set;
  logic [NUM_IVC-1:0]     bind_clear;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // credit view of the next cycle
  // The next cycle judges by this cycle's report, so four grants are in flight against it:
  // those of the last three cycles and the one of this cycle, which chooses between the two.
  always_comb begin
    for (int i = 0; i < NUM_OVC; i++) begin
      logic [2:0] flight;
      flight = 3'(flight1_q[i]) + 3'(flight2_q[i]) + 3'(flight3_q[i]);
      idle_ok_next[i] = cr_count[i*3 +: 3] > flight;
      taken_ok_next[i] = cr_count[i*3 +: 3] > flight + 3'd1;
    end
  end

  // free vc of each class, in rotation
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        logic [VC_CLASS-1:0] free;
        logic [ROT_W-1:0] start;
        logic [ROT_W-1:0] chosen;
        free = free_q[o*NUM_VC + c*VC_CLASS +: VC_CLASS];
        start = rotate_q[(o*2+c)*ROT_W +: ROT_W];
        chosen = '0;
        for (int s = 0; s < VC_CLASS; s++) begin
          logic [ROT_W-1:0] first;
          first = ROT_W'(s);
          for (int k = VC_CLASS - 1; k >= 0; k--) begin
            if (free[(s + k) % VC_CLASS]) begin
              first = ROT_W'((s + k) % VC_CLASS);
            end
          end
          if (start == ROT_W'(s)) begin
            chosen = first;
          end
        end
        pick[(o*2+c)*ROT_W +: ROT_W] = chosen;
        head_free[o*2+c] = |free;
        head_ok[o*2+c] = (|free) & cr_ready[o];
      end
    end
  end

  // view of the picked vc in the next cycle, for a body right behind its head
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        logic [2**ROT_W-1:0] taken;
        taken = (2**ROT_W)'(taken_ok_next[o*NUM_VC + c*VC_CLASS +: VC_CLASS]);
        pick_taken_ok[o*2+c] = taken[pick[(o*2+c)*ROT_W +: ROT_W]];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      either_class[o] = ~head_free[o*2];
      either_pick[o*ROT_W +: ROT_W] = pick[(o*2 + 32'(either_class[o]))*ROT_W +: ROT_W];
      either_taken_ok[o] = pick_taken_ok[o*2 + 32'(either_class[o])];
    end
  end

  // body view per input vc, from the binding table, also the body hint
  always_comb begin
    for (int i = 0; i < NUM_IVC; i++) begin
      body_credit[i] = ivc_granted_q[i] ? body_taken_q[i] : body_idle_q[i];
      bind_ok[i] = ~bind_valid_q[i] | (body_credit[i] & cr_ready[bind_out_q[i*3 +: 3]]);
    end
  end

  always_comb begin
    idle_wide = '0;
    taken_wide = '0;
    credit_wide = '0;
    valid_wide = '0;
    out_wide = '0;
    ovc_wide = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      idle_wide[p*8 +: NUM_VC] = idle_ok_next[p*NUM_VC +: NUM_VC];
      taken_wide[p*8 +: NUM_VC] = taken_ok_next[p*NUM_VC +: NUM_VC];
      credit_wide[p*8 +: NUM_VC] = body_credit[p*NUM_VC +: NUM_VC];
      valid_wide[p*8 +: NUM_VC] = bind_valid_q[p*NUM_VC +: NUM_VC];
      out_wide[p*8*3 +: NUM_VC*3] = bind_out_q[p*NUM_VC*3 +: NUM_VC*3];
      ovc_wide[p*8*3 +: NUM_VC*3] = bind_ovc_q[p*NUM_VC*3 +: NUM_VC*3];
    end
  end

  // bound state and vc choice per port
  // A body's bound output is the requested one (checked below). A head allowed class 0 takes
  // the output's class-0-first choice, any other head class 1.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [2:0] out;
      logic [5:0] slot;
      logic [ROT_W-1:0] first;
      out = req_out[p*3 +: 3];
      slot = {3'(p), req_vc[p*3 +: 3]};
      body_ok[p] = credit_wide[slot];
      bound_valid[p] = valid_wide[slot];
      bound_out[p*3 +: 3] = out_wide[32'(slot)*3 +: 3];
      bound_ovc[p*3 +: 3] = ovc_wide[32'(slot)*3 +: 3];
      if (req_class[p*2]) begin
        bind_class[p] = either_class[out];
        first = either_pick[32'(out)*ROT_W +: ROT_W];
        new_bind_ok[p] = either_taken_ok[out];
      end else begin
        bind_class[p] = 1'b1;
        first = pick[(32'(out)*2 + 1)*ROT_W +: ROT_W];
        new_bind_ok[p] = pick_taken_ok[32'(out)*2 + 1];
      end
      if (req_head[p]) begin
        next_ovc[p*3 +: 3] = 3'(32'(bind_class[p]) * VC_CLASS + 32'(first));
      end else begin
        next_ovc[p*3 +: 3] = bound_ovc[p*3 +: 3];
      end
    end
  end

  // request masks, decoded by output
  // Each output judges the requests for it against its own state, so that no state is selected
  // by the requested output on the way to the grant. The partner ready level comes from the
  // far partitions and is applied last.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [1:0] allowed;
        logic fits;
        allowed = req_class[p*2 +: 2];
        if (req_head[p]) begin
          fits = ((allowed[0] & head_free[o*2]) | (allowed[1] & head_free[o*2 + 1])) & cr_ready[o];
        end else begin
          fits = bound_valid[p] & body_ok[p] & cr_ready[o];
        end
        candidate[o*NUM_PORTS+p] = req_valid[p] & ~drop_q[p] & (req_out[p*3 +: 3] == 3'(o)) & fits;
        class_one[o*NUM_PORTS+p] = ~allowed[0] | either_class[o];
      end
    end
  end

  // pairwise age comparators, ties to the lower port
  always_comb begin
    beats = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = p + 1; q < NUM_PORTS; q++) begin
        logic older;
        older = req_age[p*AGE_W +: AGE_W] >= req_age[q*AGE_W +: AGE_W];
        beats[p*NUM_PORTS+q] = older;
        beats[q*NUM_PORTS+p] = ~older;
      end
    end
  end

  // an output with no candidate gets no grant; taken ahead of the age compare for timing
  logic [NUM_PORTS-1:0] idle;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      idle[o] = ~|candidate[o*NUM_PORTS +: NUM_PORTS];
    end
  end

  // one winner per output
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic win;
        win = candidate[o*NUM_PORTS+p];
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q != p) begin
            win = win & (~candidate[o*NUM_PORTS+q] | beats[p*NUM_PORTS+q]);
          end
        end
        winner[o*NUM_PORTS+p] = win;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      granted[p] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        granted[p] = granted[p] | winner[o*NUM_PORTS+p];
      end
      lost[p] = req_valid[p] & ~drop_q[p] & ~granted[p];
    end
  end

  // grant effects per output vc and class
  // A head gets the pick of the class it uses, so its vc is decoded per output and class from
  // registers and only the winner comes late. This keeps next_ovc off the path into free_q.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        logic head_open;
        rotate_step[o*2+c] = 1'b0;
        head_open = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          logic take;
          take = winner[o*NUM_PORTS+p] & req_head[p] & (class_one[o*NUM_PORTS+p] == 1'(c));
          rotate_step[o*2+c] = rotate_step[o*2+c] | take;
          head_open = head_open | (take & ~req_tail[p]);
        end
        for (int k = 0; k < VC_CLASS; k++) begin
          logic picked;
          picked = pick[(o*2+c)*ROT_W +: ROT_W] == ROT_W'(k);
          ovc_grant[o*NUM_VC + c*VC_CLASS + k] = rotate_step[o*2+c] & picked;
          own_set[o*NUM_VC + c*VC_CLASS + k] = head_open & picked;
          own_clear[o*NUM_VC + c*VC_CLASS + k] = 1'b0;
        end
      end
      for (int v = 0; v < NUM_VC; v++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          logic hit;
          hit = winner[o*NUM_PORTS+p] & ~req_head[p] & (bound_ovc[p*3 +: 3] == 3'(v));
          ovc_grant[o*NUM_VC+v] = ovc_grant[o*NUM_VC+v] | hit;
          own_clear[o*NUM_VC+v] = own_clear[o*NUM_VC+v] | (hit & req_tail[p]);
        end
      end
    end
  end

  // grant effects per input vc
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        ivc_grant[p*NUM_VC+v] = granted[p] & (req_vc[p*3 +: 3] == 3'(v));
        bind_set[p*NUM_VC+v] = ivc_grant[p*NUM_VC+v] & req_head[p] & ~req_tail[p];
        bind_clear[p*NUM_VC+v] = ivc_grant[p*NUM_VC+v] & req_tail[p] & ~req_head[p];
      end
    end
  end

  // free vcs of the next cycle: credit view and ownership after this cycle's grants
  always_comb begin
    for (int i = 0; i < NUM_OVC; i++) begin
      view_next[i] = ovc_grant[i] ? taken_ok_next[i] : idle_ok_next[i];
      owned_next[i] = (owned_q[i] | own_set[i]) & ~own_clear[i];
    end
  end

  // body view of the next cycle
  // Only the bound input vc can be granted its output vc, so ivc_granted_q stands for the
  // grant to that vc. A binding made at this edge takes the view of the vc that its head gets.
  always_comb begin
    for (int i = 0; i < NUM_IVC; i++) begin
      logic [5:0] bound;
      bound = {bind_out_q[i*3 +: 3], bind_ovc_q[i*3 +: 3]};
      body_idle_next[i] = idle_wide[bound];
      body_taken_next[i] = bind_set[i] ? new_bind_ok[i / NUM_VC] : taken_wide[bound];
    end
  end

  // in reset, nothing is owned or in flight
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      free_q <= idle_ok_next;
    end else begin
      free_q <= view_next & ~owned_next;
    end
  end

  always_ff @(posedge clk) begin
    body_idle_q <= body_idle_next;
    body_taken_q <= body_taken_next;
  end

  // ownership, credits in flight, rotation
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      owned_q <= '0;
      flight1_q <= '0;
      flight2_q <= '0;
      flight3_q <= '0;
      ivc_granted_q <= '0;
      rotate_q <= '0;
    end else begin
      owned_q <= owned_next;
      flight1_q <= ovc_grant;
      flight2_q <= flight1_q;
      flight3_q <= flight2_q;
      ivc_granted_q <= ivc_grant;
      for (int i = 0; i < NUM_PORTS * 2; i++) begin
        if (rotate_step[i]) begin
          logic [ROT_W-1:0] used;
          used = pick[i*ROT_W +: ROT_W];
          rotate_q[i*ROT_W +: ROT_W] <= (32'(used) == VC_CLASS - 1) ? '0 : used + 1'b1;
        end
      end
    end
  end

  // binding table
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bind_valid_q <= '0;
      bind_out_q <= '0;
      bind_ovc_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VC; v++) begin
          if (bind_set[p*NUM_VC+v]) begin
            bind_valid_q[p*NUM_VC+v] <= 1'b1;
            bind_out_q[(p*NUM_VC+v)*3 +: 3] <= req_out[p*3 +: 3];
            bind_ovc_q[(p*NUM_VC+v)*3 +: 3] <= next_ovc[p*3 +: 3];
          end
          if (bind_clear[p*NUM_VC+v]) begin
            bind_valid_q[p*NUM_VC+v] <= 1'b0;
          end
        end
      end
    end
  end

  // grants, drops, selects and hints
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop_q <= '0;
      gnt_valid <= '0;
      gnt_ovc <= '0;
      select_q <= '0;
      xsel <= '0;
      hint_head <= '0;
      hint_idle <= '0;
      hint_body <= '0;
    end else begin
      drop_q <= lost;
      gnt_valid <= granted;
      gnt_ovc <= next_ovc;
      select_q <= winner;
      xsel <= select_q;
      hint_head <= {HINT_ROWS{head_ok}};
      hint_idle <= {HINT_ROWS{idle}};
      hint_body <= bind_ok;
    end
  end

  // checks
  // They hold off until the reset has been seen, so that unknown values before it are not judged.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_check_output
    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      $onehot0(winner[o*NUM_PORTS +: NUM_PORTS]))
      else $error("output %0d granted twice", o);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      (|candidate[o*NUM_PORTS +: NUM_PORTS]) |-> (|winner[o*NUM_PORTS +: NUM_PORTS]))
      else $error("output %0d idle with a grantable request", o);
  end

  for (genvar i = 0; i < NUM_OVC; i++) begin : g_check_credit
    // the credit rule itself: last cycle's report less the grants of the last four cycles
    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      (ovc_grant[i] && cr_ready[i / NUM_VC])
        |-> 4'($past(cr_count[i*3 +: 3])) > 4'(flight1_q[i]) + 4'(flight2_q[i]) + 4'(flight3_q[i])
              + 4'($past(flight3_q[i])))
      else $error("output vc %0d granted without credit", i);
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check_port
    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      (req_valid[p] && !drop_q[p] && !req_head[p])
        |-> (bound_valid[p] && bound_out[p*3 +: 3] == req_out[p*3 +: 3]))
      else $error("port %0d body without a matching binding", p);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      (granted[p] && req_head[p]) |-> !bound_valid[p])
      else $error("port %0d head on a bound input vc", p);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      (granted[p] && req_head[p]) |-> ovc_grant[32'(req_out[p*3 +: 3]) * NUM_VC + 32'(next_ovc[p*3 +: 3])])
      else $error("port %0d head granted vc %0d but another vc is taken", p, next_ovc[p*3 +: 3]);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      (granted[p] && req_head[p] && req_class[p*2 +: 2] == 2'b10) |-> 32'(next_ovc[p*3 +: 3]) >= VC_CLASS)
      else $error("port %0d class-1 head bound to vc %0d", p, next_ovc[p*3 +: 3]);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      (granted[p] && req_head[p] && req_class[p*2 +: 2] == 2'b01) |-> 32'(next_ovc[p*3 +: 3]) < VC_CLASS)
      else $error("port %0d class-0 head bound to vc %0d", p, next_ovc[p*3 +: 3]);

    // a packet that stays in its ring on a class-1 vc keeps class 1
    if (p < 6) begin : g_ring
      assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
        (req_valid[p] && req_head[p] && 32'(req_vc[p*3 +: 3]) >= VC_CLASS && req_out[p*3 +: 3] == 3'(p ^ 1))
          |-> req_class[p*2 +: 2] == 2'b10)
        else $error("port %0d class-1 head continuing in its ring may leave class 1", p);
    end
  end

  for (genvar i = 0; i < NUM_IVC; i++) begin : g_check_binding
    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      bind_valid_q[i] |-> body_credit[i] == view_of($past(view_next), i))
      else $error("input vc %0d body view differs from its output vc", i);
  end

  for (genvar i = 0; i < NUM_OVC; i++) begin : g_check_owner
    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      $onehot0(bind_valid_q & ovc_match(i)))
      else $error("output vc %0d bound twice", i);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_q !== 1'b1)
      owned_q[i] == ((bind_valid_q & ovc_match(i)) != '0))
      else $error("output vc %0d ownership and bindings disagree", i);
  end

  function automatic logic view_of(logic [NUM_OVC-1:0] view, int index);
    return view[32'(bind_out_q[index*3 +: 3]) * NUM_VC + 32'(bind_ovc_q[index*3 +: 3])];
  endfunction

  function automatic logic [NUM_IVC-1:0] ovc_match(int index);
    for (int b = 0; b < NUM_IVC; b++) begin
      ovc_match[b] = 32'(bind_out_q[b*3 +: 3]) * NUM_VC + 32'(bind_ovc_q[b*3 +: 3]) == index;
    end
  endfunction

endmodule
