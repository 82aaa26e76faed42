#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py
# Holds the flow's last stage to slack and routing
# ----------------------------------------------------------------------------
"""Fails on negative setup slack or router violations that signoff/pending does not list."""

import re
import sys
from pathlib import Path

LEVELS = ["mkc_slice", "mkc_top"]
STAGES = ["final", "grt", "cts", "place"]
FLOW = Path("build/flow")
PENDING = Path("signoff/pending")


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def last_stage(level):
    for stage in STAGES:
        log = FLOW / level / f"{stage}.log"
        if log.exists():
            return stage, log
    return None, None


def figures(log):
    text = log.read_text(errors="replace")
    found = {}
    # Placement reports one corner; later stages report each corner and mode.
    for key, pattern in (("setup", r"worst slack max\s+(-?[\d.]+)"),
                         ("hold", r"worst slack min\s+(-?[\d.]+)"),
                         ("setup", r"^\w+\s+\w+\s+setup\s+wns\s+(-?[\d.]+)"),
                         ("hold", r"^\w+\s+\w+\s+hold\s+wns\s+(-?[\d.]+)"),
                         ("drc", r"(\d+) router violations")):
        values = [float(value) for value in re.findall(pattern, text, re.M | re.I)]
        if values:
            worst = max(values) if key == "drc" else min(values)
            found[key] = min(found.get(key, worst), worst) if key != "drc" else worst
    return found


def main():
    listed = pending_keys()
    failures = 0
    for level in LEVELS:
        stage, log = last_stage(level)
        if log is None:
            print(f"{level}: no stage log under {FLOW / level}")
            failures += 1
            continue
        found = figures(log)
        if "setup" not in found:
            print(f"{level}: {log} holds no setup slack line")
            failures += 1
            continue
        checks = [("setup", found["setup"] < 0)]
        if stage != "place":
            checks.append(("hold", found.get("hold", -1.0) < 0))
        if stage == "final":
            checks.append(("drc", found.get("drc", 1.0) > 0))
        for name, bad in checks:
            key = f"{level}.flow.{name}"
            value = found.get(name)
            if not bad:
                print(f"{level}: {stage} {name} {value}: pass")
            elif key in listed:
                print(f"{level}: {stage} {name} {value}: listed in {PENDING} as {key}")
            else:
                print(f"{level}: {stage} {name} {value}: FAIL, not listed as {key}")
                failures += 1
    print("CHECK flow_gate", "PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
