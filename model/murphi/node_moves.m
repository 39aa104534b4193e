-- Moves between nodes: request, answer, move, cancel and done packets on the router links

const
  NN: 2;            -- nodes
  NC: 3;            -- clusters 1 and 2 start in node 0, 3 in node 1
  SLOTS: 2;         -- cluster places per node
  IB: 2;            -- inbound buffer, in packets
  OB: 2;            -- outbound buffer, in packets
  RQ: 2;            -- router queue each way, in packets
  RESETS: 1;        -- core resets, of either node
  CLEARS: 1;        -- slice clears and topology loads without a reset
  CQ: 2;            -- copies waiting at a slice's crossbar input
  LATE_COPY: true;  -- the copy may reach the requester after the request
  DROPS: 0;         -- the router link goes down for good, with no move or grant on its way

  -- Protocol rules. Each one set to false gives a counterexample.
  RULE_DONE: true;           -- after a cancel, no request is sent before the cancel's done
  RULE_CANCEL: true;         -- a request that timed out is cancelled at the destination
  RULE_REPLACE: true;        -- a request replaces its requester's live reservation
  RULE_ANSWER_ROOM: true;    -- a request is taken only with outbound room for its answer
  RULE_HOLD_ROOM: true;      -- a request is sent only with outbound room for its move or cancel
  RULE_COPY_FIRST: true;     -- a slice's router request is served only once its copy has arrived
  RULE_COPY_USED: true;      -- every request, also one refused at once, uses up its copy
  RULE_SPARE_COPY: true;     -- while a cancel waits for its done, the copy is taken and its request refused at once
  RULE_REFUSE_OFF: true;     -- a node refuses every request while its rehome_en is 0
  RULE_CLEAR_ENDS: true;     -- a slice clear ends the live reservations on that slice
  RULE_ANSWER_WINS: true;    -- an answer taken in the timeout's cycle wins and stops the timer

  -- Checks of the design that no counterexample needs once the rules above hold.
  -- Without RULE_REHOME_AFTER an earlier form of the model did not finish
  -- within five minutes, and the variant is not run.
  RULE_REHOME_AFTER: true;   -- after a reset, rehoming is enabled again only at a quiet step boundary
  RULE_TAG: true;            -- an answer is taken only with its request's tag and atom 0 id
  RULE_BY_REQUESTER: true;   -- a move lands on its requester's live reservation
  RULE_CANCEL_ID: true;      -- a cancel releases only a reservation with its tag and atom 0 id
  RULE_RETURN: true;         -- a grant that matches no waiting request is sent back as a cancel

type
  node_t: 0..NN-1;
  cl_t: 0..NC;              -- 0 is none
  cid_t: 1..NC;
  slot_t: 0..SLOTS-1;
  tag_t: 0..1;

  kind_t: enum {REQ, ANS, MOVE, CAN, DONE};

  msg_t: record
    kind: kind_t;
    cl: cid_t;              -- atom 0 id of the cluster
    tag: tag_t;
    grant: boolean;         -- answers only
    epoch: 0..RESETS;       -- checking only: resets of the sender before it was sent
  end;

  queue_t: record
    len: 0..4;
    m: array [0..3] of msg_t;
  end;

  place_t: enum {FREE, TAKEN, HOLDS};

  copies_t: record
    len: 0..CQ;
    c: array [0..CQ-1] of cl_t;
  end;

  node_rec_t: record
    place: array [slot_t] of place_t;
    held: array [slot_t] of cl_t;
    pending: array [slot_t] of cl_t;  -- checking only: the integrator's next topology load
    loading: boolean;       -- the topology is not loaded yet
    rehome: boolean;        -- CTRL.rehome_en
    -- slice: the cluster whose router request is on its pins
    asking: cl_t;
    copies: copies_t;       -- copies between the slice and the requester
    -- requester (one slice, one request at a time)
    kept: cl_t;             -- atom 0 record register, from the last copy taken
    fresh: boolean;         -- that copy is not used yet
    waiting: boolean;       -- the request is out and its answer not back
    cancelling: boolean;    -- a cancel is out and its done not back
    rq_cl: cl_t;
    rq_tag: tag_t;
    next_tag: tag_t;
    hold_room: 0..OB;       -- outbound places kept for moves and cancels
    -- live reservation for the other node's requester
    live: boolean;
    live_tag: tag_t;
    live_cl: cl_t;          -- atom 0 id of the request
    live_slot: slot_t;
    live_epoch: 0..RESETS;  -- checking only
    inb: queue_t;
    outb: queue_t;
  end;

  status_t: enum {HOME, TRANSIT, LOST};

