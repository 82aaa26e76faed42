.. ---------------------------------------------------------------------------
.. 2026-12-26-slvt-swap.rst
.. SLVT on the top's late paths in its repair stage
.. ---------------------------------------------------------------------------

======================================================
Run record: SLVT on the top's late paths after routing
======================================================

The top of ``closure-2026-12-26`` missed setup by 210.7 ps in the flow and by
229.9 ps in sign-off's layout checks. Synthesis and repair at the top use RVT
and LVT only, because an earlier repair with SLVT allowed had taken the top's
SLVT share far past its limit of 28% of cells. This record covers the swap of
late logic cells to SLVT in the top's repair stage on the routed layout.

1. Cause
========

The failing paths of the routed top are chains of repeaters across the spine
and the slice columns. On the worst one (``g_bank[7].u_bank.scrub_active``
into ``scrub_seen_q[7]``, 541 um) nine ``BUFx4`` repeaters in RVT took 55 to
71 ps each at SS. The kit's Liberty gives the delay of a ``BUFx4`` at SS with
a 20 ps input slew and an 11.5 fF load as listed below.

=========  ========
Threshold  Delay ps
=========  ========
RVT        59.4
LVT        45.9
SLVT       38.1
=========  ========

Because the three thresholds share a footprint, a swap on the routed layout
moves no wire.

2. Trial on the final database
==============================

A script outside the flow read the final database and parasitics of
``closure-2026-12-26`` and gave SLVT to every RVT or LVT logic cell on a path
with less than 10 ps of setup slack, in three rounds, with no other repair.
It changed 11,450 cells (6.8% of 167,675). Its swap also took the hold delay
cells on those paths, which the flow's swap leaves alone.

===========================  ===============  ===========  ============
Database                     Setup WNS / TNS  Hold (fast)  Hold (fast,
                             (ns)                          shift)
===========================  ===============  ===========  ============
final, as routed             -210.7 / -114.3  +8.1         +8.1
after the swap               -125.1 / -8.5    +0.8         -11.1
===========================  ===============  ===========  ============

3. Swap in the repair stage
===========================

The repair stage (``flow/eco.tcl``) now swaps, right after its first
extraction, the RVT and LVT logic cells of every path with less than
``late_path_swap_slack`` (20 ps) of setup slack to SLVT, in up to three
rounds. Flops, clock gates, tie cells and hold delay cells keep their
threshold, so hold changes only through the data path, and the repair that
follows mends it. A run of that stage on a copy of the routed database of
``closure-2026-12-26`` (commit ``ae743f6``'s ``flow/eco.tcl``, four threads)
gave the figures below.

=================  ===============  ===========  ======================
Step               Setup WNS / TNS  Hold (fast)  Note
                   (ns)
=================  ===============  ===========  ======================
route              -203.1 / -130.9  -2.9         extracted
swap               -163.3 / -74.0   -2.9         5,489 cells to SLVT
repair             -147.9 / -61.9   +8.1         0 router violations
=================  ===============  ===========  ======================

A second swap after the repair, followed by a second repair, changed 181
more cells and left the slack where it was (-147.9 ps, TNS -62.1 ns), so the
stage swaps once.

The paths that remain are ``fetch_ready`` into the fetch arbiter's output
register (about 400 endpoints through a six-level buffer tree). The input
delay counts from a register at 610 ps at SS, late, and the capture
registers see the clock at 506 ps, early: the 5% derate on a tree of about
560 ps takes 56 ps of the period on every port path, and the path keeps a
55 ps hold delay cell that hold at the fast corner needs.

4. Full build
=============

A build of commit ``ae743f6`` from an empty folder, at eight threads, gave
the slice of ``closure-2026-12-26`` again (its repair stage has no swap of
its own, and the flow is deterministic) and the top below. The global routes
and the routed layout equal those of ``closure-2026-12-26``.

=============  ===============  ===========  ==========  =======
Stage          Setup WNS / TNS  Hold (fast)  Violations  Cells
               (ns)
=============  ===============  ===========  ==========  =======
global route   -204.1 / -182.0  -13.0        -           164,155
repair         -147.9 / -61.9   +8.1         0           164,976
final          -148.1 / -60.9   +8.2         0, 0, 0     164,976
=============  ===============  ===========  ==========  =======

The top's SLVT share of logic cells is 3.3% (5,482 of 164,976) and the
slice's 12.4%, both on the final netlists (``make check-slvt``, which had
read the placed netlists before and reported 0% and 7.6%). The flow's slew
report counts 328 pins over the limit against 277, most of them inputs of
the nets that cross the west slice column, whose routes detour round full
M6 bands.

Sign-off's checks on this build (``--only`` lock, size, structure, equiv,
rtl, placement, macros, grid, crossings, power, corners, parasitics, slack,
electrical and LVS; clocks was stopped unfinished, and DRC, routing, IR, the
audits and gatesim were not part of the run) passed all but two:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 375 pins over; worst _099382_/A 0.6656 ns (at most 0.32)
   OPEN  slack        59 of 63 items passed
         fail setup/func/SS: -0.13249 ns, fetch_ready to u_fetch_arb.u_out.head_data[63]$_DFFE_PP_/D;
              1490 of 63514 endpoints miss, by 39.64 ns in all
         fail setup/func/TT: -0.021611 ns, 29 of 63514 endpoints miss

The table below sets this against the layout before.

======================  ==================  ==================
Sign-off, top           closure-2026-12-26  this build
======================  ==================  ==================
Setup at SS, WNS        -229.9 ps           -132.5 ps
Endpoints missing, SS   2,750               1,490
TNS at SS               -92.4 ns            -39.6 ns
Setup at TT, WNS        -52.1 ps            -21.6 ps
Hold                    met                 met
Slew pins at SS         324                 375
======================  ==================  ==================

The slice's whole sign-off run on this build, at commit ``09b629e`` (which
adds the slice's own bench of record ``mutants-2026-12-26``), passed. An
earlier start of the same run ended when the disk filled, and a second when
the machine ran out of memory beside two other sign-off runs; this one ran
alone at eight jobs in 49 minutes.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 946 s
   PASS  drc          3 of 3 items passed, 2596 s
   PASS  clocks       15 of 15 items passed, 2892 s
   PASS  mutants      2 of 2 items passed, 2922 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mkc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

At the top, a run of gatesim alone passed (24 of 24 items), and the function
checks (lock, design, bench, coverage and mutants) passed at ``09b629e``
(lines 99.7%, branches 99.1%, mutants 86.7%, control 80%). Its routing, IR
and clocks checks were stopped unfinished to make room for the slice's run.

5. Rejected: more M6 for the global route
=========================================

The global route keeps back 30% of the tracks on every layer, and the top's
global routes end with 16,664 congested gcell edges, most of them at the
crossings of the west slice column. A trial from the clock tree of this
build with 10% kept back on M6 left 2,956 congested edges, and the detailed
route closed in its first call, but after the repair stage the flow counted
474 slew pins against 328, at -147.3 ps setup after fill. It is not taken.
