# Leveret-MTT memory-key context cache

The memory-key context cache (MKC) translates a 32-bit memory key and a
virtual address into a physical address for the transport engines of a
two-port 400 Gb/s InfiniBand host adapter. It is built in ASAP7 at
1.5625 GHz (640 ps at SS, 0.63 V, 100 C) as four hardened slice partitions
(`mkc_slice`, 2,048 descriptors each, two lookup pipes) around a spine
(`mkc_top`) that holds the request and result crossbars, an eight-bank
page-entry cache, fetch arbitration, memory BIST and the register ring. It
has 80 SRAM macros, muxed scan and a March C- BIST at core speed.

![Routed slice partition](doc/images/mkc_slice.png)

The picture shows the routed slice of run `closure-2026-12-26` (see `runs/`):
the eight M6 bands that the top's buses cross on, free of the slice's M6
straps, the descriptor and tag macros in two rows toward the outer edge,
the parking macros beside the miss logic, and the pipe logic and functional
pins along the spine edge on the right.

**Status: neither level is signed off.** The layout of commit `d5bdec0`'s
flow (record `top-ir-2026-12-27`) is that of `0c01f03` (record
`hold-slvt-2026-12-26`) with M6 straps that the top's global-route stage
lays across the channel between each page bank's two macros. The RTL, the
slice and the top's placement and tree are unchanged; a build of the
commit from an empty folder gives the same final netlist and DEF as the
trial. Both levels route with no violation, antenna or open.

The slice's whole sign-off run on this layout at commit `09b629e` gives
SIGNOFF PASS: setup +9.5 ps and hold +8.1 ps in every mode, port skew
19.2 ps, IR 0.48%, electrical, clocks, the constraint audits, DRC, LVS,
routing, gatesim, coverage (99.5% of lines, 98.8% of branches), the record,
and mutants at 86.7% against 85%. Two of those catches come from the slice's
own bench, which a release does not count, so a release run would read 80%.
The slice is still not signed off, because the project's IR estimate puts
it over its share of the rail budget (below).

