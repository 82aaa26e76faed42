# ----------------------------------------------------------------------------
# drc_map.py
# Picture of router violations over the floorplan
# ----------------------------------------------------------------------------

"""Draws the violations of a detailed-route report over a level's blocks.

Usage: python3 scripts/drc_map.py LEVEL.def route_drc.rpt out.png [um_per_pixel]
"""

import math
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path, errors="replace").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = {}
    blocks = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"- (\S+) (mkc_slice|fakeram\S*) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        blocks.append((master, int(x) / units, int(y) / units))
    return die, blocks


def read_lef_sizes(masters):
    sizes = {}
    for master in masters:
        for path in master_lefs(master):
            try:
                text = open(path).read()
            except OSError:
                continue
            found = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), text, re.S)
            if found:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
                break
    return sizes


def master_lefs(master):
    if master == "mkc_slice":
        return ["build/flow/mkc_slice/views/mkc_slice.lef"]
    return ["/opt/orfs/flow/platforms/asap7/lef/%s.lef" % master]


def read_violations(path):
    text = open(path, errors="replace").read()
    return [(float(x), float(y)) for x, y in re.findall(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)", text)]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, png_path = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
    die, blocks = read_def(def_path)
    sizes = read_lef_sizes({master for master, _, _ in blocks})
    width = int(math.ceil((die[2] - die[0]) / scale))
    height = int(math.ceil((die[3] - die[1]) / scale))
    pixels = [[0, 0, 0] * width for _ in range(height)]

    def paint(x, y, colour):
        column = int((x - die[0]) / scale)
        row = height - 1 - int((y - die[1]) / scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[row][3 * column:3 * column + 3] = colour

    # Blocks as filled outlines
    for master, x0, y0 in blocks:
        if master not in sizes:
            raise SystemExit("drc_map: no size for %s" % master)
        dx, dy = sizes[master]
        fill = (20, 30, 70) if master == "mkc_slice" else (20, 60, 20)
        edge = (90, 110, 200) if master == "mkc_slice" else (90, 200, 90)
        steps_x = int(dx / scale) + 1
        steps_y = int(dy / scale) + 1
        for i in range(steps_x):
            for j in range(steps_y):
                border = i in (0, steps_x - 1) or j in (0, steps_y - 1)
                paint(x0 + i * scale, y0 + j * scale, edge if border else fill)

    # Violations per pixel, on a log scale
    counts = {}
    for x, y in read_violations(report_path):
        key = (int((x - die[0]) / scale), int((y - die[1]) / scale))
        counts[key] = counts.get(key, 0) + 1
    if not counts:
        raise SystemExit("drc_map: no violations read from %s" % report_path)
    peak = math.log(1 + max(counts.values()))
    for (column, row), count in counts.items():
        level = math.log(1 + count) / peak
        paint(die[0] + (column + 0.5) * scale, die[1] + (row + 0.5) * scale,
              (int(80 + 175 * level), int(200 * level * level), 0))

    write_png(png_path, width, height, pixels)
    print("drc_map: %d violations in %d pixels, peak %d, %s" % (
        sum(counts.values()), len(counts), max(counts.values()), png_path))


if __name__ == "__main__":
    main()
