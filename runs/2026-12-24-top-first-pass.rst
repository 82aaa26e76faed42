.. ---------------------------------------------------------------------------
.. 2026-12-24-top-first-pass.rst
.. The top's first GDS and sign-off run, and room in the middle band
.. ---------------------------------------------------------------------------

=====================================================
Run record: the top's first full pass and its route
=====================================================

The top had been routed in detail only from scratch scripts (record
``top-detail-route-2026-12-24``). This record covers the first route,
fill, GDS and whole sign-off run of the top from the flow itself, the faults
that the sign-off run found in the flow, and the two floorplan changes that
let the top's detailed route close. The flow's own stages ran at four
threads, the scratch runs at eight. The slice is that of layout (g), signed
off in ``slice-signoff-2026-12-24``.

1. Route, fill and GDS in the flow
==================================

For the first full pass the route stage calls the router a second time on
its own wires when violations remain, and the top lets violations through
its route and final stages (``route_allow_violations``) so that fill, GDS
and sign-off can judge them (commit ``8373c07``). The route starts at
-1000 ps. On the global routes of run (9) of the earlier record, unchanged,
the first call ran for its hour and the second settled:

.. code-block:: text

   Number of violations = 298600.   first pass
   Number of violations = 42673.
   Number of violations = 9007.
   Number of violations = 4021.
   Number of violations = 2475.
   Number of violations = 1022.
   route: 915 router violations after the first call
   route: 749 router violations left, passed on to sign-off

The first call was stopped by its time limit after 7 rounds, still falling
slowly; the second ended on its own after 11 rounds, the count no longer
falling.

Of the 749, 700 lie at x = 300 to 320 um, y = 240 to 280 um, where the
column between the bank pairs meets the middle band
(``doc/images/mkc_top_route_drc.png``, drawn by ``scripts/drc_map.py``). The
final stage then stopped in extraction, which refuses a layout with shorts:

.. code-block:: text

   final: 749 router violations after fill

The extractor reported 279 faults of the layout and kept no parasitics.

A level that lets violations through now keeps its final timing on the
placement estimate instead (commit ``9ad991b``). With that, the final stage
read -243.3 ps setup at the slow corner and +6.8 ps hold at the fast corner,
and the GDS merge wrote the top.

2. Sign-off run of the first full pass
======================================

``signoff run signoff/mkc_top.toml -j 7`` ran whole on that GDS (commit
``9ad991b``), with the slice's run of ``slice-signoff-2026-12-24`` in
place under ``build/signoff/mkc_slice`` (same GDS, compared by hash).

The run did not end. About 2 h 43 min in, while the flow's own route of
the next layout and two ``--only`` runs went on beside it, the kernel's
out-of-memory killer ended the run's main process (23 GB resident), so it
gave no verdict; its DRC had checked 318 of its 672 windows, and the timing
audits of the bist and shift modes were left running alone and were
stopped. A top sign-off run needs the machine's memory to itself. The checks
that had finished are listed below (times from the start of the run).

============  ========  =========  ===============================================
Check         Verdict   Time s     What it found
============  ========  =========  ===============================================
lock          PASS      0
size          PASS      94         cells inside the slices not counted
rtl           ERROR     104        netlist unreadable (below)
structure     ERROR     104        as above
equiv         ERROR     104        as above
crossings     ERROR     104        as above
design        PASS      105
bench         PASS      225        17 of 17
coverage      PASS      277
placement     PASS      659
gatesim       ERROR     870        12 of 13; the final netlist unreadable
grid          PASS      1087
lvs           FAIL      1463       mirrored slices misplaced in the GDS (below)
mutants       PASS      2322
power         ERROR     3267       netlist unreadable
ir            ERROR     3267       netlist unreadable
macros        PASS      5199       15 of 15
parasitics    FAIL      5859       scan_lockup_70 without parasitics
electrical    FAIL      5861       965 pins over the 0.32 ns slew limit at SS
slack         FAIL      5939       48 of 63 items
corners       PASS      5946
============  ========  =========  ===============================================

