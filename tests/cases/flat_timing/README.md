# Flat timing cases

Inputs of the flat timing report (`scripts/flat_timing_report.py`) and of
the flat sessions (`scripts/flat_timing.tcl`).

`make check-flat-timing-bad` runs the report on these cases. It passes only
when the report fails each bad case, with the reason given, and leaves the
listed case open.

| Case | Summaries | Pending list | Report must |
|---|---|---|---|
| truncated | `truncated/`: func mode at the slow corner, cut off after setup | none read | fail: no hold figures |
| unlisted | `recorded/`: the six modes and corners | `pending_none`, empty | fail on five negative slacks |
| listed | `recorded/` | `listed`, the five flat rows at their figures | pass, with the five slacks open |
| worse | `worse/`: func mode at the slow corner, setup -300.0 ps | `listed` | fail on setup, worse than -262.1 ps |

The slack figures in `recorded/` are those of the flat run on the layout of
run `top-verdict-2026-12-25` (section 2). The record gives no clock
insertion for every slice, mode and corner, so the boundary lines, which
the slack judgement does not read, are zeros.

`make flat-timing-bad` runs the flat sessions on a missing slice parasitics
file (`absent.spef`, not present) and on `one_net_slice.spef`, which
holds a single net; each must fail. It needs a flat run first.
