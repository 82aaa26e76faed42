.. ---------------------------------------------------------------------------
.. 2026-12-23-top-tree.rst
.. Top scan branches, clock trees and global route
.. ---------------------------------------------------------------------------

=====================================================
Run record: top scan branches, clock trees and routes
=====================================================

1. Scan chains across the clock branches
========================================

The early run of the top's placement failed its constrained check in the
functional and BIST modes:

.. code-block:: text

   crossings/func  core_clk to ring_clk: no bound on the paths to
                   u_ring_node.out_data_q[9]$_DFF_P_/SI

The stitch by place had put the 55 ring-domain flops into two chains between
core-domain flops, with no lockup latch. The scan check, given a clock-branch
item, failed the same placement with 20 branch changes along chains without
a lockup latch. The stitch now puts the 55 flops at the head of one chain,
gated from its scan input by scan_en, and hands over to the core branch
through a DLLx1 lockup latch clocked by the ring branch and a second scan_en
gate. With scan_en held low outside shift, no functional path joins the two
clocks. The early run then passed every check that it makes (constrained 26
of 26), and the scan check passed with chain lengths of 3,009 to 3,010 flops.

2. Clock trees
==============

The first top tree put the core registers at 525.7 ps and the ring registers
at 128 ps at the slow corner. In shift mode both trees run on the scan clock,
so the ring-to-core paths of the ring node missed hold by up to 391 ps after
repair (TNS -31,695 ps). The clock multiplexers had also been placed far from
the clock pins, with about 300 ps of buffered wire ahead of the core
multiplexer. The multiplexers now stand fixed on the row beside the clock
pins, and the ring tree takes balance buffers at its root until it matches
the core tree. With 19 buffers the ring tree came to 662.2 ps against
662.7 ps, and shift-mode hold closed (+1.1 ps).

The slices' clock pins are aimed early by the slice's insertion delay
(304 ps, from 323.6 ps measured at its 2,368 port registers less the clock
driver's edge). The top's own tree is so deep that the nets early enough lie
far from the upper slices, so the slice pins still arrived at 312 to 475 ps
against an aim of about 150 ps. The slices' registers are then up to 240 ps
behind the top's, which costs the slice-to-top paths as much. This is open.

3. Global route
===============

Neither layout routed globally. With the 150 um spine, 25% of the die asked
for more than detailed routing can fill, up to 401% at the spine edge of
u_slice1, where 2,897 nets had to pass between the slice and the page-tag
macro of bank 2 in a 12 um gap with 1,659 tracks. The page banks now stand
25 um back from the spine edges in a 200 um spine. The peak then moved over
the west slice column: 20% of the die over, up to 315%, and 2,536 nets must
cross the column for 2,440 tracks, because wires can cross a slice only on
the M6 bands and the channels.

.. code-block:: text

   [WARNING GRT-1285] 2536 nets must cross the edge of the area from
   (0.0, 0.0) to (184.1, 548.6) um, but at these settings the router counts
   2440 tracks across it, so the route can't finish.

The top was not routed in detail, because no global route was clean and
setup was far from met.

4. Figures
==========

The table gives the slow-corner setup figures of each step (hold at the fast
corner).

=============================  ==========  =========  ===========  ======  =====================================
Layout                         Stage       WNS ps     TNS ps       Hold    Note
=============================  ==========  =========  ===========  ======  =====================================
150 um spine, routed slice     placement   -119.9     -15,839      -       slice views from the routed slice
150 um spine                   clock tree  -172.6     -144,274     +1.3    shift hold -391.3 ps, cells 155,306
150 um spine                   global      -          -            -       overflow at the spine edge (401%)
200 um spine, banks set back   placement   -255.8     -24,200      -       multiplexers at the clock pins
200 um spine                   clock tree  -274.0     -168,437     +0.8    shift hold +1.1 ps, cells 159,477
200 um spine                   global      -          -            -       overflow over the west column (315%)
=============================  ==========  =========  ===========  ======  =====================================

5. Registered west ports
========================

The top RTL then registered every west input beside its pin, moved the
result output registers to the pins with one more transport stage, and gave
the skids registered heads. Placed against layout (e) of the slice, in the
200 um spine with the channel blockages, the top reads -129.2 ps (TNS
-3,037 ps), against -238.1 ps (TNS -82,892 ps) before the RTL change. Against the slice of layout (f), whose
port registers arrive later, the same top reads -158.7 ps (TNS -14,232 ps).

The clock tree and global route then ran on this top. The tree read
-436.7 ps at the slow corner (slice pins at 312 to 590 ps against top
registers at 612.7 ps), and global routing overflowed worst in the channel
between the west slices, where the result transport registers now stand:

.. code-block:: text

   [WARNING GRT-9012] 29% of the die asks for more than detailed routing can
   fill, up to 2205% near (182.4, 265.6) um.
   [WARNING GRT-1285] 3673 nets must cross the edge of the area from
   (141.4, 268.5) to (184.1, 280.4) um, but at these settings the router
   counts 1838 tracks across it

The result transport stage must leave that channel, or its wires be split
over the channels and bands, before the top can route.

6. Open
=======

Setup at the top is short by up to 274 ps, mostly on the west ports and the
request crossbar's input skids; the slices' clock pins arrive late; and the
west column lacks about 4% of the tracks that the west ports need. No
detailed route, GDS or whole sign-off run of the top exists yet.
