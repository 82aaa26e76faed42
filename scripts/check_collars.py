#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_collars.py
# Collar logic on macro inputs and read data
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import check_common
import netlist_reader

COLLAR_LEVELS_MAX = 1

MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*|mkc_slice)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
# Repair also buffers a net with a pair of inverters, which adds no collar
# level either.
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS = {"clk", "rclk", "wclk"}
READ_PINS = re.compile(r"^(rd_out|rdata_out)\[")


class Cones:
    """Backward cones of macro input pins, with collar cells counted.

    A cell is collar logic when a collar register lies in its fan-in. Along
    every path from a functional source (a port, a register outside the
    collars, a macro output) the number of collar cells is counted; that is
    the multiplexer depth the collar adds. Buffers and inverters that
    placement inserted (present in the placed netlist only) pass through
    uncounted.
    """

    def __init__(self, connectivity, directions, inserted):
        self.connectivity = connectivity
        self.directions = directions
        self.inserted = inserted
        self.memo = {}
        self.inserted_seen = set()

    def source(self, net):
        driver = self.connectivity.driver.get(net)
        if driver is None:
            if net.startswith("1'b"):
                return None, False, 0
            raise ValueError("net %s has no driver" % net)
        instance, pin = driver
        if instance is None or MACRO.match(instance.cell):
            return 0, False, 0
        if TIE.match(instance.cell):
            return None, False, 0
        if SEQUENTIAL.match(instance.cell):
            if ".u_collar." in "." + instance.name:
                return None, True, 0
            return 0, False, 0
        return "cell", instance, pin

    def evaluate(self, start):
        """(collar levels on the worst functional path or None, collar touched, cells)."""
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            first = self.source(net)
            if first[0] != "cell":
                self.memo[net] = first
                continue
            instance = first[1]
            inputs = [self.connectivity.root(bit)
                      for pin, bits in instance.pins.items()
                      if pin not in self.outputs(instance) for bit in bits]
            if not expanded:
                stack.append((net, True))
                for item in inputs:
                    if item not in self.memo:
                        stack.append((item, False))
                continue
            levels = None
            touched = False
            cells = 0
            for item in inputs:
                item_levels, item_touched, item_cells = self.memo[item]
                touched |= item_touched
                if item_levels is not None:
                    if levels is None or item_levels > levels:
                        levels = item_levels
                    cells = max(cells, item_cells)
            passing = instance.name in self.inserted and REPEATER.match(instance.cell)
            if passing:
                self.inserted_seen.add(instance.name)
            elif levels is not None:
                cells += 1
                if touched:
                    levels += 1
            self.memo[net] = (levels, touched, cells)
        return self.memo[start]

    def outputs(self, instance):
        pins = self.directions[instance.cell]
        return {pin for pin, direction in pins.items() if direction == "OUTPUT"}


def collar_only(connectivity, net, inserted, limit=2000):
    """True when a read-data load reaches only collar registers and macro inputs.

    Read data written back to a macro passes the input collar, which the
    input rule covers, so a macro input counts as an end like a collar register.
    """
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return False
        for instance, pin in connectivity.loads.get(current, []):
            if instance is None or instance.cell == "mkc_slice":
                return False
            if MACRO.match(instance.cell):
                continue
            if SEQUENTIAL.match(instance.cell):
                if ".u_collar." not in "." + instance.name:
                    return False
                continue
            for output_pin, bits in instance.pins.items():
                if connectivity.directions[instance.cell].get(output_pin) == "OUTPUT":
                    pending.extend(connectivity.root(bit) for bit in bits)
    return True


