-- sizes
const
  PORTS: 2;
  SLOTS: 2;
  UIO_TAGS: 2;
  QUEUE: 2;
  ORDERED_FIFO: 1;
  UIO_FIFO: 2;
  SEQUENCES: 2;
  COUNTS: 4;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  uio_t: 0..UIO_TAGS-1;
  queue_t: 0..QUEUE-1;
  queue_fill_t: 0..QUEUE;
  ordered_fifo_t: 0..ORDERED_FIFO-1;
  ordered_fill_t: 0..ORDERED_FIFO;
  uio_fifo_t: 0..UIO_FIFO-1;
  uio_fill_t: 0..UIO_FIFO;
  seq_t: 0..SEQUENCES-1;
  count_t: 0..COUNTS-1;

  -- a held tag's request has had its completion, normal or generated, and
  -- the tag waits for the fabric's completion or for its age to saturate
  state_t: enum { FREE, OUTSTANDING, HELD };

  -- a stale timeout item was queued for an allocation that has since ended
  timeout_t: enum { IDLE, DUE, STALE };

  traffic_t: enum { UIO_WRITES, ORDERED };

  ordered_tag_t: record
    state: state_t;
    expired: boolean;
    in_fabric: boolean;
    earlier: array [slot_t] of boolean;
  end;

  uio_tag_t: record
    state: state_t;
    expired: boolean;
    in_fabric: boolean;
    owner: port_t;
    write: boolean;
    seq: seq_t;
    before: queue_fill_t;
  end;

  posted_t: record
    snapshot: count_t;
    behind_posted: boolean;
    behind_ordered: boolean;
  end;

  uio_entry_t: record
    seq: seq_t;
    before: queue_fill_t;
  end;

  -- counts, snapshots and sequences are kept relative to the completion
  -- count. Every compare in the design is a modular difference, so states
  -- that differ only by an offset are the same state.
  port_state_t: record
    link: boolean;
    fenced: boolean;
    swept: boolean;
    ring: slot_t;
    issue: count_t;
    done: array [seq_t] of boolean;
    posted: array [queue_t] of posted_t;
    posted_fill: queue_fill_t;
    ordered_ahead: array [ordered_fifo_t] of queue_fill_t;
    ordered_fill: ordered_fill_t;
    uio: array [uio_fifo_t] of uio_entry_t;
    uio_fill: uio_fill_t;
    timeout_ordered: array [slot_t] of timeout_t;
    timeout_uio: array [uio_t] of timeout_t;
  end;

var
  traffic: traffic_t;
  quiet: boolean;
  port: array [port_t] of port_state_t;
  ordered_tag: array [port_t] of array [slot_t] of ordered_tag_t;
  uio_tag: array [uio_t] of uio_tag_t;

-- counts
function distance(later: count_t; earlier: count_t): count_t;
begin
  return (later + COUNTS - earlier) % COUNTS;
end;

function uio_write_stalled(p: port_t): boolean;
begin
  if port[p].issue >= SEQUENCES then
    return true;
  endif;

  if port[p].posted_fill > 0 & distance(port[p].issue, port[p].posted[0].snapshot) >= SEQUENCES - 1 then
    return true;
  endif;

  return false;
end;

function head_eligible(p: port_t): boolean;
begin
  return distance(0, port[p].posted[0].snapshot) < SEQUENCES;
end;

procedure advance(p: port_t);
begin
  while port[p].done[0] do
    assert port[p].issue != 0 "completion count passes the issue count";

    for s: seq_t do
      if s + 1 < SEQUENCES then
        port[p].done[s] := port[p].done[s + 1];
      else
        port[p].done[s] := false;
      endif;
    endfor;
    port[p].issue := port[p].issue - 1;

    for i: queue_t do
      if i < port[p].posted_fill then
        port[p].posted[i].snapshot := (port[p].posted[i].snapshot + COUNTS - 1) % COUNTS;
      endif;
    endfor;
    for i: uio_fifo_t do
      if i < port[p].uio_fill then
        port[p].uio[i].seq := (port[p].uio[i].seq + SEQUENCES - 1) % SEQUENCES;
      endif;
    endfor;
    for u: uio_t do
      if uio_tag[u].state = OUTSTANDING then
        if uio_tag[u].owner = p & uio_tag[u].write then
          uio_tag[u].seq := (uio_tag[u].seq + SEQUENCES - 1) % SEQUENCES;
        endif;
      endif;
    endfor;
  endwhile;
