#!/usr/bin/env python3
"""Check that the hand-off views of the block agree."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

DIRECTIONS = {"input", "output", "inout"}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)
        print(f"  FAIL {message}", flush=True)


def compare_pins(failures, label, reference, other, other_label):
    """Compare two {pin: direction} maps and report each difference."""
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    for name in missing[:10]:
        failures.add(f"{label}: pin {name} is missing from {other_label}")
    for name in extra[:10]:
        failures.add(f"{label}: {other_label} has pin {name}, which the LEF lacks")
    if len(missing) > 10 or len(extra) > 10:
        failures.add(f"{label}: {len(missing)} pins missing from and {len(extra)} extra in {other_label}")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            failures.add(f"{label}: pin {name} is {reference[name]} in the LEF and {other[name]} in {other_label}")


# LEF

def read_lef(path, macro):
    """Size, origin, foreign offset and pins {name: {direction, use, ports [(layer, box)]}} of a macro."""
    found = {"size": None, "origin": (0.0, 0.0), "foreign": (0.0, 0.0), "pins": {}}
    inside = False
    section = None
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if not inside:
            inside = key == "MACRO" and words[1:2] == [macro]
            continue
        if pin is None and section is None:
            if key == "END" and words[1:2] == [macro]:
                break
            if key == "SIZE":
                found["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                found["origin"] = (float(words[1]), float(words[2]))
            elif key == "FOREIGN" and len(words) >= 4 and words[3] != ";":
                found["foreign"] = (float(words[2]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
            elif key == "OBS":
                section = "OBS"
        elif section == "OBS":
            if key == "END":
                section = None
        elif section == "PORT":
            if key == "END":
                section = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)][-4:]
                if len(values) != 4:
                    raise SystemExit(f"{path}:{number}: unparsed RECT")
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                pin["ports"].append((layer, box))
            elif key not in {"CLASS", "MASK", "WIDTH", ";"}:
                raise SystemExit(f"{path}:{number}: unparsed port geometry '{key}'")
        else:
            if key == "END" and words[1:2] == [pin["name"]]:
                found["pins"][pin["name"]] = pin
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif key == "USE":
                pin["use"] = words[1].upper()
            elif key == "PORT":
                section = "PORT"
    if not inside:
        raise SystemExit(f"{path}: no MACRO {macro}")
    if found["size"] is None:
        raise SystemExit(f"{path}: MACRO {macro} has no SIZE")
    return found


def is_supply(pin):
    return pin["use"] in {"POWER", "GROUND"}


# Verilog

def read_netlist(path, module):
    """Ports {name: direction} with bus bits expanded, and the instance names of a module."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no module {module}")
    listed = {name.strip() for name in match.group(1).split(",") if name.strip()}
    body = match.group(2)

    ports = {}
    declared = set()
    instances = set()
    declaration = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", re.S)
    instance = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for statement in body.split(";"):
        statement = statement.strip()
        found = declaration.fullmatch(statement)
        if found:
            direction, msb, lsb, names = found.groups()
            for name in (name.strip() for name in names.split(",")):
                if not name:
                    continue
                declared.add(name)
                bare = name[1:] if name.startswith("\\") else name
                if msb is None:
                    ports[bare] = direction
                else:
                    step = 1 if int(lsb) >= int(msb) else -1
                    for bit in range(int(msb), int(lsb) + step, step):
                        ports[f"{bare}[{bit}]"] = direction
            continue
        found = instance.match(statement)
        if found and found.group(1) not in {"wire", "assign", "reg", "supply0", "supply1"}:
            name = found.group(2)
            instances.add(name[1:] if name.startswith("\\") else name)
    if listed != declared:
        raise SystemExit(f"{path}: ports without a declaration: {', '.join(sorted(listed ^ declared)[:5])}")
    return ports, instances


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(unquote(value) for value in tokens[position + 1:end])
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                names = [unquote(value) for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.children.append(body(Group(name, names)))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise SystemExit(f"{path}: unparsed Liberty near '{name} {tokens[position]}'")
        raise SystemExit(f"{path}: Liberty ends inside a group")

    if tokens[:1] != ["library"]:
        raise SystemExit(f"{path}: no library group")
    position = 1
    end = tokens.index(")", position)
    names = [unquote(value) for value in tokens[position + 1:end] if value != ","]
    position = end + 2
    return body(Group("library", names))


def read_liberty(path, cell_name):
    """Pins {name: direction} with bus bits expanded, and pg pins {name: pg_type} of a cell."""
    library = parse_liberty(path)
    types = {}
    for child in library.children:
        if child.kind == "type":
            types[child.names[0]] = (int(child.attributes["bit_from"]), int(child.attributes["bit_to"]))
    cells = [child for child in library.children if child.kind == "cell" and child.names == [cell_name]]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells named {cell_name}")

    pins = {}
    supplies = {}
    for child in cells[0].children:
        if child.kind == "pin":
            for name in child.names:
                pins[name] = child.attributes.get("direction")
        elif child.kind == "pg_pin":
            supplies[child.names[0]] = child.attributes.get("pg_type")
        elif child.kind == "bus":
            bus = child.names[0]
            kind = child.attributes.get("bus_type")
            if kind not in types:
                raise SystemExit(f"{path}: bus {bus} has no type")
            first, last = types[kind]
            step = 1 if last >= first else -1
            bits = {f"{bus}[{bit}]": child.attributes.get("direction") for bit in range(first, last + step, step)}
            for member in child.children:
                if member.kind != "pin":
                    continue
                for name in member.names:
                    if name not in bits:
                        raise SystemExit(f"{path}: pin {name} lies outside bus {bus}")
                    bits[name] = member.attributes.get("direction", bits[name])
            pins.update(bits)
    for name, direction in pins.items():
        if direction not in DIRECTIONS:
            raise SystemExit(f"{path}: pin {name} has no direction")
    return pins, supplies


# GDS

def read_layer_map(path):
    """{(LEF layer, purpose): [(GDS layer, datatype)]} with purposes PIN and NAME, and the boundary layer."""
    pins = {}
    boundary = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) != 4:
            continue
        name, purposes, layer, datatype = words
        target = (int(layer), int(datatype))
        if name == "NAME":
            pins.setdefault((purposes.split("/")[0], "NAME"), []).append(target)
        elif name == "DIEAREA":
            boundary = target
        elif "PIN" in purposes.split(","):
            pins.setdefault((name, "PIN"), []).append(target)
    return pins, boundary


