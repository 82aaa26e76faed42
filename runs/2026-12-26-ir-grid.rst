.. ---------------------------------------------------------------------------
.. 2026-12-26-ir-grid.rst
.. IR estimate faults and supply grids of both levels
.. ---------------------------------------------------------------------------

=====================================================
Run record: IR estimate and supply grids, both levels
=====================================================

The IR estimate (``make check-ir``) had failed both levels against their
shares of the 3% rail budget: the slice 1.22% and 1.42% against 1%, the top
9.97% and 12.35% against 2%. This record covers three faults found in the
estimate, where the drop arises at each level, and one grid change for each
level. Every run is from a worktree of the commit named, at four threads,
on a copy of the build of ``closure-2026-12-26``. No stage past placement
was run.

1. The estimate
===============

On the top, all four slice instances read 60.7 to 77.8 mV, and every other
cell of the top less than 2.2 mV. Moving the feed points from every 23.04 um
to every 2.88 um on the M7 straps took the slices only from 62.8 to 60.9 mV,
so the drop did not lie in the top's grid. The solver spreads a block's
current over every piece of its supply pins, and the slice's abstract has
about 160 pieces a rail that nothing at the top reaches: the ends of the
slice's M5 straps on its north and south edges, 24 nm tall, where the straps
meet the outline. The solver joined each of them to the nearest joined metal
of the pin inside the slice and warned that a sign-off may not count it.
With those pieces left out of a copy of the abstract, the slices read 4.1 to
5.5 mV, taken through the M6 pins that the top joins.

Two faults in the power figures came to light once the slices no longer
hid the rest. The power engine treats the output of a clock multiplexer as
data and gave the top's core clock 2.75e7 toggles a second behind it,
against 3.125e9 at the port, so the top's cells drew 7.4 mW and its page
macros 2.6 mW of Liberty power. With the clock's activity set again on the
multiplexer outputs, the switching power of the whole unbuffered clock net,
5.2 mW, fell on the one multiplexer cell and read 233 mV on its row. The
slice's clock net, driven from a port, was charged to no cell at all
(4.8 mW). Each clock net's switching power is now spread evenly over its
sinks, where the tree's last buffers will stand. Three cells that the scan
stitch adds after the grid drew no current until the clock tree stage joins
them, and the estimate now joins them itself.

The fixes are in commit ``3521215``. On the same placed grids, the
estimate reads as follows.

========================  ==================  ===================  ==========
Estimate                  Slice VDD, VSS (%)  Top VDD, VSS (%)     Top power
========================  ==================  ===================  ==========
before (``ae743f6``)      1.217, 1.419        9.968, 12.347        1,023 mW
fixed (``3521215``)       1.217, 1.421        4.927, 5.174         1,264 mW
========================  ==================  ===================  ==========

The sources, the units and the stated macro figures were checked and found
sound. The slice's 16 macros draw 42.2 mW of stated power and about 60 mW
of Liberty power, and the top's 16 page macros 76 mW and 42 mW; the
Liberty figures are below the 4.2 mW a clock pin of an ungated macro
because the wrappers gate the macro clocks. The slice's feed points stand
every 5.76 um from its west edge, at the pitch of the top's M7 straps but
up to 4.2 um from where those straps cross it in a given slice instance.

2. Where the drop arises
========================

Each level was solved again on its grid before the changes, with the
resistance of one layer, or of one via stack, at a thousandth of its value. The drop that remains shows what that
layer carries (the worst node can move, so the parts do not add up).

=================  ================  ==============
Layer made ideal   Top VSS (mV)      Slice VSS (mV)
=================  ================  ==============
none               32.6              8.95
M1 rails           29.8              8.08
M2 rails           29.7              7.98
V1 to V3           32.4              8.91
V4                 32.6              8.85
M5 straps          5.5               2.36
V5                 32.5              8.53
M6 straps          31.1              8.51
V6                 32.4              -
M7 straps          31.6              -
=================  ================  ==============

