-- Naas-STLB fill, invalidation, block and reverse-index messages

const
  SLICES: 2;
  LARGES: 2;
  MISSES: 1;
  LOOKUPS: 2;
  FLIGHTS: 2;
  DEPTH: 2;
  REPORTS: 3;
  RWAYS: 1;
  MAXGEN: 1;
  SHOOTDOWNS: 1;

  -- A reverse victim reaches the fill table one cycle after the reverse
  -- write. As built (0) a block waits during that handover. With 1 a block
  -- can read the reverse set in that cycle and see the victim nowhere, which
  -- fails with case P10.
  HANDOFF_GAP: 0;

type
  Slice: 0..SLICES-1;
  Large: 0..LARGES-1;
  Miss: 0..MISSES-1;
  Token: 0..LOOKUPS-1;
  Flight: 0..FLIGHTS-1;
  CommandSlot: 0..DEPTH-1;
  CommandCount: 0..DEPTH;
  ReportSlot: 0..REPORTS-1;
  ReportCount: 0..REPORTS;
  ReverseWay: 0..RWAYS-1;
  Gen: 0..MAXGEN;
  Budget: 0..SHOOTDOWNS;
  Asid: 0..1;

  -- lookup keys: 0 and 1 are 4 KB enclave pages, 2 and 3 two pages of one
  -- global 2 MB page looked up from different ASIDs
  Key: 0..3;
  Pte: 0..2;
  -- ppn 0 and 1 share one reverse set, ppn 2 is the 2 MB page
  Ppn: 0..2;
  EnclavePpn: 0..1;

  -- forward entries
  SmallEntry: record
    valid: boolean;
    key: Key;
    vgen: Gen;
    pgen: Gen;
  end;

  LargeEntry: record
    valid: boolean;
    vgen: Gen;
  end;

  -- miss-merge queue
  MissState: enum { MISS_FREE, MISS_REQUEST, MISS_WALK, MISS_FILL };
  MissEntry: record
    state: MissState;
    key: Key;
    marked: boolean;
    snapshot: boolean;
    vgen: Gen;
    pgen: Gen;
  end;

  TokenState: enum { LOOKUP_IDLE, LOOKUP_MISSED, LOOKUP_WAITING };
  Lookup: record
    state: TokenState;
    key: Key;
    entry: Miss;
  end;

  -- a walker fill from acceptance to acknowledge; the fill table proper
  -- starts at the send, and also holds a reverse victim
  FlightState: enum { FLIGHT_FREE, FLIGHT_HELD, FLIGHT_SENT, FLIGHT_DONE };
  VictimState: enum { VICTIM_NONE, VICTIM_HANDOFF, VICTIM_WAIT, VICTIM_SENT };
  FlightEntry: record
    state: FlightState;
    slice: Slice;
    entry: Miss;
    key: Key;
    snapshot: boolean;
    victim: VictimState;
    victim_ppn: EnclavePpn;
    victim_slice: Slice;
  end;

  -- maintenance commands and slice reports
  CommandKind: enum { MAINT_FILL, MAINT_INV_PAGE, MAINT_INV_ASID, MAINT_INV_EID,
                      MAINT_INV_ALL, MAINT_INV_LOCATION };
  Command: record
    kind: CommandKind;
    entry: Miss;
    cache: boolean;
    key: Key;
    asid: Asid;
    ppn: EnclavePpn;
  end;

  ReportKind: enum { REPORT_ACK, REPORT_FILLED, REPORT_REMOVED };
  Report: record
    kind: ReportKind;
    ppn: EnclavePpn;
  end;

  TagKind: enum { TAG_FILL, TAG_EVICT, TAG_SHOOTDOWN };
  Tag: record
    kind: TagKind;
    flight: Flight;
  end;

  ReverseEntry: record
    valid: boolean;
    ppn: EnclavePpn;
    slice: Slice;
  end;

  ShootdownOp: enum { SD_INV_PAGE, SD_INV_ASID, SD_INV_EID, SD_INV_ALL, SD_BLOCK };
  ShootdownState: enum { SD_IDLE, SD_WAIT_FILLS, SD_SEND };

