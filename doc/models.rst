.. ---------------------------------------------------------------------------
.. models.rst
.. Protocol and pipeline models and their results
.. ---------------------------------------------------------------------------

========================================
Memory-key context cache: formal models
========================================

1. Models
=========

The ordering and replay rules of the cache are checked by two Murphi models of
one set bank of one slice, at the smallest size at which requests collide.
``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16``, runs it on four threads with a limit of 300 s and fails when
a run finds an error, runs past the limit or prints no verdict. The target is
not part of CI. Its output is placed under ``build/model``.

The message model (``model/mkc_messages.m``) treats the pipe from T3 to S6 as
one step and the page stage as a second step behind a queue, so it sees the
protocol between the slice, the crossbar, the page bank and the host. It
contains lookups, descriptor misses with merge into a live miss entry, the
allocation list, fetches and completions in any order, each with or without a
host error, the generation bit, core reset and combined reset with quarantine,
fills as read-modify-write in two reserved slots, replays, page misses and page
fills, and invalidates with stale mark, slot vector, scrub and done. A message
that a state does not expect is an error.

The pipeline model (``model/mkc_pipeline.m``) moves every item through T4, S1
to S4, P2 and R2 one clock at a time. It holds the valid bits and tag ways, the
miss table, the parking slots, the in-flight entry, the allocation list with
its claims, the slot-request queue with the credits of the crossbar, and the
page row. S2 reads the tables as they stood at the start of the cycle, except
through the three bypasses from S3 that the specification states: the valid
bit, a miss allocation of the same key, and the stale mark.

The sizes of the models are listed below.

=========================  ============================  ==================
Item                       Message model                 Pipeline model
=========================  ============================  ==================
Keys                       2                             2
Ways of the one set        2                             2
Parking slots              3, or 2 in the reset run      3
Miss entries               2                             2
In-flight entries          1                             1
Invalidates per run        1                             1, or 0 in the list run
Resets per run             0, or 1 in the reset run      0
Page rows                  1 per key                     1
Scrub slots                1                             1
=========================  ============================  ==================

The reset run is the same model with ``RESET_BUDGET`` set to 1, which also
takes the slot count to 2. The list run is the pipeline model with
``LIST_RUN`` set to 1. It has no invalidate, lists the page miss of a slot
that has left the list once at the head of the list, and counts for every
listed slot the allocations that other slots make while it waits. Make
generates both runs from the model sources.

2. Properties
=============

The properties are listed below. A property marked "both" is checked by both
models.

================================================  ========  ====================================
Property                                          Model     Form
================================================  ========  ====================================
No key stands in two ways of the set (DR-8)       both      invariant
No result is built from the descriptor or page    both      assertion at the result
entry of another key
No result is built from a revoked descriptor or   both      assertion at the result
page entry after its invalidate's done
No revoked descriptor or page entry stays cached  both      invariant
after the done
No lookup accepted before an invalidate is still  both      assertion at the done
without its result at the done (DR-1)
A slot gets exactly one result                    both      error on a result for a slot
                                                            not in the pipe
Every request gets its result and every           messages  liveness (from every state the
invalidate its done                                         idle state stays reachable)
No state is left with no rule enabled             messages  deadlock check
A lookup reaches S1 only with a free slot (DR-3)  pipeline  assertion at S1
No lookup after an invalidate waits on an entry   pipeline  invariant
that it marked stale
A slot that leaves the list head finds a free     pipeline  invariant (claims never exceed free
entry when it allocates                                     entries), error at the allocation
A listed lookup is passed by at most four         pipeline  assertion at every allocation, in
allocations of other slots (two for each other              the list run
slot)
Every waiting slot, entry, hold, scrub and claim  pipeline  invariants (the clock is always
still has its wake-up event                                 enabled)
================================================  ========  ====================================

The liveness check of rumur could not finish on the pipeline model, so that
model checks instead that every wait still has the event that ends it. A
livelock of the pipeline is therefore not checked.

3. Results
==========

The runs below were made with ``make model`` on 2026-12-26, with every rule of
sections 5 and 6 in place.

=====================  ============  ============  ======  ==============
Run                    States        Rules fired   Time    Result
=====================  ============  ============  ======  ==============
mkc_messages           5,434,854     14,792,476    147 s   no error found
mkc_messages_reset     690,559       4,709,357     25 s    no error found
mkc_pipeline           25,093,691    51,214,234    202 s   no error found
mkc_pipeline_list      1,426,244     2,822,215     11 s    no error found
=====================  ============  ============  ======  ==============

