#!/usr/bin/env python3
"""Start layout of the frozen check, written from a final DEF."""

import argparse
import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def fail(message):
    print(f"frozen_start: {message}", file=sys.stderr)
    sys.exit(1)


def read_section(lines, first, name):
    """Return the declared count and the statements of a section whose first line is given."""
    match = re.fullmatch(rf"{name} (\d+) ;", first.strip())
    if not match:
        fail(f"unread {name} line: {first.strip()}")
    statements = []
    for line in lines:
        line = line.rstrip("\n")
        if line.strip() == f"END {name}":
            return int(match.group(1)), statements
        if line.lstrip().startswith("- "):
            statements.append([line])
        elif statements:
            statements[-1].append(line)
        else:
            fail(f"unread line in {name}: {line.strip()}")
    fail(f"the {name} section has no end")


def main():
    parser = argparse.ArgumentParser(description="Write the die, rows, macros and pins of a final DEF as the start of sign-off's frozen check")
    parser.add_argument("--release", required=True, help="release that the DEF belongs to, such as 1.2")
    parser.add_argument("--commit", required=True, help="commit that the DEF was built from")
    parser.add_argument("source", help="final DEF of that release")
    parser.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()

    # Read the statements that the kept items need
    print(f"reading {arguments.source}", flush=True)
    header = {}
    rows = []
    components = pins = None
    with open(arguments.source) as source:
        for line in source:
            line = line.rstrip("\n")
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in HEADER:
                if word in header:
                    fail(f"{word} is given twice")
                header[word] = line
            elif word == "ROW":
                rows.append(line)
            elif word == "COMPONENTS":
                components = read_section(source, line, "COMPONENTS")
            elif word == "PINS":
                pins = read_section(source, line, "PINS")
                break

    # Check that every part is there and whole
    for word in HEADER:
        if word not in header:
            fail(f"no {word} statement")
    if not rows:
        fail("no ROW statements")
    for name, section in (("COMPONENTS", components), ("PINS", pins)):
        if section is None:
            fail(f"no {name} section before the end of the pins")
        if section[0] != len(section[1]):
            fail(f"{name} declares {section[0]} entries and holds {len(section[1])}")
    unplaced = [statement[0].split()[1] for statement in pins[1] if not re.search(r"\+ (FIXED|PLACED) \(", " ".join(statement))]
    if unplaced:
        fail(f"pins without a place: {' '.join(unplaced[:5])}")
    design = header["DESIGN"].split()[1]

    # Keep the fixed macros, since sign-off reads the start as a netlist and refuses one without a cell
    macros = [statement for statement in components[1] if "+ FIXED (" in " ".join(statement)]
    if not macros:
        fail("no fixed macro among the components")

    # Write the start layout
    command = " ".join(["python3", "scripts/frozen_start.py"] + sys.argv[1:])
    with open(arguments.output, "w") as output:
        output.write(f"# Release {arguments.release} frame of {design}\n"
                     "#\n"
                     f"# Written by scripts/frozen_start.py from release {arguments.release}'s final DEF of {design}, built\n"
                     f"# from commit {arguments.commit}, with the command\n"
                     f"#   {command}\n"
                     "# It holds the units, die, rows, fixed macros and pins alone, as the start of sign-off's\n"
                     "# frozen check. Write it again with that command rather than editing it.\n")
        for word in HEADER:
            output.write(header[word] + "\n")
        for line in rows:
            output.write(line + "\n")
        output.write(f"COMPONENTS {len(macros)} ;\n")
        for statement in macros:
            output.write("\n".join(statement) + "\n")
        output.write("END COMPONENTS\n")
        output.write(f"PINS {len(pins[1])} ;\n")
        for statement in pins[1]:
            output.write("\n".join(statement) + "\n")
        output.write("END PINS\nEND DESIGN\n")
    print(f"wrote {arguments.output}: {design}, {len(rows)} rows, {len(macros)} macros, {len(pins[1])} pins", flush=True)


if __name__ == "__main__":
    main()
