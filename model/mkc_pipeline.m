-- ----------------------------------------------------------------------------
-- mkc_pipeline.m
-- Slice pipe and page stage, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  -- The list run has no invalidate and checks the head listing of page
  -- misses and the bound on passes. Make sets it from this source.
  LIST_RUN    : 0;

  KEYS        : 2;
  WAYS        : 2;
  SLOTS       : 3;
  ENTRIES     : 2;
  INV_BUDGET  : 1 - LIST_RUN;
  RSV_DEPTH   : SLOTS + ENTRIES + 1;

  -- Allocations by other slots that a listed slot may see while it waits:
  -- each other slot at most once from ahead of it and once from the list
  -- head after waiting before.
  PASS_BOUND  : 2 * (SLOTS - 1);

  -- Pipeline registers. T4 is the crossbar's output register. S5, S6, P1,
  -- P3 and R1 only add latency and are left out.
  T4 : 0;
  S1 : 1;
  S2 : 2;
  S3 : 3;
  S4 : 4;
  P2 : 5;
  R2 : 6;
  STAGES : 7;

  -- S3 to S2 bypasses
  BYPASS_VALID : true;
  BYPASS_ALLOC : true;
  BYPASS_STALE : true;

  -- An invalidate closes every page-miss entry of its bank to later merges.
  CLOSE_PAGE_MISS : true;

  -- A page miss of a slot that has left the list once is listed at the
  -- head, and every listed slot counts the allocations that pass it.
  HEAD_LISTING : LIST_RUN = 1;
  PASS_CHECK   : LIST_RUN = 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  Key     : scalarset(KEYS);
  Slot    : scalarset(SLOTS);
  Entry   : scalarset(ENTRIES);
  Way     : scalarset(WAYS);
  Version : 0..INV_BUDGET;
  Stage   : 0..STAGES-1;

  Data : record
    key     : Key;
    version : Version;
  end;

  Kind : enum { K_LOOKUP, K_INV, K_REPLAY, K_FILL_READ, K_FILL_WRITE,
                K_PAGE_READ, K_PAGE_WRITE, K_SCRUB };

  PageOp : enum { P_NONE, P_LOOKUP, P_RESULT, P_CARRIED };

  Status : enum { ST_OK, ST_BAD_KEY };

  Item : record
    valid  : boolean;
    kind   : Kind;
    slot   : Slot;
    key    : Key;
    entry  : Entry;
    hit    : boolean;   -- S2 hit, or key present for a fill read
    way    : Way;
    match  : boolean;   -- S2 miss-table match
    stale  : boolean;   -- stale mark seen by a fill write at S2
    desc   : Data;
    page   : Data;
    op     : PageOp;
    status : Status;
  end;

  -- A slot that has left the list once may list its page miss at the head,
  -- and does so once in a lookup.
  Turn      : enum { TURN_NONE, TURN_WAITED, TURN_FRONTED };

  SlotState : enum { SLOT_FREE, SLOT_PIPE, SLOT_PARKED, SLOT_PAGE_PARKED,
                     SLOT_LISTED, SLOT_RESULT };
  Request   : enum { REQ_NONE, REQ_WANT, REQ_QUEUED };

  ParkingSlot : record
    state   : SlotState;
    key     : Key;
    era     : Version;
    entry   : Entry;
    desc    : Data;
    replay  : Request;
    claim   : boolean;           -- left the list and keeps a free entry
    turn    : Turn;              -- list head for a page miss, once a lookup
    passed  : 0..PASS_BOUND;     -- allocations by others while on the list
  end;

  EntryState : enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_FILL, ENTRY_REPLAY };

  MissEntry : record
    state   : EntryState;
    page    : boolean;
    key     : Key;
    stale   : boolean;
    closed  : boolean;
    version : Version;   -- host table read by the fetch
    data    : Data;
    way     : Way;
    present : boolean;
    pair    : Request;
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

  InvState : enum { INV_FREE, INV_HOLD, INV_SCRUB };

  InFlight : record
    state  : InvState;
    key    : Key;
    number : Version;
    held   : array[Slot] of boolean;
    scrub  : Request;
  end;

  RsvOp : enum { RSV_REPLAY, RSV_PAIR, RSV_SCRUB };

  SlotRequest : record
    op    : RsvOp;
    slot  : Slot;
    entry : Entry;
  end;

  Crossbar : enum { XB_IDLE, XB_LOOKUP, XB_INV, XB_RESERVED };

