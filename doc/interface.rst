=================================================
Memory-key context cache: interface specification
=================================================

1. Design
=========

The memory-key context cache (MKC) translates a 32-bit memory key and a
virtual address into a physical address for the transport engines of a
two-port 400 Gb/s InfiniBand host adapter. Eight engines send lookups on eight
request ports, and each lookup returns exactly one result on the result port of
the same number. The block caches region descriptors (8,192 in four slices) and
page entries (8,192 in eight page banks). A descriptor or page entry that is not
cached is fetched from host memory through the DMA engine on the east edge. An
invalidate port removes a key, and a 16-bit register ring on the south edge
carries configuration and memory BIST.

All lookup, fetch and invalidate ports are synchronous to ``core_clk``
(1.5625 GHz, 640 ps). The ring runs on ``ring_clk`` (250 MHz), which is
asynchronous to the core clock. Field layouts, sizes, status codes and the key
hash are taken from the design package ``mkc_pkg``, which is the reference for
every figure below that it also holds.

This document describes the block with ``PIPES = 2``, the package value.
Section 5.8 lists what changes with ``PIPES = 1``. The sizes that verification
needs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Value
     - Package name
   * - Request ports and result ports
     - 8 each
     - ``PORTS``
   * - Set banks
     - 8
     - ``NBANK``
   * - Lookup pipes, one for each set bank
     - 8
     - ``NPIPE``
   * - Sets per bank, ways per set
     - 256, 4
     - ``SETS``, ``WAYS``
   * - Parking slots per bank
     - 64
     - ``SLOTS``
   * - Miss entries per bank
     - 16
     - ``MISS_ENTRIES``
   * - Invalidates in flight per pipe
     - 4
     - ``INV_ENTRIES``
   * - Page banks, rows per bank, ways per row
     - 8, 256, 4
     - ``PAGE_ROWS``
   * - Hit latency, request port to result port
     - 20 cycles
     -

2. Top ports
============

2.1 Port list
-------------

The ports of ``mkc_top`` are listed below. N runs from 0 to 7. The direction is
seen from the block. The budget is the external delay that the outside uses,
counted from the mean clock arrival at the port registers: for an input, the
time after the clock edge at which the outside has the signal at the pin, and
for an output, the time before the next edge at which the outside must see it.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 12 38

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
   * - ``reqN_valid``
     - 1
     - in
     - west
     - ``core_clk``
     - 288 ps
   * - ``reqN_ready``
     - 1
     - out
     - west
     - ``core_clk``
     - 256 ps
   * - ``reqN_data``
     - 160
     - in
     - west
     - ``core_clk``
     - 288 ps
   * - ``resN_valid``
     - 1
     - out
     - west
     - ``core_clk``
     - 256 ps
   * - ``resN_data``
     - 96
     - out
     - west
     - ``core_clk``
     - 256 ps
   * - ``inv_valid``
     - 1
     - in
     - west
     - ``core_clk``
     - 288 ps
   * - ``inv_ready``
     - 1
     - out
     - west
     - ``core_clk``
     - 256 ps
   * - ``inv_data``
     - 48
     - in
     - west
     - ``core_clk``
     - 288 ps
   * - ``inv_done_valid``
     - 1
     - out
     - west
     - ``core_clk``
     - 256 ps
   * - ``inv_done_id``
     - 16
     - out
     - west
     - ``core_clk``
     - 256 ps
   * - ``fetch_valid``
     - 1
     - out
     - east
     - ``core_clk``
     - 320 ps
   * - ``fetch_ready``
     - 1
     - in
     - east
     - ``core_clk``
     - 352 ps
   * - ``fetch_data``
     - 96
     - out
     - east
     - ``core_clk``
     - 320 ps
   * - ``cpl_tvalid``
     - 1
     - in
     - east
     - ``core_clk``
     - 352 ps
   * - ``cpl_tready``
     - 1
     - out
     - east
     - ``core_clk``
     - 320 ps
   * - ``cpl_tdata``
     - 512
     - in
     - east
     - ``core_clk``
     - 352 ps
   * - ``cpl_tlast``
     - 1
     - in
     - east
     - ``core_clk``
     - 352 ps
   * - ``cpl_tid``
     - 8
     - in
     - east
     - ``core_clk``
     - 352 ps
   * - ``cpl_tuser``
     - 1
     - in
     - east
     - ``core_clk``
     - 352 ps
   * - ``ring_in_valid``
     - 1
     - in
     - south
     - ``ring_clk``
     - 1.6 ns
   * - ``ring_in_data``
     - 16
     - in
     - south
     - ``ring_clk``
     - 1.6 ns
   * - ``ring_out_valid``
     - 1
     - out
     - south
     - ``ring_clk``
     - 1.6 ns
   * - ``ring_out_data``
     - 16
     - out
     - south
     - ``ring_clk``
     - 1.6 ns
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - changes only while both resets are asserted (section 9)
   * - ``bist_mode``
     - 1
     - in
     - south
     - static
     - changes only while ``core_rst_n`` is asserted (section 9)
   * - ``scan_en``
     - 1
     - in
     - south
     - ``scan_clk``
     - 4.0 ns in shift mode, 0 in the other modes
   * - ``scan_in``
     - 72
     - in
     - south
     - ``scan_clk``
     - 4.0 ns
   * - ``scan_out``
     - 72
     - out
     - south
     - ``scan_clk``
     - 4.0 ns
   * - ``core_clk``
     - 1
     - in
     - south
     -
     - 640 ps period
   * - ``ring_clk``
     - 1
     - in
     - south
     -
     - 4.0 ns period
   * - ``scan_clk``
     - 1
     - in
     - south
     -
     - 10.0 ns period
   * - ``core_rst_n``
     - 1
     - in
     - south
     - none
     - asynchronous assertion, synchronized release
   * - ``ring_rst_n``
     - 1
     - in
     - south
     - none
     - asynchronous assertion, synchronized release

