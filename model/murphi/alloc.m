const
  NP: 2;
  NI: 2;
  NO: 1;
  NV: 2;
  QMAX: 2;
  ALLOW: 6;
  SAT: 5;
  FLIGHT: 4;
  WAIT: 4;
  PACKETS: 4;
  AGE_MAX: 1;
  DROP_IS_LOSS: false;
  PASS_OVER: true;
  PASS_SET: true;
  PASS_HOLD: 16;
  KEEP_SET: true;
  TURNS: true;
  HINTS: true;
  OLDER: 0;
  OLDER_STEADY: 0;

type
  port_t: 0..NP-1;
  ivc_t: 0..NI-1;
  out_t: 0..NO-1;
  ovc_t: 0..NV-1;
  age_t: 0..AGE_MAX;
  kind_t: enum { short, long };
  credit_t: 0..ALLOW;
  stream_t: enum { unstarted, running, ended };
  report_t: 0..SAT;

  flit_t: record
    head: boolean;
    tail: boolean;
    out: out_t;
    age: age_t;
  end;

  queue_t: record
    n: 0..QMAX;
    e: array [0..QMAX-1] of flit_t;
  end;

  req_t: record
    valid: boolean;
    ivc: ivc_t;
    head: boolean;
    tail: boolean;
    out: out_t;
    age: age_t;
    offset: 0..QMAX-1;
  end;

  sent_t: record
    valid: boolean;
    ivc: ivc_t;
    out: out_t;
    offset: 0..QMAX-1;
  end;

  grant_t: record
    valid: boolean;
    ovc: ovc_t;
  end;

  hist_t: record
    valid: boolean;
    port: port_t;
    ovc: ovc_t;
  end;

  bind_t: record
    valid: boolean;
    out: out_t;
    ovc: ovc_t;
  end;

  moving_t: record
    valid: boolean;
    port: port_t;
    ivc: ivc_t;
    head: boolean;
    tail: boolean;
    ovc: ovc_t;
  end;

  open_t: record
    valid: boolean;
    port: port_t;
    ivc: ivc_t;
  end;

var
  -- ports
  q: array [port_t] of array [ivc_t] of queue_t;
  spec: array [port_t] of array [ivc_t] of 0..QMAX;
  pass_q: array [port_t] of array [out_t] of boolean;
  hold: array [port_t] of 0..PASS_HOLD-1;
  unserved: array [port_t] of boolean;
  before: array [port_t] of array [out_t] of array [out_t] of boolean;
  req: array [port_t] of req_t;
  sent: array [port_t] of sent_t;
  xo: array [port_t] of moving_t;

  -- allocator
  lost: array [port_t] of boolean;
  gnt: array [port_t] of grant_t;
  owned: array [out_t] of array [ovc_t] of boolean;
  bind: array [port_t] of array [ivc_t] of bind_t;
  ptr: array [out_t] of ovc_t;
  hist: array [out_t] of array [0..2] of hist_t;
  credit_ok: array [out_t] of array [ovc_t] of boolean;
  hint_head: array [out_t] of boolean;
  hint_idle: array [out_t] of boolean;
  hint_body: array [port_t] of array [ivc_t] of boolean;

  -- output stages
  xi: array [out_t] of moving_t;
  credit: array [out_t] of array [ovc_t] of credit_t;
  report: array [out_t] of array [ovc_t] of report_t;

  -- checks
  down: array [out_t] of array [ovc_t] of open_t;
  idle: array [out_t] of 0..WAIT;

  -- packets still to come
  left: 0..PACKETS;

  -- steady older streams
  steady: stream_t;

function present(o: out_t; v: ovc_t): boolean;
begin
  return o = 0 | v = 0;
end;

function head_room(o: out_t): boolean;
begin
  return exists v: ovc_t do present(o, v) & !owned[o][v] & credit_ok[o][v] endexists;
end;

function grantable(p: port_t; r: req_t): boolean;
begin
  if r.head then
    return head_room(r.out);
  endif;
  if !bind[p][r.ivc].valid then
    error "body request without a binding";
  endif;
  if bind[p][r.ivc].out != r.out then
    error "body request for another output than its head";
  endif;
  return credit_ok[r.out][bind[p][r.ivc].ovc];
