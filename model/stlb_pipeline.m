-- Naas-STLB sub-bank pipeline, one clock edge per rule

const
  LARGE_KEY: 3;
  WAYS: 2;
  MAXVER: 1;
  COMMANDS: 2;
  FLIPS: 1;
  INFLIGHT: 3;
  QUEUE: 2;

type
  Way: 0..WAYS-1;
  Ver: 0..MAXVER;
  -- keys 0 to 2 are 4 KB pages of the one modelled set, key 3 a 2 MB page
  Key: 0..3;
  SmallKey: 0..2;
  QueueSlot: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Phase: 0..9;

  SmallEntry: record
    valid: boolean;
    key: SmallKey;
    ver: Ver;
    flipped: boolean;
  end;

  LargeEntry: record
    valid: boolean;
    ver: Ver;
  end;

  -- a lookup between the slice input register and the output register
  Lookup: record
    valid: boolean;
    key: Key;
    hit: boolean;
    way: Way;
    ver: Ver;
    fix: boolean;
    fix_way: Way;
    fix_key: SmallKey;
    fix_ver: Ver;
    killed: boolean;
    written: array [Way] of boolean;
  end;

  Status: enum { HIT, RETRY };
  Response: record
    status: Status;
    key: Key;
    ver: Ver;
    older: boolean;
  end;

  CommandKind: enum { FILL, INVALIDATE, LOCATION };

  Stage: 2..7;

var
  -- SRAM contents: one set of the tag and data ways, the CAM entry and its
  -- data macro word
  ways: array [Way] of SmallEntry;
  cam: LargeEntry;
  cam_data: Ver;

  -- pipeline and its input handshake
  lookup_ready: boolean;
  stage: array [Stage] of Lookup;

  -- top: response queue and core response buffer
  queue: array [QueueSlot] of Response;
  queue_count: QueueCount;
  buffer_valid: boolean;
  buffer: Response;

  -- maintenance engine, one command at a time
  engine_busy: boolean;
  phase: Phase;
  command: CommandKind;
  command_key: Key;
  target_valid: boolean;
  target_way: Way;
  commands_left: 0..COMMANDS;

  -- corrected-tag write-back register
  writeback_valid: boolean;
  writeback_way: Way;
  writeback_key: SmallKey;
  writeback_ver: Ver;

  flips_left: 0..FLIPS;

  -- content version of each key, and the version that the last acknowledge
  -- made the oldest one allowed
  version: array [Key] of Ver;
  floor: array [Key] of Ver;

function in_flight(): 0..10;
var count: 0..10;
begin
  count := queue_count;
  if buffer_valid then count := count + 1; end;
  for s: Stage do
    if stage[s].valid then count := count + 1; end;
  end;
  return count;
end;

procedure clear_stage(s: Stage);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

-- the SRAM read of a lookup: tag and data ways, and the CAM compare
procedure read_set(var l: Lookup);
begin
  l.hit := false;
  l.fix := false;
  for w: Way do
    l.written[w] := false;
  end;
  if l.key = LARGE_KEY then
    if cam.valid then
      l.hit := true;
      l.ver := cam.ver;
    end;
  else
    for w: Way do
      if ways[w].valid & ways[w].key = l.key then
        l.hit := true;
        l.way := w;
        l.ver := ways[w].ver;
      end;
    end;
  end;
  for w: Way do
    if ways[w].valid & ways[w].flipped then
      l.fix := true;
      l.fix_way := w;
      l.fix_key := ways[w].key;
      l.fix_ver := ways[w].ver;
    end;
  end;
end;

procedure push_queue(r: Response);
begin
  assert queue_count < QUEUE "response queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i: QueueSlot do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function older_left(): boolean;
begin
  return (buffer_valid & buffer.older)
    | exists i: QueueSlot do i < queue_count & queue[i].older end;
end;

startstate
begin
  for w: Way do
    ways[w].valid := true;
    ways[w].key := w;
    ways[w].ver := 0;
    ways[w].flipped := false;
  end;
  cam.valid := true;
  cam.ver := 0;
  cam_data := 0;
  lookup_ready := true;
  for s: Stage do
    clear_stage(s);
  end;
  undefine queue;
  queue_count := 0;
  buffer_valid := false;
  undefine buffer;
  engine_busy := false;
  phase := 0;
  undefine command;
  undefine command_key;
  target_valid := false;
  undefine target_way;
  commands_left := COMMANDS;
  writeback_valid := false;
  undefine writeback_way;
  undefine writeback_key;
  undefine writeback_ver;
  flips_left := FLIPS;
  for k: Key do
    version[k] := 0;
    floor[k] := 0;
  end;
end;

