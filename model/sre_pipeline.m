-- ----------------------------------------------------------------------
-- sre_pipeline.m    Tracker and return buffer, one rule per cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- Three tags over two slots, so returns wait for credit. With as many
-- tags as slots a freed credit always reaches the slice by the edge of
-- the earliest new handshake, and credits never run short.
const
  TAGS        : 3;
  LINES       : 2;
  RET_CREDITS : 2;

type
  tag_t    : 0..TAGS-1;
  line_t   : 0..LINES-1;
  credit_t : 0..RET_CREDITS;
  slot_t   : 0..RET_CREDITS-1;
  freed_t  : 0..TAGS;

  state_t : enum { FREE, ISSUED, RETURNED, REISSUE };

  -- The marked bit is kept only in ISSUED, the line only outside FREE
  -- and for the new line waiting in the request register.
  entry_t : record
    state  : state_t;
    marked : boolean;
    line   : line_t;
  end;

  tag_register_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  line_register_t : record
    valid : boolean;
    line  : line_t;
  end;

  tag_queue_t : record
    count : credit_t;
    tag   : array [slot_t] of tag_t;
  end;

-- ----------------------------------------------------------------------
-- Registers
-- ----------------------------------------------------------------------

var
  -- engine
  entry         : array [tag_t] of entry_t;
  request       : tag_register_t;
  arrival       : tag_register_t;
  buffer        : tag_queue_t;
  snoop         : line_register_t;
  owed          : credit_t;
  credit_out    : boolean;

  -- slice
  slice_credits : credit_t;
  slice_holds   : array [tag_t] of boolean;

  -- checking only
  open          : array [tag_t] of boolean;
  doomed        : array [tag_t] of boolean;

-- ----------------------------------------------------------------------
-- Return buffer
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
    error "return buffer overflow";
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
    error "line missing from return buffer";
  endif;
  queue.count := queue.count - 1;
  undefine queue.tag[queue.count];
end;

function in_port(port : tag_register_t; tag : tag_t) : boolean;
begin
  if port.valid then
    return port.tag = tag;
  endif;
  return false;
end;

-- The slice returns only a tag it holds, and only with a credit.
function may_return(returning : 0..TAGS) : boolean;
begin
  if returning = TAGS then
    return true;
  endif;
  return slice_holds[returning] & slice_credits > 0;
end;

-- The request register loads this cycle, so the choice of tag matters.
function loads(ready : boolean; fetch : 0..LINES) : boolean;
begin
  if request.valid & !ready then
    return false;
  endif;
  return fetch < LINES | exists t : tag_t do entry[t].state = REISSUE endexists;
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
  arrival.valid := false;
  undefine arrival.tag;
  buffer.count := 0;
  undefine buffer.tag;
  snoop.valid := false;
  undefine snoop.line;
  owed          := RET_CREDITS;
  credit_out    := false;
  slice_credits := 0;
end;

-- ----------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------

