-- Pool pipeline of Perentie-TBR, cycle by cycle

const
  DISPLAY_COLUMNS : 3;
  DISPLAY_ROWS : 2;
  DISPLAY_TILES : 6;
  VERTEX_COLUMNS : 4;
  VERTEX_ROWS : 3;
  MESH_WIDTH : 2;
  MESH_BEATS : 6;
  TILE_IDS : 3;
  ENTRIES : 2;
  SLOTS : 2;
  TILE_BEATS : 2;
  RETIRE_DEPTH : 2;

  -- latencies in cycles
  WRITE_STAGES : 3;
  PUBLISH_DELAY : 4;
  FREE_DELAY : 2;

  -- implementation choices, 1 is the chosen behaviour
  WINDOW_BYPASS_IN_FLIGHT : 1;
  DESCRIPTOR_FRAME_TAG : 1;
  RETIRE_AFTER_PUBLISH : 1;

type
  TileId : 0..TILE_IDS - 1;
  TileMask : 0..(1 << TILE_IDS) - 1;
  Entry : 0..ENTRIES - 1;
  Slot : 0..SLOTS - 1;
  DisplayTile : 0..DISPLAY_TILES - 1;
  DisplayCount : 0..DISPLAY_TILES;
  VertexColumn : 0..VERTEX_COLUMNS - 1;
  VertexCount : 0..VERTEX_COLUMNS;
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

  -- top

  IngressRegister : record
    full : boolean;
    beat : StreamBeat;
  end;

  Allocator : record
    occupied : array [Entry] of boolean;
    clearing : array [Entry] of boolean;
    published : array [Entry] of boolean;
    tag : array [Entry] of TileId;
    slot : array [Entry] of Slot;
    slot_busy : array [Slot] of boolean;
  end;

  Write : record
    full : boolean;
    slot : Slot;
    tile : TileId;
    beat_index : BeatIndex;
    frame : FrameId;
  end;

  Publish : record
    full : boolean;
    entry : Entry;
    tile : TileId;
    slot : Slot;
    parity : 0..1;
  end;

  FreeToken : record
    full : boolean;
    entry : Entry;
  end;

  RetireRecord : record
    frame : Sequence;
    display : DisplayTile;
    named : TileSet;
  end;

  RetireQueue : record
    entry : array [0..RETIRE_DEPTH - 1] of RetireRecord;
    count : 0..RETIRE_DEPTH;
  end;

  WalkerView : record
    frame : Sequence;
    done : DisplayCount;
  end;

  LoadKind : enum { LOAD_NONE, LOAD_PUBLISH, LOAD_MESH, LOAD_CLEAR, LOAD_FRAME };

  Load : record
    kind : LoadKind;
    entry : Entry;
    tile : TileId;
    slot : Slot;
    parity : 0..1;
    vertex_row : VertexRow;
    vertex_column : VertexColumn;
    frame : FrameId;
  end;

  -- slice and resolve

  SlotData : record
    tile : TileId;
    frame : FrameId;
    beats : BeatCount;
  end;

  Descriptor : record
    tile : TileId;
    slot : Slot;
    parity : 0..1;
  end;

  WindowRead : record
    full : boolean;
    entry : Entry;
    data : Descriptor;
  end;

  Vertex : record
    row : VertexRow;
    frame : FrameId;
  end;

  Tracking : record
    row : VertexRow;
    parity : 0..1;
    count : VertexCount;
  end;

  RequestKind : enum { REQUEST_NONE, REQUEST_SAMPLE, REQUEST_MARK };

  Request : record
    kind : RequestKind;
    tile : TileId;
    slot : Slot;
    display : DisplayTile;
  end;

  Walker : record
    active : boolean;
    sequence : Sequence;
    frame : FrameId;
    pending : 0..2;
    pending_frame : array [0..1] of FrameId;
    issuing : boolean;
    display : DisplayTile;
    sampled : TileSet;
    window : array [Entry] of Descriptor;
    target_valid : boolean;
    target : DisplayTile;
    next_window : array [Entry] of Descriptor;
    next_filled : array [Entry] of boolean;
    next_corners : boolean;
  end;