At both levels the M5 straps carry most of the drop, along runs where no
M6 strap feeds them. At the top these runs are the page-bank channels: the
M6 straps stop at the channel's edges, so the channel's M5 straps were fed
only from the M6 straps above and below the bank, 84 um apart, and the
cells at the channel's edge beside the entry macro's pins read 31.0 and
32.6 mV (banks 1, 2, 5 and 6 worst). Elsewhere the spine read at most
6.5 mV, the edge and slice channels 3.8 mV, the page macros 2.3 mV and the
slices' feed 4.3 and 5.5 mV.

In the slice, every cell and macro under an M6 band is fed over M5 from the
M6 straps on either side. The straps of each gap were stacked at the grid
pitch from the band below, which left 4 um free at the top of the gap, and
the first ground strap of each gap, 48 nm from its band, was never laid (43
ground straps against 51 power straps). The M5 run under a band was thus
about 17 um on VDD and 20 um on VSS. The worst pins were the parking macros
of bank 0 (8.95 mV), whose upper 9 um lie under the band at 106.1 um,
then the rows below the first band (6.2 mV) and the cells under the bands
(5.9 mV).

3. Grid changes
===============

The slice's gaps between bands now hold five pairs of M6 straps from one
band's edge to the other's, spread evenly (commit ``ea22c05``), so the M5
run under a band is about 13 um on either rail. The page-bank channels at
the top get two pairs of M6 straps each, just above the macros' read-data
and write-data pins, on the heights of the straps over the macros (commit
``0ba2d42``); the grid stage stops if a pair is missing, and was seen to
stop on a clearance that overlapped the pairs. The slice ran through
``make place-slice``. The top's grid and placement stages ran by their own
commands on the top's scan database: ``make place-top`` would first have
rebuilt the slice's repair, final and views stages and the top's synthesis,
whose keys changed in ``ae743f6``, so the top kept the slice views of
``closure-2026-12-26``.

The estimate on the new placements:

.. code-block:: text

   ok   mkc_slice: VDD drop 5.30 mV, 0.842 % (share 1.0 %), 1147 sources, 98537 pins
   ok   mkc_slice: VSS drop 5.19 mV, 0.824 % (share 1.0 %), 1147 sources, 98537 pins
   ok   mkc_top: VDD drop 10.77 mV, 1.710 % (share 2.0 %), 2600 sources, 171530 pins
   ok   mkc_top: VSS drop 11.16 mV, 1.771 % (share 2.0 %), 2600 sources, 171530 pins
        slice and top drops add to 2.61 % of the supply
   CHECK IR_SPLIT PASS

The table below gives the figures before and after.

===================  =====================  =====================  ===============  ==============
Level                Before, VDD, VSS (mV)  After, VDD, VSS (mV)   Placed WNS (ps)  M6 straps
===================  =====================  =====================  ===============  ==============
slice (``ea22c05``)  7.67, 8.95             5.30, 5.19             -145.5, -175.0   94, then 74
top (``0ba2d42``)    31.04, 32.60           10.77, 11.16           -56.1, -75.6     16 pairs added
===================  =====================  =====================  ===============  ==============

The top's worst cells are still in the channels of banks 1 and 5, with the
slices' feed at 4.4 and 5.5 mV. With the slice's new grid taken from its
placed abstract (``make abstract-slice``), the top reads 10.86 and 11.24 mV
(1.785%). The placed worst slack moved by 29.5 ps in the slice and 19.5 ps
at the top, and the top placed again with a third pair read -52.4 ps, so
it moves that much between placements and is no measure of the grid.

The slice's change frees about 200 of its own M6 tracks (20 straps fewer,
about ten tracks each) and takes none from the bands, which still hold
1,440 of its 4,134 tracks. Each pair at the top takes about 12 M6 tracks
over its 14 um channel; a bus that crosses a bank loses nothing, since the
straps over the macros already hold those heights.

