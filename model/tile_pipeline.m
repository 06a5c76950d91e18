-- Mannikin-SCP command tile lookup, install and completion pipeline, cycle by cycle

const
  ENTRIES: 2;
  EXTENTS: 3;
  BLOCKS: 4;
  SPAN: 3;
  COMMANDS: 3;
  QUEUES: 2;
  KINDS: 5;

  -- Extent e covers block e alone, and no extent covers block 3. An extent
  -- or run marked fresh comes from the table after the update.

  -- Commands in lookup, ordering stage and splitter together, a remainder
  -- waiting in the splitter included. At 3 the return to lookup deadlocks.
  LOOKUP_LIMIT: 2;

  -- Pipeline fixes, each set to 0 by one fault run
  HOLD_FROM_LOOKUP: 1;
  ACK_WAITS_FOR_ORDER: 1;
  FAILED_MISS_WAITS: 1;
  REJECTS_IN_ORDER: 1;
  RUN_LOOKUP: 1;
  CLEAR_WINS: 1;

type
  Entry: 0..ENTRIES-1;
  Block: 0..BLOCKS-1;
  Extent: 0..EXTENTS-1;
  Tag: 0..COMMANDS-1;
  TagOrNone: 0..COMMANDS;
  Queue: scalarset(QUEUES);
  Count: 0..SPAN;
  Position: 0..ENTRIES-1;
  Kind: 0..KINDS;

  CacheLine: record
    valid: boolean;
    extent: Extent;
    fresh: boolean;
  end;

  DecodeSlot: record
    full: boolean;
    tag: Tag;
    first: Block;
    last: Block;
  end;

  LookupStage: record
    full: boolean;
    tag: Tag;
    current: Block;
    last: Block;
  end;

  OrderStage: record
    full: boolean;
    tag: Tag;
    first: Block;
    runLast: Block;
    last: Block;
    hit: array[Entry] of boolean;
    run: array[Position] of Entry;
    fresh: boolean;
    beforeInvalidate: boolean;
  end;

  SplitStage: record
    full: boolean;
    returning: boolean;
    tag: Tag;
    first: Block;
    current: Block;
    runLast: Block;
    last: Block;
    run: array[Position] of Entry;
    fresh: boolean;
    beforeInvalidate: boolean;
  end;

  MissState: enum { MissIdle, MissFetch, MissReady };

  MissUnit: record
    state: MissState;
    block: Block;
    fresh: boolean;
  end;

  CommandState: enum { CommandAbsent, CommandActive, CommandCompleted };

  CommandRecord: record
    state: CommandState;
    queue: Queue;
    sequence: Tag;
    issued: Count;
    returned: Count;
    last: boolean;
    failed: boolean;
    rejected: boolean;
  end;

  TableState: enum { TableSteady, TableAcking, TableAcked, TableUpdated };
  TableEvent: enum { EventNone, EventInvalidate, EventFinish };

var
  cache: array[Entry] of CacheLine;
  pointer: Entry;
  decode: DecodeSlot;
  lookup: LookupStage;
  order: OrderStage;
  split: SplitStage;
  miss: MissUnit;
  commands: array[Tag] of CommandRecord;
  arrived: TagOrNone;
  submitted: array[Queue] of TagOrNone;
  released: array[Queue] of TagOrNone;
  table: TableState;

-- Command kinds: 1 is block 0, 2 is block 1, 3 is blocks 0 to 2 (more
-- extents than the cache holds), 4 is blocks 2 and 3 (runs past the last
-- extent), 5 fails decode

function KindFirst(kind: Kind): Block;
begin
  switch kind
  case 1, 3: return 0;
  case 2: return 1;
  case 4: return 2;
  else return 3;
  endswitch;
end;

function KindLast(kind: Kind): Block;
begin
  switch kind
  case 1: return 0;
  case 2: return 1;
  case 3: return 2;
  else return 3;
  endswitch;
end;

-- Scoreboard and completion order

function Outstanding(tag: Tag): Count;
begin
  return commands[tag].issued - commands[tag].returned;
end;