end;

procedure report_done(p: port_t; s: seq_t);
begin
  assert s < port[p].issue "done report outside the outstanding window";
  assert !port[p].done[s] "done report for a sequence already done";
  port[p].done[s] := true;
  advance(p);
end;

-- ordered tags
procedure answer_ordered(p: port_t; s: slot_t);
begin
  assert ordered_tag[p][s].state = OUTSTANDING "request answered twice";

  for other: slot_t do
    if ordered_tag[p][other].state = OUTSTANDING & other != s then
      ordered_tag[p][other].earlier[s] := false;
    endif;
  endfor;

  ordered_tag[p][s].state := HELD;
  ordered_tag[p][s].expired := false;
  undefine ordered_tag[p][s].earlier;
end;

procedure free_ordered(p: port_t; s: slot_t);
begin
  assert ordered_tag[p][s].state = HELD "tag freed before its request was answered";
  assert !ordered_tag[p][s].in_fabric "tag freed with its completion still due";

  ordered_tag[p][s].state := FREE;
  undefine ordered_tag[p][s].expired;
  if port[p].timeout_ordered[s] = DUE then
    port[p].timeout_ordered[s] := STALE;
  endif;
end;

-- UIO tags
procedure answer_uio(u: uio_t; reported: boolean);
var p: port_t;
var write: boolean;
var s: seq_t;
begin
  assert uio_tag[u].state = OUTSTANDING "request answered twice";

  p := uio_tag[u].owner;
  write := uio_tag[u].write & reported;
  if write then
    s := uio_tag[u].seq;
  endif;

  uio_tag[u].state := HELD;
  uio_tag[u].expired := false;
  undefine uio_tag[u].write;
  undefine uio_tag[u].seq;
  undefine uio_tag[u].before;

  if write then
    report_done(p, s);
  endif;
end;

procedure free_uio(u: uio_t);
begin
  assert uio_tag[u].state = HELD "tag freed before its request was answered";
  assert !uio_tag[u].in_fabric "tag freed with its completion still due";

  uio_tag[u].state := FREE;
  undefine uio_tag[u].expired;
  undefine uio_tag[u].owner;
  for q: port_t do
    if port[q].timeout_uio[u] = DUE then
      port[q].timeout_uio[u] := STALE;
    endif;
  endfor;
end;

procedure allocate_uio(p: port_t; write: boolean; seq: seq_t; before: queue_fill_t);
var u: uio_t;
begin
  u := 0;
  while uio_tag[u].state != FREE do
    u := u + 1;
  endwhile;

  uio_tag[u].state := OUTSTANDING;
  uio_tag[u].expired := false;
  uio_tag[u].in_fabric := true;
  uio_tag[u].owner := p;
  uio_tag[u].write := write;
  if write then
    uio_tag[u].seq := seq;
    uio_tag[u].before := before;
  endif;
end;

-- posted queue
procedure pop_posted(p: port_t);
begin
  if port[p].posted_fill > 1 then
    port[p].posted[1].behind_posted := false;
  endif;
  for i: queue_t do
    if i + 1 < port[p].posted_fill then
      port[p].posted[i] := port[p].posted[i + 1];
    endif;
  endfor;
  port[p].posted_fill := port[p].posted_fill - 1;
  undefine port[p].posted[port[p].posted_fill];

  for i: ordered_fifo_t do
    if i < port[p].ordered_fill then
      if port[p].ordered_ahead[i] > 0 then
        port[p].ordered_ahead[i] := port[p].ordered_ahead[i] - 1;
      endif;
    endif;
  endfor;
