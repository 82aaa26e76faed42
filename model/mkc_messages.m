-- ----------------------------------------------------------------------------
-- mkc_messages.m
-- Message protocol of one slice bank
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  -- One reset per run needs a slot less to finish in time.
  RESET_BUDGET : 0;

  KEYS         : 2;
  WAYS         : 2;
  SLOTS        : (RESET_BUDGET = 0) ? 3 : 2;
  ENTRIES      : 2;
  INV_ENTRIES  : 1;
  INV_BUDGET   : 1;
  PIPE_DEPTH   : 3;
  RSV_DEPTH    : SLOTS + ENTRIES + INV_ENTRIES;

  -- An invalidate closes every page-miss entry of its bank to later merges.
  -- Without it a lookup accepted after the invalidate can merge into a fetch
  -- of the old page entry and replay after the done.
  CLOSE_PAGE_MISS : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Key      : scalarset(KEYS);
  Slot     : scalarset(SLOTS);
  Entry    : scalarset(ENTRIES);
  Way      : scalarset(WAYS);
  InvEntry : scalarset(INV_ENTRIES);
  Version  : 0..INV_BUDGET;
  Gen      : 0..1;

  -- descriptor or page entry as read from host memory
  Data : record
    key     : Key;
    version : Version;
  end;

  SlotState : enum { SLOT_FREE, SLOT_PIPE, SLOT_PARKED, SLOT_PAGE_PARKED,
                     SLOT_LISTED, SLOT_RESULT };
  Request   : enum { REQ_NONE, REQ_WANT, REQ_QUEUED };

  ParkingSlot : record
    state  : SlotState;
    key    : Key;
    era    : Version;    -- invalidates of the key issued before the request
    entry  : Entry;
    desc   : Data;       -- descriptor that passed the checks, while page parked
    replay : Request;
  end;

  EntryState : enum { ENTRY_FREE, ENTRY_FETCH, ENTRY_WAIT, ENTRY_FILL,
                      ENTRY_REPLAY };

  MissEntry : record
    state  : EntryState;
    page   : boolean;
    key    : Key;        -- key, or page index (one page per key)
    stale  : boolean;
    closed : boolean;
    host_error : boolean;
    data   : Data;
    way    : Way;        -- victim, then pinned way
  end;

  TagWay : record
    valid : boolean;
    key   : Key;
    data  : Data;
  end;

  PageRow : record
    valid : boolean;
    data  : Data;
  end;

  InvState : enum { INV_FREE, INV_HOLD };

  InFlight : record
    state  : InvState;
    key    : Key;
    number : Version;
    held   : array[Slot] of boolean;
  end;

  Status : enum { ST_OK, ST_BAD_KEY, ST_HOST_ERROR };

  PageOp : enum { PG_LOOKUP, PG_RESULT, PG_CARRIED, PG_FILL, PG_SCRUB };

  PageQuery : record
    op     : PageOp;
    slot   : Slot;
    key    : Key;
    desc   : Data;
    page   : Data;
    status : Status;
    inv    : InvEntry;
  end;

  VerdictOp : enum { VD_MISS, VD_RELEASE };

  Verdict : record
    op   : VerdictOp;
    slot : Slot;
    desc : Data;
  end;

  RsvOp : enum { RSV_REPLAY, RSV_PAIR, RSV_SCRUB };

  SlotRequest : record
    op    : RsvOp;
    slot  : Slot;
    entry : Entry;
    inv   : InvEntry;
  end;

  -- A fetch of the current epoch reads the host table when it is sent. One
  -- from before the last reset keeps only its generation bit.
  Epoch : enum { EPOCH_OLD, EPOCH_NEW };

  Fetch : record
    valid   : boolean;
    gen     : Gen;
    version : Version;
  end;

  Completion : record
    entry      : Entry;
    page       : boolean;
    data       : Data;
    host_error : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  slots    : array[Slot] of ParkingSlot;
  entries  : array[Entry] of MissEntry;
  ways     : array[Way] of TagWay;
  pages    : array[Key] of PageRow;
  inflight : array[InvEntry] of InFlight;

  alloc_list  : array[0..SLOTS-1] of Slot;
  alloc_count : 0..SLOTS;
  claimed     : boolean;     -- a slot left the list head and may allocate
  claim       : Slot;

  pipe       : array[0..PIPE_DEPTH-1] of PageQuery;
  pipe_count : 0..PIPE_DEPTH;
  back       : array[0..SLOTS-1] of Verdict;
  back_count : 0..SLOTS;
  rsv        : array[0..RSV_DEPTH-1] of SlotRequest;
  rsv_count  : 0..RSV_DEPTH;

  host       : array[Epoch] of array[Entry] of Fetch;
  router     : Completion;
  router_full: boolean;

  generation : Gen;
  quarantine : boolean;
  version    : array[Key] of Version;   -- host table, raised before each invalidate
  done_count : array[Key] of Version;   -- highest invalidate number whose done left
  inv_left   : 0..INV_BUDGET;
  reset_left : 0..RESET_BUDGET;

