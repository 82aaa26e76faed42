#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_nested_pins.py
# Top DRC markers on the pins of the macros inside the slices
# ----------------------------------------------------------------------------
"""Holds each marker of the listed rules in a top-level DRC run to the metal
of the macros that stand inside the hardened slices.

The kit's macros have no layout, so a DRC run takes them as their LEF pins.
At the top the macros inside the slices are not given their pins, and the
slice's vias onto those pins stand alone in the GDS. This check places every
M4 pin of every macro in the slice (from the slice's DEF and the kit's LEF)
into each slice instance of the top (from the top's DEF), and passes only if
every marker of the listed rules lies on such a pin. A marker anywhere else
fails it, as does a missing marker file or a marker line it cannot read.
"""

import argparse
import collections
import re

import check_common

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"
LAYER = "M4"
MACRO_LINE = re.compile(r"^\s*- (\S+) (fake\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
SLICE_LINE = re.compile(r"^\s*- (\S+) mkc_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
DIE_LINE = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")

# Markers are edges of zero width or height; a pin edge that meets them
# counts within this many um.
SLACK_UM = 0.0015


def read_pins(path):
    """Size and M4 pin rectangles (um) of the one macro in a LEF file."""
    size = None
    rects = []
    layer = None
    in_pin = False
    with open(check_common.require_file(path)) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_pin and layer == LAYER:
                rects.append(tuple(float(value) for value in words[1:5]))
    if size is None:
        raise ValueError("%s gives no SIZE" % path)
    return size, rects


def place(rect, x, y, width, height, orient):
    """A rectangle of a cell of the given size, placed at x, y in orient."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    raise ValueError("orientation %s is not handled" % orient)


def read_def(path, pattern):
    """Units, die size and the placed components that match pattern."""
    units = None
    die = None
    found = []
    with open(check_common.require_file(path)) as handle:
        for line in handle:
            match = UNITS_LINE.match(line)
            if match:
                units = int(match.group(1))
                continue
            match = DIE_LINE.match(line)
            if match:
                die = (int(match.group(1)), int(match.group(2)))
                continue
            match = pattern.match(line)
            if match:
                found.append(match.groups())
            if line.startswith("NETS"):
                break
    if units is None or die is None:
        raise ValueError("%s gives no units or die area" % path)
    return units, (die[0] / units, die[1] / units), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", default="build/signoff/mkc_top/drc/violations.txt")
    parser.add_argument("--slice-def", default="build/flow/mkc_slice/final.def")
    parser.add_argument("--top-def", default="build/flow/mkc_top/final.def")
    parser.add_argument("--lef-dir", default=PLATFORM_LEF)
    parser.add_argument("--rule", action="append", default=None)
    arguments = parser.parse_args()
    rules = arguments.rule or ["M4.W.3", "M4.S.2"]

    def body(verdict):
        units, slice_size, macros = read_def(arguments.slice_def, MACRO_LINE)
        kinds = {}
        local = []
        for _, master, x, y, orient in macros:
            if master not in kinds:
                kinds[master] = read_pins("%s/%s.lef" % (arguments.lef_dir, master))
            (width, height), rects = kinds[master]
            for rect in rects:
                local.append(place(rect, int(x) / units, int(y) / units, width, height, orient))
        verdict.item(len(local) > 0, "%d %s pin rectangles of %d macros (%s) in the slice"
                     % (len(local), LAYER, len(macros), ", ".join(sorted(kinds))))

        top_units, _, slices = read_def(arguments.top_def, SLICE_LINE)
        verdict.item(len(slices) > 0, "%d slice instances in the top" % len(slices))
        rows = collections.defaultdict(list)
        for _, x, y, orient in slices:
            for rect in local:
                placed = place(rect, int(x) / top_units, int(y) / top_units,
                               slice_size[0], slice_size[1], orient)
                for row in range(int(placed[1] * 10) - 1, int(placed[3] * 10) + 2):
                    rows[row].append(placed)

        counts = collections.Counter()
        elsewhere = collections.defaultdict(list)
        with open(check_common.require_file(arguments.violations)) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0] not in rules:
                    continue
                if len(words) != 5:
                    raise ValueError("%s:%d: marker line not understood" % (arguments.violations, number))
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                middle = int((y0 + y1) / 2 * 10)
                on_pin = any(rect[0] - SLACK_UM <= min(x0, x1) and max(x0, x1) <= rect[2] + SLACK_UM
                             and rect[1] - SLACK_UM <= min(y0, y1) and max(y0, y1) <= rect[3] + SLACK_UM
                             for rect in rows[middle])
                counts[(words[0], on_pin)] += 1
                if not on_pin:
                    elsewhere[words[0]].append("(%.3f, %.3f)" % (x0, y0))
        for rule in rules:
            on_pins = counts[(rule, True)]
            off_pins = counts[(rule, False)]
            verdict.note("%s: %d markers in %s" % (rule, on_pins + off_pins, arguments.violations))
            verdict.item(off_pins == 0, "%s: %d markers on the pins of macros inside the slices, %d elsewhere%s"
                         % (rule, on_pins, off_pins,
                            (" " + ", ".join(elsewhere[rule][:5])) if off_pins else ""))

    check_common.run("NESTED_PINS", body)


if __name__ == "__main__":
    main()
