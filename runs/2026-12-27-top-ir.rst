.. ---------------------------------------------------------------------------
.. 2026-12-27-top-ir.rst
.. Sign-off's IR check on the top, and the top's other open checks
.. ---------------------------------------------------------------------------

===========================================================
Run record: the top's IR and the checks left open before
===========================================================

The top of commit ``0c01f03`` (record ``hold-slvt-2026-12-26``) had passed
thirteen of sign-off's layout checks; its macros, routing, antenna, IR,
clocks and constraint-audit checks had not finished. This record covers a
run of those checks on that layout, the cause and repair of the IR miss
that it found, the correlation of the flow's extraction with sign-off's at
the completion ports, and a look at the input ports' setup budget.

1. Checks left open on the layout of ``0c01f03``
=================================================

Run D0: ``signoff run signoff/mkc_top.toml --only
macros,routing,antenna,ir,clocks,sdc,constrained,exceptions -j 6`` on the
build of commit ``0c01f03`` (the layout of ``hold-slvt-2026-12-26``, run C).

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  macros       15 of 15 items passed, 3712 s
         note: fakeregfile_64x64 is not placed at this level, so its views were not compared
   FAIL  ir           0 of 2 items passed, 12572 s
         fail drop/VDD: 2.0373 % (at most 2), 14.3 mV at clkbuf_leaf_294__033560_ (252.072, 359.37)
         fail drop/VSS: 2.1406 % (at most 2), 15 mV at clkbuf_leaf_294__033560_ (252.072, 359.64)
   PASS  routing      6 of 6 items passed, 14489 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The routing check runs the router's own rule check in strips of the die
(41, 34 and 56 markers in the first three, of kinds such as end-of-line
keep-out and minimum width on patches of a net's own wires) and passes
all six of its items, as the slice's run did with markers of the same kinds
in its strips.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 18838 s
   PASS  clocks       21 of 21 items passed, 18840 s
         port_skew/func/SS/core_clk 0.012629 ns (at most 0.032); TT 0.016232 ns; FF 0.01899 ns,
         u_res_xbar.g_out[0].data[84]$_DFF_P_/CLK at 0.3822, mean 0.3632; 0 of 2569 port registers over
         slew/func/TT 35.432 ps (at most 60)
   PASS  constrained  26 of 26 items passed, 18840 s
         note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
   PASS  sdc          31 of 31 items passed, 18844 s
   SIGNOFF FAIL mkc_top (not signed off): 6 passed; failed: ir; not applicable: antenna

So every layout check of the top has now run on that layout, and only IR
failed among those that had not run before. The layout of ``d5bdec0``
keeps its tree; the clocks check and the constraint audits have not run on
it.

2. IR: the page-bank channels
=============================

Sign-off's IR check (static, with ideal supplies on the M7 pins) read
14.3 mV on VDD, 2.04% against the top's 2.0%, at
``clkbuf_leaf_294__033560_`` (252.1, 359.4), the middle of bank 2's
channel. Its voltage file, binned by 40 um, puts every bin over 5 mV in the
two columns of page-bank channels (x from 240 to 280 um and from 320 to
360 um), at the height of the middle of each bank; the worst bin elsewhere
reads 2.1 mV. The grid leaves the 14 um channel between a bank's two macros
free of M6 (``mkc_top.pdn.tcl``), so the channel's M5 straps reach M7 only
through the M6 straps above and below the 84 um macros.

Two ways of giving each channel M6 straps at its middle were tried:

- (a) The grid's M6 obstruction over each channel left a window of 5.76 um
  at the channel's middle. The grid laid two straps of each net there, but
  the placement that followed differed from the one before: the tree stage
  read -240.8 ps (TNS -179.0 ns) against -194.3 ps (-115.4 ns), and the
  global route -266.0 ps against -204.1 ps, with new worst paths from
  ``u_slice1`` into ``u_fetch_arb.in_index``. Not taken.
- (b) The global-route stage bridges the grid's M6 straps across each
  channel within the same window, once cells and tree stand, with the
  grid's own M5-M6 and M6-M7 vias at each crossing of a strap of the same
  net (``grt.tcl``, ``page_channel_strap_window`` in the top's layout
  settings): 32 straps across the 8 channels and 272 vias. Placement and
  tree are those of ``0c01f03``.

======================  ================  ===================  ==========
Step                    Setup WNS / TNS   Hold fast / shift    Cells
                        (ps / ns)         (ps)
======================  ================  ===================  ==========
global route, 0c01f03   -204.1 / -182.0   -13.0 / -66.9        164,155
global route, (b)       -214.0 / -183.4   -16.1 / -64.5        164,155
repair, 0c01f03         -123.8 / -12.5    +12.2 / +1.2         170,609
repair, (b)             -123.9 / -12.6    +13.2 / +1.5         170,699
final, 0c01f03          -124.0 / -12.3    +12.2 / +1.3         170,609
final, (b)              -124.1 / -12.4    +13.2 / +1.5         170,699
======================  ================  ===================  ==========

The trial ran the stages from the global route on by hand on a copy of
the build of ``0c01f03``. Commit ``d5bdec0`` is (b); its build from an
empty folder at six threads gave the same slice, the same top placement
and tree as ``0c01f03``, and the same global route, final netlist and DEF
as the trial. The global route ends with 16,887 congested gcell edges
(16,664 before), which the detailed route clears.

Sign-off's layout checks on (b), run D1 (``--only ir,grid,slack,electrical``):

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD 0.894 % (at most 2), 6.26 mV at clkbuf_leaf_308__033560_ (247.806, 343.71)
         drop/VSS 0.95029 % (at most 2), 6.65 mV at clkbuf_12_22__f__033560_ (254.718, 335.34)
   PASS  grid         7 of 7 items passed
   OPEN  slack        55 of 63 items passed
         fail setup/func/SS: -0.10725 ns, fetch_ready to u_fetch_arb.u_out.head_data[63]$_DFFE_PP_/D;
              307 of 63514 endpoints miss, by 7.949 ns in all
         fail setup/func/TT: -0.007303 ns, 18 of 63514 endpoints miss
         fail hold/func/FF: -9.8e-05 ns, cpl_tdata[88] to u_cpl_router.u_skid.head_data[88]$_DFF_P_/D;
              1 of 63513 endpoints miss
         fail hold/shift/TT: -0.001439 ns, 7 of 92047 endpoints miss
         fail hold/shift/FF: -0.0023 ns, cpl_tdata[88] to u_cpl_router.u_skid.head_data[88]$_DFF_P_/D;
              13 of 92047 endpoints miss, by 0.01103 ns in all
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 382 pins over; worst load_slew82029/A 0.692 ns (at most 0.32)
         (341 pins at TT, 330 at FF; bist and shift the same)

The drop on VDD falls from 2.04% to 0.89%; the worst 40 um bin is still in
bank 2's channel (6.3 mV, against 14.3 mV). Against the layout of
``0c01f03`` (record ``hold-slvt-2026-12-26``, section 6), setup is the same
to 0.2 ps with 25 more endpoints under zero (TNS -7.9 ns against -7.5 ns),
hold misses by 2.3 ps at most (5.2 ps before) on 13 completion-port bits,
and 8 more pins break the slew limit (382 against 374); the global routes
changed with the new straps, the placement did not.

3. The flow's extraction against sign-off's at the completion ports
====================================================================

The flow's hold at ``u_cpl_router.u_skid.head_data[58]`` (FF, func) reads
+13.3 ps where sign-off reads -3.2 ps, and its setup (SS) +4.1 ps where
sign-off reads +23.9 ps. Data arrival agrees within 1 ps at both corners;
the capture clock reaches the register 15 ps earlier at SS and 16 ps
earlier at FF in the flow, all of it upstream of the skid's clock gate.
The router's extraction takes no via resistance (record
``hold-slvt-2026-12-26``, section 3), and sign-off sets the kit's via
resistances (8.2 to 17.2 ohm a cut) before it extracts.

