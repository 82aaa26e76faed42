.. ---------------------------------------------------------------------------
.. 2026-12-26-repairs.rst
.. RTL repairs, M6 bands and the new layout of both levels
.. ---------------------------------------------------------------------------

==============================================================
Run record: RTL repairs, eight M6 bands, new layout, sign-off
==============================================================

This record covers the runs of the layout that takes four RTL repairs, the
routing stage's own wiring and antenna checks, eight M6 bands in each slice
and a repair stage on the slice's routed layout, and the sign-off runs on
that layout. Every flow run here is from a worktree of the commit named, at
the thread count named; the flow is deterministic at a fixed thread count.

1. RTL repairs and their tests
==============================

Each repair has a test in the project's testbench that failed on the RTL
before it and passes after it. The failing lines below are from the
testbench at the test's commit, on the RTL before its repair.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Repair
     - Failing line before
     - Cause and repair
   * - ring read across a core reset
     - ``ring read of ID across a core reset 11 cycles after its data flit
       gave 0000, expected 4d4b`` (``test=reset_core``, offsets 11 to 23 of
       0 to 44)
     - the ring node's synchronized request, acknowledge and read data were
       reset by the core reset; they now take the ring reset through its
       core-domain synchronizer, and no register access is made while the
       core reset is asserted
   * - accesses above 2\ :sup:`48`
     - ``va 0001000033f46b3f ... seen BOUNDS, expected`` OK (``test=pages``,
       80 lookups at every page shift)
     - the bounds check required va[63:48] to be zero and summed va[47:0];
       it now sums 50 bits and the page index takes va[48:12]
   * - lookups on the allocation list
     - ``descriptor miss stream: 46 of 567 lookups waited longer than 2880
       cycles for their result, the longest 6380 cycles`` (``test=parking``)
     - a freed entry went to any new miss; the list is now served in order
       and a freed entry is kept for its head (models document, section 3)
   * - ``PIPES = 1``
     - ``bank 4: descriptor fetch of key 01238288 carries tid 01, bank field
       0``; ``fetch tid 50 has generation 0, expected 1``; ``32 fetches for
       second lookups of four keys per set and row``; ``BIST_FAIL bit 72
       reads 1`` (``make bench-pipes1``)
     - banks 4 to 7 were served by the pipes of banks 0 to 3 with four page
       banks and a seven-bit tid; every set bank now keeps its own macros,
       tables, page bank and tid field, and one pipe serves both banks of a
       slice

With all four repairs the worst wait under the descriptor miss stream is
1,327 cycles and under the page miss stream 1,211 cycles (limit 2,880).
``make bench`` passes 12 of 12 and ``make bench-pipes1`` 13 of 13. With
``PIPES = 2`` the ``PIPES = 1`` repair leaves the logic as it was: synthesis
of both levels before and after gave netlists that the equivalence checker
proved equal, register by register. With ``PIPES = 1`` synthesis gives the
slice 68,885 cells against 73,113, since every set bank keeps its tables.

2. Eight M6 bands in a slice
============================

Seven bands of 11.52 um from 19.584 um gave the top 31.2% of a slice's M6
tracks against the third that the requirements keep for it. Eight bands of
the same height and pitch from 2.432 um give 35.7% (1,440 of 4,037 tracks).
Over the slice's two rows of 84 um macros, where M6 is the only horizontal
layer, the eight bands close 34.6 um of each row against 23.0 um before.
The same RTL was run with both settings, at four threads (figures in ps at
the slow corner, WNS / TNS):

=====================================  =====  ===============  ===============  ==============  ======
RTL                                    Bands  Placement        Clock tree       Global route    Cells
=====================================  =====  ===============  ===============  ==============  ======
``e4de47d``                            7      +22.4            -26.7 / -645     -12.1 / -34     97,382
``e4de47d``                            8      +8.5             -35.2 / -1,975   -70.4 / -678    99,691
ring and bounds repairs                7      -14.4            -35.6 / -867     -27.9 / -328    95,437
ring and bounds repairs                8      +7.1             -43.0 / -2,688   -38.8 / -2,430  97,857
=====================================  =====  ===============  ===============  ==============  ======

