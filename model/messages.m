const
  TAG_COUNT: 3;          -- model tags 0 and 1 share bank 0 (tags 0 and 4), tag 2 is in bank 1
  BANK_COUNT: 2;
  GEN_COUNT: 2;          -- commands per tag over a run
  FRAME_SIZE: 2;         -- F, in beats
  SLOT_COUNT: 2;         -- bitmap bits per tag
  UNIT_COUNT: 4;         -- SLOT_COUNT * FRAME_SIZE
  STAGING_SLOTS: 2;
  CONTEXT_SLOTS: 1;      -- context completions a bank holds
  PATH_DEPTH: 3;         -- STAGING_SLOTS + CONTEXT_SLOTS
  ORDER_DEPTH: 2;        -- burst and completion queue per bank in the merger
  WFIFO_DEPTH: 2;
  FABRIC_DEPTH: 4;       -- BANK_COUNT * ORDER_DEPTH
  SEQ_COUNT: 8;

  -- Budgets of one run
  FRAMES_BANK0: 3;
  FRAMES_BANK1: 1;
  LOADS: 2;              -- tag 0 only; tags 1 and 2 start loaded
  RETIRES: 1;
  FAULTS: 1;             -- SLVERR responses and m_axi_aresetn pulses together

  -- Rules under check. Each is true in the checked model, and the
  -- counterexamples target of the Makefile turns them off one at a time.
  RULE_CONTEXT_CREDIT: true;          -- top sends a context request only against a credit
  RULE_LOAD_COMPLETION: true;         -- accepted LOAD makes a silent completion request
  RULE_ORDERED_ERROR_COMPLETION: true;-- SLOT_ERROR and RETIRED wait behind staged frames
  RULE_MARK_ONLY_COMMAND_END: true;   -- LOAD_REFUSED and NO_CONTEXT leave the error mark
  RULE_CREDITS_SURVIVE_AXI_RESET: true;
  RULE_MARK_LOST_BURSTS: true;
  RULE_LOAD_CLEARS_BITMAP: true;
  RULE_MARK_AT_HEAD: true;            -- error mark set when the burst leaves the queue head

type
  Tag: 0..TAG_COUNT-1;
  Bank: 0..BANK_COUNT-1;
  Gen: 0..GEN_COUNT-1;
  Offset: 0..2*FRAME_SIZE;
  Length: 1..FRAME_SIZE+1;
  Beats: 0..FRAME_SIZE+1;
  Bytes: 0..UNIT_COUNT;
  Expected: 1..UNIT_COUNT+1;
  Unit: 0..UNIT_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Seq: 0..SEQ_COUNT-1;
  PathIndex: 0..PATH_DEPTH-1;
  OrderIndex: 0..ORDER_DEPTH-1;
  WfifoIndex: 0..WFIFO_DEPTH-1;
  FabricIndex: 0..FABRIC_DEPTH-1;

  Status: enum { ST_OK, ST_RETIRED, ST_SLOT_ERROR, ST_LOAD_REFUSED,
                 ST_NO_CONTEXT, ST_WRITE_ERROR, ST_SILENT };

  ContextOp: enum { OP_LOAD_3, OP_LOAD_5, OP_RETIRE };

  Context: record
    valid: boolean;
    expected: Expected;
    received: Bytes;
    bitmap: array [Slot] of boolean;
    gen: Gen;                          -- command that owns it
  end;

  -- Ghost record of one command
  CommandState: enum { CMD_NONE, CMD_OPEN, CMD_ENDED, CMD_REPLACED };
  Command: record
    state: CommandState;
    expected: Expected;
    accepted: array [Unit] of boolean;
    written: array [Unit] of boolean;
    pending: 0..STAGING_SLOTS+ORDER_DEPTH;  -- accepted frames not yet answered
    failed: boolean;
    delivered: boolean;
    endStatus: Status;
  end;

  -- Staged frame or context completion, in bank-bus order
  PathEntry: record
    frame: boolean;
    write: boolean;
    tag: Tag;
    gen: Gen;
    offset: Offset;
    length: Length;
    completion: boolean;
    status: Status;
    count: Bytes;
    seq: Seq;
  end;

  Drain: enum { D_BURST, D_BEATS, D_COMPLETION };

  Completion: record
    valid: boolean;
    bank: Bank;
    tag: Tag;
    gen: Gen;
    status: Status;
    count: Bytes;
    seq: Seq;
  end;

  BankState: record
    path: array [PathIndex] of PathEntry;
    used: 0..PATH_DEPTH;
    phase: Drain;
    sent: Beats;
    express: Completion;               -- only when RULE_ORDERED_ERROR_COMPLETION is off
  end;

  Burst: record
    active: boolean;
    bank: Bank;
    tag: Tag;
    gen: Gen;
    offset: Offset;
    length: Length;
    arrived: Beats;
    lost: boolean;
  end;

  Beat: record
    tag: Tag;
    gen: Gen;
    unit: Unit;
    last: boolean;
  end;

  OrderEntry: record
    burst: boolean;
    answered: boolean;
    failed: boolean;
    tag: Tag;
    gen: Gen;
    status: Status;
    count: Bytes;
    seq: Seq;
  end;

  FabricEntry: record
    id: Bank;
    tag: Tag;
    gen: Gen;
    offset: Offset;
    length: Length;
    received: Beats;
  end;

