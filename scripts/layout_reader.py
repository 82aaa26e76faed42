# ----------------------------------------------------------------------------
# layout_reader.py
# DEF and LEF reading for the layout checks
# ----------------------------------------------------------------------------

import os
import re

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CELL_LEFS = [
    PLATFORM + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
MACRO_LEFS = [
    PLATFORM + "/lef/fakeram_256x128.lef",
    PLATFORM + "/lef/fakeram7_256x256.lef",
    PLATFORM + "/lef/fakeregfile_64x64.lef",
]

# DEF orientation names against the usual R0 and MY names
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class LayoutError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.obstruction_layers = set()


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError("%s: no such LEF" % path)
        master = None
        pin = None
        layer = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                    in_obs = False
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None and not in_obs:
                    master.kind = words[1]
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"layers": set(), "rects": [], "direction": None}
                elif key == "DIRECTION" and pin:
                    master.pins[pin]["direction"] = words[1]
                elif key == "OBS":
                    in_obs = True
                elif key == "LAYER":
                    layer = words[1]
                    if in_obs:
                        master.obstruction_layers.add(layer)
                    elif pin:
                        master.pins[pin]["layers"].add(layer)
                elif key == "RECT" and pin and not in_obs:
                    master.pins[pin]["rects"].append(
                        (layer, tuple(float(value) for value in words[1:5])))
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
                elif key == "END" and in_obs:
                    in_obs = False
    return masters


# ============================================================================
# DEF
# ============================================================================

class Component:
    __slots__ = ("name", "cell", "x", "y", "orient", "status")


class Pin:
    __slots__ = ("name", "direction", "use", "layer", "rect", "x", "y", "orient", "status")


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_wires = []
        self.sections = set()
        self.scan_chains = None


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def _statements(handle, end):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                yield " ".join(text)
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise LayoutError("DEF ends inside a section (%s)" % end)


def _component(statement, scale):
    words = statement.split()
    component = Component()
    component.name = words[1].replace("\\", "")
    component.cell = words[2]
    component.status = None
    component.x = component.y = None
    component.orient = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x = int(words[index + 2]) / scale
            component.y = int(words[index + 3]) / scale
            component.orient = ORIENT[words[index + 5]]
            break
    return component


def _pin(statement, scale):
    words = statement.split()
    pin = Pin()
    pin.name = words[1].replace("\\", "")
    pin.direction = pin.use = pin.layer = pin.rect = None
    pin.x = pin.y = pin.orient = pin.status = None
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "LAYER" and pin.layer is None:
            pin.layer = words[index + 1]
            points = POINT.findall(" ".join(words[index + 2:index + 10]))
            pin.rect = tuple(int(value) / scale for point in points[:2] for value in point)
        elif word in ("PLACED", "FIXED") and pin.x is None:
            pin.status = word
            pin.x = int(words[index + 2]) / scale
            pin.y = int(words[index + 3]) / scale
            pin.orient = ORIENT[words[index + 5]]
    return pin


def _special_wires(statement, scale, layers):
    """Wire segments of a special net on the given layers, as boxes in um."""
    wires = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = part.split()
        if not words or words[0] not in layers:
            continue
        layer = words[0]
        half = int(words[1]) / scale / 2
        points = POINT.findall(part)
        if len(points) < 2:
            continue
        x0, y0 = points[0]
        x1, y1 = points[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        wires.append((layer, box))
    return wires


def read_def(path, special_layers=()):
    if not os.path.isfile(path):
        raise LayoutError("%s: no such DEF" % path)
    design = Design(path)
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                scale = float(words[3])
                design.units = scale
            elif key == "DIEAREA":
                points = POINT.findall(line)
                if len(points) != 2:
                    raise LayoutError("%s: DIEAREA is not a rectangle" % path)
                design.die = tuple(int(value) / scale for point in points for value in point)
            elif key == "ROW":
                x, y = int(words[3]) / scale, int(words[4]) / scale
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) / scale
                design.rows.append((x, y, x + count_x * step_x, y, words[5]))
            elif key == "COMPONENTS":
                design.sections.add(key)
                for statement in _statements(handle, "END COMPONENTS"):
                    component = _component(statement, scale)
                    design.components[component.name] = component
            elif key == "PINS":
                design.sections.add(key)
                for statement in _statements(handle, "END PINS"):
                    pin = _pin(statement, scale)
                    design.pins[pin.name] = pin
            elif key == "BLOCKAGES":
                design.sections.add(key)
                for statement in _statements(handle, "END BLOCKAGES"):
                    words = statement.split()
                    points = POINT.findall(statement)
                    box = tuple(int(value) / scale for point in points[:2] for value in point)
                    layer = words[words.index("LAYER") + 1] if "LAYER" in words else "PLACEMENT"
                    design.blockages.append((layer, box))
            elif key == "SPECIALNETS":
                design.sections.add(key)
                for statement in _statements(handle, "END SPECIALNETS"):
                    if special_layers:
                        design.special_wires.extend(_special_wires(statement, scale, special_layers))
            elif key == "SCANCHAINS":
                design.sections.add(key)
                design.scan_chains = list(_statements(handle, "END SCANCHAINS"))
    if scale is None or design.die is None:
        raise LayoutError("%s: no UNITS or DIEAREA" % path)
    if "COMPONENTS" not in design.sections or "PINS" not in design.sections:
        raise LayoutError("%s: no COMPONENTS or PINS section" % path)
    return design


# ============================================================================
# Geometry
# ============================================================================

def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_side(pin, die):
    """Die edge nearest to a placed pin."""
    distances = {
        "west": abs(pin.x - die[0]),
        "east": abs(die[2] - pin.x),
        "south": abs(pin.y - die[1]),
        "north": abs(die[3] - pin.y),
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_tcl_settings(path):
    """Plain 'set name value' lines of a flow settings file."""
    if not os.path.isfile(path):
        raise LayoutError("%s: no such settings file" % path)
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings
