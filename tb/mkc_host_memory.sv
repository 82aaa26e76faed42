// ----------------------------------------------------------------------------
// mkc_host_memory.sv
// DMA engine and host memory answering fetches
// ----------------------------------------------------------------------------

module mkc_host_memory
  import mkc_pkg::*;
  import mkc_tb_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               fetch_valid,
  output logic               fetch_ready,
  input  logic [FETCH_W-1:0] fetch_data,
  output logic               cpl_tvalid,
  input  logic               cpl_tready,
  output logic [CPL_W-1:0]   cpl_tdata,
  output logic               cpl_tlast,
  output logic [TID_W-1:0]   cpl_tid,
  output logic               cpl_tuser
);

  // ==========================================================================
  // Settings, written by the tests
  // ==========================================================================

  int unsigned delay_min     = 20;
  int unsigned delay_max     = 60;
  int unsigned ready_percent = 100;
  int unsigned error_percent = 0;
  bit          reorder       = 1'b0;
  bit          hold          = 1'b0;     // no completion leaves while set
  bit          keep_old      = 1'b1;     // fetches from before a core reset are answered after it
  logic [23:0] error_keys    [$];        // next descriptor fetch of each key_hi fails
  logic [38:0] error_pages   [$];        // next page fetch of each index fails
  bit          error_by_last = 1'b0;     // targeted errors drop cpl_tlast instead of raising cpl_tuser
  logic [23:0] held_keys     [$];        // descriptor completions kept back while listed
  logic [38:0] held_pages    [$];        // page completions kept back while listed
  bit          hold_pages    = 1'b0;     // no page completion leaves while set

  // Generation bit that the next fetch must carry, -1 while unknown
  int          expect_gen    = -1;

  // Identifier of the last fetch of each key_hi and page index
  logic [7:0]  desc_tids     [int unsigned];
  logic [7:0]  page_tids     [longint unsigned];

  // ==========================================================================
  // Outstanding fetches
  // ==========================================================================

  typedef struct {
    logic [63:0]     address;
    logic [7:0]      tid;
    bit              page;
    logic [23:0]     key_hi;
    logic [38:0]     index;
    longint unsigned fetched;
    longint unsigned due;
    bit              error;
    bit              no_last;
    bit              old;          // issued before the last core reset
    logic [159:0]    payload;      // host memory as read when the fetch was taken
    int              version;
  } fetch_t;

  fetch_t          waiting [$];
  fetch_t          sending;
  bit              beat_taken;
  bit              fetch_taken;
  logic [FETCH_W-1:0] fetch_last;
  bit              fetch_stalled;
  logic            reset_seen = 1'b1;
  bit              armed = 1'b0;
  int unsigned     fetch_count;
  int unsigned     completion_count;
  longint unsigned last_fetch_cycle;

  initial begin
    fetch_ready      = 1'b0;
    cpl_tvalid       = 1'b0;
    cpl_tdata        = '0;
    cpl_tlast        = 1'b0;
    cpl_tid          = '0;
    cpl_tuser        = 1'b0;
    beat_taken       = 1'b0;
    fetch_taken      = 1'b0;
    fetch_stalled    = 1'b0;
    fetch_count      = 0;
    completion_count = 0;
    last_fetch_cycle = 0;
  end

  // ==========================================================================
  // Fetch requests
  // ==========================================================================

  function automatic void take_fetch(input logic [FETCH_W-1:0] data);
    fetch_t      fetch;
    logic [63:0] offset;
    mkc_ref_model::desc_version_t entry;
    fetch.address = data[FETCH_ADDR_LSB +: 64];
    fetch.tid     = data[FETCH_TID_LSB +: TID_W];
    fetch.page    = data[FETCH_KIND];
    fetch.fetched = cycle;
    fetch.due     = cycle + rand_range(delay_min, delay_max);
    fetch.old     = 1'b0;
    fetch.error   = 1'b0;
    fetch.no_last = 1'b0;
    fetch.key_hi  = '0;
    fetch.index   = '0;

    if (data[FETCH_W-1:FETCH_KIND+1] != 0)
      bench_error($sformatf("fetch_data reserved bits [95:73] are %h", data[FETCH_W-1:FETCH_KIND+1]));

    if (fetch.page) begin
      offset = fetch.address - mkc_ref_model::page_base;
      if (fetch.address < mkc_ref_model::page_base || offset[2:0] != 0 || offset >= (64'd8 << PI_W))
        bench_error($sformatf("page fetch address %016h is not a page entry", fetch.address));
      fetch.index = offset[PI_W+2:3];
    end else begin
      offset = fetch.address - mkc_ref_model::desc_base;
      if (fetch.address < mkc_ref_model::desc_base || offset[5:0] != 0 || offset >= (64'd64 << 24))
        bench_error($sformatf("descriptor fetch address %016h is not a descriptor entry", fetch.address));
      fetch.key_hi = offset[29:6];
    end

    // Generation bit
    if (expect_gen >= 0 && fetch.tid[TID_GEN] != expect_gen[0])
      bench_error($sformatf("fetch tid %02h has generation %0d, expected %0d", fetch.tid, fetch.tid[TID_GEN], expect_gen));
    expect_gen = fetch.tid[TID_GEN];

    // Set bank
    if (!mkc_ref_model::fetch_awaited(fetch.page, fetch.key_hi, fetch.index, fetch.tid[6:4]))
      bench_error($sformatf("%s fetch of %s carries tid %02h, and no lookup of bank %0d waits for it",
                            fetch.page ? "page" : "descriptor",
                            fetch.page ? $sformatf("index %010h", fetch.index) : $sformatf("key_hi %06h", fetch.key_hi),
                            fetch.tid, fetch.tid[6:4]));
    if (fetch.page)
      page_tids[fetch.index] = fetch.tid;
    else
      desc_tids[fetch.key_hi] = fetch.tid;

    // Identifiers, entries per bank and one fetch per key or page index
    begin
      fetch_t      live [$];
      int unsigned in_bank;
      live    = waiting.find(item) with (!item.old);
      in_bank = 1;
      if (cpl_tvalid && !sending.old)
        live.push_back(sending);
      foreach (live[i]) begin
        if (live[i].tid == fetch.tid)
          bench_error($sformatf("fetch tid %02h reused while its completion is outstanding", fetch.tid));
        if (live[i].tid[6:4] == fetch.tid[6:4])
          in_bank++;
        if (!fetch.page && !live[i].page && live[i].key_hi == fetch.key_hi &&
            !mkc_ref_model::key_invalidated_since(fetch.key_hi, live[i].fetched) &&
            !mkc_ref_model::key_hi_shared(fetch.key_hi))
          bench_error($sformatf("second descriptor fetch for key_hi %06h while one is outstanding", fetch.key_hi));
        if (fetch.page && live[i].page && live[i].index == fetch.index && live[i].tid[6:4] == fetch.tid[6:4] &&
            !mkc_ref_model::pipe_invalidated_since(fetch.tid[6:4], live[i].fetched))
          bench_error($sformatf("second page fetch for index %010h in bank %0d while one is outstanding",
                                fetch.index, fetch.tid[6:4]));
      end
      if (in_bank > MISS_ENTRIES)
        bench_error($sformatf("%0d fetches of bank %0d outstanding", in_bank, fetch.tid[6:4]));
    end

    // Error injection
    if (fetch.page) begin
      foreach (error_pages[i])
        if (error_pages[i] == fetch.index) begin
          fetch.error = 1'b1;
          error_pages.delete(i);
          break;
        end
    end else begin
      foreach (error_keys[i])
        if (error_keys[i] == fetch.key_hi) begin
          fetch.error = 1'b1;
          error_keys.delete(i);
          break;
        end
    end
    if (fetch.error && error_by_last) begin
      fetch.error   = 1'b0;
      fetch.no_last = 1'b1;
    end
    if (!fetch.error && !fetch.no_last && rand_chance(error_percent)) begin
      if (rand_chance(50))
        fetch.error = 1'b1;
      else
        fetch.no_last = 1'b1;
    end

    if (fetch.page) begin
      fetch.payload = {96'd0, mkc_ref_model::host_page(fetch.index)};
      fetch.version = mkc_ref_model::page_version_count(fetch.index) - 1;
    end else begin
      fetch.version = mkc_ref_model::desc_version_count(fetch.key_hi) - 1;
      entry = mkc_ref_model::host_desc(fetch.key_hi);
      fetch.payload = {entry.key, entry.desc};
    end

    mkc_ref_model::fetch_seen(fetch.page, fetch.key_hi, fetch.index);
    fetch_count++;
    last_fetch_cycle = cycle;
    waiting.push_back(fetch);
  endfunction

  // A fetch at the first edge of a core reset is taken, and its completion is
  // discarded by the block after the release.
  always @(posedge core_clk) begin
    if (fetch_valid === 1'b1 && fetch_ready && armed) begin
      if (!core_rst_n && !reset_seen)
        bench_error("fetch sent during core reset");
      else
        take_fetch(fetch_data);
    end
    if (!core_rst_n)
      armed = 1'b1;
    reset_seen = core_rst_n;

    // Valid and data hold until the transfer
    if (fetch_stalled && (fetch_valid !== 1'b1 || fetch_data !== fetch_last) && core_rst_n && armed)
      bench_error("fetch_valid or fetch_data changed before the fetch was accepted");
    fetch_stalled = (fetch_valid === 1'b1) && !fetch_ready && core_rst_n;
    fetch_last    = fetch_data;

    if (cpl_tvalid && cpl_tready === 1'b1)
      beat_taken = 1'b1;
  end

  // ==========================================================================
  // Completions
  // ==========================================================================

  function automatic bit is_held(input fetch_t fetch);
    if (hold)
      return 1;
    if (!fetch.page)
      foreach (held_keys[i])
        if (held_keys[i] == fetch.key_hi)
          return 1;
    if (fetch.page && hold_pages)
      return 1;
    if (fetch.page)
      foreach (held_pages[i])
        if (held_pages[i] == fetch.index)
          return 1;
    return 0;
  endfunction

  // Bits beyond the entry are not used by the block and carry noise.
  function automatic void present(input fetch_t fetch);
    for (int word = 0; word < CPL_W / 64; word++)
      cpl_tdata[word*64 +: 64] = rand64();
    if (fetch.page)
      cpl_tdata[63:0] = fetch.payload[63:0];
    else
      cpl_tdata[159:0] = fetch.payload;
    cpl_tvalid = 1'b1;
    cpl_tid    = fetch.tid;
    cpl_tuser  = fetch.error;
    cpl_tlast  = !fetch.no_last;
  endfunction

  always @(negedge core_clk) begin
    if (beat_taken) begin
      beat_taken = 1'b0;
      cpl_tvalid = 1'b0;
      completion_count++;
      if ((sending.error || sending.no_last) && !sending.old)
        mkc_ref_model::host_error_sent(sending.page, sending.key_hi, sending.index, sending.tid[6:4], sending.fetched);
      else if (!sending.old)
        mkc_ref_model::fetch_delivered(sending.page, sending.key_hi, sending.index, sending.tid[6:4],
                                       sending.fetched, sending.version);
    end

    if (!cpl_tvalid) begin
      int pick;
      pick = -1;
      foreach (waiting[i])
        if (waiting[i].due <= cycle && !is_held(waiting[i]) && (pick < 0 || (reorder && rand_chance(40))))
          pick = i;
      if (pick >= 0) begin
        sending = waiting[pick];
        waiting.delete(pick);
        present(sending);
      end
    end

    fetch_ready = rand_chance(ready_percent);
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Called at the release of a core reset: what was outstanding becomes old.
  function automatic void core_reset_released(input bit combined);
    if (!keep_old)
      waiting.delete();
    foreach (waiting[i]) begin
      waiting[i].old = 1'b1;
      waiting[i].due = cycle + rand_range(1, 40);
    end
    if (cpl_tvalid)
      sending.old = 1'b1;
    if (combined)
      expect_gen = 0;
    else if (expect_gen >= 0)
      expect_gen = !expect_gen[0];
  endfunction

  function automatic int unsigned outstanding();
    return waiting.size() + (cpl_tvalid ? 1 : 0);
  endfunction

  function automatic int unsigned old_outstanding();
    int unsigned count;
    count = (cpl_tvalid && sending.old) ? 1 : 0;
    foreach (waiting[i])
      if (waiting[i].old)
        count++;
    return count;
  endfunction

endmodule
