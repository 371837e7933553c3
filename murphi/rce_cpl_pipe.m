const
  QUEUES : 2;
  SIZE : 3;
  ENTRIES : 3;
  CREDITS : 3;

  -- cycles from a disable write to the splice of its list
  FLUSH_DELAY : 2;

  -- design rules, each false shows its counterexample
  RESERVE_AT_PICK : true;
  HEAD_TAKES_PUSH : true;
  TWO_CREDITS : true;
  OUTPUT_CYCLE_OWNED : true;
  PICKED_QUEUE_STAGED : true;
  FREE_AT_READ : true;
  HOLD_PICKS : true;

  -- order marks and the traffic stop are checked in separate runs to keep each short
  MARK_ORDER : true;
  STOP_TRAFFIC : true;

type
  queue_t : scalarset(QUEUES);
  entry_t : scalarset(ENTRIES);
  slot_t : 0..SIZE-1;
  fill_t : 0..SIZE;
  count_t : 0..ENTRIES;
  credit_t : 0..CREDITS;
  mark_t : 0..2;

  completion_t : record
    queue : queue_t;
    mark : mark_t;
  end;

  -- the bank read data, the completion register and the writer buffer
  posted_t : record
    valid : boolean;
    queue : queue_t;
    mark : mark_t;
  end;

  -- the popped address between the pick and the bank read
  picked_t : record
    valid : boolean;
    entry : entry_t;
    queue : queue_t;
  end;

  cq_t : record
    enabled : boolean;
    tail : slot_t;
    head : slot_t;
    phase : boolean;
    count : count_t;
    first : entry_t;
    last : entry_t;
    splice_in : 0..2;
  end;

  host_t : record
    active : boolean;
    tail : slot_t;
    phase : boolean;
    owned : fill_t;
  end;

var
  cq : array [queue_t] of cq_t;
  host : array [queue_t] of host_t;
  stage : array [entry_t] of completion_t;
  next : array [entry_t] of entry_t;
  free_first : entry_t;
  free_last : entry_t;
  free_count : count_t;

  -- one response between acceptance and R7 stands for R0 to R6
  ahead : boolean;
  rsp_ready : boolean;
  picked : picked_t;
  read : posted_t;
  out : posted_t;

  credits : credit_t;
  credit_port : boolean;
  writer : array [0..CREDITS-1] of posted_t;
  writer_count : 0..CREDITS;

  doorbell_valid : boolean;
  doorbell_queue : queue_t;
  doorbell_head : slot_t;

  mark_queue : queue_t;
  marked : mark_t;
  seen : mark_t;
  dropped : mark_t;

  closing : boolean;

-- start-of-cycle queries

function full(q : queue_t) : boolean;
begin
  return (cq[q].tail + 1) % SIZE = cq[q].head;
end;

function staged_any() : boolean;
begin
  return exists q : queue_t do cq[q].count > 0 end;
end;

-- the arbiter is off from the cycle after a disable write up to its splice
function holding() : boolean;
begin
  return HOLD_PICKS & exists q : queue_t do cq[q].splice_in > 0 end;
end;

function eligible(q : queue_t) : boolean;
begin
  return !holding() & cq[q].enabled & cq[q].count > 0 & !full(q) & credits > 0;
end;

function reading(q : queue_t) : boolean;
begin
  return picked.valid & picked.queue = q;
end;

-- a queue drains from its first pick until its last picked entry is loaded, and
-- while its list is not empty a direct post is ruled out anyway
function draining(q : queue_t) : boolean;
begin
  return reading(q) | (read.valid & read.queue = q);
end;

function unwritten(q : queue_t) : fill_t;
var n : fill_t;
begin
  n := 0;
  if reading(q) then
    n := n + 1;
  end;
  if read.valid then
    if read.queue = q then
      n := n + 1;
    end;
  end;
  if out.valid then
    if out.queue = q then
      n := n + 1;
    end;
  end;
  for i : 0..CREDITS-1 do
    if i < writer_count then
      if writer[i].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure settle();
begin
  if marked > 0 & seen + dropped = marked then
    marked := 0;
    seen := 0;
    dropped := 0;
    undefine mark_queue;
  end;
end;

-- slot, phase and credit reserved together, checked against the host view

procedure reserve(q : queue_t);
begin
  assert credits > 0 "credit spent twice or below zero";
  credits := credits - 1;

  alias h : host[q] do
    assert cq[q].tail = h.tail "completion placed out of slot order";
    assert cq[q].phase = h.phase "completion placed with the wrong phase";
    assert h.owned < SIZE "host slot written while the host owns it";
    assert h.owned < SIZE - 1 "completion queue filled beyond size minus one";
    h.owned := h.owned + 1;
    if h.tail = SIZE - 1 then
      h.tail := 0;
      h.phase := !h.phase;
    else
      h.tail := h.tail + 1;
    end;
  end;

  if cq[q].tail = SIZE - 1 then
    cq[q].tail := 0;
    cq[q].phase := !cq[q].phase;
  else
    cq[q].tail := cq[q].tail + 1;
  end;
