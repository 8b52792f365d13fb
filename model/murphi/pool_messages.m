-- Pool protocol of Perentie-TBR as messages between back-end, top, slice and walker

const
  DISPLAY_COLUMNS : 2;
  DISPLAY_ROWS : 2;
  DISPLAY_TILES : 4;
  VERTEX_COLUMNS : 3;
  VERTEX_ROWS : 3;
  MESH_BEATS : 9;
  TILE_IDS : 3;
  ENTRIES : 2;
  SLOTS : 2;
  TILE_BEATS : 2;
  RETIRE_DEPTH : 2;
  LOAD_DEPTH : 3;
  WRITE_DEPTH : 2;
  STATUS_DEPTH : 2;
  RESETS : 1;

  -- protocol choices, 1 is the chosen behaviour
  PUBLISH_AFTER_WRITE : 1;
  RETIRE_FRAME_TAG : 1;
  FREE_AFTER_CLEAR : 1;
  DESCRIPTOR_FRAME_TAG : 1;
  RETIRE_AFTER_PUBLISH : 1;
  SEQUENCE_MODULUS : 4;

  -- stream orders outside the well-formed rules, 0 keeps to them
  RETIRES_FIRST : 0;
  MESH_EARLY : 0;
  MESH_LATE : 0;

type
  TileId : 0..TILE_IDS - 1;
  TileMask : 0..(1 << TILE_IDS) - 1;
  Entry : 0..ENTRIES - 1;
  Slot : 0..SLOTS - 1;
  DisplayTile : 0..DISPLAY_TILES - 1;
  DisplayCount : 0..DISPLAY_TILES;
  VertexColumn : 0..VERTEX_COLUMNS - 1;
  VertexRow : 0..VERTEX_ROWS - 1;
  MeshIndex : 0..MESH_BEATS;
  Buffer : 0..1;
  Sequence : 0..3;
  FrameId : 0..3;
  BeatIndex : 0..TILE_BEATS - 1;
  BeatCount : 0..TILE_BEATS;
  TileSet : array [TileId] of boolean;

  Command : enum { TILE, MESH, RETIRE, FRAME };

  StreamBeat : record
    kind : Command;
    first : boolean;
    last : boolean;
    tile : TileId;
    beat_index : BeatIndex;
    vertex_row : VertexRow;
    vertex_column : VertexColumn;
    display : DisplayTile;
    named : TileSet;
    frame : FrameId;
  end;

  SenderStep : enum { SEND_FRAME, CHOOSE_TILES, SEND_TILES, SEND_MESH,
                      CHOOSE_RETIRES, SEND_RETIRES };

  Sender : record
    step : SenderStep;
    frame : FrameId;
    display : DisplayTile;
    live : TileSet;
    sent : TileSet;
    to_send : TileSet;
    tile_beat : BeatIndex;
    mesh_next : MeshIndex;
    to_retire : TileSet;
    holding : boolean;
    beat : StreamBeat;
  end;

  Ingress : record
    discarding : boolean;
    frame : Sequence;
    frame_id : FrameId;
  end;

  Allocator : record
    occupied : array [Entry] of boolean;
    clearing : array [Entry] of boolean;
    published : array [Entry] of boolean;
    tag : array [Entry] of TileId;
    slot : array [Entry] of Slot;
    slot_busy : array [Slot] of boolean;
  end;

  -- offset is the walker's frame minus the RETIRE's frame, kept only to check
  -- the hardware's comparison
  RetireRecord : record
    frame : Sequence;
    display : DisplayTile;
    named : TileSet;
    offset : -1..3;
  end;

  RetireQueue : record
    entry : array [0..RETIRE_DEPTH - 1] of RetireRecord;
    count : 0..RETIRE_DEPTH;
  end;

  WalkerView : record
    frame : Sequence;
    done : DisplayCount;
  end;

  LoadKind : enum { LOAD_PUBLISH, LOAD_MESH, LOAD_CLEAR, LOAD_FRAME };

  Load : record
    kind : LoadKind;
    entry : Entry;
    tile : TileId;
    slot : Slot;
    vertex_row : VertexRow;
    vertex_column : VertexColumn;
    frame : FrameId;
  end;

  LoadQueue : record
    entry : array [0..LOAD_DEPTH - 1] of Load;
    count : 0..LOAD_DEPTH;
  end;

  Write : record
    slot : Slot;
    entry : Entry;
    tile : TileId;
    beat_index : BeatIndex;
    frame : FrameId;
  end;

  WriteQueue : record
    entry : array [0..WRITE_DEPTH - 1] of Write;
    count : 0..WRITE_DEPTH;
  end;

  StatusKind : enum { STATUS_DONE, STATUS_FRAME_START };

  StatusQueue : record
    entry : array [0..STATUS_DEPTH - 1] of StatusKind;
    count : 0..STATUS_DEPTH;
  end;

  SlotData : record
    tile : TileId;
    frame : FrameId;
    beats : BeatCount;
  end;

  Vertex : record
    row : VertexRow;
    frame : FrameId;
  end;

  WalkerState : enum { WALKER_IDLE, WALKER_SAMPLING };

  Descriptor : record
    valid : boolean;
    tile : TileId;
    slot : Slot;
    frame : FrameId;
  end;

  Walker : record
    state : WalkerState;
    started : boolean;
    frame : FrameId;
    display : DisplayTile;
    finished : DisplayCount;
    pending : 0..2;
    pending_frame : array [0..1] of FrameId;
    descriptor : array [Entry] of Descriptor;
    vertex : array [Buffer] of array [VertexColumn] of Vertex;
    sampled : TileSet;
  end;

