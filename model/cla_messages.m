-- Sharjah-CLA message model: host requests, memory traffic, metadata fill and eviction, repack, parked reads

const
  -- size
  PAGES: 1;
  PAIRS: 2;
  WAYS: 1;
  TRACKER_DEPTH: 2;
  REQUESTS: 4;
  HOST_QUEUE_DEPTH: 2;
  RESPONSE_SLOTS: 3;
  SPARE_REGIONS: 1;
  INITIAL_CAPACITY: 2;
  INITIAL_EVEN_CLASS: 3;
  INITIAL_ODD_CLASS: 4;
  WRITE_CLASSES: 3;

  -- rule switches
  FT_RULE: 0;
  LAYOUT_RULE: 0;
  EARLY_RELEASE: false;
  HOLD_WRITES_TO_END: true;

  LINES: 2 * PAIRS;
  REGION_BINS: 2 * PAIRS;
  REGIONS: PAGES + SPARE_REGIONS;
  BINS: REGIONS * REGION_BINS;
  INITIAL_IDS: PAGES * LINES;
  IDS: INITIAL_IDS + REQUESTS;

type
  Page: 0..PAGES-1;
  Pair: 0..PAIRS-1;
  Line: 0..LINES-1;
  Class: 0..8;
  Granule: 0..7;
  WriteId: 0..IDS;
  Region: 0..REGIONS-1;
  Bin: 0..BINS-1;
  BinIndex: 0..REGION_BINS-1;
  BinCount: 0..REGION_BINS;
  Capacity: PAIRS..REGION_BINS;
  Way: 0..WAYS-1;
  Slot: scalarset(RESPONSE_SLOTS);
  QueueIndex: 0..HOST_QUEUE_DEPTH-1;
  QueueCount: 0..HOST_QUEUE_DEPTH;
  EntryIndex: 0..TRACKER_DEPTH-1;
  EntryCount: 0..TRACKER_DEPTH;
  Operation: 0..WRITE_CLASSES;
  RequestCount: 0..REQUESTS;

  BinData: array[Granule] of WriteId;

  PageRecord: record
    region: Region;
    capacity: Capacity;
    split: array[Pair] of boolean;
    class: array[Line] of Class;
  end;

  Expected: record
    id: WriteId;
    class: Class;
  end;

  Request: record
    write: boolean;
    page: Page;
    line: Line;
    class: Class;
    id: WriteId;
  end;

  HostRequest: record
    write: boolean;
    page: Page;
    line: Line;
    bin: Bin;
    class: Class;
    id: WriteId;
    expect: Expected;
    before_repack: boolean;
  end;

  ResponseKind: enum { HOST_READ, FILL, REPACK_READ, REISSUED_READ };

  Response: record
    valid: boolean;
    kind: ResponseKind;
    data: BinData;
    fill: PageRecord;
    index: BinIndex;
    page: Page;
    line: Line;
    class: Class;
    expect: Expected;
  end;

  CacheWay: record
    valid: boolean;
    dirty: boolean;
    filling: boolean;
    page: Page;
    rec: PageRecord;
  end;

  MissState: enum { MISS_IDLE, MISS_WRITEBACK, MISS_FILL, MISS_WAIT };

  RepackState: enum { RP_IDLE, RP_DRAIN, RP_READ, RP_LAYOUT, RP_WRITE, RP_UPDATE, RP_RELEASE };

  Entry: record
    line: Line;
    class: Class;
    expect: Expected;
    written: boolean;
    late: boolean;
    data: BinData;
  end;

