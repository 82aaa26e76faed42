.. ---------------------------------------------------------------------------
.. 2026-12-24-top-routability.rst
.. Top global route: what it does to the clock tree and the buses
.. ---------------------------------------------------------------------------

=================================================
Run record: top global route and routability
=================================================

All runs below place the top against the slice of layout (g) (record
``slice-tree-2026-12-24``), four threads each. The figures come from the
flow's own stage reports; overflow is the sum of the congestion report's
overflow per gcell edge after the first global route.

1. The flow's global route on layout (5)
========================================

Layout (5) of ``top-route-2026-12-24`` had not been through the flow's own
global route stage. On its first routes, before any repair, timing fell far
below what the clock tree stage had read (-111.0 ps setup, -1.1 ps hold):

.. code-block:: text

   grt_route slow   setup  wns   -622.1 ps  tns  -1828923.9 ps
   grt_route slow   hold   wns   -259.2 ps  tns   -491215.3 ps
   grt_route fast   hold   wns   -333.4 ps  tns  -1273997.0 ps

The first repair round started from -848 ps and was stopped. The worst hold
path showed why: the capture clock passed a tree net whose global route
detours round the page macros.

.. code-block:: text

   clknet_7_1_0__033560_   82 um between its pins, 367 um routed, 265 um on M5
   clkbuf_8_2_0__033560_   273.5 ps at the fast corner (INVx11 at 18 fF)

Of the 2,945 clock nets, 1,257 were routed over twice their pin box plus
5 um. The tree's buffers stand in the page channels and the centre, where
the routes crowd, and the router gave up their wider rule there (GRT-0273).

2. Where the centre crowds
==========================

The overflow of layout (5) lay mostly at x = 303 to 314 um, y = 244 to
304 um, in the centre between the middle bank rows. The cells there stand at
the placer's target density of 55%, so the crowding is in the wires of the
crossbar multiplexers (OA332, OA222, AO221) and the buffers that repair put
among them, not in the cells. The placer's own estimate had put the top 1%
of the die at 12.5 times its routing target.

3. Routability-driven placement
===============================

The top's global placement now swells cells where its routes crowd
(``-routability_driven``). The estimate's top 1% fell to 8.3 times the
target, placement read -13.4 ps (TNS -140 ps), and the first global route
overflowed by 855 tracks, with the centre down from 897 to 110. After the
tree, setup was -132.2 ps and hold -35.3 ps slow and -41.4 ps fast. On the
global routes setup read -493.2 ps and hold -142.0 ps.

The flow's repair on those routes inserted 26,338 hold buffers in five
passes (18,325 in the first) and 2,992 setup buffers, left setup at -413 ps,
and its incremental route started from an overflow of 237,567 tracks; the
run was stopped. Repair on
routes that still detour sizes for wires that the detailed router will not
keep, and puts its buffers where the routes crowd. The global route stage
now takes a switch, ``route_repair``, that the top sets off; the slice keeps
its repair.

4. Narrow M6 straps
===================

Over the page macros M6 is the only horizontal layer, and the top's M6
straps (two of 0.544 um every 2.88 um) took about 20 of the 45 tracks in
each pitch. They carry current only the few um between an M7 strap and the
nearest M5 strap, so they are now 0.288 um wide. The top's IR estimate
(``make check-ir``) read 7.98% on VDD and 9.24% on VSS, against 7.97% and
9.23% with the wide straps.

With both changes (run (3)) the first global route overflows by 361 tracks:
about 180 in the west middle channel and at the west edge beside it, about
110 in the page channels of banks 1 and 2, and 11 in the centre. Placement
read -47.7 ps (TNS -1,232 ps), the tree -130.0 ps (TNS -69,599 ps) with hold
-10.5 ps slow and -27.3 ps fast, and the global routes -551.8 ps setup and
-105.7 ps hold (fast corner, functional mode). The top has 181,329 cells.

5. What the global routes miss
==============================

Of the 3,000 worst setup ends on the routes of run (3), 1,725 are on the
request buses from the west edge registers (``edge_data``) to the port
buffers in the spine, and 155 on the result buses back (``g_west`` to
``g_edge``); both cross the west slice column. One such wire:

.. code-block:: text

   rebuffer106224  (6.5, 270.5) um  BUFx16f
   rebuffer106225  (189.1, 270.0) um
   net104754       591.7 um routed: M7 277.0, M6 140.8, M2 72.4, M3 52.4, M5 29.6, M4 19.4
   delay           608.2 ps at the slow corner

