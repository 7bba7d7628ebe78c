const
  TAG_COUNT: 2;          -- tags 0 and 4: indexes 0 and 1 of bank 0, in one macro of each kind
  MAX_BEATS: 3;          -- 1 and 2 payload beats, and 3 for every longer frame
  QUEUE_DEPTH: 2;        -- write queue per macro
  SEQ_COUNT: 4;          -- context accesses in flight

  -- Rules under check. Each is true in the checked model, and the
  -- counterexamples target of the Makefile turns them off one at a time.
  RULE_WRITE_QUEUE: true;          -- a write that meets a read waits in the write queue
  RULE_FORWARD_WRITEBACK: true;    -- a read takes the same tag's write-back from W
  RULE_FORWARD_QUEUE: true;        -- a read takes the same tag's youngest queued write
  RULE_LOCK_FROM_READ: true;       -- lock set at the header's read, held past its write-back
  RULE_RETIRE_AT_TAKE: true;       -- RETIRE clears valid and reads its count when taken

type
  Tag: 0..TAG_COUNT-1;
  Beats: 1..MAX_BEATS;
  Seq: 0..SEQ_COUNT-1;
  Macro: enum { CONTEXT, BITMAP };
  QueueIndex: 0..QUEUE_DEPTH-1;

  Kind: enum { IDLE, HEADER, PAYLOAD, LOAD, RETIRE };

  -- Bank input register
  Input: record
    kind: Kind;
    tag: Tag;
    seq: Seq;              -- older context accesses not yet checked
    write: boolean;        -- header: accepted, so it writes back
    invalidate: boolean;   -- header: ends its command (OK or SLOT_ERROR)
    last: boolean;         -- payload: last beat of the frame
  end;

  -- A fresh flag marks a copy that holds the newest value of its tag
  Stage: record
    kind: Kind;            -- IDLE, HEADER, or RETIRE when RULE_RETIRE_AT_TAKE is off
    tag: Tag;
    seq: Seq;
    write: boolean;
    invalidate: boolean;
    fresh: array [Macro] of boolean;
  end;

  QueueEntry: record
    tag: Tag;
    fresh: boolean;
  end;

  Queue: record
    entry: array [QueueIndex] of QueueEntry;
    used: 0..QUEUE_DEPTH;
  end;

  Access: record
    kind: Kind;            -- IDLE, HEADER, LOAD or RETIRE
    tag: Tag;
    seq: Seq;
  end;

var
  input: Input;
  output: Stage;         -- O: macro output register
  check: Stage;          -- C
  writeback: Stage;      -- W
  memory: array [Macro] of array [Tag] of boolean;
  queue: array [Macro] of Queue;
  valid: array [Tag] of boolean;
  lock: array [Tag] of boolean;
  lockBeat: array [Tag] of boolean;      -- last beat of the locking frame still to come
  lockWriteback: array [Tag] of boolean; -- write-back of the locking header still to come
  waiting: Access;                       -- one-entry wait buffer

  -- Crossbar side of the spacing rule
  beatsLeft: 0..MAX_BEATS;
  frameTag: Tag;
  idleNext: boolean;

  -- Ghost: context accesses between the input register and their check
  inFlight: 0..SEQ_COUNT;

-- FUNCTIONS

procedure clearStage(var s: Stage);
begin
  undefine s;
  s.kind := IDLE;
end;

procedure clearAccess(var a: Access);
begin
  undefine a;
  a.kind := IDLE;
end;

-- Every copy of tag t goes stale when a newer value is made, including the
-- read that R takes in the same cycle
procedure staleAll(t: Tag; var start: Stage);
begin
  for m: Macro do
    memory[m][t] := false;
    for i: QueueIndex do
      if i < queue[m].used then
        if queue[m].entry[i].tag = t then queue[m].entry[i].fresh := false; end;
      end;
    end;
    if start.kind != IDLE then
      if start.tag = t then start.fresh[m] := false; end;
    end;
    if output.kind != IDLE then
      if output.tag = t then output.fresh[m] := false; end;
    end;
    if check.kind != IDLE then
      if check.tag = t then check.fresh[m] := false; end;
    end;
    if writeback.kind = HEADER then
      if writeback.tag = t & writeback.write then writeback.fresh[m] := false; end;
    end;
  end;
end;

-- An access is checked: it must be the oldest, and every younger one moves up
procedure commit(s: Seq; var start: Stage; var access: Access);
begin
  assert s = 0 "context accesses checked out of bus order";
  inFlight := inFlight - 1;
  if waiting.kind != IDLE then waiting.seq := waiting.seq - 1; end;
  if output.kind != IDLE then output.seq := output.seq - 1; end;
  if start.kind != IDLE then start.seq := start.seq - 1; end;
  if access.kind != IDLE & access.seq > 0 then access.seq := access.seq - 1; end;
