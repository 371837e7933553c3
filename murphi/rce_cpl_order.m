const
  QUEUES : 2;
  SIZE : 3;
  ENTRIES : 3;
  CREDITS : 2;
  KEY_DEPTH : 1;
  KEY_MOD : 2;

  -- protocol choices, each false shows its counterexample
  ENABLE_AFTER_WRITES : true;
  BARRIER_WINDOW : true;
  DOORBELL_QUIET : true;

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
  keyseq_t : 0..KEY_MOD-1;
  mark_t : 0..2;

  completion_t : record
    queue : queue_t;
    mark : mark_t;
    keyed : boolean;
    barrier : keyseq_t;
    key_open : boolean;
  end;

  posted_t : record
    queue : queue_t;
    mark : mark_t;
    stale : boolean;
  end;

  cq_t : record
    enabled : boolean;
    tail : slot_t;
    head : slot_t;
    phase : boolean;
    count : count_t;
    first : entry_t;
    last : entry_t;
  end;

  -- the host view of one completion queue, reserved slots counted as owned
  host_t : record
    active : boolean;
    tail : slot_t;
    phase : boolean;
    owned : fill_t;
    ring : boolean;
    head : slot_t;
  end;

var
  cq : array [queue_t] of cq_t;
  host : array [queue_t] of host_t;
  stage : array [entry_t] of completion_t;
  next : array [entry_t] of entry_t;
  free_first : entry_t;
  free_last : entry_t;
  free_count : count_t;
  credits : credit_t;
  key_push : keyseq_t;
  key_accept : keyseq_t;
  key_count : 0..KEY_DEPTH;
  writer : array [0..CREDITS-1] of posted_t;
  writer_count : 0..CREDITS;

  -- order marks: a first and a second marked completion on one queue
  mark_queue : queue_t;
  marked : mark_t;
  seen : mark_t;
  dropped : mark_t;

  closing : boolean;

-- queue state

function full(q : queue_t) : boolean;
begin
  return (cq[q].tail + 1) % SIZE = cq[q].head;
end;

function key_passed(b : keyseq_t) : boolean;
var distance : keyseq_t;
begin
  if BARRIER_WINDOW then
    -- accepted unless it lies between key_accept and key_push
    distance := (b + KEY_MOD - key_accept) % KEY_MOD;
    return distance >= key_count;
  else
    distance := (key_accept + KEY_MOD - b) % KEY_MOD;
    return distance >= 1 & distance < KEY_MOD / 2;
  end;
end;

function eligible(q : queue_t) : boolean;
begin
  if !cq[q].enabled | cq[q].count = 0 then
    return false;
  end;
  if full(q) | credits = 0 then
    return false;
  end;
  return !stage[cq[q].first].keyed | key_passed(stage[cq[q].first].barrier);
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

-- reservation at the decision

procedure post(c : completion_t);
var p : posted_t;
begin
  assert !(c.keyed & c.key_open) "completion delivered before its key was accepted";
  assert credits > 0 "credit spent below zero";
  assert writer_count < CREDITS "writer buffer overflow";
  credits := credits - 1;

  -- the writer is in order, so checking the slot here equals checking the write
  alias h : host[c.queue] do
    assert cq[c.queue].tail = h.tail "completion placed out of slot order";
    assert cq[c.queue].phase = h.phase "completion placed with the wrong phase";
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

  if cq[c.queue].tail = SIZE - 1 then
    cq[c.queue].tail := 0;
    cq[c.queue].phase := !cq[c.queue].phase;
  else
    cq[c.queue].tail := cq[c.queue].tail + 1;
  end;

  p.queue := c.queue;
  p.mark := c.mark;
  p.stale := false;

  writer[writer_count] := p;
  writer_count := writer_count + 1;
end;

-- staging lists