var
  sender : Sender;
  plan : array [Buffer] of array [DisplayTile] of TileSet;
  plan_frame : array [Buffer] of array [DisplayTile] of FrameId;
  ingress : Ingress;
  allocator : Allocator;
  retires : RetireQueue;
  view : WalkerView;
  loads : LoadQueue;
  writes : WriteQueue;
  status : StatusQueue;
  pool : array [Slot] of SlotData;
  walker : Walker;
  resets_left : 0..RESETS;
  frame_finished : boolean;

-- helpers

function Member(mask : TileMask; tile : TileId) : boolean;
begin
  return (mask >> tile) % 2 = 1;
end;

function EntryOf(tile : TileId) : Entry;
begin
  return tile % ENTRIES;
end;

function Count(tiles : TileSet) : 0..TILE_IDS;
var total : 0..TILE_IDS;
begin
  total := 0;
  for t : TileId do
    if tiles[t] then total := total + 1; end;
  end;
  return total;
end;

function Empty(tiles : TileSet) : boolean;
begin
  return forall t : TileId do !tiles[t] end;
end;

function Min(a : 0..15; b : 0..15) : 0..15;
begin
  if a < b then return a; else return b; end;
end;

function LastUser(row : VertexRow; column : VertexColumn) : DisplayTile;
begin
  return Min(row, DISPLAY_ROWS - 1) * DISPLAY_COLUMNS + Min(column, DISPLAY_COLUMNS - 1);
end;

function MeshGroup(index : 0..MESH_BEATS - 1) : DisplayCount;
var row : VertexRow;
begin
  row := index / VERTEX_COLUMNS;
  if row < 2 | MESH_EARLY = 1 then
    return 0;
  elsif MESH_LATE = 1 then
    return Min(LastUser(row - 2, index % VERTEX_COLUMNS) + 2, DISPLAY_TILES - 1);
  else
    return LastUser(row - 2, index % VERTEX_COLUMNS) + 1;
  end;
end;

function HasMesh(index : MeshIndex; display : DisplayTile) : boolean;
begin
  return index < MESH_BEATS & MeshGroup(index) = display;
end;

function LastInRow(display : DisplayTile) : boolean;
begin
  return display % DISPLAY_COLUMNS = DISPLAY_COLUMNS - 1;
end;

function LoadSpace() : 0..LOAD_DEPTH;
begin
  return LOAD_DEPTH - loads.count;
end;

procedure PushLoad(load : Load);
begin
  assert loads.count < LOAD_DEPTH "load queue overflow";
  loads.entry[loads.count] := load;
  loads.count := loads.count + 1;
end;

procedure PushStatus(kind : StatusKind);
begin
  assert status.count < STATUS_DEPTH "status queue overflow";
  status.entry[status.count] := kind;
  status.count := status.count + 1;
