-- =============================================================================
-- tsb_protocol.m
-- Return, credit, descriptor and barrier message protocol
-- =============================================================================

-- A rule is one cycle at a port. A pass (a return at the port, or a replay) is
-- taken through descriptor lookup, pick, barrier decrement, writes and queue
-- update in one step, because the return pipeline never stalls and the
-- pipeline model checks its cycle order.

const
  CREDITS  : 2;
  ENTRIES  : 2;
  SLOTS    : 2;
  BARRIERS : 2;
  LANES    : 2;
  BANKS    : 2;
  ROWS     : 2;

  -- Known faults, each set true by make model to show the check that catches it
  SENDER_KEEPS_CREDITS  : false;
  SENDER_KEEPS_REQUESTS : false;
  REPLAY_READS_TABLE    : false;
  REPLAY_READS_CURRENT  : false;
  ZERO_MASK_RETURNS     : false;
  STRICT_WRITE_ORDER    : false;

  -- Liveness is only meaningful once no reset is left to clear the state.
  RESETS : 1;

  -- The one index that may be written with the other generation while its
  -- request is in flight. The indices are symmetric, so one is enough.
  REWRITTEN : 0;

  STALE : 0;
  OLD   : 1;

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..SLOTS-1;
  bar_t    : 0..BARRIERS-1;
  bank_t   : 0..BANKS-1;
  row_t    : 0..ROWS-1;
  entry_t  : 0..ENTRIES-1;
  count_t  : 0..ENTRIES;
  credit_t : 0..2*CREDITS;
  units_t  : 0..LANES*SLOTS;
  block_t  : 0..3;

  -- Scratchpad word contents: which lane of which request wrote it.
  -- STALE is data of a return that no live request owns, OLD is data of a
  -- request whose barrier has completed.
  tag_t    : 0..2*SLOTS-1;
  stamp_t  : 0..1+2*SLOTS*LANES;

  layout_t : enum { SPREAD, CLASH, MERGE };
  lanes_t  : array [lane_t] of boolean;
  banks_t  : array [bank_t] of boolean;

  phase_t  : enum { RUN, RESET };
  slot_state_t : enum { FREE, BUSY, DONE };
  plan_state_t : enum { IDLE, OPEN, CLOSED };

  descriptor_t : record
    valid   : boolean;
    gen     : boolean;
    barrier : bar_t;
    layout  : layout_t;
  end;

  buffer_t : record
    full  : boolean;
    index : slot_t;
    desc  : descriptor_t;
  end;

  -- buffered: the return took the buffered descriptor, and the buffer has
  -- not drained since
  residue_t : record
    index    : slot_t;
    gen      : boolean;
    mask     : lanes_t;
    live     : boolean;
    buffered : boolean;
  end;

  request_t : record
    present : boolean;
    gen     : boolean;
    mask    : lanes_t;
    live    : boolean;
  end;

  sampler_t : record
    fresh : request_t;
    old   : request_t;
  end;

  -- sequencer's own record of a launched request
  launch_t : record
    state   : slot_state_t;
    gen     : boolean;
    barrier : bar_t;
    layout  : layout_t;
    mask    : lanes_t;
    written : lanes_t;
  end;

  barrier_t : record
    armed : boolean;
    count : units_t;
  end;

  plan_t : record
    state     : plan_state_t;
    remaining : units_t;
  end;

var
  phase      : phase_t;
  resets     : 0..RESETS;
  ret_enable : boolean;

  -- texture pipeline
  credits    : credit_t;
  sampler    : array [slot_t] of sampler_t;

  -- TSB
  issue      : 0..CREDITS;
  owed       : credit_t;
  table      : array [slot_t] of descriptor_t;
  buffer     : buffer_t;
  queue      : array [entry_t] of residue_t;
  queued     : count_t;
  barrier    : array [bar_t] of barrier_t;
  memory     : array [bank_t] of array [row_t] of stamp_t;

  -- sequencer and load-store reader
  launch     : array [slot_t] of launch_t;
  previous   : array [slot_t] of launch_t;
  plan       : array [bar_t] of plan_t;
  older      : array [slot_t] of array [slot_t] of boolean;