-- ============================================================================
-- State
-- ============================================================================

var
  pipe     : array[Stage] of Item;

  slots    : array[Slot] of ParkingSlot;
  entries  : array[Entry] of MissEntry;
  ways     : array[Way] of TagWay;
  row      : PageRow;
  inflight : InFlight;

  alloc_list  : array[0..SLOTS-1] of Slot;
  alloc_count : 0..SLOTS;

  -- crossbar
  rsv          : array[0..RSV_DEPTH-1] of SlotRequest;
  rsv_count    : 0..RSV_DEPTH;
  write_next   : boolean;     -- second slot of a pair is due
  write_entry  : Entry;
  slot_credit  : 0..SLOTS;
  inv_credit   : 0..1;

  -- registered returns into the slice
  rel_valid    : boolean;
  rel_slot     : Slot;
  miss_valid   : boolean;
  miss_slot    : Slot;
  miss_desc    : Data;
  done_valid   : boolean;
  page_present : boolean;

  -- inputs between two clocks
  fill_valid   : boolean;
  fill_entry   : Entry;
  fill_way     : Way;
  requested    : boolean;

  version    : array[Key] of Version;
  done_count : array[Key] of Version;
  inv_left   : 0..INV_BUDGET;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearItem(i: Stage);
begin
  undefine pipe[i];
  pipe[i].valid := false;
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

procedure PushRsv(op: RsvOp; s: Slot; e: Entry; use_slot: boolean; use_entry: boolean);
begin
  assert rsv_count < RSV_DEPTH "slot request queue overflow";
  undefine rsv[rsv_count];
  rsv[rsv_count].op := op;
  if use_slot then rsv[rsv_count].slot := s; end;
  if use_entry then rsv[rsv_count].entry := e; end;
  rsv_count := rsv_count + 1;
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

procedure PushFront(s: Slot);
begin
  assert alloc_count < SLOTS "allocation list overflow";
  for i: 0..SLOTS-2 do
    if SLOTS - 1 - i <= alloc_count then
      alloc_list[SLOTS - 1 - i] := alloc_list[SLOTS - 2 - i];
    end;
  end;
  alloc_list[0] := s;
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

function Pinned(w: Way): boolean;
begin
  for e: Entry do
    if entries[e].state = ENTRY_FILL | entries[e].state = ENTRY_REPLAY then
      if !entries[e].page & !entries[e].stale then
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

function HasClaim(s: Slot): boolean;
begin
  if slots[s].state = SLOT_FREE then
    return false;
  end;
  return slots[s].claim;
end;