About 90 s of the first run are spent on the liveness check. A first version of
the message model, with two invalidates and two resets per run and one replay
request per step, ran for 900 s past 168,000,000 states without finishing and
was cut down to the sizes of section 1. A pipeline model with all twelve
registers from T4 to R2 ran past 280 s and 65,000,000 states and was cut to
seven registers. A pipeline model that listed page misses at the head and
counted passes as well as holding the invalidate was stopped after 570 s and
77,000,000 states, and one without the count after 400 s and 51,000,000
states, so these two parts were moved to the list run.

4. Counterexamples
==================

Each rule of the design was taken out of a copy of a model, one at a time, to
see the check that protects it fail. The runs and the first error that each
printed are listed below. Runs marked "reset" use the reset configuration,
and runs marked "list" the list run.

=========================================  ========================  =============================================
Rule taken out                             Run                       First error
=========================================  ========================  =============================================
Invalidate closes page-miss entries        messages, pipeline        result built from a revoked page entry
S3 to S2 valid-bit bypass                  pipeline                  slot parked on an entry that waits for no fill
S3 to S2 stale-mark bypass                 pipeline                  no lookup after an invalidate waits on an
                                                                     entry that it marked stale
Vector copy without the same-cycle         pipeline                  every held slot is occupied
release
Allocation bypass and key-present rule     pipeline                  no key in two ways of one set
Allocation bypass alone                    pipeline                  no error found (34,342,864 states, 189 s)
Parking credit (one lookup too many)       pipeline                  a lookup reaches S1 without a free parking slot
Generation bit                             messages, reset           completion for an entry that waits for none
Quarantine after a combined reset          messages, reset           completion for an entry that waits for none
Slot-vector hold of the invalidate         messages, reset           a lookup accepted before the invalidate is
                                                                     still without its result at the done
Stale mark of a live miss entry            messages, reset           no revoked descriptor is cached after its done
List closed to new misses and claims kept  pipeline, list            a listed lookup is passed by more allocations
                                                                     than slots can make
List closed to new misses                  pipeline, list            every claim is backed by a free entry
Claim only while more entries are free     pipeline, list            every claim is backed by a free entry
than claims are held
Head listing once in a lookup              pipeline, list            a listed lookup is passed by more allocations
                                                                     than slots can make
=========================================  ========================  =============================================

The first five lines are hazards of the design as first decided. They are
described below in their shortest form. Each became a rule of section 5.

4.1 Page-miss merge after an invalidate
---------------------------------------

Lookup L1 of key K hits its descriptor, misses the page entry at P2 and
allocates page-miss entry P, whose fetch reads the old page entry. The
invalidate of K clears the line, holds the slot of L1 and marks the
descriptor entries of K stale. Page-miss entries carry no key and are not
marked. Lookup L2 of K misses the descriptor, fetches the new one, replays,
misses the page entry and merges into P. P's fill returns the old page entry,
and both parked slots ask for replays. L1 replays and is released, so the
vector is empty and the scrub is queued ahead of the replay request of L2. The
scrub passes, the done leaves, and L2 then returns a result built from the
revoked page entry. The rule that fixes it is 5.1.

4.2 Lookup behind a fill write
------------------------------

Lookup L of key K is issued in the slot directly behind the write slot of K's
fill. Without the valid-bit bypass, its S2 compare misses the line that the
write slot installs at S3 in the same cycle, and its miss-table match still
sees the entry filling. At S3 it parks on the entry, which has just gone to
replay, so L is never replayed. The rule that fixes it is 5.2.

4.3 Lookup behind an invalidate of a missing key
------------------------------------------------

Lookup L1 of K, the invalidate of K and lookup L2 of K are issued in
consecutive slots while K is not cached. L1 allocates entry E at S3. When the
invalidate marks E stale at S3, L2 is in S2, and without the stale-mark bypass
its miss-table match still takes E. L2 parks on the stale entry and leaves
with an invalid-key status, although it was accepted after the invalidate.
The rule that fixes it is 5.3.

4.4 Release in the cycle of the vector copy
-------------------------------------------