def outline(lef):
    """Box of a macro in the coordinates of its layout."""
    width, height = lef["size"]
    x, y = (-(origin + foreign) if origin + foreign else 0.0 for origin, foreign in zip(lef["origin"], lef["foreign"]))
    return (x, y, x + width, y + height)


def same_box(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def check_gds(failures, path, top_name, lef, block_name, block_lef, layer_map):
    pins_map, boundary_layer = read_layer_map(layer_map)
    layout = db.Layout()
    layout.read(str(path))
    tolerance = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        failures.add(f"GDS: top cells are {tops}, not {top_name} alone")
        return
    top = layout.cell(top_name)

    # Outline against the LEF's SIZE, ORIGIN and FOREIGN
    expected = outline(lef)
    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    print(f"  GDS {top_name} spans {found}, LEF {expected}")
    if not same_box(found, expected, tolerance):
        failures.add(f"GDS: {top_name} spans {found}, the LEF {expected}")
    if boundary_layer:
        index = layout.find_layer(*boundary_layer)
        shapes = [] if index is None else [shape.dbbox() for shape in top.shapes(index).each()]
        boxes = [(shape.left, shape.bottom, shape.right, shape.top) for shape in shapes]
        if not any(same_box(item, expected, tolerance) for item in boxes):
            failures.add(f"GDS: no boundary {expected} on layer {boundary_layer[0]}/{boundary_layer[1]}, found {boxes[:3]}")

    # Pin shapes and labels of every LEF port
    labels = {}
    shapes = {}
    for (lef_layer, purpose), targets in pins_map.items():
        for target in targets:
            index = layout.find_layer(*target)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if purpose == "NAME" and shape.is_text():
                    labels.setdefault(lef_layer, []).append((shape.text_string, shape.text_dpos))
                elif purpose == "PIN" and not shape.is_text():
                    shapes.setdefault(lef_layer, []).append(shape.dbbox())
    supplies = 0
    for name, pin in sorted(lef["pins"].items()):
        for layer, rect in pin["ports"]:
            covered = any(item.left <= rect[0] + tolerance and item.bottom <= rect[1] + tolerance
                          and item.right >= rect[2] - tolerance and item.top >= rect[3] - tolerance
                          for item in shapes.get(layer, []))
            labelled = any(text == name and rect[0] - tolerance <= point.x <= rect[2] + tolerance
                           and rect[1] - tolerance <= point.y <= rect[3] + tolerance
                           for text, point in labels.get(layer, []))
            if not covered:
                failures.add(f"GDS: no pin shape of {name} on {layer} over {rect}")
            if not labelled:
                failures.add(f"GDS: no label {name} on {layer} within {rect}")
        if is_supply(pin):
            supplies += len(pin["ports"])
    print(f"  GDS pin shapes and labels checked for {len(lef['pins'])} LEF pins, {supplies} supply ports among them")

    # The block's own layout, merged in its outline
    block = layout.cell(block_name)
    if block is None or block.child_cells() == 0:
        failures.add(f"GDS: {block_name} is missing or holds no cells, so its layout was not merged")
        return
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
    if placed != 1:
        failures.add(f"GDS: {top_name} places {block_name} {placed} times")
    box = block.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    if not same_box(found, outline(block_lef), tolerance):
        failures.add(f"GDS: {block_name} spans {found}, its LEF {outline(block_lef)}")
    empty = sorted(layout.cell(index).name for index in block.called_cells() if layout.cell(index).is_empty())
    print(f"  GDS {block_name} holds {block.child_cells()} kinds of cells, {len(empty)} of all below it empty: {', '.join(empty[:3])}")
    if any(name.startswith("sg13g2_") or name == block_name for name in empty):
        failures.add(f"GDS: cells of {block_name} have no layout: {', '.join(empty[:5])}")


# Level and set checks

def check_level(failures, folder, level, corners, lef):
    print(f"{level}: LEF, netlist and Liberty pins", flush=True)
    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if not is_supply(pin)}
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if is_supply(pin)}
    ports, instances = read_netlist(folder / f"{level}.v", level)
    print(f"  LEF {len(signals)} signal and {len(supplies)} supply pins, netlist {len(ports)} ports")
    compare_pins(failures, level, signals, ports, "the netlist")
    for corner in corners:
        pins, pg_pins = read_liberty(folder / f"{level}_{corner}.lib", level)
        print(f"  Liberty {corner}: {len(pins)} pins, {len(pg_pins)} supply pins")
        compare_pins(failures, level, signals, pins, f"the {corner} Liberty")
        if pg_pins:
            kinds = {name: ("GROUND" if "ground" in (kind or "") else "POWER") for name, kind in pg_pins.items()}
            compare_pins(failures, f"{level} supplies", supplies, kinds, f"the {corner} Liberty")
    return ports, instances, supplies


