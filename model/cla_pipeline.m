-- Sharjah-CLA request pipeline, IN to MQ, one rule firing per clock cycle

const
  -- size
  PAGES: 2;
  WAYS: 2;
  REQUESTS: 4;
  QUEUE_DEPTH: 4;
  MEMORY_QUEUE_DEPTH: 6;
  TRACKER_DEPTH: 1;
  OPERATIONS: 2;
  SCENARIO: 0;

  -- rule switches
  FT_RULE: 0;
  LAYOUT_RULE: 0;
  REPACK_SELECT_IN_FT: false;
  OPEN_PAGE_COPY: true;
  OVERFLOW_REPLAY: true;
  DRAIN_RULE: 1;
  REPACK_LIVE_IN_FT: true;

  CHOICES: PAGES * 2 * OPERATIONS;

type
  Page: 0..PAGES-1;
  Way: 0..WAYS-1;
  Line: 0..1;
  Class: 0..8;
  Seq: 0..REQUESTS-1;
  SeqCount: 0..REQUESTS;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  MemoryIndex: 0..MEMORY_QUEUE_DEPTH-1;
  MemoryCount: 0..MEMORY_QUEUE_DEPTH;
  TrackerCount: 0..TRACKER_DEPTH;
  Choice: 0..CHOICES;

  PageRecord: record
    split: boolean;
    class: array[Line] of Class;
  end;

  Request: record
    seq: Seq;
    page: Page;
    line: Line;
    write: boolean;
    class: Class;
  end;

  Holder: record
    valid: boolean;
    page: Page;
    way: Way;
    rec: PageRecord;
  end;

  CacheWay: record
    valid: boolean;
    dirty: boolean;
    page: Page;
    rec: PageRecord;
  end;

  Select: enum { USE_OWN, USE_OPEN, USE_REPACK };

  Stage: record
    valid: boolean;
    req: Request;
  end;

  TagStage: record
    valid: boolean;
    req: Request;
    hit: boolean;
    way: Way;
    rec: PageRecord;
  end;

  FitStage: record
    valid: boolean;
    req: Request;
    hit: boolean;
    way: Way;
    own: PageRecord;
    sel: Select;
    repack_page: boolean;
  end;

  AddressStage: record
    valid: boolean;
    req: Request;
    memory: boolean;
    retire: boolean;
  end;

  MissState: enum { MISS_IDLE, MISS_CLOSE, MISS_VICTIM, MISS_WRITEBACK, MISS_FILL, MISS_INSTALL };

  RepackPhase: enum { RP_IDLE, RP_DRAIN, RP_BUSY, RP_HANDOFF, RP_RELEASE };

  Repack: record
    phase: RepackPhase;
    page: Page;
    way: Way;
    holds_record: boolean;
    rec: PageRecord;
    seq: Seq;
    drain_all: boolean;
    drain_limit: Seq;
  end;

  MemoryRequest: record
    seq: Seq;
    page: Page;
  end;

  ReplayCause: enum { NO_CAUSE, CAUSE_MISS, CAUSE_REPACK_WRITE, CAUSE_TRACKER_FULL, CAUSE_ENGINE_BUSY };

var
  -- host and request queue
  issued: SeqCount;
  committed: SeqCount;
  ingress: Stage;
  queue: array[QueueIndex] of Request;
  queue_count: QueueCount;
  next_issue: QueueCount;
  cause: ReplayCause;
  busy_replay: boolean;
  overflow_replay: boolean;

  -- stages
  rd: Stage;
  ts: TagStage;
  ft: FitStage;
  ad: AddressStage;
  mq: AddressStage;
  memory_queue: array[MemoryIndex] of MemoryRequest;
  memory_count: MemoryCount;

  -- tables
  ways: array[Way] of CacheWay;
  open_page: Holder;
  write_back: Holder;
  rp: Repack;
  tracker_count: TrackerCount;
  meta: array[Page] of PageRecord;

  -- miss handler
  miss_state: MissState;
  miss_page: Page;
  miss_way: Way;

  -- reference: every committed write applied in order
  ghost: array[Page] of PageRecord;


-- fit rules

function pair_fits(fit_rule: 0..1; a: Class; b: Class): boolean;
begin
  if fit_rule = 0 then
    return a + b <= 8;
  else
    return a + b <= 7 | (a + b = 8 & (a = 4 | a = 0 | b = 0));
  endif;
