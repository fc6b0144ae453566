-- Frame and cell ownership protocol between classifier, admission, write engine, cell manager and egress

const
  NPORT: 1;
  NCTX: 2;
  NQ: 1;
  NCELL: 4;
  MAXN: 2;
  QLEN: 3;
  PF: 2;
  CH: 2;
  NDEC: NPORT * QLEN;

  -- popped frames a link reader holds, and answers in flight to egress
  READER_FRAMES: 2;
  ANSWERS: 2;

  -- abort sources and random drops that can be switched off to cut the state space
  CLOCK_LOSS: true;
  AGEING: true;
  RANDOM_DROP: true;

  -- egress behaviour that the larger cuts leave out
  ROUND_END: true;
  ANSWER_LATENCY: true;
  FREE_LATENCY: true;

  -- cell manager latencies that most cuts leave out: the freed
  -- counts reach admission in the step of their splice, and a refill
  -- loads the new list head in the step of its read
  COUNT_LATENCY: true;
  REFILL_LATENCY: true;

  -- set to false to remove forwarding from the queue table pipeline
  FORWARD: true;

  -- The reader may send a frame's free once the frame is taken and its pop
  -- sent, and the cell manager splices no free of the link while a pop of
  -- the link waits or is in the pipeline. Egress also holds the free until
  -- the pop has written the queue entry if FREE_AFTER_POP is set, which the
  -- RTL does but the cell manager no longer needs.
  FREE_AFTER_POP: false;

  -- broken copies: a free spliced ahead of its pop, and activations that
  -- overtake pop answers
  FREE_BEHIND_POP: true;
  ANSWER_ORDER: true;

  -- express class of T-CONTs 0 to EXPRESS_TCONTS-1, and the link pause
  -- with its paused laps. Without CLASS_CHANGES those T-CONTs stay express.
  EXPRESS: true;
  EXPRESS_TCONTS: 1;
  CLASS_CHANGES: true;
  PAUSE: true;

  -- admission limits in cells: the hard limit of the express-capable
  -- T-CONTs and the cells of their longest frame, the reserve and the
  -- express headroom
  LIMIT: NCELL;
  FRAME_CELLS: NCELL;
  RESERVE: 0;
  HEADROOM: 0;

  -- When the headroom covers what SIZED_TCONTS express T-CONTs can hold, no
  -- express fragment may meet a lack of buffer.
  SIZED_TCONTS: EXPRESS_TCONTS;
  CONTEXTS_PER_TCONT: (NCTX + NQ - 1) / NQ;
  SIZED: HEADROOM >= SIZED_TCONTS * (LIMIT + CONTEXTS_PER_TCONT * (FRAME_CELLS - 1))
       & RESERVE >= HEADROOM;

  -- broken copies: the headroom left out of the normal later-fragment test,
  -- an express turn whose class read lands after its take, and the express
  -- class freezing DRR and its pending register while it holds a queue
  HEADROOM_RULE: true;
  TURN_BEFORE_TAKE: true;
  PENDING_RUNS: true;

  -- A class change joins the other list without a head frame, as an
  -- activation does. Keeping the head is a variant that is expected to pass.
  MOVE_KEEPS_HEAD: false;

type
  port_t: 0..NPORT-1;
  ctx_t: 0..NCTX-1;
  q_t: 0..NQ-1;
  cell_t: scalarset(NCELL);
  idx_t: 0..NCELL-1;
  count_t: 0..NCELL;
  grant_t: 0..MAXN;
  rel_t: 0..2*NCELL;
  seq_t: 0..NCELL;

  cstate_t: enum { C_IDLE, C_ACTIVE, C_DISCARD };
  wstate_t: enum { W_NONE, W_CHAIN, W_DROPPED };
  verdict_t: enum { V_ADMIT, V_DROP, V_ABORT, V_DISCARD };
  kind_t: enum { E_FRAG, E_ABORT };
  stage_t: enum { S_NEW, S_PAYLOAD };
  ostate_t: enum { O_NONE, O_REQ, O_WAIT };
  owner_t: enum { B_PENDING, B_EXPRESS };
  answer_kind_t: enum { A_ACTIVATE, A_POP };

  entry_t: record
    kind: kind_t;
    ctx: ctx_t;
    first: boolean;
    last: boolean;
    has_event: boolean;
    cells: grant_t;
    stage: stage_t;
    killed: boolean;
  end;

  decision_t: record
    port: port_t;
    verdict: verdict_t;
    cells: grant_t;
    q: q_t;
  end;

  chain_t: record
    head: cell_t;
    tail: cell_t;
    cells: count_t;
  end;

  enq_t: record
    q: q_t;
    chain: chain_t;
    ctx: ctx_t;
    cseq: seq_t;
  end;

  afree_t: record
    q: q_t;
    chain: chain_t;
  end;

  -- a reader's free, which owns its chain only once the pop has written the queue entry
  free_t: record
    q: q_t;
    chain: chain_t;
    popped: boolean;
  end;

  frd_t: record
    q: q_t;
    freed: rel_t;
    total: rel_t;
  end;

  queue_entry_t: record
    head: cell_t;
    tail: cell_t;
    frames: count_t;
  end;

  desc_t: record
    ctx: ctx_t;
    cseq: seq_t;
    qseq: seq_t;
    cells: count_t;
    last: cell_t;
  end;

  -- a head frame as egress sees it in an answer
  frame_t: record
    head: cell_t;
    last: cell_t;
    cells: count_t;
    ctx: ctx_t;
  end;

  answer_t: record
    kind: answer_kind_t;
    q: q_t;
    empty: boolean;
    frame: frame_t;
  end;

  held_t: record
    q: q_t;
    frame: frame_t;
    popped: boolean;
  end;

  -- an entry of the DRR or express list
  listed_t: record
    q: q_t;
    known: boolean;
    head: frame_t;
  end;

  list_t: record n: 0..NQ; e: array [0..NQ-1] of listed_t; end;

  tag_t: record
    ctx: ctx_t;
    idx: idx_t;
  end;

