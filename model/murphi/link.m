const
  NV: 2;
  ALLOW: 2;
  DEPTH: 4;
  READY_LOW: 3;
  DRAIN_ENDS_DISCARD: true;

type
  vc_t: 0..NV-1;
  pick_t: 0..NV;
  kind_t: enum { short, long, bad_long };
  count_t: 0..ALLOW;
  pend_t: 0..ALLOW;
  low_t: 0..READY_LOW-1;
  fill_t: 0..DEPTH;

  flit_t: record
    valid: boolean;
    vc: vc_t;
    head: boolean;
    tail: boolean;
    bad: boolean;
    tag: boolean;
  end;

  entry_t: record
    head: boolean;
    tail: boolean;
    poison: boolean;
    tag: boolean;
  end;

  queue_t: record
    n: fill_t;
    e: array [0..DEPTH-1] of entry_t;
  end;

var
  -- sender
  s_active: boolean;
  s_prev: boolean;
  s_credit: array [vc_t] of count_t;
  s_open: array [vc_t] of boolean;
  s_cut: array [vc_t] of boolean;
  src_open: array [vc_t] of boolean;
  src_tag: array [vc_t] of boolean;
  tx: flit_t;

  -- wires
  w_flit: flit_t;
  w_credit: array [vc_t] of boolean;
  w_ready: boolean;
  w_active: boolean;

  -- receiver
  r_ready: boolean;
  r_low: low_t;
  r_credit: array [vc_t] of boolean;
  r_pend: array [vc_t] of pend_t;
  r_prev: boolean;
  r_drain: boolean;
  r_open: array [vc_t] of boolean;
  r_discard: array [vc_t] of boolean;
  r_buf: array [vc_t] of queue_t;

  -- consumer behind the buffer
  o_open: array [vc_t] of boolean;
  o_tag: array [vc_t] of boolean;

  -- no further resets once set
  calm: boolean;

