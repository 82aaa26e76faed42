#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed layouts and flow settings against the floorplan
# ----------------------------------------------------------------------------

import argparse
import os
import re

import check_common
import layout_reader as layout

# ============================================================================
# Floorplan targets
# ============================================================================

ASPECT          = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION     = 0.62
UTILIZATION_TOLERANCE = 0.01
BAND_HEIGHT_MAX = 12.0
CHANNEL_MAX     = 12.0
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER   = "M7"

# A macro faces logic when the strip in front of its pin edge, past the
# keep-out, lies in the core, touches no other block and holds cells.
FACING_DEPTH    = 4.0
FACING_FILL_MIN = 0.10

SLICE_TEST_PORT = re.compile(r"^(scan_\w+|bist_\w+|test_mode)$")
TOP_WEST_PORT   = re.compile(r"^(req\d+_|res\d+_|inv_)")
TOP_EAST_PORT   = re.compile(r"^(fetch_|cpl_)")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_rank(name):
    if name not in LAYER_ORDER:
        raise ValueError("unknown layer %s" % name)
    return LAYER_ORDER.index(name)


def base_name(name):
    return name.split("[")[0]


def mirror_side(side, orient):
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    if flip_x and side in ("west", "east"):
        return "east" if side == "west" else "west"
    if flip_y and side in ("south", "north"):
        return "north" if side == "south" else "south"
    return side


def master_pin_side(master):
    """Edge of an unrotated master that holds its signal pins."""
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name, pin in master.pins.items():
        if name in ("VDD", "VSS"):
            continue
        for _, (x0, y0, x1, y1) in pin["rects"]:
            distances = {"west": x0, "east": master.width - x1,
                         "south": y0, "north": master.height - y1}
            votes[min(distances, key=distances.get)] += 1
    if not any(votes.values()):
        raise ValueError("macro %s has no signal pins" % master.name)
    return max(votes, key=votes.get)


def facing_strip(box, side, start, depth):
    x0, y0, x1, y1 = box
    if side == "east":
        return (x1 + start, y0, x1 + start + depth, y1)
    if side == "west":
        return (x0 - start - depth, y0, x0 - start, y1)
    if side == "north":
        return (x0, y1 + start, x1, y1 + start + depth)
    return (x0, y0 - start - depth, x1, y0 - start)


def clipped_area(box, clip):
    width = min(box[2], clip[2]) - max(box[0], clip[0])
    height = min(box[3], clip[3]) - max(box[1], clip[1])
    return max(width, 0.0) * max(height, 0.0)


def core_box(design):
    if not design.rows:
        raise ValueError("%s has no rows" % design.path)
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.270)


class Level:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.blocks = []
        self.cells = []
        missing = set()
        for component in design.components.values():
            master = masters.get(component.cell)
            if master is None:
                missing.add(component.cell)
                continue
            if component.x is None:
                raise ValueError("%s: component %s is not placed" % (design.path, component.name))
            box = layout.placed_box(component, master)
            if master.kind == "BLOCK":
                self.blocks.append((component, master, box))
            else:
                self.cells.append((component, master, box))
        if missing:
            raise ValueError("%s: no LEF for %s" % (design.path, " ".join(sorted(missing))))

    def logic_area_in(self, strip):
        area = 0.0
        for component, master, box in self.cells:
            if component.cell.startswith("TAPCELL"):
                continue
            if box[2] < strip[0] or box[0] > strip[2] or box[3] < strip[1] or box[1] > strip[3]:
                continue
            area += clipped_area(box, strip)
        return area


# ============================================================================
# Checks shared by both levels
# ============================================================================

def check_pins(verdict, label, design, rule):
    wrong = {}
    unplaced = []
    counts = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            unplaced.append(pin.name)
            continue
        side, distance = layout.pin_side(pin, design.die)
        group, expected = rule(pin.name)
        counts.setdefault((group, expected), [0, 0])
        counts[(group, expected)][0] += 1
        if side != expected or distance > 0.5:
            counts[(group, expected)][1] += 1
            wrong.setdefault(group, []).append("%s on %s" % (pin.name, side))
    verdict.item(not unplaced, "%s: %d pins unplaced %s" % (label, len(unplaced), " ".join(unplaced[:5])))
    for (group, expected), (total, bad) in sorted(counts.items()):
        verdict.item(bad == 0, "%s: %s pins on the %s edge, %d of %d off it %s"
                     % (label, group, expected, bad, total, " ".join(wrong.get(group, [])[:4])))


