.. ---------------------------------------------------------------------------
.. 2026-12-23-first-synthesis.rst
.. First full-size synthesis and the choice of PIPES
.. ---------------------------------------------------------------------------

===========================================
Run record: first synthesis and PIPES count
===========================================

1. What was run
===============

Both levels were synthesized at full size with ``PIPES = 2`` (``make
synth-slice``, ``make synth-top``, SS libraries, 640 ps). The per-unit counts
below come from a second synthesis that keeps every module apart, which gives
5 to 9% more cells than the flat netlist. Only the flat totals count against
the limits.

The first flat synthesis gave the counts below.

=========  ==========  =========  ==========  ========
Level      Cells       Registers  Estimate    Limit
=========  ==========  =========  ==========  ========
Slice      72,962      14,868     62,000      124,000
Top own    78,107      19,963     38,000      76,000
Block      369,955                286,000
=========  ==========  =========  ==========  ========

The slice's cells per pipe (two pipes in each slice) were: miss table 11,298,
tag bank 9,188, replay engine 4,862, pipe control 4,183, fill engine 2,655,
descriptor bank 1,948, parking store 1,574, in-flight table 1,454, slot
request 764, page index 350 and descriptor check 336. The top's were: page
banks 27,368, request crossbar 24,024, request ports 14,317, fetch arbiter
8,830, result crossbar 4,849, completion router 2,584, invalidate done 1,289,
ring node 818, BIST controller 541, BIST fan-out 433 and reset 132.

About one cell in six is an inverter, because the kit's flip-flops that
have a scan twin give only an inverted output.

2. Choice of PIPES
==================

``PIPES`` stays at 2. The plan expects one pipe to remove about a third of a
slice's cells. In this slice the miss table, the valid and replacement
registers, the parking slot state and the in-flight table belong to a set
bank, and the specification fixes them per bank (16 miss entries and 64
slots per bank), so one pipe would share only the pipe control, the slot
request, the checks and part of the fill engine. That is about 7,000 cells
per slice, partly eaten by the multiplexers that would steer two banks into
one pipe, and about 11,000 at the top for a crossbar of four pipes instead of
eight. The block would then have about 337,000 cells against 370,000, both
above the plan's 286,000, and half the throughput. The ``PIPES = 1`` variant
has not been built or synthesized, so its figure is an estimate.

The top's own count (78,107) was over its limit in this first run. Later
runs of the same units gave 67,042 after the fetch arbiter's address adder
and the crossbar's input buffers were rewritten.

3. Open
=======

The ``PIPES = 1`` figure rests on arithmetic over the per-unit counts, not on
a synthesis, and the block stays about 29% over the plan's cell count.