var
  -- classifier, with the cells of each frame in progress when they are bounded
  cstate: array [ctx_t] of cstate_t;
  flen: array [ctx_t] of count_t;
  stale: array [ctx_t] of boolean;
  up: array [port_t] of boolean;

  -- per-port fragment queues of the write engine
  fq: array [port_t] of record
    n: 0..QLEN;
    e: array [0..QLEN-1] of entry_t;
  end;

  -- admission and its decision channel
  decq: record n: 0..NDEC; e: array [0..NDEC-1] of decision_t; end;
  drop: array [ctx_t] of boolean;
  alloc: array [q_t] of rel_t;
  total_alloc: rel_t;

  -- write engine context write state
  w: array [ctx_t] of record
    state: wstate_t;
    chain: chain_t;
  end;
  commit_seq: array [ctx_t] of seq_t;

  -- write engine to cell manager
  enqq: record n: 0..CH; e: array [0..CH-1] of enq_t; end;
  afq: record n: 0..CH; e: array [0..CH-1] of afree_t; end;

  -- cell manager
  nxt: array [cell_t] of cell_t;
  fl: record
    head: cell_t;
    tail: cell_t;
    count: count_t;
    pending: boolean;
    rd: cell_t;
  end;
  pf: record n: 0..PF; c: array [0..PF-1] of cell_t; end;
  qt: array [q_t] of queue_entry_t;
  desc: array [cell_t] of desc_t;
  tag: array [cell_t] of tag_t;
  freed: array [q_t] of rel_t;
  total_freed: rel_t;
  queue_seq: array [q_t] of seq_t;
  pipe: record
    busy: boolean;
    q: q_t;
    head: cell_t;
    last: cell_t;
    qsnap: queue_entry_t;
    nsnap: cell_t;
  end;
  frdq: record n: 0..CH; e: array [0..CH-1] of frd_t; end;

  -- cell manager to egress, activations and pop answers in pipeline order
  ansq: record n: 0..ANSWERS; e: array [0..ANSWERS-1] of answer_t; end;

  -- egress lists and the one open request of the link
  paused: boolean;
  drr: list_t;
  xl: list_t;
  pop: record
    state: ostate_t;
    owner: owner_t;
    q: q_t;
    head: cell_t;
    last: cell_t;
    moved: boolean;
  end;
  active: array [q_t] of boolean;

  -- link reader, oldest frame first, and its frees to the cell manager
  reader: record n: 0..READER_FRAMES; f: array [0..READER_FRAMES-1] of held_t; end;
  dfq: record n: 0..CH; e: array [0..CH-1] of free_t; end;

-- mappings
function port_of(c: ctx_t): port_t;
begin
  return c % NPORT;
end;

function queue_of(c: ctx_t): q_t;
begin
  return c % NQ;
end;

-- channel helpers
procedure push_decision(p: port_t; v: verdict_t; cells: grant_t; q: q_t);
begin
  decq.e[decq.n].q := q;
  decq.e[decq.n].port := p;
  decq.e[decq.n].verdict := v;
  decq.e[decq.n].cells := cells;
  decq.n := decq.n + 1;
end;

procedure pop_decision(k: 0..NDEC-1);
begin
  for i: 0..NDEC-1 do
    if i >= k & i + 1 < decq.n then decq.e[i] := decq.e[i + 1]; end;
  end;
  decq.n := decq.n - 1;
  undefine decq.e[decq.n];
end;

procedure push_entry(p: port_t; k: kind_t; c: ctx_t; first: boolean; last: boolean; cells: grant_t);
begin
  alias e: fq[p].e[fq[p].n] do
    e.kind := k;
    e.ctx := c;
    e.killed := false;
    if k = E_FRAG then
      e.first := first;
      e.last := last;
      e.has_event := cells > 0;
      e.cells := cells;
      e.stage := S_NEW;
    end;
  end;
  fq[p].n := fq[p].n + 1;
end;

procedure pop_entry(p: port_t);
begin
  for i: 0..QLEN-1 do
    if i + 1 < fq[p].n then fq[p].e[i] := fq[p].e[i + 1]; end;
  end;
  fq[p].n := fq[p].n - 1;
  undefine fq[p].e[fq[p].n];
end;

procedure send_afree(c: ctx_t);
begin
  afq.e[afq.n].q := queue_of(c);
  afq.e[afq.n].chain := w[c].chain;
  afq.n := afq.n + 1;
  undefine w[c].chain;
end;

-- The class may be written at any time, so every read of it is a free
-- choice for the T-CONTs that may be express, and it needs no state.
function may_be_express(q: q_t): boolean;
begin
  return EXPRESS & q < EXPRESS_TCONTS;
end;

function may_be_normal(q: q_t): boolean;
begin
  return CLASS_CHANGES | !may_be_express(q);
end;

function class_read(q: q_t; x: boolean): boolean;
begin
  if x then return may_be_express(q); end;
  return may_be_normal(q);
end;

function limit_of(q: q_t): count_t;
begin
  if q < EXPRESS_TCONTS then return LIMIT; end;
  return NCELL;
end;

-- frames of the express-capable T-CONTs end within FRAME_CELLS cells
function bounded(c: ctx_t): boolean;
begin
  return FRAME_CELLS < NCELL & queue_of(c) < EXPRESS_TCONTS;
end;

-- admission answers an event as soon as it is sent
-- Counts are relative to the mirror, so the occupancy that admission sees
-- is alloc[q] alone. An express first fragment skips the reserve but not
-- the free cells, and a normal later fragment leaves the headroom free.
procedure admit(c: ctx_t; first: boolean; n: grant_t; random_drop: boolean; x: boolean);
var q: q_t; v: verdict_t; free: 0..NCELL; headroom: 0..HEADROOM; lack: boolean;
begin
  q := queue_of(c);
  assert total_alloc <= NCELL "admission counts more cells in use than exist";
  free := NCELL - total_alloc;
  lack := false;

  if first then
    if alloc[q] + n > limit_of(q) then
      v := V_DROP;
    elsif (x & free < n) | (!x & free < RESERVE + n) then
      v := V_DROP;
      lack := true;
    elsif random_drop then
      v := V_DROP;
    else
      v := V_ADMIT;
    end;
    drop[c] := v = V_DROP;
  elsif drop[c] then
    v := V_DISCARD;
  else
    if x | !HEADROOM_RULE then headroom := 0; else headroom := HEADROOM; end;
    if free >= n + headroom then
      v := V_ADMIT;
    else
      v := V_ABORT;
      lack := true;
      drop[c] := true;
    end;
  end;

  if lack & x & SIZED then error "express fragment refused for lack of buffer"; end;

  if v = V_ADMIT then
    alloc[q] := alloc[q] + n;
    total_alloc := total_alloc + n;
    push_decision(port_of(c), v, n, q);
  else
    push_decision(port_of(c), v, 0, q);
  end;
end;

