-- Rehoming protocol of the cluster atom buffer at message level

const
  NS: 2;            -- slices; port NS is the router
  E: 4;             -- atom entries per slice
  D: 2;             -- descriptors per slice
  C: 3;             -- clusters 1 and 2 start in slices, 3 comes from another node
  XDEPTH: 3;        -- crossbar receive buffers and slice rho_in buffers
  IB: 3;            -- inbound transit buffer
  OB: 3;            -- outbound transit buffer
  RB: 2;            -- router receive buffer
  QMAX: 4;
  TOGGLES: 2;       -- link changes, starting from up

  -- Protocol rules. Each one set to false gives a counterexample.
  RULE_REQ_LOW: true;       -- a slice is served again only after its request was seen low
  RULE_WHOLE: true;         -- the inbound head is sent to its slice only when its three flits are in
  RULE_DELIVER_WHOLE: true; -- from a link drop, whole moves are still delivered
  RULE_GRANT_AFTER: true;   -- the 256 link-up credits wait for the drain
  RULE_RESEND: true;        -- an outbound packet is kept until the router has its last flit, and sent again after a drop
  RULE_ROUTER_RESEND: true; -- the router does the same for the other node's move

type
  slice_t: 0..NS-1;
  port_t: 0..NS;
  lock_t: 0..NS+1;          -- NS+1 is free
  entry_t: 0..E-1;
  cl_t: 0..C;               -- 0 is none
  cid_t: 1..C;
  idx_t: 0..2;
  count_t: 0..4;
  mask_t: array [entry_t] of boolean;

  flit_t: record
    cl: cid_t;
    idx: idx_t;
    dest: port_t;           -- flit 0 only
    mask: mask_t;           -- flit 0 to a slice only
  end;

  queue_t: record
    len: 0..QMAX;
    f: array [0..QMAX-1] of flit_t;
  end;

  wire_t: record
    valid: boolean;
    f: flit_t;
  end;

  answer_t: record
    valid: boolean;
    grant: boolean;
    mask: mask_t;
    cl: cid_t;              -- the cluster that the answer is for (checking only)
  end;

  ask_t: record
    valid: boolean;
    count: count_t;
    cl: cid_t;
  end;

  requester_t: record
    state: enum {RQ_IDLE, RQ_WAIT, RQ_SEND};
    cl: cid_t;
    dest: port_t;
    mask: mask_t;
    idx: idx_t;
    wire: boolean;          -- rsv_req_valid
    wire_cl: cid_t;         -- values held on the request pins
    wire_dest: port_t;
  end;

  receiver_t: record
    cl: cl_t;
    idx: idx_t;
  end;

  status_t: enum {UNBORN, REMOTE, HOME, TRANSIT, DEPARTED, LOST};

var
  -- slices
  owner: array [slice_t] of array [entry_t] of cl_t;
  taken: array [slice_t] of array [entry_t] of boolean;
  desc_used: array [slice_t] of 0..D;
  rq: array [slice_t] of requester_t;
  ask: array [slice_t] of ask_t;
  give: array [slice_t] of answer_t;
  ans: array [slice_t] of answer_t;
  rin: array [slice_t] of queue_t;
  rx: array [slice_t] of receiver_t;

  -- reservation unit
  rs_busy: boolean;
  rs_asker: port_t;
  rs_target: slice_t;
  seen: array [slice_t] of boolean;
  served: array [slice_t] of boolean;
  claim: enum {CL_NONE, CL_REL};
  ib_ptr: slice_t;
  ib_refusals: 0..NS;
  ib_dest: slice_t;
  ib_mask: mask_t;
  ib_first: boolean;
  out_rsv: 0..OB;

  -- crossbar
  xin: array [slice_t] of queue_t;
  lock: array [port_t] of lock_t;
  route: array [port_t] of port_t;

  -- router links and transit buffers
  link: boolean;
  toggles: 0..TOGGLES;
  inb: queue_t;
  flush_pend: boolean;
  ib_granted: boolean;
  rt_cred: 0..IB;           -- credits that the router holds for the inbound buffer
  win: wire_t;
  outb: queue_t;
  oc: 0..RB;                -- credits that the top holds for the router
  outk: queue_t;            -- flits that have left, kept until the router has their packet's last flit
  wout: wire_t;

  -- router
  rt_buf: queue_t;
  rt_granted: boolean;
  rt_rx: receiver_t;
  rt_tx: receiver_t;
  rt_tx_sent: boolean;      -- the last flit of rt_tx has left, and the block has not taken it yet
  rt_granted_move: boolean; -- the other node's cluster holds its reservation here
  next_ext: 3..C+1;

  -- checking only
  status: array [cid_t] of status_t;
  where: array [cid_t] of slice_t;
  size: array [cid_t] of count_t;
  pend: array [cid_t] of boolean;
  pdest: array [cid_t] of slice_t;
  pmask: array [cid_t] of mask_t;
  doomed: array [cid_t] of boolean;
  flits: array [cid_t] of 0..3;         -- flits of the cluster that exist anywhere     -- cut at the router while its slice still sends

