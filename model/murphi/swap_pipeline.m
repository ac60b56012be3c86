-- CONSTANTS

-- Three flows stand for flow slots with f[0] = 0 and use SRAMs 0 to 5, and two use SRAMs
-- 6 to 11. A channel's read meets its own delayed write only with three flows in one bank:
-- the write's flow, the other channel's read and this channel's next read. Two flows in
-- bank 1 let two starts in one cycle read both banks while their write-backs also lie in
-- both banks, where only the shared write data path of a word number can clash. Three
-- flows in bank 0 let a moved write-back meet two reads of its bank in one start cycle,
-- where the write is deferred behind channel 1's early read.
const
  NUM_TILES: 2;
  NUM_FLOWS: 5;
  BANK_ONE_FLOWS: 2;
  NUM_CHANNELS: 2;
  WORDS: 6;
  D: 6;                    -- cycles from the read of word j to the write of word j
  RESTART: 8;              -- cycles from a channel's start to its next start, at least
  NUM_SRAMS: 12;
  LAST_AGE: D + WORDS + 2; -- age of the last word of a deferred write
  EARLY_AGE: -1;           -- age of the first read of a start that reads a cycle ahead

  -- Deliberately wrong rules, to show that the checks catch them:
  --   0 none
  --   1 a channel may start exactly D cycles after its own previous start
  --   2 a write never waits for the other channel's read
  --   3 the read of a flow does not wait for a write of it in flight
  --   4 the outgoing flow and the next lane are released at the start of a swap, not at its deadline
  --   5 both channels may start in one cycle with reads in one bank, neither reading early
  --   6 a channel may start D+1 cycles after its own previous start
  --   7 channel 1's write does not wait when two swaps started in one cycle
  --   8 a moved write-back that meets channel 1's early read in its bank is not deferred
  --   9 channel 1's write does not wait when a zero write and a swap started in one cycle
  FAULT: 0;

-- TYPES

type
  FlowId: scalarset(NUM_FLOWS);
  BankId: 0..1;
  TileId: scalarset(NUM_TILES);
  ChannelId: scalarset(NUM_CHANNELS);
  Cancels: 0..3;           -- which swaps at their deadline are cancelled (see cancelled)
  SramId: 0..NUM_SRAMS-1;
  WordId: 0..WORDS-1;
  Age: EARLY_AGE..LAST_AGE;
  SinceStart: 0..RESTART;  -- saturates
  WordCount: 0..WORDS;

  OptionalFlow: record
    valid: boolean;
    flow: FlowId;
  end;

  OperationKind: enum { SWAP, ZERO_WRITE };

  -- A swap reads word j of its new flow at age j and writes word j of its old flow at age
  -- D+j, at D+1+j when its write waits a cycle, or at D+3+j when that write is also
  -- deferred. A swap into an empty tile writes nothing, and a disable's swap-out reads
  -- nothing. A zero write takes a channel like a swap-out. An early read starts at age -1
  -- and reads word j at age j-1. Its words wait a cycle in the late register, so the tile,
  -- the deadline and the write-back keep their ages.
  Operation: record
    valid: boolean;
    kind: OperationKind;
    age: Age;
    tile: TileId;
    newFlow: OptionalFlow;
    oldFlow: OptionalFlow;
    late: boolean;               -- the write waits a cycle
    deferred: boolean;           -- the write waits two more cycles behind an early read
    written: WordCount;
    second: boolean;             -- channel 1's start in a cycle in which both channels started
    early: boolean;              -- reads a cycle ahead of its start
    partner: TileId;             -- at age -1, the tile that channel 0 starts next cycle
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

-- Each flow's bank is set at the start and never changes. Kept in the state, it lets
-- symmetry reduction treat the flows of one bank alike.
var
  flowBank: array[FlowId] of BankId;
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
  return 6 * flowBank[f];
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

-- Whether the channel may start in this cycle or, with ahead, in the next
function channelCanStartIn(c: ChannelId; ahead: boolean): boolean;
var
  since: 0..RESTART+1;
begin
  since := channel[c].sinceStart + (ahead ? 1 : 0);
  return since >= RESTART
    | (FAULT = 1 & since = D)
    | (FAULT = 6 & since = D + 1);
end;

function channelCanStart(c: ChannelId): boolean;
begin
  return channelCanStartIn(c, false);
end;

function otherChannel(c: ChannelId): ChannelId;
begin
  for d: ChannelId do
    if d != c then
      return d;
    end;
  end;
  error "a single channel";
