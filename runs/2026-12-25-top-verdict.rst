.. ---------------------------------------------------------------------------
.. 2026-12-25-top-verdict.rst
.. The repaired top's whole sign-off run, flat timing, and a scan-strip trial
.. ---------------------------------------------------------------------------

===========================================================================
Run record: the repaired top's whole sign-off run, flat timing, scan strips
===========================================================================

This record covers the first whole sign-off run of the top that ended with
a verdict, on the layout of the repair stage (record
``top-signoff-2026-12-25``, run (2)); flat timing of both levels on that
layout; what the sign-off and flat reports say about the top's setup miss
and its slew pins; and a trial of scan strips cut at the slice columns,
whose stitch change is now in the flow (commit ``57f1531``).

1. Whole sign-off run of the repaired top
=========================================

The layout is that of run (2) of record ``top-signoff-2026-12-25``: the
route of ``a507a17`` after the repair stage of ``94e808d``, filled and
merged to GDS. The run used a clean worktree at commit ``612dcec``, whose
flow files differ from the script that built the layout only in comments
and an unused variable of the repair stage, with the stage marks set to
that commit's keys. The slice is that of layout (g), with the GDS file of
its passing run (record ``slice-signoff-2026-12-24``), whose report the
macros and levels checks read. ``signoff run signoff/mkc_top.toml -j 10``
started at 11:53 with nothing else on the machine at first; flow trials
(section 4) ran beside it at four threads, with the out-of-memory killer
told to take them first.

