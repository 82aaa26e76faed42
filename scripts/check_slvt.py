#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py
# SLVT share of the cells of each level
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re

import check_common
import netlist_reader

LIMIT_PCT = 28.0

# Taps, fill and decaps carry no logic, and the tap count follows the
# floorplan rather than the synthesized logic, so they stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERx|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# The last netlist of the level counts, since the repair stage on the routed
# layout swaps thresholds.
def level_netlist(level):
    for stage in ("final.v", "8_route.v", "5_place.v"):
        path = os.path.join(check_common.FLOW_DIR, level, stage)
        if os.path.isfile(path):
            return path
    raise FileNotFoundError("no placed, routed or final netlist of %s" % level)


def check(verdict, netlists):
    macros = set(netlist_reader.read_directions(netlist_reader.MACRO_LEFS)) | {"mkc_slice"}
    for label, path in netlists:
        module = netlist_reader.read_netlist(check_common.require_file(path))
        counts = collections.Counter()
        physical = 0
        for instance in module.instances:
            if instance.cell in macros:
                continue
            if PHYSICAL.match(instance.cell):
                physical += 1
                continue
            match = VT.search(instance.cell)
            if not match:
                verdict.fail("%s: cell %s (%s) has no threshold flavour"
                             % (label, instance.cell, instance.name))
                continue
            counts[match.group(1)] += 1
        total = sum(counts.values())
        if total == 0:
            verdict.fail("%s: no standard cells in %s" % (label, path))
            continue
        share = 100.0 * counts["SL"] / total
        verdict.note("%s: %s" % (label, path))
        verdict.note("  %d logic cells: RVT %d, LVT %d, SLVT %d; %d physical cells left out"
                     % (total, counts["R"], counts["L"], counts["SL"], physical))
        verdict.item(share <= LIMIT_PCT,
                     "%s: SLVT %.1f %% of logic cells (limit %.0f %%)" % (label, share, LIMIT_PCT))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*", metavar="LEVEL=NETLIST")
    arguments = parser.parse_args()

    def body(verdict):
        if arguments.netlists:
            netlists = [item.split("=", 1) for item in arguments.netlists]
        else:
            netlists = [(level, level_netlist(level)) for level in check_common.LEVELS]
        check(verdict, netlists)

    check_common.run("SLVT", body)


if __name__ == "__main__":
    main()
