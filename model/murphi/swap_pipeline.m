-- CONSTANTS

const
  NUM_TILES: 2;
  NUM_FLOWS: 3;            -- flows 0 and 2 share SRAMs 0 to 5, flow 1 uses 6 to 11
  NUM_CHANNELS: 2;
  WORDS: 6;
  D: 6;                    -- cycles from the read of word j to the write of word j
  NUM_SRAMS: 12;
  LAST_AGE: D + WORDS - 1;

  -- Deliberately wrong rules, to show that the checks catch them:
  --   0 none
  --   1 a channel may start exactly D cycles after its own previous start
  --   2 zero writes start in any cycle, whatever the channel's parity
  --   3 the read of a flow does not wait for a write of it in flight
  --   4 the outgoing flow and the next lane are released at the start of a swap, not at its deadline
  --   5 a swap starts on the other channel than the phase while the phase's channel is still busy
  FAULT: 0;

-- TYPES

type
  FlowId: 0..NUM_FLOWS-1;
  TileId: scalarset(NUM_TILES);
  ChannelId: 0..NUM_CHANNELS-1;
  SramId: 0..NUM_SRAMS-1;
  Age: 0..LAST_AGE;
  SinceStart: 0..D+1;      -- saturates: only "exactly D" matters
  WordCount: 0..WORDS;

  OptionalFlow: record
    valid: boolean;
    flow: FlowId;
  end;

  OperationKind: enum { SWAP, ZERO_WRITE };

  -- A swap reads its new flow in ages 0 to D-1 and writes its old flow in ages D to LAST_AGE.
  -- A zero write takes a channel like a swap that reads nothing.
  Operation: record
    valid: boolean;
    kind: OperationKind;
    age: Age;
    tile: TileId;
    newFlow: OptionalFlow;
    oldFlow: OptionalFlow;
    written: WordCount;
  end;

  ChannelState: record
    readOperation: Operation;    -- holds the read bus
    writeOperation: Operation;   -- holds the write bus
    sinceStart: SinceStart;
  end;

  TileState: record
    current: OptionalFlow;
    request: OptionalFlow;       -- flow of the next lane, waiting for its swap
  end;

-- STATE

var
  parity: 0..1;                  -- the phase: the channel that owns the memories of even words
  phaseMoved: boolean;           -- a start has moved the phase, for the cover below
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
  return 6 * (f % 2);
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

-- No operation of either channel is left, so the phase may move to the other channel
function swapPathIdle(): boolean;
begin
  return forall c: ChannelId do
    !channel[c].readOperation.valid & !channel[c].writeOperation.valid
  endforall;
end;

-- A swap starts on the phase's channel, or on the other one when both are idle; with
-- FAULT 5 when the other one alone is idle
function swapChannelAllowed(c: ChannelId): boolean;
begin
  return c = parity
    | swapPathIdle()
    | (FAULT = 5 & !channel[c].readOperation.valid & !channel[c].writeOperation.valid);
end;

function channelCanStart(c: ChannelId): boolean;
begin
  return !channel[c].readOperation.valid
    & (FAULT = 1 | channel[c].sinceStart != D);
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
end;

procedure cycle(cancel: boolean);
var
  access: array[SramId] of 0..2*NUM_CHANNELS;
  operation: Operation;