var
  -- configuration, chosen at start
  home_of_key1: Slice;
  home_of_key3: Slice;
  aliased: boolean;
  large_scenario: boolean;

  -- slices (one 4 KB set of one way)
  small: array [Slice] of SmallEntry;
  large: array [Slice] of array [Large] of LargeEntry;
  misses: array [Slice] of array [Miss] of MissEntry;
  lookups: array [Token] of Lookup;

  -- ordered channels
  commands: array [Slice] of array [CommandSlot] of Command;
  command_count: array [Slice] of CommandCount;
  reports: array [Slice] of array [ReportSlot] of Report;
  report_count: array [Slice] of ReportCount;
  tags: array [Slice] of array [CommandSlot] of Tag;
  tag_count: array [Slice] of CommandCount;

  -- sequencer
  flights: array [Flight] of FlightEntry;
  reverse: array [ReverseWay] of ReverseEntry;
  reverse_pointer: ReverseWay;
  -- the block unit remembers four pages, more than a run can block
  remembered: array [EnclavePpn] of boolean;
  sd_state: ShootdownState;
  sd_op: ShootdownOp;
  sd_key: Key;
  sd_asid: Asid;
  sd_ppn: EnclavePpn;
  sd_send: array [Slice] of boolean;
  sd_pending: 0..SLICES;
  shootdowns_left: Budget;

  -- page table generations and the floor set by each acknowledge
  vgen: array [Pte] of Gen;
  vfloor: array [Pte] of Gen;
  pgen: array [EnclavePpn] of Gen;
  pfloor: array [EnclavePpn] of Gen;

-- static page table

function pte_of(k: Key): Pte;
begin
  if k = 3 then return 2; end;
  return k;
end;

function is_large(k: Key): boolean;
begin
  return k >= 2;
end;

function asid_of(k: Key): Asid;
begin
  if k = 3 then return 1; end;
  return 0;
end;

function home(k: Key): Slice;
begin
  switch k
    case 1: return home_of_key1;
    case 3: return home_of_key3;
  else
    return 0;
  end;
end;

function ppn_of(k: Key): EnclavePpn;
begin
  if k = 1 & !aliased then return 1; end;
  return 0;
end;

-- the two scenarios are checked apart, because their product does not fit
-- in the time allowed and they share no page
function used(k: Key): boolean;
begin
  return is_large(k) = large_scenario;
end;

-- one 2 MB region holds keys 2 and 3, and each 4 KB key has its own
function same_region(a: Key; b: Key): boolean;
begin
  return pte_of(a) = pte_of(b);
end;

-- channel helpers

procedure push_command(s: Slice; c: Command; t: Tag);
begin
  assert command_count[s] < DEPTH "command channel overflow";
  commands[s][command_count[s]] := c;
  command_count[s] := command_count[s] + 1;
  assert tag_count[s] < DEPTH "credit overflow";
  tags[s][tag_count[s]] := t;
  tag_count[s] := tag_count[s] + 1;
end;

procedure pop_command(s: Slice);
begin
  for i: CommandSlot do
    if i < command_count[s] - 1 then
      commands[s][i] := commands[s][i + 1];
    end;
  end;
  command_count[s] := command_count[s] - 1;
  undefine commands[s][command_count[s]];
end;

procedure pop_tag(s: Slice);
begin
  for i: CommandSlot do
    if i < tag_count[s] - 1 then
      tags[s][i] := tags[s][i + 1];
    end;
  end;
  tag_count[s] := tag_count[s] - 1;
  undefine tags[s][tag_count[s]];
end;

procedure push_report(s: Slice; kind: ReportKind; p: EnclavePpn);
begin
  assert report_count[s] < REPORTS "report channel overflow";
  reports[s][report_count[s]].kind := kind;
  if kind != REPORT_ACK then
    reports[s][report_count[s]].ppn := p;
  end;
  report_count[s] := report_count[s] + 1;
end;

procedure pop_report(s: Slice);
begin
  for i: ReportSlot do
    if i < report_count[s] - 1 then
      reports[s][i] := reports[s][i + 1];
    end;
  end;
  report_count[s] := report_count[s] - 1;
  undefine reports[s][report_count[s]];
end;

function credit(s: Slice): boolean;
begin
  return tag_count[s] < DEPTH;
end;

-- forward entry removal, with its report

procedure remove_small(s: Slice);
begin
  push_report(s, REPORT_REMOVED, ppn_of(small[s].key));
  undefine small[s];
  small[s].valid := false;
end;

procedure remove_large(s: Slice; l: Large);
begin
  undefine large[s][l];
  large[s][l].valid := false;
end;