Scan chain c of slice s uses ``scan_in[16*s+c]`` and ``scan_out[16*s+c]``
(bits 0 to 63), and the eight top chains use bits 64 to 71. The RTL drives
``scan_out`` low and does not read ``scan_in`` or ``scan_en``, because the
chains are stitched after synthesis.

2.2 Timing at the ports
-----------------------

Every output of the block is driven from a register, and every input is
captured by a register after at most a buffer tree and the wire to it. The
outside must obey the same rule, so no path runs combinationally through the
outside from an output of the block to one of its inputs. Setup uncertainty is
19 ps and hold uncertainty 8 ps on every clock.

3. Transfers
============

3.1 Valid and ready
-------------------

The request ports, the invalidate port, the fetch port and the completion port
use one handshake. A transfer takes place at a rising edge of ``core_clk`` at
which valid and ready are both high. The rules below hold for every such port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Side
     - Rule
   * - Sender
     - Once valid is high it stays high, with the data unchanged, up to and
       including the edge of the transfer. The sender may raise valid in any
       cycle, also while ready is low.
   * - Receiver
     - Ready is a register output. It may rise or fall in any cycle, it never
       depends on the valid of the same cycle, and it may be high while valid
       is low.
   * - Reset
     - A core reset ends the rule for both sides. The block drops
       ``fetch_valid`` and abandons the fetch, and a sender may drop valid.

The block is the receiver on ``reqN``, ``inv`` and ``cpl``, and the sender on
``fetch``. A request port can take one request per cycle, with ``reqN_ready``
held high, as long as the pipe that each request addresses is free.
``reqN_ready`` falls when the port's buffers fill, which happens when the
request at their head waits for its pipe (section 5.5). A port holds four
requests in a buffer behind its input register and two more at the crossbar.
Its ready follows the buffer two cycles late and counts the requests that
earlier readies still allow, so no request offered with ready high is lost,
and once the pipe is free again the requests behind the one that waited leave
in consecutive cycles. Because the buffers are in order, a request that waits
blocks the requests behind it on the same port. ``inv_ready`` follows the same
rule.

3.2 Results and dones
---------------------

The result ports and the invalidate done port have no ready. ``resN_valid`` is
high for one cycle for each result, and ``resN_data`` is valid in that cycle
only. The engine must take a result in every cycle in which ``resN_valid`` is
high. A port carries at most one result per cycle, and results can follow each
other in consecutive cycles. ``inv_done_valid`` and ``inv_done_id`` follow the
same rule, with at most one done per cycle for the whole block.

3.3 Completion beat
-------------------

Each fetch is answered by one completion, carried in exactly one AXI4-Stream
beat. The beat transfers at an edge at which ``cpl_tvalid`` and ``cpl_tready``
are both high, and every beat is taken as a whole completion. ``cpl_tlast`` must
be high. A beat with ``cpl_tlast`` low is taken as a host read error, exactly as
one with ``cpl_tuser`` high, and the block does not wait for a further beat.
``cpl_tid`` must return the identifier of the fetch unchanged. The block has no
``tkeep`` or ``tstrb`` and ignores ``cpl_tdata[511:160]``. Completions may
return in any order.

``cpl_tready`` is low during a core reset and the page-bank scrub that follows
it, in BIST mode, and while a completion waits for its set bank. A completion
waits for its bank when the bank's fill buffer is full or when every way of the
descriptor set that it fills is pinned by lookups still to repeat (section
5.2). A completion that waits also holds back the completions behind it. A
completion that the block discards (section 10.5) never waits for a bank.
It is high whenever the block holds no completion, outside a core reset, its
scrub and bist mode.

3.4 Fetch
---------

The block sends one fetch for each miss entry that it allocates, so at most 16
fetches per bank and 128 in all are outstanding. The identifier in
``fetch_data`` is unique among the outstanding fetches. Fetches leave in any
order. The DMA engine reads the host entry that starts at the fetch address and
returns it in ``cpl_tdata``, with byte i of the entry in bits 8i+7 to 8i. A
descriptor entry is 64 bytes, of which the block uses the first 20, and a page
entry is 8 bytes. The DMA engine must send exactly one completion for each
fetch, within the round trip given in the integration notes (section 3.2), and
none for an identifier that is not outstanding, apart from completions of an
earlier generation.

4. Field layouts
================

4.1 Request
-----------

The fields of ``reqN_data`` are listed below.

=============  =========  ==========================================================
Field          Bits       Meaning
=============  =========  ==========================================================
key            [31:0]     memory key
va             [95:32]    virtual address of the first byte
len            [115:96]   access length in bytes
pd             [139:116]  protection domain of the requester
acc            [143:140]  access type, one bit per right that the access needs
tag            [159:144]  request tag, returned unchanged in the result
=============  =========  ==========================================================

The access bits are listed below. An access with no bit set is a local read,
which every region allows.

=====  =============  =============================
Bit    Name           Right needed
=====  =============  =============================
0      local write    local write
1      remote read    remote read
2      remote write   remote write
3      atomic         atomic
=====  =============  =============================

The block does not interpret the tag. To match results to requests, an engine
must use tags that are unique among its own outstanding requests.

4.2 Result
----------

The fields of ``resN_data`` are listed below.

=======  ========  ==============================================================
Field    Bits      Meaning
=======  ========  ==============================================================
pa       [63:0]    physical address of the first byte (section 5.4)
tag      [79:64]   request tag
status   [83:80]   result status (section 5.6)
shift    [87:84]   page shift of the region, page size 4 KiB << shift
attr     [95:88]   page attributes, bits [47:40] of the page entry
=======  ========  ==============================================================

When the status is not OK, the pa, shift and attr fields are zero.

4.3 Invalidate
--------------

The fields of ``inv_data`` are listed below.

=======  ========  ==============================================================
Field    Bits      Meaning
=======  ========  ==============================================================
key      [31:0]    key to remove
id       [47:32]   identifier, returned on ``inv_done_id``
=======  ========  ==============================================================

The block does not interpret the identifier. It must be unique among the
outstanding invalidates for dones to be matched.