-- ============================================================================
-- Queues
-- ============================================================================

procedure PushPipe(q: PageQuery);
begin
  assert pipe_count < PIPE_DEPTH "page query queue overflow";
  pipe[pipe_count] := q;
  pipe_count := pipe_count + 1;
end;

procedure PopPipe();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure PushBack(op: VerdictOp; s: Slot; desc: Data);
begin
  assert back_count < SLOTS "verdict queue overflow";
  undefine back[back_count];
  back[back_count].op := op;
  back[back_count].slot := s;
  if op = VD_MISS then
    back[back_count].desc := desc;
  end;
  back_count := back_count + 1;
end;

procedure PopBack();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < back_count then
      back[i] := back[i + 1];
    end;
  end;
  back_count := back_count - 1;
  undefine back[back_count];
end;

procedure PushRsv(item: SlotRequest);
begin
  assert rsv_count < RSV_DEPTH "slot request queue overflow";
  rsv[rsv_count] := item;
  rsv_count := rsv_count + 1;
end;

procedure QueueReplay(s: Slot);
var item: SlotRequest;
begin
  undefine item;
  item.op := RSV_REPLAY;
  item.slot := s;
  PushRsv(item);
  slots[s].replay := REQ_QUEUED;
end;

procedure QueuePair(e: Entry);
var item: SlotRequest;
begin
  undefine item;
  item.op := RSV_PAIR;
  item.entry := e;
  PushRsv(item);
end;

procedure QueueScrub(i: InvEntry);
var item: SlotRequest;
begin
  undefine item;
  item.op := RSV_SCRUB;
  item.inv := i;
  PushRsv(item);
end;

-- The slice makes one slot request per cycle, so each parked slot asks for
-- its replay on its own.
procedure ReplayParked(e: Entry);
begin
  for t: Slot do
    if (slots[t].state = SLOT_PARKED | slots[t].state = SLOT_PAGE_PARKED)
       & slots[t].entry = e then
      slots[t].replay := REQ_WANT;
    end;
  end;
end;

procedure PopRsv();
begin
  for i: 0..RSV_DEPTH-2 do
    if i + 1 < rsv_count then
      rsv[i] := rsv[i + 1];
    end;
  end;
  rsv_count := rsv_count - 1;
  undefine rsv[rsv_count];
end;

procedure PushList(s: Slot);
begin
  assert alloc_count < SLOTS "allocation list overflow";
  alloc_list[alloc_count] := s;
  alloc_count := alloc_count + 1;
end;

procedure PopList();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < alloc_count then
      alloc_list[i] := alloc_list[i + 1];
    end;
  end;
  alloc_count := alloc_count - 1;
  undefine alloc_list[alloc_count];
end;

-- ============================================================================
-- Slice helpers
-- ============================================================================

function Pinned(w: Way): boolean;
begin
  for e: Entry do
    if entries[e].state = ENTRY_FILL | entries[e].state = ENTRY_REPLAY then
      if !entries[e].page & !entries[e].stale & !entries[e].host_error then
        if entries[e].way = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function Present(k: Key): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].key = k end;
end;

function MayAllocate(s: Slot): boolean;
begin
  if claimed then
    return claim = s;
  end;
  return alloc_count = 0;
end;

procedure DropClaim(s: Slot);
begin
  if claimed then
    if claim = s then
      claimed := false;
      undefine claim;
    end;
  end;
end;

procedure ClearSlot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
  slots[s].replay := REQ_NONE;
end;

procedure ClearEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := ENTRY_FREE;
end;