-- -----------------------------------------------------------------------------
-- Lane address map
-- -----------------------------------------------------------------------------

-- Every layout puts lane 0 on bank 0 row 0, so two requests always meet there.
function lane_bank(layout : layout_t; lane : lane_t) : bank_t;
begin
  if layout = SPREAD & lane = 1 then
    return 1;
  endif;
  return 0;
end;

function lane_row(layout : layout_t; lane : lane_t) : row_t;
begin
  if layout = CLASH & lane = 1 then
    return 1;
  endif;
  return 0;
end;

function tag_of(index : slot_t; gen : boolean) : tag_t;
begin
  if gen then
    return 2*index + 1;
  endif;
  return 2*index;
end;

function stamp(tag : tag_t; lane : lane_t) : stamp_t;
begin
  return 2 + tag*LANES + lane;
end;

function stamp_tag(value : stamp_t) : tag_t;
begin
  return (value - 2) / LANES;
end;

-- A live pass belongs to the sequencer's latest request for its index, or to
-- the request that the index was written over while in flight.
function is_previous(index : slot_t; gen : boolean) : boolean;
begin
  return previous[index].state = BUSY & previous[index].gen = gen;
end;

function lanes_in(mask : lanes_t) : units_t;
var n : units_t;
begin
  n := 0;
  for l : lane_t do
    if mask[l] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- lane l is in the mask when bit l of the code is 1
function mask_of(code : 0..3) : lanes_t;
var mask : lanes_t;
begin
  mask[0] := code % 2 = 1;
  mask[1] := code / 2 = 1;
  return mask;
end;

function blocked_of(code : block_t) : banks_t;
var blocked : banks_t;
begin
  blocked[0] := code % 2 = 1;
  blocked[1] := code / 2 = 1;
  return blocked;
end;

function covers(index : slot_t; bank : bank_t; row : row_t) : boolean;
begin
  return exists l : lane_t do
    launch[index].mask[l] & lane_bank(launch[index].layout, l) = bank
    & lane_row(launch[index].layout, l) = row
  endexists;
end;

-- -----------------------------------------------------------------------------
-- Sequencer planning
-- -----------------------------------------------------------------------------

-- Slots that an open barrier still needs, so the sequencer never arms more
-- bytes than its free slots can carry.
function slots_needed(except : bar_t) : units_t;
var n : units_t;
begin
  n := 0;
  for b : bar_t do
    if b != except & plan[b].state = OPEN then
      n := n + (plan[b].remaining + LANES - 1) / LANES;
    endif;
  endfor;
  return n;
end;

-- While an overwritten request is in flight the other slots stay idle, so
-- that no more than two requests are ever in flight.
function usable(d : slot_t) : boolean;
begin
  return launch[d].state != BUSY
         & forall e : slot_t do e = d | previous[e].state = FREE endforall;
end;

function slots_free() : units_t;
var n : units_t;
begin
  n := 0;
  for d : slot_t do
    if usable(d) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function unwritten(request : launch_t; b : bar_t) : units_t;
var n : units_t;
begin
  n := 0;
  if request.state = BUSY & request.barrier = b then
    for l : lane_t do
      if request.mask[l] & !request.written[l] then
        n := n + 1;
      endif;
    endfor;
  endif;
  return n;
end;

function lanes_unwritten(b : bar_t) : units_t;
var n : units_t;
begin
  n := 0;
  for d : slot_t do
    n := n + unwritten(launch[d], b) + unwritten(previous[d], b);
  endfor;
  return n;
end;

-- Free slots once index d is written. Writing over a request in flight
-- leaves no slot free.
function slots_after(d : slot_t) : units_t;
begin
  if launch[d].state = BUSY then
    return 0;
  endif;
  return slots_free() - 1;
end;

