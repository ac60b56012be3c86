-- CONSTANTS

-- Flows 0 to 2 stand for flow slots with f[0] = 0 and use SRAMs 0 to 5, and flow 3 uses
-- SRAMs 6 to 11. A channel's read meets its own delayed write only with three flows in
-- one bank: the write's flow, the other channel's read and this channel's next read.
const
  NUM_TILES: 2;
  NUM_FLOWS: 4;
  NUM_CHANNELS: 2;
  WORDS: 6;
  D: 6;                    -- cycles from the read of word j to the write of word j
  RESTART: 8;              -- cycles from a channel's start to its next start, at least
  NUM_SRAMS: 12;
  LAST_AGE: D + WORDS;     -- age of the last word of a write that waits a cycle

  -- Deliberately wrong rules, to show that the checks catch them:
  --   0 none
  --   1 a channel may start exactly D cycles after its own previous start
  --   2 a write never waits for the other channel's read
  --   3 the read of a flow does not wait for a write of it in flight
  --   4 the outgoing flow and the next lane are released at the start of a swap, not at its deadline
  --   5 both channels may start in one cycle
  --   6 a channel may start D+1 cycles after its own previous start
  FAULT: 0;

-- TYPES

type
  FlowId: 0..NUM_FLOWS-1;
  TileId: scalarset(NUM_TILES);
  ChannelId: scalarset(NUM_CHANNELS);
  SramId: 0..NUM_SRAMS-1;
  WordId: 0..WORDS-1;
  Age: 0..LAST_AGE;
  SinceStart: 0..RESTART;  -- saturates
  WordCount: 0..WORDS;

  OptionalFlow: record
    valid: boolean;
    flow: FlowId;
  end;

  OperationKind: enum { SWAP, ZERO_WRITE };

  -- A swap reads word j of its new flow at age j and writes word j of its old flow at age
  -- D+j, or at D+1+j when its write waits a cycle. A zero write takes a channel like a swap
  -- that reads nothing.
  Operation: record
    valid: boolean;
    kind: OperationKind;
    age: Age;
    tile: TileId;
    newFlow: OptionalFlow;
    oldFlow: OptionalFlow;
    late: boolean;               -- the write waits a cycle
    written: WordCount;
  end;

  ChannelState: record
    readOperation: Operation;    -- from the start to the last read
    writeOperation: Operation;   -- from the last read to the last write
    sinceStart: SinceStart;
  end;

  TileState: record
    current: OptionalFlow;
    request: OptionalFlow;       -- flow of the next lane, waiting for its swap
  end;

-- STATE

var
  channel: array[ChannelId] of ChannelState;
  tile: array[TileId] of TileState;
  clearRequest: OptionalFlow;    -- store-side flow clear waiting for its zero write
  writeBusy: array[FlowId] of boolean;   -- the scheduler's record of writes in flight

-- QUERIES

function isFlow(optional: OptionalFlow; f: FlowId): boolean;
begin
  return optional.valid & optional.flow = f;
end;

function bank(f: FlowId): SramId;
begin
  return 6 * (f / 3);
end;

-- Until its deadline has passed a swap can still be cancelled, so its tile keeps
-- the next lane and its outgoing flow stays with the tile.
function cancellable(operation: Operation): boolean;
begin
  return FAULT != 4 & operation.valid & operation.kind = SWAP & operation.age <= 1;
end;

function flowFree(f: FlowId): boolean;
begin
  return !isFlow(clearRequest, f)
    & (forall t: TileId do !isFlow(tile[t].current, f) & !isFlow(tile[t].request, f) endforall)
    & (forall c: ChannelId do
         !(cancellable(channel[c].readOperation) & isFlow(channel[c].readOperation.oldFlow, f))
       endforall);
end;

function nextLaneFree(t: TileId): boolean;
begin
  return !tile[t].request.valid
    & forall c: ChannelId do
        !(cancellable(channel[c].readOperation) & channel[c].readOperation.tile = t)
      endforall;
end;

function writeInFlight(f: FlowId): boolean;
begin
  return exists c: ChannelId do
    (channel[c].readOperation.valid & isFlow(channel[c].readOperation.oldFlow, f))
    | (channel[c].writeOperation.valid & isFlow(channel[c].writeOperation.oldFlow, f))
  endexists;
end;

function channelCanStart(c: ChannelId): boolean;
begin
  return channel[c].sinceStart >= RESTART
    | (FAULT = 1 & channel[c].sinceStart = D)
    | (FAULT = 6 & channel[c].sinceStart = D + 1);
end;

function swapCanStart(t: TileId; c: ChannelId): boolean;
begin
  return tile[t].request.valid
    & channelCanStart(c)
    & (FAULT = 3 | !writeBusy[tile[t].request.flow]);
end;

function zeroWriteCanStart(c: ChannelId): boolean;
begin
  return clearRequest.valid
    & channelCanStart(c)
    & !writeBusy[clearRequest.flow];
end;