-- Retire an entry in replay once no slot is parked on it.
procedure TryRetire(e: Entry);
begin
  if entries[e].state = ENTRY_REPLAY then
    if !exists s: Slot do
         (slots[s].state = SLOT_PARKED | slots[s].state = SLOT_PAGE_PARKED)
         & slots[s].entry = e end then
      ClearEntry(e);
    end;
  end;
end;

procedure Park(s: Slot; e: Entry; page: boolean);
begin
  if page then
    slots[s].state := SLOT_PAGE_PARKED;
  else
    slots[s].state := SLOT_PARKED;
  end;
  slots[s].entry := e;
  DropClaim(s);
end;

-- Merge into a live entry, else allocate, else wait on the list.
procedure Miss(s: Slot; page: boolean);
var k: Key;
begin
  k := slots[s].key;

  for e: Entry do
    if entries[e].state = ENTRY_FETCH | entries[e].state = ENTRY_WAIT
       | entries[e].state = ENTRY_FILL then
      if entries[e].page = page & entries[e].key = k
         & !entries[e].stale & !entries[e].closed then
        Park(s, e, page);
        return;
      end;
    end;
  end;

  if MayAllocate(s) then
    for e: Entry do
      if entries[e].state = ENTRY_FREE then
        entries[e].state := ENTRY_FETCH;
        entries[e].page := page;
        entries[e].key := k;
        entries[e].stale := false;
        entries[e].closed := false;
        entries[e].host_error := false;
        Park(s, e, page);
        return;
      end;
    end;
  end;

  DropClaim(s);
  slots[s].state := SLOT_LISTED;
  undefine slots[s].entry;
  undefine slots[s].desc;
  PushList(s);
end;

-- S2 to S6 of a lookup or a descriptor replay
procedure Lookup(s: Slot);
var k: Key;
    q: PageQuery;
begin
  k := slots[s].key;
  slots[s].state := SLOT_PIPE;
  undefine slots[s].entry;
  undefine slots[s].desc;

  for w: Way do
    if ways[w].valid & ways[w].key = k then
      undefine q;
      q.op := PG_LOOKUP;
      q.slot := s;
      q.key := k;
      q.desc := ways[w].data;
      PushPipe(q);
      return;
    end;
  end;

  Miss(s, false);
end;

procedure ResultOnly(s: Slot; status: Status);
var q: PageQuery;
begin
  slots[s].state := SLOT_PIPE;
  undefine q;
  q.op := PG_RESULT;
  q.slot := s;
  q.key := slots[s].key;
  q.status := status;
  PushPipe(q);
end;

-- ============================================================================
-- Page stage and result port
-- ============================================================================

procedure Result(s: Slot; status: Status; desc: Data; page: Data);
var k: Key;
begin
  if slots[s].state != SLOT_PIPE then
    error "result for a slot that holds no request in the pipe";
  end;
  k := slots[s].key;

  if status = ST_OK then
    assert desc.key = k "result built from the descriptor of another key";
    assert page.key = k "result built from the page entry of another key";
    assert desc.version >= done_count[k] "result built from a revoked descriptor";
    assert page.version >= done_count[k] "result built from a revoked page entry";
  end;

  DropClaim(s);
  slots[s].state := SLOT_RESULT;
  undefine slots[s].entry;
  undefine slots[s].desc;
  PushBack(VD_RELEASE, s, desc);
end;

procedure Done(i: InvEntry);
var k: Key;
begin
  k := inflight[i].key;

  for s: Slot do
    if slots[s].state != SLOT_FREE & slots[s].state != SLOT_RESULT then
      assert !(slots[s].key = k & slots[s].era < inflight[i].number)
        "a lookup accepted before the invalidate is still without its result at the done";
    end;
  end;

  if done_count[k] < inflight[i].number then
    done_count[k] := inflight[i].number;
  end;
  undefine inflight[i];
  inflight[i].state := INV_FREE;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure ResetCore();
begin
  for s: Slot do ClearSlot(s); end;
  for e: Entry do ClearEntry(e); end;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for k: Key do
    undefine pages[k];
    pages[k].valid := false;
    done_count[k] := version[k];
  end;
  for i: InvEntry do
    undefine inflight[i];
    inflight[i].state := INV_FREE;
  end;
  undefine alloc_list;
  alloc_count := 0;
  claimed := false;
  undefine claim;
  undefine pipe;
  pipe_count := 0;
  undefine back;
  back_count := 0;
  undefine rsv;
  rsv_count := 0;
  undefine router;
  router_full := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for p: Epoch do
    for e: Entry do
      undefine host[p][e];
      host[p][e].valid := false;
    end;
  end;
  generation := 0;
  quarantine := false;
  for k: Key do
    version[k] := 0;
  end;
  ResetCore();
  inv_left := INV_BUDGET;
  reset_left := RESET_BUDGET;
