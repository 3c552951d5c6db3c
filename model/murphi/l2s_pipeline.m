-- sizes
const
  BANKS: 2;
  DEPTH: 2;
  WAYS: 1;
  LINES: 2;
  SLOTS: 2;
  SOURCES: 1;
  MEM_DEPTH: 4;

-- fixes (1 keeps the fix in, 0 takes it out)
  FIX_IN_FLIGHT: 1;
  FIX_DEP_EXCLUDE: 1;
  FIX_RELEASE_BYPASS: 1;
  FIX_IN_ORDER_REPLAY: 1;

type
  Bank: 0..BANKS-1;
  Index: 0..DEPTH-1;
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  Slot: 0..SLOTS-1;
  Source: scalarset(SOURCES);
  Opcode: enum { READ, WRITE, FLUSH };
  Outcome: enum { COMPLETE, WAIT_FILL, WAIT_WAY, FILLED };
  Age: 0..BANKS*DEPTH-1;
  Count: 0..BANKS*DEPTH;

  Request: record
    op: Opcode;
    bank: Bank;
    line: Line;
    source: Source;
  end;

  -- fresh is true while a copy of a line holds the latest write executed to it
  Entry: record
    valid: boolean;
    op: Opcode;
    line: Line;
    source: Source;
    slot: Slot;
    dep: array [Index] of boolean;
    age: Age;
    older_same_line: Index;
    in_flight: boolean;
    wait_fill: boolean;
    wait_way: boolean;
    replay: boolean;
    issued: boolean;
    way: Way;
  end;

  Stage: record
    valid: boolean;
    fill: boolean;
    index: Index;
    outcome: Outcome;
    way: Way;
    write_back: boolean;
    write_back_line: Line;
    write_back_fresh: boolean;
    read_memory: boolean;
    lock_cleared: boolean;
  end;

  TagWay: record
    valid: boolean;
    lock: boolean;
    dirty: boolean;
    line: Line;
    fresh: boolean;
  end;

  BankState: record
    queue: array [Index] of Entry;
    s1: Stage;
    s2: Stage;
    s3: Stage;
    tags: array [Way] of TagWay;
    lru: Way;
    memory: array [Line] of boolean;
    pending: array [Index] of boolean;
    pending_fresh: array [Index] of boolean;
  end;

  MemoryRequest: record
    write: boolean;
    bank: Bank;
    line: Line;
    index: Index;
    fresh: boolean;
  end;

  ReturnSlot: record
    valid: boolean;
    complete: boolean;
    release: boolean;
    tail: boolean;
    source: Source;
    next: Slot;
    ahead: 0..SLOTS-1;
  end;

  State: record
    port_valid: boolean;
    port: Request;
    banks: array [Bank] of BankState;
    t4_valid: boolean;
    t4_slot: Slot;
    slots: array [Slot] of ReturnSlot;
    outgoing: array [0..MEM_DEPTH-1] of MemoryRequest;
    outgoing_count: 0..MEM_DEPTH;
    fill_staged: boolean;
    fill_taken: boolean;
    fill_bank: Bank;
    fill_index: Index;
    fill_fresh: boolean;
    in_order: boolean;
  end;

var
  s: State;

-- helpers on the current state
function completing(b: Bank; i: Index): boolean;
begin
  return s.banks[b].s3.valid & !s.banks[b].s3.fill & s.banks[b].s3.index = i
         & s.banks[b].s3.outcome = COMPLETE;
end;

function bank_busy(b: Bank): boolean;
begin
  return s.banks[b].s1.valid | (s.fill_staged & !s.fill_taken & s.fill_bank = b);
end;

function accesses_in_flight(): Count;
var count: Count;
begin
  count := 0;
  for b: Bank do
    if s.banks[b].s1.valid & !s.banks[b].s1.fill then count := count + 1; endif;
    if s.banks[b].s2.valid & !s.banks[b].s2.fill then count := count + 1; endif;
    if s.banks[b].s3.valid & !s.banks[b].s3.fill then count := count + 1; endif;
  endfor;
  return count;
end;

function ready(b: Bank; i: Index): boolean;
begin
  return s.banks[b].queue[i].valid
         & (forall j: Index do !s.banks[b].queue[i].dep[j] endforall)
         & (FIX_IN_FLIGHT = 0 | !s.banks[b].queue[i].in_flight)
         & !s.banks[b].queue[i].wait_fill
         & !s.banks[b].queue[i].wait_way
         & !bank_busy(b);