-- A write never takes the tag of a request in flight. It may give an index in
-- flight the other generation once the request's return has been sent,
-- because error 2 would drop a return still to come.
function writable(d : slot_t; g : boolean) : boolean;
begin
  if launch[d].state = BUSY then
    return d = REWRITTEN & g != launch[d].gen & !sampler[d].fresh.present
           & forall e : slot_t do
               (e = d | launch[e].state != BUSY) & previous[e].state = FREE
             endforall;
  elsif !usable(d) then
    return false;
  elsif previous[d].state = BUSY then
    return g != previous[d].gen;
  endif;
  return isundefined(launch[d].gen) | g != launch[d].gen;
end;

-- -----------------------------------------------------------------------------
-- Barrier completion and the load-store read after it
-- -----------------------------------------------------------------------------

procedure retire_stamps(tag : tag_t);
begin
  for k : bank_t do
    for r : row_t do
      if memory[k][r] >= 2 then
        if stamp_tag(memory[k][r]) = tag then
          memory[k][r] := OLD;
        endif;
      endif;
    endfor;
  endfor;
end;

-- A read accepted in the bar_done cycle must return every byte the barrier
-- counted. The data may be that of another live request on the same word,
-- because the order of two live returns is free, but never stale data.
procedure check_counted(request : launch_t; b : bar_t);
begin
  if request.state = BUSY & request.barrier = b then
    for l : lane_t do
      if request.mask[l] then
        assert request.written[l] "bar_done before a counted lane was written";
        assert memory[lane_bank(request.layout, l)][lane_row(request.layout, l)] != STALE
          "read after bar_done returns stale data";
      endif;
    endfor;
  endif;
end;

procedure clear_launch(var request : launch_t);
begin
  request.state := FREE;
  undefine request.gen;
  undefine request.barrier;
  undefine request.layout;
  undefine request.mask;
  undefine request.written;
end;

procedure barrier_done(b : bar_t);
begin
  assert plan[b].state = CLOSED "bar_done for a barrier the sequencer is not waiting on";

  for d : slot_t do
    check_counted(launch[d], b);
    check_counted(previous[d], b);
  endfor;

  -- An overwritten request leaves no record, as a completed one does once its
  -- index is written again.
  for d : slot_t do
    if launch[d].state = BUSY & launch[d].barrier = b then
      launch[d].state := DONE;
      undefine launch[d].written;
      retire_stamps(tag_of(d, launch[d].gen));
    endif;
    if previous[d].state = BUSY & previous[d].barrier = b then
      retire_stamps(tag_of(d, previous[d].gen));
      clear_launch(previous[d]);
    endif;
  endfor;
  plan[b].state := IDLE;
  undefine plan[b].remaining;
end;

-- -----------------------------------------------------------------------------
-- Scratchpad write
-- -----------------------------------------------------------------------------

procedure write_word(bank : bank_t; row : row_t; value : stamp_t; writer : slot_t; live : boolean);
begin
  for e : slot_t do
    if launch[e].state = DONE & covers(e, bank, row) then
      assert live "stale return overwrote a completed request";
      if STRICT_WRITE_ORDER & e != writer then
        assert !older[writer][e] "earlier return overwrote a later one after the later barrier completed";
      endif;
    endif;
  endfor;
  memory[bank][row] := value;
end;

-- -----------------------------------------------------------------------------
-- One pass: descriptor check, pick, barrier, write, queue, credit
-- -----------------------------------------------------------------------------

procedure pass(index : slot_t; gen : boolean; candidates : lanes_t; live : boolean;
               replay : boolean; buffered : boolean; blocked : banks_t);
var
  from_buffer : boolean;
  desc        : descriptor_t;
  grant       : lanes_t;
  residue     : lanes_t;
  found       : boolean;
  win_row     : row_t;
  left        : boolean;
  b           : bar_t;
