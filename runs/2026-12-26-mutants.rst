.. ---------------------------------------------------------------------------
.. 2026-12-26-mutants.rst
.. Mutant survivors answered at both levels
.. ---------------------------------------------------------------------------

=====================================
Run record: mutants at both levels
=====================================

1. Runs
=======

Each run is ``signoff run signoff/mkc_LEVEL.toml --only mutants -j 4`` on the
unchanged RTL, so both levels drew the mutants of the run at commit
``49955da`` (record ``closure-2026-12-26``, section 4). The counts are listed
below.

==============  ===============  ===============  ========================================
Commit          Slice, all       Slice, control   Top, all and control
==============  ===============  ===============  ========================================
``49955da``     24 of 30         15 of 20         25 of 30, 16 of 20
``da66581``     25 of 30         15 of 20         not run
``bb03df5``     not run          not run          26 of 30 (86.7%), 16 of 20 (80%)
``1083fd8``     26 of 30         15 of 20 (75%)   not run, since no file of the top's
                (86.7%)                           benches changed after ``bb03df5``
==============  ===============  ===============  ========================================

Both checks now pass their bars (85% and 70%). The runs took 722 s for the
slice and 1,038 s for the top, and both failed only on their pending rows,
which nothing failed under any more and which are removed.

.. code-block:: text

   slice: FAIL  mutants  2 of 3 items passed, 722 s
          fail pending/*: nothing fails under the pending row mkc_slice:mutants: remove the row
          note: all: 80.0% by the design's own bench alone, which is what binds at a release
   top:   FAIL  mutants  2 of 3 items passed, 1038 s
          fail pending/*: nothing fails under the pending row mkc_top:mutants: remove the row

2. Slice
========

The top's bench reaches a slice only through the top's registers, and the
top's mutant build is a flat netlist, so a check by hierarchical name cannot
stand in it (commit ``aa5ead3``). The slice configuration therefore has a
second bench, ``tb/mkc_slice_tb.sv``, that drives one slice at its own pins
and stands in for the top. It catches mutant 16 (``bist_fail_q`` kept through
a core reset), since the interface specification, section 11.2, now has the
fail bits at zero from the first edge of a core reset, and mutant 26 (the
waited mark of parking slot 57 flipped by every rejoin at the head of the
allocation list), through the list order of section 7.7.

The other survivors are left for the reasons below, which rest on reading the
RTL, not on a proof.

* 7 and 18 hold a parking macro's read enable pin, or its write clock gate's
  enable, at 1. The write model writes only with its enable, so 18 changes
  nothing but clock edges. 7 adds reads only where the gated clock runs
  without an enable, in shift mode, and no reader takes parking data except
  one cycle after a read with the enable high.
* 29 holds a parking collar's select at the read enable input high, so a BIST
  word with read and without run also reads the macro. The read changes the
  macro's output register only, which the compare ignores without run and
  the pipe reads only after its own read. The slice bench sends such words
  and sees nothing, as expected.
* 22 inverts the invalidate term of the stale check that a fill's write slot
  makes at S2. The term is non-zero only when the slot in front holds a
  matched lookup or invalidate, while sections 7.4 and 11.4 have the fill's
  read slot there in every case.

3. Top
======

Mutant 2 clears the done of in-flight entry 2 whenever an invalidate enters
the table, so that done leaves one scrub later. No bound on an invalidate's
own completion time tells this apart from an invalidate that legally waits
for the scrub in progress and then its own. Section 6.1 of the interface
specification now bounds instead how far a done may trail the done of a later
invalidate of the same set bank (128 cycles), and ``test=invalidate`` has an
older invalidate done in one scrub with two newer ones of its bank while one
more arrives as that scrub ends. The largest trail on the unchanged RTL is 16
cycles (8 with ``PIPES = 1``).

Survivors 3, 15, 16 and 18 stay, with the reasons of the pending row that
this record removes: 3 needs two live miss entries for one key, which the
design prevents; 15 resets a fill queue count to 4, which drains long before
the readies rise after a reset; 16 flips a hash bit that the set index never
uses, and 18 a reset value of ``rsv_replay`` that is read only with
``rsv_valid``. None of these was proved.

4. What was not run or is weak
==============================

* An extra bench does not count at a release, and by the top's bench alone
  the slice catches 24 of 30 (80%), below the bar.
* The slice bench's list-order and done steps copy the top's delays (a
  grant four cycles after its request, a verdict three and a release eight
  cycles after a page query) from a trace of the top's bench, not from a
  document. The new step of ``test=invalidate`` aims the last invalidate at
  the end of the scrub by counting 256 cycles and an offset (8 and 11) from a
  result, and was seen to land inside the 7-cycle window in every bank.
* The four-state runs, the gate-level runs and the coverage check were not
  run on the new tests. Sign-off's coverage check of the slice ran on commit
  ``da66581`` and built and passed the slice bench (lines 99.5%, branches
  98.8%).
* Sign-off's bench check sums 46 s (top) and 50 s (slice) for the twelve
  runs on a machine with a load of about 10, against 42 s for the unchanged
  bench at a load of about 8. The new step adds about 0.15 s to
  ``test=invalidate`` and the slice bench 0.08 s.
