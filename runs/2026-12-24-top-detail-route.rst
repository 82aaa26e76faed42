.. ---------------------------------------------------------------------------
.. 2026-12-24-top-detail-route.rst
.. First detailed routes of the top and what they ask of the flow
.. ---------------------------------------------------------------------------

==================================================
Run record: first detailed routes of the top
==================================================

The top had never been routed in detail: the flow refuses to start below
-200 ps on the global routes, and the landed layout read -224.4 ps. Each run
below started the detailed route from a scratch copy of the configuration
with the gate lowered, so that the router's own count could judge the
global route. All place, tree and global route runs used four threads, the
detailed routes six or eight. The slice is that of layout (g).

1. The landed layout
====================

On the global routes of ``top-routability-2026-12-24`` (5), reproduced
exactly (-224.4 ps, -20.4 ps, 8 tracks over), the detailed route stopped
after its first pass, 9.5 minutes at eight threads:

.. code-block:: text

   Number of violations = 1046907.
   violations are left after 0 rounds; this layout does not close.
   Why: 193996 nets met in far more places than rounds can part.
   M6 1399812 um (36%), M7 1382023 um (36%) of 3807066 um

Nine in ten violations lay in the spine (x = 175 to 400 um), most of them
shorts on M6 and M7, up to 87,000 in the 50 um square at the centre of the
spine. The violations there were signal shorts, not shorts to the grid. Two
causes were found in the scripts:

* After global placement every top net longer than 40 um was held to M6 and
  M7 (28,116 nets), the spine's own nets too, so the two layers carried 72%
  of the wire while M2 to M5 in the spine stayed light.
* The global route left M6 and M7 unadjusted and M2 to M5 at 10%, and filled
  the spine centre to its capacity. Its overflow of 8 tracks foretold
  nothing about the detailed route.

2. Long nets held only where they cross a slice
===============================================

The rule now holds to M6 and M7 only the long nets whose pins lie on both
sides of a slice or over it (2,965 nets, 25,151 others left free), and the
global route keeps back 30% of the tracks on every layer. Placement read
-50.3 ps (TNS -797 ps), the tree stage -235.4 ps, and the global routes
-478.5 ps setup and -31.3 ps hold with 4 gcell edges short. The detailed
route's first pass ended at 924,111 violations and its first repair pass at
265,441, a quarter of run (1), and then stopped. A second call on
those wires rose to 676,644 by its third pass and was stopped.

3. Delay cells for hold, and a fanout limit
===========================================

After the tree, hold repair had put 27,997 buffers into the top, about five
on each request input bit (6,686) and on each page-bank input from a slice
(7,397). With the kit's delay cells allowed in that repair, 13,803 cells do
the same (4,178 HB1, 2,682 HB2, 4,015 HB3, 2,400 HB4 and 528 buffers). A
limit of 32 loads in the repair after the tree split the page-entry collar
select, which had one buffer for 265 multiplexers (342 ps); the worst path
into a page-entry macro's write data went from -191.8 ps to -76.8 ps on the
global routes, and it now starts at the tag macro. The tree stage read
-236.9 ps with 188,724 cells.

This run kept 30% back only between the slice columns (10% on M2 to M5 and
none on M6 and M7 elsewhere): setup -388.6 ps on 12 short edges, and the
detailed route went from 597,983 to 749,129 and then 662,018 violations,
with the channels beside the west slices crowded. It was stopped.

4. Wider centre
===============

The centre region, which holds the crossbars, the completion router and the
invalidate-done logic, took in the gaps on both sides of the middle bank
rows and the strip east of the east banks, 2.4 times its area. The global
route had half as many crowded tracks (26,286 over 115% against 53,837), but
placement read -262.6 ps, the tree stage -515.8 ps and the global routes
-800.4 ps setup and -162.0 ps hold. Not kept, not routed.

5. Landed: runs (2) and (3) together
====================================

The placement of run (2), the tree stage of run (3) and 30% kept back on
every layer. On the global routes:

.. code-block:: text

   grt_route slow   setup  wns   -622.5 ps  tns  -350459.5 ps
   grt_route slow   hold   wns     -2.3 ps  tns       -6.1 ps
   grt_route fast   hold   wns    -14.3 ps  tns     -557.0 ps
   3 gcell edges short of free tracks

The worst paths are the request and result wires of port 5 that cross slice
1 and must leave its full bands (-622.5 ps from a W1 register to its output
register), the ring node's header to its core registers (-201 ps) and the
request inputs, whose edge registers see the clock about 125 ps before the
register that the input budget counts from, behind four delay cells
(-114 ps). The detailed route, 17 minutes at six threads, did two starts:

