=======================================
Memory-key context cache: specification
=======================================

1. Design
=========

The memory-key context cache (MKC) translates a 32-bit memory key and a
virtual address into a physical page address for the transport engines of a
two-port 400 Gb/s InfiniBand host adapter. The adapter has one. It is built in
ASAP7 and runs at 1.5625 GHz (640 ps) at the SS corner (0.63 V, 100 C). The
ports, fields, registers and the outcome of every request are given in the
interface specification, which is the reference for verification. This
document gives the structure that produces them and the derivation of its sizes
and margins.

A lookup enters on one of eight west ports, crosses the request crossbar to the
pipe that owns its key, reads its tag and descriptor in a slice, passes the
bounds, rights and domain checks, reads the page-entry cache at the top and
leaves on the result port of the engine that sent it. The lookup path is a
fixed-latency pipeline without stalls. Every access to a macro, fills, repeated
lookups, invalidates and scrubs included, travels down a pipe in a slot that
the crossbar issues, so each macro has exactly one writer and no arbitration of
its own.

The block has two levels. The partition ``mkc_slice`` is hardened once and
placed four times. The top ``mkc_top`` holds the spine logic, the page-entry
cache, fetch arbitration, BIST and ring control, and the four slice instances.

2. Levels and sizes
===================

2.1 Levels
----------

The levels and their planned sizes are listed below. Cell counts are estimates
until the first synthesis, which records both levels against them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 18 32

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros per instance
   * - Partition
     - ``mkc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 62,000
     - 2 tag, 8 descriptor, 6 parking
   * - Top
     - ``mkc_top``
     - one
     - 38,000 own
     - 8 page entry, 8 page tag

The block holds 4 x 16 + 16 = 80 macros and, with ``PIPES = 2``, about
4 x 62,000 + 38,000 = 286,000 cells.

2.2 Pipes per slice
-------------------