def check_netlist(verdict, label, path, block_lefs, synthesized_names):
    module = netlist_reader.read_netlist(check_common.require_file(path))
    directions = netlist_reader.read_directions(
        netlist_reader.CELL_LEFS + netlist_reader.MACRO_LEFS + list(block_lefs))
    connectivity = netlist_reader.Connectivity(module, directions)
    connectivity.directions = directions
    inserted = set()
    if synthesized_names is not None:
        inserted = {instance.name for instance in module.instances
                    if instance.name not in synthesized_names}
    cones = Cones(connectivity, directions, inserted)

    macros = [instance for instance in module.instances
              if MACRO.match(instance.cell) and instance.cell != "mkc_slice"]
    verdict.note("%s: %s, %d macros" % (label, path, len(macros)))
    if not macros:
        verdict.fail("%s: no macros found" % label)
        return module

    worst_input = 0
    worst_cells = 0
    input_bits = 0
    bad_inputs = []
    bad_reads = []
    read_bits = 0
    for macro in macros:
        pins = directions[macro.cell]
        for pin, bits in macro.pins.items():
            if pin in CLOCK_PINS:
                continue
            width = len(bits)
            for index, bit in enumerate(bits):
                name = pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)
                net = connectivity.root(bit)
                if pins.get(pin) == "INPUT":
                    levels, touched, cells = cones.evaluate(net)
                    if levels is None:
                        continue
                    input_bits += 1
                    worst_cells = max(worst_cells, cells)
                    worst_input = max(worst_input, levels)
                    if levels > COLLAR_LEVELS_MAX:
                        bad_inputs.append("%s/%s (%d collar cells)" % (macro.name, name, levels))
                elif READ_PINS.match(name):
                    read_bits += 1
                    for load, load_pin in connectivity.loads.get(net, []):
                        if load is None or MACRO.match(load.cell) or SEQUENTIAL.match(load.cell):
                            continue
                        if BUFFER.match(load.cell):
                            if load.name in inserted:
                                cones.inserted_seen.add(load.name)
                                continue
                            bad_reads.append("%s/%s buffered by %s" % (macro.name, name, load.name))
                            continue
                        output = next(pin for pin in load.pins
                                      if directions[load.cell].get(pin) == "OUTPUT")
                        output_net = connectivity.root(load.pins[output][0])
                        _, touched, _ = cones.evaluate(output_net)
                        if touched and not collar_only(connectivity, output_net, inserted):
                            bad_reads.append("%s/%s through collar cell %s (%s)"
                                             % (macro.name, name, load.name, load.cell))

    verdict.item(not bad_inputs,
                 "%s: %d of %d macro input bits have more than %d collar cell on a functional path, worst %d"
                 % (label, len(bad_inputs), input_bits, COLLAR_LEVELS_MAX, worst_input))
    for text in bad_inputs[:8]:
        verdict.note("  %s" % text)
    if len(bad_inputs) > 8:
        verdict.note("  and %d more" % (len(bad_inputs) - 8))
    verdict.note("%s: deepest functional path into a macro input has %d cells in all"
                 % (label, worst_cells))
    verdict.item(read_bits > 0 and not bad_reads,
                 "%s: %d read-data bits, %d reach logic through a collar or buffer cell"
                 % (label, read_bits, len(bad_reads)))
    for text in bad_reads[:8]:
        verdict.note("  %s" % text)
    if synthesized_names is not None:
        verdict.note("%s: %d buffers and inverters added by placement were passed through"
                     % (label, len(cones.inserted_seen)))
    return module


def main():
    flow = check_common.FLOW_DIR
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", choices=check_common.LEVELS)
    parser.add_argument("--synth", help="synthesized netlist in place of the level's 1_synth.v")
    parser.add_argument("--placed", help="placed netlist in place of the level's 5_place.v")
    arguments = parser.parse_args()
    levels = arguments.level or list(check_common.LEVELS)
    sys.setrecursionlimit(10000)

    def body(verdict):
        for level in levels:
            block_lefs = []
            if level == "mkc_top":
                block_lefs = [check_common.require_file(os.path.join(flow, "mkc_slice/views/mkc_slice.lef"))]
            synth = arguments.synth or os.path.join(flow, level, "1_synth.v")
            placed = arguments.placed or os.path.join(flow, level, "5_place.v")
            module = check_netlist(verdict, "%s synthesized" % level, synth, block_lefs, None)
            names = {instance.name for instance in module.instances}
            check_netlist(verdict, "%s placed" % level, placed, block_lefs, names)

    check_common.run("COLLARS", body)


if __name__ == "__main__":
    main()
