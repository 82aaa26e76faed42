.. ---------------------------------------------------------------------------
.. 2026-12-23-slice-route.rst
.. Slice from placement to GDS and its first sign-off
.. ---------------------------------------------------------------------------

==================================
Run record: slice routed and timed
==================================

1. What was run
===============

The slice was taken from placement through the clock tree, global and
detailed routing, fill, the final database, the three timing views and the
GDS merge (``make gds-slice views-slice``, four threads). From synthesis to
GDS the flow takes about six minutes on a quiet machine.

2. Results
==========

The table gives the flow's own figures after each stage for the two layouts
of the day: (a) from the RTL of 09:47, which went through a whole sign-off
run, and (b) from the RTL with the collar multiplexers kept as one cell per
macro input.

===================  ==============  ==============  ==============  ==============
Stage                Setup slow (a)  Hold fast (a)   Setup slow (b)  Hold fast (b)
===================  ==============  ==============  ==============  ==============
Placement            -7.7            -               -               -
Clock tree           +8.5            +8.0            -14.6           +8.1
Global route         -8.3            +8.0            -16.6           +8.4
Final, extracted     +15.3           +7.3            -2.5            +8.3
===================  ==============  ==============  ==============  ==============

Both layouts route with no global-route overflow, no router violation and no
antenna violation. No M6 signal segment lies inside a reserved band. Layout
(b) has 87,754 cells at 68.2% utilization.

The worst setup path of layout (b) runs from the ``lk_rsv`` port to the
parking macros' read address through the new collar cell. The port's input
budget (35% of the period to the pin) leaves about 230 ps for the slice's
logic there.

3. Sign-off of layout (a)
=========================

The whole run (``signoff run signoff/mkc_slice.toml``, 52 minutes) ended in
SIGNOFF FAIL. Setup, hold, DRC, LVS, routing, placement, grid, equivalence,
crossings and the RTL comparison passed. These failed:

- clocks, port skew: 43 ps at the slow corner against 32 ps, 52 of 2,368
  port registers outside the window in the func and bist modes.
- electrical, port buffers: ``fetch_ready[0]``, ``lk_rsv[0]`` and
  ``lk_set[2]`` had no buffer after repair removed theirs.
- design: a synthesis switch in a simulation-only module, since removed.
- bench, coverage, mutants, gatesim, power, ir: not run, because the slice
  configuration lacked the model of the top's page-entry macro, which the
  top's bench needs. The entry has since been added.
- record: no row in ``runs/signoff.csv`` yet.

4. Layout (c)
=============

Layout (b) started placement at 65.3% utilization, because the outline was
sized from the synthesized flops before their scan twins replaced them, and
the top 27.8 um of the slice had no M6 band. The floorplan now counts each
flop at its scan twin's size, the seven bands are centred on the 258.12 um
outline (offset 19.584 um), and the collar cells are kept through repair,
which had split nine of them into two levels. Layout (c) starts at 62%,
passes the project's floorplan, scan, SLVT and collar checks, and routes with
no violation. The flow reads +0.8 ps setup at the slow corner and +8.2 ps
hold at the fast corner after extraction, with 86,201 cells at 65.2%
utilization.

5. Layout (e)
=============

The slice was rebuilt with the rule fixes of the formal models (5.1, 5.5) and
the fill engine's settle cycle. The first global route missed setup by
136 ps, because the last repair round left an INVx1 driving 34 fF with a
385 ps slew, and by 48 ps once a closing repair pass mended it. With setup
and hold repair in that pass as well, the global route read -17.4 ps and the
routed slice -5.1 ps (TNS -20.2 ps) at the slow corner, hold +8.0 ps at the
fast corner, no router violation, 88,204 cells. The worst paths run from
``s5_descriptor_q`` to ``s6_status_q`` and ``s6_code_q``, whose launch clock
arrives 54 ps after the capture clock. The clock tree moved 12 of 2,368 port
registers, leaving the worst 22.0 ps from the mean.

6. Layout (f)
=============

With the fill engine's settle cycle limited to fills of the same set, the
rebuilt slice's tree left port registers up to 200 ps late
(``u_inflight.invd_id_q`` at 478 to 528 ps against a mean of 339 ps). Moving
single port registers to other tree nets made it worse when many went onto
a few nets (122 moves, -118.3 ps on global routes, against -88.1 ps with no
move); with at most four moves a net it read -85.4 ps. The route gate was
lowered to -100 ps so that the slice is still routed and measured: -57.8 ps
(TNS -928 ps) at the slow corner, hold +3.4 ps at the fast corner, no router
violation. The tree's late region is open.

7. Open
=======

Layout (c) had one whole sign-off run (its own record). Layout (e) misses
setup by 5.1 ps in the flow's extracted timing and has had no whole run; the
fill engine's later change (settle cycle only for the same set) is not in
it.