begin
  -- descriptor lookup
  -- A replay takes the descriptor that its return took, which is older than
  -- the buffered one when the index was written again meanwhile.
  if replay & !REPLAY_READS_CURRENT then
    from_buffer := buffered;
  else
    from_buffer := buffer.full & buffer.index = index;
  endif;
  if replay & REPLAY_READS_TABLE then
    from_buffer := false;
  endif;
  if from_buffer then
    desc := buffer.desc;
  else
    desc := table[index];
  endif;
  assert desc.valid "return for an invalid descriptor (error 1)";
  assert desc.gen = gen "return with a wrong generation bit (error 2)";

  -- pick
  for l : lane_t do
    grant[l] := false;
  endfor;
  for k : bank_t do
    if !blocked[k] then
      found := false;
      for l : lane_t do
        if candidates[l] & lane_bank(desc.layout, l) = k then
          if !found then
            found := true;
            win_row := lane_row(desc.layout, l);
            grant[l] := true;
          elsif lane_row(desc.layout, l) = win_row then
            grant[l] := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  left := false;
  for l : lane_t do
    residue[l] := candidates[l] & !grant[l];
    left := left | residue[l];
  endfor;

  -- barrier decrement
  b := desc.barrier;
  for l : lane_t do
    if grant[l] then
      assert barrier[b].armed "decrement of an unarmed barrier (error 3)";
      assert barrier[b].count > 0 "barrier count below zero (error 4)";
      barrier[b].count := barrier[b].count - 1;
    endif;
  endfor;

  -- writes, ascending so the highest lane of a merge lands last
  for l : lane_t do
    if grant[l] then
      if live & is_previous(index, gen) then
        assert !previous[index].written[l] "lane written twice";
        previous[index].written[l] := true;
        write_word(lane_bank(desc.layout, l), lane_row(desc.layout, l), stamp(tag_of(index, gen), l), index, true);
      elsif live then
        assert launch[index].state = BUSY & launch[index].gen = gen
          "live return for a slot the sequencer does not own";
        assert !launch[index].written[l] "lane written twice";
        launch[index].written[l] := true;
        write_word(lane_bank(desc.layout, l), lane_row(desc.layout, l), stamp(tag_of(index, gen), l), index, true);
      else
        write_word(lane_bank(desc.layout, l), lane_row(desc.layout, l), STALE, index, false);
      endif;
    endif;
  endfor;

  -- queue update and credit
  if replay then
    if left then
      queue[0].mask := residue;
    else
      for e : entry_t do
        if e < ENTRIES-1 then
          queue[e] := queue[e+1];
        endif;
      endfor;
      undefine queue[ENTRIES-1];
      queued := queued - 1;
      owed := owed + 1;
    endif;
  else
    if left then
      assert queued < ENTRIES "staging queue overflow";
      queue[queued].index := index;
      queue[queued].gen := gen;
      queue[queued].mask := residue;
      queue[queued].live := live;
      queue[queued].buffered := from_buffer;
      queued := queued + 1;
    else
      owed := owed + 1;
    endif;
  endif;

  -- completion
  if barrier[b].armed & barrier[b].count = 0 then
    barrier[b].armed := false;
    undefine barrier[b].count;
    barrier_done(b);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

procedure clear_tsb();
begin
  issue := 0;
  owed := 0;
  for d : slot_t do
    table[d].valid := false;
    undefine table[d].gen;
    undefine table[d].barrier;
    undefine table[d].layout;
  endfor;
  buffer.full := false;
  undefine buffer.index;
  undefine buffer.desc;
  undefine queue;
  queued := 0;
  for b : bar_t do
    barrier[b].armed := false;
    undefine barrier[b].count;
  endfor;

  -- The scratchpad keeps its contents but no live request owns them.
  for k : bank_t do
    for r : row_t do
      memory[k][r] := OLD;
    endfor;
  endfor;
end;

procedure clear_request(var request : request_t);
begin
  request.present := false;
  undefine request.gen;
  undefine request.mask;
  undefine request.live;
end;

startstate "power on"
begin
  phase := RUN;
  resets := RESETS;
  ret_enable := true;
  credits := 0;
  clear_tsb();
  issue := CREDITS;
  for d : slot_t do
    clear_request(sampler[d].fresh);
    clear_request(sampler[d].old);
    clear_launch(launch[d]);
    clear_launch(previous[d]);
    for e : slot_t do
      older[d][e] := false;
    endfor;
  endfor;
  for b : bar_t do
    plan[b].state := IDLE;
    undefine plan[b].remaining;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Sequencer packets
