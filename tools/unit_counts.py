#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_counts.py
# Cells per unit from a hierarchical synthesis report
# ----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict


def read_report(path):
    modules = {}
    name = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"=== (\S+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "registers": 0, "children": []}
            in_submodules = False
            continue
        if name is None or name == "design hierarchy":
            continue
        if re.match(r"\s+\d+\s+-\s+submodules", line):
            in_submodules = True
            continue
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)\s*$", line)
        if in_submodules and child:
            modules[name]["children"].append((int(child.group(1)), child.group(2)))
            continue
        cell = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
        if cell and not in_submodules:
            count, cell_name = int(cell.group(1)), cell.group(2)
            if cell_name == "cells":
                continue
            modules[name]["cells"] += count
            if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", cell_name):
                modules[name]["registers"] += count
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = modules[name]["cells"]
    registers = modules[name]["registers"]
    for count, child in modules[name]["children"]:
        child_cells, child_registers = totals(modules, child, memo)
        cells += count * child_cells
        registers += count * child_registers
    memo[name] = (cells, registers)
    return memo[name]


def main():
    report, top = sys.argv[1], sys.argv[2]
    modules = read_report(report)
    memo = {}
    units = defaultdict(lambda: [0, 0, 0])
    for count, child in modules[top]["children"]:
        unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", child)
        cells, registers = totals(modules, child, memo)
        units[unit][0] += count
        units[unit][1] += count * cells
        units[unit][2] += count * registers
    own = modules[top]["cells"]
    print(f"{'unit':28s} {'instances':>9s} {'cells':>8s} {'registers':>9s}")
    for unit, (count, cells, registers) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:28s} {count:9d} {cells:8d} {registers:9d}")
    print(f"{'(top glue)':28s} {'':9s} {own:8d} {modules[top]['registers']:9d}")
    total_cells, total_registers = totals(modules, top, memo)
    print(f"{'total':28s} {'':9s} {total_cells:8d} {total_registers:9d}")


main()