procedure free_miss(s: Slice; m: Miss);
begin
  undefine misses[s][m];
  misses[s][m].state := MISS_FREE;
end;

procedure free_flight(f: Flight);
begin
  undefine flights[f];
  flights[f].state := FLIGHT_FREE;
  flights[f].victim := VICTIM_NONE;
end;

-- remembered blocks are forgotten together once no walk of the snapshot
-- is outstanding (a walk stays outstanding until its fill is sent)
procedure check_remembered();
begin
  if !(exists s: Slice do exists m: Miss do
          misses[s][m].state = MISS_WALK & misses[s][m].snapshot end end)
     & !(exists f: Flight do flights[f].state = FLIGHT_HELD & flights[f].snapshot end) then
    for p: EnclavePpn do
      remembered[p] := false;
    end;
  end;
end;

-- fills of a page under block, or remembered, are sent with cache clear
function blocked(k: Key): boolean;
begin
  if is_large(k) then return false; end;
  return (sd_state != SD_IDLE & sd_op = SD_BLOCK & sd_ppn = ppn_of(k))
    | remembered[ppn_of(k)];
end;

-- a hit that leaves must not be older than an acknowledged invalidation
procedure check_hit(k: Key; v: Gen; p: Gen);
begin
  assert v >= vfloor[pte_of(k)] "stale translation answered after its invalidation was acknowledged";
  if !is_large(k) then
    assert p >= pfloor[ppn_of(k)] "blocked page answered after its block was acknowledged";
  end;
end;

-- start: 4 KB enclave pages in one or two slices, with or without an
-- alias, or a 2 MB global page with copies in one or two slices

ruleset configuration: 0..5 do
startstate "configuration"
begin
  large_scenario := configuration >= 4;
  home_of_key1 := configuration % 2;
  aliased := configuration >= 2 & configuration < 4;
  home_of_key3 := configuration % 2;
  for s: Slice do
    undefine small[s];
    small[s].valid := false;
    for l: Large do
      undefine large[s][l];
      large[s][l].valid := false;
    end;
    for m: Miss do
      undefine misses[s][m];
      misses[s][m].state := MISS_FREE;
    end;
    undefine commands[s];
    command_count[s] := 0;
    undefine reports[s];
    report_count[s] := 0;
    undefine tags[s];
    tag_count[s] := 0;
    sd_send[s] := false;
  end;
  for t: Token do
    undefine lookups[t];
    lookups[t].state := LOOKUP_IDLE;
  end;
  for f: Flight do
    undefine flights[f];
    flights[f].state := FLIGHT_FREE;
    flights[f].victim := VICTIM_NONE;
  end;
  for r: ReverseWay do
    undefine reverse[r];
    reverse[r].valid := false;
  end;
  reverse_pointer := 0;
  for p: EnclavePpn do
    remembered[p] := false;
  end;
  sd_state := SD_IDLE;
  undefine sd_op;
  undefine sd_key;
  undefine sd_asid;
  undefine sd_ppn;
  sd_pending := 0;
  shootdowns_left := SHOOTDOWNS;
  for p: Pte do
    vgen[p] := 0;
    vfloor[p] := 0;
  end;
  for p: EnclavePpn do
    pgen[p] := 0;
    pfloor[p] := 0;
  end;
end;
endruleset;

-- lookups: the read, then the miss-queue entry, as separate steps so that a
-- fill can land in between

ruleset t: Token; k: Key do
rule "lookup read"
  used(k) & lookups[t].state = LOOKUP_IDLE
==>
var s: Slice;
begin
  s := home(k);
  if is_large(k) then
    if exists l: Large do large[s][l].valid end then
      for l: Large do
        if large[s][l].valid then
          check_hit(k, large[s][l].vgen, 0);
        end;
      end;
    else
      lookups[t].state := LOOKUP_MISSED;
      lookups[t].key := k;
    end;
  else
    if small[s].valid & small[s].key = k then
      check_hit(k, small[s].vgen, small[s].pgen);
    else
      lookups[t].state := LOOKUP_MISSED;
      lookups[t].key := k;
    end;
  end;
end;
endruleset;

ruleset s: Slice; t: Token; m: Miss do
rule "lookup merges"
  lookups[t].state = LOOKUP_MISSED & home(lookups[t].key) = s
  & misses[s][m].state != MISS_FREE & misses[s][m].key = lookups[t].key
==>
begin
  lookups[t].state := LOOKUP_WAITING;
  lookups[t].entry := m;
