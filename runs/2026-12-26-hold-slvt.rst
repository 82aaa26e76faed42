.. ---------------------------------------------------------------------------
.. 2026-12-26-hold-slvt.rst
.. SLVT hold cells on the top's late port paths
.. ---------------------------------------------------------------------------

==================================================
Run record: SLVT hold cells on the top's late paths
==================================================

The top of ``slvt-swap-2026-12-26`` missed setup by 132.5 ps in sign-off's
layout checks, on 1,490 endpoints, 1,430 of them behind input ports
(``reqN_data``, ``cpl_tdata`` and ``fetch_ready``). This record covers the
hold delay cells on those paths, a trial of new buffer trees behind
``fetch_ready``, and the correlation of the flow's extraction with
sign-off's. Every run starts from the routed top of commit ``ae743f6``'s
flow (``slvt-swap-2026-12-26``, section 4), whose global and detailed routes
the changes below leave as they are; only the repair stage and fill differ.

1. Cause
========

An input port's budget counts from a register at the mean clock arrival,
and the flow's paths from it are timed without credit for the shared part
of the tree. On ``req1_data[1]`` into ``g_port[1].u_port.edge_data[1]``
(sign-off's parasitics, read into the flow's timer) the capture register
sees the clock 81 ps before the reference register at SS, late against
early, and 66 ps after it at FF, early against late. Hold at FF then needs
about 80 ps of data delay. Besides the port buffer, the hold repair after
the tree gave it three RVT delay cells, 192 ps at SS for 76 ps at FF.

=================  ===========  ===========
Cell               SS (ps)      FF (ps)
=================  ===========  ===========
port buffer        29.0         14.0
HB4xp67, RVT       103.0        41.4
HB2xp67, RVT       55.5         21.2
HB1xp67, RVT       33.2         13.3
=================  ===========  ===========

The kit's Liberty gives its delay cells the ratios below between the SS and
FF delay, at a 20 ps input slew and the smallest load of the tables.

=========  ========  ========  ========
Cell       RVT       LVT       SLVT
=========  ========  ========  ========
HB1xp67    1.91      1.76      1.66
HB2xp67    2.01      1.82      1.68
HB3xp67    2.06      1.86      1.71
HB4xp67    2.08      1.87      1.73
=========  ========  ========  ========

So an SLVT delay cell buys the same hold at FF for about 17% less delay at
SS.

2. SLVT hold cells in the repair stage
======================================

The repair stage's swap of late logic cells to SLVT (record
``slvt-swap-2026-12-26``) now takes the hold delay cells of those paths too
(``late_path_hold_suffix``), and the repair that follows restores hold with
the kit's SLVT delay cells (``eco_hold_cells``). Run A is commit
``836d481``, first on a copy of the routed database at eight threads and
then from an empty folder, which gave the same final netlist.

=================  ===============  ===========  ============  =======
Step               Setup WNS / TNS  Hold (fast)  Hold (fast,   Cells
                   (ns)                          shift)
=================  ===============  ===========  ============  =======
route, extracted   -203.1 / -130.9  -2.9         -9.9          164,155
swap (before)      -163.3 / -74.0   -2.9         -9.9          164,155
swap (run A)       -123.6 / -12.5   -2.9         -9.9          164,155
repair (before)    -147.9 / -61.9   +8.1         +6.8          164,976
repair (run A)     -123.9 / -12.4   -1.4         -1.4          166,493
final (run A)      -124.0 / -12.3   -1.4         -1.4          166,493
=================  ===============  ===========  ============  =======

The swap changed 10,378 cells, 4,889 of them hold cells, and the repair
added 97 SLVT delay cells; 10,378 RVT and 4,986 SLVT delay cells remain.
Sign-off's layout checks of run A (``--only slack,electrical``):