var
  -- host
  issued: RequestCount;
  head_valid: boolean;
  head: Request;
  expect: array[Page] of array[Line] of Expected;

  -- metadata cache, one set
  ways: array[Way] of CacheWay;

  -- memory request queue for host requests
  host_queue: array[QueueIndex] of HostRequest;
  host_count: QueueCount;

  -- memory side
  bins: array[Bin] of BinData;
  meta: array[Page] of PageRecord;
  responses: array[Slot] of Response;

  -- miss handler
  miss_state: MissState;
  miss_page: Page;
  miss_way: Way;
  victim_page: Page;
  victim_record: PageRecord;

  -- repack engine
  rp_state: RepackState;
  rp_page: Page;
  rp_way: Way;
  rp_record: PageRecord;
  rp_new: PageRecord;
  rp_held_line: Line;
  rp_held_id: WriteId;
  rp_sent: BinCount;
  rp_received: array[BinIndex] of boolean;
  rp_buffer: array[BinIndex] of BinData;
  rp_pointer: BinCount;
  rp_relocated: boolean;

  -- read tracker
  tracker: array[EntryIndex] of Entry;
  tracker_count: EntryCount;

  -- region queues and software
  free_valid: boolean;
  free_region: Region;
  released_valid: boolean;
  released_region: Region;
  software_regions: array[Region] of boolean;
  region_used: array[Region] of boolean;
  region_page: array[Region] of Page;


-- fit rules

function pair_fits(fit_rule: 0..1; a: Class; b: Class): boolean;
begin
  if fit_rule = 0 then
    return a + b <= 8;
  else
    return a + b <= 7 | (a + b = 8 & (a = 4 | a = 0 | b = 0));
  endif;
end;

function write_class(op: Operation): Class;
begin
  switch op
    case 0: return 5;
    case 1: return 4;
    else return 0;
  endswitch;
end;

function is_write(op: Operation): boolean;
begin
  return op < WRITE_CLASSES;
end;


-- layout

function buddy(line: Line): Line;
begin
  if line % 2 = 0 then return line + 1; else return line - 1; endif;
end;