var
  node: array [node_t] of node_rec_t;
  router: array [node_t] of queue_t;   -- router[n] carries packets to node n
  resets: 0..RESETS;
  drops: 0..DROPS;
  down: boolean;                       -- the link is down for good

  -- checking only
  status: array [cid_t] of status_t;
  home: array [cid_t] of node_t;
  tried: array [cid_t] of boolean;
  clears: 0..CLEARS;
  reset_seen: array [node_t] of boolean;
  epoch: array [node_t] of 0..RESETS;

procedure push(var q: queue_t; cap: 0..4; m: msg_t);
begin
  if q.len >= cap then
    error "buffer overflow";
  end;
  q.m[q.len] := m;
  q.len := q.len + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..2 do
    if i + 1 < q.len then
      q.m[i] := q.m[i+1];
    end;
  end;
  q.len := q.len - 1;
  undefine q.m[q.len];
end;

procedure empty(var q: queue_t);
begin
  q.len := 0;
  undefine q.m;
end;

procedure clear_live(n: node_t);
begin
  node[n].live := false;
  undefine node[n].live_tag;
  undefine node[n].live_slot;
  undefine node[n].live_epoch;
  node[n].live_cl := 0;
end;

function other(n: node_t): node_t;
begin
  return 1 - n;
end;

function free_slot(n: node_t): slot_t;
begin
  for s: slot_t do
    if node[n].place[s] = FREE then
      return s;
    end;
  end;
  error "no free slot";
end;

function has_free(n: node_t): boolean;
begin
  return exists s: slot_t do node[n].place[s] = FREE end;
end;

function slot_of(n: node_t; c: cid_t): slot_t;
begin
  for s: slot_t do
    if node[n].place[s] = HOLDS & node[n].held[s] = c then
      return s;
    end;
  end;
  error "cluster has no slot at its home";
end;

function quiet(): boolean;
begin
  for n: node_t do
    if node[n].waiting | node[n].cancelling | node[n].asking != 0 | node[n].copies.len > 0
       | node[n].inb.len > 0 | node[n].outb.len > 0 | router[n].len > 0 then
      return false;
    end;
  end;
  return forall c: cid_t do status[c] != TRANSIT end;
end;

function has_kind(var q: queue_t; k1: kind_t; k2: kind_t): boolean;
begin
  return exists i: 0..3 do i < q.len & (q.m[i].kind = k1 | q.m[i].kind = k2) end;
end;

-- A cancel is sent again only once it or its done has been lost, since a
-- repeated cancel changes nothing else.
function cancel_lost(n: node_t): boolean;
begin
  return !has_kind(node[n].outb, CAN, CAN) & !has_kind(router[other(n)], CAN, CAN)
       & !has_kind(node[other(n)].inb, CAN, CAN) & !has_kind(node[other(n)].outb, DONE, DONE)
       & !has_kind(router[n], DONE, DONE) & !has_kind(node[n].inb, DONE, DONE);
end;

procedure answer(n: node_t; c: cid_t; t: tag_t; g: boolean);
var m: msg_t;
begin
  m.kind := ANS;
  m.cl := c;
  m.tag := t;
  m.grant := g;
  m.epoch := epoch[n];
  push(node[n].outb, OB, m);
end;