-- The one operation whose deadline falls in this cycle: its old flow's last byte
-- must have been taken by the tile by now (cycle s-2 of the tile's swap).
function deadlineChannel(c: ChannelId): boolean;
begin
  return channel[c].readOperation.valid
    & channel[c].readOperation.kind = SWAP
    & channel[c].readOperation.age = 1
    & channel[c].readOperation.oldFlow.valid;
end;

function cancelAllowed(cancel: boolean): boolean;
begin
  return !cancel | exists c: ChannelId do deadlineChannel(c) endexists;
end;

-- CYCLE

procedure clearOperation(var operation: Operation);
begin
  undefine operation;
  operation.valid := false;
end;

procedure startOperation(c: ChannelId; kind: OperationKind; newFlow: OptionalFlow; oldFlow: OptionalFlow);
begin
  assert !channel[c].readOperation.valid "read bus busy";
  undefine channel[c].readOperation;
  channel[c].readOperation.valid := true;
  channel[c].readOperation.kind := kind;
  channel[c].readOperation.age := 0;
  channel[c].readOperation.newFlow := newFlow;
  channel[c].readOperation.oldFlow := oldFlow;
  channel[c].readOperation.written := 0;
  channel[c].sinceStart := 0;
  if oldFlow.valid then
    writeBusy[oldFlow.flow] := true;
  end;

  -- A read that starts D cycles after the other channel's start would meet that channel's
  -- first write in one SRAM when both flows are in one bank, so the write waits a cycle.
  if FAULT != 2 & newFlow.valid then
    for d: ChannelId do
      if d != c
         & channel[d].writeOperation.valid
         & channel[d].writeOperation.age = D
         & bank(channel[d].writeOperation.oldFlow.flow) = bank(newFlow.flow) then
        channel[d].writeOperation.late := true;
      end;
    end;
  end;
end;

procedure startSwap(t: TileId; c: ChannelId);
begin
  assert !writeInFlight(tile[t].request.flow) "read of a flow while a write of it is in flight";
  startOperation(c, SWAP, tile[t].request, tile[t].current);
  channel[c].readOperation.tile := t;
  tile[t].current := tile[t].request;
  undefine tile[t].request;
  tile[t].request.valid := false;
end;

procedure startZeroWrite(c: ChannelId);
var
  none: OptionalFlow;
begin
  undefine none;
  none.valid := false;
  startOperation(c, ZERO_WRITE, none, clearRequest);
  undefine clearRequest;
  clearRequest.valid := false;
end;

procedure cycle(cancel: boolean);
var
  access: array[SramId] of 0..2*NUM_CHANNELS;
  wordWrites: array[WordId] of 0..NUM_CHANNELS;
  operation: Operation;
  word: WordId;
begin
  -- SRAM ACCESSES
  for s: SramId do
    access[s] := 0;
  end;
  for w: WordId do
    wordWrites[w] := 0;
  end;
  for c: ChannelId do
    operation := channel[c].readOperation;
    if operation.valid & operation.newFlow.valid then
      access[bank(operation.newFlow.flow) + operation.age] := access[bank(operation.newFlow.flow) + operation.age] + 1;
    end;
    operation := channel[c].writeOperation;
    if operation.valid & (!operation.late | operation.age > D) then
      if operation.late then
        word := operation.age - D - 1;
      else
        word := operation.age - D;
      end;
      access[bank(operation.oldFlow.flow) + word] := access[bank(operation.oldFlow.flow) + word] + 1;
      wordWrites[word] := wordWrites[word] + 1;
      channel[c].writeOperation.written := channel[c].writeOperation.written + 1;
    end;
  end;
  for s: SramId do
    assert access[s] <= 1 "two accesses to one SRAM in one cycle";
  end;
  -- The two SRAMs of one word number share a write data path
  for w: WordId do
    assert wordWrites[w] <= 1 "two writes of one word number in one cycle";
  end;

  -- DEADLINE
  -- A late last byte cancels the swap before any word reaches the tile or the store;
  -- the tile keeps its flow and the request waits for a later start.
  if cancel then
    for c: ChannelId do
      if deadlineChannel(c) then
        operation := channel[c].readOperation;
        assert operation.age + 2 < D "cancel after a word has moved";
        tile[operation.tile].current := operation.oldFlow;
        tile[operation.tile].request := operation.newFlow;
        writeBusy[operation.oldFlow.flow] := false;
        clearOperation(channel[c].readOperation);
      end;
    end;
  end;

  -- ADVANCE
  for c: ChannelId do
    if channel[c].writeOperation.valid then
      if channel[c].writeOperation.written = WORDS then
        writeBusy[channel[c].writeOperation.oldFlow.flow] := false;
        clearOperation(channel[c].writeOperation);
      else
        channel[c].writeOperation.age := channel[c].writeOperation.age + 1;
      end;
    end;
    if channel[c].readOperation.valid then
      if channel[c].readOperation.age = D - 1 then
        -- A swap into an empty tile has nothing to write
        if channel[c].readOperation.oldFlow.valid then
          assert !channel[c].writeOperation.valid "write bus busy";
          channel[c].writeOperation := channel[c].readOperation;
          channel[c].writeOperation.age := D;
          channel[c].writeOperation.late := false;
        end;
        clearOperation(channel[c].readOperation);
      else
        channel[c].readOperation.age := channel[c].readOperation.age + 1;
      end;
    end;
    if channel[c].sinceStart < RESTART then
      channel[c].sinceStart := channel[c].sinceStart + 1;
    end;
  end;
end;

-- START

startstate
begin
  for c: ChannelId do
    clearOperation(channel[c].readOperation);
    clearOperation(channel[c].writeOperation);
    channel[c].sinceStart := RESTART;
  end;
  undefine tile;
  for t: TileId do
    tile[t].current.valid := false;
    tile[t].request.valid := false;
  end;
  undefine clearRequest;
  clearRequest.valid := false;
  for f: FlowId do
    writeBusy[f] := false;
  end;
end;

-- REQUESTS

-- A tile asks for a swap when a free flow enters its next lane.
ruleset t: TileId; f: FlowId do
  rule "request swap"
    nextLaneFree(t) & flowFree(f)
  ==>
  begin
    tile[t].request.valid := true;
    tile[t].request.flow := f;
  end;
end;

ruleset f: FlowId do
  rule "request zero write"
    !clearRequest.valid & flowFree(f)
  ==>
  begin
    clearRequest.valid := true;
    clearRequest.flow := f;
  end;
end;

-- CLOCK

-- At most one start a cycle, on either channel
ruleset cancel: boolean do
  rule "cycle without start"
    cancelAllowed(cancel)
  ==>
  begin
    cycle(cancel);
  end;

  ruleset t: TileId; c: ChannelId do
    rule "cycle with swap start"
      cancelAllowed(cancel) & swapCanStart(t, c)
    ==>
    begin
      startSwap(t, c);
      cycle(cancel);
    end;
  end;

  ruleset c: ChannelId do
    rule "cycle with zero write start"
      cancelAllowed(cancel) & zeroWriteCanStart(c)
    ==>
    begin
      startZeroWrite(c);
      cycle(cancel);
    end;
  end;

  -- Two starts in one cycle, for FAULT 5 only
  ruleset t: TileId; c: ChannelId; d: ChannelId do
    rule "cycle with swap and zero write starts"
      FAULT = 5 & c != d & cancelAllowed(cancel) & swapCanStart(t, c) & zeroWriteCanStart(d)
    ==>
    begin
      startSwap(t, c);
      startZeroWrite(d);
      cycle(cancel);
    end;
  end;

  ruleset t: TileId; u: TileId; c: ChannelId; d: ChannelId do
    rule "cycle with two swap starts"
      FAULT = 5 & t != u & c != d & cancelAllowed(cancel) & swapCanStart(t, c) & swapCanStart(u, d)
    ==>
    begin
      startSwap(t, c);
      startSwap(u, d);
      cycle(cancel);
    end;
  end;
end;

-- PROPERTIES

invariant "a flow has one place"
  forall f: FlowId do
    forall t: TileId do
      (isFlow(tile[t].current, f) | isFlow(tile[t].request, f))
        -> !isFlow(clearRequest, f)
           & forall u: TileId do
               u != t -> !isFlow(tile[u].current, f) & !isFlow(tile[u].request, f)
             endforall
    endforall
  endforall;

invariant "the scheduler knows every write in flight"
  forall f: FlowId do
    writeInFlight(f) -> writeBusy[f]
  endforall;

liveness "every request can be served"
  !clearRequest.valid
  & (forall t: TileId do !tile[t].request.valid endforall)
  & (forall c: ChannelId do !channel[c].readOperation.valid & !channel[c].writeOperation.valid endforall);

cover "two swaps of one channel with equal f[0] in flight"
  exists c: ChannelId do
    channel[c].readOperation.valid
    & channel[c].readOperation.newFlow.valid
    & channel[c].writeOperation.valid
    & bank(channel[c].readOperation.newFlow.flow) = bank(channel[c].writeOperation.oldFlow.flow)
  endexists;

cover "a swap waits for a write of its new flow"
  exists t: TileId do tile[t].request.valid & writeBusy[tile[t].request.flow] endexists;

cover "a zero write and a swap on different channels"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].writeOperation.valid & channel[c].writeOperation.kind = ZERO_WRITE
      & channel[d].writeOperation.valid & channel[d].writeOperation.kind = SWAP
    endexists
  endexists;

cover "a write waits a cycle for the other channel's read"
  exists c: ChannelId do
    channel[c].writeOperation.valid & channel[c].writeOperation.late
  endexists;

cover "a zero write waits a cycle for the other channel's read"
  exists c: ChannelId do
    channel[c].writeOperation.valid & channel[c].writeOperation.late
    & channel[c].writeOperation.kind = ZERO_WRITE
  endexists;

cover "a channel reads the bank of its own delayed write"
  exists c: ChannelId do
    channel[c].writeOperation.valid & channel[c].writeOperation.late
    & channel[c].readOperation.valid & channel[c].readOperation.newFlow.valid
    & bank(channel[c].readOperation.newFlow.flow) = bank(channel[c].writeOperation.oldFlow.flow)
  endexists;
