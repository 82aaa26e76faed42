#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_scan.py
# Scan shift simulation of the placed netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess

import check_common
import scan_chains

CELL_DIR = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["rtl/models/fakeram_256x128.v", "rtl/models/fakeram7_256x256.v",
                "rtl/models/fakeregfile_64x64.v"]
PATTERN_BITS = 96
SLICES = 4
SLICE_CHAINS = 16
TOP_CHAINS = range(64, 72)


def cell_models(work):
    """The kit models hold RVT cells only, so LVT and SLVT twins are renamed copies."""
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in CELL_FILES:
        source = os.path.join(CELL_DIR, name)
        with open(check_common.require_file(source)) as handle:
            text = handle.read()
        for flavour in ("R", "L", "SL"):
            target = os.path.join(folder, name.replace(".v", "_%s.v" % flavour))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            paths.append(target)
    return paths


def bench(level, module, chains, clock, path):
    """Shift bench: a random pattern per chain, compared at scan_out."""
    ties = {"test_mode": "1'b1", "scan_en": "1'b1"}
    lines = []
    lines.append("`timescale 1ns/1ps")
    lines.append("module scan_tb;")
    width = max(bit for bit, _, _ in chains) + 1
    longest = max(length for _, length, _ in chains)
    total = longest + PATTERN_BITS
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic [%d:0] scan_in = '0;" % (width - 1))
    lines.append("  wire  [%d:0] scan_out;" % (width - 1))
    lines.append("  logic pattern [0:%d][0:%d];" % (width - 1, total - 1))
    lines.append("  int length [0:%d];" % (width - 1))
    lines.append("  logic invert [0:%d];" % (width - 1))
    lines.append("  logic used [0:%d];" % (width - 1))
    lines.append("  int errors [0:%d];" % (width - 1))
    lines.append("  int unknown [0:%d];" % (width - 1))
    lines.append("  int checked [0:%d];" % (width - 1))
    lines.append("  always #5 clk = ~clk;")
    connections = []
    for port, kind in module.ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in[%d:0])" % (len(module.port_bits(port)) - 1))
        elif port == "scan_out":
            connections.append(".scan_out(scan_out[%d:0])" % (len(module.port_bits(port)) - 1))
        elif port == clock:
            connections.append(".%s(clk)" % port)
        elif kind == "input":
            connections.append(".%s(%s)" % (port, ties.get(port, "'0" if port not in
                                            ("core_rst_n", "ring_rst_n") else "'1")))
        else:
            connections.append(".%s()" % port)
    lines.append("  %s u_dut (\n    %s\n  );" % (level, ",\n    ".join(connections)))
    lines.append("  initial begin")
    lines.append("    for (int chain = 0; chain < %d; chain++) begin" % width)
    lines.append("      used[chain] = 1'b0; errors[chain] = 0; unknown[chain] = 0; checked[chain] = 0;")
    lines.append("      for (int bit_index = 0; bit_index < %d; bit_index++)" % total)
    lines.append("        pattern[chain][bit_index] = $urandom_range(1, 0);")
    lines.append("    end")
    for bit, length, inversions in chains:
        lines.append("    used[%d] = 1'b1; length[%d] = %d; invert[%d] = 1'b%d;"
                     % (bit, bit, length, bit, inversions % 2))
    lines.append("    for (int step = 0; step < %d; step++) begin" % total)
    lines.append("      @(negedge clk);")
    lines.append("      for (int chain = 0; chain < %d; chain++) begin" % width)
    lines.append("        if (used[chain] && step >= length[chain] && step - length[chain] < %d) begin"
                 % PATTERN_BITS)
    lines.append("          checked[chain]++;")
    lines.append("          if ($isunknown(scan_out[chain])) unknown[chain]++;")
    lines.append("          else if (scan_out[chain] !== (pattern[chain][step - length[chain]] ^ invert[chain]))")
    lines.append("            errors[chain]++;")
    lines.append("        end")
    lines.append("        scan_in[chain] = pattern[chain][step];")
    lines.append("      end")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < %d; chain++)" % width)
    lines.append("      if (used[chain])")
    lines.append("        $display(\"SCANSIM chain %0d length %0d invert %0d checked %0d errors %0d unknown %0d\",")
    lines.append("                 chain, length[chain], invert[chain], checked[chain], errors[chain], unknown[chain]);")
    lines.append("    $display(\"SCANSIM DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    flow = check_common.FLOW_DIR
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=check_common.LEVELS, default="mkc_slice")
    parser.add_argument("--netlist", help="netlist in place of the level's 5_place.v")
    parser.add_argument("--slice-netlist", default=os.path.join(flow, "mkc_slice/5_place.v"))
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--sim-flags", default="", help="simulator options for gate-level runs")
    parser.add_argument("--work", default="build/checks/scan")
    arguments = parser.parse_args()
    level = arguments.level
    netlist = arguments.netlist or os.path.join(flow, level, "5_place.v")

    def body(verdict):
        work = os.path.join(arguments.work, level)
        os.makedirs(work, exist_ok=True)
        block_lefs = []
        if level == "mkc_top":
            block_lefs = [check_common.require_file(os.path.join(flow, "mkc_slice/views/mkc_slice.lef"))]
        module, connectivity = scan_chains.load(check_common.require_file(netlist), block_lefs)

        chains = []
        if level == "mkc_slice":
            for bit in range(SLICE_CHAINS):
                chain = scan_chains.trace(connectivity, bit)
                chains.append((bit, len(chain.flops), chain.inversions))
            clock = "core_clk"
            sources = [netlist]
        else:
            # Each slice chain should reach its top port pair unchanged, so
            # its length and polarity come from the slice netlist.
            slice_module, slice_connectivity = scan_chains.load(
                check_common.require_file(arguments.slice_netlist))
            for slice_index in range(SLICES):
                for chain_index in range(SLICE_CHAINS):
                    chain = scan_chains.trace(slice_connectivity, chain_index)
                    chains.append((slice_index * SLICE_CHAINS + chain_index,
                                   len(chain.flops), chain.inversions))
            for bit in TOP_CHAINS:
                chain = scan_chains.trace(connectivity, bit)
                chains.append((bit, len(chain.flops), chain.inversions))
            clock = "scan_clk"
            sources = [arguments.slice_netlist, netlist]

        bench_path = os.path.join(work, "scan_tb.sv")
        bench(level, module, chains, clock, bench_path)
        command = (shlex.split(arguments.sim) + shlex.split(arguments.sim_flags)
                   + ["--timescale", "1ns/1ps", "--top", "scan_tb"])
        for path in cell_models(work):
            command += ["-v", path]
        command += [check_common.require_file(path) for path in MACRO_MODELS] + sources + [bench_path]
        log_path = os.path.join(work, "sim.log")
        verdict.note("%s: %d chains, running the simulator, log %s" % (level, len(chains), log_path))
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()
        verdict.item(status == 0, "%s: simulator exit code %d" % (level, status))
        verdict.item("SCANSIM DONE" in text, "%s: bench ran to its end" % level)
        results = re.findall(r"SCANSIM chain (\d+) length (\d+) invert (\d+) checked (\d+) "
                             r"errors (\d+) unknown (\d+)", text)
        verdict.item(len(results) == len(chains), "%s: %d of %d chains reported"
                     % (level, len(results), len(chains)))
        good = 0
        for chain, length, invert, checked, errors, unknown in results:
            passed = int(checked) == PATTERN_BITS and int(errors) == 0 and int(unknown) == 0
            good += passed
            if not passed:
                verdict.fail("%s: chain %s (%s flops) %s of %s bits wrong, %s unknown"
                             % (level, chain, length, errors, checked, unknown))
        verdict.item(good == len(chains), "%s: %d of %d chains shift %d bits through intact"
                     % (level, good, len(chains), PATTERN_BITS))

    check_common.run("SCAN_SHIFT", body)


if __name__ == "__main__":
    main()