On the top, sign-off's IR check read 2.04% on VDD against the top's 2%
on the layout of `0c01f03`, at the middle of a page-bank channel; with the
channel straps it reads 0.89% on VDD and 0.95% on VSS and passes. Sign-off's
slack check reads -107.3 ps setup at SS over 307 endpoints (TNS -7.9 ns)
and -7.3 ps at TT; hold misses by up to 2.3 ps at FF in shift mode on 13
completion-port bits and by 0.1 ps on one in func mode (5.2 ps and 3.2 ps
before). Its electrical check counts 382 slew pins on nets across the west
slice column. Its DRC check reads 12,052 and 36 markers of two rules, all
on the M4 pins of the macros inside the slices (the two `tool:` rows, tried
again on this layout), and `make check-nested-pins` passes on them. Its
grid, size, structure, equivalence, RTL, placement, crossings, LVS,
power, macros, gatesim (24 of 24), parasitics and corners checks pass on
this layout. On the layout of
`0c01f03`, which differs in the channel straps and the routes, its macros,
routing, clocks (port skew 19.0 ps against 32 ps) and constraint-audit
(sdc, constrained, exceptions) checks passed, and antenna reads N/A (the
kit has no antenna rules). The function checks (design, bench, coverage,
mutants) last passed at `09b629e`, with the same RTL and bench. The flow
reads -124.1 ps setup after its repair stage. Flat timing of both levels reads -117.6 ps setup at the slow corner and
-45.1 ps hold at the fast one (an input port against a mean clock arrival
that takes in the slices' registers). The project's IR estimate, with three
of its faults mended (record `ir-grid-2026-12-26`), gives the slice 1.42%
and the top 5.17% against shares of 1% and 2% on the placed grids, which
do not hold the channel straps; grids that meet both were routed and cost
the top 25 to 219 ps of setup, so they are recorded and not taken. Every
miss stands in `signoff/pending` with its figure. The routed top:

![Routed top](doc/images/mkc_top.png)

The picture shows the top of the same layout: the four slices with the east
pair mirrored, and the spine with its eight page banks. An earlier layout's
placement is in [doc/images/mkc_top_place.png](doc/images/mkc_top_place.png),
and where an earlier route stopped in
[doc/images/mkc_top_route_drc.png](doc/images/mkc_top_route_drc.png).

## Targets and measured results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per pipe per 1,000 cycles | at least 1,000 | 1,000 (8,000 for the block) | testbench `test=workload` |
| Hit latency, request port to result port | at most 20 cycles | 20 | testbench `test=basic`, `test=workload` |
| BIST of all 80 macros | at most 12,000 cycles | 10,366 | testbench `test=bist` |
| Slice setup slack, slow corner | at least 0 | +9.5 ps (sign-off, whole run at `09b629e`); +5.3 ps in the flow | `slvt-swap-2026-12-26` |
| Slice hold slack, fast corner | at least 0 | +8.1 ps (sign-off); +11.1 ps in the flow | `slvt-swap-2026-12-26` |
| Slice port skew | at most 32 ps | 19.2 ps (sign-off's clocks check) | `slvt-swap-2026-12-26` |
| Slice static IR drop | at most 1% (own share) | 0.48% on the worse rail (sign-off, ideal supplies on the M6 pins); 1.217% VDD, 1.421% VSS (estimate with the stated macro power, faults mended) | `closure-2026-12-26`; `make check-ir` on `slvt-swap-2026-12-26` |
| Slice router violations, DRC | 0 | 0, DRC pass on 98 of 486 windows | `closure-2026-12-26` |
| Slice starting utilization | 62% | 62.5% | `make check-floorplan` on `closure-2026-12-26` |
| Slice M6 tracks kept for the top's buses | at least a third | 34.8% (1,440 of 4,134 tracks in eight bands 11.52 um tall from 2.432 um) | `make check-floorplan` on `repairs-2026-12-26` |
| Top setup slack, slow corner | at least 0 | -107.3 ps in sign-off's slack check (307 endpoints, TNS -7.9 ns; -7.3 ps at TT); -124.1 ps in the flow (TNS -12.4 ns); -117.6 ps in flat timing | `top-ir-2026-12-27` |
| Top hold slack, fast corner | at least 0 | -2.3 ps in sign-off's slack check (13 completion-port bits in shift mode; one in func mode at -0.1 ps; -1.4 ps at TT in shift mode); +1.5 ps in the flow; -45.1 ps in flat timing (cpl_tdata against a mean clock arrival that takes in the slices' registers) | `top-ir-2026-12-27` |
| Top port skew | at most 32 ps | 19.0 ps at FF, 16.2 ps at TT, 12.6 ps at SS (sign-off's clocks check on the layout of `0c01f03`, whose tree this layout keeps) | `top-ir-2026-12-27` |
| Top global route | no overflow | ends with 16,887 congested gcell edges, which the detailed route clears | `top-ir-2026-12-27` |
| Top detailed route | no violations | 0, no antenna, no open, after the repair stage and fill | `top-ir-2026-12-27` |
| Top DRC | no marker | 12,088 markers of two rules on 696 of 3,477 windows, all on the M4 pins of the macros inside the slices (`tool:` rows), `make check-nested-pins` passing | `top-ir-2026-12-27` |
| SLVT share of cells | at most 28% | slice 12.4%, top 6.2% (final netlists) | `make check-slvt` on `top-ir-2026-12-27` |
| Collar levels on macro inputs, no mux on read data | at most 1, none | 1 and none, synthesized and placed | `make check-collars` on `closure-2026-12-26` |
| Top slew limit, 0.32 ns | no pin over | 382 pins in sign-off (worst 0.692 ns; 374 on the layout before), most on nets across the west slice column | `top-ir-2026-12-27` |
| Static IR drop, top share | at most 2% | 0.95% on the worse rail in sign-off's IR check (0.89% VDD, ideal supplies on the M7 pins; 2.04% VDD before the channel straps); 4.927% VDD, 5.174% VSS in the project's estimate on the placed grid, which does not hold the channel straps (activity 0.1, faults mended; 9.97% and 12.35% before the mends) | `top-ir-2026-12-27`; `make check-ir` on `slvt-swap-2026-12-26` |
| Scan chains, slice | 16 within 5% | 16 of 1,070 to 1,071 flops | `make check-scan` on `closure-2026-12-26` |
| Scan chains, top | 8 within 5%, one clock branch or a lockup latch | 8 of 3,565 to 3,566 flops, one lockup latch | `make check-scan` on `closure-2026-12-26` |
| Line and branch coverage | at least 90% | slice 99.5% lines and 98.8% branches (sign-off's coverage check at `da66581`, with the slice's own bench), top 99.7% and 99.1% (sign-off's coverage check at `09b629e`) | `mutants-2026-12-26`, `slvt-swap-2026-12-26` |
| Twelve testbench runs together | under 40 s | 23.3 s wall, four at a time (`PIPES = 1`: 24.1 s); sign-off's bench check notes 48 s for its runs one after another on a machine loaded to about 9, where the bench of `08ad591` also takes 58 s of processor time against 59 s; the slice's own bench adds 0.08 s | `make bench` and `make bench-pipes1` at commit `eac7ab2` |
| Cells, slice (synthesized, placed) | plan 62,000, limit 124,000 | 83,959 synthesized, 109,274 placed | `closure-2026-12-26` |

The IR estimates use an activity of 0.1, and every figure that touches an SRAM rests on the kit's typical-only views,
so these are estimates. Mutants: sign-off's mutant checks catch 26 of 30 at
the top (86.7%, commit `bb03df5`) and 26 of 30 in the slice (86.7%, commit
`1083fd8`) against a bar of 85%, with the control draws passing (80% and
75%). Two of the slice's catches come from its own bench, which a release
does not count. The survivors and what is known of each stand in the run
record `mutants-2026-12-26`.

## Building and testing

The tools that the project needs are the installed ASAP7 kit and
OpenROAD flow scripts, the sign-off command `signoff`, Verilator, KLayout,
openroad (pictures), rumur (models) and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their
versions and the step each runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration test command (it runs `make ci`) |
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-4state` | the same runs in the four-state simulator |
| `make bench-pipes1` | the same runs with `PIPES = 1`, and BIST once more from a random register state |
| `make bench-slice bench-slice-pipes1` | the slice's own bench at its pins, from zeros and from all ones, with `PIPES = 2` and `PIPES = 1` |
| `make model` | the protocol and pipeline models (outside CI) |
| `make checks` | the project's own checks beyond sign-off, flat timing among them (`make signoff` runs them after sign-off) |
| `make gds-slice views-slice` | the slice from RTL to GDS and its views |
| `make place-top timing-top` | the top from RTL to placement (`grt-top`, `route-top`, `eco-top`, `gds-top` go further) |
| `make coverage` | line and branch coverage per level |
| `make lec-slice lec-top` | equivalence of each level's last netlist with the RTL |
| `make flat-timing` | both levels timed flat in every mode and corner |
| `make check-flow-gate-bad check-floorplan-bad check-flat-timing-bad` | the flow gate, floorplan and flat timing checks on their recorded and bad cases in `tests/cases` |

CI runs the slice to GDS and the top through its detailed route (on eight
threads, since nothing runs beside it by then), sign-off's lock, design,
bench, coverage and mutant checks at both levels, the testbench with
`PIPES = 1`, the slice's own bench, equivalence of each
level's last netlist (the top's routed netlist), flat timing, the early
checks on both placements, the flow gate, the bad cases of the flow gate
and of the nested-pin, collar, floorplan and flat timing checks (each must
fail them), and the floorplan and scan checks.

The flow gate, the floorplan check and flat timing fail on any item that
`signoff/pending` does not list, and on a listed item worse than the figure
that starts its row (the key names the item, such as `mkc_top.flow.setup`,
`floorplan.m6_share` or `flat.func.slow.hold`). When all that fails is
listed within its figures, a check gives OPEN and exits 0, as sign-off does,
and CI counts the step as listed. A row whose item passes fails the
floorplan and flat timing checks until it is removed. In CI the top is timed
flat on its placement with estimated parasitics, whose misses stand under
`flat.estimate.*`.

CI at the landing of commit `08ad591` passed in 46 minutes (2,766 s) on a
clean checkout, over the 30-minute aim. A rehearsal on a clean clone of
commit `3f87b77` with an empty HOME passed its 17 steps, 3 of them on
listed misses, in 58 minutes (3,461 s) on a machine shared with sign-off
runs.

`signoff` is the project's sign-off. Its configurations are
`signoff/mkc_slice.toml` and `signoff/mkc_top.toml`; the locked limits are
`signoff/*.limits.toml`.

## Documents

The specification, the interface, the integration notes, the model results
and the design review table are in `doc/`.

## RTL freeze

RTL freeze was declared at commit `b888079`. Since then the RTL has changed
for four failing tests of the testbench (a ring read across a core reset,
accesses above 2^48, lookups on the allocation list under a lasting miss
stream, and the `PIPES = 1` configuration), each named in its commit message
and listed in record `repairs-2026-12-26`. Every RTL change names in its
commit message the report, review finding or failing test that calls for it. One change is known to be
needed: at the top's placement the page banks' fill write takes the tag
compare into the macros' write enables (a tag macro's own read data into its
write enable, about -100 ps with ideal clocks); the change that gives the
compare a second cycle leaves a pipe slot empty after every fill pair, an
architectural change that has not been made.