-- egress: the link holds a queue in one of its lists or with its pop open
function places(q: q_t): 0..NQ * 2 + 2;
var count: 0..NQ * 2 + 2;
begin
  count := 0;
  for i: 0..NQ-1 do
    if i < drr.n then
      if drr.e[i].q = q then count := count + 1; end;
    end;
    if i < xl.n then
      if xl.e[i].q = q then count := count + 1; end;
    end;
  end;
  if pop.state != O_NONE then
    if pop.q = q & !pop.moved then count := count + 1; end;
  end;
  return count;
end;

procedure list_add(var l: list_t; q: q_t);
begin
  if places(q) > 0 then error "queue joins a list while the link still holds it"; end;
  l.e[l.n].q := q;
  l.e[l.n].known := false;
  l.n := l.n + 1;
end;

procedure list_add_head(var l: list_t; q: q_t; f: frame_t);
begin
  list_add(l, q);
  l.e[l.n - 1].known := true;
  l.e[l.n - 1].head := f;
end;

procedure list_shift(var l: list_t);
begin
  for i: 0..NQ-1 do
    if i + 1 < l.n then l.e[i] := l.e[i + 1]; end;
  end;
  l.n := l.n - 1;
  undefine l.e[l.n];
end;

-- an activation, and a class change, join the list of the queue's class
-- with no head frame
procedure join(q: q_t; e: listed_t; x: boolean);
begin
  if x then
    if MOVE_KEEPS_HEAD & e.known then list_add_head(xl, q, e.head); else list_add(xl, q); end;
  else
    if MOVE_KEEPS_HEAD & e.known then list_add_head(drr, q, e.head); else list_add(drr, q); end;
  end;
end;

procedure note_activate(q: q_t; x: boolean);
var none: listed_t;
begin
  if active[q] then error "activation of a queue that is already active"; end;
  active[q] := true;
  none.known := false;
  join(q, none, x);
end;

-- egress takes the oldest answer
procedure take_answer(x: boolean);
var owner: owner_t; moved: boolean;
begin
  alias a: ansq.e[0] do
    if a.kind = A_ACTIVATE then
      note_activate(a.q, x);
    else
      if pop.state != O_WAIT then error "pop answer with no pop outstanding"; end;
      if pop.q != a.q then error "pop answer for another queue"; end;
      owner := pop.owner;
      moved := pop.moved;
      pop.state := O_NONE;
      undefine pop.owner; undefine pop.q; undefine pop.moved;
      if a.empty then
        active[a.q] := false;
      elsif !moved then
        if owner = B_PENDING then list_add_head(drr, a.q, a.frame); else list_add_head(xl, a.q, a.frame); end;
      end;
    end;
  end;
  for i: 0..ANSWERS-1 do
    if i + 1 < ansq.n then ansq.e[i] := ansq.e[i + 1]; end;
  end;
  ansq.n := ansq.n - 1;
  undefine ansq.e[ansq.n];
end;

procedure push_answer(k: answer_kind_t; q: q_t; empty: boolean);
begin
  ansq.e[ansq.n].kind := k;
  ansq.e[ansq.n].q := q;
  if k = A_POP then ansq.e[ansq.n].empty := empty; end;
  ansq.n := ansq.n + 1;
end;

-- a head frame with what its descriptor stores
procedure read_frame(var f: frame_t; head: cell_t);
begin
  assert !isundefined(desc[head].cells) "head frame with no descriptor";
  f.head := head;
  f.last := desc[head].last;
  f.cells := desc[head].cells;
  f.ctx := desc[head].ctx;
end;

-- Counters are kept relative to the mirror, so the mirror itself always reads
-- zero. Writing an absolute value x into the mirror is then a shift of every
-- count of the same group by x.
procedure mirror_write();
var q: q_t; shift: rel_t; shift_total: rel_t;
begin
  q := frdq.e[0].q;
  shift := frdq.e[0].freed;
  shift_total := frdq.e[0].total;
  alloc[q] := alloc[q] - shift;
  freed[q] := freed[q] - shift;
  total_alloc := total_alloc - shift_total;
  total_freed := total_freed - shift_total;
  for i: 0..CH-1 do
    if i < frdq.n then
      if frdq.e[i].q = q then frdq.e[i].freed := frdq.e[i].freed - shift; end;
      frdq.e[i].total := frdq.e[i].total - shift_total;
    end;
  end;
  for i: 0..CH-1 do
    if i + 1 < frdq.n then frdq.e[i] := frdq.e[i + 1]; end;
  end;
  frdq.n := frdq.n - 1;
  undefine frdq.e[frdq.n];
end;

-- cell manager: free a chain
-- The freed-count update is sent only after the chain is spliced, so the
-- mirror in admission never counts a cell that the free list does not hold.
procedure splice(q: q_t; ch: chain_t);
var cell: cell_t;
begin
  cell := ch.head;
  for i: 0..NCELL-1 do
    if i < ch.cells then
      undefine tag[cell];
      if i + 1 < ch.cells then cell := nxt[cell]; end;
    end;
  end;
  assert cell = ch.tail "freed chain does not end at its tail";
  undefine desc[ch.head];
  undefine nxt[ch.tail];

  if fl.count = 0 then
    fl.head := ch.head;
    if fl.pending then
      fl.pending := false;
      undefine fl.rd;
    end;
  else
    nxt[fl.tail] := ch.head;
  end;
  fl.tail := ch.tail;
  fl.count := fl.count + ch.cells;

  freed[q] := freed[q] + ch.cells;
  total_freed := total_freed + ch.cells;
  frdq.e[frdq.n].q := q;
  frdq.e[frdq.n].freed := freed[q];
  frdq.e[frdq.n].total := total_freed;
  frdq.n := frdq.n + 1;
  if !COUNT_LATENCY then mirror_write(); end;
end;

-- Sequence numbers count the frames still ahead of a frame in its context
-- and in its queue, so the reader must always see zero. Taking a frame moves
-- every later frame of the same context and queue up by one.
procedure consume(c: ctx_t; q: q_t; head: cell_t);
begin
  for cell: cell_t do
    if cell != head & !isundefined(desc[cell].cseq) then
      if desc[cell].ctx = c then desc[cell].cseq := desc[cell].cseq - 1; end;
      if queue_of(desc[cell].ctx) = q then desc[cell].qseq := desc[cell].qseq - 1; end;
    end;
  end;
  for i: 0..CH-1 do
    if i < enqq.n then
      if enqq.e[i].ctx = c then enqq.e[i].cseq := enqq.e[i].cseq - 1; end;
    end;
  end;
  commit_seq[c] := commit_seq[c] - 1;
  queue_seq[q] := queue_seq[q] - 1;