var
  sender : Sender;
  plan : array [Buffer] of array [DisplayTile] of TileSet;
  plan_frame : array [Buffer] of array [DisplayTile] of FrameId;

  ingress : IngressRegister;
  ingress_sequence : Sequence;
  allocator : Allocator;
  write_bus : array [0..WRITE_STAGES - 1] of Write;
  publish_delay : array [0..PUBLISH_DELAY - 1] of Publish;
  free_delay : array [0..FREE_DELAY] of FreeToken;
  retires : RetireQueue;
  view : WalkerView;
  load_out : Load;

  load_in : Load;
  valid : array [Entry] of boolean;
  descriptors : array [Entry] of Descriptor;
  window_read : WindowRead;
  mesh : array [Buffer] of array [VertexColumn] of Vertex;
  tracking : array [Buffer] of Tracking;
  walker : Walker;
  requests : array [0..3] of Request;
  stat_done : boolean;
  stat_frame_start : boolean;

  pool : array [Slot] of SlotData;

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

function BeatColumn(index : 0..MESH_BEATS - 1) : VertexColumn;
begin
  return (index % (VERTEX_COLUMNS / MESH_WIDTH)) * MESH_WIDTH;
end;

function MeshGroup(index : 0..MESH_BEATS - 1) : DisplayCount;
var row : VertexRow;
begin
  row := index / (VERTEX_COLUMNS / MESH_WIDTH);
  if row < 2 then
    return 0;
  else
    return LastUser(row - 2, BeatColumn(index) + MESH_WIDTH - 1) + 1;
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

-- back-end, as in the message model

procedure AfterGroup();
begin
  for t : TileId do
    sender.to_retire[t] := false;
  end;
  if LastInRow(sender.display) then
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
  else
    sender.step := CHOOSE_RETIRES;
  end;
end;

function TilesFit(mask : TileMask) : boolean;
var sampled : TileSet;
begin
  for t : TileId do
    sampled[t] := sender.live[t] | Member(mask, t);
    if Member(mask, t) & sender.sent[t] then
      return false;
    end;
  end;
  if Count(sampled) > SLOTS then
    return false;
  end;
  return forall a : TileId do forall b : TileId do
    (a < b & sampled[a] & sampled[b]) -> EntryOf(a) != EntryOf(b)
  end end;
end;

-- A display tile samples at least one tile. With three columns a row can
-- run out of tiles it has not sent, and then the display tile samples none.
function NewTilesFit(mask : TileMask) : boolean;
begin
  if !TilesFit(mask) then
    return false;
  end;
  if mask = 0 & Empty(sender.live) then
    return !exists m : TileMask do m != 0 & TilesFit(m) end;
  end;
  return true;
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

-- top

function HeadFinished() : boolean;
var difference : Sequence;
begin
  if retires.count = 0 then
    return false;
  end;
  difference := (view.frame + 4 - retires.entry[0].frame) % 4;
  if difference = 0 then
    return view.done > retires.entry[0].display;
  else
    return difference != 3;
  end;
end;

function Resident(tile : TileId) : boolean;
begin
  return allocator.occupied[EntryOf(tile)] & !allocator.clearing[EntryOf(tile)]
         & allocator.tag[EntryOf(tile)] = tile;
end;

function HeadPublished() : boolean;
begin
  return forall t : TileId do
    (retires.entry[0].named[t] & Resident(t)) -> allocator.published[EntryOf(t)]
  end;
end;

function MeshMayLoad(row : VertexRow; column : VertexColumn) : boolean;
begin
  if view.frame != ingress_sequence then
    return false;
  end;
  if row < 2 then
    return true;
  end;
  return view.done > LastUser(row - 2, column + MESH_WIDTH - 1);
end;

procedure Release(token : FreeToken);
begin
  if token.full then
    alias e : token.entry do
      allocator.slot_busy[allocator.slot[e]] := false;
      allocator.occupied[e] := false;
      allocator.clearing[e] := false;
      allocator.published[e] := false;
      undefine allocator.tag[e];
      undefine allocator.slot[e];
    end;
  end;
