#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_split.py
# IR estimate of each level against its share
# ----------------------------------------------------------------------------

import argparse
import os
import re
import tomllib

import check_common

RAILS = ("VDD", "VSS")
RAIL_LINE = re.compile(r"^net (\w+)\s+sources\s+(\d+) pins\s+(\d+) worst_v ([\d.]+) "
                       r"drop_mv ([\d.]+) drop_pct ([\d.]+)$")
VALUE_LINE = re.compile(r"^(design|supply_v|macros|macro_mw|clock_pins|unjoined|cells_mw|total_mw)\s+(\S+)$")


def read_share(limits_path):
    with open(check_common.require_file(limits_path), "rb") as handle:
        limits = tomllib.load(handle)
    share = limits.get("limits", {}).get("ir_drop_pct")
    if share is None:
        raise ValueError("%s gives no ir_drop_pct" % limits_path)
    return float(share)


def read_estimate(path):
    values = {}
    rails = {}
    with open(check_common.require_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = RAIL_LINE.match(line)
            if match:
                rails[match.group(1)] = {
                    "sources": int(match.group(2)), "pins": int(match.group(3)),
                    "drop_mv": float(match.group(5)), "drop_pct": float(match.group(6))}
                continue
            match = VALUE_LINE.match(line)
            if match:
                values[match.group(1)] = match.group(2)
                continue
            raise ValueError("%s:%d: unread line: %s" % (path, number, line))
    return values, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimates", default="build/checks/ir")
    parser.add_argument("--limits", default="signoff")
    parser.add_argument("--level", action="append", choices=check_common.LEVELS)
    arguments = parser.parse_args()
    levels = arguments.level or list(check_common.LEVELS)

    def body(verdict):
        total = 0.0
        for level in levels:
            share = read_share(os.path.join(arguments.limits, "%s.limits.toml" % level))
            path = os.path.join(arguments.estimates, "%s.rpt" % level)
            values, rails = read_estimate(path)
            verdict.item(values.get("design") == level, "%s: estimate %s is of %s"
                         % (level, path, values.get("design")))
            verdict.note("%s: %s macros, %s mW in macros, %s mW in all"
                         % (level, values.get("macros"), values.get("macro_mw"), values.get("total_mw")))
            verdict.note("%s: %s clock pins set to their clock's activity, %s block supply pin pieces "
                         "left out as unjoined" % (level, values.get("clock_pins"), values.get("unjoined")))
            worst = 0.0
            for rail in RAILS:
                figures = rails.get(rail)
                if figures is None:
                    verdict.fail("%s: no estimate of %s" % (level, rail))
                    continue
                fed = figures["sources"] > 0 and figures["pins"] > 0
                verdict.item(fed and figures["drop_pct"] <= share,
                             "%s: %s drop %.2f mV, %.3f %% (share %.1f %%), %d sources, %d pins"
                             % (level, rail, figures["drop_mv"], figures["drop_pct"], share,
                                figures["sources"], figures["pins"]))
                worst = max(worst, figures["drop_pct"])
            total += worst
        if len(levels) == 2:
            verdict.note("slice and top drops add to %.2f %% of the supply" % total)

    check_common.run("IR_SPLIT", body)


if __name__ == "__main__":
    main()