procedure push(q : queue_t; c : completion_t);
var e : entry_t;
begin
  assert free_count > 0 "staging buffer overflow";
  e := free_first;
  if free_count > 1 then
    free_first := next[e];
  else
    undefine free_first;
    undefine free_last;
  end;
  free_count := free_count - 1;
  undefine next[e];

  stage[e] := c;
  if cq[q].count = 0 then
    cq[q].first := e;
  else
    next[cq[q].last] := e;
  end;
  cq[q].last := e;
  cq[q].count := cq[q].count + 1;
end;

procedure pop(q : queue_t; var c : completion_t);
var e : entry_t;
begin
  e := cq[q].first;
  c := stage[e];
  if cq[q].count = 1 then
    undefine cq[q].first;
    undefine cq[q].last;
  else
    cq[q].first := next[e];
  end;
  cq[q].count := cq[q].count - 1;

  undefine stage[e];
  undefine next[e];
  if free_count > 0 then
    next[free_last] := e;
  else
    free_first := e;
  end;
  free_last := e;
  free_count := free_count + 1;
end;

-- disable appends the whole list to the free list
procedure flush(q : queue_t);
var e : entry_t;
begin
  cover "disable frees a staged list" cq[q].count > 0;
  if cq[q].count > 0 then
    e := cq[q].first;
    for i : 1..ENTRIES do
      if i <= cq[q].count then
        if stage[e].mark > 0 then
          dropped := dropped + 1;
        end;
        undefine stage[e];
        if i < cq[q].count then
          e := next[e];
        end;
      end;
    end;
    if free_count > 0 then
      next[free_last] := cq[q].first;
    else
      free_first := cq[q].first;
    end;
    free_last := cq[q].last;
    free_count := free_count + cq[q].count;
  end;
  cq[q].count := 0;
  undefine cq[q].first;
  undefine cq[q].last;
  settle();
end;

startstate
var previous : entry_t;
    started : boolean;
begin
  for q : queue_t do
    undefine cq[q];
    cq[q].enabled := false;
    cq[q].count := 0;
    undefine host[q];
    host[q].active := false;
    host[q].ring := false;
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

  credits := CREDITS;
  undefine writer;
  writer_count := 0;

  key_push := 0;
  key_accept := 0;
  key_count := 0;
  undefine mark_queue;
  marked := 0;
  seen := 0;
  dropped := 0;
  closing := false;
end;

-- register writes

ruleset q : queue_t do
  rule "enable queue"
    !closing & !cq[q].enabled &
    (!ENABLE_AFTER_WRITES | !exists i : 0..CREDITS-1 do i < writer_count & writer[i].queue = q end) &
    (!DOORBELL_QUIET | !host[q].ring)
  ==>
  begin
    cq[q].enabled := true;
    cq[q].tail := 0;
    cq[q].head := 0;
    cq[q].phase := true;

    host[q].active := true;
    host[q].tail := 0;
    host[q].phase := true;
    host[q].owned := 0;

    -- completions still in the writer belong to the queue that was disabled
    for i : 0..CREDITS-1 do
      if i < writer_count then
        if writer[i].queue = q then
          writer[i].stale := true;
        end;
      end;
    end;
  end;
end;

ruleset q : queue_t do
  rule "disable queue"
    !closing & cq[q].enabled
  ==>
  begin
    flush(q);
    cq[q].enabled := false;
    undefine cq[q].tail;
    undefine cq[q].head;
    undefine cq[q].phase;
    host[q].active := false;
    undefine host[q].tail;
    undefine host[q].phase;
    undefine host[q].owned;
  end;
end;

-- responses

