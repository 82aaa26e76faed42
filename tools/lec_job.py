#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lec_job.py
# Netlist copy and job file for eqcheck
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

# Physical cells carry no logic and have no Liberty function
PHYSICAL_CELL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(\s*\)\s*;\s*$")


def fail(message):
    print(f"lec_job: {message}", file=sys.stderr)
    sys.exit(1)


def swap_first(text, old, new):
    """Give the first instance of one cell another cell of the same pins."""
    pattern = re.compile(rf"^(\s*){re.escape(old)}(\s+)", re.M)
    found = pattern.search(text)
    if not found:
        fail(f"no instance of {old} to swap")
    name = text[found.end():].split(None, 1)[0]
    print(f"lec_job: instance {name} changed from {old} to {new}")
    return text[:found.start()] + found.group(1) + new + found.group(2) + text[found.end():]


def strip_netlist(source, target, top, removed_ports, swap):
    """Copy a netlist without physical cells, and turn removed ports of the
    top module into wires."""
    text = Path(source).read_text()
    if swap:
        text = swap_first(text, *swap)
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"{source}: no module {top}")
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    if end < 0 or header_end < 0 or header_end > end:
        fail(f"{source}: module {top} is not closed")

    header = text[start.end():header_end]
    body = text[header_end:end]
    names = [name.strip() for name in header.split(",")]
    for port in removed_ports:
        if port not in names:
            fail(f"{source}: module {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)
        if count != 1:
            fail(f"{source}: output {port} declared {count} times")

    lines = body.split("\n")
    kept = [line for line in lines if not PHYSICAL_CELL.match(line)]
    dropped = len(lines) - len(kept)
    new_header = ",\n    ".join(names)
    result = text[:start.end()] + new_header + "\n".join(kept) + text[end:]
    Path(target).write_text(result)
    return dropped


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--zero", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--relative-to", default=".")
    parser.add_argument("--swap-first", nargs=2, metavar=("OLD", "NEW"))
    args = parser.parse_args()

    for path in [args.netlist, args.reference, args.reference + ".boxes", args.hints, *args.lib]:
        if not Path(path).exists():
            fail(f"missing input {path}")

    dropped = strip_netlist(args.netlist, args.copy, args.top, args.remove_port, args.swap_first)
    print(f"lec_job: {args.copy}: {dropped} physical cells left out, ports removed: {' '.join(args.remove_port) or 'none'}")

    def local(path):
        return os.path.relpath(path, args.relative_to)

    reference = local(args.reference)
    copy = local(args.copy)
    boxes = reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([copy, boxes])}",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"hints: {quoted([local(args.hints)])}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: {args.report}",
        f"log_file: {args.log}",
    ]
    # Pulse and crossing guards need one clock; with several they are off
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    # Naming the resets lets the check start both designs from their reset
    # state, which a large top needs to relate its registers.
    if args.reset:
        pairs = []
        for item in args.reset:
            name, _, value = item.partition("=")
            if value not in ("0", "1") or not name:
                fail(f"reset {item} is not NAME=0 or NAME=1")
            pairs.append(f"{name}: {value}")
        lines.append("reset: {" + ", ".join(pairs) + "}")
        # Data registers have no reset, so they may start as any value
        # that the reset leaves them with.
        lines.append("unset_registers: chosen_after_reset")
        if args.reset_cycles:
            lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.zero:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in args.zero) + "}")
    Path(args.job).write_text("\n".join(lines) + "\n")
    print(f"lec_job: wrote {args.job}")


if __name__ == "__main__":
    main()