end;

rule "lookup allocates a miss entry"
  lookups[t].state = LOOKUP_MISSED & home(lookups[t].key) = s & misses[s][m].state = MISS_FREE
  & !(exists n: Miss do misses[s][n].state != MISS_FREE & misses[s][n].key = lookups[t].key end)
==>
begin
  misses[s][m].state := MISS_REQUEST;
  misses[s][m].key := lookups[t].key;
  misses[s][m].marked := false;
  misses[s][m].snapshot := false;
  lookups[t].state := LOOKUP_WAITING;
  lookups[t].entry := m;
end;
endruleset;

-- walker: reads the page table at the request handshake, returns in any order

ruleset s: Slice; m: Miss do
rule "walk request"
  misses[s][m].state = MISS_REQUEST
==>
begin
  misses[s][m].state := MISS_WALK;
  misses[s][m].vgen := vgen[pte_of(misses[s][m].key)];
  if !is_large(misses[s][m].key) then
    misses[s][m].pgen := pgen[ppn_of(misses[s][m].key)];
  end;
end;
endruleset;

ruleset s: Slice; m: Miss; f: Flight do
rule "walk fill accepted"
  misses[s][m].state = MISS_WALK & flights[f].state = FLIGHT_FREE
==>
begin
  flights[f].state := FLIGHT_HELD;
  flights[f].slice := s;
  flights[f].entry := m;
  flights[f].key := misses[s][m].key;
  flights[f].snapshot := misses[s][m].snapshot;
  misses[s][m].state := MISS_FILL;
  misses[s][m].snapshot := false;
end;
endruleset;

ruleset f: Flight do
rule "fill sent to its slice"
  flights[f].state = FLIGHT_HELD & credit(flights[f].slice)
==>
var c: Command;
var t: Tag;
begin
  undefine c;
  c.kind := MAINT_FILL;
  c.entry := flights[f].entry;
  c.cache := !blocked(flights[f].key);
  undefine t;
  t.kind := TAG_FILL;
  t.flight := f;
  push_command(flights[f].slice, c, t);
  flights[f].state := FLIGHT_SENT;
  flights[f].snapshot := false;
  check_remembered();
end;

rule "fill table takes the reverse victim"
  flights[f].victim = VICTIM_HANDOFF
==>
begin
  flights[f].victim := VICTIM_WAIT;
end;

rule "reverse eviction sent"
  flights[f].victim = VICTIM_WAIT & credit(flights[f].victim_slice)
==>
var c: Command;
var t: Tag;
begin
  undefine c;
  c.kind := MAINT_INV_LOCATION;
  c.ppn := flights[f].victim_ppn;
  undefine t;
  t.kind := TAG_EVICT;
  t.flight := f;
  push_command(flights[f].victim_slice, c, t);
  flights[f].victim := VICTIM_SENT;
end;
endruleset;

-- slice executes the head command; it needs room for every report the
-- command can make

ruleset s: Slice do
rule "slice executes a command"
  command_count[s] > 0 & report_count[s] <= REPORTS - 3