end;

procedure idle(var p : posted_t);
begin
  undefine p;
  p.valid := false;
end;

startstate
var previous : entry_t;
    started : boolean;
begin
  for q : queue_t do
    cq[q].enabled := true;
    cq[q].tail := 0;
    cq[q].head := 0;
    cq[q].phase := true;
    cq[q].count := 0;
    undefine cq[q].first;
    undefine cq[q].last;
    cq[q].splice_in := 0;
    host[q].active := true;
    host[q].tail := 0;
    host[q].phase := true;
    host[q].owned := 0;
  end;

  undefine stage;
  undefine next;
  started := false;
  for e : entry_t do
    if started then
      next[previous] := e;
    else
      free_first := e;
      started := true;
    end;
    previous := e;
  end;
  free_last := previous;
  free_count := ENTRIES;

  ahead := false;
  rsp_ready := false;
  undefine picked;
  picked.valid := false;
  idle(read);
  idle(out);

  credits := CREDITS;
  credit_port := false;
  undefine writer;
  writer_count := 0;

  doorbell_valid := false;
  undefine doorbell_queue;
  undefine doorbell_head;

  undefine mark_queue;
  marked := 0;
  seen := 0;
  dropped := 0;
  closing := false;
end;

-- one core clock cycle

ruleset rq : queue_t; keyed : boolean; marking : boolean; pq : queue_t; accept : boolean;
        dq : queue_t; disable : boolean do
  -- unused queue parameters are tied to rq so that each cycle is enumerated once
  rule "clock cycle"
    (accept -> rsp_ready & !closing) &
    (disable -> !closing & cq[dq].enabled) &
    (!disable -> dq = rq) &
    (!marking | (MARK_ORDER & (marked = 0 | (marked = 1 & mark_queue = rq)))) &
    ((ahead & cq[rq].enabled) | (!marking & !keyed)) &
    (ahead | rq = pq) &
    (eligible(pq) | (pq = rq & forall q : queue_t do !eligible(q) end))
  ==>
  var arrive : boolean;
      drain : boolean;
      postable : boolean;
      direct : boolean;
      push : boolean;
      same_queue : boolean;
      c : completion_t;
      fetched : posted_t;
      loaded : posted_t;
      popped : entry_t;
      after_pop : entry_t;
      allocated : entry_t;
      freed : boolean;
      freed_entry : entry_t;
      free_head : entry_t;
      free_tail : entry_t;
      free_left : count_t;
      flushing : boolean;
      flush_queue : queue_t;
      flush_first : entry_t;
      flush_last : entry_t;
      flush_count : count_t;
      e : entry_t;
  begin
    -- decisions from start-of-cycle state
    arrive := ahead & cq[rq].enabled;
    drain := eligible(pq);
    postable := false;
    direct := false;
    push := false;
    if arrive then
      c.queue := rq;
      c.mark := 0;
      if marking then
        if marked = 0 then
          mark_queue := rq;
          marked := 1;
          c.mark := 1;
        elsif marked = 1 & mark_queue = rq then
          marked := 2;
          c.mark := 2;
        end;
      end;
      postable := !keyed & cq[rq].count = 0 & !full(rq) &
                  credits >= ((TWO_CREDITS & staged_any()) ? 2 : 1);
      direct := postable &
                (!OUTPUT_CYCLE_OWNED | !read.valid) &
                (!PICKED_QUEUE_STAGED | !reading(rq));
      push := !direct;
    end;

    if drain then
      popped := cq[pq].first;
      if cq[pq].count > 1 then
        after_pop := next[popped];
      end;
    end;
    same_queue := push & drain & rq = pq;

    -- the list to splice this cycle
    flushing := false;
    for q : queue_t do
      if cq[q].splice_in = 1 | (FLUSH_DELAY = 0 & disable & dq = q) then
        flushing := true;
        flush_queue := q;
        flush_count := cq[q].count;
        if flush_count > 0 then
          flush_first := cq[q].first;
          flush_last := cq[q].last;
        end;
      end;
    end;
    if flushing & FLUSH_DELAY > 0 then
      assert !(push & rq = flush_queue) & !(drain & pq = flush_queue) "staging list changed during its flush";
    end;

    cover "one queue picked in consecutive cycles" drain & reading(pq);
    cover "pick, read and load in one cycle" drain & picked.valid & read.valid;
    cover "direct post and drain pick in one cycle" direct & drain;
    cover "pop empties a list in the cycle of a push" same_queue & cq[pq].count = 1;
    cover "disable meets a push or pick on its queue" disable & ((push & rq = dq) | (drain & pq = dq));
    cover "direct post staged for an owned output cycle" postable & read.valid & !reading(rq);
    cover "direct post staged behind a read of its queue" postable & reading(rq);
    cover "keyed completion staged on an idle queue" arrive & keyed & cq[rq].count = 0 & !draining(rq);
    cover "read in the cycle after a disable write" picked.valid &
      exists q : queue_t do cq[q].splice_in = 2 & cq[q].count > 0 end;

    -- reservations at the decision
    if RESERVE_AT_PICK & drain then
      reserve(pq);
    end;
    if !RESERVE_AT_PICK & read.valid then
      if cq[read.queue].enabled then
        reserve(read.queue);
      else
        assert credits > 0 "credit spent twice or below zero";
        credits := credits - 1;
      end;
    end;
    if direct then
      reserve(rq);
    end;

    -- bank read of the address popped in the previous cycle
    idle(fetched);
    if picked.valid then
      fetched.valid := true;
      fetched.queue := stage[picked.entry].queue;
      fetched.mark := stage[picked.entry].mark;
    end;

    -- completion register and writer
    if out.valid then
      assert writer_count < CREDITS "writer buffer overflow";
      writer[writer_count] := out;
      writer_count := writer_count + 1;
    end;
    idle(loaded);
    if direct then
      loaded.valid := true;
      loaded.queue := c.queue;
      loaded.mark := c.mark;
    end;
    if read.valid then
      assert !loaded.valid "two completions in one output cycle";
      loaded := read;
    end;
    out := loaded;
    read := fetched;
    assert !(direct & draining(rq)) "direct post on a draining queue";

    -- staging buffer: allocate at the free head, one append at the free tail
    freed := false;
    if FREE_AT_READ & picked.valid then
      freed := true;
      freed_entry := picked.entry;
    end;
    if !FREE_AT_READ & drain then
      freed := true;
      freed_entry := popped;
    end;
    if picked.valid then
      undefine stage[picked.entry];
    end;

    free_left := free_count;
    if free_count > 0 then
      free_head := free_first;
      free_tail := free_last;
    end;
    if push then
      assert free_count > 0 "staging buffer overflow";
      allocated := free_first;
      if free_count > 1 then
        free_head := next[allocated];
      else
        undefine free_head;
        undefine free_tail;
      end;
      free_left := free_count - 1;
      undefine next[allocated];
      stage[allocated] := c;
      if cq[rq].count > 0 then
        next[cq[rq].last] := allocated;
      end;
    end;

    if freed then
      assert !(flushing & flush_count > 0) "read and splice append to the free list in one cycle";
      if free_left > 0 then
        next[free_tail] := freed_entry;
      else
        free_head := freed_entry;
      end;
      free_tail := freed_entry;
      undefine next[freed_entry];
      free_left := free_left + 1;
    end;

    if same_queue & cq[pq].count = 1 then
      if HEAD_TAKES_PUSH then
        cq[pq].first := allocated;
      else
        -- the pop takes the next pointer that the push writes on the same edge
        cq[pq].first := popped;
      end;
      cq[pq].last := allocated;
    else
      if drain then
        if cq[pq].count > 1 then
          cq[pq].first := after_pop;
        else
          undefine cq[pq].first;
          undefine cq[pq].last;
        end;
        cq[pq].count := cq[pq].count - 1;
      end;
      if push then
        if cq[rq].count = 0 then
          cq[rq].first := allocated;
        end;
        cq[rq].last := allocated;
        cq[rq].count := cq[rq].count + 1;
      end;
    end;

    if drain then
      picked.valid := true;
      picked.entry := popped;
      picked.queue := pq;
    else
      undefine picked;
      picked.valid := false;
    end;

    -- splice of a disabled queue's list
    if flushing then
      if flush_count > 0 then
        e := flush_first;
        for i : 1..ENTRIES do
          if i <= flush_count then
            if !isundefined(stage[e].mark) then
              if stage[e].mark > 0 then
                dropped := dropped + 1;
              end;
            end;
            undefine stage[e];
            if i < flush_count then
              e := next[e];
            end;
          end;
        end;
        if free_left > 0 then
          next[free_tail] := flush_first;
        else
          free_head := flush_first;
        end;
        free_tail := flush_last;
        undefine next[flush_last];
        free_left := free_left + flush_count;
      end;
      cq[flush_queue].count := 0;
      undefine cq[flush_queue].first;
      undefine cq[flush_queue].last;
      settle();
    end;

    free_count := free_left;
    if free_left > 0 then
      free_first := free_head;
      free_last := free_tail;
    else
      undefine free_first;
      undefine free_last;
    end;

    -- credit from the port register
    if credit_port then
      assert credits < CREDITS "credit beyond the writer buffer";
      credits := credits + 1;
    end;
    credit_port := false;

    -- doorbell writes the head for the next cycle
    if doorbell_valid then
      if cq[doorbell_queue].enabled then
        cq[doorbell_queue].head := doorbell_head;
      end;
      doorbell_valid := false;
      undefine doorbell_queue;
      undefine doorbell_head;
    end;

    -- register write
    for q : queue_t do
      if cq[q].splice_in > 0 then
        cq[q].splice_in := cq[q].splice_in - 1;
      end;
    end;
    if disable then
      cq[dq].enabled := false;
      cq[dq].splice_in := FLUSH_DELAY;
      undefine cq[dq].tail;
      undefine cq[dq].head;
      undefine cq[dq].phase;
      host[dq].active := false;
      undefine host[dq].tail;
      undefine host[dq].phase;
      undefine host[dq].owned;
    end;

    -- response pipeline ahead of R7
    ahead := accept;
    rsp_ready := free_count >= (accept ? 2 : 1);
  end;