var
  context: array [Tag] of Context;
  command: array [Tag] of array [Gen] of Command;
  loadsAccepted: array [Tag] of 0..GEN_COUNT;
  loadsLeft: 0..LOADS;
  retiresLeft: 0..RETIRES;
  framesLeft: array [Bank] of 0..FRAMES_BANK0;
  bank: array [Bank] of BankState;
  producedSeq: array [Bank] of Seq;

  current: Burst;
  wfifo: array [WfifoIndex] of Beat;
  wfifoUsed: 0..WFIFO_DEPTH;
  order: array [Bank] of array [OrderIndex] of OrderEntry;
  orderUsed: array [Bank] of 0..ORDER_DEPTH;
  mark: array [Tag] of boolean;
  cplOut: Completion;
  faultsLeft: 0..FAULTS;

  fabric: array [FabricIndex] of FabricEntry;
  fabricUsed: 0..FABRIC_DEPTH;

  hostSeq: array [Bank] of Seq;

-- FUNCTIONS

function bankOf(t: Tag): Bank;
begin
  if t < 2 then return 0; else return 1; end;
end;

-- Tag 0 gets full and short frames in slots 0 and 1 and a misaligned frame.
-- The three slot-rule breaks make the same messages, so one stands for all.
-- Tags 1 and 2 are one-frame commands that load the bank and the merger.
function frameShape(t: Tag; o: Offset; l: Length): boolean;
begin
  if t = 0 then
    return (o = 0 & l = 1) | (o = 0 & l = 2) | (o = 2 & l = 1) | (o = 2 & l = 2)
         | (o = 1 & l = 1);
  end;
  return o = 0 & l = 2;
end;

function stagedFrames(b: Bank): 0..PATH_DEPTH;
var n: 0..PATH_DEPTH;
begin
  n := 0;
  for i: PathIndex do
    if i < bank[b].used then
      if bank[b].path[i].frame then n := n + 1; end;
    end;
  end;
  return n;
end;

function contextEntries(b: Bank): 0..PATH_DEPTH+1;
var n: 0..PATH_DEPTH+1;
begin
  n := 0;
  for i: PathIndex do
    if i < bank[b].used then
      if !bank[b].path[i].frame then n := n + 1; end;
    end;
  end;
  if bank[b].express.valid then n := n + 1; end;
  return n;
end;

function isCommandEnd(s: Status): boolean;
begin
  return s = ST_OK | s = ST_RETIRED | s = ST_SLOT_ERROR;
end;

function acceptedBytes(t: Tag; g: Gen): Bytes;
var n: Bytes;
begin
  n := 0;
  for u: Unit do
    if command[t][g].accepted[u] then n := n + 1; end;
  end;
  return n;
end;

procedure clearCompletion(var c: Completion);
begin
  undefine c;
  c.valid := false;
end;

procedure newCommand(t: Tag; g: Gen; e: Expected);
begin
  alias c: command[t][g] do
    c.state := CMD_OPEN;
    c.expected := e;
    for u: Unit do
      c.accepted[u] := false;
      c.written[u] := false;
    end;
    c.pending := 0;
    c.failed := false;
    c.delivered := false;
    undefine c.endStatus;
  end;