end;

procedure PushWrite(write : Write);
begin
  assert writes.count < WRITE_DEPTH "write queue overflow";
  writes.entry[writes.count] := write;
  writes.count := writes.count + 1;
end;

procedure ResetBlock();
begin
  ingress.discarding := true;
  ingress.frame := 0;
  undefine ingress.frame_id;
  for e : Entry do
    allocator.occupied[e] := false;
    allocator.clearing[e] := false;
    allocator.published[e] := false;
    undefine allocator.tag[e];
    undefine allocator.slot[e];
    walker.descriptor[e].valid := false;
    undefine walker.descriptor[e].tile;
    undefine walker.descriptor[e].slot;
    undefine walker.descriptor[e].frame;
  end;
  for s : Slot do
    allocator.slot_busy[s] := false;
  end;
  undefine retires.entry;
  retires.count := 0;
  view.frame := 0;
  view.done := DISPLAY_TILES;
  undefine loads.entry;
  loads.count := 0;
  undefine writes.entry;
  writes.count := 0;
  undefine status.entry;
  status.count := 0;
  walker.state := WALKER_IDLE;
  walker.started := false;
  undefine walker.frame;
  undefine walker.display;
  undefine walker.finished;
  walker.pending := 0;
  undefine walker.pending_frame;
  undefine walker.vertex;
  for t : TileId do
    walker.sampled[t] := false;
  end;
end;

-- sender bookkeeping

procedure AfterGroup();
begin
  for t : TileId do
    sender.to_retire[t] := false;
  end;
  if LastInRow(sender.display) then
    assert Empty(sender.live) "tile live past its display row";
    for t : TileId do
      sender.sent[t] := false;
    end;
  end;
  if sender.display = DISPLAY_TILES - 1 then
    sender.step := SEND_FRAME;
    undefine sender.display;
    sender.mesh_next := 0;
  else
    sender.display := sender.display + 1;
    sender.step := CHOOSE_TILES;
  end;
end;

procedure AfterGroupTiles();
begin
  undefine sender.tile_beat;
  if HasMesh(sender.mesh_next, sender.display) then
    sender.step := SEND_MESH;
  elsif RETIRES_FIRST = 1 then
    AfterGroup();
  else
    sender.step := CHOOSE_RETIRES;
  end;
end;

procedure StartTiles();
begin
  if Empty(sender.to_send) then
    AfterGroupTiles();
  else
    sender.step := SEND_TILES;
    sender.tile_beat := 0;
  end;
end;

procedure AfterRetires();
begin
  if RETIRES_FIRST = 1 then
    StartTiles();
  else
    AfterGroup();
  end;
end;

-- the retire queue compares its head with the walker's position as the
-- top sees it

function HeadFinished() : boolean;
var difference : Sequence;
begin
  if retires.count = 0 then
    return false;
  end;
  if RETIRE_FRAME_TAG = 0 then
    return view.done > retires.entry[0].display;
  end;
  difference := (view.frame + SEQUENCE_MODULUS - retires.entry[0].frame) % SEQUENCE_MODULUS;
  if difference = 0 then
    return view.done > retires.entry[0].display;
  elsif SEQUENCE_MODULUS = 2 then
    return false;
  else
    return difference != 3;
  end;
end;

function TrulyFinished(queued : RetireRecord) : boolean;
begin
  if queued.offset > 0 then
    return true;
  elsif queued.offset < 0 then
    return false;
  else
    return walker.finished > queued.display;
  end;
end;

function NamedPublished(named : TileSet) : boolean;
begin
  return forall t : TileId do
    (named[t] & allocator.occupied[EntryOf(t)] & allocator.tag[EntryOf(t)] = t)
      -> allocator.published[EntryOf(t)]
  end;
end;

function ClearsNeeded(named : TileSet) : 0..TILE_IDS;
var total : 0..TILE_IDS;
begin
  total := 0;
  for t : TileId do
    if named[t] & allocator.occupied[EntryOf(t)] & !allocator.clearing[EntryOf(t)]
       & allocator.tag[EntryOf(t)] = t then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure FreeEntry(e : Entry);
