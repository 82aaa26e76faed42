# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a placed netlist
# ----------------------------------------------------------------------------

import re

import netlist_reader

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []
        self.inversions = 0
        self.buffers = 0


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