4.4 Fetch request
-----------------

The fields of ``fetch_data`` are listed below.

=======  ========  ==============================================================
Field    Bits      Meaning
=======  ========  ==============================================================
addr     [63:0]    host byte address of the entry
tid      [71:64]   transaction identifier, layout below
kind     [72]      0 descriptor entry, 1 page entry
         [95:73]   zero
=======  ========  ==============================================================

The transaction identifier is laid out as listed below.

=========  ======  ==============================================================
Field      Bits    Meaning
=========  ======  ==============================================================
gen        [7]     generation, changed at every core reset (section 10)
bank       [6:4]   set bank g of the miss
entry      [3:0]   miss entry of that bank
=========  ======  ==============================================================

The fetch address is computed from the configuration registers of section 8.3
as listed below. Both sums wrap modulo 2\ :sup:`64`. A fetch uses a value that
the register held between the acceptance of the lookup that caused it and the
fetch's transfer.

==========  ==========================================================
Kind        Address
==========  ==========================================================
descriptor  ``DESC_BASE`` + key[31:8] x 64
page        ``PAGE_BASE`` + page index x 8
==========  ==========================================================

4.5 Completion and host entries
-------------------------------

A completion carries a host entry in ``cpl_tdata[159:0]``, whose layout depends
on the kind of the fetch. The descriptor entry is listed below.

=========  ==========  ==========================================================
Field      Bits        Meaning
=========  ==========  ==========================================================
start      [47:0]      virtual start address of the region
length     [79:48]     length of the region in bytes
pd         [103:80]    protection domain of the region
rights     [107:104]   rights granted, bit order as the access bits
shift      [111:108]   page shift, page size 4 KiB << shift
base       [127:112]   translation-table base
key        [159:128]   key that the entry belongs to
=========  ==========  ==========================================================

The page entry is listed below. Bits [159:64] of a page completion are ignored.

=========  ==========  ==========================================================
Field      Bits        Meaning
=========  ==========  ==========================================================
ppn        [39:0]      physical page number in 4 KiB units
attr       [47:40]     attributes, returned in the result
present    [48]        the page is mapped
writable   [49]        the page may be written
           [63:50]     ignored
=========  ==========  ==========================================================

5. Lookup
=========

5.1 Key hash
------------

The key is hashed to an 11-bit value h, which selects the set bank (and so the
pipe and the page bank) and the set, as listed below.

=============  ==========================================================
Value          Formula
=============  ==========================================================
h              key[10:0] xor key[21:11] xor {0, key[31:22]}
bank g         h[2:0]
set            h[10:3]
slice          g[2:1]
bank in slice  g[0]
=============  ==========================================================

Every lookup and invalidate of a key goes to the pipe of its bank, and page bank
g serves bank g only.

5.2 Descriptor
--------------

Every lookup holds a parking slot of its bank from the pipe to its result. A
lookup whose key is held in its set hits and reads its descriptor. A lookup that
misses stays parked and either allocates a miss entry of its bank, which sends a
descriptor fetch, or merges into the live miss entry of the same key, which
sends nothing. When all 16 miss entries are busy, the lookup waits
without a fetch until an entry frees, and it then allocates or merges as above.
Outside the window of an invalidate of the key (section 6), at most one
descriptor fetch for a key is outstanding.

When the completion arrives, its descriptor is installed in the set unless one
of the cases below applies. In each case the miss entry retires without an
install and every lookup parked on it leaves with the status given.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Status of the parked lookups
   * - An invalidate of the key passed the pipe after the miss entry was
       allocated and before its fill was installed
     - ``ST_BAD_KEY``
   * - ``cpl_tuser`` is high or ``cpl_tlast`` is low
     - ``ST_HOST_ERROR``
   * - The key in the entry (bits [159:128]) differs from the key of the miss
     - ``ST_BAD_KEY``

Otherwise every parked lookup repeats with the installed descriptor and goes
on as a hit. A filled line is pinned until every lookup parked on it has
repeated. A fill takes an invalid way of its set if there is one, and otherwise
an unpinned way chosen by the replacement state, which this document does not
fix. A fill whose key is already present in the set installs nothing, so a set
never holds a key twice. A set
into which no more than four different keys have been filled since the last
core reset never evicts, so lookups of those keys hit after their fills.

5.3 Checks
----------

A lookup with a descriptor is checked as listed below. Sums are formed without
overflow (65 bits), and start is zero-extended.

==========  ===================================================================
Check       Fails when
==========  ===================================================================
bounds      va < start, or va + max(len, 1) > start + length
rights      acc and not rights is not zero
domain      pd of the request differs from pd of the descriptor
==========  ===================================================================

5.4 Page translation
--------------------

A lookup that passes its checks is translated by the page bank of its set bank. With
s the page shift of the descriptor, the page number within the region and the
page index are formed as listed below. The page number is below 2\ :sup:`21`
whenever the bounds check passes.

===================  ==========================================================
Value                Formula
===================  ==========================================================
page number p        (va >> (12 + s)) - (start >> (12 + s)), 23 bits
page index           {base[15:0], p[22:0]}, 39 bits
row, page tag        index[7:0], index[38:8]
offset               va mod 2\ :sup:`12+s`
===================  ==========================================================

A lookup whose page index is held in its row hits. A page miss keeps the lookup
parked, and it allocates a miss entry of its bank for the page index, which
sends a page fetch, or merges into the live page-miss entry of the same index
and page shift. Page-miss entries share the 16 miss entries with descriptor
misses. Outside the window of an invalidate (section 6), at most one page fetch
for a page index and page shift is outstanding per set bank. When the page
completion arrives without an error, the entry is installed in its row (also an
entry whose present bit is low). It
takes the lowest invalid way of the row, or the way of the bank's round-robin
pointer when every way is valid, and nothing is written when the row already
holds the page index (specification, section 5.1). Every lookup parked on the
miss entry leaves with the completion's entry, without reading its descriptor
again. An errored
page completion is never installed, and its parked lookups leave with
``ST_HOST_ERROR``.