end;

-- in-order issue
function held(b: Bank; i: Index): boolean;
begin
  return s.in_order
         & (FIX_IN_ORDER_REPLAY = 0 | !s.banks[b].queue[i].issued)
         & exists c: Bank do exists j: Index do
             s.banks[c].queue[j].valid & s.banks[c].queue[j].age < s.banks[b].queue[i].age
           endexists endexists;
end;

function released_slot(): Slot;
begin
  for k: Slot do
    if s.slots[k].valid & s.slots[k].complete & s.slots[k].release then return k; endif;
  endfor;
  return 0;
end;

function releasing(): boolean;
begin
  return exists k: Slot do s.slots[k].valid & s.slots[k].complete & s.slots[k].release endexists;
end;

function port_free(): boolean;
begin
  return !s.port_valid
         | ((exists j: Index do !s.banks[s.port.bank].queue[j].valid endexists)
            & (exists k: Slot do !s.slots[k].valid endexists));
end;

procedure mark_stale(var n: State; b: Bank; l: Line);
begin
  n.banks[b].memory[l] := false;
  for i: Index do
    if n.banks[b].pending[i] & n.banks[b].queue[i].valid & n.banks[b].queue[i].line = l then
      n.banks[b].pending_fresh[i] := false;
    endif;
  endfor;
  for k: 0..MEM_DEPTH-1 do
    if k < n.outgoing_count & n.outgoing[k].write & n.outgoing[k].bank = b & n.outgoing[k].line = l then
      n.outgoing[k].fresh := false;
    endif;
  endfor;
  if n.fill_staged & n.fill_bank = b & n.banks[b].queue[n.fill_index].line = l then
    n.fill_fresh := false;
  endif;
end;

procedure push_outgoing(var n: State; write: boolean; b: Bank; l: Line; i: Index; fresh: boolean);
begin
  assert n.outgoing_count < MEM_DEPTH "memory request fifo overflow";
  n.outgoing[n.outgoing_count].write := write;
  n.outgoing[n.outgoing_count].bank := b;
  n.outgoing[n.outgoing_count].line := l;
  if write then
    n.outgoing[n.outgoing_count].fresh := fresh;
  else
    n.outgoing[n.outgoing_count].index := i;
  endif;
  n.outgoing_count := n.outgoing_count + 1;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure free_entry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure free_way(var way: TagWay);
begin
  undefine way;
  way.valid := false;
  way.lock := false;
end;

-- T2 of a request access, result registered into s3
procedure access_t2(var n: State; b: Bank; i: Index);
var entry: Entry;
    hit: boolean;
    w: Way;
    victim_found: boolean;
    victim: Way;
