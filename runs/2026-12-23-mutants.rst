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
fill order, replay turns   26 of 30     not run      a pinned set filled in key order with the later
                                                     keys in lower parking slots, repeated lookups of
                                                     three pipes waiting for one port
=========================  ===========  ===========  ===============================================

The last round is ``signoff run signoff/mkc_top.toml --only mutants -j 4``
with its logs in ``/var/cache/mkc/mutants_top`` (1,706 s, on the RTL of
commit ac5c5ff with a comment change in the result crossbar). It caught 26 of
30 over all modules (86.7%) and 17 of 20 in the control logic (85%), and
proved one more equivalent (a key bit that reaches only the bank bits of the
fill engine's hash). The slice draw was not run again after these tests.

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

The round of the fill-order and replay-turn tests caught two of these and
left four. The table gives each of the six.

========================================  ========  =================================================
Mutant                                    Verdict   Test or reason
========================================  ========  =================================================
``!head_page`` stuck at 0 in the          caught    ``test=parking``: pipe 6 fetched the fifth key
same-set compare of pipe 6                          of a pinned set twice
Replay arbiter of port 5, bit 3 of the    caught    ``test=merge``: pipe 3 returned two repeated
grant mask stuck at 0                               lookups in a row while pipe 5 waited
``hit_q[2]`` stuck at 1 in                survived  the present-way pin needs a fill whose key is
``hit_index3`` of pipe 3                            already in its set, and the merge rule and the
                                                    allocation bypass never leave two live entries
                                                    for one key
Run input of bit 67 (write data) of the   survived  the controller sends no word with the run bit
page-tag collar of bank 5 stuck at 1                low and a data background set, so the macro
                                                    input is the same in every mode
``t4_rsv[7]`` reset value 1               survived  the stray grant leaves the T5 register one edge
                                                    after the crossbar's release, while pipe 7 is
                                                    still held by its own reset stage
Top fail register ``g_fail[0]`` bit 0     survived  only a failing tag macro of slice 0 reaches it,
stuck at 0                                          and the testbench cannot plant one without a
                                                    changed macro model
========================================  ========  =================================================

The fill-order test holds five keys of one set per pipe, parks the lookups
of the fifth key first and those of the first key last, and returns the five
completions in key order, one per cycle. The replay engine repeats the lowest
parking slot first, so the first four lines are all pinned when the fifth
completion follows the fourth, and without the settle cycle its victim search
misses the pin set by the write slot just before it. The replay-turn test
rests on a sentence added to the interface specification (section 7.5), which
had left the order of repeated lookups at one port free. Each new check was
seen to fail on the mutated line applied to a scratch copy of the RTL, as
``tests/cases/bench_fill_settle.patch`` and
``tests/cases/bench_replay_turns.patch`` record. The control draw left three:
``!head_page`` stuck at 1 in pipe 7, which only delays a page fill by the
settle cycle, the reset of a tag replacement pointer, and ``ack_q`` stuck at 0
in the ring node's access term.

The twelve runs took 52 s in this round against 58 s for the testbench
before it, both measured with ``make bench`` on a machine with a load of about
7, so neither meets the 40 s that sign-off asks for. The new tests add about
2 us of the 143 us simulated.

3. Survivors in the slice
=========================

The round after the fill fix left three: the tag replacement pointer's reset
(the replacement state is left open by the specification), the slot
allocator's reset candidate (equivalent) and ``bist_fail_q``'s reset (needs a
failing macro). The control draw passed at both levels.
