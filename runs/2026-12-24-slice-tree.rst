.. ---------------------------------------------------------------------------
.. 2026-12-24-slice-tree.rst
.. Slice clock tree: macro stages and repair slew
.. ---------------------------------------------------------------------------

=================================================
Run record: slice macro clock stages, layout (g)
=================================================

1. Late subtree
===============

Layout (f) missed setup by 57.8 ps, worst at the port registers
``u_inflight.invd_id_q``, whose clock arrived about 100 ps after the mean
of the port registers. The clock path of ``invd_id_q[11]`` at the slow
corner, after the tree, shows where:

.. code-block:: text

   Fanout  Cap   Slew   Delay  Time
        4  36.8   43.3   60.0  154.6 ^ clkbuf_1_0_0_core_clk/Y (BUFx24)
       10  41.6  172.6  112.1  275.6 ^ clkbuf_3_3_0_core_clk/Y (BUFx4)
       15  30.2   41.2   86.4  366.7 ^ clkbuf_5_19__f_core_clk/Y (BUFx24)
       45  33.8   54.1   63.7  433.2 ^ clkbuf_leaf_168_core_clk/Y (BUFx12)

The tree builder had sized ``clkbuf_3_3_0`` for four loads. The step that
hangs the macro clock pins back on the register tree then put eight of the
22 macro stages (the macro buffers and macro clock gates) on that one net,
because its arrival, measured before any stage was added, came nearest
their aim. The added load slowed the whole subtree below it by about
100 ps, and moving single port registers to other nets could not undo it.

2. Fix
======

A tree net now takes the stages of one macro at most, its driver must be a
buffer of strength 12 or more (``macro_net_strength``), and the arrivals
are measured again in each of three rounds. The macro stages then went to
the level-5 nets (BUFx24), and every port register stayed within 16.8 ps of
the mean with no register moved. The macros arrive 25 to 50 ps after the
registers, where their read paths have slack.

Global routing then read -345.8 ps before repair and -10.3 ps after the
first round, but a closing repair left an INVx2 driving 46 fF at a 210 ps
slew on the way select ``s4_select_q``, which cost 67 ps (-84.8 ps). The
library allows 320 ps, so repair did not mend it. The flow now sets a
maximum transition of 150 ps for data nets from the tree on
(``data_max_slew``), only inside the flow.

3. Figures
==========

Each figure comes from the flow's report of that stage (slow corner for
setup, fast corner for hold).

===========================  ==========  ==========  ===========  ==========
Layout                       Stage       WNS ps      TNS ps       Hold ps
===========================  ==========  ==========  ===========  ==========
(f)                          clock tree  -60.8       -2,526       +2.4
(f)                          global      -85.4       -1,222       +8.2
(f)                          final       -57.8       -928         +3.4
(g) stage rule only          clock tree  -18.6       -134         +8.1
(g) with data_max_slew       clock tree  -20.0       -71          -
(g)                          global      -12.1       -34          +8.4
(g)                          final       +0.6        0            +6.9
===========================  ==========  ==========  ===========  ==========

Layout (g) routes with no router violation and no antenna violation, with
97,382 cells at 67.2% utilization. The route gate is back at -60 ps from
-100 ps.

4. Sign-off of layout (g)
=========================

One whole run of the sign-off command on layout (g), on the slice RTL of
commit 35940fe, took 2 hours 47 minutes at four threads. The testbench was
being extended for the top's mutants while the run went on, so its bench
and mutant checks ran on the testbench of commit 046f956 or of the hour
before it. Every check that judges the design passed. The only failure
was the record, whose hit latency (19) and cell area predated this RTL and
layout:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       16 of 18 items passed
           fail bench_hit_latency_cycles: 20, recorded as 19 (within 0.38)
           fail cell_area_um2: 13796, recorded as 12836 (within 257)
   SIGNOFF FAIL mkc_slice (not signed off): 27 passed; failed: record

The record was renewed from the placement and bench checks (``--only
placement,bench --record``), which wrote the new figures to
``runs/signoff.csv``. The run's main figures follow.

=================================  ==============================
Figure                             Sign-off, layout (g)
=================================  ==============================
Setup slack, slow corner           +2.2 ps
Hold slack, fast corner            +7.3 ps
Port skew, functional mode         25.9 ps (limit 32 ps)
Clock latency, slow corner         318 ps
Static IR drop                     0.385% (2.7 mV)
Router violations, DRC             0, DRC pass
Cells placed, utilization          97,382, 67.2%
Lines, branches                    99.4%, 98.6%
Mutants caught                     90% (27 of 30)
Power, workload                    107.4 mW
=================================  ==============================
