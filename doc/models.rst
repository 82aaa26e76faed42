.. ---------------------------------------------------------------------------
.. models.rst
.. Protocol and pipeline models and their results
.. ---------------------------------------------------------------------------

========================================
Memory-key context cache: formal models
========================================

1. Models
=========

The ordering and replay rules of the cache are checked by two Murphi models,
which ``make model`` builds with rumur, compiles with ``cc -O2 -mcx16`` and
runs on four threads with a limit of five minutes each. The models describe
one set bank of one slice at the smallest size at which requests collide.

The sizes of the two models are listed below.

==========================  ===========================  ===========================
Item                        Message model                Pipeline model
==========================  ===========================  ===========================
Keys                        2                            2
Ways of the one set         2                            2
Parking slots               3 (2 with a reset)           3
Miss entries                2                            2
In-flight entries           1                            1
Invalidates per run         1                            1
Core resets per run         0, or 1 in a second run      0
==========================  ===========================  ===========================

The message model (``mkc_messages.m``) exchanges lookups, fetches,
completions with the generation bit and host errors, fills as two reserved
slots, replays, page misses and page fills, invalidates with their stale
mark, slot vector, scrub and done, and a core reset. A message that a state
does not expect is an error. The pipeline model (``mkc_pipeline.m``) moves
the same items through T4, S1 to S4, the page stage and R2 one clock at a
time, with the valid bits, miss table, parking slots and in-flight table, and
with the three bypasses from S3 to S2 (valid bit, miss allocation, stale
mark). S5, S6, P1, P3 and R1 only add latency and are left out.

Both models check that no key stands in two ways of a set, that no
descriptor or page entry of another key or of a revoked translation is
cached or used for a result after the invalidate's done, that every slot in
the pipe or parked reaches its result and release, that every scrub ends in
a done, and that no reachable state is stuck.

2. Results
==========

The runs below were made with ``make model`` on 2026-12-23.

======================  ============  ============  ==========  ================
Run                     States        Rules fired   Time        Result
======================  ============  ============  ==========  ================
mkc_messages            5,434,854     14,792,476    115 s       no error found
mkc_messages_reset      690,559       4,709,357     20 s        no error found
mkc_pipeline            23,897,712    48,700,070    131 s       no error found
======================  ============  ============  ==========  ================

3. Findings
===========

Without the rule that an invalidate closes every live page-miss entry of its
bank to later merges, the message model fails with "result built from a
revoked page entry" after 1,210,662 states (run of the message model with
``CLOSE_PAGE_MISS`` set to false). A lookup accepted after the invalidate
merges into a page fetch that an earlier lookup started before it, and its
replay leaves after the done with the old page entry. The rule is part of the
specification (interface, invalidate), and both models keep it switched on.
The case is covered by the testbench run ``test=invalidate`` only as far as
its random invalidates reach it; a directed run of this sequence is planned.

4. Left out
===========

The models leave out the request crossbar's arbitration between ports, the
page bank's replacement, the fetch arbiter and the completion router, the
ring and BIST, and the data path. One invalidate and at most one core reset
occur in a run, so sequences of several invalidates of one key are not
explored. The combined reset and its quarantine are not modelled.
