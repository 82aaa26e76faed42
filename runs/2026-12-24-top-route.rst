.. ---------------------------------------------------------------------------
.. 2026-12-24-top-route.rst
.. Top bands, slice clock lines and first route
.. ---------------------------------------------------------------------------

=================================================
Run record: top band tracks, clock lines, route
=================================================

All runs below place the top against the slice of layout (g) (record
``slice-tree-2026-12-24``).

1. Result transport registers
=============================

The channel between the west slices held all 16 result transport registers
(W1 and W2 of eight ports), and on the earlier RTL it asked for 3,673 nets
across 1,838 tracks. W1 of each port now stands in the spine's west gap
nearest the port's pins, with that port's buffer, and W2 in the west edge
channel beside the pins, with the output register. Each port's result bus
then crosses the column on the bands beside its own pins.

2. Power straps in the bands
============================

The global route still overflowed, with 644,467 tracks over on the first
routes, nearly all of it horizontal in the channels between the slices
(about 3,000 tracks over in every 20 um of the middle channels). The top's
grid was found to hold 132 M6 straps across the whole die, eight in each
free band of every slice, because the grid builder fills every M6 track
that the slice's abstract leaves open:

.. code-block:: text

   M6 straps over the die width at y = 30.88, 32.32, ... 40.96 um
   band 0 of u_slice0: y = 30.464 to 41.984 um

Every band was taken, so every bus that crosses a column had only the
channels. The grid is now built with the band tracks blocked on M6 from the
die edge to the spine, and the blocks are taken away once it stands (28
bands). The first routes then overflowed by 513,811 tracks and ten rounds
brought this to 9,678 tracks on 8,610 gcell edges, still in the middle
channels and in the column between the bank pairs. Placement read -83.5 ps
(TNS -512 ps) where it had read -108.1 ps with the straps in the bands.

3. Slice clock pins
===================

The top's tree reaches its registers at about 560 to 650 ps at the slow
corner, and a slice's pin must see the clock the slice's insertion delay
(312 ps) before them. Hanging the pins on tree nets, as for the page macros,
left them at 274 to 391 ps against an aim of about 230 ps and loaded the
nets they took. Each slice pin now gets a buffered line of its own (BUFx12f
every 80 um) from the root or from the strong tree net that reaches it
first. The lines gave the following arrivals after the tree.

==========  ==========  ==========  =========================================
Slice       Arrival ps  Aim ps      Note
==========  ==========  ==========  =========================================
u_slice0    302.1       264.3       lower west
u_slice1    434.4       264.3       upper west, farthest from the root
u_slice2    256.3       264.3       lower east, one delay buffer
u_slice3    331.8       264.3       upper east
==========  ==========  ==========  =========================================

The upper slices stay late by 68 and 170 ps, which the paths out of them pay.

4. Constraints and clock gates
==============================

After the tree the reset inputs missed their one-period bound by 404 ps,
because their input delay counted from the tree's mean arrival (712 ps)
while the bound ignores clock latency. Their input delay now counts from
the clock's edge at the port. The east input ``fetch_ready`` reached the
enable of a clock gate that runs 200 ps ahead of the registers and missed
by 128 ps, and the RTL change of the fetch queue takes it off the enable.
Port registers stay within 7.3 ps of their mean after the tree.

5. Channels between the slices
==============================

With the bands free, the overflow left was horizontal, in the middle
channels of both columns. The nets that crossed the east middle channel
were chains of repair buffers (``load_slew*``, ``rebuffer*``) that repair
had placed in the channel, where a soft blockage still lets it place them,
for the buses that cross the column. Each buffer pulled its wires off the
bands into the channel. The channel blockages are now hard, split at the tap
cells, which a hard blockage may not cover. The table gives the figures of
each step, all against the slice of layout (g), with channels of 11.88 um
from the second row on.

==============================  ==========  =========  ==========  =======  ===================
Top layout                      Stage       WNS ps     TNS ps      Hold ps  Overflow (tracks)
==============================  ==========  =========  ==========  =======  ===================
straps in the bands             placement   -108.1     -2,008      -        644,467 first routes
bands free                      placement   -83.5      -512        -        9,678 after 10 rounds
bands free                      clock tree  -93.5      -23,452     -2.5     -
11.88 um channels, soft         placement   -62.3      -904        -        -
11.88 um channels, soft         clock tree  -89.5      -15,904     -12.1    6,850
11.88 um channels, hard         placement   -48.0      -1,125      -        -
11.88 um channels, hard         clock tree  -125.5     -63,349     -3.9     4,177
test boxes at the spine         placement   -41.4      -485        -        -
test boxes at the spine         clock tree  -111.0     -14,992     -1.1     2,029
==============================  ==========  =========  ==========  =======  ===================

The overflow counts are the sums of the congestion report's overflow per
gcell edge after the first global route with the overflow allowed (the
first row counts the router's own figure for its first routes). With soft
channel blockages the first repair round on the congested routes took setup
from -467 ps to -1,002 ps and the top to 279,279 cells, and the run was
stopped.

What is left sits in the middle channels at the upper slices' test regions
(``test_1`` at x = 119 to 143 um, ``test_3`` at x = 451 to 475 um, up to
735 tracks over in 20 um of the east one) and in the west edge channel beside
the invalidate pins. The placer's regions are released after global
placement, so the test region boxes, the only part of a channel left open,
take the buffers that the blockages keep out elsewhere. The test registers
of each slice now stand at the spine end of the channel below its test pins,
outside the column, and every channel of a column is blocked. The overflow
fell to 2,029 tracks (the router: 15% of the die above 100%, "most such dies
close"), left in the column between the page-bank pairs beside the middle
(x = 300 to 320 um, about 1,200 tracks) and in the west middle channel
(about 500). The slice clock lines then arrive 5 to 54 ps after their aim.
This last figure comes from a first global route run on its own with the
overflow allowed, without the flow's cut of the M5 straps over the south
pins; the flow's own global route stage has not run on this layout.

6. Open
=======

The top has no clean global route, so it was not routed in detail and has
no GDS or sign-off run. Its setup is short by 90 to 126 ps after the tree
(111 ps on the last layout),
on the east completion skid (hold buffers on inputs whose registers the
tree clocks early), on paths out of the upper slices, whose clock lines
arrive 68 to 170 ps after their aim, and on the page banks' fill write,
where the tag compare reaches the macros' write enables (-100 ps with ideal
clocks). An RTL change that gives that compare a second cycle was written
and set aside, because it leaves a pipe slot empty after every fill pair
(an architectural change that needs its own review) and took the
``reset_core`` run 3.6% past its drain limit.
