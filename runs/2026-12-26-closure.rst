.. ---------------------------------------------------------------------------
.. 2026-12-26-closure.rst
.. Collar thresholds, top tree and repeaters, sign-off of the new layout
.. ---------------------------------------------------------------------------

==================================================================
Run record: collar thresholds, top tree and repeaters, sign-off
==================================================================

This record covers the layout that follows ``repairs-2026-12-26``: the same
RTL, a threshold swap of late collar cells on the routed slice, and a faster
clock tree and larger repeaters at the top. Every flow run is from a clean
worktree of the commit named, at eight threads unless stated; the flow is
deterministic at a fixed thread count, and the trials of section 2 repeat the
full runs' figures exactly.

1. Slice: collar cells on late paths
====================================

The whole sign-off run of ``repairs-2026-12-26`` missed setup by 2.7 ps on
two endpoints, from ``u_slot_request.read_q`` into the read address of a
parking macro. The last cell of that path is the macro input's collar
multiplexer, an ``AO22x2`` in RVT (74 ps of the 556 ps data path at SS). The
collar cells are kept out of repair so that none is split in front of a
macro input, so the repair stage could neither resize nor swap it.

The repair stage now gives every collar cell on a path with less than 20 ps
of setup slack (``collar_swap_slack``) the fastest threshold of its level
(``collar_fast_suffix``, SLVT in the slice), before its other repairs. Its
footprint is the same, so no wire moves. The first run of the swap stopped on
the database's refusal to change a kept cell (``ODB-0368``); the stage now
releases the cell for the swap and keeps it again after it.

On the same RTL and floorplan (commit ``3010078``), the repair stage swapped
25 collar cells, and the routed slice went from -18.6 ps to +5.3 ps:

===========  ===============  ===============  ==============  =======
Stage        Setup WNS / TNS  Hold (fast)      Violations      Cells
===========  ===============  ===============  ==============  =======
route        -18.6 / -358     +8.7             0, 0 antennas   108,898
repair       +5.3 / 0         +11.1            0, 0 antennas   109,274
final        +5.3 / 0         +11.1            0, 0, 0 opens   109,274
===========  ===============  ===============  ==============  =======

2. Top: clock tree and repeaters
================================

2.1 Where the time goes
-----------------------

The layout tool's report of failing paths splits each path's time into
launch, logic, buffers, wire and skew, and gives what the best wires would
take for the same distance. On the routed top of ``repairs-2026-12-26`` the
325 failing registers spent on average 270 ps in buffers against 57 ps for
the best wires, and the worst path, from slice 1's ``fetch_index`` into the
fetch arbiter, ran through 21 ``BUFx3`` repeaters about 20 um apart: 570 ps
of buffers over 410 um, where the best wires take 134 ps. The chains were
placed by the repair after the clock tree, which took the worst slack from
-243.9 ps to -283.5 ps while it inserted 27,153 buffers.

The tree itself cost the rest. Left to choose its cells, the tree builder
kept to ``BUFx10`` cells 12 to 16 levels deep, 654 to 701 ps late at SS, and
the 5% derate falls in full on both clock paths of every path between
registers of different branches.

2.2 Trials
----------

