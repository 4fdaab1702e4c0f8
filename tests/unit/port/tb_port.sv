module tb_port;
  import rtr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #400ps clk = !clk;

  // partition under test, looped back through a one-port crossbar
  logic                  rx_valid;
  logic [2:0]            rx_vc;
  logic                  rx_head;
  logic                  rx_tail;
  logic                  rx_poison;
  logic [FLIT_W-1:0]     rx_flit;
  logic [NUM_VC-1:0]     rx_credit;
  logic                  rx_ready;
  logic                  rx_active;
  logic                  tx_valid;
  logic [2:0]            tx_vc;
  logic                  tx_head;
  logic                  tx_tail;
  logic                  tx_poison;
  logic [FLIT_W-1:0]     tx_flit;
  logic [NUM_VC-1:0]     tx_credit;
  logic                  tx_ready;
  logic                  tx_active;
  logic                  req_valid;
  logic [2:0]            req_out;
  logic [2:0]            req_vc;
  logic                  req_head;
  logic                  req_tail;
  logic [1:0]            req_class;
  logic [AGE_W-1:0]      req_age;
  logic                  gnt_valid;
  logic [2:0]            gnt_ovc;
  logic                  xo_valid;
  logic                  xo_head;
  logic                  xo_tail;
  logic                  xo_poison;
  logic [2:0]            xo_ovc;
  logic [FLIT_W-1:0]     xo_flit;
  logic [3*NUM_VC-1:0]   cr_count;
  logic                  cr_ready;
  logic [OCC_W-1:0]      occ_avg;
  logic                  ev_corr;
  logic                  ev_uncorr;
  logic                  ev_discard;
  logic [SCAN_CHAINS_PORT-1:0] scan_out;

  // node, ring sizes and head hints, changed only between packets
  logic [3*COORD_W-1:0]  node = '0;
  logic [3*COORD_W-1:0]  ring = {6'd4, 6'd4, 6'd4};
  logic [2*NUM_PORTS-1:0] hints = '1;

  rtr_port u_port_xp (
    .clk (clk), .rst_n (rst_n), .port_id (3'd0),
    .cfg_node (node), .cfg_ring (ring), .throttle (1'b0),
    .rx_valid, .rx_vc, .rx_head, .rx_tail, .rx_poison, .rx_flit, .rx_credit, .rx_ready, .rx_active,
    .tx_valid, .tx_vc, .tx_head, .tx_tail, .tx_poison, .tx_flit, .tx_credit, .tx_ready, .tx_active,
    .req_valid, .req_out, .req_vc, .req_head, .req_tail, .req_class, .req_age,
    .gnt_valid, .gnt_ovc, .hint_head (hints), .hint_body ('1),
    .xo_valid, .xo_head, .xo_tail, .xo_poison, .xo_ovc, .xo_flit,
    .xi_valid (xo_valid), .xi_head (xo_head), .xi_tail (xo_tail), .xi_poison (xo_poison),
    .xi_ovc (xo_ovc), .xi_flit (xo_flit),
    .cr_count, .cr_ready, .occ_avg, .ev_corr, .ev_uncorr, .ev_discard,
    .scan_en (1'b0), .scan_in ('0), .scan_out
  );

  // allocator stand-in: output vc = input vc, grants with a set probability
  int   grant_pct = 100;
  logic lost_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      lost_q <= 1'b0;
    end else begin
      gnt_valid <= 1'b0;
      lost_q <= 1'b0;
      if (req_valid && !lost_q) begin
        if (($urandom % 100) < grant_pct) begin
          gnt_valid <= 1'b1;
          gnt_ovc <= req_vc;
        end else begin
          lost_q <= 1'b1;
        end
      end
    end
  end

  // link partner of the transmitter: credits back at once
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      tx_credit[v] <= tx_valid && tx_vc == 3'(v);
    end
  end

  // sender on the receive link
  int   credits [NUM_VC];
  logic ready_seen;

  always @(posedge clk) begin
    ready_seen <= rx_ready;
    for (int v = 0; v < NUM_VC; v++) begin
      if (rx_ready && !ready_seen) begin
        credits[v] = ALLOW;
      end
      if (rx_credit[v]) begin
        credits[v] = credits[v] + 1;
      end
      if (rx_valid && rx_vc == 3'(v)) begin
        credits[v] = credits[v] - 1;
      end
    end
  end

  typedef struct {
    int                vc;
    logic              head;
    logic              tail;
    logic              poison;
    logic [FLIT_W-1:0] flit;
    longint            sent;
  } flit_t;

  flit_t expect_q [$];
  int    errors = 0;
  int    received = 0;
  longint now = 0;
  longint last_tx = 0;
  int    bubbles = 0;
  logic  check_age_exact = 1'b0;
  logic  check_bubbles = 1'b0;

  always_ff @(posedge clk) begin
    now <= now + 1;
  end

  function automatic longint min_age(longint age);
    return (age > 65535) ? 65535 : age;
  endfunction

  // scoreboard on the transmit link
  always @(posedge clk) begin
    if (rst_n && tx_valid) begin
      flit_t e;
      int    at [$];
      at = expect_q.find_first_index(x) with (x.vc == int'(tx_vc));
      if (at.size() == 0) begin
        $error("unexpected flit on vc %0d", tx_vc);
        errors++;
      end else begin
        logic [FLIT_W-1:0] want;
        e = expect_q[at[0]];
        expect_q.delete(at[0]);
        want = e.flit;
        if (e.head) begin
          logic [AGE_W-1:0] age_in;
          logic [AGE_W-1:0] age_out;
          age_in = e.flit[AGE_LSB +: AGE_W];
          age_out = tx_flit[AGE_LSB +: AGE_W];
          if (longint'(age_out) < min_age(longint'(age_in) + 8)
              || (check_age_exact && longint'(age_out) != min_age(longint'(age_in) + now - e.sent + 1))) begin
            $error("age %0d in, %0d out after %0d cycles", age_in, age_out, now - e.sent);
            errors++;
          end
          want[AGE_LSB +: AGE_W] = age_out;
        end
        if (tx_flit != want || tx_head != e.head || tx_tail != e.tail || tx_poison != e.poison) begin
          $error("flit mismatch on vc %0d: head %b/%b tail %b/%b poison %b/%b data %0s", tx_vc,
                 tx_head, e.head, tx_tail, e.tail, tx_poison, e.poison, (tx_flit == want) ? "ok" : "bad");
          errors++;
        end
        if (check_age_exact && now - e.sent != 7) begin
          $error("latency %0d", now - e.sent);
          errors++;
        end
      end
      if (check_bubbles && received > 0 && now != last_tx + 1) begin
        bubbles++;
      end
      received++;
      last_tx <= now;
    end
  end

  function automatic void expect_flit(int vc, logic head, logic tail, logic poison, logic [FLIT_W-1:0] flit);
    flit_t e;
    e.head = head;
    e.tail = tail;
    e.poison = poison;
    e.flit = flit;
    e.sent = now;
    e.vc = vc;
    expect_q.push_back(e);
  endfunction

  // One flit on the receive pins for one cycle. The bench drives and samples at
  // the falling edge to keep clear of the processes on the rising edge.
  task automatic send(int vc, logic head, logic tail, logic [FLIT_W-1:0] flit, logic keep);
    while (credits[vc] == 0 || !rx_ready) begin
      @(negedge clk);
    end
    rx_valid = 1'b1;
    rx_vc = 3'(vc);
    rx_head = head;
    rx_tail = tail;
    rx_poison = 1'b0;
    rx_flit = flit;
    if (keep) begin
      expect_flit(vc, head, tail, 1'b0, flit);
    end
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  function automatic logic [FLIT_W-1:0] random_flit();
    logic [FLIT_W-1:0] f;
    for (int i = 0; i < FLIT_W / 32; i++) begin
      f[32*i +: 32] = $urandom;
    end
    return f;
  endfunction

  function automatic logic [FLIT_W-1:0] head_flit(int x, int y, int z, int age);
    logic [FLIT_W-1:0] f;
    f = random_flit();
    f[HDR_X_LSB +: COORD_W] = COORD_W'(x);
    f[HDR_Y_LSB +: COORD_W] = COORD_W'(y);
    f[HDR_Z_LSB +: COORD_W] = COORD_W'(z);
    f[AGE_LSB +: AGE_W] = AGE_W'(age);
    return f;
  endfunction

  task automatic packet(int vc, int length, int x);
    for (int i = 0; i < length; i++) begin
      send(vc, i == 0, i == length - 1, (i == 0) ? head_flit(x, $urandom % 4, $urandom % 4, $urandom % 60000) : random_flit(), 1'b1);
    end
  endtask

  task automatic drain(int cycles);
    repeat (cycles) @(negedge clk);
    if (expect_q.size() != 0) begin
      $error("%0d flits never left, first on vc %0d", expect_q.size(), expect_q[0].vc);
      errors++;
      expect_q.delete();
    end
  endtask

  // zero-load credit return, cycles from the flit to its credit on the pins
  longint credit_sent [NUM_VC];
  int     credit_delay = -1;

  always @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (check_age_exact && rx_credit[v] && credit_sent[v] >= 0) begin
        credit_delay = int'(now - credit_sent[v]);
        credit_sent[v] = -1;
      end
    end
    if (check_age_exact && rx_valid && rx_ready && credit_sent[rx_vc] < 0) begin
      credit_sent[rx_vc] = now;
    end
  end

  // length of the last low period of rx_ready, and credits while it is low
  int ready_low_run = 0;
  int ready_low_last = 0;

  always @(posedge clk) begin
    if (rx_ready === 1'b1) begin
      if (ready_low_run > 0) begin
        ready_low_last = ready_low_run;
      end
      ready_low_run = 0;
    end else begin
      ready_low_run++;
    end
    if (rst_n && rx_ready === 1'b0 && rx_credit != '0) begin
      $error("credit on vcs %b while ready is low", rx_credit);
      errors++;
    end
  end

  task automatic check_ready_low(string name, int cycles);
    if (ready_low_last != cycles) begin
      $error("%0s: ready low for %0d cycles, expected %0d", name, ready_low_last, cycles);
      errors++;
    end
  endtask

  task automatic check_credits(string name);
    for (int v = 0; v < NUM_VC; v++) begin
      if (credits[v] != ALLOW) begin
        $error("%0s: vc %0d holds %0d credits, allowance %0d", name, v, credits[v], ALLOW);
        errors++;
      end
    end
  endtask

  // A flit on the pins whatever the ready level, as from a sender that has not yet seen ready
  // fall. It must be ignored unless ready is high.
  task automatic force_flit(int vc, logic head, logic tail, logic [FLIT_W-1:0] flit);
    rx_valid = 1'b1;
    rx_vc = 3'(vc);
    rx_head = head;
    rx_tail = tail;
    rx_poison = 1'b0;
    rx_flit = flit;
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  // flits decided under the old allowance, in the first three cycles of ready low
  task automatic late_flits();
    force_flit(0, 1'b1, 1'b1, head_flit(1, 0, 0, 0));
    force_flit(1, 1'b1, 1'b0, head_flit(1, 1, 0, 0));
    force_flit(1, 1'b0, 1'b1, random_flit());
  endtask

  // head requests at the spine edge
  int         heads_seen = 0;
  logic [2:0] head_out;
  logic [1:0] head_class;

  always @(posedge clk) begin
    if (rst_n && req_valid && req_head) begin
      heads_seen++;
      head_out = req_out;
      head_class = req_class;
    end
  end

  task automatic place(int node_x, int node_y, int ring_x);
    node = {6'd0, 6'(node_y), 6'(node_x)};
    ring = {6'd4, 6'd4, 6'(ring_x)};
    repeat (2) @(negedge clk);
  endtask

  function automatic logic [FLIT_W-1:0] class_head(int x, int y, int z);
    logic [FLIT_W-1:0] f;
    f = head_flit(x, y, z, 0);
    f[HDR_NIC_BIT] = 1'b0;
    return f;
  endfunction

  // One head on this X+ input (the packet travels minus) and the classes it requests.
  task automatic class_case(string name, int node_x, int node_y, int ring_x, int vc,
                            int x, int y, logic [2:0] out, logic [1:0] allowed);
    int first_count;
    place(node_x, node_y, ring_x);
    first_count = heads_seen;
    send(vc, 1'b1, 1'b1, class_head(x, y, 0), 1'b1);
    drain(20);
    if (heads_seen != first_count + 1 || head_out != out || head_class != allowed) begin
      $error("class %0s: %0d requests, output %0d classes %b, expected output %0d classes %b",
             name, heads_seen - first_count, head_out, head_class, out, allowed);
      errors++;
    end
  endtask

  // A head whose classes have no hint waits while a head with another allowed class passes it.
  task automatic hint_case(string name, logic [2*NUM_PORTS-1:0] pattern, int node_x, int node_y,
                           int held_vc, int held_x, int held_y, int pass_vc, int pass_x, int pass_y);
    int first_count;
    int passed;
    place(node_x, node_y, 4);
    hints = pattern;
    first_count = heads_seen;
    send(held_vc, 1'b1, 1'b1, class_head(held_x, held_y, 0), 1'b1);
    send(pass_vc, 1'b1, 1'b1, class_head(pass_x, pass_y, 0), 1'b1);
    repeat (20) @(negedge clk);
    passed = heads_seen - first_count;
    if (passed != 1 || expect_q.size() != 1 || expect_q[0].vc != held_vc) begin
      $error("hint %0s: %0d heads requested, %0d flits left waiting, expected only vc %0d to wait",
             name, passed, expect_q.size(), held_vc);
      errors++;
    end
    hints = '1;
    drain(20);
    if (heads_seen - first_count != 2) begin
      $error("hint %0s: held head not requested once its class is offered", name);
      errors++;
    end
  endtask

  int events_corr = 0;
  int events_uncorr = 0;
  int events_discard = 0;

  always_ff @(posedge clk) begin
    events_corr <= events_corr + int'(ev_corr);
    events_uncorr <= events_uncorr + int'(ev_uncorr);
    events_discard <= events_discard + int'(ev_discard);
  end

  initial begin
    rx_valid = 1'b0;
    rx_vc = '0;
    rx_head = 1'b0;
    rx_tail = 1'b0;
    rx_poison = 1'b0;
    rx_flit = '0;
    rx_active = 1'b1;
    tx_ready = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      credit_sent[v] = -1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    tx_ready = 1'b1;
    repeat (4) @(negedge clk);

    // zero-load latency and age
    check_age_exact = 1'b1;
    send(0, 1'b1, 1'b1, head_flit(1, 2, 3, 100), 1'b1);
    drain(20);
    send(3, 1'b1, 1'b0, head_flit(0, 0, 0, 65530), 1'b1);
    send(3, 1'b0, 1'b1, random_flit(), 1'b1);
    drain(20);
    check_age_exact = 1'b0;
    if (credit_delay != 6) begin
      $error("zero-load credit %0d cycles after its flit, expected 6", credit_delay);
      errors++;
    end
    $display("zero load: %0d flits, credit after %0d cycles, %0d errors", received, credit_delay, errors);

    // one flit per cycle on one vc
    received = 0;
    check_bubbles = 1'b1;
    packet(1, 16, 2);
    for (int i = 0; i < 32; i++) begin
      packet(1, 1, 1);
    end
    drain(40);
    check_bubbles = 1'b0;
    $display("stream: %0d flits, %0d bubbles", received, bubbles);
    if (received != 48 || bubbles != 0) begin
      errors++;
    end

    // refusals and replay over all vcs
    grant_pct = 60;
    received = 0;
    for (int i = 0; i < 400; i++) begin
      packet($urandom % NUM_VC, 1 + $urandom % 5, $urandom % 4);
    end
    drain(200);
    grant_pct = 100;
    $display("replay: %0d flits, %0d errors", received, errors);

    // memory errors: single and double in the header group, single elsewhere
    rtr_sram_inject_pkg::arm_flip(3'd0, 3'd0, 64'h1 << 9);
    send(2, 1'b1, 1'b1, head_flit(1, 1, 1, 5), 1'b1);
    drain(20);
    begin
      logic [FLIT_W-1:0] f;
      logic [FLIT_W-1:0] seen;
      f = head_flit(3, 2, 1, 7);
      rtr_sram_inject_pkg::arm_flip(3'd0, 3'd0, (64'h1 << 20) | (64'h1 << 50));
      send(2, 1'b1, 1'b1, f, 1'b0);
      // the double error hits flit bits 14 and 43; bit 14 comes back from the header copy
      seen = f;
      seen[43] = !seen[43];
      expect_flit(2, 1'b1, 1'b1, 1'b1, seen);
    end
    drain(20);
    rtr_sram_inject_pkg::arm_flip(3'd0, 3'd5, 64'h1 << 63);
    send(2, 1'b1, 1'b1, head_flit(2, 2, 2, 9), 1'b1);
    drain(20);
    $display("memory errors: %0d corrected, %0d uncorrectable", events_corr, events_uncorr);
    if (events_corr != 2 || events_uncorr != 1) begin
      errors++;
    end

    // out-of-range head discarded with its packet
    send(NUM_VC - 2, 1'b1, 1'b0, head_flit(5, 0, 0, 0), 1'b0);
    send(NUM_VC - 2, 1'b0, 1'b0, random_flit(), 1'b0);
    send(NUM_VC - 2, 1'b0, 1'b1, random_flit(), 1'b0);
    send(NUM_VC - 2, 1'b1, 1'b1, head_flit(1, 0, 0, 0), 1'b1);
    drain(20);
    if (events_discard != 1 || credits[NUM_VC - 2] != ALLOW) begin
      $error("discard: %0d events, %0d credits", events_discard, credits[NUM_VC - 2]);
      errors++;
    end

    // partner reset in mid-packet: poisoned tail ends the packet
    begin
      send(NUM_VC - 1, 1'b1, 1'b0, head_flit(1, 0, 0, 0), 1'b1);
      send(NUM_VC - 1, 1'b0, 1'b0, random_flit(), 1'b1);
      rx_active = 1'b0;
      expect_flit(NUM_VC - 1, 1'b0, 1'b1, 1'b1, '0);
      // active is registered at the pin, so ready falls two cycles later
      @(negedge clk);
      if (!rx_ready) begin
        $error("ready fell one cycle after the partner's active");
        errors++;
      end
      @(negedge clk);
      if (rx_ready) begin
        $error("ready still high two cycles after the partner's active fell");
        errors++;
      end
      repeat (28) @(negedge clk);
      if (rx_ready || rx_credit != '0) begin
        $error("ready or credits while the partner is out");
        errors++;
      end
      rx_active = 1'b1;
      drain(20);
      if (!rx_ready) begin
        $error("ready did not return");
        errors++;
      end
      packet(NUM_VC - 1, 3, 1);
      drain(20);
    end

    // partner's sender out for one cycle, buffer empty: ready low for the minimum time only,
    // and the flits that meet it are ignored
    begin
      int discards;
      discards = events_discard;
      rx_active = 1'b0;
      @(negedge clk);
      rx_active = 1'b1;
      while (rx_ready) begin
        @(negedge clk);
      end
      late_flits();
      drain(20);
      check_ready_low("partner's sender reset", 3);
      check_credits("partner's sender reset");
      if (events_discard != discards) begin
        $error("partner's sender reset: %0d discard events", events_discard - discards);
        errors++;
      end
      packet(0, 2, 1);
      packet(1, 1, 1);
      drain(20);
      $display("sender reset: ready low %0d cycles, %0d errors", ready_low_last, errors);
    end

    // receiver reset for one cycle: late flits meet ready low
    begin
      tx_ready = 1'b0;
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      while (rx_ready) begin
        @(negedge clk);
      end
      late_flits();
      repeat (4) @(negedge clk);
      tx_ready = 1'b1;
      drain(20);
      check_ready_low("receiver reset", 3);
      check_credits("receiver reset");
      packet(0, 2, 1);
      packet(1, 1, 1);
      drain(20);
      $display("receiver reset: ready low %0d cycles, %0d errors", ready_low_last, errors);
    end

    // out-of-range packets cut by the partner's sender reset, on vc 1 well before it and on vc 2
    // in the last cycle of ready high: the next heads on both vcs are delivered
    begin
      int discards;
      discards = events_discard;
      send(1, 1'b1, 1'b0, head_flit(5, 0, 0, 0), 1'b0);
      repeat (4) @(negedge clk);
      rx_active = 1'b0;
      @(negedge clk);
      if (!rx_ready) begin
        $error("ready low one cycle after the partner's active fell");
        errors++;
      end
      force_flit(2, 1'b1, 1'b0, head_flit(0, 5, 0, 0));
      repeat (8) @(negedge clk);
      rx_active = 1'b1;
      drain(20);
      send(1, 1'b1, 1'b1, head_flit(1, 0, 0, 0), 1'b1);
      send(2, 1'b1, 1'b1, head_flit(2, 0, 0, 0), 1'b1);
      drain(20);
      if (events_discard != discards + 2) begin
        $error("discard across a drain: %0d events, expected 2", events_discard - discards);
        errors++;
      end
      check_credits("discard across a drain");
      $display("discard across a drain: %0d events, %0d errors", events_discard - discards, errors);
    end

    // credits owed when the partner's sender resets are dropped
    begin
      grant_pct = 0;
      for (int i = 0; i < 8; i++) begin
        send(0, 1'b1, 1'b1, head_flit(1, 0, 0, 0), 1'b1);
      end
      repeat (4) @(negedge clk);
      grant_pct = 100;
      while (rx_credit == '0) begin
        @(negedge clk);
      end
      rx_active = 1'b0;
      repeat (10) @(negedge clk);
      rx_active = 1'b1;
      drain(30);
      check_credits("credits across a drain");
      packet(0, 2, 1);
      drain(20);
      $display("credits across a drain: %0d errors", errors);
    end

    // classes of a head: ejection, staying in the ring, turning, dateline here or ahead
    begin
      int first_errors;
      first_errors = errors;
      class_case("ejection", 0, 0, 4, NUM_VC - 1, 0, 0, 3'd6, 2'b11);
      class_case("class 1 in the ring", 2, 0, 4, NUM_VC - 1, 1, 0, 3'd1, 2'b10);
      class_case("class 1 over the dateline", 0, 0, 4, NUM_VC - 1, 3, 0, 3'd1, 2'b10);
      class_case("after the wrap link", 3, 0, 4, 0, 2, 0, 3'd1, 2'b10);
      class_case("class 0 in the ring", 2, 0, 4, 0, 1, 0, 3'd1, 2'b11);
      class_case("dateline ahead in the ring", 2, 0, 8, 0, 7, 0, 3'd1, 2'b01);
      class_case("class 1 with the dateline ahead", 2, 0, 8, NUM_VC - 1, 7, 0, 3'd1, 2'b10);
      class_case("turn", 0, 0, 4, NUM_VC - 1, 0, 1, 3'd2, 2'b11);
      class_case("turn over the dateline", 0, 0, 4, 0, 0, 3, 3'd3, 2'b11);
      class_case("turn with the dateline ahead", 0, 2, 4, NUM_VC - 1, 0, 0, 3'd2, 2'b01);
      class_case("back the way it came", 0, 0, 4, NUM_VC - 1, 1, 0, 3'd0, 2'b11);
      hint_case("class 1 offered", {NUM_PORTS{2'b10}}, 0, 2, 0, 0, 0, 1, 0, 3);
      hint_case("class 0 offered", {NUM_PORTS{2'b01}}, 3, 0, 0, 2, 0, 1, 3, 3);
      place(0, 0, 4);
      $display("classes: %0d errors", errors - first_errors);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // a run that hangs ends here
  initial begin
    #50us;
    $error("watchdog: bench not finished after 50 us");
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
