#!/usr/bin/env python3
"""Supply and place check of the spare cells that a change list uses."""

import argparse
import os
import re
import sys

CHANGE_WORDS = {"metal_only": (1, 1), "net": (2, 2), "connect": (3, 3), "expect": (3, None),
                "resize": (3, 3), "buffer": (4, None), "repair": (3, 3)}
SPARE_NAME = re.compile(r"spare_(?P<group>.+?)_(?P<kit>\d+)_(?P<cell>.+)_(?P<index>\d+)")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    if not os.path.isfile(path):
        fail(f"settings {path} not found")
    text = open(path).read()
    kits = {}
    match = re.search(r"array set spare_kits \{(.*?)\n\}", text, re.S)
    if not match:
        fail(f"{path} sets no spare_kits")
    for kit, cells in re.findall(r"(\w+)\s+\{([^}]*)\}", match.group(1)):
        words = cells.split()
        kits[kit] = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    groups = {}
    match = re.search(r"set spare_groups \{(.*?)\n\}", text, re.S)
    if not match:
        fail(f"{path} sets no spare_groups")
    for group, kit, count in re.findall(r"^\s*\{(\w+)\s+(\w+)\s+(\d+)\s", match.group(1), re.M):
        if kit not in kits:
            fail(f"{path}: group {group} takes kit {kit}, which spare_kits lacks")
        groups[group] = (kit, int(count))
    if not groups:
        fail(f"{path}: no spare group found")
    return kits, groups


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "power": set(), "class": ""}
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and pin and words[:2] == ["USE", "POWER"]:
                macros[macro]["power"].add(pin)
    if not macros:
        fail("no macro found in the LEF files")
    return macros


def read_changes(path):
    if not os.path.isfile(path):
        fail(f"change list {path} not found")
    changes = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command = words[0]
        if command not in CHANGE_WORDS:
            fail(f"{path}:{number}: unknown change '{command}'")
        least, most = CHANGE_WORDS[command]
        if len(words) < least or (most is not None and len(words) > most):
            fail(f"{path}:{number}: {command} takes {least - 1}{'' if most == least else ' or more'} words")
        if command == "connect" and "/" not in words[1]:
            fail(f"{path}:{number}: connect takes INSTANCE/PIN NET")
        changes.append((number, command, words[1:]))
    return changes


# Statements of one DEF section, each as its words
# Past the first '+' only a few words are kept, which hold USE but not the routing.
def def_statements(handle, keep_all=False):
    words = []
    extra = None
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if extra is None or extra < 4:
            for word in stripped.split():
                if extra is not None:
                    if extra >= 4:
                        break
                    extra += 1
                elif word == "+" and not keep_all:
                    extra = 0
                words.append(word)
        if stripped.endswith(";"):
            if words and words[0] == "-":
                yield words
            words = []
            extra = None


def connections(words):
    found = []
    end = words.index("+") if "+" in words else len(words)
    index = 2
    while index < end:
        if words[index] == "(":
            found.append((plain(words[index + 1]), plain(words[index + 2])))
            index = words.index(")", index) + 1
        else:
            index += 1
    return found