The physical address is formed from the page entry as listed below. The low s
bits of the page number are replaced by the offset, so a host table should hold
large pages aligned.

========================  ======================================================
Bits of pa                Value
========================  ======================================================
[63:52]                   zero
[51:12 + s]               ppn[39:s]
[11 + s:0]                va[11 + s:0]
========================  ======================================================

The page check needs a writable page when the access sets local write, remote
write or atomic.

5.5 Latency and throughput
--------------------------

A lookup that hits its descriptor is accepted in cycle c (the cycle at the end
of which ``reqN_valid`` and ``reqN_ready`` are sampled high), and its result is
high on ``resN_valid`` in cycle c + 20 when it hits its page entry or fails its
checks, and when no other request delays it. Every pipe has this latency. It
includes four transport stages that the placement of the block called for, one
between the crossbar and each slice and three between the result crossbar and
the west edge. The latency equals the limit of 20 cycles, so no later
placement can add a stage. A run without contention therefore sees one
constant hit latency.

Each pipe takes one lookup per cycle. Eight ports that address eight different
pipes in every cycle are served at eight lookups per cycle with no ready low.
A lookup is delayed at the crossbar, and its port's ready can fall, when any of
the cases below applies.

* Another port, or the invalidate port, addresses the same pipe in that cycle.
  The pipe serves them in round-robin order.
* The pipe issues a reserved slot, which has priority over new requests. Each
  fill of a descriptor or a page entry takes two consecutive slots, each
  repeated lookup takes one, and each invalidate takes 256 slots for its scrub.
* The 64 parking slots of its bank are all held.
* A repeated lookup of another pipe uses the port's result slot in that cycle.

5.6 Result status
-----------------

The status codes are listed below in their order of priority. The first line
that applies gives the status.

.. list-table::
   :header-rows: 1
   :widths: 8 10 24 58

   * - Rank
     - Code
     - Name
     - Cause
   * - 1
     - 1
     - ``ST_BAD_KEY``
     - The lookup was parked on a descriptor miss entry that an invalidate of
       its key made stale
   * - 2
     - 5
     - ``ST_HOST_ERROR``
     - The descriptor fetch of its miss entry ended in a host read error
   * - 3
     - 1
     - ``ST_BAD_KEY``
     - The host descriptor entry holds another key
   * - 4
     - 2
     - ``ST_BOUNDS``
     - The bounds check fails
   * - 5
     - 3
     - ``ST_RIGHTS``
     - The rights check fails
   * - 6
     - 4
     - ``ST_DOMAIN``
     - The domain check fails
   * - 7
     - 5
     - ``ST_HOST_ERROR``
     - The page fetch of its page-miss entry ended in a host read error
   * - 8
     - 6
     - ``ST_NOT_MAPPED``
     - The page entry has its present bit low
   * - 9
     - 7
     - ``ST_READ_ONLY``
     - The access needs a writable page and the entry's writable bit is low
   * - 10
     - 0
     - ``ST_OK``
     - None of the above

A result carries ``ST_HOST_ERROR`` only when it was parked on a miss entry of
its key or its page index whose completion was errored (section 7.9). It carries
``ST_BAD_KEY`` of rank 1 only when it leaves between the acceptance of an
invalidate of its key and that invalidate's done.

5.7 Order of results
--------------------

Results of one port leave in any order, and an engine must match them by tag.
Two lookups of one port that both hit, and that are not delayed, leave in the
order of their acceptance. Every accepted lookup leaves exactly one result,
unless a core reset comes first (section 10).

5.8 One pipe per slice
----------------------

With ``PIPES = 1`` one pipe serves both set banks of a slice. Pipe s then serves
banks 2s and 2s + 1, page bank g still serves bank g, and ``tid[6:4]`` still
names the bank. The block takes one lookup per pipe per cycle and four per cycle
in all. Every other rule of this document holds unchanged.

6. Invalidate
=============

6.1 Operation
-------------

An invalidate is accepted on the invalidate port and sent to the pipe of its
key. In that pipe it clears the key's line, so every later lookup of the key
misses, and it marks a live descriptor miss entry of the key stale, so that no
later lookup merges into it and its fill is never installed. It also closes
every live page-miss entry of its bank, so that later lookups do not merge into
it, while the lookups already parked on it still leave with its page entry.
It then waits until every lookup that held a parking slot of its bank at that
moment has left, including lookups parked on a page miss. After that the
invalidate scrubs the page bank of its key's set bank in 256 reserved slots,
writing every row invalid, and its done leaves on ``inv_done_valid`` after the
last scrub slot and after every result that read the page bank ahead of it.

Every accepted invalidate returns its identifier on ``inv_done_id`` exactly once.
Dones leave at most one per cycle, and in any order within one bound. An
invalidate waits for no lookup that a later invalidate of its set bank does not
also wait for, so it is complete no later than the later one. Its done leaves
at most 128 cycles after the done of any invalidate of the same set bank that
was accepted after it. When the scrubs of all eight banks end together, their
dones (at most 32, at one per cycle) leave well inside that bound.

Each pipe holds at most four invalidates from their issue into the pipe to
their done, and further ones wait in the invalidate port's buffers.
``inv_ready`` falls while the invalidate that the port holds addresses a pipe
with four invalidates in flight, which also holds back invalidates for other
pipes behind it.

6.2 What lookups of the key return
----------------------------------

The host may change the descriptor entry of a key, or a page entry, only
together with an invalidate, as follows. It changes host memory in cycle w,
and an invalidate of the key is accepted in cycle a, with a later than w, and
its done leaves in cycle d. A page entry is cached in the page bank of each
set bank whose lookups used it, so after a change to a page entry an invalidate
is needed for one key of every set bank whose lookups may have used it. The
results of the key's set bank then follow the rules listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Allowed content
   * - Leaves before cycle w
     - Built from the old host contents
   * - Leaves from cycle w up to cycle d
     - Descriptor and page entry each taken from the old or the new host
       contents, or ``ST_BAD_KEY`` of rank 1 once the invalidate is accepted
   * - Leaves after cycle d
     - Built from the new host contents only