A lookup's release reaches the slice in the cycle in which an invalidate at S3
loads its slot vector. When the load takes priority over the release, the slot
is freed but its bit stays set, so the hold never ends and the done never
leaves. The rule that fixes it is 5.4.

4.5 Two entries for one key
---------------------------

Two lookups of K are issued in consecutive slots while K is not cached.
Without the allocation bypass, the second one finds no entry at S2 and
allocates a second entry at S3. Both fills are accepted before either
installs, so each reserves its own way, and without the key-present rule the
second fill installs K a second time. With the key-present rule alone the
pipeline model found no error in a complete run, so the allocation bypass
saves a fetch and an entry, but the key-present rule is the one that prevents
DR-8. Both are kept.

4.6 A listed lookup under a lasting miss stream
-----------------------------------------------

All entries are busy and lookup L1 is listed. Whenever an entry frees, a new
miss passes S3 or gets its page-miss verdict before the replay of L1 arrives,
takes the entry, and L1 is listed again. With the list open to new misses and
no claims, the list run finds L1 passed by a fifth allocation. The first RTL
behaved so, and under a lasting stream L1 returned only after the stream had
stopped. The list decision of section 6 fixes it.

5. Rules taken into the design
==============================

The rules below were found or settled by the models and hold in both models.
The RTL must implement them.

5.1. An invalidate closes every live page-miss entry of its bank to later
merges. Requests parked on a closed entry keep its fill. A later page miss of
the same index allocates a new entry or waits on the allocation list.
In the RTL the invalidate at S3 sets the closed bit of every page-miss entry
(``closed_q`` in ``mkc_miss_table``), and the page-miss match (``page_equal``)
leaves closed entries out.

5.2. The S3 to S2 valid-bit bypass carries both the clear by an invalidate or
a fill read and the set by a fill write, with the tag and descriptor of the
new line.
In the RTL ``mkc_tag_bank`` merges the S3 update (``clear_ways`` and
``set_ways`` from ``mkc_lookup_pipe``) into the valid bits read at S1
(``s2_valid_q``) and again at S2 (``valid_now``), and the new tag and
descriptor need no bypass because the write slot writes the tag macro at S1
and the descriptor macro at S3, one cycle before the slot behind it reads
each.

5.3. The stale mark that an invalidate writes at S3 is bypassed to the S2
miss-table match as well as to the fill write slot. The models show no case in
which the write slot needs the bypass, and none can arise, because the two
slots of a pair are consecutive and no invalidate can stand between them.
In the RTL ``mkc_miss_table`` clears the S2 merge vector (``merge_now``) when
an invalidate of the same key is at S3 (``stale_enable`` with
``match_same_key``), and the write slot reads its stale mark through the same
bypass (``check_stale``).

5.4. The slot vector that an invalidate copies at S3 leaves out a slot whose
release reaches the slice in the same cycle.
In the RTL ``mkc_inflight_table`` loads the copied vector as ``add_slots``
masked by the registered release (``release_mask``), and the occupied vector
of the allocator drops that slot only at the following edge.

5.5. A fill whose read slot finds its key present installs nothing and pins
the present way for its replays. This rule is the protection against DR-8.
In the RTL ``mkc_lookup_pipe`` keeps the hit of the read slot
(``present_q``, ``present_way_q``), holds back the install (``install3``) and
passes the present way to the miss entry as its pinned way (``pin_way3``).

6. Decisions of the models
==========================

The specification leaves the points below open. The models take them as
follows, and the RTL must either do the same or be checked again.

* The victim way of a descriptor fill is chosen and reserved when the fill
  beat is accepted. The slice takes a beat only while its key is present or an
  unpinned way exists. A reserved way counts as pinned.
* A request merges only into an entry that still waits for its fill. An entry
  whose fill has arrived takes no more requests.
* The allocation list is served in order. The head leaves the list when its
  replay is requested, which it may do while more entries are free than
  claims are held, and from then holds a claim on one free entry until it
  parks or gets its result. While the list holds a slot or a claim is held,
  only slots with a claim allocate, and every other miss joins the tail of
  the list. Merges are not affected. A slot that has left the list once and
  then finds no entry for its page miss joins the head instead, once in a
  lookup. The rule reads the list and the claims as they stood at the start
  of the cycle. In the RTL ``mkc_replay_engine`` keeps the list and the
  claims (``next_q``, ``claimed_q``, ``waited_q``, ``fronted_q``), and
  ``mkc_miss_table`` lets a miss allocate only with ``list_open`` or a claim
  that it looked up one cycle earlier (``park_claim_q``, ``page_claim_q``).