end;

procedure endCommand(t: Tag; s: Status);
begin
  alias c: command[t][context[t].gen] do
    c.state := CMD_ENDED;
    c.endStatus := s;
  end;
  context[t].valid := false;
  undefine context[t].expected;
  undefine context[t].received;
end;

-- Start the head entry of a bank's path; dropped frames leave at once
procedure startHead(b: Bank);
var done: boolean;
begin
  done := false;
  while !done do
    alias k: bank[b] do
      if k.used = 0 then
        undefine k.phase;
        done := true;
      elsif k.path[0].frame & k.path[0].write then
        k.phase := D_BURST;
        done := true;
      elsif k.path[0].completion then
        k.phase := D_COMPLETION;
        done := true;
      else
        for i := 0 to PATH_DEPTH-2 do
          k.path[i] := k.path[i+1];
        end;
        undefine k.path[PATH_DEPTH-1];
        k.used := k.used - 1;
      end;
    end;
  end;
end;

procedure popHead(b: Bank);
begin
  alias k: bank[b] do
    for i := 0 to PATH_DEPTH-2 do
      k.path[i] := k.path[i+1];
    end;
    undefine k.path[PATH_DEPTH-1];
    k.used := k.used - 1;
    undefine k.sent;
  end;
  startHead(b);
end;

procedure pushPath(b: Bank; e: PathEntry);
begin
  alias k: bank[b] do
    assert k.used < PATH_DEPTH "bank path overflow";
    k.path[k.used] := e;
    k.used := k.used + 1;
    if k.used = 1 then startHead(b); end;
  end;
end;

function nextSeq(b: Bank): Seq;
var s: Seq;
begin
  s := producedSeq[b];
  producedSeq[b] := (s + 1) % SEQ_COUNT;
  return s;
end;

-- Completion that the bank produces at a header or context request
procedure produceCompletion(b: Bank; t: Tag; g: Gen; s: Status; n: Bytes; behindStaging: boolean);
var e: PathEntry;
begin
  if behindStaging then
    undefine e;
    e.frame := false;
    e.write := false;
    e.tag := t;
    e.gen := g;
    e.completion := true;
    e.status := s;
    e.count := n;
    if s != ST_SILENT then e.seq := nextSeq(b); end;
    if contextEntries(b) >= CONTEXT_SLOTS then
      error "context request completion lost: the bank holds no place for it";
    end;
    pushPath(b, e);
  else
    alias x: bank[b].express do
      if x.valid then
        error "context request completion lost: the bank holds no place for it";
      end;
      x.valid := true;
      x.bank := b;
      x.tag := t;
      x.gen := g;
      x.status := s;
      x.count := n;
      x.seq := nextSeq(b);
    end;
  end;
end;

procedure pushOrder(b: Bank; e: OrderEntry);
begin
  assert orderUsed[b] < ORDER_DEPTH "merger order queue overflow";
  order[b][orderUsed[b]] := e;
  orderUsed[b] := orderUsed[b] + 1;
end;

procedure popOrder(b: Bank);
begin
  for i := 0 to ORDER_DEPTH-2 do
    order[b][i] := order[b][i+1];
  end;
  undefine order[b][ORDER_DEPTH-1];
  orderUsed[b] := orderUsed[b] - 1;
end;

-- Answered bursts leave the queue head at once. The mark is set here, not at
-- the response, so a completion of the same tag still waiting ahead in the
-- queue never takes a later burst's error.
procedure retireAnswered(b: Bank);
begin
  while orderUsed[b] > 0 & order[b][0].burst & order[b][0].answered do
    if order[b][0].failed & RULE_MARK_AT_HEAD then mark[order[b][0].tag] := true; end;
    popOrder(b);
  end;
end;

procedure finishBurst();
begin
  if current.active & current.arrived = current.length then
    undefine current;
    current.active := false;
  end;
end;

function quiescent(): boolean;
begin
  return (forall b: Bank do
            bank[b].used = 0 & !bank[b].express.valid & orderUsed[b] = 0
          end)
       & !current.active & wfifoUsed = 0 & fabricUsed = 0
       & !cplOut.valid;
