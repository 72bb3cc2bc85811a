#!/usr/bin/env python3
"""Sign-off power by class, unit and register group."""

import argparse
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock", "sequential", "combinational", "macro"]
PARTS = ["internal", "switching", "leakage"]
TOLERANCE = 0.005

CLOCK_CELL = re.compile(r"sg13g2_s?lgcp")
CLOCK_NAME = re.compile(r"clkbuf_|clkload|clkdelay")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
SRAM_CELL = re.compile(r"RM_IHPSG13_1P_(\d+x\d+)_")
FILL_CELL = re.compile(r"sg13g2_(fill|decap)")
REGISTER_TYPE = re.compile(r"\$_([A-Z]+)_[A-Z0-9]*_?$")

RULE = """\
Classes, as sign-off draws them (the instance sums below match report.json):
  clock          clock tree buffers by name (clkbuf_*, clkload*, clkdelay*) and clock
                 gate cells (sg13g2_slgcp, sg13g2_lgcp)
  sequential     every flop and latch, the power of its clock pin included
  macro          the SRAMs (RM_IHPSG13_*) and each hardened block, which counts with
                 the power_mw of its own run
  combinational  every other cell: logic, repair and port buffers, delay, tie,
                 antenna and fill cells
The internal, switching and leakage figures cover the level's own cells, without
its hardened blocks."""

CORE_UNITS = [
    ("labeler", "u_labeler", r"u_labeler\."),
    ("pruner", "u_pruner", r"u_pruner\."),
    ("loader", "u_loader", r"u_loader\."),
    ("lane {}", "u_lanes.gen_lane[{}]", r"u_lanes\.gen_lane\[(\d+)\]\."),
    ("lane broadcast pipeline", "u_lanes.gen_channel[*]", r"u_lanes\.gen_channel\["),
    ("lane result tree", "u_lanes.gen_tree[*]", r"u_lanes\.gen_tree\["),
    ("lane array control and select", "u_lanes, the rest", r"u_lanes\.(?!gen_bank\[)"),
    ("lane SRAM banks", "u_lanes.gen_bank[*]", r"u_lanes\.gen_bank\["),
    ("decision", "u_decision", r"u_decision\."),
    ("packer", "u_packer", r"u_packer\."),
    ("register slice", "u_regs", r"u_regs\."),
    ("reset synchronizers", "u_reset_*", r"u_reset_\w+\."),
    ("top-level cells", "_*_", r"_\d+_$"),
]
TOP_UNITS = [
    ("AXI-Lite slave", "u_axil", r"u_axil\."),
    ("power sequencer", "u_sequencer", r"u_sequencer\."),
    ("isolation clamps", "u_clamp_*", r"u_clamp_\w+\."),
    ("reset synchronizers", "u_reset_sync, u_axil_reset_sync", r"u_(axil_)?reset_sync\."),
    ("clock gate", "u_clock_gate", r"u_clock_gate\."),
    ("core", "u_core", r"u_core$"),
    ("top-level cells", "_*_, u_core_*", r"_\d+_$|u_core_\d+$"),
]
SHARED_UNITS = [
    ("spares", "spare_*", r"spare_"),
    ("repair and port buffers", "rebuffer*, fanout*, hold*, input*, ...",
     r"(rebuffer|fanout|hold|load_slew|max_cap|remap|split|wire|input|output|eco_)"),
    ("antenna diodes and fill", "ANTENNA_*, *_diode_*, FILLER_*",
     r"(ANTENNA_|FILLER_|TAP_|PHY_|pin_diode_|block_diode_|gate_diode_)"),
    ("clock tree", "clkbuf_*, clkdelay_*, clkload*", r"(clkbuf_|clkload|clkdelay)"),
]


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    try:
        return json.load(open(path))
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")


