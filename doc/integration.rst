===========================================
Memory-key context cache: integration notes
===========================================

1. Design
=========

The memory-key context cache (MKC) is one hard block of the host adapter, placed
once. It translates memory keys for the eight transport engines on its west
edge, fetches descriptors and page entries through the DMA engine on its east
edge, and takes configuration and BIST commands from the register ring on its
south edge. It is delivered as the top ``mkc_top`` with four instances of the
partition ``mkc_slice`` inside. The ports, their rules and the outcome of every
request are given in the interface specification, and the structure and
budgets in the specification. These notes list what the chip must provide and
what it receives.

2. Clocks
=========

The chip must provide the clocks listed below. Each is taken as an ideal clock
at its pin on the south edge, and the block builds its own trees.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.5625 GHz
     - Four times the 390.625 MHz MAC clock. Setup uncertainty 19 ps, hold
       8 ps. Must run during every reset.
   * - ``ring_clk``
     - 250 MHz
     - Asynchronous to the core clock. Must run during every reset.
   * - ``scan_clk``
     - 100 MHz
     - Asynchronous. Needed only in shift mode, and may be stopped otherwise.

The block has no port on the MAC clock. In shift mode the block runs its core
and ring trees from ``scan_clk``, so ``core_clk`` and ``ring_clk`` may then be
stopped.

3. Resets
=========

3.1 Sequencing
--------------