end;

-- walks for the checks
procedure count_chain(var seen: array [cell_t] of 0..NCELL; head: cell_t; cells: count_t; var ok: boolean);
var cell: cell_t;
begin
  cell := head;
  for i: 0..NCELL-1 do
    if ok & i < cells then
      if seen[cell] < NCELL then seen[cell] := seen[cell] + 1; end;
      if i + 1 < cells then
        if isundefined(nxt[cell]) then
          ok := false;
        else
          cell := nxt[cell];
        end;
      end;
    end;
  end;
end;

procedure count_queue(var seen: array [cell_t] of 0..NCELL; q: q_t; var ok: boolean);
var cell: cell_t; last: cell_t;
begin
  if qt[q].frames > 0 then
    cell := qt[q].head;
    for f: 0..NCELL-1 do
      if ok & f < qt[q].frames then
        if isundefined(desc[cell].cells) then
          ok := false;
        else
          count_chain(seen, cell, desc[cell].cells, ok);
          last := cell;
          for i: 0..NCELL-1 do
            if ok & i + 1 < desc[cell].cells then
              if isundefined(nxt[last]) then ok := false; else last := nxt[last]; end;
            end;
          end;
          if ok & f + 1 < qt[q].frames then
            if isundefined(nxt[last]) then ok := false; else cell := nxt[last]; end;
          end;
        end;
      end;
    end;
  end;
end;

-- cells held under T-CONT q: open chains, messages in flight and queued frames
procedure count_in_use(var seen: array [cell_t] of 0..NCELL; q: q_t; var ok: boolean);
begin
  for c: ctx_t do
    if queue_of(c) = q & w[c].state = W_CHAIN then
      count_chain(seen, w[c].chain.head, w[c].chain.cells, ok);
    end;
  end;
  for i: 0..CH-1 do
    if i < enqq.n then
      if enqq.e[i].q = q then count_chain(seen, enqq.e[i].chain.head, enqq.e[i].chain.cells, ok); end;
    end;
    if i < afq.n then
      if afq.e[i].q = q then count_chain(seen, afq.e[i].chain.head, afq.e[i].chain.cells, ok); end;
    end;
    if i < dfq.n then
      if dfq.e[i].q = q & dfq.e[i].popped then
        count_chain(seen, dfq.e[i].chain.head, dfq.e[i].chain.cells, ok);
      end;
    end;
  end;
  for i: 0..READER_FRAMES-1 do
    if i < reader.n then
      if reader.f[i].q = q & reader.f[i].popped then
        count_chain(seen, reader.f[i].frame.head, reader.f[i].frame.cells, ok);
      end;
    end;
  end;
  count_queue(seen, q, ok);
end;

procedure count_free(var seen: array [cell_t] of 0..NCELL; var ok: boolean);
begin
  if fl.count > 0 then
    if fl.pending then
      count_chain(seen, fl.rd, fl.count, ok);
    else
      count_chain(seen, fl.head, fl.count, ok);
    end;
  end;
  for i: 0..PF-1 do
    if i < pf.n then
      if seen[pf.c[i]] < NCELL then seen[pf.c[i]] := seen[pf.c[i]] + 1; end;
    end;
  end;
end;

-- cells admitted and not yet taken from the free list, per T-CONT
function granted(q: q_t): count_t;
var sum: 0..NDEC * MAXN;
begin
  sum := 0;
  for i: 0..NDEC-1 do
    if i < decq.n then
      if decq.e[i].q = q & decq.e[i].verdict = V_ADMIT then
        sum := sum + decq.e[i].cells;
      end;
    end;
  end;
  if sum > NCELL then return NCELL; end;
  return sum;
end;

-- every decision in flight has a fragment entry waiting for it
function decisions_matched(): boolean;
var waiting: 0..QLEN; sent: 0..NDEC;
begin
  for p: port_t do
    waiting := 0;
    for i: 0..QLEN-1 do
      if i < fq[p].n then
        if fq[p].e[i].kind = E_FRAG then
          if fq[p].e[i].stage = S_NEW & fq[p].e[i].has_event then waiting := waiting + 1; end;
        end;
      end;
    end;
    sent := 0;
    for i: 0..NDEC-1 do
      if i < decq.n then
        if decq.e[i].port = p then sent := sent + 1; end;
      end;
    end;
    if sent != waiting then return false; end;
  end;
  return true;
end;

-- decisions of a port fill its entries in order, so the oldest one belongs to the head entry
function decision_index(p: port_t): 0..NDEC;
begin
  for i: 0..NDEC-1 do
    if i < decq.n then
      if decq.e[i].port = p then return i; end;
    end;
  end;
  return NDEC;
end;

-- the head entry can start once its decision is in and its cells are prefetched
function start_ok(p: port_t): boolean;
var k: 0..NDEC;
begin
  if fq[p].e[0].kind != E_FRAG then return false; end;
  if fq[p].e[0].stage != S_NEW then return false; end;
  if !fq[p].e[0].has_event then return true; end;
  k := decision_index(p);
  if k = NDEC then return false; end;
  if decq.e[k].verdict != V_ADMIT then return true; end;
  return pf.n >= decq.e[k].cells;
end;

function no_killed(p: port_t): boolean;
begin
  for i: 0..QLEN-1 do
    if i < fq[p].n then
      if fq[p].e[i].kind = E_FRAG then
        if fq[p].e[i].killed then return false; end;
      end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  for p: port_t do
    if fq[p].n > 0 then return false; end;
  end;
  for c: ctx_t do
    if w[c].state = W_CHAIN then return false; end;
  end;
  for q: q_t do
    if qt[q].frames > 0 then return false; end;
  end;
  return decq.n = 0 & enqq.n = 0 & afq.n = 0 & dfq.n = 0 & frdq.n = 0 & ansq.n = 0
       & !pipe.busy & pop.state = O_NONE & drr.n = 0 & xl.n = 0 & reader.n = 0
       & fl.count + pf.n = NCELL;
end;

