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

The picture shows the routed slice (layout (g) of run `slice-tree-2026-12-24`,
see `runs/`): descriptor macros in face-to-face pairs toward the outer edge,
the parking macros beside the miss logic, and the pipe logic and functional
pins along the spine edge on the right.

**Status: the slice is signed off, the top is not.** The slice of layout (g)
passed a whole sign-off run, `SIGNOFF PASS mkc_slice` (`slice-signoff-2026-12-24`:
slack +2.2 ps, hold +7.3 ps, port skew 25.9 ps, DRC, LVS, IR 0.385%,
coverage 99.4% and 98.6%, mutants 90%). The top's whole sign-off run on
its layout after the repair stage (commit `94e808d`'s flow on the route of
`a507a17`, record `top-verdict-2026-12-25`) passes lock, size, design,
structure, bench, coverage, equiv, rtl, gatesim, mutants, grid, crossings,
power, placement, parasitics, corners, LVS and macros. Open: slack (-148.9
ps setup at SS, -17.9 ps at TT, -4.7 ps hold), electrical (702 slew pins)
and DRC, whose two failing rules (11,280 markers) all lie on the pins of the
macros inside the slices, which the top's DRC does not take as their pins
(listed with a `tool:` reason; `make check-nested-pins` stands in and
passes). IR (0.23% and 0.26% with ideal supplies on the M7 pins) and
routing (no marker) pass as well. The run gave no verdict by this landing:
its clock, constraint, exception, level, goal and fault checks had not
ended after 5.4 hours. The input ports take most of the setup miss: the port
registers' clock is earlier than the mean arrival that the input budgets
count from at the slow corner and later at the fast one, and the 5% derate
falls in full on both clock paths of a deep tree. Flat timing of both
levels on that layout (`make flat-timing`) reads -262.1 ps setup and -123.3
ps hold at the slow corner, since flat the slices' registers, 85 to 105 ps
later than the top's, join the mean. The flow now cuts the scan strips at
the slice columns (commit `57f1531`): the top's global route has no crowded
place left and its detailed route closes in 9 minutes at eight threads,
but its setup reads -201.0 ps in the flow, and that layout has had no
sign-off run. The routed top under the sign-off run:

![Routed top](doc/images/mkc_top.png)

The picture shows the top after the repair stage (`top-signoff-2026-12-25`
(2), the layout of `top-verdict-2026-12-25`): the four slices with the east pair mirrored, and the spine with its
eight page banks. Where the earlier
layout's route stopped is in
[doc/images/mkc_top_route_drc.png](doc/images/mkc_top_route_drc.png), and
its placement in [doc/images/mkc_top_place.png](doc/images/mkc_top_place.png).
Every open item stands in `signoff/pending`.

