.. ---------------------------------------------------------------------------
.. 2026-12-24-slice-signoff.rst
.. Whole sign-off run of the slice, layout (g)
.. ---------------------------------------------------------------------------

==============================================
Run record: slice sign-off, layout (g)
==============================================

The slice of layout (g) (record ``slice-tree-2026-12-24``) had its second
whole sign-off run, ``signoff run signoff/mkc_slice.toml -j 4``, at commit
``63c8784`` with the slice's stages as built then (the slice RTL is that of
commit ``b888079``). It took 2 hours 24 minutes beside layout runs of the
top. Its record check read the figures that the previous run had renewed in
``runs/signoff.csv`` and passed, so the file was left as it is.

Verdict
=======

.. code-block:: text

   SIGNOFF PASS mkc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Excerpts
========

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
         port_skew/func/SS/core_clk: 0.025901 ns (at most 0.032), mean 0.3181; 0 of 2368 port registers over
   PASS  ir           2 of 2 items passed
         drop/VSS: 0.385 % (at most 1), 2.69 mV; drop/VDD: 0.23657 % (at most 1), 1.66 mV
   PASS  coverage     lines 99.383 % (967 of 973), branches 98.611 % (426 of 432)
   PASS  mutants      all: 90 % (27 of 30 caught); control: 90 % (18 of 20 caught)
   PASS  gatesim      24 of 24 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed (the deck ran on 94 of the die's 468 windows)
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.002164 hold_slack_ns=0.007345 power_mw=107.44 cell_area_um2=13796

Notes the run printed
=====================

* The IR check is static with ideal supplies on the slice's M6 pins; the
  project's own estimate with the stated macro power reads 1.45% on VDD and
  1.70% on VSS against the 1% share (``ir_split`` in ``signoff/pending``).
* DRC ran on 94 of 468 windows, and 118,984 markers in 12 rules that stock
  blocks break too were not judged by it.
* The bench runs took 46 s in all inside the run, which was sharing the
  machine with two layout jobs; ``make bench`` runs them six at a time.
* Three mutants of the first draw survived (the tag replacement pointer's
  reset, the slot allocator's reset candidate, ``bist_fail_q``'s reset), as
  the mutant record argues. Two of the control draw survived: the tag
  pointer's reset again, and ``install_enable && (install_entry == e)``
  stuck at 1 in the miss table's ``pinned_q``. The second has not been
  looked at yet and has no better test; it is open.