No result built from host contents read before the invalidate was accepted
leaves after its done. Lookups accepted after the done therefore see the new
contents.

7. Requests that meet
=====================

This section gives the outcome wherever two requests meet on one key, line,
set, miss entry, parking slot or port. Where the order is not fixed, this is
stated, and a testbench must accept every order given. The cases that the
design review found are marked in the table below.

==========  ==============================================================
Section     Review item
==========  ==============================================================
6.1         second review, items 1 and 2
7.2         DR-1
7.4         second review, item 5
7.5         DR-2
7.6         DR-3
7.7         DR-8
7.8         DR-7, second review, item 4
7.9         DR-5
7.10        DR-9
7.11        DR-4, and second review, item 3 (section 10.4)
==========  ==============================================================

7.1 Two ports send the same missing key
---------------------------------------

Both lookups go to the pipe of the key. The first to pass the pipe allocates the
miss entry and the second merges into it, also when they pass in consecutive
cycles, so exactly one descriptor fetch is sent. When the completion is
installed both lookups repeat and both results are correct. The order of the two
results is free, also relative to the order of acceptance.

7.2 A lookup and an invalidate of one key in adjacent slots
-----------------------------------------------------------

The order in which the two pass the pipe is free when they arrive in the same or
adjacent cycles on different ports. When the lookup passes first, it may hit and
return the old descriptor, and its result leaves before the done of the
invalidate, also when it then waits on a page miss. When the invalidate passes
first, the lookup misses and fetches the descriptor again. Both outcomes follow
section 6.2, and no result of the key built from the old descriptor follows the
done.

7.3 Lookups of a key during the scrub of its invalidate
-------------------------------------------------------

Lookups of the pipe are delayed while the scrub's reserved slots pass, and every
one of them returns. A lookup of the invalidated key misses its descriptor
unless a fill fetched after the invalidate has installed it again, which the
invalidate does not prevent. A lookup that reaches the page bank during the
scrub reads its row either before or after the row is scrubbed. Its result
follows section 6.2, and one that used an old page entry leaves before the done.

7.4 A fill directly behind an invalidate
----------------------------------------

A descriptor fill takes two consecutive slots of its pipe, a read and a write,
and no other slot passes between them. When the invalidate of the key passes
the pipe before the write slot, the miss entry is stale, the fill is not
installed and the parked lookups leave with ``ST_BAD_KEY``. This holds also
when the invalidate passes directly before the read slot. When the invalidate
passes after the write slot, the fill is installed and then cleared. Parked
lookups that repeat before the invalidate hit the filled line, and those that
repeat after it miss and fetch again. Either outcome is allowed, and both follow
section 6.2.

7.5 Fills of two pipes for one result port
------------------------------------------

Two lookups from one port in two pipes can be ready to repeat in the same cycle.
The crossbar grants at most one repeated lookup, or one new request, per result
port in a cycle, so the two results leave in different cycles. Their order is
free. A result port never carries two results in one cycle. While repeated
lookups of several pipes wait for one result port, the port takes them from
the pipes in round-robin turns, so no pipe gets a second turn while another
pipe's repeated lookup waits.

7.6 A bank with all 64 parking slots held
-----------------------------------------

The crossbar issues a lookup to a bank only while a parking slot of the bank is
free. When 64 lookups of one bank are parked on misses, further lookups of that
bank wait at the crossbar, and the ready of each port whose head request
addresses that bank falls. Lookups of other banks from other ports go on. As fills arrive and parked
lookups leave, the waiting lookups enter. No lookup is lost, and every one
returns.

7.7 A full miss table
---------------------

When all 16 miss entries of a bank are busy, further missing lookups of that
bank wait on an allocation list without a fetch. A lookup leaves the list by
passing the pipe again, where it allocates a freed entry or merges into a live
entry of its key. Several lookups of one new key on the list therefore share
one miss entry and one fetch, and the set never holds the key in two ways.
Waiting lookups get entries in the order in which they joined the list, and
while the list holds a lookup every new miss of the bank joins its tail, so a
lookup on the list gets an entry within a bounded time under any stream of
misses. A lookup that leaves the list and finds the table full again on its
page miss rejoins at the head, once.

7.8 Page fills and five keys of one set
---------------------------------------

Lookups of five keys of one descriptor set, each on a page miss, can evict one
another's descriptors while their page fetches are outstanding. A lookup parked
on a page miss leaves with the page entry of its miss entry and does not need
its descriptor again, so every such lookup returns once its page completion
arrives, whatever was evicted meanwhile. Page fills of one pipe take two
consecutive slots each, and fills of different page-miss entries pass in any
order.

7.9 Host read errors
--------------------

A completion with ``cpl_tuser`` high, or ``cpl_tlast`` low, is never installed.
Every lookup parked on its miss entry, including those merged into it, leaves
once with ``ST_HOST_ERROR``. A lookup of the key accepted after the errored
completion either merges into the retiring entry and also leaves with
``ST_HOST_ERROR``, or misses again and sends a new fetch. Which of the two
happens is free. The same rules hold for a page fetch. A persistent error
therefore returns an error status to every lookup and never holds parking slots
beyond one round trip.

7.10 Invalidate dones from several pipes together
-------------------------------------------------

Invalidates of several pipes can finish in the same cycle. Each set bank holds
its dones, and the top takes one done per cycle in round-robin order over the
banks. Every identifier leaves exactly once, in any order that section 6.1 allows.

7.11 A completion from before a core reset
------------------------------------------

A fetch outstanding at a core reset keeps its old generation bit. After the
reset the block changes its generation, so the completion is taken and
discarded (section 10.5), also when a new fetch of the same bank and entry is
outstanding. The discarded completion changes no state and produces no result.

8. Register ring
================

8.1 Flits and packets
---------------------