end;

function write_class(op: 0..OPERATIONS-1): Class;
begin
  switch op
    case 1: return 5;
    case 2: return 4;
    else return 0;
  endswitch;
end;

-- SCENARIO limits the host to one of the directed cases, 0 lets it send anything (op 0 is a read)
function allowed(seq: Seq; page: Page; line: Line; op: 0..OPERATIONS-1): boolean;
begin
  switch SCENARIO
    case 1:
      -- write P, one request to Q, write P's buddy line
      switch seq
        case 0: return page = 0 & line = 1 & op != 0;
        case 1: return page = 1;
        case 2: return page = 0 & line = 0 & op != 0;
        else return false;
      endswitch;
    case 2:
      -- pages P, Q, R, P
      switch seq
        case 0: return page = 0 & op != 0;
        case 1: return page = 1 & op != 0;
        case 2: return page = 2 & op != 0;
        else return page = 0;
      endswitch;
    case 3:
      -- a miss to R, a request to a page that may be its victim, R again
      switch seq
        case 0: return page = 2;
        case 1: return page != 2;
        else return page = 2;
      endswitch;
    case 4:
      -- an overflow of P, then writes and reads to P
      switch seq
        case 0: return page = 0 & line = 0 & op = 1;
        case 1: return page = 0;
        case 2: return page = 0;
        else return false;
      endswitch;
    else
      return true;
  endswitch;
end;


-- tables

function lookup_hit(p: Page): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].page = p endexists;
end;

function lookup_way(p: Page): Way;
begin
  for w: Way do
    if ways[w].valid & ways[w].page = p then return w; endif;
  endfor;
  error "lookup of an absent page";
end;

function repack_on(p: Page): boolean;
begin
  return rp.phase != RP_IDLE & rp.page = p;
end;

function owner_record(p: Page): PageRecord;
begin
  if open_page.valid & open_page.page = p then return open_page.rec; endif;
  if rp.phase != RP_IDLE & rp.holds_record & rp.page = p then return rp.rec; endif;
  if write_back.valid & write_back.page = p then return write_back.rec; endif;
  for w: Way do
    if ways[w].valid & ways[w].page = p then return ways[w].rec; endif;
  endfor;
  return meta[p];
end;

function same_classes(a: PageRecord; b: PageRecord): boolean;
begin
  return a.class[0] = b.class[0] & a.class[1] = b.class[1];
end;

function record_current(p: Page; r: PageRecord): boolean;
begin
  if !same_classes(r, ghost[p]) then return false; endif;
  return repack_on(p) | r.split = ghost[p].split;
end;

function owner_current(p: Page): boolean;
begin
  return record_current(p, owner_record(p));
end;

function owner_fits(p: Page): boolean;
var r: PageRecord;
begin
  r := owner_record(p);
  return r.split | pair_fits(FT_RULE, r.class[0], r.class[1]);
end;

-- a host request older than limit still on its way to memory (of page p only, when one_page)
function older_memory_request(limit: Seq; one_page: boolean; p: Page): boolean;
begin
  if ad.valid & ad.memory & ad.req.seq < limit & (!one_page | ad.req.page = p) then return true; endif;
  if mq.valid & mq.memory & mq.req.seq < limit & (!one_page | mq.req.page = p) then return true; endif;
  for i: MemoryIndex do
    if i < memory_count then
      if memory_queue[i].seq < limit & (!one_page | memory_queue[i].page = p) then return true; endif;
    endif;
  endfor;
  return false;
end;

function drained(): boolean;
begin
  if DRAIN_RULE = 1 then
    return !older_memory_request(rp.seq, false, rp.page);
  endif;
  if !rp.drain_all then return true; endif;
  for i: MemoryIndex do
    if i < memory_count then
      if memory_queue[i].seq <= rp.drain_limit then return false; endif;
    endif;
  endfor;
  return true;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if rd.valid then n := n + 1; endif;
  if ts.valid then n := n + 1; endif;
  if ft.valid then n := n + 1; endif;
  if ad.valid then n := n + 1; endif;
  if mq.valid then n := n + 1; endif;
  return n;
end;