-- queues

procedure push(var q: queue_t; cap: 0..QMAX; f: flit_t);
begin
  if q.len >= cap then
    error "buffer overflow";
  end;
  q.f[q.len] := f;
  q.len := q.len + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QMAX-2 do
    if i + 1 < q.len then
      q.f[i] := q.f[i+1];
    end;
  end;
  q.len := q.len - 1;
  undefine q.f[q.len];
end;

function contains(var q: queue_t; c: cid_t; i: idx_t): boolean;
begin
  for k: 0..QMAX-1 do
    if k < q.len then
      if q.f[k].cl = c & q.f[k].idx = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds(var q: queue_t; c: cid_t): boolean;
begin
  for k: 0..QMAX-1 do
    if k < q.len then
      if q.f[k].cl = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a flit of the cluster kept in the outbound buffer after it left

function kept(c: cid_t): boolean;
begin
  for k: 0..QMAX-1 do
    if k < outk.len then
      if outk.f[k].cl = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a flit lost with the link

procedure lose(c: cid_t);
begin
  if status[c] = TRANSIT then
    status[c] := LOST;
  elsif status[c] = HOME then
    doomed[c] := true;
  end;
end;

procedure drop(f: flit_t);
begin
  flits[f.cl] := flits[f.cl] - 1;
  lose(f.cl);
end;

-- a flit dropped whose packet is sent again
procedure discard(f: flit_t);
begin
  flits[f.cl] := flits[f.cl] - 1;
end;

-- At a drop the router keeps a packet whose last flit it has, and drops one that the
-- drop cut, whose sender sends it again.
procedure router_cut();
var n: 0..QMAX;
begin
  n := 0;
  for k: 0..QMAX-1 do
    if k < rt_buf.len then
      if rt_buf.f[k].idx = 2 then
        n := k + 1;
      end;
    end;
  end;
  while rt_buf.len > n do
    rt_buf.len := rt_buf.len - 1;
    if RULE_RESEND then
      discard(rt_buf.f[rt_buf.len]);
    else
      drop(rt_buf.f[rt_buf.len]);
    end;
    undefine rt_buf.f[rt_buf.len];
  end;
  if n = 0 & rt_rx.cl != 0 then
    if !RULE_RESEND then
      lose(rt_rx.cl);
    end;
    rt_rx.cl := 0;
    undefine rt_rx.idx;
  end;
end;

-- The kept flits go back in front of the outbound buffer, to be sent again in order.
procedure rewind();
var q: queue_t;
begin
  q.len := 0;
  for k: 0..QMAX-1 do
    if k < outk.len then
      push(q, OB, outk.f[k]);
      flits[outk.f[k].cl] := flits[outk.f[k].cl] + 1;
    end;
  end;
  for k: 0..QMAX-1 do
    if k < outb.len then
      push(q, OB, outb.f[k]);
    end;
  end;
  for k: 0..QMAX-1 do
    if k < q.len then
      outb.f[k] := q.f[k];
    else
      undefine outb.f[k];
    end;
    undefine outk.f[k];
  end;
  outb.len := q.len;
  outk.len := 0;
end;

procedure drop_all(var q: queue_t);
begin
  while q.len > 0 do
    drop(q.f[0]);
    pop(q);
  end;
