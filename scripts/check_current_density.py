#!/usr/bin/env python3
"""Supply current density at 105 C."""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict

# SG13G2 Process Specification, section 2.15 "Maximum Current Densities" and
# Attachment A item A.v, which state the limits for 11 years at 105 C. The kit
# states no figure at 125 C, the temperature of the requirement.
SOURCE = ('SG13G2 Process Specification Rev. 1.2, section 2.15 "Maximum Current Densities", '
          "and its Attachment A item A.v (11 years at 105 C)")

# Narrowest width with a figure (um), widest narrow line (um), limit of a narrow line (mA), mA per um above it
WIRE_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.20, 0.30, 0.6, 2.0),
    "Metal3": (0.20, 0.30, 0.6, 2.0),
    "Metal4": (0.20, 0.30, 0.6, 2.0),
    "Metal5": (0.20, 0.30, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 0.0, 15.0),
}

# mA per cut
CUT_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4}

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The solver moves a cut's nodes onto nearby nodes of the wires it joins, seen up to 2.3 um outside the cuts
VIA_REACH_UM = 3.0

# Database units
EDGE_TOLERANCE = 5
BUCKET = 10000


class RectIndex:
    def __init__(self, size=BUCKET):
        self.size = size
        self.cells = defaultdict(list)

    def add(self, rect, item):
        for i in range((rect[0] - EDGE_TOLERANCE) // self.size, (rect[2] + EDGE_TOLERANCE) // self.size + 1):
            for j in range((rect[1] - EDGE_TOLERANCE) // self.size, (rect[3] + EDGE_TOLERANCE) // self.size + 1):
                self.cells[(i, j)].append((rect, item))

    def at(self, x, y, tolerance=EDGE_TOLERANCE):
        found = []
        for rect, item in self.cells.get((x // self.size, y // self.size), ()):
            if rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance:
                found.append((rect, item))
        return found


def inside(rect, x, y, tolerance=EDGE_TOLERANCE):
    return rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance


def distance_to(rect, x, y):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def narrow_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"FAIL {text}", flush=True)


# Layout reading

def def_statements(handle):
    statement = []
    for line in handle:
        tokens = line.split()
        if not tokens:
            continue
        if not statement and tokens[0] in ("END", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            yield tokens
            continue
        statement.extend(tokens)
        if statement[-1] == ";":
            yield statement
            statement = []


def via_from_def(tokens, failures):
    name = tokens[1]
    values = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                rects.append((layer, tuple(numbers)))
                index += 11
                continue
            if key == "POLYGON" or key == "PATTERN":
                failures.add(f"via {name} uses {key}, which this check cannot count")
                return None
            values[key] = []
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values[key].append(tokens[index])
                index += 1
            continue
        index += 1
    if "LAYERS" in values:
        lower, cut_layer, upper = values["LAYERS"]
        cut_width, cut_height = (int(value) for value in values["CUTSIZE"])
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        box = (origin_x - width // 2, origin_y - height // 2, origin_x + width - width // 2, origin_y + height - height // 2)
        return {"lower": lower, "cut": cut_layer, "upper": upper, "cuts": rows * columns, "box": box}
    cut_rects = [rect for layer, rect in rects if layer in CUT_LIMITS]
    metal_layers = sorted({layer for layer, rect in rects if layer in WIRE_LIMITS}, key=STACK.index)
    if not cut_rects or len(metal_layers) != 2:
        failures.add(f"via {name} has no cut or no two metal layers that this check knows")
        return None
    box = (min(r[0] for r in cut_rects), min(r[1] for r in cut_rects), max(r[2] for r in cut_rects), max(r[3] for r in cut_rects))
    cut_layer = [layer for layer, rect in rects if layer in CUT_LIMITS][0]
    return {"lower": metal_layers[0], "cut": cut_layer, "upper": metal_layers[1], "cuts": len(cut_rects), "box": box}


def read_def(path, nets, failures):
    layout = {"dbu": 1000, "vias": {}, "components": {}, "pins": defaultdict(list),
              "wires": defaultdict(list), "placed_vias": defaultdict(list), "connections": defaultdict(list)}
    section = None
    with open(path) as handle:
        for tokens in def_statements(handle):
            head = tokens[0]
            if head == "DESIGN":
                layout["design"] = tokens[1]
            elif head == "UNITS":
                layout["dbu"] = int(tokens[3])
            elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                section = head
            elif head == "NETS":
                break
            elif head == "END":
                if len(tokens) > 1 and tokens[1] == "SPECIALNETS":
                    break
                section = None
            elif head == "-" and section == "VIAS":
                via = via_from_def(tokens, failures)
                if via:
                    layout["vias"][tokens[1]] = via
            elif head == "-" and section == "COMPONENTS":
                if "(" in tokens:
                    at = tokens.index("(")
                    layout["components"][tokens[1]] = (tokens[2], int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4])
            elif head == "-" and section == "PINS":
                read_pin(tokens, nets, layout, failures)
            elif head == "-" and section == "SPECIALNETS" and tokens[1] in nets:
                read_special_net(tokens, layout, failures)
    return layout


def read_pin(tokens, nets, layout, failures):
    if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in nets:
        return
    net = tokens[tokens.index("NET") + 1]
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "PORT":
            shapes.append([])
        elif tokens[index] == "LAYER":
            numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
            if not shapes:
                shapes.append([])
            shapes[-1].append((tokens[index + 1], numbers))
        elif tokens[index] in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, numbers in shapes[-1] if shapes else []:
                if orient != "N":
                    failures.add(f"port {tokens[1]} of {net} is placed in orientation {orient}, which this check does not turn")
                    continue
                layout["pins"][net].append((layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
        index += 1


def read_special_net(tokens, layout, failures):
    net = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        layout["connections"][net].append((tokens[index + 1], tokens[index + 2]))
        index += 4
    layer = None
    width = 0
    shape = ""
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            index += 2
            if tokens[index - 1] == "SHIELD":
                index += 1
            layer, width, shape, last = tokens[index], int(tokens[index + 1]), "", None
            index += 2
        elif token == "NEW":
            layer, width, shape, last = tokens[index + 1], int(tokens[index + 2]), "", None
            index += 3
        elif token == "+" and tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
            index += 3
        elif token == "+" and tokens[index + 1] == "RECT":
            numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            layout["wires"][net].append((tokens[index + 2], rect, narrow_side(rect), "RECT"))
            index += 11
        elif token == "+" and tokens[index + 1] == "POLYGON":
            failures.add(f"special net {net} holds a polygon, which this check cannot measure")
            index += 2
        elif token == "+":
            index += 3
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if last is not None and width > 0:
                add_segment(layout, net, layer, width, shape, last, (x, y), extension, failures)
            last = (x, y)
            index = end + 1
        elif token == ";":
            break
        else:
            name = token
            count_x = count_y = 1
            step_x = step_y = 0
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                count_x, count_y = int(tokens[index + 2]), int(tokens[index + 4])
                step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                index += 7
            for i in range(count_x):
                for j in range(count_y):
                    layout["placed_vias"][net].append((name, last[0] + i * step_x, last[1] + j * step_y))
            index += 1


def add_segment(layout, net, layer, width, shape, start, end, extension, failures):
    half = width // 2
    if start[0] != end[0] and start[1] != end[1]:
        failures.add(f"special net {net} has a diagonal {layer} wire at {start}, which this check cannot measure")
        return
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if y0 == y1:
        rect = (x0 - extension, y0 - half, x1 + extension, y1 + width - half)
    else:
        rect = (x0 - half, y0 - extension, x1 + width - half, y1 + extension)
    layout["wires"][net].append((layer, rect, width, shape))


def read_lef_macros(paths, dbu, failures):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                head = tokens[0]
                if head == "MACRO":
                    macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
                    macros[tokens[1]] = macro
                    name = tokens[1]
                elif macro is None:
                    continue
                elif head == "SIZE" and pin is None:
                    macro["size"] = (round(float(tokens[1]) * dbu), round(float(tokens[3]) * dbu))
                elif head == "ORIGIN" and pin is None:
                    macro["origin"] = (round(float(tokens[1]) * dbu), round(float(tokens[2]) * dbu))
                elif head == "PIN":
                    pin = tokens[1]
                    macro["pins"][pin] = []
                elif head == "END" and len(tokens) > 1 and tokens[1] == pin:
                    pin = None
                elif head == "END" and len(tokens) > 1 and tokens[1] == name:
                    macro = None
                elif pin is not None and head == "LAYER":
                    layer = tokens[1]
                elif pin is not None and head == "RECT":
                    numbers = [round(float(value) * dbu) for value in tokens[1:5]]
                    macro["pins"][pin].append((layer, tuple(numbers)))
                elif pin is not None and head in ("POLYGON", "VIA"):
                    failures.add(f"pin {pin} of {name} in {path} holds a {head}, which this check cannot measure")
    return macros


def place(rect, component, size, origin):
    width, height = size
    x0, y0, x1, y1 = (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
    orient = component[3]
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
        }[orient])
    return (min(corners[0][0], corners[1][0]) + component[1], min(corners[0][1], corners[1][1]) + component[2],
            max(corners[0][0], corners[1][0]) + component[1], max(corners[0][1], corners[1][1]) + component[2])


def macro_pins(layout, macros, net):
    shapes = []
    for component_name, pin_name in layout["connections"][net]:
        if component_name == "PIN":
            continue
        names = layout["components"] if component_name == "*" else [component_name]
        for name in names:
            component = layout["components"].get(name)
            if component is None or component[0] not in macros:
                continue
            macro = macros[component[0]]
            for layer, rect in macro["pins"].get(pin_name, []):
                shapes.append((layer, place(rect, component, macro["size"], macro["origin"]), name, component[0]))
    return shapes


# Limits

def wire_limit(layer, width_um):
    narrowest, narrow, narrow_limit, per_um = WIRE_LIMITS[layer]
    if width_um <= 0.0 or width_um < narrowest - 1e-9:
        return None
    if width_um <= narrow + 1e-9:
        return narrow_limit
    return per_um * width_um


# Checking

class Worst:
    def __init__(self):
        self.entries = {}

    def offer(self, key, ratio, entry):
        if key not in self.entries or ratio > self.entries[key][0]:
            self.entries[key] = (ratio, entry)


def read_rows(path, failures):
    rows = []
    unread = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            failures.add(f"{path} does not start with the header of the solver's current file")
            return None
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                unread += 1
                if unread <= 10:
                    failures.add(f"{path} line {number} cannot be read: {','.join(row)}")
    if unread > 10:
        failures.add(f"{path}: {unread} lines in all cannot be read")
    return rows


class NetCheck:
    def __init__(self, level, net, layout, macros, arguments, failures, inner=None):
        self.level = level
        self.net = net
        self.arguments = arguments
        self.failures = failures
        self.dbu = layout["dbu"]
        self.counts = Counter()
        self.unresolved = []
        self.worst = Worst()
        self.array_current = defaultdict(float)
        self.single_cut_rows = 0
        self.over = Counter()
        self.too_narrow = {}

        # Index the drawn shapes of the rail
        self.shapes = defaultdict(RectIndex)
        self.rails = RectIndex()
        self.metal1_widths = []
        for layer, rect, width, shape in layout["wires"][net]:
            self.shapes[layer].add(rect, (width, "wire"))
            if layer == "Metal1":
                self.metal1_widths.append(width)
                if shape == "FOLLOWPIN":
                    self.rails.add(rect, width)
        self.macro_shapes = macro_pins(layout, macros, net)
        self.inner_pins = defaultdict(RectIndex)
        self.inner_current = 0.0
        for layer, rect, instance, master in self.macro_shapes:
            self.shapes[layer].add(rect, (narrow_side(rect), "macro pin"))
            if master == inner and layer != "TopMetal1":
                self.inner_pins[layer].add(rect, instance)
        for layer, rect in layout["pins"][net]:
            self.shapes[layer].add(rect, (narrow_side(rect), "port"))

        # Take the rail's ports on TopMetal1 as its taps
        self.taps = [rect for layer, rect in layout["pins"][net] if layer == "TopMetal1"]
        self.tap_index = RectIndex()
        for number, rect in enumerate(self.taps):
            self.tap_index.add(rect, number)
        self.tap_current = [0.0] * len(self.taps)

        # Index the via arrays of the rail
        self.vias = []
        self.via_index = defaultdict(RectIndex)
        reach = round(VIA_REACH_UM * self.dbu)
        for name, x, y in layout["placed_vias"][net]:
            via = layout["vias"].get(name)
            if via is None:
                failures.add(f"{level} {net}: via {name} at ({x / self.dbu}, {y / self.dbu}) has no definition in the DEF")
                continue
            box = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
            number = len(self.vias)
            self.vias.append({"name": name, "x": x, "y": y, "box": box, "cuts": via["cuts"], "cut": via["cut"],
                              "lower": via["lower"], "upper": via["upper"]})
            grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
            self.via_index[(via["lower"], via["upper"])].add(grown, number)

    def um(self, value):
        return round(value * self.dbu)

    def check(self, rows):
        scale = self.arguments.scale

        # Sort each row into a segment or a via, and count what crosses a tap's edge
        unknown = 0
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, amperes = row
            if layer0 not in WIRE_LIMITS or layer1 not in WIRE_LIMITS:
                unknown += 1
                if unknown <= 10:
                    self.failures.add(f"{self.level} {self.net}: row on unknown layer {layer0}/{layer1} at ({x0}, {y0})")
                continue
            start = (self.um(x0), self.um(y0))
            end = (self.um(x1), self.um(y1))
            milliamperes = amperes * 1000.0 * scale
            self.count_tap(layer0, start, layer1, end, milliamperes)
            if self.inner_pins and bool(self.inner_pins[layer0].at(*start)) != bool(self.inner_pins[layer1].at(*end)):
                self.inner_current += milliamperes
            if layer0 == layer1:
                self.check_segment(layer0, start, end, milliamperes)
            else:
                self.collect_via(layer0, start, layer1, end, milliamperes)
        if unknown > 10:
            self.failures.add(f"{self.level} {self.net}: {unknown} rows in all on unknown layers")
        for layer, (count, width, where) in self.too_narrow.items():
            self.failures.add(f"{self.level} {self.net}: {count} {layer} rows narrower than any width with a stated limit, "
                              f"the first {width / self.dbu:.3f} um wide at {where}")
        self.check_vias()

    def tap_at(self, layer, point):
        if layer != "TopMetal1":
            return None
        found = self.tap_index.at(*point, tolerance=0)
        return found[0][1] if found else None

    def count_tap(self, layer0, start, layer1, end, milliamperes):
        first = self.tap_at(layer0, start)
        second = self.tap_at(layer1, end)
        if first == second:
            return
        for number in (first, second):
            if number is not None:
                self.tap_current[number] += milliamperes

    def tap_arrays(self, number):
        # Find the TopVia1 arrays under a tap, or else the first one each way along its stripe
        tap = self.taps[number]
        under, north, south = [], None, None
        for via_number, via in enumerate(self.vias):
            box = via["box"]
            if via["cut"] != "TopVia1" or box[2] <= tap[0] or box[0] >= tap[2]:
                continue
            if box[3] > tap[1] and box[1] < tap[3]:
                under.append(("under", via_number))
            elif box[1] >= tap[3] and (north is None or box[1] < self.vias[north]["box"][1]):
                north = via_number
            elif box[3] <= tap[1] and (south is None or box[3] > self.vias[south]["box"][3]):
                south = via_number
        if under:
            return under
        return [(side, via_number) for side, via_number in (("north", north), ("south", south)) if via_number is not None]

    def array_ratio(self, via_number):
        via = self.vias[via_number]
        per_cut = self.array_current.get(via_number, 0.0) / via["cuts"]
        limit = CUT_LIMITS[via["cut"]] * self.arguments.limit_scale
        return per_cut, limit, per_cut / limit

    def check_segment(self, layer, start, end, milliamperes):
        width, kind = self.segment_width(layer, start, end)
        if width is None:
            self.unresolved.append((layer, start, end, milliamperes))
            return
        self.counts[kind] += 1
        limit = wire_limit(layer, width / self.dbu)
        if limit is None:
            self.too_narrow.setdefault(layer, [0, width, self.where(start, end)])[0] += 1
            return
        limit *= self.arguments.limit_scale
        ratio = milliamperes / limit
        if ratio > 1.0:
            self.over[layer] += 1
        size = f"{width / self.dbu:.3f} um"
        self.worst.offer(layer, ratio, (milliamperes, limit, size, self.where(start, end), kind.split(",")[0]))

    def segment_width(self, layer, start, end):
        # Take the widest drawn shape that holds the whole segment, then the solver's links to pins
        both = [item for rect, item in self.shapes[layer].at(*start) if inside(rect, *end)]
        if both:
            width, kind = max(both)
            return width, f"{layer} on a {kind}"
        if layer == "Metal1":
            rails = [width for rect, width in self.rails.at(*start) + self.rails.at(*end)]
            if rails:
                return min(rails), f"Metal1 pin link, width of the rail it lies on ({min(rails) / self.dbu:.3f} um)"
            if self.metal1_widths:
                narrowest = min(self.metal1_widths)
                return narrowest, ("Metal1 pin link on no rail, narrowest Metal1 width of the grid "
                                   f"({narrowest / self.dbu:.3f} um)")
            return None, None
        either = self.shapes[layer].at(*start) + self.shapes[layer].at(*end)
        if either:
            width, kind = min(item for rect, item in either)
            return width, f"{layer} link, one end on a {kind}"
        return None, None

    def collect_via(self, layer0, start, layer1, end, milliamperes):
        if STACK.index(layer0) > STACK.index(layer1):
            layer0, start, layer1, end = layer1, end, layer0, start
        if STACK.index(layer1) - STACK.index(layer0) != 2:
            self.failures.add(f"{self.level} {self.net}: row from {layer0} to {layer1} at {self.where(start)} skips a layer")
            return
        cut = STACK[STACK.index(layer0) + 1]

        # Give the row to the nearest array of its layers that reaches both of its nodes
        best = None
        for rect, number in self.via_index[(layer0, layer1)].at(*start, tolerance=0):
            if not inside(rect, *end, tolerance=0):
                continue
            box = self.vias[number]["box"]
            score = distance_to(box, *start) + distance_to(box, *end)
            if best is None or score < best[0]:
                best = (score, number)
        if best is None:
            # Count one cut where no via is drawn, which gives the highest density
            self.counts[f"{cut} row with no drawn via, taken as one cut"] += 1
            self.single_cut_rows += 1
            limit = CUT_LIMITS[cut] * self.arguments.limit_scale
            if milliamperes > limit:
                self.over[cut] += 1
            self.worst.offer(cut, milliamperes / limit, (milliamperes, limit, "1 cut", self.where(start), "no drawn via"))
            return
        self.counts[f"{cut} row in a drawn via array"] += 1
        self.array_current[best[1]] += milliamperes

    def check_vias(self):
        # Spread each array's current over its cuts
        for number, milliamperes in self.array_current.items():
            via = self.vias[number]
            per_cut = milliamperes / via["cuts"]
            limit = CUT_LIMITS[via["cut"]] * self.arguments.limit_scale
            if per_cut > limit:
                self.over[via["cut"]] += 1
            self.worst.offer(via["cut"], per_cut / limit,
                             (per_cut, limit, f"{via['cuts']} cuts", self.where((via["x"], via["y"])), "array"))

    def where(self, start, end=None):
        text = f"({start[0] / self.dbu:.3f}, {start[1] / self.dbu:.3f})"
        if end is not None and end != start:
            text += f"-({end[0] / self.dbu:.3f}, {end[1] / self.dbu:.3f})"
        return text


# Inputs

def compare_tech_lef(path, failures):
    if not os.path.exists(path):
        failures.add(f"technology LEF {path} is missing")
        return
    stated = {}
    layer = None
    for line in open(path):
        tokens = line.split()
        if len(tokens) >= 2 and tokens[0] == "LAYER":
            layer = tokens[1]
        elif len(tokens) >= 3 and tokens[0] == "DCCURRENTDENSITY" and tokens[1] == "AVERAGE":
            stated[layer] = float(tokens[2])
    typed = {layer: limits[3] for layer, limits in WIRE_LIMITS.items()}
    typed.update(CUT_LIMITS)
    for layer, value in typed.items():
        if stated.get(layer) != value:
            failures.add(f"{layer}: {value} typed from the specification, {stated.get(layer)} in {path}")


def solver_log(path, failures):
    if not os.path.exists(path):
        failures.add(f"{path} is missing")
        return None, None
    text = open(path).read()
    resistors = re.search(r"Number of resistors\s*:\s*(\d+)", text)
    power = re.search(r"Total power\s*:\s*(\S+) W", text)
    if not resistors or not power:
        failures.add(f"{path} has no resistor count or total power")
        return None, None
    return int(resistors.group(1)), float(power.group(1))


def find_lefs(layout, directories):
    paths = []
    for master in sorted({component[0] for component in layout["components"].values()}):
        for directory in directories:
            path = os.path.join(directory, master + ".lef")
            if os.path.exists(path):
                paths.append(path)
                break
    return paths


def level_inputs(name, ir_folder, def_path, nets, arguments, failures):
    print(f"{name}: reading {def_path}", flush=True)
    if not os.path.exists(def_path):
        failures.add(f"{def_path} is missing")
        return None
    layout = read_def(def_path, set(nets), failures)
    lefs = find_lefs(layout, arguments.lef_dir)
    macros = read_lef_macros(lefs, layout["dbu"], failures)
    views = ", ".join(os.path.basename(path) for path in lefs) or "none"
    print(f"{name}: {len(layout['components'])} components, macro views {views}", flush=True)
    files = {}
    for net in nets:
        current = os.path.join(ir_folder, f"{net}.current.csv")
        if not os.path.exists(current):
            failures.add(f"{current} is missing")
            continue
        resistors, power = solver_log(os.path.join(ir_folder, f"{net}.log"), failures)
        files[net] = (current, resistors, power)
    return layout, macros, files


# Report

def table(lines, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core-ir", default="build/signoff/cls_core/ir")
    parser.add_argument("--top-ir", default="build/signoff/jbig2_cls/ir")
    parser.add_argument("--core-def", help="the layout that the core's currents were solved on (default: IR/../layout/final.def)")
    parser.add_argument("--top-def", help="the layout that the top's currents were solved on (default: IR/../layout/final.def)")
    parser.add_argument("--lef-dir", action="append", help="folders that hold MASTER.lef of each macro")
    parser.add_argument("--tech-lef", help="technology LEF of the kit, compared with the typed figures")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the solved currents")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="factor on the limits")
    parser.add_argument("--report", default="build/density/current_density.rpt")
    arguments = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    if not arguments.lef_dir:
        arguments.lef_dir = [os.path.join(kit, "sg13g2_sram", "lef"), "build/cls_core"]
    arguments.tech_lef = arguments.tech_lef or os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    started = time.time()
    failures = Failures()

    # Hold the typed figures to the kit's technology LEF
    compare_tech_lef(arguments.tech_lef, failures)
    for directory in arguments.lef_dir:
        if not os.path.isdir(directory):
            failures.add(f"macro view folder {directory} is missing")

    levels = [
        ("cls_core", arguments.core_ir, arguments.core_def, ["VDD_CLS", "VSS"]),
        ("jbig2_cls", arguments.top_ir, arguments.top_def, ["VDD", "VDD_CLS", "VSS"]),
    ]
    checks = {}
    notes = {}
    layouts = {}
    macro_views = {}

    # Check every rail of each level on the layout it was solved on
    for level, ir_folder, def_path, nets in levels:
        def_path = def_path or os.path.join(ir_folder, os.pardir, "layout", "final.def")
        inputs = level_inputs(level, ir_folder, def_path, nets, arguments, failures)
        if inputs is None:
            continue
        layout, macros, files = inputs
        layouts[level] = layout
        macro_views[level] = macros
        for net in nets:
            if net not in files:
                continue
            path, resistors, power = files[net]
            print(f"{level} {net}: reading {path}", flush=True)
            rows = read_rows(path, failures)
            if rows is None:
                continue
            if resistors is not None and resistors != len(rows):
                failures.add(f"{path} holds {len(rows)} rows, and the solver's log counts {resistors} resistors")
            inner = layouts["cls_core"].get("design") if "cls_core" in layouts and level != "cls_core" else None
            check = NetCheck(level, net, layout, macros, arguments, failures, inner)
            checks[(level, net)] = (check, path, len(rows), power)
            if not rows:
                empty_rail(level, net, layout, macros, path, notes, failures)
                continue
            print(f"{level} {net}: checking {len(rows)} rows", flush=True)
            check.check(rows)
            if check.unresolved:
                for layer, start, end, milliamperes in check.unresolved[:10]:
                    failures.add(f"{level} {net}: {layer} row {check.where(start, end)} lies on no drawn shape of the rail")
                if len(check.unresolved) > 10:
                    failures.add(f"{level} {net}: {len(check.unresolved)} rows in all lie on no drawn shape of the rail")

    # Write the report
    lines = report(checks, layouts, macro_views, notes, arguments, failures)
    lines.append(f"Run time {time.time() - started:.0f} s.")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Report written to {arguments.report}")
    sys.exit(1 if failures.lines else 0)


def empty_rail(level, net, layout, macros, path, notes, failures):
    # The top's VDD_CLS is drawn only as squares over the core's ports, so the core's files hold its current
    core_ports = [(layer, rect) for layer, rect, instance, master in macro_pins(layout, macros, net)]
    shapes = [(layer, rect) for layer, rect, width, shape in layout["wires"][net]]
    covered = all(any(layer == port_layer and rect[0] >= port[0] and rect[1] >= port[1]
                      and rect[2] <= port[2] and rect[3] <= port[3] for port_layer, port in core_ports)
                  for layer, rect in shapes)
    if level == "jbig2_cls" and net == "VDD_CLS" and shapes and covered and not layout["placed_vias"][net]:
        notes[(level, net)] = (f"{path} holds only its header. The top's VDD_CLS is {len(shapes)} TopMetal1 squares over the core's "
                     "ports and nothing else, so its tap currents are taken from the core's VDD_CLS file.")
        return
    failures.add(f"{path} holds only its header, and {level} {net} has more than squares over the core's ports")


def report(checks, layouts, macro_views, notes, arguments, failures):
    lines = ["Supply current density of jbig2_cls and cls_core at 105 C", ""]
    lines.append(f"Limits: {SOURCE}.")
    lines.append(f"The typed figures were compared with DCCURRENTDENSITY AVERAGE of each layer in {arguments.tech_lef}.")
    lines.append("The kit states no current-density limit at 125 C, the temperature that the requirement names, so this "
                 "is no 125 C check. The ratios below show the margin against the 105 C figures only.")
    lines.append(f"Currents: the solver's static IR solution at the workload's own power, times {arguments.scale:g}.")
    if arguments.limit_scale != 1.0:
        lines.append(f"Limits multiplied by {arguments.limit_scale:g} for this run.")
    lines.append("A via array is judged by the sum of its rows' currents spread evenly over its cuts. The solver "
                 "splits an array into parallel parts that do not carry equal shares, so a single cut can carry more.")
    lines.append("")

    # List the inputs and how each row was resolved
    lines.append("Rows")
    for (level, net), (check, path, count, power) in checks.items():
        power_text = f", solved at {power * 1000:.1f} mW" if power is not None else ""
        lines.append(f"  {level} {net}: {count} rows in {path}{power_text}")
        for kind, number in sorted(check.counts.items()):
            lines.append(f"    {number:8d}  {kind}")
        if check.unresolved:
            lines.append(f"    {len(check.unresolved):8d}  on no drawn shape (failure)")
        if count:
            lines.append(f"    {check.single_cut_rows:8d}  via rows in all with no drawn via, each taken as one cut")
        if (level, net) in notes:
            lines.append(f"    {notes[(level, net)]}")
    lines.append("")

    # Tabulate the worst row of each layer
    lines.append("Worst segment or via array per level, rail and layer")
    rows = []
    overall = None
    for (level, net), (check, path, count, power) in checks.items():
        for layer in STACK:
            if layer not in check.worst.entries:
                continue
            ratio, (milliamperes, limit, size, where, kind) = check.worst.entries[layer]
            rows.append([level, net, layer, f"{milliamperes:.4f}", f"{limit:.3f}", f"{ratio:.3f}", size, kind, where])
            if overall is None or ratio > overall[0]:
                overall = (ratio, f"{level} {net} {layer} at {where}")
            if ratio > 1.0:
                failures.add(f"{level} {net} {layer}: the worst {milliamperes:.4f} mA against {limit:.3f} mA at {where}, "
                             f"{check.over[layer]} above the limit in all")
    table(lines, ["level", "rail", "layer", "mA", "limit mA", "ratio", "width/cuts", "shape", "at (um)"], rows)
    lines.append("")

    # Add the core's tap currents to the top's taps above them
    lines.append("TopMetal1 taps of the top, all of a tap's current through one 10 um section")
    tap_rows, array_rows = tap_tables(checks, layouts, macro_views, arguments, failures)
    table(lines, ["rail", "tap (um)", "core mA", "top mA", "total mA", "limit mA", "ratio"], tap_rows)
    for net in ("VDD", "VDD_CLS", "VSS"):
        check = checks.get(("jbig2_cls", net), (None,))[0]
        if check is not None and check.inner_current > 0.0:
            lines.append(f"The top's {net} current that enters the core's other ports ({check.inner_current:.3f} mA) reaches "
                         "the taps through the core's grid, which neither file holds, so it is added to every tap of the rail. "
                         "The core's own rows on that path leave it out.")
    lines.append("")
    lines.append("TopVia1 arrays under each tap, or the first on each side along its stripe where none is under it")
    table(lines, ["rail", "tap (um)", "level", "array at (um)", "place", "cuts", "mA per cut", "limit mA", "ratio"], array_rows)
    if tap_rows:
        worst_tap = max(tap_rows, key=lambda row: float(row[-1]))
        lines.append(f"Worst tap ratio {worst_tap[-1]}, {worst_tap[0]} tap at {worst_tap[1]}.")
    if array_rows:
        worst_array = max(array_rows, key=lambda row: float(row[-1]))
        lines.append(f"Worst TopVia1 array by a tap {worst_array[-1]}, {worst_array[0]} array at {worst_array[3]} "
                     f"in {worst_array[2]}.")
    lines.append("")

    if overall is not None:
        lines.append(f"Worst ratio of any row or array {overall[0]:.3f}, {overall[1]}.")
    if failures.lines:
        lines.append(f"Result: FAIL, {len(failures.lines)} problem{'s' if len(failures.lines) != 1 else ''}:")
        lines.extend(f"  {line}" for line in failures.lines)
    else:
        lines.append("Result: PASS at 105 C. The kit states no limit at 125 C, so none was checked.")
    return lines


def tap_tables(checks, layouts, macro_views, arguments, failures):
    tap_rows, array_rows = [], []
    top = layouts.get("jbig2_cls")
    core = layouts.get("cls_core")
    if top is None or core is None:
        return tap_rows, array_rows
    instances = [component for component in top["components"].values() if component[0] == core.get("design")]
    if len(instances) != 1 or core.get("design") not in macro_views["jbig2_cls"]:
        failures.add("the top holds no single placed core with a LEF view, so the taps cannot be matched")
        return tap_rows, array_rows
    instance = instances[0]
    view = macro_views["jbig2_cls"][core["design"]]
    dbu = top["dbu"]
    for net in ("VDD", "VDD_CLS", "VSS"):
        if ("jbig2_cls", net) not in checks:
            continue
        top_check = checks[("jbig2_cls", net)][0]
        core_check = checks.get(("cls_core", net), (None,))[0]
        if not top_check.taps:
            failures.add(f"jbig2_cls {net} has no TopMetal1 port to take as a tap")
        for number, tap in enumerate(top_check.taps):
            centre = f"({(tap[0] + tap[2]) / 2 / dbu:.2f}, {(tap[1] + tap[3]) / 2 / dbu:.2f})"
            core_current = 0.0
            core_tap = None
            if core_check is not None:
                for core_number, core_rect in enumerate(core_check.taps):
                    placed = place(core_rect, instance, view["size"], view["origin"])
                    if placed[0] < tap[2] and placed[2] > tap[0] and placed[1] < tap[3] and placed[3] > tap[1]:
                        core_current += core_check.tap_current[core_number]
                        core_tap = core_number
            if net == "VDD_CLS" and core_tap is None:
                failures.add(f"VDD_CLS tap at {centre} of the top lies over no port of the core")
            top_current = top_check.tap_current[number] + top_check.inner_current
            total = core_current + top_current
            limit = WIRE_LIMITS["TopMetal1"][3] * narrow_side(tap) / dbu * arguments.limit_scale
            ratio = total / limit
            tap_rows.append([net, centre, f"{core_current:.3f}", f"{top_current:.3f}", f"{total:.3f}",
                             f"{limit:.1f}", f"{ratio:.3f}"])
            if ratio > 1.0:
                failures.add(f"tap of {net} at {centre}: {total:.3f} mA against {limit:.1f} mA")
            sides = [("jbig2_cls", top_check, number)]
            if core_tap is not None:
                sides.append(("cls_core", core_check, core_tap))
            for level, check, tap_number in sides:
                for place_name, via_number in check.tap_arrays(tap_number):
                    via = check.vias[via_number]
                    per_cut, limit, ratio = check.array_ratio(via_number)
                    array_rows.append([net, centre, level, f"({via['x'] / dbu:.2f}, {via['y'] / dbu:.2f})", place_name,
                                       via["cuts"], f"{per_cut:.4f}", f"{limit:.3f}", f"{ratio:.3f}"])
    return tap_rows, array_rows


if __name__ == "__main__":
    main()