The sizing parameter is ``PIPES``, the number of lookup pipes per slice, set in
the design package so that the slice is instantiated without an override. Its
planned value is 2 and its accepted range 1 to 2. With ``PIPES = 1`` one pipe
serves both set banks of a slice, and the block reaches four lookups per cycle
instead of eight. Each set bank keeps its own macros, miss table, tag bank,
replay, fill and in-flight units (about 61,000 of the slice's cells), so the
slice loses far less than the third that the requirements expect: synthesis
gives 68,885 cells against 73,113 with ``PIPES = 2`` (5.8% fewer, an estimate
from synthesis alone, run ``repairs-2026-12-26``).

``PIPES`` is chosen once, after the first synthesis, as the value that brings
the whole block nearest 286,000 cells. With the estimates above that is 2. A
slice of 62,000 cells is well inside the 110,000 cells that sign-off takes in
one level on this machine.

2.3 Cache sizes
---------------

The cache sizes follow from the macros, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Derivation
   * - Descriptors per slice
     - 2 banks x 256 sets x 4 ways = 2,048, one 128-bit descriptor each
   * - Tag row
     - 4 ways x 32-bit key = 128 bits, one 256x128 macro per bank
   * - Descriptor macros
     - one 256x128 macro per way and bank, 4 x 2 = 8 per slice
   * - Parking slot
     - three 64x64 macros per bank give 64 slots of 192 bits, which hold the
       160-bit request and its result port
   * - Page entries
     - 8 banks x 256 rows x 4 ways = 8,192 entries of 64 bits, one 256x256
       macro per bank
   * - Page tag row
     - 4 ways x (31-bit tag and valid bit) = 128 bits, one 256x128 macro per
       bank

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 19 ps and hold uncertainty
8 ps on every clock.

============  ============  =========  =================================================
Clock         Port          Period     Domain
============  ============  =========  =================================================
core_clk      ``core_clk``  0.640 ns   lookup, fetch, BIST and slice logic
ring_clk      ``ring_clk``  4.0 ns     register ring node at the top
scan_clk      ``scan_clk``  10.0 ns    every register in scan shift and capture
============  ============  =========  =================================================

The ring and scan clocks are asynchronous to the core clock. The core clock is
four times the 390.625 MHz MAC clock, but no port is timed to the MAC clock. At
the top two clock multiplexers behind the wrapper ``mkc_clock_mux`` select
``scan_clk`` for the core and ring trees while ``test_mode`` is high. A slice has
one clock port, ``core_clk``, which carries the scan clock in shift mode, and the
slice constraints call that clock ``scan_clk`` in shift mode.

3.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer (``mkc_reset_sync``) in their own domain. That
wrapper holds the only asynchronous reset of the design, because no ASAP7 scan
flop has one, and every other register is reset synchronously. A slice receives
a synchronous ``core_rst_n`` from a pipelined reset tree at the top, with at most
four register stages.

The minimum lengths of the interface specification (section 10.1) are derived
as follows. The tree delays the reset of the slices by up to four cycles
against the top, and the synchronizer adds two cycles at the release. A core
reset shorter than 6 ``core_clk`` cycles could therefore leave the top and a
slice never in reset together, with stale valid bits passing between them. 16
cycles are required, which leaves 10 cycles of margin. The ring node needs 2 synchronizer cycles and
one edge, and the core-side half of its handshake needs the ring reset through a
core synchronizer, about 3 ``core_clk`` cycles or 2 ns, which is under one ring
cycle. The ring reset therefore needs about 4 ``ring_clk`` cycles, and 8 are
required.

After a core reset the readies stay low while every page bank is scrubbed in
256 cycles. Counting the synchronizer (2), the tree (4), the scrub (256) and the
ready registers (2), they rise about 264 cycles after the release, inside the bound of
300 cycles that the interface specification gives.

3.3 Generation and quarantine
-----------------------------

``cpl_tid[7]`` is a generation bit that the top inverts at every core reset, so a
completion for a fetch from before the reset does not match and is discarded.
Apart from the core-side half of the ring handshake (section 3.4), the
generation register is the only core register that a core reset alone does not
clear. It is cleared, and a quarantine of 4,096 core cycles started, only
when both resets are asserted together. The quarantine covers the case in which
the old generation was also 0. During it no fetch is sent and every completion
is taken and discarded, so with a round trip of at most 4,096 cycles every
completion from before the reset has drained when it ends. The same round trip
sets the minimum spacing of two core resets, which the integration notes
(section 3) give.

3.4 Ring node and core registers
--------------------------------

The ring node lives in the ring domain and the registers of the interface
specification (section 8.3) in the core domain. An access crosses by a request
toggle and an acknowledge toggle, each through a two-flop synchronizer, with the
address and data held stable while the request is open. The core-side half of
this handshake (the synchronized request and the acknowledge) is reset by the
ring reset through a core-domain synchronizer, and not by the core reset. The
core side performs no access while the core reset is active. A core reset alone
therefore leaves an open access pending, and it is performed after the release,
while a ring reset clears both halves together. The holding registers of the
node reset to a read of address 0, so an access that a ring reset cuts short
can only become a harmless read.

3.5 Modes
---------

The modes are listed below. Their names are used by the sign-off limits and
must not change.

========  =============  =============  ===========  =========================
Mode      ``test_mode``  ``bist_mode``  ``scan_en``  Clocks timed
========  =============  =============  ===========  =========================
func      0              0              0            core_clk, ring_clk
bist      0              1              0            core_clk, ring_clk
shift     1              any            any          scan_clk
========  =============  =============  ===========  =========================

``test_mode`` and ``bist_mode`` are static in each mode and change only while
the resets that the interface specification (section 9) names are asserted.
The constraints therefore set them by case analysis per mode instead of timing
them.

4. Lookup pipeline
==================

4.1 Stages and latency budget
-----------------------------

The pipeline and its latency budget are listed below. T1 is the cycle in which a
request is accepted, and the result is on the port in the cycle after R2. The
request crossbar and the result crossbar stand in the middle of the spine,
between the two middle bank rows, so every wire between a port, the crossbars
and a slice has a register at each end.

=======  =====  ============  ==================================================================
Stage    Level  Cycle         Work
=======  =====  ============  ==================================================================
T1       top    1             input register in the west edge channel beside the port's pins,
                              with no logic in front
T2       top    2             key hash to set, bank and slice, four-entry port buffer in the
                              spine whose head is the T2 register, transport to the crossbar
                              in the middle of the spine
T3       top    3             round-robin grant per pipe among eight ports, the invalidate port
                              and reserved slots, from registered requests, then 9:1 multiplexer
T4       top    4             T4 register in the crossbar, transport toward the slice
T5       top    5             transport register beside the slice's spine-edge pins
S1       slice  6             input register, tag address, parking write and slot allocation
S2       slice  7             tag read, four 32-bit way compares with the valid bits, hit
                              vector register, miss-table key match
S3       slice  8             descriptor select and address, miss allocation or merge,
                              invalidate clears the valid bit
S4       slice  9             descriptor read and way multiplexer
S5       slice  10            bounds, rights and domain checks
S6       slice  11            page index, page set, page query register
P1       top    12            page query register beside the page bank
P2       top    13            page-tag and page-entry read, way compare, entry register
P3       top    14            way select, physical address, result format, result register
                              beside the page bank
R1       top    15            transport to the middle of the spine, result crossbar by port,
                              crossbar register
W1       top    16            transport into the channel between the west slices, register in
                              its east half
W2       top    17            transport along that channel, register in its west half
W3       top    18            transport along the west edge channel to the port's pins
R2       top    19            output register in the west edge channel beside the port's pins
=======  =====  ============  ==================================================================

A hit therefore returns 19 cycles after acceptance by this count, and the
testbench measures 20 cycles (interface specification, section 5.5), exactly
the limit, so no further stage can be added. T5, W1, W2 and W3 are the
transport stages that placement called for, and every pipe has them, so that
every pipe keeps the same latency from T3 to R2. The slot release
(``pg_rel``) leaves with the result's R2 register.

The wire from the result crossbar to an outer west port runs about 520 um:
half the spine, the channel between the west slices and half the die height
along the west edge. With two transport registers each hop is about 260 um,
too long for one cycle at the slow corner, so the last spare cycle went to W2
on this path. The request side needed none, because the head of the port
buffer is the T2 register (below).

Each port has a two-entry skid at the crossbar input, and the grant is formed
from registered requests. A port that loses its grant then never has to stop T1
and T2 in the same cycle, which with one arbiter in the spine would be a loop of
about 700 ps at the slow corner. Each skid's head is a register, so the grant
and the 9:1 multiplexer start from flops.

The west pins are taken by plain registers in the west edge channel, because
the input budget leaves no time for logic once the wire has crossed the slice
column (section 9.2). Each port's ready leaves from a register there as well,
a copy of the ready register r of the port buffer in the spine. A request
therefore reaches the buffer three edges after the decision that allowed it,
as listed below.

=====  ===============================================================
Edge   Event
=====  ===============================================================
e      the port buffer sets r
e + 1  the edge register copies r onto ``reqN_ready``
e + 2  the request is accepted into the T1 register
e + 3  the request enters the buffer, qualified by r delayed twice
=====  ===============================================================

The buffer holds four requests. At every edge it sets r when

   n + r1 + r2 < 4

where n is the number of requests that it holds after the edge and r1 and r2
are the values of r in the two cycles before, whose requests may still arrive.
Every allowed request then finds a free entry, even when none leaves in the
meantime. In steady flow the buffer holds one request and r1 = r2 = 1, so
1 + 1 + 1 < 4 and the port keeps one request per cycle, which three entries
could not. After a stall, r rises as soon as the buffer holds three requests or
fewer, and the requests that it allows arrive as the held ones leave, so a
burst behind a stall leaves in consecutive cycles. The head of the buffer is
the T2 register, so the edge registers add no cycle to the latency.

4.2 Tags, fills and parking
---------------------------

The tag of a way is the whole 32-bit key, and the valid and replacement bits are
held in registers. A tag row holds four ways and neither macro kind has a write
mask, so a descriptor fill rewrites the tag row by read-modify-write in two
consecutive reserved slots. The read slot clears the victim way's valid bit at
S3. The write slot sets the new valid bit at S3 only if its miss entry is not
stale, with the stale mark bypassed from an invalidate in S3 of the same
cycle. A fill whose read slot finds its key already present installs nothing
and pins the present way for the lookups parked on it. A page-entry fill
rewrites both page macros of its row in the same way, as section 5.1
describes.

Every lookup is written into a parking slot at S1 and keeps it until its result
leaves R2, when ``pg_rel`` returns the slot to the slice. The crossbar keeps a
credit counter per bank, set to 64 at reset, lowered at each lookup issued at T3
and raised at each release, and it issues to a bank only while the counter is at
least one. No lookup therefore reaches S1 without a slot, and slots taken while
a release travels back are counted. Invalidates take no parking slot.

4.3 Misses
----------

A descriptor miss allocates one of the 16 miss entries of its bank, or merges
into the live entry of the same key, and links its slot to that entry. The S2
key match and a bypass from S3 to S2 catch an allocation of the same key one
slot ahead. When the table is full the slot waits on an allocation list, which
it leaves only by a repeated lookup through the pipe, so the key match and the
bypass apply to it as well. The list is served in order. The slot that leaves
its head claims a free entry and holds the claim until it allocates, merges or
is released, and more than one slot may hold a claim while more entries are
free than claims are held. While the list holds a slot or a claim is held, a
new descriptor miss or page-miss verdict joins the tail of the list instead of
allocating. The pipeline model checks this rule (models document, section 6).

A page miss at P2 returns a verdict to the slice, which allocates a page-miss
entry in the same table, or merges into the live page-miss entry of the same
index and page shift. The
entry holds the page index, the page shift and, after its fill, the page entry.
A lookup parked on it repeats in a carried slot that reads its own parking slot
and takes index, shift and entry from the miss entry, so it needs no descriptor
and no rewrite of its slot.

Fills and repeated lookups use reserved slots, which the slice asks for on the
``rsv_`` ports. Repeated lookups are arbitrated per result port across all pipes
one cycle before T3, so a result port is used in a cycle by at most one issue,
its own request or one repeated lookup. Because every pipe has the same latency
from T3 to R2, no two results for one port then meet in the result crossbar.
A filled line is pinned until every lookup parked on its fill has repeated, and
a fill that finds every way of its set pinned waits in the completion router,
which then holds ``cpl_tready`` low.

A completion with a host error, or with a key that differs from its miss entry,
is never installed. The miss entry retires with a flag, and every lookup parked
on it repeats once and leaves with the status of the interface specification
(section 5.6).

4.4 Invalidates
---------------

An invalidate enters its key's pipe through the crossbar. At S3 it clears the
line's valid bit, marks a live miss entry of the key stale, closes every live
page-miss entry of the bank to further merging and copies the bank's vector of
occupied parking slots into its in-flight entry. When every slot in the vector
has been released, the slice asks for 256 scrub slots for the page bank of the
invalidate's set bank. It sends the done on ``invd_`` only when the last scrub
slot has reached R2, so that every result that read the page bank ahead of the
scrub has left first.

The in-flight entry delays only the done. It does not hold the line from
refill, because earlier descriptor reads are protected by pipe order and old
fills by the stale mark, and a hold would deadlock against a parked lookup of
the vector whose repeat misses and needs a fill. Closing the page-miss entries
keeps a lookup issued after the invalidate from merging into a page fetch sent
before it, whose repeat could otherwise be granted after the scrub and leave an
old page entry after the done.

Each in-flight table holds its dones until a round-robin at the top takes one
per cycle for ``inv_done_valid``. The crossbar keeps a credit per pipe, lowered
at each invalidate issue and raised when a done of one of the pipe's set banks
leaves the top queues, and ``inv_ready`` falls while the target pipe has no
credit.

4.5 Models
----------

The message protocol and this pipeline are model-checked with one Murphi
model of each at the smallest size at which
requests collide. The message model treats a message that a state does not
expect as an error. The pipeline model steps the pipeline cycle by cycle with
its tables and the stalls and bypasses of this section. Both check ownership,
data, order and deadlock. ``make model`` runs them outside CI. The models were
written and run while the slice RTL was being written, not before it.

The models found five rules, which the formal models document gives in full
(section 5). An invalidate closes every live page-miss entry of its bank to
later merges. The S3 to S2 valid-bit bypass carries the set by a fill write as
well as the clear. The stale mark is bypassed to the S2 miss-table match. The
slot vector copied at S3 leaves out a slot released in the same cycle. A fill
whose key is already present installs nothing and pins the present way. The
first rule is part of this specification and the interface. The formal models
document (section 5) records where the slice RTL implements each rule. No
directed testbench run replays counterexamples 4.2 to 4.4 yet.

5. Memories
===========

The memories are listed below. Each stands behind a wrapper with a BIST collar.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 8 6 14 14

   * - Use
     - Kit macro
     - Size (um)
     - Slice
     - Top
     - Wrapper
     - Power for IR
   * - Tag, four ways of one set
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     -
     - ``mkc_sram_256x128``
     - 3.5 mW
   * - Descriptor, one way of a bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     -
     - ``mkc_sram_256x128``
     - 3.5 mW
   * - Parking, one third of a slot
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 6
     -
     - ``mkc_rf_64x64``
     - 1.2 mW
   * - Page entry, four ways of 64 bits
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     -
     - 8
     - ``mkc_sram_256x256``
     - 6.0 mW
   * - Page tag, four ways of tag and valid bit
     - ``fakeram_256x128``
     - 16.72 x 84.0
     -
     - 8
     - ``mkc_sram_256x128``
     - 3.5 mW

Read data appears in the cycle after the access, from the macro's own output
register, and the wrapper adds no register on it. BIST overwrites every macro,
so functional use after BIST starts with a core reset.

5.1 Page banks
--------------

A page bank keeps its valid bits in the page-tag row, so it needs no per-entry
registers. Reset and invalidate scrub a bank's rows in 256 slots, which write
the tag row to zero.

A page fill takes two consecutive slots. The read slot reads both macros of
its row, and the write slot writes them one cycle later, in the cycle in which
the read data arrives and the read slot makes its way compare at P2. The new
tag, valid bit and entry are merged into the victim way of the fetched row as
listed below.

===========================================  ==================================
Row fetched by the read slot                 Write slot
===========================================  ==================================
Holds the page index, valid                  writes nothing
Has an invalid way                           fills the lowest invalid way
Every way valid                              fills the way of the bank's
                                             round-robin pointer
===========================================  ==================================

The round-robin pointer is one per bank, not per row. It starts at way 0 after
a core reset and moves to the next way at every write slot, whether the slot
installs or not. Because a fill skips a page that its row holds, a row never
holds one page twice, and a lookup hits in at most one way. Since only a scrub
clears valid bits and it clears the whole row, the valid ways of a row are
always its lowest ones.

The page compare feeds the hit and miss registers of P3 and also gates the
write enables of both macros in the write slot. That second path runs from the
page-tag macro's read data through the compare to the macro inputs, one gate
and the collar multiplexer beyond the compare. The victim choice puts only the
four valid bits and the pointer on the select of the merge multiplexer behind
the read data.

The collar puts one 2:1 multiplexer on each macro input and taps the read data
without a multiplexer. A wrapper may gate the macro clock with its enable
through ``mkc_clock_gate``, with ``test_mode`` as test enable.

The kit's macro views are typical-only (0.7 V, 25 C), so every macro carries a
10% cell derate, and every figure below that rests on them is an estimate. The
kit's Verilog of the fakeram macros ORs writes into the array, and its model of
``fakeregfile_64x64`` has the wrong ports, so the project writes its own
behavioural models of all three macros under the kit's names.

6. Test
=======

6.1 BIST
--------

One BIST controller in the spine broadcasts a March C- sequence through
pipelined registers to all 80 collars, which run in parallel at core speed. Each
control word gives the operation, address, data background and polarity. A
collar generates its own write and expected data, delays its compare to the
cycle in which the read data appears, and keeps a sticky fail bit. A 64-word
macro ignores addresses of 64 and above. The controller makes the 80 results and
a done flag readable through the ring, and a run starts from a ring command
while ``bist_mode`` is high.

March C- takes 10N operations: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0) and up(r0). With N = 256 and four data backgrounds, a run takes
4 x 10 x 256 = 10,240 cycles plus the depth of the broadcast pipeline and the
read latency. The testbench figure also counts the ring traffic around the run
(interface specification, section 12). A packet takes two flits and at most 16
ring cycles in the node, so the start write, the last poll and the poll
interval add at most 3 x 18 ring cycles, or 3 x 113 = 339 core cycles. The
figure is therefore estimated near 10,600 cycles against the limit of 12,000, a
margin of about 1,400 cycles.