end;

-- START

startstate "reset"
begin
  for t: Tag do
    undefine context[t];
    context[t].valid := false;
    for s: Slot do context[t].bitmap[s] := false; end;
    for g: Gen do
      undefine command[t][g];
      command[t][g].state := CMD_NONE;
    end;
    loadsAccepted[t] := 0;
    mark[t] := false;
  end;
  for b: Bank do
    undefine bank[b];
    bank[b].used := 0;
    clearCompletion(bank[b].express);
    producedSeq[b] := 0;
    hostSeq[b] := 0;
    undefine order[b];
    orderUsed[b] := 0;
  end;
  -- tags 1 and 2 hold one-frame commands from the start
  for t := 1 to 2 do
    newCommand(t, 0, FRAME_SIZE);
    context[t].valid := true;
    context[t].expected := FRAME_SIZE;
    context[t].received := 0;
    context[t].gen := 0;
    loadsAccepted[t] := 1;
  end;
  loadsLeft := LOADS;
  retiresLeft := RETIRES;
  framesLeft[0] := FRAMES_BANK0;
  framesLeft[1] := FRAMES_BANK1;
  undefine current;
  current.active := false;
  undefine wfifo;
  wfifoUsed := 0;
  clearCompletion(cplOut);
  faultsLeft := FAULTS;
  undefine fabric;
  fabricUsed := 0;
end;

-- LANES AND CROSSBAR

-- A data frame reaches its bank and the header is checked in bus order
ruleset t: Tag; o: Offset; l: Length do
  rule "data frame to bank"
    frameShape(t, o, l) & framesLeft[bankOf(t)] > 0 & stagedFrames(bankOf(t)) < STAGING_SLOTS
  ==>
  var b: Bank; e: PathEntry; s: 0..2*FRAME_SIZE;
  begin
    b := bankOf(t);
    framesLeft[b] := framesLeft[b] - 1;
    undefine e;
    e.frame := true;
    e.write := false;
    e.tag := t;
    e.offset := o;
    e.length := l;
    e.completion := false;
    s := o / FRAME_SIZE;
    alias c: context[t] do
      if !c.valid then
        -- unknown tag
      elsif o % FRAME_SIZE != 0 | l > FRAME_SIZE | s >= SLOT_COUNT then
        e.gen := c.gen;
        if RULE_ORDERED_ERROR_COMPLETION then
          e.completion := true;
          e.status := ST_SLOT_ERROR;
          e.count := c.received;
          e.seq := nextSeq(b);
        else
          produceCompletion(b, t, c.gen, ST_SLOT_ERROR, c.received, false);
        end;
        endCommand(t, ST_SLOT_ERROR);
      elsif o + l > c.expected then
        -- overrun
      elsif c.bitmap[s] then
        assert command[t][c.gen].accepted[o] "duplicate dropped on a bit that its own command never set";
      else
        e.gen := c.gen;
        e.write := true;
        c.bitmap[s] := true;
        c.received := c.received + l;
        alias m: command[t][c.gen] do
          for u: Unit do
            if u >= o & u < o + l then m.accepted[u] := true; end;
          end;
          m.pending := m.pending + 1;
        end;
        if c.received = c.expected then
          e.completion := true;
          e.status := ST_OK;
          e.count := c.received;
          e.seq := nextSeq(b);
          endCommand(t, ST_OK);
        end;
      end;
    end;
    pushPath(b, e);
  end;
end;