startstate "node 0 full, node 1 with one free place"
begin
  for n: node_t do
    for s: slot_t do
      node[n].place[s] := FREE;
      node[n].held[s] := 0;
      node[n].pending[s] := 0;
    end;
    node[n].loading := false;
    node[n].rehome := true;
    node[n].asking := 0;
    node[n].copies.len := 0;
    undefine node[n].copies.c;
    node[n].kept := 0;
    node[n].fresh := false;
    node[n].waiting := false;
    node[n].cancelling := false;
    node[n].rq_cl := 0;
    undefine node[n].rq_tag;
    node[n].next_tag := 0;
    node[n].hold_room := 0;
    node[n].live := false;
    undefine node[n].live_tag;
    undefine node[n].live_slot;
    undefine node[n].live_epoch;
    node[n].live_cl := 0;
    empty(node[n].inb);
    empty(node[n].outb);
    empty(router[n]);
    reset_seen[n] := false;
    epoch[n] := 0;
  end;
  resets := RESETS;
  clears := CLEARS;
  drops := DROPS;
  down := false;

  node[0].place[0] := HOLDS;
  node[0].held[0] := 1;
  node[0].place[1] := HOLDS;
  node[0].held[1] := 2;
  node[1].place[0] := HOLDS;
  node[1].held[0] := 3;
  for c: cid_t do
    status[c] := HOME;
    tried[c] := false;
  end;
  home[1] := 0;
  home[2] := 0;
  home[3] := 1;
end;

procedure serve(n: node_t);
var m: msg_t;
begin
  if !down & node[n].outb.len + node[n].hold_room + (RULE_HOLD_ROOM ? 2 : 1) <= OB then
    if node[n].kept != node[n].asking then
      error "request made from another cluster's copy";
    end;
    node[n].fresh := false;
    node[n].waiting := true;
    node[n].rq_cl := node[n].kept;
    node[n].rq_tag := node[n].next_tag;
    node[n].next_tag := 1 - node[n].next_tag;
    if RULE_HOLD_ROOM then
      node[n].hold_room := node[n].hold_room + 1;
    end;
    m.kind := REQ;
    m.cl := node[n].kept;
    m.tag := node[n].rq_tag;
    m.grant := false;
    m.epoch := epoch[n];
    push(node[n].outb, OB, m);
  else
    -- refused at once; the cluster stays home until its next result
    if RULE_COPY_USED then
      node[n].fresh := false;
    end;
    node[n].asking := 0;
  end;
end;

-- source node

ruleset n: node_t; c: cid_t do
  rule "slice sends a copy and asks to move a cluster to the other node"
    node[n].rehome & !node[n].loading & node[n].asking = 0
    & status[c] = HOME & home[c] = n & !tried[c]
    & (LATE_COPY | (!node[n].waiting & !node[n].cancelling))
  ==>
  begin
    tried[c] := true;
    node[n].asking := c;
    if node[n].cancelling & RULE_SPARE_COPY then
      -- The requester takes the copy without keeping it and refuses the
      -- request at once, in one step here. In the design a done that comes
      -- before the copy lets the request go out as usual, which the model
      -- covers with an ask after the done.
      node[n].asking := 0;
    elsif LATE_COPY then
      if node[n].copies.len >= CQ then
        error "copy overflow";
      end;
      node[n].copies.c[node[n].copies.len] := c;
      node[n].copies.len := node[n].copies.len + 1;
    else
      -- copy taken and request served in one step
      node[n].kept := c;
      node[n].fresh := true;
      serve(n);
    end;
  end;
end;

ruleset n: node_t do
  rule "requester takes the copy from the crossbar input"
    node[n].copies.len > 0 & !node[n].fresh & !node[n].waiting & !node[n].cancelling
  ==>
  begin
    node[n].kept := node[n].copies.c[0];
    node[n].fresh := true;
    for i: 0..CQ-2 do
      if i + 1 < node[n].copies.len then
        node[n].copies.c[i] := node[n].copies.c[i+1];
      end;
    end;
    node[n].copies.len := node[n].copies.len - 1;
    undefine node[n].copies.c[node[n].copies.len];
  end;

  -- The top serves the request from the record register; without the copy
  -- rules that register can still hold an earlier cluster's copy.
  rule "top serves the slice's router request"
    LATE_COPY & node[n].asking != 0 & !node[n].waiting & !node[n].cancelling & node[n].kept != 0
    & (node[n].fresh | !RULE_COPY_FIRST)
  ==>
  begin
    serve(n);
  end;
end;