begin
  entry := s.banks[b].queue[i];
  assert entry.valid & entry.in_flight "bank access for an entry that is not in flight";
  assert entry.older_same_line = 0 "same-line request issued ahead of an older one";

  n.banks[b].s3.valid := true;
  n.banks[b].s3.fill := false;
  n.banks[b].s3.index := i;
  n.banks[b].s3.write_back := false;
  n.banks[b].s3.read_memory := false;
  n.banks[b].s3.lock_cleared := false;

  -- tag compare
  hit := false;
  for v: Way do
    if (s.banks[b].tags[v].valid | s.banks[b].tags[v].lock) & s.banks[b].tags[v].line = entry.line then
      assert !hit "line held in two ways";
      hit := true;
      w := v;
    endif;
  endfor;

  if entry.replay then
    assert hit & w = entry.way "replay does not find its filled way";
    assert s.banks[b].tags[w].valid & s.banks[b].tags[w].lock "replay finds its way unfilled or unlocked";
    n.banks[b].tags[w].lock := false;
    n.banks[b].s3.lock_cleared := true;
  elsif hit then
    assert !s.banks[b].tags[w].lock "access to a way locked by another miss";
  endif;

  if hit then
    n.banks[b].s3.way := w;
    n.banks[b].s3.outcome := COMPLETE;
    if WAYS > 1 then n.banks[b].lru := (w + 1) % WAYS; endif;
    switch entry.op
    case READ:
      assert s.banks[b].tags[w].fresh "read returns a stale line";
    case WRITE:
      assert s.banks[b].tags[w].fresh "write merges into a stale line";
      n.banks[b].tags[w].dirty := true;
    case FLUSH:
      if s.banks[b].tags[w].dirty then
        n.banks[b].s3.write_back := true;
        n.banks[b].s3.write_back_line := entry.line;
        n.banks[b].s3.write_back_fresh := s.banks[b].tags[w].fresh;
      endif;
      free_way(n.banks[b].tags[w]);
    endswitch;

  elsif entry.op = FLUSH then
    n.banks[b].s3.outcome := COMPLETE;

  else
    -- victim: an invalid unlocked way first, then the lru way, then any unlocked way
    victim_found := false;
    for v: Way do
      if !victim_found & !s.banks[b].tags[v].valid & !s.banks[b].tags[v].lock then
        victim_found := true;
        victim := v;
      endif;
    endfor;
    if !victim_found & !s.banks[b].tags[s.banks[b].lru].lock then
      victim_found := true;
      victim := s.banks[b].lru;
    endif;
    for v: Way do
      if !victim_found & !s.banks[b].tags[v].lock then
        victim_found := true;
        victim := v;
      endif;
    endfor;

    if !victim_found then
      n.banks[b].s3.outcome := WAIT_WAY;
    else
      if s.banks[b].tags[victim].valid & s.banks[b].tags[victim].dirty then
        n.banks[b].s3.write_back := true;
        n.banks[b].s3.write_back_line := s.banks[b].tags[victim].line;
        n.banks[b].s3.write_back_fresh := s.banks[b].tags[victim].fresh;
      endif;
      undefine n.banks[b].tags[victim];
      n.banks[b].tags[victim].valid := false;
      n.banks[b].tags[victim].lock := true;
      n.banks[b].tags[victim].line := entry.line;
      if WAYS > 1 then n.banks[b].lru := (victim + 1) % WAYS; endif;
      n.banks[b].s3.read_memory := true;
      n.banks[b].s3.outcome := WAIT_FILL;
      n.banks[b].s3.way := victim;
    endif;
  endif;
end;

-- T2 of a fill
procedure fill_t2(var n: State; b: Bank; i: Index);
var entry: Entry;
begin
  entry := s.banks[b].queue[i];
  assert entry.valid & entry.wait_fill "fill written for an entry that does not wait";
  assert s.banks[b].tags[entry.way].lock & !s.banks[b].tags[entry.way].valid
         & s.banks[b].tags[entry.way].line = entry.line "fill finds its way not locked for it";
  n.banks[b].tags[entry.way].valid := true;
  n.banks[b].tags[entry.way].dirty := false;
  n.banks[b].tags[entry.way].fresh := s.fill_fresh;

  n.banks[b].s3.valid := true;
  n.banks[b].s3.fill := true;
  n.banks[b].s3.index := i;
  n.banks[b].s3.outcome := FILLED;
  n.banks[b].s3.write_back := false;
  n.banks[b].s3.read_memory := false;
  n.banks[b].s3.lock_cleared := false;

  n.fill_staged := false;
  n.fill_taken := false;
  undefine n.fill_bank;
  undefine n.fill_index;
  undefine n.fill_fresh;
end;

-- one clock edge
procedure clock(send: boolean; request: Request; fill: boolean; fill_bank: Bank; fill_index: Index;
                memory_ready: boolean);
var n: State;
    release: boolean;
    released: Slot;
    head: Request;
    admit: boolean;
    entry_found: boolean;
    new_index: Index;
    slot_found: boolean;
    new_slot: Slot;
    tail_found: boolean;
    tail: Slot;
    count: Count;
    grant_found: boolean;
    grant_bank: Bank;
    grant_index: Index;
    best: Age;
    done_bank: Bank;
    done_index: Index;
    done: boolean;
    front: MemoryRequest;
