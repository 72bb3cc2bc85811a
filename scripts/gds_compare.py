#!/usr/bin/env python3
"""Layer comparison of two GDS files of one level."""

import argparse
import collections
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor, as_completed
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

# Mask layers that a metal-only revision may change, every datatype of each
METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_layer_names(path):
    if not os.path.isfile(path):
        fail(f"layer properties {path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    numbers = collections.defaultdict(set)
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        names[(int(layer), int(datatype))] = name
        numbers[name.split(".")[0]].add(int(layer))
    missing = sorted(name for name in METAL_LAYERS if name not in numbers)
    if missing:
        fail(f"{path} does not name the layers {', '.join(missing)}")
    metal_numbers = set()
    for name in METAL_LAYERS:
        metal_numbers |= numbers[name]
    return names, metal_numbers


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    print(f"Reading {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


# Number of placements of every cell under the top, arrays counted in full
def multiplicities(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def flat_shape_count(layout, counts, layer):
    if layer is None:
        return 0
    return sum(count * layout.cell(index).shapes(layer).size() for index, count in counts.items())


# Texts as small boxes that carry their string, so that an XOR keeps a text moved or renamed
def text_region(layout, top, layer, store):
    if layer is None:
        return db.Region()
    shapes = layout.begin_shapes(top, layer)
    shapes.shape_flags = db.Shapes.STexts
    return db.Region(shapes, store)


SHARED = {}


# XOR of one layer in a worker: area in square database units, polygons, texts and seconds
def xor_layer(key):
    if "store" not in SHARED:
        SHARED["store"] = db.DeepShapeStore()
        SHARED["text_store"] = db.DeepShapeStore()
        SHARED["text_store"].text_enlargement = 1
        SHARED["text_store"].text_property_name = "text"
    start = time.time()
    regions = []
    texts = []
    for layout, top in ((SHARED["base"], SHARED["base_top"]), (SHARED["final"], SHARED["final_top"])):
        layer = layer_index(layout, key)
        regions.append(db.Region(layout.begin_shapes(top, layer), SHARED["store"]) if layer is not None else db.Region())
        texts.append(text_region(layout, top, layer, SHARED["text_store"]))
    xor = regions[0] ^ regions[1]
    same = db.PropertyConstraint.SamePropertiesConstraint
    text_count = texts[0].not_(texts[1], same).count() + texts[1].not_(texts[0], same).count()
    return key, xor.area(), xor.count(), text_count, time.time() - start


def local_texts(cell, layer):
    return collections.Counter(
        (shape.text.string, shape.text.x, shape.text.y) for shape in cell.shapes(layer).each(db.Shapes.STexts))


def instance_keys(layout, cell):
    names = {}
    keys = collections.Counter()
    for instance in cell.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb) \
            if instance.is_regular_array() else ()
        keys[(names[index], str(instance.cplx_trans), array)] += 1
    return keys


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the release that the final one revises")
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4, help="processes for the XOR")
    arguments = parser.parse_args()
    start = time.time()

    names, metal_numbers = read_layer_names(arguments.layer_properties)
    base, base_top = read_layout(arguments.base, arguments.top)
    final, final_top = read_layout(arguments.final, arguments.top)
    if abs(base.dbu - final.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {final.dbu} um")
    dbu = base.dbu

    def is_metal(key):
        return key[0] in metal_numbers

    def layer_name(key):
        if key in names:
            return names[key]
        for (layer, _), name in names.items():
            if layer == key[0]:
                return name.split(".")[0] + ".?"
        return "?"

    # Cells under each top
    base_cells = {base.cell(index).name: base.cell(index) for index in base_top.called_cells()}
    base_cells[base_top.name] = base_top
    final_cells = {final.cell(index).name: final.cell(index) for index in final_top.called_cells()}
    final_cells[final_top.name] = final_top
    keys = set()
    for layout in (base, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    # Compare the cells by name, then each common cell's own shapes and instances
    # The tops' own shapes are left to the layer table below, which covers them at once.
    print(f"Comparing {len(base_cells)} and {len(final_cells)} cells by name and contents", flush=True)
    findings = []

    # Cells whose tree holds a base layer, by name
    base_holders = {}
    for layout in (base, final):
        layers = [layer_index(layout, key) for key in keys if not is_metal(key) and layer_index(layout, key) is not None]
        local = {cell.cell_index() for cell in layout.each_cell()
                 if any(not cell.shapes(layer).is_empty() for layer in layers)}
        base_holders[id(layout)] = {cell.name for cell in layout.each_cell()
                                    if local & ({cell.cell_index()} | set(cell.called_cells()))}

    def holds_base(layout, name):
        return name in base_holders[id(layout)]

    def cell_layers(layout, cell):
        return sorted(key for key in keys
                      if layer_index(layout, key) is not None and not cell.shapes(layer_index(layout, key)).is_empty())

    for name in sorted(set(base_cells) - set(final_cells)):
        layers = cell_layers(base, base_cells[name])
        findings.append((name, "only in the base", any(not is_metal(key) for key in layers), layers))
    for name in sorted(set(final_cells) - set(base_cells)):
        layers = cell_layers(final, final_cells[name])
        findings.append((name, "only in the final", any(not is_metal(key) for key in layers), layers))
    for name in sorted(set(base_cells) & set(final_cells)):
        base_cell, final_cell = base_cells[name], final_cells[name]
        if name != arguments.top:
            differing = []
            for key in keys:
                base_layer, final_layer = layer_index(base, key), layer_index(final, key)
                base_shapes = base_cell.shapes(base_layer) if base_layer is not None else None
                final_shapes = final_cell.shapes(final_layer) if final_layer is not None else None
                if (base_shapes is None or base_shapes.is_empty()) and (final_shapes is None or final_shapes.is_empty()):
                    continue
                base_region = db.Region(base_shapes) if base_shapes is not None else db.Region()
                final_region = db.Region(final_shapes) if final_shapes is not None else db.Region()
                base_text = local_texts(base_cell, base_layer) if base_layer is not None else collections.Counter()
                final_text = local_texts(final_cell, final_layer) if final_layer is not None else collections.Counter()
                if not (base_region ^ final_region).is_empty() or base_text != final_text:
                    differing.append(key)
            if differing:
                findings.append((name, "shapes differ", any(not is_metal(key) for key in differing), differing))
        if base_cell.child_instances() or final_cell.child_instances():
            base_keys, final_keys = instance_keys(base, base_cell), instance_keys(final, final_cell)
            if base_keys != final_keys:
                removed = base_keys - final_keys
                added = final_keys - base_keys
                masters = sorted({key[0] for key in removed} | {key[0] for key in added})
                with_base = [master for master in masters if holds_base(base, master) or holds_base(final, master)]
                shown = with_base or masters
                text = f"instances differ: {sum(removed.values())} only in the base, {sum(added.values())} only in the final" \
                    f" ({', '.join(shown[:4])}{', ...' if len(shown) > 4 else ''})"
                findings.append((name, text, bool(with_base), []))

    print(f"Compared the cells in {time.time() - start:.0f} s", flush=True)

    # XOR every layer over the whole tree, hierarchically, a layer a process
    # The processes fork from this one and so share its layouts. The largest top-level layers go first.
    base_counts = multiplicities(base, base_top)
    final_counts = multiplicities(final, final_top)
    SHARED.update(base=base, base_top=base_top, final=final, final_top=final_top)
    cost = {key: sum(top.shapes(layer_index(layout, key)).size() for layout, top in ((base, base_top), (final, final_top))
                     if layer_index(layout, key) is not None) for key in keys}
    print(f"XOR of {len(keys)} layers in {arguments.threads} processes", flush=True)
    results = {}
    with ProcessPoolExecutor(arguments.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        jobs = [pool.submit(xor_layer, key) for key in sorted(keys, key=lambda key: -cost[key])]
        for job in as_completed(jobs):
            try:
                key, area, polygons, texts, seconds = job.result()
            except BrokenProcessPool:
                fail("an XOR process ended without its result")
            results[key] = (area * dbu * dbu, polygons, texts)
            print(f"  {layer_name(key):<20} {key[0]:>3}/{key[1]:<3} {'metal' if is_metal(key) else 'base':<5} "
                  f"{'equal' if polygons == 0 and texts == 0 else 'differs':<7} {seconds:6.1f} s", flush=True)
    rows = []
    for key in keys:
        area, polygons, texts = results[key]
        rows.append((layer_name(key), f"{key[0]}/{key[1]}", "metal" if is_metal(key) else "base",
                     flat_shape_count(base, base_counts, layer_index(base, key)),
                     flat_shape_count(final, final_counts, layer_index(final, key)),
                     area, polygons, texts, "equal" if polygons == 0 and texts == 0 else "differs"))

    base_changed = [row for row in rows if row[2] == "base" and row[8] == "differs"]
    metal_changed = [row for row in rows if row[2] == "metal" and row[8] == "differs"]
    base_cell_findings = [finding for finding in findings if finding[2]]

    # Write the report
    lines = [
        f"GDS comparison of {arguments.top}",
        f"base:  {arguments.base}",
        f"final: {arguments.final}",
        f"layer names: {arguments.layer_properties}",
        "",
        f"{'layer':<20} {'gds':>7} {'class':<5} {'base shapes':>12} {'final shapes':>12} {'xor um2':>12} "
        f"{'xor polygons':>12} {'xor texts':>9}  result",
    ]
    for row in rows:
        lines.append(f"{row[0]:<20} {row[1]:>7} {row[2]:<5} {row[3]:>12} {row[4]:>12} {row[5]:>12.3f} "
                     f"{row[6]:>12} {row[7]:>9}  {row[8]}")
    lines += ["", f"Cells: {len(base_cells)} in the base, {len(final_cells)} in the final, "
              f"{len(set(base_cells) & set(final_cells))} of the same name"]
    if not findings:
        lines.append("  every cell of the same name has the same contents")
    for name, text, base_layers, layers in findings:
        where = ", ".join(f"{layer_name(key)} {key[0]}/{key[1]}" for key in layers[:6])
        where += ", ..." if len(layers) > 6 else ""
        kind = " [base layers]" if base_layers else " [metal and via only]"
        lines.append(f"  {name}: {text}{kind}{': ' + where if where else ''}")
    lines.append("")
    lines.append("Changed mask layers: " + (", ".join(f"{row[0]} {row[1]}" for row in metal_changed) or "none"))
    if base_changed or base_cell_findings:
        parts = []
        if base_changed:
            parts.append("base layers differ: " + ", ".join(f"{row[0]} {row[1]}" for row in base_changed))
        if base_cell_findings:
            parts.append("cells differ on base layers: " + ", ".join(finding[0] for finding in base_cell_findings[:8]))
        lines.append("Result: FAIL, " + "; ".join(parts))
    else:
        lines.append(f"Result: PASS, every base layer is equal ({len(rows)} layers compared)")
    lines.append(f"Time: {time.time() - start:.0f} s")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[5:]))
    print(f"Wrote {arguments.report}")

    if base_changed or base_cell_findings:
        for row in base_changed:
            print(f"FAIL: base layer {row[0]} {row[1]} differs, {row[5]:.3f} um2 and {row[7]} texts of XOR")
        for name, text, _, layers in base_cell_findings:
            print(f"FAIL: cell {name}: {text} on base layers")
        sys.exit(1)
    print("PASS: base layers equal; changed mask layers: "
          + (", ".join(f"{row[0]} {row[1]}" for row in metal_changed) or "none"))


if __name__ == "__main__":
    main()