-- -----------------------------------------------------------------------------

ruleset b : bar_t; k : 1..LANES*SLOTS do
  rule "barrier initialization"
    phase = RUN & !buffer.full & plan[b].state = IDLE
    & (k + LANES - 1) / LANES + slots_needed(b) <= slots_free()
  ==>
  begin
    assert !barrier[b].armed "initialization of an armed barrier (error 5)";
    barrier[b].armed := true;
    barrier[b].count := k;
    plan[b].state := OPEN;
    plan[b].remaining := k;
  end;
end;

ruleset d : slot_t; b : bar_t; code : 0..3; layout : layout_t; g : boolean do
  rule "descriptor write"
    phase = RUN & !buffer.full & plan[b].state = OPEN & writable(d, g)
    & lanes_in(mask_of(code)) <= plan[b].remaining
    & (code != 0 | ZERO_MASK_RETURNS)
    & (plan[b].remaining - lanes_in(mask_of(code)) + LANES - 1) / LANES
      + slots_needed(b) <= slots_after(d)
    & ((code = 2 | code = 3) | layout = SPREAD)
  ==>
  begin
    for e : slot_t do
      older[d][e] := false;
      older[e][d] := false;
    endfor;

    if launch[d].state = BUSY then
      previous[d] := launch[d];
    endif;

    launch[d].state := BUSY;
    launch[d].gen := g;
    launch[d].barrier := b;
    launch[d].layout := layout;
    launch[d].mask := mask_of(code);
    for l : lane_t do
      launch[d].written[l] := false;
    endfor;

    plan[b].remaining := plan[b].remaining - lanes_in(mask_of(code));
    if plan[b].remaining = 0 then
      plan[b].state := CLOSED;
      undefine plan[b].remaining;
    endif;

    buffer.full := true;
    buffer.index := d;
    buffer.desc.valid := true;
    buffer.desc.gen := g;
    buffer.desc.barrier := b;
    buffer.desc.layout := layout;

    -- the texture request follows the accepted packet
    if sampler[d].fresh.present then
      assert !sampler[d].old.present "model limit: three requests on one index";
      sampler[d].old := sampler[d].fresh;
      sampler[d].old.live := false;
    endif;
    sampler[d].fresh.present := true;
    sampler[d].fresh.gen := g;
    sampler[d].fresh.mask := mask_of(code);
    sampler[d].fresh.live := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Texture returns
-- -----------------------------------------------------------------------------

procedure send(d : slot_t; request : request_t; blocked : banks_t);
var live : boolean;
begin
  credits := credits - 1;
  if phase = RESET then
    -- the port accepts nothing while the TSB is in reset
    return;
  endif;

  live := request.live;
  if live then
    assert launch[d].state = BUSY "return after its barrier completed, so its tag may be in use again";
    if STRICT_WRITE_ORDER then
      for e : slot_t do
        older[e][d] := e != d & launch[e].state != FREE
                       & !(sampler[e].fresh.present & sampler[e].fresh.live);
      endfor;
    endif;
  endif;
  pass(d, request.gen, request.mask, live, false, false, blocked);
end;

ruleset d : slot_t; blk : block_t do
  rule "return at the port"
    ret_enable & credits > 0 & sampler[d].fresh.present
  ==>
  var request : request_t;
  begin
    request := sampler[d].fresh;
    clear_request(sampler[d].fresh);
    send(d, request, blocked_of(blk));
  end;

  rule "older return at the port"
    ret_enable & credits > 0 & sampler[d].old.present
  ==>
  var request : request_t;
  begin
    request := sampler[d].old;
    clear_request(sampler[d].old);
    send(d, request, blocked_of(blk));
  end;
end;

ruleset blk : block_t do
  rule "replay"
    phase = RUN & queued > 0
  ==>
  var head : residue_t;
  begin
    head := queue[0];
    pass(head.index, head.gen, head.mask, head.live, true, head.buffered, blocked_of(blk));
  end;
end;

