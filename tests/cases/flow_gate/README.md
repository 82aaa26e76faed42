# Flow gate cases

Stage logs for the flow gate (`scripts/flow_gate.py`), run by
`make check-flow-gate-bad`, which passes only when the gate fails on each
bad case and passes on the good one.

| Case | Logs | Pending list | Gate must |
|---|---|---|---|
| unlisted | `flow/`: the top's global route misses setup by 12.5 ps and its detailed route leaves 7 router violations | `pending`, empty | fail |
| recorded | `recorded/`: the top's global route at -274.6 ps setup and -186.7 ps hold (slow corner), no router violation | `listed`, the top's two flow rows | pass, with both items open |
| worse | `worse/`: as recorded, with setup at -500.0 ps | `listed` | fail on setup |

The slice's final stage meets setup and hold and routes clean in every case.
The top's figures are those of run `top-verdict-2026-12-25` (2); the log
lines keep the flow's format, with TNS only where the record gives it.
