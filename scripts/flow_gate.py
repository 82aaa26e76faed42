#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py
# Holds the flow's last stage to slack and routing
# ----------------------------------------------------------------------------
"""Fails on negative setup slack or router violations that signoff/pending does not list.

Slack comes from the last stage that times the layout (final, eco, global
route, clock tree or placement), router violations from the last stage that
routes in detail (final, eco or route), each from its stage log.
"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ["mkc_slice", "mkc_top"]
TIMING_STAGES = ["final", "eco", "grt", "cts", "place"]
ROUTE_STAGES = ["final", "eco", "route"]


def pending_keys(pending):
    keys = set()
    if pending.exists():
        for line in pending.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def last_log(flow, level, stages):
    for stage in stages:
        log = flow / level / f"{stage}.log"
        if log.exists():
            return stage, log
    return None, None


def slack_figures(log):
    text = log.read_text(errors="replace")
    found = {}
    # Placement reports one corner; later stages report each corner and mode.
    for key, pattern in (("setup", r"worst slack max\s+(-?[\d.]+)"),
                         ("hold", r"worst slack min\s+(-?[\d.]+)"),
                         ("setup", r"^\w+\s+\w+\s+setup\s+wns\s+(-?[\d.]+)"),
                         ("hold", r"^\w+\s+\w+\s+hold\s+wns\s+(-?[\d.]+)")):
        values = [float(value) for value in re.findall(pattern, text, re.M | re.I)]
        if values:
            found[key] = min(found.get(key, min(values)), min(values))
    return found


def route_violations(log):
    # A stage counts its violations more than once; the last count stands.
    values = re.findall(r"^\w+: (\d+) router violations", log.read_text(errors="replace"), re.M)
    return float(values[-1]) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    listed = pending_keys(args.pending)
    failures = 0
    for level in LEVELS:
        stage, log = last_log(args.flow, level, TIMING_STAGES)
        if log is None:
            print(f"{level}: no stage log under {args.flow / level}")
            failures += 1
            continue
        found = slack_figures(log)
        if "setup" not in found:
            print(f"{level}: {log} holds no setup slack line")
            failures += 1
            continue
        checks = [("setup", found["setup"] < 0)]
        if stage != "place":
            checks.append(("hold", found.get("hold", -1.0) < 0))
        route_stage, route_log = last_log(args.flow, level, ROUTE_STAGES)
        if route_log is not None:
            found["drc"] = route_violations(route_log)
            if found["drc"] is None:
                print(f"{level}: {route_log} holds no router violation count")
            checks.append(("drc", found["drc"] is None or found["drc"] > 0))
        for name, bad in checks:
            key = f"{level}.flow.{name}"
            value = found.get(name)
            label = route_stage if name == "drc" else stage
            if not bad:
                print(f"{level}: {label} {name} {value}: pass")
            elif key in listed:
                print(f"{level}: {label} {name} {value}: listed in {args.pending} as {key}")
            else:
                print(f"{level}: {label} {name} {value}: FAIL, not listed as {key}")
                failures += 1
    print("CHECK flow_gate", "PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