To measure how far that explains, the layout of ``0c01f03`` was extracted
by OpenROAD as sign-off does (the kit's rules file, model 0, the cut
resistances of the kit's RC settings) and read into the flow's timer. It
then read setup -111.0 ps at the slow corner (sign-off -107.1 ps), hold
+0.1 ps at the fast corner in func mode (sign-off -3.2 ps) and -11.2 ps in
shift mode (sign-off -5.2 ps), and at ``head_data[58]`` setup +20.1 ps and
hold +0.1 ps (func) and -11.2 ps (shift). The port budgets count from the
register nearest the mean clock arrival, which sign-off picks at each
corner alone and the flow over its corners together, which may account for
part of the rest.

A trial padded every register data pin under 4 ps of hold on that
extraction with buffers in front of it, one at a time, while setup kept
4 ps. Of 133 such pins, 9 took a buffer each, and 130 had a buffer refused
(6 of them a second one): one ``BUFx2`` of SLVT in front of the register
cost 17 ps of setup at SS for 8.6 ps of hold at FF (``head_data[58]``: hold
-11.2 to -2.6 ps in shift mode, setup +20.1 to +2.8 ps). A first try with
the smallest SLVT delay cell padded 7 pins. Neither is taken, and the
completion-port bits stay listed (section 2 gives their count on the new
layout).

4. The input ports' budget and the tree
=======================================

With sign-off's parasitics read into OpenROAD's timer (``func``, the
layout of ``0c01f03``), the clock arrivals, early and late, at the
reference register of the port budgets and at two port registers are:

==========================================  =================  =================
Clock pin                                   SS early / late    FF early / late
                                            (ps)               (ps)
==========================================  =================  =================
``u_req_xbar.g_link[2].data[88]`` (SS ref)  521.7 / 608.3      342.5 / 395.2
``g_bank[1].u_bank.p3_row[222]`` (FF ref)   518.6 / 603.6      337.0 / 389.3
``u_fetch_arb.u_out.ready_q``               513.6 / 593.3      338.8 / 388.0
``u_cpl_router.u_skid.head_data[58]``       527.0 / 615.3      343.2 / 395.8
==========================================  =================  =================

Over the top's 28,632 register and gate clock pins the mean of early and
late is 564.7 ps at SS and 362.9 ps at FF, and the port registers of the
east edge lie within 4 ps of it on average. Early and late differ by 80 to
90 ps at SS and by about 50 ps at FF, the 5% derate on a tree of about
565 ps and the early and late slews along it; the budget gets no credit
for the tree that the reference and the port register share. A path from
an east input port (352 ps outside) into ``ready_q`` thus has
640 - 352 - 19 - 35 - (608.3 - 513.6) = 139 ps at SS, and its data path
takes 233 ps through nine cells, one of them a 34 ps delay cell at the
port (-93.4 ps). At FF its data must take at least 388.0 - 337.0 + 8 + 5 =
64 ps. ``head_data[58]`` needs 72 ps at FF; its path of 69 ps, 39 ps of
them in a delay cell, misses by 3.2 ps there and has 24 ps to spare at SS.

The deficit of the ``fetch_ready`` paths is in their logic: nine cells from
the port to ``ready_q``, and a chain of six buffers behind the head's hold
select (record ``hold-slvt-2026-12-26``, section 4). A shorter top tree
would give back part of the early and late spread at both corners; the
top's registers stand level with the slices' port registers, which see the
clock 312 ps after their pin at SS.

5. Project checks and DRC on the layout of ``d5bdec0``
======================================================

``make checks`` on the build of ``d5bdec0`` from an empty folder, with the
pending rows of this record:

.. code-block:: text

   check-floorplan   CHECK FLOORPLAN OPEN
   check-scan        CHECK SCAN PASS
   check-slvt        CHECK SLVT PASS
   check-collars     CHECK COLLARS PASS
   sim-no-x          CHECK NO_X PASS
   sim-scan          CHECK SCAN_SHIFT PASS CHECK SCAN_SHIFT PASS
   check-ir          CHECK IR_SPLIT FAIL
   check-nested-pins CHECK NESTED_PINS PASS
   flat-timing       CHECK FLAT_TIMING OPEN
   6 passed, 2 open on listed misses, 1 failed

The floorplan check is open on ``floorplan.spine_gap``. The SLVT share is
12.4% in the slice and 6.2% at the top. Flat timing reads -117.6 ps setup
(TNS -12,463.2 ps) in func and bist mode at the slow corner, -45.1 ps hold
(TNS -44,936.1 ps) in func and bist mode and -41.1 ps (TNS -38,263.2 ps) in
shift mode at the fast corner, within 0.7 ps of the layout of ``0c01f03``;
on the rows of that layout it failed, so the rows carry the new figures.
The IR estimate reads the placed grids, which do not hold the channel
straps, and gives the same drops as before: the slice 1.217% on VDD and
1.421% on VSS, the top 4.927% and 5.174% (listed as ``ir_split``; the check
does not read the pending list, so it fails).

Sign-off's DRC check on the GDS of run (b) (``--only drc -j 4``; the GDS
of the commit's build differs from it only in the dates that its library
and cell headers carry):

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 7750 s
         fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (508.36, 333.32) in mkc_top ...
         fail rule/M4.W.3: 12052 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
         note: the deck ran on 696 of the die's 3477 windows; --seed draws others