.. code-block:: text

   Number of violations = 1115848.    first pass
   Number of violations = 273868.     first repair pass, start again
   Number of violations = 179011.
   Number of violations = 737000.
   Number of violations = 933174.
   Number of violations = 187089.     at its end

The configuration of run (5) is that of commit ``fa257eb``. Of the 187,089
left, 90,354 lie in the spine (42,114 in the band between
the middle bank rows), 63,009 in the horizontal channels beside the west
slices (south, middle and north), 24,954 in the west edge channel and 4,705
over the west slices' bands. The east side holds 4,064.

6. Looser skew limit
====================

Run (5) with a clock skew limit of 50 ps instead of 20: the tree's latency
stayed at 653.8 to 688.9 ps (662.0 to 688.3 ps at 20 ps), and setup on the
global routes was -568.7 ps. The limit does not set the tree's depth. Not
kept.

7. Full bands
=============

Run (5) with M6 and M7 unadjusted over the slices and 30% kept back on them
everywhere else: the global routes read -365.3 ps setup and -18.3 ps hold,
with 2 short edges, since the crossing wires stay straight. The detailed
route went from 529,583 to 540,962 and 574,818 violations and was stopped.
Not kept.

8. Crossing nets on M4 to M7
============================

In run (5) the violations beside the west slices were M6 shorts in the
horizontal channels (20,500 of 23,401 in the middle channel) and M7 shorts
in the west edge channel and at the spine edge: the crossing nets, held to
M6 and M7, could turn only on M7 and run along a channel only on M6. On the
tree database of run (5), the 9,355 nets under that rule (the crossing nets
and their buffered parts) were allowed M4 to M7 instead, and the flow's
global and detailed routes were run again:

.. code-block:: text

   grt_route slow   setup  wns   -371.8 ps  tns  -313098.4 ps
   grt_route fast   hold   wns     -5.5 ps  tns     -151.8 ps
   0 gcell edges short of free tracks
   Number of violations = 264265.     first repair pass
   Number of violations = 45263.
   Number of violations = 14733.
   Number of violations = 14567.      at the router's time limit of 20 minutes

The channels beside the west slices emptied. Of the 14,567 left, most lie
where the column between the bank pairs meets the band between the middle
bank rows (x = 300 to 310 um, y = 250 to 260 um: more nets than tracks), and
the rest in the spine centre and the west middle channel.

9. Run (8) from the start
=========================

Commit ``49dea13`` places the crossing nets on M4 to M7 from the start.
Placement read -65.6 ps (TNS -935 ps), the tree stage -246.6 ps with a tree
of 712.5 to 741.7 ps, and the global routes -565.2 ps setup and -6.1 ps hold
with one short gcell edge. The worst paths on them are again wires that
cross the west slices (-565.2 ps from a W1 register of port 3 to its edge
register), then the invalidate-done logic (-264.3 ps) and the ring node's
header into its core registers (-261.2 ps). The detailed route, given 40
minutes at five
threads, still converged when its time ran out:

.. code-block:: text

   Number of violations = 298600.     first repair pass
   Number of violations = 42673.
   Number of violations = 9007.
   Number of violations = 4021.
   Number of violations = 2475.
   7958 violations are left after 4 rounds; the router was stopped.
   Why: it was stopped (2475 to 1988 in 16 passes). Cure: more time, while the count falls

Of the 7,964 counted at the end, 5,174 are dead ends of wires that the
stopped pass left unfinished. Nearly all lie in the spine centre, where the
column between the bank pairs meets the middle band (x = 290 to 320 um,
y = 250 to 300 um), as ``doc/images/mkc_top_route_drc.png`` shows (drawn
by ``scripts/drc_map.py`` from this route's report). The top's route stage
now allows the router an hour.

10. A second call on the route of run (9)
=========================================

A further detailed route on the wires of run (9), from a scratch script at
six threads, went on for 19 minutes and ended on its own:

.. code-block:: text

   946 violations are left after 19 rounds; this call does not close the route.
   Why: the count falls too slowly to reach 0 (726 to 788 in 16 passes).

All 946 lie in the spine centre, at x = 300 to 350 um and y = 200 to
300 um, 297 on M4, 234 on M2 and 147 on M6. The route there needs more room,
not more time.

What is open
============

The top still does not route in detail, so it has no GDS and no sign-off
run. The route of run (9) was stopped by its time limit while its count
still fell, and a second call settled at 946 violations, all in the spine
centre, where the column between the bank pairs meets the middle band (the picture shows
slices in blue, page macros in green, violations from dark red to yellow on
a log scale). The global route's figures
stay estimates until a detailed route closes, and setup on them is still
missed by over 500 ps, mostly on the wires that cross the west slices.
Nothing in this record was checked by sign-off.