function bin_count(r: PageRecord): BinCount;
var n: BinCount;
begin
  n := PAIRS;
  for i: Pair do
    if r.split[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function bin_index(r: PageRecord; line: Line): BinIndex;
var n: BinCount;
begin
  n := line / 2;
  for i: Pair do
    if i < line / 2 & r.split[i] then n := n + 1; endif;
  endfor;
  if line % 2 = 1 & r.split[line / 2] then n := n + 1; endif;
  return n;
end;

function bin_address(r: PageRecord; line: Line): Bin;
begin
  return r.region * REGION_BINS + bin_index(r, line);
end;

function first_granule(line: Line; c: Class): Granule;
begin
  if line % 2 = 0 then return 0; else return 8 - c; endif;
end;

function in_line(line: Line; c: Class; g: Granule): boolean;
begin
  if line % 2 = 0 then return g < c; else return g >= 8 - c; endif;
end;

function line_matches(data: BinData; line: Line; c: Class; id: WriteId): boolean;
begin
  for g: Granule do
    if in_line(line, c, g) then
      if isundefined(data[g]) then return false; endif;
      if data[g] != id then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure copy_granule(var target: BinData; source: BinData; g: Granule);
begin
  if isundefined(source[g]) then undefine target[g]; else target[g] := source[g]; endif;
end;


-- metadata cache

function resident(p: Page): boolean;
begin
  for w: Way do
    if ways[w].valid & ways[w].page = p then return true; endif;
  endfor;
  return false;
end;

function way_of(p: Page): Way;
begin
  for w: Way do
    if ways[w].valid & ways[w].page = p then return w; endif;
  endfor;
  error "page not resident";
end;

function repack_active(): boolean;
begin
  return rp_state != RP_IDLE;
end;

function under_repack(p: Page): boolean;
begin
  return repack_active() & rp_page = p;
end;

-- Writes stay held until the last parked read of the page has left the tracker.
function writes_held(p: Page): boolean;
begin
  if HOLD_WRITES_TO_END then
    return under_repack(p);
  else
    return under_repack(p) & rp_state != RP_RELEASE;
  endif;
end;

function protected_way(w: Way): boolean;
begin
  return repack_active() & rp_way = w;
end;


-- response pool

function response_room(): boolean;
begin
  return exists s: Slot do !responses[s].valid endexists;
end;

procedure add_response(r: Response);
var placed: boolean;
begin
  placed := false;
  for s: Slot do
    if !placed & !responses[s].valid then
      responses[s] := r;
      responses[s].valid := true;
      placed := true;
    endif;
  endfor;
  assert placed "response pool overflow";
end;

procedure host_return(class: Class; data: BinData; line: Line; e: Expected);
begin
  assert class = e.class "read returned the wrong class";
  assert line_matches(data, line, class, e.id) "read returned data other than the youngest older write";
end;


-- memory

procedure check_region(p: Page; b: Bin);
begin
  assert region_used[b / REGION_BINS] & region_page[b / REGION_BINS] = p "request to a region the page does not own";
end;

procedure memory_write(b: Bin; line: Line; c: Class; id: WriteId);
begin
  for g: Granule do
    if in_line(line, c, g) then bins[b][g] := id; endif;
  endfor;
end;

procedure memory_read(kind: ResponseKind; b: Bin; p: Page; line: Line; c: Class; e: Expected);
var r: Response;
begin
  undefine r;
  r.kind := kind;
  r.data := bins[b];
  r.page := p;
  r.line := line;
  r.class := c;
  r.expect := e;
  add_response(r);
end;


-- host queue

procedure host_push(q: HostRequest);
begin
  host_queue[host_count] := q;
  host_count := host_count + 1;
end;

procedure host_pop();
begin
  for i: QueueIndex do
    if i + 1 < host_count then host_queue[i] := host_queue[i + 1]; endif;
  endfor;
  host_count := host_count - 1;
  undefine host_queue[host_count];
end;

function drained(): boolean;
begin
  for i: QueueIndex do
    if i < host_count then
      if host_queue[i].before_repack then return false; endif;
    endif;
  endfor;
  return true;
end;


-- tracker

procedure tracker_pop();
begin
  for i: EntryIndex do
    if i + 1 < tracker_count then tracker[i] := tracker[i + 1]; endif;
  endfor;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

function release_enabled(): boolean;
begin
  if tracker_count = 0 then return false; endif;
  if EARLY_RELEASE then
    return (rp_state = RP_WRITE | rp_state = RP_UPDATE | rp_state = RP_RELEASE)
           & (tracker[0].written | tracker[0].late);
  else
    return rp_state = RP_RELEASE;
  endif;
end;


-- repack layout and bin assembly

function line_written(line: Line): boolean;
begin
  switch rp_state
    case RP_WRITE: return bin_index(rp_new, line) < rp_pointer;
    case RP_UPDATE, RP_RELEASE: return true;
    else return false;
  endswitch;
end;

function assemble(k: BinIndex): BinData;
var data: BinData;
    source: BinIndex;
begin
  undefine data;
  for j: Line do
    if bin_index(rp_new, j) = k then
      source := bin_index(rp_record, j);
      for g: Granule do
        if in_line(j, rp_record.class[j], g) then
          if j = rp_held_line then
            data[g] := rp_held_id;
          else
            copy_granule(data, rp_buffer[source], g);
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return data;
end;


-- owner of a page's record

function owner_record(p: Page): PageRecord;
begin
  if under_repack(p) & rp_state != RP_RELEASE then
    return rp_record;
  endif;
  for w: Way do
    if ways[w].valid & ways[w].page = p then return ways[w].rec; endif;
  endfor;
  if miss_state = MISS_WRITEBACK & victim_page = p then return victim_record; endif;
  return meta[p];
end;

function owner_class(p: Page; j: Line): Class;
var r: PageRecord;
begin
  r := owner_record(p);
  return r.class[j];
end;

function owner_fits(p: Page; i: Pair): boolean;
var r: PageRecord;
begin
  r := owner_record(p);
  return r.split[i] | pair_fits(FT_RULE, r.class[2 * i], r.class[2 * i + 1]);
end;

function owner_holds_writes(p: Page): boolean;
var r: PageRecord;
begin
  r := owner_record(p);
  for j: Line do
    if r.class[j] != expect[p][j].class then return false; endif;
  endfor;
  return true;
end;

function owner_within_capacity(p: Page): boolean;
var r: PageRecord;
begin
  r := owner_record(p);
  return bin_count(r) <= r.capacity;
end;

function memory_holds_writes(p: Page): boolean;
var r: PageRecord;
begin
  r := owner_record(p);
  for j: Line do
    if expect[p][j].class != 0 then
      if !line_matches(bins[bin_address(r, j)], j, expect[p][j].class, expect[p][j].id) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- FT: the head request meets the metadata

function head_can_commit(): boolean;
var w: Way;
    r: PageRecord;
    buddy_class: Class;
begin
  if !head_valid | miss_state != MISS_IDLE | !resident(head.page) then return false; endif;
  if under_repack(head.page) then
    if head.write then
      if writes_held(head.page) then return false; endif;
    else
      if owner_class(head.page, head.line) = 0 then return true; endif;
      return tracker_count < TRACKER_DEPTH;
    endif;
  endif;
  w := way_of(head.page);
  r := ways[w].rec;
  if !head.write then
    return r.class[head.line] = 0 | host_count < HOST_QUEUE_DEPTH;
  endif;
  buddy_class := r.class[buddy(head.line)];
  if !r.split[head.line / 2] & !pair_fits(FT_RULE, head.class, buddy_class) then
    return !repack_active();
  endif;
  return head.class = 0 | host_count < HOST_QUEUE_DEPTH;
end;

procedure commit_head();
var w: Way;
    r: PageRecord;
    q: HostRequest;
    e: Entry;
    c: Class;
begin
  w := way_of(head.page);
  undefine q;

  if !head.write & under_repack(head.page) then
    c := owner_class(head.page, head.line);
    if c = 0 then
      assert expect[head.page][head.line].class = 0 "zero read during repack expected data";
    else
      undefine e;
      e.line := head.line;
      e.class := c;
      e.expect := expect[head.page][head.line];
      e.written := false;
      e.late := line_written(head.line);
      tracker[tracker_count] := e;
      tracker_count := tracker_count + 1;
    endif;

  elsif !head.write then
    r := ways[w].rec;
    c := r.class[head.line];
    if c = 0 then
      assert expect[head.page][head.line].class = 0 "zero read where a line was written";
    else
      q.write := false;
      q.page := head.page;
      q.line := head.line;
      q.bin := bin_address(r, head.line);
      q.class := c;
      q.expect := expect[head.page][head.line];
      q.before_repack := false;
      host_push(q);
    endif;

  else
    r := ways[w].rec;
    expect[head.page][head.line].id := head.id;
    expect[head.page][head.line].class := head.class;
    if !r.split[head.line / 2] & !pair_fits(FT_RULE, head.class, r.class[buddy(head.line)]) then
      -- overflow: the write retires inside the repack
      r.class[head.line] := head.class;
      rp_state := RP_DRAIN;
      rp_page := head.page;
      rp_way := w;
      rp_record := r;
      rp_held_line := head.line;
      rp_held_id := head.id;
      rp_sent := 0;
      for k: BinIndex do rp_received[k] := false; endfor;
      for i: QueueIndex do
        if i < host_count then host_queue[i].before_repack := true; endif;
      endfor;
    else
      ways[w].rec.class[head.line] := head.class;
      ways[w].dirty := true;
      if head.class != 0 then
        q.write := true;
        q.page := head.page;
        q.line := head.line;
        q.bin := bin_address(r, head.line);
        q.class := head.class;
        q.id := head.id;
        q.before_repack := false;
        host_push(q);
      endif;
    endif;
  endif;

  head_valid := false;
  undefine head;
end;


function quiescent(): boolean;
begin
  return issued = REQUESTS & !head_valid & host_count = 0 & miss_state = MISS_IDLE & rp_state = RP_IDLE
         & tracker_count = 0 & forall s: Slot do !responses[s].valid endforall;
end;


--------------------------------------------------------------------------------
-- rules

-- host
ruleset p: Page; j: Line; op: Operation do
  rule "host request"
    !head_valid & issued < REQUESTS
  ==>
  begin
    head_valid := true;
    head.page := p;
    head.line := j;
    head.write := is_write(op);
    if is_write(op) then
      head.class := write_class(op);
      head.id := INITIAL_IDS + issued + 1;
    else
      undefine head.class;
      undefine head.id;
    endif;
    issued := issued + 1;
  end;
endruleset;

rule "FT commit"
  head_can_commit()
==>
begin
  commit_head();
end;

-- miss: the victim is any way but the one of the page under repack (tree-PLRU covers a subset of these choices)
ruleset w: Way do
  rule "miss start"
    head_valid & miss_state = MISS_IDLE & !resident(head.page) & !protected_way(w)
    & !ways[w].filling
  ==>
  begin
    miss_page := head.page;
    miss_way := w;
    if ways[w].valid & ways[w].dirty then
      victim_page := ways[w].page;
      victim_record := ways[w].rec;
      miss_state := MISS_WRITEBACK;
    else
      miss_state := MISS_FILL;
    endif;
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].filling := true;
    undefine ways[w].page;
    undefine ways[w].rec;
  end;
