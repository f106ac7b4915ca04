-- ----------------------------------------------------------------------
-- sre_messages.m    Tracker messages between slice and engine
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  TAGS        : 2;
  LINES       : 2;
  RET_CREDITS : 1;
  SNOOPS      : 2;

type
  tag_t         : 0..TAGS-1;
  line_t        : 0..LINES-1;
  credit_t      : 0..RET_CREDITS;
  slot_t        : 0..RET_CREDITS-1;
  snoop_count_t : 0..SNOOPS;
  snoop_slot_t  : 0..SNOOPS-1;

  state_t : enum { FREE, ISSUED, RETURNED, REISSUE };

  -- The marked bit is kept only in ISSUED, the line only outside FREE.
  entry_t : record
    state  : state_t;
    marked : boolean;
    line   : line_t;
  end;

  request_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  tag_queue_t : record
    count : credit_t;
    tag   : array [slot_t] of tag_t;
  end;

  -- A snoop carries the set of tags whose data was read before it was sent.
  snoop_t : record
    line  : line_t;
    stale : array [tag_t] of boolean;
  end;

  snoop_queue_t : record
    count : snoop_count_t;
    slot  : array [snoop_slot_t] of snoop_t;
  end;

  response_t : record
    line : line_t;
    hit  : boolean;
  end;

  response_queue_t : record
    count : snoop_count_t;
    slot  : array [snoop_slot_t] of response_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- engine
  entry         : array [tag_t] of entry_t;
  request       : request_t;
  buffer        : tag_queue_t;
  owed          : credit_t;

  -- channels
  credit_wire   : credit_t;
  returns       : tag_queue_t;
  snoops        : snoop_queue_t;
  responses     : response_queue_t;

  -- slice
  slice_credits : credit_t;
  slice_holds   : array [tag_t] of boolean;

  -- checking only
  open          : array [tag_t] of boolean;
  doomed        : array [tag_t] of boolean;

-- ----------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------

function queue_has(queue : tag_queue_t; tag : tag_t) : boolean;
begin
  for i : slot_t do
    if i < queue.count then
      if queue.tag[i] = tag then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure queue_push(var queue : tag_queue_t; tag : tag_t);
begin
  if queue.count = RET_CREDITS then
    error "line queue overflow";
  endif;
  queue.tag[queue.count] := tag;
  queue.count := queue.count + 1;
end;

-- Removal keeps the order of the lines behind the removed one.
procedure queue_remove(var queue : tag_queue_t; tag : tag_t);
var
  found : boolean;
begin
  found := false;
  for i : slot_t do
    if i < queue.count then
      if found then
        queue.tag[i - 1] := queue.tag[i];
      elsif queue.tag[i] = tag then
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "line missing from queue";
  endif;
  queue.count := queue.count - 1;
  undefine queue.tag[queue.count];
end;

-- ----------------------------------------------------------------------
-- Data in flight
-- ----------------------------------------------------------------------

-- A tag's data is in flight from its handshake until it is committed or
-- dropped. The slice is taken to read the line at the handshake, the
-- earliest it can, so every later snoop of that line makes the data stale.
function in_flight(tag : tag_t) : boolean;
begin
  return slice_holds[tag] | queue_has(returns, tag) | queue_has(buffer, tag);
end;

procedure end_data(tag : tag_t);
begin
  for s : snoop_slot_t do
    if s < snoops.count then
      snoops.slot[s].stale[tag] := false;
    endif;
  endfor;
  doomed[tag] := false;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for t : tag_t do
    entry[t].state := FREE;
    undefine entry[t].marked;
    undefine entry[t].line;
    slice_holds[t] := false;
    open[t]        := false;
    doomed[t]      := false;
  endfor;
  request.valid := false;
  undefine request.tag;
  buffer.count := 0;
  undefine buffer.tag;
  returns.count := 0;
  undefine returns.tag;
  snoops.count := 0;
  undefine snoops.slot;
  responses.count := 0;
  undefine responses.slot;
  owed          := RET_CREDITS;
  credit_wire   := 0;
  slice_credits := 0;
end;

-- ----------------------------------------------------------------------
-- Engine: request register
-- ----------------------------------------------------------------------

ruleset t : tag_t do
  rule "load reissue"
    !request.valid & entry[t].state = REISSUE
  ==>
  begin
    request.valid := true;
    request.tag   := t;
  endrule;
endruleset;

-- A new line waits in the request register with its entry still free.
ruleset t : tag_t; l : line_t do
  rule "load new line"
    !request.valid &
    entry[t].state = FREE &
    !exists u : tag_t do entry[u].state = REISSUE endexists
  ==>
  begin
    if open[t] then
      error "new line on a tag whose line is open";
    endif;
    entry[t].line := l;
    open[t]       := true;
    request.valid := true;
    request.tag   := t;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Slice: request handshake and returns
-- ----------------------------------------------------------------------

rule "request handshake"
  request.valid
==>
var
  t : tag_t;
begin
  t := request.tag;
  if in_flight(t) then
    error "tag with two requests in flight";
  endif;
  switch entry[t].state
  case FREE, REISSUE:
    entry[t].state  := ISSUED;
    entry[t].marked := false;
  else
    error "handshake on a tag that is issued or returned";
  endswitch;
  slice_holds[t] := true;
  request.valid  := false;
  undefine request.tag;
endrule;

ruleset t : tag_t do
  rule "slice sends return"
    slice_holds[t] & slice_credits > 0
  ==>
  begin
    slice_credits  := slice_credits - 1;
    slice_holds[t] := false;
    queue_push(returns, t);
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Engine: arrival and commit
-- ----------------------------------------------------------------------