Both resets are active low and may be asserted at any time. The block
synchronizes their release. The sequences that the chip must follow are listed
below, and the minimum lengths are those of the interface specification
(section 10.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Sequence
   * - Power-up
     - Assert both resets with all clocks running and release them after both
       minimum lengths, overlapping by at least 16 ``core_clk`` cycles. No
       other reset defines the block's state at power-up.
   * - Configuration
     - After every core reset, write ``DESC_BASE`` and ``PAGE_BASE`` through
       the ring before sending lookups that can miss, because a core reset
       clears them.
   * - Entering or leaving BIST
     - Assert ``core_rst_n``, change ``bist_mode``, release. Enter BIST only
       when every fetch has its completion. BIST may then be left at any
       time. Read ``BIST_STATUS`` and ``BIST_FAIL`` before leaving BIST,
       because the core reset that ends it clears them.
   * - Entering or leaving shift mode
     - Assert both resets, change ``test_mode``, release both together. The
       combined reset is needed after shift mode.

3.2 Core reset spacing and fetch round trip
-------------------------------------------

The block tells completions from before a core reset apart by one generation
bit, so every completion of a fetch sent before a core reset must be
transferred before the next core reset is asserted. Two rules give this, and
the chip must keep both.

* The DMA engine returns the completion of every fetch within 4,096
  ``core_clk`` cycles of the fetch transfer.
* A core reset is asserted no earlier than 4,096 ``core_clk`` cycles after the
  readies rose following the previous core reset. The core reset that leaves
  BIST is exempt.

Cycles in which the block holds ``cpl_tready`` low are counted in neither
figure. After a core reset the block takes and discards old completions without
waiting for its pipes, so they drain within the round trip. A combined reset
adds a quarantine of 4,096 cycles in which every completion is discarded, which
covers completions of the old generation 0.

4. DMA engine
=============

4.1 Fetches
-----------

The block sends fetch requests on ``fetch_valid``, ``fetch_ready`` and
``fetch_data`` with the valid and ready rules of the interface specification
(section 3.1). A fetch names the host byte address of one entry, its kind and an
8-bit identifier (interface specification, section 4.4). At most 128 fetches are
outstanding. ``fetch_ready`` must come from a register, because no path may run
combinationally through the DMA engine between the block's ports.

4.2 Completions
---------------

The DMA engine must answer every fetch with exactly one AXI4-Stream beat, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Content
   * - ``cpl_tdata[63:0]``
     - For a page fetch, the 8-byte page entry at the fetch address
   * - ``cpl_tdata[159:0]``
     - For a descriptor fetch, the first 20 bytes of the 64-byte entry at the
       fetch address, with the descriptor in [127:0] and its key in [159:128]
   * - ``cpl_tdata[511:160]``
     - Any value, ignored
   * - ``cpl_tid``
     - The identifier of the fetch, unchanged
   * - ``cpl_tlast``
     - High. A beat with it low is taken as a host read error.
   * - ``cpl_tuser``
     - High for a host read error, with ``cpl_tdata`` of any value

Byte i of an entry goes to bits 8i+7 to 8i. Completions may return in any
order. The DMA engine must keep ``cpl_tvalid`` and the beat stable until
``cpl_tready`` is high, and must send no completion for an identifier that is
not outstanding, apart from those of a fetch from before a core reset.

4.3 Host tables
---------------

The descriptor table holds one 64-byte entry per value of key[31:8] from
``DESC_BASE``, and the page table one 8-byte entry per page index from
``PAGE_BASE``. Software that changes an entry must then invalidate the key, and
for a page entry one key of every set bank whose lookups may have used it
(interface specification, section 6.2).

5. Register ring
================

The block is node 0x21 of the register ring, on the south edge and on
``ring_clk``. The ring master must have at most one packet on the ring, and must
send the two flits of a packet in consecutive cycles. The node returns a packet
addressed to it within 16 ``ring_clk`` cycles, or 16 cycles after the end of a
core reset, and forwards every other flit one cycle later. After a ring reset,
the master must wait until the fourth rising edge of ``ring_clk`` after the
release before it sends a flit. The ring's own budgets are 1.6 ns each way.

6. Pins
=======

6.1 Top
-------

The pins of ``mkc_top`` stand on the die edges listed below.

=========  ==============================================================================
Edge       Pins
=========  ==============================================================================
west       ``reqN_*``, ``resN_*``, ``inv_*``, ``inv_done_*`` (2,139 signals)
east       ``fetch_*``, ``cpl_*`` (622 signals)
south      ``ring_*``, ``test_mode``, ``bist_mode``, ``scan_en``, ``scan_in``,
           ``scan_out``, clocks and resets
north      none
=========  ==============================================================================

West and east pins are placed on the tracks of the M6 bands and of the
horizontal channels, so the chip's wires must reach them horizontally on M4 or
M6. The pin order is delivered with the block.

6.2 Slice
---------

The partition pins of ``mkc_slice`` are of concern only inside the block.
Functional pins stand on the slice's spine edge and test pins on its south
edge, and the east instances are mirrored about the vertical axis.

7. Supplies
===========

The supply nets are ``VDD`` and ``VSS``. The slice's supply pins are on M6, and
the top joins them by vias to its M7 straps, which run over the whole die. The
top's supply pins are on M7, and the chip's upper grid must feed them along the
straps. Static IR drop inside the block is limited to 1% in a slice and 2% at
the top, so the chip grid must hold its own drop at the block's M7 pins within
the chip's share.

8. Slice abstract
=================

The slice abstract obstructs M1 to M5 over its whole area and M6 outside eight
horizontal bands, each 11.52 um tall and repeating every 34.56 um from 2.432 um
above the slice's lower edge. Inside the bands M6 is free for the top's buses, which
cross the slice columns there. The top does not route on M6 over a slice outside
the bands, and M7 is free over the slices except for the top's own straps.

9. Hand-off views
=================

The Makefile builds the views listed below from the signed-off databases, for
the top and for the slice. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The top with the slices and macros merged in
   * - LEF
     - Abstract of the top and of the slice, with pins, supply pins and
       obstructions
   * - Liberty
     - Timing models of the top and of the slice at the slow and fast corners
   * - Netlist
     - Verilog of each level after routing, with scan stitched
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints of each level, one file per mode (``func``, ``bist``,
       ``shift``)

The views are built from the best routed database until the block is signed off,
and the README then says that it is not signed off.