begin
  n := s;

  -- memory takes the fifo head in order
  if memory_ready & s.outgoing_count > 0 then
    front := s.outgoing[0];
    if front.write then
      n.banks[front.bank].memory[front.line] := front.fresh;
    else
      assert !s.banks[front.bank].pending[front.index] "second read outstanding for one id";
      n.banks[front.bank].pending[front.index] := true;
      n.banks[front.bank].pending_fresh[front.index] := s.banks[front.bank].memory[front.line];
    endif;
    for k: 0..MEM_DEPTH-2 do
      n.outgoing[k] := s.outgoing[k + 1];
    endfor;
    undefine n.outgoing[MEM_DEPTH-1];
    n.outgoing_count := s.outgoing_count - 1;
    undefine n.outgoing[n.outgoing_count];
  endif;

  -- fill port
  if fill then
    assert !s.fill_staged;
    n.fill_staged := true;
    n.fill_taken := false;
    n.fill_bank := fill_bank;
    n.fill_index := fill_index;
    n.fill_fresh := n.banks[fill_bank].pending_fresh[fill_index];
    n.banks[fill_bank].pending[fill_index] := false;
    undefine n.banks[fill_bank].pending_fresh[fill_index];
  endif;

  -- T3: outcome applied at the edge
  done := false;
  for b: Bank do
    if s.banks[b].s3.valid then
      alias t3: s.banks[b].s3; i: s.banks[b].s3.index do
        if t3.fill then
          n.banks[b].queue[i].wait_fill := false;
        else
          if s.banks[b].queue[i].op = WRITE & t3.outcome = COMPLETE then
            mark_stale(n, b, s.banks[b].queue[i].line);
            n.banks[b].tags[t3.way].fresh := true;
          endif;
          if t3.write_back then
            push_outgoing(n, true, b, t3.write_back_line, i, t3.write_back_fresh);
          endif;
          if t3.read_memory then
            push_outgoing(n, false, b, s.banks[b].queue[i].line, i, false);
          endif;
          switch t3.outcome
          case COMPLETE:
            assert !done "two completions in one cycle";
            done := true;
            done_bank := b;
            done_index := i;
          case WAIT_FILL:
            n.banks[b].queue[i].in_flight := false;
            n.banks[b].queue[i].wait_fill := true;
            n.banks[b].queue[i].replay := true;
            n.banks[b].queue[i].way := t3.way;
          case WAIT_WAY:
            n.banks[b].queue[i].in_flight := false;
            n.banks[b].queue[i].wait_way := true;
          endswitch;
          if t3.lock_cleared then
            for j: Index do
              if n.banks[b].queue[j].valid then n.banks[b].queue[j].wait_way := false; endif;
            endfor;
          endif;
        endif;
      endalias;
    endif;
  endfor;

  -- completion frees the entry and its dependency bits
  n.t4_valid := done;
  undefine n.t4_slot;
  if done then
    alias finished: s.banks[done_bank].queue[done_index] do
      n.t4_slot := finished.slot;
      for b: Bank do
        for j: Index do
          if s.banks[b].queue[j].valid & s.banks[b].queue[j].age > finished.age then
            n.banks[b].queue[j].age := s.banks[b].queue[j].age - 1;
          endif;
        endfor;
      endfor;
      for j: Index do
        if s.banks[done_bank].queue[j].valid then
          n.banks[done_bank].queue[j].dep[done_index] := false;
          if s.banks[done_bank].queue[j].line = finished.line & j != done_index then
            assert s.banks[done_bank].queue[j].older_same_line > 0 "younger same-line entry completes first";
            n.banks[done_bank].queue[j].older_same_line := s.banks[done_bank].queue[j].older_same_line - 1;
          endif;
        endif;
      endfor;
    endalias;
    free_entry(n.banks[done_bank].queue[done_index]);
  endif;

  -- T4: return slot written
  if s.t4_valid then
    assert s.slots[s.t4_slot].valid & !s.slots[s.t4_slot].complete "return slot completed twice";
    n.slots[s.t4_slot].complete := true;
  endif;

  -- release, one response a cycle
  release := releasing();
  if release then
    released := released_slot();
    assert s.slots[released].ahead = 0 "response leaves ahead of an older one of its source";
    if !s.slots[released].tail then
      n.slots[s.slots[released].next].release := true;
    endif;
    for k: Slot do
      if s.slots[k].valid & k != released & s.slots[k].source = s.slots[released].source then
        n.slots[k].ahead := s.slots[k].ahead - 1;
      endif;
    endfor;
    undefine n.slots[released];
    n.slots[released].valid := false;
  endif;

  -- admission of the port register
  admit := false;
  if s.port_valid then
    head := s.port;
    entry_found := false;
    for j: Index do
      if !entry_found & !s.banks[head.bank].queue[j].valid then
        entry_found := true;
        new_index := j;
      endif;
    endfor;
    slot_found := false;
    for k: Slot do
      if !slot_found & !s.slots[k].valid then
        slot_found := true;
        new_slot := k;
      endif;
    endfor;
    admit := entry_found & slot_found;
  endif;

  if admit then
    alias e: n.banks[head.bank].queue[new_index] do
      e.valid := true;
      e.op := head.op;
      e.line := head.line;
      e.source := head.source;
      e.slot := new_slot;
      e.in_flight := false;
      e.wait_fill := false;
      e.wait_way := false;
      e.replay := false;
      e.issued := false;
      undefine e.way;
      count := 0;
      for j: Index do
        e.dep[j] := s.banks[head.bank].queue[j].valid & s.banks[head.bank].queue[j].line = head.line
                    & !(FIX_DEP_EXCLUDE = 1 & completing(head.bank, j));
        if s.banks[head.bank].queue[j].valid & s.banks[head.bank].queue[j].line = head.line
           & !completing(head.bank, j) then
          count := count + 1;
        endif;
      endfor;
      e.older_same_line := count;
      count := 0;
      for b: Bank do
        for j: Index do
          if s.banks[b].queue[j].valid & !completing(b, j) then count := count + 1; endif;
        endfor;
      endfor;
      e.age := count;
    endalias;

    -- link behind the source's tail slot
    tail_found := false;
    for k: Slot do
      if s.slots[k].valid & s.slots[k].tail & s.slots[k].source = head.source then
        tail_found := true;
        tail := k;
      endif;
    endfor;
    alias slot: n.slots[new_slot] do
      slot.valid := true;
      slot.complete := false;
      slot.tail := true;
      slot.source := head.source;
      undefine slot.next;
      count := 0;
      for k: Slot do
        if s.slots[k].valid & s.slots[k].source = head.source & !(release & k = released) then
          count := count + 1;
        endif;
      endfor;
      slot.ahead := count;
      if !tail_found then
        slot.release := true;
      elsif release & tail = released then
        slot.release := (FIX_RELEASE_BYPASS = 1);
      else
        slot.release := false;
        n.slots[tail].next := new_slot;
        n.slots[tail].tail := false;
      endif;
    endalias;

    n.port_valid := false;
    undefine n.port;
  endif;

  -- select: oldest ready entry, only with room for its memory requests
  grant_found := false;
  if MEM_DEPTH - s.outgoing_count >= 2 * (accesses_in_flight() + 1) then
    for b: Bank do
      for j: Index do
        if ready(b, j) & !held(b, j) & (!grant_found | s.banks[b].queue[j].age < best) then
          grant_found := true;
          grant_bank := b;
          grant_index := j;
          best := s.banks[b].queue[j].age;
        endif;
      endfor;
    endfor;
  endif;

  -- pipeline advance
  for b: Bank do
    clear_stage(n.banks[b].s1);
    clear_stage(n.banks[b].s2);
    clear_stage(n.banks[b].s3);
    if s.banks[b].s1.valid then
      assert !s.banks[b].s2.valid "bank accesses one cycle apart";
      n.banks[b].s2 := s.banks[b].s1;
    endif;
    if s.banks[b].s2.valid then
      if s.banks[b].s2.fill then
        fill_t2(n, b, s.banks[b].s2.index);
      else
        access_t2(n, b, s.banks[b].s2.index);
      endif;
    endif;
  endfor;

  -- staged fill goes first into an idle issue register
  if s.fill_staged & !s.fill_taken & !s.banks[s.fill_bank].s1.valid then
    assert s.banks[s.fill_bank].queue[s.fill_index].valid
           & s.banks[s.fill_bank].queue[s.fill_index].wait_fill "fill for an entry that does not wait";
    n.fill_taken := true;
    n.banks[s.fill_bank].s1.valid := true;
    n.banks[s.fill_bank].s1.fill := true;
    n.banks[s.fill_bank].s1.index := s.fill_index;
  endif;

  if grant_found then
    assert !n.banks[grant_bank].s1.valid;
    n.banks[grant_bank].queue[grant_index].in_flight := true;
    n.banks[grant_bank].queue[grant_index].issued := true;
    n.banks[grant_bank].s1.valid := true;
    n.banks[grant_bank].s1.fill := false;
    n.banks[grant_bank].s1.index := grant_index;
  endif;

  -- crossbar port
  if send then
    assert !n.port_valid "request into a full port register";
    n.port_valid := true;
    n.port := request;
  endif;

  s := n;