end;

function otherTile(t: TileId): TileId;
begin
  for u: TileId do
    if u != t then
      return u;
    end;
  end;
  error "a single tile";
end;

function readCanStart(t: TileId): boolean;
begin
  return tile[t].request.valid & (FAULT = 3 | !writeBusy[tile[t].request.flow]);
end;

-- A tile with a flow in its next lane swaps to it. A tile with none may swap out its
-- flow for a disable. Its next lane stays closed until the swap's deadline has passed.
function swapCanStart(t: TileId; c: ChannelId): boolean;
begin
  return channelCanStart(c)
    & (readCanStart(t) | (tile[t].current.valid & nextLaneFree(t)));
end;

-- A channel's write-back that the write delay moved, with word 0 in this cycle. It
-- shows in the dispatcher as write_wait two cycles before the start.
function movedWriteBegins(c: ChannelId): boolean;
begin
  return channel[c].writeOperation.valid
    & channel[c].writeOperation.late
    & channel[c].writeOperation.age = D + 1;
end;

-- Two starts in the next cycle, tile t on channel c and tile u on channel d, whose
-- reads lie in one bank. Channel d reads early, from this cycle, and its read sequence
-- must be free now.
function earlyPairCanStart(t: TileId; u: TileId; c: ChannelId; d: ChannelId): boolean;
begin
  return t != u
    & c != d
    & channelCanStartIn(c, true)
    & channelCanStartIn(d, true)
    & !channel[d].readOperation.valid
    & readCanStart(t)
    & readCanStart(u)
    & bank(tile[t].request.flow) = bank(tile[u].request.flow);
end;

-- The early read of tile u on channel e would meet the channel's moved write-back of
-- its bank in the SRAM of each word, so that write is deferred.
function earlyClash(u: TileId; e: ChannelId): boolean;
begin
  return movedWriteBegins(e)
    & bank(channel[e].writeOperation.oldFlow.flow) = bank(tile[u].request.flow);
end;

-- Word 0 is written at age D, one age later for each cycle that the write waits
function writeDelay(operation: Operation): 0..3;
begin
  return (operation.late ? 1 : 0) + (operation.deferred ? 2 : 0);
end;

-- Channel 1 read early in the last cycle, and channel 0's start is due in this one.
function startCommitted(): boolean;
begin
  return exists d: ChannelId do
    channel[d].readOperation.valid
    & channel[d].readOperation.early
    & channel[d].readOperation.age = 0
  endexists;
end;

-- Two reads that start in one cycle in one bank would meet in the SRAM of word 0.
function readsClash(t: TileId; u: TileId): boolean;
begin
  return FAULT != 5
    & tile[t].request.valid
    & tile[u].request.valid
    & bank(tile[t].request.flow) = bank(tile[u].request.flow);
end;

function zeroWriteCanStart(c: ChannelId): boolean;
begin
  return clearRequest.valid
    & channelCanStart(c)
    & !writeBusy[clearRequest.flow];
end;