function cause_cleared(): boolean;
begin
  switch cause
    case NO_CAUSE: return true;
    case CAUSE_MISS: return miss_state = MISS_IDLE;
    case CAUSE_REPACK_WRITE: return rp.phase = RP_IDLE;
    case CAUSE_TRACKER_FULL: return tracker_count < TRACKER_DEPTH | rp.phase = RP_IDLE;
    case CAUSE_ENGINE_BUSY: return rp.phase = RP_IDLE;
  endswitch;
end;

procedure kill_front();
begin
  rd.valid := false;
  undefine rd.req;
  ts.valid := false;
  undefine ts.req;
  undefine ts.hit;
  undefine ts.way;
  undefine ts.rec;
end;

procedure clear_fit_stage(var f: FitStage);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_address_stage(var a: AddressStage);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_holder(var h: Holder);
begin
  undefine h;
  h.valid := false;
end;

procedure queue_pop();
begin
  for i: QueueIndex do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  if next_issue > 0 then next_issue := next_issue - 1; endif;
end;

function quiescent(): boolean;
begin
  return issued = REQUESTS & queue_count = 0 & !ingress.valid & !rd.valid & !ts.valid & !ft.valid & !ad.valid
         & !mq.valid & memory_count = 0 & rp.phase = RP_IDLE & miss_state = MISS_IDLE & !write_back.valid;
end;


--------------------------------------------------------------------------------
-- one clock cycle
--
-- h: the host's request this cycle (CHOICES for none), m: the memory takes the head of its queue,
-- f: the outstanding metadata write-back or fill completes, e: the repack engine finishes its current step,
-- r: the tracker releases its oldest entry. While the miss handler chooses a victim, f picks way 0 or 1
-- (tree-PLRU makes one of these choices).