end;

startstate "reset"
begin
  undefine s;
  s.port_valid := false;
  for b: Bank do
    for i: Index do
      s.banks[b].queue[i].valid := false;
      s.banks[b].pending[i] := false;
    endfor;
    s.banks[b].s1.valid := false;
    s.banks[b].s2.valid := false;
    s.banks[b].s3.valid := false;
    for w: Way do
      s.banks[b].tags[w].valid := false;
      s.banks[b].tags[w].lock := false;
    endfor;
    s.banks[b].lru := 0;
    for l: Line do
      s.banks[b].memory[l] := true;
    endfor;
  endfor;
  s.t4_valid := false;
  for k: Slot do
    s.slots[k].valid := false;
  endfor;
  s.outgoing_count := 0;
  s.fill_staged := false;
  s.fill_taken := false;
  s.in_order := false;
end;

-- inputs of one cycle
ruleset op: Opcode; b: Bank; l: Line; source: Source; memory_ready: boolean do
  rule "request"
    port_free() & (!memory_ready | s.outgoing_count > 0)
  ==>
  var request: Request;
  begin
    request.op := op;
    request.bank := b;
    request.line := l;
    request.source := source;
    clock(true, request, false, 0, 0, memory_ready);
  end;

endruleset;

ruleset op: Opcode; b: Bank; l: Line; source: Source; fb: Bank; fi: Index; memory_ready: boolean do
  rule "request and fill"
    port_free() & (!memory_ready | s.outgoing_count > 0) & !s.fill_staged & s.banks[fb].pending[fi]
  ==>
  var request: Request;
  begin
    request.op := op;
    request.bank := b;
    request.line := l;
    request.source := source;
    clock(true, request, true, fb, fi, memory_ready);
  end;
