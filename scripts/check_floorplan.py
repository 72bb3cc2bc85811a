#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import glob
import os
import re
import sys

# Targets of the floorplan
KEEPOUT_PIN = 10.0
KEEPOUT_OTHER = 5.0
# Placed cells over the free row area: the outline's 62% starting utilization plus 10 points for the scan
# flops, taps, ties, spares and the placement's repair buffers
MAX_UTILIZATION = {"cls_core": 72.0, "jbig2_cls": 72.0}
ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_TAPS = {"cls_core": {"VDD_CLS": 6, "VSS": 6}, "jbig2_cls": {"VDD": 4, "VDD_CLS": 6, "VSS": 6}}
ALWAYS_ON_COLUMN = 80.0
BLOCK_INSET = 10.0

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}
FLIP = {"R0": {}, "MX": {"south": "north", "north": "south"}, "MY": {"west": "east", "east": "west"},
        "R180": {"south": "north", "north": "south", "west": "east", "east": "west"}}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def check(self, name, ok, message):
        word = "PASS" if ok else "FAIL"
        line = f"{word} {name}: {message}"
        print(line, flush=True)
        self.lines.append(line)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def read_lef_macros(paths):
    """Size, pins and pin edge of each macro in the LEF files"""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            pins = {}
            signal_points = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
                pin_name, pin_body = pin.group(1), pin.group(2)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin_name] = use.group(1) if use else "SIGNAL"
                if pins[pin_name] == "SIGNAL":
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                        x0, y0, x1, y1 = map(float, rect.groups())
                        signal_points.append(((x0 + x1) / 2, (y0 + y1) / 2))
            macros[name] = {"width": width, "height": height, "pins": pins,
                            "class": (re.search(r"CLASS\s+(\w+)", body) or [None, "CORE"])[1],
                            "pin_side": pin_side(signal_points, width, height)}
    return macros


def pin_side(points, width, height):
    if not points:
        return None
    distances = {"south": 0.0, "north": 0.0, "west": 0.0, "east": 0.0}
    for x, y in points:
        distances["south"] += y
        distances["north"] += height - y
        distances["west"] += x
        distances["east"] += width - x
    side = min(distances, key=distances.get)
    return side if distances[side] / len(points) < 1.0 else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))

    components = {}
    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else None,
        }

    pins = []
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)(.*?)(?=\+\s+PORT|\Z)", statement, re.S):
            layer = port.group(1)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port.group(6))
            x0, y0, x1, y1 = (float(v) / units for v in port.group(2, 3, 4, 5))
            px, py = (float(place.group(1)) / units, float(place.group(2)) / units) if place else (0.0, 0.0)
            pins.append({"name": match.group(1).replace("\\", ""), "net": match.group(2),
                         "use": use.group(1) if use else "SIGNAL", "layer": layer,
                         "box": (px + x0, py + y0, px + x1, py + y1)})

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section("BLOCKAGES")):
        blockages.append(tuple(float(v) / units for v in match.groups()))

    connected = {}
    for statement in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            connected[(inst.replace("\\", ""), pin)] = net

    layers_used = set(re.findall(r"\b(?:LAYER|NEW|ROUTED|FIXED|COVER|SHIELD)\s+(TopMetal\d|Metal\d)\b", text))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "connected": connected, "layers_used": layers_used}


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(inner, outer, tolerance=1e-3):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance and
            inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def component_box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def keepout_box(box, side):
    grow = {edge: KEEPOUT_OTHER for edge in ("south", "north", "west", "east")}
    grow[side] = KEEPOUT_PIN
    return (box[0] - grow["west"], box[1] - grow["south"], box[2] + grow["east"], box[3] + grow["north"])


def covered(box, rects, tolerance=1e-3):
    """Whether the union of rects covers box, by sampling on the rects' own edges"""
    xs = sorted({box[0], box[2]} | {r[i] for r in rects for i in (0, 2) if box[0] < r[i] < box[2]})
    ys = sorted({box[1], box[3]} | {r[i] for r in rects for i in (1, 3) if box[1] < r[i] < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] - tolerance <= x <= r[2] + tolerance and r[1] - tolerance <= y <= r[3] + tolerance for r in rects):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MAX_UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    parser.add_argument("--sram", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram"))
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()

    results = Results()
    try:
        run_checks(args, results)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        results.check("inputs", False, f"could not run: {error}")

    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(results.lines + [f"{results.passed} passed, {results.failed} failed"]) + "\n")
    return 1 if results.failed or not results.passed else 0


