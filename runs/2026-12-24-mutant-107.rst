.. ---------------------------------------------------------------------------
.. 2026-12-24-mutant-107.rst
.. Control mutant 107 of the slice and its new test
.. ---------------------------------------------------------------------------

==================================================
Run record: slice control mutant 107
==================================================

The slice's whole sign-off run (record ``slice-signoff-2026-12-24``) left
control mutant 107 alive: the condition that loads the miss table's
``pinned_q`` stuck at 1 (``rtl/slice/mkc_miss_table.sv``, line 418). A
line's pin then falls one cycle after its fill, so a fill that should wait
for a pinned set evicts a line whose lookups are still parked, and that
key is fetched a second time.

Cause
=====

The parking run's pinned-set sequence was meant to find all four ways of a
set pinned when the fifth fill arrived. It did not: fills of one set come
about 13 cycles apart and parked lookups repeat one a cycle, so each key's
12 lookups had repeated before the next fill, and the fifth fill found two
pins down and never waited. The sequence also used only miss entries 0 to 4.

Fix
===

Each of the first four keys now parks 15 lookups, and held filler misses of
other sets push the keys into miss entries ``4 * (pipe / 2)`` and up, so the
pipes of the four slice positions reach all 16 entries between them. The
check is the one that was there: each key is fetched exactly once. No RTL
changed.

Runs
====

With the condition forced true on a scratch copy of the RTL (the ``if``
split so that only ``pinned_q`` is stuck, one entry at a time through a
plusarg), the old testbench passed ``test=parking`` for all 16 entries and
for all at once, and the new one fails every time, for example:

.. code-block:: text

   6117: pipe 0: key 027cb67f of a set pinned in fill order was fetched 2 times, expected once

On the real RTL at commit ``e4f2b60``, ``make bench`` passed 12 of 12 runs
in 17.3 s. Sign-off's own mutant check, ``signoff run
signoff/mkc_slice.toml --only mutants`` on the same commit (752 s), drew the
same mutants and now catches 107 in ``test=parking``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         all: 90 % (at least 85), 27 of 30 caught
         control: 95 % (at least 70), 19 of 20 caught

The survivors are those of the whole run before it: 7, 11 and 16 of the
first draw and 95 of the control draw, the resets of the tag pointer, the
slot allocator's candidate and ``bist_fail_q``, which the mutant record of
2026-12-23 discusses.

Weaknesses
==========

* The new sequence wins on a margin: when the fifth fill picks its way, the
  two earliest keys have 3 of their 15 repeats pending. A change in pipe
  timing could take its power away without a failure, because no port-level
  check shows that the fifth fill waited (``cpl_tready`` also falls when the
  fill buffer is full).
* The mutant is seen only through the fetch count. A host descriptor that
  changed between the first fetch and a second would also show it as a
  wrong result.
* The wait was traced only in pipe 0 of slice 0; pipes 2, 4 and 6 are
  covered by the failures of the mutant runs, and the odd pipes were not
  traced.
* The four-state bench and the gate-level runs were not run with the new
  sequence.