ruleset h: Choice; m: boolean; f: boolean; e: boolean; r: boolean do
  rule "cycle"
    (h = CHOICES | (issued < REQUESTS & (!ingress.valid | queue_count < QUEUE_DEPTH)
                    & allowed(issued, h / (2 * OPERATIONS), (h / OPERATIONS) % 2, h % OPERATIONS)))
    & (!m | memory_count > 0)
    & (!f | miss_state = MISS_WRITEBACK | miss_state = MISS_FILL | (miss_state = MISS_VICTIM & WAYS > 1))
    & (!e | rp.phase = RP_BUSY)
    & (!r | (rp.phase = RP_RELEASE & tracker_count > 0))
  ==>
  var
    op_now: Holder;
    wb_now: Holder;
    rp_now: Repack;
    ft_now: FitStage;
    ts_now: TagStage;
    next_ft: FitStage;
    next_ad: AddressStage;
    used: PageRecord;
    updated: PageRecord;
    buddy_class: Class;
    overflow: boolean;
    closing: boolean;
    miss_close: boolean;
    kill_fit: boolean;
    replay: boolean;
    issue_ok: boolean;
    request: Request;
    v: Way;
  begin
    op_now := open_page;
    wb_now := write_back;
    rp_now := rp;
    ft_now := ft;
    ts_now := ts;
    closing := false;
    replay := false;

    -- registered kills from an overflow in the previous cycle
    kill_fit := busy_replay | overflow_replay;
    if busy_replay then
      clear_address_stage(ad);
    endif;

    -- write-back register: macro write, then free
    if wb_now.valid then
      assert ways[wb_now.way].valid & ways[wb_now.way].page = wb_now.page "write-back to a way that changed page";
      ways[wb_now.way].rec := wb_now.rec;
      ways[wb_now.way].dirty := true;
      clear_holder(write_back);
    endif;

    -- MQ into the memory request queue, memory takes the head
    if m then
      for i: MemoryIndex do
        if i + 1 < memory_count then memory_queue[i] := memory_queue[i + 1]; endif;
      endfor;
      memory_count := memory_count - 1;
      undefine memory_queue[memory_count];
    endif;
    if mq.valid & mq.memory then
      memory_queue[memory_count].seq := mq.req.seq;
      memory_queue[memory_count].page := mq.req.page;
      memory_count := memory_count + 1;
    endif;
    mq := ad;
    if mq.valid & mq.retire then clear_address_stage(mq); endif;

    -- FT
    clear_address_stage(next_ad);
    if ft_now.valid & !kill_fit then
      request := ft_now.req;
      if !ft_now.hit then
        replay := true;
        cause := CAUSE_MISS;
        miss_state := MISS_CLOSE;
        miss_page := request.page;
      else
        switch ft_now.sel
          case USE_OPEN:
            assert op_now.valid "same-page bypass from an empty open page register";
            used := op_now.rec;
          case USE_REPACK:
            assert rp_now.phase != RP_IDLE & rp_now.holds_record "repack bypass from an empty repack record";
            used := rp_now.rec;
          else
            used := ft_now.own;
        endswitch;
        if !(ft_now.sel = USE_OPEN & op_now.valid & op_now.page != request.page) then
          assert record_current(request.page, used) "request in FT does not see an older request";
        else
          error "same-page bypass took another page's record";
        endif;

        if ft_now.repack_page & (!REPACK_LIVE_IN_FT | repack_on(request.page)) then
          -- page under repack
          if request.write then
            replay := true;
            cause := CAUSE_REPACK_WRITE;
          elsif used.class[request.line] = 0 then
            next_ad.valid := true;
            next_ad.req := request;
            next_ad.memory := false;
            next_ad.retire := false;
          elsif tracker_count = TRACKER_DEPTH then
            replay := true;
            cause := CAUSE_TRACKER_FULL;
          else
            assert rp_now.phase != RP_IDLE "read parked while no repack runs";
            tracker_count := tracker_count + 1;
          endif;
        else
          assert !repack_on(request.page) "request passed FT as if its page were not under repack";
          if !request.write then
            next_ad.valid := true;
            next_ad.req := request;
            next_ad.memory := used.class[request.line] != 0;
            next_ad.retire := false;
          else
            buddy_class := used.class[1 - request.line];
            overflow := !used.split & !pair_fits(FT_RULE, request.class, buddy_class);
            if overflow & rp_now.phase != RP_IDLE then
              -- registered replay next cycle, nothing commits now
              busy_replay := true;
              cause := CAUSE_ENGINE_BUSY;
              next_ad.valid := true;
              next_ad.req := request;
              next_ad.memory := false;
              next_ad.retire := true;
            else
              updated := used;
              updated.class[request.line] := request.class;
              if op_now.valid & op_now.page != request.page then
                write_back := op_now;
                closing := true;
              endif;
              if overflow then
                rp.phase := RP_DRAIN;
                rp.page := request.page;
                rp.way := ft_now.way;
                rp.holds_record := true;
                rp.rec := updated;
                rp.seq := request.seq;
                -- snapshot of the memory request queue, used by the rule as written (DRAIN_RULE 0)
                rp.drain_all := memory_count > 0;
                rp.drain_limit := 0;
                for i: MemoryIndex do
                  if i < memory_count then rp.drain_limit := memory_queue[i].seq; endif;
                endfor;
                clear_holder(open_page);
                if OVERFLOW_REPLAY then overflow_replay := true; endif;
                next_ad.valid := true;
                next_ad.req := request;
                next_ad.memory := false;
                next_ad.retire := true;
              else
                open_page.valid := true;
                open_page.page := request.page;
                open_page.way := ft_now.way;
                open_page.rec := updated;
                next_ad.valid := true;
                next_ad.req := request;
                next_ad.memory := request.class != 0;
                next_ad.retire := false;
              endif;
              ghost[request.page].class[request.line] := request.class;
            endif;
          endif;
        endif;

        if !replay & !busy_replay then
          assert request.seq = committed "FT committed out of order";
          committed := committed + 1;
        endif;
      endif;
    endif;
    ad := next_ad;

    -- replay: FT and every younger request dropped, issue restarts from the oldest uncommitted request
    if replay | kill_fit then
      clear_fit_stage(ft);
      kill_front();
      next_issue := 0;
    endif;
    if ft_now.valid & !kill_fit & !replay & !busy_replay then
      queue_pop();
    endif;
    if kill_fit then
      busy_replay := false;
      overflow_replay := false;
    endif;

    -- TS: tag result, page compares, record copy and bypass select
    if !replay & !kill_fit & ts_now.valid then
      next_ft.valid := true;
      next_ft.req := ts_now.req;
      next_ft.hit := ts_now.hit;
      next_ft.repack_page := rp_now.phase != RP_IDLE & rp_now.page = ts_now.req.page;
      if ts_now.hit then
        next_ft.way := ts_now.way;
        next_ft.own := ts_now.rec;
      else
        undefine next_ft.way;
        undefine next_ft.own;
      endif;
      next_ft.sel := USE_OWN;
      if rp_now.phase != RP_IDLE & rp_now.holds_record & rp_now.page = ts_now.req.page then
        next_ft.own := rp_now.rec;
        if REPACK_SELECT_IN_FT then next_ft.sel := USE_REPACK; endif;
      elsif ft_now.valid & ft_now.req.write & ft_now.req.page = ts_now.req.page then
        next_ft.sel := USE_OPEN;
      elsif op_now.valid & op_now.page = ts_now.req.page then
        -- the write in FT may close the open page this cycle, so take its record now
        if OPEN_PAGE_COPY then next_ft.own := op_now.rec; else next_ft.sel := USE_OPEN; endif;
      elsif wb_now.valid & wb_now.page = ts_now.req.page then
        next_ft.own := wb_now.rec;
      endif;
      ft := next_ft;
    elsif !replay & !kill_fit then
      clear_fit_stage(ft);
    endif;

    -- RD: macro read at the set index
    if !replay & !kill_fit then
      if rd.valid then
        assert !wb_now.valid "macro read in the cycle of a macro write";
        ts.valid := true;
        ts.req := rd.req;
        ts.hit := lookup_hit(rd.req.page);
        if ts.hit then
          ts.way := lookup_way(rd.req.page);
          ts.rec := ways[ts.way].rec;
        else
          undefine ts.way;
          undefine ts.rec;
        endif;
      else
        ts.valid := false;
        undefine ts.req;
        undefine ts.hit;
        undefine ts.way;
        undefine ts.rec;
      endif;
      rd.valid := false;
      undefine rd.req;
    endif;

    -- miss handler (FT is empty while it runs, so it takes the write-back register first)
    miss_close := false;
    switch miss_state
      case MISS_CLOSE:
        if !replay then
          if open_page.valid & !write_back.valid & !closing then
            write_back := open_page;
            clear_holder(open_page);
            miss_close := true;
          elsif !open_page.valid & !write_back.valid & !closing then
            miss_state := MISS_VICTIM;
          endif;
        endif;
      case MISS_VICTIM:
        if f then v := 1; else v := 0; endif;
        if !(rp.phase != RP_IDLE & rp.way = v) then
          miss_way := v;
          if ways[v].valid & ways[v].dirty then
            miss_state := MISS_WRITEBACK;
          else
            miss_state := MISS_FILL;
            ways[v].valid := false;
            undefine ways[v].page;
            undefine ways[v].rec;
            ways[v].dirty := false;
          endif;
        endif;
      case MISS_WRITEBACK:
        if f then
          assert record_current(ways[miss_way].page, ways[miss_way].rec)
            "victim written back without its newest record";
          meta[ways[miss_way].page] := ways[miss_way].rec;
          ways[miss_way].valid := false;
          undefine ways[miss_way].page;
          undefine ways[miss_way].rec;
          ways[miss_way].dirty := false;
          miss_state := MISS_FILL;
        endif;
      case MISS_FILL:
        if f then miss_state := MISS_INSTALL; endif;
      case MISS_INSTALL:
        assert record_current(miss_page, meta[miss_page]) "fill brought a stale record";
        assert !lookup_hit(miss_page) "fill of a page that is already resident";
        ways[miss_way].valid := true;
        ways[miss_way].dirty := false;
        ways[miss_way].page := miss_page;
        ways[miss_way].rec := meta[miss_page];
        miss_state := MISS_IDLE;
        undefine miss_page;
        undefine miss_way;
    else
    endswitch;

    -- repack engine
    switch rp_now.phase
      case RP_DRAIN:
        if drained() then
          assert !older_memory_request(rp.seq, true, rp.page) "repack reads before an older write to its page has left";
          rp.phase := RP_BUSY;
        endif;
      case RP_BUSY:
        if e then
          rp.rec.split := !pair_fits(LAYOUT_RULE, rp.rec.class[0], rp.rec.class[1]);
          rp.phase := RP_HANDOFF;
        endif;
      case RP_HANDOFF:
        if !write_back.valid & !closing & !miss_close then
          write_back.valid := true;
          write_back.page := rp.page;
          write_back.way := rp.way;
          write_back.rec := rp.rec;
          ghost[rp.page].split := rp.rec.split;
          rp.holds_record := false;
          undefine rp.rec;
          rp.phase := RP_RELEASE;
        endif;
      case RP_RELEASE:
        if r then tracker_count := tracker_count - 1; endif;
        if tracker_count = 0 then
          undefine rp;
          rp.phase := RP_IDLE;
        endif;
    else
    endswitch;

    -- IN into the request queue
    if ingress.valid & queue_count < QUEUE_DEPTH then
      queue[queue_count] := ingress.req;
      queue_count := queue_count + 1;
      ingress.valid := false;
      undefine ingress.req;
    endif;

    -- issue into RD: held during a replay wait, a miss, the cycle of a macro write, or without credits
    if cause != NO_CAUSE & cause_cleared() & !replay & !kill_fit then
      cause := NO_CAUSE;
    endif;
    issue_ok := !replay & !kill_fit & cause = NO_CAUSE & miss_state = MISS_IDLE & !write_back.valid
                & next_issue < queue_count & memory_count + in_flight() + 1 <= MEMORY_QUEUE_DEPTH;
    if issue_ok then
      rd.valid := true;
      rd.req := queue[next_issue];
      next_issue := next_issue + 1;
    elsif !replay & !kill_fit then
      rd.valid := false;
      undefine rd.req;
    endif;

    -- host request into IN
    if h != CHOICES then
      ingress.valid := true;
      ingress.req.seq := issued;
      ingress.req.page := h / (2 * OPERATIONS);
      ingress.req.line := (h / OPERATIONS) % 2;
      ingress.req.write := h % OPERATIONS != 0;
      if h % OPERATIONS != 0 then
        ingress.req.class := write_class(h % OPERATIONS);
      else
        undefine ingress.req.class;
      endif;
      issued := issued + 1;
    endif;
  end;
