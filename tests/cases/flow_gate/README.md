# Flow gate case

Stage logs that the flow gate (`scripts/flow_gate.py`) must fail on, with an
empty pending list (`pending`). The slice's final stage meets setup and hold
and routes clean; the top's global route misses setup by 12.5 ps and its
detailed route leaves 7 router violations. `make check-flow-gate-bad` passes
only when the gate fails on them.
