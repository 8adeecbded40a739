-- ============================================================================
-- copy_engine.m      Resync copy and store forwarding, cycle by cycle
-- ============================================================================

-- Every state variable stands for a register of the resync unit or of the
-- two cores. The rule "clock" is one cycle: it performs the port actions
-- registered for this cycle and registers those of the next.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WORD_COUNT    : 3;
  FORWARD_DEPTH : 2;
  HOLD_DRAIN    : 2;       -- cycles for the source's stores in flight after hold
  HOLD_LIMIT    : 18;      -- cycles from hold to the boundary, the worst case

type
  word_t   : 0..WORD_COUNT-1;
  index_t  : 0..WORD_COUNT;
  lanes_t  : array [0..1] of boolean;
  enable_t : enum { LOW, HIGH, BOTH };
  merge_t  : enum { MERGE_IDLE, MERGE_WAIT, MERGE_PENDING };
  phase_t  : enum { COPY, DRAIN, BOUNDARY };

  store_t : record
    word   : word_t;
    enable : enable_t;
    data   : lanes_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  source_mem     : array [word_t] of lanes_t;
  target_mem     : array [word_t] of lanes_t;
  phase          : phase_t;

  -- source port: copy read this cycle, and the two cycles of read latency
  source_read    : boolean;
  source_address : word_t;
  pipe_first     : boolean;
  first_word     : word_t;
  first_data     : lanes_t;
  pipe_second    : boolean;
  second_word    : word_t;
  second_data    : lanes_t;
  copy_address   : index_t;    -- reads requested up to this cycle
  copy_written   : index_t;    -- copy writes up to this cycle

  -- target port action of this cycle
  target_req     : boolean;
  target_write   : boolean;
  target_address : word_t;
  target_wdata   : lanes_t;

  -- forward queue, oldest at 0, and the stall it causes
  forward        : array [0..FORWARD_DEPTH-1] of store_t;
  forward_count  : 0..FORWARD_DEPTH;
  stall          : boolean;

  -- read-modify-write of a partial store
  merge          : merge_t;
  merge_wait     : 0..2;
  merge_store    : store_t;
  merge_old      : lanes_t;
  merge_result   : lanes_t;

  drain          : 0..HOLD_DRAIN;
  held_cycles    : 0..HOLD_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function merged(old : lanes_t; s : store_t) : lanes_t;
var result : lanes_t;
begin
  result := old;
  if s.enable != HIGH then result[0] := s.data[0]; endif;
  if s.enable != LOW  then result[1] := s.data[1]; endif;
  return result;
end;

-- ----------------------------------------------------------------------------
-- Start: the target holds different data in every word
-- ----------------------------------------------------------------------------

startstate "copy starts"
begin
  for w : word_t do
    source_mem[w][0] := false;
    source_mem[w][1] := false;
    target_mem[w][0] := true;
    target_mem[w][1] := true;
  endfor;
  phase        := COPY;
  source_read  := false;
  undefine source_address;
  pipe_first   := false;
  undefine first_word;
  undefine first_data;
  pipe_second  := false;
  undefine second_word;
  undefine second_data;
  copy_address := 0;
  copy_written := 0;
  target_req   := false;
  target_write := false;
  undefine target_address;
  undefine target_wdata;
  undefine forward;
  forward_count := 0;
  stall         := false;
  merge         := MERGE_IDLE;
  merge_wait    := 0;
  undefine merge_store;
  undefine merge_old;
  undefine merge_result;
  drain       := HOLD_DRAIN;
  held_cycles := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle; the source's own store is the rule's parameter
-- ----------------------------------------------------------------------------