On the extracted layout the worst setup slack in func mode was -377.5 ps at
SS (-235.1 ps TT, -148.3 ps FF), from ``u_res_xbar.g_west[3].data[31]`` to
``u_res_xbar.g_edge[3].data[31]``, with 6,110 of 63,514 endpoints missing
at SS. Hold missed by 0.8 ps at SS and 13.6 ps at FF (651 endpoints, the
request inputs into their edge registers). DRC, routing, clocks, sdc,
constrained, exceptions and levels gave no result.

It found two faults of the flow, both mended (commit ``688d783``); the
``--only`` runs of section 5 read the new netlist and the new GDS:

* The scan stitch named a lockup latch and its output net alike
  (``scan_lockup_70``). The Verilog reader refuses the netlist, so rtl,
  structure, equiv, crossings, gatesim, power and ir could not run, and the
  net has no parasitics. The net is now ``scan_lockup_q_N``; the slice has no
  lockup latch and its netlist is unchanged.
* The GDS merge passed relative LEF paths to the DEF reader, which looks
  for them beside the DEF. It missed the slice's LEF, placed an empty
  stand-in, and put both mirrored slices a slice's width west of their
  places:

  .. code-block:: text

     fail gds/cells: 4 cells differ between the GDS and the database: u_slice2 (mkc_slice) is not at its place in the GDS, ...
     fail gds/wires: 872 wires, vias or pins of the database are missing from the GDS: on M4 at 252.638 487.392 um, ...

  The 872 missing shapes were the page-macro vias of section 5, not the
  slices. The merge now makes the paths absolute and stops on a missing LEF. On the
  same DEF it puts the east slices at x = 408.714 to 581.784 um, and the
  slice's own GDS comes out with the same geometry as before (compared shape
  for shape with the layout reader).

3. Room where the column meets the middle band
==============================================

The route's last violations and the global route's overflow both stood at
the mouth of the column between the bank pairs, where the crossbar logic of
the centre region packed to 50 to 66% beside the band. Two changes were
tried from scratch copies at eight threads, each judged by the detailed
route:

(a) Partial placement blockages at 35% over both mouths of the column and
    the band beside them (46 by 57 um across the band, 22 by 24 um into the
    column), released after global placement. The cells there fell to 15
    to 30%, the setup slack improved, and the route fell to 47 violations,
    all at the band's west end (x = 230 um), where the crossbar logic now
    packed to 75 to 96% after the tree (commit ``99a221b``).
(b) As (a), with the page banks beside the middle of the die (pipe 1 of the
    lower slices, pipe 0 of the upper ones) 12.15 um further out, toward
    their pipes' pins. The middle band grows from 57.1 to 81.4 um and the
    route closes in its fifth pass (commit ``005825f``).

The table gives the flow's figures for each (slow-corner setup, fast-corner
hold, global route without repair).

=======================  ===========  ============  ============  ===========  ===========  ============
Layout                   Placement    Clock tree    Global route  Global hold  Edges short  Route
=======================  ===========  ============  ============  ===========  ===========  ============
run (9), first pass      -65.6 ps     -246.6 ps     -565.2 ps     -6.1 ps      1            749
(a) junction caps        -41.8 ps     -186.2 ps     -325.5 ps     -20.8 ps     6            47
(b) caps, banks out      -76.2 ps     -151.1 ps     -260.7 ps     -8.8 ps      0            0
=======================  ===========  ============  ============  ===========  ===========  ============

The route of (b) counted 58,807 violations after its first pass, 1,816,
512, 189, 65, 5 and then 0, in 21 minutes. The placements of (a) and (b)
came out the same at four threads in the flow as at eight in the scratch
runs (-41.8 ps and -671.6 ps TNS for (a), -76.2 ps and -1,718.1 ps for (b)),
so the thread count does not move placement. The wider band costs 34 ps at
placement against (a) but gains 35 ps after the tree and 65 ps on the
global routes, and hold after the tree is missed by up to 9.4 ps.

4. The routed top in the flow
=============================

From commit ``005825f`` the flow itself (four threads, floorplan to GDS)
reproduced the scratch run of (b) stage for stage and routed the top
without a violation:

.. code-block:: text

   Number of violations = 58807.   first pass
   ...  10214, 1816, 512, 189, 65, 5
   Number of violations = 0.
   route: 0 router violations
   final: 0 router violations after fill
   final: 0 antenna violations
   final: 0 wiring faults

