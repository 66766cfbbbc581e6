-- sizes
const
  PORTS: 2;
  ORDERED_TAGS: 1;
  UIO_TAGS: 2;
  TAGS: ORDERED_TAGS + UIO_TAGS;

  -- only this port is fenced, and it owns the ordered tag
  FENCED_PORT: 1;

type
  port_t: 0..PORTS-1;
  uio_t: ORDERED_TAGS..TAGS-1;
  tag_t: 0..TAGS-1;
  age_t: 0..3;
  data_t: 0..1;

  access_t: enum { NO_ACCESS, WRITE, READ };

  tag_state_t: record
    valid: boolean;
    held: boolean;
    age: age_t;
    reported: boolean;
    port: port_t;
  end;

  -- the data of the allocation that owns the tag, ticks since it was
  -- allocated or answered, and whether its completion is due from the fabric
  ghost_t: record
    data: data_t;
    ticks: age_t;
    in_fabric: boolean;
  end;

  access_stage_t: record
    access: access_t;
    tag: tag_t;
    data: data_t;
  end;

var
  tag: array [tag_t] of tag_state_t;
  ghost: array [tag_t] of ghost_t;
  sram: array [tag_t] of data_t;
  stage4: access_stage_t;
  exp_valid: boolean;
  exp_tag: tag_t;
  exp_port: port_t;

  -- top
  ring_busy: boolean;
  fenced: boolean;
  timeout_valid: boolean;
  timeout_tag: tag_t;
  timeout_port: port_t;
  quiet: boolean;

function owned(t: tag_t; p: port_t): boolean;
begin
  if !tag[t].valid then
    return false;
  endif;
  return tag[t].port = p;
end;

function free_uio_tag(): boolean;
begin
  return exists u: uio_t do !tag[u].valid endexists;
end;

function live_uio_tag(p: port_t): boolean;
begin
  return exists u: uio_t do owned(u, p) & !tag[u].held endexists;
end;

function ageing(): boolean;
begin
  return exists t: tag_t do tag[t].valid & tag[t].age < 3 endexists;
end;

-- one allocation at a time carries data 1, which is enough to expose a read
-- that returns another allocation's data
function marked(): boolean;
begin
  return exists t: tag_t do
           (tag[t].valid & ghost[t].data = 1) | (!isundefined(sram[t]) & sram[t] = 1)
         endexists;
end;

-- stage 3
procedure allocate(t: tag_t; p: port_t; data: data_t);
begin
  assert !tag[t].valid "allocation of an owned tag";

  tag[t].valid := true;
  tag[t].held := false;
  tag[t].age := 0;
  tag[t].reported := false;
  tag[t].port := p;
  ghost[t].data := data;
  ghost[t].ticks := 0;
  ghost[t].in_fabric := true;

  stage4.access := WRITE;
  stage4.tag := t;
  stage4.data := data;
end;

procedure read_owner(t: tag_t);
begin
  stage4.access := READ;
  stage4.tag := t;
  stage4.data := ghost[t].data;
end;

procedure answer(t: tag_t);
begin
  read_owner(t);
  tag[t].held := true;
  tag[t].age := 0;
  tag[t].reported := false;
  ghost[t].ticks := 0;
end;

procedure free(t: tag_t);
begin
  assert !ghost[t].in_fabric "tag freed with its completion still due";

  tag[t].valid := false;
  undefine tag[t].held;
  undefine tag[t].age;
  undefine tag[t].reported;
  undefine tag[t].port;
  undefine ghost[t].data;
  undefine ghost[t].ticks;

  -- the top's ring mirror learns of the free at once, which allows reuse
  -- sooner than the stage 6 report does
  if t < ORDERED_TAGS then
    ring_busy := false;
  endif;
end;

-- one clock
-- each rule below is one cycle with one operation in stage 3. Stage 3 sees
-- the flops as they were at the start of the cycle, and its clear of a tag's
-- age wins over a tick in the same cycle.
procedure begin_cycle();
begin
  -- stage 4 access, single port
  switch stage4.access
    case WRITE:
      sram[stage4.tag] := stage4.data;
    case READ:
      assert !isundefined(sram[stage4.tag]) & sram[stage4.tag] = stage4.data
        "read returns the data of another allocation";
    case NO_ACCESS:
  endswitch;
  stage4.access := NO_ACCESS;
  undefine stage4.tag;
  undefine stage4.data;

  -- expiry scan, which loses to stage 3 on the same tag
  if !exp_valid then
    for t: tag_t do
      if !exp_valid & tag[t].valid then
        if tag[t].age = 3 & !tag[t].reported then
          exp_valid := true;
          exp_tag := t;
          exp_port := tag[t].port;
          tag[t].reported := true;
        endif;
      endif;
    endfor;
  endif;
end;

procedure end_cycle(tick: boolean; cleared: tag_t; clearing: boolean);
begin
  if tick then
    for t: tag_t do
      if tag[t].valid & !(clearing & t = cleared) then
        if tag[t].age < 3 then
          tag[t].age := tag[t].age + 1;
        endif;
        if ghost[t].ticks < 3 then
          ghost[t].ticks := ghost[t].ticks + 1;
        endif;
      endif;
    endfor;
  endif;

  -- a free word is never read again before its next write
  for t: tag_t do
    if !tag[t].valid & !(stage4.access = READ & stage4.tag = t) then
      undefine sram[t];
    endif;
  endfor;
end;

function drained(): boolean;
begin
  return (forall t: tag_t do !tag[t].valid endforall)
       & stage4.access = NO_ACCESS
       & !exp_valid
       & !fenced
       & !ring_busy
       & !timeout_valid;
