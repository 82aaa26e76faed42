#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing_report.py
# Flat timing summary over modes and corners
# ----------------------------------------------------------------------------

import argparse
import csv
import re
from pathlib import Path

import check_common

SLACKS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SIDES = ["slice", "top"]
PARASITICS_KEYS = {"extracted": "flat.", "placement_estimate": "flat.estimate."}


class Unreadable(Exception):
    pass


def read_run(path, mode, corner):
    if not path.exists():
        raise Unreadable(f"{path}: missing")
    run = {"boundary": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in SLACKS:
            if len(words) != 2:
                raise Unreadable(f"{path}:{number}: {line}")
            try:
                run[key] = float(words[1])
            except ValueError:
                raise Unreadable(f"{path}:{number}: {line}") from None
        elif key == "boundary":
            if len(words) != 8 or words[2] not in SIDES:
                raise Unreadable(f"{path}:{number}: {line}")
            try:
                figures = [int(words[3])] + [float(word) for word in words[4:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: {line}") from None
            run["boundary"][(words[1], words[2])] = figures
        elif key in ("mode", "corner", "top_parasitics", "top_clock"):
            run[key] = " ".join(words[1:])
        elif key == "complete":
            run["complete"] = True
        elif key in ("netlist", "unannotated"):
            run[key] = " ".join(words[1:])
        else:
            raise Unreadable(f"{path}:{number}: unknown line: {line}")

    missing = [key for key in SLACKS + ["mode", "corner", "top_parasitics", "top_clock", "complete"]
               if key not in run]
    missing += [f"boundary {slice} {side}" for slice in SLICES for side in SIDES
                if (slice, side) not in run["boundary"]]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if run["mode"] != mode or run["corner"] != corner:
        raise Unreadable(f"{path}: holds {run['mode']} {run['corner']}, not {mode} {corner}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", default=check_common.PENDING)
    args = parser.parse_args()

    runs = {}
    problems = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                runs[mode, corner] = read_run(Path(args.runs) / f"{mode}_{corner}" / "summary.txt", mode, corner)
            except Unreadable as problem:
                problems.append(str(problem))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for (mode, corner), run in runs.items():
        for slice in SLICES:
            for side in SIDES:
                count, low, mean, high, skew = run["boundary"][slice, side]
                rows.append([mode, corner, run["top_parasitics"], run["top_clock"].split()[0],
                             *(f"{run[key]:.1f}" for key in SLACKS), slice, side, count,
                             f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}"])
    with open(out / "summary.csv", "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["mode", "corner", "top_parasitics", "top_clock", *SLACKS, "instance",
                         "registers", "count", "insertion_min_ps", "insertion_mean_ps",
                         "insertion_max_ps", "skew_ps"])
        writer.writerows(rows)

    lines = ["Slack by mode and corner (ps)", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} "
                 f"{'hold TNS':>12}  top wires, top clock")
    for (mode, corner), run in runs.items():
        lines.append(f"{mode:6} {corner:6} {run['setup_wns_ps']:10.1f} {run['setup_tns_ps']:12.1f} "
                     f"{run['hold_wns_ps']:10.1f} {run['hold_tns_ps']:12.1f}  "
                     f"{run['top_parasitics']}, {run['top_clock']}")
    lines += ["", "Clock insertion at slice boundary registers (ps)", ""]
    lines.append(f"{'mode':6} {'corner':6} {'instance':9} {'side':5} {'count':>6} {'min':>7} "
                 f"{'mean':>7} {'max':>7} {'skew':>7}")
    for (mode, corner), run in runs.items():
        for slice in SLICES:
            for side in SIDES:
                count, low, mean, high, skew = run["boundary"][slice, side]
                lines.append(f"{mode:6} {corner:6} {slice:9} {side:5} {count:6d} {low:7.1f} "
                             f"{mean:7.1f} {high:7.1f} {skew:7.1f}")
    if problems:
        lines += ["", "Runs missing or not understood:"] + [f"  {problem}" for problem in problems]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Slack against zero. A row flat.MODE.CORNER.CHECK of the pending list
    # holds a miss of the top's extracted layout to its figure, and a row
    # flat.estimate.MODE.CORNER.CHECK one of its placement, whose figures
    # differ.
    def judge(verdict):
        verdict.list_from(args.pending, ["flat."])
        for key in verdict.listed:
            if not re.fullmatch(r"flat\.(estimate\.)?\w+\.\w+\.(setup|hold)", key):
                raise ValueError(f"{args.pending} lists {key}, which is no mode, corner and check")
        for problem in problems:
            verdict.fail(problem)
        for (mode, corner), run in runs.items():
            prefix = PARASITICS_KEYS.get(run["top_parasitics"])
            if prefix is None:
                verdict.fail(f"{mode} {corner}: top parasitics {run['top_parasitics']} have no pending key")
                continue
            for check in ("setup", "hold"):
                worst = run[f"{check}_wns_ps"]
                total = run[f"{check}_tns_ps"]
                verdict.bounded(f"{prefix}{mode}.{corner}.{check}", worst, "ps", worst >= 0,
                                f"{mode} {corner}: {check} slack {worst:.1f} ps, TNS {total:.1f} ps, "
                                f"{run['top_parasitics']} top")

    print()
    check_common.run("FLAT_TIMING", judge)


if __name__ == "__main__":
    main()
