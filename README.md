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
coverage 99.4% and 98.6%, mutants 90%). The top routes in the flow
without a violation, and a repair stage on its routed layout takes out
delay cells that hold repair left on late paths, splits a tie cell with 152
loads and repairs on extracted wires: the flow then reads -144.1 ps setup
and meets hold in every scene, and sign-off's slack and slew checks read
-148.9 ps setup, -4.7 ps hold and 702 slew pins (commit `94e808d` on the
route of `a507a17`, `top-signoff-2026-12-25` (2)). The top's first whole sign-off run that
reached its timing, equivalence and power checks ran on the layout before
that stage (commit `a507a17`): rtl, equiv, gatesim, structure, crossings,
LVS, power, parasitics, coverage, bench, placement, grid and mutants pass,
while slack (-149.2 ps setup, -19.3 ps hold, -83.4 ps in shift mode) and
slew (837 pins) are open. Its DRC (404 of 672 windows checked after 4.6
hours), routing, IR, clock, constraint and exception checks had not ended
when this landing was made, so that run gave no verdict. The routed top:

![Routed top](doc/images/mkc_top.png)

The picture shows the top after the repair stage (`top-signoff-2026-12-25`
(2)): the four slices with the east pair mirrored, and the spine with its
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
| Top setup slack, slow corner | at least 0 | -148.9 ps in sign-off after the repair stage (TNS -99.9 ns; flow -144.1 ps); -149.2 ps in sign-off before it (TNS -161.9 ns); -245.6 ps on the global routes | `top-signoff-2026-12-25` (2), commit `94e808d`; run (1), commit `a507a17` |
| Top hold slack, fast corner | at least 0 | -4.7 ps in sign-off after the repair stage (request inputs; flow +3.5 ps); before it -19.3 ps at FF and -83.4 ps in shift mode at SS | `top-signoff-2026-12-25` (2); run (1) |
| Top global route | no overflow | no gcell edge short of free tracks | `top-first-pass-2026-12-24` (b) |
| Top detailed route | no violations | 0 in the flow (25.5 minutes at eight threads), 0 after the repair stage; sign-off's routing check not finished (run (1)) | `top-signoff-2026-12-25` (1), (2) |
| SLVT share of cells | at most 28% | slice 8.6%, top 0% | `make check-slvt` |
| Collar levels on macro inputs, no mux on read data | at most 1, none | 1 and none, synthesized and placed | `make check-collars` |
| Top slew limit, 0.32 ns | no pin over | 702 pins in sign-off after the repair stage (worst 0.86 ns); 837 before it (worst 4.21 ns, one tie cell's loads) | `top-signoff-2026-12-25` (2), (1) |
| Static IR drop, top share | at most 2% | 7.98% VDD, 9.24% VSS (estimate, placement of `top-routability-2026-12-24` (3)) | `make check-ir` |
| Scan chains, slice | 16 within 5% | 16 of 990 to 991 flops | `make check-scan` |
| Scan chains, top | 8 within 5%, one clock branch or a lockup latch | 8 of 3,009 to 3,010 flops, one lockup latch | `make check-scan` |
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
| `make model` | the protocol and pipeline models (outside CI) |
| `make checks` | the project's own checks beyond sign-off |
| `make gds-slice views-slice` | the slice from RTL to GDS and its views |
| `make place-top timing-top` | the top from RTL to placement (`grt-top`, `route-top`, `eco-top`, `gds-top` go further) |
| `make coverage` | line and branch coverage per level |
| `make lec-slice lec-top` | equivalence of each level's last netlist with the RTL |
| `make flat-timing` | both levels timed flat in every mode and corner |

CI runs the slice to GDS and the top through its detailed route (on eight
threads, since nothing runs beside it by then), sign-off's function checks
at both levels, equivalence of each level's last netlist (the top's routed
netlist), flat timing, the early checks on both placements, the flow gate
(also on a bad case, which it must fail) and the floorplan and scan checks.
The last rehearsal of CI as a whole on a clean clone with an empty HOME, at
commit `49dea13`, took 69 minutes (12 passed, 0 failed, the floorplan check
failing on its listed item), over the 30-minute aim: the slice flow took 25
minutes, the top flow 21 and the top's function checks, which run beside
them, 27. The top's detailed route adds about 26 minutes at eight threads
(`top-signoff-2026-12-25` (1)). CI has not been rehearsed as a whole since.
Of its new steps, the equivalence check was run on the top's routed and
filled netlist of `a507a17` (equivalent, 37 s), and the flow gate on that
flow's logs and on its bad case; the top's repair stage, fill and GDS are
not in CI.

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