def check_spef(failures, path, level):
    design = None
    unit = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT "):
                unit = line.split(None, 1)[1].strip()
            if number > 100 or (design and unit):
                break
    print(f"  {path.name}: design {design}, capacitance unit {unit}")
    if design != level or unit is None:
        failures.add(f"{path.name}: design {design} and capacitance unit {unit}, expected design {level}")


def check_release(failures, path, top):
    """The release file names the design, release, commit, changed files and register map ID once each."""
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2 or parts[0] in fields:
            failures.add(f"{path.name}:{number}: not one new key and one value: {line.strip()}")
            continue
        fields[parts[0]] = parts[1]
    print(f"  {path.name}: " + ", ".join(f"{key} {value}" for key, value in fields.items()))
    keys = ["design", "release", "commit", "changed_files", "register_map_id"]
    for key in keys:
        if key not in fields:
            failures.add(f"{path.name}: no {key}")
    for key in sorted(set(fields) - set(keys)):
        failures.add(f"{path.name}: unknown key {key}")
    if fields.get("design", top) != top:
        failures.add(f"{path.name}: design {fields['design']}, expected {top}")
    if "release" in fields and not re.fullmatch(r"\d+\.\d+", fields["release"]):
        failures.add(f"{path.name}: release {fields['release']} is not MAJOR.MINOR")
    if "commit" in fields and not re.fullmatch(r"[0-9a-f]{7,40}", fields["commit"]):
        failures.add(f"{path.name}: commit {fields['commit']} is no commit hash")
    if "changed_files" in fields and not fields["changed_files"].isdigit():
        failures.add(f"{path.name}: changed_files {fields['changed_files']} is no count")
    if "register_map_id" in fields and not re.fullmatch(r"0x[0-9A-Fa-f]{8}", fields["register_map_id"]):
        failures.add(f"{path.name}: register_map_id {fields['register_map_id']} is no 32-bit hexadecimal value")