-- An operation whose deadline falls in this cycle: its old flow's last byte must have
-- been taken by the tile by now (cycle s-2 of the tile's swap). When both channels
-- started in one cycle, each feed confirms or cancels its own swap.
function deadlineChannel(c: ChannelId): boolean;
begin
  return channel[c].readOperation.valid
    & channel[c].readOperation.kind = SWAP
    & channel[c].readOperation.age = 1
    & channel[c].readOperation.oldFlow.valid;
end;

-- Bit 0 of cancels cancels a lone start or channel 0's start of a pair, and bit 1
-- channel 1's start of a pair.
function cancelled(cancels: Cancels; c: ChannelId): boolean;
begin
  if !deadlineChannel(c) then
    return false;
  elsif channel[c].readOperation.second then
    return cancels / 2 = 1;
  else
    return cancels % 2 = 1;
  end;
end;

function cancelAllowed(cancels: Cancels): boolean;
begin
  return (cancels % 2 = 0 | exists c: ChannelId do deadlineChannel(c) & !channel[c].readOperation.second endexists)
    & (cancels / 2 = 0 | exists c: ChannelId do deadlineChannel(c) & channel[c].readOperation.second endexists);
end;

-- CYCLE

procedure clearOperation(var operation: Operation);
begin
  undefine operation;
  operation.valid := false;
end;

procedure startOperation(c: ChannelId; kind: OperationKind; newFlow: OptionalFlow; oldFlow: OptionalFlow; early: boolean);
begin
  assert !channel[c].readOperation.valid "read bus busy";
  undefine channel[c].readOperation;
  channel[c].readOperation.valid := true;
  channel[c].readOperation.kind := kind;
  channel[c].readOperation.age := (early ? EARLY_AGE : 0);
  channel[c].readOperation.newFlow := newFlow;
  channel[c].readOperation.oldFlow := oldFlow;
  channel[c].readOperation.written := 0;
  channel[c].readOperation.second := early;
  channel[c].readOperation.early := early;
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

procedure startSwap(t: TileId; c: ChannelId; early: boolean);
begin
  if tile[t].request.valid then
    assert !writeInFlight(tile[t].request.flow) "read of a flow while a write of it is in flight";
  end;
  startOperation(c, SWAP, tile[t].request, tile[t].current, early);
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
  startOperation(c, ZERO_WRITE, none, clearRequest, false);
  undefine clearRequest;
  clearRequest.valid := false;
end;

-- Whether the channel's last read is in this cycle, with a write-back to follow
function writeDue(c: ChannelId): boolean;
begin
  return channel[c].readOperation.valid
    & channel[c].readOperation.age = D - 1
    & channel[c].readOperation.oldFlow.valid;
end;

procedure cycle(cancels: Cancels);
var
  access: array[SramId] of 0..2*NUM_CHANNELS;
  wordWrites: array[WordId] of 0..NUM_CHANNELS;
  operation: Operation;
  word: WordId;
  readWord: 0..D+1;
  due: array[ChannelId] of boolean;
  zeroDue: boolean;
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
      if operation.early then
        readWord := operation.age + 1;
      else
        readWord := operation.age;
      end;
      if readWord < WORDS then
        access[bank(operation.newFlow.flow) + readWord] := access[bank(operation.newFlow.flow) + readWord] + 1;
      end;
    end;
    operation := channel[c].writeOperation;
    if operation.valid & operation.age >= D + writeDelay(operation) then
      word := operation.age - D - writeDelay(operation);
      access[bank(operation.oldFlow.flow) + word] := access[bank(operation.oldFlow.flow) + word] + 1;
      wordWrites[word] := wordWrites[word] + 1;
      channel[c].writeOperation.written := channel[c].writeOperation.written + 1;
    end;
  end;
  -- The two SRAMs of one word number share a write data path. Two writes to one SRAM
  -- are also two writes of one word number, so this check comes first.
  for w: WordId do
    assert wordWrites[w] <= 1 "two writes of one word number in one cycle";
  end;
  for s: SramId do
    assert access[s] <= 1 "two accesses to one SRAM in one cycle";
  end;

  -- DEADLINE
  -- A late last byte cancels the swap before any word reaches the tile or the store;
  -- the tile keeps its flow and the request waits for a later start.
  for c: ChannelId do
    if cancelled(cancels, c) then
      operation := channel[c].readOperation;
      assert operation.age + 2 < D "cancel after a word has moved";
      tile[operation.tile].current := operation.oldFlow;
      tile[operation.tile].request := operation.newFlow;
      writeBusy[operation.oldFlow.flow] := false;
      clearOperation(channel[c].readOperation);
    end;
  end;

  -- ADVANCE
  -- When both channels started in one cycle, both would write word j in one cycle on the
  -- write data path of word number j, so channel 1's write waits a cycle. This holds for
  -- two swaps and for a zero write beside a swap.
  zeroDue := false;
  for c: ChannelId do
    due[c] := writeDue(c);
    if due[c] & channel[c].readOperation.kind = ZERO_WRITE then
      zeroDue := true;
    end;
  end;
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
      if channel[c].readOperation.age >= D - 1 then
        if channel[c].readOperation.oldFlow.valid & channel[c].writeOperation.valid then
          -- The channel's deferred write still runs, so this write-back waits a cycle
          -- behind it and is written from age D+1.
          assert channel[c].readOperation.age = D - 1 "write bus busy";
          channel[c].readOperation.age := D;
          undefine channel[c].readOperation.newFlow;
          channel[c].readOperation.newFlow.valid := false;
        else
          -- A swap into an empty tile has nothing to write
          if channel[c].readOperation.oldFlow.valid then
            channel[c].writeOperation := channel[c].readOperation;
            -- From its last read on, a zero write is handled like a swap-out, so its kind is dropped.
            undefine channel[c].writeOperation.kind;
            undefine channel[c].writeOperation.tile;
            undefine channel[c].writeOperation.newFlow;
            undefine channel[c].writeOperation.second;
            undefine channel[c].writeOperation.early;
            channel[c].writeOperation.age := channel[c].readOperation.age + 1;
            channel[c].writeOperation.late := channel[c].readOperation.age = D
              | ((zeroDue ? FAULT != 9 : FAULT != 7)
                 & channel[c].readOperation.second
                 & exists d: ChannelId do d != c & due[d] endexists);
            channel[c].writeOperation.deferred := false;
          end;
          clearOperation(channel[c].readOperation);
        end;
      else
        channel[c].readOperation.age := channel[c].readOperation.age + 1;
        -- Past the deadline the tile no longer matters
        if channel[c].readOperation.age > 1 then
          undefine channel[c].readOperation.tile;
        end;
      end;
    end;
    if channel[c].sinceStart < RESTART then
      channel[c].sinceStart := channel[c].sinceStart + 1;
    end;
  end;
end;

-- START

startstate
var
  count: 0..NUM_FLOWS;
begin
  count := 0;
  for f: FlowId do
    flowBank[f] := (count < NUM_FLOWS - BANK_ONE_FLOWS ? 0 : 1);
    count := count + 1;
  end;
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

-- Starts happen in any order: a zero write takes any channel that may start, whether or
-- not a tile waits for it, and a start that may be made can also wait. Both channels
-- start swaps in one cycle when their reads lie in two banks. When both read one bank,
-- channel 1 reads early and channel 0's start in the next cycle is then committed. A
-- zero write reads nothing, so it starts beside a swap on the other channel. The rules
-- for two swaps start tile t on channel c, which stands for channel 0, and the other
-- tile on the other channel.
ruleset cancels: Cancels do
  rule "cycle without start"
    !startCommitted() & cancelAllowed(cancels)
  ==>
  begin
    cycle(cancels);
  end;

  ruleset t: TileId; c: ChannelId do
    rule "cycle with swap start"
      swapCanStart(t, c) & !startCommitted() & cancelAllowed(cancels)
    ==>
    begin
      startSwap(t, c, false);
      cycle(cancels);
    end;

    rule "cycle with swap starts on both channels"
      swapCanStart(t, c) & swapCanStart(otherTile(t), otherChannel(c)) & !readsClash(t, otherTile(t))
      & !startCommitted() & cancelAllowed(cancels)
    ==>
    var
      d: ChannelId;
    begin
      d := otherChannel(c);
      startSwap(t, c, false);
      startSwap(otherTile(t), d, false);
      channel[d].readOperation.second := true;
      cycle(cancels);
    end;

    -- A write-back that the write delay moved into the early read's first cycle can only be
    -- channel 1's, moved beside channel 0's write eight cycles earlier, so channel c has
    -- none. When it lies in the bank of the early read it is deferred two more cycles:
    -- word j is written at t0+1+j, where neither channel reads or writes word j.
    rule "cycle with channel 1's early read"
      earlyPairCanStart(t, otherTile(t), c, otherChannel(c)) & !movedWriteBegins(c)
      & !startCommitted() & cancelAllowed(cancels)
    ==>
    var
      d: ChannelId;
    begin
      d := otherChannel(c);
      if FAULT != 8 & earlyClash(otherTile(t), d) then
        channel[d].writeOperation.deferred := true;
      end;
      startSwap(otherTile(t), d, true);
      channel[d].readOperation.partner := t;
      cycle(cancels);
    end;
  end;

  ruleset c: ChannelId do
    rule "cycle with zero write start"
      zeroWriteCanStart(c) & !startCommitted() & cancelAllowed(cancels)
    ==>
    begin
      startZeroWrite(c);
      cycle(cancels);
    end;
  end;

  -- With zeroSecond the zero write is channel 1's start, else the swap
  ruleset t: TileId; c: ChannelId; zeroSecond: boolean do
    rule "cycle with zero write and swap start"
      zeroWriteCanStart(c) & swapCanStart(t, otherChannel(c))
      & !startCommitted() & cancelAllowed(cancels)
    ==>
    var
      d: ChannelId;
    begin
      d := otherChannel(c);
      startZeroWrite(c);
      startSwap(t, d, false);
      if zeroSecond then
        channel[c].readOperation.second := true;
      else
        channel[d].readOperation.second := true;
      end;
      cycle(cancels);
    end;
  end;
end;

-- No deadline falls in this cycle, since the only start of the last cycle is the early read.
ruleset d: ChannelId do
  rule "cycle with channel 0's start beside an early read"
    channel[d].readOperation.valid & channel[d].readOperation.early & channel[d].readOperation.age = 0
  ==>
  var
    c: ChannelId;
    t: TileId;
  begin
    c := otherChannel(d);
    t := channel[d].readOperation.partner;
    assert readCanStart(t) & channelCanStart(c) "committed start no longer allowed";
    assert forall e: ChannelId do !deadlineChannel(e) endforall "deadline beside a committed start";
    startSwap(t, c, false);
    undefine channel[d].readOperation.partner;
    channel[d].sinceStart := 0;
    cycle(0);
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

cover "a zero write starts while the other channel writes back"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].readOperation.valid & channel[c].readOperation.kind = ZERO_WRITE
      & channel[d].writeOperation.valid
    endexists
  endexists;