-- classifier: which fragments can arrive on context c now
-- A stale context is cleaned by the sweep before its next fragment is taken.
-- Cleaning it at the fragment instead gives the same entries in the same order.
function fragment_ok(c: ctx_t; n: grant_t; last: boolean; random_drop: boolean): boolean;
begin
  if !up[port_of(c)] | stale[c] then return false; end;
  if cstate[c] = C_IDLE & n = 0 then return false; end;
  if (cstate[c] != C_IDLE | !RANDOM_DROP) & random_drop then return false; end;
  if cstate[c] = C_ACTIVE & n = 0 & !last then return false; end;
  if cstate[c] = C_DISCARD then return n = 0 & last; end;
  if bounded(c) then
    if cstate[c] = C_ACTIVE & flen[c] + n > FRAME_CELLS then return false; end;
    if cstate[c] = C_IDLE & n > FRAME_CELLS then return false; end;
  end;
  return fq[port_of(c)].n < QLEN;
end;

startstate "reset"
begin
  for c: ctx_t do
    cstate[c] := C_IDLE;
    stale[c] := false;
    drop[c] := false;
    w[c].state := W_NONE;
    undefine w[c].chain;
    commit_seq[c] := 0;
    undefine flen[c];
  end;
  for p: port_t do
    up[p] := true;
    fq[p].n := 0;
    undefine fq[p].e;
  end;
  decq.n := 0; undefine decq.e;
  enqq.n := 0; undefine enqq.e;
  afq.n := 0; undefine afq.e;
  frdq.n := 0; undefine frdq.e;
  dfq.n := 0; undefine dfq.e;
  ansq.n := 0; undefine ansq.e;
  total_alloc := 0;
  total_freed := 0;
  for q: q_t do
    alloc[q] := 0;
    freed[q] := 0;
    queue_seq[q] := 0;
    qt[q].frames := 0;
    undefine qt[q].head;
    undefine qt[q].tail;
    active[q] := false;
  end;

  -- init sweep: every cell linked into the free list
  undefine nxt;
  undefine fl.head;
  undefine fl.tail;
  for c: cell_t do
    if isundefined(fl.head) then fl.head := c; else nxt[fl.tail] := c; end;
    fl.tail := c;
  end;
  undefine desc;
  undefine tag;
  fl.count := NCELL;
  fl.pending := false;
  undefine fl.rd;
  pf.n := 0;
  undefine pf.c;
  pipe.busy := false;
  undefine pipe.q; undefine pipe.head; undefine pipe.last;
  undefine pipe.qsnap; undefine pipe.nsnap;
  paused := false;
  drr.n := 0; undefine drr.e;
  xl.n := 0; undefine xl.e;
  pop.state := O_NONE;
  undefine pop.owner; undefine pop.q; undefine pop.head; undefine pop.last; undefine pop.moved;
  reader.n := 0;
  undefine reader.f;
end;

-- classifier
ruleset c: ctx_t; n: grant_t; last: boolean; random_drop: boolean; x: boolean do
  rule "fragment"
    fragment_ok(c, n, last, random_drop) & ((n = 0 & !x) | (n > 0 & class_read(queue_of(c), x)))
  ==>
  begin
    if cstate[c] = C_DISCARD then
      cstate[c] := C_IDLE;
    else
      push_entry(port_of(c), E_FRAG, c, cstate[c] = C_IDLE, last, n);
      if n > 0 then admit(c, cstate[c] = C_IDLE, n, random_drop, x); end;
      if bounded(c) & !last then
        if cstate[c] = C_IDLE then flen[c] := n; else flen[c] := flen[c] + n; end;
      else
        undefine flen[c];
      end;
      if last then cstate[c] := C_IDLE; else cstate[c] := C_ACTIVE; end;
    end;
  end;
end;

ruleset c: ctx_t do
  rule "ageing or remap abort"
    AGEING & cstate[c] = C_ACTIVE & !stale[c] & fq[port_of(c)].n < QLEN
  ==>
  begin
    push_entry(port_of(c), E_ABORT, c, false, false, 0);
    cstate[c] := C_DISCARD;
    undefine flen[c];
  end;

  rule "flush sweep"
    stale[c] & fq[port_of(c)].n < QLEN
  ==>
  begin
    if cstate[c] = C_ACTIVE then push_entry(port_of(c), E_ABORT, c, false, false, 0); end;
    cstate[c] := C_DISCARD;
    undefine flen[c];
    stale[c] := false;
  end;
end;

-- clock monitor
ruleset p: port_t do
  rule "device down"
    CLOCK_LOSS & up[p]
  ==>
  begin
    up[p] := false;
    for c: ctx_t do
      if port_of(c) = p then stale[c] := true; end;
    end;
    for i: 0..QLEN-1 do
      if i < fq[p].n then
        if fq[p].e[i].kind = E_FRAG then fq[p].e[i].killed := true; end;
      end;
    end;
  end;

  rule "device up"
    !up[p] & no_killed(p)
  ==>
  begin
    up[p] := true;
  end;
end;

rule "freed mirror write"
  frdq.n > 0
==>
begin
  mirror_write();
end;

