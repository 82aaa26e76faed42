// ----------------------------------------------------------------------------
// mkc_tb.sv
// Self-checking top-level testbench of the cache
// ----------------------------------------------------------------------------

module mkc_tb;

  import mkc_pkg::*;
  import mkc_tb_pkg::*;
  import mkc_ref_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 0.64;
  real ring_period = 4.0;
  real scan_period = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Phases are offset so that no two clocks share edges.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.173;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  // Both resets start released, so that the power-up reset has a falling edge.
  logic               core_rst_n = 1'b1;
  logic               ring_rst_n = 1'b1;
  logic               test_mode  = 1'b0;
  logic               bist_mode  = 1'b0;
  logic               scan_en    = 1'b0;
  logic [CHAINS-1:0]  scan_in    = '0;
  logic [CHAINS-1:0]  scan_out;

  logic [PORTS-1:0]   req_valid;
  logic [PORTS-1:0]   req_ready;
  logic [REQ_W-1:0]   req_data [PORTS];
  logic [PORTS-1:0]   res_valid;
  logic [RES_W-1:0]   res_data [PORTS];

  logic               inv_valid;
  logic               inv_ready;
  logic [INV_W-1:0]   inv_data;
  logic               inv_done_valid;
  logic [INVID_W-1:0] inv_done_id;

  logic               fetch_valid;
  logic               fetch_ready;
  logic [FETCH_W-1:0] fetch_data;
  logic               cpl_tvalid;
  logic               cpl_tready;
  logic [CPL_W-1:0]   cpl_tdata;
  logic               cpl_tlast;
  logic [TID_W-1:0]   cpl_tid;
  logic               cpl_tuser;

  logic               ring_in_valid;
  logic [RING_W-1:0]  ring_in_data;
  logic               ring_out_valid;
  logic [RING_W-1:0]  ring_out_data;

  mkc_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_data      (req_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_data      (req_data[1]),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_data      (req_data[2]),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_data      (req_data[3]),
    .req4_valid     (req_valid[4]),
    .req4_ready     (req_ready[4]),
    .req4_data      (req_data[4]),
    .req5_valid     (req_valid[5]),
    .req5_ready     (req_ready[5]),
    .req5_data      (req_data[5]),
    .req6_valid     (req_valid[6]),
    .req6_ready     (req_ready[6]),
    .req6_data      (req_data[6]),
    .req7_valid     (req_valid[7]),
    .req7_ready     (req_ready[7]),
    .req7_data      (req_data[7]),
    .res0_valid     (res_valid[0]),
    .res0_data      (res_data[0]),
    .res1_valid     (res_valid[1]),
    .res1_data      (res_data[1]),
    .res2_valid     (res_valid[2]),
    .res2_data      (res_data[2]),
    .res3_valid     (res_valid[3]),
    .res3_data      (res_data[3]),
    .res4_valid     (res_valid[4]),
    .res4_data      (res_data[4]),
    .res5_valid     (res_valid[5]),
    .res5_data      (res_data[5]),
    .res6_valid     (res_valid[6]),
    .res6_data      (res_data[6]),
    .res7_valid     (res_valid[7]),
    .res7_data      (res_data[7]),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_data       (inv_data),
    .inv_done_valid (inv_done_valid),
    .inv_done_id    (inv_done_id),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (cpl_tready),
    .cpl_tdata      (cpl_tdata),
    .cpl_tlast      (cpl_tlast),
    .cpl_tid        (cpl_tid),
    .cpl_tuser      (cpl_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    mkc_req_driver #(.PORT(port)) u_driver (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .valid      (req_valid[port]),
      .ready      (req_ready[port]),
      .data       (req_data[port])
    );

    mkc_result_monitor #(.PORT(port)) u_monitor (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .valid      (res_valid[port]),
      .data       (res_data[port])
    );
  end

  mkc_inv_driver u_inv (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .valid      (inv_valid),
    .ready      (inv_ready),
    .data       (inv_data),
    .done_valid (inv_done_valid),
    .done_id    (inv_done_id)
  );

  mkc_host_memory u_host (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_data  (fetch_data),
    .cpl_tvalid  (cpl_tvalid),
    .cpl_tready  (cpl_tready),
    .cpl_tdata   (cpl_tdata),
    .cpl_tlast   (cpl_tlast),
    .cpl_tid     (cpl_tid),
    .cpl_tuser   (cpl_tuser)
  );

  mkc_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  mkc_port_checker u_checker (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bist_mode      (bist_mode),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .res_valid      (res_valid),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_done_valid (inv_done_valid),
    .fetch_valid    (fetch_valid),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (cpl_tready),
    .ring_out_valid (ring_out_valid)
  );

  // Result cycles and tags per port, kept while a test asks for them
  bit              record_results = 1'b0;
  longint unsigned result_cycles [PORTS][$];
  logic [15:0]     result_tags [PORTS][$];

  always @(posedge core_clk)
    if (record_results)
      for (int port = 0; port < PORTS; port++)
        if (res_valid[port] === 1'b1) begin
          result_cycles[port].push_back(cycle);
          result_tags[port].push_back(res_data[port][RES_TAG_LSB +: TAG_W]);
        end

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SCRUB_CYCLES      = 256;
  localparam int QUARANTINE_CYCLES = 4096;
  // A pipe that serves both set banks of its slice drains the same lookups
  // in twice the time.
  localparam int DRAIN_LIMIT       = 40000 / PIPES;

  logic [31:0]     traffic_keys [PORTS][$];
  bit              traffic_on     = 1'b0;
  bit              traffic_paused = 1'b0;
  string           test_name;
  longint unsigned seed;
  real             watchdog_ns;
  longint unsigned last_core_reset;
  int unsigned     fetches_before_measure;

  task automatic finish_run();
    if (errors == 0 && outstanding_lookups() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void read_plusargs();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_seed(seed);
  endfunction

  // The run sequence reads the plusargs at time zero, before the first edge.
  initial begin
    @(posedge core_clk);
    case (test_name)
      "reset_core": watchdog_ns = 60000.0;
      "reset_both": watchdog_ns = 120000.0;
      "random":     watchdog_ns = 60000.0;
      default:      watchdog_ns = 40000.0;
    endcase
    #(watchdog_ns);
    bench_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets are asserted and released away from the clock edges, as an
  // asynchronous source would.
  task automatic core_edge_offset();
    @(negedge core_clk);
    #(core_period * 0.1);
  endtask

  task automatic after_core_release(input bit combined);
    core_reset_released();
    u_host.core_reset_released(combined);
    u_checker.core_released(combined);
    u_ring.core_release_ring_cycle = ring_cycle + 1;
    last_core_reset = cycle;
  endtask

  // Completions of fetches from before a core reset must all be back before
  // the next one, which the spacing of core resets gives. The spacing counts
  // from the cycle in which the readies rose after the previous reset.
  function automatic longint unsigned reset_spacing_end();
    longint unsigned base;
    base = last_core_reset;
    if (u_checker.rise_cycle > base)
      base = u_checker.rise_cycle;
    return base + QUARANTINE_CYCLES;
  endfunction

  // The spacing protects completions from before a reset only, so a test may
  // set close_resets to place resets closer while no fetch is outstanding.
  bit close_resets = 1'b0;

  task automatic core_reset_rules();
    if (last_core_reset != 0 && cycle < reset_spacing_end() && !close_resets)
      bench_error("bench error: a core reset less than 4,096 cycles after the readies rose");
    if (close_resets && u_host.outstanding() != 0)
      bench_error("bench error: a close core reset with a fetch outstanding");
    if (u_host.old_outstanding() != 0)
      bench_error("bench error: a completion from before the last core reset is still outstanding");
  endtask

  // bist_mode may change only inside a core reset.
  task automatic core_reset(input int cycles, input bit next_bist_mode);
    core_reset_rules();
    core_edge_offset();
    core_rst_n    = 1'b0;
    core_in_reset = 1'b1;
    repeat (cycles / 2) @(posedge core_clk);
    bist_mode = next_bist_mode;
    if (traffic_paused)
      flush_queues();
    repeat (cycles - cycles / 2) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    after_core_release(1'b0);
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    #(ring_period * 0.1);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
  endtask

  // Both asserted together, each released after its own minimum
  task automatic combined_reset(input bit next_bist_mode);
    core_reset_rules();
    core_edge_offset();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    core_in_reset = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES / 2) @(posedge core_clk);
        bist_mode = next_bist_mode;
        if (traffic_paused)
          flush_queues();
        repeat (CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
        after_core_release(1'b1);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // The port checker judges how the readies rise; this only waits for it.
  task automatic wait_ready();
    int unsigned waited;
    waited = 0;
    while (u_checker.rise_pending && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    core_in_reset = 1'b0;
  endtask

  task automatic wait_quarantine();
    while (u_checker.in_quarantine())
      @(negedge core_clk);
  endtask

  task automatic wait_reset_spacing();
    while (cycle < reset_spacing_end() + 4 || u_host.old_outstanding() != 0)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_BIST_CTRL   = 8'h01;
  localparam logic [7:0] REG_BIST_STATUS = 8'h02;
  localparam logic [7:0] REG_DESC_BASE   = 8'h04;
  localparam logic [7:0] REG_PAGE_BASE   = 8'h08;
  localparam logic [7:0] REG_BIST_FAIL   = 8'h10;
  localparam logic [7:0] REG_UNUSED      = 8'h3C;

  task automatic write_bases();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      u_ring.write_checked(REG_DESC_BASE + i, desc_base[16*i +: 16]);
      u_ring.write_checked(REG_PAGE_BASE + i, page_base[16*i +: 16]);
    end
  endtask

  // Only the words that differ from the reset value, quick enough to finish
  // inside the scrub after a core reset
  task automatic write_bases_fast();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      if (desc_base[16*i +: 16] != 0)
        u_ring.write_checked(REG_DESC_BASE + i, desc_base[16*i +: 16]);
      if (page_base[16*i +: 16] != 0)
        u_ring.write_checked(REG_PAGE_BASE + i, page_base[16*i +: 16]);
    end
    if (!u_checker.rise_pending)
      $display("NOTE %0d: bases written after the readies rose", cycle);
  endtask

  task automatic check_bases(input logic [63:0] desc_expected, input logic [63:0] page_expected);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      u_ring.read_expect(REG_DESC_BASE + i, desc_expected[16*i +: 16]);
      u_ring.read_expect(REG_PAGE_BASE + i, page_expected[16*i +: 16]);
    end
  endtask

  task automatic configure();
    u_ring.read_expect(REG_ID, RING_ID_VALUE);
    write_bases();
    check_bases(desc_base, page_base);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  // Loops that send stimulus carry a pragma that keeps the simulator from
  // unrolling them. Unrolled copies of the inlined calls made the compiled
  // bench about three times larger and its build several minutes longer.

  logic [23:0] key_cursor = 24'h01_2345;

  // A fresh live key of a pipe, and of a set when set >= 0
  function automatic logic [31:0] fresh_key(input int pipe, input int set);
    logic [31:0] key;
    for (int tries = 0; tries < 1 << 20; tries++) begin
      key_cursor = key_cursor + 24'd1;
      key = live_key(key_cursor);
      if (key_pipe(key) == pipe && (set < 0 || key_set(key) == set))
        return key;
    end
    bench_error("bench error: no key found");
    return '0;
  endfunction

  // A fresh live key whose region has at least the given number of pages
  function automatic logic [31:0] roomy_key(input int pipe, input int unsigned pages);
    logic [31:0] key;
    /*verilator unroll_disable*/
    for (int tries = 0; tries < 4096; tries++) begin
      key = fresh_key(pipe, -1);
      if (region_pages(host_desc(key[31:8]).desc) >= pages)
        return key;
    end
    bench_error("bench error: no roomy key found");
    return key;
  endfunction

  // A key of a live host entry whose low byte is not the live one
  function automatic logic [31:0] dead_key(input int pipe);
    logic [31:0] key;
    for (int tries = 0; tries < 1 << 20; tries++) begin
      key_cursor = key_cursor + 24'd1;
      key = {key_cursor, live_variant(key_cursor) ^ 8'h5A};
      if (key_pipe(key) == pipe)
        return key;
    end
    return '0;
  endfunction

  function automatic int unsigned region_pages(input logic [127:0] desc);
    return desc_length(desc) >> (12 + desc_shift(desc));
  endfunction

  // A lookup that passes the descriptor checks, in page page_number of the region
  function automatic logic [REQ_W-1:0] good_lookup(input int port, input logic [31:0] key,
                                                   input int unsigned page_number, input logic [3:0] access);
    desc_version_t entry;
    logic [63:0]   page_size;
    logic [63:0]   va;
    logic [19:0]   length;
    entry     = host_desc(key[31:8]);
    page_size = 64'd4096 << desc_shift(entry.desc);
    page_number = page_number % region_pages(entry.desc);
    length    = 20'd1 + rand_range(0, 255);
    va        = {16'd0, desc_start(entry.desc)} + page_number * page_size + rand_range(0, page_size - 256 - 1);
    return make_request(key, va, length, desc_pd(entry.desc), access & desc_rights(entry.desc), take_tag(port));
  endfunction

  function automatic logic [3:0] random_access();
    return rand64() & 4'hF;
  endfunction

  function automatic void send(input int port, input logic [REQ_W-1:0] req, input int unsigned delay);
    push_request(port, req, delay);
  endfunction

  function automatic void send_strict(input int port, input logic [REQ_W-1:0] req, input logic [3:0] status,
                                      input int unsigned delay);
    require_status(port, req_tag(req), status);
    push_request(port, req, delay);
  endfunction

  // New version of a host descriptor: other domain and start, same key
  function automatic void change_desc(input logic [31:0] key);
    logic [127:0] desc;
    desc = make_desc(rand64());
    write_host_desc(key[31:8], key, desc);
  endfunction

  task automatic drain(input string what);
    int unsigned waited;
    waited = 0;
    while ((queued_requests() != 0 || outstanding_lookups() != 0 || outstanding_invalidates() != 0) &&
           waited < DRAIN_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT)
      bench_error($sformatf("%s: %0d queued, %0d lookups and %0d invalidates outstanding after %0d cycles",
                            what, queued_requests(), outstanding_lookups(), outstanding_invalidates(), DRAIN_LIMIT));
    wait_cycles(4);
  endtask

  task automatic wait_accepted();
    while (queued_requests() != 0)
      @(negedge core_clk);
  endtask

  // Without contention every hit takes the same time, at most 20 cycles.
  localparam int HIT_LATENCY_LIMIT = 20;

  task automatic print_latency();
    if (measured_results == 0) begin
      bench_error("no hit latency was measured");
      return;
    end
    $display("FIGURE hit_latency_cycles %0d", max_latency);
    if (min_latency != max_latency)
      bench_error($sformatf("hit latency varies from %0d to %0d cycles without contention", min_latency, max_latency));
    if (max_latency > HIT_LATENCY_LIMIT)
      bench_error($sformatf("hit latency %0d cycles, limit %0d", max_latency, HIT_LATENCY_LIMIT));
  endtask

  // Key k of a pipe uses pages k*pages .. k*pages+pages-1, so that every page
  // entry of a bank sits in a row of its own and no fill can evict another.
  function automatic int unsigned hit_page(input int k, input int pages, input int j);
    return k * pages + j;
  endfunction

  task automatic warm(input logic [31:0] keys [PORTS][$], input int pages);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++)
      for (int k = 0; k < keys[port].size(); k++)
        for (int page = 0; page < pages; page++)
          send(port, good_lookup(port, keys[port][k], hit_page(k, pages, page), 4'h0), 0);
    drain("warm-up");
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0]     keys [PORTS][$];
    int unsigned     count_start [PORTS];
    int unsigned     lowest;
    int unsigned     total;
    longint unsigned window;

    // Each port sends to its own bank. With two pipes per slice no two ports
    // meet in a pipe, and with one pipe the ports of banks 2s and 2s + 1
    // share pipe s.
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++)
      for (int k = 0; k < 4; k++)
        keys[port].push_back(roomy_key(port, 8));
    warm(keys, 2);

    fetches_before_measure = u_host.fetch_count;
    measure_latency = 1'b1;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++)
      for (int n = 0; n < 1600; n++) begin
        int k;
        k = rand_range(0, 3);
        send(port, good_lookup(port, keys[port][k], hit_page(k, 2, rand_range(0, 1)), random_access()), 0);
      end

    // The window opens at the first result of the measured phase.
    while (measured_results == 0)
      @(posedge core_clk);
    window = 1000;
    total  = 0;
    for (int port = 0; port < PORTS; port++)
      count_start[port] = g_count(port);
    wait_cycles(window);
    lowest = '1;
    for (int port = 0; port < PORTS; port++) begin
      int unsigned retired;
      retired = g_count(port) - count_start[port];
      total += retired;
      if (retired < lowest)
        lowest = retired;
    end
    if (queued_requests() == 0)
      bench_error("the measured phase ended inside the window");
    drain("workload");
    if (u_host.fetch_count != fetches_before_measure)
      bench_error($sformatf("%0d fetches in the measured phase, where every lookup should hit",
                            u_host.fetch_count - fetches_before_measure));
    $display("FIGURE pipe_lookups_per_kcycle %0d", total * 1000 / (NPIPE * window));
    $display("FIGURE lookups_per_kcycle %0d", total * 1000 / window);
    $display("NOTE slowest port retired %0d results in the window", lowest);
    if (total * 1000 / (NPIPE * window) < 1000)
      bench_error($sformatf("%0d lookups per pipe per 1,000 cycles, at least 1,000 expected",
                            total * 1000 / (NPIPE * window)));

    // Ports that share a pipe delay each other, so only two pipes per slice
    // give a run without contention.
    if (NPIPE == PORTS)
      print_latency();
  endtask

  function automatic int unsigned g_count(input int port);
    case (port)
      0: return g_port[0].u_monitor.count;
      1: return g_port[1].u_monitor.count;
      2: return g_port[2].u_monitor.count;
      3: return g_port[3].u_monitor.count;
      4: return g_port[4].u_monitor.count;
      5: return g_port[5].u_monitor.count;
      6: return g_port[6].u_monitor.count;
      default: return g_port[7].u_monitor.count;
    endcase
  endfunction

  // ==========================================================================
  // Hits without contention
  // ==========================================================================

  // Status codes in the order of their ranks, on a region that grants local
  // write and remote read, with page 0 not present and page 1 read only
  task automatic status_ranks();
    logic [31:0]      key;
    logic [127:0]     desc;
    logic [63:0]      start;
    logic [63:0]      page_size;
    logic [23:0]      pd;
    desc_version_t    entry;
    key   = roomy_key(6, 2);
    entry = host_desc(key[31:8]);
    desc  = entry.desc;
    desc[DESC_RIGHT_LSB +: 4] = 4'b0011;
    write_host_desc(key[31:8], key, desc);
    start     = {16'd0, desc_start(desc)};
    page_size = 64'd4096 << desc_shift(desc);
    pd        = desc_pd(desc);
    write_host_page(page_index(desc, start), build_page_entry(40'h00_1234_5678, 8'h3C, 1'b0, 1'b1));
    write_host_page(page_index(desc, start + page_size), build_page_entry(40'h00_2345_6789, 8'hC3, 1'b1, 1'b0));

    send_strict(0, make_request({key[31:8], ~key[7:0]}, start - 1, 20'd8, pd ^ 1, 4'hC, take_tag(0)), ST_BAD_KEY, 0);
    send_strict(1, make_request(key, start - 1, 20'd8, pd ^ 1, 4'hC, take_tag(1)), ST_BOUNDS, 0);
    send_strict(2, make_request(key, start + 8, 20'd8, pd ^ 1, 4'hC, take_tag(2)), ST_RIGHTS, 0);
    send_strict(3, make_request(key, start + 8, 20'd8, pd ^ 1, 4'h3, take_tag(3)), ST_DOMAIN, 0);
    send_strict(4, make_request(key, start + 8, 20'd8, pd, 4'h1, take_tag(4)), ST_NOT_MAPPED, 0);
    send_strict(5, make_request(key, start + page_size + 8, 20'd8, pd, 4'h1, take_tag(5)), ST_READ_ONLY, 0);
    send_strict(6, make_request(key, start + page_size + 8, 20'd8, pd, 4'h2, take_tag(6)), ST_OK, 0);
    send_strict(7, make_request(key, start + page_size + 8, 20'd8, pd, 4'h0, take_tag(7)), ST_OK, 0);
    drain("status ranks");
  endtask

  // Registers that functional use can reach
  task automatic register_map();
    u_ring.read_expect(REG_ID, RING_ID_VALUE);
    u_ring.write_checked(REG_ID, 16'h1234);
    u_ring.read_expect(REG_ID, RING_ID_VALUE);
    u_ring.read_expect(REG_BIST_CTRL, 16'h0000);
    u_ring.read_expect(REG_BIST_STATUS, 16'h0002);
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++)
      u_ring.read_expect(REG_BIST_FAIL + i, 16'h0000);
    u_ring.write_checked(REG_UNUSED, 16'h1234);
    u_ring.read_expect(REG_UNUSED, 16'h0000);
    u_ring.write_checked(REG_DESC_BASE + 3, 16'hBEEF);
    u_ring.read_expect(REG_DESC_BASE + 3, 16'hBEEF);
    u_ring.write_checked(REG_DESC_BASE + 3, desc_base[63:48]);
    check_bases(desc_base, page_base);
    u_ring.pass_through(u_ring.header(1'b0, 6'h22, REG_ID), 16'hA5A5);
    u_ring.pass_through(u_ring.header(1'b1, RING_NODE_ID, REG_DESC_BASE) | 16'h4000, 16'h7777);
  endtask

  task automatic test_basic();
    logic [31:0] keys [PORTS][$];
    logic [31:0] by_pipe [PORTS][$];

    register_map();
    status_ranks();

    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++)
      for (int k = 0; k < 3; k++)
        by_pipe[pipe].push_back(roomy_key(pipe, 9));

    // Warm every pipe from its own port, then move the ports around.
    warm(by_pipe, 3);
    fetches_before_measure = u_host.fetch_count;
    measure_latency = 1'b1;

    // With one pipe per slice the ports of its two banks take turns, so that
    // no two requests meet in a pipe.
    /*verilator unroll_disable*/
    for (int block = 0; block < 8 * BANKS / PIPES; block++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        int pipe;
        pipe = (port + block / (BANKS / PIPES)) % PORTS;
        if (pipe % (BANKS / PIPES) != block % (BANKS / PIPES))
          continue;
        /*verilator unroll_disable*/
        for (int n = 0; n < 24; n++) begin
          logic [31:0]      key;
          logic [REQ_W-1:0] req;
          int               k;
          k   = rand_range(0, 2);
          key = by_pipe[pipe][k];
          req = good_lookup(port, key, hit_page(k, 3, rand_range(0, 2)), random_access());
          // Some lookups fail a descriptor check, which still hits.
          case (rand_range(0, 9))
            0: begin
              req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000100;
              send_strict(port, req, ST_DOMAIN, (n == 0) ? 0 : rand_range(0, 2));
            end
            1: begin
              req[REQ_VA_LSB +: VA_W] = {16'd0, desc_start(host_desc(key[31:8]).desc)} - 64'd1;
              send_strict(port, req, ST_BOUNDS, (n == 0) ? 0 : rand_range(0, 2));
            end
            default:
              send_strict(port, req, ST_OK, (n == 0) ? 0 : rand_range(0, 2));
          endcase
        end
      end
      drain("hits block");
    end
    if (u_host.fetch_count != fetches_before_measure)
      bench_error($sformatf("%0d fetches while every lookup should hit", u_host.fetch_count - fetches_before_measure));
    print_latency();
  endtask

  // ==========================================================================
  // Merges, the allocation list and fills for one result port
  // ==========================================================================

  // One missing key of every set bank, so that each sends a descriptor and a
  // page fetch. The bank field of both identifiers names the key's bank.
  task automatic fetch_banks();
    logic [31:0]      keys [SLICES * BANKS];
    logic [38:0]      indices [SLICES * BANKS];
    logic [REQ_W-1:0] req;

    u_host.delay_min = 20;
    u_host.delay_max = 20;
    /*verilator unroll_disable*/
    for (int bank = 0; bank < SLICES * BANKS; bank++) begin
      keys[bank]    = fresh_key(bank, -1);
      req           = good_lookup(bank % PORTS, keys[bank], 0, 4'h0);
      indices[bank] = page_index(host_desc(keys[bank][31:8]).desc, req_va(req));
      send_strict(bank % PORTS, req, ST_OK, 0);
    end
    drain("one miss in every bank");

    for (int bank = 0; bank < SLICES * BANKS; bank++) begin
      if (!u_host.desc_tids.exists(keys[bank][31:8]))
        bench_error($sformatf("bank %0d: no descriptor fetch for key %08h", bank, keys[bank]));
      else if (u_host.desc_tids[keys[bank][31:8]][6:4] != bank)
        bench_error($sformatf("bank %0d: descriptor fetch of key %08h carries tid %02h, bank field %0d",
                              bank, keys[bank], u_host.desc_tids[keys[bank][31:8]],
                              u_host.desc_tids[keys[bank][31:8]][6:4]));
      if (!u_host.page_tids.exists(indices[bank]))
        bench_error($sformatf("bank %0d: no page fetch for index %010h", bank, indices[bank]));
      else if (u_host.page_tids[indices[bank]][6:4] != bank)
        bench_error($sformatf("bank %0d: page fetch of index %010h carries tid %02h, bank field %0d",
                              bank, indices[bank], u_host.page_tids[indices[bank]],
                              u_host.page_tids[indices[bank]][6:4]));
    end
  endtask

  task automatic test_merge();
    logic [31:0] key;
    logic [31:0] keys [$];
    logic [31:0] busy_keys [$];

    fetch_banks();

    // Cold miss, then a hit
    u_host.delay_min = 30;
    u_host.delay_max = 30;
    key = fresh_key(0, -1);
    send_strict(0, good_lookup(0, key, 0, 4'h0), ST_OK, 0);
    drain("cold miss");
    send_strict(0, good_lookup(0, key, 0, 4'h0), ST_OK, 0);
    drain("hit after fill");

    // One missing key from several ports, in the same and adjacent cycles
    u_host.delay_min = 120;
    u_host.delay_max = 120;
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      key = fresh_key(3 + round, -1);
      /*verilator unroll_disable*/
      for (int port = 0; port < 6; port++)
        send_strict(port, good_lookup(port, key, 0, 4'h0), ST_OK, (round == 0) ? 0 : port / 2);
      drain("merge");
      if (fetches_desc[key[31:8]] != 1)
        bench_error($sformatf("merged misses of key %08h made %0d descriptor fetches, expected 1",
                              key, fetches_desc[key[31:8]]));
    end

    // A full miss table: 16 held fetches in one bank, then a new key from
    // three ports waits on the allocation list and must be fetched once.
    u_host.hold = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < MISS_ENTRIES + 4; k++) begin
      busy_keys.push_back(fresh_key(6, -1));
      send_strict(k % 4, good_lookup(k % 4, busy_keys[k], 0, 4'h0), ST_OK, 0);
    end
    wait_accepted();
    wait_cycles(60);
    key = fresh_key(6, -1);
    send_strict(1, good_lookup(1, key, 0, 4'h0), ST_OK, 0);
    send_strict(2, good_lookup(2, key, 0, 4'h0), ST_OK, 0);
    send_strict(5, good_lookup(5, key, 1, 4'h0), ST_OK, 3);
    wait_accepted();
    wait_cycles(200);
    u_host.hold = 1'b0;
    drain("allocation list");
    if (fetches_desc[key[31:8]] != 1)
      bench_error($sformatf("key %08h from the allocation list was fetched %0d times, expected once",
                            key, fetches_desc[key[31:8]]));

    // With the key in two ways an invalidate would leave the old copy behind.
    change_desc(key);
    void'(push_invalidate(key, 0));
    drain("invalidate after allocation list");
    /*verilator unroll_disable*/
    for (int port = 0; port < 4; port++)
      send_strict(port, good_lookup(port, key, port, 4'h0), ST_OK, 0);
    drain("lookups after invalidate");

    // Fills of eight pipes released back to back, all repeating to ports 3 and 4
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      keys.delete();
      u_host.hold      = 1'b1;
      u_host.delay_min = 0;
      u_host.delay_max = 0;
      u_host.reorder   = (round == 2);
      /*verilator unroll_disable*/
      for (int pipe = 0; pipe < PORTS; pipe++) begin
        keys.push_back(fresh_key(pipe, -1));
        send_strict(3, good_lookup(3, keys[pipe], 0, 4'h0), ST_OK, 0);
        if (round > 0)
          send_strict(4, good_lookup(4, keys[pipe], 0, 4'h0), ST_OK, 0);
      end
      wait_accepted();
      wait_cycles(40);
      u_host.hold = 1'b0;
      drain("fills for one port");
    end

    replay_turns();

    miss_table_ends(7, 6, -1);
    miss_table_ends(7, 7, 5);
    miss_table_ends(9, 5, 5);
  endtask

  // Each port parks twelve lookups on a held key in each of three pipes, and
  // the three completions are released together. The repeated lookups of the
  // pipes then wait for the port at once, and the port serves the pipes in
  // turn. A pipe that has returned a result keeps more queued than the port
  // can take, so while another pipe still has results to come, no pipe
  // returns two in a row. The lookups fail their domain check, so no page
  // miss reorders them.
  task automatic replay_turns();
    logic [31:0]      keys [3];
    int               pipes [3];
    int               member [int unsigned];
    logic [REQ_W-1:0] req;

    u_host.delay_min = 0;
    u_host.delay_max = 0;
    u_host.reorder   = 1'b0;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      pipes = '{port, (port + 3) % PORTS, (port + 6) % PORTS};
      member.delete();
      for (int i = 0; i < 3; i++) begin
        keys[i] = fresh_key(pipes[i], -1);
        u_host.held_keys.push_back(keys[i][31:8]);
      end
      /*verilator unroll_disable*/
      for (int n = 0; n < 36; n++) begin
        req = good_lookup(port, keys[n % 3], 0, 4'h0);
        req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000010;
        member[req_tag(req)] = n % 3;
        send_strict(port, req, ST_DOMAIN, 0);
      end
      wait_accepted();
      wait_cycles(60);

      result_tags[port].delete();
      record_results = 1'b1;
      u_host.held_keys.delete();
      drain("replay turns");
      record_results = 1'b0;

      begin
        int remaining [3];
        bit started [3];
        int previous;
        remaining = '{12, 12, 12};
        started   = '{0, 0, 0};
        previous  = -1;
        if (result_tags[port].size() != 36)
          bench_error($sformatf("port %0d returned %0d repeated lookups, expected 36", port,
                                result_tags[port].size()));
        foreach (result_tags[port][j]) begin
          int current;
          if (!member.exists(result_tags[port][j]))
            continue;
          current = member[result_tags[port][j]];
          remaining[current]--;
          started[current] = 1'b1;
          if (current == previous)
            for (int other = 0; other < 3; other++)
              if (other != current && started[other] && remaining[other] > 0) begin
                bench_error($sformatf("port %0d: pipe %0d returned two repeated lookups in a row while pipe %0d waited",
                                      port, pipes[current], pipes[other]));
                break;
              end
          previous = current;
        end
      end
    end
  endtask

  // Descriptor misses take miss entries from the bottom of a bank's table and
  // page misses from the top. Every pipe holds some of each, and one
  // descriptor miss may be let go to leave a hole. Two page misses in
  // consecutive slots and a descriptor miss then follow at a range of
  // distances, so that in some round the first page miss and the descriptor
  // miss allocate in one cycle and the second page miss takes, in the next
  // cycle, the highest free entry that the search of that cycle found. The
  // held descriptor misses fail their domain check, so none of them
  // page-misses after its fill.
  task automatic miss_table_ends(input int descriptors, input int pages, input int hole);
    logic [31:0]      wide [PORTS];
    logic [31:0]      held [PORTS][$];
    logic [31:0]      key;
    logic [REQ_W-1:0] req;

    u_host.delay_min = 0;
    u_host.delay_max = 0;
    u_host.reorder   = 1'b0;
    /*verilator unroll_disable*/
    for (int distance = 0; distance < 12; distance++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        wide[port] = roomy_key(port, pages + 3);
        held[port].delete();
        send_strict(port, good_lookup(port, wide[port], 0, 4'h0), ST_OK, 0);
      end
      drain("warm");

      u_host.hold_pages = 1'b1;
      /*verilator unroll_disable*/
      for (int n = 0; n < (descriptors + pages) * PORTS; n++) begin
        int port;
        int k;
        port = n / (descriptors + pages);
        k    = n % (descriptors + pages);
        if (k < descriptors) begin
          key = fresh_key(port, -1);
          held[port].push_back(key);
          u_host.held_keys.push_back(key[31:8]);
          req = good_lookup(port, key, 0, 4'h0);
          req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000010;
          send_strict(port, req, ST_DOMAIN, 0);
        end else begin
          send_strict(port, good_lookup(port, wide[port], k - descriptors + 1, 4'h0), ST_OK, 0);
        end
      end
      wait_accepted();
      wait_cycles(40);

      if (hole >= 0) begin
        /*verilator unroll_disable*/
        for (int port = 0; port < PORTS; port++)
          foreach (u_host.held_keys[i])
            if (u_host.held_keys[i] == held[port][hole][31:8]) begin
              u_host.held_keys.delete(i);
              break;
            end
        wait_cycles(60);
      end

      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        key = fresh_key(port, -1);
        u_host.held_keys.push_back(key[31:8]);
        send_strict(port, good_lookup(port, wide[port], pages + 1, 4'h0), ST_OK, 0);
        send_strict(port, good_lookup(port, wide[port], pages + 2, 4'h0), ST_OK, 0);
        send_strict(port, good_lookup(port, key, 0, 4'h0), ST_OK, distance);
      end
      wait_accepted();
      wait_cycles(40);
      u_host.held_keys.delete();
      u_host.hold_pages = 1'b0;
      drain("miss table ends");
    end
  endtask

  // ==========================================================================
  // Page misses
  // ==========================================================================

  // Four keys in one set of every set bank, each with its page entry in one
  // row of the bank's page bank, so that every set and row is filled exactly.
  // A set or row that has taken no more than four keys or pages since the
  // core reset never evicts, so each second lookup hits and fetches nothing.
  localparam logic [7:0] FULL_SET = 8'd91;
  localparam logic [7:0] FULL_ROW = 8'hA7;

  task automatic four_keys_per_set();
    logic [31:0]      keys [$];
    logic [38:0]      indices [$];
    logic [127:0]     desc;
    logic [REQ_W-1:0] req;
    int unsigned      fetched;

    u_host.delay_min = 10;
    u_host.delay_max = 40;
    u_host.reorder   = 1'b1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * SLICES * BANKS; n++) begin
      keys.push_back(fresh_key(n / 4, FULL_SET));
      desc = host_desc(keys[n][31:8]).desc;
      desc = build_desc(48'h0200_0000_0000 + 48'(n) * 48'h0000_1000_0000, 32'h0010_0000, desc_pd(desc), 4'hF,
                        4'd0, 16'hA000 + 16'(n));
      write_host_desc(keys[n][31:8], keys[n], desc);
    end

    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * SLICES * BANKS; n++) begin
      req = good_lookup((n / 4) % PORTS, keys[n], FULL_ROW, 4'h0);
      indices.push_back(page_index(host_desc(keys[n][31:8]).desc, req_va(req)));
      send_strict((n / 4) % PORTS, req, ST_OK, 0);
    end
    drain("four keys in one set of every bank");

    fetched = u_host.fetch_count;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * SLICES * BANKS; n++)
      send_strict((n / 4) % PORTS, good_lookup((n / 4) % PORTS, keys[n], FULL_ROW, 4'h0), ST_OK, 0);
    drain("second lookups of four keys per set");

    if (u_host.fetch_count != fetched)
      bench_error($sformatf("%0d fetches for second lookups of four keys per set and row, where every one should hit",
                            u_host.fetch_count - fetched));
    foreach (keys[n]) begin
      if (fetches_desc[keys[n][31:8]] != 1)
        bench_error($sformatf("bank %0d set %0d: key %08h, one of four in its set, was fetched %0d times, expected once",
                              n / 4, FULL_SET, keys[n], fetches_desc[keys[n][31:8]]));
      if (page_fetches(indices[n]) != 1)
        bench_error($sformatf("bank %0d row %02h: page index %010h, one of four in its row, was fetched %0d times, expected once",
                              n / 4, FULL_ROW, indices[n], page_fetches(indices[n])));
    end
  endtask

  task automatic test_pages();
    logic [31:0] key;
    logic [31:0] set_keys [$];
    logic [31:0] wide_keys [$];

    four_keys_per_set();

    // Page misses on a cached descriptor, several pages and ports
    u_host.delay_min = 10;
    u_host.delay_max = 80;
    u_host.reorder   = 1'b1;
    key = roomy_key(3, 8);
    send_strict(0, good_lookup(0, key, 0, 4'h0), ST_OK, 0);
    drain("warm");
    /*verilator unroll_disable*/
    for (int page = 0; page < 6; page++)
      for (int port = 0; port < PORTS; port++)
        send_strict(port, good_lookup(port, key, page + 1, random_access()), ST_OK, rand_range(0, 3));
    drain("page misses");

    // Five keys of one descriptor set, with page misses between their fills
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++)
      set_keys.push_back(fresh_key(5, 77));
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++)
      for (int k = 0; k < 5; k++)
        for (int port = 0; port < 3; port++)
          send_strict((k + port) % PORTS, good_lookup((k + port) % PORTS, set_keys[k], round * 3 + port, random_access()),
                      ST_OK, rand_range(0, 6));
    drain("five keys of one set");

    // The same with every fetch held, so that descriptors are evicted while
    // the page entries of their parked lookups are still outstanding
    u_host.hold = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++)
      for (int port = 0; port < 2; port++)
        send_strict(port + 2 * (k % 3), good_lookup(port + 2 * (k % 3), set_keys[k], 12 + port, 4'h0), ST_OK, 0);
    wait_accepted();
    wait_cycles(100);
    u_host.hold = 1'b0;
    drain("five keys with held page fills");

    // A page miss in every cycle on one pipe
    u_host.delay_min = 20;
    u_host.delay_max = 60;
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      wide_keys.push_back(roomy_key(1, 12));
      send(k % PORTS, good_lookup(k % PORTS, wide_keys[k], 0, 4'h0), 0);
    end
    drain("warm");
    /*verilator unroll_disable*/
    for (int page = 1; page < 12; page++)
      for (int k = 0; k < 6; k++)
        send_strict(0, good_lookup(0, wide_keys[k], page, 4'h0), ST_OK, 0);
    drain("page miss in every cycle");

    page_tag_aliases();
    regions_across_2_48();
  endtask

  // Each pipe fills the four ways of one page row with page indices whose
  // tags have every bit set but two, which number the ways, and then looks
  // up the same indices with one more tag bit cleared. A tag bit that a way
  // fails to store shows as a false hit with another page's address. The
  // regions span 2^19 pages, so tag bits 0 to 10 are tried.
  localparam int          ALIAS_BITS = 11;
  localparam logic [7:0]  ALIAS_ROW  = 8'h3C;

  function automatic int unsigned alias_page(input int bit_index, input int way, input bit cleared);
    logic [ALIAS_BITS-1:0] tag;
    int                    code;
    code = (bit_index < 2) ? 2 : 0;
    tag  = '1;
    tag[code +: 2] = 2'(way);
    if (cleared)
      tag[bit_index] = 1'b0;
    return {tag, ALIAS_ROW};
  endfunction

  task automatic page_tag_aliases();
    logic [31:0]  keys [PORTS];
    logic [127:0] desc;

    u_host.delay_min = 10;
    u_host.delay_max = 30;
    u_host.reorder   = 1'b1;
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      keys[pipe] = fresh_key(pipe, -1);
      desc = host_desc(keys[pipe][31:8]).desc;
      desc = build_desc(48'h0100_0000_0000 + 48'(pipe) * 48'h0001_0000_0000, 32'h8000_0000, desc_pd(desc),
                        4'hF, 4'd0, desc_table(desc));
      write_host_desc(keys[pipe][31:8], keys[pipe], desc);
    end

    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < ALIAS_BITS; bit_index++)
      for (int cleared = 0; cleared < 2; cleared++) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < 4 * PORTS; n++)
          send_strict(n / 4, good_lookup(n / 4, keys[n / 4], alias_page(bit_index, n % 4, cleared), 4'h0), ST_OK, 0);
        drain("page tag aliases");
      end
  endtask

  // ==========================================================================
  // Regions across 2^48
  // ==========================================================================

  // A 48-bit start and a 32-bit length let a region end above 2^48. Every
  // page shift gets such a region on its own key, from an unaligned start.
  // Lookups above 2^48 inside it pass and take the page entry of their page
  // number, counted from the start rounded down to the page size, and its
  // end is checked with sums that do not wrap. A zero-length access needs
  // its first byte inside. An address inside the region with some of bits
  // 63:49 set as well fails the bounds check.
  localparam logic [63:0] VA_2_48 = 64'h0001_0000_0000_0000;

  function automatic logic [127:0] region_across_2_48(input logic [31:0] key, input int shift);
    logic [127:0] desc;
    logic [63:0]  page_size;
    logic [47:0]  start;
    logic [31:0]  length;
    desc      = host_desc(key[31:8]).desc;
    page_size = 64'd4096 << shift;
    if (shift == 0) begin
      start  = 48'hFFFF_FFFB_A52A;
      length = 32'h490F_FE9A;
    end else begin
      start  = 48'(VA_2_48 - page_size * (1 + shift % 3) - (64'h52A << (shift % 4)));
      length = (shift % 2 == 0) ? 32'hFFFF_F7B3 : 32'(page_size * (3 + shift % 3) + 64'h1D5);
    end
    return build_desc(start, length, desc_pd(desc), 4'hF, 4'(shift), desc_table(desc));
  endfunction

  task automatic regions_across_2_48();
    logic [31:0]  key;
    logic [127:0] desc;
    logic [63:0]  start;
    logic [63:0]  limit;
    logic [63:0]  middle;
    logic [23:0]  pd;
    int           port;

    u_host.delay_min = 10;
    u_host.delay_max = 40;
    u_host.reorder   = 1'b1;
    /*verilator unroll_disable*/
    for (int shift = 0; shift < 16; shift++) begin
      port = shift % PORTS;
      key  = fresh_key(port, -1);
      desc = region_across_2_48(key, shift);
      write_host_desc(key[31:8], key, desc);
      start  = {16'd0, desc_start(desc)};
      limit  = start + desc_length(desc);
      pd     = desc_pd(desc);
      middle = (shift == 0) ? 64'h0001_0000_33F4_6B3F : VA_2_48 + ((limit - VA_2_48) >> 1) - 64'h1234;

      // Inside, across 2^48 and at both ends
      send_strict(port, make_request(key, middle, 20'h2285, pd, 4'h0, take_tag(port)), ST_OK, 0);
      send_strict(port, make_request(key, VA_2_48, 20'd1, pd, 4'h0, take_tag(port)), ST_OK, 0);
      send_strict(port, make_request(key, VA_2_48 - 8, 20'd16, pd, 4'h0, take_tag(port)), ST_OK, 0);
      send_strict(port, make_request(key, start, 20'd1, pd, 4'h0, take_tag(port)), ST_OK, 0);
      send_strict(port, make_request(key, start - 1, 20'd1, pd, 4'h0, take_tag(port)), ST_BOUNDS, 0);
      send_strict(port, make_request(key, limit - 64, 20'd64, pd, 4'h0, take_tag(port)), ST_OK, 0);
      send_strict(port, make_request(key, limit - 64, 20'd65, pd, 4'h0, take_tag(port)), ST_BOUNDS, 0);
      send_strict(port, make_request(key, limit - 1, 20'd1, pd, 4'h0, take_tag(port)), ST_OK, 0);
      send_strict(port, make_request(key, limit - 1, 20'd0, pd, 4'h0, take_tag(port)), ST_OK, 0);
      send_strict(port, make_request(key, limit, 20'd1, pd, 4'h0, take_tag(port)), ST_BOUNDS, 0);
      send_strict(port, make_request(key, limit, 20'd0, pd, 4'h0, take_tag(port)), ST_BOUNDS, 0);

      // High address bits
      send_strict(port, make_request(key, middle + VA_2_48, 20'd1, pd, 4'h0, take_tag(port)), ST_BOUNDS, 0);
      send_strict(port, make_request(key, middle | 64'h0002_0000_0000_0000, 20'd1, pd, 4'h0, take_tag(port)),
                  ST_BOUNDS, 0);
      send_strict(port, make_request(key, middle | 64'hFFFE_0000_0000_0000, 20'd1, pd, 4'h0, take_tag(port)),
                  ST_BOUNDS, 0);
      send_strict(port, make_request(key, middle | 64'h8000_0000_0000_0000, 20'd1, pd, 4'h0, take_tag(port)),
                  ST_BOUNDS, 0);
      send_strict(port, make_request(key, 64'hFFFF_FFFF_FFFF_FFF0, 20'h20, pd, 4'h0, take_tag(port)), ST_BOUNDS, 0);
    end
    drain("regions across 2^48");
  endtask

  // ==========================================================================
  // Parking slots and pinned sets
  // ==========================================================================

  task automatic test_parking();
    logic [31:0] keys [$];
    logic [31:0] hot [PORTS][$];
    logic [31:0] set_keys [$];
    int unsigned retired_before [PORTS];

    // Sixty-four parked misses in one bank while the ports keep sending
    /*verilator unroll_disable*/
    for (int port = 4; port < PORTS; port++)
      hot[port].push_back(fresh_key(port, -1));
    /*verilator unroll_disable*/
    for (int port = 4; port < PORTS; port++)
      send(port, good_lookup(port, hot[port][0], 0, 4'h0), 0);
    drain("warm");

    u_host.hold      = 1'b1;
    u_host.delay_min = 5;
    u_host.delay_max = 50;
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++)
      keys.push_back(fresh_key(0, -1));
    /*verilator unroll_disable*/
    for (int n = 0; n < SLOTS + 40; n++) begin
      int port;
      port = n % 4;
      send_strict(port, good_lookup(port, keys[n % keys.size()], n % 3, 4'h0), ST_OK, 0);
    end
    /*verilator unroll_disable*/
    for (int port = 4; port < PORTS; port++)
      for (int n = 0; n < 200; n++)
        send_strict(port, good_lookup(port, hot[port][0], 0, 4'h0), ST_OK, 1);

    // Other banks keep retiring while bank 0 is full.
    wait_cycles(100);
    for (int port = 4; port < PORTS; port++)
      retired_before[port] = g_count(port);
    wait_cycles(300);
    for (int port = 4; port < PORTS; port++)
      if (g_count(port) - retired_before[port] < 50)
        bench_error($sformatf("port %0d retired %0d lookups in 300 cycles while bank 0 was full",
                              port, g_count(port) - retired_before[port]));
    if (req_ready[0] !== 1'b0)
      bench_error("req0_ready high while its head request waits for a full bank");
    u_host.hold = 1'b0;
    drain("full bank");

    // Five keys of one set on every pipe, filled together, each with lookups
    // parked on it, so that a fill can find every way pinned. A line stays
    // pinned until its parked lookups have repeated, so no key is fetched twice.
    u_host.delay_min = 0;
    u_host.delay_max = 0;
    u_host.hold      = 1'b1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 5 * PORTS; n++)
      set_keys.push_back(fresh_key(n / 5, 140));
    /*verilator unroll_disable*/
    for (int n = 0; n < 40 * PORTS; n++) begin
      int pipe;
      int port;
      pipe = n % PORTS;
      port = (n / PORTS + pipe) % PORTS;
      send_strict(port, good_lookup(port, set_keys[5 * pipe + (n / PORTS) % 5], (n / PORTS) % 2, 4'h0), ST_OK, 0);
    end
    wait_accepted();
    wait_cycles(60);
    u_host.hold = 1'b0;
    drain("pinned sets");
    foreach (set_keys[k])
      if (fetches_desc[set_keys[k][31:8]] != 1)
        bench_error($sformatf("key %08h of a pinned set was fetched %0d times, expected once",
                              set_keys[k], fetches_desc[set_keys[k][31:8]]));

    pinned_set_order();
    port_stalls();

    // Lasting streams of misses to one bank
    descriptor_miss_stream(2);
    page_miss_stream(5);
  endtask

  // Five keys of one set on each pipe in turn, completed in consecutive
  // cycles. Fills of one set come about 13 cycles apart and repeats one a
  // cycle, so each of the first four keys parks 15 lookups, and each later
  // key sits in lower parking slots and repeats ahead of the keys filled
  // before it. The first four lines are then all still pinned when the fifth
  // fill looks for a way, so it must wait, and a line whose pin falls early
  // is evicted and its key fetched twice. Held fillers of other sets push
  // the first four keys into miss entries 4 * ((pipe / 2 + round) % 4) and
  // up, so that over four rounds every pipe reaches all 16 entries.
  localparam int PINNED_LOOKUPS = 15;
  localparam int PINNED_ROUNDS  = 4;

  task automatic pinned_set_order();
    logic [31:0]      keys [5];
    logic [31:0]      fillers [$];
    logic [REQ_W-1:0] req;
    int unsigned      waited;

    u_host.delay_min = 0;
    u_host.delay_max = 0;
    u_host.reorder   = 1'b0;
    /*verilator unroll_disable*/
    for (int run = 0; run < PINNED_ROUNDS * PORTS; run++) begin
      int pipe;
      int round;
      int set;
      pipe  = run % PORTS;
      round = run / PORTS;
      set   = 60 + 16 * round;
      for (int k = 0; k < 5; k++) begin
        keys[k] = fresh_key(pipe, set);
        u_host.held_keys.push_back(keys[k][31:8]);
      end

      // Fillers in the lowest miss entries
      fillers.delete();
      /*verilator unroll_disable*/
      while (fillers.size() < 4 * ((pipe / 2 + round) % 4)) begin
        logic [31:0] key;
        key = fresh_key(pipe, -1);
        if (key_set(key) == set)
          continue;
        fillers.push_back(key);
        u_host.held_keys.push_back(key[31:8]);
        req = good_lookup(pipe, key, 0, 4'h0);
        req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000010;
        send_strict(pipe, req, ST_DOMAIN, 0);
      end

      // One lookup of each of the first four keys takes the next entries.
      /*verilator unroll_disable*/
      for (int k = 3; k >= 0; k--) begin
        req = good_lookup(pipe, keys[k], 0, 4'h0);
        req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000010;
        send_strict(pipe, req, ST_DOMAIN, 0);
      end
      wait_accepted();
      wait_cycles(30);

      // Fillers leave and free their parking slots.
      foreach (fillers[f])
        foreach (u_host.held_keys[i])
          if (u_host.held_keys[i] == fillers[f][31:8]) begin
            u_host.held_keys.delete(i);
            break;
          end
      waited = 0;
      while (outstanding_lookups() > 4 && waited < 1000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 1000)
        bench_error($sformatf("pipe %0d: fillers of the pinned set still outstanding after 1000 cycles", pipe));
      wait_cycles(10);

      // Later keys in lower slots, the fifth key last
      /*verilator unroll_disable*/
      for (int k = 3; k >= 0; k--)
        for (int n = 1; n < PINNED_LOOKUPS; n++) begin
          req = good_lookup(pipe, keys[k], 0, 4'h0);
          req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000010;
          send_strict(pipe, req, ST_DOMAIN, 0);
        end
      /*verilator unroll_disable*/
      for (int n = 0; n < 3; n++) begin
        req = good_lookup(pipe, keys[4], 0, 4'h0);
        req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000010;
        send_strict(pipe, req, ST_DOMAIN, 0);
      end
      wait_accepted();
      wait_cycles(60);

      // Completions in key order, one per cycle
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++) begin
        foreach (u_host.held_keys[i])
          if (u_host.held_keys[i] == keys[k][31:8]) begin
            u_host.held_keys.delete(i);
            break;
          end
        @(negedge core_clk);
      end
      drain("pinned set order");
      for (int k = 0; k < 5; k++)
        if (fetches_desc[keys[k][31:8]] != 1)
          bench_error($sformatf("pipe %0d: key %08h of a set pinned in fill order was fetched %0d times, expected once",
                                pipe, keys[k], fetches_desc[keys[k][31:8]]));
    end
  endtask

  // Each port sends lookups that fail their domain check, so they need no
  // page entry, while an invalidate scrubs the port's own pipe. The burst has
  // a gap after its first two lookups, which then fill the crossbar buffer
  // alone. Once the scrub ends the pipe is free, so every lookup of the burst
  // must leave in consecutive cycles.
  task automatic port_stalls();
    logic [31:0]      hot [PORTS];
    logic [REQ_W-1:0] req;
    int unsigned      dones;

    u_host.delay_min = 10;
    u_host.delay_max = 10;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      hot[port] = fresh_key(port, -1);
      send_strict(port, good_lookup(port, hot[port], 0, 4'h0), ST_OK, 0);
    end
    drain("warm");

    // With one pipe per slice the ports of its two banks take turns.
    for (int turn = 0; turn < BANKS / PIPES; turn++) begin
      for (int port = 0; port < PORTS; port++)
        result_cycles[port].delete();
      dones = dones_total;
      /*verilator unroll_disable*/
      for (int pipe = 0; pipe < PORTS; pipe++)
        if (pipe % (BANKS / PIPES) == turn)
          void'(push_invalidate(fresh_key(pipe, -1), 0));
      while (inv_queue.size() != 0)
        @(negedge core_clk);
      wait_cycles(30);
      if (dones_total != dones)
        bench_error("an invalidate finished before the stall burst was sent");

      record_results = 1'b1;
      /*verilator unroll_disable*/
      for (int n = 0; n < 10 * PORTS; n++) begin
        int port;
        port = n / 10;
        if (port % (BANKS / PIPES) != turn)
          continue;
        req  = good_lookup(port, hot[port], 0, 4'h0);
        req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h000010;
        send_strict(port, req, ST_DOMAIN, (n % 10 == 2) ? 3 : 0);
      end
      drain("port stalls");
      record_results = 1'b0;

      for (int port = 0; port < PORTS; port++) begin
        if (port % (BANKS / PIPES) != turn)
          continue;
        if (result_cycles[port].size() != 10)
          bench_error($sformatf("port %0d returned %0d results of its stall burst, expected 10",
                                port, result_cycles[port].size()));
        for (int n = 1; n < result_cycles[port].size(); n++)
          if (result_cycles[port][n] != result_cycles[port][n - 1] + 1) begin
            bench_error($sformatf("port %0d: result %0d of the stall burst left %0d cycles after the one before",
                                  port, n, result_cycles[port][n] - result_cycles[port][n - 1]));
            break;
          end
      end
    end
  endtask

  // ==========================================================================
  // Miss streams
  // ==========================================================================

  // A lookup of a stream has at most 119 others of its bank ahead of it (63 in
  // the parking slots and 7 in each of the eight ports), and with the
  // allocation list served in order the 16 miss entries take 16 of them per
  // round trip of 160 cycles (the 120-cycle fetch and two passes of the
  // 20-cycle pipe). It therefore gets its entry within 8 round trips and
  // returns one round trip later, 1,440 cycles after acceptance, and the limit
  // doubles that.
  localparam int STREAM_FETCH_CYCLES = 120;
  localparam int STREAM_CYCLES       = 5000;
  localparam int STREAM_WAIT_LIMIT   = 2880;

  bit              stream_on = 1'b0;
  longint unsigned stream_accepted [int unsigned];
  int unsigned     stream_lookups;
  int unsigned     stream_fetches;
  int unsigned     stream_late;
  longint unsigned stream_stop;
  longint unsigned worst_wait;
  int unsigned     worst_port;
  logic [15:0]     worst_tag;
  longint unsigned worst_accepted;

  // Acceptance and wait of every lookup of a stream
  always @(posedge core_clk)
    for (int port = 0; port < PORTS; port++) begin
      if (stream_on && req_valid[port] === 1'b1 && req_ready[port] === 1'b1 && core_rst_n) begin
        stream_accepted[lookup_id(port, req_tag(req_data[port]))] = cycle;
        stream_lookups++;
      end
      if (res_valid[port] === 1'b1) begin
        int unsigned     id;
        longint unsigned waited;
        id = lookup_id(port, res_data[port][RES_TAG_LSB +: TAG_W]);
        if (stream_accepted.exists(id)) begin
          waited = cycle - stream_accepted[id];
          if (waited > STREAM_WAIT_LIMIT)
            stream_late++;
          if (waited > worst_wait) begin
            worst_wait     = waited;
            worst_port     = port;
            worst_tag      = res_data[port][RES_TAG_LSB +: TAG_W];
            worst_accepted = stream_accepted[id];
          end
          stream_accepted.delete(id);
        end
      end
    end

  task automatic stream_start();
    u_host.delay_min     = STREAM_FETCH_CYCLES;
    u_host.delay_max     = STREAM_FETCH_CYCLES;
    u_host.reorder       = 1'b0;
    u_host.ready_percent = 100;
    stream_accepted.delete();
    stream_lookups = 0;
    stream_fetches = u_host.fetch_count;
    stream_late    = 0;
    worst_wait     = 0;
    stream_on      = 1'b1;
  endtask

  // The limit counts one fetch per lookup, so a stream that needs more is a
  // bench fault.
  task automatic stream_end(input string what);
    wait_accepted();
    stream_on   = 1'b0;
    stream_stop = cycle;
    drain(what);
    stream_fetches = u_host.fetch_count - stream_fetches;
    $display("NOTE %s: %0d lookups up to cycle %0d, %0d fetches, longest wait %0d cycles (port %0d tag %04h accepted at %0d), limit %0d",
             what, stream_lookups, stream_stop, stream_fetches, worst_wait, worst_port, worst_tag, worst_accepted,
             STREAM_WAIT_LIMIT);
    if (stream_fetches > stream_lookups)
      bench_error($sformatf("bench error: %s made %0d fetches for %0d lookups", what, stream_fetches, stream_lookups));
    if (stream_late != 0)
      bench_error($sformatf("%s: %0d of %0d lookups waited longer than %0d cycles for their result, the longest %0d cycles (port %0d tag %04h accepted at %0d)",
                            what, stream_late, stream_lookups, STREAM_WAIT_LIMIT, worst_wait, worst_port,
                            worst_tag, worst_accepted));
  endtask

  // New keys of one bank, whose regions of 4 KiB pages share one translation
  // table, so that after the first fill every lookup hits its page entry and
  // needs one descriptor fetch.
  function automatic logic [31:0] stream_key(input int pipe, input logic [15:0] table_base);
    logic [31:0]  key;
    logic [127:0] desc;
    key  = fresh_key(pipe, -1);
    desc = host_desc(key[31:8]).desc;
    desc[DESC_SHIFT_LSB +: SHIFT_W]     = 4'd0;
    desc[DESC_BASE_LSB  +: DESC_BASE_W] = table_base;
    write_host_desc(key[31:8], key, desc);
    return key;
  endfunction

  task automatic descriptor_miss_stream(input int pipe);
    logic [15:0] table_base;

    table_base = 16'(rand64());
    send_strict(0, good_lookup(0, stream_key(pipe, table_base), 0, 4'h0), ST_OK, 0);
    drain("warm");

    stream_start();
    /*verilator unroll_disable*/
    for (int n = 0; n < STREAM_CYCLES; n++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++)
        while (req_queue[port].size() < 2)
          send_strict(port, good_lookup(port, stream_key(pipe, table_base), 0, 4'h0), ST_OK, 0);
      @(negedge core_clk);
    end
    stream_end("descriptor miss stream");
  endtask

  // Four cached keys of one bank with regions of 2^19 pages, and a new page
  // in every lookup, so that every lookup page-misses.
  task automatic page_miss_stream(input int pipe);
    logic [31:0]  keys [4];
    logic [127:0] desc;
    int unsigned  page;

    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      keys[k] = fresh_key(pipe, -1);
      desc    = host_desc(keys[k][31:8]).desc;
      desc    = build_desc(48'h0200_0000_0000 + 48'(k) * 48'h0001_0000_0000, 32'h8000_0000, desc_pd(desc),
                           4'hF, 4'd0, desc_table(desc));
      write_host_desc(keys[k][31:8], keys[k], desc);
      send_strict(k, good_lookup(k, keys[k], 0, 4'h0), ST_OK, 0);
    end
    drain("warm");

    stream_start();
    page = 1;
    /*verilator unroll_disable*/
    for (int n = 0; n < STREAM_CYCLES; n++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++)
        while (req_queue[port].size() < 2) begin
          send_strict(port, good_lookup(port, keys[page % 4], page / 4 + 1, 4'h0), ST_OK, 0);
          page++;
        end
      @(negedge core_clk);
    end
    stream_end("page miss stream");
  endtask

  // ==========================================================================
  // Invalidates
  // ==========================================================================

  task automatic test_invalidate();
    logic [31:0] key;
    logic [31:0] keys [$];
    logic [31:0] missed [PORTS];
    int unsigned expected_dones;
    logic [REQ_W-1:0] req;

    u_host.delay_min = 20;
    u_host.delay_max = 40;

    // Invalidate one slot behind a hit of its key
    key = fresh_key(2, -1);
    send_strict(0, good_lookup(0, key, 0, 4'h0), ST_OK, 0);
    drain("warm");
    send(0, good_lookup(0, key, 0, 4'h0), 0);
    change_desc(key);
    void'(push_invalidate(key, 1));
    drain("invalidate behind hit");
    send_strict(1, good_lookup(1, key, 0, 4'h0), ST_OK, 0);
    drain("lookup after invalidate");

    // A lookup one slot behind the invalidate may see either descriptor.
    key = fresh_key(4, -1);
    send(2, good_lookup(2, key, 0, 4'h0), 0);
    drain("warm");
    req = good_lookup(2, key, 0, 4'h0);
    change_desc(key);
    void'(push_invalidate(key, 0));
    send(2, req, 1);
    drain("lookup behind invalidate");
    send_strict(3, good_lookup(3, key, 0, 4'h0), ST_OK, 0);
    drain("lookup after invalidate");

    // A full in-flight table of invalidates behind page-missed lookups on
    // every pipe: each done waits for the results of the key, whose page
    // fetches take longer than the scrub.
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      missed[pipe] = roomy_key(pipe, 3);
      send(pipe, good_lookup(pipe, missed[pipe], 0, 4'h0), 0);
    end
    drain("warm");
    u_host.delay_min = 600;
    u_host.delay_max = 600;
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      send(pipe, good_lookup(pipe, missed[pipe], 1, 4'h0), 0);
      send((pipe + 1) % PORTS, good_lookup((pipe + 1) % PORTS, missed[pipe], 2, 4'h0), 0);
    end
    wait_accepted();
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int n = 0; n < INV_ENTRIES / PIPE_BANKS * PORTS; n++)
      void'(push_invalidate(missed[n % PORTS], 0));
    drain("invalidates behind page misses");
    u_host.delay_min = 20;
    u_host.delay_max = 40;

    // Invalidates on every pipe, back to back, and more than one table holds
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      keys.push_back(fresh_key(pipe, -1));
      send(pipe, good_lookup(pipe, keys[pipe], 0, 4'h0), 0);
    end
    drain("warm");
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++)
      void'(push_invalidate(keys[pipe], 0));
    /*verilator unroll_disable*/
    for (int n = 0; n < 2 * INV_ENTRIES + 2; n++)
      void'(push_invalidate(fresh_key(1, -1), 0));
    drain("invalidates on all pipes");
    expected_dones = 2 + PORTS + INV_ENTRIES / PIPE_BANKS * PORTS + 2 * INV_ENTRIES + 2;
    if (dones_total != expected_dones)
      bench_error($sformatf("%0d invalidate dones, expected %0d", dones_total, expected_dones));

    // Every in-flight entry of every pipe holds an invalidate at once.
    /*verilator unroll_disable*/
    for (int n = 0; n < (INV_ENTRIES + 1) * PORTS; n++)
      void'(push_invalidate(fresh_key(n % PORTS, -1), 0));
    drain("full in-flight tables");

    // Every pipe holds a full in-flight table of invalidates behind a lookup
    // parked on a held fetch, so that one scrub serves them all and the
    // dones of all pipes meet at the top queues within a few cycles. The
    // invalidates must all be taken before the fetches are let go.
    u_host.delay_min = 20;
    u_host.delay_max = 20;
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      missed[pipe] = fresh_key(pipe, -1);
      u_host.held_keys.push_back(missed[pipe][31:8]);
      send(pipe, good_lookup(pipe, missed[pipe], 0, 4'h0), 0);
    end
    wait_accepted();
    wait_cycles(40);
    /*verilator unroll_disable*/
    for (int n = 0; n < INV_ENTRIES / PIPE_BANKS * PORTS; n++)
      void'(push_invalidate(fresh_key(n % PORTS, -1), 0));
    while (inv_queue.size() != 0)
      @(negedge core_clk);
    wait_cycles(20);
    u_host.held_keys.delete();
    drain("dones of every pipe together");

    // Older and newer invalidates of one bank done in one scrub, with one
    // more arriving as that scrub ends
    dones_behind_newer(8);
    dones_behind_newer(11);

    // A fill directly behind the invalidate of its key, at several distances
    /*verilator unroll_disable*/
    for (int distance = 0; distance < 8; distance++) begin
      key = fresh_key(3, -1);
      u_host.held_keys.push_back(key[31:8]);
      send(distance % PORTS, good_lookup(distance % PORTS, key, 0, 4'h0), 0);
      send((distance + 3) % PORTS, good_lookup((distance + 3) % PORTS, key, 0, 4'h0), 1);
      wait_accepted();
      wait_cycles(80);
      change_desc(key);
      void'(push_invalidate(key, 0));
      while (inv_queue.size() != 0)
        @(negedge core_clk);
      wait_cycles(distance);
      u_host.held_keys.delete();
      drain("fill behind invalidate");
      /*verilator unroll_disable*/
      for (int port = 0; port < 3; port++)
        send_strict(port, good_lookup(port, key, 0, 4'h0), ST_OK, 0);
      drain("lookup after fill behind invalidate");
    end

    // The invalidate just after the fill, so that parked lookups repeat after
    // it, miss and fetch again while the invalidate waits for their slots
    /*verilator unroll_disable*/
    for (int distance = 0; distance < 6; distance++) begin
      int unsigned completions;
      key = fresh_key(5, -1);
      u_host.held_keys.push_back(key[31:8]);
      /*verilator unroll_disable*/
      for (int port = 0; port < 4; port++)
        send(port, good_lookup(port, key, port, 4'h0), 0);
      wait_accepted();
      wait_cycles(80);
      change_desc(key);
      completions = u_host.completion_count;
      u_host.held_keys.delete();
      while (u_host.completion_count == completions)
        @(negedge core_clk);
      void'(push_invalidate(key, distance));
      drain("repeat after invalidate");
      send_strict(4, good_lookup(4, key, 0, 4'h0), ST_OK, 0);
      drain("lookup after repeat");
    end

    // Lookups of the pipe during the scrub of an invalidate
    key = fresh_key(6, -1);
    keys.delete();
    keys.push_back(fresh_key(6, -1));
    send(0, good_lookup(0, key, 0, 4'h0), 0);
    send(1, good_lookup(1, keys[0], 0, 4'h0), 0);
    drain("warm");
    change_desc(key);
    void'(push_invalidate(key, 0));
    while (inv_queue.size() != 0)
      @(negedge core_clk);
    /*verilator unroll_disable*/
    for (int n = 0; n < 80; n++)
      send(n % PORTS, good_lookup(n % PORTS, (n % 3 == 0) ? key : keys[0], n % 2, 4'h0), rand_range(0, 5));
    drain("lookups during the scrub");

    model_cases();
  endtask

  task automatic wait_invalidates_taken();
    while (inv_queue.size() != 0)
      @(negedge core_clk);
  endtask

  task automatic wait_dones(input int unsigned count, input string what);
    int unsigned waited;
    waited = 0;
    while (dones_total < count && waited < DRAIN_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (dones_total < count)
      bench_error($sformatf("%s: %0d dones, expected %0d", what, dones_total, count));
  endtask

  // An older invalidate done in one scrub with two newer ones of its bank,
  // which leave first, while one more invalidate arrives as that scrub ends,
  // a scrub's length and offset cycles after the result that they waited
  // for. The older done may trail the newer ones only within the bound of
  // the interface specification, section 6.1. A pipe holds four
  // invalidates, so with one pipe per slice only the first bank of each
  // pipe takes part.
  task automatic dones_behind_newer(input int offset);
    logic [31:0]      early [PORTS];
    logic [REQ_W-1:0] held [PORTS];
    int unsigned      base;
    int unsigned      sent;
    int unsigned      delay_min;
    int unsigned      delay_max;

    delay_min = u_host.delay_min;
    delay_max = u_host.delay_max;

    // Two early invalidates per bank behind a short miss
    u_host.delay_min = 40;
    u_host.delay_max = 40;
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe += PIPE_BANKS) begin
      early[pipe] = fresh_key(pipe, -1);
      send(pipe, good_lookup(pipe, early[pipe], 0, 4'h0), 0);
    end
    wait_accepted();
    base = dones_total;
    /*verilator unroll_disable*/
    for (int n = 0; n < 2 * PORTS; n += PIPE_BANKS)
      void'(push_invalidate(fresh_key(n % PORTS, -1), 0));
    wait_invalidates_taken();

    // A held miss, and the older invalidate behind it
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe += PIPE_BANKS) begin
      logic [31:0] key;
      key = fresh_key(pipe, -1);
      u_host.held_keys.push_back(key[31:8]);
      held[pipe] = good_lookup(pipe, key, 0, 4'h0);
      send(pipe, held[pipe], 0);
    end
    wait_accepted();
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe += PIPE_BANKS)
      void'(push_invalidate(fresh_key(pipe, -1), 0));
    wait_invalidates_taken();

    // Two newer ones once the early ones are done
    wait_dones(base + 2 * PORTS / PIPE_BANKS, "early invalidates");
    /*verilator unroll_disable*/
    for (int n = 0; n < 2 * PORTS; n += PIPE_BANKS)
      void'(push_invalidate(fresh_key(n % PORTS, -1), 0));
    wait_invalidates_taken();
    wait_cycles(10);

    // One more per bank as the scrub of the three ends
    u_host.delay_min = 20;
    u_host.delay_max = 20;
    u_host.held_keys.delete();
    sent = 0;
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe += PIPE_BANKS) begin
      automatic int bank = pipe;
      fork
        begin
          while (pending.exists(lookup_id(bank, req_tag(held[bank]))))
            @(negedge core_clk);
          wait_cycles(SCRUB_CYCLES + offset);
          void'(push_invalidate(fresh_key(bank, -1), 0));
          sent++;
        end
      join_none
    end
    while (sent < PORTS / PIPE_BANKS)
      @(negedge core_clk);
    drain("dones behind newer invalidates");
    u_host.delay_min = delay_min;
    u_host.delay_max = delay_max;
  endtask

  // ==========================================================================
  // Counterexamples of the models
  // ==========================================================================

  function automatic int unsigned page_fetches(input logic [38:0] index);
    return fetches_page.exists(index) ? fetches_page[index] : 0;
  endfunction

  // Lookup L1 page-misses and its page completion is held. The host entry is
  // not present when L1 fetches it and present from before the invalidate,
  // so L2, accepted after the invalidate, must fetch the page again and
  // return ST_OK. Merged into L1's entry it would return ST_NOT_MAPPED.
  task automatic page_merge_after_invalidate(input int pipe);
    logic [31:0]      key;
    logic [REQ_W-1:0] first;
    logic [38:0]      index;
    logic [63:0]      entry;
    int unsigned      fetched;
    int unsigned      waited;

    key = roomy_key(pipe, 2);
    send_strict(0, good_lookup(0, key, 0, 4'h0), ST_OK, 0);
    drain("warm");

    first = good_lookup(1, key, 1, 4'h0);
    index = page_index(host_desc(key[31:8]).desc, req_va(first));
    entry = host_page(index);
    entry[PE_PRESENT] = 1'b0;
    write_host_page(index, entry);
    fetched = page_fetches(index);
    u_host.held_pages.push_back(index);
    send_strict(1, first, ST_NOT_MAPPED, 0);
    waited = 0;
    while (page_fetches(index) == fetched && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end

    entry[PE_PRESENT] = 1'b1;
    write_host_page(index, entry);
    wait_cycles(2);
    void'(push_invalidate(key, 0));
    while (inv_queue.size() != 0)
      @(negedge core_clk);
    send_strict(2, good_lookup(2, key, 1, 4'h0), ST_OK, 0);

    waited = 0;
    while (page_fetches(index) < fetched + 2 && waited < 600) begin
      @(negedge core_clk);
      waited++;
    end
    if (page_fetches(index) < fetched + 2)
      bench_error($sformatf("page index %010h: a lookup after the invalidate sent no page fetch of its own", index));
    u_host.held_pages.delete();
    drain("page miss after invalidate");
  endtask

  // A stream of lookups of one missing key from one port, one per cycle, so
  // that one of them passes the pipe directly behind the write slot of the
  // fill and others directly behind the read slot
  task automatic lookup_behind_fill(input int pipe, input int port);
    logic [31:0] key;

    u_host.delay_min = 12;
    u_host.delay_max = 12;
    key = fresh_key(pipe, -1);
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++)
      send_strict(port, good_lookup(port, key, 0, 4'h0), ST_OK, 0);
    drain("lookups behind a fill");
  endtask

  // Lookup, invalidate and lookup of a missing key, accepted in consecutive
  // cycles or with a gap before the second lookup. The invalidate was
  // accepted before the second lookup, so that lookup must not take
  // ST_BAD_KEY from the entry that the invalidate made stale.
  task automatic lookup_behind_invalidate(input int pipe, input int gap);
    logic [31:0] key;

    u_host.delay_min = 30;
    u_host.delay_max = 30;
    key = fresh_key(pipe, -1);
    change_desc(key);
    send(0, good_lookup(0, key, 0, 4'h0), 0);
    void'(push_invalidate(key, 1));
    send_strict(1, good_lookup(1, key, 0, 4'h0), ST_OK, 2 + gap);
    drain("lookup behind invalidate of a missing key");
  endtask

  // One hit on every pipe, and an invalidate on every pipe a little later,
  // each pipe at another distance. On one of them the invalidate copies its
  // slot vector in the cycle in which the hit's release arrives, and no
  // later lookup takes that slot again.
  task automatic release_at_vector_copy(input int first_distance);
    logic [31:0] keys [PORTS];

    u_host.delay_min = 20;
    u_host.delay_max = 20;
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      keys[pipe] = fresh_key(pipe, -1);
      send_strict(pipe, good_lookup(pipe, keys[pipe], 0, 4'h0), ST_OK, 0);
    end
    drain("warm");

    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      send_strict(pipe, good_lookup(pipe, keys[pipe], 0, 4'h0), ST_OK, 0);
      void'(push_invalidate(fresh_key(pipe, -1), (pipe == 0) ? first_distance : 0));
    end
    drain("release at the vector copy");
  endtask

  task automatic model_cases();
    page_merge_after_invalidate(3);
    page_merge_after_invalidate(6);
    lookup_behind_fill(2, 5);
    lookup_behind_fill(7, 0);
    /*verilator unroll_disable*/
    for (int gap = 0; gap < 3; gap++)
      lookup_behind_invalidate(gap + 1, gap);
    /*verilator unroll_disable*/
    for (int first_distance = 4; first_distance < 28; first_distance += PORTS)
      release_at_vector_copy(first_distance);
  endtask

  // ==========================================================================
  // Host errors and check failures
  // ==========================================================================

  // Four keys of one set on every pipe fill its four ways. Each key is then
  // looked up at both ends of its region, so a descriptor bit that one way
  // stores or reads wrongly moves a bound.
  task automatic descriptor_ways();
    logic [31:0]   keys [$];
    desc_version_t entry;
    logic [63:0]   start;
    logic [63:0]   limit;
    logic [23:0]   pd;

    u_host.delay_min = 10;
    u_host.delay_max = 30;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * PORTS; n++) begin
      keys.push_back(fresh_key(n / 4, 200));
      send_strict(n / 4, good_lookup(n / 4, keys[n], 0, 4'h0), ST_OK, 0);
    end
    drain("four ways");

    foreach (keys[n]) begin
      entry = host_desc(keys[n][31:8]);
      start = {16'd0, desc_start(entry.desc)};
      limit = start + desc_length(entry.desc);
      pd    = desc_pd(entry.desc);
      send_strict(n / 4, make_request(keys[n], start, 20'd16, pd, 4'h0, take_tag(n / 4)), ST_OK, 0);
      send_strict(n / 4, make_request(keys[n], start - 1, 20'd16, pd, 4'h0, take_tag(n / 4)), ST_BOUNDS, 0);
      send_strict(n / 4, make_request(keys[n], limit - 16, 20'd16, pd, 4'h0, take_tag(n / 4)), ST_OK, 0);
      send_strict(n / 4, make_request(keys[n], limit, 20'd1, pd, 4'h0, take_tag(n / 4)), ST_BOUNDS, 0);
    end
    drain("bounds in four ways");
  endtask

  task automatic test_errors();
    logic [31:0]  key;
    logic [REQ_W-1:0] req;
    logic [127:0] desc;
    logic [38:0]  index;
    desc_version_t entry;

    // Key zero matches a tag row that was never written, in a simulation
    // that starts with the memories cleared.
    send(0, make_request(32'h0000_0000, 64'h2000, 20'd4, 24'd7, 4'h0, take_tag(0)), 0);
    drain("key zero");
    descriptor_ways();

    u_host.delay_min = 150;
    u_host.delay_max = 150;

    // Descriptor fetch errors, cpl_tuser and then cpl_tlast low, with merged requests
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 2; kind++) begin
      key = fresh_key(1 + kind, -1);
      u_host.error_by_last = kind;
      u_host.error_keys.push_back(key[31:8]);
      /*verilator unroll_disable*/
      for (int port = 0; port < 5; port++)
        send_strict(port, good_lookup(port, key, 0, 4'h0), ST_HOST_ERROR, port / 2);
      drain("descriptor host error");
      send_strict(6, good_lookup(6, key, 0, 4'h0), ST_OK, 0);
      drain("after descriptor host error");
    end

    // Page fetch error with merged requests
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 2; kind++) begin
      key = roomy_key(4, 2);
      send_strict(0, good_lookup(0, key, 0, 4'h0), ST_OK, 0);
      drain("warm");
      req   = good_lookup(1, key, 1, 4'h0);
      entry = host_desc(key[31:8]);
      index = page_index(entry.desc, req_va(req));
      u_host.error_by_last = kind;
      u_host.error_pages.push_back(index);
      send_strict(1, req, ST_HOST_ERROR, 0);
      /*verilator unroll_disable*/
      for (int port = 2; port < 6; port++) begin
        req = good_lookup(port, key, 1, 4'h0);
        send(port, req, 1);
      end
      drain("page host error");
      send_strict(7, good_lookup(7, key, 1, 4'h0), ST_OK, 0);
      drain("after page host error");
    end
    u_host.error_by_last = 1'b0;
    u_host.delay_min = 20;
    u_host.delay_max = 40;

    // Bounds at both ends of a region
    key   = fresh_key(5, -1);
    entry = host_desc(key[31:8]);
    begin
      logic [63:0] start;
      logic [63:0] limit;
      start = {16'd0, desc_start(entry.desc)};
      limit = start + desc_length(entry.desc);
      send_strict(0, make_request(key, start, 20'd16, desc_pd(entry.desc), 4'h0, take_tag(0)), ST_OK, 0);
      send_strict(0, make_request(key, start - 1, 20'd16, desc_pd(entry.desc), 4'h0, take_tag(0)), ST_BOUNDS, 0);
      send_strict(1, make_request(key, limit - 16, 20'd16, desc_pd(entry.desc), 4'h0, take_tag(1)), ST_OK, 0);
      send_strict(1, make_request(key, limit - 16, 20'd17, desc_pd(entry.desc), 4'h0, take_tag(1)), ST_BOUNDS, 0);
      send_strict(2, make_request(key, limit, 20'd1, desc_pd(entry.desc), 4'h0, take_tag(2)), ST_BOUNDS, 0);
      send_strict(3, make_request(key, limit - 1, 20'd0, desc_pd(entry.desc), 4'h0, take_tag(3)), ST_OK, 0);
      send_strict(3, make_request(key, limit, 20'd0, desc_pd(entry.desc), 4'h0, take_tag(3)), ST_BOUNDS, 0);
      send_strict(2, make_request(key, 64'hFFFF_0000_0000_0000 | start, 20'd1, desc_pd(entry.desc), 4'h0, take_tag(2)),
                  ST_BOUNDS, 0);
    end
    drain("bounds");

    // Rights on every pipe, each region granting a different subset
    /*verilator unroll_disable*/
    for (int n = 0; n < 16 * PORTS; n++) begin
      int         pipe;
      int         access;
      int         port;
      logic [3:0] rights;
      pipe   = n / 16;
      access = n % 16;
      port   = (pipe + access) % PORTS;
      rights = 4'(pipe * 3 + 2);
      if (access == 0) begin
        key   = fresh_key(pipe, -1);
        entry = host_desc(key[31:8]);
        desc  = entry.desc;
        desc[DESC_RIGHT_LSB +: 4] = rights;
        write_host_desc(key[31:8], key, desc);
      end
      req = good_lookup(port, key, 0, 4'hF);
      req[REQ_ACC_LSB +: ACC_W] = access;
      send_strict(port, req, ((access & ~rights) != 0) ? ST_RIGHTS : ST_OK, 0);
    end
    drain("rights");

    // Domain
    key = fresh_key(0, -1);
    req = good_lookup(3, key, 0, 4'h0);
    send_strict(3, req, ST_OK, 0);
    req = good_lookup(3, key, 0, 4'h0);
    req[REQ_PD_LSB +: PD_W] = req_pd(req) + 1;
    send_strict(3, req, ST_DOMAIN, 0);
    drain("domain");

    // Pages not present and read only
    key   = roomy_key(7, 2);
    entry = host_desc(key[31:8]);
    begin
      logic [63:0] page_size;
      logic [63:0] start;
      page_size = 64'd4096 << desc_shift(entry.desc);
      start     = {16'd0, desc_start(entry.desc)};
      index = page_index(entry.desc, start);
      write_host_page(index, build_page_entry(40'h12_3450_0000, 8'hA5, 1'b0, 1'b1));
      index = page_index(entry.desc, start + page_size);
      write_host_page(index, build_page_entry(40'h23_4560_0000, 8'h5A, 1'b1, 1'b0));
      send_strict(0, make_request(key, start + 64, 20'd8, desc_pd(entry.desc), 4'h0, take_tag(0)), ST_NOT_MAPPED, 0);
      send_strict(1, make_request(key, start + 64, 20'd8, desc_pd(entry.desc), 4'h1, take_tag(1)), ST_NOT_MAPPED, 4);
      send_strict(2, make_request(key, start + page_size + 8, 20'd8, desc_pd(entry.desc), 4'h2, take_tag(2)), ST_OK, 0);
      send_strict(3, make_request(key, start + page_size + 8, 20'd8, desc_pd(entry.desc), 4'h1, take_tag(3)),
                  ST_READ_ONLY, 2);
      send_strict(4, make_request(key, start + page_size + 8, 20'd8, desc_pd(entry.desc), 4'h4, take_tag(4)),
                  ST_READ_ONLY, 2);
      send_strict(5, make_request(key, start + page_size + 8, 20'd8, desc_pd(entry.desc), 4'h8, take_tag(5)),
                  ST_READ_ONLY, 2);
    end
    drain("page checks");

    // Bad keys on every pipe
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++) begin
      key = dead_key(pipe);
      send_strict(pipe, make_request(key, 64'h2000, 20'd4, 24'd7, 4'h0, take_tag(pipe)), ST_BAD_KEY, 0);
    end
    drain("bad keys");

    if (results_by_status[ST_HOST_ERROR] < 12)
      bench_error($sformatf("only %0d host-error results", results_by_status[ST_HOST_ERROR]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Random lookups to a pool of keys, with occasional new keys that miss
  task automatic background_traffic();
    while (traffic_on) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++)
        if (!traffic_paused && req_queue[port].size() < 4) begin
          int          pipe;
          logic [31:0] key;
          pipe = rand_range(0, PORTS - 1);
          if (traffic_keys[pipe].size() == 0 || rand_chance(3))
            traffic_keys[pipe].push_back(fresh_key(pipe, -1));
          key = traffic_keys[pipe][rand_range(0, traffic_keys[pipe].size() - 1)];
          send(port, good_lookup(port, key, rand_range(0, 3), random_access()), rand_range(0, 3));
        end
      @(negedge core_clk);
    end
  endtask

  // Changes every traffic key's descriptor, so that an old fill would show.
  function automatic void change_traffic_keys();
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++)
      for (int k = 0; k < traffic_keys[pipe].size(); k++)
        change_desc(traffic_keys[pipe][k]);
  endfunction

  // ==========================================================================
  // Ring accesses across a core reset
  // ==========================================================================

  // Core cycle of the ring edge that takes the data flit being driven
  task automatic wait_data_flit(output longint unsigned taken);
    @(u_ring.data_flit);
    @(posedge ring_clk);
    taken = cycle;
  endtask

  // Core cycles from the data flit of an undisturbed access to its response
  task automatic ring_access_life(input bit write, output int unsigned life);
    logic [15:0]     value;
    bit              ok;
    longint unsigned taken;
    fork
      if (write)
        u_ring.write(REG_UNUSED, 16'h1234, ok);
      else
        u_ring.read(REG_ID, value, ok);
      wait_data_flit(taken);
    join
    life = u_ring.data_core_cycle - taken;
  endtask

  // Base word that a write at the given offset goes to, and its value
  function automatic logic [7:0] offset_address(input int offset);
    return ((offset % 2 == 0) ? REG_DESC_BASE : REG_PAGE_BASE) + 8'((offset / 2) % 4);
  endfunction

  function automatic logic [15:0] offset_value(input int offset);
    return 16'hA500 | 16'(offset);
  endfunction

  // One ring access with core_rst_n asserted the given number of core cycles
  // after the ring edge that took its data flit. The access completes after
  // the release, and a read of ID returns its value, which the reset does
  // not change. A write goes to the base word of offset_address.
  task automatic ring_access_at_core_reset(input bit write, input int offset);
    logic [15:0]     value;
    bit              ok;
    longint unsigned taken;
    fork
      if (write)
        u_ring.write(offset_address(offset), offset_value(offset), ok);
      else
        u_ring.read(REG_ID, value, ok);
      begin
        wait_data_flit(taken);
        repeat (offset) @(posedge core_clk);
        core_reset(CORE_RESET_CYCLES, 1'b0);
      end
    join
    if (!ok && write)
      bench_error($sformatf("ring write was lost across a core reset %0d cycles after its data flit", offset));
    else if (!ok)
      bench_error($sformatf("ring read was lost across a core reset %0d cycles after its data flit", offset));
    else if (!write && value != RING_ID_VALUE)
      bench_error($sformatf("ring read of ID across a core reset %0d cycles after its data flit gave %04h, expected %04h",
                            offset, value, RING_ID_VALUE));
  endtask

  // A write open at the reset is kept or cleared, and the word of the other
  // base with the same index keeps its reset value. Both reads end inside
  // the scrub, so they cost the sweep no time.
  task automatic check_write_at_core_reset(input int offset);
    logic [7:0]  address;
    logic [7:0]  other;
    logic [15:0] value;
    bit          ok;
    address = offset_address(offset);
    other   = address ^ (REG_DESC_BASE ^ REG_PAGE_BASE);
    u_ring.read(address, value, ok);
    if (ok && value != offset_value(offset) && value != 16'h0000)
      bench_error($sformatf("ring write %02h across a core reset %0d cycles after its data flit left %04h, expected %04h or 0000",
                            address, offset, value, offset_value(offset)));
    u_ring.read(other, value, ok);
    if (ok && value != 16'h0000)
      bench_error($sformatf("base word %02h reads %04h after a core reset with a write to %02h open, expected 0000",
                            other, value, address));
  endtask

  // Core resets alone at every core cycle of a ring access, from the edge
  // that takes its data flit to the one that returns its data. Each reset
  // waits for the readies after the previous one, but not for the spacing
  // of 4,096 cycles in the integration notes, section 3.2, which only keeps
  // completions from before a reset apart. No fetch is outstanding during
  // the sweep, so the condition of the interface specification, section
  // 10.5, holds, and the sweep takes seconds instead of a minute.
  task automatic ring_access_sweep(input bit write);
    int unsigned life;
    int unsigned fetches;

    while (u_host.outstanding() != 0)
      @(negedge core_clk);
    fetches = u_host.fetch_count;
    ring_access_life(write, life);
    if (write)
      $display("NOTE ring writes take %0d core cycles from the data flit to the response", life);
    else
      $display("NOTE ring reads take %0d core cycles from the data flit to the response", life);

    close_resets = 1'b1;
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= life; offset++) begin
      ring_access_at_core_reset(write, offset);
      if (write)
        check_write_at_core_reset(offset);
      u_ring.read_expect(REG_ID, RING_ID_VALUE);
      wait_ready();
    end
    close_resets = 1'b0;
    if (u_host.fetch_count != fetches)
      bench_error("bench error: fetches were sent during the ring access sweep");

    write_bases();
    check_bases(desc_base, page_base);
  endtask

  // The bases are written first, then every port offers a request before the
  // readies rise, so each is taken in the first cycle with ready high.
  task automatic resume_after_core_reset();
    write_bases_fast();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++)
      if (traffic_keys[port].size() != 0)
        send(port, good_lookup(port, traffic_keys[port][0], 0, 4'h0), 0);
    traffic_paused = 1'b0;
    u_ring.read_expect(REG_DESC_BASE, desc_base[15:0]);
    u_ring.read_expect(REG_DESC_BASE + 2, desc_base[47:32]);
    u_ring.read_expect(REG_PAGE_BASE + 2, page_base[47:32]);
    wait_ready();
  endtask

  // The node takes flits from the fourth ring edge after the release.
  task automatic after_ring_release();
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic start_traffic();
    u_host.delay_min = 40;
    u_host.delay_max = 400;
    u_host.reorder   = 1'b1;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(1500);
  endtask

  task automatic stop_traffic(input string what);
    traffic_on = 1'b0;
    drain(what);
  endtask

  // Every way of every set holds a line when the host entries change and a
  // core reset alone follows. The reset empties the cache, so every lookup
  // after it must fetch its new descriptor. Four keys per set replace,
  // through the round-robin pointer, a way that a faulty reset left valid.
  localparam int RESET_SLOTS = NBANK * SETS;

  task automatic lines_cleared_by_reset();
    logic [31:0] keys  [NBANK * SETS][4];
    int unsigned count [NBANK * SETS];
    int unsigned slots [$];
    int unsigned found;

    found = 0;
    while (found < 4 * RESET_SLOTS) begin
      logic [31:0] key;
      int          slot;
      key_cursor = key_cursor + 24'd1;
      key  = live_key(key_cursor);
      slot = key_pipe(key) * SETS + key_set(key);
      if (count[slot] < 4) begin
        if (count[slot] == 0)
          slots.push_back(slot);
        keys[slot][count[slot]] = key;
        count[slot]++;
        found++;
      end
    end

    // The four keys of a set are sent far apart, so that their fills do
    // not find the set pinned.
    u_host.delay_min = 5;
    u_host.delay_max = 10;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * RESET_SLOTS; n++)
      send(n % PORTS, good_lookup(n % PORTS, keys[slots[n % RESET_SLOTS]][n / RESET_SLOTS], 0, 4'h0), 0);
    drain("four lines in every set");

    foreach (slots[n])
      for (int way = 0; way < 4; way++)
        change_desc(keys[slots[n]][way]);
    wait_reset_spacing();
    core_reset(CORE_RESET_CYCLES, 1'b0);
    write_bases_fast();
    wait_ready();
    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * RESET_SLOTS; n++)
      send(n % PORTS, good_lookup(n % PORTS, keys[slots[n % RESET_SLOTS]][n / RESET_SLOTS], 0, 4'h0), 0);
    drain("every line after the core reset");
  endtask

  // After the combined reset at power-up, a core reset alone inverts the
  // generation. A lookup that misses after it must fetch with generation 1
  // and its own bank in the identifier, and return.
  localparam int MISS_RETURN_LIMIT = 3000;

  task automatic miss_after_core_reset();
    logic [31:0] key;
    int unsigned waited;

    wait_reset_spacing();
    core_reset(CORE_RESET_CYCLES, 1'b0);
    wait_ready();
    write_bases();
    key = fresh_key(1, -1);
    send_strict(1, good_lookup(1, key, 0, 4'h0), ST_OK, 0);
    waited = 0;
    while ((queued_requests() != 0 || outstanding_lookups() != 0) && waited < MISS_RETURN_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (outstanding_lookups() != 0)
      bench_error($sformatf("a lookup of key %08h of bank 1 that missed after a core reset alone did not return within %0d cycles",
                            key, MISS_RETURN_LIMIT));
    if (!u_host.desc_tids.exists(key[31:8]))
      bench_error($sformatf("no descriptor fetch of key %08h after the core reset", key));
    else if (u_host.desc_tids[key[31:8]] !== {1'b1, 3'd1, u_host.desc_tids[key[31:8]][3:0]})
      bench_error($sformatf("descriptor fetch of key %08h after one core reset alone carries tid %02h, expected generation 1 and bank 1",
                            key, u_host.desc_tids[key[31:8]]));
    drain("miss after a core reset alone");
  endtask

  // Core reset alone in mid-traffic, twice; old completions come back after
  // each release, with host contents changed meanwhile, so an install shows.
  // Reads of ID then meet a core reset at every cycle of their access.
  task automatic test_reset_core();
    miss_after_core_reset();
    lines_cleared_by_reset();
    start_traffic();
    for (int round = 0; round < 2; round++) begin
      wait_reset_spacing();
      u_host.delay_min = 200;
      u_host.delay_max = 400;
      wait_cycles(rand_range(300, 600));
      if (u_host.outstanding() == 0)
        bench_error("no fetch outstanding at the core reset");
      change_traffic_keys();
      traffic_paused = 1'b1;
      core_reset(CORE_RESET_CYCLES, 1'b0);
      resume_after_core_reset();
      u_host.delay_min = 40;
      u_host.delay_max = 200;
      wait_cycles(1500);
    end
    stop_traffic("core resets");
    ring_access_sweep(1'b0);
  endtask

  // Ring reset alone in mid-traffic, at each ring cycle of a register access
  // and of its crossing to the core
  task automatic test_reset_ring();
    logic [15:0] value;
    bit          ok;

    start_traffic();
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 12; offset++) begin
      fork
        if (offset % 2 == 0)
          u_ring.read(REG_PAGE_BASE + 1, value, ok);
        else
          u_ring.write(REG_UNUSED, 16'h1234, ok);
        begin
          @(posedge ring_in_valid);
          repeat (offset) @(posedge ring_clk);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      after_ring_release();
      u_ring.read_expect(REG_ID, RING_ID_VALUE);
      u_ring.read_expect(REG_PAGE_BASE + 1, page_base[31:16]);
    end
    u_ring.pass_through(u_ring.header(1'b0, 6'h22, REG_ID), 16'hA5A5);
    u_ring.pass_through(u_ring.header(1'b1, RING_NODE_ID, REG_DESC_BASE) | 16'h4000, 16'h7777);
    check_bases(desc_base, page_base);
    stop_traffic("ring resets");
  endtask

  // Core resets at several cycles of a ring access, 4,096 cycles apart, then
  // both resets together at their minimum length with fetches outstanding,
  // and last writes of the bases that meet a core reset at every cycle
  task automatic test_reset_both();
    start_traffic();
    for (int offset = 4; offset <= 20; offset += 4) begin
      wait_reset_spacing();
      change_traffic_keys();
      traffic_paused = 1'b1;
      ring_access_at_core_reset(1'b0, offset);
      resume_after_core_reset();
    end
    wait_cycles(500);

    wait_reset_spacing();
    u_host.delay_min = 300;
    u_host.delay_max = 600;
    wait_cycles(200);
    if (u_host.outstanding() == 0)
      bench_error("no fetch outstanding at the combined reset");
    change_traffic_keys();
    traffic_paused = 1'b1;
    combined_reset(1'b0);
    after_ring_release();
    resume_after_core_reset();
    u_ring.read_expect(REG_ID, RING_ID_VALUE);
    u_host.delay_min = 20;
    u_host.delay_max = 100;

    // The port checker holds fetch_valid low and cpl_tready high meanwhile.
    wait_quarantine();
    wait_cycles(1500);
    stop_traffic("combined reset");
    ring_access_sweep(1'b1);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // March C- is 10 operations per word over 256 words and four backgrounds,
  // one per cycle. The ring adds at most 3 x 113 cycles around the run, and
  // 64 more cover the broadcast and compare pipeline and the drain, so an
  // extra pass over the macros shows.
  localparam int BIST_MARCH_CYCLES = 4 * 10 * 256;
  localparam int BIST_SLACK_CYCLES = 3 * 113 + 64;

  // Macro behind each BIST_FAIL bit, in the collar order of the register map
  function automatic string collar_name(input int collar);
    int slice;
    int local_index;
    slice       = collar / SLICE_COLLARS;
    local_index = collar % SLICE_COLLARS;
    if (collar >= SLICES * SLICE_COLLARS + 8)
      return $sformatf("page-tag macro of page bank %0d", collar - SLICES * SLICE_COLLARS - 8);
    if (collar >= SLICES * SLICE_COLLARS)
      return $sformatf("page-entry macro of page bank %0d", collar - SLICES * SLICE_COLLARS);
    if (local_index < 2)
      return $sformatf("tag macro of slice %0d bank %0d", slice, local_index);
    if (local_index < 10)
      return $sformatf("descriptor macro of slice %0d bank %0d way %0d", slice, (local_index - 2) / 4,
                       (local_index - 2) % 4);
    return $sformatf("parking macro of slice %0d bank %0d part %0d", slice, (local_index - 10) / 3,
                     (local_index - 10) % 3);
  endfunction

  // On good memories no fail bit is ever set, so pass stays high through the
  // run and every one of the 80 collars reads zero afterwards.
  task automatic bist_run(input bit print_figure);
    logic [15:0]     value;
    bit              ok;
    longint unsigned started;
    longint unsigned finished;

    u_ring.read_expect(REG_BIST_STATUS, 16'h0002);
    u_ring.write_checked(REG_BIST_CTRL, 16'h0001);
    started  = u_ring.head_core_cycle;
    finished = 0;
    while (finished == 0 && cycle < started + 14000) begin
      u_ring.read(REG_BIST_STATUS, value, ok);
      if (ok && value[0] === 1'b1)
        finished = u_ring.data_core_cycle;
      else if (ok && value !== 16'h0006)
        bench_error($sformatf("BIST_STATUS %04h %0d cycles into the run, expected 0006 (running, pass)", value,
                              u_ring.data_core_cycle - started));
    end
    if (finished == 0) begin
      bench_error("BIST did not finish within 14,000 cycles");
    end else begin
      if (print_figure)
        $display("FIGURE bist_cycles %0d", finished - started);
      if (finished - started < BIST_MARCH_CYCLES || finished - started > BIST_MARCH_CYCLES + BIST_SLACK_CYCLES)
        bench_error($sformatf("BIST took %0d cycles, expected %0d to %0d", finished - started,
                              BIST_MARCH_CYCLES, BIST_MARCH_CYCLES + BIST_SLACK_CYCLES));
    end

    // Every collar's result, read before BIST mode is left
    u_ring.read(REG_BIST_STATUS, value, ok);
    if (!ok || value !== 16'h0003)
      bench_error($sformatf("BIST_STATUS %04h after the run, expected 0003 (done, pass)", value));
    /*verilator unroll_disable*/
    for (int i = 0; i < COLLARS / 16; i++) begin
      u_ring.read(REG_BIST_FAIL + i, value, ok);
      if (!ok)
        bench_error($sformatf("BIST_FAIL word %0d was not read", i));
      for (int bit_index = 0; bit_index < 16; bit_index++)
        if (value[bit_index] !== 1'b0)
          bench_error($sformatf("BIST_FAIL bit %0d reads %b: %s", i * 16 + bit_index, value[bit_index],
                                collar_name(i * 16 + bit_index)));
    end
    u_ring.read_expect(REG_BIST_CTRL, 16'h0000);
  endtask

  // The first run enters BIST mode in the combined reset at power-up, the
  // second through a core reset alone after functional use.
  task automatic test_bist();
    logic [31:0] key;

    // Ports stay closed in BIST mode, even with requests waiting.
    key = fresh_key(0, -1);
    send(0, good_lookup(0, key, 0, 4'h0), 0);
    void'(push_invalidate(key, 0));
    bist_run(1'b1);

    // Leave BIST mode through a core reset; a start is then ignored.
    flush_queues();
    wait_reset_spacing();
    core_reset(CORE_RESET_CYCLES, 1'b0);
    u_ring.read_expect(REG_BIST_STATUS, 16'h0002);
    u_ring.read_expect(REG_BIST_FAIL, 16'h0000);
    u_ring.write_checked(REG_BIST_CTRL, 16'h0001);
    wait_cycles(40);
    u_ring.read_expect(REG_BIST_STATUS, 16'h0002);
    write_bases();
    wait_ready();
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++)
      send_strict(port, good_lookup(port, fresh_key(port, -1), port, 4'h0), ST_OK, 0);
    drain("lookups after BIST");

    wait_reset_spacing();
    core_reset(CORE_RESET_CYCLES, 1'b1);
    bist_run(1'b0);
  endtask

  // ==========================================================================
  // Constrained random traffic
  // ==========================================================================

  task automatic test_random();
    logic [31:0] pool [PORTS][$];
    int unsigned lookups;

    u_host.delay_min     = 5;
    u_host.delay_max     = 250;
    u_host.reorder       = 1'b1;
    u_host.ready_percent = 80;
    u_host.error_percent = 2;
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < PORTS; pipe++)
      for (int k = 0; k < 6; k++)
        pool[pipe].push_back((k == 5) ? dead_key(pipe) : fresh_key(pipe, (k < 3) ? 19 : -1));

    lookups = 0;
    while (lookups < 9000) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++)
        if (req_queue[port].size() < 3) begin
          int               pipe;
          logic [31:0]      key;
          logic [REQ_W-1:0] req;
          pipe = rand_chance(30) ? port : rand_range(0, PORTS - 1);
          key  = pool[pipe][rand_range(0, pool[pipe].size() - 1)];
          req  = good_lookup(port, key, rand_range(0, 5), random_access());
          case (rand_range(0, 19))
            0: req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h1;
            1: req[REQ_VA_LSB +: VA_W] = req_va(req) + 64'h0000_1000_0000_0000;
            2: req[REQ_ACC_LSB +: ACC_W] = 4'hF;
            3: begin
              req[REQ_PD_LSB +: PD_W] = req_pd(req) ^ 24'h2;
              req[REQ_VA_LSB +: VA_W] = 64'd0;
            end
            default: ;
          endcase
          send(port, req, rand_chance(60) ? 0 : rand_range(1, 8));
          lookups++;
        end

      // Host changes followed by invalidates, and new keys now and then
      if (rand_chance(1) && inv_queue.size() < 2) begin
        int          pipe;
        logic [31:0] key;
        pipe = rand_range(0, PORTS - 1);
        key  = pool[pipe][rand_range(0, 4)];
        if (rand_chance(70))
          change_desc(key);
        void'(push_invalidate(key, rand_range(0, 4)));
      end
      if (rand_chance(1)) begin
        int pipe;
        pipe = rand_range(0, PORTS - 1);
        pool[pipe][rand_range(0, 4)] = fresh_key(pipe, -1);
      end
      @(negedge core_clk);
    end
    drain("random");
  endtask

  // ==========================================================================
  // Sequence of a run
  // ==========================================================================

  // Each test runs in a process of its own. The simulator inlines every task
  // into the process that calls it, and one process holding all twelve tests
  // took several minutes to compile.
  event test_start;
  event test_end;

  function automatic bit test_known(input string name);
    case (name)
      "basic", "workload", "merge", "invalidate", "parking", "errors", "pages",
      "reset_core", "reset_ring", "reset_both", "bist", "random":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  initial begin @(test_start); if (test_name == "basic")      begin test_basic();      -> test_end; end end
  initial begin @(test_start); if (test_name == "workload")   begin test_workload();   -> test_end; end end
  initial begin @(test_start); if (test_name == "merge")      begin test_merge();      -> test_end; end end
  initial begin @(test_start); if (test_name == "invalidate") begin test_invalidate(); -> test_end; end end
  initial begin @(test_start); if (test_name == "parking")    begin test_parking();    -> test_end; end end
  initial begin @(test_start); if (test_name == "errors")     begin test_errors();     -> test_end; end end
  initial begin @(test_start); if (test_name == "pages")      begin test_pages();      -> test_end; end end
  initial begin @(test_start); if (test_name == "reset_core") begin test_reset_core(); -> test_end; end end
  initial begin @(test_start); if (test_name == "reset_ring") begin test_reset_ring(); -> test_end; end end
  initial begin @(test_start); if (test_name == "reset_both") begin test_reset_both(); -> test_end; end end
  initial begin @(test_start); if (test_name == "bist")       begin test_bist();       -> test_end; end end
  initial begin @(test_start); if (test_name == "random")     begin test_random();     -> test_end; end end

  initial begin
    read_plusargs();
    u_checker.known_required = 1'b0;
    last_core_reset = 0;
    wait_cycles(2);
    combined_reset(test_name == "bist");
    after_ring_release();
    u_checker.known_required = 1'b1;
    configure();
    if (!bist_mode) begin
      wait_ready();
      wait_quarantine();
    end
    fetches_before_measure = u_host.fetch_count;

    if (test_known(test_name)) begin
      -> test_start;
      @(test_end);
    end else begin
      bench_error($sformatf("unknown test %s", test_name));
    end

    drain("end of run");
    final_check();
    $display("RESULTS %0d lookups accepted, %0d results, %0d invalidate dones, %0d fetches",
             accepted_total, results_total, dones_total, u_host.fetch_count);
    finish_run();
  end

endmodule