==>
var c: Command;
var k: Key;
var write: boolean;
begin
  c := commands[s][0];
  pop_command(s);
  switch c.kind
  case MAINT_FILL:
    if misses[s][c.entry].state != MISS_FILL then
      error "fill for a miss entry that does not wait for one";
    end;
    k := misses[s][c.entry].key;
    write := c.cache & !misses[s][c.entry].marked;

    -- no second copy
    if write then
      if is_large(k) then
        if !(exists l: Large do large[s][l].valid end) then
          large[s][0].valid := true;
          large[s][0].vgen := misses[s][c.entry].vgen;
        end;
      elsif !(small[s].valid & small[s].key = k) then
        if small[s].valid then
          remove_small(s);
        end;
        small[s].valid := true;
        small[s].key := k;
        small[s].vgen := misses[s][c.entry].vgen;
        small[s].pgen := misses[s][c.entry].pgen;
        push_report(s, REPORT_FILLED, ppn_of(k));
      end;
    end;

    -- answer the entry and every lookup merged with it
    for t: Token do
      if lookups[t].state = LOOKUP_WAITING & home(lookups[t].key) = s & lookups[t].entry = c.entry then
        if write & is_large(k) then
          check_hit(k, misses[s][c.entry].vgen, 0);
        elsif write then
          check_hit(k, misses[s][c.entry].vgen, misses[s][c.entry].pgen);
        end;
        undefine lookups[t];
        lookups[t].state := LOOKUP_IDLE;
      end;
    end;
    free_miss(s, c.entry);

  case MAINT_INV_PAGE:
    if home(c.key) = s & small[s].valid & small[s].key = c.key then
      remove_small(s);
    end;
    if is_large(c.key) then
      for l: Large do
        if large[s][l].valid then
          remove_large(s, l);
        end;
      end;
    end;
    for m: Miss do
      if misses[s][m].state != MISS_FREE & same_region(misses[s][m].key, c.key) then
        misses[s][m].marked := true;
      end;
    end;

  case MAINT_INV_ASID:
    if small[s].valid & asid_of(small[s].key) = c.asid then
      remove_small(s);
    end;
    for m: Miss do
      if misses[s][m].state != MISS_FREE & asid_of(misses[s][m].key) = c.asid then
        misses[s][m].marked := true;
      end;
    end;

  case MAINT_INV_EID:
    if small[s].valid then
      remove_small(s);
    end;
    for m: Miss do
      if misses[s][m].state != MISS_FREE & !is_large(misses[s][m].key) then
        misses[s][m].marked := true;
      end;
    end;

  case MAINT_INV_ALL:
    if small[s].valid then
      remove_small(s);
    end;
    for l: Large do
      if large[s][l].valid then
        remove_large(s, l);
      end;
    end;
    for m: Miss do
      if misses[s][m].state != MISS_FREE then
        misses[s][m].marked := true;
      end;
    end;

  -- written invalid unread, so it can hit another page, and it reports
  -- nothing
  case MAINT_INV_LOCATION:
    undefine small[s];
    small[s].valid := false;
  end;
  push_report(s, REPORT_ACK, 0);
end;
endruleset;

-- sequencer takes one report at a time from a slice

ruleset s: Slice do
rule "sequencer takes a report"
  report_count[s] > 0
==>
var r: Report;
var t: Tag;
begin
  r := reports[s][0];
  pop_report(s);
  if tag_count[s] = 0 then
    error "report without an outstanding command";
  end;
  t := tags[s][0];

  switch r.kind
  case REPORT_ACK:
    pop_tag(s);
    switch t.kind
    case TAG_FILL:
      if flights[t.flight].state != FLIGHT_SENT then
        error "fill acknowledge for a fill that was not sent";
      end;
      if flights[t.flight].victim = VICTIM_NONE then
        free_flight(t.flight);
      else
        flights[t.flight].state := FLIGHT_DONE;
      end;
    case TAG_EVICT:
      if flights[t.flight].victim != VICTIM_SENT then
        error "eviction acknowledge without a sent eviction";
      end;
      if flights[t.flight].state = FLIGHT_DONE then
        free_flight(t.flight);
      else
        flights[t.flight].victim := VICTIM_NONE;
        undefine flights[t.flight].victim_ppn;
        undefine flights[t.flight].victim_slice;
      end;
    case TAG_SHOOTDOWN:
      if sd_pending = 0 then
        error "shootdown acknowledge without a shootdown command";
      end;
      sd_pending := sd_pending - 1;
    end;

  case REPORT_FILLED:
    if t.kind != TAG_FILL then
      error "filled report for a command that is not a fill";
    end;
    -- own entry (left stale by an earlier location invalidation), else a
    -- free way, else the victim
    if exists w: ReverseWay do reverse[w].valid & reverse[w].ppn = r.ppn & reverse[w].slice = s end then
    elsif exists w: ReverseWay do !reverse[w].valid end then
      for w: ReverseWay do
        if !reverse[w].valid & !(exists v: ReverseWay do v < w & !reverse[v].valid end) then
          reverse[w].valid := true;
          reverse[w].ppn := r.ppn;
          reverse[w].slice := s;
        end;
      end;
    else
      -- the victim is held in the fill's own table entry until its
      -- invalidation is acknowledged, so this report never waits
      if flights[t.flight].victim != VICTIM_NONE then
        error "second eviction for one fill";
      end;
      flights[t.flight].victim := (HANDOFF_GAP = 1 ? VICTIM_HANDOFF : VICTIM_WAIT);
      flights[t.flight].victim_ppn := reverse[reverse_pointer].ppn;
      flights[t.flight].victim_slice := reverse[reverse_pointer].slice;
      reverse[reverse_pointer].ppn := r.ppn;
      reverse[reverse_pointer].slice := s;
      if reverse_pointer = RWAYS - 1 then
        reverse_pointer := 0;
      else
        reverse_pointer := reverse_pointer + 1;
      end;
    end;

  -- no match is normal: a block or a reverse eviction took the entry first
  case REPORT_REMOVED:
    for w: ReverseWay do
      if reverse[w].valid & reverse[w].ppn = r.ppn & reverse[w].slice = s then
        undefine reverse[w];
        reverse[w].valid := false;
      end;
    end;
  end;