-- A context request from the north port reaches its bank. LOAD of 3 beats is
-- taken, LOAD of 5 is over 64 x F and refused.
ruleset op: ContextOp do
  rule "context request to bank"
    (op = OP_RETIRE -> retiresLeft > 0) & (op != OP_RETIRE -> loadsLeft > 0)
    & (RULE_CONTEXT_CREDIT -> contextEntries(0) < CONTEXT_SLOTS)
  ==>
  var t: Tag; b: Bank; e: Expected; g: Gen;
  begin
    t := 0;
    b := 0;
    alias c: context[t] do
      if op = OP_RETIRE then
        retiresLeft := retiresLeft - 1;
        if c.valid then
          g := c.gen;
          produceCompletion(b, t, g, ST_RETIRED, c.received, RULE_ORDERED_ERROR_COMPLETION);
          endCommand(t, ST_RETIRED);
        else
          produceCompletion(b, t, 0, ST_NO_CONTEXT, 0, true);
        end;
      else
        loadsLeft := loadsLeft - 1;
        switch op
          case OP_LOAD_3: e := 3;
          else e := 5;
        end;
        if e > UNIT_COUNT then
          produceCompletion(b, t, 0, ST_LOAD_REFUSED, 0, true);
        else
          if c.valid then
            command[t][c.gen].state := CMD_REPLACED;
            g := c.gen;
          end;
          if RULE_LOAD_COMPLETION then
            -- carries the replaced command, so its error mark is cleared in order
            if c.valid then
              produceCompletion(b, t, g, ST_SILENT, 0, true);
            else
              produceCompletion(b, t, loadsAccepted[t], ST_SILENT, 0, true);
            end;
          end;
          g := loadsAccepted[t];
          loadsAccepted[t] := loadsAccepted[t] + 1;
          newCommand(t, g, e);
          c.valid := true;
          c.expected := e;
          c.received := 0;
          c.gen := g;
          if RULE_LOAD_CLEARS_BITMAP then
            for s: Slot do c.bitmap[s] := false; end;
          end;
        end;
      end;
    end;
  end;
end;

-- BANK WRITE SIDE AND MERGER GRANTS

ruleset b: Bank do
  rule "merger grants burst"
    bank[b].used > 0 & bank[b].phase = D_BURST & !current.active
    & orderUsed[b] < ORDER_DEPTH & fabricUsed < FABRIC_DEPTH
  ==>
  var e: OrderEntry;
  begin
    alias h: bank[b].path[0] do
      current.active := true;
      current.bank := b;
      current.tag := h.tag;
      current.gen := h.gen;
      current.offset := h.offset;
      current.length := h.length;
      current.arrived := 0;
      current.lost := false;
      fabric[fabricUsed].id := b;
      fabric[fabricUsed].tag := h.tag;
      fabric[fabricUsed].gen := h.gen;
      fabric[fabricUsed].offset := h.offset;
      fabric[fabricUsed].length := h.length;
      fabric[fabricUsed].received := 0;
      fabricUsed := fabricUsed + 1;
      undefine e;
      e.burst := true;
      e.answered := false;
      e.failed := false;
      e.tag := h.tag;
      e.gen := h.gen;
      pushOrder(b, e);
    end;
    bank[b].phase := D_BEATS;
    bank[b].sent := 0;
  end;

  -- The merger takes a beat when its W FIFO has a place, and drops the beats
  -- of a lost burst
  rule "bank sends beat"
    bank[b].used > 0 & bank[b].phase = D_BEATS
    & current.active & current.bank = b & (current.lost | wfifoUsed < WFIFO_DEPTH)
  ==>
  begin
    if !current.lost then
      wfifo[wfifoUsed].tag := current.tag;
      wfifo[wfifoUsed].gen := current.gen;
      wfifo[wfifoUsed].unit := current.offset + current.arrived;
      wfifo[wfifoUsed].last := current.arrived + 1 = current.length;
      wfifoUsed := wfifoUsed + 1;
    end;
    current.arrived := current.arrived + 1;
    finishBurst();
    alias k: bank[b] do
      k.sent := k.sent + 1;
      if k.sent = k.path[0].length then
        if k.path[0].completion then
          k.phase := D_COMPLETION;
          undefine k.sent;
        else
          popHead(b);
        end;
      end;
    end;
  end;

  -- A beat with no burst granted to its bank is a message the merger does not expect
  rule "bank beat with no burst"
    bank[b].used > 0 & bank[b].phase = D_BEATS & !(current.active & current.bank = b)
  ==>
  begin
    error "write beat with no granted burst";
  end;

  rule "merger grants completion"
    bank[b].used > 0 & bank[b].phase = D_COMPLETION & orderUsed[b] < ORDER_DEPTH
  ==>
  var e: OrderEntry;
  begin
    alias h: bank[b].path[0] do
      undefine e;
      e.burst := false;
      e.tag := h.tag;
      e.gen := h.gen;
      e.status := h.status;
      e.count := h.count;
      if h.status != ST_SILENT then e.seq := h.seq; end;
      pushOrder(b, e);
    end;
    popHead(b);
  end;

  rule "merger grants express completion"
    bank[b].express.valid & orderUsed[b] < ORDER_DEPTH
  ==>
  var e: OrderEntry;
  begin
    alias x: bank[b].express do
      undefine e;
      e.burst := false;
      e.tag := x.tag;
      e.gen := x.gen;
      e.status := x.status;
      e.count := x.count;
      e.seq := x.seq;
      pushOrder(b, e);
    end;
    clearCompletion(bank[b].express);
  end;

  rule "merger releases completion"
    orderUsed[b] > 0 & !order[b][0].burst & (order[b][0].status = ST_SILENT | !cplOut.valid)
  ==>
  var s: Status;
  begin
    alias h: order[b][0] do
      s := h.status;
      if isCommandEnd(s) then
        if mark[h.tag] then s := ST_WRITE_ERROR; end;
        mark[h.tag] := false;
      elsif s = ST_SILENT then
        mark[h.tag] := false;
      elsif !RULE_MARK_ONLY_COMMAND_END then
        mark[h.tag] := false;
      end;
      if s != ST_SILENT then
        cplOut.valid := true;
        cplOut.bank := b;
        cplOut.tag := h.tag;
        cplOut.gen := h.gen;
        cplOut.status := s;
        cplOut.count := h.count;
        cplOut.seq := h.seq;
      end;
    end;
    popOrder(b);
    retireAnswered(b);
  end;