end;

-- dma writer, its credit pulse follows through the port register, one a cycle

rule "writer writes host slot"
  writer_count > 0 & !credit_port
==>
var p : posted_t;
begin
  p := writer[0];
  for i : 0..CREDITS-2 do
    writer[i] := writer[i + 1];
  end;
  undefine writer[CREDITS - 1];
  writer_count := writer_count - 1;

  if p.mark > 0 then
    assert seen + 1 = p.mark "completion written out of response order";
    seen := p.mark;
    settle();
  end;
  credit_port := true;
end;

-- host

ruleset q : queue_t do
  rule "host consumes and rings doorbell"
    host[q].active & !doorbell_valid & host[q].owned > unwritten(q)
  ==>
  begin
    alias h : host[q] do
      doorbell_valid := true;
      doorbell_queue := q;
      doorbell_head := (h.tail + SIZE - h.owned + 1) % SIZE;
      h.owned := h.owned - 1;
    end;
  end;
end;

-- after the stop a cycle either makes progress or repeats the state, so a completion that cannot leave ends in a deadlock

function quiet() : boolean;
begin
  return free_count = ENTRIES & !picked.valid & !read.valid & !out.valid & writer_count = 0 & !ahead;
end;

rule "stop traffic"
  STOP_TRAFFIC & !closing