rule "return arrives"
  returns.count > 0
==>
var
  t : tag_t;
begin
  t := returns.tag[0];
  queue_remove(returns, t);
  if entry[t].state != ISSUED then
    error "return for a tag that is not issued";
  endif;

  if entry[t].marked then
    cover "return dropped on arrival" true;
    entry[t].state := REISSUE;
    owed           := owed + 1;
    end_data(t);
  else
    entry[t].state := RETURNED;
    queue_push(buffer, t);
  endif;
  undefine entry[t].marked;
endrule;

rule "commit oldest line"
  buffer.count > 0
==>
var
  t : tag_t;
begin
  t := buffer.tag[0];
  if entry[t].state != RETURNED then
    error "buffered line without a returned entry";
  endif;
  if doomed[t] then
    error "committed data older than a snoop hit";
  endif;
  if !open[t] then
    error "line committed twice";
  endif;
  cover "stale line committed ahead of its snoop compare"
    exists s : snoop_slot_t do s < snoops.count & snoops.slot[s].stale[t] endexists;

  open[t] := false;
  queue_remove(buffer, t);
  entry[t].state := FREE;
  undefine entry[t].line;
  owed := owed + 1;
  end_data(t);
endrule;

-- ----------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------

rule "engine sends credit"
  owed > 0
==>
begin
  owed        := owed - 1;
  credit_wire := credit_wire + 1;
endrule;

rule "slice takes credit"
  credit_wire > 0
==>
begin
  credit_wire   := credit_wire - 1;
  slice_credits := slice_credits + 1;
endrule;

-- ----------------------------------------------------------------------
-- Snoops
-- ----------------------------------------------------------------------

ruleset l : line_t do
  rule "slice sends snoop"
    snoops.count + responses.count < SNOOPS
  ==>
  begin
    alias snoop : snoops.slot[snoops.count] do
      snoop.line := l;
      for t : tag_t do
        snoop.stale[t] := false;
        if in_flight(t) then
          snoop.stale[t] := entry[t].line = l;
        endif;
      endfor;
    endalias;
    snoops.count := snoops.count + 1;
  endrule;
endruleset;

rule "snoop compare"
  snoops.count > 0
==>
var
  line  : line_t;
  stale : array [tag_t] of boolean;
  hit   : boolean;
begin
  -- take the oldest snoop
  line  := snoops.slot[0].line;
  stale := snoops.slot[0].stale;
  for s : snoop_slot_t do
    if s + 1 < snoops.count then
      snoops.slot[s] := snoops.slot[s + 1];
    endif;
  endfor;
  snoops.count := snoops.count - 1;
  undefine snoops.slot[snoops.count];

  -- match every entry that is not free
  hit := false;
  for t : tag_t do
    if entry[t].state != FREE then
      if entry[t].line = line then
        hit := true;
        switch entry[t].state
        case ISSUED:
          entry[t].marked := true;
        case RETURNED:
          cover "buffered line dropped" true;
          queue_remove(buffer, t);
          entry[t].state := REISSUE;
          owed := owed + 1;
          end_data(t);
        else
        endswitch;
      endif;
    endif;
  endfor;

  cover "hit on fresh data only" hit & !exists t : tag_t do stale[t] endexists;

  -- stale data still in flight must never be committed
  for t : tag_t do
    if stale[t] then
      if !hit then
        error "snoop missed data older than itself";
      endif;
      if in_flight(t) then
        doomed[t] := true;
      endif;
    endif;
  endfor;

  if responses.count = SNOOPS then
    error "response queue overflow";
  endif;
  responses.slot[responses.count].line := line;
  responses.slot[responses.count].hit  := hit;
  responses.count := responses.count + 1;
endrule;

rule "slice takes response"
  responses.count > 0
==>
begin
  for s : snoop_slot_t do
    if s + 1 < responses.count then
      responses.slot[s] := responses.slot[s + 1];
    endif;
  endfor;
  responses.count := responses.count - 1;
  undefine responses.slot[responses.count];
endrule;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "credits conserved"
  slice_credits + credit_wire + owed + returns.count + buffer.count = RET_CREDITS;

invariant "returned entries are exactly the buffered lines"
  forall t : tag_t do
    (entry[t].state = RETURNED) = queue_has(buffer, t)
  endforall;

invariant "issued entries have their data at the slice or on the way"
  forall t : tag_t do
    (entry[t].state = ISSUED) = (slice_holds[t] | queue_has(returns, t))
  endforall;

invariant "stale data belongs to a marked entry"
  forall t : tag_t do
    doomed[t] -> (entry[t].state = ISSUED & entry[t].marked)
  endforall;

invariant "open lines are the requested and uncommitted ones"
  forall t : tag_t do
    open[t] = (entry[t].state != FREE | (request.valid & request.tag = t))
  endforall;

cover "slice holds a line without a credit"
  slice_credits = 0 & exists t : tag_t do slice_holds[t] endexists;

cover "stale data waiting for its drop"
  exists t : tag_t do doomed[t] endexists;

cover "both tags on one line"
  forall t : tag_t do entry[t].state != FREE & entry[t].line = 0 endforall;

-- From every state the engine can drain to idle with all credits at the slice.
liveness "idle reachable"
  !request.valid &
  slice_credits = RET_CREDITS &
  snoops.count = 0 &
  responses.count = 0 &
  forall t : tag_t do entry[t].state = FREE endforall;