end;

-- reservations

function free_count(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if owner[s][e] = 0 & !taken[s][e] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure send_ask(d: slice_t; n: count_t; c: cid_t);
begin
  if ask[d].valid then
    error "ask while the slice answers another";
  end;
  ask[d].valid := true;
  ask[d].count := n;
  ask[d].cl := c;
end;

procedure send_answer(s: slice_t; g: boolean; m: mask_t; c: cid_t);
begin
  if ans[s].valid then
    error "second answer before the first was taken";
  end;
  ans[s].valid := true;
  ans[s].grant := g;
  ans[s].cl := c;
  if g then
    ans[s].mask := m;
  end;
end;

function input_ready(i: port_t): boolean;
var f: flit_t;
    o: port_t;
begin
  if i < NS then
    if xin[i].len = 0 then
      return false;
    end;
    f := xin[i].f[0];
  else
    if claim != CL_REL | inb.len = 0 then
      return false;
    end;
    f := inb.f[0];
  end;
  if f.idx = 0 then
    if i = NS then
      o := ib_dest;
    else
      o := f.dest;
    end;
    if lock[o] != NS+1 then
      return false;
    end;
  else
    o := route[i];
  end;
  if o < NS then
    return rin[o].len < XDEPTH;
  end;
  return true;
end;

function quiet(): boolean;
begin
  for s: slice_t do
    if xin[s].len > 0 | rin[s].len > 0 | rq[s].state != RQ_IDLE then
      return false;
    end;
    if ask[s].valid | give[s].valid | ans[s].valid then
      return false;
    end;
  end;
  return !rs_busy & claim != CL_REL;
end;

function owned(s: slice_t; c: cid_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if owner[s][e] = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function descriptors(s: slice_t): 0..C;
var n: 0..C;
begin
  n := 0;
  for c: cid_t do
    if (status[c] = HOME & where[c] = s) | (pend[c] & pdest[c] = s) then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "two slices, one full"
begin
  for s: slice_t do
    for e: entry_t do
      owner[s][e] := 0;
      taken[s][e] := false;
    end;
    rq[s].state := RQ_IDLE;
    rq[s].wire := false;
    ask[s].valid := false;
    give[s].valid := false;
    ans[s].valid := false;
    rin[s].len := 0;
    rx[s].cl := 0;
    seen[s] := false;
    served[s] := false;
    xin[s].len := 0;
  end;
  for p: port_t do
    lock[p] := NS+1;
  end;

  owner[0][0] := 1;
  owner[0][1] := 1;
  desc_used[0] := 1;
  for e: entry_t do
    owner[1][e] := 2;
  end;
  desc_used[1] := 1;
  for c: cid_t do
    status[c] := UNBORN;
    pend[c] := false;
    doomed[c] := false;
    flits[c] := 0;
  end;
  status[1] := HOME;
  where[1] := 0;
  size[1] := 2;
  status[2] := HOME;
  where[2] := 1;
  size[2] := 4;

  rs_busy := false;
  claim := CL_NONE;
  ib_ptr := 0;
  ib_refusals := 0;
  ib_first := false;
  out_rsv := 0;

  link := true;
  toggles := TOGGLES;
  inb.len := 0;
  flush_pend := false;
  ib_granted := true;
  rt_cred := IB;
  win.valid := false;
  outb.len := 0;
  oc := RB;
  outk.len := 0;
  wout.valid := false;
  rt_buf.len := 0;
  rt_granted := true;
  rt_rx.cl := 0;
  rt_tx.cl := 0;
  rt_tx_sent := false;
  rt_granted_move := false;
  next_ext := 3;
end;

-- slice requests

ruleset s: slice_t; c: cid_t; d: port_t do
  rule "slice requests a move"
    rq[s].state = RQ_IDLE & !rq[s].wire & status[c] = HOME & where[c] = s & d != s
    & (!RULE_REQ_LOW | !seen[s])
  ==>
  begin
    rq[s].state := RQ_WAIT;
    rq[s].cl := c;
    rq[s].dest := d;
    rq[s].wire := true;
    rq[s].wire_cl := c;
    rq[s].wire_dest := d;
  end;
end;

ruleset s: slice_t do
  rule "request pins reach the top"
    seen[s] != rq[s].wire
  ==>
  begin
    seen[s] := rq[s].wire;
    if !seen[s] then
      served[s] := false;
      if RULE_REQ_LOW then
        undefine rq[s].wire_cl;
        undefine rq[s].wire_dest;
      end;
    end;
  end;

  rule "reservation unit serves a slice"
    !rs_busy & seen[s] & (!RULE_REQ_LOW | !served[s])
  ==>
  var d: port_t;
      c: cid_t;
      m: mask_t;
  begin
    served[s] := true;
    d := rq[s].wire_dest;
    c := rq[s].wire_cl;
    if d < NS then
      send_ask(d, size[c], c);
      rs_busy := true;
      rs_asker := s;
      rs_target := d;
    else
      if link & outb.len + outk.len + out_rsv + 3 <= OB then
        out_rsv := out_rsv + 3;
        send_answer(s, true, m, c);
      else
        send_answer(s, false, m, c);
      end;
    end;
  end;

  rule "slice answers an ask"
    ask[s].valid
  ==>
  var n: count_t;
      m: mask_t;
      c: cid_t;
  begin
    if give[s].valid then
      error "give overrun";
    end;
    c := ask[s].cl;
    give[s].valid := true;
    give[s].cl := c;
    if free_count(s) >= ask[s].count & desc_used[s] < D then
      n := 0;
      for e: entry_t do
        m[e] := false;
        if owner[s][e] = 0 & !taken[s][e] & n < ask[s].count then
          m[e] := true;
          taken[s][e] := true;
          n := n + 1;
        end;
      end;
      desc_used[s] := desc_used[s] + 1;
      give[s].grant := true;
      give[s].mask := m;
      if pend[c] | (status[c] != HOME & status[c] != TRANSIT & status[c] != REMOTE) then
        error "a cluster was reserved twice or after it left";
      end;
      pend[c] := true;
      pdest[c] := s;
      pmask[c] := m;
    else
      give[s].grant := false;
    end;
    ask[s].valid := false;
    undefine ask[s].count;
    undefine ask[s].cl;
  end;

  rule "reservation unit takes a give"
    give[s].valid
  ==>
  var a: port_t;
  begin
    if !rs_busy | rs_target != s then
      error "give that the top did not ask for";
    end;
    a := rs_asker;
    if a < NS then
      send_answer(a, give[s].grant, give[s].mask, give[s].cl);
      rs_busy := false;
      undefine rs_asker;
      undefine rs_target;
    elsif give[s].grant then
      -- the other node's request is granted, and its move may now be sent
      rt_granted_move := true;
      ib_ptr := (s + 1) % NS;
      ib_refusals := 0;
      rs_busy := false;
      undefine rs_asker;
      undefine rs_target;
    else
      ib_refusals := ib_refusals + 1;
      ib_ptr := (ib_ptr + 1) % NS;
      if ib_refusals = NS then
        ib_refusals := 0;
        rs_busy := false;
        undefine rs_asker;
        undefine rs_target;
      else
        send_ask(ib_ptr, size[rt_tx.cl], rt_tx.cl);
        rs_target := ib_ptr;
      end;
    end;
    give[s].valid := false;
    undefine give[s].grant;
    undefine give[s].mask;
    undefine give[s].cl;
  end;

  rule "slice takes its answer"
    ans[s].valid
  ==>
  begin
    if rq[s].state != RQ_WAIT | rq[s].cl != ans[s].cl then
      error "answer that the slice did not expect";
    end;
    if ans[s].grant then
      rq[s].state := RQ_SEND;
      rq[s].idx := 0;
      if rq[s].dest < NS then
        rq[s].mask := ans[s].mask;
      end;
    else
      rq[s].state := RQ_IDLE;
      undefine rq[s].cl;
      undefine rq[s].dest;
    end;
    rq[s].wire := false;
    ans[s].valid := false;
    undefine ans[s].grant;
    undefine ans[s].mask;
    undefine ans[s].cl;
  end;

  rule "slice sends a flit"
    rq[s].state = RQ_SEND & xin[s].len < XDEPTH
  ==>
  var f: flit_t;
      c: cid_t;
  begin
    c := rq[s].cl;
    f.cl := c;
    f.idx := rq[s].idx;
    if f.idx = 0 then
      f.dest := rq[s].dest;
      if f.dest < NS then
        f.mask := rq[s].mask;
      end;
    end;
    push(xin[s], XDEPTH, f);
    flits[c] := flits[c] + 1;
    if f.idx = 2 then
      for e: entry_t do
        if owner[s][e] = c then
          owner[s][e] := 0;
        end;
      end;
      desc_used[s] := desc_used[s] - 1;
      if doomed[c] then
        status[c] := LOST;
        doomed[c] := false;
      else
        status[c] := TRANSIT;
      end;
      undefine where[c];
      rq[s].state := RQ_IDLE;
      undefine rq[s].cl;
      undefine rq[s].dest;
      undefine rq[s].mask;
      undefine rq[s].idx;
    else
      rq[s].idx := rq[s].idx + 1;
    end;
  end;

  rule "slice takes an arriving flit"
    rin[s].len > 0
  ==>
  var f: flit_t;
      c: cid_t;
  begin
    f := rin[s].f[0];
    pop(rin[s]);
    c := f.cl;
    flits[c] := flits[c] - 1;
    if f.idx = 0 then
      if rx[s].cl != 0 then
        error "packet start inside a packet";
      end;
      if f.dest != s then
        error "packet delivered to the wrong slice";
      end;
      if !pend[c] then
        error "packet without a reservation";
      end;
      if pdest[c] != s | pmask[c] != f.mask then
        error "packet does not carry its reservation";
      end;
      rx[s].cl := c;
      rx[s].idx := 0;
    else
      if rx[s].cl != c | rx[s].idx + 1 != f.idx then
        error "flit out of order";
      end;
      rx[s].idx := f.idx;
      if f.idx = 2 then
        for e: entry_t do
          if pmask[c][e] then
            if !taken[s][e] | owner[s][e] != 0 then
              error "arrival on an entry that was not reserved for it";
            end;
            owner[s][e] := c;
            taken[s][e] := false;
          end;
        end;
        if status[c] != TRANSIT then
          error "cluster arrived twice";
        end;
        if owned(s, c) != size[c] then
          error "cluster landed on a wrong number of entries";
        end;
        status[c] := HOME;
        where[c] := s;
        pend[c] := false;
        undefine pdest[c];
        undefine pmask[c];
        rx[s].cl := 0;
        undefine rx[s].idx;
      end;
    end;
  end;
end;

-- moves between nodes

-- The other node's request and its answer are one-flit packets, which the model of
-- moves between nodes checks; here the request is served by the reservation unit
-- like a slice's, and the move is sent only once it has been granted.
rule "reservation unit serves another node's request"
  !rs_busy & rt_tx.cl != 0 & !rt_granted_move & rt_tx.idx = 0
==>
begin
  send_ask(ib_ptr, size[rt_tx.cl], rt_tx.cl);
  rs_busy := true;
  rs_asker := NS;
  rs_target := ib_ptr;
end;

rule "inbound head is sent to its reservation"
  claim = CL_NONE & inb.len > 0
  & ((RULE_WHOLE & contains(inb, inb.f[0].cl, 2)) | (!RULE_WHOLE & !flush_pend))
==>
var c: cid_t;
begin
  c := inb.f[0].cl;
  if inb.f[0].idx != 0 then
    error "inbound head is not the start of a packet";
  end;
  if !pend[c] then
    error "a move arrived without its reservation";
  end;
  claim := CL_REL;
  ib_dest := pdest[c];
  ib_mask := pmask[c];
  ib_first := true;
end;

-- crossbar

ruleset i: port_t do
  rule "crossbar moves a flit"
    input_ready(i)
  ==>
  var f: flit_t;
      o: port_t;
  begin
    if i < NS then
      f := xin[i].f[0];
      pop(xin[i]);
    else
      f := inb.f[0];
      pop(inb);
      if link & ib_granted then
        rt_cred := rt_cred + 1;
      end;
      if ib_first then
        f.dest := ib_dest;
        f.mask := ib_mask;
        ib_first := false;
      end;
    end;
    if f.idx = 0 then
      o := f.dest;
      lock[o] := i;
      route[i] := o;
    else
      o := route[i];
    end;
    if f.idx = 2 then
      lock[o] := NS+1;
      undefine route[i];
      if i = NS then
        claim := CL_NONE;
        undefine ib_dest;
        undefine ib_mask;
      end;
    end;
    if o < NS then
      push(rin[o], XDEPTH, f);
    else
      if out_rsv = 0 then
        error "outbound flit without a reservation";
      end;
      out_rsv := out_rsv - 1;
      push(outb, OB, f);
    end;
  end;
end;

-- router links

rule "link goes down"
  link & toggles > 0
==>
begin
  link := false;
  toggles := toggles - 1;
  if claim != CL_NONE & !contains(inb, inb.f[0].cl, 2) then
    error "link down cut a packet that holds a reservation";
  end;
  if win.valid then
    if RULE_ROUTER_RESEND then
      discard(win.f);
    else
      drop(win.f);
    end;
    win.valid := false;
    undefine win.f;
  end;
  if wout.valid then
    if RULE_RESEND then
      discard(wout.f);
    else
      drop(wout.f);
    end;
    wout.valid := false;
    undefine wout.f;
  end;
  router_cut();
  if rt_tx.cl != 0 & (rt_tx.idx > 0 | rt_tx_sent) then
    if RULE_ROUTER_RESEND then
      rt_tx.idx := 0;
      rt_tx_sent := false;
    else
      lose(rt_tx.cl);
      rt_tx.cl := 0;
      undefine rt_tx.idx;
    end;
  end;
  rt_granted := false;
  rt_cred := 0;
  ib_granted := false;
  oc := 0;
  if RULE_RESEND then
    rewind();
  end;
  flush_pend := true;
end;

rule "link comes up"
  !link & toggles > 0
==>
begin
  link := true;
  toggles := toggles - 1;
end;

-- A cut move keeps its reservation, and the router sends it again.
rule "inbound flit is dropped in the drain"
  flush_pend & claim = CL_NONE & inb.len > 0
  & (!RULE_DELIVER_WHOLE | !contains(inb, inb.f[0].cl, 2))
==>
begin
  if inb.f[0].idx = 0 & contains(inb, inb.f[0].cl, 2) then
    error "a whole move with its reservation was dropped";
  end;
  if RULE_ROUTER_RESEND then
    discard(inb.f[0]);
  else
    drop(inb.f[0]);
  end;
  pop(inb);
end;

rule "drain ends"
  flush_pend & claim = CL_NONE & inb.len = 0
==>
begin
  flush_pend := false;
end;

rule "inbound credits granted"
  link & !ib_granted & (!RULE_GRANT_AFTER | !flush_pend)
==>
begin
  ib_granted := true;
  rt_cred := IB;
end;

ruleset z: 0..1 do
  rule "router has a cluster to send"
    rt_tx.cl = 0 & next_ext <= C
  ==>
  begin
    rt_tx.cl := next_ext;
    rt_tx.idx := 0;
    size[next_ext] := 2 + 2 * z;
    status[next_ext] := REMOTE;
    rt_granted_move := false;
    next_ext := next_ext + 1;
  end;
end;

rule "router sends a flit"
  link & rt_tx.cl != 0 & !rt_tx_sent & rt_granted_move & rt_cred > 0 & !win.valid
==>
begin
  if rt_tx.idx = 0 then
    status[rt_tx.cl] := TRANSIT;
  end;
  win.valid := true;
  win.f.cl := rt_tx.cl;
  flits[rt_tx.cl] := flits[rt_tx.cl] + 1;
  win.f.idx := rt_tx.idx;
  if rt_tx.idx = 0 then
    win.f.dest := 0;
  end;
  rt_cred := rt_cred - 1;
  if rt_tx.idx = 2 & RULE_ROUTER_RESEND then
    rt_tx_sent := true;
  elsif rt_tx.idx = 2 then
    rt_tx.cl := 0;
    undefine rt_tx.idx;
    rt_granted_move := false;
  else
    rt_tx.idx := rt_tx.idx + 1;
  end;
end;

rule "inbound flit enters the buffer"
  win.valid & link
==>
begin
  if RULE_ROUTER_RESEND & win.f.idx = 2 then
    rt_tx.cl := 0;
    undefine rt_tx.idx;
    rt_tx_sent := false;
    rt_granted_move := false;
  end;
  push(inb, IB, win.f);
  win.valid := false;
  undefine win.f;
end;

rule "outbound flit leaves"
  link & oc > 0 & outb.len > 0 & !wout.valid
==>
begin
  wout.valid := true;
  wout.f := outb.f[0];
  if RULE_RESEND then
    push(outk, OB, outb.f[0]);
  end;
  pop(outb);
  oc := oc - 1;
end;

rule "outbound flit reaches the router"
  wout.valid & link
==>
begin
  if wout.f.idx = 2 then
    for k: 0..QMAX-1 do
      undefine outk.f[k];
    end;
    outk.len := 0;
  end;
  push(rt_buf, RB, wout.f);
  wout.valid := false;
  undefine wout.f;
end;

rule "router grants credits"
  link & !rt_granted & rt_buf.len = 0
==>
begin
  rt_granted := true;
  oc := RB;
end;

rule "router takes a flit"
  rt_buf.len > 0
==>
var f: flit_t;
begin
  f := rt_buf.f[0];
  pop(rt_buf);
  flits[f.cl] := flits[f.cl] - 1;
  if link & rt_granted then
    oc := oc + 1;
  end;
  if f.idx = 0 then
    if rt_rx.cl != 0 then
      error "router got a packet start inside a packet";
    end;
    if f.dest != NS then
      error "packet for a slice reached the router";
    end;
    rt_rx.cl := f.cl;
    rt_rx.idx := 0;
  else
    if rt_rx.cl != f.cl | rt_rx.idx + 1 != f.idx then
      error "router got a flit out of order";
    end;
    rt_rx.idx := f.idx;
    if f.idx = 2 then
      status[f.cl] := DEPARTED;
      rt_rx.cl := 0;
      undefine rt_rx.idx;
    end;
  end;
end;

rule "nothing left to do"
  quiet()
==>
begin
end;

-- ownership

invariant "an owned entry belongs to a cluster at home there"
  forall s: slice_t do forall e: entry_t do
    owner[s][e] != 0 ->
      (status[owner[s][e]] = HOME & where[owner[s][e]] = s & !taken[s][e])
  end end;

invariant "a taken entry belongs to a reservation"
  forall s: slice_t do forall e: entry_t do
    taken[s][e] -> exists c: cid_t do pend[c] & pdest[c] = s & pmask[c][e] end
  end end;

invariant "a reservation's entries stay taken until its packet lands"
  forall c: cid_t do
    pend[c] -> forall e: entry_t do pmask[c][e] -> taken[pdest[c]][e] end
  end;

invariant "no cluster is lost, a link drop included"
  forall c: cid_t do
    status[c] != LOST
  end;

invariant "a reserved cluster is on its way"
  forall c: cid_t do
    pend[c] -> (status[c] = HOME | status[c] = TRANSIT | status[c] = REMOTE)
  end;

invariant "a cluster in transit has a packet somewhere"
  forall c: cid_t do
    status[c] = TRANSIT -> (flits[c] > 0 | rt_tx.cl = c | kept(c))
  end;

invariant "the other node sends its move only with its reservation here"
  (rt_tx.cl != 0 & rt_tx.idx > 0) -> pend[rt_tx.cl];

invariant "descriptors match clusters and reservations"
  forall s: slice_t do
    desc_used[s] = descriptors(s)
  end;

invariant "the router never holds more credits than the inbound buffer has room"
  ib_granted -> rt_cred + inb.len + (win.valid ? 1 : 0) <= IB;

invariant "the top never holds more credits than the router has room"
  rt_granted -> oc + rt_buf.len + (wout.valid ? 1 : 0) <= RB;

invariant "outbound reservations and kept flits fit the buffer"
  outb.len + outk.len + out_rsv <= OB;

-- deadlock

liveness "crossbar and reservations can always drain"
  quiet();
