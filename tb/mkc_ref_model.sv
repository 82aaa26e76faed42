// ----------------------------------------------------------------------------
// mkc_ref_model.sv
// Reference model and scoreboard of the whole block
// ----------------------------------------------------------------------------

package mkc_ref_model;

  import mkc_pkg::*;
  import mkc_tb_pkg::*;

  // ==========================================================================
  // Host memory image
  // ==========================================================================

  // Every key_hi has a host entry holding one live key and its descriptor. A
  // key whose low byte differs from the live one has no descriptor. Entries and
  // page entries keep their history so that a result can be judged against any
  // version the block was allowed to see.

  typedef struct {
    longint unsigned since;
    logic [31:0]     key;
    logic [127:0]    desc;
  } desc_version_t;

  typedef struct {
    longint unsigned since;
    logic [63:0]     entry;
  } page_version_t;

  desc_version_t desc_versions [int unsigned][$];
  page_version_t page_versions [longint unsigned][$];

  logic [63:0] desc_base = 64'h0000_0100_0000_0000;
  logic [63:0] page_base = 64'h0000_4000_0000_0000;

  function automatic logic [7:0] live_variant(input logic [23:0] key_hi);
    logic [63:0] h;
    h = mix64({40'h5A5A_0000_01, key_hi});
    return h[7:0];
  endfunction

  function automatic logic [31:0] live_key(input logic [23:0] key_hi);
    return {key_hi, live_variant(key_hi)};
  endfunction

  // Most regions use 4 KiB pages, a few use larger ones.
  function automatic logic [3:0] base_shift(input logic [15:0] base);
    logic [63:0] h;
    h = mix64({48'h0000_0003_0000, base});
    case (h[2:0])
      3'd5:    return 4'd1;
      3'd6:    return 4'd4;
      3'd7:    return 4'd9;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [127:0] build_desc(input logic [47:0] start, input logic [31:0] length,
                                              input logic [23:0] pd, input logic [3:0] rights,
                                              input logic [3:0] shift, input logic [15:0] base);
    logic [127:0] desc;
    desc = '0;
    desc[DESC_START_LSB +: DESC_START_W] = start;
    desc[DESC_LEN_LSB   +: DESC_LEN_W]   = length;
    desc[DESC_PD_LSB    +: PD_W]         = pd;
    desc[DESC_RIGHT_LSB +: 4]            = rights;
    desc[DESC_SHIFT_LSB +: SHIFT_W]      = shift;
    desc[DESC_BASE_LSB  +: DESC_BASE_W]  = base;
    return desc;
  endfunction

  // A region of one to sixteen pages, page aligned, with every right
  function automatic logic [127:0] make_desc(input logic [63:0] seed);
    logic [63:0] h1;
    logic [63:0] h2;
    logic [15:0] base;
    logic [3:0]  shift;
    logic [47:0] page_mask;
    logic [47:0] start;
    logic [31:0] length;
    h1        = mix64(seed);
    h2        = mix64(h1);
    base      = h1[15:0];
    shift     = base_shift(base);
    page_mask = (48'd4096 << shift) - 1;
    start     = h2[47:0] & ~page_mask;
    length    = (32'd4096 << shift) * (32'd1 + h1[19:16]);
    return build_desc(start, length, h1[47:24], 4'hF, shift, base);
  endfunction

  function automatic void ensure_desc(input logic [23:0] key_hi);
    desc_version_t version;
    if (desc_versions.exists(key_hi))
      return;
    version.since = 0;
    version.key   = live_key(key_hi);
    version.desc  = make_desc({40'h0000_0000_DE, key_hi});
    desc_versions[key_hi].push_back(version);
  endfunction

  function automatic desc_version_t host_desc(input logic [23:0] key_hi);
    ensure_desc(key_hi);
    return desc_versions[key_hi][$];
  endfunction

  function automatic void write_host_desc(input logic [23:0] key_hi, input logic [31:0] key,
                                          input logic [127:0] desc);
    desc_version_t version;
    ensure_desc(key_hi);
    version.since = cycle;
    version.key   = key;
    version.desc  = desc;
    desc_versions[key_hi].push_back(version);
  endfunction

  function automatic logic [63:0] build_page_entry(input logic [39:0] ppn, input logic [7:0] attr,
                                                   input bit present, input bit writable);
    logic [63:0] entry;
    entry = '0;
    entry[PE_PPN_LSB  +: PE_PPN_W] = ppn;
    entry[PE_ATTR_LSB +: ATTR_W]   = attr;
    entry[PE_PRESENT]              = present;
    entry[PE_WRITABLE]             = writable;
    return entry;
  endfunction

  function automatic logic [63:0] make_page_entry(input logic [38:0] index);
    logic [63:0] h;
    h = mix64({25'h0AB_CDEF, index});
    return build_page_entry(h[39:0], h[47:40], 1'b1, 1'b1);
  endfunction

  function automatic void ensure_page(input logic [38:0] index);
    page_version_t version;
    if (page_versions.exists(index))
      return;
    version.since = 0;
    version.entry = make_page_entry(index);
    page_versions[index].push_back(version);
  endfunction

  function automatic logic [63:0] host_page(input logic [38:0] index);
    ensure_page(index);
    return page_versions[index][$].entry;
  endfunction

  function automatic void write_host_page(input logic [38:0] index, input logic [63:0] entry);
    page_version_t version;
    ensure_page(index);
    version.since = cycle;
    version.entry = entry;
    page_versions[index].push_back(version);
  endfunction

  // ==========================================================================
  // Descriptor checks and translation
  // ==========================================================================

  function automatic logic [3:0] desc_shift(input logic [127:0] desc);
    return desc[DESC_SHIFT_LSB +: SHIFT_W];
  endfunction

  function automatic logic [47:0] desc_start(input logic [127:0] desc);
    return desc[DESC_START_LSB +: DESC_START_W];
  endfunction

  function automatic logic [31:0] desc_length(input logic [127:0] desc);
    return desc[DESC_LEN_LSB +: DESC_LEN_W];
  endfunction

  function automatic logic [23:0] desc_pd(input logic [127:0] desc);
    return desc[DESC_PD_LSB +: PD_W];
  endfunction

  function automatic logic [3:0] desc_rights(input logic [127:0] desc);
    return desc[DESC_RIGHT_LSB +: 4];
  endfunction

  function automatic logic [15:0] desc_table(input logic [127:0] desc);
    return desc[DESC_BASE_LSB +: DESC_BASE_W];
  endfunction

  // Page n of a region starts at the region's start rounded down to its page
  // size, and its entry sits at index {table base, n}.
  function automatic logic [38:0] page_index(input logic [127:0] desc, input logic [63:0] va);
    logic [4:0]  page_bits;
    logic [63:0] page_number;
    page_bits   = 5'd12 + desc_shift(desc);
    page_number = (va >> page_bits) - ({16'd0, desc_start(desc)} >> page_bits);
    return {desc_table(desc), page_number[22:0]};
  endfunction

  function automatic bit needs_write(input logic [3:0] access);
    return access[ACC_LOCAL_WRITE] | access[ACC_REMOTE_WRITE] | access[ACC_ATOMIC];
  endfunction

  // Status of the descriptor stage, checked in the order of the status codes.
  // The sums have 65 bits, and a zero-length access needs its first byte
  // inside the region.
  function automatic logic [3:0] desc_status(input logic [REQ_W-1:0] req, input logic [31:0] host_key,
                                             input logic [127:0] desc);
    logic [64:0] va;
    logic [64:0] last;
    logic [64:0] start;
    logic [64:0] limit;
    if (host_key != req_key(req))
      return ST_BAD_KEY;
    va    = {1'b0, req_va(req)};
    last  = va + ((req_length(req) == 0) ? 65'd1 : {45'd0, req_length(req)});
    start = {17'd0, desc_start(desc)};
    limit = start + {33'd0, desc_length(desc)};
    if (va < start || last > limit)
      return ST_BOUNDS;
    if ((req_access(req) & ~desc_rights(desc)) != 0)
      return ST_RIGHTS;
    if (req_pd(req) != desc_pd(desc))
      return ST_DOMAIN;
    return ST_OK;
  endfunction

  typedef struct {
    logic [3:0]  status;
    logic [63:0] pa;
    logic [3:0]  shift;
    logic [7:0]  attr;
  } outcome_t;

  // The offset replaces the low bits of the frame, so a large page need not
  // be aligned in the host table.
  function automatic outcome_t page_outcome(input logic [REQ_W-1:0] req, input logic [127:0] desc,
                                            input logic [63:0] entry);
    outcome_t    outcome;
    logic [63:0] offset_mask;
    logic [63:0] frame;
    offset_mask = (64'd4096 << desc_shift(desc)) - 1;
    frame       = {12'd0, entry[PE_PPN_LSB +: PE_PPN_W], 12'd0};
    if (!entry[PE_PRESENT])
      outcome.status = ST_NOT_MAPPED;
    else if (needs_write(req_access(req)) && !entry[PE_WRITABLE])
      outcome.status = ST_READ_ONLY;
    else
      outcome.status = ST_OK;
    if (outcome.status == ST_OK) begin
      outcome.pa    = (frame & ~offset_mask) | (req_va(req) & offset_mask);
      outcome.shift = desc_shift(desc);
      outcome.attr  = entry[PE_ATTR_LSB +: ATTR_W];
    end else begin
      outcome.pa    = '0;
      outcome.shift = '0;
      outcome.attr  = '0;
    end
    return outcome;
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    logic [REQ_W-1:0] req;
    int               port;
    longint unsigned  accepted;
    bit               measured;
    bit               strict;       // only the status below is accepted
    logic [3:0]       strict_status;
  } lookup_t;

  typedef struct {
    logic [31:0]     key;
    logic [15:0]     id;
    longint unsigned accepted;
    longint unsigned done_at;
    bit              done;
  } inval_t;

  typedef struct {
    bit              page;
    logic [23:0]     key_hi;
    logic [38:0]     index;
    int              pipe;
    longint unsigned fetched;
    longint unsigned completed;
  } host_error_t;

  // Versions that completions have carried into the block
  typedef struct {
    longint unsigned fetched;
    int              version;
    int              pipe;
  } delivery_t;

  delivery_t   desc_deliveries [int unsigned][$];
  delivery_t   page_deliveries [longint unsigned][$];

  lookup_t     pending     [int unsigned];
  int unsigned keys_by_hi  [int unsigned][logic [31:0]];
  inval_t      invals      [$];
  host_error_t host_errors [$];

  longint unsigned epoch_start       = 0;    // release of the last core reset
  bit              measure_latency   = 0;
  int unsigned     max_latency       = 0;
  int unsigned     min_latency       = '1;
  int unsigned     measured_results  = 0;
  int unsigned     results_total     = 0;
  int unsigned     results_by_status [16] = '{default: 0};
  int unsigned     accepted_total    = 0;
  int unsigned     dones_total       = 0;
  int unsigned     fetches_desc [int unsigned];
  int unsigned     fetches_page [longint unsigned];
  int unsigned     strict_marks [int unsigned];

  function automatic int unsigned lookup_id(input int port, input logic [15:0] tag);
    return (port << 16) | tag;
  endfunction

  // ==========================================================================
  // Events from the bench
  // ==========================================================================

  function automatic void lookup_accepted(input int port, input logic [REQ_W-1:0] req);
    lookup_t     lookup;
    int unsigned id;
    id = lookup_id(port, req_tag(req));
    if (pending.exists(id))
      bench_error($sformatf("port %0d sent tag %04h while a lookup with that tag is outstanding", port, req_tag(req)));
    lookup.req           = req;
    lookup.port          = port;
    lookup.accepted      = cycle;
    lookup.measured      = measure_latency;
    lookup.strict        = strict_marks.exists(id);
    lookup.strict_status = lookup.strict ? strict_marks[id][3:0] : ST_OK;
    if (lookup.strict)
      strict_marks.delete(id);
    pending[id] = lookup;
    keys_by_hi[req_key(req) >> 8][req_key(req)] = 1;
    accepted_total++;
  endfunction

  // A directed test can demand one status for a tag it is about to send.
  function automatic void require_status(input int port, input logic [15:0] tag, input logic [3:0] status);
    strict_marks[lookup_id(port, tag)] = status;
  endfunction

  localparam int DONE_TRAIL = 128;

  function automatic void invalidate_accepted(input logic [INV_W-1:0] data);
    inval_t inval;
    inval.key      = data[INV_KEY_LSB +: KEY_W];
    inval.id       = data[INV_ID_LSB +: INVID_W];
    inval.accepted = cycle;
    inval.done_at  = 0;
    inval.done     = 0;
    foreach (invals[i])
      if (!invals[i].done && invals[i].id == inval.id)
        bench_error($sformatf("invalidate id %04h reused while outstanding", inval.id));
    invals.push_back(inval);
  endfunction

  function automatic void invalidate_done(input logic [15:0] id);
    int found;
    found = -1;
    foreach (invals[i])
      if (found < 0 && !invals[i].done && invals[i].id == id)
        found = i;
    if (found < 0) begin
      bench_error($sformatf("inv_done_id %04h does not name an outstanding invalidate", id));
      return;
    end
    invals[found].done    = 1;
    invals[found].done_at = cycle;
    dones_total++;

    // Interface specification, section 6.1: a done trails the done of a
    // later invalidate of the same set bank by at most DONE_TRAIL cycles.
    for (int i = found + 1; i < invals.size(); i++)
      if (invals[i].done && key_pipe(invals[i].key) == key_pipe(invals[found].key) &&
          cycle > invals[i].done_at + DONE_TRAIL)
        bench_error($sformatf("inv_done_id %04h (accepted at %0d) %0d cycles after the done of %04h of the same bank, accepted later at %0d",
                              id, invals[found].accepted, cycle - invals[i].done_at, invals[i].id, invals[i].accepted));
  endfunction

  // Keys that share one host entry may each have a fetch of it outstanding.
  function automatic bit key_hi_shared(input logic [23:0] key_hi);
    return keys_by_hi.exists(key_hi) && keys_by_hi[key_hi].num() > 1;
  endfunction

  // Whether an invalidate was in flight at some time since the given cycle,
  // which lets a second fetch of its key or bank be sent
  function automatic bit key_invalidated_since(input logic [23:0] key_hi, input longint unsigned since);
    foreach (invals[i])
      if (invals[i].key[31:8] == key_hi && (!invals[i].done || invals[i].done_at >= since))
        return 1;
    return 0;
  endfunction

  function automatic bit pipe_invalidated_since(input int pipe, input longint unsigned since);
    foreach (invals[i])
      if (key_pipe(invals[i].key) == pipe && (!invals[i].done || invals[i].done_at >= since))
        return 1;
    return 0;
  endfunction

  // A fetch names in its identifier the set bank of a lookup that waits for
  // its entry.
  function automatic bit fetch_awaited(input bit page, input logic [23:0] key_hi, input logic [38:0] index,
                                       input int bank);
    foreach (pending[id]) begin
      logic [31:0] key;
      key = req_key(pending[id].req);
      if (key_pipe(key) != bank)
        continue;
      if (!page && key[31:8] == key_hi)
        return 1;
      if (page) begin
        ensure_desc(key[31:8]);
        foreach (desc_versions[key[31:8]][v])
          if (page_index(desc_versions[key[31:8]][v].desc, req_va(pending[id].req)) == index)
            return 1;
      end
    end
    return 0;
  endfunction

  function automatic void fetch_seen(input bit page, input logic [23:0] key_hi, input logic [38:0] index);
    if (page) begin
      if (!fetches_page.exists(index))
        fetches_page[index] = 0;
      fetches_page[index]++;
    end else begin
      if (!fetches_desc.exists(key_hi))
        fetches_desc[key_hi] = 0;
      fetches_desc[key_hi]++;
    end
  endfunction

  function automatic int desc_version_count(input logic [23:0] key_hi);
    ensure_desc(key_hi);
    return desc_versions[key_hi].size();
  endfunction

  function automatic int page_version_count(input logic [38:0] index);
    ensure_page(index);
    return page_versions[index].size();
  endfunction

  // A good completion of the current epoch was taken by the block.
  function automatic void fetch_delivered(input bit page, input logic [23:0] key_hi, input logic [38:0] index,
                                          input int pipe, input longint unsigned fetched, input int version);
    delivery_t delivery;
    delivery.fetched = fetched;
    delivery.version = version;
    delivery.pipe    = pipe;
    if (page)
      page_deliveries[index].push_back(delivery);
    else
      desc_deliveries[key_hi].push_back(delivery);
  endfunction

  function automatic void host_error_sent(input bit page, input logic [23:0] key_hi, input logic [38:0] index,
                                          input int pipe, input longint unsigned fetched);
    host_error_t event_record;
    event_record.page      = page;
    event_record.key_hi    = key_hi;
    event_record.index     = index;
    event_record.pipe      = pipe;
    event_record.fetched   = fetched;
    event_record.completed = cycle;
    host_errors.push_back(event_record);
  endfunction

  // Lookups and invalidates in flight are lost at a core reset, and the cache
  // starts empty, so every later result must come from host memory as it is now.
  function automatic void core_reset_released();
    pending.delete();
    invals.delete();
    host_errors.delete();
    desc_deliveries.delete();
    page_deliveries.delete();
    keys_by_hi.delete();
    strict_marks.delete();
    epoch_start = cycle;
  endfunction

  // ==========================================================================
  // Judging a result
  // ==========================================================================

  // A result that leaves after a done is built only from host contents read
  // after that invalidate was accepted.
  function automatic longint unsigned desc_floor(input logic [31:0] key);
    longint unsigned floor;
    floor = epoch_start;
    foreach (invals[i])
      if (invals[i].done && invals[i].key == key && invals[i].done_at < cycle && invals[i].accepted > floor)
        floor = invals[i].accepted;
    return floor;
  endfunction

  function automatic longint unsigned page_floor(input int pipe);
    longint unsigned floor;
    floor = epoch_start;
    foreach (invals[i])
      if (invals[i].done && key_pipe(invals[i].key) == pipe && invals[i].done_at < cycle &&
          invals[i].accepted > floor)
        floor = invals[i].accepted;
    return floor;
  endfunction

  function automatic bit bad_key_allowed(input lookup_t lookup);
    foreach (invals[i])
      if (invals[i].key == req_key(lookup.req) && invals[i].accepted <= cycle &&
          (!invals[i].done || invals[i].done_at >= lookup.accepted))
        return 1;
    return 0;
  endfunction

  // Lookups parked on a fetch that returned an error may see it, and so may
  // lookups merged into the retiring entry shortly after the completion.
  localparam int ERROR_MERGE_WINDOW = 32;

  function automatic bit host_error_allowed(input lookup_t lookup, input logic [38:0] indices [$]);
    logic [31:0] key;
    key = req_key(lookup.req);
    foreach (host_errors[i]) begin
      if (host_errors[i].fetched > cycle || lookup.accepted > host_errors[i].completed + ERROR_MERGE_WINDOW)
        continue;
      if (!host_errors[i].page && host_errors[i].key_hi == key[31:8])
        return 1;
      if (host_errors[i].page && host_errors[i].pipe == key_pipe(key))
        foreach (indices[j])
          if (indices[j] == host_errors[i].index)
            return 1;
    end
    return 0;
  endfunction

  function automatic string outcome_text(input outcome_t outcome);
    if (outcome.status == ST_OK || outcome.pa != 0 || outcome.shift != 0 || outcome.attr != 0)
      return $sformatf("%s pa %016h shift %0d attr %02h", status_name(outcome.status), outcome.pa,
                       outcome.shift, outcome.attr);
    return status_name(outcome.status);
  endfunction

  function automatic void result_seen(input int port, input logic [RES_W-1:0] result);
    logic [15:0]  tag;
    int unsigned  id;
    lookup_t      lookup;
    logic [31:0]  key;
    logic [23:0]  key_hi;
    outcome_t     seen;
    outcome_t     allowed [$];
    logic [38:0]  indices [$];
    string        unfetched;
    longint unsigned floor_desc;
    longint unsigned floor_page;
    bit           match;
    string        expected;
    int unsigned  latency;

    tag            = result[RES_TAG_LSB +: TAG_W];
    seen.status    = result[RES_STAT_LSB +: STAT_W];
    seen.pa        = result[RES_PA_LSB +: 64];
    seen.shift     = result[RES_SHIFT_LSB +: SHIFT_W];
    seen.attr      = result[RES_ATTR_LSB +: ATTR_W];
    id             = lookup_id(port, tag);
    results_total++;
    results_by_status[seen.status]++;
    if (!pending.exists(id)) begin
      bench_error($sformatf("result on port %0d with tag %04h matches no outstanding lookup (%s)",
                            port, tag, outcome_text(seen)));
      return;
    end
    lookup  = pending[id];
    key     = req_key(lookup.req);
    key_hi  = key[31:8];
    latency = cycle - lookup.accepted;
    pending.delete(id);

    // Outcomes of every pair of descriptor and page versions delivered since the floors
    ensure_desc(key_hi);
    floor_desc = desc_floor(key);
    floor_page = page_floor(key_pipe(key));
    if (desc_deliveries.exists(key_hi))
      for (int i = 0; i < desc_deliveries[key_hi].size(); i++) begin
        desc_version_t dv;
        logic [3:0]    status;
        logic [38:0]   index;
        if (desc_deliveries[key_hi][i].fetched < floor_desc)
          continue;
        dv     = desc_versions[key_hi][desc_deliveries[key_hi][i].version];
        status = desc_status(lookup.req, dv.key, dv.desc);
        if (status != ST_OK) begin
          allowed.push_back('{status: status, pa: '0, shift: '0, attr: '0});
          continue;
        end
        index = page_index(dv.desc, req_va(lookup.req));
        indices.push_back(index);
        if (!page_deliveries.exists(index))
          unfetched = {unfetched, $sformatf(" (page index %010h not fetched, its entry gives %s)", index,
                                            outcome_text(page_outcome(lookup.req, dv.desc, host_page(index))))};
        if (page_deliveries.exists(index))
          for (int j = 0; j < page_deliveries[index].size(); j++)
            if (page_deliveries[index][j].pipe == key_pipe(key) && page_deliveries[index][j].fetched >= floor_page)
              allowed.push_back(page_outcome(lookup.req, dv.desc,
                                             page_versions[index][page_deliveries[index][j].version].entry));
      end
    if (bad_key_allowed(lookup))
      allowed.push_back('{status: ST_BAD_KEY, pa: '0, shift: '0, attr: '0});
    if (host_error_allowed(lookup, indices))
      allowed.push_back('{status: ST_HOST_ERROR, pa: '0, shift: '0, attr: '0});

    match = 0;
    foreach (allowed[i])
      if (allowed[i] == seen)
        match = 1;
    if (lookup.strict && seen.status != lookup.strict_status)
      match = 0;

    if (!match) begin
      expected = "";
      foreach (allowed[i])
        expected = {expected, (i == 0) ? "" : " | ", outcome_text(allowed[i])};
      expected = {expected, unfetched};
      if (lookup.strict)
        expected = {expected, $sformatf(" (directed: %s only)", status_name(lookup.strict_status))};
      bench_error($sformatf("port %0d tag %04h key %08h va %016h accepted at %0d: seen %s, expected %s",
                            port, tag, key, req_va(lookup.req), lookup.accepted, outcome_text(seen), expected));
    end

    if (lookup.measured) begin
      measured_results++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency < min_latency)
        min_latency = latency;
    end
  endfunction

  // ==========================================================================
  // End of a run
  // ==========================================================================

  function automatic int unsigned outstanding_lookups();
    return pending.size();
  endfunction

  function automatic int unsigned outstanding_invalidates();
    int unsigned count;
    count = 0;
    foreach (invals[i])
      if (!invals[i].done)
        count++;
    return count;
  endfunction

  function automatic void final_check();
    int shown;
    shown = 0;
    foreach (pending[i]) begin
      if (shown < 8)
        bench_error($sformatf("lookup on port %0d tag %04h key %08h accepted at %0d never returned",
                              pending[i].port, req_tag(pending[i].req), req_key(pending[i].req), pending[i].accepted));
      shown++;
    end
    if (shown > 8)
      bench_error($sformatf("%0d lookups in all never returned", shown));
    foreach (invals[i])
      if (!invals[i].done)
        bench_error($sformatf("invalidate id %04h of key %08h accepted at %0d never completed",
                              invals[i].id, invals[i].key, invals[i].accepted));
  endfunction

endpackage