4. Other trials
===============

Each trial below rebuilt the grid on the placement named and ran the
estimate, without placing again.

====================================================  =========  =============
Trial                                                 Placement  VDD, VSS (%)
====================================================  =========  =============
top: M6 straps across the whole page channels         before     0.689, 0.867
top: M5 straps at 1.08 um pitch everywhere            before     2.665, 2.723
top: two pairs centred in the pin gaps                before     1.495, 1.595
top: three pairs, the third mid write data            after      1.427, 1.466
top: three pairs, placed again                        own        1.441, 1.553
top: four pairs, the fourth mid read data             before     0.768, 0.867
slice: first ground strap restored, seven pairs       before     1.196, 1.191
slice: eight pairs at the grid pitch to the top edge  before     0.837, 0.851
slice: seven pairs spread                             before     0.807, 0.821
slice: six pairs spread                               before     0.818, 0.831
slice: four pairs spread                              before     0.833, 0.848
====================================================  =========  =============

M6 across the whole channels is the grid that the detailed routes of two
earlier layouts failed at (52 and 96 violations at bank 2's facing pins).
M5 at half the pitch doubles the M5 tracks that the straps take and still
fails.
M5 straps of 0.432 um are no width of the kit's table (0.408 um is). A third
pair in the middle of the write-data pins gives 0.2 points more margin for
about 12 more M6 tracks in each channel, and a fourth in the read-data pins
takes the tracks where the earlier routes failed; neither was kept.

5. Not run and unchecked
========================

No stage past placement was run, so neither grid has been routed, and the
slice's abstract with the new M6 pins reaches the top only after the slice
is routed again. The estimate has no clock tree and no hold buffers: the
tree's buffers will add to the 5.2 and 4.8 mW of the clock nets, and the page
channels, where the top's margin is 11%, receive hold buffers on the page
bank inputs. Sign-off's IR check, which puts ideal supplies on the pins,
was not run on these grids. The slice's grid stage still skips 218 M4 to M5
vias where an M5 strap overlaps descriptor way 2's west edge by 16 nm. The
slice's M5 straps run to its outline, which puts the pieces that the top's
estimate leaves out into the abstract; ending them at the core would take
those pieces out, but only a routed slice's abstract can show it.

6. Routed, and not taken
========================

Both grids were then built through routing from an empty folder, at eight
threads, on commit ``ae743f6``'s flow with the two grid commits added. The
slice with its spread M6 pairs routed as cleanly as before: +5.5 ps setup
and +8.7 ps hold at the end of its flow, no router violation and no slew
pin, with 105,913 cells against 109,274. The top did worse on the new slice
views, with its own grid and without it.

=====================================  ===============  ================  =======
Top                                    Global route     Repair stage      Cells
                                       WNS / TNS        WNS / TNS
=====================================  ===============  ================  =======
both grids as before (``ae743f6``)     -204.1 / -182    -147.9 / -61.9    164,976
slice grid only                        -267.0 / -273    -173.1 / -119.5   186,304
slice and top grids                    -423.1 / -274    not run           187,654
=====================================  ===============  ================  =======

Times are in ps and TNS in ns, at the slow corner. With the slice's grid
alone, the top's worst path runs from the fetch arbiter's ready register
into slice 0's ``fetch_ready``, whose setup in the slice's timing model rose
by about 13 ps; the rest of the loss follows from a different placement and
tree, with 20,000 more hold cells after the tree. The flow's slew report of
that top counts 187 pins against 328, at -173.2 ps setup after fill. Because the top's estimate
fails its 2% share with either slice (4.93% and 5.17% on the grid before),
the layout keeps both grids as they were, and only the estimate's fixes stay
(``make check-ir`` on the layout of ``slvt-swap-2026-12-26``: slice 1.217%
and 1.421%, top 4.927% and 5.174%). The grid changes stand in this record
for the next layout, which has to gain the top's timing back with them.
