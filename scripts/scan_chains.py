# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a placed netlist
# ----------------------------------------------------------------------------

import re

import netlist_reader

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
CROSS_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []
        self.inversions = 0
        self.buffers = 0
        self.lockups = []
        self.crossings = set()


def load(netlist_path, block_lefs=()):
    module = netlist_reader.read_netlist(netlist_path)
    directions = netlist_reader.read_directions(
        netlist_reader.CELL_LEFS + netlist_reader.MACRO_LEFS + list(block_lefs))
    return module, netlist_reader.Connectivity(module, directions)


def through_buffers(connectivity, net, limit=64):
    """Driver of a net past buffers and inverters, with the inversion count."""
    inversions = 0
    buffers = 0
    for _ in range(limit):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None, net, inversions, buffers
        instance, pin = driver
        if instance is None:
            return driver, net, inversions, buffers
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            if INVERTER.match(instance.cell):
                inversions += 1
            buffers += 1
            net = connectivity.pin_net(instance, "A")
            continue
        return driver, net, inversions, buffers
    raise ChainError("more than %d buffers in a row before net %s" % (limit, net))


def trace(connectivity, bit, in_port="scan_in", out_port="scan_out"):
    """Follow one chain from its scan output back to its scan input."""
    chain = Chain(bit)
    net = connectivity.root("%s[%d]" % (out_port, bit))
    seen = set()
    while True:
        driver, net, inversions, buffers = through_buffers(connectivity, net)
        chain.inversions += inversions
        chain.buffers += buffers
        if driver is None:
            raise ChainError("chain %d: net %s has no driver" % (bit, net))
        instance, pin = driver
        if instance is None:
            if pin != "%s[%d]" % (in_port, bit):
                raise ChainError("chain %d starts at port %s, not %s[%d]" % (bit, pin, in_port, bit))
            chain.flops.reverse()
            return chain
        # Crossing between clock branches: scan_en gate, then lockup latch
        if CROSS_GATE.match(instance.cell) and pin == "Y":
            enable = through_buffers(connectivity, connectivity.pin_net(instance, "B"))[1]
            if enable != connectivity.root("scan_en"):
                raise ChainError("chain %d: gate %s is not enabled by scan_en" % (bit, instance.name))
            net = connectivity.pin_net(instance, "A")
            driver, net, inversions, buffers = through_buffers(connectivity, net)
            chain.inversions += inversions
            chain.buffers += buffers
            if driver is not None and driver[0] is None and driver[1] == "%s[%d]" % (in_port, bit):
                chain.flops.reverse()
                return chain
            if driver is None or driver[0] is None or not LOCKUP.match(driver[0].cell) or driver[1] != "Q":
                raise ChainError("chain %d: gate %s is not fed by a lockup latch" % (bit, instance.name))
            chain.lockups.append(driver[0])
            if chain.flops:
                chain.crossings.add(chain.flops[-1].name)
            net = connectivity.pin_net(driver[0], "D")
            continue
        if not SCAN_FLOP.match(instance.cell) or pin != "QN":
            raise ChainError("chain %d passes through %s pin %s (%s)"
                             % (bit, instance.name, pin, instance.cell))
        if instance.name in seen:
            raise ChainError("chain %d loops at %s" % (bit, instance.name))
        seen.add(instance.name)
        chain.flops.append(instance)
        chain.inversions += 1
        net = connectivity.pin_net(instance, "SI")
        if net is None:
            raise ChainError("chain %d: %s has no SI connection" % (bit, instance.name))


CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_ROOT = re.compile(r"(^|\.)u_\w+_clock_mux\.u_mux$")


def clock_branch(connectivity, instance, pin="CLK", limit=64):
    """Root of the clock that reaches a pin: a clock multiplexer or a port."""
    net = connectivity.pin_net(instance, pin)
    for _ in range(limit):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        source, _ = driver
        if source is None:
            return driver[1]
        if CLOCK_ROOT.search(source.name):
            return source.name
        if CLOCK_GATE.match(source.cell):
            net = connectivity.pin_net(source, "CLK")
        elif BUFFER.match(source.cell) or INVERTER.match(source.cell):
            net = connectivity.pin_net(source, "A")
        else:
            return source.name
    raise ChainError("clock of %s deeper than %d cells" % (instance.name, limit))