function Claims(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if HasClaim(s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure DropClaim(s: Slot);
begin
  slots[s].claim := false;
end;

-- Every slot still on the list counts an allocation by another slot.
procedure CountPass(s: Slot);
var t: Slot;
begin
  if !PASS_CHECK then
    return;
  end;
  for i: 0..SLOTS-1 do
    if i < alloc_count then
      t := alloc_list[i];
      if t != s then
        assert slots[t].passed < PASS_BOUND
          "a listed lookup is passed by more allocations than slots can make";
        slots[t].passed := slots[t].passed + 1;
      end;
    end;
  end;
end;

procedure WantReplays(e: Entry);
begin
  for t: Slot do
    if (slots[t].state = SLOT_PARKED | slots[t].state = SLOT_PAGE_PARKED)
       & slots[t].entry = e then
      slots[t].replay := REQ_WANT;
    end;
  end;
end;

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

function Mergeable(e: MissEntry; page: boolean; k: Key): boolean;
begin
  if e.state = ENTRY_WAIT | e.state = ENTRY_FILL then
    return e.page = page & e.key = k & !e.stale & !e.closed;
  end;
  return false;
end;

procedure Park(s: Slot; e: Entry; page: boolean);
begin
  if entries[e].state != ENTRY_WAIT & entries[e].state != ENTRY_FILL then
    error "slot parked on an entry that waits for no fill";
  end;
  if page then
    slots[s].state := SLOT_PAGE_PARKED;
    undefine slots[s].turn;
  else
    slots[s].state := SLOT_PARKED;
  end;
  slots[s].entry := e;
  DropClaim(s);
end;

-- Allocate a free entry and send its fetch, else wait on the list. The
-- caller decides from the list and the claims as they stood at the start of
-- the cycle whether the slot may allocate.
procedure Allocate(s: Slot; page: boolean; may: boolean);
var k: Key;
begin
  k := slots[s].key;
  if may then
    for e: Entry do
      if entries[e].state = ENTRY_FREE then
        CountPass(s);
        entries[e].state := ENTRY_WAIT;
        entries[e].page := page;
        entries[e].key := k;
        entries[e].stale := false;
        entries[e].closed := false;
        entries[e].present := false;
        entries[e].pair := REQ_NONE;
        entries[e].version := version[k];
        Park(s, e, page);
        return;
      end;
    end;
  end;

  if slots[s].claim then
    error "a slot that holds a claim finds no free entry";
  end;
  slots[s].state := SLOT_LISTED;
  undefine slots[s].entry;
  undefine slots[s].desc;
  if PASS_CHECK then
    slots[s].passed := 0;
  end;
  if HEAD_LISTING & page & slots[s].turn = TURN_WAITED then
    slots[s].turn := TURN_FRONTED;
    PushFront(s);
  else
    PushList(s);
  end;
end;

-- ============================================================================
-- Result port
-- ============================================================================

procedure Result(i: Stage);
var s: Slot;
    k: Key;
begin
  s := pipe[i].slot;
  if slots[s].state != SLOT_PIPE then
    error "result for a slot that holds no request in the pipe";
  end;
  k := slots[s].key;

  if pipe[i].op != P_RESULT then
    assert pipe[i].desc.key = k "result built from the descriptor of another key";
    assert pipe[i].page.key = k "result built from the page entry of another key";
    assert pipe[i].desc.version >= done_count[k] "result built from a revoked descriptor";
    assert pipe[i].page.version >= done_count[k] "result built from a revoked page entry";
  end;

  DropClaim(s);
  slots[s].state := SLOT_RESULT;
  undefine slots[s].key;
  undefine slots[s].era;
  rel_valid := true;
  rel_slot := s;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure Clock(xb: Crossbar; k_in: Key);
var
  old_ways    : array[Way] of TagWay;
  old_entries : array[Entry] of MissEntry;
  view_ways   : array[Way] of TagWay;
  view        : array[Entry] of MissEntry;
  released    : boolean;
  rslot       : Slot;
  loaded      : boolean;
  next_rel    : boolean;
  next_slot   : Slot;
  s           : Slot;
  e           : Entry;
  k           : Key;
  head        : SlotRequest;
  issue       : Item;
  open_start  : boolean;
  claim_start : array[Slot] of boolean;
begin
  open_start := alloc_count = 0 & Claims() = 0;
  for t: Slot do
    claim_start[t] := HasClaim(t);
  end;
  old_ways := ways;
  old_entries := entries;
  released := rel_valid;
  if released then
    rslot := rel_slot;
  else
    undefine rslot;
  end;
  next_rel := false;
  undefine next_slot;
  loaded := false;

  -- R2: result and release
  if pipe[R2].valid then
    if pipe[R2].op != P_NONE then
      Result(R2);
      next_rel := true;
      next_slot := pipe[R2].slot;
    end;
  end;

  -- top: done leaves after the scrub passed P2
  if done_valid then
    k := inflight.key;
    for t: Slot do
      if slots[t].state != SLOT_FREE & slots[t].state != SLOT_RESULT then
        assert !(slots[t].key = k & slots[t].era < inflight.number)
          "a lookup accepted before the invalidate is still without its result at the done";
      end;
    end;
    if done_count[k] < inflight.number then
      done_count[k] := inflight.number;
    end;
    undefine inflight;
    inflight.state := INV_FREE;
    done_valid := false;
    inv_credit := 1;
  end;

  -- S3: table writes
  if pipe[S3].valid then
    switch pipe[S3].kind
    case K_LOOKUP, K_REPLAY:
      s := pipe[S3].slot;
      if pipe[S3].op = P_NONE then
        if pipe[S3].hit then
          pipe[S3].op := P_LOOKUP;
        else
          if pipe[S3].match then
            Park(s, pipe[S3].entry, false);
          else
            Allocate(s, false, open_start | claim_start[s]);
          end;
          ClearItem(S3);
        end;
      end;

    case K_INV:
      k := pipe[S3].key;
      if pipe[S3].hit then
        undefine ways[pipe[S3].way];
        ways[pipe[S3].way].valid := false;
      end;
      for f: Entry do
        if entries[f].state != ENTRY_FREE then
          if !entries[f].page & entries[f].key = k then
            entries[f].stale := true;
          end;
          if entries[f].page & CLOSE_PAGE_MISS then
            entries[f].closed := true;
          end;
        end;
      end;
      -- The vector load wins over a release in the same cycle, so that
      -- release is taken out of the copy.
      loaded := true;
      inflight.state := INV_HOLD;
      inflight.key := k;
      inflight.number := version[k];
      inflight.scrub := REQ_NONE;
      for t: Slot do
        inflight.held[t] := slots[t].state != SLOT_FREE;
        if released then
          if rslot = t then
            inflight.held[t] := false;
          end;
        end;
      end;
      ClearItem(S3);

    case K_FILL_READ:
      e := pipe[S3].entry;
      entries[e].present := pipe[S3].hit;
      if pipe[S3].hit then
        entries[e].way := pipe[S3].way;
      else
        undefine ways[entries[e].way];
        ways[entries[e].way].valid := false;
      end;
      ClearItem(S3);

    case K_FILL_WRITE:
      e := pipe[S3].entry;
      if !entries[e].present & !pipe[S3].stale then
        ways[entries[e].way].valid := true;
        ways[entries[e].way].key := entries[e].key;
        ways[entries[e].way].data := entries[e].data;
      end;
      entries[e].state := ENTRY_REPLAY;
      undefine entries[e].data;
      WantReplays(e);
      ClearItem(S3);

    case K_PAGE_WRITE:
      e := pipe[S3].entry;
      entries[e].state := ENTRY_REPLAY;
      WantReplays(e);
    else
    end;
  end;

  -- slice: release, page-miss verdict and fill from the last cycle
  if released then
    ClearSlot(rslot);
    slot_credit := slot_credit + 1;
    if inflight.state = INV_HOLD & !loaded then
      inflight.held[rslot] := false;
    end;
  end;
  if next_rel then
    rel_valid := true;
    rel_slot := next_slot;
  else
    rel_valid := false;
    undefine rel_slot;
  end;

  if miss_valid then
    s := miss_slot;
    if slots[s].state != SLOT_PIPE then
      error "page miss verdict for a slot that is not in the pipe";
    end;
    for f: Entry do
      if slots[s].state = SLOT_PIPE & Mergeable(entries[f], true, slots[s].key) then
        Park(s, f, true);
      end;
    end;
    if slots[s].state = SLOT_PIPE then
      Allocate(s, true, open_start | claim_start[s]);
    end;
    if slots[s].state = SLOT_PAGE_PARKED then
      slots[s].desc := miss_desc;
    end;
    miss_valid := false;
    undefine miss_slot;
    undefine miss_desc;
  end;

  if fill_valid then
    e := fill_entry;
    if entries[e].state != ENTRY_WAIT then
      error "fill for an entry that waits for none";
    end;
    entries[e].state := ENTRY_FILL;
    entries[e].data.key := entries[e].key;
    entries[e].data.version := entries[e].version;
    if !entries[e].page then
      entries[e].way := fill_way;
    end;
    entries[e].pair := REQ_WANT;
    fill_valid := false;
    undefine fill_entry;
    undefine fill_way;
  end;

  if inflight.state = INV_HOLD & inflight.scrub = REQ_NONE then
    if !exists t: Slot do inflight.held[t] end then
      inflight.scrub := REQ_WANT;
    end;
  end;

  -- S2 sees the S3 writes only through the stated bypasses
  if BYPASS_VALID then
    view_ways := ways;
  else
    view_ways := old_ways;
  end;
  view := old_entries;
  for f: Entry do
    if BYPASS_ALLOC & old_entries[f].state = ENTRY_FREE & entries[f].state != ENTRY_FREE then
      view[f] := entries[f];
    end;
    if BYPASS_STALE & view[f].state != ENTRY_FREE & entries[f].state != ENTRY_FREE then
      view[f].stale := entries[f].stale;
      view[f].closed := entries[f].closed;
    end;
  end;

  -- S2: way compare and miss-table match, skipped by carried and
  -- result-only replays
  if pipe[S2].valid then
    switch pipe[S2].kind
    case K_LOOKUP, K_REPLAY, K_INV, K_FILL_READ:
      if pipe[S2].op = P_NONE then
        if pipe[S2].kind = K_FILL_READ then
          k := entries[pipe[S2].entry].key;
        else
          k := pipe[S2].key;
        end;

        pipe[S2].hit := false;
        for w: Way do
          if view_ways[w].valid & view_ways[w].key = k then
            pipe[S2].hit := true;
            pipe[S2].way := w;
            if pipe[S2].kind = K_LOOKUP | pipe[S2].kind = K_REPLAY then
              pipe[S2].desc := view_ways[w].data;
            end;
          end;
        end;

        if (pipe[S2].kind = K_LOOKUP | pipe[S2].kind = K_REPLAY) & !pipe[S2].hit then
          pipe[S2].match := false;
          for f: Entry do
            if !pipe[S2].match & Mergeable(view[f], false, k) then
              pipe[S2].match := true;
              pipe[S2].entry := f;
            end;
          end;
        end;
      end;

    case K_FILL_WRITE:
      pipe[S2].stale := view[pipe[S2].entry].stale;
    else
    end;
  end;

  -- S1: slot allocation and replay decode
  if pipe[S1].valid then
    switch pipe[S1].kind
    case K_LOOKUP:
      assert exists t: Slot do slots[t].state = SLOT_FREE end
        "a lookup reaches S1 without a free parking slot";
      for t: Slot do
        if slots[t].state = SLOT_FREE then
          s := t;
        end;
      end;
      pipe[S1].slot := s;
      slots[s].state := SLOT_PIPE;
      slots[s].key := pipe[S1].key;
      slots[s].era := version[pipe[S1].key];
      slots[s].replay := REQ_NONE;
      slots[s].claim := false;
      if HEAD_LISTING then
        slots[s].turn := TURN_NONE;
      end;

    -- the host table is rewritten before the invalidate is sent
    case K_INV:
      version[pipe[S1].key] := version[pipe[S1].key] + 1;

    case K_REPLAY:
      s := pipe[S1].slot;
      if slots[s].replay != REQ_QUEUED then
        error "replay slot for a slot that asked for none";
      end;
      slots[s].replay := REQ_NONE;
      pipe[S1].key := slots[s].key;
      switch slots[s].state
      case SLOT_PARKED:
        e := slots[s].entry;
        if entries[e].state != ENTRY_REPLAY then
          error "descriptor replay before its fill";
        end;
        if entries[e].stale then
          pipe[S1].op := P_RESULT;
          pipe[S1].status := ST_BAD_KEY;
        end;
        slots[s].state := SLOT_PIPE;
        undefine slots[s].entry;
        TryRetire(e);
      case SLOT_PAGE_PARKED:
        e := slots[s].entry;
        if entries[e].state != ENTRY_REPLAY then
          error "page replay before its fill";
        end;
        pipe[S1].op := P_CARRIED;
        pipe[S1].desc := slots[s].desc;
        pipe[S1].page := entries[e].data;
        slots[s].state := SLOT_PIPE;
        undefine slots[s].entry;
        undefine slots[s].desc;
        TryRetire(e);
      case SLOT_LISTED:
        if !slots[s].claim then
          error "replay of a listed slot that holds no claim";
        end;
        slots[s].state := SLOT_PIPE;
      else
        error "replay slot for a slot that is not waiting";
      end;
    else
    end;
  end;

  -- P2: page bank
  if pipe[P2].valid then
    switch pipe[P2].kind
    case K_LOOKUP, K_REPLAY:
      if pipe[P2].op = P_LOOKUP then
        if row.valid & row.data.key = pipe[P2].key then
          pipe[P2].page := row.data;
        else
          assert !miss_valid "two page-miss verdicts in one cycle";
          miss_valid := true;
          miss_slot := pipe[P2].slot;
          miss_desc := pipe[P2].desc;
          ClearItem(P2);
        end;
      elsif pipe[P2].op = P_NONE then
        ClearItem(P2);
      end;

    case K_PAGE_READ:
      page_present := row.valid & row.data.key = pipe[P2].key;
      ClearItem(P2);

    case K_PAGE_WRITE:
      if !page_present then
        row.valid := true;
        row.data := pipe[P2].page;
      end;
      page_present := false;
      ClearItem(P2);

    case K_SCRUB:
      undefine row;
      row.valid := false;
      done_valid := true;
      ClearItem(P2);
    else
    end;
  end;

  -- T3: crossbar issue
  undefine issue;
  issue.valid := false;
  issue.op := P_NONE;
  if write_next then
    issue.valid := true;
    issue.kind := K_FILL_WRITE;
    issue.entry := write_entry;
    if entries[write_entry].page then
      issue.kind := K_PAGE_WRITE;
      issue.page := entries[write_entry].data;
    end;
    write_next := false;
    undefine write_entry;
  else
    switch xb
    case XB_LOOKUP:
      issue.valid := true;
      issue.kind := K_LOOKUP;
      issue.key := k_in;
      slot_credit := slot_credit - 1;
    case XB_INV:
      issue.valid := true;
      issue.kind := K_INV;
      issue.key := k_in;
      inv_credit := 0;
      inv_left := inv_left - 1;
    case XB_RESERVED:
      head := rsv[0];
      PopRsv();
      issue.valid := true;
      switch head.op
      case RSV_REPLAY:
        issue.kind := K_REPLAY;
        issue.slot := head.slot;
      case RSV_PAIR:
        issue.kind := K_FILL_READ;
        issue.entry := head.entry;
        issue.key := entries[head.entry].key;
        if entries[head.entry].page then
          issue.kind := K_PAGE_READ;
        end;
        write_next := true;
        write_entry := head.entry;
      case RSV_SCRUB:
        issue.kind := K_SCRUB;
        inflight.state := INV_SCRUB;
      end;
    else
    end;
  end;

  -- shift
  for i: 0..STAGES-2 do
    pipe[STAGES - 1 - i] := pipe[STAGES - 2 - i];
  end;
  pipe[T4] := issue;
  requested := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for i: Stage do ClearItem(i); end;
  for s: Slot do ClearSlot(s); end;
  for e: Entry do ClearEntry(e); end;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  undefine row;
  row.valid := false;
  undefine inflight;
  inflight.state := INV_FREE;
  undefine alloc_list;
  alloc_count := 0;
  undefine rsv;
  rsv_count := 0;
  write_next := false;
  undefine write_entry;
  slot_credit := SLOTS;
  inv_credit := 1;
  rel_valid := false;
  undefine rel_slot;
  miss_valid := false;
  undefine miss_slot;
  undefine miss_desc;
  done_valid := false;
  page_present := false;
  fill_valid := false;
  undefine fill_entry;
  undefine fill_way;
  requested := false;
  for k: Key do
    version[k] := 0;
    done_count[k] := 0;
  end;
  inv_left := INV_BUDGET;
end;

-- ============================================================================
-- Clock rules, one per crossbar choice at T3
-- ============================================================================

-- Queued pairs and scrubs have priority over new requests. A replay at the
-- head can lose its port to another pipe for any number of cycles.
function HeadMustGo(): boolean;
begin
  if write_next then
    return true;
  end;
  if rsv_count > 0 then
    return rsv[0].op != RSV_REPLAY;
  end;
  return false;
end;

rule "clock, crossbar idle"
  !HeadMustGo()
==>
var k: Key;
begin
  undefine k;
  Clock(XB_IDLE, k);
end;

ruleset k: Key do
  rule "clock, crossbar issues lookup"
    !HeadMustGo() & slot_credit > 0
  ==>
  begin
    Clock(XB_LOOKUP, k);
  end;

  rule "clock, crossbar issues invalidate"
    !HeadMustGo() & inv_credit > 0 & inv_left > 0
  ==>
  begin
    Clock(XB_INV, k);
  end;
end;

rule "clock, crossbar grants reserved slot"
  write_next | rsv_count > 0
==>
var k: Key;
begin
  undefine k;
  Clock(XB_RESERVED, k);
end;

-- ============================================================================
-- Inputs between two clocks
-- ============================================================================

-- A descriptor fill is taken only with its key present or an unpinned victim,
-- else the router holds it.
ruleset e: Entry; w: Way do
  rule "fill beat arrives"
    !fill_valid & entries[e].state = ENTRY_WAIT
    & (entries[e].page
       | (Present(entries[e].key) -> (ways[w].valid & ways[w].key = entries[e].key)))
    & (entries[e].page | Present(entries[e].key) | !Pinned(w))
  ==>
  begin
    fill_valid := true;
    fill_entry := e;
    if !entries[e].page then
      fill_way := w;
    end;
  end;
end;

-- One slot request per cycle, in any order.
ruleset s: Slot do
  rule "slice requests replay"
    !requested & slots[s].replay = REQ_WANT
  ==>
  var e: Entry;
  begin
    undefine e;
    PushRsv(RSV_REPLAY, s, e, true, false);
    slots[s].replay := REQ_QUEUED;
    requested := true;
  end;
end;

ruleset e: Entry do
  rule "slice requests fill pair"
    !requested & entries[e].state = ENTRY_FILL & entries[e].pair = REQ_WANT
  ==>
  var s: Slot;
  begin
    undefine s;
    PushRsv(RSV_PAIR, s, e, false, true);
    entries[e].pair := REQ_QUEUED;
    requested := true;
  end;
end;

rule "slice requests scrub"
  !requested & inflight.state = INV_HOLD & inflight.scrub = REQ_WANT
==>
var s: Slot;
    e: Entry;
begin
  undefine s;
  undefine e;
  PushRsv(RSV_SCRUB, s, e, false, false);
  inflight.scrub := REQ_QUEUED;
  requested := true;
end;

-- The head leaves the list with its request and claims one free entry. It
-- goes only while more entries are free than claims are held.
rule "slice requests list replay"
  !requested & alloc_count > 0 & FreeEntries() > Claims()
==>
var e: Entry;
    s: Slot;
begin
  undefine e;
  s := alloc_list[0];
  PopList();
  PushRsv(RSV_REPLAY, s, e, true, false);
  slots[s].replay := REQ_QUEUED;
  slots[s].claim := true;
  if HEAD_LISTING then
    if slots[s].turn = TURN_NONE then
      slots[s].turn := TURN_WAITED;
    end;
  end;
  undefine slots[s].passed;
  requested := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no key in two ways of one set"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].key != ways[w].key
  end end;

invariant "no revoked descriptor is cached after its done"
  forall w: Way do
    ways[w].valid -> ways[w].data.version >= done_count[ways[w].key]
  end;

invariant "no revoked page entry is cached after its done"
  row.valid -> row.data.version >= done_count[row.data.key];

invariant "no lookup after an invalidate waits on an entry that it marked stale"
  forall s: Slot do
    (slots[s].state = SLOT_PARKED) ->
      (!entries[slots[s].entry].stale | slots[s].era < version[slots[s].key])
  end;

-- The clock is always enabled, so a stuck request shows as a wait whose
-- wake-up event no longer exists.
function InPipe(s: Slot): boolean;
begin
  for i: Stage do
    if pipe[i].valid then
      if (pipe[i].kind = K_LOOKUP & i > S1) | pipe[i].kind = K_REPLAY then
        if pipe[i].slot = s then
          return true;
        end;
      end;
    end;
  end;
  if miss_valid then
    if miss_slot = s then
      return true;
    end;
  end;
  return false;
end;

function Released(s: Slot): boolean;
begin
  if rel_valid then
    return rel_slot = s;
  end;
  return false;
end;

invariant "every slot in the pipe has its item"
  forall s: Slot do slots[s].state = SLOT_PIPE -> InPipe(s) end;

invariant "every slot with a result has its release"
  forall s: Slot do slots[s].state = SLOT_RESULT -> Released(s) end;

invariant "every parked slot will replay"
  forall s: Slot do
    (slots[s].state = SLOT_PARKED | slots[s].state = SLOT_PAGE_PARKED) ->
      (entries[slots[s].entry].state = ENTRY_WAIT
       | entries[slots[s].entry].state = ENTRY_FILL
       | slots[s].replay != REQ_NONE)
  end;

invariant "no entry in replay is left without a parked slot"
  forall e: Entry do
    entries[e].state = ENTRY_REPLAY ->
      exists s: Slot do
        (slots[s].state = SLOT_PARKED | slots[s].state = SLOT_PAGE_PARKED)
        & slots[s].entry = e
      end
  end;

invariant "every claim is backed by a free entry"
  Claims() <= FreeEntries();

invariant "every claim belongs to a slot on its way to S3 or the page stage"
  forall s: Slot do
    HasClaim(s) ->
      ((slots[s].state = SLOT_LISTED & slots[s].replay = REQ_QUEUED)
       | slots[s].state = SLOT_PIPE)
  end;

invariant "every held slot is occupied"
  inflight.state = INV_HOLD ->
    forall s: Slot do inflight.held[s] -> slots[s].state != SLOT_FREE end;

invariant "every hold ends in a scrub request"
  (inflight.state = INV_HOLD & !exists s: Slot do inflight.held[s] end)
    -> inflight.scrub != REQ_NONE;

invariant "every scrub ends in a done"
  inflight.state = INV_SCRUB ->
    (done_valid | exists i: Stage do pipe[i].valid & pipe[i].kind = K_SCRUB end);