The ring carries 16-bit flits, one per ``ring_clk`` cycle in which
``ring_in_valid`` is high. A packet is two flits in consecutive cycles, a header
and then a data flit. The header is laid out as listed below.

========  ========  ==============================================================
Field     Bits      Meaning
========  ========  ==============================================================
write     [15]      1 write, 0 read
served    [14]      set by the node that performed the access
node      [13:8]    node identifier, 0x21 for this block
address   [7:0]     register address
========  ========  ==============================================================

The data flit holds the write data, or for a read any value, which the node
replaces.

8.2 Node
--------

The node forwards every flit from ``ring_in`` to ``ring_out`` one ``ring_clk``
cycle later, unchanged, except a packet that has node 0x21 and served 0. It
performs that packet's access, sets served and, for a read, replaces the data
flit with the register value. It then sends the header and data flit in two
consecutive cycles. The data flit of such a packet leaves no later than 16
``ring_clk`` cycles after it arrived, or 16 cycles after the release of
``core_rst_n`` when the core reset was active meanwhile (section 10.2). An
access to an address without a register is served, reads zero and ignores a
write. A write to a read-only register is served and ignored, and a read of
``BIST_CTRL`` returns zero.

The ring master must have at most one packet on the ring. A flit that arrives
while the node holds a packet is lost.

8.3 Register map
----------------

The registers are 16 bits wide and are listed below. Every register is in the
core domain, and the reset value is the one after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0x4D4B
     - Block identifier
   * - 0x01
     - ``BIST_CTRL``
     - W
     - 0
     - Bit 0 start. A start is taken only while ``bist_mode`` is high and no
       run is active, and is ignored otherwise.
   * - 0x02
     - ``BIST_STATUS``
     - R
     - 0x0002
     - Bit 0 done, bit 1 pass (no fail bit set), bit 2 running
   * - 0x04 to 0x07
     - ``DESC_BASE``
     - RW
     - 0
     - Descriptor table base, bits [15:0] at 0x04 up to bits [63:48] at 0x07
   * - 0x08 to 0x0B
     - ``PAGE_BASE``
     - RW
     - 0
     - Page table base, same order
   * - 0x10 to 0x14
     - ``BIST_FAIL``
     - R
     - 0
     - Sticky fail bit per collar, bits [15:0] at 0x10 up to [79:64] at 0x14

The collars are numbered in ``BIST_FAIL`` as listed below.

================  ==========================================================
Bits              Collar
================  ==========================================================
16s               tag macro of bank 0 of slice s
16s + 1           tag macro of bank 1 of slice s
16s + 2 to 5      descriptor macros of bank 0, ways 0 to 3
16s + 6 to 9      descriptor macros of bank 1, ways 0 to 3
16s + 10 to 12    parking macros of bank 0, parts 0 to 2
16s + 13 to 15    parking macros of bank 1, parts 0 to 2
64 to 71          page-entry macros of page banks 0 to 7
72 to 79          page-tag macros of page banks 0 to 7
================  ==========================================================

8.4 BIST run
------------

A BIST run tests all 80 macros in parallel with March C- at core speed, over
four data backgrounds. It starts when a start is written to ``BIST_CTRL``. The
start clears the fail bits and done, and sets running. At the end of the run
running falls and done rises. Pass is high while no fail bit is set. The run
overwrites every macro, so functional use afterwards begins with a core reset
(section 9).

9. Modes
========

The block has three modes, selected as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 60

   * - Mode
     - ``test_mode``
     - ``bist_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - 0
     - Everything in this document. ``BIST_CTRL`` writes are ignored.
   * - ``bist``
     - 0
     - 1
     - 0
     - ``reqN_ready``, ``inv_ready`` and ``cpl_tready`` stay low, and
       ``resN_valid``, ``inv_done_valid`` and ``fetch_valid`` stay low. The
       ring works, and a start written to ``BIST_CTRL`` runs BIST.
   * - ``shift``
     - 1
     - any
     - any
     - The core and ring logic runs on ``scan_clk``. Functional outputs have
       no meaning.

``bist_mode`` may change only while ``core_rst_n`` is asserted. BIST is
therefore entered and left through a core reset, which also gives the reset that
functional use needs after a run. Results in ``BIST_STATUS`` and ``BIST_FAIL``
must be read before ``bist_mode`` is lowered, because that core reset clears
them. ``test_mode`` may change only while ``core_rst_n`` and ``ring_rst_n`` are
both asserted, and after shift mode the block needs that combined reset
(section 10.4) before use in any other mode.

10. Resets
==========

10.1 Lengths and release
------------------------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Their minimum lengths are listed
below. ``core_clk`` and ``ring_clk`` must run throughout.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Reset
     - Minimum length
     - Reason
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles
     - Covers the synchronizer, the pipelined reset tree to the slices and a
       margin. Every core register has a synchronous reset.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - Covers the ring synchronizer and the core-side half of the node's
       handshake, which takes the ring reset through a core synchronizer.
   * - Combined
     - both of the above, overlapping by at least 16 ``core_clk`` cycles
     - The core domain must see the ring reset while its own is active.

Between two core resets ``core_rst_n`` stays high for at least four
``core_clk`` cycles.

Resets that overlap by fewer than 16 ``core_clk`` cycles may be taken as two
resets alone or as a combined one. What each reset clears is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - State
     - Core reset alone
     - Ring reset alone
     - Combined reset
   * - Pipes, buffers, crossbar credits, miss tables, parking slots,
       in-flight tables, done queues, fetch and completion logic
     - cleared
     - kept
     - cleared
   * - Descriptor valid bits
     - all lines invalid
     - kept
     - all lines invalid
   * - Page banks
     - scrubbed invalid
     - kept
     - scrubbed invalid
   * - ``DESC_BASE``, ``PAGE_BASE``, BIST controller
     - reset values
     - kept
     - reset values
   * - Generation bit
     - inverted
     - kept
     - cleared to 0
   * - Quarantine
     - none
     - none
     - 4,096 cycles
   * - Ring node, its packet and the handshake to the core
     - kept
     - cleared
     - cleared