def run_checks(args, results):
    settings = read_settings(args.settings)
    print(f"Reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    lefs = [os.path.join(args.platform, "lef/sg13g2_stdcell.lef")]
    lefs += glob.glob(os.path.join(args.sram, "lef/RM_IHPSG13_1P_*.lef")) + args.block_lef
    macros = read_lef_macros(lefs)
    components = design["components"]
    die = design["die"]

    # Every instance placed
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    results.check("masters", not unknown, f"{len(unknown)} masters without a LEF view {unknown[:5]}")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    results.check("placed", not unplaced and len(components) > 0,
                  f"{len(components)} instances, {len(unplaced)} unplaced {unplaced[:5]}")
    if unknown or unplaced:
        return

    hard = {name: c for name, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    memories = {name: c for name, c in hard.items() if c["master"].startswith("RM_IHPSG13_")}
    boxes = {name: component_box(c, macros[c["master"]]) for name, c in hard.items()}

    # Utilization over the free area: rows less the placement blockages on them
    row_boxes = [(x, y, x + width, y + 3.78) for x, y, width in design["rows"]]
    row_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in row_boxes)
    blocked = 0.0
    for blockage in design["blockages"]:
        blocked += sum(overlap(blockage, row) for row in row_boxes)
    free_area = row_area - blocked
    cell_area = 0.0
    for c in components.values():
        macro = macros[c["master"]]
        if macro["class"] == "CORE" and not re.search(r"fill|decap", c["master"]):
            cell_area += macro["width"] * macro["height"]
    utilization = 100.0 * cell_area / free_area if free_area > 0 else 100.0
    limit = MAX_UTILIZATION[args.level]
    results.check("utilization", utilization <= limit,
                  f"{utilization:.1f}% of the free area ({cell_area:.0f} of {free_area:.0f} um2), limit {limit}%")

    # Memories: inside the core rows' span, no overlap, no rotation, keep-outs held
    die_box = tuple(die)
    for name, box in boxes.items():
        if not inside(box, die_box):
            results.check("macro inside die", False, f"{name} lies outside the die")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 0]
    results.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:3]}")

    core_cells = [(name, c) for name, c in components.items() if macros[c["master"]]["class"] == "CORE"]
    bad_keepout = []
    bad_blockage = []
    bad_orient = []
    for name, c in memories.items():
        macro = macros[c["master"]]
        if c["orient"] not in FLIP or macro["pin_side"] in ("west", "east"):
            bad_orient.append(f"{name} turned {c['orient']}")
            continue
        side = FLIP[c["orient"]].get(macro["pin_side"], macro["pin_side"])
        c["pin_side"] = side
        keepout = keepout_box(boxes[name], side)
        if not covered(keepout, design["blockages"]):
            bad_blockage.append(name)
        for cell_name, cell in core_cells:
            cell_macro = macros[cell["master"]]
            cell_box = (cell["x"], cell["y"], cell["x"] + cell_macro["width"], cell["y"] + cell_macro["height"])
            if overlap(cell_box, keepout) > 1e-6:
                bad_keepout.append(f"{cell_name} in the keep-out of {name}")
                break
    results.check("keep-out blockages", not bad_blockage,
                  f"{len(memories)} memories, {len(bad_blockage)} without a {KEEPOUT_PIN:g}/{KEEPOUT_OTHER:g} um blockage {bad_blockage[:3]}")
    results.check("keep-out cells", not bad_keepout, f"{len(bad_keepout)} memories with cells in their keep-out {bad_keepout[:3]}")

    # Pin edge facing a channel: a row beyond the keep-out, no macro or die edge in the way
    for name, c in memories.items():
        if "pin_side" not in c:
            continue
        box = boxes[name]
        middle_x = (box[0] + box[2]) / 2
        reach = KEEPOUT_PIN + 20.0
        probe_y = box[1] - reach if c["pin_side"] == "south" else box[3] + reach
        probe = (middle_x - 1, probe_y - 1, middle_x + 1, probe_y + 1)
        on_row = any(overlap(probe, row) > 0 for row in row_boxes)
        blocked_by = [other for other, other_box in boxes.items() if other != name and overlap(probe, other_box) > 0]
        if not on_row or blocked_by:
            bad_orient.append(f"{name} ({c['orient']}, pins {c['pin_side']}) faces {'a macro' if blocked_by else 'no rows'}")
    results.check("memory orientation", not bad_orient, f"{len(bad_orient)} memories whose pin edge faces no channel {bad_orient[:3]}")

    # Routing layers, in the settings and in the layout
    order = ALLOWED_LAYERS + ["TopMetal2"]
    wrong = []
    for key in ("min_route_layer", "max_route_layer", "max_clock_layer"):
        value = settings.get(key)
        if value not in ALLOWED_LAYERS:
            wrong.append(f"{key}={value}")
    if settings.get("min_route_layer") in order and settings.get("max_route_layer") in order:
        if order.index(settings["min_route_layer"]) > order.index(settings["max_route_layer"]):
            wrong.append("min_route_layer above max_route_layer")
    results.check("routing layers in settings", not wrong, f"Metal1 to TopMetal1 only {wrong}")
    results.check("no TopMetal2", "TopMetal2" not in design["layers_used"],
                  f"layers in the layout: {sorted(design['layers_used'])}")

    # Scan: every flop a scan flop with its enable connected, or exempt
    exempt = settings.get("scan_exempt", "").split()
    flops = [(name, c) for name, c in core_cells if {"CLK", "D"} <= set(macros[c["master"]]["pins"])]
    plain = [name for name, c in flops if "SCE" not in macros[c["master"]]["pins"]
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt)]
    loose = [name for name, c in flops if "SCE" in macros[c["master"]]["pins"]
             and ((name, "SCE") not in design["connected"] or (name, "SCD") not in design["connected"])]
    results.check("scan flops", flops and not plain,
                  f"{len(flops)} flops, {len(plain)} neither scan nor exempt {plain[:3]}")
    results.check("scan pins connected", not loose, f"{len(loose)} scan flops with SCE or SCD open {loose[:3]}")

    # Signal pins on their edges
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    results.check("signal pins", len(signal_pins) > 0, f"{len(signal_pins)} signal pins")
    check_pin_sides(args.level, die, signal_pins, boxes, results)

    # Supply taps on TopMetal1, and ground joins on the west edge only
    for net, count in SUPPLY_TAPS[args.level].items():
        shapes = [p for p in design["pins"] if p["net"] == net and p["use"] in ("POWER", "GROUND")]
        taps = [p for p in shapes if p["layer"] == "TopMetal1"]
        others = [p for p in shapes if p["layer"] != "TopMetal1"]
        stray = [p for p in others if net != "VSS" or edge_of(p["box"], die) != "west"]
        ok = len(taps) == count and not stray
        message = f"{len(taps)} TopMetal1 pins of {net}, {count} expected, {len(others) - len(stray)} west-edge joins, {len(stray)} stray"
        if ok and args.level == "jbig2_cls" and net == "VDD":
            ok = all(p["box"][2] <= ALWAYS_ON_COLUMN + 1e-3 for p in taps)
            message += ", in the always-on column" if ok else ", some outside the always-on column"
        results.check(f"supply taps {net}", ok, message)


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pin_sides(level, die, pins, boxes, results):
    height = die[3] - die[1]
    width = die[2] - die[0]
    wrong = []
    for pin in pins:
        name = pin["name"]
        box = pin["box"]
        edge = edge_of(box, die)
        middle_y = (box[1] + box[3]) / 2
        middle_x = (box[0] + box[2]) / 2
        if level == "cls_core":
            expected = "west"
            if edge == expected and re.match(r"(s_axis_|cfg_|raster_)", name) and middle_y < die[1] + height / 2:
                wrong.append(f"{name} not in the north half")
            elif edge == expected and name.startswith("m_axis_") and middle_y > die[1] + height / 2:
                wrong.append(f"{name} not in the south half")
            elif edge == expected and name == "clk" and not die[1] + height / 4 < middle_y < die[1] + 3 * height / 4:
                wrong.append("clk not in the middle")
        else:
            if name.startswith("s_axis_"):
                expected = "north"
            elif name.startswith("m_axis_"):
                expected = "south"
            else:
                expected = "west"
            if expected in ("north", "south") and middle_x > die[0] + width / 3:
                wrong.append(f"{name} east of the west third")
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge, not {expected}")
    results.check("pin sides", not wrong, f"{len(pins)} pins, {len(wrong)} misplaced {wrong[:3]}")

    if level == "jbig2_cls":
        blocks = [box for name, box in boxes.items() if "u_core" in name]
        expected = (die[0] + ALWAYS_ON_COLUMN + BLOCK_INSET, die[1] + BLOCK_INSET, die[2] - BLOCK_INSET, die[3] - BLOCK_INSET)
        ok = len(blocks) == 1 and all(abs(a - b) < 0.5 for a, b in zip(blocks[0], expected))
        results.check("block position", ok, f"u_core at {blocks[0] if blocks else None}, expected {expected}")


if __name__ == "__main__":
    sys.exit(main())