.. code-block:: text

   fail setup/func/SS: -0.107 ns, fetch_ready to u_fetch_arb.u_out.head_data[63]$_DFFE_PP_/D;
        276 of 63514 endpoints miss, by 7.476 ns in all
   fail setup/func/TT: -0.006716 ns, 18 of 63514 endpoints miss
   fail hold/func/FF: -0.003609 ns, req2_data[62] to g_port[2].u_port.edge_data[62]$_DFF_P_/D;
        42 of 63513 endpoints miss
   fail hold/shift/FF: -0.006336 ns, req2_data[62] to g_port[2].u_port.edge_data[62]$_DFF_P_/D;
        64 of 92047 endpoints miss
   fail hold/func/TT: -6.3e-05 ns, cpl_tdata[58] to u_cpl_router.u_skid.head_data[58]$_DFF_P_/D
   fail slew/func/SS: 373 pins over; worst _099382_/A 0.6657 ns (at most 0.32)

No request port misses setup any more (the worst has +12.6 ps), but hold
now misses by up to 6.3 ps at FF on the request and completion ports,
where the flow read +14.2 ps (func) and +2.2 ps (shift) on the same path.

3. The flow's extraction against sign-off's
===========================================

The flow's hold on ``req2_data[62]`` is 18 ps better than sign-off's. Stage
by stage the capture clock differs in one place: ``clkbuf_11_26_0``, whose
input wire runs from the spine across the west slice column into the edge
channel, takes 54.4 ps at FF in the flow and 67.4 ps in sign-off. Over the
whole top the router's extraction gives 684.5 pF of net capacitance against
sign-off's 650.5 pF, and the leaf clock nets 15 to 20% more, with the same
total resistance within 1%.

The technology LEF gives the cut layers no resistance, and sign-off sets the
kit's via resistances before it extracts. A trial that set the same values
on the database ahead of the repair stage's extraction left the parasitics
file byte for byte the same, so the router's extraction does not read them,
and the trial was dropped.

4. Rejected: buffer trees behind ``fetch_ready``
================================================

After run A the worst paths run from ``fetch_ready`` through a chain of six
``BUFx12f`` buffers that repair grew over 136 pins (145 ps at SS). Run B
took the buffers out at the start of the repair stage and gave the pins one
level of eight buffers, each at the centre of its group. The chain's paths
became faster, and the repair then put hold cells on the short branches
that the new tree had made too fast (the write and read pointers, the count
and the inverted select), so the stage ended at -138.6 ps against
run A's -123.9 ps. The trees are not taken: these branches need their delay
at FF, and the paths can be no shorter at SS than that delay allows.

5. A hold margin for the repair stage
=====================================

Since the flow reads hold at the request ports' edge registers 18 ps
better than sign-off (func, FF) and 8.5 ps better in shift mode, the top's
repair stage now aims 16 ps of hold slack (``eco_hold_margin``) where the
tree and global-route stages keep 8 ps. Run C is commit ``0c01f03``, first
on a copy of the routed database at four threads and then from an empty
folder at eight, which gave the same final netlist and DEF.

=================  ===============  ===========  ============  =======
Step               Setup WNS / TNS  Hold (fast)  Hold (fast,   Cells
                   (ns)                          shift)
=================  ===============  ===========  ============  =======
repair (run A)     -123.9 / -12.4   -1.4         -1.4          166,493
repair (run C)     -123.8 / -12.5   +12.2        +1.2          170,609
final (run C)      -124.0 / -12.3   +12.2        +1.3          170,609
=================  ===============  ===========  ============  =======

The repair added 4,116 more cells than in run A, nearly all of them RVT
buffers (2,943 BUFx4 and 1,190 BUFx4f), which it took for hold before the
SLVT delay cells. It left the completion skid's ``head_data`` registers
behind ``cpl_tdata`` at +1.2 to +3.2 ps in shift mode, because it adds no
hold delay where the flow reads only a few picoseconds of setup slack on
the same pin (in run A, +4.2 ps on ``cpl_tdata[58]`` in the flow against
+24.0 ps in sign-off).

6. Sign-off's checks on run C
=============================

Sign-off ran on the build of run C in three ``--only`` runs: slack and
electrical, DRC, and the remaining layout and function checks named below.
The slack check gives the following (lines shortened).

