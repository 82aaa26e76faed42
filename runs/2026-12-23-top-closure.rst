.. ---------------------------------------------------------------------------
.. 2026-12-23-top-closure.rst
.. Top placement timing, three rounds
.. ---------------------------------------------------------------------------

==============================
Run record: top placed timing
==============================

1. Cause
========

The first placed top missed setup by 1,175.6 ps. The worst path ran from a
request skid's read pointer to the register that drives a slice's ``lk_``
pins, through two chains of small buffers of about 360 ps each:

.. code-block:: text

   Startpoint: u_req_xbar.g_skid[3].u_skid.read_ptr
   Endpoint:   u_req_xbar.lk_data[1098]
   ...          load_slew90284 .. load_slew90289 (BUFx2)   59-70 ps each
   -1175.6   slack (VIOLATED)

The skids sat near their ports and the 9:1 multiplexers near the slices, so
one cycle crossed the spine's height twice.

2. Fixes
========

The crossbars were moved to the middle of the spine with a register at each
end of every long wire (T5 beside each slice, R1, W1 and W2 on the result
side), the fetch, completion and done paths were staged, and placement
regions were set by query. That took the worst slack to -897 ps. The
remaining paths were led round the slices through the channels, because the
placement estimate used the kit's average wire (about 32 ohm/um) and repair
could place its buffers only in the channels. The third round estimated and
routed the long nets on M6 and M7, kept the edge channels for port buffers,
and took SLVT cells out of the top's repair.

The table gives the figures of each round.

=============  =========  ===========  ==============  ==============  =======  ======
Round          WNS        TNS          Failing ends    Repair buffers  Util.    SLVT
=============  =========  ===========  ==============  ==============  =======  ======
Start          -1,175.6   -892,780     3,615           69,294          82.4%    48%
1              -897.4     -149,826     1,558           82,634          80%      -
2 (rebuilt)    -1,739.7   -302,674     3,193           81,297          80%      48%
3              -276.1     -85,909      1,966           63,614          80%      0%
=============  =========  ===========  ==============  ==============  =======  ======

The hit latency grew from 15 to 18 cycles by the specification's count (the
testbench prints 19), against the limit of 20.

3. Open
=======

The top misses setup by 276 ps at placement, and a routability check on the
last placement reports that it is not likely to route (22% of the die over
its capacity, worst at slice 1's spine-edge pins). The worst path now runs
from ``req3_valid`` to port 3's skid, placed 180 um from its pin. The top
has not been through a clock tree or routing.