ruleset stores : boolean; w : word_t; e : enable_t; d0 : boolean; d1 : boolean do
  rule "clock"
    phase != BOUNDARY
    & (stores | (w = 0 & e = BOTH & !d0 & !d1))
    & (e != LOW  | !d1)
    & (e != HIGH | !d0)
  ==>
  var commit        : boolean;
  var read_value    : lanes_t;
  var target_value  : lanes_t;
  var pop           : boolean;
  var read_next     : boolean;
  var write_next    : boolean;
  var req_next      : boolean;
  var address_next  : word_t;
  var wdata_next    : lanes_t;
  var merge_next    : merge_t;
  var start_merge   : boolean;
  var count_next    : 0..FORWARD_DEPTH;
  var progress      : boolean;
  var s             : store_t;
  var c             : store_t;
  begin
    -- ------------------------------------------------------------------
    -- Actions of this cycle
    -- ------------------------------------------------------------------

    -- the source commits unless stalled or held; the copy read stalls it
    progress := !stall;
    commit   := stores & progress & !(phase = DRAIN & drain = 0);

    if source_read then
      read_value := source_mem[source_address];
    endif;

    if target_req & target_write then
      target_mem[target_address] := target_wdata;
    endif;
    if target_req & !target_write then
      target_value := target_mem[target_address];
    endif;

    -- ------------------------------------------------------------------
    -- Next target port action: copy write first, then a merge, then the
    -- forward queue head
    -- ------------------------------------------------------------------

    write_next  := pipe_second;
    req_next    := pipe_second;
    undefine address_next;
    undefine wdata_next;
    if pipe_second then
      address_next := second_word;
      wdata_next   := second_data;
    endif;
    merge_next  := merge;
    start_merge := false;
    pop         := false;

    switch merge
    case MERGE_WAIT:
      if merge_wait = 2 then
        merge_old := target_value;
      endif;
      if merge_wait = 0 then
        if pipe_second then
          merge_result := merged(merge_old, merge_store);
          merge_next   := MERGE_PENDING;
        else
          req_next     := true;
          write_next   := true;
          address_next := merge_store.word;
          wdata_next   := merged(merge_old, merge_store);
          merge_next   := MERGE_IDLE;
        endif;
      endif;
    case MERGE_PENDING:
      if !pipe_second then
        req_next     := true;
        write_next   := true;
        address_next := merge_store.word;
        wdata_next   := merge_result;
        merge_next   := MERGE_IDLE;
      endif;
    else
      if forward_count > 0 then
        s := forward[0];
        if s.word >= copy_address then
          -- the copy reads this word after the store: drop it
          pop := true;
        elsif s.word < copy_written & !pipe_second then
          pop          := true;
          req_next     := true;
          address_next := s.word;
          if s.enable = BOTH then
            write_next := true;
            wdata_next := s.data;
          else
            start_merge := true;
            merge_next  := MERGE_WAIT;
          endif;
        endif;
        -- otherwise the copy of this word is in flight: wait
      endif;
    endswitch;

    -- ------------------------------------------------------------------
    -- Forward queue: pop the head, push the commit
    -- ------------------------------------------------------------------

    if pop then
      for i := 0 to FORWARD_DEPTH-2 do
        forward[i] := forward[i+1];
      endfor;
      undefine forward[forward_count-1];
      forward_count := forward_count - 1;
    endif;

    if commit then
      c.word    := w;
      c.enable  := e;
      c.data[0] := d0;
      c.data[1] := d1;
      source_mem[w] := merged(source_mem[w], c);
      assert forward_count < FORWARD_DEPTH "forward queue overflow";
      forward[forward_count] := c;
      forward_count := forward_count + 1;
    endif;
    count_next := forward_count;

    if start_merge then
      merge_store := s;
      merge_wait  := 2;
    elsif merge_wait > 0 then
      merge_wait := merge_wait - 1;
    endif;
    if merge_next = MERGE_IDLE then
      undefine merge_store;
      undefine merge_old;
      undefine merge_result;
    endif;
    if merge_next != MERGE_PENDING then
      undefine merge_result;
    endif;
    merge := merge_next;

    -- ------------------------------------------------------------------
    -- Copy pipeline registers
    -- ------------------------------------------------------------------

    read_next := phase = COPY & !source_read & copy_address < WORD_COUNT;
    if pipe_second then
      copy_written := copy_written + 1;
    endif;

    pipe_second := pipe_first;
    if pipe_first then
      second_word := first_word;
      second_data := first_data;
    else
      undefine second_word;
      undefine second_data;
    endif;
    pipe_first := source_read;
    if source_read then
      first_word := source_address;
      first_data := read_value;
    else
      undefine first_word;
      undefine first_data;
    endif;

    if phase = COPY & copy_address = WORD_COUNT then
      phase := DRAIN;
    endif;
    if read_next then
      source_address := copy_address;
      copy_address   := copy_address + 1;
    else
      undefine source_address;
    endif;
    source_read := read_next;

    target_req   := req_next;
    target_write := write_next;
    if req_next then
      target_address := address_next;
      if write_next then
        target_wdata := wdata_next;
      else
        undefine target_wdata;
      endif;
    else
      undefine target_address;
      undefine target_wdata;
    endif;

    stall := (phase = COPY | phase = DRAIN) & (read_next | count_next = FORWARD_DEPTH);

    -- ------------------------------------------------------------------
    -- Hold: in-flight stores finish, then the boundary is checked
    -- ------------------------------------------------------------------

    if phase = DRAIN then
      if drain > 0 & progress then
        drain := drain - 1;
      endif;
      assert held_cycles < HOLD_LIMIT "boundary not reached in time";
      held_cycles := held_cycles + 1;
      if drain = 0 & copy_written = WORD_COUNT & !pipe_first & !pipe_second
         & forward_count = 0 & merge = MERGE_IDLE & !target_req then
        for x : word_t do
          assert target_mem[x] = source_mem[x] "target differs from the source at the boundary";
        endfor;
        phase := BOUNDARY;
      endif;
    endif;
  end;
end;

rule "boundary reached"
  phase = BOUNDARY
==>
begin
end;
