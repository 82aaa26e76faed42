.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ---------------------------------------------------------------------------

===================
Implementation runs
===================

The table below lists every run that decided something, newest last. Slack
is in ps at the slow corner for setup and at the fast corner for hold, from
the flow's own reports (placement uses ideal clocks). Area is the design area
of the level's core, cells and macros. A dash means that the stage did not
produce the figure.

=============================  =========  ==========  =========  ===========  ======  ========  =====  ===========  ================================================
Run                            Level      Stage       WNS        TNS          Hold    Overflow  DRC    Area um2     Note
=============================  =========  ==========  =========  ===========  ======  ========  =====  ===========  ================================================
first-synthesis-2026-12-23     slice      placement   -120.9     -27,379      -       -         -      27,733       first RTL, 72,962 cells
first-synthesis-2026-12-23     top        placement   -1,175.6   -892,780     -       -         -      -            request crossbar wires cross the spine twice
slice-route-2026-12-23 (a)     slice      final       +15.3      0            +7.3    0         0      40,763       RTL of 09:47, sign-off run FAIL (see record)
top-closure-2026-12-23 (1)     top        placement   -897.4     -149,826     -       -         -      -            central crossbars, transport stages
top-closure-2026-12-23 (2)     top        placement   -1,739.7   -302,674     -       -         -      -            same files, slice and synthesis rebuilt
top-closure-2026-12-23 (3)     top        placement   -276.1     -85,909      -       -         -      225,641      wires on M6-M7, edge channels for buffers
slice-route-2026-12-23 (b)     slice      final       -2.5       -5.0         +8.3    0         0      42,222       RTL with kept collar cells
slice-route-2026-12-23 (c)     slice      final       +0.8         0            +8.2    0         0      44,616       62% start, centred bands, collar cells kept
top-closure-2026-12-23 (4)     top        placement   -236.8     -59,338      -       -         -      233,190      against the slice of layout (c)
=============================  =========  ==========  =========  ===========  ======  ========  =====  ===========  ================================================
