.. ---------------------------------------------------------------------------
.. 2026-12-25-top-signoff.rst
.. The top rebuilt on the corrected tree and its whole sign-off run
.. ---------------------------------------------------------------------------

=================================================================
Run record: the top on the corrected clock tree, whole sign-off
=================================================================

The clock tree stage of commit ``ea422ce`` hangs macros and slices only on
the ungated tree (record ``top-first-pass-2026-12-24``, section 5). This
record covers the top rebuilt with it from the clock tree to GDS, the first
whole sign-off run of the top that ended with a verdict, what limits the
top's setup on that layout, and the first trials of a repair stage on the
routed layout. The slice is that of layout (g), signed off in
``slice-signoff-2026-12-24``, with the same GDS.

1. Rebuild on the corrected tree
================================

Commit ``a507a17`` was built from its clock tree stage to GDS in the flow
(run (1) below). The tree and global route were those of the flow run at
four threads in the earlier record; route, final and GDS ran at eight
threads. The detailed route closed in 25.5 minutes (1,533 s of routing):

.. code-block:: text

   Number of violations = 140.
   Number of violations = 4.
   Number of violations = 0.
   route: 0 router violations after the first call
   route: 0 antenna violations after routing
   final: 0 router violations after fill
   final: 0 antenna violations
   final: 0 wiring faults

The final stage's own timing on the extracted layout:

.. code-block:: text

   final    slow   setup  wns   -158.6 ps  tns  -173548.3 ps
   final    fast   hold   wns    -17.9 ps  tns     -311.4 ps
   final    slow_shift hold   wns    -84.7 ps  tns    -1506.3 ps
   final    cells 173351  utilization 74.0%

Setup is 26.6 ps better than on the layout of ``005825f`` (-185.2 ps), hold
at the fast corner 14.3 ps worse (-3.6 ps there), and 762 pins exceed the
0.32 ns slew limit (772 there).

2. What limits setup on this layout
===================================

Of the 64 worst setup paths that the final stage reports at the slow
corner, 55 pass through cells that hold repair put in after the clock tree,
on average 302 ps of them. The same paths meet hold with room to spare on
the extracted layout (worst hold slack over the four scenes, from a scratch
timing run on the final database):

======================================================  ==========  ===========
Path                                                    Setup (ps)  Hold (ps)
======================================================  ==========  ===========
``u_slice2`` into the slot-request queue of pipe 5       -158.6      +57.7
ring node header into ``page_base_q`` (ring to core)     -137.4      +103.6
``cpl_tdata[4]`` into the completion skid                -134.9      +34.1
======================================================  ==========  ===========