Its checks, as they ended (times from the start):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  structure    7 of 7 items passed, 177 s
   PASS  bench        17 of 17 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  rtl          6 of 6 items passed, 593 s
   PASS  gatesim      24 of 24 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 2192 s
   PASS  grid         7 of 7 items passed, 3468 s
   PASS  crossings    12 of 12 items passed, 4539 s
   PASS  power        5 of 5 items passed, 5123 s
   PASS  placement    4 of 4 items passed, 5178 s
   PASS  parasitics   3 of 3 items passed, 5931 s
   OPEN  electrical   10 of 19 items passed, 5932 s
           fail slew/func/SS: 702 pins over; worst load_slew96485/A 0.8603 ns (at most 0.32)
           fail slew/func/TT: 637 pins over; fail slew/func/FF: 609 pins over (bist and shift alike)
   OPEN  slack        56 of 63 items passed, 5952 s
           fail setup/func/SS: -0.14886 ns (at least 0), g_port[4].u_port.edge_data[148]$_DFF_P_/QN to
             g_port[4].u_port.u_buffer.head_data[148]$_DFF_P_/D; 3375 of 63514 endpoints miss, by 99.9 ns in all
           fail setup/func/TT: -0.017948 ns, fetch_ready to u_fetch_arb.u_out.ready_out$_DFF_P_/D; 66 endpoints
           fail hold/func/FF: -0.002959 ns, req0_data[95] to g_port[0].u_port.edge_data[95]$_DFF_P_/D; 62 endpoints
           fail hold/shift/FF: -0.004715 ns, req0_data[95] to g_port[0].u_port.edge_data[95]$_DFF_P_/D; 146 endpoints
   PASS  corners      14 of 14 items passed, 5958 s
   PASS  lvs          7 of 7 items passed, 6144 s
   PASS  macros       15 of 15 items passed, 6186 s
   OPEN  drc          3 of 5 items passed, 6740 s
           fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (93.44, 242.89) in mkc_top
             and 17 more; stock blocks have none
           fail rule/M4.W.3: 11262 of 'M4 vertical width may not be an even integer multiple of its minimum
             width' at (13.42, 517.78) in mkc_top and 11261 more; stock blocks have none
           note: the deck ran on 672 of the die's 3360 windows; --seed draws others
   FAIL  ir           2 of 3 items passed, 16050 s
           fail pending/*: nothing fails under the pending row mkc_top:ir: remove the row
           note: static, with ideal supplies: VDD over its 309 pin shapes on M7; VSS over its 309 pin shapes on M7
   FAIL  routing      6 of 7 items passed, 18781 s
           fail pending/*: nothing fails under the pending row mkc_top:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The run gave no verdict before this landing, 5.4 hours after its start.
IR passed every item (worst drop 0.23% on VDD and 0.26% on VSS at 646 mW,
with ideal supplies on the 309 M7 pin shapes), and so did routing (rules,
opens, shorts; 0 markers once those at its tiles' edges are left out):
both failed only on their pending rows, which are removed. While it ran,
the routing check's 22 reports of tiles checked in parts listed 820 raw
markers (Lef58EolKeepOut 471, Min Width 104, Lef58SpacingEndOfLine 101,
Metal Spacing 74, Corner Spacing 70) on M2 to M7, and its list of the
markers that stand is empty; a
scratch run of OpenROAD's router checker on the final DEF, over a 12 x 15
um box at the west edge that held three of them, had reported none. The
exception and constraint audits at SS took 2.5 to 2.8 hours each (shift and
functional mode had ended, bist was running), and clocks, sdc,
constrained, exceptions, levels, goals, faults and record had not ended.
The run is left going until the session's end; no later result of it is
in this record.

Mutants: the draw left the four survivors over all modules that record
``mutants-2026-12-23`` answers (3, 7, 15, 30) and, in the control draw, the
three that it lists there too (``ack_q`` stuck at 0 in the ring node's
access term, the reset of a tag replacement pointer, ``!head_page`` stuck
at 1 in a fill engine's same-set compare); both draws met their bars.

DRC: its window draw covered a fifth of the die, slice areas included, and
two rules failed, both in shapes inside the slice cell. Every one of the
11,262 M4.W.3 markers is a vertical edge of the M4 pad of one of the
slice's M4 to M5 vias (a scratch script matched each to a via instance of
the slice's GDS), and the 18 M4.S.2 markers stand between a slice wire's
end and such a pad, 32 nm apart (one probed). All of them lie on the M4
pins of the macros inside the slices (``fakeram_256x128`` and
``fakeregfile_64x64``), whose power pins the kit draws 96 nm tall and onto
which the slice's grid puts its vias. The run's own note names only
``fakeram7_256x256`` and ``fakeram_256x128`` as black boxes taken as their
LEF pins, and its markers show no pin metal under the slice's vias; the
slice's own run, which takes its macros as their pins, passed DRC on 94 of
its 468 windows (record ``slice-signoff-2026-12-24``). Both rules are
listed with a ``tool:`` reason, and ``make check-nested-pins`` stands in: it
places every M4 pin of every macro of the slice into each slice instance
of the top and passes only if every marker of the two rules lies on one
(it passes on this run: 11,262 and 18 markers, none elsewhere; its cases
in ``tests/cases/nested_pins`` fail on one marker beside the pins).

The project's own checks (``make checks``) on the same layout: scan, SLVT,
no-X, scan shift (72 top and 16 slice chains shift intact) and the nested
pins pass; the floorplan check fails on its listed item (``ci.floorplan``)
and the IR split on its listed item (``ir_split``); the collar check failed
on the slice's placed netlist, where repair had put an inverter pair on
one parking macro's read address behind its collar multiplexer
(``raddr_in[4]``, three cells counted), and passes since commit
``2723257`` counts inserted inverters as it counts inserted buffers (its
bad case still fails it).

2. Flat timing on the routed layouts
====================================

``make flat-timing`` ran on the same layout (the top's final netlist and
extraction, each slice instance filled with the slice's own final netlist
and extraction; one session a mode and corner, 4 minutes in all):

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  top wires, top clock
   func   slow       -262.1    -330268.9     -123.3     -77511.7  extracted, propagated
   func   fast         32.2          0.0        0.6          0.0  extracted, propagated
   bist   slow       -262.1    -330268.9     -123.3     -77511.7  extracted, propagated
   bist   fast         32.2          0.0        0.6          0.0  extracted, propagated
   shift  slow       3143.2          0.0     -116.9     -72096.9  extracted, propagated
   shift  fast       4426.8          0.0        0.7          0.0  extracted, propagated

Clock insertion at the slices' boundary registers, functional mode:

.. code-block:: text

   corner instance  side   count     min    mean     max
   slow   u_slice0  slice   2366   750.6   763.6   791.4
   slow   u_slice0  top     1303   665.7   680.3   706.9
   slow   u_slice1  slice   2366   773.9   786.9   814.7
   slow   u_slice1  top     1303   672.3   682.4   698.0
   fast   u_slice0  slice   2366   404.6   416.4   435.2
   fast   u_slice0  top     1303   418.4   428.8   449.6
   fast   u_slice1  slice   2366   438.7   450.5   469.3
   fast   u_slice1  top     1303   420.0   429.3   442.7

Flat timing differs from sign-off, which times the slices by their Liberty
views, in two ways that these figures show:

* Flat, every slice register counts in the mean clock arrival that the
  port budgets start from. At the slow corner the slices' registers are 85
  to 105 ps later than the top's registers that face them, so the mean,
  and with it every port budget, moves later: the worst setup paths are
  the input ports (``fetch_ready`` -262.1 ps), and the worst hold paths
  are the output ports (``res3_data[95]`` -123.3 ps), which sign-off,
  with the top's registers alone in the mean, does not find.
* At the fast corner slice and top registers meet within 25 ps; at the
  slow corner the slices' are 85 to 105 ps later. The top's tree aims each
  slice's clock pin 312 ps ahead of its port registers, the slow-corner
  insertion of the slice's own tree on its own constraints. Where the
  difference arises (the slice's own tree, its clock pin's slew in the
  top, or the view) has not been traced.

3. What limits the top
======================

3.1 Setup
---------

A scratch timing session on the repaired layout (the flow's constraints
and extraction, slow corner) listed the worst path to each of the 3,365
endpoints that miss setup. Of the TNS of -116.6 ns, input ports take -93.3
ns (2,245 endpoints) and paths between registers -23.2 ns (1,120). The
input ports that count most: ``cpl_tdata`` into the completion skid (320
endpoints, -25.0 ns), ``fetch_ready`` into the fetch output queue (87,
-10.1 ns) and the eight request ports' data into their edge registers (160
each, -3.4 to -8.1 ns).

The input budgets count from the mean clock arrival of the top's
registers, taken at the register nearest that mean (sign-off chose one of
``u_req_xbar``'s skid 3, the scratch session one of port 7's spare
registers; sign-off reads ``fetch_ready`` at -136.5 ps where the scratch
session reads -141.1 ps). The full clock paths of the scratch session
show what an input path pays (slow corner for setup, fast for hold;
nominal latencies are the derated ones over 1.05 or 0.95):

===================================  ================  ================
Clock arrival                        Slow (setup)      Fast (hold)
===================================  ================  ================
Reference register, derated          734.6 ps late     400.4 ps early
Request edge register, derated       629.7 ps early    461.8 ps late
Completion skid register, derated    619.6 ps early    446.5 ps late
Edge register against the mean,      -37 ps            +19 ps
nominal
===================================  ================  ================

So at the slow corner the port registers see the clock earlier than the
mean, and at the fast corner later: their branches, which run out to the
edge channels over long wires, slow down less from the fast to the slow
corner (a ratio of about 1.5) than the deep branches of the spine's
registers (about 1.66). Both hurt: the early clock at the slow corner
takes setup, and the late one at the fast corner asks for hold delay,
which the delay cells then charge at the slow corner about 2.5 times over.
On top of that, the 5% derate falls on both clock paths of an input path
in full (no common part is credited against a reference pin): about 68 ps
at the slow corner on a tree of 650 to 735 ps. The tree's depth follows
from the slice's own insertion (the top aims each slice clock pin 312 ps
ahead of its registers).

The flow balances the port registers to their own mean, at the slow
corner, on the tree stage's estimated wires (``cts: 1767 port registers,
mean 810.1 ps, 0 moved, worst now 6.4 ps from the mean``). Neither the
mean of all registers, which the budgets use, nor the fast corner enters
that step, and the estimates do not hold: in the trial of section 4 the
tree stage's own report put the fetch queue's registers 41 ps after the
reference register at the slow corner (nominal, 828 against 787 ps), and
the routed layout put them 76 ps before it (690 against 766 ps).

Between registers, the worst paths cross a slice column: port 4's edge
register in the west channel into its skid buffer in the spine
(``edge_data[148]`` to ``head_data[148]``, -148.9 ps in sign-off), with
310 ps in one wire stage.

3.2 Slew
--------

Of the 702 pins over the 0.32 ns slew limit in sign-off, 670 sit on nets
that cross the west slice column, between a buffer in the west edge
channel (x of about 5 to 11 um) and one at the spine's edge (x of about
186 um), at a Manhattan distance of 175 to 185 um. Their routes are 320 to
456 um long, most with over 100 um on M4 and M5: with the M6 bands full,
they run round through the 12 um channel between the two west slices. A
count over the final DEF found 5,435 nets that cross the west column
(432,883 um of their wire on M6, 124,561 on M7, 106,353 on M4) and 1,050
that cross the east one. The bands give 7 bands of 180 M6 tracks over each
slice, 2,520 over a column, of which the global route keeps back 30%.

Among the nets across the west column, 452 were scan connections:
the top's eight chains are cut into vertical strips by flop count, and the
outer strips held both the edge channel's flops and spine flops, so that
their snake, sorted by height, crossed the column at nearly every step.

4. Trial: scan strips cut at the slice columns
==============================================

The scan stitch now cuts a strip where its flops stand more than
``scan_strip_gap`` apart in x (100 um at the top; the slice sets none and
stitches as before) and snakes through each part in turn, so that a chain
crosses a column once. The top was rebuilt from placement with it in a
scratch worktree at four threads, beside the sign-off run of section 1
(the slice and the stages before placement copied, their marks reset,
since the slice's keys changed only by the unset variable).

=============================  ======================  ======================
Figure                         Before (``94e808d``)    Trial
=============================  ======================  ======================
Placement setup / TNS (ps)     -76.2 / -1,718          -53.3 / -826
Nets across the west column    5,433                   4,793
Nets across the east column    1,051                   259
Tree stage setup (ps)          -151.1                  -131.1
Global route                   11% of the die over     1 gcell edge short of
                               its fill, up to 165%    free tracks
Global route setup / hold      -260.7 / -8.8           -274.6 / -186.7
Detailed route                 25.5 min, 8 threads     12.5 min, 4 threads,
                                                       0 violations
Routed, extracted setup        -158.6                  -167.4
Repair stage: hold cells out   976 of 6,804            807 of 6,611
Final setup / TNS (ps)         -144.1 / -116,564       -201.0 / -161,903
Final hold, all scenes (ps)    +3.5                    +6.3
Slew pins over the library     630                     374
limit after repair (flow)
=============================  ======================  ======================

The global route's hold figure comes from a few clock branches that its
routes stretched (a leaf of port 5's spare registers 268 ps behind its
driver), which the routed layout did not keep (-67.1 ps on the extracted
route); the repair stage met hold. The stitch change cut the crowding that
made the crossing nets go round, and the route time, but setup came out
worse. The scratch timing session on the trial's final layout gives why:

* Input ports -127.0 ns of TNS (1,948 endpoints, worst ``fetch_ready``
  -201.0 ps), against -93.3 ns before: the reference register's arrival
  rose to 804.1 ps (late, slow corner) from 734.6 ps, while the fetch
  queue's registers stayed at 655 ps (early).
* Between registers -34.9 ns (1,353 endpoints, worst -172.0 ps in the
  request crossbar's skids) against -23.2 ns.
* The repair stage's first round took setup from -167.4 ps to -201.0 ps
  while it cut the pins at their limits from 7,470 to 5,363, and the later
  rounds did not win it back.

A sign-off run of the slack and electrical checks on the trial's layout
was started beside the whole run and stopped after 37 minutes, to leave
the machine's memory to the whole run's later checks; the trial's layout
has no sign-off figures.

The stitch change is kept in the flow for its routing (a column crossed
once a chain), with the setup of the rebuilt top listed as open; the
layout under the verdict of section 1 is the one before it.

5. Open, and what follows from these reports
============================================

* Input budgets: the port registers' clock has to follow the mean arrival
  at both corners, which their wire-heavy branches do not; the tree stage
  balances them to their own mean at the slow corner only, on estimates
  that the routed clock moves by over 100 ps against the mean. Balancing
  on the extracted layout, in the repair stage, is the next step. The tree's
  depth (650 to 800 ps at the slow corner) costs every input path about
  70 ps of derate. ``fetch_ready``'s eight logic levels behind its port
  buffer (about 250 ps at the slow corner with the buffer) do not fit the
  time that its 352 ps input delay leaves even with its register's clock
  at the mean (about -80 ps once the derate is paid); that calls for an
  RTL change in the fetch queue, which has not been made.
* Slew on the column crossings: the bands are full, and the crossings
  that go round through the channels have 320 to 456 um of wire behind
  one driver.
* DRC: the markers on the pins of the macros inside the slices stand in
  ``tool:`` rows, with ``make check-nested-pins`` in their place; they are
  to be tried again with each new version of the sign-off command.
* IR: the top's grid for DR-6 is not designed (``ir_split``).
