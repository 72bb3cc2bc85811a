#!/usr/bin/env python3
"""Wire comparison of two DEF files, net by net."""

import argparse
import collections
import re
import sys

STATEMENTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def plain(name):
    return name.replace("\\", "")


def net_blocks(path):
    """Yield (name, text) for every net of the NETS section."""
    with open(path) as handle:
        inside = False
        name = None
        lines = []
        for line in handle:
            stripped = line.strip()
            if not inside:
                if re.match(r"NETS\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith("END NETS"):
                if name is not None:
                    raise ValueError(f"{path}: net {name} has no closing ';'")
                return
            if name is None:
                if not stripped:
                    continue
                match = re.match(r"-\s+(\S+)", stripped)
                if not match:
                    raise ValueError(f"{path}: cannot read the net line '{stripped[:80]}'")
                name = match.group(1)
                lines = []
            lines.append(stripped)
            if stripped.endswith(";"):
                yield name, " ".join(lines)
                name = None
    raise ValueError(f"{path}: no complete NETS section")


def wiring(text, where):
    """Return the multiset of wire elements (segments, vias and patches) of one net."""
    tokens = TOKEN.findall(text.rstrip(";"))
    elements = collections.Counter()
    index = 0
    # Skip the pins and the net's other properties up to the first wiring statement
    while index < len(tokens) and not (tokens[index] == "+" and index + 1 < len(tokens)
                                       and tokens[index + 1] in STATEMENTS):
        index += 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in STATEMENTS:
                index += 2
                index = statement(tokens, index, elements, where)
                continue
            # Properties after the wiring (+ USE, + SOURCE and the like) end it
            break
        if token == "NEW":
            index = statement(tokens, index + 1, elements, where)
            continue
        raise ValueError(f"{where}: cannot read '{' '.join(tokens[index:index + 6])}'")
    return elements


def statement(tokens, index, elements, where):
    """Read one routing statement from its layer name; return the index after it."""
    layer = tokens[index]
    index += 1
    rule = ""
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if tokens[index] == "TAPER":
            rule = "TAPER"
            index += 1
        else:
            rule = f"{tokens[index]} {tokens[index + 1]}"
            index += 2
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise ValueError(f"{where}: short point {values}")
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            if "*" in (x, y):
                raise ValueError(f"{where}: '*' with no point before it")
            point = (int(x), int(y), values[2] if len(values) > 2 else "")
            if last is not None:
                ends = sorted([last, point])
                elements[("wire", layer, rule, *ends[0], *ends[1])] += 1
            last = point
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            elements[("patch", layer, last, *tokens[index + 2:end])] += 1
            index = end + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            last = (int(tokens[index + 2]), int(tokens[index + 3]), "")
            index = end + 1
        elif token == "MASK":
            index += 2
        else:
            if last is None:
                raise ValueError(f"{where}: via {token} with no point")
            elements[("via", token, last[0], last[1])] += 1
            index += 1
    return index


def read_def(path):
    nets = {}
    for name, text in net_blocks(path):
        key = plain(name)
        if key in nets:
            raise ValueError(f"{path}: net {name} appears twice")
        nets[key] = wiring(text, f"{path}: net {name}")
    if not nets:
        raise ValueError(f"{path}: no nets read")
    return nets


def change_list_nets(path):
    """Nets that a change list names: made, connected to, or named in an expectation."""
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                names.add(plain(words[1]))
            elif words[0] == "connect" and len(words) == 3:
                names.add(plain(words[2]))
            elif words[0] == "expect" and len(words) >= 4:
                if words[2] == "net" and words[3] != "-":
                    names.add(plain(words[3]))
                elif words[2] in ("driver", "loads"):
                    names.add(plain(words[1]))
            elif words[0] in ("resize", "buffer", "repair"):
                raise ValueError(f"{path}:{number}: '{words[0]}' changes cells; only wiring is compared here")
    return names


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wires differ between two DEF files.")
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--allow", action="append", default=[], metavar="NET",
                        help="a net that may change (repeatable)")
    parser.add_argument("--changes", action="append", default=[], metavar="FILE",
                        help="a change list whose nets may change (repeatable)")
    parser.add_argument("--report", help="file that gets the list of changed nets")
    arguments = parser.parse_args()

    allowed = {plain(name) for name in arguments.allow}
    for path in arguments.changes:
        allowed |= change_list_nets(path)
    print(f"wire_compare: {len(allowed)} nets may change")

    print(f"wire_compare: reading {arguments.before}")
    before = read_def(arguments.before)
    print(f"wire_compare: reading {arguments.after}")
    after = read_def(arguments.after)

    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, collections.Counter())
        new = after.get(name, collections.Counter())
        if old != new:
            gone = sum((old - new).values())
            added = sum((new - old).values())
            changed.append((name, gone, added, name in allowed))
    unexpected = [entry for entry in changed if not entry[3]]

    lines = [f"nets compared {len(set(before) | set(after))}, wires changed in {len(changed)}, "
             f"of which {len(unexpected)} outside the list"]
    for name, gone, added, listed in changed:
        status = "listed" if listed else "NOT LISTED"
        lines.append(f"  {name:40s} {gone:6d} removed {added:6d} added  {status}")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if unexpected:
        print(f"WIRE COMPARE FAILED: {len(unexpected)} nets outside the list changed")
        return 1
    print(f"WIRE COMPARE PASSED: {len(changed)} nets changed, all listed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"WIRE COMPARE FAILED: {error}")
        sys.exit(2)
