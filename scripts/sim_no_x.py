#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_no_x.py
# Four-state reset run of the RTL, control outputs known
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess

import check_common

BENCH = "tests/xcheck/mkc_xcheck_tb.sv"
CELL_DIR = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"

# Kit cells that the clock gate and clock multiplexer wrappers instantiate
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]


def rtl_files(root):
    files = [os.path.join(root, "mkc_pkg.sv")]
    files += sorted(glob.glob(os.path.join(root, "models", "*.v")))
    for folder in ("common", "slice", "top"):
        files += sorted(glob.glob(os.path.join(root, folder, "*.sv")))
    return [check_common.require_file(path) for path in files]


def patched_rtl(patch, work):
    """A copy of the RTL with a fault patch applied, for a failing run."""
    target = os.path.join(work, "patched")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(target, "rtl"))
    result = subprocess.run(["patch", "-p1", "-d", target, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("patch %s does not apply: %s" % (patch, result.stdout + result.stderr))
    return os.path.join(target, "rtl")


def run(verdict, label, command, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    summary = re.search(r"XCHECK (\d+) core samples, (\d+) ring samples, (\d+) unknown, readies (.*)", text)
    for line in re.findall(r"XCHECK unknown .*", text)[:6]:
        verdict.note("%s: %s" % (label, line))
    errors = [line for line in text.splitlines() if re.match(r"^(ERROR|Error|%Error)", line)]
    for line in errors[:4]:
        verdict.note("%s: %s" % (label, line))
    if summary is None:
        verdict.fail("%s: bench gave no summary (exit %d), log %s" % (label, status, log_path))
        return
    verdict.note("%s: %s core samples, %s ring samples, readies %s"
                 % (label, summary.group(1), summary.group(2), summary.group(4)))
    verdict.item(summary.group(3) == "0", "%s: %s unknown control output samples"
                 % (label, summary.group(3)))
    verdict.item(status == 0 and "XCHECK PASS" in text,
                 "%s: run ends clean (exit %d, %d errors), log %s" % (label, status, len(errors), log_path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--random-start", default="",
                        help="simulator options for a random start, with {seed}")
    parser.add_argument("--seeds", default="1 2")
    parser.add_argument("--patch", help="fault patch applied to a copy of the RTL")
    parser.add_argument("--work", default="build/checks/xcheck")
    arguments = parser.parse_args()

    def body(verdict):
        os.makedirs(arguments.work, exist_ok=True)
        root = patched_rtl(arguments.patch, arguments.work) if arguments.patch else "rtl"
        if arguments.patch:
            verdict.note("RTL patched with %s" % arguments.patch)
        files = []
        for name in CELL_FILES:
            files += ["-v", check_common.require_file(os.path.join(CELL_DIR, name))]
        files += rtl_files(root) + [check_common.require_file(BENCH)]
        base = shlex.split(arguments.sim) + ["--timescale", "1ns/1ps", "--top", "mkc_xcheck_tb"]

        run(verdict, "four-state", base + files, os.path.join(arguments.work, "four_state.log"))

        if not arguments.random_start:
            verdict.fail("random start not run: no simulator options for it were given")
            return
        for seed in arguments.seeds.split():
            options = shlex.split(arguments.random_start.format(seed=seed))
            run(verdict, "random start %s" % seed, base + options + files,
                os.path.join(arguments.work, "random_%s.log" % seed))

    check_common.run("NO_X", body)


if __name__ == "__main__":
    main()