def check_sdc(failures, path, ports, instances):
    text = path.read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\b", line) or re.search(r"(^|[\s{\"])/(opt|work|home|tmp|usr|var)/", line):
            failures.add(f"{path.name}:{number}: not stand-alone: {line.strip()}")
    unknown_ports = sorted({name for name in re.findall(r"get_ports \{([^}]*)\}", text)
                            for name in name.split() if name not in ports})
    unknown_pins = sorted({name for group in re.findall(r"get_pins \{([^}]*)\}", text)
                           for name in group.split() if name.rsplit("/", 1)[0] not in instances})
    print(f"  {path.name}: {len(re.findall(r'get_ports', text))} port and {len(re.findall(r'get_pins', text))} pin references")
    for name in unknown_ports[:10]:
        failures.add(f"{path.name}: port {name} is not in the netlist")
    for name in unknown_pins[:10]:
        failures.add(f"{path.name}: pin {name} has no instance in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the hand-off set")
    parser.add_argument("--top", default="jbig2_cls")
    parser.add_argument("--block", default="cls_core")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "standby", "shift"])
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    args = parser.parse_args()
    folder = args.dir
    top, block = args.top, args.block
    failures = Failures()

    # Files of the set, and nothing else
    expected = {f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.upf", f"{top}.release", f"{block}.lef", f"{block}.v"}
    for corner in args.corners:
        expected |= {f"{level}_{corner}.{kind}" for level in (top, block) for kind in ("lib", "spef")}
    expected |= {f"{top}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners}
    present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
    print(f"Hand-off set in {folder}: {len(present)} files, {len(expected)} expected", flush=True)
    for name in sorted(expected - present):
        failures.add(f"{name} is missing")
    for name in sorted(present - expected):
        failures.add(f"{name} is no view of the set")
    for name in sorted(expected & present):
        if (folder / name).stat().st_size == 0:
            failures.add(f"{name} is empty")
    if failures.items:
        print(f"HANDOFF CHECK FAILED: {len(failures.items)} faults")
        return 1

    # Pins of both levels
    top_lef = read_lef(folder / f"{top}.lef", top)
    block_lef = read_lef(folder / f"{block}.lef", block)
    ports, instances, supplies = check_level(failures, folder, top, args.corners, top_lef)
    check_level(failures, folder, block, args.corners, block_lef)

    # Supplies of the power intent
    print(f"{top}: supplies of the UPF", flush=True)
    upf = set(re.findall(r"^\s*create_supply_port\s+(\S+)", (folder / f"{top}.upf").read_text(), re.M))
    print(f"  UPF supply ports {sorted(upf)}, LEF supply pins {sorted(supplies)}")
    if upf != set(supplies):
        failures.add(f"UPF supply ports {sorted(upf)} differ from the LEF supply pins {sorted(supplies)}")

    # Release
    print(f"{top}: release", flush=True)
    check_release(failures, folder / f"{top}.release", top)

    # Parasitics and constraints
    print("Parasitics and constraints", flush=True)
    for corner in args.corners:
        for level in (top, block):
            check_spef(failures, folder / f"{level}_{corner}.spef", level)
    for mode in args.modes:
        for corner in args.corners:
            check_sdc(failures, folder / f"{top}_{mode}_{corner}.sdc", ports, instances)

    # Layout against the abstract
    print(f"{top}: GDS against the LEF", flush=True)
    check_gds(failures, folder / f"{top}.gds", top, top_lef, block, block_lef, args.map)

    if failures.items:
        print(f"HANDOFF CHECK FAILED: {len(failures.items)} faults")
        return 1
    print("HANDOFF CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