begin
  -- SRAM ACCESSES
  for s: SramId do
    access[s] := 0;
  end;
  for c: ChannelId do
    operation := channel[c].readOperation;
    if operation.valid & operation.newFlow.valid then
      access[bank(operation.newFlow.flow) + operation.age] := access[bank(operation.newFlow.flow) + operation.age] + 1;
    end;
    -- The data paths and addresses are shared by word parity: the phase's channel has the even words
    if operation.valid then
      assert (operation.age % 2 = 0) = (c = parity) "a channel on the other channel's word parity";
    end;
    operation := channel[c].writeOperation;
    if operation.valid & operation.oldFlow.valid then
      access[bank(operation.oldFlow.flow) + operation.age - D] := access[bank(operation.oldFlow.flow) + operation.age - D] + 1;
      channel[c].writeOperation.written := channel[c].writeOperation.written + 1;
    end;
    if operation.valid then
      assert ((operation.age - D) % 2 = 0) = (c = parity) "a channel on the other channel's word parity";
    end;
  end;
  for s: SramId do
    assert access[s] <= 1 "two accesses to one SRAM in one cycle";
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
      if channel[c].writeOperation.age = LAST_AGE then
        if channel[c].writeOperation.oldFlow.valid then
          assert channel[c].writeOperation.written = WORDS "write ended early";
          writeBusy[channel[c].writeOperation.oldFlow.flow] := false;
        end;
        clearOperation(channel[c].writeOperation);
      else
        channel[c].writeOperation.age := channel[c].writeOperation.age + 1;
      end;
    end;
    if channel[c].readOperation.valid then
      if channel[c].readOperation.age = D - 1 then
        assert !channel[c].writeOperation.valid "write bus busy";
        channel[c].writeOperation := channel[c].readOperation;
        channel[c].writeOperation.age := D;
        clearOperation(channel[c].readOperation);
      else
        channel[c].readOperation.age := channel[c].readOperation.age + 1;
      end;
    end;
    if channel[c].sinceStart < D + 1 then
      channel[c].sinceStart := channel[c].sinceStart + 1;
    end;
  end;
  parity := 1 - parity;
end;

-- START

startstate
begin
  parity := 0;
  phaseMoved := false;
  for c: ChannelId do
    clearOperation(channel[c].readOperation);
    clearOperation(channel[c].writeOperation);
    channel[c].sinceStart := D + 1;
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

ruleset cancel: boolean do
  rule "cycle without start"
    !cancel | exists c: ChannelId do deadlineChannel(c) endexists
  ==>
  begin
    cycle(cancel);
  end;

  ruleset t: TileId do
    ruleset c: ChannelId do
    rule "cycle with swap start"
      (!cancel | exists d: ChannelId do deadlineChannel(d) endexists)
      & tile[t].request.valid
      & swapChannelAllowed(c)
      & channelCanStart(c)
      & (FAULT = 3 | !writeBusy[tile[t].request.flow])
    ==>
    var
      f: FlowId;
    begin
      -- A start on the other channel moves the phase to it
      if c != parity then
        phaseMoved := true;
      end;
      parity := c;
      f := tile[t].request.flow;
      assert !writeInFlight(f) "read of a flow while a write of it is in flight";
      startOperation(c, SWAP, tile[t].request, tile[t].current);
      channel[c].readOperation.tile := t;
      tile[t].current := tile[t].request;
      undefine tile[t].request;
      tile[t].request.valid := false;
      cycle(cancel);
    end;
    end;
  end;

  ruleset c: ChannelId do
    rule "cycle with zero write start"
      (!cancel | exists d: ChannelId do deadlineChannel(d) endexists)
      & clearRequest.valid
      & (FAULT = 2 | c = parity)
      & channelCanStart(c)
      & !writeBusy[clearRequest.flow]
    ==>
    var
      none: OptionalFlow;
    begin
      undefine none;
      none.valid := false;
      startOperation(c, ZERO_WRITE, none, clearRequest);
      undefine clearRequest;
      clearRequest.valid := false;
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
    & channel[c].writeOperation.oldFlow.valid
    & bank(channel[c].readOperation.newFlow.flow) = bank(channel[c].writeOperation.oldFlow.flow)
  endexists;

cover "a swap waits for a write of its new flow"
  exists t: TileId do tile[t].request.valid & writeBusy[tile[t].request.flow] endexists;

cover "a zero write and a swap on different channels"
  exists c: ChannelId do
    channel[c].writeOperation.valid & channel[c].writeOperation.kind = ZERO_WRITE
    & channel[1 - c].writeOperation.valid & channel[1 - c].writeOperation.kind = SWAP
  endexists;

cover "swaps on both channels after a start moved the phase"
  phaseMoved
  & forall c: ChannelId do channel[c].readOperation.valid | channel[c].writeOperation.valid endforall;
