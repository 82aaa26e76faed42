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

The picture shows the routed slice (layout (c) of run `slice-route-2026-12-23`, see
`runs/`): descriptor macros in face-to-face pairs toward the outer edge, the
parking macros beside the miss logic, and the pipe logic and functional pins
along the spine edge on the right.

**Status: not signed off.** The slice routes with no router violation and
meets setup and hold in the flow's extracted timing, but its one whole
sign-off run (on an earlier layout) failed on port clock skew and port
buffers and has not been repeated. The top is placed only, misses setup by
237 ps, and has not been routed or signed off. Every open item stands in
`signoff/pending`.

## Targets and measured results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per pipe per 1,000 cycles | at least 1,000 | 1,000 (8,000 for the block) | testbench `test=workload` |
| Hit latency, request port to result port | at most 20 cycles | 19 | testbench `test=basic`, `test=workload` |
| BIST of all 80 macros | at most 12,000 cycles | 10,366 | testbench `test=bist` |
| Slice setup slack, slow corner, routed | at least 0 | +0.8 ps (flow, extracted) | `slice-route-2026-12-23` (c) |
| Slice hold slack, fast corner, routed | at least 0 | +8.2 ps (flow, extracted) | `slice-route-2026-12-23` (c) |
| Slice router violations | 0 | 0 | `slice-route-2026-12-23` (c) |
| Slice starting utilization | 62% | 62% | `make check-floorplan` |
| Top setup slack, slow corner | at least 0 | -236.8 ps at placement | `top-closure-2026-12-23` (4) |
| SLVT share of cells | at most 28% | slice 8.6%, top 0% | `make check-slvt` |
| Collar levels on macro inputs, no mux on read data | at most 1, none | 1 and none, synthesized and placed | `make check-collars` |
| Static IR drop, slice share | at most 1% | 1.38% VDD, 1.63% VSS (estimate) | `make check-ir` |
| Static IR drop, top share | at most 2% | 8.6% VDD, 10.0% VSS (estimate) | `make check-ir` |
| Scan chains, slice | 16 within 5% | 16 of 990 to 991 flops | `make check-scan` |
| Scan chains, top | 8 within 5% | 8 of 3,009 to 3,010 flops | `make check-scan` |
| Cells, slice (synthesized) | plan 62,000, limit 124,000 | 73,152 | `first-synthesis-2026-12-23` |
| Cells, top own (synthesized) | plan 38,000, limit 76,000 | 75,345 | `top-closure-2026-12-23` |

The IR figures come from an earlier placement, rest on an activity of 0.1
and on the kit's typical-only SRAM views, and are estimates. Mutants: 21 of
30 caught at the top and 22 of 30 in the slice, against 85%, with the
control-logic draw passing at both levels (`signoff --only mutants`).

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
| `make place-top timing-top` | the top from RTL to placement |

`signoff` is the project's sign-off. Its configurations are
`signoff/mkc_slice.toml` and `signoff/mkc_top.toml`; the locked limits are
`signoff/*.limits.toml`.

## Documents

The specification, the interface, the integration notes, the model results
and the design review table are in `doc/`.