==>
begin
  closing := true;
end;

rule "resume traffic"
  closing & quiet()
==>
begin
  closing := false;
end;

-- invariants

function staging_sound() : boolean;
var listed : array [entry_t] of boolean;
    e : entry_t;
begin
  for x : entry_t do
    listed[x] := false;
  end;

  if free_count > 0 then
    e := free_first;
    for i : 1..ENTRIES do
      if i <= free_count then
        if listed[e] | !isundefined(stage[e].queue) then
          return false;
        end;
        listed[e] := true;
        if i < free_count then
          e := next[e];
        end;
      end;
    end;
    if e != free_last then
      return false;
    end;
  end;

  for q : queue_t do
    if cq[q].count > 0 then
      e := cq[q].first;
      for i : 1..ENTRIES do
        if i <= cq[q].count then
          if listed[e] | isundefined(stage[e].queue) then
            return false;
          end;
          if stage[e].queue != q then
            return false;
          end;
          listed[e] := true;
          if i < cq[q].count then
            e := next[e];
          end;
        end;
      end;
      if e != cq[q].last then
        return false;
      end;
    end;
  end;

  -- the entry in the read stage is on no list until its read
  if picked.valid then
    e := picked.entry;
    if listed[e] | isundefined(stage[e].queue) then
      return false;
    end;
    if stage[e].queue != picked.queue then
      return false;
    end;
    listed[e] := true;
  end;

  for x : entry_t do
    if !listed[x] then
      return false;
    end;
  end;
  return true;
end;

invariant "staging entry lost, listed twice or on a foreign list"
  staging_sound();

invariant "credits lost or created"
  credits + (credit_port ? 1 : 0) + writer_count + (out.valid ? 1 : 0) +
  ((RESERVE_AT_PICK & picked.valid) ? 1 : 0) + ((RESERVE_AT_PICK & read.valid) ? 1 : 0) = CREDITS;

invariant "marked completion neither written nor dropped"
  quiet() -> marked = 0;