ruleset p: port_t do
  rule "write engine start"
    fq[p].n > 0 & afq.n < CH & start_ok(p)
  ==>
  var c: ctx_t; cell: cell_t; k: 0..NDEC; verdict: verdict_t; grant: grant_t;
  begin
    alias e: fq[p].e[0] do
      c := e.ctx;
      if e.has_event then
        k := decision_index(p);
        verdict := decq.e[k].verdict;
        grant := decq.e[k].cells;
        if e.first then
          assert verdict = V_ADMIT | verdict = V_DROP "unexpected verdict for a first fragment";
        else
          assert verdict != V_DROP "drop verdict for a later fragment";
        end;
        if verdict = V_ADMIT then
          assert grant = e.cells "granted cells differ from the event";
        end;
        pop_decision(k);
      end;

      if e.first then
        if w[c].state = W_CHAIN then error "first fragment finds an open chain"; end;
        w[c].state := W_NONE;
      end;

      if !e.has_event then
        if w[c].state = W_NONE & !e.killed then error "fragment without event and no frame"; end;
      elsif verdict = V_ADMIT then
        if !e.first & w[c].state != W_CHAIN & !e.killed then error "cells granted to a frame with no chain"; end;

        -- fl_pop and link_wr for every granted cell
        for i: 0..MAXN-1 do
          if i < grant then
            cell := pf.c[0];
            for j: 0..PF-1 do
              if j + 1 < pf.n then pf.c[j] := pf.c[j + 1]; end;
            end;
            pf.n := pf.n - 1;
            undefine pf.c[pf.n];

            if w[c].state = W_CHAIN then
              assert isundefined(nxt[w[c].chain.tail]) "link overwrites a live next pointer";
              nxt[w[c].chain.tail] := cell;
              w[c].chain.tail := cell;
              w[c].chain.cells := w[c].chain.cells + 1;
            else
              w[c].state := W_CHAIN;
              w[c].chain.head := cell;
              w[c].chain.tail := cell;
              w[c].chain.cells := 1;
            end;
            tag[cell].ctx := c;
            tag[cell].idx := w[c].chain.cells - 1;
          end;
        end;
      elsif verdict = V_DROP then
        w[c].state := W_DROPPED;
      elsif verdict = V_ABORT then
        if w[c].state = W_CHAIN then
          send_afree(c);
        elsif !e.killed then
          error "head-drop of a frame with no chain";
        end;
        w[c].state := W_DROPPED;
      else
        if w[c].state != W_DROPPED & !e.killed then error "discard for a frame that was not dropped"; end;
      end;
      e.stage := S_PAYLOAD;
    end;
  end;

  -- payload written; commit at the end fragment, abort if the device went down
  rule "write engine finish"
    fq[p].n > 0 & afq.n < CH & enqq.n < CH
  & fq[p].e[0].kind = E_FRAG & fq[p].e[0].stage = S_PAYLOAD
  ==>
  var c: ctx_t;
  begin
    alias e: fq[p].e[0] do
      c := e.ctx;
      if e.killed then
        if w[c].state = W_CHAIN then send_afree(c); end;
        if e.last then w[c].state := W_NONE; else w[c].state := W_DROPPED; end;
      elsif e.last then
        if w[c].state = W_CHAIN then
          enqq.e[enqq.n].q := queue_of(c);
          enqq.e[enqq.n].chain := w[c].chain;
          enqq.e[enqq.n].ctx := c;
          enqq.e[enqq.n].cseq := commit_seq[c];
          enqq.n := enqq.n + 1;
          commit_seq[c] := commit_seq[c] + 1;
          undefine w[c].chain;
        end;
        w[c].state := W_NONE;
      end;
    end;
    pop_entry(p);
  end;

  rule "write engine abort entry"
    fq[p].n > 0 & afq.n < CH & fq[p].e[0].kind = E_ABORT
  ==>
  var c: ctx_t;
  begin
    c := fq[p].e[0].ctx;
    if w[c].state = W_CHAIN then send_afree(c); end;
    w[c].state := W_NONE;
    pop_entry(p);
  end;
end;

-- cell manager: free list prefetch, read issued then completed
procedure refill_complete();
begin
  if fl.count > 0 then fl.head := fl.rd; end;
  undefine fl.rd;
  fl.pending := false;
end;

rule "free list refill issue"
  !fl.pending & fl.count > 0 & pf.n < PF
==>
var cell: cell_t;
begin
  cell := fl.head;
  pf.c[pf.n] := cell;
  pf.n := pf.n + 1;
  if fl.count > 1 then fl.rd := nxt[cell]; else undefine fl.tail; end;
  undefine nxt[cell];
  undefine fl.head;
  fl.count := fl.count - 1;
  fl.pending := true;
  if !REFILL_LATENCY then refill_complete(); end;
end;

rule "free list refill complete"
  fl.pending
==>
begin
  refill_complete();
end;

ruleset x: boolean do
  rule "enqueue"
    enqq.n > 0 & (qt[enqq.e[0].q].frames > 0 | ansq.n < ANSWERS)
    & ((qt[enqq.e[0].q].frames > 0 & !x) | (qt[enqq.e[0].q].frames = 0 & class_read(enqq.e[0].q, x)))
  ==>
  var q: q_t;
  begin
    alias m: enqq.e[0] do
      q := m.q;
      desc[m.chain.head].ctx := m.ctx;
      desc[m.chain.head].cseq := m.cseq;
      desc[m.chain.head].qseq := queue_seq[q];
      desc[m.chain.head].cells := m.chain.cells;
      desc[m.chain.head].last := m.chain.tail;
      queue_seq[q] := queue_seq[q] + 1;

      if qt[q].frames = 0 then
        qt[q].head := m.chain.head;
        qt[q].tail := m.chain.tail;
        qt[q].frames := 1;
        if ANSWER_ORDER then
          push_answer(A_ACTIVATE, q, false);
          if !ANSWER_LATENCY then take_answer(x); end;
        else
          note_activate(q, x);
        end;
      else
        assert isundefined(nxt[qt[q].tail]) "enqueue overwrites a live next pointer";
        nxt[qt[q].tail] := m.chain.head;
        qt[q].tail := m.chain.tail;
        qt[q].frames := qt[q].frames + 1;
      end;
    end;
    for i: 0..CH-1 do
      if i + 1 < enqq.n then enqq.e[i] := enqq.e[i + 1]; end;
    end;
    enqq.n := enqq.n - 1;
    undefine enqq.e[enqq.n];
  end;
end;

rule "abort free"
  afq.n > 0 & frdq.n < CH
==>
begin
  splice(afq.e[0].q, afq.e[0].chain);
  for i: 0..CH-1 do
    if i + 1 < afq.n then afq.e[i] := afq.e[i + 1]; end;
  end;
  afq.n := afq.n - 1;
  undefine afq.e[afq.n];
end;

procedure splice_free();
begin
  assert dfq.e[0].popped "free spliced ahead of the pop of its frame";
  splice(dfq.e[0].q, dfq.e[0].chain);
  for i: 0..CH-1 do
    if i + 1 < dfq.n then dfq.e[i] := dfq.e[i + 1]; end;
  end;
  dfq.n := dfq.n - 1;
  undefine dfq.e[dfq.n];
end;

-- egress: visits, takes and pops, answers in pipeline order
function express_ready(): boolean;
begin
  for i: 0..NQ-1 do
    if i < xl.n then
      if xl.e[i].known then return true; end;
    end;
  end;
  return false;
end;

-- while paused a list turns only until every head in it is known
function turning(l: list_t): boolean;
begin
  for i: 0..NQ-1 do
    if i < l.n then
      if !l.e[i].known then return true; end;
    end;
  end;
  return false;
end;

function express_pop_open(): boolean;
begin
  if pop.state = O_NONE then return false; end;
  return pop.owner = B_EXPRESS;
end;

function drr_known(): boolean;
begin
  if drr.n = 0 then return false; end;
  return drr.e[0].known;
end;

-- The broken copy of the plan before the fix freezes DRR, and with it the
-- pending register, while the express list holds a queue.
function drr_runs(): boolean;
begin
  return PENDING_RUNS | xl.n = 0;