Both are the ``tool:`` rows of the pending list, tried again on this
layout, and ``make check-nested-pins`` puts all 12,052 and 36 markers on
the M4 pins of the macros inside the slices and none elsewhere.

6. Sign-off's other layout checks on the layout of ``d5bdec0``
==============================================================

Run D2: ``--only lock,size,structure,equiv,rtl,placement,gatesim,crossings,lvs,power,parasitics,corners,macros -j 3``
on the build of ``d5bdec0`` (from a worktree, so the lock check had no
``../shared`` to compare and reads N/A; ``signoff lock`` in the checkout
passes).

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  rtl          6 of 6 items passed, 923 s

The machine ran out of memory with other runs beside it and stopped this
run after its RTL check. Run D3 took up the rest at two jobs
(``--only placement,gatesim,crossings,lvs,power,parasitics,corners,macros -j 2``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 144 s
   PASS  crossings    12 of 12 items passed, 824 s
   PASS  lvs          7 of 7 items passed, 2838 s
   PASS  power        5 of 5 items passed, 3708 s

   PASS  macros       15 of 15 items passed, 4577 s
   PASS  gatesim      24 of 24 items passed, 4622 s
   PASS  parasitics   3 of 3 items passed, 4972 s
   PASS  corners      14 of 14 items passed, 4975 s

7. Open
=======

- Setup at SS (-107.3 ps, 307 endpoints): the ``fetch_ready`` paths
  (section 4), ``cpl_tdata`` into the completion skid, the pipes into the
  slices' ``fetch_ready`` and ``fill_valid`` pins, page-bank macro inputs
  and the result crossbar's west stage.
- Hold at FF on 13 completion-port bits in shift mode (2.3 ps) and one in
  func mode (0.1 ps). A repair stage that times on an extraction with the
  kit's via resistances would see them (section 3).
- 382 slew pins on nets across the west slice column.
- The project's IR estimate of both levels, flat timing, the floorplan's
  spine gap and the DRC ``tool:`` rows, as listed.
