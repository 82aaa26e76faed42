// ----------------------------------------------------------------------------
// mkc_slice_tb.sv
// Slice testbench at its own pins
// ----------------------------------------------------------------------------

module mkc_slice_tb;

  import mkc_pkg::*;

  // ==========================================================================
  // Clock and run state
  // ==========================================================================

  real  core_period = 0.64;
  logic core_clk    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  longint unsigned cycle  = 0;
  int unsigned     errors = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void bench_error(input string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(20000.0);
    bench_error("watchdog: slice run still going after 20,000 ns");
    finish_run();
  end

  // ==========================================================================
  // Slice under test
  // ==========================================================================

  localparam logic [SLICE_COLLARS-1:0] ALL_COLLARS  = '1;
  localparam logic [SLICE_COLLARS-1:0] DEEP_COLLARS = SLICE_COLLARS'(16'h03FF);

  logic                        core_rst_n = 1'b1;
  logic [BIST_W-1:0]           bist_ctl   = '0;
  logic [PIPES-1:0]            lk_valid    = '0;
  logic [PIPES-1:0]            lk_inv      = '0;
  logic [PIPES*SET_W-1:0]      lk_set      = '0;
  logic [PIPES*REQ_W-1:0]      lk_data     = '0;
  logic [PIPES-1:0]            lk_rsv      = '0;
  logic [PIPES*PORT_W-1:0]     lk_port     = '0;
  logic [BANKS-1:0]            pg_miss       = '0;
  logic [BANKS*SLOT_W-1:0]     pg_miss_slot  = '0;
  logic [BANKS*PI_W-1:0]       pg_miss_index = '0;
  logic [BANKS*SHIFT_W-1:0]    pg_miss_shift = '0;
  logic [BANKS-1:0]            pg_rel        = '0;
  logic [BANKS*SLOT_W-1:0]     pg_rel_slot   = '0;
  logic [BANKS-1:0]            fill_valid  = '0;
  logic [BANKS*ENTRY_W-1:0]    fill_entry  = '0;
  logic [BANKS*FILL_W-1:0]     fill_data   = '0;
  logic [BANKS-1:0]            invd_credit = '0;
  logic [SLICE_COLLARS-1:0]    bist_fail;
  logic [SLICE_CHAINS-1:0]     scan_out;

  logic [PIPES-1:0]            rsv_valid;
  logic [PIPES-1:0]            rsv_pair;
  logic [PIPES-1:0]            rsv_replay;
  logic [PIPES*PORT_W-1:0]     rsv_port;
  logic [BANKS-1:0]            pg_valid;
  logic [PIPES*3-1:0]          pg_op;
  logic [PIPES*PI_W-1:0]       pg_index;
  logic [PIPES*PE_W-1:0]       pg_entry;
  logic [PIPES*OFFS_W-1:0]     pg_offset;
  logic [PIPES*SHIFT_W-1:0]    pg_shift;
  logic [PIPES-1:0]            pg_write;
  logic [PIPES*STAT_W-1:0]     pg_status;
  logic [PIPES*TAG_W-1:0]      pg_tag;
  logic [PIPES*PORT_W-1:0]     pg_port;
  logic [PIPES*SLOT_W-1:0]     pg_slot;
  logic [BANKS-1:0]            fill_ready;
  logic [BANKS-1:0]            fetch_valid;
  logic [BANKS-1:0]            fetch_page;
  logic [BANKS*ENTRY_W-1:0]    fetch_entry;
  logic [BANKS*PI_W-1:0]       fetch_index;
  logic [BANKS-1:0]            invd_valid;
  logic [BANKS*INVID_W-1:0]    invd_id;

  mkc_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .bist_ctl      (bist_ctl),
    .bist_fail     (bist_fail),
    .lk_valid      (lk_valid),
    .lk_inv        (lk_inv),
    .lk_set        (lk_set),
    .lk_port       (lk_port),
    .lk_data       (lk_data),
    .lk_rsv        (lk_rsv),
    .rsv_valid     (rsv_valid),
    .rsv_pair      (rsv_pair),
    .rsv_replay    (rsv_replay),
    .rsv_port      (rsv_port),
    .pg_valid      (pg_valid),
    .pg_op         (pg_op),
    .pg_index      (pg_index),
    .pg_entry      (pg_entry),
    .pg_offset     (pg_offset),
    .pg_shift      (pg_shift),
    .pg_write      (pg_write),
    .pg_status     (pg_status),
    .pg_tag        (pg_tag),
    .pg_port       (pg_port),
    .pg_slot       (pg_slot),
    .pg_miss       (pg_miss),
    .pg_miss_slot  (pg_miss_slot),
    .pg_miss_index (pg_miss_index),
    .pg_miss_shift (pg_miss_shift),
    .pg_rel        (pg_rel),
    .pg_rel_slot   (pg_rel_slot),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_error    ('0),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .fetch_valid   (fetch_valid),
    .fetch_ready   ('1),
    .fetch_page    (fetch_page),
    .fetch_entry   (fetch_entry),
    .fetch_index   (fetch_index),
    .invd_valid    (invd_valid),
    .invd_id       (invd_id),
    .invd_credit   (invd_credit)
  );

  // ==========================================================================
  // Pins in reset
  // ==========================================================================

  // The interface specification, section 11.2, has the fail bits and the
  // event outputs at zero from the first edge that samples core_rst_n low.
  logic reset_sampled = 1'b0;

  always @(posedge core_clk)
    reset_sampled <= (core_rst_n === 1'b0);

  always @(negedge core_clk)
    if (reset_sampled && ({bist_fail, rsv_valid, pg_valid, fetch_valid, invd_valid} !== '0))
      bench_error($sformatf("in core reset: bist_fail %h rsv_valid %b pg_valid %b fetch_valid %b invd_valid %b",
                            bist_fail, rsv_valid, pg_valid, fetch_valid, invd_valid));

  // ==========================================================================
  // Top side of the slice ports
  // ==========================================================================

  // Section 11.4: requests queue at the top in order, at most RSV_DEPTH per
  // pipe, and a pair is granted as two slots in consecutive cycles. A queued
  // request goes ahead of a new lookup or invalidate for the pipe. The
  // delays are those of the top's registers: a grant four cycles after its
  // request, a page verdict three cycles after its query and a release
  // eight cycles after it.
  localparam int GRANT_DELAY   = 4;
  localparam int VERDICT_DELAY = 3;
  localparam int RELEASE_DELAY = 8;

  typedef struct {
    logic [31:0]     key;
    logic [15:0]     id;
    longint unsigned issued;
  } invalidate_t;

  typedef struct {
    logic [31:0]      key;
    logic [REQ_W-1:0] request;
    logic [2:0]       port;
  } lookup_t;

  typedef struct {
    longint unsigned  due;
    bit               miss;
    logic [5:0]       slot;
    logic [PI_W-1:0]  index;
    logic [3:0]       shift;
  } verdict_t;

  typedef struct {
    bit               page;
    logic [3:0]       entry;
    logic [PI_W-1:0]  index;
  } fetch_t;

  typedef struct {
    logic [3:0]       entry;
    logic [159:0]     data;
  } fill_t;

  lookup_t         lookups [BANKS][$];
  verdict_t        verdicts [BANKS][$];
  fetch_t          fetches [BANKS][$];
  fill_t           fills [BANKS][$];
  bit              page_present [BANKS][int];
  int unsigned     slots_held [BANKS] = '{default: 0};

  longint unsigned request_seen [BANKS][$];
  bit              request_pair [BANKS][$];
  bit              second_slot [BANKS] = '{default: 1'b0};
  invalidate_t     offered [BANKS][$];
  invalidate_t     in_flight [BANKS][$];
  int unsigned     credits [BANKS] = '{default: INVD_DEPTH};
  int unsigned     credits_due [BANKS] = '{default: 0};
  bit              hold_credits = 1'b0;
  bit              hold_grants  = 1'b0;
  int unsigned     dones = 0;
  logic [15:0]     next_id = '0;
  logic [15:0]     next_tag = '0;

  // Scrub passes: every 256 scrub queries of a bank cover each row once.
  logic [PAGE_ROWS-1:0] rows_seen [BANKS] = '{default: '0};
  int unsigned          pass_rows [BANKS] = '{default: 0};
  longint unsigned      pass_start [BANKS] = '{default: 0};
  longint unsigned      passed_start [BANKS] = '{default: 0};
  bit                   pass_complete [BANKS] = '{default: 1'b0};

  // Nothing is judged before the first reset has begun.
  bit armed = 1'b0;

  always @(negedge core_rst_n)
    armed = 1'b1;

  function automatic int pipe_of(input int bank);
    return bank / PIPE_BANKS;
  endfunction

  always @(negedge core_clk) begin
    lk_valid    = '0;
    lk_inv      = '0;
    lk_rsv      = '0;
    invd_credit = '0;

    if (core_rst_n !== 1'b1) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        request_seen[pipe].delete();
        request_pair[pipe].delete();
        second_slot[pipe] = 1'b0;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        lookups[bank].delete();
        verdicts[bank].delete();
        fetches[bank].delete();
        fills[bank].delete();
        slots_held[bank]  = 0;
        pg_miss[bank]     = 1'b0;
        pg_rel[bank]      = 1'b0;
        fill_valid[bank]  = 1'b0;
        in_flight[bank].delete();
        credits[bank]     = INVD_DEPTH;
        credits_due[bank] = 0;
        pass_rows[bank]   = 0;
        rows_seen[bank]   = '0;
      end
    end else if (armed) begin
      // Page queries: verdicts and releases as the page bank gives them, and
      // scrub passes
      for (int bank = 0; bank < BANKS; bank++) begin
        pg_miss[bank]    = 1'b0;
        pg_rel[bank]     = 1'b0;
        fill_valid[bank] = 1'b0;
        if (pg_valid[bank] === 1'b1) begin
          int              pipe;
          logic [2:0]      op;
          logic [PI_W-1:0] index;
          logic [7:0]      row;
          pipe  = pipe_of(bank);
          op    = pg_op[3 * pipe +: 3];
          index = pg_index[PI_W * pipe +: PI_W];
          row   = index[7:0];
          if (op <= 3'd2) begin
            verdict_t verdict;
            verdict.miss  = (op == 3'd0) && !page_present[bank].exists(int'(index[22:0]));
            verdict.due   = cycle + (verdict.miss ? VERDICT_DELAY : RELEASE_DELAY);
            verdict.slot  = pg_slot[SLOT_W * pipe +: SLOT_W];
            verdict.index = index;
            verdict.shift = pg_shift[SHIFT_W * pipe +: SHIFT_W];
            verdicts[bank].push_back(verdict);
          end else if (op == 3'd5) begin
            if (pass_rows[bank] == 0)
              pass_start[bank] = cycle;
            if (rows_seen[bank][row])
              bench_error($sformatf("bank %0d: row %0d scrubbed twice in one pass", bank, row));
            rows_seen[bank][row] = 1'b1;
            pass_rows[bank]++;
            if (pass_rows[bank] == PAGE_ROWS) begin
              pass_rows[bank]     = 0;
              rows_seen[bank]     = '0;
              passed_start[bank]  = pass_start[bank];
              pass_complete[bank] = 1'b1;
            end
          end else if (op > 3'd5) begin
            bench_error($sformatf("bank %0d: page query with operation %0d", bank, op));
          end
        end

        // Verdicts and releases that fall due
        for (int i = verdicts[bank].size() - 1; i >= 0; i--) begin
          if (verdicts[bank][i].due == cycle) begin
            if (verdicts[bank][i].miss) begin
              pg_miss[bank]                            = 1'b1;
              pg_miss_slot[SLOT_W * bank +: SLOT_W]    = verdicts[bank][i].slot;
              pg_miss_index[PI_W * bank +: PI_W]       = verdicts[bank][i].index;
              pg_miss_shift[SHIFT_W * bank +: SHIFT_W] = verdicts[bank][i].shift;
            end else begin
              pg_rel[bank]                         = 1'b1;
              pg_rel_slot[SLOT_W * bank +: SLOT_W] = verdicts[bank][i].slot;
              slots_held[bank]--;
            end
            verdicts[bank].delete(i);
          end
        end

        // Fetches are taken at once, and fills go while the slice has room.
        if (fetch_valid[bank] === 1'b1)
          fetches[bank].push_back('{page: fetch_page[bank], entry: fetch_entry[ENTRY_W * bank +: ENTRY_W],
                                    index: fetch_index[PI_W * bank +: PI_W]});
        if (fills[bank].size() != 0 && fill_ready[bank] === 1'b1) begin
          fill_t fill;
          fill = fills[bank].pop_front();
          fill_valid[bank]                      = 1'b1;
          fill_entry[ENTRY_W * bank +: ENTRY_W] = fill.entry;
          fill_data[FILL_W * bank +: FILL_W]    = fill.data;
        end
      end

      // Dones: one credit each, after a whole scrub pass that began after
      // the invalidate entered (sections 6.1 and 11.8)
      for (int bank = 0; bank < BANKS; bank++) begin
        if (invd_valid[bank] === 1'b1) begin
          logic [15:0] id;
          int          found;
          id    = invd_id[INVID_W * bank +: INVID_W];
          found = -1;
          foreach (in_flight[bank][i])
            if (in_flight[bank][i].id == id)
              found = i;
          if (credits[bank] == 0)
            bench_error($sformatf("bank %0d: done %04h without a credit", bank, id));
          else
            credits[bank]--;
          if (found < 0)
            bench_error($sformatf("bank %0d: done %04h names no invalidate in flight", bank, id));
          else begin
            if (!pass_complete[bank] || passed_start[bank] <= in_flight[bank][found].issued)
              bench_error($sformatf("bank %0d: done %04h before a whole scrub pass behind its invalidate", bank, id));
            in_flight[bank].delete(found);
          end
          credits_due[bank]++;
          dones++;
        end
        if (credits_due[bank] != 0 && !hold_credits) begin
          invd_credit[bank] = 1'b1;
          credits_due[bank]--;
          credits[bank]++;
        end
      end

      // Slot requests, then grants, then new invalidates
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (rsv_valid[pipe] === 1'b1) begin
          request_seen[pipe].push_back(cycle);
          request_pair[pipe].push_back(rsv_pair[pipe]);
          if (request_seen[pipe].size() + int'(second_slot[pipe]) > RSV_DEPTH)
            bench_error($sformatf("pipe %0d: more than %0d slot requests outstanding", pipe, RSV_DEPTH));
        end
        if (second_slot[pipe]) begin
          lk_rsv[pipe]      = 1'b1;
          second_slot[pipe] = 1'b0;
        end else if (request_seen[pipe].size() != 0 && cycle >= request_seen[pipe][0] + GRANT_DELAY && !hold_grants) begin
          lk_rsv[pipe]      = 1'b1;
          second_slot[pipe] = request_pair[pipe].pop_front();
          void'(request_seen[pipe].pop_front());
        end else if (lookups[pipe].size() != 0) begin
          lookup_t lookup;
          logic [2:0] bank;
          lookup = lookups[pipe].pop_front();
          bank   = key_pipe(lookup.key);
          lk_valid[pipe]                   = 1'b1;
          lk_set[SET_W * pipe +: SET_W]    = key_set(lookup.key);
          lk_port[PORT_W * pipe +: PORT_W] = lookup.port;
          lk_data[REQ_W * pipe +: REQ_W]   = lookup.request;
          slots_held[bank[0]]++;
          if (slots_held[bank[0]] > SLOTS)
            bench_error($sformatf("bench error: more than %0d lookups held in bank %0d", SLOTS, bank[0]));
        end else if (offered[pipe].size() != 0) begin
          invalidate_t item;
          logic [2:0]  bank;
          item        = offered[pipe].pop_front();
          item.issued = cycle;
          bank        = key_pipe(item.key);
          lk_valid[pipe]                 = 1'b1;
          lk_inv[pipe]                   = 1'b1;
          lk_set[SET_W * pipe +: SET_W]  = key_set(item.key);
          lk_data[REQ_W * pipe +: REQ_W] = '0;
          lk_data[REQ_W * pipe +: 48]    = {item.id, item.key};
          in_flight[bank[0]].push_back(item);
        end
      end
    end
  end

  // A key of bank bank of slice 0
  function automatic logic [31:0] bank_key(input int bank, input int number);
    logic [31:0] key;
    key      = {8'h5A, 8'(number), 16'(number * 40503)};
    key[2:0] = 3'(bank) ^ key[13:11] ^ key[24:22];
    return key;
  endfunction

  // A key of bank bank of slice 0 in set set
  function automatic logic [31:0] set_key(input int bank, input int set, input int number);
    logic [31:0] key;
    key        = '0;
    key[31:11] = 21'(number + 1);
    key[10:0]  = {8'(set), 3'(bank)} ^ key[21:11] ^ {1'b0, key[31:22]};
    return key;
  endfunction

  // Every key of the lookups has one descriptor: 16 MB of 4 KB pages from
  // 1 MB, domain 0x123, every right, and the bank in the table base.
  function automatic logic [127:0] descriptor(input int bank);
    logic [127:0] desc;
    desc = '0;
    desc[DESC_START_LSB +: DESC_START_W] = 48'h10_0000;
    desc[DESC_LEN_LSB +: DESC_LEN_W]     = 32'h100_0000;
    desc[DESC_PD_LSB +: PD_W]            = 24'h000123;
    desc[DESC_RIGHT_LSB +: 4]            = 4'hF;
    desc[DESC_BASE_LSB +: DESC_BASE_W]   = 16'h0B00 + 16'(bank);
    return desc;
  endfunction

  function automatic logic [PI_W-1:0] page_index(input int bank, input int page);
    return {16'h0B00 + 16'(bank), 23'(page)};
  endfunction

  task automatic offer_lookup(input int bank, input logic [31:0] key, input int page);
    lookup_t lookup;
    lookup.key     = key;
    lookup.port    = 3'(next_tag);
    lookup.request = '0;
    lookup.request[REQ_KEY_LSB +: KEY_W] = key;
    lookup.request[REQ_VA_LSB +: VA_W]   = 64'h10_0000 + 64'(page) * 64'd4096 + 64'd64;
    lookup.request[REQ_LEN_LSB +: LEN_W] = 20'd16;
    lookup.request[REQ_PD_LSB +: PD_W]   = 24'h000123;
    lookup.request[REQ_TAG_LSB +: TAG_W] = next_tag;
    next_tag = next_tag + 1;
    lookups[pipe_of(bank)].push_back(lookup);
  endtask

  // The next fetch of a bank, which must be the one expected
  task automatic expect_fetch(input int bank, input bit page, input logic [PI_W-1:0] index, input string what,
                              output logic [3:0] entry);
    fetch_t fetch;
    int     waited;
    waited = 0;
    entry  = '0;
    while (fetches[bank].size() == 0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (fetches[bank].size() == 0) begin
      bench_error($sformatf("bank %0d, %s: no fetch in 200 cycles", bank, what));
      return;
    end
    fetch = fetches[bank].pop_front();
    entry = fetch.entry;
    if (fetch.page !== page || fetch.index !== index)
      bench_error($sformatf("bank %0d, %s: fetch of %s %h, expected %s %h", bank, what,
                            fetch.page ? "page" : "key", fetch.index, page ? "page" : "key", index));
  endtask

  task automatic expect_no_fetch(input int bank, input string what);
    repeat (40) @(negedge core_clk);
    if (fetches[bank].size() != 0)
      bench_error($sformatf("bank %0d, %s: fetch of %h while the miss table is full", bank, what, fetches[bank][0].index));
    fetches[bank].delete();
  endtask

  // Section 7.7. With sixteen descriptor misses held, lookup X waits for an
  // entry and 32 page misses join the list behind it. One fill lets X fetch
  // its descriptor, and X's own fill frees the entry that the first page
  // miss takes, so X finds the table full on its page miss and rejoins at
  // the head. Sixteen more page misses then join at the tail, which takes
  // the bank's last parking slots. As the held misses are filled one by one,
  // the page fetches must serve X first and then the list in order.
  task automatic list_order(input int bank);
    logic [31:0] page_key;
    logic [31:0] x_key;
    logic [31:0] held [16];
    logic [3:0]  held_entry [16];
    logic [3:0]  entry;

    page_key = set_key(bank, 1, 1000);
    x_key    = set_key(bank, 2, 1001);
    for (int k = 0; k < 16; k++)
      held[k] = set_key(bank, 3 + k, 1002 + k);
    page_present[bank].delete();
    page_present[bank][0] = 1'b1;

    // Descriptor of the key whose pages miss
    offer_lookup(bank, page_key, 0);
    expect_fetch(bank, 1'b0, PI_W'(page_key), "first lookup", entry);
    fills[bank].push_back('{entry: entry, data: {page_key, descriptor(bank)}});
    repeat (60) @(negedge core_clk);

    // A full miss table, X, and 32 page misses behind it
    for (int k = 0; k < 16; k++) begin
      offer_lookup(bank, held[k], 0);
      expect_fetch(bank, 1'b0, PI_W'(held[k]), "descriptor miss", held_entry[k]);
    end
    offer_lookup(bank, x_key, 60);
    expect_no_fetch(bank, "lookup X");
    for (int page = 1; page <= 32; page++)
      offer_lookup(bank, page_key, page);
    expect_no_fetch(bank, "page misses");

    // X fetches and is filled, and the first page miss takes its entry.
    fills[bank].push_back('{entry: held_entry[0], data: {held[0], descriptor(bank)}});
    expect_fetch(bank, 1'b0, PI_W'(x_key), "lookup X leaving the list", entry);
    fills[bank].push_back('{entry: entry, data: {x_key, descriptor(bank)}});
    expect_fetch(bank, 1'b1, page_index(bank, 1), "first page miss on the list", entry);

    // Page misses listed for the first time go to the tail.
    for (int page = 33; page <= 48; page++)
      offer_lookup(bank, page_key, page);
    expect_no_fetch(bank, "later page misses");

    for (int k = 1; k < 16; k++) begin
      fills[bank].push_back('{entry: held_entry[k], data: {held[k], descriptor(bank)}});
      expect_fetch(bank, 1'b1, page_index(bank, k == 1 ? 60 : k), $sformatf("entry %0d freed", k), entry);
    end
  endtask

  task automatic offer_invalidate(input int bank, input int number);
    invalidate_t item;
    item.key    = bank_key(bank, number);
    item.id     = next_id;
    item.issued = 0;
    next_id     = next_id + 1;
    offered[pipe_of(bank)].push_back(item);
  endtask

  task automatic wait_dones(input int unsigned count, input int limit, input string what);
    int waited;
    waited = 0;
    // One pipe for both banks takes their scrubs in turn.
    while (dones < count && waited < limit * PIPE_BANKS) begin
      @(negedge core_clk);
      waited++;
    end
    if (dones < count)
      bench_error($sformatf("%s: %0d dones after %0d cycles, expected %0d", what, dones, waited, count));
  endtask

  // ==========================================================================
  // BIST words
  // ==========================================================================

  // Layout of section 11.2
  function automatic logic [BIST_W-1:0] bist_word(input bit run, input bit clear, input bit write, input bit read,
                                                  input bit compare, input bit complement, input logic [1:0] background,
                                                  input logic [7:0] address);
    logic [BIST_W-1:0] word;
    word = '0;
    word[BIST_RUN]       = run;
    word[BIST_CLEAR]     = clear;
    word[BIST_WE]        = write;
    word[BIST_RE]        = read;
    word[BIST_CMP]       = compare;
    word[BIST_INV]       = complement;
    word[BIST_BG +: 2]   = background;
    word[BIST_ADDR +: 8] = address;
    return word;
  endfunction

  task automatic send_word(input logic [BIST_W-1:0] word);
    @(negedge core_clk);
    bist_ctl = word;
  endtask

  // The read data and the compare take a few cycles after the word.
  task automatic settle();
    repeat (12) begin
      @(negedge core_clk);
      bist_ctl = bist_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0, 8'd0);
    end
  endtask

  task automatic write_word(input logic [7:0] address, input logic [1:0] background, input bit complement);
    send_word(bist_word(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, complement, background, address));
  endtask

  task automatic compare_word(input logic [7:0] address, input logic [1:0] background, input bit complement);
    send_word(bist_word(1'b1, 1'b0, 1'b0, 1'b1, 1'b1, complement, background, address));
  endtask

  task automatic clear_fails();
    send_word(bist_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0, 8'd0));
    settle();
  endtask

  task automatic expect_fails(input logic [SLICE_COLLARS-1:0] expected, input string what);
    if (bist_fail !== expected)
      bench_error($sformatf("%s: bist_fail %h, expected %h", what, bist_fail, expected));
  endtask

  // Every collar fails a read of address 0 against the wrong background.
  task automatic fail_every_collar();
    write_word(8'd0, 2'd0, 1'b0);
    compare_word(8'd0, 2'd1, 1'b0);
    settle();
    expect_fails(ALL_COLLARS, "compare against another background");
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    @(negedge core_clk);
    core_reset(16);
    repeat (4) @(negedge core_clk);
    expect_fails('0, "after the first core reset");

    // Backgrounds and their complements, each read back unchanged
    for (int pattern = 0; pattern < 8; pattern++) begin
      write_word(8'(pattern + 1), 2'(pattern / 2), 1'(pattern % 2));
      compare_word(8'(pattern + 1), 2'(pattern / 2), 1'(pattern % 2));
      settle();
      expect_fails('0, $sformatf("background %0d, complement %0d, read back", pattern / 2, pattern % 2));
      compare_word(8'(pattern + 1), 2'(pattern / 2), !1'(pattern % 2));
      settle();
      expect_fails(ALL_COLLARS, $sformatf("background %0d, complement %0d, compared with its complement",
                                          pattern / 2, pattern % 2));
      clear_fails();
      expect_fails('0, "after a clear word");
    end

    // Fail bits are sticky until a clear word.
    fail_every_collar();
    compare_word(8'd0, 2'd0, 1'b0);
    settle();
    expect_fails(ALL_COLLARS, "a passing read after a failing one");
    clear_fails();

    // A 64-word parking macro ignores addresses 64 and above (section 11.2).
    write_word(8'd64, 2'd2, 1'b0);
    compare_word(8'd64, 2'd3, 1'b0);
    settle();
    expect_fails(DEEP_COLLARS, "compare at address 64");
    clear_fails();

    // Words without the run bit write no macro and compare nothing
    // (section 11.2).
    write_word(8'd9, 2'd1, 1'b1);
    send_word(bist_word(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 2'd2, 8'd9));
    send_word(bist_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 2'd3, 8'd9));
    send_word(bist_word(1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 2'd0, 8'd9));
    repeat (4)
      send_word(bist_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 8'd9));
    compare_word(8'd9, 2'd1, 1'b1);
    settle();
    expect_fails('0, "words without the run bit");

    // A core reset clears the fail bits (section 11.2), also while a failing
    // compare is still on its way.
    for (int gap = 0; gap < 6; gap++) begin
      write_word(8'd0, 2'd0, 1'b0);
      compare_word(8'd0, 2'd1, 1'b0);
      repeat (6 + gap)
        send_word(bist_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0, 8'd0));
      send_word('0);
      core_reset(16);
      repeat (4) @(negedge core_clk);
      expect_fails('0, $sformatf("after a core reset %0d cycles behind a failing compare", 6 + gap));
    end

    fail_every_collar();
    send_word('0);
    core_reset(16);
    repeat (4) @(negedge core_clk);
    expect_fails('0, "after a core reset");

    // One invalidate per bank: a scrub pass, then its done. The grants wait
    // a while, so that the slot requests back up to their limit.
    offer_invalidate(0, 0);
    offer_invalidate(1, 1);
    repeat (4) @(negedge core_clk);
    hold_grants = 1'b1;
    repeat (30) @(negedge core_clk);
    hold_grants = 1'b0;
    wait_dones(2, 400, "one invalidate per bank");

    // Three invalidates of one bank while the dones get no credit back:
    // two dones, and the third only after a credit returns (section 11.8)
    hold_credits = 1'b1;
    for (int number = 2; number < 5; number++)
      offer_invalidate(0, number);
    wait_dones(4, 900, "three invalidates of bank 0 with two credits");
    repeat (100) @(negedge core_clk);
    if (dones != 4)
      bench_error($sformatf("%0d dones with no credit returned, expected 4", dones));
    hold_credits = 1'b0;
    wait_dones(5, 20, "third done once a credit returns");

    // A core reset at eight points of a scrub drops the invalidates in
    // flight, and the event outputs fall at its first edge (section 11.2).
    for (int phase = 0; phase < 8; phase++) begin
      offer_invalidate(0, 10 + phase);
      offer_invalidate(1, 20 + phase);
      repeat (1 + phase * 37) @(negedge core_clk);
      core_reset(16);
      repeat (20) @(negedge core_clk);
    end
    dones = 0;
    offer_invalidate(1, 40);
    offer_invalidate(0, 41);
    wait_dones(2, 400, "invalidates after the resets");
    repeat (20) @(negedge core_clk);
    if (dones != 2)
      bench_error($sformatf("%0d dones after the resets, expected 2", dones));

    // Allocation list order in each bank, each from a core reset
    for (int bank = 0; bank < BANKS; bank++) begin
      core_reset(16);
      repeat (4) @(negedge core_clk);
      list_order(bank);
    end
    core_reset(16);
    repeat (4) @(negedge core_clk);

    finish_run();
  end

endmodule