-- Inputs of the cycle:
--   ready       req_ready
--   fetch       line offered by the address generator, LINES for none
--   returning   tag the slice puts on the return port, TAGS for none
--   probe       line on the snoop port, LINES for none
--   stall       dispatch held by an init or drain command
--   start       first tag tried by the reissue and free-tag choices
ruleset ready : boolean; fetch : 0..LINES; returning : 0..TAGS; probe : 0..LINES; stall : boolean; start : tag_t do
  rule "cycle"
    (request.valid | !ready) &
    (buffer.count > 0 | !stall) &
    (loads(ready, fetch) | start = 0) &
    may_return(returning)
  ==>
  var
    next          : array [tag_t] of entry_t;
    next_buffer   : tag_queue_t;
    in_flight     : array [tag_t] of boolean;
    handshake     : boolean;
    presented     : tag_t;
    commit        : boolean;
    committed     : tag_t;
    store         : boolean;
    hit           : boolean;
    freed         : freed_t;
    found         : boolean;
    leaving       : boolean;
    matches       : freed_t;
    dropped       : freed_t;
    chosen        : tag_t;
    candidate     : tag_t;
    stale         : array [tag_t] of boolean;
  begin
    -- data in flight at the start of the cycle
    for t : tag_t do
      in_flight[t] := slice_holds[t] | in_port(arrival, t) | queue_has(buffer, t);
      stale[t]     := false;
    endfor;

    next        := entry;
    next_buffer := buffer;
    freed       := 0;

    -- request handshake
    handshake := false;
    if request.valid then
      handshake := ready;
    endif;
    if handshake then
      presented := request.tag;
      if in_flight[presented] then
        error "tag with two requests in flight";
      endif;
      switch entry[presented].state
      case FREE, REISSUE:
        next[presented].state  := ISSUED;
        next[presented].marked := false;
      else
        error "handshake on a tag that is issued or returned";
      endswitch;
    endif;

    -- return in its arrival cycle
    store := false;
    if arrival.valid then
      if entry[arrival.tag].state != ISSUED then
        error "return for a tag that is not issued";
      endif;
      if entry[arrival.tag].marked then
        cover "return dropped on arrival after a mark" true;
        next[arrival.tag].state := REISSUE;
      else
        next[arrival.tag].state := RETURNED;
        store := true;
      endif;
      undefine next[arrival.tag].marked;
    endif;

    -- dispatch of the oldest buffered line
    commit := buffer.count > 0 & !stall;
    if commit then
      committed := buffer.tag[0];
      if entry[committed].state != RETURNED then
        error "buffered line without a returned entry";
      endif;
      if doomed[committed] then
        error "committed data older than a snoop hit";
      endif;
      if !open[committed] then
        error "line committed twice";
      endif;
      next[committed].state := FREE;
      undefine next[committed].line;
      queue_remove(next_buffer, committed);
      freed := freed + 1;
    endif;

    -- snoop compare on the next state
    hit     := false;
    matches := 0;
    dropped := 0;
    if snoop.valid then
      for t : tag_t do
        if next[t].state != FREE then
          if next[t].line = snoop.line then
            hit     := true;
            matches := matches + 1;
            switch next[t].state
            case ISSUED:
              if handshake then
                if presented = t then
                  cover "snoop marks a new request at its handshake" entry[t].state = FREE;
                  cover "snoop marks a reissue at its handshake" entry[t].state = REISSUE;
                endif;
              endif;
              next[t].marked := true;
            case RETURNED:
              next[t].state := REISSUE;
              if store & in_port(arrival, t) then
                cover "return dropped in its arrival cycle" true;
                store := false;
              else
                cover "buffered line dropped" true;
                queue_remove(next_buffer, t);
                freed   := freed + 1;
                dropped := dropped + 1;
              endif;
            case REISSUE:
              cover "snoop on an entry waiting for reissue" entry[t].state = REISSUE;
            endswitch;
          endif;
        endif;
      endfor;
      if request.valid & !handshake then
        if entry[request.tag].state = FREE then
          cover "snoop misses a new request before its handshake" !hit & entry[request.tag].line = snoop.line;
        endif;
      endif;
      cover "snoop hits two entries" matches = 2;
      cover "commit and buffer drop in one cycle" commit & dropped > 0;
      if commit then
        cover "line leaves in the compare cycle of its snoop" entry[committed].line = snoop.line;
      endif;

      -- data read before the snoop and not leaving this cycle
      for t : tag_t do
        leaving := false;
        if commit then
          leaving := committed = t;
        endif;
        if in_flight[t] & !leaving then
          if entry[t].line = snoop.line then
            stale[t] := true;
            if !hit then
              if slice_holds[t] | in_port(arrival, t) then
                error "snoop no later than the return's arrival missed";
              else
                error "snoop on a buffered line missed";
              endif;
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- buffer write or drop on arrival
    if arrival.valid then
      if store then
        queue_push(next_buffer, arrival.tag);
      else
        freed := freed + 1;
      endif;
    endif;

    -- request register, reissues ahead of new lines
    -- Both choices are free in the specification, so every tag is tried
    -- as the first one.
    if !request.valid | handshake then
      found := false;
      for offset : tag_t do
        candidate := (start + offset) % TAGS;
        if !found & entry[candidate].state = REISSUE & !in_port(request, candidate) then
          found  := true;
          chosen := candidate;
          cover "reissue ahead of a new line" fetch < LINES & exists u : tag_t do entry[u].state = FREE & !in_port(request, u) endexists;
        endif;
      endfor;
      if !found & fetch < LINES then
        for offset : tag_t do
          candidate := (start + offset) % TAGS;
          if !found & entry[candidate].state = FREE & !in_port(request, candidate) then
            found  := true;
            chosen := candidate;
            if open[candidate] then
              error "new line on a tag whose line is open";
            endif;
            open[candidate]      := true;
            next[candidate].line := fetch;
          endif;
        endfor;
      endif;
      request.valid := found;
      if found then
        request.tag := chosen;
      else
        undefine request.tag;
      endif;
    endif;

    -- checking state
    if commit then
      open[committed] := false;
    endif;

    -- slice
    if credit_out then
      slice_credits := slice_credits + 1;
    endif;
    if returning < TAGS then
      slice_credits          := slice_credits - 1;
      slice_holds[returning] := false;
    endif;
    if handshake then
      slice_holds[presented] := true;
    endif;

    -- credit pulses, one a cycle from the owed count
    credit_out := owed > 0;
    if owed > 0 then
      owed := owed - 1;
    endif;
    owed := owed + freed;

    -- edge
    entry  := next;
    buffer := next_buffer;
    arrival.valid := returning < TAGS;
    if returning < TAGS then
      arrival.tag := returning;
    else
      undefine arrival.tag;
    endif;
    snoop.valid := probe < LINES;
    if probe < LINES then
      snoop.line := probe;
    else
      undefine snoop.line;
    endif;
    for t : tag_t do
      doomed[t] := (doomed[t] | stale[t]) & (slice_holds[t] | in_port(arrival, t) | queue_has(buffer, t));
    endfor;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "credits conserved"
  slice_credits + (credit_out ? 1 : 0) + owed + (arrival.valid ? 1 : 0) + buffer.count = RET_CREDITS;

invariant "returned entries are exactly the buffered lines"
  forall t : tag_t do
    (entry[t].state = RETURNED) = queue_has(buffer, t)
  endforall;

invariant "issued entries have their data at the slice or in the port"
  forall t : tag_t do
    (entry[t].state = ISSUED) = (slice_holds[t] | in_port(arrival, t))
  endforall;

invariant "stale data belongs to a marked entry"
  forall t : tag_t do
    doomed[t] -> (entry[t].state = ISSUED & entry[t].marked)
  endforall;

invariant "open lines are the requested and uncommitted ones"
  forall t : tag_t do
    open[t] = (entry[t].state != FREE | in_port(request, t))
  endforall;

cover "return buffer full"
  buffer.count = RET_CREDITS;

cover "slice holds a line without a credit"
  slice_credits = 0 & exists t : tag_t do slice_holds[t] endexists;

cover "stale data waiting for its drop"
  exists t : tag_t do doomed[t] endexists;

-- From every state the engine can drain to idle with all credits at the slice.
liveness "idle reachable"
  !request.valid &
  !arrival.valid &
  slice_credits = RET_CREDITS &
  forall t : tag_t do entry[t].state = FREE endforall;