function linked(q: queue_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i := 0 to DEPTH-1 do
    if i < q.n then
      if !q.e[i].poison then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function filled(): 0..NV*DEPTH;
var n: 0..NV*DEPTH;
begin
  n := 0;
  for v: vc_t do
    n := n + r_buf[v].n;
  endfor;
  return n;
end;

procedure clear_flit(var f: flit_t);
begin
  f.valid := false;
  undefine f.vc;
  undefine f.head;
  undefine f.tail;
  undefine f.bad;
  undefine f.tag;
end;

procedure clear_queue(var q: queue_t);
begin
  q.n := 0;
  for i := 0 to DEPTH-1 do
    undefine q.e[i];
  endfor;
end;

procedure push(var q: queue_t; head: boolean; tail: boolean; poison: boolean; tag: boolean);
begin
  if q.n = DEPTH then
    error "buffer entry written beyond depth";
  endif;
  q.e[q.n].head := head;
  q.e[q.n].tail := tail;
  q.e[q.n].poison := poison;
  if poison then
    undefine q.e[q.n].tag;
  else
    q.e[q.n].tag := tag;
  endif;
  q.n := q.n + 1;
end;

procedure pop(var q: queue_t);
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < q.n then
      q.e[i] := q.e[i+1];
    endif;
  endfor;
  q.n := q.n - 1;
  undefine q.e[q.n];
end;

procedure reset_sender();
begin
  s_active := false;
  s_prev := true;
  for v: vc_t do
    s_credit[v] := 0;
    s_open[v] := false;
    s_cut[v] := false;
    src_open[v] := false;
    src_tag[v] := false;
  endfor;
  clear_flit(tx);
end;

procedure reset_receiver();
begin
  r_ready := false;
  r_low := 0;
  r_prev := false;
  r_drain := false;
  for v: vc_t do
    r_credit[v] := false;
    r_pend[v] := 0;
    r_open[v] := false;
    r_discard[v] := false;
    clear_queue(r_buf[v]);
    o_open[v] := false;
    undefine o_tag[v];
  endfor;
end;

function quiet(): boolean;
begin
  return s_active & w_active & r_ready & w_ready & s_prev
       & !tx.valid & !w_flit.valid & !r_drain
       & forall v: vc_t do
           !s_open[v] & !s_cut[v] & !src_open[v] & !w_credit[v] & !r_credit[v]
           & r_pend[v] = 0 & !r_open[v] & !r_discard[v] & r_buf[v].n = 0 & !o_open[v]
         endforall;
end;

startstate
begin
  reset_sender();
  reset_receiver();
  clear_flit(w_flit);
  for v: vc_t do
    w_credit[v] := false;
  endfor;
  w_ready := false;
  w_active := false;
  calm := false;
end;

rule "calm"
  !calm
==>
begin
  calm := true;
end;

ruleset sr: boolean; rr: boolean; sv: pick_t; k: kind_t; rv: pick_t do
rule "cycle"
  !(calm & (sr | rr))
  & (sv = NV -> k = short)
  & (sv < NV -> (!sr
                 & (src_open[sv] -> k = short)
                 & !(w_ready & s_credit[sv] = 0 & !s_cut[sv])))
  & (rv < NV -> (!rr & r_buf[rv].n > 0))
==>
var
  rdy: boolean;
  rise: boolean;
  fall: boolean;
  cut: array [vc_t] of boolean;
  credit: array [vc_t] of count_t;
  f: flit_t;
  nx_tx: flit_t;
  act: boolean;
  act_fall: boolean;
  free_at_start: 0..NV*DEPTH;
  add: array [vc_t] of 0..2;
  e: entry_t;
  done: boolean;
  old_tx: flit_t;
  old_credit: array [vc_t] of boolean;
  old_ready: boolean;
  old_active: boolean;
begin
  old_tx := tx;
  old_ready := r_ready;
  old_active := s_active;
  for v: vc_t do
    old_credit[v] := r_credit[v];
  endfor;

  -- sender
  if sr then
    reset_sender();
  else
    rdy := w_ready;
    rise := rdy & !s_prev;
    fall := !rdy & s_prev;

    for v: vc_t do
      cut[v] := s_cut[v] | (fall & s_open[v]);
      if cut[v] then
        s_open[v] := false;
      endif;
      if !rdy then
        credit[v] := 0;
      elsif rise then
        if w_credit[v] then
          error "credit pulse on the ready rise";
        endif;
        credit[v] := ALLOW;
      else
        credit[v] := s_credit[v];
        if w_credit[v] then
          if credit[v] = ALLOW then
            error "credit beyond the allowance";
          endif;
          credit[v] := credit[v] + 1;
        endif;
      endif;
    endfor;

    clear_flit(nx_tx);
    if sv < NV then
      f.valid := true;
      f.vc := sv;
      f.head := !src_open[sv];
      f.tail := src_open[sv] | k = short;
      f.bad := f.head & k = bad_long;
      if f.head then
        src_tag[sv] := !src_tag[sv];
      endif;
      f.tag := src_tag[sv];
      src_open[sv] := !f.tail;

      if rdy & !cut[sv] & s_credit[sv] > 0 then
        nx_tx := f;
        credit[sv] := credit[sv] - 1;
        s_open[sv] := !f.tail;
      else
        cut[sv] := !f.tail;
      endif;
    endif;

    for v: vc_t do
      s_cut[v] := cut[v];
      s_credit[v] := credit[v];
    endfor;
    tx := nx_tx;
    s_prev := rdy;
    s_active := true;
  endif;

  -- receiver
  if rr then
    reset_receiver();
  else
    act := w_active;
    act_fall := !act & r_prev;
    free_at_start := NV*DEPTH - filled();
    for v: vc_t do
      add[v] := 0;
    endfor;

    -- read by the consumer
    if rv < NV then
      e := r_buf[rv].e[0];
      pop(r_buf[rv]);
      if e.head then
        if o_open[rv] then
          error "head inside an open packet at the output";
        endif;
        o_open[rv] := !e.tail;
        if e.tail then
          undefine o_tag[rv];
        else
          o_tag[rv] := e.tag;
        endif;
      else
        if !o_open[rv] then
          error "body without its head at the output";
        endif;
        if !e.poison & e.tag != o_tag[rv] then
          error "body of another packet at the output";
        endif;
        if e.tail then
          o_open[rv] := false;
          undefine o_tag[rv];
        endif;
      endif;
      if !e.poison & !r_drain then
        add[rv] := add[rv] + 1;
      endif;
    endif;

    -- link receive
    if w_flit.valid & r_ready then
      if r_drain then
        error "flit accepted while draining";
      endif;
      f := w_flit;
      if r_discard[f.vc] then
        if f.head then
          error "head while discarding";
        endif;
        add[f.vc] := add[f.vc] + 1;
        r_discard[f.vc] := !f.tail;
      elsif f.head then
        if r_open[f.vc] then
          error "head inside an open packet";
        endif;
        if f.bad then
          add[f.vc] := add[f.vc] + 1;
          r_discard[f.vc] := !f.tail;
        else
          if free_at_start = 0 then
            error "no free entry for an accepted flit";
          endif;
          push(r_buf[f.vc], true, f.tail, false, f.tag);
          r_open[f.vc] := !f.tail;
        endif;
      else
        if !r_open[f.vc] then
          error "body without its head";
        endif;
        if free_at_start = 0 then
          error "no free entry for an accepted flit";
        endif;
        push(r_buf[f.vc], false, f.tail, false, f.tag);
        r_open[f.vc] := !f.tail;
      endif;
      if linked(r_buf[f.vc]) > ALLOW then
        error "flit accepted beyond the allowance";
      endif;
    endif;

    -- poisoned tails for open packets
    if r_drain & free_at_start > 0 then
      done := false;
      for v: vc_t do
        if !done & r_open[v] then
          push(r_buf[v], false, true, true, false);
          r_open[v] := false;
          done := true;
        endif;
      endfor;
    endif;

    -- pending credits
    for v: vc_t do
      if r_drain | act_fall then
        r_pend[v] := 0;
        r_credit[v] := false;
      else
        r_credit[v] := r_pend[v] > 0;
        if r_pend[v] + add[v] - (r_pend[v] > 0 ? 1 : 0) > ALLOW then
          error "pending credits beyond the allowance";
        endif;
        r_pend[v] := r_pend[v] + add[v] - (r_pend[v] > 0 ? 1 : 0);
      endif;
    endfor;

    -- ready and draining
    r_ready := act & !r_drain & (r_ready | r_low = READY_LOW-1);
    if old_ready then
      r_low := 0;
    elsif r_low < READY_LOW-1 then
      r_low := r_low + 1;
    endif;
    if act_fall then
      r_drain := true;
      if DRAIN_ENDS_DISCARD then
        for v: vc_t do
          r_discard[v] := false;
        endfor;
      endif;
    elsif r_drain & act & filled() = 0 & forall v: vc_t do !r_open[v] endforall then
      r_drain := false;
    endif;
    r_prev := act;
  endif;

  -- wires
  w_flit := old_tx;
  w_ready := old_ready;
  w_active := old_active;
  for v: vc_t do
    w_credit[v] := old_credit[v];
  endfor;
end;
endruleset;

invariant "no credit duplicated"
  forall v: vc_t do
    s_credit[v]
    + (tx.valid & tx.vc = v ? 1 : 0)
    + (w_flit.valid & w_flit.vc = v ? 1 : 0)
    + linked(r_buf[v])
    + r_pend[v]
    + (r_credit[v] ? 1 : 0)
    + (w_credit[v] ? 1 : 0)
    <= ALLOW
  endforall;

invariant "no credit lost"
  quiet() -> forall v: vc_t do s_credit[v] = ALLOW endforall;

liveness "link settles"
  quiet();