ruleset n: node_t do
  rule "request times out"
    node[n].waiting
  ==>
  var m: msg_t;
  begin
    node[n].waiting := false;
    node[n].asking := 0;
    if RULE_CANCEL then
      m.kind := CAN;
      m.cl := node[n].rq_cl;
      m.tag := node[n].rq_tag;
      m.grant := false;
      m.epoch := epoch[n];
      if RULE_HOLD_ROOM then
        node[n].hold_room := node[n].hold_room - 1;
      end;
      push(node[n].outb, OB, m);
      node[n].cancelling := RULE_DONE;
    elsif RULE_HOLD_ROOM then
      node[n].hold_room := node[n].hold_room - 1;
    end;
    if !node[n].cancelling then
      node[n].rq_cl := 0;
      undefine node[n].rq_tag;
    end;
  end;

  rule "cancel times out and is sent again"
    node[n].cancelling & node[n].outb.len + node[n].hold_room < OB & cancel_lost(n)
  ==>
  var m: msg_t;
  begin
    m.kind := CAN;
    m.cl := node[n].rq_cl;
    m.tag := node[n].rq_tag;
    m.grant := false;
    m.epoch := epoch[n];
    push(node[n].outb, OB, m);
  end;

  rule "outbound packet enters the router"
    !down & node[n].outb.len > 0 & router[other(n)].len < RQ
  ==>
  begin
    push(router[other(n)], RQ, node[n].outb.m[0]);
    pop(node[n].outb);
  end;

  rule "router delivers a packet"
    !down & router[n].len > 0 & node[n].inb.len < IB
  ==>
  begin
    push(node[n].inb, IB, router[n].m[0]);
    pop(router[n]);
  end;

  rule "top takes the inbound head"
    node[n].inb.len > 0
    & (node[n].inb.m[0].kind != REQ | !RULE_ANSWER_ROOM
       | node[n].outb.len + node[n].hold_room < OB)
    & (node[n].inb.m[0].kind != REQ | node[n].outb.len < OB)
    & (node[n].inb.m[0].kind != ANS | !node[n].inb.m[0].grant
       | node[n].outb.len + node[n].hold_room < OB)
    & (node[n].inb.m[0].kind != CAN | node[n].outb.len + node[n].hold_room < OB)
  ==>
  var m: msg_t;
      c: cid_t;
      s: slot_t;
  begin
    m := node[n].inb.m[0];
    pop(node[n].inb);
    c := m.cl;
    switch m.kind
    case REQ:
      if !node[n].rehome & RULE_REFUSE_OFF then
        answer(n, c, m.tag, false);
      elsif node[n].live & RULE_REPLACE then
        node[n].live_tag := m.tag;
        node[n].live_cl := c;
        node[n].live_epoch := m.epoch;
        answer(n, c, m.tag, true);
      elsif has_free(n) then
        s := free_slot(n);
        node[n].place[s] := TAKEN;
        node[n].live := true;
        node[n].live_tag := m.tag;
        node[n].live_slot := s;
        node[n].live_cl := c;
        node[n].live_epoch := m.epoch;
        answer(n, c, m.tag, true);
      else
        answer(n, c, m.tag, false);
      end;

    case ANS:
      if node[n].waiting & node[n].rq_cl = c & (node[n].rq_tag = m.tag | !RULE_TAG) then
        if status[c] != HOME | home[c] != n then
          error "answer for a cluster that is not at home here";
        end;
        node[n].waiting := false;
        node[n].asking := 0;
        if m.grant then
          s := slot_of(n, c);
          node[n].place[s] := FREE;
          node[n].held[s] := 0;
          status[c] := TRANSIT;
          undefine home[c];
          m.kind := MOVE;
          m.grant := false;
          m.epoch := epoch[n];
          if RULE_HOLD_ROOM then
            node[n].hold_room := node[n].hold_room - 1;
          end;
          push(node[n].outb, OB, m);
        elsif RULE_HOLD_ROOM then
          node[n].hold_room := node[n].hold_room - 1;
        end;
        node[n].rq_cl := 0;
        undefine node[n].rq_tag;
      elsif node[n].cancelling & node[n].rq_cl = c & node[n].rq_tag = m.tag then
        -- a late answer to the cancelled request; the cancel releases a grant
      elsif m.grant & RULE_RETURN then
        m.kind := CAN;
        m.grant := false;
        m.epoch := epoch[n];
        push(node[n].outb, OB, m);
      end;

    case MOVE:
      if status[c] != TRANSIT then
        error "move of a cluster that is not in transit";
      end;
      if node[n].live & (RULE_BY_REQUESTER | node[n].live_tag = m.tag) then
        s := node[n].live_slot;
        if node[n].place[s] != TAKEN then
          error "move onto a place that is not reserved";
        end;
        node[n].place[s] := HOLDS;
        node[n].held[s] := c;
        clear_live(n);
        status[c] := HOME;
        home[c] := n;
      elsif reset_seen[n] then
        status[c] := LOST;   -- reserved before this node's reset
      else
        error "move without a reservation";
      end;

    case CAN:
      if node[n].live & node[n].live_tag = m.tag & (node[n].live_cl = c | !RULE_CANCEL_ID) then
        node[n].place[node[n].live_slot] := FREE;
        clear_live(n);
      end;
      m.kind := DONE;
      m.epoch := epoch[n];
      push(node[n].outb, OB, m);

    case DONE:
      if node[n].cancelling & node[n].rq_cl = c & node[n].rq_tag = m.tag then
        node[n].cancelling := false;
        node[n].rq_cl := 0;
        undefine node[n].rq_tag;
      end;
    end;
  end;

  -- Both events acting in one cycle, as the design must not: the slice takes
  -- the grant, and the cancel and the move both go into the one held place.
  rule "grant at the inbound head in the timeout's cycle, both acting"
    !RULE_ANSWER_WINS & node[n].waiting & node[n].inb.len > 0
    & node[n].inb.m[0].kind = ANS & node[n].inb.m[0].grant
    & node[n].inb.m[0].cl = node[n].rq_cl & node[n].inb.m[0].tag = node[n].rq_tag
  ==>
  var m: msg_t;
      c: cid_t;
      s: slot_t;
  begin
    m := node[n].inb.m[0];
    pop(node[n].inb);
    c := m.cl;
    node[n].waiting := false;
    node[n].asking := 0;
    m.kind := CAN;
    m.epoch := epoch[n];
    m.grant := false;
    push(node[n].outb, OB, m);
    node[n].cancelling := RULE_DONE;
    s := slot_of(n, c);
    node[n].place[s] := FREE;
    node[n].held[s] := 0;
    status[c] := TRANSIT;
    undefine home[c];
    m.kind := MOVE;
    push(node[n].outb, OB, m);
    if RULE_HOLD_ROOM then
      node[n].hold_room := node[n].hold_room - 1;
    end;
    if !node[n].cancelling then
      node[n].rq_cl := 0;
      undefine node[n].rq_tag;
    end;
  end;

  -- A reset clears the node's top and slices, and every entry is free until
  -- the integrator loads the node's topology again. Packets already in the
  -- router are delivered later in both directions.
  rule "core reset of a node"
    resets > 0
  ==>
  begin
    resets := resets - 1;
    reset_seen[n] := true;
    node[n].rehome := !RULE_REHOME_AFTER;
    epoch[n] := epoch[n] + 1;
    for c: cid_t do
      if status[c] = TRANSIT & exists k: 0..3 do
           (k < node[n].outb.len & node[n].outb.m[k].kind = MOVE & node[n].outb.m[k].cl = c)
           | (k < node[n].inb.len & node[n].inb.m[k].kind = MOVE & node[n].inb.m[k].cl = c)
         end then
        status[c] := LOST;
      end;
    end;
    for s: slot_t do
      if node[n].place[s] = HOLDS then
        node[n].pending[s] := node[n].held[s];
      end;
      node[n].place[s] := FREE;
      node[n].held[s] := 0;
    end;
    node[n].loading := true;
    node[n].asking := 0;
    node[n].copies.len := 0;
    undefine node[n].copies.c;
    node[n].kept := 0;
    node[n].fresh := false;
    node[n].waiting := false;
    node[n].cancelling := false;
    node[n].rq_cl := 0;
    undefine node[n].rq_tag;
    node[n].next_tag := 0;
    node[n].hold_room := 0;
    clear_live(n);
    empty(node[n].inb);
    empty(node[n].outb);
    for c: cid_t do
      if status[c] = HOME & home[c] = n then
        tried[c] := false;
      end;
    end;
  end;

  -- Without a reset, the integrator clears and loads a node only at a quiet
  -- step boundary with rehoming off there. Only a reservation left by its
  -- requester's reset can still be live.
  rule "integrator clears the node's slices"
    clears > 0 & quiet() & !node[n].loading
  ==>
  begin
    clears := clears - 1;
    node[n].rehome := false;
    for s: slot_t do
      if node[n].place[s] = HOLDS then
        node[n].pending[s] := node[n].held[s];
      end;
      node[n].place[s] := FREE;
      node[n].held[s] := 0;
    end;
    node[n].loading := true;
    if RULE_CLEAR_ENDS then
      clear_live(n);
    end;
  end;

  rule "integrator loads the node's topology"
    node[n].loading
  ==>
  begin
    for s: slot_t do
      if node[n].pending[s] != 0 then
        if node[n].place[s] != FREE then
          error "topology load onto a reserved place";
        end;
        node[n].place[s] := HOLDS;
        node[n].held[s] := node[n].pending[s];
        node[n].pending[s] := 0;
      end;
    end;
    node[n].loading := false;
  end;