Each trial reran the clock tree and global route stages on the same placed
top (from commit ``b14021c``'s flow), at four threads. Figures are in ps at
the slow corner for setup and at the fast corner for hold.

==========================================  ============  =================  =================  ============
Trial                                       Tree latency  Clock tree         Global route       Hold, global
==========================================  ============  =================  =================  ============
stock buffer choice (the flow before)       654 to 701    -276.3 / -350,672  -330.4 / -470,126  -37.5
repair aimed at -230 ps after the tree      654 to 701    -256.3 / -463,458  -411.5 / -859,602  -204.3
``BUFx16f``, ``BUFx24``, ``BUFx12f`` (LVT)  530 to 577    -202.6 / -168,829  -252.2 / -353,476  -111.7
LVT tree, ``BUFx24`` lines to the slices    530 to 577    -196.5 / -176,874  -283.4 / -325,981  -9.7
LVT tree, no ``BUFx2`` or ``BUFx3``         561 to 590    -194.3 / -115,363  -204.1 / -181,979  -13.0
==========================================  ============  =================  =================  ============

A repair aimed short of zero buffered less and lost 81 ps on the global
routes, so it was dropped. The stronger tree buffers were kept (commit
``343d914``): the tree is two levels shallower and 120 ps earlier. Stronger
cells on the slices' own clock lines brought the slice pins 50 ps nearer
their aim but no better worst slack, since the worst path there was a
single fanout net of request port 1, and they were not kept.

The full layout with the stronger tree alone (commit ``2b8d3d2``) read
-187.3 ps on its routed wires, and its repair stage then ended at -275.9 ps
(TNS -159,932 ps): the round that mended 920 pins of slew and load put x2
repeaters on the result valid of page bank 3, which fans out across the
spine's middle, and lost 88 ps there. Its failing paths still spent 278 ps
in buffers on average against 61 ps for the best wires (568 ps over 186 um
on the worst).

The last trial leaves the ``BUFx2`` and ``BUFx3`` repeaters out of every
repair at the top, and gives the slices' clock lines ``BUFx4f`` delay cells
for finer steps; it was kept (commit ``0f2d0a6``). Leaving out the x4 and
x5 repeaters as well gave -175.7 ps after the tree but -241.3 ps on the
global routes (TNS -176,541 ps, hold -68.7 ps at the fast corner in shift
mode), no better, and was not kept.

3. The new layout
=================

The layout that this record signs off is that of commit ``0f2d0a6``'s flow:
the slice of section 1 (its stages up to the route repeat those of
``repairs-2026-12-26`` exactly) and the top with the tree and repeaters of
section 2. The top took 22 minutes from placement to GDS at eight threads
(placement 2, tree 3, global route 1.5, route 5.5, repair 9).

===========  ===================  ===============  ==================  =======
Stage        Setup WNS / TNS      Hold (fast)      Violations          Cells
===========  ===================  ===============  ==================  =======
placement    -56.1 / -1,294       -                -                   -
clock tree   -194.3 / -115,363    +2.0             -                   -
global       -204.1 / -181,979    -13.0            -                   164,155
route        -203.1 / -130,912    -2.9             0, 0 antennas       -
repair       -210.6 / -117,427    +8.1             0, 0 antennas       167,675
final        -210.7 / -114,268    +8.1             0, 0, 0 opens       167,675
===========  ===================  ===============  ==================  =======

The route row is the repair stage's reading of the routed wires before it
repairs. Of its rounds, the third took the pins at or over their slew and
load limits from 6,858 to 5,790 and cost 5.8 ps of worst slack; the stage
took 760 of 4,945 hold cells off late paths. Hold at the fast corner in shift mode read -66.9 ps on the global
routes and +8.1 ps after the repair. The final stage counts 277 pins over
the slew limit (98 on the layout of ``2b8d3d2``, 332 on that of
``repairs-2026-12-26``). The top has 24,423 cells fewer than with the stock
tree and repeaters (191,098).

The worst path runs from page bank 7's scrub flag to the top's
``scrub_seen_q``, 541 um through 12 repeaters (607 ps where the best wires
take 172 ps); the failing registers spent 217 ps in buffers on average
against 47 ps for the best wires, 195 registers against 325 on the layout
of ``repairs-2026-12-26``.

``make flat-timing`` on the final layouts of both levels:

=====  ======  =========================  =========================
Mode   Corner  Setup WNS / TNS (ps)       Hold WNS / TNS (ps)
=====  ======  =========================  =========================
func   slow    -210.7 / -222,644          +14.8 / 0
func   fast    +71.2 / 0                  -36.7 / -38,352
bist   slow    -210.7 / -222,629          +14.8 / 0
bist   fast    +71.2 / 0                  -36.7 / -38,352
shift  slow    +3,669.6 / 0               +17.5 / 0
shift  fast    +4,731.2 / 0               -32.7 / -31,636
=====  ======  =========================  =========================

The hold misses are ``cpl_tdata`` into the completion skid's registers,
whose budget flat timing counts from a mean clock arrival that takes in the
slices' own registers. With the top on its placement estimates, as CI times
it, the same command gives -271.1 ps setup and -60.1 ps hold in func mode,
and -120.0 ps hold in shift mode. Each figure stands in ``signoff/pending``
under its key, and so do the top flow's figures.

The floorplan check gives OPEN (every item passes except the listed
spine-side gap of 36.9 um), and the scan, SLVT and collar checks pass: 16
slice chains of 1,070 to 1,071 flops and 8 top chains of 3,565 to 3,566
flops, SLVT 7.6% of the slice's logic cells and none at the top.
``make check-ir`` gives the same estimates as before (slice 1.22% and
1.42%, top 9.97% and 12.35%, against shares of 1% and 2%) and fails, as
listed under ``ir_split``.

4. Sign-off
===========

4.1 Slice
---------

A whole run, ``signoff run signoff/mkc_slice.toml -j 4``, on the layout of
commit ``0f2d0a6``'s flow (two earlier starts of it were ended by the
machine's memory limit while the top's flow and other runs shared the
machine):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 403 s
   PASS  electrical   19 of 19 items passed, 1794 s
   FAIL  slack        54 of 55 items passed, 1804 s
           fail pending/*: nothing fails under the pending row mkc_slice:slack: remove the row
   PASS  ir           2 of 2 items passed, 2736 s
   PASS  gatesim      24 of 24 items passed, 3870 s
   PASS  drc          3 of 3 items passed, 4359 s
   OPEN  mutants      1 of 2 items passed, 4903 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  clocks       15 of 15 items passed, 5424 s
   PASS  sdc          29 of 29 items passed, 5426 s
   FAIL  record       11 of 18 items passed, 0 s
   SIGNOFF FAIL mkc_slice (not signed off): 25 passed; failed: slack, record; open: mutants

Setup slack is +9.5 ps and hold slack +8.1 ps over every mode and corner,
port skew 19.2 ps, the worse rail's static drop 0.48%, clock slew 50.9 ps,
and coverage 99.5% of lines and 98.8% of branches. The slack check failed
only on its pending row, which is removed. The record's figures predated
the RTL repairs (73,136 synthesized cells against 83,959, 43,792 um2 of core
against 45,917), so the record was renewed from a run of the checks that
give them (``--only placement,size,power,constrained,routing --record``),
which passed and wrote ``runs/signoff.csv`` anew (the slack figures, within
the record's 2% of the period, were kept). A whole run after these changes
was not made.

4.2 Top
-------

A whole run of the top takes over 5.4 hours (record
``top-verdict-2026-12-25``). Its layout, logic and timing checks were run
on the layout of commit ``0f2d0a6``'s flow, ``signoff run
signoff/mkc_top.toml --only lock,size,design,structure,equiv,rtl,placement,
crossings,grid,electrical,parasitics,macros,corners,slack,clocks,power,lvs,drc
-j 4``; IR, routing, the constraint audits, gatesim and the function checks
were left out:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 222 s
   PASS  rtl          6 of 6 items passed, 254 s
   PASS  grid         7 of 7 items passed, 450 s
   PASS  power        5 of 5 items passed, 1841 s
   PASS  crossings    12 of 12 items passed, 1972 s
   OPEN  electrical   10 of 19 items passed, 2808 s
           fail slew/func/SS: 324 pins over; worst _099382_/A 0.6694 ns (at most 0.32)
   OPEN  slack        59 of 63 items passed, 2819 s
           fail setup/func/SS: -0.22991 ns (at least 0), g_bank[7].u_bank.scrub_active$_DFFE_PP_/QN
             to scrub_seen_q[7]$_DFF_P_/D; 2750 of 63514 endpoints miss, by 92.37 ns in all
           fail setup/func/TT: -0.052136 ns (at least 0), fetch_ready to
             u_fetch_arb.u_out.head_data[63]$_DFFE_PP_/D; 44 of 63514 endpoints miss
   PASS  lvs          7 of 7 items passed, 2885 s
   OPEN  drc          3 of 5 items passed, 10172 s
           fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M4.W.3: 11767 of 'M4 vertical width may not be an even integer multiple of its
             minimum width'
           note: the deck ran on 696 of the die's 3477 windows; --seed draws others

Setup misses by 229.9 ps at SS (-258.0 ps and 5,702 endpoints on the layout
of ``repairs-2026-12-26``) and hold is met in every mode at every corner,
shift mode included (-1.0 ps before). Of the 324 pins over the slew limit,
310 are inputs in the channels on either side of the west slice column, on
nets that cross the column with no room for a repeater over the slice. The
DRC markers of both rules lie on the M4 pins of the macros inside the
slices, as on the layout before; ``make check-nested-pins`` on this run's
markers passes, and the two ``tool:`` rows stand with the new counts.
The clocks check had not ended when this record was written (its audit
sessions at SS had run for over two hours); its result is not part of this
record.

5. Mutants
==========

The draws depend on the RTL alone, which this record leaves as it was, so
the survivors of ``repairs-2026-12-26`` stand. Four testbench additions
(commits ``5ba141a`` to ``49955da``) check behaviour that the documents
state, at the top's ports; each was seen to fail on a copy of the RTL
outside the repository with the mutant made by hand, and the unchanged RTL
passes:

* a core reset alone clears every line: four ways of every set of all eight
  set banks are filled before it, not of slice 0 alone (top mutant 11, a
  tag bank's valid bits kept through the reset);
* invalidates behind page-missed lookups run on all eight pipes, four per
  pipe, so that every in-flight entry must hold its done until the lookups
  leave (it catches no mutant of these draws);
* a full in-flight table of invalidates behind a parked lookup on every
  pipe makes the dones of all pipes meet at the top's queues (top mutant
  24, a done queue's clock gate held on);
* the pinned-set check runs four rounds, so that every set bank's keys pass
  through all 16 miss entries (top control mutant 109).

``signoff run ... --only mutants`` at commit ``49955da``:

=====  ================  ==============  ===============================
Level  All (bar 85%)     Control (70%)   Survivors of the draw over all
=====  ================  ==============  ===============================
top    83.3% (25 of 30)  80% (16 of 20)  2, 3, 15, 16, 18
slice  80% (24 of 30)    75% (15 of 20)  7, 16, 18, 22, 26, 29
=====  ================  ==============  ===============================

What is known of each survivor stands under ``mkc_top:mutants`` and
``mkc_slice:mutants`` in ``signoff/pending``. The equivalence and
unreachability given there rest on reasoning and one probe of the twelve
runs, not on a proof. ``make bench`` passes 12 of 12 in 17.2 s and
``make bench-pipes1`` 12 of 12 in 15.2 s; ``make bench-4state`` was not run.

6. Not run or not ended
=======================

* A whole run of the top; its IR, routing, constraint audits and gatesim
  were not run on this layout, and its clocks check had not ended.
* A second whole run of the slice after its pending row and record were
  settled.
* ``make checks`` as a whole; its steps were run one by one (flow gate,
  flat timing, floorplan, scan, SLVT, collars, IR estimate, nested pins).
  ``check-ir`` fails, as listed under ``ir_split``.
* A top trial with LVT repeaters only was ended by the machine's memory
  limit during its clock tree stage, and was not run again.
* CI as a whole on a clean clone.