end;

-- ============================================================================
-- Crossbar issue
-- ============================================================================

ruleset s: Slot; k: Key do
  rule "issue lookup"
    slots[s].state = SLOT_FREE & pipe_count < PIPE_DEPTH
  ==>
  begin
    undefine slots[s];
    slots[s].key := k;
    slots[s].era := version[k];
    slots[s].replay := REQ_NONE;
    Lookup(s);
  end;
end;

-- The host table is rewritten before the invalidate is sent.
ruleset i: InvEntry; k: Key do
  rule "issue invalidate"
    inflight[i].state = INV_FREE & inv_left > 0
  ==>
  begin
    inv_left := inv_left - 1;
    version[k] := version[k] + 1;

    for w: Way do
      if ways[w].valid & ways[w].key = k then
        ways[w].valid := false;
        undefine ways[w].key;
        undefine ways[w].data;
      end;
    end;

    for e: Entry do
      if entries[e].state != ENTRY_FREE then
        if !entries[e].page & entries[e].key = k then
          entries[e].stale := true;
        end;
        if entries[e].page & CLOSE_PAGE_MISS then
          entries[e].closed := true;
        end;
      end;
    end;

    inflight[i].state := INV_HOLD;
    inflight[i].key := k;
    inflight[i].number := version[k];
    for s: Slot do
      inflight[i].held[s] := slots[s].state != SLOT_FREE;
    end;
    if !exists s: Slot do inflight[i].held[s] end then
      QueueScrub(i);
    end;
  end;
end;

-- ============================================================================
-- Slot requests
-- ============================================================================

-- The list head asks for a replay once an entry is free.
ruleset s: Slot do
  rule "request replay slot"
    slots[s].replay = REQ_WANT
  ==>
  begin
    QueueReplay(s);
  end;
end;

rule "list head asks for replay"
  alloc_count > 0 & !claimed
  & exists e: Entry do entries[e].state = ENTRY_FREE end
  & slots[alloc_list[0]].replay = REQ_NONE
==>
begin
  QueueReplay(alloc_list[0]);
end;

-- ============================================================================
-- Reserved slots through the pipe
-- ============================================================================

rule "grant reserved slot"
  rsv_count > 0 & pipe_count < PIPE_DEPTH
==>
var item: SlotRequest;
    q: PageQuery;
    s: Slot;
    e: Entry;
    k: Key;
    found: boolean;
begin
  item := rsv[0];
  PopRsv();
  undefine q;

  switch item.op
  case RSV_REPLAY:
    s := item.slot;
    if slots[s].replay != REQ_QUEUED then
      error "replay slot for a slot that asked for none";
    end;
    slots[s].replay := REQ_NONE;

    switch slots[s].state
    case SLOT_PARKED:
      e := slots[s].entry;
      if entries[e].state != ENTRY_REPLAY then
        error "descriptor replay before its fill";
      end;
      if entries[e].stale then
        ResultOnly(s, ST_BAD_KEY);
      elsif entries[e].host_error then
        ResultOnly(s, ST_HOST_ERROR);
      else
        Lookup(s);
      end;
      TryRetire(e);

    case SLOT_PAGE_PARKED:
      e := slots[s].entry;
      if entries[e].state != ENTRY_REPLAY then
        error "page replay before its fill";
      end;
      if entries[e].host_error then
        ResultOnly(s, ST_HOST_ERROR);
      else
        slots[s].state := SLOT_PIPE;
        q.op := PG_CARRIED;
        q.slot := s;
        q.key := slots[s].key;
        q.desc := slots[s].desc;
        q.page := entries[e].data;
        PushPipe(q);
      end;
      undefine slots[s].desc;
      TryRetire(e);

    case SLOT_LISTED:
      if alloc_list[0] != s then
        error "replay from the allocation list out of order";
      end;
      PopList();
      claimed := true;
      claim := s;
      Lookup(s);

    else
      error "replay slot for a slot that is not waiting";
    end;

  case RSV_PAIR:
    e := item.entry;
    if entries[e].state != ENTRY_FILL then
      error "fill slots for an entry without a fill";
    end;

    if entries[e].page then
      q.op := PG_FILL;
      q.key := entries[e].key;
      q.page := entries[e].data;
      PushPipe(q);
    else
      -- read slot: clear the victim unless the key is present
      k := entries[e].key;
      found := false;
      for w: Way do
        if ways[w].valid & ways[w].key = k then
          entries[e].way := w;
          found := true;
        end;
      end;
      if !found then
        ways[entries[e].way].valid := false;
        undefine ways[entries[e].way].key;
        undefine ways[entries[e].way].data;
        -- write slot: install only if the entry is not stale
        if !entries[e].stale then
          ways[entries[e].way].valid := true;
          ways[entries[e].way].key := k;
          ways[entries[e].way].data := entries[e].data;
        end;
      end;
    end;

    entries[e].state := ENTRY_REPLAY;
    ReplayParked(e);

  case RSV_SCRUB:
    if inflight[item.inv].state != INV_HOLD then
      error "scrub slots for a free in-flight entry";
    end;
    q.op := PG_SCRUB;
    q.inv := item.inv;
    PushPipe(q);
  end;