The route took 43 minutes. On the extracted layout the final stage read
-185.2 ps setup at the slow corner (TNS -190,990 ps; slice 2 into the
request crossbar's slot-request queue of pipe 5, then port 3's result
path at -167.5 ps), -3.6 ps hold at the fast corner and -83.3 ps in shift
mode at the slow corner (the ring node's acknowledge into its
synchronizer). 772 pins exceed the slew limit, up to 4.19 ns, because the
top repairs nothing on its routes. The layout picture is
``doc/images/mkc_top.png``.

5. Sign-off checks on the routed top
====================================

``signoff run signoff/mkc_top.toml --only rtl,structure,equiv,crossings,lvs,routing``
on that layout read its netlist for the first time:

* structure failed on the scan lockup latch, ``fetch_data[95:73]`` (zero by
  the interface) and ``cpl_tdata[511:160]`` (ignored), and crossings on
  the ring node's handshake, held header and data and the two reset
  synchronizers, none of them listed in the configuration. With the
  entries of commit ``9038113`` a second ``--only structure,crossings`` run
  passed both (7 of 7, 12 of 12).
* rtl and equiv failed on the same points:

  .. code-block:: text

     fail registers: 3 of 28544 registers' next states differ from the RTL: g_bank[1].u_bank.u_entry.g_gate.u_gate.u_icg, ...
     fail macros: 9 of 6584 macro inputs differ from the RTL: g_bank[7].u_bank.u_tag.u_macro/clk, ...

  The clock tree stage had hung each macro clock pin and macro gate on the
  nearest tree net of any subtree, gated or not, so five tag macros and
  three entry gates took the clocks of request-skid and spare gates. The
  walk that tells a net's gate also stopped at the top's clock multiplexer
  and called it a gate. Commit ``ea422ce`` restricts macros and blocks to
  the ungated tree and stops the stage on a macro left under a gate. A
  scratch copy of that walk over the tree of ``005825f`` lists the tag
  macros and entry gates under skid and spare gates; over the tree built
  with the change it lists only the entry macros under their own entry
  gates, as the RTL has them. The stage's own stop was not seen to fire,
  since the corrected tree gives it nothing to stop on. The slice's tree
  comes out byte for byte the same, and the top's tree reads -149.7 ps
  setup and -5.1 ps hold (was -151.1 ps and -9.4 ps), run (c) of the table.
* routing errored: the rule check of one tile was killed by the kernel's
  out-of-memory killer (13 GB) while the flow's route and another
  ``--only`` run went on beside it. It was not run again.
* lvs passed the cells and the traced connections, with the mirrored
  slices now in place, but found 872 shapes of the database missing from
  the GDS: 436 M4-M5 vias of the page macros' grid whose M4 came out
  104 nm wide for 106 nm. The slice's GDS holds via cells of the same
  names with other shapes, and the merge let them replace the top's.
  Commit ``a8b09fc`` renames the level's own via cells before a block's GDS
  is read. The GDS merged again from the same DEF passed (``--only lvs``,
  7 of 7, 1,496 s).

6. What is open
===============

* The top has not been rebuilt from the corrected clock tree to GDS, so no
  layout of the top has yet passed rtl and equiv, and no whole sign-off run
  of the top has ended: the first was killed for memory (section 2).
* Setup is missed by 185.2 ps and hold by 3.6 ps (83.3 ps in shift mode) on
  the routed layout, and 772 pins exceed the slew limit; the top repairs
  nothing on its routes, since repair on the global routes once buried them
  (record ``top-detail-route-2026-12-24``). A scripted repair on the routed
  database is the next step.
* The scratch runs of (a) and (b) used eight threads; the flow's runs at
  four threads repeated their placement, tree, global route and route
  counts exactly.
* CI as a whole was not rehearsed on these commits, and its equivalence
  check of the top reads the placed netlist, so the clock tree fault of
  section 5 could not show there.
* The check that stops the clock tree stage on a macro under a gate was not
  seen to fire in the flow; the same walk was seen to list the faulty pins
  on the tree of ``005825f`` from a scratch script.
