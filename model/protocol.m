-- ============================================================================
-- protocol.m      Cores, skew buffers, voter and resync messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CORE_COUNT      : 3;
  SEQUENCE_RANGE  : 6;     -- the program's period divides it
  BUFFER_DEPTH    : 2;
  WINDOW_DEPTH    : 2;
  WORD_COUNT      : 2;
  FORWARD_DEPTH   : 2;
  MAX_OUTSTANDING : 1;     -- 2 adds a halt during a reintegration

type
  core_id    : scalarset(CORE_COUNT);
  sequence_t : 0..SEQUENCE_RANGE-1;
  word_t     : 0..WORD_COUNT-1;
  copy_t     : 0..WORD_COUNT;
  kind_t     : enum { DATA0, DATA1, OUTPUT };
  phase_t    : enum { IDLE, COPY, BOUNDARY };

  entry_t : record
    seq   : sequence_t;
    kind  : kind_t;
    value : boolean;
  end;

  queue_t : record
    count : 0..2;
    slot  : array [0..1] of entry_t;
  end;

  core_t : record
    seq      : sequence_t;
    mem      : array [word_t] of boolean;
    halted   : boolean;
    skew     : queue_t;
    reading  : boolean;
    read     : entry_t;
    window   : queue_t;
  end;

  forward_t : record
    word  : word_t;
    value : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  core         : array [core_id] of core_t;
  live         : array [core_id] of boolean;
  expected     : sequence_t;
  fail_safe    : boolean;
  double_fault : boolean;
  out_full     : boolean;
  out_value    : boolean;

  phase        : phase_t;
  target       : core_id;
  source       : core_id;
  copy_index   : copy_t;
  copy_busy    : boolean;
  copy_word    : word_t;
  copy_value   : boolean;
  forward      : array [0..FORWARD_DEPTH-1] of forward_t;
  forward_count: 0..FORWARD_DEPTH;

-- ----------------------------------------------------------------------------
-- Good program
-- ----------------------------------------------------------------------------

-- Three instructions repeat: word 0 := not word 1, word 1 := word 0,
-- output := word 1. The memory returns to its start after six steps.

function next_sequence(s : sequence_t) : sequence_t;
begin
  if s = SEQUENCE_RANGE-1 then return 0; endif;
  return s + 1;
end;

function kind_at(s : sequence_t) : kind_t;
begin
  switch s % 3
  case 0: return DATA0;
  case 1: return DATA1;
  else    return OUTPUT;
  endswitch;
end;

function good_word(s : sequence_t; w : word_t) : boolean;
begin
  -- memory before step s, starting from (0, 0)
  switch s
  case 0: return false;
  case 1: return w = 0;
  case 2: return true;
  case 3: return true;
  case 4: return w = 1;
  else    return false;
  endswitch;
end;

function entry_of(s : sequence_t; word0 : boolean; word1 : boolean) : entry_t;
var e : entry_t;
begin
  e.seq  := s;
  e.kind := kind_at(s);
  switch e.kind
  case DATA0: e.value := !word1;
  case DATA1: e.value := word0;
  else        e.value := word1;
  endswitch;
  return e;
end;

