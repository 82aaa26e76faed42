.. ---------------------------------------------------------------------------
.. 2026-12-23-slice-signoff.rst
.. Whole sign-off run of the slice, layout (c)
.. ---------------------------------------------------------------------------

=====================================
Run record: whole sign-off, the slice
=====================================

1. Run
======

``signoff run signoff/mkc_slice.toml -j 4 --record`` ran on the slice of
layout (c) rebuilt from commit ``8593d7e`` (RTL of that commit, the
testbench of that commit), in all three modes and at all three corners. It
took 80 minutes. The verdict:

.. code-block:: text

   SIGNOFF FAIL mkc_slice (not signed off): 24 passed; failed: gatesim,
   clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

Every physical check passed: placement, grid, routing, LVS (metal traced to
the cells' pins, since the kit has no LVS deck), DRC (on 94 of 468 windows),
IR (0.33%), electrical, parasitics and slack in every mode and corner
(setup +6.4 ps at SS, hold +7.8 ps at FF). Equivalence, the RTL check,
crossings, bench (through the top), coverage and power passed as well.

2. Failures
===========

The port skew missed its bar by 2.6 ps on two of 2,368 port registers:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.034047 ns (at most 0.032),
        g_pipe[1].u_pipe.s1_set_q[0]$_DFF_P_/CLK at 0.3373, mean 0.3033;
        2 of 2368 port registers over

The clock tree now moves a port register that lies more than 20 ps from the
mean to a nearby tree net under the same clock gate. In the rebuild the tree
stage moved 12 registers and left the worst 22.0 ps from the mean.

Every netlist simulation failed at time 0, from all four starts:

.. code-block:: text

   fail synth/test=basic: fails from seed1, seed2, seed3, ones: result on
        port 0 with tag cc20 matches no outstanding lookup

The monitors of the testbench judged outputs before the first reset. They now
arm at the first edge of their reset, and the RTL runs from random starts
and from all ones pass. ``signoff run signoff/mkc_slice.toml --only gatesim``
on layout (f) (commit ``384015e``) then passed all 24 netlist runs, on the
synthesized and the final netlist, in 684 s:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 684 s

Mutants stayed open: 22 of 30 caught (73%, bar 85%), control draw passed.

3. Not covered
==============

This run was on the RTL before the rule fixes of the formal models (5.1 and
5.5) and the fill engine's wait. The slice rebuilt with that RTL (layout (e))
has not had a whole run. No [[fault]] is listed in the slice configuration,
so the faulty-macro run is judged at the top only.