endruleset;

ruleset fb: Bank; fi: Index; memory_ready: boolean do
  rule "fill"
    !s.fill_staged & s.banks[fb].pending[fi] & (!memory_ready | s.outgoing_count > 0)
  ==>
  var request: Request;
  begin
    undefine request;
    clock(false, request, true, fb, fi, memory_ready);
  end;
endruleset;

ruleset memory_ready: boolean do
  rule "idle inputs"
    !memory_ready | s.outgoing_count > 0
  ==>
  var request: Request;
  begin
    undefine request;
    clock(false, request, false, 0, 0, memory_ready);
  end;
endruleset;

-- ring write of the in-order bit
-- set once between two edges and never cleared, so a hang that only clearing it
-- would end is still a deadlock. a hang with the bit clear shows in the copy of
-- its state with the bit set, since the bit only removes grants
rule "ring sets in-order issue"
  !s.in_order
==>
begin
  s.in_order := true;
end;

-- ownership
invariant "every lock has an owner"
  forall b: Bank do forall w: Way do
    s.banks[b].tags[w].lock ->
      exists i: Index do
        s.banks[b].queue[i].valid & s.banks[b].queue[i].line = s.banks[b].tags[w].line
        & (s.banks[b].queue[i].replay | (s.banks[b].s3.valid & !s.banks[b].s3.fill
           & s.banks[b].s3.index = i & s.banks[b].s3.outcome = WAIT_FILL))
      endexists
  endforall endforall;

invariant "one lock per miss"
  forall b: Bank do forall i: Index do
    (s.banks[b].queue[i].valid & s.banks[b].queue[i].replay
     & !(s.banks[b].s3.valid & !s.banks[b].s3.fill & s.banks[b].s3.index = i)) ->
      (s.banks[b].tags[s.banks[b].queue[i].way].lock
       & s.banks[b].tags[s.banks[b].queue[i].way].line = s.banks[b].queue[i].line
       & forall w: Way do
           (w != s.banks[b].queue[i].way & s.banks[b].tags[w].lock) -> s.banks[b].tags[w].line != s.banks[b].queue[i].line
         endforall)
  endforall endforall;

invariant "no line in two ways"
  forall b: Bank do forall v: Way do forall w: Way do
    (v < w & (s.banks[b].tags[v].valid | s.banks[b].tags[v].lock)
           & (s.banks[b].tags[w].valid | s.banks[b].tags[w].lock))
      -> s.banks[b].tags[v].line != s.banks[b].tags[w].line
  endforall endforall endforall;

-- issue
invariant "an entry in the pipeline or waiting has been issued"
  forall b: Bank do forall i: Index do
    (s.banks[b].queue[i].valid
     & (s.banks[b].queue[i].in_flight | s.banks[b].queue[i].wait_fill
        | s.banks[b].queue[i].wait_way | s.banks[b].queue[i].replay))
      -> s.banks[b].queue[i].issued
  endforall endforall;

-- order
invariant "release bit set exactly on the oldest slot of its source"
  forall k: Slot do
    s.slots[k].valid -> (s.slots[k].release = (s.slots[k].ahead = 0))
  endforall;