def read_def(path, wanted_nets):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    design = {"units": None, "rows": [], "components": {}, "supplies": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((y, x, x + count * step))
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, keep_all=True):
                    place = None
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in statement:
                            index = statement.index(keyword)
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    design["components"][plain(statement[1])] = (statement[2], place)
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(handle):
                    use = statement[statement.index("USE") + 1] if "USE" in statement else ""
                    design["supplies"][plain(statement[1])] = (use, connections(statement))
            elif words[0] == "NETS":
                for statement in def_statements(handle):
                    name = plain(statement[1])
                    if name in wanted_nets:
                        design["nets"][name] = connections(statement)
    if design["units"] is None or not design["components"] or not design["supplies"]:
        fail(f"{path} lacks its units, components or special nets")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and block LEF files")
    parser.add_argument("--supply", required=True, help="power net of the level's spares and the logic they join")
    parser.add_argument("--column", action="store_true", help="spares must stand in the always-on column")
    parser.add_argument("--clamp-group", default="clamps", help="spare group that may drive or take a block's pins")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    kits, groups = read_settings(arguments.settings)
    macros = read_lefs(arguments.lef)
    changes = read_changes(arguments.changes)
    print(f"Read {len(changes)} changes from {arguments.changes}", flush=True)

    # Pins that the list moves, and the nets that it names
    new_nets = {plain(words[0]) for _, command, words in changes if command == "net"}
    moves = {}
    for number, command, words in changes:
        if command == "connect":
            instance, pin = plain(words[0]).rsplit("/", 1)
            moves[(instance, pin)] = (plain(words[1]), number)
    spares_used = sorted({instance for instance, _ in moves if instance.startswith("spare_")})

    print(f"Reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file, {net for net, _ in moves.values()})
    units = design["units"]
    components = design["components"]

    # Power net of each instance, from the special nets' connections
    explicit = {}
    wildcard = {}
    for net, (use, links) in design["supplies"].items():
        if use != "POWER":
            continue
        for instance, pin in links:
            if instance == "*":
                wildcard.setdefault(pin, set()).add(net)
            elif instance != "PIN":
                explicit.setdefault(instance, {})[pin] = net

    def supply(instance):
        master = components[instance][0]
        if master not in macros:
            return None
        nets = set()
        for pin in macros[master]["power"]:
            if pin in explicit.get(instance, {}):
                nets.add(explicit[instance][pin])
            else:
                nets |= wildcard.get(pin, set())
        return "+".join(sorted(nets)) if nets else None

    # The always-on column is where the rows are, west of the block
    column = None
    if arguments.column:
        if not design["rows"]:
            fail(f"{arguments.def_file} has no rows")
        column = (min(row[1] for row in design["rows"]), min(row[0] for row in design["rows"]),
                  max(row[2] for row in design["rows"]), max(row[0] for row in design["rows"]))
        blocks = [(name, place) for name, (master, place) in components.items()
                  if macros.get(master, {}).get("class") == "BLOCK"]
        for name, place in blocks:
            if place and place[0] < column[2]:
                fail(f"the rows reach x {column[2] / units:.2f} um, past the block {name} at {place[0] / units:.2f} um")
        print(f"Always-on column: rows from x {column[0] / units:.2f} to {column[2] / units:.2f} um, "
              f"y {column[1] / units:.2f} to {column[3] / units:.2f} um, west of {count(len(blocks), 'block')}")

    def in_column(instance):
        master, place = components[instance]
        if place is None or macros.get(master, {}).get("size") is None:
            return False
        width, height = macros[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        right = place[0] + round(width * units)
        return any(row[0] == place[1] and row[1] <= place[0] and right <= row[2] for row in design["rows"])

    # Members of each named net once the list is made
    def members(net):
        found = set()
        for instance, pin in design["nets"].get(net, []):
            if moves.get((instance, pin), (net,))[0] == net:
                found.add((instance, pin))
        for (instance, pin), (target, _) in moves.items():
            if target == net:
                found.add((instance, pin))
        return found

    lines = [f"Spare cells of {arguments.level} used by {arguments.changes}",
             f"DEF: {arguments.def_file}", f"Supply of the spares and of the logic they join: {arguments.supply}"]
    if column:
        lines.append(f"Always-on column: x {column[0] / units:.2f} to {column[2] / units:.2f} um, "
                     f"y {column[1] / units:.2f} to {column[3] / units:.2f} um (the rows)")
    lines += ["", f"{'spare':<34} {'cell':<16} {'group':<12} {'kit':>3} {'x um':>9} {'y um':>9} {'orient':<6} "
              f"{'supply':<8} {'column':<6} {'joins':>5}  result"]
    details = []
    failures = []

    for (instance, pin), (net, number) in sorted(moves.items(), key=lambda item: item[1][1]):
        if not instance.startswith("spare_") and instance not in components:
            failures.append(f"line {number}: no instance {instance}")
        if net not in new_nets and net not in design["nets"]:
            failures.append(f"line {number}: no net {net} in the DEF or the list")
    details.extend(f"  {failure}" for failure in failures)

    for name in spares_used:
        problems = []
        match = SPARE_NAME.fullmatch(name)
        group = kit = cell = "-"
        if not match:
            problems.append("the name does not read as spare_<group>_<kit>_<cell>_<index>")
        else:
            group, kit, cell, index = match["group"], int(match["kit"]), match["cell"], int(match["index"])
            if group not in groups:
                problems.append(f"no spare group {group}")
            elif kit >= groups[group][1]:
                problems.append(f"group {group} has {groups[group][1]} kits, so no kit {kit}")
            elif cell != "tie" and index >= kits[groups[group][0]].get(cell, 0):
                problems.append(f"kit {groups[group][0]} holds {kits[groups[group][0]].get(cell, 0)} of {cell}")
        if name not in components:
            problems.append("no such spare in the DEF")
            failures.extend(f"{name}: {problem}" for problem in problems)
            lines.append(f"{name:<34} {'-':<16} {group:<12} {kit:>3} {'-':>9} {'-':>9} {'-':<6} {'-':<8} {'-':<6} {'-':>5}  FAIL")
            details.append(f"  {name}: " + "; ".join(problems))
            continue

        master, place = components[name]
        expected = "sg13g2_tielo" if cell == "tie" else f"sg13g2_{cell}"
        if match and master != expected:
            problems.append(f"the cell is {master}, where its name gives {expected}")
        own = supply(name)
        if own is None:
            problems.append(f"no supply found for {master}")
        elif own != arguments.supply:
            problems.append(f"on {own}, not on {arguments.supply}")
        placed = "-"
        if column:
            placed = "yes" if in_column(name) else "no"
            if placed == "no":
                problems.append("outside the always-on column")

        # Logic on the nets that the list puts the spare's pins on
        joined = []
        for (instance, pin), (net, number) in sorted(moves.items()):
            if instance != name:
                continue
            for other, other_pin in sorted(members(net)):
                if other == "PIN":
                    details.append(f"  {name}/{pin} on {net}: port {other_pin}")
                    continue
                if other.startswith("spare_"):
                    continue
                if other not in components:
                    problems.append(f"{other} on {net} is not in the DEF")
                    continue
                other_master = components[other][0]
                other_supply = supply(other)
                joined.append(other)
                note = ""
                if other_supply is None:
                    problems.append(f"no supply found for {other} ({other_master}) on {net}")
                elif other_supply != own:
                    if macros[other_master]["class"] == "BLOCK" and group == arguments.clamp_group:
                        note = ", a clamp at the block's pin"
                    else:
                        problems.append(f"joins {other} ({other_master}) on {other_supply} through {net}")
                details.append(f"  {name}/{pin} on {net}: {other}/{other_pin} ({other_master}, {other_supply}){note}")

        result = "FAIL" if problems else "PASS"
        x, y = (f"{place[0] / units:.2f}", f"{place[1] / units:.2f}") if place else ("-", "-")
        lines.append(f"{name:<34} {master:<16} {group:<12} {kit:>3} {x:>9} {y:>9} {place[2] if place else '-':<6} "
                     f"{own or '-':<8} {placed:<6} {len(set(joined)):>5}  {result}")
        details.extend(f"  {name}: {problem}" for problem in problems)
        failures.extend(f"{name}: {problem}" for problem in problems)

    if not spares_used:
        lines.append("(the list uses no spare cell)")
    lines += ["", "Connections and problems:"] + (details or ["  none"])
    lines.append("")
    if failures:
        lines.append(f"Result: FAIL, {count(len(failures), 'problem')} with {count(len(spares_used), 'spare cell')}")
    else:
        lines.append(f"Result: PASS, {count(len(spares_used), 'spare cell')} on {arguments.supply}"
                     + (" in the always-on column" if column else ""))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: {count(len(spares_used), 'spare cell')} of {arguments.level} checked")


if __name__ == "__main__":
    main()