endruleset;

-- memory port: a free choice among the sources stands for the fixed priority under every timing
rule "memory takes victim write-back"
  miss_state = MISS_WRITEBACK
==>
begin
  meta[victim_page] := victim_record;
  undefine victim_page;
  undefine victim_record;
  miss_state := MISS_FILL;
end;

rule "memory takes fill read"
  miss_state = MISS_FILL & response_room()
==>
var r: Response;
begin
  undefine r;
  r.kind := FILL;
  r.fill := meta[miss_page];
  add_response(r);
  miss_state := MISS_WAIT;
end;

rule "memory takes host request"
  host_count > 0 & (host_queue[0].write | response_room())
==>
var q: HostRequest;
begin
  q := host_queue[0];
  check_region(q.page, q.bin);
  if q.write then
    memory_write(q.bin, q.line, q.class, q.id);
  else
    memory_read(HOST_READ, q.bin, q.page, q.line, q.class, q.expect);
  endif;
  host_pop();
end;

rule "memory takes repack read"
  rp_state = RP_READ & rp_sent < bin_count(rp_record) & response_room()
==>
var r: Response;
    b: Bin;
begin
  b := rp_record.region * REGION_BINS + rp_sent;
  check_region(rp_page, b);
  undefine r;
  r.kind := REPACK_READ;
  r.data := bins[b];
  r.index := rp_sent;
  add_response(r);
  rp_sent := rp_sent + 1;
