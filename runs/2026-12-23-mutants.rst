.. ---------------------------------------------------------------------------
.. 2026-12-23-mutants.rst
.. Mutant runs and the tests that answered survivors
.. ---------------------------------------------------------------------------

=========================
Run record: mutant rounds
=========================

1. Runs
=======

Each run is ``signoff run signoff/mkc_LEVEL.toml --only mutants``, 30 mutants
over all modules and 20 in the control logic, drawn from the RTL of the day.
The bar is 85% over all modules.

The table gives the count of each round.

=========================  ===========  ===========  ===============================================
Round                      Top          Slice        Tests added before the round
=========================  ===========  ===========  ===============================================
first bench                21 of 30     22 of 30     none
second                     25 of 30     26 of 30     miss-table ends and holes, ways at both region
                                                     bounds, key zero, page-tag aliases, full in-flight
                                                     table, four keys a set across a core reset
after the fill fix         24 of 30     27 of 30     none (RTL of commit 3a54e83)
=========================  ===========  ===========  ===============================================

2. Survivors at the top
=======================

The second round left five, each read against the specification. The round
after the fill fix left the same five and one more: the page term of the
fill engine's new same-set compare (``!head_page`` stuck at 0), which no run
yet tells apart, because a page fill behind a descriptor fill of the same
set only loses or gains one settle cycle.

* Present-way pin in the lookup pipe (``hit_index3``): the merge rule and the
  allocation bypass leave no second live entry for a key, so the pin of rule
  5.5 is not reached by any run; line coverage agrees (the branch is never
  taken). No test found.
* A collar input of page-tag bank 5 stuck at 1 on the BIST side: the BIST
  data is 0 whenever the controller is idle, so the mutant is equivalent in
  functional mode.
* ``t4_rsv[7]`` reset value: the stray grant reaches a slice pipe that is
  still in reset. Equivalent.
* Replay arbiter ``above_q`` bit 3: it changes only the replay order, which
  the interface leaves free.
* Top fail register bit 0: only a failing macro reaches it; the faulty-macro
  run is the check's [[fault]], which the mutant draw does not use.

3. Survivors in the slice
=========================

The round after the fill fix left three: the tag replacement pointer's reset
(the replacement state is left open by the specification), the slot
allocator's reset candidate (equivalent) and ``bist_fail_q``'s reset (needs a
failing macro). The control draw passed at both levels.