end;

function front_grantable(p: port_t; i: ivc_t; o: out_t): boolean;
begin
  if q[p][i].n = 0 then
    return false;
  endif;
  if q[p][i].e[0].out != o then
    return false;
  endif;
  if sent[p].valid & gnt[p].valid & sent[p].ivc = i then
    return false;
  endif;
  if q[p][i].e[0].head then
    return head_room(o);
  endif;
  return credit_ok[o][bind[p][i].ovc];
end;

procedure clear_moving(var m: moving_t);
begin
  m.valid := false;
  undefine m.port;
  undefine m.ivc;
  undefine m.head;
  undefine m.tail;
  undefine m.ovc;
end;

procedure clear_req(var r: req_t);
begin
  r.valid := false;
  undefine r.ivc;
  undefine r.head;
  undefine r.tail;
  undefine r.out;
  undefine r.age;
  undefine r.offset;
end;

procedure clear_bind(var b: bind_t);
begin
  b.valid := false;
  undefine b.out;
  undefine b.ovc;
end;

procedure clear_hist(var h: hist_t);
begin
  h.valid := false;
  undefine h.port;
  undefine h.ovc;
end;

procedure clear_open(var d: open_t);
begin
  d.valid := false;
  undefine d.port;
  undefine d.ivc;
end;

startstate
begin
  for p: port_t do
    for i: ivc_t do
      q[p][i].n := 0;
      undefine q[p][i].e;
      spec[p][i] := 0;
      clear_bind(bind[p][i]);
      hint_body[p][i] := true;
    endfor;
    for o: out_t do
      pass_q[p][o] := false;
    endfor;
    hold[p] := 0;
    unserved[p] := false;
    for o: out_t do
      for j: out_t do
        before[p][o][j] := o > j;
      endfor;
    endfor;
    clear_req(req[p]);
    sent[p].valid := false;
    undefine sent[p].ivc;
    undefine sent[p].out;
    undefine sent[p].offset;
    clear_moving(xo[p]);
    lost[p] := false;
    gnt[p].valid := false;
    undefine gnt[p].ovc;
  endfor;
  for o: out_t do
    for v: ovc_t do
      owned[o][v] := false;
      if present(o, v) then
        credit[o][v] := ALLOW;
        report[o][v] := SAT;
      else
        credit[o][v] := 0;
        report[o][v] := 0;
      endif;
      credit_ok[o][v] := present(o, v);
      clear_open(down[o][v]);
    endfor;
    ptr[o] := 0;
    for k := 0 to 2 do
      clear_hist(hist[o][k]);
    endfor;
    hint_head[o] := true;
    hint_idle[o] := true;
    clear_moving(xi[o]);
    idle[o] := 0;
  endfor;
  left := PACKETS;
  steady := unstarted;
end;

ruleset ip: 0..NP; ii: ivc_t; kind: kind_t; io: out_t; ia: age_t; cr: 0..NO*NV; os: 0..(OLDER | OLDER_STEADY) do
rule "cycle"
  (ip = NP -> (ii = 0 & kind = short & io = 0 & ia = 0))
  & (ip < NP -> (left > 0 & q[ip][ii].n + (kind = long ? 2 : 1) <= QMAX & (NP > 1 & ip = 0 -> io = 0)))
  & (cr < NO*NV -> (present(cr / NV, cr % NV) & credit[cr / NV][cr % NV] < ALLOW))
  & (os | OLDER | OLDER_STEADY) = (OLDER | OLDER_STEADY)
  & ((os & OLDER_STEADY) = 0 | (os & OLDER_STEADY) = OLDER_STEADY)
  & (steady = ended -> (os & OLDER_STEADY) = 0)