6.2 Scan
--------

Scan uses muxed scan flops inserted after synthesis. Each slice has 16 chains
and the top 8, with chain lengths within 5% of each other at each level. All 72
chains are brought to ``scan_in`` and ``scan_out`` on the south edge, in the
order of the interface specification (section 2.1). A top chain stays on one
clock branch or crosses with a lockup latch, and no chain ends on the first
stage of a synchronizer. ``scan_en`` is distributed by a buffer tree.

7. Floorplan
============

7.1 Slice outline
-----------------

Utilization is the area of standard cells and macros over the core area at the
start of placement, as the flow's core utilization counts it. The slice outline
is derived as listed below.

=====================================  ===========================================
Quantity                               Value
=====================================  ===========================================
Macros, 10 x 16.72 x 84.0              14,044.8 um2
Macros, 6 x 8.36 x 28.0                1,404.5 um2
Macros in all                          15,449.3 um2
Cells, 62,000 x 0.125 um2              7,750 um2
Core area at 62% utilization           (15,449 + 7,750) / 0.62 = 37,418 um2
Width of a 3:2 tall rectangle          (37,418 / 1.5) :sup:`1/2` = 157.9 um
Height                                 1.5 x 157.9 = 236.9 um
Outline                                158 x 237 um, 61.9% utilization
=====================================  ===========================================