function Done(tag: Tag): boolean;
begin
  return commands[tag].state = CommandActive
    & commands[tag].last
    & (commands[tag].returned = commands[tag].issued
       | (FAILED_MISS_WAITS = 0 & commands[tag].failed));
end;

function QueueHead(tag: Tag): boolean;
begin
  return commands[tag].state = CommandActive
    & commands[tag].sequence = released[commands[tag].queue];
end;

function Releasable(tag: Tag): boolean;
begin
  return Done(tag)
    & (QueueHead(tag) | (REJECTS_IN_ORDER = 0 & commands[tag].rejected));
end;

function ReleaseChoice(): TagOrNone;
begin
  for tag: Tag do
    if Releasable(tag) then
      return tag;
    endif;
  endfor;
  return COMMANDS;
end;

-- Cache

function Held(x: Entry): boolean;
begin
  if HOLD_FROM_LOOKUP = 1 & order.full & order.hit[x] then
    return true;
  endif;
  if split.full & !split.returning then
    for p: Position do
      if p <= split.runLast - split.first & split.run[p] = x then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

function Referenced(x: Entry): boolean;
begin
  return (order.full & order.hit[x]) | Held(x);
end;

function Holding(b: Block): Entry;
begin
  for x: Entry do
    if cache[x].valid & cache[x].extent = b then
      return x;
    endif;
  endfor;
  error "no entry holds the block";
end;

function Covered(b: Block): boolean;
begin
  return exists x: Entry do cache[x].valid & cache[x].extent = b endexists;
end;

function RunsBeforeInvalidate(): boolean;
begin
  return (order.full & order.beforeInvalidate)
    | (split.full & !split.returning & split.beforeInvalidate);
end;