begin
  allocator.slot_busy[allocator.slot[e]] := false;
  allocator.occupied[e] := false;
  allocator.clearing[e] := false;
  allocator.published[e] := false;
  undefine allocator.tag[e];
  undefine allocator.slot[e];
end;

function CornersPresent() : boolean;
var column : 0..DISPLAY_COLUMNS - 1;
var row : 0..DISPLAY_ROWS - 1;
begin
  column := walker.display % DISPLAY_COLUMNS;
  row := walker.display / DISPLAY_COLUMNS;
  for r := row to row + 1 do
    for c := column to column + 1 do
      if isundefined(walker.vertex[r % 2][c].row) then
        return false;
      end;
      if walker.vertex[r % 2][c].row != r | walker.vertex[r % 2][c].frame != walker.frame then
        return false;
      end;
    end;
  end;
  return true;
end;

function Planned() : boolean;
begin
  return !isundefined(plan_frame[walker.frame % 2][walker.display])
         & plan_frame[walker.frame % 2][walker.display] = walker.frame;
end;

function DescriptorMatches(tile : TileId) : boolean;
begin
  alias descriptor : walker.descriptor[EntryOf(tile)] do
    if !descriptor.valid | descriptor.tile != tile then
      return false;
    end;
    if DESCRIPTOR_FRAME_TAG = 1 & descriptor.frame != walker.frame then
      return false;
    end;
    return true;
  end;
end;

startstate "reset"
begin
  undefine sender;
  sender.step := SEND_FRAME;
  sender.frame := 0;
  sender.mesh_next := 0;
  sender.holding := false;
  for t : TileId do
    sender.live[t] := false;
    sender.sent[t] := false;
    sender.to_send[t] := false;
    sender.to_retire[t] := false;
  end;
  undefine plan;
  undefine plan_frame;
  for s : Slot do
    undefine pool[s].tile;
    undefine pool[s].frame;
    pool[s].beats := 0;
  end;
  ResetBlock();
  resets_left := RESETS;
  frame_finished := false;
end;

-- back-end: a well-formed stream

rule "send FRAME"
  sender.step = SEND_FRAME & !sender.holding
==>
begin
  sender.frame := (sender.frame + 1) % 4;
  undefine sender.beat;
  sender.beat.kind := FRAME;
  sender.beat.first := true;
  sender.beat.last := true;
  sender.beat.frame := sender.frame;
  sender.holding := true;
  sender.display := 0;
  sender.step := CHOOSE_TILES;
end;

function NewTilesFit(mask : TileMask) : boolean;
var sampled : TileSet;
begin
  for t : TileId do
    sampled[t] := sender.live[t] | Member(mask, t);
    if Member(mask, t) & sender.sent[t] then
      return false;
    end;
  end;
  if Empty(sampled) | Count(sampled) > SLOTS then
    return false;
  end;
  return forall a : TileId do forall b : TileId do
    (a < b & sampled[a] & sampled[b]) -> EntryOf(a) != EntryOf(b)
  end end;
end;

ruleset mask : TileMask do
  rule "choose new tiles"
    sender.step = CHOOSE_TILES & !sender.holding & NewTilesFit(mask)
  ==>
  begin
    for t : TileId do
      sender.to_send[t] := Member(mask, t);
      sender.sent[t] := sender.sent[t] | Member(mask, t);
      sender.live[t] := sender.live[t] | Member(mask, t);
    end;
    plan[sender.frame % 2][sender.display] := sender.live;
    plan_frame[sender.frame % 2][sender.display] := sender.frame;
    if RETIRES_FIRST = 1 then
      sender.step := CHOOSE_RETIRES;
    else
      StartTiles();
    end;
  end;
end;

rule "send TILE beat"
  sender.step = SEND_TILES & !sender.holding
==>
var tile : TileId;
begin
  for t : TileId do
    if sender.to_send[t] then
      tile := t;
    end;
  end;
  undefine sender.beat;
  sender.beat.kind := TILE;
  sender.beat.tile := tile;
  sender.beat.beat_index := sender.tile_beat;
  sender.beat.first := sender.tile_beat = 0;
  sender.beat.last := sender.tile_beat = TILE_BEATS - 1;
  sender.beat.frame := sender.frame;
  sender.holding := true;
  if sender.tile_beat = TILE_BEATS - 1 then
    sender.to_send[tile] := false;
    if Empty(sender.to_send) then
      AfterGroupTiles();
    else
      sender.tile_beat := 0;
    end;
  else
    sender.tile_beat := sender.tile_beat + 1;
  end;