end;

function answer_may_go(): boolean;
begin
  if drr_runs() then return true; end;
  if pop.state = O_NONE then return true; end;
  return pop.owner != B_PENDING;
end;

function may_take(): boolean;
begin
  return !paused & reader.n < READER_FRAMES & pop.state = O_NONE;
end;

procedure head_request(var e: listed_t);
begin
  if qt[e.q].frames = 0 then error "head request on an empty queue"; end;
  e.known := true;
  read_frame(e.head, qt[e.q].head);
end;

-- the frame goes to the reader slot and its pop is requested
procedure take(q: q_t; f: frame_t; owner: owner_t);
begin
  -- frame order per context and per queue
  assert desc[f.head].cseq = 0 "frame out of order within its context";
  assert desc[f.head].qseq = 0 "frame out of order within its queue";
  consume(f.ctx, q, f.head);
  undefine desc[f.head].cseq;
  undefine desc[f.head].qseq;

  reader.f[reader.n].q := q;
  reader.f[reader.n].frame := f;
  reader.f[reader.n].popped := false;
  reader.n := reader.n + 1;

  pop.state := O_REQ;
  pop.owner := owner;
  pop.q := q;
  pop.head := f.head;
  pop.last := f.last;
  pop.moved := false;
end;

rule "link paused"
  PAUSE & !paused
==>
begin
  paused := true;
end;

rule "link released"
  paused
==>
begin
  paused := false;
end;

-- DRR: a visit works on the entry at the head of the list. It reads the
-- class with the quantum, so a queue whose class changed joins the express
-- list. An entry with no head asks for it, a head that fits is taken, and a
-- head that does not fit goes back to the tail with it, as every paused
-- visit does.
rule "DRR visit finds the class express"
  drr.n > 0 & drr_runs() & may_be_express(drr.e[0].q)
==>
var e: listed_t;
begin
  e := drr.e[0];
  list_shift(drr);
  join(e.q, e, true);
end;

rule "DRR head request"
  drr.n > 0 & pop.state = O_NONE & drr_runs() & !drr_known()
==>
begin
  head_request(drr.e[0]);
end;

-- A taken frame ends the round in the model: the pop answer writes the
-- queue back to the list as the pending register does, and a later visit
-- takes the new head. Express heads that are known hold DRR takes.
rule "DRR take"
  drr_known() & may_take() & !express_ready() & drr_runs()
==>
var e: listed_t;
begin
  e := drr.e[0];
  list_shift(drr);
  take(e.q, e.head, B_PENDING);
end;

rule "DRR requeue"
  drr.n > 1 & drr_known() & (ROUND_END | (paused & turning(drr))) & drr_runs()
==>
var e: listed_t;
begin
  e := drr.e[0];
  list_shift(drr);
  list_add_head(drr, e.q, e.head);
end;

-- express: the head of the list asks for its head frame, its turn reads the
-- class, and a known head is taken and popped
rule "express head request"
  xl.n > 0 & !xl.e[0].known & pop.state = O_NONE
==>
begin
  head_request(xl.e[0]);
end;

rule "express turn moves queue"
  xl.n > 0 & may_be_normal(xl.e[0].q)
==>
var e: listed_t;
begin
  e := xl.e[0];
  list_shift(xl);
  join(e.q, e, false);
end;

rule "express take"
  xl.n > 0 & xl.e[0].known & may_take()
==>
var e: listed_t;
begin
  e := xl.e[0];
  list_shift(xl);
  take(e.q, e.head, B_EXPRESS);
end;

-- The broken copy reads the class of a turn after its take, and moves the
-- queue with its pop still open. The answer of that pop is then dropped.
rule "late turn read moves queue"
  !TURN_BEFORE_TAKE & express_pop_open()
==>
var none: listed_t;
begin
  if !pop.moved & may_be_normal(pop.q) then
    pop.moved := true;
    none.known := false;
    join(pop.q, none, false);
  end;
end;

rule "express rotation"
  paused & xl.n > 1 & xl.e[0].known & turning(xl)
==>
var e: listed_t;
begin
  e := xl.e[0];
  list_shift(xl);
  list_add_head(xl, e.q, e.head);
end;

-- pop, first half: queue entry and next[last] are read
rule "pop accept"
  pop.state = O_REQ & !pipe.busy
==>
begin
  pipe.busy := true;
  pipe.q := pop.q;
  pipe.head := pop.head;
  pipe.last := pop.last;
  pipe.qsnap := qt[pipe.q];
  if isundefined(nxt[pipe.last]) then undefine pipe.nsnap; else pipe.nsnap := nxt[pipe.last]; end;
  pop.state := O_WAIT;
  undefine pop.head;
  undefine pop.last;
end;

-- pop, second half: queue entry written, new head or empty answered
rule "pop write"
  pipe.busy & ansq.n < ANSWERS & (ANSWER_LATENCY | answer_may_go())
==>
var q: q_t; entry: queue_entry_t; next_head: cell_t;
begin
  q := pipe.q;
  if FORWARD then
    entry := qt[q];
    if !isundefined(nxt[pipe.last]) then next_head := nxt[pipe.last]; end;
  else
    entry := pipe.qsnap;
    if !isundefined(pipe.nsnap) then next_head := pipe.nsnap; end;
  end;

  assert entry.frames > 0 "pop on an empty queue";
  assert entry.head = pipe.head "pop of a frame that is not at the head of its queue";
  if entry.frames = 1 then
    qt[q].frames := 0;
    undefine qt[q].head;
    undefine qt[q].tail;
    push_answer(A_POP, q, true);
  else
    assert !isundefined(next_head) "queue advance reads an unlinked next pointer";
    qt[q].head := next_head;
    qt[q].tail := entry.tail;
    qt[q].frames := entry.frames - 1;
    push_answer(A_POP, q, false);
    read_frame(ansq.e[ansq.n - 1].frame, next_head);
  end;
  if !ANSWER_LATENCY then take_answer(false); end;

  -- from here on the frame belongs to the reader
  for i: 0..READER_FRAMES-1 do
    if i < reader.n then
      if reader.f[i].frame.head = pipe.head then reader.f[i].popped := true; end;
    end;
  end;
  for i: 0..CH-1 do
    if i < dfq.n then
      if dfq.e[i].chain.head = pipe.head then dfq.e[i].popped := true; end;
    end;
  end;

  pipe.busy := false;
  undefine pipe.q; undefine pipe.head; undefine pipe.last;
  undefine pipe.qsnap; undefine pipe.nsnap;