end;

-- What a read of tag t from macro m gets this cycle: the write-back in W,
-- else the youngest queued write, else the macro
function readFresh(m: Macro; t: Tag): boolean;
var f: boolean;
begin
  f := memory[m][t];
  if RULE_FORWARD_QUEUE then
    for i: QueueIndex do
      if i < queue[m].used then
        if queue[m].entry[i].tag = t then f := queue[m].entry[i].fresh; end;
      end;
    end;
  end;
  if RULE_FORWARD_WRITEBACK & writeback.kind = HEADER then
    if writeback.write & writeback.tag = t then f := writeback.fresh[m]; end;
  end;
  return f;
end;

procedure enqueue(m: Macro; t: Tag; f: boolean);
begin
  if !RULE_WRITE_QUEUE then
    error "macro access lost: a write met a read or another write";
  end;
  if queue[m].used = QUEUE_DEPTH then
    error "write queue overflow";
  end;
  queue[m].entry[queue[m].used].tag := t;
  queue[m].entry[queue[m].used].fresh := f;
  queue[m].used := queue[m].used + 1;
end;

procedure drain(m: Macro);
begin
  memory[m][queue[m].entry[0].tag] := queue[m].entry[0].fresh;
  for i: QueueIndex do
    if i < QUEUE_DEPTH-1 then queue[m].entry[i] := queue[m].entry[i+1]; end;
  end;
  undefine queue[m].entry[QUEUE_DEPTH-1];
  queue[m].used := queue[m].used - 1;
end;

-- START

startstate "after bitmap sweep"
begin
  undefine input;
  input.kind := IDLE;
  clearStage(output);
  clearStage(check);
  clearStage(writeback);
  for m: Macro do
    for t: Tag do memory[m][t] := true; end;
    undefine queue[m];
    queue[m].used := 0;
  end;
  for t: Tag do
    valid[t] := false;
    lock[t] := false;
    lockBeat[t] := false;
    lockWriteback[t] := false;
  end;
  clearAccess(waiting);
  beatsLeft := 0;
  undefine frameTag;
  idleNext := false;
  inFlight := 0;
end;

-- CLOCK

