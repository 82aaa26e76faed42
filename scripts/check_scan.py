#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py
# Scan chain count, balance and membership per level
# ----------------------------------------------------------------------------

import argparse
import os
import re

import check_common
import layout_reader
import scan_chains

BALANCE = 0.05
PLAN = {
    "mkc_slice": {"chains": 16, "bits": list(range(16))},
    "mkc_top":   {"chains": 8, "bits": list(range(64, 72))},
}

# First stage of the two-flop synchronizers and reset synchronizers, as the
# wrappers name it. A chain that ends on it would let a metastable capture
# reach the tester.
SYNC_FIRST_STAGE = re.compile(r"(^|\.)meta_q(\$|\[|$)")
SLICES = 4
SLICE_CHAINS = 16


def def_has_scan_chains(path):
    with open(check_common.require_file(path)) as handle:
        for line in handle:
            if line.startswith("SCANCHAINS"):
                return True
    return False


def check_level(verdict, level, netlist, placed_def, block_lefs):
    plan = PLAN[level]
    if def_has_scan_chains(placed_def):
        verdict.note("%s: %s has a SCANCHAINS section, chains are traced in the netlist"
                     % (level, placed_def))
    else:
        verdict.note("%s: %s has no SCANCHAINS section, chains traced in %s"
                     % (level, placed_def, netlist))
    module, connectivity = scan_chains.load(check_common.require_file(netlist), block_lefs)

    chains = []
    for bit in plan["bits"]:
        try:
            chains.append(scan_chains.trace(connectivity, bit))
        except scan_chains.ChainError as error:
            verdict.fail("%s: %s" % (level, error))
    verdict.item(len(chains) == plan["chains"], "%s: %d chains traced from scan_out to scan_in (plan %d)"
                 % (level, len(chains), plan["chains"]))
    if not chains:
        return

    # Balance
    lengths = [len(chain.flops) for chain in chains]
    longest, shortest = max(lengths), min(lengths)
    spread = (longest - shortest) / longest if longest else 1.0
    verdict.item(shortest > 0 and spread <= BALANCE,
                 "%s: chain lengths %d to %d flops, spread %.2f %% (limit %.0f %%)"
                 % (level, shortest, longest, 100 * spread, 100 * BALANCE))

    # Chain ends
    for chain in chains:
        last = chain.flops[-1].name if chain.flops else ""
        if SYNC_FIRST_STAGE.search(last):
            verdict.fail("%s: chain %d ends on synchronizer first stage %s" % (level, chain.bit, last))
    synchronizers = sum(1 for chain in chains for flop in chain.flops
                        if SYNC_FIRST_STAGE.search(flop.name))
    verdict.note("%s: %d synchronizer first stages on chains, none may be last" % (level, synchronizers))

    # Clock branches, crossed only at a lockup latch
    unlocked = []
    for chain in chains:
        branches = [scan_chains.clock_branch(connectivity, flop) for flop in chain.flops]
        for index in range(1, len(chain.flops)):
            if branches[index] != branches[index - 1] and chain.flops[index].name not in chain.crossings:
                unlocked.append("%d:%s" % (chain.bit, chain.flops[index].name))
        names = sorted(set(branch or "none" for branch in branches))
        verdict.note("%s: chain %d on clock branches %s, %d lockup latches"
                     % (level, chain.bit, " ".join(names), len(chain.lockups)))
    verdict.item(not unlocked, "%s: %d branch changes along chains without a lockup latch %s"
                 % (level, len(unlocked), " ".join(unlocked[:3])))

    # Membership
    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop.name in owner:
                verdict.fail("%s: %s on chains %d and %d" % (level, flop.name, owner[flop.name], chain.bit))
            owner[flop.name] = chain.bit
    scan_flops = [instance for instance in module.instances
                  if scan_chains.SCAN_FLOP.match(instance.cell)]
    orphans = [instance.name for instance in scan_flops if instance.name not in owner]
    verdict.item(not orphans, "%s: %d scan flops, %d on no chain %s"
                 % (level, len(scan_flops), len(orphans), " ".join(orphans[:3])))

    # Scan enable
    scan_en = connectivity.root("scan_en")
    stray = []
    for instance in scan_flops:
        driver, net, inversions, _ = scan_chains.through_buffers(
            connectivity, connectivity.pin_net(instance, "SE"))
        if net != scan_en or inversions % 2:
            stray.append(instance.name)
    verdict.item(not stray, "%s: %d scan flops with SE not on scan_en %s"
                 % (level, len(stray), " ".join(stray[:3])))

    # Inversions for the shift simulation
    odd = sum(1 for chain in chains if chain.inversions % 2)
    verdict.note("%s: %d of %d chains invert from scan_in to scan_out" % (level, odd, len(chains)))

    if level == "mkc_top":
        check_slice_ports(verdict, connectivity)


def check_slice_ports(verdict, connectivity):
    """Every slice chain reaches its own top scan port pair."""
    wrong = []
    for slice_index in range(SLICES):
        name = "u_slice%d" % slice_index
        instance = next((item for item in connectivity.module.instances if item.name == name), None)
        if instance is None:
            wrong.append("%s missing" % name)
            continue
        for chain in range(SLICE_CHAINS):
            bit = slice_index * SLICE_CHAINS + chain
            driver, net, inversions, _ = scan_chains.through_buffers(
                connectivity, connectivity.pin_net(instance, "scan_in[%d]" % chain))
            if driver is None or driver[0] is not None or driver[1] != "scan_in[%d]" % bit or inversions:
                wrong.append("%s.scan_in[%d]" % (name, chain))
            driver, net, inversions, _ = scan_chains.through_buffers(
                connectivity, connectivity.root("scan_out[%d]" % bit))
            if (driver is None or driver[0] is not instance
                    or driver[1] != "scan_out[%d]" % chain or inversions):
                wrong.append("scan_out[%d]" % bit)
    verdict.item(not wrong, "top: %d slice chains reach their top scan ports, %d wrong %s"
                 % (SLICES * SLICE_CHAINS, len(wrong), " ".join(wrong[:4])))


def main():
    flow = check_common.FLOW_DIR
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", choices=sorted(PLAN))
    parser.add_argument("--netlist", help="netlist in place of the level's 5_place.v")
    arguments = parser.parse_args()
    levels = arguments.level or list(check_common.LEVELS)

    def body(verdict):
        for level in levels:
            netlist = arguments.netlist or os.path.join(flow, level, "5_place.v")
            block_lefs = []
            if level == "mkc_top":
                block_lefs = [check_common.require_file(os.path.join(flow, "mkc_slice/views/mkc_slice.lef"))]
            check_level(verdict, level, netlist, os.path.join(flow, level, "5_place.def"), block_lefs)

    check_common.run("SCAN", body)


if __name__ == "__main__":
    main()