end;

-- containment
procedure fence(p: port_t);
begin
  if !port[p].fenced then
    port[p].fenced := true;
    port[p].swept := false;

    port[p].posted_fill := 0;
    undefine port[p].posted;

    -- stage-1 entries are consumed like new requests, each with a generated
    -- error completion, and a UIO write among them never reports done
    port[p].ordered_fill := 0;
    undefine port[p].ordered_ahead;
    port[p].uio_fill := 0;
    undefine port[p].uio;

    for u: uio_t do
      if uio_tag[u].state = OUTSTANDING & uio_tag[u].owner = p & uio_tag[u].write then
        uio_tag[u].before := 0;
      endif;
    endfor;
  endif;
end;

function ordered_outstanding(p: port_t): boolean;
begin
  return exists s: slot_t do ordered_tag[p][s].state = OUTSTANDING endexists;
end;

function uio_outstanding(p: port_t): boolean;
begin
  return exists u: uio_t do uio_tag[u].state = OUTSTANDING & uio_tag[u].owner = p endexists;
end;

function lowest_uio(p: port_t): uio_t;
var u: uio_t;
begin
  u := 0;
  while !(uio_tag[u].state = OUTSTANDING & uio_tag[u].owner = p) do
    u := u + 1;
  endwhile;
  return u;
end;

function timeouts_queued(p: port_t): boolean;
begin
  return (exists s: slot_t do port[p].timeout_ordered[s] != IDLE endexists)
       | (exists u: uio_t do port[p].timeout_uio[u] != IDLE endexists);
end;

function drained(): boolean;
begin
  return (forall p: port_t do
            !port[p].fenced
            & port[p].posted_fill = 0
            & port[p].ordered_fill = 0
            & port[p].uio_fill = 0
            & port[p].issue = 0
            & !timeouts_queued(p)
            & (forall s: slot_t do ordered_tag[p][s].state = FREE endforall)
          endforall)
       & (forall u: uio_t do uio_tag[u].state = FREE endforall);
end;

-- bank lookups
procedure ordered_lookup(p: port_t; s: slot_t; arrival: port_t; ecc: boolean);
begin
  if arrival = p then
    switch ordered_tag[p][s].state
      case OUTSTANDING:
        -- with ecc the request ends without a completion, its state lost
        answer_ordered(p, s);
        free_ordered(p, s);
        if ecc then
          fence(p);
        endif;
      case HELD:
        free_ordered(p, s);
      case FREE:
    endswitch;
  endif;
end;

procedure uio_lookup(u: uio_t; arrival: port_t; ecc: boolean);
begin
  if uio_tag[u].state != FREE then
    if uio_tag[u].owner = arrival then
      switch uio_tag[u].state
        case OUTSTANDING:
          answer_uio(u, !ecc);
          free_uio(u);
          if ecc then
            fence(arrival);
          endif;
        case HELD:
          free_uio(u);
      endswitch;
    endif;
  endif;
end;

ruleset start: traffic_t do startstate
begin
  traffic := start;
  quiet := false;

  for p: port_t do
    port[p].link := true;
    port[p].fenced := false;
    port[p].swept := false;
    port[p].ring := 0;
    port[p].issue := 0;
    for s: seq_t do
      port[p].done[s] := false;
    endfor;
    undefine port[p].posted;
    port[p].posted_fill := 0;
    undefine port[p].ordered_ahead;
    port[p].ordered_fill := 0;
    undefine port[p].uio;
    port[p].uio_fill := 0;
    for s: slot_t do
      port[p].timeout_ordered[s] := IDLE;
    endfor;
    for u: uio_t do
      port[p].timeout_uio[u] := IDLE;
    endfor;

    for s: slot_t do
      ordered_tag[p][s].state := FREE;
      ordered_tag[p][s].in_fabric := false;
      undefine ordered_tag[p][s].expired;
      undefine ordered_tag[p][s].earlier;
    endfor;
  endfor;

  for u: uio_t do
    uio_tag[u].state := FREE;
    uio_tag[u].in_fabric := false;
    undefine uio_tag[u].expired;
    undefine uio_tag[u].owner;
    undefine uio_tag[u].write;
    undefine uio_tag[u].seq;
    undefine uio_tag[u].before;
  endfor;