end;

rule "memory takes repack write"
  rp_state = RP_WRITE
==>
var data: BinData;
    b: Bin;
begin
  data := assemble(rp_pointer);
  b := rp_new.region * REGION_BINS + rp_pointer;
  check_region(rp_page, b);
  bins[b] := data;
  for i: EntryIndex do
    if i < tracker_count then
      if bin_index(rp_new, tracker[i].line) = rp_pointer then
        assert !tracker[i].late & !tracker[i].written "bin written twice for one parked read";
        tracker[i].data := data;
        tracker[i].written := true;
      endif;
    endif;
  endfor;
  rp_pointer := rp_pointer + 1;
  if rp_pointer = bin_count(rp_new) then rp_state := RP_UPDATE; endif;
end;

-- responses come back in any order
ruleset s: Slot do
  rule "memory response"
    responses[s].valid
  ==>
  var r: Response;
  begin
    r := responses[s];
    undefine responses[s];
    responses[s].valid := false;
    switch r.kind
      case HOST_READ, REISSUED_READ:
        host_return(r.class, r.data, r.line, r.expect);
      case FILL:
        assert miss_state = MISS_WAIT "fill response without a miss waiting";
        assert ways[miss_way].filling "fill response for a way not being filled";
        ways[miss_way].valid := true;
        ways[miss_way].dirty := false;
        ways[miss_way].filling := false;
        ways[miss_way].page := miss_page;
        ways[miss_way].rec := r.fill;
        miss_state := MISS_IDLE;
        undefine miss_page;
        undefine miss_way;
      case REPACK_READ:
        assert rp_state = RP_READ "repack read response outside the read step";
        assert !rp_received[r.index] "second response for one old bin";
        rp_buffer[r.index] := r.data;
        rp_received[r.index] := true;
    endswitch;
  end;