The outline is set again from the synthesized area (11,716 um2 of cells with
``PIPES = 2``, a core of 170.9 x 256.2 um). With ``PIPES = 1`` the cells fall by
about 6% and the same rule gives a core of about 169 x 253 um.

Inside a slice the pipe logic lies along the spine edge and the macros stand
toward the outer edge, in two rows of 84 um macros whose pin edges face logic.
Each bank's tag macro is placed nearest its compare logic, with its read pins
(the lower 37 um of its pin edge) facing it. Descriptor macros stand in
face-to-face pairs around logic channels, and the parking macros sit beside the
miss logic.

7.2 Top
-------

The top is two slice columns flanking a vertical spine, with the east pair
mirrored about the vertical axis. ``u_slice0`` and ``u_slice1`` form the west
column from south to north, and ``u_slice2`` and ``u_slice3`` the east column.
The spine holds the page banks, the crossbars and the top logic, and each page
bank stands at the height of the pipe that it serves, with its page-tag macro
facing its page-entry macro across the bank's compare logic. The spine is sized
at first as listed below.

=====================================  ===========================================
Quantity                               Value
=====================================  ===========================================
Page-entry macros, 8 x 33.25 x 84.0    22,344 um2
Page-tag macros, 8 x 16.72 x 84.0      11,236 um2
Top cells, 38,000 x 0.125 um2          4,750 um2
Spine area at 62%                      (33,580 + 4,750) / 0.62 = 61,823 um2
Spine width over 2 x 237 = 474 um      61,823 / 474 = 130 um
=====================================  ===========================================