end end;

-- requests from the switch core
-- port 0 sends posted writes with either UIO writes or ordered requests.
-- Port 1 sends only UIO reads, which compete for the shared UIO tags, and
-- skips the stage-1 FIFO.
ruleset p: port_t do

  rule "accept posted write"
    p = 0 & !quiet & !port[p].fenced & port[p].posted_fill < QUEUE
  ==>
  begin
    port[p].posted[port[p].posted_fill].snapshot := port[p].issue;
    port[p].posted[port[p].posted_fill].behind_posted := port[p].posted_fill > 0;
    port[p].posted[port[p].posted_fill].behind_ordered := port[p].ordered_fill > 0;
    port[p].posted_fill := port[p].posted_fill + 1;
  end;

  rule "accept ordered request"
    p = 0 & traffic = ORDERED & !quiet & !port[p].fenced & port[p].ordered_fill < ORDERED_FIFO
  ==>
  begin
    port[p].ordered_ahead[port[p].ordered_fill] := port[p].posted_fill;
    port[p].ordered_fill := port[p].ordered_fill + 1;
  end;

  rule "accept UIO write"
    p = 0 & traffic = UIO_WRITES & !quiet & !port[p].fenced & port[p].uio_fill < UIO_FIFO
    & !uio_write_stalled(p)
  ==>
  begin
    port[p].uio[port[p].uio_fill].seq := port[p].issue % SEQUENCES;
    port[p].uio[port[p].uio_fill].before := port[p].posted_fill;
    port[p].uio_fill := port[p].uio_fill + 1;
    port[p].issue := (port[p].issue + 1) % COUNTS;
  end;

  rule "issue UIO read"
    p != 0 & !quiet & !port[p].fenced & exists u: uio_t do uio_tag[u].state = FREE endexists
  ==>
  begin
    allocate_uio(p, false, 0, 0);
  end;

  rule "link down"
    !quiet & port[p].link
  ==>
  begin
    port[p].link := false;
    fence(p);
  end;

  rule "link up"
    !port[p].link
  ==>
  begin
    port[p].link := true;
  end;

end;