-- the response is accepted only while a staging entry and a freed-key place are free
ruleset q : queue_t; keyed : boolean; marking : boolean do
  rule "response at R7"
    !closing & free_count > 0 & key_count < KEY_DEPTH & (MARK_ORDER | !marking)
  ==>
  var c : completion_t;
  begin
    c.queue := q;
    c.keyed := keyed;
    if keyed then
      assert key_count < KEY_DEPTH "freed-key queue overflow";
      c.barrier := key_push;
      c.key_open := true;
      key_push := (key_push + 1) % KEY_MOD;
      key_count := key_count + 1;
    else
      undefine c.barrier;
      undefine c.key_open;
    end;

    if cq[q].enabled then
      c.mark := 0;
      if marking then
        if marked = 0 then
          mark_queue := q;
          marked := 1;
          c.mark := 1;
        elsif marked = 1 & mark_queue = q then
          marked := 2;
          c.mark := 2;
        end;
      end;
      if !keyed & cq[q].count = 0 & !full(q) &
         credits >= (free_count < ENTRIES ? 2 : 1) then
        cover "direct post while another queue has staged entries" free_count < ENTRIES;
        post(c);
      else
        cover "completion staged for want of a second credit" !keyed & cq[q].count = 0 & !full(q) & credits = 1;
        push(q, c);
      end;
    end;
  end;
end;

-- drain

ruleset q : queue_t do
  rule "drain pick"
    eligible(q)
  ==>
  var c : completion_t;
  begin
    cover "pick takes the last free slot with more staged" cq[q].count > 1 & (cq[q].tail + 2) % SIZE = cq[q].head;
    cover "keyed completion drained after its key" stage[cq[q].first].keyed;
    pop(q, c);
    post(c);
  end;
end;

-- freed-key link

rule "key accepted"
  key_count > 0
==>
begin
  for e : entry_t do
    if !isundefined(stage[e].keyed) then
      if stage[e].keyed & stage[e].barrier = key_accept then
        stage[e].key_open := false;
      end;
    end;
  end;
  key_accept := (key_accept + 1) % KEY_MOD;
  key_count := key_count - 1;
end;

-- dma writer and credits

rule "writer writes host slot"
  writer_count > 0
==>
var p : posted_t;
begin
  p := writer[0];
  for i : 0..CREDITS-2 do
    writer[i] := writer[i + 1];
  end;
  undefine writer[CREDITS - 1];
  writer_count := writer_count - 1;

  assert !p.stale "completion written into a later queue of the same number";

  if p.mark > 0 then
    assert seen + 1 = p.mark "completion written out of response order";
    seen := p.mark;
    settle();
  end;

  assert credits < CREDITS "credit beyond the writer buffer";
  credits := credits + 1;
end;

-- host

function unwritten(q : queue_t) : credit_t;
var n : credit_t;
begin
  n := 0;
  for i : 0..CREDITS-1 do
    if i < writer_count then
      if writer[i].queue = q & !writer[i].stale then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- one entry a doorbell reaches every state that a longer doorbell reaches
ruleset q : queue_t do
  rule "host consumes and rings doorbell"
    host[q].active & !host[q].ring & host[q].owned > unwritten(q)
  ==>
  begin
    alias h : host[q] do
      h.head := (h.tail + SIZE - h.owned + 1) % SIZE;
      h.owned := h.owned - 1;
      h.ring := true;
    end;
  end;
end;

ruleset q : queue_t do
  rule "doorbell reaches engine"
    host[q].ring
  ==>
  begin
    cover "doorbell reaches a disabled queue" !cq[q].enabled;
    if cq[q].enabled then
      cq[q].head := host[q].head;
    end;
    host[q].ring := false;
    undefine host[q].head;
  end;
end;

-- after the stop every rule makes progress, so a completion that cannot leave ends in a deadlock

rule "stop traffic"
  STOP_TRAFFIC & !closing
==>
begin
  closing := true;
end;

rule "resume traffic"
  closing & free_count = ENTRIES & writer_count = 0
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

  for x : entry_t do
    if !listed[x] then
      return false;
    end;
  end;
  return true;
end;

invariant "staging entry lost, listed twice or on a foreign list"
  staging_sound();

invariant "disabled queue holds staged entries"
  forall q : queue_t do !cq[q].enabled -> cq[q].count = 0 end;

invariant "credits lost or created"
  credits + writer_count = CREDITS;

invariant "marked completion neither written nor dropped"
  (free_count = ENTRIES & writer_count = 0) -> marked = 0;