The first row repeats layout (g) exactly. The bands cost 11 to 58 ps of WNS
on global routes and more TNS, partly the bands and partly the placement's
spread from run to run. The routed slice of the fourth row read -22.0 ps
(TNS -578.5 ps) after extraction, spread over select, fill, parking and
port paths. The slice therefore gained the repair stage on its routed
layout that the top already had: aimed at 0 ps it reached -0.4 ps, aimed at
5 ps the next layout met setup with room.

3. The new layout
=================

The layout that this record signs off is that of commit ``165cb91``'s flow
(the RTL with all four repairs, eight bands, the slice's repair stage and
the top grid of section 3.2), run from a clean worktree at eight threads.

3.1 Slice
---------

The allocation-list repair adds 9,500 synthesized cells (83,975 against
72,944 before it), so the slice's outline grew from 173.07 x 258.39 um to
177.12 x 264.60 um at the same 62% starting utilization, and the eight bands
now hold 34.8% of its M6 tracks (1,440 of 4,134). The routed slice met hold
everywhere and missed setup by 7.7 ps on eight port paths.

===========  ===============  ===============  ==============  ======================
Stage        Setup WNS / TNS  Hold (fast)      Violations      Cells
===========  ===============  ===============  ==============  ======================
placement    -145.5 / -       -                -               -
clock tree   -179.4 / -2,129  -49.6            -               -
global       -43.7 / -1,928   +8.4             -               108,898
route        -                -                0, 0 antennas   -
repair       -7.7 / -34.6     +11.1            0, 0 antennas   -
final        -7.7 / -35.0     +11.1            0, 0, 0 opens   109,304
===========  ===============  ===============  ==============  ======================

The eight failing endpoints are the reserved-slot inputs ``lk_rsv`` into the
parking macros' read address (``lk_rsv[1]`` to ``u_parking.g_part[1]``, -7.7
ps), a port path that read -5.0 ps on the global routes of layout (g) as
well. The repair stage, aimed 5 ps above zero, took the routed slice from
-18.6 ps to -7.7 ps and could not shorten them further.

3.2 Top
-------

The first two top routes on this RTL ended with 96 and then 52 router
violations, all in the channel between bank 2's tag and entry macros
(x 241 to 258 um, y 340 to 370 um), M6 shorts where the router found more
nets than tracks at the macros' facing read-data pins. The routing stage now
fails on them, where before they went on to the repair stage. Three
attempts were made:

* A partial placement blockage that held each page channel to 45% cell
  density (bank 2's compare logic filled 59% of its channel, the banks that
  routed clean 36% to 42%). It pushed the compare logic out: placement read
  -278.8 ps against -41.9 ps and global routes -410.4 ps, so it was taken out
  again before routing.
* A second routing call with wires free to leave the tracks, on the route
  with 96 violations: 67 left (a call on the tracks left 96; ripping up the
  124 nets in violation and routing them again left 81; the router's own
  mending call left 96). It stays in the flow for a route that ends with
  violations, and took the next route from 82 to 52.
* No M6 strap in the page channels. The straps, 0.288 um every 2.88 um, took
  about half the tracks of each gcell that they crossed there. With the
  channels free of them the route closed in its first call.

===========  ===================  ===============  ==================  =======
Stage        Setup WNS / TNS      Hold (fast)      Violations          Cells
===========  ===================  ===============  ==================  =======
placement    -14.2 / -138         -                -                   -
clock tree   -243.9 / -142,365    -139.9           -                   -
global       -320.3 / -425,995    -32.9            2 gcell edges       -
route        -                    -                0, 0 antennas       -
repair       -251.3 / -245,980    +8.1             0, 0 antennas       191,098
final        -251.6 / -246,580    +8.1             0, 0, 0 opens       191,098
===========  ===================  ===============  ==================  =======

The routing stage took 5.3 minutes at eight threads and the repair stage 25 minutes. The repair stage
took 1,268 of 7,783 hold cells off late paths. The final stage counts 332
pins over the slew limit. Setup at the top misses by about as much as on
the layout before (-201.0 ps with seven bands), for the causes recorded in
``top-verdict-2026-12-25`` (input budgets against the mean clock arrival,
the derate on a deep tree, wires across the slice columns).