function SectionCount(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if lookup.full then count := count + 1; endif;
  if order.full then count := count + 1; endif;
  if split.full then count := count + 1; endif;
  return count;
end;

procedure EmptyDecode();
begin
  decode.full := false;
  undefine decode.tag;
  undefine decode.first;
  undefine decode.last;
end;

procedure EmptyLookup();
begin
  lookup.full := false;
  undefine lookup.tag;
  undefine lookup.current;
  undefine lookup.last;
end;

procedure EmptyOrder();
begin
  order.full := false;
  undefine order.tag;
  undefine order.first;
  undefine order.runLast;
  undefine order.last;
  undefine order.hit;
  undefine order.run;
  undefine order.fresh;
  undefine order.beforeInvalidate;
end;

procedure EmptySplit();
begin
  split.full := false;
  split.returning := false;
  undefine split.tag;
  undefine split.first;
  undefine split.current;
  undefine split.runLast;
  undefine split.last;
  undefine split.run;
  undefine split.fresh;
  undefine split.beforeInvalidate;
end;

procedure IdleMiss();
begin
  miss.state := MissIdle;
  undefine miss.block;
  undefine miss.fresh;
end;

-- One clock edge

procedure Clock(kind: Kind; queue: Queue; ready: boolean; fetch: boolean;
                event: TableEvent; storage: TagOrNone);
var
  invalidate: boolean;
  release: TagOrNone;
  hit: boolean;
  missBlock: Block;
  length: 0..ENTRIES;
  run: array[Position] of Entry;
  entry: Entry;
  victim: Entry;
  haveVictim: boolean;
  install: boolean;
  x: Entry;
  tag: Tag;
begin
  invalidate := event = EventInvalidate;

  -- completion entry
  release := ReleaseChoice();
  if release != COMMANDS then
    tag := release;
    if commands[tag].sequence != released[commands[tag].queue] then
      error "completion entry out of submission order in its queue";
    endif;
    if commands[tag].returned != commands[tag].issued then
      error "completion entry sent with transfers outstanding";
    endif;
    commands[tag].state := CommandCompleted;
    released[commands[tag].queue] := released[commands[tag].queue] + 1;
  endif;

  -- storage completion
  if storage != COMMANDS then
    commands[storage].returned := commands[storage].returned + 1;
  endif;

  -- victim, on the holds before this edge
  install := false;
  undefine victim;
  if miss.state = MissReady then
    haveVictim := false;
    for i: Entry do
      x := (pointer + i) % ENTRIES;
      if !haveVictim & !Held(x) then
        haveVictim := true;
        victim := x;
      endif;
    endfor;
    install := haveVictim;
  endif;

  -- compare, on the contents before this edge
  hit := false;
  undefine missBlock;
  length := 0;
  undefine run;
  if lookup.full then
    if RUN_LOOKUP = 1 then
      while length < ENTRIES & lookup.current + length <= lookup.last
            & Covered(lookup.current + length) do
        run[length] := Holding(lookup.current + length);
        length := length + 1;
      endwhile;
      hit := length > 0;
      if !hit then
        missBlock := lookup.current;
      endif;
    else
      hit := true;
      for b: Block do
        if hit & b >= lookup.current & b <= lookup.last & !Covered(b) then
          hit := false;
          missBlock := b;
        endif;
      endfor;
      if hit then
        for b: Block do
          if b >= lookup.current & b <= lookup.last then
            run[b - lookup.current] := Holding(b);
          endif;
        endfor;
        length := lookup.last - lookup.current + 1;
      endif;
    endif;
  endif;

  -- splitter
  if split.full & !split.returning & ready then
    entry := split.run[split.current - split.first];
    if isundefined(cache[entry].extent)
       | cache[entry].extent != split.current
       | cache[entry].fresh != split.fresh then
      error "descriptor from an entry overwritten after its lookup";
    endif;
    if (table = TableAcked | table = TableUpdated) & !split.fresh then
      error "descriptor from the old mapping after the acknowledge";
    endif;
    commands[split.tag].issued := commands[split.tag].issued + 1;

    if split.current = split.runLast then
      if split.runLast = split.last then
        commands[split.tag].last := true;
        EmptySplit();
      else
        split.returning := true;
        split.current := split.runLast + 1;
        undefine split.first;
        undefine split.runLast;
        undefine split.run;
        undefine split.fresh;
        undefine split.beforeInvalidate;
      endif;
    else
      split.current := split.current + 1;
    endif;
  endif;

  -- ordering stage to splitter
  if order.full & !split.full then
    split.full := true;
    split.returning := false;
    split.tag := order.tag;
    split.first := order.first;
    split.current := order.first;
    split.runLast := order.runLast;
    split.last := order.last;
    split.run := order.run;
    split.fresh := order.fresh;
    split.beforeInvalidate := order.beforeInvalidate;
    EmptyOrder();
  endif;

  -- lookup to ordering stage, or miss request
  if lookup.full then
    if hit then
      if !order.full then
        order.full := true;
        order.tag := lookup.tag;
        order.first := lookup.current;
        order.runLast := lookup.current + length - 1;
        order.last := lookup.last;
        for y: Entry do
          order.hit[y] := cache[y].valid
                          & cache[y].extent >= lookup.current
                          & cache[y].extent <= lookup.last;
        endfor;
        order.run := run;
        order.fresh := cache[run[0]].fresh;
        order.beforeInvalidate := false;
        EmptyLookup();
      endif;
    elsif miss.state = MissIdle then
      miss.state := MissFetch;
      miss.block := missBlock;
    endif;
  endif;

  -- returned remainder or new command into lookup
  if !lookup.full then
    if split.full & split.returning then
      lookup.full := true;
      lookup.tag := split.tag;
      lookup.current := split.current;
      lookup.last := split.last;
      EmptySplit();
    elsif decode.full & SectionCount() < LOOKUP_LIMIT then
      lookup.full := true;
      lookup.tag := decode.tag;
      lookup.current := decode.first;
      lookup.last := decode.last;
      EmptyDecode();
    endif;
  endif;

  -- capsule decoded
  if kind != 0 then
    tag := arrived;
    arrived := arrived + 1;
    commands[tag].state := CommandActive;
    commands[tag].queue := queue;
    commands[tag].sequence := submitted[queue];
    submitted[queue] := submitted[queue] + 1;
    commands[tag].issued := 0;
    commands[tag].returned := 0;
    commands[tag].failed := false;
    if kind = KINDS then
      commands[tag].rejected := true;
      commands[tag].last := true;
    else
      commands[tag].rejected := false;
      commands[tag].last := false;
      decode.full := true;
      decode.tag := tag;
      decode.first := KindFirst(kind);
      decode.last := KindLast(kind);
    endif;
  endif;

  -- miss unit
  if miss.state = MissFetch & fetch then
    if miss.block < EXTENTS then
      miss.state := MissReady;
      miss.fresh := table = TableUpdated;
    else
      commands[lookup.tag].failed := true;
      commands[lookup.tag].last := true;
      EmptyLookup();
      IdleMiss();
    endif;
  elsif install then
    if !(invalidate & CLEAR_WINS = 1) then
      cache[victim].valid := true;
      cache[victim].extent := miss.block;
      cache[victim].fresh := miss.fresh;
      pointer := (victim + 1) % ENTRIES;
      IdleMiss();
    endif;
  endif;

  -- invalidate: clear, restart the miss, mark runs already looked up
  if invalidate then
    for y: Entry do
      if !(install & CLEAR_WINS = 0 & y = victim) then
        cache[y].valid := false;
      endif;
    endfor;
    if miss.state = MissReady then
      miss.state := MissFetch;
      undefine miss.fresh;
    endif;
    if order.full & ACK_WAITS_FOR_ORDER = 1 then
      order.beforeInvalidate := true;
    endif;
    if split.full & !split.returning then
      split.beforeInvalidate := true;
    endif;
    table := TableAcking;
  endif;

  -- table update
  if event = EventFinish then
    table := TableUpdated;
  endif;

  if table = TableAcking & !RunsBeforeInvalidate() then
    table := TableAcked;
  endif;

  -- idle cache contents
  for y: Entry do
    if !cache[y].valid & !Referenced(y) then
      undefine cache[y].extent;
      undefine cache[y].fresh;
    endif;
  endfor;
end;

startstate "reset"
begin
  for x: Entry do
    cache[x].valid := false;
    undefine cache[x].extent;
    undefine cache[x].fresh;
  endfor;
  pointer := 0;
  EmptyDecode();
  EmptyLookup();
  EmptyOrder();
  EmptySplit();
  IdleMiss();
  for tag: Tag do
    commands[tag].state := CommandAbsent;
    undefine commands[tag].queue;
    undefine commands[tag].sequence;
    undefine commands[tag].issued;
    undefine commands[tag].returned;
    undefine commands[tag].last;
    undefine commands[tag].failed;
    undefine commands[tag].rejected;
  endfor;
  arrived := 0;
  for q: Queue do
    submitted[q] := 0;
    released[q] := 0;
  endfor;
  table := TableSteady;
end;

-- Inputs that cannot change the next state are fixed, so that few edges are
-- fired twice. Without an arrival the queue input is ignored.
ruleset kind: Kind; queue: Queue; ready: boolean; fetch: boolean;
        event: TableEvent; storage: TagOrNone do
  rule "clock"
    (kind != 0 -> (arrived < COMMANDS & !decode.full))
    & (!ready -> (split.full & !split.returning))
    & (fetch -> (miss.state = MissFetch & table != TableAcking & table != TableAcked))
    & (event = EventInvalidate -> table = TableSteady)
    & (event = EventFinish -> table = TableAcked)
    & (storage != COMMANDS -> (commands[storage].state != CommandAbsent
                               & Outstanding(storage) > 0))
  ==>
  begin
    Clock(kind, queue, ready, fetch, event, storage);
  end;
endruleset;

invariant "no old-mapping entry valid after the acknowledge"
  (table = TableAcked | table = TableUpdated)
  -> forall x: Entry do cache[x].valid -> cache[x].fresh endforall;

invariant "one fetch, for the command in lookup"
  miss.state != MissIdle -> lookup.full;

liveness "every command completes and the update ends"
  arrived = COMMANDS
  & (forall tag: Tag do commands[tag].state = CommandCompleted endforall)
  & (table = TableSteady | table = TableUpdated);