## Targets and measured results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per pipe per 1,000 cycles | at least 1,000 | 1,000 (8,000 for the block) | testbench `test=workload` |
| Hit latency, request port to result port | at most 20 cycles | 20 | testbench `test=basic`, `test=workload` |
| BIST of all 80 macros | at most 12,000 cycles | 10,366 | testbench `test=bist` |
| Slice setup slack, slow corner | at least 0 | +2.2 ps (sign-off, layout (g)) | `slice-signoff-2026-12-24` |
| Slice hold slack, fast corner | at least 0 | +7.3 ps (sign-off, layout (g)) | as above |
| Slice port skew | at most 32 ps | 25.9 ps (functional mode, slow corner) | `slice-signoff-2026-12-24` |
| Slice static IR drop | at most 1% (own share) | 0.385% (sign-off, ideal supplies on the M6 pins); 1.45% VDD, 1.70% VSS (estimate with the stated macro power) | `slice-signoff-2026-12-24`; `make check-ir` |
| Slice router violations, DRC | 0 | 0, DRC pass on 94 of 468 windows | `slice-signoff-2026-12-24` |
| Slice starting utilization | 62% | 62% | `make check-floorplan` |
| Slice M6 tracks kept for the top's buses | at least a third | 35.7% (1,440 of 4,037 tracks in eight bands 11.52 um tall from 2.432 um) | the floorplan check on the slice's placement of this commit's flow |
| Top setup slack, slow corner | at least 0 | -148.9 ps in the whole sign-off run after the repair stage (TNS -99.9 ns; flow -144.1 ps); -201.0 ps in the flow with the scan strips cut at the slice columns (TNS -161.9 ns, no sign-off run); -262.1 ps in flat timing | `top-verdict-2026-12-25` (1), commit `94e808d`'s flow; (2), commit `57f1531` |
| Top hold slack, fast corner | at least 0 | -3.0 ps at FF and -4.7 ps in shift mode at FF in the whole sign-off run (request inputs; flow +3.5 ps); +6.3 ps in the flow with the scan strips cut; -123.3 ps at SS in flat timing (output ports against a mean that holds the slices' registers) | `top-verdict-2026-12-25` (1), (2) |
| Top global route | no overflow | 1 gcell edge short of free tracks, no crowded place left (scan strips cut at the slice columns); before, 11% of the die over its fill | `top-verdict-2026-12-25` (2) |
| Top detailed route | no violations | 0 in the flow (9 minutes at eight threads in CI, 12.5 at four); 0 after the repair stage; sign-off's routing check passes (no marker, no open, no short) | `top-verdict-2026-12-25` |
| Top DRC | no marker | 11,280 markers of two rules in 672 of 3,360 windows, all on the M4 pins of the macros inside the slices (`tool:` row); `make check-nested-pins` passes | `top-verdict-2026-12-25` (1) |
| SLVT share of cells | at most 28% | slice 8.6%, top 0% | `make check-slvt` |
| Collar levels on macro inputs, no mux on read data | at most 1, none | 1 and none, synthesized and placed (an inverter pair that repair put on a parking-macro address counts as a buffer since commit `2723257`) | `make check-collars` on the layout of `top-verdict-2026-12-25` (1) |
| Top slew limit, 0.32 ns | no pin over | 702 pins in the whole sign-off run (worst 0.86 ns, 670 on nets across the west slice column); 374 in the flow with the scan strips cut | `top-verdict-2026-12-25` (1), (2) |
| Static IR drop, top share | at most 2% | 7.98% VDD, 9.24% VSS (estimate, placement of `top-routability-2026-12-24` (3)) | `make check-ir` |
| Scan chains, slice | 16 within 5% | 16 of 990 to 991 flops | `make check-scan` |
| Scan chains, top | 8 within 5%, one clock branch or a lockup latch | 8 of 3,565 to 3,566 flops, one lockup latch, each crossing a slice column at most once | `make check-scan` on `top-verdict-2026-12-25` (2) |
| Line and branch coverage | at least 90% | slice 99.4% and 98.6% (sign-off); top 100% and 99.2% | `slice-signoff-2026-12-24`; top from `make coverage` before the four-key reset sequence |
| Twelve testbench runs together | under 40 s | 16.5 s wall, six at a time, beside three layout jobs | `make bench` |
| Cells, slice (synthesized, placed) | plan 62,000, limit 124,000 | 73,097 synthesized, 97,382 placed | `slice-tree-2026-12-24` |

The top's IR figure comes from an earlier placement and an activity of 0.1,
and every figure that touches an SRAM rests on the kit's typical-only views,
so these are estimates. Mutants: 26 of 30 caught at the top (86.7%, bar 85%)
and 27 of 30 in the slice (90%, in `slice-signoff-2026-12-24`), with the
control draws passing (`runs/2026-12-23-mutants.rst`). The slice's control
draw now catches 19 of 20 (95%): mutant 107 of the miss table fell to a
corrected parking run (`mutant-107-2026-12-24`).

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
function checks, which run beside them, 19 and 9. Coverage, added since,
took 70 s on the slice and 120 s on the top alone at four threads; the bad
cases take seconds. CI as a whole has not been rehearsed since.

`signoff` is the project's sign-off. Its configurations are
`signoff/mkc_slice.toml` and `signoff/mkc_top.toml`; the locked limits are
`signoff/*.limits.toml`.

## Documents

The specification, the interface, the integration notes, the model results
and the design review table are in `doc/`.

## RTL freeze

RTL freeze is declared at commit `b888079`, the last commit that changed
`rtl/`. The slice's whole sign-off run of `slice-signoff-2026-12-24` ran its
bench, coverage and mutants on it, and the function runs of CI (bench and
mutants at both levels) passed on it at the last landing; the top's mutant
count in the table above comes from the RTL before it. From here on every RTL change names in its commit message the report,
review finding or failing test that calls for it. One change is known to be
needed: at the top's placement the page banks' fill write takes the tag
compare into the macros' write enables (a tag macro's own read data into its
write enable, about -100 ps with ideal clocks); the change that gives the
compare a second cycle leaves a pipe slot empty after every fill pair, an
architectural change that has not been made (`signoff/pending`,
`mkc_top.flow.setup`).