end;

-- resolve

function VertexPresent(column : VertexColumn; row : VertexRow) : boolean;
begin
  alias track : tracking[row % 2] do
    if isundefined(track.row) then
      return false;
    end;
    if track.parity != walker.sequence % 2 then
      return false;
    end;
    return (track.row = row & column < track.count)
           | (track.row = row + 2 & column >= track.count);
  end;
end;

function CornersPresent(display : DisplayTile) : boolean;
var column : 0..DISPLAY_COLUMNS - 1;
var row : 0..DISPLAY_ROWS - 1;
begin
  column := display % DISPLAY_COLUMNS;
  row := display / DISPLAY_COLUMNS;
  return VertexPresent(column, row) & VertexPresent(column + 1, row)
         & VertexPresent(column, row + 1) & VertexPresent(column + 1, row + 1);
end;

function CornersCorrect(display : DisplayTile) : boolean;
var column : 0..DISPLAY_COLUMNS - 1;
var row : 0..DISPLAY_ROWS - 1;
begin
  column := display % DISPLAY_COLUMNS;
  row := display / DISPLAY_COLUMNS;
  for r := row to row + 1 do
    for c := column to column + 1 do
      if isundefined(mesh[r % 2][c].row) then
        return false;
      end;
      if mesh[r % 2][c].row != r | mesh[r % 2][c].frame != walker.frame then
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

function CanSample(tile : TileId) : boolean;
begin
  if !walker.active | !walker.issuing then
    return false;
  end;
  if !Planned() then
    return false;
  end;
  if !plan[walker.frame % 2][walker.display][tile] | walker.sampled[tile] then
    return false;
  end;
  alias entry : walker.window[EntryOf(tile)] do
    if !valid[EntryOf(tile)] | isundefined(entry.tile) then
      return false;
    end;
    if entry.tile != tile then
      return false;
    end;
    if DESCRIPTOR_FRAME_TAG = 1 & entry.parity != walker.sequence % 2 then
      return false;
    end;
  end;
  return true;
end;

function CanEnd() : boolean;
begin
  return walker.active & walker.issuing & Planned()
         & forall t : TileId do plan[walker.frame % 2][walker.display][t] -> walker.sampled[t] end;
end;

function NextReady() : boolean;
begin
  return walker.target_valid & walker.next_corners & !window_read.full
         & forall e : Entry do walker.next_filled[e] end;
end;

function RequestsIdle() : boolean;
begin
  return forall i : 0..3 do requests[i].kind = REQUEST_NONE end;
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

  undefine ingress;
  ingress.full := false;
  ingress_sequence := 0;
  for e : Entry do
    allocator.occupied[e] := false;
    allocator.clearing[e] := false;
    allocator.published[e] := false;
    undefine allocator.tag[e];
    undefine allocator.slot[e];
    valid[e] := false;
  end;
  for s : Slot do
    allocator.slot_busy[s] := false;
    undefine pool[s].tile;
    undefine pool[s].frame;
    pool[s].beats := 0;
  end;
  undefine write_bus;
  for i := 0 to WRITE_STAGES - 1 do
    write_bus[i].full := false;
  end;
  undefine publish_delay;
  for i := 0 to PUBLISH_DELAY - 1 do
    publish_delay[i].full := false;
  end;
  undefine free_delay;
  for i := 0 to FREE_DELAY do
    free_delay[i].full := false;
  end;
  undefine retires;
  retires.count := 0;
  view.frame := 0;
  view.done := DISPLAY_TILES;
  undefine load_out;
  load_out.kind := LOAD_NONE;

  undefine load_in;
  load_in.kind := LOAD_NONE;
  undefine descriptors;
  undefine window_read;
  window_read.full := false;
  undefine mesh;
  undefine tracking;
  undefine walker;
  walker.active := false;
  walker.sequence := 0;
  walker.pending := 0;
  walker.issuing := false;
  walker.target_valid := false;
  for t : TileId do
    walker.sampled[t] := false;
  end;
  undefine requests;
  for i := 0 to 3 do
    requests[i].kind := REQUEST_NONE;
  end;
  stat_done := false;
  stat_frame_start := false;