function good_entry(s : sequence_t) : entry_t;
begin
  return entry_of(s, good_word(s, 0), good_word(s, 1));
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push(var q : queue_t; e : entry_t);
begin
  q.slot[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  if q.count = 2 then
    q.slot[0] := q.slot[1];
  endif;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure flush(k : core_id);
begin
  undefine core[k].skew.slot;
  core[k].skew.count := 0;
  undefine core[k].window.slot;
  core[k].window.count := 0;
  core[k].reading := false;
  undefine core[k].read;
end;

function queue_good(q : queue_t) : boolean;
begin
  for i := 0 to 1 do
    if i < q.count & q.slot[i] != good_entry(q.slot[i].seq) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Fault bookkeeping
-- ----------------------------------------------------------------------------

function faulty(k : core_id) : boolean;
begin
  if core[k].halted then return true; endif;
  for w : word_t do
    if core[k].mem[w] != good_word(core[k].seq, w) then return true; endif;
  endfor;
  if core[k].reading & core[k].read != good_entry(core[k].read.seq) then
    return true;
  endif;
  return !queue_good(core[k].skew) | !queue_good(core[k].window);
end;

function outstanding() : 0..CORE_COUNT;
var n : 0..CORE_COUNT;
begin
  n := 0;
  for k : core_id do
    if faulty(k) | !live[k] then n := n + 1; endif;
  endfor;
  return n;
end;

-- A second fault is a halt during a reintegration.
function fault_allowed() : boolean;
begin
  return outstanding() = 0 | (outstanding() < MAX_OUTSTANDING & phase != IDLE);
end;

function live_count() : 0..CORE_COUNT;
var n : 0..CORE_COUNT;
begin
  n := 0;
  for k : core_id do
    if live[k] then n := n + 1; endif;
  endfor;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Resync helpers
-- ----------------------------------------------------------------------------

function held(k : core_id) : boolean;
begin
  if phase = IDLE then return false; endif;
  return k = target | (phase = BOUNDARY & k = source);
end;

function other_halted() : boolean;
begin
  for k : core_id do
    if live[k] & k != source & core[k].halted then return true; endif;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Voter actions
-- ----------------------------------------------------------------------------

procedure mark_failed(k : core_id);
begin
  if live_count() = 3 then
    assert double_fault | faulty(k) "a fault-free core was marked failed";
    live[k] := false;
    flush(k);
  else
    fail_safe := true;
  endif;
end;

procedure release(e : entry_t);
begin
  assert double_fault | e = good_entry(expected) "released entry differs from the program";
  for k : core_id do
    if live[k] & core[k].window.count > 0 then
      pop(core[k].window);
    endif;
  endfor;
  if e.kind = OUTPUT then
    out_full  := true;
    out_value := e.value;
  endif;
  expected := next_sequence(expected);
end;

function present(k : core_id) : boolean;
begin
  return live[k] & core[k].window.count > 0;
end;

function can_take(e : entry_t) : boolean;
begin
  return e.kind != OUTPUT | !out_full;
end;

function in_order(k : core_id) : boolean;
var s : sequence_t;
begin
  s := expected;
  for i := 0 to 1 do
    if i < core[k].window.count then
      if core[k].window.slot[i].seq != s then return false; endif;
      s := next_sequence(s);
    endif;
  endfor;
  if core[k].reading then
    if core[k].read.seq != s then return false; endif;
    s := next_sequence(s);
  endif;
  for i := 0 to 1 do
    if i < core[k].skew.count then
      if core[k].skew.slot[i].seq != s then return false; endif;
      s := next_sequence(s);
    endif;
  endfor;
  return s = core[k].seq;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "all cores at sequence 0"
begin
  for k : core_id do
    core[k].seq    := 0;
    core[k].mem[0] := false;
    core[k].mem[1] := false;
    core[k].halted := false;
    flush(k);
    live[k] := true;
  endfor;
  expected      := 0;
  fail_safe     := false;
  double_fault  := false;
  out_full      := false;
  undefine out_value;
  phase         := IDLE;
  undefine target;
  undefine source;
  copy_index    := 0;
  copy_busy     := false;
  undefine copy_word;
  undefine copy_value;
  undefine forward;
  forward_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

ruleset k : core_id do

  rule "core commits a store or an output write"
    !fail_safe & !core[k].halted & !held(k)
    & core[k].skew.count < BUFFER_DEPTH
    & !(phase = COPY & k = source & kind_at(core[k].seq) != OUTPUT
        & forward_count = FORWARD_DEPTH)
  ==>
  var e : entry_t;
  begin
    e := entry_of(core[k].seq, core[k].mem[0], core[k].mem[1]);
    switch e.kind
    case DATA0: core[k].mem[0] := e.value;
    case DATA1: core[k].mem[1] := e.value;
    else
    endswitch;
    core[k].seq := next_sequence(core[k].seq);

    -- a core that is not live has its skew buffer flushed
    if live[k] then
      if core[k].window.count = 0 & core[k].skew.count = 0 & !core[k].reading then
        push(core[k].window, e);
      else
        push(core[k].skew, e);
      endif;
    endif;

    if phase = COPY & k = source & e.kind != OUTPUT then
      if e.kind = DATA0 then
        forward[forward_count].word := 0;
      else
        forward[forward_count].word := 1;
      endif;
      forward[forward_count].value := e.value;
      forward_count := forward_count + 1;
    endif;
  end;

  ruleset w : word_t do
    rule "fault flips a memory word"
      !fail_safe & live[k] & !held(k) & outstanding() = 0
    ==>
    begin
      core[k].mem[w] := !core[k].mem[w];
      if outstanding() >= 2 then double_fault := true; endif;
    end;
  end;

  rule "fault halts a core"
    !fail_safe & live[k] & !held(k) & !core[k].halted & fault_allowed()
  ==>
  begin
    core[k].halted := true;
    if outstanding() >= 2 then double_fault := true; endif;
  end;

-- ----------------------------------------------------------------------------
-- Skew buffer reads into the window
-- ----------------------------------------------------------------------------

  rule "voter reads the skew buffer head"
    !fail_safe & live[k] & core[k].skew.count > 0 & !core[k].reading
    & core[k].window.count < WINDOW_DEPTH
  ==>
  begin
    core[k].reading := true;
    core[k].read    := core[k].skew.slot[0];
    pop(core[k].skew);
  end;

  rule "read data reaches the window"
    core[k].reading
  ==>
  begin
    push(core[k].window, core[k].read);
    core[k].reading := false;
    undefine core[k].read;
  end;

end;

-- ----------------------------------------------------------------------------
-- Voter decisions
-- ----------------------------------------------------------------------------

rule "every live core presents the expected entry"
  !fail_safe & forall k : core_id do !live[k] | core[k].window.count > 0 end
  & exists k : core_id do live[k] end
==>
var majority : entry_t;
var found    : boolean;
begin
  for k : core_id do
    if live[k] then
      assert core[k].window.slot[0].seq = expected "window head out of sequence";
    endif;
  endfor;

  found := false;
  for a : core_id do
    for b : core_id do
      if !found & a != b & live[a] & live[b]
         & core[a].window.slot[0] = core[b].window.slot[0] then
        found    := true;
        majority := core[a].window.slot[0];
      endif;
    endfor;
  endfor;

  if !found then
    fail_safe := true;
  elsif can_take(majority) then
    for k : core_id do
      if live[k] & core[k].window.slot[0] != majority then
        mark_failed(k);
      endif;
    endfor;
    if !fail_safe then
      release(majority);
    endif;
  endif;
end;

-- The lag limit is longer than any stagger, so only a halted core can miss
-- it. The rule stands for the limit expiring on such a core.
rule "lag limit expires on a missing entry"
  !fail_safe
  & exists k : core_id do present(k) end
  & exists k : core_id do live[k] & core[k].window.count = 0 end
  & forall k : core_id do !live[k] | core[k].window.count > 0 | core[k].halted end
==>
var majority : entry_t;
var found    : boolean;
var presenters : 0..CORE_COUNT;
begin
  presenters := 0;
  for k : core_id do
    if present(k) then
      assert core[k].window.slot[0].seq = expected "window head out of sequence";
      presenters := presenters + 1;
    endif;
  endfor;

  -- a lone presenter is not judged while the missing cores are halted,
  -- because the halted cores are failed first
  if live_count() = 2 then
    fail_safe := true;
  elsif presenters >= 2 then
    found := false;
    for a : core_id do
      for b : core_id do
        if !found & a != b & present(a) & present(b)
           & core[a].window.slot[0] = core[b].window.slot[0] then
          found    := true;
          majority := core[a].window.slot[0];
        endif;
      endfor;
    endfor;
    if !found then
      fail_safe := true;
    elsif can_take(majority) then
      for k : core_id do
        if live[k] & !present(k) then mark_failed(k); endif;
      endfor;
      release(majority);
    endif;
  endif;
end;

ruleset k : core_id do
  rule "lag limit expires on a halted core"
    !fail_safe & live[k] & core[k].halted
    & exists j : core_id do live[j] & !core[j].halted end
  ==>
  begin
    mark_failed(k);
  end;
end;

rule "output register takes the write"
  out_full
==>
begin
  out_full := false;
  undefine out_value;
end;

rule "fail-safe holds"
  fail_safe
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Resync
-- ----------------------------------------------------------------------------

ruleset k : core_id; s : core_id do
  rule "resync starts from a survivor"
    !fail_safe & phase = IDLE & !live[k] & live[s]
  ==>
  begin
    target := k;
    source := s;
    core[k].halted := false;
    flush(k);
    phase      := COPY;
    copy_index := 0;
  end;
end;

rule "copy reads a source word"
  !fail_safe & phase = COPY & copy_index < WORD_COUNT & !copy_busy
==>
begin
  copy_busy  := true;
  copy_word  := copy_index;
  copy_value := core[source].mem[copy_index];
  copy_index := copy_index + 1;
end;

rule "copy writes the target word"
  !fail_safe & copy_busy
==>
begin
  core[target].mem[copy_word] := copy_value;
  copy_busy := false;
  undefine copy_word;
  undefine copy_value;
end;

rule "forwarded store reaches the target"
  !fail_safe & forward_count > 0
  & !(copy_busy & copy_word = forward[0].word)
==>
begin
  -- a word that the copy has not read yet will be read after this store
  if forward[0].word < copy_index then
    core[target].mem[forward[0].word] := forward[0].value;
  endif;
  for i := 0 to FORWARD_DEPTH-2 do
    forward[i] := forward[i+1];
  endfor;
  undefine forward[forward_count-1];
  forward_count := forward_count - 1;
end;

rule "copy ends and the source is held"
  !fail_safe & phase = COPY & copy_index = WORD_COUNT & !copy_busy
==>
begin
  phase := BOUNDARY;
end;

rule "target restarts at the sequence boundary"
  !fail_safe & phase = BOUNDARY & forward_count = 0
  & expected = core[source].seq
  & (!core[source].halted | other_halted())
==>
begin
  for w : word_t do
    assert double_fault | core[target].mem[w] = core[source].mem[w]
      "copy differs from the source";
  endfor;
  core[target].seq    := core[source].seq;
  core[target].halted := core[source].halted;
  live[target] := true;
  phase := IDLE;
  undefine target;
  undefine source;
  copy_index := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "fail-safe only after a second fault"
  fail_safe -> double_fault;

invariant "a live core queues its entries in sequence order from the expected one"
  forall k : core_id do !live[k] | in_order(k) end;

liveness "recovers and releases sequence 0"
  fail_safe | (phase = IDLE & expected = 0
               & forall k : core_id do live[k] end);

liveness "recovers and releases sequence 3"
  fail_safe | (phase = IDLE & expected = 3
               & forall k : core_id do live[k] end);