10.2 Core reset alone
---------------------

``reqN_ready``, ``inv_ready`` and ``cpl_tready`` and ``resN_valid``,
``inv_done_valid`` and ``fetch_valid`` are sampled low at the second rising edge
of ``core_clk`` after ``core_rst_n`` falls and at every later one until the
readies rise. A transfer at the
first edge after the assertion may be taken and is then lost. Lookups and
invalidates in flight are dropped and return no result or done. Outstanding
fetches are abandoned, and their completions are discarded (section 10.5).

After the release every page bank is scrubbed in 256 cycles. The readies rise
together, and they are first sampled high at a rising edge of ``core_clk``
between the 256th and the 300th after ``core_rst_n`` rises. A request offered in
the first cycle with ready high is accepted. The bases read zero after a core reset, so they must be written
again before traffic that misses.

A ring access that is open at a core reset is completed after the release. Its
packet returns served, a read returns the value from either before or after the
reset, and a write is either kept or cleared by the reset.

10.3 Ring reset alone
---------------------

``ring_out_valid`` is sampled low at the second rising edge of ``ring_clk``
after ``ring_rst_n`` falls and at every later one until a flit is forwarded
again. The node drops the
packet that it holds or forwards. An access that was open is performed once,
with its own address and data, or not at all, and no other register changes.
The node takes flits from the fourth rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and drops earlier ones. Lookups, invalidates, fetches,
completions and every register of section 8.3 are unaffected.

10.4 Combined reset
-------------------

A combined reset does what both resets alone do, and clears the generation bit
to 0 instead of inverting it. It also starts a quarantine of 4,096 ``core_clk``
cycles, counted from the cycle in which the readies rise. During the quarantine
no fetch is sent, ``cpl_tready`` stays high, and every completion is taken and
discarded. Lookups and invalidates are accepted, and lookups that miss wait for
the end of the quarantine. The block must start with a combined reset, because
no other reset defines the generation bit.

10.5 Discarded completions
--------------------------

A completion whose ``cpl_tid[7]`` differs from the current generation, or that
arrives during a quarantine, is taken without regard to the pipes and
discarded. It changes no state. For this to be safe, every completion of a
fetch from before a core reset must have been transferred before the next core
reset is asserted. The integration notes (section 3.2) turn this into a minimum
spacing of core resets and a maximum fetch round trip.

11. Slice ports
===============

11.1 Rules
----------

The partition ``mkc_slice`` has the ports listed in this section. The ``lk_``
and ``rsv_`` vectors and the page query fields from ``pg_op`` to ``pg_slot`` are
packed by pipe p = 0 to ``PIPES`` - 1, and every other vector, from ``pg_valid``
on, by the set bank b = 0 to 1 of the slice. With ``PIPES = 2`` pipe p serves
bank p, and with ``PIPES = 1`` the one pipe serves both. Widths are given for
``PIPES = 2``. Every slice output and every top output into a slice is driven
from a register, so each boundary path is register to register plus wire.
Functional pins stand on the spine edge of the slice and test pins on its south
edge. The direction is seen from the slice. Budgets are set from flat timing of
the top, starting at half the usable period (310 ps) on each side.

11.2 Clock, reset and test
--------------------------

The clock, reset and test ports are listed below.

==============  =====  ===  ======  =============================================
Port            Width  Dir  Edge    Meaning
==============  =====  ===  ======  =============================================
``core_clk``    1      in   spine   core clock, ``scan_clk`` in shift mode
``core_rst_n``  1      in   spine   synchronous reset from the top's reset tree
``test_mode``   1      in   south   shift mode
``scan_en``     1      in   south   scan enable
``scan_in``     16     in   south   chain inputs
``scan_out``    16     out  south   chain outputs
``bist_ctl``    16     in   south   BIST broadcast word
``bist_fail``   16     out  south   sticky collar results, order of section 8.3
==============  =====  ===  ======  =============================================

The BIST broadcast word is laid out as listed below.

=======  =========================================================================
Bits     Meaning
=======  =========================================================================
[0]      run, the collars own the macros while high
[1]      clear the sticky fail bits
[2]      write
[3]      read
[4]      compare the read data of this word's read when it appears
[5]      complement the background
[7:6]    background, 0 all zero, 1 0x55.., 2 0x33.., 3 0x0F..
[15:8]   address, a 64-word macro ignores words with address 64 or above
=======  =========================================================================

A word without the run bit leaves every macro to the function. Its write
reaches no macro, and its read is not compared. A fail bit stays set until a
word with the clear bit or a core reset.

The slice takes ``core_rst_n`` as a synchronous reset. ``bist_fail`` and the
event outputs (``rsv_valid``, ``pg_valid``, ``fetch_valid`` and ``invd_valid``)
read zero from the first rising edge of ``core_clk`` that samples it low until
the release. An invalidate in flight at a core reset returns no done (section
10.2).

11.3 Slots from the crossbar
----------------------------

The ``lk_`` ports carry one slot per pipe per cycle from the top's T4 register.

=========  =====  ===  ==================================================================
Port       Width  Dir  Meaning
=========  =====  ===  ==================================================================
lk_valid   2      in   the slot carries a new lookup or invalidate
lk_inv     2      in   invalidate, key in data[31:0] and identifier in data[47:32]
lk_set     16     in   set index from the hash
lk_port    6      in   request port, which is the result port of the lookup
lk_data    320    in   request as on ``reqN_data``
lk_rsv     2      in   reserved slot granted to the oldest queued slot request
=========  =====  ===  ==================================================================

11.4 Slot requests
------------------

The ``rsv_`` ports queue slot requests in a top FIFO of ``RSV_DEPTH`` (8) per
pipe. A slice sends at most one request event per pipe per cycle, keeps a
mirror of what it has queued and never has more than 8 outstanding. Grants come
in order, and a pair request is granted as two ``lk_rsv`` slots in consecutive
cycles. The top gives queued slot requests priority over new requests for the
pipe, and arbitrates repeated lookups per result port across all pipes one cycle
before T3.