end;

rule "send MESH beat"
  sender.step = SEND_MESH & !sender.holding
==>
begin
  undefine sender.beat;
  sender.beat.kind := MESH;
  sender.beat.first := true;
  sender.beat.last := true;
  sender.beat.vertex_row := sender.mesh_next / VERTEX_COLUMNS;
  sender.beat.vertex_column := sender.mesh_next % VERTEX_COLUMNS;
  sender.beat.frame := sender.frame;
  sender.holding := true;
  sender.mesh_next := sender.mesh_next + 1;
  if !HasMesh(sender.mesh_next, sender.display) then
    if RETIRES_FIRST = 1 then
      AfterGroup();
    else
      sender.step := CHOOSE_RETIRES;
    end;
  end;
end;

function RetireChoice(mask : TileMask) : boolean;
begin
  return forall t : TileId do
    (Member(mask, t) -> sender.live[t])
    & ((LastInRow(sender.display) & sender.live[t]) -> Member(mask, t))
  end;
end;

function RetireSplit(mask : TileMask) : boolean;
begin
  return mask != 0 & forall t : TileId do Member(mask, t) -> sender.to_retire[t] end;
end;

ruleset mask : TileMask do
  rule "choose retired tiles"
    sender.step = CHOOSE_RETIRES & RetireChoice(mask)
  ==>
  begin
    for t : TileId do
      sender.to_retire[t] := Member(mask, t);
    end;
    if mask = 0 then
      AfterRetires();
    else
      sender.step := SEND_RETIRES;
    end;
  end;
end;

ruleset mask : TileMask do
  rule "send RETIRE"
    sender.step = SEND_RETIRES & !sender.holding & RetireSplit(mask)
  ==>
  begin
    undefine sender.beat;
    sender.beat.kind := RETIRE;
    sender.beat.first := true;
    sender.beat.last := true;
    sender.beat.display := sender.display;
    sender.beat.frame := sender.frame;
    for t : TileId do
      sender.beat.named[t] := Member(mask, t);
      if Member(mask, t) then
        sender.to_retire[t] := false;
        sender.live[t] := false;
      end;
    end;
    sender.holding := true;
    if Empty(sender.to_retire) then
      AfterRetires();
    end;
  end;
end;

-- ingress and allocator

rule "discard beat after reset"
  sender.holding & ingress.discarding & sender.beat.kind != FRAME
==>
begin
  sender.holding := false;
end;

rule "accept FRAME"
  sender.holding & sender.beat.kind = FRAME & ingress.frame = view.frame & LoadSpace() >= 1
==>
var load : Load;
begin
  ingress.discarding := false;
  ingress.frame := (ingress.frame + 1) % SEQUENCE_MODULUS;
  ingress.frame_id := sender.beat.frame;
  undefine load;
  load.kind := LOAD_FRAME;
  load.frame := sender.beat.frame;
  PushLoad(load);
  sender.holding := false;
end;

rule "accept TILE first beat"
  sender.holding & !ingress.discarding & sender.beat.kind = TILE & sender.beat.first
  & !allocator.occupied[EntryOf(sender.beat.tile)]
  & (exists s : Slot do !allocator.slot_busy[s] end)
  & writes.count < WRITE_DEPTH
==>
var slot : Slot;
var found : boolean;
var write : Write;
begin
  found := false;
  for s : Slot do
    if !found & !allocator.slot_busy[s] then
      slot := s;
      found := true;
    end;
  end;
  alias e : EntryOf(sender.beat.tile) do
    allocator.occupied[e] := true;
    allocator.tag[e] := sender.beat.tile;
    allocator.slot[e] := slot;
    allocator.slot_busy[slot] := true;
    write.slot := slot;
    write.entry := e;
  end;
  write.tile := sender.beat.tile;
  write.beat_index := sender.beat.beat_index;
  write.frame := sender.beat.frame;
  PushWrite(write);
  sender.holding := false;