.. code-block:: text

   OPEN  slack        53 of 63 items passed, 2745 s
         fail setup/func/SS: -0.10708 ns, fetch_ready to u_fetch_arb.u_out.head_data[63]$_DFFE_PP_/D;
              282 of 63514 endpoints miss, by 7.518 ns in all
         fail setup/func/TT: -0.006891 ns, 18 of 63514 endpoints miss
         fail hold/func/FF: -0.003178 ns, cpl_tdata[58] to u_cpl_router.u_skid.head_data[58]$_DFF_P_/D;
              2 of 63513 endpoints miss
         fail hold/func/TT: -2.2e-05 ns, cpl_tdata[58] to u_cpl_router.u_skid.head_data[58]$_DFF_P_/D
         fail hold/shift/FF: -0.005197 ns, cpl_tdata[58] to u_cpl_router.u_skid.head_data[58]$_DFF_P_/D;
              14 of 92047 endpoints miss
         fail hold/shift/TT: -0.003037 ns, 2 of 92047 endpoints miss
   OPEN  electrical   10 of 19 items passed, 2738 s
         fail slew/func/SS: 374 pins over; worst _099382_/A 0.6657 ns (at most 0.32)
   OPEN  drc          3 of 5 items passed, 5511 s
         fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M4.W.3: 11767 of 'M4 vertical width may not be an even integer multiple
              of its minimum width'

The table below sets this against the layout before.

======================  ====================  ==================
Sign-off, top           slvt-swap-2026-12-26  run C
======================  ====================  ==================
Setup at SS, WNS        -132.5 ps             -107.1 ps
Endpoints missing, SS   1,490                 282
TNS at SS               -39.6 ns              -7.5 ns
Setup at TT, WNS        -21.6 ps              -6.9 ps
Hold, worst             met                   -5.2 ps (14 ends)
Slew pins at SS         375                   374
======================  ====================  ==================

The paths that still miss setup are ``fetch_ready`` (87 endpoints, -107.1
ps), ``cpl_tdata`` and ``cpl_tvalid`` into the completion skid (-70.1 ps),
the fetch arbiter's pipes into the slices' ``fetch_ready`` pins (-56.3 ps),
the completion router into the slices' ``fill_valid`` pins (-46.3 ps), the
page banks' macro inputs (-44.5 ps), and the result crossbar's west stage,
whose wires cross the west slice column (-44.4 ps). The request ports no
longer miss setup (worst +9.5 ps).

The third run (``--only`` lock, size, structure, equiv, rtl, placement,
gatesim, crossings, LVS, power, parasitics, corners, grid, macros, routing,
antenna, IR, clocks, sdc, constrained and exceptions, six jobs) passed the
following before this record was written. Macros, routing, antenna, IR,
clocks and the three constraint audits had not finished after two hours and
are not judged on this layout.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  rtl          6 of 6 items passed, 354 s
   PASS  placement    4 of 4 items passed, 419 s
   PASS  gatesim      24 of 24 items passed, 1159 s
   PASS  crossings    12 of 12 items passed, 2399 s
   PASS  lvs          7 of 7 items passed, 2769 s
   PASS  power        5 of 5 items passed, 3746 s
   PASS  parasitics   3 of 3 items passed, 4275 s
   PASS  corners      14 of 14 items passed, 4280 s
   PASS  grid         7 of 7 items passed, 4509 s

DRC gives the same two rules and the same marker counts as on the layout
of ``closure-2026-12-26``, all on the M4 pins of the macros inside the
slices, so the two ``tool:`` rows stand, and ``make check-nested-pins``
passes on this run's markers. ``make check-slvt`` gives the top 6.1% SLVT
(10,463 of 170,609 logic cells) and the slice 12.4%. ``make flat-timing``
reads -117.3 ps setup at the slow corner (-141.3 ps before) and -44.4 ps
hold at the fast one (-38.9 ps before), on ``cpl_tdata`` into the
completion skid, whose budget flat timing counts from a mean clock arrival
of 278 ps at FF against sign-off's 337 ps. The scan, collar, no-X and
scan-shift checks pass, the floorplan check stays open on its listed row,
and the IR estimate, which reads the placed grids, fails its shares as
before.
