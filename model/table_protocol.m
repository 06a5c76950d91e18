-- Mannikin-SCP extent-table update protocol at message level

const
  TILES: 2;
  GROUPS: 2;
  BEATS: 4;
  COMMANDS: 2;
  UPDATES: 2;

  -- Protocol fixes, each set to 0 by one fault run
  HOLD_FETCHES: 1;
  WAIT_WINDOW_WRITE: 1;
  DROP_FETCHED_EXTENT: 1;
  DISCARD_OLD_BEATS: 1;
  ACK_WAITS_FOR_RUNS: 1;
  ACK_IGNORES_MISS: 1;

type
  Tile: scalarset(TILES);
  Group: 0..GROUPS-1;
  Version: 0..UPDATES;
  BeatCount: 0..BEATS;
  Command: 0..COMMANDS-1;

  HostState: enum { HostIdle, HostCollect, HostWrite, HostDone };
  MissState: enum { MissIdle, MissRequest, MissFetch, MissDiscard, MissInstall };
  CommandState: enum { CommandAbsent, CommandLookup, CommandMiss, CommandRun, CommandDone };

  MissUnit: record
    state: MissState;
    group: Group;
    version: Version;
  end;

  CommandSlot: record
    state: CommandState;
    version: Version;
    beforeInvalidate: boolean;
  end;

  Response: record
    beats: BeatCount;
    group: Group;
    version: Version;
  end;

  TileState: record
    command: array[Command] of CommandSlot;
    miss: MissUnit;
    response: Response;
    cacheValid: boolean;
    cacheVersion: Version;
    invalidate: boolean;
    acking: boolean;
    acknowledge: boolean;
    ackedUpdate: 0..UPDATES;
  end;

var
  tiles: array[Tile] of TileState;
  table: array[Group] of Version;
  updating: boolean;
  host: HostState;
  update: 0..UPDATES;
  acks: 0..TILES;
  written: array[Group] of boolean;
  writePending: boolean;
  writeGroup: Group;

-- Block b of the namespace lies in group 1 of table version 0, group 0 of
-- version 1, and so on, so a scan that mixes two versions finds no extent.
function Covers(group: Group; version: Version): boolean;
begin
  return group = (version + 1) % GROUPS;
end;

function RunsBeforeInvalidate(t: Tile): boolean;
begin
  return exists k: Command do
    tiles[t].command[k].state = CommandRun & tiles[t].command[k].beforeInvalidate
  endexists;
end;

procedure RestartMiss(t: Tile);
begin
  tiles[t].miss.state := MissRequest;
  tiles[t].miss.group := 0;
  undefine tiles[t].miss.version;
end;

procedure EndResponse(t: Tile);
begin
  undefine tiles[t].response.group;
  undefine tiles[t].response.version;
end;

startstate "reset"
begin
  for t: Tile do
    for k: Command do
      tiles[t].command[k].state := CommandAbsent;
      undefine tiles[t].command[k].version;
      undefine tiles[t].command[k].beforeInvalidate;
    endfor;
    tiles[t].miss.state := MissIdle;
    undefine tiles[t].miss.group;
    undefine tiles[t].miss.version;
    tiles[t].response.beats := 0;
    EndResponse(t);
    tiles[t].cacheValid := false;
    undefine tiles[t].cacheVersion;
    tiles[t].invalidate := false;
    tiles[t].acking := false;
    tiles[t].acknowledge := false;
    tiles[t].ackedUpdate := 0;
  endfor;

  for g: Group do
    table[g] := 0;
    written[g] := false;
  endfor;
  updating := false;
  host := HostIdle;
  update := 0;
  acks := 0;
  writePending := false;
  undefine writeGroup;
end;

-- Register block

rule "update-begin"
  host = HostIdle & update < UPDATES
==>
begin
  update := update + 1;
  updating := true;
  acks := 0;
  for t: Tile do
    if tiles[t].invalidate then
      error "invalidate sent while the previous one is in flight";
    endif;
    tiles[t].invalidate := true;
  endfor;
  host := HostCollect;
end;

ruleset t: Tile do
  rule "host takes acknowledge"
    tiles[t].acknowledge
  ==>
  begin
    if host != HostCollect then
      error "acknowledge not expected by the register block";
    endif;
    tiles[t].acknowledge := false;
    acks := acks + 1;
    if acks = TILES then
      acks := 0;
      for g: Group do
        written[g] := false;
      endfor;
      host := HostWrite;
    endif;
  end;
endruleset;

-- Window writes in any group order. One window register, so a write is taken
-- only when the previous one has reached the SRAM.
ruleset g: Group do
  rule "window write"
    host = HostWrite & !written[g] & !writePending
  ==>
  begin
    written[g] := true;
    writePending := true;
    writeGroup := g;
  end;
endruleset;

rule "update-end"
  host = HostWrite
  & (forall g: Group do written[g] endforall)
  & (WAIT_WINDOW_WRITE = 0 | !writePending)
==>
begin
  updating := false;
  if update = UPDATES then
    host := HostDone;
  else
    host := HostIdle;
  endif;
end;

-- Miss arbiter and extent table

rule "table write"
  writePending
==>
begin
  table[writeGroup] := update;
  writePending := false;
  undefine writeGroup;
end;

ruleset t: Tile do
  rule "arbiter accepts fetch"
    tiles[t].miss.state = MissRequest
    & (HOLD_FETCHES = 0 | !updating)
  ==>
  begin
    if tiles[t].response.beats != 0 then
      error "fetch requested before the previous response ended";
    endif;
    tiles[t].response.beats := BEATS;
    tiles[t].response.group := tiles[t].miss.group;
    tiles[t].response.version := table[tiles[t].miss.group];
    tiles[t].miss.state := MissFetch;
  end;