end;

-- ============================================================================
-- Page stage
-- ============================================================================

rule "page stage"
  pipe_count > 0
==>
var item: PageQuery;
begin
  item := pipe[0];
  PopPipe();

  switch item.op
  case PG_LOOKUP:
    if pages[item.key].valid then
      Result(item.slot, ST_OK, item.desc, pages[item.key].data);
    else
      if slots[item.slot].state != SLOT_PIPE then
        error "page miss for a slot that holds no request in the pipe";
      end;
      PushBack(VD_MISS, item.slot, item.desc);
    end;

  case PG_RESULT:
    Result(item.slot, item.status, item.desc, item.page);

  case PG_CARRIED:
    Result(item.slot, ST_OK, item.desc, item.page);

  case PG_FILL:
    if !pages[item.key].valid then
      pages[item.key].valid := true;
      pages[item.key].data := item.page;
    end;

  case PG_SCRUB:
    for k: Key do
      undefine pages[k];
      pages[k].valid := false;
    end;
    Done(item.inv);
  end;
end;

-- ============================================================================
-- Verdicts and releases at the slice
-- ============================================================================

rule "slice takes verdict"
  back_count > 0
==>
var item: Verdict;
    s: Slot;
begin
  item := back[0];
  PopBack();
  s := item.slot;

  switch item.op
  case VD_RELEASE:
    if slots[s].state != SLOT_RESULT then
      error "release of a slot without a result";
    end;
    ClearSlot(s);
    for i: InvEntry do
      if inflight[i].state = INV_HOLD then
        if inflight[i].held[s] then
          inflight[i].held[s] := false;
          if !exists t: Slot do inflight[i].held[t] end then
            QueueScrub(i);
          end;
        end;
      end;
    end;

  case VD_MISS:
    if slots[s].state != SLOT_PIPE then
      error "page miss verdict for a slot that is not in the pipe";
    end;
    Miss(s, true);
    if slots[s].state = SLOT_PAGE_PARKED then
      slots[s].desc := item.desc;
    end;
  end;
end;

-- ============================================================================
-- Fetches and completions
-- ============================================================================

ruleset e: Entry do
  rule "send fetch"
    entries[e].state = ENTRY_FETCH & !quarantine
  ==>
  begin
    assert !host[EPOCH_NEW][e].valid "second fetch for one entry";
    entries[e].state := ENTRY_WAIT;
    host[EPOCH_NEW][e].valid := true;
    host[EPOCH_NEW][e].gen := generation;
    host[EPOCH_NEW][e].version := version[entries[e].key];
  end;
end;

procedure TakeCompletion(e: Entry; page: boolean; data: Data; err: boolean);
begin
  if entries[e].state != ENTRY_WAIT | entries[e].page != page then
    error "completion for an entry that waits for none";
  end;
  router.entry := e;
  router.page := page;
  router.data := data;
  router.host_error := err;
  router_full := true;
end;