-- allocation and retire
ruleset p: port_t do

  rule "issue ordered request"
    !port[p].fenced
    & port[p].ordered_fill > 0
    & port[p].ordered_ahead[0] = 0
    & ordered_tag[p][port[p].ring].state = FREE
  ==>
  var s: slot_t;
  begin
    assert forall i: queue_t do i >= port[p].posted_fill | port[p].posted[i].behind_ordered endforall
      "ordered request passes an earlier posted write";

    s := port[p].ring;
    assert !ordered_tag[p][s].in_fabric "tag reused with a completion still due";
    ordered_tag[p][s].state := OUTSTANDING;
    ordered_tag[p][s].expired := false;
    ordered_tag[p][s].in_fabric := true;
    for other: slot_t do
      ordered_tag[p][s].earlier[other] := other != s & ordered_tag[p][other].state = OUTSTANDING;
    endfor;
    port[p].ring := (s + 1) % SLOTS;

    for i: ordered_fifo_t do
      if i + 1 < port[p].ordered_fill then
        port[p].ordered_ahead[i] := port[p].ordered_ahead[i + 1];
      endif;
    endfor;
    port[p].ordered_fill := port[p].ordered_fill - 1;
    undefine port[p].ordered_ahead[port[p].ordered_fill];
    if port[p].ordered_fill = 0 then
      for i: queue_t do
        if i < port[p].posted_fill then
          port[p].posted[i].behind_ordered := false;
        endif;
      endfor;
    endif;
  end;

  rule "issue UIO write"
    !port[p].fenced
    & port[p].uio_fill > 0
    & exists u: uio_t do uio_tag[u].state = FREE endexists
  ==>
  begin
    allocate_uio(p, true, port[p].uio[0].seq, port[p].uio[0].before);

    for i: uio_fifo_t do
      if i + 1 < port[p].uio_fill then
        port[p].uio[i] := port[p].uio[i + 1];
      endif;
    endfor;
    port[p].uio_fill := port[p].uio_fill - 1;
    undefine port[p].uio[port[p].uio_fill];
  end;

  rule "release posted write"
    !port[p].fenced & port[p].posted_fill > 0 & head_eligible(p)
  ==>
  begin
    -- a pending UIO write accepted before this posted write has before = 0
    for i: uio_fifo_t do
      if i < port[p].uio_fill then
        assert port[p].uio[i].before > 0 "posted write passes an earlier UIO write";
        port[p].uio[i].before := port[p].uio[i].before - 1;
      endif;
    endfor;
    for u: uio_t do
      if uio_tag[u].state = OUTSTANDING then
        if uio_tag[u].owner = p & uio_tag[u].write then
          assert uio_tag[u].before > 0 "posted write passes an earlier UIO write";
          uio_tag[u].before := uio_tag[u].before - 1;
        endif;
      endif;
    endfor;

    assert !port[p].posted[0].behind_posted "posted write passes an earlier posted write";
    pop_posted(p);
  end;

end;

-- completions from the fabric
ruleset p: port_t; s: slot_t do

  rule "ordered completion"
    ordered_tag[p][s].in_fabric
  ==>
  begin
    ordered_tag[p][s].in_fabric := false;
    ordered_lookup(p, s, p, false);
  end;

  rule "ordered completion with uncorrectable error"
    !quiet & ordered_tag[p][s].in_fabric & ordered_tag[p][s].state = OUTSTANDING
  ==>
  begin
    ordered_tag[p][s].in_fabric := false;
    ordered_lookup(p, s, p, true);
  end;

  rule "ordered completion lost"
    !quiet & ordered_tag[p][s].in_fabric
  ==>
  begin
    ordered_tag[p][s].in_fabric := false;
  end;

end;

ruleset u: uio_t do

  rule "UIO completion"
    uio_tag[u].in_fabric
  ==>
  begin
    uio_tag[u].in_fabric := false;
    uio_lookup(u, uio_tag[u].owner, false);
  end;

  rule "UIO completion with uncorrectable error"
    !quiet & uio_tag[u].in_fabric & uio_tag[u].state = OUTSTANDING
  ==>
  begin
    uio_tag[u].in_fabric := false;
    uio_lookup(u, uio_tag[u].owner, true);
  end;

  rule "UIO completion lost"
    !quiet & uio_tag[u].in_fabric
  ==>
  begin
    uio_tag[u].in_fabric := false;
  end;

end;

-- unexpected completions: an idle tag, or a tag of another port
ruleset p: port_t; s: slot_t; arrival: port_t do

  rule "unexpected ordered completion"
    !quiet & (ordered_tag[p][s].state = FREE | arrival != p)
  ==>
  begin
    ordered_lookup(p, s, arrival, false);
  end;

end;

ruleset u: uio_t; arrival: port_t do

  rule "unexpected UIO completion"
    !quiet & (uio_tag[u].state = FREE | uio_tag[u].owner != arrival)
  ==>
  begin
    uio_lookup(u, arrival, false);
  end;

end;