def check_keepouts(verdict, label, level, halo):
    verdict.item(halo > 0, "%s: macro keep-out set to %.2f um" % (label, halo))
    for component, master, box in level.blocks:
        bloated = (box[0] - halo + 0.001, box[1] - halo + 0.001,
                   box[2] + halo - 0.001, box[3] + halo - 0.001)
        rows = [row for row in level.design.rows
                if layout.overlap(bloated, (row[0], row[1], row[2], row[1] + 0.270))]
        cells = [cell[0].name for cell in level.cells if layout.overlap(bloated, cell[2])]
        if rows or cells:
            verdict.fail("%s: keep-out of %s holds %d rows and %d cells (%s)"
                         % (label, component.name, len(rows), len(cells), " ".join(cells[:3])))
    verdict.note("%s: %d blocks checked for rows and cells inside their keep-out"
                 % (label, len(level.blocks)))


def check_facing(verdict, label, level, halo, core):
    sides = {}
    for component, master, box in level.blocks:
        if master.name == "mkc_slice":
            continue
        side = mirror_side(master_pin_side(master), component.orient)
        sides[component.name] = (side, box)
        strip = facing_strip(box, side, halo, FACING_DEPTH)
        inside = clipped_area(strip, core) / layout.box_area(strip)
        blocked = [other[0].name for other in level.blocks
                   if other[0] is not component and layout.overlap(strip, other[2])]
        fill = level.logic_area_in(strip) / layout.box_area(strip)
        passed = inside > 0.99 and not blocked and fill >= FACING_FILL_MIN
        text = "%s: %s %s pins face %s, strip %.0f %% in core, cell fill %.0f %%" % (
            label, component.name, component.orient, side, 100 * inside, 100 * fill)
        if blocked:
            text += ", blocked by %s" % blocked[0]
        if passed:
            verdict.note(text)
        else:
            verdict.fail(text)
    return sides


def check_layers(verdict, label, settings, design, top_layer):
    maximum = settings.get("max_signal_layer")
    verdict.item(maximum == top_layer,
                 "%s: highest signal layer of the flow is %s (plan %s)" % (label, maximum, top_layer))
    minimum = settings.get("min_signal_layer")
    verdict.item(minimum is not None and layer_rank(minimum) <= layer_rank(top_layer),
                 "%s: lowest signal layer of the flow is %s" % (label, minimum))
    high = [pin.name for pin in design.pins.values()
            if pin.use not in ("POWER", "GROUND") and pin.layer
            and layer_rank(pin.layer) > layer_rank(top_layer)]
    verdict.item(not high, "%s: %d signal pins above %s %s" % (label, len(high), top_layer, " ".join(high[:4])))


# ============================================================================
# Slice
# ============================================================================