==>
var
  m: moving_t;
  o: out_t;
  v: ovc_t;
  c: 0..ALLOW;
  ret: boolean;
  dropped: array [port_t] of boolean;
  live: array [port_t] of boolean;
  win: array [out_t] of 0..NP;
  older: array [out_t] of boolean;
  won: array [port_t] of boolean;
  pick: 0..NV;
  granted: boolean;
  sent_ivc: ivc_t;
  fresh: array [out_t] of hist_t;
  r: req_t;
  old_gnt: array [port_t] of grant_t;
  old_req: array [port_t] of req_t;
  loss: boolean;
  pass_out: out_t;
  pass_live: array [out_t] of boolean;
  skip: array [out_t] of boolean;
  best: 0..NI;
  fallback: 0..NI;
  turn: 0..NI;
  f: flit_t;
  waiting: boolean;
  len: 1..2;
  ahead: -FLIGHT..SAT;
  margin: -2..ALLOW;
  next_ok: array [out_t] of array [ovc_t] of boolean;
  next_hint_head: array [out_t] of boolean;
  next_hint_idle: array [out_t] of boolean;
  next_hint_body: array [port_t] of array [ivc_t] of boolean;
begin
  -- hints of the next cycle
  for oo: out_t do
    next_hint_head[oo] := head_room(oo);
  endfor;
  for p: port_t do
    for i: ivc_t do
      next_hint_body[p][i] := !bind[p][i].valid | credit_ok[bind[p][i].out][bind[p][i].ovc];
    endfor;
  endfor;

  -- output stage
  for oo: out_t do
    m := xi[oo];
    for vv: ovc_t do
      if present(oo, vv) then
        c := credit[oo][vv];
        ret := cr = oo*NV + vv;
        if m.valid & m.ovc = vv then
          if c = 0 then
            error "flit sent without a credit";
          endif;
          c := c - 1;
          if m.head then
            if down[oo][vv].valid then
              error "head inside an open packet on an output VC";
            endif;
            if !m.tail then
              down[oo][vv].valid := true;
              down[oo][vv].port := m.port;
              down[oo][vv].ivc := m.ivc;
            endif;
          else
            if !down[oo][vv].valid | down[oo][vv].port != m.port | down[oo][vv].ivc != m.ivc then
              error "body on an output VC its head did not bind";
            endif;
            if m.tail then
              clear_open(down[oo][vv]);
            endif;
          endif;
        endif;
        if ret then
          c := c + 1;
        endif;
        credit[oo][vv] := c;
      endif;
    endfor;
  endfor;

  -- crossbar
  for oo: out_t do
    if hist[oo][1].valid then
      m := xo[hist[oo][1].port];
      if !m.valid | m.ovc != hist[oo][1].ovc then
        error "crossbar select without its flit";
      endif;
      xi[oo] := m;
    else
      clear_moving(xi[oo]);
    endif;
  endfor;

  -- allocator
  for p: port_t do
    old_gnt[p] := gnt[p];
    old_req[p] := req[p];
    dropped[p] := lost[p];
    live[p] := req[p].valid & !dropped[p];
    won[p] := false;
  endfor;
  -- older streams from the ports outside the model
  for oo: out_t do
    older[oo] := ((os >> oo) & 1) = 1;
  endfor;
  -- a steady stream may end, so that the liveness property can hold
  if OLDER_STEADY != 0 then
    if steady = unstarted & (os & OLDER_STEADY) != 0 then
      steady := running;
    elsif steady = running & (os & OLDER_STEADY) = 0 then
      steady := ended;
    endif;
  endif;

  for oo: out_t do
    win[oo] := NP;
    for p: port_t do
      if live[p] & req[p].out = oo & !older[oo] then
        if grantable(p, req[p]) then
          if win[oo] = NP then
            win[oo] := p;
          elsif req[p].age > req[win[oo]].age then
            win[oo] := p;
          endif;
        endif;
      endif;
    endfor;
    if win[oo] < NP then
      won[win[oo]] := true;
    endif;
    next_hint_idle[oo] := win[oo] = NP & !older[oo];
  endfor;

  for oo: out_t do
    waiting := exists p: port_t do
                 !won[p] & exists i: ivc_t do front_grantable(p, i, oo) endexists
               endexists;
    if win[oo] = NP & !older[oo] & waiting then
      if idle[oo] = WAIT then
        error "output idle while a front flit for it is grantable";
      endif;
      idle[oo] := idle[oo] + 1;
    else
      idle[oo] := 0;
    endif;
  endfor;

  for oo: out_t do
    clear_hist(fresh[oo]);
    if win[oo] < NP then
      r := req[win[oo]];
      if r.head then
        pick := NV;
        for k := 0 to NV-1 do
          v := (ptr[oo] + k) % NV;
          if pick = NV & present(oo, v) & !owned[oo][v] & credit_ok[oo][v] then
            pick := v;
          endif;
        endfor;
        ptr[oo] := (pick + 1) % NV;
        if !r.tail then
          owned[oo][pick] := true;
          bind[win[oo]][r.ivc].valid := true;
          bind[win[oo]][r.ivc].out := oo;
          bind[win[oo]][r.ivc].ovc := pick;
        endif;
      else
        pick := bind[win[oo]][r.ivc].ovc;
        if r.tail then
          owned[oo][pick] := false;
          clear_bind(bind[win[oo]][r.ivc]);
        endif;
      endif;
      margin := credit[oo][pick];
      for k := 0 to 1 do
        if hist[oo][k].valid & hist[oo][k].ovc = pick then
          margin := margin - 1;
        endif;
      endfor;
      if margin < 1 then
        error "grant without a credit";
      endif;
      fresh[oo].valid := true;
      fresh[oo].port := win[oo];
      fresh[oo].ovc := pick;
    endif;
  endfor;

  -- credit view of the next cycle
  for oo: out_t do
    for vv: ovc_t do
      ahead := report[oo][vv];
      if fresh[oo].valid & fresh[oo].ovc = vv then
        ahead := ahead - 1;
      endif;
      for k := 0 to FLIGHT-2 do
        if hist[oo][k].valid & hist[oo][k].ovc = vv then
          ahead := ahead - 1;
        endif;
      endfor;
      next_ok[oo][vv] := present(oo, vv) & ahead > 0;
    endfor;
  endfor;

  for oo: out_t do
    for k := 2 to 1 by -1 do
      hist[oo][k] := hist[oo][k-1];
    endfor;
    hist[oo][0] := fresh[oo];
  endfor;

  for p: port_t do
    if won[p] then
      gnt[p].valid := true;
      gnt[p].ovc := hist[req[p].out][0].ovc;
    else
      gnt[p].valid := false;
      undefine gnt[p].ovc;
    endif;
    if DROP_IS_LOSS then
      lost[p] := req[p].valid & !won[p];
    else
      lost[p] := live[p] & !won[p];
    endif;
  endfor;

  -- ports
  for p: port_t do
    clear_moving(xo[p]);
    loss := sent[p].valid & !old_gnt[p].valid;
    if loss != dropped[p] then
      error "port and allocator disagree on a drop";
    endif;
    if loss then
      pass_out := sent[p].out;
      for oo: out_t do
        if oo != pass_out then
          before[p][pass_out][oo] := false;
          before[p][oo][pass_out] := true;
        endif;
      endfor;
      for i: ivc_t do
        spec[p][i] := 0;
      endfor;
    endif;

    granted := sent[p].valid & old_gnt[p].valid;
    if granted then
      sent_ivc := sent[p].ivc;
      alias qq: q[p][sent[p].ivc] do
        if sent[p].offset != 0 then
          error "grant for a flit behind its VC's front";
        endif;
        xo[p].valid := true;
        xo[p].port := p;
        xo[p].ivc := sent[p].ivc;
        xo[p].head := qq.e[0].head;
        xo[p].tail := qq.e[0].tail;
        xo[p].ovc := old_gnt[p].ovc;
        for k := 0 to QMAX-1 do
          if k < QMAX-1 then
            qq.e[k] := qq.e[k+1];
          endif;
        endfor;
        undefine qq.e[QMAX-1];
        qq.n := qq.n - 1;
        spec[p][sent[p].ivc] := spec[p][sent[p].ivc] - 1;
      endalias;
    endif;

    sent[p].valid := old_req[p].valid & (DROP_IS_LOSS | !loss);
    if sent[p].valid then
      sent[p].ivc := old_req[p].ivc;
      sent[p].out := old_req[p].out;
      sent[p].offset := old_req[p].offset;
      if granted & old_req[p].ivc = sent_ivc then
        sent[p].offset := sent[p].offset - 1;
      endif;
    else
      undefine sent[p].ivc;
      undefine sent[p].out;
      undefine sent[p].offset;
    endif;

    for oo: out_t do
      pass_live[oo] := pass_q[p][oo] & ((KEEP_SET & unserved[p]) | !hint_idle[oo]);
      skip[oo] := pass_live[oo] | (loss & PASS_OVER & oo = pass_out);
    endfor;
    best := NI;
    fallback := NI;
    turn := NI;
    for i: ivc_t do
      if spec[p][i] < q[p][i].n then
        f := q[p][i].e[spec[p][i]];
        if !HINTS | (f.head ? hint_head[f.out] : hint_body[p][i]) then
          if !skip[f.out] then
            if best = NI then
              best := i;
            elsif f.age > q[p][best].e[spec[p][best]].age then
              best := i;
            endif;
          endif;
          if fallback = NI then
            fallback := i;
          elsif f.age > q[p][fallback].e[spec[p][fallback]].age then
            fallback := i;
          endif;
          if turn = NI then
            turn := i;
          else
            alias t: q[p][turn].e[spec[p][turn]] do
              if f.out = t.out ? f.age > t.age : before[p][f.out][t.out] then
                turn := i;
              endif;
            endalias;
          endif;
        endif;
      endif;
    endfor;
    -- passed-over VCs only when nothing else is ready, a replay taking the output refused longest ago
    if best = NI & PASS_OVER & PASS_SET then
      if TURNS & loss then
        best := turn;
      else
        best := fallback;
      endif;
    endif;

    -- the hold counter is cleared with the set, because its value does not matter while the set is empty
    if PASS_OVER & PASS_SET then
      if loss then
        for oo: out_t do
          pass_q[p][oo] := skip[oo];
        endfor;
        hold[p] := PASS_HOLD - 1;
      elsif hold[p] = 0 then
        for oo: out_t do
          pass_q[p][oo] := false;
        endfor;
      else
        pass_q[p] := pass_live;
        hold[p] := hold[p] - 1;
      endif;
      if forall oo: out_t do !pass_q[p][oo] endforall then
        hold[p] := 0;
      endif;
    endif;

    if loss then
      unserved[p] := true;
    elsif granted then
      unserved[p] := false;
    endif;

    if best = NI then
      clear_req(req[p]);
    else
      f := q[p][best].e[spec[p][best]];
      req[p].valid := true;
      req[p].ivc := best;
      req[p].head := f.head;
      req[p].tail := f.tail;
      req[p].out := f.out;
      req[p].age := f.age;
      req[p].offset := spec[p][best];
      spec[p][best] := spec[p][best] + 1;
    endif;
  endfor;

  -- report, view and hints
  for oo: out_t do
    for vv: ovc_t do
      report[oo][vv] := credit[oo][vv] < SAT ? credit[oo][vv] : SAT;
    endfor;
  endfor;
  credit_ok := next_ok;
  hint_head := next_hint_head;
  hint_idle := next_hint_idle;
  hint_body := next_hint_body;

  -- new packet
  if ip < NP then
    left := left - 1;
    len := kind = long ? 2 : 1;
    alias qq: q[ip][ii] do
      for k := 0 to 1 do
        if k < len then
          qq.e[qq.n].head := k = 0;
          qq.e[qq.n].tail := k = len - 1;
          qq.e[qq.n].out := io;
          qq.e[qq.n].age := ia;
          qq.n := qq.n + 1;
        endif;
      endfor;
    endalias;
  endif;
end;
endruleset;

function binders(o: out_t; v: ovc_t): 0..NP*NI;
var n: 0..NP*NI;
begin
  n := 0;
  for p: port_t do
    for i: ivc_t do
      if bind[p][i].valid then
        if bind[p][i].out = o & bind[p][i].ovc = v then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "output VC owned by one packet"
  forall o: out_t do forall v: ovc_t do
    binders(o, v) = (owned[o][v] ? 1 : 0)
  endforall endforall;

liveness "every queued flit leaves"
  forall p: port_t do forall i: ivc_t do q[p][i].n = 0 endforall endforall;