cover "a write waits a cycle for the other channel's read"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].writeOperation.valid & channel[c].writeOperation.late
      & channel[d].readOperation.valid & channel[d].readOperation.newFlow.valid
      & channel[d].readOperation.age + D = channel[c].writeOperation.age
      & bank(channel[d].readOperation.newFlow.flow) = bank(channel[c].writeOperation.oldFlow.flow)
    endexists
  endexists;

cover "a channel reads the bank of its own delayed write"
  exists c: ChannelId do
    channel[c].writeOperation.valid & channel[c].writeOperation.late
    & channel[c].readOperation.valid & channel[c].readOperation.newFlow.valid
    & bank(channel[c].readOperation.newFlow.flow) = bank(channel[c].writeOperation.oldFlow.flow)
  endexists;

cover "swaps on both channels read both banks in one cycle"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].readOperation.valid & channel[c].readOperation.newFlow.valid
      & channel[d].readOperation.valid & channel[d].readOperation.newFlow.valid
      & channel[c].readOperation.age = channel[d].readOperation.age
      & bank(channel[c].readOperation.newFlow.flow) != bank(channel[d].readOperation.newFlow.flow)
    endexists
  endexists;

cover "a swap-out and a swap start in one cycle"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].readOperation.valid & channel[c].readOperation.kind = SWAP
      & !channel[c].readOperation.newFlow.valid
      & channel[d].readOperation.valid & channel[d].readOperation.newFlow.valid
      & channel[c].readOperation.age = channel[d].readOperation.age
    endexists
  endexists;