endruleset;


--------------------------------------------------------------------------------

startstate
var r: PageRecord;
begin
  issued := 0;
  committed := 0;
  undefine ingress;
  ingress.valid := false;
  undefine queue;
  queue_count := 0;
  next_issue := 0;
  cause := NO_CAUSE;
  busy_replay := false;
  overflow_replay := false;
  undefine rd;
  rd.valid := false;
  undefine ts;
  ts.valid := false;
  undefine ft;
  ft.valid := false;
  undefine ad;
  ad.valid := false;
  undefine mq;
  mq.valid := false;
  undefine memory_queue;
  memory_count := 0;
  r.split := false;
  r.class[0] := 3;
  r.class[1] := 4;
  for p: Page do
    meta[p] := r;
    ghost[p] := r;
  endfor;
  for w: Way do
    ways[w].valid := w < PAGES;
    ways[w].dirty := false;
    if w < PAGES then
      ways[w].page := w;
      ways[w].rec := r;
    else
      undefine ways[w].page;
      undefine ways[w].rec;
    endif;
  endfor;
  undefine open_page;
  open_page.valid := false;
  undefine write_back;
  write_back.valid := false;
  undefine rp;
  rp.phase := RP_IDLE;
  tracker_count := 0;
  miss_state := MISS_IDLE;
  undefine miss_page;
  undefine miss_way;
end;


--------------------------------------------------------------------------------
-- properties

invariant "one owner of a page's record"
  !(open_page.valid & rp.phase != RP_IDLE & rp.holds_record & open_page.page = rp.page)
  & !(open_page.valid & write_back.valid & open_page.page = write_back.page)
  & !(write_back.valid & rp.phase != RP_IDLE & rp.holds_record & write_back.page = rp.page);

invariant "one way per page"
  forall v: Way do forall w: Way do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].page != ways[w].page
  endforall endforall;

invariant "owner record is current"
  forall p: Page do owner_current(p) endforall;

invariant "clean way matches memory"
  forall w: Way do !ways[w].valid | ways[w].dirty | ways[w].rec = meta[ways[w].page] endforall;

invariant "shared pairs fit the FT rule"
  forall p: Page do repack_on(p) | owner_fits(p) endforall;

invariant "page under repack stays resident"
  rp.phase = RP_IDLE | (ways[rp.way].valid & ways[rp.way].page = rp.page);

liveness "every request completes"
  quiescent();