def power_figures(report, path):
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "figures" not in power:
        fail(f"{path} has no power check with figures")
    figures = {}
    for name in ["power_mw"] + [f"{kind}_power_mw" for kind in CLASSES + PARTS]:
        value = power["figures"].get(name, {}).get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {name}")
        figures[name] = float(value)
    return power.get("status"), figures


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} line 1: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path} line {number}: power is not finite")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-15:
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            if fields[0] in seen:
                fail(f"{path} line {number}: instance {fields[0]} listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], [value * 1e3 for value in watts]))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def power_class(instance, cell, blocks):
    if SRAM_CELL.match(cell) or cell in blocks:
        return "macro"
    if CLOCK_CELL.match(cell) or CLOCK_NAME.match(instance.rsplit(".", 1)[-1]):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(instance, rules):
    for label, path, pattern in rules:
        match = pattern.match(instance)
        if match:
            return label.format(*match.groups()), path.format(*match.groups())
    return None, None


def register_group(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    if "[" in name:
        return re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"(_\d+)+(?=_|$)", "_*", name)


# Take the enable from the synthesized register type in the name ($_DFFE_*), because the kit's
# flops have no enable pin and synthesis made each enable a feedback mux
def has_enable(instance):
    match = REGISTER_TYPE.search(instance)
    return bool(match) and match.group(1).endswith("E")


def table(header, rows, align):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]

    def line(row):
        cells = [str(value).ljust(width) if side == "l" else str(value).rjust(width)
                 for value, width, side in zip(row, widths, align)]
        return "  " + "  ".join(cells).rstrip()

    rule = "  " + "  ".join("-" * width for width in widths)
    return [line(header), rule] + [line(row) for row in rows]


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "--"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of one level")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="run folder of a hardened block; default: the folder CELL beside --run")
    parser.add_argument("--groups", type=int, default=40, help="register groups listed")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read the level's figures and instances
    report_path = os.path.join(arguments.run, "report.json")
    report = read_json(report_path)
    level = report.get("top") or report.get("name")
    if level not in ("cls_core", "jbig2_cls"):
        fail(f"{report_path} names level {level!r}, which has no unit list")
    status, figures = power_figures(report, report_path)
    if status != "pass":
        fail(f"{report_path}: the power check did not pass ({status})")
    instances_path = os.path.join(arguments.run, "power", "instances.tsv")
    print(f"Reading {instances_path}", flush=True)
    rows = read_instances(instances_path)
    print(f"{len(rows)} instances of {level}", flush=True)

    # Find the hardened blocks and their own runs
    block_runs = {}
    for entry in arguments.block:
        cell, separator, folder = entry.partition("=")
        if not separator:
            fail(f"--block {entry} is not CELL=RUN")
        block_runs[cell] = folder
    blocks = {}
    for instance, cell, _ in rows:
        if cell.startswith("sg13g2_") or SRAM_CELL.match(cell) or cell in blocks:
            continue
        folder = block_runs.get(cell, os.path.join(os.path.dirname(os.path.abspath(arguments.run)), cell))
        block_path = os.path.join(folder, "report.json")
        block_status, block_figures = power_figures(read_json(block_path), block_path)
        if block_status != "pass":
            fail(f"{block_path}: the power check of block {cell} did not pass ({block_status})")
        blocks[cell] = (block_figures["power_mw"], folder)
        print(f"Block {cell} ({instance}) counts {block_figures['power_mw']:.3f} mW from {block_path}", flush=True)

    # Sort every instance into its class, unit and register group
    rules = [(label, path, re.compile(pattern)) for label, path, pattern in
             (CORE_UNITS if level == "cls_core" else TOP_UNITS) + SHARED_UNITS]
    class_power = dict.fromkeys(CLASSES, 0.0)
    class_cells = dict.fromkeys(CLASSES, 0)
    part_power = dict.fromkeys(PARTS, 0.0)
    units = {}
    srams = {}
    groups = {}
    enable_flops = 0
    enable_power = 0.0
    for instance, cell, (internal, switching, leakage, total) in rows:
        # Count a hardened block with its own run's power, since its row here holds zeros
        kind = power_class(instance, cell, blocks)
        if cell in blocks:
            total = blocks[cell][0]
        class_power[kind] += total
        class_cells[kind] += not FILL_CELL.match(cell)
        for part, value in zip(PARTS, (internal, switching, leakage)):
            part_power[part] += value

        unit, path = unit_of(instance, rules)
        if unit is None:
            fail(f"instance {instance} ({cell}) belongs to no unit of {level}")
        entry = units.setdefault(unit, {"path": path, "flops": 0, "cells": 0, **dict.fromkeys(CLASSES, 0.0)})
        entry[kind] += total
        if not FILL_CELL.match(cell):
            entry["cells"] += 1

        sram = SRAM_CELL.match(cell)
        if sram:
            key = (sram.group(1), unit)
            count, power = srams.get(key, (0, 0.0))
            srams[key] = (count + 1, power + total)

        if kind == "sequential":
            entry["flops"] += 1
            group = groups.setdefault(register_group(instance), {"flops": 0, "power": 0.0, "enables": 0})
            group["flops"] += 1
            group["power"] += total
            if has_enable(instance):
                group["enables"] += 1
                enable_flops += 1
                enable_power += total

    # Compare the classes with sign-off's figures
    total_power = sum(class_power.values())
    checks = [(kind, class_power[kind], figures[f"{kind}_power_mw"]) for kind in CLASSES]
    checks += [(part, part_power[part], figures[f"{part}_power_mw"]) for part in PARTS]
    checks.append(("total", total_power, figures["power_mw"]))
    failures = []
    class_rows = []
    for name, ours, theirs in checks:
        difference = ours - theirs
        if abs(difference) > TOLERANCE * abs(theirs) + 1e-9:
            label = f"{name} class" if name in CLASSES else f"{name} power"
            failures.append(f"{label} sums to {ours:.4g} mW against sign-off's {theirs:.4g} mW")
        percent = f"{100 * difference / theirs:+.3f}%" if theirs else "--"
        cells = class_cells.get(name, "")
        class_rows.append((name, cells, mw(ours), share(ours, total_power) if name in CLASSES else "",
                           mw(theirs), percent))

    # Write the report
    lines = [f"Power breakdown of {level}", "",
             f"Run: {os.path.abspath(arguments.run)}",
             f"Power: {figures['power_mw']:.3f} mW on sign-off's workload run"]
    for cell, (power, folder) in sorted(blocks.items()):
        lines.append(f"Block {cell}: {power:.3f} mW from its own run {os.path.abspath(folder)}")
    lines += ["", RULE, "", "By class (mW; cells without fill)", ""]
    lines += table(["class", "cells", "ours", "share", "sign-off", "difference"], class_rows, "lrrrrr")

    lanes = sorted((unit for unit in units if unit.startswith("lane ") and unit.split()[1].isdigit()),
                   key=lambda unit: int(unit.split()[1]))
    ordered = []
    for label, _, _ in (CORE_UNITS if level == "cls_core" else TOP_UNITS) + SHARED_UNITS:
        if "{}" in label:
            ordered += lanes
        elif label in units:
            ordered.append(label)
    unit_rows = []
    for unit in ordered:
        entry = units[unit]
        power = sum(entry[kind] for kind in CLASSES)
        unit_rows.append((unit, entry["path"], entry["flops"], entry["cells"], *(mw(entry[kind]) for kind in CLASSES),
                          mw(power), share(power, total_power)))
    unit_rows.append(("total", "", sum(entry["flops"] for entry in units.values()),
                      sum(entry["cells"] for entry in units.values()), *(mw(class_power[kind]) for kind in CLASSES),
                      mw(total_power), share(total_power, total_power)))
    lines += ["", "By unit (mW; cells without fill, SRAMs and blocks included)", ""]
    lines += table(["unit", "instances", "flops", "cells", *CLASSES, "total", "share"], unit_rows, "llrrrrrrrr")

    if srams:
        sram_rows = [(kind, unit, count, mw(power), mw(power / count))
                     for (kind, unit), (count, power) in sorted(srams.items(), key=lambda item: (item[0][0], -item[1][1]))]
        lines += ["", "SRAMs by kind and unit (mW)", ""]
        lines += table(["kind", "unit", "macros", "total", "each"], sram_rows, "llrrr")

    sequential = class_power["sequential"]
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    group_rows = []
    for rank, (name, group) in enumerate(ranked[:arguments.groups], start=1):
        enable = "yes" if group["enables"] == group["flops"] else "no" if not group["enables"] else "some"
        group_rows.append((rank, name, group["flops"], enable, mw(group["power"]), share(group["power"], sequential)))
    lines += ["", f"Register groups, the {len(group_rows)} largest of {len(groups)} (mW)", ""]
    lines += table(["rank", "group", "flops", "enable", "power", "of sequential"], group_rows, "rlrlrr")
    lines += ["", f"Flops with a synthesized enable: {enable_flops} of {class_cells['sequential']}, "
                  f"{enable_power:.3f} mW, {share(enable_power, sequential)} of sequential power"]

    if failures:
        lines += ["", "Result: FAIL"] + [f"  {failure}" for failure in failures]
    else:
        lines += ["", f"Result: PASS, every class within {100 * TOLERANCE:.1f}% of sign-off's figures"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.report}", flush=True)

    for failure in failures:
        print(f"FAIL: {failure}", flush=True)
    if failures:
        sys.exit(1)
    print(f"PASS: {level} classes agree with sign-off within {100 * TOLERANCE:.1f}%", flush=True)


if __name__ == "__main__":
    main()
