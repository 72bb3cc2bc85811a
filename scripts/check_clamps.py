#!/usr/bin/env python3
"""Clamp check of the top-level netlist."""

import argparse
import glob
import os
import re
import sys

# Inputs of the core that are not clamped, each with its reason
UNCLAMPED_INPUTS = {
    "clk": "the core clock gate holds the gated clock low while the core is off",
    "rst_n": "the sequencer holds the core reset low while the core is off",
}

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*")
IGNORED = re.compile(r"sg13g2_(antennanp|fill|decap)\w*")
SPARE_CLAMP = re.compile(r"sg13g2_nor2_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def core_ports(path):
    text = open(path).read()
    header = text[text.index("module cls_core"):text.index(");")]
    ports = {}
    for line in header.splitlines():
        match = re.match(r"\s*(input|output)\s+wire\s*(\[[^\]]+\])?\s*(\w+)", line)
        if match:
            ports[match.group(3)] = match.group(1)
    if not ports:
        sys.exit(f"FAIL: no ports found in {path}")
    return ports


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return parts
    return [expression]


def parse_netlist(path, top):
    text = open(path).read()
    start = text.index(f"module {top}")
    body = text[start:text.index("endmodule", start)]
    body = re.sub(r"//[^\n]*", "", body)
    cells = []
    for match in re.finditer(r"^\s*(\\?\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
        kind = match.group(1)
        name = match.group(2).strip().lstrip("\\")
        if kind in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            pins[pin] = split_bits(net)
        cells.append((kind, name, pins))
    assigns = re.findall(r"assign\s+(.+?)\s*=\s*(.+?);", body)
    return cells, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--core-rtl", default="rtl/cls_core.v")
    parser.add_argument("--top", default="jbig2_cls")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    if not libraries:
        sys.exit("FAIL: the standard-cell Liberty file was not found")
    outputs = liberty_outputs(libraries)

    # Read the netlist and the core's port directions
    for path in (arguments.netlist, arguments.core_rtl):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} not found")
    print(f"Reading {arguments.netlist}")
    cells, assigns = parse_netlist(arguments.netlist, arguments.top)
    directions = core_ports(arguments.core_rtl)
    core = [cell for cell in cells if cell[0] == "cls_core"]
    if len(core) != 1:
        sys.exit(f"FAIL: expected one cls_core instance, found {len(core)}")
    core_name, core_pins = core[0][1], core[0][2]
    print(f"Found {len(cells)} instances, the core is {core_name} with {len(core_pins)} port connections")

    # Index drivers and loads of every net
    drivers = {}
    loads = {}
    for kind, name, pins in cells:
        if kind == "cls_core" or IGNORED.fullmatch(kind):
            continue
        if kind not in outputs:
            sys.exit(f"FAIL: cell type {kind} of {name} is not in the library")
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[kind]:
                    drivers[net] = (kind, name, pins)
                else:
                    loads.setdefault(net, []).append((kind, name, pins))
    assigned = {}
    for left, right in assigns:
        for net_left, net_right in zip(split_bits(left), split_bits(right)):
            assigned.setdefault(net_right.strip(), []).append(net_left.strip())

    # Buffers and inverters do not count against the depth, because repair strings them in series
    # A net is traced again when reached at a lower depth, so the search order cannot hide a driver.
    def fan_in_names(net, depth):
        found = set()
        frontier = [(net, 0)]
        lowest = {}
        while frontier:
            item, level = frontier.pop()
            if item not in drivers or lowest.get(item, depth) <= level:
                continue
            lowest[item] = level
            kind, name, pins = drivers[item]
            found.add(name)
            step = 0 if PASS_THROUGH.fullmatch(kind) or INVERTER.fullmatch(kind) else 1
            if level + step >= depth:
                continue
            for pin, nets in pins.items():
                if pin not in outputs[kind]:
                    frontier.extend((following, level + step) for following in nets)
        return found

    def enabled(nets):
        return any("iso_enable" in found for net in nets for found in fan_in_names(net, 12))

    def inverted(nets):
        if len(nets) != 1:
            return False
        item = nets[0]
        while item in drivers and PASS_THROUGH.fullmatch(drivers[item][0]):
            kind, name, pins = drivers[item]
            item = [n for pin, ns in pins.items() if pin not in outputs[kind] for n in ns][0]
        if item not in drivers:
            return False
        kind, name, pins = drivers[item]
        return INVERTER.fullmatch(kind) is not None or pins.get("Q_N") == [item]

    def is_clamp(cell, net):
        kind, name, pins = cell
        if name.startswith("u_clamp_"):
            return enabled([item for pin, nets in pins.items() if pin not in outputs[kind] for item in nets if item != net])

        # A spare clamp is a NOR of the enable and the inverted signal, from an inverter or a flop's
        # Q_N, which gives signal AND NOT enable
        if name.startswith("spare_clamps_") and SPARE_CLAMP.fullmatch(kind):
            inputs = [nets for pin, nets in pins.items() if pin not in outputs[kind]]
            if len(inputs) != 2:
                return False
            return any(enabled(inputs[first]) and inverted(inputs[1 - first]) for first in (0, 1))
        return False

    failures = []
    checked = 0

    # Follow every core output to a clamp
    for port, nets in core_pins.items():
        if directions.get(port) != "output":
            continue
        for net in nets:
            checked += 1
            frontier = [net]
            seen = set()
            while frontier:
                item = frontier.pop()
                if item in seen:
                    continue
                seen.add(item)
                if item in assigned:
                    failures.append(f"{core_name}.{port} net {net} reaches {assigned[item]} by an assignment")
                for cell in loads.get(item, []):
                    if PASS_THROUGH.fullmatch(cell[0]):
                        frontier.extend(n for pin, ns in cell[2].items() if pin in outputs[cell[0]] for n in ns)
                    elif not is_clamp(cell, item):
                        failures.append(f"{core_name}.{port} net {net} reaches {cell[1]} ({cell[0]}) without a clamp")

    # Trace every core input back to a clamp
    for port, nets in core_pins.items():
        if directions.get(port) != "input":
            continue
        if port in UNCLAMPED_INPUTS:
            print(f"  {port}: not clamped, {UNCLAMPED_INPUTS[port]}")
            continue
        for net in nets:
            checked += 1
            item = net
            while item in drivers and PASS_THROUGH.fullmatch(drivers[item][0]):
                kind, name, pins = drivers[item]
                item = [n for pin, ns in pins.items() if pin not in outputs[kind] for n in ns][0]
            if item in drivers and drivers[item][2].get("L_LO") == [item]:
                continue
            if item not in drivers or not is_clamp(drivers[item], item):
                source = drivers[item][1] if item in drivers else "a port or a constant"
                failures.append(f"{core_name}.{port} net {net} is driven by {source} without a clamp")

    for failure in failures[:50]:
        print("FAIL:", failure)
    if failures:
        print(f"FAIL: {len(failures)} of {checked} core port bits are not clamped")
        sys.exit(1)
    print(f"PASS: all {checked} clamped core port bits pass a clamp driven by iso_enable or are tied low")


if __name__ == "__main__":
    main()