-- environment: a maintenance command reaches the slice input register, or
-- a tag word takes a single-bit upset

ruleset kind: CommandKind; k: Key do
rule "maintenance command"
  !engine_busy & commands_left > 0 & kind != LOCATION
==>
begin
  engine_busy := true;
  phase := 1;
  lookup_ready := false;
  command := kind;
  command_key := k;
  commands_left := commands_left - 1;
end;
endruleset;

-- a block or reverse eviction names a way, whatever it holds by now
ruleset w: Way do
rule "location command"
  !engine_busy & commands_left > 0
==>
begin
  engine_busy := true;
  phase := 1;
  lookup_ready := false;
  command := LOCATION;
  target_valid := true;
  target_way := w;
  commands_left := commands_left - 1;
end;
endruleset;

ruleset w: Way do
rule "tag upset"
  flips_left > 0 & ways[w].valid & !ways[w].flipped
==>
begin
  ways[w].flipped := true;
  flips_left := flips_left - 1;
end;
endruleset;

-- one clock edge; the inputs are whether a lookup is offered (and which)
-- and whether the core takes its response

ruleset offer: 0..4; take: boolean do
rule "clock"
  true
==>
var port_maintenance: boolean;
var macro_maintenance: boolean;
var port_lookup: boolean;
var macro_lookup: boolean;
var next_ready: boolean;
var r: Response;
var moving: Lookup;
var mark_seven: boolean;
var hold: boolean;
var old: array [Stage] of Lookup;
begin
  old := stage;
  next_ready := true;
  port_maintenance := false;
  macro_maintenance := false;
  mark_seven := false;
  hold := false;

  -- SRAM port users at this edge
  port_lookup := old[2].valid;
  macro_lookup := old[3].valid & old[3].key = LARGE_KEY;

  -- core takes its response
  if take & buffer_valid then
    -- the queue is in order, so every taken response brings the waiting
    -- acknowledge one step closer
    assert buffer.older | !older_left() "a newer response left ahead of an older one";
    if buffer.status = HIT then
      assert buffer.ver >= floor[buffer.key]
        "a response that read an entry before its invalidation left after the acknowledge";
    end;
    buffer_valid := false;
    undefine buffer;
  end;
  if !buffer_valid & queue_count > 0 then
    buffer := queue[0];
    buffer_valid := true;
    pop_queue();
  end;

  -- maintenance engine: the read at phase 2 and the write at phase 5 need
  -- an empty input stage, so the registered lookup_ready is lowered two
  -- edges before each (at the command's arrival for the read)
  -- A location invalidation writes its way unread in the first cycle. The
  -- lookup taken at the command's own edge holds in the input register for
  -- that cycle instead of reading.
  if engine_busy & command = LOCATION & phase = 1 then
    port_maintenance := true;
    hold := port_lookup;
    if ways[target_way].valid then
      command_key := ways[target_way].key;
      if version[command_key] < MAXVER then
        version[command_key] := version[command_key] + 1;
      end;
    end;
    undefine ways[target_way];
    ways[target_way].valid := false;
    ways[target_way].flipped := false;
    if writeback_valid & writeback_way = target_way then
      writeback_valid := false;
      undefine writeback_way;
      undefine writeback_key;
      undefine writeback_ver;
    end;
    for s: Stage do
      if s >= 3 & old[s].valid then
        old[s].written[target_way] := true;
        if old[s].hit & old[s].key != LARGE_KEY & old[s].way = target_way then
          old[s].killed := true;
        end;
      end;
    end;
    mark_seven := true;
    for i: QueueSlot do
      if i < queue_count then queue[i].older := true; end;
    end;
    if buffer_valid then buffer.older := true; end;
  elsif engine_busy & command != LOCATION then
    switch phase
    case 2:
      assert !port_lookup "maintenance read collides with a lookup";
      port_maintenance := true;
      target_valid := false;
      if command_key = LARGE_KEY then
        target_valid := command = INVALIDATE & cam.valid | command = FILL & !cam.valid;
      else
        for w: Way do
          if ways[w].valid & ways[w].key = command_key then
            target_valid := command = INVALIDATE;
            if command = INVALIDATE then target_way := w; end;
          end;
        end;
        if command = FILL & !(exists w: Way do ways[w].valid & ways[w].key = command_key end) then
          -- invalid way first, else the way that pseudo-LRU names (here way 0)
          target_valid := true;
          target_way := 0;
          for w: Way do
            if !ways[w].valid then target_way := w; end;
          end;
        end;
      end;
    case 3:
      next_ready := false;
    case 5:
      assert !port_lookup "maintenance write collides with a lookup";
      port_maintenance := true;
      if target_valid then
        if command = INVALIDATE & version[command_key] < MAXVER then
          version[command_key] := version[command_key] + 1;
        end;

        -- writes: a large-page fill writes the data macro on the next edge
        if command_key = LARGE_KEY then
          if command = FILL then
            cam.valid := true;
            cam.ver := version[LARGE_KEY];
          else
            undefine cam;
            cam.valid := false;
          end;
        else
          if command = FILL then
            ways[target_way].valid := true;
            ways[target_way].key := command_key;
            ways[target_way].ver := version[command_key];
          else
            undefine ways[target_way];
            ways[target_way].valid := false;
          end;
          ways[target_way].flipped := false;
          if writeback_valid & writeback_way = target_way then
            writeback_valid := false;
            undefine writeback_way;
            undefine writeback_key;
            undefine writeback_ver;
          end;
        end;

        -- lookups that read the entry before the write answer retry, and
        -- the acknowledge waits for responses already past the slice
        for s: Stage do
          if s >= 3 & old[s].valid then
            if command_key = LARGE_KEY then
              if old[s].key = LARGE_KEY & old[s].hit then
                old[s].killed := true;
              end;
            else
              old[s].written[target_way] := true;
              if old[s].hit & old[s].key != LARGE_KEY & old[s].way = target_way then
                old[s].killed := true;
              end;
            end;
          end;
        end;
        if command = INVALIDATE then
          mark_seven := true;
          for i: QueueSlot do
            if i < queue_count then queue[i].older := true; end;
          end;
          if buffer_valid then buffer.older := true; end;
        end;
      end;
    case 6:
      if command = FILL & command_key = LARGE_KEY & target_valid then
        macro_maintenance := true;
        cam_data := version[LARGE_KEY];
      end;
    end;
  end;

  -- the large-page data macro has one port
  assert !(macro_lookup & macro_maintenance) "large-page data macro read and written at one edge";

  -- corrected-tag write-back in an edge that nobody else uses
  if writeback_valid & !port_lookup & !port_maintenance then
    assert ways[writeback_way].valid & ways[writeback_way].key = writeback_key
           & ways[writeback_way].ver = writeback_ver
      "write-back restored an invalidated or replaced entry";
    ways[writeback_way].flipped := false;
    writeback_valid := false;
    undefine writeback_way;
    undefine writeback_key;
    undefine writeback_ver;
  end;

  -- output register to the response queue; a miss leaves for the miss queue
  if old[7].valid then
    if old[7].killed then
      undefine r;
      r.status := RETRY;
      r.key := old[7].key;
      r.older := mark_seven;
      push_queue(r);
    elsif old[7].hit then
      undefine r;
      r.status := HIT;
      r.key := old[7].key;
      r.ver := old[7].ver;
      r.older := mark_seven;
      push_queue(r);
    end;
  end;

  -- large-page data read, one edge after the CAM compare
  if macro_lookup & old[3].hit & !old[3].killed then
    assert cam_data = old[3].ver "large-page data does not belong to the matched entry";
  end;

  -- corrected words: arm the write-back unless the way was written since
  if old[4].valid & old[4].fix & !old[4].written[old[4].fix_way] & !writeback_valid then
    writeback_valid := true;
    writeback_way := old[4].fix_way;
    writeback_key := old[4].fix_key;
    writeback_ver := old[4].fix_ver;
  end;

  -- shift
  for s: Stage do
    if s >= 3 then
      stage[s] := old[s - 1];
    end;
  end;
  if hold then
    stage[2] := old[2];
    clear_stage(3);
  elsif port_lookup then
    moving := old[2];
    read_set(moving);
    stage[3] := moving;
    clear_stage(2);
  else
    clear_stage(2);
  end;
  if lookup_ready & offer < 4 & in_flight() < INFLIGHT & !stage[2].valid then
    stage[2].valid := true;
    stage[2].key := offer;
    stage[2].killed := false;
  end;

  -- acknowledge output once older responses have left the top
  if engine_busy then
    if phase = (command = LOCATION ? 2 : 8) then
      if !older_left() then
        if command = INVALIDATE | (command = LOCATION & !isundefined(command_key)) then
          floor[command_key] := version[command_key];
        end;
        engine_busy := false;
        phase := 0;
        undefine command;
        undefine command_key;
        target_valid := false;
        undefine target_way;
        for i: QueueSlot do
          if i < queue_count then queue[i].older := false; end;
        end;
        if buffer_valid then buffer.older := false; end;
      end;
    else
      phase := phase + 1;
    end;
  end;
  lookup_ready := next_ready;
end;
endruleset;

-- DR-7 in the set
invariant "no second copy in the set"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].key != ways[w].key
  end end;