end;

rule "accept TILE later beat"
  sender.holding & !ingress.discarding & sender.beat.kind = TILE & !sender.beat.first
  & writes.count < WRITE_DEPTH
  & (PUBLISH_AFTER_WRITE = 1 | !sender.beat.last | LoadSpace() >= 1)
==>
var write : Write;
var load : Load;
begin
  alias e : EntryOf(sender.beat.tile) do
    assert allocator.occupied[e] & allocator.tag[e] = sender.beat.tile "TILE beat without its allocation";
    write.slot := allocator.slot[e];
    write.entry := e;
    if PUBLISH_AFTER_WRITE = 0 & sender.beat.last then
      allocator.published[e] := true;
      undefine load;
      load.kind := LOAD_PUBLISH;
      load.entry := e;
      load.tile := sender.beat.tile;
      load.slot := allocator.slot[e];
      load.frame := sender.beat.frame;
      PushLoad(load);
    end;
  end;
  write.tile := sender.beat.tile;
  write.beat_index := sender.beat.beat_index;
  write.frame := sender.beat.frame;
  PushWrite(write);
  sender.holding := false;
end;

function MeshMayLoad(row : VertexRow; column : VertexColumn) : boolean;
begin
  if view.frame != ingress.frame then
    return false;
  end;
  if row < 2 then
    return true;
  end;
  return view.done > LastUser(row - 2, column);
end;

rule "accept MESH"
  sender.holding & !ingress.discarding & sender.beat.kind = MESH
  & MeshMayLoad(sender.beat.vertex_row, sender.beat.vertex_column)
  & LoadSpace() >= 1
==>
var load : Load;
begin
  undefine load;
  load.kind := LOAD_MESH;
  load.vertex_row := sender.beat.vertex_row;
  load.vertex_column := sender.beat.vertex_column;
  load.frame := sender.beat.frame;
  PushLoad(load);
  sender.holding := false;
end;

rule "accept RETIRE"
  sender.holding & !ingress.discarding & sender.beat.kind = RETIRE
  & retires.count < RETIRE_DEPTH
==>
begin
  alias queued : retires.entry[retires.count] do
    queued.frame := ingress.frame;
    queued.display := sender.beat.display;
    queued.named := sender.beat.named;
    if walker.started & walker.frame = ingress.frame_id then
      queued.offset := 0;
    else
      queued.offset := -1;
    end;
  end;
  retires.count := retires.count + 1;
  sender.holding := false;
end;

rule "free retired tiles"
  HeadFinished() & LoadSpace() >= ClearsNeeded(retires.entry[0].named)
  & (RETIRE_AFTER_PUBLISH = 0 | NamedPublished(retires.entry[0].named))
==>
var load : Load;
begin
  assert TrulyFinished(retires.entry[0]) "RETIRE freed before the walker finished its display tile";
  for t : TileId do
    alias e : EntryOf(t) do
      if retires.entry[0].named[t] & allocator.occupied[e] & !allocator.clearing[e]
         & allocator.tag[e] = t then
        undefine load;
        load.kind := LOAD_CLEAR;
        load.entry := e;
        PushLoad(load);
        if FREE_AFTER_CLEAR = 1 then
          allocator.clearing[e] := true;
        else
          FreeEntry(e);
        end;
      end;
    end;
  end;
  for i := 0 to RETIRE_DEPTH - 1 do
    if i + 1 < retires.count then
      retires.entry[i] := retires.entry[i + 1];
    end;
  end;
  undefine retires.entry[retires.count - 1];
  retires.count := retires.count - 1;
end;

rule "see walker status"
  status.count > 0
==>
begin
  if status.entry[0] = STATUS_FRAME_START then
    assert view.done = DISPLAY_TILES "frame start before the last display tile was done";
    view.frame := (view.frame + 1) % SEQUENCE_MODULUS;
    view.done := 0;
  else
    assert view.done < DISPLAY_TILES "done outside a frame";
    view.done := view.done + 1;
  end;
  for i := 0 to STATUS_DEPTH - 1 do
    if i + 1 < status.count then
      status.entry[i] := status.entry[i + 1];
    end;
  end;
  undefine status.entry[status.count - 1];
  status.count := status.count - 1;
