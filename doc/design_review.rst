=======================================
Memory-key context cache: design review
=======================================

1. Review of the plan
=====================

The plan was reviewed before design work against the requirements alone. Each
finding below was shown by a concrete case worked through the plan, and the
plan was fixed before the specification was written. The findings keep the
numbers DR-1 to DR-11. Runs are named as in the specification (section 11). Every
testbench run named below exists and passed in ``make bench`` on 2026-12-23,
and the model results are in the formal models document. The figures of the
flow runs are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lookup that hits one slot ahead of the invalidate of its key leaves
       its result from the old descriptor seven cycles after the done, and a
       lookup parked on a page miss returns even later.
     - high
     - At S3 the invalidate copies the bank's vector of occupied parking slots
       and sends its done only after every one of them has been released.
     - ``test=invalidate``, asserting that no result of the key built from the
       old descriptor follows the done, and the pipeline model
   * - DR-2
     - Two pipes grant repeated lookups for one result port in the same cycle,
       and one of the two results is lost, because result ports have no ready.
     - high
     - Repeated lookups are arbitrated per result port across all pipes one
       cycle before T3, and every pipe keeps the same latency from T3 to R2.
     - ``test=merge`` with fills of two pipes for one port, the assertion of
       one result per port per cycle in every run, and the message model
   * - DR-3
     - With no free parking slot and nothing in flight, the test of free slots
       against lookups in flight passes (0 < 0 is false) and a lookup reaches
       S1 without a slot.
     - high
     - A credit counter per bank at the crossbar, set to 64, lowered at each
       issue and raised at each release.
     - ``test=parking``
   * - DR-4
     - A completion for a fetch from before a core reset is installed as the
       descriptor of another key that reused its identifier.
     - high
     - ``cpl_tid[7]`` is a generation bit that changes at every core reset,
       stale completions are discarded, and core resets have a minimum
       spacing.
     - ``test=reset_core`` with old completions returned after the release
   * - DR-5
     - A completion with a host read error is either installed as bad data or
       dropped, and a persistent error then fills the bank's 64 slots with
       lookups that fetch again.
     - high
     - An errored completion is never installed, and each lookup parked on it
       leaves once with ``ST_HOST_ERROR``, for descriptors and page entries.
     - ``test=errors``
   * - DR-6
     - The IR split assumed only the stated macro powers, but sign-off adds the
       Liberty's clock power of 4.2 mW per clock pin, and under a band the
       slice's 1% share is used up at a band height of about 18 um.
     - high
     - The grid is designed for Liberty power plus the stated power, bands over
       macros are at most 12 um tall and repeat at three times their height,
       and a wrapper may gate a macro's clock.
     - IR estimate on the placed grid of each level (run: slice 1.38% and
       1.63%, top 8.6% and 10.0%, both over their shares, open) and the
       sign-off IR check (not yet run)
   * - DR-7
     - A page fill needs a read and a write of its row but had one slot, and
       five keys of one descriptor set could evict one another between a page
       miss and its repeat without end.
     - medium
     - A page fill takes two consecutive reserved slots, and a lookup parked on
       a page miss repeats with its page entry and without its descriptor.
     - ``test=pages`` and the fill slots in the pipeline model
   * - DR-8
     - With the miss table full, lookups of one new key from two ports wait on
       the allocation list, take two entries, and fill the key into two ways,
       of which an invalidate clears one.
     - medium
     - A slot leaves the allocation list only by a repeated lookup through the
       pipe, and a fill whose key is already present installs nothing.
     - ``test=merge`` with an assertion that no set holds a key twice
   * - DR-9
     - Invalidates of two pipes finish in the same cycle and ``inv_done_id``
       can carry only one identifier.
     - medium
     - Each in-flight table holds its done until a round-robin at the top
       takes one per cycle, and a credit per pipe lowers ``inv_ready`` while
       the target table is full.
     - ``test=invalidate`` with dones of several pipes together
   * - DR-10
     - A valid register per page entry adds 8,192 flip-flops and their read
       multiplexers, about 24,500 cells, and the top reaches about 60,000
       cells against 38,000.
     - medium
     - The page-tag row holds a valid bit per way, a fill takes an invalid
       way first and otherwise the way of a round-robin pointer per bank, a
       page already in its row is not filled again, reset and invalidate
       scrub a bank in 256 slots, and ``PIPES`` is chosen for the block total.
     - first synthesis, cell counts per unit against the estimates (run: top
       78,107 and later 75,345 cells against 38,000, open)
   * - DR-11
     - A port that loses its grant must stop T1 and T2 in the same cycle, a
       loop of about 700 ps at the slow corner with one arbiter in the spine.
     - medium
     - A two-entry skid per port at the crossbar input, with the grant formed
       from registered requests.
     - top placement timing of the crossbar at the slow corner (run: the
       request skids still miss, WNS -276 ps, open)

The review also recomputed figures that held. The slice outline of 158 x 237 um
agrees with its macros and cells at 62%, the west buses use about 60% of the
band and channel tracks, BIST needs 10,240 cycles plus fill against 12,000, a
hit returns in 15 cycles against 20, and the tag path closes with margin at the
slow corner with RVT cells.

2. Second review
================

The fixed plan was reviewed again in the same way, and five further cases were
found. The decision taken for each is part of the specification, and every
test named exists and passed in ``make bench`` on 2026-12-23.

.. list-table::
   :header-rows: 1
   :widths: 8 32 36 24

   * - Item
     - Failing case
     - Decision
     - Test
   * - 1
     - The page fill of a lookup issued before an invalidate lands after the
       invalidate has scrubbed the page bank, and leaves an old page entry
       that later lookups of the key hit.
     - The scrub starts only when every slot of the invalidate's vector has
       been released, and the done leaves only after the last scrub slot and
       every result ahead of it. Live page-miss entries are closed to merging
       at the invalidate.
     - ``test=invalidate``, page-missed lookup ahead of the invalidate with a
       late page completion
   * - 2
     - The in-flight entry held its line from refill, while a lookup of its
       vector that repeated after the invalidate missed and needed that
       refill, so neither could finish.
     - The in-flight entry delays only the done. Pipe order protects earlier
       descriptor reads and the stale mark stops old fills.
     - ``test=invalidate``, a repeat that misses after the invalidate
   * - 3
     - A combined reset clears the generation bit, so when the old generation
       was also 0 a completion from before the reset matches a new fetch.
     - A combined reset starts a quarantine of 4,096 core cycles in which no
       fetch is sent and every completion is taken and discarded. Fetches
       must complete within 4,096 core cycles and core resets be at least
       4,096 core cycles apart.
     - ``test=reset_both`` with old completions of generation 0
   * - 4
     - Page-miss verdicts can return in every cycle, while each rewrite of a
       parked slot with its checked context needed a reserved slot, so the
       contexts waiting for a slot had no bound.
     - The page-miss entry holds page index, page shift and, after its fill,
       the page entry, and a repeat takes them from the entry, so no slot is
       rewritten.
     - ``test=pages``, a page miss in every cycle on one pipe
   * - 5
     - A descriptor fill directly behind an invalidate of its key sets the
       valid bit again after the invalidate cleared it.
     - The fill's read slot clears the victim way's valid bit at S3, and the
       write slot sets the new valid bit only if the miss entry is not stale,
       with the stale mark bypassed from an invalidate in S3 of the same
       cycle.
     - ``test=invalidate``, a completion returned right after the invalidate