-- ages: an expiry is reported and queued for its port as it happens
ruleset p: port_t; s: slot_t do

  rule "ordered tag expires"
    ordered_tag[p][s].state != FREE & !ordered_tag[p][s].expired
  ==>
  begin
    if ordered_tag[p][s].state = HELD then
      -- the fabric returns nothing this late
      ordered_tag[p][s].in_fabric := false;
      free_ordered(p, s);
    else
      ordered_tag[p][s].expired := true;
      port[p].timeout_ordered[s] := DUE;
    endif;
  end;

  rule "ordered timeout"
    port[p].timeout_ordered[s] != IDLE
  ==>
  var due: boolean;
  begin
    due := port[p].timeout_ordered[s] = DUE;
    port[p].timeout_ordered[s] := IDLE;
    if ordered_tag[p][s].state = OUTSTANDING then
      if ordered_tag[p][s].expired then
        assert due "timeout acts on a later allocation of its tag";
        answer_ordered(p, s);
      endif;
    endif;
  end;

end;

ruleset u: uio_t do

  rule "UIO tag expires"
    uio_tag[u].state != FREE & !uio_tag[u].expired
  ==>
  begin
    if uio_tag[u].state = HELD then
      uio_tag[u].in_fabric := false;
      free_uio(u);
    else
      uio_tag[u].expired := true;
      port[uio_tag[u].owner].timeout_uio[u] := DUE;
    endif;
  end;

end;

ruleset p: port_t; u: uio_t do

  rule "UIO timeout"
    port[p].timeout_uio[u] != IDLE
  ==>
  var due: boolean;
  begin
    due := port[p].timeout_uio[u] = DUE;
    port[p].timeout_uio[u] := IDLE;
    if uio_tag[u].state = OUTSTANDING then
      if uio_tag[u].owner = p & uio_tag[u].expired then
        assert due "timeout acts on a later allocation of its tag";
        answer_uio(u, true);
      endif;
    endif;
  end;

end;

-- containment sequencer
ruleset p: port_t do

  rule "ordered walk"
    port[p].fenced & ordered_outstanding(p)
  ==>
  var s: slot_t;
  begin
    s := port[p].ring;
    while ordered_tag[p][s].state != OUTSTANDING do
      s := (s + 1) % SLOTS;
    endwhile;

    assert !(exists other: slot_t do ordered_tag[p][s].earlier[other] endexists)
      "ordered requests errored out of issue order";
    answer_ordered(p, s);
  end;

  rule "sweep"
    port[p].fenced & !port[p].swept
  ==>
  var u: uio_t;
  begin
    if uio_outstanding(p) then
      u := lowest_uio(p);
      assert port[uio_tag[u].owner].fenced "containment errors a request of a port that is not fenced";
      answer_uio(u, true);
    else
      port[p].swept := true;
    endif;
  end;

  rule "sweep with uncorrectable error"
    !quiet & port[p].fenced & uio_outstanding(p)
  ==>
  begin
    answer_uio(lowest_uio(p), false);
  end;

  rule "fence ends"
    port[p].fenced
    & port[p].link
    & port[p].swept
    & !ordered_outstanding(p)
    & !timeouts_queued(p)
  ==>
  begin
    assert !uio_outstanding(p) "fence ends with a UIO request outstanding";
    assert port[p].posted_fill = 0 "fence ends with posted writes queued";

    -- the completion count takes the issue count at the end of every fence,
    -- because a UIO write consumed from stage 1 or lost to ECC never reports
    port[p].issue := 0;
    for s: seq_t do
      port[p].done[s] := false;
    endfor;
    port[p].fenced := false;
  end;

end;

-- quiet mode
-- a quiet state takes no new requests, faults or link loss. Resume can fire
-- only once everything has drained, so a quiet state where no rule can fire
-- is a deadlock.
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & drained()
==>
begin
  quiet := false;
end;

invariant "UIO writes outstanding within one window"
  forall p: port_t do port[p].issue <= SEQUENCES endforall;

invariant "queued snapshots within the issue window"
  forall p: port_t do
    forall i: queue_t do
      i >= port[p].posted_fill
      | distance(port[p].issue, port[p].posted[i].snapshot) < SEQUENCES
    endforall
  endforall;