end;

-- slice

rule "write slice macro"
  writes.count > 0
  & (PUBLISH_AFTER_WRITE = 0 | writes.entry[0].beat_index != TILE_BEATS - 1 | LoadSpace() >= 1)
==>
var load : Load;
begin
  alias write : writes.entry[0] do
    assert allocator.slot_busy[write.slot] & allocator.occupied[write.entry]
           & allocator.tag[write.entry] = write.tile & allocator.slot[write.entry] = write.slot
           "write to a slot that its tile does not hold";
    alias data : pool[write.slot] do
      if isundefined(data.tile) | data.tile != write.tile | data.frame != write.frame
         | data.beats != TILE_BEATS then
        if write.beat_index = 0 then
          data.tile := write.tile;
          data.frame := write.frame;
          data.beats := 1;
        else
          assert data.tile = write.tile & data.beats = write.beat_index "texel beats out of order";
          data.beats := data.beats + 1;
        end;
      end;
    end;
    if PUBLISH_AFTER_WRITE = 1 & write.beat_index = TILE_BEATS - 1 then
      allocator.published[write.entry] := true;
      undefine load;
      load.kind := LOAD_PUBLISH;
      load.entry := write.entry;
      load.tile := write.tile;
      load.slot := write.slot;
      load.frame := write.frame;
      PushLoad(load);
    end;
  end;
  for i := 0 to WRITE_DEPTH - 1 do
    if i + 1 < writes.count then
      writes.entry[i] := writes.entry[i + 1];
    end;
  end;
  undefine writes.entry[writes.count - 1];
  writes.count := writes.count - 1;
end;

-- resolve engine

rule "take load"
  loads.count > 0
==>
begin
  alias load : loads.entry[0] do
    switch load.kind
    case LOAD_FRAME:
      assert walker.pending < 2 "FRAME load while two frames wait";
      walker.pending_frame[walker.pending] := load.frame;
      walker.pending := walker.pending + 1;
    case LOAD_PUBLISH:
      alias descriptor : walker.descriptor[load.entry] do
        assert !descriptor.valid "publish into a valid descriptor entry";
        descriptor.valid := true;
        descriptor.tile := load.tile;
        descriptor.slot := load.slot;
        descriptor.frame := load.frame;
      end;
    case LOAD_CLEAR:
      alias descriptor : walker.descriptor[load.entry] do
        assert descriptor.valid "clear of an invalid descriptor entry";
        descriptor.valid := false;
        undefine descriptor.tile;
        undefine descriptor.slot;
        undefine descriptor.frame;
      end;
      if FREE_AFTER_CLEAR = 1 then
        assert allocator.clearing[load.entry] "clear of an entry that is not retiring";
        FreeEntry(load.entry);
      end;
    case LOAD_MESH:
      assert walker.started & walker.frame = load.frame "MESH load outside its frame";
      alias old : walker.vertex[load.vertex_row % 2][load.vertex_column] do
        if !isundefined(old.row) then
          assert old.frame != walker.frame
                 | walker.finished > LastUser(old.row, load.vertex_column)
                 "vertex overwritten before its last use";
        end;
        old.row := load.vertex_row;
        old.frame := load.frame;
      end;
    end;
  end;
  for i := 0 to LOAD_DEPTH - 1 do
    if i + 1 < loads.count then
      loads.entry[i] := loads.entry[i + 1];
    end;
  end;
  undefine loads.entry[loads.count - 1];
  loads.count := loads.count - 1;
end;

rule "start frame"
  walker.state = WALKER_IDLE & walker.pending > 0 & status.count < STATUS_DEPTH
==>
begin
  walker.frame := walker.pending_frame[0];
  undefine walker.pending_frame[0];
  if walker.pending = 2 then
    walker.pending_frame[0] := walker.pending_frame[1];
    undefine walker.pending_frame[1];
  end;
  walker.pending := walker.pending - 1;
  walker.state := WALKER_SAMPLING;
  walker.started := true;
  walker.display := 0;
  walker.finished := 0;
  frame_finished := false;
  for i := 0 to RETIRE_DEPTH - 1 do
    if i < retires.count then
      assert retires.entry[i].offset < 2 "RETIRE frame sequence wrapped";
      retires.entry[i].offset := retires.entry[i].offset + 1;
    end;
  end;
  PushStatus(STATUS_FRAME_START);