-- Completions return in any order, each with or without a host error.
ruleset e: Entry; err: boolean do
  rule "router takes completion"
    host[EPOCH_NEW][e].valid & !router_full
  ==>
  var data: Data;
  begin
    if host[EPOCH_NEW][e].gen = generation & !quarantine then
      data.key := entries[e].key;
      data.version := host[EPOCH_NEW][e].version;
      TakeCompletion(e, entries[e].page, data, err);
    end;
    undefine host[EPOCH_NEW][e];
    host[EPOCH_NEW][e].valid := false;
  end;
end;

-- Accepting one from before the reset is a fault of the design, and its
-- contents are then free.
ruleset e: Entry; err: boolean; page: boolean; k: Key do
  rule "router takes completion from before the reset"
    host[EPOCH_OLD][e].valid & !router_full
  ==>
  var data: Data;
  begin
    if host[EPOCH_OLD][e].gen = generation & !quarantine then
      data.key := k;
      data.version := 0;
      TakeCompletion(e, page, data, err);
    end;
    undefine host[EPOCH_OLD][e];
    host[EPOCH_OLD][e].valid := false;
  end;
end;

-- A descriptor fill needs its key present or an unpinned victim, else the
-- router holds it and every later completion.
ruleset w: Way do
  rule "fill descriptor"
    router_full & !router.page & !router.host_error
    & !entries[router.entry].stale
    & (Present(entries[router.entry].key)
       -> (ways[w].valid & ways[w].key = entries[router.entry].key))
    & (!Present(entries[router.entry].key) -> !Pinned(w))
  ==>
  var e: Entry;
  begin
    e := router.entry;
    entries[e].state := ENTRY_FILL;
    entries[e].data := router.data;
    entries[e].way := w;
    QueuePair(e);
    undefine router;
    router_full := false;
  end;
end;

rule "fill without install"
  router_full & (router.page | router.host_error | entries[router.entry].stale)
==>
var e: Entry;
begin
  e := router.entry;
  entries[e].host_error := router.host_error;
  if router.page & !router.host_error then
    entries[e].state := ENTRY_FILL;
    entries[e].data := router.data;
    QueuePair(e);
  else
    entries[e].state := ENTRY_REPLAY;
    ReplayParked(e);
  end;
  undefine router;
  router_full := false;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- Two core resets are at least 4,096 cycles apart and every fetch completes
-- within 4,096 cycles, so no completion older than the last reset remains.
function OldEpochDrained(): boolean;
begin
  return !exists e: Entry do host[EPOCH_OLD][e].valid end;
end;

procedure AgeFetches();
begin
  for e: Entry do
    host[EPOCH_OLD][e].valid := host[EPOCH_NEW][e].valid;
    if host[EPOCH_NEW][e].valid then
      host[EPOCH_OLD][e].gen := host[EPOCH_NEW][e].gen;
    else
      undefine host[EPOCH_OLD][e].gen;
    end;
    undefine host[EPOCH_OLD][e].version;
    undefine host[EPOCH_NEW][e];
    host[EPOCH_NEW][e].valid := false;
  end;
end;

rule "core reset"
  reset_left > 0 & !quarantine & OldEpochDrained()
==>
begin
  reset_left := reset_left - 1;
  ResetCore();
  AgeFetches();
  generation := 1 - generation;
end;

rule "combined reset"
  reset_left > 0 & !quarantine & OldEpochDrained()
==>
begin
  reset_left := reset_left - 1;
  ResetCore();
  AgeFetches();
  generation := 0;
  quarantine := true;
end;

rule "quarantine ends"
  quarantine & !exists p: Epoch do exists e: Entry do host[p][e].valid end end
==>
begin
  quarantine := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no key in two ways of one set"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].key != ways[w].key
  end end;

invariant "no descriptor of another key is cached"
  forall w: Way do ways[w].valid -> ways[w].data.key = ways[w].key end;

invariant "no revoked descriptor is cached after its done"
  forall w: Way do
    ways[w].valid -> ways[w].data.version >= done_count[ways[w].key]
  end;

invariant "no revoked page entry is cached after its done"
  forall k: Key do
    pages[k].valid -> (pages[k].data.key = k & pages[k].data.version >= done_count[k])
  end;

liveness "every request gets its result and every invalidate its done"
  (forall s: Slot do slots[s].state = SLOT_FREE end)
  & (forall i: InvEntry do inflight[i].state = INV_FREE end);
