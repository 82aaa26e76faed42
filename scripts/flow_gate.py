#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py
# Holds the flow's last stage to slack and routing
# ----------------------------------------------------------------------------
"""Fails on negative setup or hold slack or router violations beyond what signoff/pending lists.

Slack comes from the last stage that times the layout (final, eco, global
route, clock tree or placement), router violations from the last stage that
routes in detail (final, eco or route), each from its stage log. A row
LEVEL.flow.NAME of the pending list holds that item to the figure that
starts its reason.
"""

import argparse
import re
import sys
from pathlib import Path

import check_common

LEVELS = ["mkc_slice", "mkc_top"]
TIMING_STAGES = ["final", "eco", "grt", "cts", "place"]
ROUTE_STAGES = ["final", "eco", "route"]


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
    parser.add_argument("--pending", type=Path, default=Path(check_common.PENDING))
    args = parser.parse_args()
    verdict = check_common.Verdict("flow_gate")
    try:
        verdict.list_from(args.pending, [level + ".flow." for level in LEVELS])
        for level in LEVELS:
            judge_level(verdict, args.flow, level)
    except (OSError, ValueError) as error:
        verdict.fail("gate could not run: %s" % error)

    # The rows hold the figures of the stage where CI's flow ends, so a
    # later stage that meets them leaves a note rather than a failure.
    verdict.close_listed(stale_fails=False)
    status = "FAIL" if verdict.failures else "OPEN" if verdict.open else "PASS"
    print("CHECK flow_gate", status)
    return 1 if verdict.failures else 0


def judge_level(verdict, flow, level):
    stage, log = last_log(flow, level, TIMING_STAGES)
    if log is None:
        verdict.fail("%s: no stage log under %s" % (level, flow / level))
        return
    found = slack_figures(log)
    names = ["setup"] if stage == "place" else ["setup", "hold"]
    for name in names:
        key = "%s.flow.%s" % (level, name)
        if name not in found:
            verdict.fail("%s: %s holds no %s slack line" % (level, log, name))
            continue
        value = found[name]
        verdict.bounded(key, value, "ps", value >= 0,
                        "%s: %s %s slack %.1f ps" % (level, stage, name, value))

    route_stage, route_log = last_log(flow, level, ROUTE_STAGES)
    if route_log is None:
        return
    count = route_violations(route_log)
    if count is None:
        verdict.fail("%s: %s holds no router violation count" % (level, route_log))
        return
    verdict.bounded("%s.flow.drc" % level, count, "violations", count == 0,
                    "%s: %s %d router violations" % (level, route_stage, count),
                    higher_is_worse=True)


if __name__ == "__main__":
    sys.exit(main())