end;

ruleset tile : TileId do
  rule "sample tile"
    walker.state = WALKER_SAMPLING & Planned()
    & plan[walker.frame % 2][walker.display][tile] & !walker.sampled[tile]
    & CornersPresent() & DescriptorMatches(tile)
  ==>
  begin
    alias data : pool[walker.descriptor[EntryOf(tile)].slot] do
      assert !isundefined(data.tile) & data.tile = tile & data.frame = walker.frame
             & data.beats = TILE_BEATS "sample read a slot that does not hold its tile";
    end;
    walker.sampled[tile] := true;
  end;
end;

rule "finish display tile"
  walker.state = WALKER_SAMPLING & Planned() & status.count < STATUS_DEPTH
  & (forall t : TileId do plan[walker.frame % 2][walker.display][t] -> walker.sampled[t] end)
==>
begin
  for t : TileId do
    walker.sampled[t] := false;
  end;
  undefine plan[walker.frame % 2][walker.display];
  undefine plan_frame[walker.frame % 2][walker.display];
  walker.finished := walker.finished + 1;
  PushStatus(STATUS_DONE);
  if walker.display = DISPLAY_TILES - 1 then
    walker.state := WALKER_IDLE;
    undefine walker.display;
    frame_finished := true;
  else
    walker.display := walker.display + 1;
  end;
end;

-- core reset at any point; the back-end carries on

-- The macros keep their contents through a reset, but nothing can point at
-- them afterwards, so they are modelled as unknown to keep the state small.
rule "core reset"
  resets_left > 0
==>
begin
  ResetBlock();
  for s : Slot do
    undefine pool[s].tile;
    undefine pool[s].frame;
    pool[s].beats := 0;
  end;
  undefine plan;
  undefine plan_frame;

  -- The ingress drops the rest of the back-end's frame, so the back-end
  -- skips to its next FRAME. A beat already on the port is still dropped.
  if sender.step != SEND_FRAME & !(sender.holding & sender.beat.kind = FRAME) then
    sender.step := SEND_FRAME;
    undefine sender.display;
    undefine sender.tile_beat;
    sender.mesh_next := 0;
    for t : TileId do
      sender.live[t] := false;
      sender.sent[t] := false;
      sender.to_send[t] := false;
      sender.to_retire[t] := false;
    end;
  end;
  resets_left := resets_left - 1;
  frame_finished := false;
end;

-- properties

invariant "valid descriptor points at its complete tile"
  forall e : Entry do
    walker.descriptor[e].valid ->
      (!isundefined(pool[walker.descriptor[e].slot].tile)
       & pool[walker.descriptor[e].slot].tile = walker.descriptor[e].tile
       & pool[walker.descriptor[e].slot].beats = TILE_BEATS)
  end;

invariant "retire sequence compare matches the walker"
  forall i : 0..RETIRE_DEPTH - 1 do
    i < retires.count -> retires.entry[i].offset <= 2
  end;

cover "core reset in the middle of a TILE"
  resets_left = 0 & ingress.discarding & sender.holding
  & sender.beat.kind = TILE & !sender.beat.first;

cover "stream a frame ahead of the walker"
  walker.state = WALKER_SAMPLING & walker.pending = 1;

cover "TILE waits for its descriptor entry"
  sender.holding & !ingress.discarding & sender.beat.kind = TILE & sender.beat.first
  & allocator.occupied[EntryOf(sender.beat.tile)];

cover "MESH beat waits for its vertices"
  sender.holding & !ingress.discarding & sender.beat.kind = MESH
  & !MeshMayLoad(sender.beat.vertex_row, sender.beat.vertex_column);

cover "retire queue full"
  retires.count = RETIRE_DEPTH;

cover "RETIRE still queued after the walker starts the next frame"
  retires.count > 0 & retires.entry[0].offset = 1;

liveness "walker keeps finishing frames"
  frame_finished;