end;

-- back-end: a well-formed stream, one beat held on the port until taken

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
    if mask = 0 then
      AfterGroupTiles();
    else
      sender.step := SEND_TILES;
      sender.tile_beat := 0;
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
  sender.beat.vertex_row := sender.mesh_next / (VERTEX_COLUMNS / MESH_WIDTH);
  sender.beat.vertex_column := BeatColumn(sender.mesh_next);
  sender.beat.frame := sender.frame;
  sender.holding := true;
  sender.mesh_next := sender.mesh_next + 1;
  if !HasMesh(sender.mesh_next, sender.display) then
    sender.step := CHOOSE_RETIRES;
  end;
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
      AfterGroup();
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
      AfterGroup();
    end;
  end;
end;

-- One rule is one clock cycle of the block. Every register takes its next
-- value from the values it saw in the cycle. The choice is the walker's for
-- the cycle: sample a tile, end the display tile, or wait. Each tile is
-- sampled once per display tile, at any cycle, since a second read of the
-- same slot meets the same hazards as the first.

ruleset choice : 0..TILE_IDS + 1 do
  rule "clock"
    choice = TILE_IDS
    | (choice < TILE_IDS & CanSample(choice))
    | (choice = TILE_IDS + 1 & CanEnd())
  ==>
  var
    load_taken : boolean;
    arbiter : Load;
    publish_out : Publish;
    new_write : Write;
    new_publish : Publish;
    new_free : FreeToken;
    consumed : boolean;
    pop_retire : boolean;
    slot : Slot;
    found : boolean;
    desc_port_busy : boolean;
    mesh_port_busy : boolean;
    read_now : WindowRead;
    corners_now : boolean;
    swap : boolean;
    start_frame : boolean;
    issue : Request;
    leaving : Request;
    done_now : boolean;
    done_display : DisplayTile;
    last_done : boolean;
    written : Write;
    landed : WindowRead;
  begin
    -- top: load arbiter, publish first, then clear, then ingress
    undefine arbiter;
    arbiter.kind := LOAD_NONE;
    publish_out := publish_delay[PUBLISH_DELAY - 1];
    if publish_out.full then
      arbiter.kind := LOAD_PUBLISH;
      arbiter.entry := publish_out.entry;
      arbiter.tile := publish_out.tile;
      arbiter.slot := publish_out.slot;
      arbiter.parity := publish_out.parity;
    end;

    -- top: retire queue head
    pop_retire := false;
    undefine new_free;
    new_free.full := false;
    if HeadFinished() & (RETIRE_AFTER_PUBLISH = 0 | HeadPublished()) then
      found := false;
      for t : TileId do
        if !found & retires.entry[0].named[t] & Resident(t) then
          found := true;
          if arbiter.kind = LOAD_NONE then
            arbiter.kind := LOAD_CLEAR;
            arbiter.entry := EntryOf(t);
            retires.entry[0].named[t] := false;
            allocator.clearing[EntryOf(t)] := true;
            new_free.full := true;
            new_free.entry := EntryOf(t);
          end;
        end;
      end;
      if !found then
        pop_retire := true;
      end;
    end;

    -- top: command stage on the ingress register
    consumed := false;
    undefine new_write;
    new_write.full := false;
    undefine new_publish;
    new_publish.full := false;
    if ingress.full then
      alias beat : ingress.beat do
        switch beat.kind
        case FRAME:
          if ingress_sequence = view.frame & arbiter.kind = LOAD_NONE then
            arbiter.kind := LOAD_FRAME;
            arbiter.frame := beat.frame;
            ingress_sequence := (ingress_sequence + 1) % 4;
            consumed := true;
          end;
        case TILE:
          if beat.first then
            found := false;
            for s : Slot do
              if !found & !allocator.slot_busy[s] then
                slot := s;
                found := true;
              end;
            end;
            if found & !allocator.occupied[EntryOf(beat.tile)] then
              alias e : EntryOf(beat.tile) do
                allocator.occupied[e] := true;
                allocator.published[e] := false;
                allocator.tag[e] := beat.tile;
                allocator.slot[e] := slot;
                allocator.slot_busy[slot] := true;
              end;
              consumed := true;
            end;
          else
            consumed := true;
          end;
          if consumed then
            new_write.full := true;
            new_write.slot := allocator.slot[EntryOf(beat.tile)];
            new_write.tile := beat.tile;
            new_write.beat_index := beat.beat_index;
            new_write.frame := beat.frame;
            if beat.last then
              new_publish.full := true;
              new_publish.entry := EntryOf(beat.tile);
              new_publish.tile := beat.tile;
              new_publish.slot := new_write.slot;
              new_publish.parity := ingress_sequence % 2;
            end;
          end;
        case MESH:
          if MeshMayLoad(beat.vertex_row, beat.vertex_column) & arbiter.kind = LOAD_NONE then
            arbiter.kind := LOAD_MESH;
            arbiter.vertex_row := beat.vertex_row;
            arbiter.vertex_column := beat.vertex_column;
            arbiter.frame := beat.frame;
            consumed := true;
          end;
        case RETIRE:
          if retires.count < RETIRE_DEPTH then
            consumed := true;
          end;
        end;
      end;
    end;

    -- resolve: loads beat reads on the single-port macros
    desc_port_busy := load_in.kind = LOAD_PUBLISH;
    mesh_port_busy := load_in.kind = LOAD_MESH;

    -- resolve: window and corner reads for the next display tile
    undefine read_now;
    read_now.full := false;
    corners_now := false;
    if walker.active & walker.target_valid then
      if !desc_port_busy then
        found := false;
        for e : Entry do
          if !found & !walker.next_filled[e]
             & !(window_read.full & window_read.entry = e)
             & !(read_now.full & read_now.entry = e) then
            found := true;
            read_now.full := true;
            read_now.entry := e;
            if !isundefined(descriptors[e].tile) then
              read_now.data := descriptors[e];
            end;
          end;
        end;
      end;
      if !mesh_port_busy & !walker.next_corners & CornersPresent(walker.target) then
        assert CornersCorrect(walker.target) "corner read a vertex that is not loaded";
        corners_now := true;
      end;
    end;

    -- resolve: walker issue, display tile change and frame start
    undefine issue;
    issue.kind := REQUEST_NONE;
    if choice < TILE_IDS then
      issue.kind := REQUEST_SAMPLE;
      issue.tile := choice;
      issue.slot := walker.window[EntryOf(choice)].slot;
      issue.display := walker.display;
    elsif choice = TILE_IDS + 1 then
      issue.kind := REQUEST_MARK;
      issue.display := walker.display;
    end;
    swap := walker.active & !walker.issuing & choice != TILE_IDS + 1 & NextReady();
    start_frame := !walker.active & walker.pending > 0 & RequestsIdle()
                   & !stat_done;

    -- slice: the read of the request leaving the bank address stage, and the
    -- write leaving the write bus, happen at this edge
    written := write_bus[WRITE_STAGES - 1];
    leaving := requests[2];
    if leaving.kind = REQUEST_SAMPLE then
      alias data : pool[leaving.slot] do
        assert !isundefined(data.tile) & data.tile = leaving.tile & data.frame = walker.frame
               & data.beats = TILE_BEATS "sample read a slot that does not hold its tile";
      end;
      assert !(written.full & written.slot = leaving.slot & written.tile != leaving.tile)
             "read and write of one slot in the same cycle";
    end;
    done_now := requests[3].kind = REQUEST_MARK;
    if done_now then
      done_display := requests[3].display;
    end;
    last_done := done_now & done_display = DISPLAY_TILES - 1;

    -- edge: slice macro write
    if written.full then
      alias data : pool[written.slot] do
        if isundefined(data.tile) | data.tile != written.tile | data.frame != written.frame
           | data.beats != TILE_BEATS then
          if written.beat_index = 0 then
            data.tile := written.tile;
            data.frame := written.frame;
            data.beats := 1;
          else
            assert data.tile = written.tile & data.beats = written.beat_index "texel beats out of order";
            data.beats := data.beats + 1;
          end;
        end;
      end;
    end;

    -- edge: write bus and publish delay
    for i := 1 to WRITE_STAGES - 1 do
      write_bus[WRITE_STAGES - i] := write_bus[WRITE_STAGES - i - 1];
    end;
    write_bus[0] := new_write;
    if publish_out.full then
      allocator.published[publish_out.entry] := true;
    end;
    for i := 1 to PUBLISH_DELAY do
      if i < PUBLISH_DELAY then
        publish_delay[PUBLISH_DELAY - i] := publish_delay[PUBLISH_DELAY - i - 1];
      end;
    end;
    publish_delay[0] := new_publish;

    -- edge: frees return the slot and entry to the allocator
    for i := 0 to FREE_DELAY do
      if i < FREE_DELAY then
        free_delay[FREE_DELAY - i] := free_delay[FREE_DELAY - i - 1];
      end;
    end;
    free_delay[0] := new_free;
    Release(free_delay[FREE_DELAY]);
    undefine free_delay[FREE_DELAY];
    free_delay[FREE_DELAY].full := false;

    -- edge: retire queue
    if pop_retire then
      for i := 0 to RETIRE_DEPTH - 1 do
        if i + 1 < retires.count then
          retires.entry[i] := retires.entry[i + 1];
        end;
      end;
      undefine retires.entry[retires.count - 1];
      retires.count := retires.count - 1;
    end;
    if consumed & ingress.beat.kind = RETIRE then
      alias queued : retires.entry[retires.count] do
        queued.frame := ingress_sequence;
        queued.display := ingress.beat.display;
        queued.named := ingress.beat.named;
      end;
      retires.count := retires.count + 1;
    end;

    -- edge: ingress register takes the port's beat while it is empty
    if consumed then
      undefine ingress.beat;
      ingress.full := false;
    elsif !ingress.full & sender.holding then
      ingress.beat := sender.beat;
      ingress.full := true;
      sender.holding := false;
    end;

    -- edge: walker view
    if stat_frame_start then
      assert view.done = DISPLAY_TILES "frame start before the last display tile was done";
      view.frame := (view.frame + 1) % 4;
      view.done := 0;
    end;
    if stat_done then
      assert view.done < DISPLAY_TILES "done outside a frame";
      view.done := view.done + 1;
    end;

    -- edge: request pipeline and status pulses
    requests[3] := requests[2];
    if requests[3].kind = REQUEST_SAMPLE then
      undefine requests[3];
      requests[3].kind := REQUEST_NONE;
    end;
    requests[2] := requests[1];
    requests[1] := requests[0];
    requests[0] := issue;
    stat_done := done_now;
    stat_frame_start := start_frame;
    if done_now then
      undefine plan[walker.frame % 2][done_display];
      undefine plan_frame[walker.frame % 2][done_display];
    end;
    if last_done then
      walker.active := false;
      undefine walker.display;
      undefine walker.window;
    end;

    -- edge: walker state
    if choice < TILE_IDS then
      walker.sampled[choice] := true;
    elsif choice = TILE_IDS + 1 then
      walker.issuing := false;
      for t : TileId do
        walker.sampled[t] := false;
      end;
    end;
    landed := window_read;
    if landed.full then
      walker.next_window[landed.entry] := landed.data;
      walker.next_filled[landed.entry] := true;
    end;
    window_read := read_now;
    if corners_now then
      walker.next_corners := true;
    end;
    if swap then
      walker.display := walker.target;
      walker.window := walker.next_window;
      walker.issuing := true;
      if walker.target < DISPLAY_TILES - 1 then
        walker.target := walker.target + 1;
      else
        walker.target_valid := false;
        undefine walker.target;
      end;
      undefine walker.next_window;
      for e : Entry do
        walker.next_filled[e] := false;
      end;
      walker.next_corners := false;
    end;
    if start_frame then
      walker.active := true;
      walker.sequence := (walker.sequence + 1) % 4;
      walker.frame := walker.pending_frame[0];
      undefine walker.pending_frame[0];
      if walker.pending = 2 then
        walker.pending_frame[0] := walker.pending_frame[1];
        undefine walker.pending_frame[1];
      end;
      walker.pending := walker.pending - 1;
      walker.issuing := false;
      walker.target_valid := true;
      walker.target := 0;
      undefine walker.next_window;
      for e : Entry do
        walker.next_filled[e] := false;
      end;
      walker.next_corners := false;
    end;

    -- edge: the resolve takes the load in its input register; a publish
    -- also updates every window copy of its entry
    switch load_in.kind
    case LOAD_PUBLISH:
      assert !valid[load_in.entry] "publish into a valid descriptor entry";
      valid[load_in.entry] := true;
      descriptors[load_in.entry].tile := load_in.tile;
      descriptors[load_in.entry].slot := load_in.slot;
      descriptors[load_in.entry].parity := load_in.parity;
      if walker.active then
        walker.window[load_in.entry] := descriptors[load_in.entry];
        if walker.next_filled[load_in.entry] then
          walker.next_window[load_in.entry] := descriptors[load_in.entry];
        end;
      end;
      if WINDOW_BYPASS_IN_FLIGHT = 1 & window_read.full & window_read.entry = load_in.entry then
        window_read.data := descriptors[load_in.entry];
      end;
      if WINDOW_BYPASS_IN_FLIGHT = 0 & landed.full & landed.entry = load_in.entry then
        walker.next_window[landed.entry] := landed.data;
      end;
    case LOAD_CLEAR:
      assert valid[load_in.entry] "clear of an invalid descriptor entry";
      valid[load_in.entry] := false;
    case LOAD_MESH:
      assert walker.active & walker.frame = load_in.frame "MESH load outside its frame";
      for c := load_in.vertex_column to load_in.vertex_column + MESH_WIDTH - 1 do
        mesh[load_in.vertex_row % 2][c].row := load_in.vertex_row;
        mesh[load_in.vertex_row % 2][c].frame := load_in.frame;
      end;
      alias track : tracking[load_in.vertex_row % 2] do
        if load_in.vertex_column = 0 then
          track.row := load_in.vertex_row;
          track.parity := walker.sequence % 2;
        else
          assert track.row = load_in.vertex_row & track.count = load_in.vertex_column
                 "MESH beat out of column order";
        end;
        track.count := load_in.vertex_column + MESH_WIDTH;
      end;
    case LOAD_FRAME:
      assert walker.pending < 2 "FRAME load while two frames wait";
      walker.pending_frame[walker.pending] := load_in.frame;
      walker.pending := walker.pending + 1;
    else
    end;
    load_in := load_out;
    load_out := arbiter;
  end;
end;

-- properties

invariant "valid descriptor points at its complete tile"
  forall e : Entry do
    valid[e] ->
      (!isundefined(pool[descriptors[e].slot].tile)
       & pool[descriptors[e].slot].tile = descriptors[e].tile
       & pool[descriptors[e].slot].beats = TILE_BEATS)
  end;

cover "sample issued while the clear of its entry is on the load path"
  requests[0].kind = REQUEST_SAMPLE
  & ((load_in.kind = LOAD_CLEAR & load_in.entry = EntryOf(requests[0].tile))
     | (load_out.kind = LOAD_CLEAR & load_out.entry = EntryOf(requests[0].tile)));

cover "publish lands while its entry is read into the window"
  load_in.kind = LOAD_PUBLISH & window_read.full & window_read.entry = load_in.entry;

cover "RETIRE of the previous frame after the next frame starts"
  retires.count > 0 & retires.entry[0].frame != view.frame & HeadFinished();