-- The buffer is kept while a residue of its index waits that took the
-- descriptor memory's word, because that residue's replays read the word. A
-- residue that took the buffer reads the memory once the buffer has drained.
rule "descriptor buffer drains"
  phase = RUN & buffer.full
  & (REPLAY_READS_CURRENT
     | !exists e : entry_t do
          e < queued & !queue[e].buffered & queue[e].index = buffer.index
        endexists)
==>
begin
  table[buffer.index] := buffer.desc;
  buffer.full := false;
  undefine buffer.index;
  undefine buffer.desc;
  for e : entry_t do
    if e < queued then
      queue[e].buffered := false;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Credits
-- -----------------------------------------------------------------------------

rule "credit after reset"
  phase = RUN & issue > 0
==>
begin
  issue := issue - 1;
  credits := credits + 1;
end;

rule "owed credit"
  phase = RUN & owed > 0 & queued = 0
==>
begin
  owed := owed - 1;
  credits := credits + 1;
end;

-- -----------------------------------------------------------------------------
-- TSB reset
-- -----------------------------------------------------------------------------

rule "rst_n asserted"
  phase = RUN & resets > 0
==>
begin
  resets := resets - 1;
  phase := RESET;
  clear_tsb();
end;

-- ret_enable, seq_enable and lsu_enable fall together here. The sender may
-- have sent returns into the reset before this, and they are lost.
rule "ret_enable falls"
  phase = RESET & ret_enable
==>
begin
  ret_enable := false;
  if !SENDER_KEEPS_CREDITS then
    credits := 0;
  endif;
  for d : slot_t do
    if SENDER_KEEPS_REQUESTS then
      if sampler[d].fresh.present then
        sampler[d].fresh.live := false;
      endif;
    else
      clear_request(sampler[d].fresh);
      clear_request(sampler[d].old);
    endif;
    clear_launch(launch[d]);
    clear_launch(previous[d]);
    for e : slot_t do
      older[d][e] := false;
    endfor;
  endfor;
  for b : bar_t do
    plan[b].state := IDLE;
    undefine plan[b].remaining;
  endfor;
end;

rule "rst_n released"
  phase = RESET & !ret_enable
==>
begin
  phase := RUN;
  ret_enable := true;
  issue := CREDITS;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits conserved"
  credits + issue + owed + queued <= CREDITS;

invariant "no credit lost while running"
  phase = RUN -> credits + issue + owed + queued = CREDITS;

invariant "one staging entry per return"
  forall e : entry_t do
    forall f : entry_t do
      (e < f & f < queued & queue[e].live & queue[f].live)
      -> (queue[e].index != queue[f].index | queue[e].gen != queue[f].gen)
    endforall
  endforall;

invariant "buffered residue finds its descriptor in the buffer"
  forall e : entry_t do
    (e < queued & queue[e].buffered) -> (buffer.full & buffer.index = queue[e].index)
  endforall;

invariant "armed barrier count matches its requests"
  forall b : bar_t do
    (plan[b].state = CLOSED & barrier[b].armed) -> barrier[b].count = lanes_unwritten(b)
  endforall;

liveness "staging queue drains"
  queued = 0;

liveness "every credit returns"
  phase = RUN & credits = CREDITS;

liveness "every barrier completes"
  forall b : bar_t do
    plan[b].state = IDLE
  endforall;

-- -----------------------------------------------------------------------------
-- Reached cases
-- -----------------------------------------------------------------------------

cover "replay while the buffer holds its descriptor"
  queued > 0 & buffer.full & buffer.index = queue[0].index;

cover "replay of a request whose index was written again"
  queued > 0 & is_previous(queue[0].index, queue[0].gen)
  & buffer.full & buffer.index = queue[0].index;

cover "two residues queued"
  queued = ENTRIES;

cover "one barrier counts two requests"
  exists b : bar_t do
    plan[b].state = CLOSED
    & forall d : slot_t do launch[d].state = BUSY & launch[d].barrier = b endforall
  endexists;

cover "barrier completes after a reset"
  resets = 0 & exists d : slot_t do launch[d].state = DONE endexists;