3.3 Flat timing and checks
--------------------------

``make flat-timing`` on the final layouts of both levels:

=====  ======  =========================  =========================
Mode   Corner  Setup WNS / TNS (ps)       Hold WNS / TNS (ps)
=====  ======  =========================  =========================
func   slow    -250.2 / -335,119          +6.2 / 0
func   fast    +53.0 / 0                  -46.3 / -60,881
bist   slow    -250.2 / -335,127          +6.2 / 0
bist   fast    +53.0 / 0                  -46.3 / -60,881
shift  slow    +3,850.8 / 0               -31.5 / -334
shift  fast    +4,817.3 / 0               -2.6 / -3
=====  ======  =========================  =========================

With the top on its placement estimates, as CI times it, the same command
gives -265.2 ps setup and -62.6 ps hold in func mode, and -120.0 ps hold in
shift mode. Each figure stands in ``signoff/pending`` under its key.

The floorplan check gives OPEN (every item passes except the listed
spine-side gap of 36.9 um), and the scan, SLVT and collar checks pass: 16
slice chains of 1,070 to 1,071 flops and 8 top chains of 3,565 to 3,566
flops, SLVT 7.6% of the slice's logic cells and none at the top.

4. Sign-off
===========

4.1 Slice
---------

A whole run, ``signoff run signoff/mkc_slice.toml -j 6``, on the layout of
section 3 from a clean worktree of commit ``40722f4`` (its slice files equal
those of ``165cb91``), beside the top's flow runs. Its checks, in the order in
which they ended:

.. code-block:: text

   PASS  lock  placement  size  structure (6/6)  grid  design (14/14)
   PASS  crossings (6/6)  equiv  lvs (7/7)  rtl  bench (15/15)
   PASS  electrical (19/19)  parasitics  corners (14/14)  macros (11/11)
   PASS  coverage  power  gatesim (24/24)  routing  ir  drc
   FAIL  slack        52 of 54 items passed, 1403 s
           fail setup/func/SS: -0.002707 ns (at least 0),
             g_pipe[1].u_pipe.u_slot_request.read_q[1]$_SDFFE_PP0P_/QN to
             g_pipe[1].u_pipe.g_bank[0].u_parking.g_part[1].u_rf.u_macro/raddr_in[5];
             2 of 36116 endpoints miss, by 0.004411 ns in all
           fail setup/bist/SS: the same path
   FAIL  mutants      1 of 2 items passed, 3752 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Hold passes (+7.3 ps at FF), IR drop is 0.30% on VDD and 0.48% on VSS with
ideal supplies on the M6 pins, and DRC passes on 98 of the die's 486
windows. The run was ended by the machine's memory limit after its mutant
check, while the top's runs went beside it, so its audits (clocks, sdc,
constrained, exceptions, levels, goals, faults) did not end. A run of the
audits alone (``--only clocks,sdc,constrained,exceptions,levels,goals,faults
-j 3``) had not ended after 32 minutes at this landing. The early run on the
slice's placed DEF (``--early``, as CI runs it) passed its sdc (29 of 29),
constrained (26 of 26) and exceptions checks.

The RTL repairs changed the mutant draw. Survivor 16 (the slice's BIST fail
bits not cleared by the core reset) is invisible from the simulator's
default start, in which the collars' control word already clears every fail
bit. A check of the slices' ``bist_fail`` pins one edge into their core
reset, with the BIST run started from a random register state
(``+verilator+rand+reset+2``), caught it: ``signoff run
signoff/mkc_slice.toml --only mutants`` then caught 25 of 30 (83.3%). The
check reads the slices by hierarchical name, and the top's mutant bench,
which is built from a flat netlist, then failed to build (``dut.u_slice3``
not found), so the check was taken out again; the random start of the BIST
run stays. Sign-off's function checks at commit ``aa5ead3`` (lock, design,
bench, coverage, mutants, as CI runs them) then caught 24 of 30 (80%), with
the control draw at 15 of 20. Survivors 7 and 18 hold a parking macro's read or
write clock-gate enable on, which changes only power. 22 (a miss entry's
stale check with its enable inverted) and 29 (a parking collar's control
bit) are taken as unreachable by reasoning, not by proof: the fill's write
slot always follows its own read slot, and no BIST control word has read set
and run clear. 26 (one waited flag of the allocation list) is reachable and
changes only where slot 57 rejoins the list; it has no test yet.