end;

ruleset n: node_t do
  rule "integrator enables rehoming at a quiet step boundary"
    !node[n].rehome & !node[n].loading & quiet()
  ==>
  begin
    node[n].rehome := true;
  end;
end;

-- The router stops carrying packets both ways, and those on the links stay
-- where they are. The drop comes only while no move, and no grant that would
-- start one, is on its way, since such a move would hold its step for good.
rule "router link goes down for good"
  drops > 0
  & forall n: node_t do
      !has_kind(node[n].outb, MOVE, MOVE) & !has_kind(router[n], MOVE, MOVE)
      & !has_kind(node[n].inb, MOVE, MOVE)
      & !exists i: 0..3 do
          (i < node[n].outb.len & node[n].outb.m[i].kind = ANS & node[n].outb.m[i].grant)
          | (i < router[n].len & router[n].m[i].kind = ANS & router[n].m[i].grant)
          | (i < node[n].inb.len & node[n].inb.m[i].kind = ANS & node[n].inb.m[i].grant)
        end
    end
==>
begin
  drops := drops - 1;
  down := true;
end;

-- step boundary: the integrator has every result of the step, while stale
-- answers and cancels may still be on their way

function step_over(): boolean;
begin
  return forall n: node_t do !node[n].waiting & node[n].asking = 0 end
       & forall c: cid_t do status[c] != TRANSIT end;
