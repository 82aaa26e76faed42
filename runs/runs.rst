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
produce the figure. Overflow is the global route's peak in percent in the
earlier rows, the number of tracks over in the rows of
``top-route-2026-12-24`` and ``top-routability-2026-12-24``, and the number
of gcell edges short of free tracks in those of
``top-detail-route-2026-12-24``, whose DRC column counts the detailed
route's violations where it stopped.

================================  =========  ==========  =========  ===========  ======  ========  =========  ===========  ====================================================
Run                               Level      Stage       WNS        TNS          Hold    Overflow  DRC        Area um2     Note
================================  =========  ==========  =========  ===========  ======  ========  =========  ===========  ====================================================
first-synthesis-2026-12-23        slice      placement   -120.9     -27,379      -       -         -          27,733       first RTL, 72,962 cells
first-synthesis-2026-12-23        top        placement   -1,175.6   -892,780     -       -         -          -            request crossbar wires cross the spine twice
slice-route-2026-12-23 (a)        slice      final       +15.3      0            +7.3    0         0          40,763       RTL of 09:47, sign-off run FAIL (see record)
top-closure-2026-12-23 (1)        top        placement   -897.4     -149,826     -       -         -          -            central crossbars, transport stages
top-closure-2026-12-23 (2)        top        placement   -1,739.7   -302,674     -       -         -          -            same files, slice and synthesis rebuilt
top-closure-2026-12-23 (3)        top        placement   -276.1     -85,909      -       -         -          225,641      wires on M6-M7, edge channels for buffers
slice-route-2026-12-23 (b)        slice      final       -2.5       -5.0         +8.3    0         0          42,222       RTL with kept collar cells
slice-route-2026-12-23 (c)        slice      final       +0.8       0            +8.2    0         0          44,616       62% start, centred bands, collar cells kept
top-closure-2026-12-23 (4)        top        placement   -236.8     -59,338      -       -         -          233,190      against the slice of layout (c)
slice-signoff-2026-12-23          slice      sign-off    +6.4       0            +7.8    0         0          44,617       layout (c) rebuilt, FAIL: port skew 34.0 ps, gatesim
top-tree-2026-12-23 (1)           top        clock tree  -172.6     -144,274     +1.3    -         -          -            150 um spine; shift hold -391.3 ps
top-tree-2026-12-23 (2)           top        global      -          -            -       401%      -          -            overflow at u_slice1's spine edge
top-tree-2026-12-23 (3)           top        clock tree  -274.0     -168,437     +0.8    -         -          -            200 um spine, ring tree balanced
top-tree-2026-12-23 (4)           top        global      -          -            -       315%      -          -            2,536 nets for 2,440 tracks over west column
slice-route-2026-12-23 (e)        slice      final       -5.1       -20.2        +8.0    0         0          44,617       rule 5.1/5.5 RTL, port registers moved at CTS
top-tree-2026-12-23 (5)           top        placement   -129.2     -3,037       -       -         -          -            registered west inputs, result stage at pins
slice-route-2026-12-23 (f)        slice      global      -85.4      -1,222       +8.2    0         -          -            fill engine's same-set wait, moves capped at 4 a net
slice-route-2026-12-23 (f)        slice      final       -57.8      -928         +3.4    0         0          -            as above, routed under the -100 ps gate
top-tree-2026-12-23 (6)           top        placement   -158.7     -14,232      -       -         -          -            against the slice of layout (f)
slice-tree-2026-12-24 (g)         slice      global      -12.1      -34          +8.4    0         -          -            one macro a strong tree net, data slew 150 ps
slice-tree-2026-12-24 (g)         slice      final       +0.6       0            +6.9    0         0          44,720       97,382 cells
slice-tree-2026-12-24 (g)         slice      sign-off    +2.2       0            +7.3    0         0          44,720       FAIL on the record only, renewed
top-route-2026-12-24 (1)          top        placement   -108.1     -2,008       -       644,467   -          -            W1 and W2 beside each port, M6 straps in the bands
top-route-2026-12-24 (2)          top        clock tree  -93.5      -23,452      -2.5    9,678     -          -            bands free of straps, slice clock lines
top-route-2026-12-24 (3)          top        clock tree  -89.5      -15,904      -12.1   6,850     -          -            11.88 um channels, soft channel blockages
top-route-2026-12-24 (4)          top        clock tree  -125.5     -63,349      -3.9    4,177     -          -            hard channel blockages, -48.0 ps at placement
top-route-2026-12-24 (5)          top        clock tree  -111.0     -14,992      -1.1    2,029     -          -            test registers at the spine, -41.4 ps at placement
top-routability-2026-12-24 (1)    top        global      -622.1     -1,828,924   -333.4  2,029     -          -            layout (5) above, the flow's own global route
top-routability-2026-12-24 (2)    top        placement   -13.4      -140         -       -         -          -            routability-driven placement
top-routability-2026-12-24 (2)    top        clock tree  -132.2     -87,691      -41.4   -         -          -            as above
top-routability-2026-12-24 (2)    top        global      -493.2     -513,546     -140.4  855       -          -            repair on these routes: 237,567 over, stopped
top-routability-2026-12-24 (3)    top        placement   -47.7      -1,232       -       -         -          -            as (2), M6 straps 0.288 um wide
top-routability-2026-12-24 (3)    top        clock tree  -130.0     -69,599      -27.3   -         -          -            as above
top-routability-2026-12-24 (3)    top        global      -551.8     -507,670     -105.7  361       -          -            no repair on global routes
top-routability-2026-12-24 (4)    top        placement   -97.4      -1,826       -       -         -          -            as (3), estimates straight across the slices
top-routability-2026-12-24 (4)    top        clock tree  -197.0     -235,520     -65.6   -         -          -            tree built on the same estimate: 1,080 to 1,119 ps
top-routability-2026-12-24 (4)    top        global      -236.8     -386,239     -66.0   4         -          -            no repair on global routes
top-routability-2026-12-24 (5)    top        clock tree  -166.2     -168,715     -1.1    -         -          -            placement (4), tree on the default estimate
top-routability-2026-12-24 (5)    top        global      -224.4     -257,594     -20.4   8         -          -            landed layout
top-routability-2026-12-24 (8)    top        global      -1,171.0   -587,623     -48.1   216,829   -          -            repair on the routes of (5), round 1, stopped
slice-signoff-2026-12-24          slice      sign-off    +2.2       0            +7.3    0         0          44,720       layout (g), SIGNOFF PASS
mutant-107-2026-12-24             slice      mutants     -          -            -       -         -          -            control draw 19 of 20, 107 caught by the parking run
top-detail-route-2026-12-24 (1)   top        detailed    -          -            -       -         1,046,907  -            layout (5) routed, stopped after its first pass
top-detail-route-2026-12-24 (2)   top        placement   -50.3      -797         -       -         -          -            long nets on M6-M7 only across a slice
top-detail-route-2026-12-24 (2)   top        clock tree  -235.4     -161,841     +2.5    -         -          -            as above
top-detail-route-2026-12-24 (2)   top        global      -478.5     -282,937     -31.3   4         265,441    -            30% kept back on every layer
top-detail-route-2026-12-24 (3)   top        clock tree  -236.9     -177,903     +2.8    -         -          -            delay cells for hold, 32 loads a net
top-detail-route-2026-12-24 (3)   top        global      -388.6     -322,864     -12.0   12        662,018    -            30% kept back in the spine only, stopped
top-detail-route-2026-12-24 (4)   top        global      -800.4     -2,489,952   -162.0  14        -          -            centre region 2.4 times larger
top-detail-route-2026-12-24 (5)   top        global      -622.5     -350,460     -14.3   3         187,089    -            landed: (2) placement, (3) tree, 30% everywhere
top-detail-route-2026-12-24 (6)   top        global      -568.7     -380,700     -13.0   1         -          -            (5) with a clock skew limit of 50 ps
top-detail-route-2026-12-24 (7)   top        global      -365.3     -326,785     -18.3   2         574,818    -            (5) with full bands, stopped
top-detail-route-2026-12-24 (8)   top        global      -371.8     -313,098     -5.5    0         14,567     -            (5) tree, crossing nets on M4-M7, 20 min
top-detail-route-2026-12-24 (9)   top        placement   -65.6      -935         -       -         -          -            commit 49dea13, crossing nets on M4-M7
top-detail-route-2026-12-24 (9)   top        clock tree  -246.6     -162,510     +0.5    -         -          -            as above, tree 713 to 742 ps
top-detail-route-2026-12-24 (9)   top        global      -565.2     -318,238     -6.1    1         7,964      -            route stopped at 40 min, falling (1,988)
top-detail-route-2026-12-24 (10)  top        detailed    -          -            -       -         946        -            second call on (9), settled in the spine centre
top-first-pass-2026-12-24 (1)     top        detailed    -          -            -       -         749        -            flow route on the globals of (9), two calls
top-first-pass-2026-12-24 (1)     top        final       -243.3     -241,958     +6.8    -         749        -            placement estimate, GDS, whole sign-off run
top-first-pass-2026-12-24 (a)     top        placement   -41.8      -672         -       -         -          -            cells capped at 35% at the column's mouths
top-first-pass-2026-12-24 (a)     top        global      -325.5     -402,404     -20.8   6         47         -            route after two calls, 8 threads
top-first-pass-2026-12-24 (b)     top        placement   -76.2      -1,718       -       -         -          -            (a) with the middle banks 12.15 um out
top-first-pass-2026-12-24 (b)     top        clock tree  -151.1     -138,609     -9.4    -         -          -            commit 005825f in the flow
top-first-pass-2026-12-24 (b)     top        global      -260.7     -209,768     -8.8    0         0          -            route closes in its fifth pass
top-first-pass-2026-12-24 (b)     top        final       -185.2     -190,990     -3.6    0         0          -            extracted; rtl and equiv find macro clocks
top-first-pass-2026-12-24 (c)     top        clock tree  -149.7     -137,694     -5.1    -         -          -            macros on the ungated tree only, commit ea422ce
top-signoff-2026-12-25 (1)        top        final       -158.6     -173,548     -17.9   0         0          -            commit a507a17, route 25.5 min at 8 threads
top-signoff-2026-12-25 (1)        top        sign-off    -149.2     -161,900     -19.3   -         -          -            whole run; DRC and routing checks unfinished
top-signoff-2026-12-25 (2)        top        final       -144.1     -116,564     +6.4    0         0          -            repair stage: 976 delay cells out, ties split
top-verdict-2026-12-25 (1)        top        sign-off    -148.9     -99,900      -3.0    -         11,280     -            layout of (2) above, whole run; DRC on nested pins
top-verdict-2026-12-25 (2)        top        placement   -53.3      -826         -       -         -          -            scan strips cut at the slice columns, commit 57f1531
top-verdict-2026-12-25 (2)        top        clock tree  -131.1     -123,918     -40.2   -         -          -            as above
top-verdict-2026-12-25 (2)        top        global      -274.6     -195,357     -178.8  1         -          -            no crowded places left; stretched clock leaves
top-verdict-2026-12-25 (2)        top        final       -201.0     -161,903     +7.4    0         0          -            route 12.5 min at 4 threads; 374 slew pins (flow)
repairs-2026-12-26 (a)            slice      global      -12.1      -34          +8.4    0         -          -            e4de47d, seven bands: layout (g) again
repairs-2026-12-26 (b)            slice      global      -70.4      -678         +8.4    0         -          -            e4de47d, eight bands from 2.432 um
repairs-2026-12-26 (c)            slice      global      -27.9      -328         +8.1    0         -          -            ring and bounds repairs, seven bands
repairs-2026-12-26 (d)            slice      global      -38.8      -2,430       +8.2    0         -          -            ring and bounds repairs, eight bands
repairs-2026-12-26 (d)            slice      final       -22.0      -579         +7.0    0         0          -            no repair on the routed slice
repairs-2026-12-26 (d)            slice      final       -0.6       -1           +8.1    0         0          -            repair stage aimed at 0 ps
repairs-2026-12-26 (e)            top        detailed    -          -            -       -         96         -            allocation list of an earlier draft; page channel
repairs-2026-12-26 (f)            top        placement   -278.8     -98,854      -       -         -          -            page channels held to 45%, taken out
repairs-2026-12-26                slice      global      -43.7      -1,928       +8.4    0         -          -            commit 165cb91, all four repairs
repairs-2026-12-26                slice      final       -7.7       -35          +11.1   0         0          45,916       repair stage aimed at +5 ps
repairs-2026-12-26                slice      sign-off    -2.7       -4           +7.3    -         0          45,916       whole run; slack and mutants fail
repairs-2026-12-26 (g)            top        detailed    -          -            -       -         52         -            second call off the tracks: 82 to 52
repairs-2026-12-26                top        placement   -14.2      -138         -       -         -          -            no M6 strap in the page channels
repairs-2026-12-26                top        clock tree  -243.9     -142,365     -139.9  -         -          -            as above
repairs-2026-12-26                top        global      -320.3     -425,995     -32.9   2         -          -            as above
repairs-2026-12-26                top        final       -251.6     -246,580     +8.1    0         0          -            route closes in its first call
closure-2026-12-26                slice      final       +5.3       0            +11.1   0         0          -            collar cells on late paths in SLVT, commit 3010078
closure-2026-12-26 (a)            top        clock tree  -276.3     -350,672     +7.3    -         -          -            stock tree buffers, commit b14021c
closure-2026-12-26 (a)            top        global      -330.4     -470,126     -37.5   -         -          -            as above
closure-2026-12-26 (b)            top        global      -252.2     -353,476     -111.7  -         -          -            LVT tree buffers, commit 2b8d3d2
closure-2026-12-26 (b)            top        final       -275.9     -159,932     +8.0    0         0          -            repair's slew round cost 88 ps
closure-2026-12-26                top        placement   -56.1      -1,294       -       -         -          -            no x2 or x3 repeaters, commit 0f2d0a6
closure-2026-12-26                top        clock tree  -194.3     -115,363     +2.0    -         -          -            as above
closure-2026-12-26                top        global      -204.1     -181,979     -13.0   -         -          -            as above
closure-2026-12-26                top        final       -210.7     -114,268     +8.1    0         0          -            route in 5.5 minutes, 277 slew pins (flow)
closure-2026-12-26                top        sign-off    -229.9     -92,370      met     -         -          -            layout checks; 324 slew pins
mutants-2026-12-26                top        mutants     -          -            -       -         -          -            26 of 30, control 16 of 20, commit bb03df5
mutants-2026-12-26                slice      mutants     -          -            -       -         -          -            26 of 30, control 15 of 20, commit 1083fd8
ir-grid-2026-12-26                slice      placement   -175.0     -795         -       -         -          29,267       M6 pairs spread between bands, IR 0.84%, ea22c05
ir-grid-2026-12-26                top        placement   -75.6      -1,875       -       -         -          245,133      M6 pairs in page channels, IR 1.77%, 0ba2d42
slvt-swap-2026-12-26 (trial)      top        final       -125.1     -8,496       +0.8    -         -          -            SLVT on late paths by script on closure's final
slvt-swap-2026-12-26              top        final       -148.1     -60,931      +8.2    0         0          -            commit ae743f6, 5,489 cells to SLVT; 328 slew pins (flow)
slvt-swap-2026-12-26              top        sign-off    -132.5     -39,640      met     -         -          -            layout checks; 375 slew pins
slvt-swap-2026-12-26              slice      sign-off    +9.5       0            +8.1    -         0          45,916       whole run at 09b629e: SIGNOFF PASS
slvt-swap-2026-12-26 (a)          top        final       -147.3     -59,596      +8.1    0         0          -            10% of M6 kept back in global route; 474 slew pins
ir-grid-2026-12-26                slice      final       +5.5       0            +8.7    0         0          -            spread M6 pairs routed; not taken
ir-grid-2026-12-26 (a)            top        global      -267.0     -273,315     -9.7    -         -          -            on the slice of spread M6 pairs
ir-grid-2026-12-26 (a)            top        final       -173.2     -117,256     +3.0    0         0          -            as above, repair stage; not taken
ir-grid-2026-12-26 (b)            top        global      -423.1     -274,159     -39.6   -         -          -            both grids; not taken
hold-slvt-2026-12-26 (A)          top        final       -124.0     -12,275      -1.4    0         0          -            commit 836d481, 4,889 hold cells to SLVT
hold-slvt-2026-12-26 (A)          top        sign-off    -107.0     -7,476       -6.3    -         -          -            slack and electrical; 373 slew pins
hold-slvt-2026-12-26 (B)          top        repair      -138.6     -15,086      -1.4    0         0          -            fetch_ready trees planned anew; not taken
hold-slvt-2026-12-26 (C)          top        final       -124.0     -12,335      +1.3    0         0          -            commit 0c01f03, repair hold margin 16 ps
hold-slvt-2026-12-26 (C)          top        sign-off    -107.1     -7,518       -5.2    -         -          -            slack and electrical; 374 slew pins
top-ir-2026-12-27 (a)             top        global      -266.0     -281,729     -70.6   -         -          -            M6 window in the grid; placement moved; not taken
top-ir-2026-12-27 (b)             top        global      -214.0     -183,420     -64.5   -         -          -            M6 straps bridged after placement
top-ir-2026-12-27 (b)             top        final       -124.1     -12,440      +1.5    0         0          -            commit d5bdec0, also from an empty folder
top-ir-2026-12-27 (b)             top        sign-off    -107.3     -7,949       -2.3    -         -          -            IR 0.89% and 0.95%; 382 slew pins
================================  =========  ==========  =========  ===========  ======  ========  =========  ===========  ====================================================