4.2 Top
-------

No whole run of the top was made: its audits alone took over 2.5 hours each
on the layout before. Sign-off's function checks as CI runs them
(``--only lock,design,bench,coverage,mutants -j 4``) passed lock, design,
bench (17/17) and coverage, and failed mutants with 23 of 30 caught (76.7%).
Its survivors are resets of slice registers that the testbench had never
seen dirty (tag valid bits 11, fill count 15, reserved replay 18), a done bit
of an in-flight entry (2), a hit-way select that only later ways override
(3), one hash bit of the fill engine's same-set test (16) and a clock-gate
enable held on in the invalidate done queue (24, power only). A second run
at commit ``aa5ead3``, with the BIST run from a random start, gave the same
23 of 30 and the same survivors, with the control draw at 15 of 20. Coverage
at that commit is 99.7% of lines and 99.1% of branches at the top, and 99.5%
and 98.8% in the slice.

A run of the layout checks (``--only lock,size,design,structure,placement,
parasitics,corners,slack,electrical,macros,grid,power,ir,routing,lvs,
crossings,rtl,equiv -j 6``), beside the slice's run:

.. code-block:: text

   PASS  lock  size  design  structure (7/7)  equiv  rtl  placement
   PASS  crossings (12/12)  grid (7/7)  parasitics  macros (15/15)  corners (14/14)
   PASS  power (5/5)
   OPEN  electrical   10 of 19 items passed, 3079 s
           fail slew/func/SS: 359 pins over; worst rebuffer11544/A 0.6829 ns (at most 0.32)
   OPEN  slack        56 of 63 items passed, 3108 s
           fail setup/func/SS: -0.25801 ns (at least 0), u_slice1/fetch_index[62] to
             u_fetch_arb.in_index[140]$_DFF_P_/D; 5702 of 63514 endpoints miss, by 221.4 ns in all
           fail min_period/func/SS: -0.004252 ns (at least 0), u_slice0/core_clk; 4 of 4 endpoints
           fail setup/func/TT: -0.07316 ns, cpl_tdata[100] to u_cpl_router.u_skid.head_data[100]
           fail hold/shift/FF: -0.000983 ns, req3_data[74] to g_port[3].u_port.edge_data[74]

Against the layout before (record ``top-verdict-2026-12-25``): setup -258.0
ps against -148.9 ps, hold met in func mode (-3.0 ps before) and -1.0 ps in
shift mode (-4.7 ps), slew pins 359 against 702. The IR and routing checks of that run had not
ended at this landing, after 80 minutes. The early run on the top's placed
DEF passed its sdc (31 of 31), constrained (26 of 26) and exceptions checks.

5. Not run
==========

* No whole sign-off run of the top: its audits (clocks, sdc, constrained,
  exceptions, levels, goals, faults), its DRC, gatesim and the 'tool:' rows
  of its DRC were not run on this layout.
* The slice's whole run was ended by the machine's memory limit after its
  mutant check, while the top's runs went beside it, so its audits did not
  end there, nor in a run of them alone (section 4.1).
* CI as a whole was not rehearsed on a clean clone. Each step that it runs
  was run here on the layout of section 3, apart from the early checks and
  the flow of the top at four threads.
* The flow scripts place the slice's macros by the names of ``PIPES = 2``;
  a layout with ``PIPES = 1`` was not built, and would misplace them.
* The sweeps of core resets across ring accesses in ``test=reset_core`` and
  ``test=reset_both`` space their resets closer than the 4,096 cycles of the
  integration notes (section 3.2), with no fetch outstanding at any of them.
* ``test=reset_core`` drains its four keys of every set within its limit of
  20,000 cycles by a margin of about 600 cycles with the allocation-list
  repair; 3 of 32 drains over seeds 1 to 16 went over it.