============  =====  ===  ==============================================================
Port          Width  Dir  Meaning
============  =====  ===  ==============================================================
rsv_valid     2      out  a request event
rsv_pair      2      out  two consecutive slots, for a fill's read and write
rsv_replay    2      out  the slot produces a result on ``rsv_port``
rsv_port      6      out  result port of the repeated lookup
============  =====  ===  ==============================================================

11.5 Page queries and verdicts
------------------------------

The ``pg_`` outputs carry one page query per pipe per cycle from the S6 register
to the top's P1 register.

============  =====  ===  ==============================================================
Port          Width  Dir  Meaning
============  =====  ===  ==============================================================
pg_valid      2      out  a query
pg_op         6      out  operation, codes below
pg_index      78     out  page index, row [7:0] and page tag [38:8], row only for a scrub
pg_entry      128    out  page entry for operations 2, 3 and 4
pg_offset     54     out  byte offset, va[26:0]
pg_shift      8      out  page shift of the region
pg_write      2      out  the access needs a writable page
pg_status     8      out  status for operation 1
pg_tag        32     out  request tag
pg_port       6      out  result port
pg_slot       12     out  parking slot
============  =====  ===  ==============================================================

The operation codes are listed below. Operations 0 (on a hit), 1 and 2 produce a
result. Operation 0 that misses produces no result and returns ``pg_miss``. The
latency from T3 to R2 is the same on every pipe.

====  ==========================================================================
Code  Operation
====  ==========================================================================
0     lookup: read the page bank, compare and produce the result
1     result only, status not OK, no page read
2     carried: a repeated lookup that brings its page entry, no read
3     fill read, the first slot of a page fill
4     fill write, the second slot
5     scrub: write the row invalid
====  ==========================================================================

The verdicts return from the top as listed below.

===============  =====  ===  ===========================================================
Port             Width  Dir  Meaning
===============  =====  ===  ===========================================================
pg_miss          2      in   a page miss at P2, the slot stays parked
pg_miss_slot     12     in   its slot
pg_miss_index    78     in   its page index
pg_miss_shift    8      in   its page shift
pg_rel           2      in   a result of this bank left R2, release the slot
pg_rel_slot      12     in   the slot
===============  =====  ===  ===========================================================

11.6 Fetch requests
-------------------

The ``fetch_`` ports follow section 3.1 between slice and top. A transfer takes
place at an edge at which ``fetch_valid`` and ``fetch_ready`` are both high, and
the slice holds valid and its data up to that edge. The top drives
``fetch_ready`` from a register, high while its two-entry buffer for the set
bank has two free entries. The top builds the identifier from its generation,
the set bank and the entry, and the address from the configuration registers.

=============  =====  ===  ==============================================================
Port           Width  Dir  Meaning
=============  =====  ===  ==============================================================
fetch_valid    2      out  a fetch request
fetch_ready    2      in   the top can take it
fetch_page     2      out  0 descriptor by key, 1 page entry by page index
fetch_entry    8      out  miss entry
fetch_index    78     out  key in [31:0], or page index
=============  =====  ===  ==============================================================

11.7 Fills
----------

The ``fill_`` ports carry completions routed to the slice. The top sends a beat
only while it sees ``fill_ready`` high. Because that view is one cycle late, the
slice raises ``fill_ready`` only with room for two beats and keeps room for one
beat after it lowers it.

=============  =====  ===  ==============================================================
Port           Width  Dir  Meaning
=============  =====  ===  ==============================================================
fill_valid     2      in   one completion beat for the set bank
fill_entry     8      in   miss entry, from ``cpl_tid``
fill_error     2      in   host error, ``cpl_tuser`` high or ``cpl_tlast`` low
fill_data      320    in   descriptor [127:0] and its key [159:128], or page entry [63:0]
fill_ready     2      out  the slice can take at least two more beats
=============  =====  ===  ==============================================================

11.8 Invalidate done
--------------------

The ``invd_`` ports pass dones to the top's queue of ``INVD_DEPTH`` (2) per set
bank. The slice starts with two credits after reset, spends one per done and
regains one per ``invd_credit`` pulse.

=============  =====  ===  ==============================================================
Port           Width  Dir  Meaning
=============  =====  ===  ==============================================================
invd_valid     2      out  one done, sent only with a credit
invd_id        32     out  identifier of the invalidate
invd_credit    2      in   one done slot freed at the top
=============  =====  ===  ==============================================================

12. Testbench figures
=====================

The testbench prints each measured figure as one line of the form
``FIGURE name value``, with an integer value in decimal. The figures are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Line
     - Runs
     - Definition
   * - ``FIGURE pipe_lookups_per_kcycle``
     - ``test=workload``
     - floor(1000 x R / (8 x W)), where R is the number of results that leave
       in a window of W = 1,000 cycles. The window starts at the first result
       of the measured phase, in which every port sends in every cycle to its
       own pipe with keys and pages that hit, and the phase outlasts the
       window. At least 1,000.
   * - ``FIGURE lookups_per_kcycle``
     - ``test=workload``
     - floor(1000 x R / W) over the same window, 8,000 expected
   * - ``FIGURE hit_latency_cycles``
     - ``test=basic``, ``test=workload``
     - The longest latency seen from the acceptance cycle of a lookup to the
       cycle of its result, over lookups that hit their descriptor and page
       entry. 20 expected, at most 20.
   * - ``FIGURE bist_cycles``
     - ``test=bist``
     - ``core_clk`` cycles from the first flit of the ``BIST_CTRL`` start
       write on ``ring_in`` to the data flit on ``ring_out`` of the first
       ``BIST_STATUS`` read that shows done. At most 12,000.

A run without contention is one in which no two requests address one pipe in the
same cycle, no fetch or invalidate is outstanding in the measured phase, and
every lookup of that phase hits. Runs with contention do not print a latency.
With ``PIPES = 1`` the divisor 8 of the first figure becomes 4.