endruleset;

-- repack engine
rule "repack drained"
  rp_state = RP_DRAIN & drained()
==>
begin
  rp_state := RP_READ;
end;

rule "repack read done"
  rp_state = RP_READ & rp_sent = bin_count(rp_record)
  & forall k: BinIndex do k >= bin_count(rp_record) | rp_received[k] endforall
==>
var n: PageRecord;
begin
  n := rp_record;
  for i: Pair do
    n.split[i] := !pair_fits(LAYOUT_RULE, n.class[2 * i], n.class[2 * i + 1]);
  endfor;
  rp_new := n;
  rp_state := RP_LAYOUT;
end;

rule "repack layout in place"
  rp_state = RP_LAYOUT & bin_count(rp_new) <= rp_new.capacity
==>
begin
  rp_relocated := false;
  rp_pointer := 0;
  rp_state := RP_WRITE;
end;

rule "repack relocates"
  rp_state = RP_LAYOUT & bin_count(rp_new) > rp_new.capacity & free_valid
==>
begin
  assert !region_used[free_region] "free region still in use";
  region_used[free_region] := true;
  region_page[free_region] := rp_page;
  rp_new.region := free_region;
  rp_new.capacity := REGION_BINS;
  free_valid := false;
  undefine free_region;
  rp_relocated := true;
  rp_pointer := 0;
  rp_state := RP_WRITE;
end;

rule "repack update"
  rp_state = RP_UPDATE & (!rp_relocated | !released_valid)
==>
begin
  assert ways[rp_way].valid & ways[rp_way].page = rp_page "page under repack lost its way";
  ways[rp_way].rec := rp_new;
  ways[rp_way].dirty := true;
  if rp_relocated then
    released_valid := true;
    released_region := rp_record.region;
    region_used[rp_record.region] := false;
    undefine region_page[rp_record.region];
  endif;
  rp_state := RP_RELEASE;
end;

rule "repack ends"
  rp_state = RP_RELEASE & tracker_count = 0
==>
begin
  rp_state := RP_IDLE;
  undefine rp_page;
  undefine rp_way;
  undefine rp_record;
  undefine rp_new;
  undefine rp_held_line;
  undefine rp_held_id;
  undefine rp_sent;
  undefine rp_received;
  undefine rp_buffer;
  undefine rp_pointer;
  undefine rp_relocated;
end;

-- tracker release, oldest first
rule "tracker releases captured read"
  release_enabled() & tracker[0].written
==>
begin
  host_return(tracker[0].class, tracker[0].data, tracker[0].line, tracker[0].expect);
  tracker_pop();
end;

rule "memory takes reissued read"
  release_enabled() & !tracker[0].written & response_room()
==>
begin
  assert tracker[0].late "parked read released without data";
  check_region(rp_page, bin_address(rp_new, tracker[0].line));
  memory_read(REISSUED_READ, bin_address(rp_new, tracker[0].line), rp_page, tracker[0].line,
              tracker[0].class, tracker[0].expect);
  tracker_pop();
end;