endruleset;

-- Tile control

ruleset t: Tile do
  rule "tile takes invalidate"
    tiles[t].invalidate
  ==>
  begin
    if tiles[t].acking then
      error "invalidate taken while an acknowledge is owed";
    endif;
    tiles[t].invalidate := false;

    tiles[t].cacheValid := false;
    undefine tiles[t].cacheVersion;

    switch tiles[t].miss.state
    case MissRequest:
      RestartMiss(t);
    case MissFetch:
      if DISCARD_OLD_BEATS = 1 then
        tiles[t].miss.state := MissDiscard;
        undefine tiles[t].miss.group;
      else
        RestartMiss(t);
      endif;
    case MissInstall:
      if DROP_FETCHED_EXTENT = 1 then
        RestartMiss(t);
      endif;
    else
    endswitch;

    for k: Command do
      if tiles[t].command[k].state = CommandRun then
        tiles[t].command[k].beforeInvalidate := true;
      endif;
    endfor;
    tiles[t].acking := true;
  end;

  rule "tile acknowledges"
    tiles[t].acking
    & (ACK_WAITS_FOR_RUNS = 0 | !RunsBeforeInvalidate(t))
    & (ACK_IGNORES_MISS = 1 | tiles[t].miss.state = MissIdle)
  ==>
  begin
    tiles[t].acking := false;
    tiles[t].acknowledge := true;
    tiles[t].ackedUpdate := update;
    for k: Command do
      if tiles[t].command[k].state = CommandRun then
        tiles[t].command[k].beforeInvalidate := false;
      endif;
    endfor;
  end;
endruleset;

-- Tile commands, looked up and issued in order

ruleset t: Tile; k: Command do
  rule "command arrives"
    tiles[t].command[k].state = CommandAbsent
    & (k = 0 | tiles[t].command[k - 1].state != CommandAbsent)
  ==>
  begin
    tiles[t].command[k].state := CommandLookup;
  end;

  rule "lookup"
    tiles[t].command[k].state = CommandLookup
    & (k = 0 | tiles[t].command[k - 1].state = CommandRun
             | tiles[t].command[k - 1].state = CommandDone)
    & tiles[t].miss.state = MissIdle
  ==>
  begin
    if tiles[t].cacheValid then
      tiles[t].command[k].state := CommandRun;
      tiles[t].command[k].version := tiles[t].cacheVersion;
      tiles[t].command[k].beforeInvalidate := false;
    else
      tiles[t].command[k].state := CommandMiss;
      RestartMiss(t);
    endif;
  end;

  rule "descriptor"
    tiles[t].command[k].state = CommandRun
    & (k = 0 | tiles[t].command[k - 1].state = CommandDone)
  ==>
  begin
    if tiles[t].command[k].version < tiles[t].ackedUpdate then
      error "descriptor from an old extent after the acknowledge";
    endif;
    tiles[t].command[k].state := CommandDone;
    undefine tiles[t].command[k].version;
    undefine tiles[t].command[k].beforeInvalidate;
  end;
endruleset;

-- Tile miss unit

ruleset t: Tile do
  rule "response beat"
    tiles[t].response.beats > 0
  ==>
  begin
    switch tiles[t].miss.state
    case MissFetch:
      if tiles[t].response.group != tiles[t].miss.group then
        error "response for a group the tile did not request";
      endif;
      tiles[t].response.beats := tiles[t].response.beats - 1;
      if tiles[t].response.beats = 0 then
        if Covers(tiles[t].response.group, tiles[t].response.version) then
          tiles[t].miss.state := MissInstall;
          tiles[t].miss.version := tiles[t].response.version;
          undefine tiles[t].miss.group;
        elsif tiles[t].response.group < GROUPS - 1 then
          tiles[t].miss.group := tiles[t].response.group + 1;
          tiles[t].miss.state := MissRequest;
        else
          error "LBA out of range for a mapped block";
        endif;
        EndResponse(t);
      endif;
    case MissDiscard:
      tiles[t].response.beats := tiles[t].response.beats - 1;
      if tiles[t].response.beats = 0 then
        RestartMiss(t);
        EndResponse(t);
      endif;
    else
      error "response beat not expected by the miss unit";
    endswitch;
  end;

  rule "install"
    tiles[t].miss.state = MissInstall
  ==>
  begin
    if tiles[t].miss.version < tiles[t].ackedUpdate then
      error "old extent installed after the acknowledge";
    endif;
    tiles[t].cacheValid := true;
    tiles[t].cacheVersion := tiles[t].miss.version;
    tiles[t].miss.state := MissIdle;
    undefine tiles[t].miss.version;
    for k: Command do
      if tiles[t].command[k].state = CommandMiss then
        tiles[t].command[k].state := CommandLookup;
      endif;
    endfor;
  end;
endruleset;

invariant "no old extent resident after the acknowledge"
  forall t: Tile do
    tiles[t].cacheValid -> tiles[t].cacheVersion >= tiles[t].ackedUpdate
  endforall;

liveness "every command, fetch and update completes"
  host = HostDone
  & !writePending
  & (forall t: Tile do
       tiles[t].miss.state = MissIdle
       & tiles[t].response.beats = 0
       & !tiles[t].invalidate & !tiles[t].acking & !tiles[t].acknowledge
       & (forall k: Command do tiles[t].command[k].state = CommandDone endforall)
     endforall);