end;

startstate
begin
  for t: tag_t do
    tag[t].valid := false;
    undefine tag[t].held;
    undefine tag[t].age;
    undefine tag[t].reported;
    undefine tag[t].port;
    undefine ghost[t].data;
    undefine ghost[t].ticks;
    ghost[t].in_fabric := false;
  endfor;
  undefine sram;
  stage4.access := NO_ACCESS;
  undefine stage4.tag;
  undefine stage4.data;
  exp_valid := false;
  undefine exp_tag;
  undefine exp_port;

  ring_busy := false;
  fenced := false;
  timeout_valid := false;
  undefine timeout_tag;
  undefine timeout_port;
  quiet := false;
end;

-- operations in stage 3 and the timeout tick
ruleset tick: boolean do

  rule "PASS"
    !tick | ageing()
  ==>
  begin
    begin_cycle();
    end_cycle(tick, 0, false);
  end;

  ruleset data: data_t do

    rule "ALLOC_NP"
      (!tick | ageing()) & !quiet & !fenced & !ring_busy & (data = 0 | !marked())
    ==>
    begin
      begin_cycle();
      allocate(0, FENCED_PORT, data);
      ring_busy := true;
      end_cycle(tick, 0, true);
    end;

    ruleset p: port_t do
      rule "ALLOC_UIO"
        (!tick | ageing()) & !quiet & !(fenced & p = FENCED_PORT) & free_uio_tag() & (data = 0 | !marked())
      ==>
      var u: tag_t;
      begin
        begin_cycle();
        u := ORDERED_TAGS;
        while tag[u].valid do
          u := u + 1;
        endwhile;
        allocate(u, p, data);
        end_cycle(tick, u, true);
      end;
    end;

  end;

  ruleset t: tag_t; p: port_t do

    -- a last completion of the owner, or one that the bank must drop
    rule "LOOKUP"
      (!tick | ageing())
      & ((owned(t, p) & ghost[t].in_fabric) | (!quiet & !owned(t, p)))
    ==>
    var expected: boolean;
    begin
      expected := tag[t].valid & ghost[t].in_fabric;
      if expected then
        expected := tag[t].port = p;
      endif;

      begin_cycle();
      if owned(t, p) then
        assert expected "unexpected completion taken as the owner's";
        ghost[t].in_fabric := false;
        if !tag[t].held then
          read_owner(t);
        endif;
        free(t);
      endif;
      end_cycle(tick, 0, false);
    end;

  end;

  ruleset t: tag_t; p: port_t do

    rule "ERROR"
      (!tick | ageing()) & fenced & p = FENCED_PORT
    ==>
    var acts: boolean;
    begin
      begin_cycle();
      acts := owned(t, p) & !tag[t].held;
      if acts then
        assert tag[t].port = FENCED_PORT "containment answers a request of a live port";
        answer(t);
      endif;
      end_cycle(tick, t, acts);
    end;

    rule "TIMEOUT"
      (!tick | ageing()) & timeout_valid & timeout_tag = t & timeout_port = p
    ==>
    var acts: boolean;
    begin
      begin_cycle();
      timeout_valid := false;
      undefine timeout_tag;
      undefine timeout_port;
      acts := owned(t, p) & tag[t].age = 3;
      if acts then
        assert ghost[t].ticks = 3 "timeout acts on an allocation that has not expired";
        if tag[t].held then
          -- the fabric returns nothing this late
          ghost[t].in_fabric := false;
          free(t);
        else
          answer(t);
        endif;
      endif;
      end_cycle(tick, t, acts);
    end;

  end;

  rule "SWEEP"
    (!tick | ageing()) & fenced
  ==>
  var u: tag_t;
  var acts: boolean;
  begin
    begin_cycle();
    acts := live_uio_tag(FENCED_PORT);
    u := ORDERED_TAGS;
    if acts then
      while !(owned(u, FENCED_PORT) & !tag[u].held) do
        u := u + 1;
      endwhile;
      assert tag[u].port = FENCED_PORT "containment answers a request of a live port";
      answer(u);
    endif;
    end_cycle(tick, u, acts);
  end;

end;

-- fabric and top
-- the top holds one timeout item and leaves the report waiting while it is full
rule "take expiry report"
  exp_valid & !timeout_valid
==>
begin
  timeout_valid := true;
  timeout_tag := exp_tag;
  timeout_port := exp_port;
  exp_valid := false;
  undefine exp_tag;
  undefine exp_port;
end;

ruleset t: tag_t do
  rule "completion lost"
    !quiet & tag[t].valid & ghost[t].in_fabric
  ==>
  begin
    ghost[t].in_fabric := false;
  end;
end;

rule "fence"
  !quiet & !fenced
==>
begin
  fenced := true;
end;

rule "fence ends"
  fenced
  & !live_uio_tag(FENCED_PORT)
  & !(owned(0, FENCED_PORT) & !tag[0].held)
  & !(timeout_valid & timeout_port = FENCED_PORT)
  & !(exp_valid & exp_port = FENCED_PORT)
==>
begin
  fenced := false;
end;

-- quiet mode
-- a quiet state takes no allocations, unexpected completions, losses or new
-- fences. Resume can fire only once everything has drained, so a quiet state
-- where only a stutter can fire is a deadlock. Quiet starts with stage 4
-- empty, which any state reaches in one cycle.
rule "go quiet"
  !quiet & stage4.access = NO_ACCESS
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

invariant "the ordered tag is owned only while the ring mirror shows it busy"
  !tag[0].valid | ring_busy;