-- software keeps the region queues
-- Software acts only when the engine waits on a queue, because an earlier push or pop leads to the same
-- states one step sooner.
function engine_needs_region(): boolean;
begin
  return rp_state = RP_LAYOUT & bin_count(rp_new) > rp_new.capacity & !free_valid;
end;

ruleset r: Region do
  rule "software pushes free region"
    software_regions[r] & engine_needs_region()
  ==>
  begin
    software_regions[r] := false;
    free_valid := true;
    free_region := r;
  end;
endruleset;

rule "software pops released region"
  released_valid & ((rp_state = RP_UPDATE & rp_relocated)
                    | (engine_needs_region() & !exists r: Region do software_regions[r] endexists))
==>
begin
  software_regions[released_region] := true;
  released_valid := false;
  undefine released_region;
end;

rule "all requests complete"
  quiescent()
==>
begin
end;


--------------------------------------------------------------------------------
-- initial state: every page set up by software, no page resident

startstate
var r: PageRecord;
begin
  issued := 0;
  head_valid := false;
  undefine head;
  undefine bins;
  for p: Page do
    r.region := p;
    r.capacity := INITIAL_CAPACITY;
    for i: Pair do
      r.split[i] := false;
      r.class[2 * i] := INITIAL_EVEN_CLASS;
      r.class[2 * i + 1] := INITIAL_ODD_CLASS;
    endfor;
    meta[p] := r;
    for j: Line do
      expect[p][j].id := 1 + p * LINES + j;
      expect[p][j].class := r.class[j];
      memory_write(bin_address(r, j), j, r.class[j], expect[p][j].id);
    endfor;
  endfor;
  for w: Way do
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].filling := false;
    undefine ways[w].page;
    undefine ways[w].rec;
  endfor;
  undefine host_queue;
  host_count := 0;
  for s: Slot do
    undefine responses[s];
    responses[s].valid := false;
  endfor;
  miss_state := MISS_IDLE;
  undefine miss_page;
  undefine miss_way;
  undefine victim_page;
  undefine victim_record;
  rp_state := RP_IDLE;
  undefine rp_page;
  undefine rp_way;
  undefine rp_record;
  undefine rp_new;
  undefine rp_held_line;
  undefine rp_held_id;
  undefine rp_sent;
  undefine rp_received;
  undefine rp_buffer;
  undefine rp_pointer;
  undefine rp_relocated;
  undefine tracker;
  tracker_count := 0;
  free_valid := false;
  undefine free_region;
  released_valid := false;
  undefine released_region;
  for g: Region do
    software_regions[g] := g >= PAGES;
    region_used[g] := g < PAGES;
    if g < PAGES then region_page[g] := g; else undefine region_page[g]; endif;
  endfor;
end;


--------------------------------------------------------------------------------
-- properties

invariant "one way per page"
  forall p: Page do
    forall v: Way do forall w: Way do
      v = w | !ways[v].valid | !ways[w].valid | ways[v].page != p | ways[w].page != p
    endforall endforall
  endforall;

invariant "victim record has one owner during its write-back"
  miss_state != MISS_WRITEBACK | !resident(victim_page);

invariant "page under repack stays resident"
  !repack_active() | (ways[rp_way].valid & ways[rp_way].page = rp_page);

invariant "owner record holds every committed write"
  forall p: Page do owner_holds_writes(p) endforall;

invariant "clean way matches memory"
  forall w: Way do
    !ways[w].valid | ways[w].dirty | under_repack(ways[w].page) | ways[w].rec = meta[ways[w].page]
  endforall;

invariant "shared pairs fit the FT rule"
  forall p: Page do
    under_repack(p) | forall i: Pair do owner_fits(p, i) endforall
  endforall;

invariant "bin count within capacity"
  forall p: Page do owner_within_capacity(p) endforall;

invariant "memory holds the youngest write of every line"
  !quiescent() | forall p: Page do memory_holds_writes(p) endforall;

liveness "every request completes"
  quiescent();