end;
endruleset;

-- operating system: changes the page table, then asks for a shootdown

procedure accept_shootdown(op: ShootdownOp);
begin
  sd_op := op;
  shootdowns_left := shootdowns_left - 1;
  for s: Slice do
    sd_send[s] := true;
  end;
  sd_state := SD_SEND;
end;

procedure bump_vgen(p: Pte);
begin
  if vgen[p] < MAXGEN then
    vgen[p] := vgen[p] + 1;
  end;
end;

ruleset k: Key do
rule "shootdown: page"
  used(k) & sd_state = SD_IDLE & shootdowns_left > 0
==>
begin
  bump_vgen(pte_of(k));
  sd_key := k;
  sd_asid := asid_of(k);
  accept_shootdown(SD_INV_PAGE);
end;
endruleset;

rule "shootdown: ASID 0"
  sd_state = SD_IDLE & shootdowns_left > 0
==>
begin
  bump_vgen(0);
  bump_vgen(1);
  sd_asid := 0;
  accept_shootdown(SD_INV_ASID);
end;

rule "shootdown: enclave"
  !large_scenario & sd_state = SD_IDLE & shootdowns_left > 0
==>
begin
  bump_vgen(0);
  bump_vgen(1);
  accept_shootdown(SD_INV_EID);
end;

rule "shootdown: all"
  sd_state = SD_IDLE & shootdowns_left > 0
==>
begin
  for p: Pte do
    bump_vgen(p);
  end;
  accept_shootdown(SD_INV_ALL);
end;

-- while a block is under way every fill of its page is sent with cache
-- clear
ruleset p: EnclavePpn do
rule "shootdown: block"
  !large_scenario & sd_state = SD_IDLE & shootdowns_left > 0
==>
begin
  if pgen[p] < MAXGEN then
    pgen[p] := pgen[p] + 1;
  end;
  sd_op := SD_BLOCK;
  sd_ppn := p;
  shootdowns_left := shootdowns_left - 1;
  sd_state := SD_WAIT_FILLS;
end;
endruleset;

-- The block reads the reverse set once no sent fill of its page waits for
-- its acknowledge and no victim of its page is in the fill table. It
-- removes the page's reverse entries itself, remembers the page with the
-- walks outstanding now, and invalidates each location that it found.
rule "block reads the reverse set"
  sd_state = SD_WAIT_FILLS
  & !(exists f: Flight do flights[f].state = FLIGHT_SENT & !is_large(flights[f].key)
                          & ppn_of(flights[f].key) = sd_ppn end)
  & !(exists f: Flight do (flights[f].victim = VICTIM_WAIT | flights[f].victim = VICTIM_SENT)
                          & flights[f].victim_ppn = sd_ppn end)
==>
begin
  for s: Slice do
    sd_send[s] := exists w: ReverseWay do
      reverse[w].valid & reverse[w].ppn = sd_ppn & reverse[w].slice = s end;
  end;
  for w: ReverseWay do
    if reverse[w].valid & reverse[w].ppn = sd_ppn then
      undefine reverse[w];
      reverse[w].valid := false;
    end;
  end;

  remembered[sd_ppn] := true;
  for s: Slice do
    for m: Miss do
      if misses[s][m].state = MISS_WALK then
        misses[s][m].snapshot := true;
      end;
    end;
  end;
  for f: Flight do
    if flights[f].state = FLIGHT_HELD then
      flights[f].snapshot := true;
    end;
  end;
  check_remembered();
  sd_state := SD_SEND;
end;

ruleset s: Slice do
rule "shootdown command sent"
  sd_state = SD_SEND & sd_send[s] & credit(s)