end;

rule "step ends"
  step_over()
==>
begin
  for c: cid_t do
    tried[c] := false;
  end;
end;

-- ownership

invariant "a cluster has exactly one home or is on its way"
  forall c: cid_t do
    (status[c] = HOME ->
       (exists s: slot_t do
          (node[home[c]].place[s] = HOLDS & node[home[c]].held[s] = c)
          | (node[home[c]].loading & node[home[c]].pending[s] = c) end
        & forall s: slot_t do
            (node[other(home[c])].place[s] = HOLDS -> node[other(home[c])].held[s] != c)
          end))
    & (status[c] = TRANSIT ->
       forall n: node_t do forall s: slot_t do
         (node[n].place[s] = HOLDS -> node[n].held[s] != c) end end)
  end;

-- Only a reservation asked before its requester's reset may stay, and that
-- requester's next request here takes it over.
invariant "no reservation is left behind once the links are quiet"
  forall n: node_t do
    (quiet() & node[n].live) -> node[n].live_epoch != epoch[other(n)]
  end;

invariant "a cluster is lost only with a reset"
  forall c: cid_t do status[c] = LOST -> (reset_seen[0] | reset_seen[1]) end;

invariant "a taken place belongs to the live reservation"
  forall n: node_t do forall s: slot_t do
    node[n].place[s] = TAKEN -> (node[n].live & node[n].live_slot = s)
  end end;

invariant "a place holds a cluster that lives there"
  forall n: node_t do forall s: slot_t do
    node[n].place[s] = HOLDS -> (node[n].held[s] != 0
      & status[node[n].held[s]] = HOME & home[node[n].held[s]] = n)
  end end;

-- deadlock

-- With the link up the links can also drain; once it is down for good, only
-- the end of the step is asked for.
liveness "a step can always end"
  (DROPS = 0 -> quiet()) & (DROPS > 0 -> step_over());