Over the whole top, hold repair left 17,176 cells (16,561 of them the kit's
delay cells). 6,805 stand on paths that miss setup at the slow corner, and
5,155 of those have over 20 ps of hold slack in every scene (2,150 over
40 ps). The tree stage repairs hold on placement estimates of wires and
clocks, and the routed clocks differ: in shift mode the ring tree reaches
its registers 655 ps after the scan clock and the core tree up to 830 ps,
so the stage padded the ring-to-core paths for shift-mode hold, which then
cost them setup in functional mode. The paths without delay cells are long
wires (``g_port[4]``'s ready, 421 ps in one stage over 83.5 fF) and
``fetch_ready``'s logic behind its 352 ps input budget.

3. Repair stage on the routed layout
====================================

The top repaired nothing on its routes, since repair on its global routes
once buried them (record ``top-detail-route-2026-12-24``). A new stage,
``eco`` (``flow/eco.tcl``), works on the routed database before fill:

* It extracts the routed layout and reports it (``eco_start``).
* It gives each load of a tie cell a tie cell of its own. Synthesis had
  left one tie cell driving 152 loads across the die, 4.2 ns of slew at
  sign-off.
* It takes out delay cells that hold repair put on paths that now miss
  setup, the latest paths first, where every scene keeps the hold margin
  and a 5 ps guard without the cell (section 2).
* It routes the changed nets, and then runs the layout tool's repair of a
  routed layout, which repairs slew, capacitance, setup and hold on
  extracted wires in rounds, routes the changed nets, and takes back a round
  that loses or leaves router violations.

The trials below ran on the route of ``a507a17`` (run (1)) from a scratch
worktree at four threads, beside the sign-off run of section 4. A first
trial, with the layout tool's repair alone on the route of ``005825f``, was
stopped after 18 rounds (47 minutes): hold went from -83.4 ps to +8.1 ps,
but setup from -185.0 ps to -218.3 ps, since rounds that cut slews on long
wires were kept at a cost in setup. A second, on the route of ``a507a17``
at eight threads, was ended by the kernel's out-of-memory killer, which had
been told to take it ahead of the sign-off run.

===============================  ==========  ===========  ===========  ===========  ==========
Layout (flow figures)            Setup (ps)  TNS (ps)     Hold, all    Slew pins    Router
                                                          scenes (ps)  over limit   violations
===============================  ==========  ===========  ===========  ===========  ==========
route of ``a507a17``, extracted  -158.6      -173,012     -84.9        762          0
after delay cells out (976)      -143.9      -116,414     -84.9        -            0
after repair, trial (a)          -142.0      -128,460     +3.4         717          0
after repair, trial (b)          -144.0      -120,716     +3.5         630          0
===============================  ==========  ===========  ===========  ===========  ==========

Trial (a) ran without the tie cells, trial (b) with them (the stage of
commit ``94e808d``, which differs from the script that ran only in
comments and an unused variable). Of 6,804
delay cells on late paths, 976 met the rule one by one; the others lost
their late path to an earlier removal or had too little hold to spare. The
repair's own rounds then gained little on setup: the tool reports the wires
as crowded and changes few cells a round. In trial (b) it took back rounds 3
and 6 to 9, which cut slews but cost setup or left violations, so the slew
count fell from 762 to 630 through the tie cells alone. Trial (b) took 41
minutes.

The final stage on trial (b)'s database (run (2)) read:

.. code-block:: text

   final: 0 router violations after fill
   final: 0 antenna violations
   final: 0 wiring faults
   final    slow   setup  wns   -144.1 ps  tns  -116563.9 ps
   final    fast   hold   wns      6.4 ps  tns        0.0 ps
   final    fast_shift hold   wns      3.5 ps  tns        0.0 ps
   final    slow_shift hold   wns     16.9 ps  tns        0.0 ps
   final    cells 173631  utilization 74.0%

The 630 pins over the slew limit lie on long wires driven from one stage
(``load_slew96485/A`` 882 ps, ``rebuffer85711/A`` 850 ps, scan inputs of
port 4's spare registers 789 ps). Where these wires run, and whether a
repeater can stand on them (none can over a slice), has not been mapped. The GDS was merged from that layout, and its picture is
``doc/images/mkc_top.png``.

4. Whole sign-off run of the top
================================

``signoff run signoff/mkc_top.toml -j 4`` ran on the layout of run (1)
(commit ``a507a17``, before the repair stage) from a clean worktree, with
the slice's passing run in place for the levels check, and at first with
nothing beside it. It started at 05:24. Its checks, as they ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  structure    7 of 7 items passed, 200 s
   PASS  bench        17 of 17 items passed, 355 s
   FAIL  equiv        6 of 7 items passed, 1624 s
           fail pending/*: nothing fails under the pending row mkc_top:equiv: remove the row
   FAIL  rtl          6 of 7 items passed, 1638 s
           fail pending/*: nothing fails under the pending row mkc_top:rtl: remove the row
   PASS  placement    4 of 4 items passed, 1689 s
   PASS  coverage     3 of 3 items passed, 1703 s
   PASS  crossings    12 of 12 items passed, 1749 s
   PASS  grid         7 of 7 items passed, 2698 s
   FAIL  gatesim      24 of 25 items passed, 3036 s
           fail pending/*: nothing fails under the pending row mkc_top:gatesim: remove the row
   PASS  lvs          7 of 7 items passed, 3359 s
   FAIL  power        5 of 6 items passed, 5024 s
           fail pending/*: nothing fails under the pending row mkc_top:power: remove the row
   FAIL  parasitics   3 of 4 items passed, 6836 s
           fail pending/*: nothing fails under the pending row mkc_top:parasitics: remove the row
   OPEN  electrical   10 of 19 items passed, 6836 s
           fail slew/func/SS: 837 pins over; worst _151463_/A 4.212 ns (at most 0.32)
   OPEN  slack        52 of 63 items passed, 6862 s
           fail setup/func/SS: -0.14919 ns (at least 0), u_slice2/rsv_port[4] to
             u_req_xbar.u_rsv.g_queue[5].u_queue.entries[4]$_DFFE_PP_/D; 4398 of 63514 endpoints miss
           fail setup/func/TT: -0.018261 ns, fetch_ready to u_fetch_arb.u_out.ready_out$_DFF_P_/D
           fail hold/func/FF: -0.019289 ns, u_req_xbar.g_link[5].data[59]$_DFF_P_/QN to
             u_req_xbar.g_link[4].data[159]$_DFF_P_/SI; 120 of 63513 endpoints miss
           fail hold/shift/SS: -0.083353 ns, u_ring_node.ack_q$_DFFE_PP_/QN to
             u_ring_node.u_ack_sync.meta_q$_DFF_P_/D; 46 of 92047 endpoints miss
   PASS  corners      14 of 14 items passed, 6864 s
   PASS  mutants      2 of 2 items passed, 11967 s

The corrected clock tree shows: the rtl and equiv checks, which had found 9
page-macro clock pins and 3 entry clock gates under the wrong gates on
``005825f``, now pass every item, and the netlist that the first whole run
could not read (a latch and its net of one name) now passes the gate-level
simulation, power and parasitics. Those five checks failed only because
their pending rows no longer had anything under them; the rows are removed.
The mutant draw left the four survivors that record ``mutants-2026-12-23``
answers (present-way pin, a BIST-side collar input, a reset value of
``t4_rsv``, the top fail register's bit 0).

Sign-off's slack agrees with the flow's own figures within 10 ps (setup
-149.2 ps against -158.6 ps, hold -19.3 ps against -17.9 ps, shift-mode hold
-83.4 ps against -84.7 ps).

The layout of run (2), after the repair stage, had only
``signoff run --only slack,electrical`` (beside the whole run above):

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 702 pins over; worst load_slew96485/A 0.8603 ns (at most 0.32)
   OPEN  slack        56 of 63 items passed
           fail setup/func/SS: -0.14886 ns (at least 0), g_port[4].u_port.edge_data[148]$_DFF_P_/QN to
             g_port[4].u_port.u_buffer.head_data[148]$_DFF_P_/D; 3375 of 63514 endpoints miss, by 99.9 ns in all
           fail hold/func/FF: -0.002959 ns, req0_data[95] to g_port[0].u_port.edge_data[95]$_DFF_P_/D; 62 endpoints
           fail hold/shift/FF: -0.004715 ns, req0_data[95] to g_port[0].u_port.edge_data[95]$_DFF_P_/D; 146 endpoints

====================  ==============  ==============
Sign-off figure       Run (1)         Run (2)
====================  ==============  ==============
Setup, func SS        -149.2 ps       -148.9 ps
Setup TNS, func SS    -161.9 ns       -99.9 ns
Endpoints missing     4,398           3,375
Hold, func FF         -19.3 ps        -3.0 ps
Hold, shift SS        -83.4 ps        met
Hold, shift FF        -19.3 ps        -4.7 ps
Slew pins, SS         837             702
====================  ==============  ==============

The worst setup path moved from slice 2's slot request to port 4's request
edge register into its skid buffer, a path within one port. Sign-off reads
hold about 8 ps worse than the flow's +3.5 ps on the same layout, at the
request inputs' edge registers, so the flow's hold margin of 8 ps is spent
there.

The whole run gave no verdict. When this record was written, 4 h 39 min
after its start, its DRC had checked 404 of its 672 windows, two windows at
a time, and the routing, IR, macros, clocks, sdc, constrained, exceptions,
levels, goals, faults and record checks had not ended (two timing runs for
the exception and constraint checks had been running for 2.5 hours). The
routing check had written reports for one column of its tiles, in five
parts, with markers of Lef58EolKeepOut, Min Width, spacing and corner
spacing on M2 to M7 that the flow's own router check does not report; as
that check had not ended, these are no verdict. The run was left going
until the session's end, so no later result of it is recorded.

5. Open
=======

* The top misses setup by about 149 ps in sign-off. The delay cells of hold
  repair are the first cause, and the repair stage takes out only those that
  meet its rule one at a time; the clock tree stage's hold repair, which put
  them in on estimated clocks (the ring tree 175 ps ahead of the core tree's
  late registers in shift mode), is the place to stop them.
* 702 pins exceed the slew limit after the repair stage, on long wires
  driven from one stage, which the routed-layout repair does not mend.
* Sign-off's routing check may find violations that the flow's check does
  not (section 4); its whole result is not known.
* No whole sign-off run of the top has ended. Its DRC alone needs several
  hours at two windows at a time.
* CI was not rehearsed on these commits.
* The first trial of the repair stage (section 3) and the scratch timing
  runs of section 2 ran beside the sign-off run, with the out-of-memory
  killer told to take them first; one of them was taken.