cover "both channels write back after one start cycle, channel 1 a cycle later"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].writeOperation.valid & channel[d].writeOperation.valid
      & channel[d].writeOperation.late
      & channel[c].writeOperation.age = channel[d].writeOperation.age
    endexists
  endexists;

cover "both write-backs of one start cycle lie in two banks"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].writeOperation.valid & channel[d].writeOperation.valid
      & channel[d].writeOperation.late
      & channel[c].writeOperation.age = channel[d].writeOperation.age
      & bank(channel[c].writeOperation.oldFlow.flow) != bank(channel[d].writeOperation.oldFlow.flow)
    endexists
  endexists;

cover "channel 1 reads early beside write-backs in both banks"
  exists d: ChannelId do
    channel[d].readOperation.valid & channel[d].readOperation.early
    & exists c: ChannelId do
        exists e: ChannelId do
          c != e
          & channel[c].writeOperation.valid & channel[e].writeOperation.valid
          & bank(channel[c].writeOperation.oldFlow.flow) != bank(channel[e].writeOperation.oldFlow.flow)
        endexists
      endexists
  endexists;

cover "a deferred write writes its first word"
  exists c: ChannelId do
    channel[c].writeOperation.valid & channel[c].writeOperation.deferred
    & channel[c].writeOperation.age = D + 3
  endexists;

cover "a write-back waits for its channel's deferred write"
  exists c: ChannelId do
    channel[c].readOperation.valid & channel[c].readOperation.age = D
  endexists;

cover "a zero write and a swap with a write-back start in one cycle"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d
      & channel[c].readOperation.valid & channel[c].readOperation.kind = ZERO_WRITE
      & channel[d].readOperation.valid & channel[d].readOperation.kind = SWAP
      & channel[d].readOperation.oldFlow.valid
      & channel[c].readOperation.age = channel[d].readOperation.age
    endexists
  endexists;