The layout sets the spine to 200 um, 70 um wider than this estimate, because
the top holds about twice the estimated cells once repair and hold buffers
are in, and because every slice's spine-edge pins need room to fan out in
front of the page banks. Each bank stands 25 um back from the spine edge. With
the banks at the edge of a 150 um spine, global routing needed 2,897 nets
through a 12 um gap beside ``u_slice1`` that held 1,659 tracks (see the run
record of the top's trees and routes).

The die follows from the columns, the spine and the channels. Across, it holds
two slices, the spine and four channels (two edge channels and two beside the
spine). Up, it holds two slices and three channels. The layout uses the routed
slice's outline, 177.12 x 264.60 um, with channels of 11.88 um between blocks
and along the die edges, the widest under 12 um on the row grid, as listed
below. The channels were 10.8 um until the top's global route showed the
middle channels crowded.

=====================================  ===========================================
Quantity                               Value
=====================================  ===========================================
Die width                              4 x 11.88 + 2 x 177.12 + 200
                                       = 601.76 um, 601.722 um as laid out
Die height                             3 x 11.88 + 2 x 264.60 = 564.84 um
Spine                                  x = 200.880 to 400.880 um as laid out
=====================================  ===========================================

The top floorplan stage of the layout flow prints these die and spine figures.
Every channel stays under 12 um. The west and east edge channels hold the port
buffers.

This arrangement is a slicing floorplan of five rooms. By The Room Minimization
Problem for Floorplan (section 2), an empty room of a floorplan with the fewest
rooms is a T-wheel, and a slicing structure has none, so no area is lost to
empty rooms and all spare area lies in the channels and inside the rooms.

7.3 Buses across the slices
---------------------------

The west ports carry 2,139 signals, every one of which crosses the west slice
column. They count as 8 x (160 + 2) request, 8 x (96 + 1) result and
48 + 2 + 1 + 16 invalidate signals. Slices route on M1 to M6, and the top keeps
about a third of their M6 tracks as horizontal bands for these buses. The band
tracks are derived as listed below (M6 pitch 0.064 um).

=====================================  ===========================================
Quantity                               Value
=====================================  ===========================================
Band height                            11.52 um (section 8.2)
Band pitch                             34.56 um, three times the height
Bands in a slice                       8, at 2.432 + 34.56k um, k = 0 to 7
Tracks per band                        11.52 / 0.064 = 180
Band tracks per slice                  8 x 180 = 1,440, 34.8% of the slice's M6
Band tracks in a column of two         2,880
Channel tracks, M4 and M6              3 x 11.88 um x (1 / 0.048 + 1 / 0.064) = 1,299
Tracks for the west buses              4,179, of which 2,139 are used (51%)
=====================================  ===========================================

The top's power grid has M6 straps, which would fill the free bands of a slice
if nothing held them off. The grid is built with the band tracks of both
columns blocked on M6, from the die edge to the spine, and the bands carry no
strap. Before this, the straps took every band and the buses overflowed the
channels. M2 of the channels is left to the port buffers and cells. An unbuffered M6 wire
across a 166 um slice adds about 32 ps, and the crossing has no spare latency
stage. West pins are placed on band and channel tracks. A slice's flow blocks M6
inside the bands, and its abstract obstructs M6 outside them. The east ports
carry 622 signals (96 + 2 fetch and 512 + 12 completion signals) on the same
bands of the east column, 15% of its tracks.

7.4 Pins
--------

Top functional pins stand on the west edge (requests, results, invalidates) and
the east edge (fetch, completions), and the ring, test, clock and reset pins on
the south edge. Slice functional pins stand on the slice's spine edge, which is
its east edge in its own frame, and test pins (``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``, ``bist_ctl``, ``bist_fail``) on its south edge. With
``PIPES = 2`` a slice has 798 functional inputs and 474 functional outputs, 1,272
pins on its 237 um spine edge, where M4 alone gives 4,937 tracks. Macros and
pins are placed by scripts that find objects by query.

8. Clock and power structure
============================

8.1 Clock
---------

The core tree runs from the south edge up the spine. It reaches each slice's
clock pin, at mid-height on its spine edge, earlier by the slice's own insertion
delay, so that registers on both sides of a slice boundary are aligned. SRAM
clock pins hang on the register tree. The ring tree stays in the spine near the
south edge. The project measures skew and insertion delay with its own flat
script.

8.2 Power grid
--------------

A slice grid uses M1 rails and M2, M5 and M6 straps, with M6 kept out of the
bands and the supply pins on M6. The top adds M7 straps over the whole die,
joined to the slice pins by vias, with its supply pins on M7. In the spine
and the channels the top's M6 straps are 0.288 um wide every 2.88 um: they
carry current only the few um between an M7 strap and the nearest M5 strap,
and M6 is the only horizontal layer over the page macros, so the straps
leave it most of its tracks (the top's IR estimate moved from 7.97% to 7.98%
on VDD when they were narrowed from 0.544 um). Power is fed at
points on the M7 straps that stand for the chip's upper grid. Static IR drop is
limited to 3% per rail, shared as 1% inside a slice and 2% at the top, because
the drops of the two levels add. At 0.63 V these are 6.3 mV and 12.6 mV.

Sign-off adds the stated macro power to the power that the kit's Liberty gives
each macro. That Liberty charges 1.345 pJ on each edge of each clock pin, so a
clock pin draws 2 x 1.345 pJ / 640 ps = 4.20 mW. The macro power is derived as
listed below. Every figure rests on the typical-only Liberty and is an
estimate.

=============================  ==========  =====================  ==========
Macro                          Clock pins  Per macro              Count
=============================  ==========  =====================  ==========
``fakeram_256x128``            1           4.20 + 3.5 = 7.70 mW   10 per slice, 8 top
``fakeregfile_64x64``          2           8.41 + 1.2 = 9.61 mW   6 per slice
``fakeram7_256x256``           1           4.20 + 6.0 = 10.20 mW  8 top
=============================  ==========  =====================  ==========

A slice therefore counts 10 x 7.70 + 6 x 9.61 = 134.7 mW of macro power, the top
8 x 10.20 + 8 x 7.70 = 143.2 mW, and the die 4 x 134.7 + 143.2 = 682 mW. The grid
is designed for these ungated sums. Under an M6 band only M5 carries a macro
row's current, and by the design review (DR-6) the slice's 1% share is used up at
a band height of about 18 um, so bands over macros are at most 12 um tall and
repeat at three times their height. An IR estimate is run on the placed grid of
each level before routing.

9. Timing budgets
=================

9.1 Tag path
------------

The tag path is the main timing risk, and its budget at the slow corner is
derived as listed below. The macro figure rests on the typical-only Liberty
(218 ps) with the 10% derate and is an estimate.

==================================================  ==============
Item                                                Time
==================================================  ==============
Period                                              640 ps
Macro clock to output, with derate                  240 ps
Setup uncertainty                                   19 ps
Setup of the hit vector register                    about 25 ps
Compare of four 32-bit ways with the valid bits     120 to 200 ps
Left for wire, clock skew and OCV                   156 to 236 ps
==================================================  ==============

A 5% OCV derate on the 440 ps of macro and compare takes about 22 ps, so about
134 ps remain for wire and skew in the worst case. The compare logic therefore
stands at the macro's read pins, and each collar keeps its multiplexer off this
path.

9.2 Ports
---------

The port budgets leave the time inside the block listed below, counted from the
mean clock arrival at the port registers and net of the setup uncertainty.

=========================  ==============  ==============================
Interface                  Outside         Inside
=========================  ==============  ==============================
West inputs                288 ps          640 - 288 - 19 = 333 ps
West outputs               256 ps          640 - 256 - 19 = 365 ps
East inputs                352 ps          640 - 352 - 19 = 269 ps
East outputs               320 ps          640 - 320 - 19 = 301 ps
Ring, each way             1.6 ns          4.0 - 1.6 - 0.019 = 2.381 ns
Scan, each way             4.0 ns          10.0 - 4.0 - 0.019 = 5.981 ns
=========================  ==============  ==============================

Every west input is taken by the T1 register in the west edge channel beside
its pin, and every west output leaves from a register there (R2, the ready
copies and the done register). The east edge channel holds the completion
input skid and the fetch output queue, whose head is a register. The crossing
of a slice column, about 170 um of M6 band, is then a register-to-register
path of a whole cycle. The fetch output queue uses the port buffer of section
4.1 with a loop of two edges, because its ready passes one register on the
way to the host address register, so it sets r when n + r1 < 4.

9.3 Slice boundary
------------------

Every slice port is register to register plus wire. Slice budgets are derived
from flat timing of the top with extracted parasitics. Until the first flat
run, each side of a boundary path takes half of the usable period,
(640 - 19) / 2 = 310 ps.

10. Targets
===========

The targets are listed below. No run has measured them yet.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Target
     - Limit
     - Measured by
   * - Tag read, way compare and hit vector registered in one cycle
     - 640 ps
     - sign-off timing, every mode and corner
   * - Collars
     - one multiplexer on macro inputs, none on read data
     - project collar script
   * - Hit latency, request port to result port, without contention
     - at most 20 cycles (15 planned)
     - ``test=basic``, ``test=workload``
   * - Lookups per pipe per 1,000 cycles, sustained
     - at least 1,000
     - ``test=workload``
   * - BIST of all 80 macros
     - at most 12,000 cycles
     - ``test=bist``
   * - SLVT share of cells
     - at most 28%
     - project script
   * - Static IR drop per rail
     - 1% slice, 2% top, 3% in all
     - sign-off IR check, both levels
   * - Starting utilization
     - 62%
     - project floorplan check
   * - Scan chain balance
     - within 5% at each level
     - project floorplan check
   * - Channels
     - under 12 um
     - project floorplan check

11. Verification
================

11.1 Testbench
--------------

The self-checking top-level testbench is written from the interface
specification by someone other than the RTL's author. It drives the ports with
engine, DMA and ring models, checks every result against a reference model
that applies the rules of the interface specification, and asserts the port
rules of the interface specification (section 3) in every run, and the host
model checks that every fetch names the bank of a lookup waiting for its key or
page. Its runs are listed below. The same runs are built with ``PIPES = 1``
(``make bench-pipes1``), with the BIST run once more from a random register
state.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=basic``
     - every port, field and status code in priority order, the register map,
       and the hit latency without contention
   * - ``test=workload``
     - the sustained workload of eight pipes, for throughput and for the
       activity of power analysis
   * - ``test=merge``
     - one missing key of every bank, one missing key from several ports, the
       full miss table with several lookups of a new key, and fills of two
       pipes for one result port
   * - ``test=invalidate``
     - invalidates one slot behind a hit and behind a page-missed lookup of
       their key, a fill directly behind an invalidate, lookups during the
       scrub, a repeat that misses after the invalidate, dones of several
       pipes together, and an older invalidate done in one scrub with newer
       ones of its bank while another arrives as that scrub ends
   * - ``test=parking``
     - all 64 slots of one bank parked on misses while its ports keep sending,
       fills that find a pinned set, and 5,000 cycles of new descriptor misses
       and then of new page misses to one bank from every port, in which no
       lookup may wait over 2,880 cycles
   * - ``test=errors``
     - host read errors on descriptor and page fetches with merged lookups
       parked, ``cpl_tlast`` low, a host entry with another key, and
       zero-length accesses at a region's last byte and at its end
   * - ``test=pages``
     - four keys in one set of every bank with their pages in one row, which
       must all hit when looked up again, page misses on five keys of one
       descriptor set with interleaved fills, a page miss in every cycle on one
       pipe, and regions that end above 2\ :sup:`48` at every page shift
   * - ``test=reset_core``
     - core reset alone at its minimum length in mid-traffic, a miss after a
       core reset alone, completions from before the reset returned after it,
       an access in the first cycle with ready high, and a read of ``ID`` with
       a core reset starting in each core cycle from its data flit to its
       response
   * - ``test=reset_ring``
     - ring reset alone at its minimum length in each cycle of a ring access
       and of the crossing to the core
   * - ``test=reset_both``
     - combined reset from a random start state, the quarantine with old
       completions, reads of ``ID`` across core resets, and writes of the
       bases with a core reset starting in each cycle of the access
   * - ``test=bist``
     - two BIST runs through the ring with the status while running and after,
       every fail bit, the cycle count, and a core reset before functional use
   * - ``test=random``
     - mixed traffic with contention, misses, invalidates and errors

A second bench (``make bench-slice``, and ``bench-slice-pipes1`` with
``PIPES = 1``) drives one slice at its own pins, where the top's bench cannot
reach it. It stands in for the top: it grants slot requests, answers page
queries with verdicts and releases at the top's delays, takes fetches, sends
fills and returns done credits. It checks the collars against every background
and its complement, sticky fail bits and the clear bit, the 64-word limit of
the parking macros, BIST words without the run bit, the pins in a core reset,
an invalidate's scrub pass, done and credits (interface specification, section
11), and in each bank the order of the allocation list with the miss table
full, with a lookup that rejoins at the head and every parking slot held
(section 7.7). Sign-off's coverage and mutant checks of the slice run it beside
the top's bench.

11.2 Flow runs
--------------

The flow runs that decide or check part of the plan are listed below.

=============================  ================================================
Run                            Checks
=============================  ================================================
first synthesis                cell counts of every unit against the estimates
                               of section 2, and the choice of ``PIPES``
top placement timing           the crossbar grant loop at the slow corner
IR estimate                    the placed grid of each level before routing
sign-off IR check              static IR drop of both levels
flat timing                    both levels together with extracted parasitics,
                               every mode, and the slice budgets of 9.3
=============================  ================================================