The two ends stand 182 um apart at the height of the middle channel, and
the route climbs on M7 to find a free band track. Counting the top's nets
with pins at both sides of the west column (DEF of run (3)), 2,944 cross
it, against 14 bands of about 180 M6 tracks (2,520) and the three channels.
They do not cross where their pins stand: 606 of them have their pins'
mean height between y = 260 and 300 um, beside the middle channel, where
repair placed the buffers of several ports. The east column carries 1,082.

The worst hold ends are ``fetch_ready`` and the completion inputs
(``cpl_*``), whose registers sit behind clock gates whose subtrees come
late on the detoured tree nets; the flow repairs no hold on these routes.

6. Estimates across the slices
==============================

The layout tool's estimate led each wire round the places where every layer
of one direction is closed (its message EST-0332), and over a slice only
the M6 bands run along x, so repair buffered the crossing buses as if they
ran round through the middle channel. Port 2's bit above had buffers at
y = 242 and 270 um, although its edge register stands at y = 185.5 um and
its port buffer at 148.5 um. The top now asks for estimates that take such
nets straight across (``route_estimate straight``, a hook whose plain
OpenROAD default is the Steiner estimate). Run (4), on the layout of (3):

* placement -97.4 ps (TNS -1,826 ps);
* first global route 4 tracks over, setup -236.8 ps and hold -66.0 ps on the
  routes; the request buses are no longer among the worst ends.

Under that estimate the tree builder priced its trunks by the clock wire
setting alone, and the tree came out at 1,080 to 1,119 ps (685 to 700 ps in
run (3)), with the top's registers at about 1.25 ns on the routes.

7. Tree on the default estimate
===============================

The tree is now built on the default estimate and the rest of the stage
goes on with the straight one. Run (5), on the placement of (4): tree
latency 672 to 688 ps, setup -166.2 ps and hold +5.3 ps slow and -1.1 ps
fast after the tree; on the first global routes 8 tracks over, setup
-224.4 ps (TNS -257,594 ps), hold -1.3 ps slow and -20.4 ps fast. This is
the layout that landed.

The worst ends on its routes:

==================================================  =========  ==========
From, to                                            Worst ps   Ends
==================================================  =========  ==========
completion router slice stage to ``u_slice0``       -224.4     59
invalidate-done logic                               -194.1     13
page-entry macro write data                         -191.8     394
``fetch_ready`` into the fetch arbiter              -169.7     87
result stage W1 to W2                               -158.0     44
completion inputs into the completion skid          -146.8     320
request inputs into their edge registers            -139.7     1,280
==================================================  =========  ==========

The first is a clock matter: the completion router's register reaches the
clock at 868 ps and slice 0's pin at 434 ps, 434 ps apart against the 312 ps
of the slice's insertion. The tree's registers average about 770 ps after
the tree, and the slice lines aim at that mean, but the top's registers at
the slices' pins are among the latest (856 to 868 ps). The page-entry ends
run from a BIST collar control register through one BUFx24 into 265 collar
multiplexers (342 ps on that net) and three hold buffers in front of each
macro input. The flow repairs none of these on the global routes.

8. Tried and not kept
=====================

Two runs aimed the slice clock lines again at the end of the tree stage,
against the mean of all the tree's registers (run (6): -262.9 ps on the
global routes) and against the registers within 40 um of each slice (run
(7): 2,903 to 5,536 registers at 760 to 778 ps, one delay buffer added in
all, -220.6 ps and 10 tracks over). The registers near a slice average the
same as the whole tree, so neither moved the lines, and neither change
landed.

Run (8) took the global routes of run (5), 8 tracks over, and let the
stage repair them (``route_repair 1``). Its first round inserted 24,066 hold
buffers and 4,912 setup buffers, its incremental route started from an
overflow of 216,829 tracks, and setup fell to -1,171.0 ps; the top keeps
``route_repair 0``.

9. Open
=======

The top is not routed in detail: on its global routes it misses setup by
224 ps, past the -200 ps at which the flow starts the detailed route, so the
detailed route, GDS and sign-off of the top have not run. The next steps
that these runs point to:

* repair on the global routes that does not bury them in hold buffers:
  run (8) shows that the flow's repair still does, even on routes 8 tracks
  over, and the -20 ps of hold behind it come from inputs and macro inputs;
* aim the slice clock lines at the registers that exchange data with each
  slice, which come late in the tree, or bring those registers to the mean;
* the BIST collar control nets, which need a buffer tree of their own, and
  hold padding on macro inputs that costs their setup paths;
* a shallower top tree.