def check_slice(verdict, paths, common):
    settings = layout.read_tcl_settings(paths["slice_cfg"])
    masters = layout.read_lef(layout.CELL_LEFS + layout.MACRO_LEFS)
    halo = float(common["macro_halo"])
    placed = layout.read_def(paths["slice_place"], special_layers=("M6",))
    start = layout.read_def(paths["slice_start"])
    label = "slice"

    # Outline
    x0, y0, x1, y1 = placed.die
    aspect = (y1 - y0) / (x1 - x0)
    verdict.item(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 "%s: outline %.3f x %.3f um, height/width %.4f (plan %.1f within %.0f %%)"
                 % (label, x1 - x0, y1 - y0, aspect, ASPECT, 100 * ASPECT_TOLERANCE))
    verdict.item(abs(float(settings.get("aspect_ratio", "0")) - ASPECT) < 1e-6,
                 "%s: flow aspect ratio %s" % (label, settings.get("aspect_ratio")))

    # Starting utilization
    core = core_box(start)
    cell_area = 0.0
    macro_area = 0.0
    for component in start.components.values():
        master = masters.get(component.cell)
        if master is None:
            raise ValueError("%s: no LEF for %s" % (start.path, component.cell))
        if master.kind == "BLOCK":
            macro_area += master.width * master.height
        else:
            cell_area += master.width * master.height
    utilization = (cell_area + macro_area) / layout.box_area(core)
    verdict.note("%s: %s holds %.0f um2 of cells and %.0f um2 of macros on a %.0f um2 core"
                 % (label, start.path, cell_area, macro_area, layout.box_area(core)))
    verdict.item(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "%s: starting utilization %.1f %% (plan %.0f %% within %.0f points)"
                 % (label, 100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    verdict.item(abs(float(settings.get("core_utilization", "0")) - UTILIZATION) < 1e-6,
                 "%s: flow core utilization %s" % (label, settings.get("core_utilization")))

    # Pins
    def slice_rule(name):
        if SLICE_TEST_PORT.match(base_name(name)):
            return "test", "south"
        return "functional", "east"
    check_pins(verdict, label, placed, slice_rule)

    # Macros
    level = Level(placed, masters)
    verdict.item(len(level.blocks) == 16, "%s: %d macros placed (plan 16)" % (label, len(level.blocks)))
    sides = check_facing(verdict, label, level, halo, core_box(placed))
    tags = [name for name in sides if "u_tag_bank" in name]
    verdict.item(len(tags) == 2, "%s: %d tag macros found" % (label, len(tags)))
    for name in tags:
        verdict.item(sides[name][0] == "east", "%s: tag macro %s faces %s (spine edge east)"
                     % (label, name, sides[name][0]))
    check_keepouts(verdict, label, level, halo)

    # M6 bands
    bands = check_bands(verdict, label, paths, placed)
    straps = [box for layer, box in placed.special_wires if layer == "M6"]
    inside = [box for box in straps if any(layout.overlap(box, band) for band in bands)]
    verdict.item(straps and not inside, "%s: %d M6 supply straps, %d inside a band"
                 % (label, len(straps), len(inside)))

    # Abstract
    abstract = layout.read_lef([paths["slice_lef"]]).get("mkc_slice")
    if abstract is None:
        raise ValueError("%s has no mkc_slice" % paths["slice_lef"])
    layers = set(abstract.obstruction_layers)
    for pin in abstract.pins.values():
        layers |= pin["layers"]
    metals = [name for name in layers if name in LAYER_ORDER]
    highest = max(metals, key=layer_rank)
    verdict.item(layer_rank(highest) <= layer_rank(SLICE_TOP_LAYER),
                 "%s: abstract uses metal up to %s" % (label, highest))
    check_layers(verdict, label, settings, placed, SLICE_TOP_LAYER)


# ============================================================================
# M6 bands
# ============================================================================

M6_SHARE_KEY = "floorplan.m6_share"
BAND_SETTING = re.compile(r"^\s*set\s+(band_\w+)\s+(.*?)\s*$")
TRACKS = re.compile(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]*);")


def read_band_settings(path):
    """Every band_* setting of a flow settings file, as lists of numbers.

    The bands are a rule (band_offset and band_pitch), a list of lower edges
    (band_bottoms), or both. A band setting of any other name, or one that
    is not a plain number or braced list, stops the check, so that a new
    band layout cannot go uncounted.
    """
    values = {}
    with open(check_common.require_file(path)) as handle:
        for line in handle:
            match = BAND_SETTING.match(line)
            if not match:
                continue
            name, text = match.groups()
            if name not in ("band_height", "band_offset", "band_pitch", "band_bottoms"):
                raise ValueError("%s sets %s, which this check does not count" % (path, name))
            try:
                values[name] = [float(word) for word in text.strip("{}").split()]
            except ValueError:
                raise ValueError("%s: %s is not a list of numbers: %s" % (path, name, text)) from None
            if name != "band_bottoms" and len(values[name]) != 1:
                raise ValueError("%s: %s is not one number: %s" % (path, name, text))
    return values


def settings_bands(path, height):
    """Bands that the settings give on a slice of this height, bottom up."""
    values = read_band_settings(path)
    if "band_height" not in values:
        raise ValueError("%s sets no band_height" % path)
    band_height = values["band_height"][0]
    bottoms = list(values.get("band_bottoms", []))
    if "band_offset" in values or "band_pitch" in values:
        if "band_offset" not in values or "band_pitch" not in values or values["band_pitch"][0] <= 0:
            raise ValueError("%s sets band_offset and band_pitch only together" % path)
        bottom = values["band_offset"][0]
        while bottom + band_height <= height + 1e-6:
            bottoms.append(bottom)
            bottom += values["band_pitch"][0]
    if not bottoms:
        raise ValueError("%s gives no bands" % path)
    return [(bottom, bottom + band_height) for bottom in sorted(bottoms)], values


def m6_tracks(path):
    """Heights of the horizontal M6 tracks of a DEF, from its header."""
    with open(check_common.require_file(path)) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS")):
                break
            match = TRACKS.match(line)
            if match and "M6" in match.group(4).split():
                start, count, step = (int(value) for value in match.groups()[:3])
                return start, count, step
    raise ValueError("%s has no horizontal M6 tracks" % path)


def check_bands(verdict, label, paths, placed):
    x0, y0, x1, y1 = placed.die
    height = y1 - y0

    # Bands as built
    bands = sorted(box for layer, box in placed.blockages if layer == "M6")
    verdict.item(len(bands) > 0, "%s: %d M6 routing blockages" % (label, len(bands)))
    for index, band in enumerate(bands):
        band_height = band[3] - band[1]
        full = band[0] <= x0 + 1e-3 and band[2] >= x1 - 1e-3
        verdict.item(band_height <= BAND_HEIGHT_MAX and full,
                     "%s: M6 band %d at %.2f um, %.2f um tall, %s"
                     % (label, index, band[1], band_height, "full width" if full else "not full width"))
        if index > 0:
            pitch = band[1] - bands[index - 1][1]
            verdict.item(abs(pitch - 3 * band_height) <= 0.01,
                         "%s: M6 band %d repeats at %.2f um (three heights %.2f um)"
                         % (label, index, pitch, 3 * band_height))

    # The pattern must run over the whole outline, so no stretch between
    # bands or at either end of the slice is longer than two band heights.
    if bands:
        band_height = bands[0][3] - bands[0][1]
        below = bands[0][1] - y0
        above = y1 - bands[-1][3]
        verdict.item(below <= 2 * band_height + 0.01,
                     "%s: %.2f um without a band below the first band" % (label, below))
        verdict.item(above <= 2 * band_height + 0.01,
                     "%s: %.2f um without a band above the last band (at most %.2f um)"
                     % (label, above, 2 * band_height))

    # Bands of the settings
    planned, values = settings_bands(paths["slice_cfg"], height)
    band_height = values["band_height"][0]
    if "band_pitch" in values:
        band_pitch = values["band_pitch"][0]
        verdict.item(band_height <= BAND_HEIGHT_MAX and abs(band_pitch - 3 * band_height) < 1e-6,
                     "%s: flow bands %g um at a pitch of %g um" % (label, band_height, band_pitch))
    else:
        verdict.item(band_height <= BAND_HEIGHT_MAX, "%s: flow bands %g um tall" % (label, band_height))
    built = [(band[1] - y0, band[3] - y0) for band in bands]
    same = len(built) == len(planned) and all(
        abs(first[0] - second[0]) < 0.002 and abs(first[1] - second[1]) < 0.002
        for first, second in zip(built, planned))
    verdict.item(same, "%s: %d M6 bands in the layout, %d from the flow settings, %s"
                 % (label, len(built), len(planned), "the same" if same else "not the same"))
    top_planned, _ = settings_bands(paths["top_cfg"], height)
    verdict.item(top_planned == planned, "%s: the top settings give %s bands"
                 % (label, "the same" if top_planned == planned else "other"))

    # Share of the M6 tracks, each track counted in a band when its centre
    # line lies inside
    start, count, step = m6_tracks(placed.path)
    scale = placed.units
    inside = 0
    for bottom, top in planned:
        first = max(0, -(-(round((bottom + y0) * scale) - start) // step))
        last = min(count - 1, (round((top + y0) * scale) - start) // step)
        inside += max(0, last - first + 1)
    share = 100.0 * inside / count
    verdict.bounded(M6_SHARE_KEY, share, "%", 3 * inside >= count,
                    "%s: flow bands hold %d of %d M6 tracks, %.1f %% (at least a third)"
                    % (label, inside, count, share))
    return bands


# ============================================================================
# Top
# ============================================================================

SPINE_GAP_KEY = "floorplan.spine_gap"


def nearest_gap(box, side, obstacles, die):
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    gap = gaps[side]
    for other in obstacles:
        if other == box:
            continue
        if side in ("west", "east"):
            if min(y1, other[3]) - max(y0, other[1]) <= 0:
                continue
            distance = x0 - other[2] if side == "west" else other[0] - x1
        else:
            if min(x1, other[2]) - max(x0, other[0]) <= 0:
                continue
            distance = y0 - other[3] if side == "south" else other[1] - y1
        if distance >= -1e-6:
            gap = min(gap, distance)
    return gap


def check_top(verdict, paths, common):
    settings = layout.read_tcl_settings(paths["top_cfg"])
    masters = layout.read_lef(layout.CELL_LEFS + layout.MACRO_LEFS + [paths["slice_lef"]])
    halo = float(common["macro_halo"])
    placed = layout.read_def(paths["top_place"])
    level = Level(placed, masters)
    label = "top"
    die = placed.die
    centre = (die[0] + die[2]) / 2

    # Slices
    slices = [block for block in level.blocks if block[1].name == "mkc_slice"]
    verdict.item(len(slices) == 4, "%s: %d slices placed (plan 4)" % (label, len(slices)))
    for component, master, box in sorted(slices, key=lambda block: block[0].name):
        east = (box[0] + box[2]) / 2 > centre
        expected = "MY" if east else "R0"
        verdict.item(component.orient == expected, "%s: %s in the %s column, %s (plan %s)"
                     % (label, component.name, "east" if east else "west", component.orient, expected))

    # Channels, the spine side apart
    obstacles = [box for _, _, box in level.blocks]
    for component, master, box in sorted(slices, key=lambda block: block[0].name):
        spine = "west" if (box[0] + box[2]) / 2 > centre else "east"
        gaps = {side: nearest_gap(box, side, obstacles, die)
                for side in ("west", "east", "south", "north")}
        outer = [side for side in gaps if side != spine]
        verdict.item(all(0 < gaps[side] < CHANNEL_MAX for side in outer),
                     "%s: %s channels %s (under %.0f um)" % (
                         label, component.name,
                         ", ".join("%s %.2f" % (side, gaps[side]) for side in outer), CHANNEL_MAX))
        text = "%s: %s spine-side (%s) gap %.2f um (under %.0f um)" % (
            label, component.name, spine, gaps[spine], CHANNEL_MAX)
        if gaps[spine] <= 0:
            verdict.fail(text)
        else:
            verdict.bounded(SPINE_GAP_KEY, gaps[spine], "um", gaps[spine] < CHANNEL_MAX, text,
                            higher_is_worse=True)

    # Pins
    def top_rule(name):
        if TOP_WEST_PORT.match(name):
            return "request, result and invalidate", "west"
        if TOP_EAST_PORT.match(name):
            return "fetch and completion", "east"
        return "ring, test, clock and reset", "south"
    check_pins(verdict, label, placed, top_rule)

    # Page macros
    sides = check_facing(verdict, label, level, halo, core_box(placed))
    banks = {}
    for name, (side, box) in sides.items():
        match = re.search(r"g_bank\D*(\d+)\D.*u_(tag|entry)\b", name)
        if match:
            banks.setdefault(int(match.group(1)), {})[match.group(2)] = (side, box)
    verdict.item(len(banks) == 8 and all(len(bank) == 2 for bank in banks.values()),
                 "%s: %d page banks with a tag and an entry macro" % (label, len(banks)))
    for bank, parts in sorted(banks.items()):
        if len(parts) != 2:
            continue
        tag_side, tag_box = parts["tag"]
        entry_side, entry_box = parts["entry"]
        toward = "east" if tag_box[0] < entry_box[0] else "west"
        away = "west" if toward == "east" else "east"
        verdict.item(tag_side == toward and entry_side == away,
                     "%s: bank %d tag pins face %s, entry pins face %s (facing each other)"
                     % (label, bank, tag_side, entry_side))
    check_keepouts(verdict, label, level, halo)
    check_layers(verdict, label, settings, placed, TOP_TOP_LAYER)


def main():
    flow = check_common.FLOW_DIR
    parser = argparse.ArgumentParser()
    parser.add_argument("--common-cfg", default="flow/common.cfg.tcl")
    parser.add_argument("--slice-cfg", default="flow/mkc_slice.cfg.tcl")
    parser.add_argument("--top-cfg", default="flow/mkc_top.cfg.tcl")
    parser.add_argument("--slice-place", default=os.path.join(flow, "mkc_slice/5_place.def"))
    parser.add_argument("--slice-start", default=os.path.join(flow, "mkc_slice/4_pdn.def"))
    parser.add_argument("--slice-lef", default=os.path.join(flow, "mkc_slice/views/mkc_slice.lef"))
    parser.add_argument("--top-place", default=os.path.join(flow, "mkc_top/5_place.def"))
    parser.add_argument("--pending", default=check_common.PENDING)
    parser.add_argument("--level", choices=("slice", "top", "both", "bands"), default="both")
    arguments = parser.parse_args()
    paths = vars(arguments)

    def body(verdict):
        verdict.list_from(arguments.pending, ["floorplan."])
        unknown = set(verdict.listed) - {SPINE_GAP_KEY, M6_SHARE_KEY}
        if unknown:
            raise ValueError("%s lists %s, which this check does not judge"
                             % (arguments.pending, " ".join(sorted(unknown))))
        if arguments.level == "bands":
            check_bands(verdict, "slice", paths, layout.read_def(paths["slice_place"]))
            return
        common = layout.read_tcl_settings(paths["common_cfg"])
        if "macro_halo" not in common:
            raise ValueError("%s sets no macro_halo" % paths["common_cfg"])
        if arguments.level in ("slice", "both"):
            check_slice(verdict, paths, common)
        if arguments.level in ("top", "both"):
            check_top(verdict, paths, common)

    check_common.run("FLOORPLAN", body)


if __name__ == "__main__":
    main()
