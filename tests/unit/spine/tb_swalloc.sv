`timescale 1ns/1ps

module tb_swalloc;
  import rtr_pkg::*;

  localparam int MAX_FLITS = 400;
  localparam int NUM_OVC = NUM_PORTS * NUM_VC;

  // classes a head may take, {class 1, class 0}
  localparam int ONLY0 = 1;
  localparam int ONLY1 = 2;
  localparam int EITHER = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [NUM_PORTS-1:0]           req_valid;
  logic [NUM_PORTS*3-1:0]         req_out;
  logic [NUM_PORTS*3-1:0]         req_vc;
  logic [NUM_PORTS-1:0]           req_head;
  logic [NUM_PORTS-1:0]           req_tail;
  logic [NUM_PORTS*2-1:0]         req_class;
  logic [NUM_PORTS*AGE_W-1:0]     req_age;
  logic [NUM_PORTS*3*NUM_VC-1:0]  cr_count;
  logic [NUM_PORTS-1:0]           cr_ready;
  logic [NUM_PORTS-1:0]           gnt_valid;
  logic [NUM_PORTS*3-1:0]         gnt_ovc;
  logic [NUM_PORTS*NUM_PORTS-1:0] xsel;
  logic [NUM_PORTS/2*NUM_PORTS*2-1:0] hint_head;
  logic [NUM_PORTS*NUM_VC-1:0]    hint_body;

  always #0.4 clk = ~clk;

  rtr_swalloc dut (.*);

  // flit lists of the port models
  int        flit_count [NUM_PORTS];
  logic [2:0] flit_out  [NUM_PORTS][MAX_FLITS];
  logic      flit_head  [NUM_PORTS][MAX_FLITS];
  logic      flit_tail  [NUM_PORTS][MAX_FLITS];
  logic [1:0] flit_class [NUM_PORTS][MAX_FLITS];
  int        flit_age   [NUM_PORTS][MAX_FLITS];
  int        flit_start [NUM_PORTS][MAX_FLITS];

  // port model state
  int   commit [NUM_PORTS];
  int   spec   [NUM_PORTS];
  int   issued [NUM_PORTS];
  int   prev_issued [NUM_PORTS];
  logic prev_dropped [NUM_PORTS];
  int   losses [NUM_PORTS];
  int   drops [NUM_PORTS];

  // output stage model
  int   credit [NUM_OVC];
  int   open_source [NUM_OVC];
  int   take_due [NUM_OVC][4];
  int   give_due [NUM_OVC][256];
  int   return_delay;
  int   stall_from;
  int   stall_to;
  int   min_credit;
  int   ready_low_out;
  int   ready_low_from;
  int   ready_low_to;

  // credit rule model: reports and grants as the allocator saw them, by cycle
  int   report_seen [NUM_OVC][8];
  int   grant_seen  [NUM_OVC][8];
  logic ready_seen  [NUM_PORTS][8];
  int   rule_view   [NUM_OVC];
  int   requests_for [NUM_PORTS];
  int   rule_grants;

  // grant log of each output
  int   cycle;
  int   log_port [NUM_PORTS][$];
  int   log_ovc  [NUM_PORTS][$];
  int   log_cycle [NUM_PORTS][$];
  int   errors;
  logic [NUM_PORTS*NUM_PORTS-1:0] expect_xsel;

  task automatic clear_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      flit_count[p] = 0;
      commit[p] = 0;
      spec[p] = 0;
      issued[p] = -1;
      prev_issued[p] = -1;
      prev_dropped[p] = 1'b0;
      losses[p] = 0;
      drops[p] = 0;
      log_port[p].delete();
      log_ovc[p].delete();
      log_cycle[p].delete();
    end
    for (int i = 0; i < NUM_OVC; i++) begin
      credit[i] = ALLOW;
      open_source[i] = -1;
      for (int k = 0; k < 4; k++) begin
        take_due[i][k] = 0;
      end
      for (int k = 0; k < 256; k++) begin
        give_due[i][k] = 0;
      end
    end
    return_delay = 1;
    stall_from = -1;
    stall_to = -1;
    min_credit = ALLOW;
    ready_low_out = -1;
    ready_low_from = -1;
    ready_low_to = -1;
  endtask

  function automatic int slot(int c);
    return (c + 64) % 8;
  endfunction

  function automatic logic ready_at(int o, int c);
    return !(o == ready_low_out && c >= ready_low_from && c < ready_low_to);
  endfunction

  task automatic add_packet(int p, int out, int allowed, int length, int age, int start);
    for (int k = 0; k < length; k++) begin
      int n;
      n = flit_count[p];
      flit_out[p][n] = 3'(out);
      flit_head[p][n] = (k == 0);
      flit_tail[p][n] = (k == length - 1);
      flit_class[p][n] = (k == 0) ? 2'(allowed) : 2'b00;
      flit_age[p][n] = age;
      flit_start[p][n] = start;
      flit_count[p] = n + 1;
    end
  endtask

  function automatic int ovc_of(int o, int v);
    return o * NUM_VC + v;
  endfunction

  // one bench cycle: outcome of the request two cycles back, next request, output stage
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      cycle <= 0;
      expect_xsel = '0;
      cr_ready <= '1;
      for (int i = 0; i < NUM_OVC; i++) begin
        cr_count[i*3 +: 3] <= 3'(credit[i] > 7 ? 7 : credit[i]);
        for (int k = 0; k < 8; k++) begin
          report_seen[i][k] = credit[i] > 7 ? 7 : credit[i];
          grant_seen[i][k] = 0;
        end
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int k = 0; k < 8; k++) begin
          ready_seen[o][k] = 1'b1;
        end
      end
    end else begin
      cycle <= cycle + 1;

      // The grants seen now were made in cycle - 2. The rule: a grant needs the report of the
      // cycle before it, less the grants of the four cycles before it, to be at least one.
      for (int i = 0; i < NUM_OVC; i++) begin
        rule_view[i] = report_seen[i][slot(cycle - 3)];
        for (int k = 3; k <= 6; k++) begin
          rule_view[i] = rule_view[i] - grant_seen[i][slot(cycle - k)];
        end
        grant_seen[i][slot(cycle - 2)] = 0;
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        requests_for[o] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (prev_issued[p] >= 0 && !prev_dropped[p]) begin
          requests_for[flit_out[p][prev_issued[p]]]++;
        end
      end

      // crossbar select, one cycle behind the grant
      if (xsel != expect_xsel) begin
        $error("crossbar select %h, expected %h at cycle %0d", xsel, expect_xsel, cycle);
        errors++;
      end
      expect_xsel = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (gnt_valid[p]) begin
          expect_xsel[32'(flit_out[p][prev_issued[p]]) * NUM_PORTS + p] = 1'b1;
        end
      end

      // port models
      for (int p = 0; p < NUM_PORTS; p++) begin
        int n;
        logic lost_now;
        lost_now = 1'b0;
        if (prev_issued[p] >= 0 && !prev_dropped[p]) begin
          if (gnt_valid[p]) begin
            if (prev_issued[p] != commit[p]) begin
              $error("port %0d granted flit %0d out of order (next %0d)", p, prev_issued[p], commit[p]);
              errors++;
            end
            commit[p] = commit[p] + 1;
            log_port[flit_out[p][prev_issued[p]]].push_back(p);
            log_ovc[flit_out[p][prev_issued[p]]].push_back(int'(gnt_ovc[p*3 +: 3]));
            log_cycle[flit_out[p][prev_issued[p]]].push_back(cycle - 1);
            begin
              int i;
              int o;
              o = flit_out[p][prev_issued[p]];
              i = ovc_of(o, int'(gnt_ovc[p*3 +: 3]));
              grant_seen[i][slot(cycle - 2)] = 1;
              if (ready_seen[o][slot(cycle - 2)]) begin
                take_due[i][(cycle + 2) % 4]++;
                rule_grants++;
                if (rule_view[i] < 1) begin
                  $error("output vc %0d granted at cycle %0d against the credit rule (view %0d)", i, cycle - 2, rule_view[i]);
                  errors++;
                end
              end
              if (flit_head[p][prev_issued[p]]) begin
                if (!flit_class[p][prev_issued[p]][int'(gnt_ovc[p*3 +: 3]) >= VC_CLASS]) begin
                  $error("port %0d head of classes %b bound to output vc %0d", p,
                         flit_class[p][prev_issued[p]], gnt_ovc[p*3 +: 3]);
                  errors++;
                end
                if (open_source[i] != -1) begin
                  $error("output vc %0d given to port %0d while open for port %0d", i, p, open_source[i]);
                  errors++;
                end
                if (!flit_tail[p][prev_issued[p]]) begin
                  open_source[i] = p;
                end
              end else begin
                if (open_source[i] != p) begin
                  $error("body of port %0d on output vc %0d open for %0d", p, i, open_source[i]);
                  errors++;
                end
                if (flit_tail[p][prev_issued[p]]) begin
                  open_source[i] = -1;
                end
              end
            end
          end else begin
            losses[p]++;
            lost_now = 1'b1;
            spec[p] = commit[p];
            // a body alone on its output waits only for the credit rule, and not while draining
            if (!flit_head[p][prev_issued[p]] && requests_for[flit_out[p][prev_issued[p]]] == 1) begin
              int o;
              o = flit_out[p][prev_issued[p]];
              for (int v = 0; v < NUM_VC; v++) begin
                if (open_source[ovc_of(o, v)] == p
                    && (!ready_seen[o][slot(cycle - 2)] || rule_view[ovc_of(o, v)] >= 1)) begin
                  $error("port %0d body held back at cycle %0d (view %0d)", p, cycle - 2, rule_view[ovc_of(o, v)]);
                  errors++;
                end
              end
            end
          end
        end
        if (gnt_valid[p] && (prev_issued[p] < 0 || prev_dropped[p])) begin
          $error("port %0d granted a dropped or absent request", p);
          errors++;
        end
        if (prev_issued[p] >= 0 && prev_dropped[p]) begin
          drops[p]++;
        end

        // the request now at the spine is dropped when the one before was lost
        prev_dropped[p] = lost_now && (issued[p] >= 0);
        prev_issued[p] = issued[p];

        n = spec[p];
        if (n < flit_count[p] && flit_start[p][n] <= cycle) begin
          issued[p] = n;
          spec[p] = n + 1;
          req_valid[p] <= 1'b1;
          req_out[p*3 +: 3] <= flit_out[p][n];
          req_vc[p*3 +: 3] <= 3'(p % NUM_VC);
          req_head[p] <= flit_head[p][n];
          req_tail[p] <= flit_tail[p][n];
          req_class[p*2 +: 2] <= flit_class[p][n];
          req_age[p*AGE_W +: AGE_W] <= AGE_W'(flit_age[p][n]);
        end else begin
          issued[p] = -1;
          req_valid[p] <= 1'b0;
        end
      end

      // partner ready levels
      for (int o = 0; o < NUM_PORTS; o++) begin
        cr_ready[o] <= ready_at(o, cycle);
        ready_seen[o][slot(cycle)] = ready_at(o, cycle);
      end

      // output stage: take credits two cycles after the grant is seen, return later
      // While the partner is not ready the counters are held at zero and flits are dropped; on
      // its rise they load the allowance, reported one cycle later.
      for (int i = 0; i < NUM_OVC; i++) begin
        int c;
        c = credit[i];
        if (!ready_at(i / NUM_VC, cycle)) begin
          take_due[i][cycle % 4] = 0;
          give_due[i][cycle % 256] = 0;
          credit[i] = 0;
          cr_count[i*3 +: 3] <= 3'd0;
          report_seen[i][slot(cycle)] = 0;
          continue;
        end
        if (!ready_at(i / NUM_VC, cycle - 1)) begin
          credit[i] = ALLOW;
          cr_count[i*3 +: 3] <= 3'd0;
          report_seen[i][slot(cycle)] = 0;
          take_due[i][cycle % 4] = 0;
          give_due[i][cycle % 256] = 0;
          continue;
        end
        if (take_due[i][cycle % 4] > 0) begin
          c = c - take_due[i][cycle % 4];
          if (cycle >= stall_from && cycle < stall_to) begin
            give_due[i][(stall_to + return_delay) % 256] += take_due[i][cycle % 4];
          end else begin
            give_due[i][(cycle + return_delay) % 256] += take_due[i][cycle % 4];
          end
          take_due[i][cycle % 4] = 0;
        end
        c = c + give_due[i][cycle % 256];
        give_due[i][cycle % 256] = 0;
        if (c < 0) begin
          $error("output vc %0d below zero at cycle %0d", i, cycle);
          errors++;
        end
        if (c < min_credit) begin
          min_credit = c;
        end
        credit[i] = c;
        cr_count[i*3 +: 3] <= (c > 7) ? 3'd7 : (c < 0 ? 3'd0 : 3'(c));
        report_seen[i][slot(cycle)] = (c > 7) ? 7 : (c < 0 ? 0 : c);
      end
    end
  end

  function automatic logic all_sent();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (commit[p] != flit_count[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run(int limit);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    while (!all_sent() && cycle < limit) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (!all_sent()) begin
      $error("not every flit granted within %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic expect_order(int o, int ports[], string name, logic back_to_back);
    if (log_port[o].size() != ports.size()) begin
      $error("%s: %0d grants on output %0d, expected %0d", name, log_port[o].size(), o, ports.size());
      errors++;
      return;
    end
    for (int k = 0; k < ports.size(); k++) begin
      if (log_port[o][k] != ports[k]) begin
        $error("%s: grant %0d on output %0d went to port %0d, expected %0d", name, k, o, log_port[o][k], ports[k]);
        errors++;
      end
      if (back_to_back && k > 0 && log_cycle[o][k] != log_cycle[o][k-1] + 1) begin
        $error("%s: output %0d idle before grant %0d", name, o, k);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    rule_grants = 0;

    // two heads for one output, same class, every vc free
    clear_all();
    add_packet(0, 5, ONLY0, 4, 40, 0);
    add_packet(2, 5, ONLY0, 4, 60, 1);
    run(200);
    expect_order(5, '{0, 2, 2, 2, 2, 0, 0, 0}, "two heads", 1'b1);
    if (log_ovc[5][0] == log_ovc[5][1]) begin
      $error("two heads: both packets bound to vc %0d", log_ovc[5][0]);
      errors++;
    end
    $display("two heads: vc %0d and %0d, losses of X+ %0d", log_ovc[5][0], log_ovc[5][1], losses[0]);

    // drop rule: the loser is arbitrated again two cycles later
    clear_all();
    add_packet(0, 1, ONLY0, 1, 5, 0);
    add_packet(1, 1, ONLY0, 1, 9, 0);
    run(100);
    expect_order(1, '{1, 0}, "drop rule", 1'b0);
    if (log_cycle[1][1] != log_cycle[1][0] + 2) begin
      $error("drop rule: loser granted %0d cycles after the winner", log_cycle[1][1] - log_cycle[1][0]);
      errors++;
    end
    if (losses[0] != 1 || drops[0] != 0) begin
      $error("drop rule: %0d losses and %0d drops on port 0", losses[0], drops[0]);
      errors++;
    end

    // the dropped request is another output's head and is not a loss
    clear_all();
    add_packet(0, 1, ONLY0, 1, 5, 0);
    add_packet(0, 2, ONLY0, 1, 5, 0);
    add_packet(1, 1, ONLY0, 1, 9, 0);
    run(100);
    expect_order(1, '{1, 0}, "drop variant", 1'b0);
    if (log_cycle[2].size() != 1 || log_cycle[2][0] != log_cycle[1][1] + 1) begin
      $error("drop variant: second head not granted right after the replay");
      errors++;
    end

    // many sources, slow and stalled credit return
    clear_all();
    for (int p = 0; p < 6; p++) begin
      for (int k = 0; k < 8; k++) begin
        add_packet(p, 7, ((p + k) % 2 == 0) ? ONLY0 : ONLY1, 1 + (p + k) % 5, 100 + p * 3 + k, 0);
      end
    end
    add_packet(6, 7, ONLY0, 4, 90, 0);
    add_packet(7, 6, ONLY1, 6, 10, 0);
    return_delay = 9;
    stall_from = 40;
    stall_to = 400;
    run(3000);
    $display("credit stress: lowest credit %0d, grants on NIC1 %0d, first %0d, last %0d", min_credit, log_port[7].size(), log_cycle[7][0], log_cycle[7][log_cycle[7].size()-1]);
    if (min_credit != 0) begin
      $error("credit stress: credits never ran out (lowest %0d)", min_credit);
      errors++;
    end

    // credit rule: one long packet against the allowance, no credit back until cycle 150
    clear_all();
    add_packet(0, 3, ONLY0, 40, 50, 0);
    stall_from = 0;
    stall_to = 150;
    run(400);
    begin
      int early;
      early = 0;
      for (int k = 0; k < log_cycle[3].size(); k++) begin
        if (log_cycle[3][k] < 140) begin
          early++;
        end
      end
      $display("credit rule: %0d grants before the credits return, first %0d, %0d of the allowance", early, log_cycle[3][0], ALLOW);
      if (early != ALLOW) begin
        $error("credit rule: %0d grants before the credits return, expected %0d", early, ALLOW);
        errors++;
      end
      for (int k = 1; k < ALLOW; k++) begin
        if (log_cycle[3][k] != log_cycle[3][k-1] + 1) begin
          $error("credit rule: grant %0d not right after grant %0d", k, k - 1);
          errors++;
        end
      end
    end

    // drain: the partner goes away with the packet open, the rest leaves without credits, and a
    // new head waits for the partner to come back
    clear_all();
    add_packet(0, 3, ONLY0, 40, 50, 0);
    add_packet(1, 3, ONLY0, 3, 20, 70);
    stall_from = 0;
    stall_to = 200;
    ready_low_out = 3;
    ready_low_from = 60;
    ready_low_to = 100;
    run(500);
    begin
      int drained;
      int first_new;
      drained = 0;
      first_new = -1;
      for (int k = 0; k < log_port[3].size(); k++) begin
        if (log_port[3][k] == 0 && log_cycle[3][k] >= 60 && log_cycle[3][k] < 100) begin
          drained++;
        end
        if (log_port[3][k] == 1 && first_new < 0) begin
          first_new = log_cycle[3][k];
        end
      end
      $display("drain: %0d flits drained, new head granted at %0d", drained, first_new);
      if (drained != 40 - ALLOW) begin
        $error("drain: %0d flits drained while the partner was away, expected %0d", drained, 40 - ALLOW);
        errors++;
      end
      if (first_new < 100) begin
        $error("drain: new head granted at %0d, before the partner came back", first_new);
        errors++;
      end
    end

    // one free vc in the class: an older head right behind another takes no vc until the first
    // packet's tail has freed it
    clear_all();
    for (int v = 1; v < VC_CLASS; v++) begin
      credit[ovc_of(4, v)] = 0;
    end
    add_packet(0, 4, ONLY0, 6, 30, 0);
    add_packet(1, 4, ONLY0, 2, 40, 1);
    run(200);
    expect_order(4, '{0, 0, 0, 0, 0, 0, 1, 1}, "one free vc", 1'b0);

    // one credit on the only free vc: of two single-flit packets one waits for the credit back
    clear_all();
    for (int v = 1; v < VC_CLASS; v++) begin
      credit[ovc_of(4, v)] = 0;
    end
    credit[ovc_of(4, 0)] = 1;
    add_packet(0, 4, ONLY0, 1, 30, 0);
    add_packet(1, 4, ONLY0, 1, 10, 1);
    return_delay = 20;
    run(200);
    expect_order(4, '{0, 1}, "one credit", 1'b0);
    if (log_cycle[4].size() == 2 && log_cycle[4][1] < log_cycle[4][0] + 20) begin
      $error("one credit: second packet granted %0d cycles after the first, before the credit came back",
             log_cycle[4][1] - log_cycle[4][0]);
      errors++;
    end

    // a head of either class takes class 0 first
    clear_all();
    add_packet(0, 5, EITHER, 3, 40, 0);
    add_packet(1, 5, EITHER, 3, 30, 0);
    run(200);
    expect_order(5, '{0, 0, 0, 1, 1, 1}, "either class", 1'b0);
    if (log_ovc[5].size() == 6 && (log_ovc[5][0] >= VC_CLASS || log_ovc[5][3] >= VC_CLASS
                                   || log_ovc[5][0] == log_ovc[5][3])) begin
      $error("either class: packets bound to vc %0d and %0d, expected two class-0 vcs",
             log_ovc[5][0], log_ovc[5][3]);
      errors++;
    end

    // and class 1 when no class-0 vc has a credit, then class 0 again on another output
    clear_all();
    for (int v = 0; v < VC_CLASS; v++) begin
      credit[ovc_of(5, v)] = 0;
    end
    add_packet(0, 5, EITHER, 2, 40, 0);
    add_packet(0, 6, EITHER, 2, 40, 0);
    run(200);
    expect_order(5, '{0, 0}, "either class, class 0 out", 1'b0);
    expect_order(6, '{0, 0}, "either class, class 0 back", 1'b0);
    if (log_ovc[5].size() == 2 && log_ovc[6].size() == 2
        && (log_ovc[5][0] < VC_CLASS || log_ovc[6][0] >= VC_CLASS)) begin
      $error("either class: bound to vc %0d without class-0 credit and to vc %0d with it",
             log_ovc[5][0], log_ovc[6][0]);
      errors++;
    end

    // a class-1 head waits for its class while class 0 is free, and likewise for class 0
    for (int c = 0; c < 2; c++) begin
      string name;
      name = (c == 0) ? "class 0 only" : "class 1 only";
      clear_all();
      for (int v = 0; v < NUM_VC; v++) begin
        credit[ovc_of(4, v)] = (v / VC_CLASS != c) ? ALLOW : (v == c * VC_CLASS) ? 1 : 0;
      end
      add_packet(0, 4, (c == 0) ? ONLY0 : ONLY1, 1, 30, 0);
      add_packet(1, 4, (c == 0) ? ONLY0 : ONLY1, 1, 10, 1);
      return_delay = 20;
      run(200);
      expect_order(4, '{0, 1}, name, 1'b0);
      if (log_cycle[4].size() == 2) begin
        if (log_ovc[4][0] != c * VC_CLASS || log_ovc[4][1] != c * VC_CLASS) begin
          $error("%0s: bound to vc %0d and %0d, expected vc %0d", name, log_ovc[4][0], log_ovc[4][1], c * VC_CLASS);
          errors++;
        end
        if (log_cycle[4][1] < log_cycle[4][0] + 20) begin
          $error("%0s: second head granted %0d cycles after the first, before its class had a credit",
                 name, log_cycle[4][1] - log_cycle[4][0]);
          errors++;
        end
      end
    end

    $display("credit rule checked on %0d grants", rule_grants);
    if (errors == 0) begin
      $display("PASS tb_swalloc");
    end else begin
      $display("FAIL tb_swalloc: %0d errors", errors);
    end
    $finish;
  end

endmodule