end;

ruleset x: boolean do
  rule "egress takes answer"
    ansq.n > 0 & answer_may_go()
    & ((ansq.e[0].kind = A_POP & !x) | (ansq.e[0].kind = A_ACTIVATE & class_read(ansq.e[0].q, x)))
  ==>
  begin
    take_answer(x);
  end;
end;

-- cell manager: a free of the link waits while a pop of the link waits in
-- its request register or is in the pipeline, so pipeline order keeps every
-- free behind the pop of its frame
function free_may_splice(): boolean;
begin
  return !FREE_BEHIND_POP | (pop.state != O_REQ & !pipe.busy);
end;

-- reader: chain walk up to the last read, then the free
-- Without FREE_LATENCY the free is spliced as it is sent, so it waits for
-- the cell manager's condition here.
rule "reader frees frame"
  reader.n > 0 & dfq.n < CH & (FREE_LATENCY | (frdq.n < CH & free_may_splice())) &
  (reader.f[0].popped | !FREE_AFTER_POP)
==>
var cell: cell_t;
begin
  alias f: reader.f[0].frame do
    cell := f.head;
    for i: 0..NCELL-1 do
      if i < f.cells then
        if i > 0 then
          assert !isundefined(nxt[cell]) "chain walk reads an unlinked next pointer";
          cell := nxt[cell];
        end;
        assert !isundefined(tag[cell].ctx) "chain walk reaches a cell with no data";
        assert tag[cell].ctx = f.ctx & tag[cell].idx = i "chain walk reaches another frame's cell";
      end;
    end;
    assert cell = f.last "chain walk does not end at the frame's last cell";

    dfq.e[dfq.n].q := reader.f[0].q;
    dfq.e[dfq.n].chain.head := f.head;
    dfq.e[dfq.n].chain.tail := f.last;
    dfq.e[dfq.n].chain.cells := f.cells;
    dfq.e[dfq.n].popped := reader.f[0].popped;
    dfq.n := dfq.n + 1;
  end;
  for i: 0..READER_FRAMES-1 do
    if i + 1 < reader.n then reader.f[i] := reader.f[i + 1]; end;
  end;
  reader.n := reader.n - 1;
  undefine reader.f[reader.n];
  if !FREE_LATENCY then splice_free(); end;
end;

rule "free"
  dfq.n > 0 & frdq.n < CH & free_may_splice()
==>
begin
  splice_free();
end;

-- checks, in one pass over every structure that can hold a cell
function accounting_ok(): boolean;
var seen: array [cell_t] of 0..NCELL; part: array [cell_t] of 0..NCELL; ok: boolean;
    used: count_t; chained_cells: 0..NQ * NCELL; granted_cells: 0..NQ * NCELL;
begin
  for c: cell_t do seen[c] := 0; end;
  ok := true;
  count_free(seen, ok);
  assert ok "free list walk reaches an unlinked next pointer";

  chained_cells := 0;
  granted_cells := 0;
  for q: q_t do
    for c: cell_t do part[c] := 0; end;
    count_in_use(part, q, ok);
    assert ok "chain walk reaches an unlinked next pointer";
    used := 0;
    for c: cell_t do
      if part[c] > 0 then used := used + 1; end;
      seen[c] := seen[c] + part[c];
    end;
    chained_cells := chained_cells + used;
    granted_cells := granted_cells + granted(q);
    assert alloc[q] = freed[q] + used + granted(q) "allocated minus freed differs from cells in use";
  end;

  for c: cell_t do
    assert seen[c] != 0 "cell with no owner";
    assert seen[c] = 1 "cell with more than one owner";
  end;
  assert fl.count + pf.n + chained_cells = NCELL "free cells plus chained cells differ from the total";
  assert total_alloc <= NCELL "admission counts more cells in use than exist";
  assert NCELL - total_alloc + granted_cells <= fl.count + pf.n "admission sees cells that the free list does not hold";
  assert decisions_matched() "decision with no waiting fragment entry";
  return true;
end;

procedure check_head(e: listed_t);
begin
  if e.known then
    assert qt[e.q].frames > 0 & e.head.head = qt[e.q].head "held head frame is not the head of its queue";
  end;
end;

function link_ok(): boolean;
begin
  for q: q_t do
    assert places(q) <= 1 "queue held twice on its link";
    assert active[q] = (places(q) = 1) "non-empty bit differs from what the link holds";
  end;
  for i: 0..NQ-1 do
    if i < drr.n then check_head(drr.e[i]); end;
    if i < xl.n then check_head(xl.e[i]); end;
  end;
  return true;
end;

-- states for the covers
function paused_head_request(): boolean;
begin
  if !paused | pop.state != O_NONE then return false; end;
  if drr.n > 0 then
    if !drr.e[0].known then return true; end;
  end;
  if xl.n > 0 then
    if !xl.e[0].known then return true; end;
  end;
  return false;
end;

function express_holds_drr(): boolean;
begin
  return drr_known() & may_take() & express_ready();
end;

function normal_no_buffer(): boolean;
begin
  for i: 0..NDEC-1 do
    if i < decq.n then
      if decq.e[i].verdict = V_ABORT & decq.e[i].q >= EXPRESS_TCONTS then return true; end;
    end;
  end;
  return false;
end;

invariant "cell accounting"
  accounting_ok();

invariant "link holds every queue once"
  link_ok();

liveness "every state can drain"
  drained();

-- collisions that the cuts must reach
cover "pop meets an enqueue between its read and its write"
  pipe.busy & qt[pipe.q].frames > pipe.qsnap.frames;

cover "reader holds two popped frames"
  READER_FRAMES < 2 | (reader.n = 2 & reader.f[1].popped);

cover "activation waits behind the empty pop answer of its queue"
  !ANSWER_LATENCY | ansq.n = ANSWERS;

cover "express queue with its pop open"
  !EXPRESS | express_pop_open();

cover "express list holds a known head"
  !EXPRESS | express_ready();

cover "paused lap asks for a head"
  !PAUSE | paused_head_request();

cover "known express head holds a DRR take"
  !EXPRESS | NQ < 2 | express_holds_drr();

cover "normal later fragment meets NO_BUFFER"
  HEADROOM = 0 | normal_no_buffer();

cover "express fragments hold cells of the reserve"
  RESERVE = 0 | NCELL - total_alloc < RESERVE;