==>
var c: Command;
var t: Tag;
begin
  undefine c;
  switch sd_op
  case SD_INV_PAGE:
    c.kind := MAINT_INV_PAGE;
    c.key := sd_key;
    c.asid := sd_asid;
  case SD_INV_ASID:
    c.kind := MAINT_INV_ASID;
    c.asid := sd_asid;
  case SD_INV_EID:
    c.kind := MAINT_INV_EID;
  case SD_INV_ALL:
    c.kind := MAINT_INV_ALL;
  case SD_BLOCK:
    c.kind := MAINT_INV_LOCATION;
    c.ppn := sd_ppn;
  end;
  undefine t;
  t.kind := TAG_SHOOTDOWN;
  push_command(s, c, t);
  sd_send[s] := false;
  sd_pending := sd_pending + 1;
end;
endruleset;

rule "shootdown acknowledged"
  sd_state = SD_SEND & sd_pending = 0 & !(exists s: Slice do sd_send[s] end)
==>
begin
  switch sd_op
  case SD_INV_PAGE:
    vfloor[pte_of(sd_key)] := vgen[pte_of(sd_key)];
  case SD_INV_ASID:
    vfloor[0] := vgen[0];
    vfloor[1] := vgen[1];
  case SD_INV_EID:
    vfloor[0] := vgen[0];
    vfloor[1] := vgen[1];
  case SD_INV_ALL:
    for p: Pte do
      vfloor[p] := vgen[p];
    end;
  case SD_BLOCK:
    pfloor[sd_ppn] := pgen[sd_ppn];
  end;
  sd_state := SD_IDLE;
  undefine sd_op;
  undefine sd_key;
  undefine sd_asid;
  undefine sd_ppn;
end;

-- end of a run: everything drained, nothing left to do
function quiescent(): boolean;
begin
  return shootdowns_left = 0 & sd_state = SD_IDLE
    & (forall p: EnclavePpn do !remembered[p] end)
    & (forall s: Slice do command_count[s] = 0 & report_count[s] = 0 & tag_count[s] = 0 end)
    & (forall f: Flight do flights[f].state = FLIGHT_FREE end)
    & (forall s: Slice do forall m: Miss do misses[s][m].state = MISS_FREE end end)
    & (forall t: Token do lookups[t].state = LOOKUP_IDLE end);
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- invariants

-- DR-3, DR-4: nothing cached is older than an acknowledged invalidation
invariant "no stale translation after an acknowledge"
  forall s: Slice do
    (small[s].valid -> small[s].vgen >= vfloor[pte_of(small[s].key)]
                       & small[s].pgen >= pfloor[ppn_of(small[s].key)])
    & forall l: Large do large[s][l].valid -> large[s][l].vgen >= vfloor[2] end
  end;

-- DR-7
invariant "no second copy of a 2 MB page in one slice"
  forall s: Slice do
    forall l: Large do forall n: Large do
      (l != n & large[s][l].valid) -> !large[s][n].valid
    end end
  end;

-- Every enclave forward entry can be found by a block: through a reverse
-- entry, a filled report still on its way, a victim held for its
-- invalidation, or a location invalidation already due in its slice. A
-- removed report after the last filled report would take the entry away,
-- so it counts against. Reverse entries without a forward entry are stale
-- and allowed.
function last_report(s: Slice; p: EnclavePpn): 0..2;
var last: 0..2;
begin
  last := 0;
  for i: ReportSlot do
    if i < report_count[s] & reports[s][i].kind != REPORT_ACK & reports[s][i].ppn = p then
      last := (reports[s][i].kind = REPORT_FILLED ? 1 : 2);
    end;
  end;
  return last;
end;

function accounted(s: Slice; p: EnclavePpn): boolean;
begin
  switch last_report(s, p)
  case 1:
    return true;
  case 2:
    return false;
  else
    return (exists w: ReverseWay do reverse[w].valid & reverse[w].ppn = p & reverse[w].slice = s end)
      | (exists f: Flight do flights[f].victim != VICTIM_NONE
                             & flights[f].victim_ppn = p & flights[f].victim_slice = s end)
      | (sd_state = SD_SEND & sd_op = SD_BLOCK & sd_send[s])
      | (exists i: CommandSlot do i < command_count[s] & commands[s][i].kind = MAINT_INV_LOCATION end);
  end;
end;

invariant "every enclave forward entry has at least one reverse entry"
  forall s: Slice do
    (small[s].valid & !is_large(small[s].key)) -> accounted(s, ppn_of(small[s].key))
  end;

liveness "every run can drain"
  quiescent();