end;

-- FABRIC

rule "fabric takes W beat"
  wfifoUsed > 0
  & exists i: FabricIndex do i < fabricUsed & fabric[i].received < fabric[i].length end
==>
var f: FabricIndex; found: boolean;
begin
  found := false;
  for i: FabricIndex do
    if !found & i < fabricUsed then
      if fabric[i].received < fabric[i].length then
        f := i;
        found := true;
      end;
    end;
  end;
  alias w: wfifo[0] do
  alias a: fabric[f] do
    assert w.tag = a.tag & w.gen = a.gen & w.unit = a.offset + a.received
      "W beat does not belong to the oldest open AW";
    assert w.last = (a.received + 1 = a.length) "WLAST on the wrong beat";
    alias c: command[w.tag][w.gen] do
      assert c.accepted[w.unit] "byte written that no accepted frame carries";
      assert !c.written[w.unit] "byte written twice";
      assert !c.delivered "write after the command's completion";
      c.written[w.unit] := true;
    end;
    a.received := a.received + 1;
  end;
  end;
  for i := 0 to WFIFO_DEPTH-2 do
    wfifo[i] := wfifo[i+1];
  end;
  undefine wfifo[WFIFO_DEPTH-1];
  wfifoUsed := wfifoUsed - 1;
end;

ruleset id: Bank; slverr: boolean do
  rule "fabric answers burst"
    (slverr -> faultsLeft > 0)
    & exists i: FabricIndex do
        i < fabricUsed & fabric[i].id = id & fabric[i].received = fabric[i].length
        & forall j: FabricIndex do j < i -> fabric[j].id != id end
      end
  ==>
  var f: FabricIndex; found: boolean; o: OrderIndex;
  begin
    found := false;
    for i: FabricIndex do
      if !found & i < fabricUsed then
        if fabric[i].id = id then
          f := i;
          found := true;
        end;
      end;
    end;

    -- merger: the oldest unanswered burst of this ID owns the response
    found := false;
    for i: OrderIndex do
      if !found & i < orderUsed[id] then
        if order[id][i].burst & !order[id][i].answered then
          o := i;
          found := true;
        end;
      end;
    end;
    if !found then error "B response with no burst owed"; end;
    alias e: order[id][o] do
      assert e.tag = fabric[f].tag & e.gen = fabric[f].gen "B response given to the wrong burst";
      e.answered := true;
      e.failed := slverr;
      alias c: command[e.tag][e.gen] do
        c.pending := c.pending - 1;
        if slverr then c.failed := true; end;
      end;
      if slverr & !RULE_MARK_AT_HEAD then mark[e.tag] := true; end;
    end;
    if slverr then faultsLeft := faultsLeft - 1; end;
    retireAnswered(id);

    for i := f to FABRIC_DEPTH-2 do
      fabric[i] := fabric[i+1];
    end;
    undefine fabric[FABRIC_DEPTH-1];
    fabricUsed := fabricUsed - 1;
  end;
