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

The picture shows the routed slice of run `repairs-2026-12-26` (see `runs/`):
the eight M6 bands that the top's buses cross on, free of the slice's M6
straps, the descriptor and tag macros in two rows toward the outer edge,
the parking macros beside the miss logic, and the pipe logic and functional
pins along the spine edge on the right.

**Status: neither level is signed off.** The layout of commit `165cb91`'s
flow (record `repairs-2026-12-26`) takes four RTL repairs (ring reads across
a core reset, accesses above 2^48, the allocation list, `PIPES = 1`), eight
M6 bands in each slice (34.8% of its M6 tracks for the top), a repair stage
on the slice's routed layout, routing stages that fail on router
violations, antennas and opens, and no M6 strap in the page banks' channels.
Both levels route with no violation, antenna or open. The slice misses setup
by 7.7 ps in the flow and by 2.7 ps in sign-off (2 of 36,116 endpoints, the
reserved-slot path into a parking macro's read address); its whole sign-off run passed every other check that ended (lock to DRC, LVS, IR 0.30% and 0.48%, electrical, gatesim, coverage) except mutants, 80% against 85% (the RTL repairs changed the draw; survivors in `signoff/pending`), and its audits did not end: the machine's memory limit ended that run, and a run of them alone had not ended at this landing.
The top reads -251.6 ps setup and +8.1 ps hold in the flow; sign-off's layout checks pass lock, size, design, structure, equiv, rtl, placement, crossings, grid, parasitics, macros, corners, power and LVS, and leave slack (-258.0 ps setup at SS, -1.0 ps hold in shift mode) and electrical (359 slew pins) open, and its mutant check catches 76.7% (bar 85%). No whole run of the top was made on this layout (its audits, DRC and gatesim were not run).
Flat timing of both levels reads -250.2 ps setup at the slow corner and
-46.3 ps hold at the fast one (input ports against the mean clock arrival),
and every miss stands in `signoff/pending` with its figure. The routed top:

![Routed top](doc/images/mkc_top.png)

The picture shows the top of the same run: the four slices with the east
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
| Slice setup slack, slow corner | at least 0 | -2.7 ps (sign-off, 2 of 36,116 endpoints, a reserved-slot path into a parking macro's read address); -7.7 ps in the flow | `repairs-2026-12-26` |
| Slice hold slack, fast corner | at least 0 | +7.3 ps (sign-off); +11.1 ps in the flow | `repairs-2026-12-26` |
| Slice port skew | at most 32 ps | passes in sign-off's slack check | `repairs-2026-12-26` |
| Slice static IR drop | at most 1% (own share) | 0.30% VDD, 0.48% VSS (sign-off, ideal supplies on the M6 pins); 1.22% VDD, 1.42% VSS (estimate with the stated macro power) | `repairs-2026-12-26`; `make check-ir` |
| Slice router violations, DRC | 0 | 0, DRC pass on 98 of 486 windows | `repairs-2026-12-26` |
| Slice starting utilization | 62% | 62.5% | `make check-floorplan` on `repairs-2026-12-26` |
| Slice M6 tracks kept for the top's buses | at least a third | 34.8% (1,440 of 4,134 tracks in eight bands 11.52 um tall from 2.432 um) | `make check-floorplan` on `repairs-2026-12-26` |
| Top setup slack, slow corner | at least 0 | -258.0 ps in sign-off's layout checks (TNS -221.4 ns, -73.2 ps at TT); -251.6 ps in the flow (TNS -246.6 ns); -250.2 ps in flat timing | `repairs-2026-12-26` |
| Top hold slack, fast corner | at least 0 | met in func mode and -1.0 ps in shift mode at FF in sign-off (2 endpoints); +8.1 ps in the flow; -46.3 ps in flat timing (input ports against the mean clock arrival) | `repairs-2026-12-26` |
| Top global route | no overflow | 2 gcell edges short of free tracks | `repairs-2026-12-26` |
| Top detailed route | no violations | 0, no antenna, no open, closed in its first call (5.3 minutes at eight threads for the stage) with no M6 strap in the page channels; 96 and 52 before | `repairs-2026-12-26` |
| Top DRC | no marker | not run on this layout; on the layout before, 11,280 markers of two rules, all on the M4 pins of the macros inside the slices (`tool:` row), `make check-nested-pins` passing | `top-verdict-2026-12-25` (1) |
| SLVT share of cells | at most 28% | slice 7.6%, top 0% | `make check-slvt` on `repairs-2026-12-26` |
| Collar levels on macro inputs, no mux on read data | at most 1, none | 1 and none, synthesized and placed | `make check-collars` on `repairs-2026-12-26` |
| Top slew limit, 0.32 ns | no pin over | 359 pins in sign-off (worst 0.68 ns; 702 on the layout before); 332 in the flow | `repairs-2026-12-26` |
| Static IR drop, top share | at most 2% | 9.97% VDD, 12.35% VSS (estimate on the placed grid, activity 0.1) | `make check-ir` on `repairs-2026-12-26` |
| Scan chains, slice | 16 within 5% | 16 of 1,070 to 1,071 flops | `make check-scan` on `repairs-2026-12-26` |
| Scan chains, top | 8 within 5%, one clock branch or a lockup latch | 8 of 3,565 to 3,566 flops, one lockup latch | `make check-scan` on `repairs-2026-12-26` |
| Line and branch coverage | at least 90% | slice 99.5% lines and 98.8% branches, top 99.7% and 99.1% (sign-off's function checks at commit `aa5ead3`) | `repairs-2026-12-26` |
| Twelve testbench runs together | under 40 s | 12.6 s wall, six at a time (13 runs with `PIPES = 1`: 14.7 s) | `make bench`, `make bench-pipes1` at commit `69eb31c` |
| Cells, slice (synthesized, placed) | plan 62,000, limit 124,000 | 83,975 synthesized, 109,304 placed | `repairs-2026-12-26` |

The IR estimates use an activity of 0.1, and every figure that touches an SRAM rests on the kit's typical-only views,
so these are estimates. Mutants: the RTL repairs of `repairs-2026-12-26`
changed the draw, and sign-off's function checks at commit `aa5ead3` catch
23 of 30 at the top (76.7%) and 24 of 30 in the slice (80%), against a bar of
85%, with the control draws passing (15 of 20 at each level). The survivors
and what is known of each stand in `signoff/pending`.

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
`PIPES = 1`, equivalence of each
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
flat on its placement with estimated parasitics, whose misses would stand
under `flat.estimate.*` and have no row yet, so that step fails until the
figures of a CI run are listed.

The last rehearsal of CI as a whole on a clean clone with an empty HOME, at
commit `2723257`, took 70.5 minutes (15 passed, 0 failed, the floorplan
check failing on its listed item), over the 30-minute aim: the slice flow
took 18 minutes, the top flow 29 (its detailed route closed in 9 minutes at
eight threads with the scan strips cut at the slice columns), and the
function checks, which run beside them, 19 and 9. CI as a whole has not
been rehearsed since. Its steps changed since then: coverage (70 s on the
slice and 120 s on the top alone at four threads), the testbench with
`PIPES = 1` (about 2 minutes with its build), the bad cases (seconds), and
the slice's repair stage, which took under a minute at eight threads in run
`repairs-2026-12-26`, whose top routing stage took 5.3 minutes at eight threads.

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
architectural change that has not been made (`signoff/pending`,
`mkc_top.flow.setup`).