* A page-miss verdict that finds the miss table full puts the slot on the
  allocation list, and its replay repeats the whole lookup.
* A page fill whose read slot finds its index present installs nothing.
* A request parked on a stale entry replays once and leaves with an
  invalid-key status, and one parked on an errored entry leaves with a
  host-error status.
* An invalidate belongs after every lookup that passed S1 before it. The host
  table is assumed to be rewritten before the invalidate is sent.
* The slice makes its slot requests one per cycle in any order. At the
  crossbar a queued pair or scrub is issued at once, and a replay at the queue
  head may wait any number of cycles for its result port.
* No completion from before the last core reset remains when the next reset
  starts. This is the specification's rule that fetches complete and core
  resets are spaced within 4,096 core cycles.

7. Left out
===========

The models leave out the items below, which the testbench must cover.

* More than one pipe, the request and result crossbars and the port
  arbitration. DR-2 reduces to one result per cycle in the single pipe, which
  holds by construction and is not a check of DR-2.
* Two invalidates in one run, an in-flight table of more than one entry, the
  done queue at the top and its credits.
* Two resets in one run, so the wrap of the generation bit is not explored. The
  reset run has two slots, so it does not reach the allocation list.
* Resets, host errors and the generation bit in the pipeline model.
* S5, S6, P1, P3 and R1 in the pipeline model, which shortens the distance from
  S3 to the page stage and to the release.
* The queue limit of slot requests, fetch and fill flow control, page-bank
  replacement, the scrub of 256 rows (one slot is modelled), the bounds,
  rights and domain checks (every check passes), the data path, the ring and
  BIST.
* Livelock in the pipeline model.
* The head listing of page misses and the count of passes together with an
  invalidate. The main pipeline run lists every page miss at the tail and
  counts no passes, and the list run has no invalidate.
* The wait of a listed lookup in cycles. The models bound the allocations
  that pass it, and the testbench must measure the wait under a lasting miss
  stream.
* The message model keeps a single claim and lists every miss at the tail.

8. Testbench runs
=================

Each counterexample becomes a directed testbench run. The planned runs are
listed below. None of them has been written or run yet.

=========================================  =====================================================
Counterexample                             Planned testbench run
=========================================  =====================================================
4.1 Page-miss merge after an invalidate    page miss of K, invalidate of K, second lookup of K
                                           that page-misses before the first page fill returns,
                                           late page completion. Check that no result of K follows
                                           ``inv_done_valid`` and that the second lookup returns
                                           the new page entry.
4.2 Lookup behind a fill write             miss of K, then a lookup of K issued in the slot behind
                                           the fill write slot. Check that it hits and returns.
4.3 Lookup behind an invalidate            lookup, invalidate and lookup of an uncached K in
                                           consecutive slots, new descriptor in host memory. Check
                                           that the second lookup returns the new descriptor and not
                                           an invalid-key status.
4.4 Release in the cycle of the copy       invalidate timed so that its S3 cycle meets the release
                                           of an earlier lookup. Check that ``inv_done_valid``
                                           follows.
4.5 Two entries for one key                two lookups of an uncached K in consecutive slots, fills
                                           returned in both orders. Check that K stands in one way.
Parking credit                             all slots of a bank filled with parked misses while
                                           every port keeps sending (DR-3).
Generation bit                             core reset alone with fetches outstanding, old
                                           completions returned after release (DR-4).
Quarantine                                 combined reset with fetches outstanding, old
                                           completions returned inside the quarantine.
Slot-vector hold                           invalidate one slot behind a hit of its key and one
                                           behind a page-missed lookup of its key (DR-1).
Stale mark                                 invalidate of K while K's fetch is outstanding, fill
                                           returned afterwards. Check for the invalid-key status
                                           and no later hit on the old descriptor.
4.6 Listed lookup under a lasting stream   every port sends a lookup of a new key of one bank in
                                           every cycle for 12,000 cycles, the DMA engine answers
                                           every fetch 120 cycles after it. Check that every
                                           lookup returns within a bound while the stream lasts.
=========================================  =====================================================
