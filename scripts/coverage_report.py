#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coverage_report.py
# Line and branch coverage of the RTL per level
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

# Verilator point types that are arms of a decision
BRANCH_TYPES = {"if", "elsif", "else", "case", "cond_then", "cond_else"}
LEVELS = ("top", "slice")
LIMIT = 90.0


def read_points(path):
    points = {}
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"C '(.*)' (\d+)", text)
            if not match:
                sys.exit(f"{path}:{number}: line not understood: {text[:80]}")
            fields = {}
            for item in match.group(1).split("\x01"):
                if not item:
                    continue
                key, _, value = item.partition("\x02")
                fields[key] = value
            for key in ("f", "l", "n", "o", "h"):
                if key not in fields:
                    sys.exit(f"{path}:{number}: point without field {key}")
            file_name = fields["f"]
            if "/rtl/" in file_name:
                file_name = "rtl/" + file_name.split("/rtl/", 1)[1]
            if not file_name.startswith("rtl/") or file_name.startswith("rtl/models/"):
                continue
            level = "slice" if ".u_slice" in fields["h"] else "top"
            kind = "branch" if fields.get("t") == "branch" or fields["o"] in BRANCH_TYPES else "line"
            key = (level, file_name, int(fields["l"]), fields["n"], fields["o"], kind)
            points[key] = points.get(key, 0) + int(match.group(2))
    return points


def read_exclusions(path):
    exclusions = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r'(\S+)\s+(\S+)\s+"([^"]+)"\s+(.+)', text)
            if not match or match.group(1) not in LEVELS + ("*",):
                sys.exit(f'{path}:{number}: expected LEVEL FILE "SOURCE TEXT" REASON')
            exclusions.append({
                "where": f"{path}:{number}",
                "level": match.group(1),
                "file": match.group(2),
                "text": match.group(3),
                "reason": match.group(4),
                "used": 0,
            })
    return exclusions


def source_line(file_name, line, cache={}):
    if file_name not in cache:
        try:
            with open(file_name, errors="replace") as handle:
                cache[file_name] = handle.read().split("\n")
        except OSError:
            sys.exit(f"{file_name}: source of a coverage point not found")
    lines = cache[file_name]
    return lines[line - 1] if 0 < line <= len(lines) else ""


def excluded(key, exclusions):
    level, file_name, line = key[0], key[1], key[2]
    for rule in exclusions:
        if rule["level"] not in ("*", level):
            continue
        if not fnmatch.fnmatch(file_name, rule["file"]):
            continue
        if rule["text"] in source_line(file_name, line):
            rule["used"] += 1
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="merged coverage data")
    parser.add_argument("exclusions")
    parser.add_argument("--uncovered", help="file for the points not reached")
    args = parser.parse_args()

    points = read_points(args.data)
    exclusions = read_exclusions(args.exclusions)
    if not points:
        sys.exit(f"{args.data}: no RTL coverage points")

    # Lines count once however many points they hold, and a point counts
    # once however many instances reach it.
    lines = {level: {} for level in LEVELS}
    branches = {level: {} for level in LEVELS}
    dropped = 0
    for key, count in points.items():
        if excluded(key, exclusions):
            dropped += 1
            continue
        level, file_name, line = key[0], key[1], key[2]
        place = (file_name, line)
        lines[level][place] = lines[level].get(place, False) or count > 0
        if key[5] == "branch":
            branches[level][key[1:5]] = count > 0

    failed = False
    for rule in exclusions:
        if rule["used"] == 0:
            print(f"FAIL exclusion at {rule['where']} matches no point")
            failed = True

    uncovered = []
    print(f"{'level':6} {'lines':>16} {'branches':>16}")
    for level in LEVELS:
        figures = []
        for table in (lines[level], branches[level]):
            total = len(table)
            hit = sum(1 for reached in table.values() if reached)
            share = 100.0 * hit / total if total else 0.0
            figures.append((hit, total, share))
            if total == 0 or share < LIMIT:
                failed = True
        print(f"{level:6} {figures[0][0]:6}/{figures[0][1]:<6} {figures[0][2]:5.1f}% "
              f"{figures[1][0]:6}/{figures[1][1]:<6} {figures[1][2]:5.1f}%")
        for (file_name, line), reached in sorted(lines[level].items()):
            if not reached:
                uncovered.append(f"{level} {file_name}:{line} line")
        for (file_name, line, column, kind), reached in sorted(branches[level].items()):
            if not reached:
                uncovered.append(f"{level} {file_name}:{line} {kind} column {column}")
    print(f"{dropped} points excluded by {len(exclusions)} rules, limit {LIMIT:.0f}% at each level")

    if args.uncovered:
        with open(args.uncovered, "w") as handle:
            handle.write("\n".join(uncovered) + "\n")
    print("COVERAGE FAIL" if failed else "COVERAGE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