end;

-- M_AXI_ARESETN

-- One pulse of m_axi_aresetn. Nothing that the reset holds off (grants, AW,
-- W and B) has any effect on the outcome while it is low, so the pulse is one step.
rule "m_axi_aresetn pulse"
  faultsLeft > 0
==>
begin
  faultsLeft := faultsLeft - 1;

  -- the fabric forgets every burst and the W FIFO is cleared
  undefine fabric;
  fabricUsed := 0;
  undefine wfifo;
  wfifoUsed := 0;

  -- every burst still owed a response is lost
  for b: Bank do
    for i: OrderIndex do
      if i < orderUsed[b] then
        alias e: order[b][i] do
          if e.burst & !e.answered then
            e.answered := true;
            e.failed := RULE_MARK_LOST_BURSTS;
            command[e.tag][e.gen].pending := command[e.tag][e.gen].pending - 1;
            command[e.tag][e.gen].failed := true;
            if RULE_MARK_LOST_BURSTS & !RULE_MARK_AT_HEAD then mark[e.tag] := true; end;
          end;
        end;
      end;
    end;
    retireAnswered(b);
  end;

  if current.active then
    if RULE_CREDITS_SURVIVE_AXI_RESET then
      current.lost := true;
      finishBurst();
    else
      undefine current;
      current.active := false;
    end;
  end;
end;

-- HOST

rule "host takes completion"
  cplOut.valid
==>
begin
  alias o: cplOut do
    assert o.seq = hostSeq[o.bank] "completions of one bank out of order";
    hostSeq[o.bank] := (hostSeq[o.bank] + 1) % SEQ_COUNT;
    if o.status = ST_LOAD_REFUSED | o.status = ST_NO_CONTEXT then
      -- owned by no command
    else
      alias c: command[o.tag][o.gen] do
        assert c.state = CMD_ENDED "completion for a command that has not ended";
        assert !c.delivered "second completion for one command";
        assert c.pending = 0 "completion before every write of its command is answered";
        if c.failed then
          assert o.status = ST_WRITE_ERROR "lost or failed write not reported";
        else
          assert o.status != ST_WRITE_ERROR "WRITE_ERROR for a command whose writes all succeeded";
          assert o.status = c.endStatus "wrong completion status";
          assert o.count = acceptedBytes(o.tag, o.gen) "byte count differs from the bytes accepted";
          for u: Unit do
            assert c.written[u] = c.accepted[u] "accepted byte not written";
          end;
          if o.status = ST_OK then
            for u: Unit do
              assert (u < c.expected) = c.accepted[u] "OK completion with a gap in the buffer";
            end;
          end;
        end;
        c.delivered := true;
      end;
    end;
  end;
  clearCompletion(cplOut);
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- PROPERTIES

invariant "bitmap holds only its own command's slots"
  forall t: Tag do
    context[t].valid ->
      forall s: Slot do
        context[t].bitmap[s] = command[t][context[t].gen].accepted[s * FRAME_SIZE]
      end
  end;

invariant "quiescent: every ended command has its completion"
  quiescent() ->
    (forall t: Tag do forall g: Gen do
       command[t][g].state = CMD_ENDED -> command[t][g].delivered
     end end)
    & (forall b: Bank do hostSeq[b] = producedSeq[b] end);

invariant "quiescent: every accepted byte of a command without a failed write is written"
  quiescent() ->
    forall t: Tag do forall g: Gen do
      (command[t][g].state != CMD_NONE & !command[t][g].failed) ->
        forall u: Unit do command[t][g].written[u] = command[t][g].accepted[u] end
    end end;

invariant "quiescent: no error mark outlives its command"
  quiescent() ->
    forall t: Tag do
      mark[t] -> (context[t].valid & command[t][context[t].gen].failed)
    end;