-- One clock edge. The ruleset picks what the crossbar puts into the input
-- register for the next cycle, within the spacing rule.
ruleset next: Kind; t: Tag; write: boolean; invalidate: boolean; beats: Beats do
  rule "clock"
    (next = IDLE -> (t = 0 & !write & !invalidate & beats = 1 & beatsLeft = 0))
    & (next = PAYLOAD -> (t = 0 & !write & !invalidate & beats = 1 & beatsLeft > 0))
    & (next = HEADER -> (beatsLeft = 0 & !idleNext))
    & ((next = LOAD | next = RETIRE) -> (!write & !invalidate & beats = 1 & beatsLeft = 0 & !idleNext))
  ==>
  var
    access: Access;
    start: Stage;
    read: array [Macro] of boolean;
    headerWrite: boolean;
    headerInvalidate: boolean;
    retireFresh: boolean;
    pending: boolean;
    pendingTag: Tag;
    loadWrite: boolean;
  begin
    for m: Macro do read[m] := false; end;
    clearStage(start);
    clearAccess(access);
    loadWrite := false;

    -- ACCESS FROM THE WAIT BUFFER OR THE INPUT REGISTER
    if waiting.kind != IDLE & !lock[waiting.tag] then
      access := waiting;
      clearAccess(waiting);
    end;
    switch input.kind
      case HEADER:
        if access.kind != IDLE then
          error "two context accesses in one cycle: a waiting request meets a header";
        end;
        access.kind := HEADER;
        access.tag := input.tag;
        access.seq := input.seq;
        headerWrite := input.write;
        headerInvalidate := input.invalidate;
      case LOAD, RETIRE:
        if waiting.kind != IDLE then
          error "context request lost: the wait buffer is full";
        elsif lock[input.tag] then
          waiting.kind := input.kind;
          waiting.tag := input.tag;
          waiting.seq := input.seq;
        elsif access.kind != IDLE then
          error "two context accesses in one cycle: a waiting request meets a new one";
        else
          access.kind := input.kind;
          access.tag := input.tag;
          access.seq := input.seq;
        end;
    end;

    -- R: reads go to the macros and take any newer value still on its way
    switch access.kind
      case HEADER:
        start.kind := HEADER;
        start.tag := access.tag;
        start.seq := access.seq;
        start.write := headerWrite;
        start.invalidate := headerInvalidate;
        for m: Macro do
          read[m] := true;
          start.fresh[m] := readFresh(m, access.tag);
        end;
        if RULE_LOCK_FROM_READ then
          lock[access.tag] := true;
          lockBeat[access.tag] := true;
          lockWriteback[access.tag] := true;
        end;
      case RETIRE:
        read[CONTEXT] := true;
        retireFresh := readFresh(CONTEXT, access.tag);
        if !RULE_RETIRE_AT_TAKE then
          start.kind := RETIRE;
          start.tag := access.tag;
          start.seq := access.seq;
          start.fresh[CONTEXT] := retireFresh;
          undefine retireFresh;
          clearAccess(access);
        end;
    end;

    -- C: check against the valid bits and make the new value
    switch check.kind
      case HEADER:
        if valid[check.tag] then
          for m: Macro do
            assert check.fresh[m] "header checked against a stale context or bitmap";
          end;
          if check.invalidate then valid[check.tag] := false; end;
          if check.write then
            staleAll(check.tag, start);
            for m: Macro do check.fresh[m] := true; end;
            if !RULE_LOCK_FROM_READ then
              lock[check.tag] := true;
              lockBeat[check.tag] := true;
            end;
          end;
        else
          check.write := false;
        end;
        commit(check.seq, start, access);
        undefine check.seq;
      case RETIRE:
        if valid[check.tag] then
          assert check.fresh[CONTEXT] "RETIRE counted from a stale context";
          valid[check.tag] := false;
        end;
        commit(check.seq, start, access);
        clearStage(check);
    end;

    -- A context request takes effect in the cycle it is taken, after any
    -- older header checked in the same cycle
    switch access.kind
      case LOAD:
        staleAll(access.tag, start);
        valid[access.tag] := true;
        loadWrite := true;
        commit(access.seq, start, access);
      case RETIRE:
        if valid[access.tag] then
          assert retireFresh "RETIRE counted from a stale context";
          valid[access.tag] := false;
        end;
        commit(access.seq, start, access);
    end;

    -- W: write-back and LOAD writes, oldest first, when no read holds the macro
    pending := false;
    if writeback.kind = HEADER then
      if writeback.write then
        pending := true;
        pendingTag := writeback.tag;
      end;
    end;
    for m: Macro do
      if queue[m].used > 0 then
        if !read[m] then drain(m); end;
        if pending then enqueue(m, pendingTag, writeback.fresh[m]); end;
        if loadWrite then enqueue(m, access.tag, true); end;
      elsif read[m] then
        if pending then enqueue(m, pendingTag, writeback.fresh[m]); end;
        if loadWrite then enqueue(m, access.tag, true); end;
      elsif pending then
        memory[m][pendingTag] := writeback.fresh[m];
        if loadWrite then enqueue(m, access.tag, true); end;
      elsif loadWrite then
        memory[m][access.tag] := true;
      end;
    end;

    -- LOCK RELEASE
    if writeback.kind = HEADER & RULE_LOCK_FROM_READ then
      lockWriteback[writeback.tag] := false;
    end;
    if input.kind = PAYLOAD & input.last then
      lockBeat[input.tag] := false;
    end;
    for u: Tag do
      if lock[u] & !lockBeat[u] & !lockWriteback[u] then lock[u] := false; end;
    end;

    -- PIPELINE ADVANCE
    writeback := check;
    if writeback.kind != HEADER then clearStage(writeback); end;
    check := output;
    output := start;

    -- NEXT INPUT
    undefine input;
    input.kind := next;
    switch next
      case HEADER:
        input.tag := t;
        input.seq := inFlight;
        inFlight := inFlight + 1;
        input.write := write;
        input.invalidate := invalidate;
        beatsLeft := beats;
        frameTag := t;
        idleNext := false;
      case PAYLOAD:
        input.tag := frameTag;
        beatsLeft := beatsLeft - 1;
        input.last := beatsLeft = 0;
        idleNext := beatsLeft = 0;
        if beatsLeft = 0 then undefine frameTag; end;
      case LOAD, RETIRE:
        input.tag := t;
        input.seq := inFlight;
        inFlight := inFlight + 1;
        idleNext := true;
      case IDLE:
        idleNext := false;
    end;
  end;
end;

-- PROPERTIES

-- The spacing rule leaves a cycle with no read after every read, so a
-- queued write always leaves before the next read and one place is used
invariant "the write queue never holds more than one write"
  forall m: Macro do queue[m].used <= 1 end;

liveness "the write queue drains"
  forall m: Macro do queue[m].used = 0 end;

liveness "no lock is held for good"
  forall u: Tag do !lock[u] end;

liveness "a waiting context request is taken"
  waiting.kind = IDLE;
