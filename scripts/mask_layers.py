#!/usr/bin/env python3
"""Mask layers changed between two GDS streams."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
STACK = re.compile(r"^[MV]\d+$")


def fail(message):
    sys.exit(f"mask-layers: FAILED, {message}")


def read_layer_map(lyt_file):
    """Name every layer/datatype pair of the kit, in the order of its layer properties."""
    technology = ElementTree.parse(lyt_file).getroot()
    lyp_file = lyt_file.parent / (technology.findtext("layer-properties_file") or "")
    names = {}

    # Take names from the layer properties
    if lyp_file.is_file():
        for entry in ElementTree.parse(lyp_file).getroot().iter("properties"):
            pair = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            if not pair or not label:
                continue
            if label[-1].lower() in PURPOSES and len(label) > 1:
                name = "_".join(label[:-1]) + PURPOSES[label[-1].lower()]
            else:
                name = "_".join(label)
            names.setdefault((int(pair[1]), int(pair[2])), name)

    # Fill the gaps from the LEF/DEF layer map
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'",
                                            technology.findtext("reader-options/lefdef/layer-map") or ""):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def base_name(name):
    return name.split(".")[0]


def held_below(names, layer):
    """The layer itself, the stack beneath it and every layer outside the M/V stack."""
    bases = list(dict.fromkeys(base_name(n) for n in names.values()))
    stack = [b for b in bases if STACK.match(b)]
    if layer not in stack:
        fail(f"{layer} is not a metal or via layer of the map")

    # Implant and marker layers sit after M9 in the properties file; hold them all, since
    # none of them may move in a metal-only change.
    return set(stack[:stack.index(layer) + 1]) | {b for b in bases if not STACK.match(b)}


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def xor_area(before, after, pair, threads):
    """Area of the XOR of one layer's merged shapes, in database units squared."""
    processor = db.TilingProcessor()
    for key, (layout, top) in (("a", before), ("b", after)):
        index = layout.find_layer(*pair)
        processor.input(key, top.begin_shapes_rec(index) if index is not None else db.Region())
    area = AreaSum()
    processor.output("o", area)
    processor.dbu = before[0].dbu
    processor.frame = before[1].dbbox() + after[1].dbbox()
    processor.tile_size(20, 20)
    processor.threads = threads

    # Clip each tile's XOR to the tile, since shapes that cross a tile border reach both tiles.
    processor.queue("_output(o, (a ^ b).area(_tile.bbox))")
    processor.execute("mask-layers xor")
    return area.total


def layer_contents(layout, top, pair):
    """Flat shape count and labels of one layer."""
    index = layout.find_layer(*pair)
    if index is None:
        return 0, Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    labels = Counter((text.string, text.x, text.y) for text in texts.each())
    return db.Region(top.begin_shapes_rec(index)).count() + texts.count(), labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--held-below", metavar="LAYER", help="hold this layer and all beneath it")
    parser.add_argument("--expected", nargs="*", default=[])
    parser.add_argument("--plant", metavar="LAYER", help="add a 0.2 um square on LAYER to AFTER")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
    args = parser.parse_args()
    start = time.time()

    # Read the kit's layer map
    technology = sorted((Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/KLayout").glob("*.lyt"))
    if not technology:
        fail("no KLayout technology file under $FLOW_HOME/platforms/asap7/KLayout")
    names = read_layer_map(technology[0])
    if not names:
        fail(f"{technology[0]} and its layer properties name no layers")
    print(f"mask-layers: {len(names)} layer/datatype pairs named by {technology[0]}")

    # Resolve held and expected layers
    known = {}
    for name in names.values():
        known[name.lower()] = name
        known[base_name(name).lower()] = base_name(name)
    for name in args.held + args.expected + [n for n in (args.held_below, args.plant) if n]:
        if name.lower() not in known:
            fail(f"{name} is not in the layer map")
    held = {known[n.lower()] for n in args.held}
    if args.held_below:
        below = held_below(names, known[args.held_below.lower()])
        print(f"mask-layers: held from {args.held_below} down: {' '.join(sorted(below))}")
        held |= below
    expected = {known[n.lower()] for n in args.expected}
    if held & expected:
        fail(f"layers both held and expected: {' '.join(sorted(held & expected))}")

    # Read both layouts
    print(f"mask-layers: reading {args.before}")
    before = read_top(args.before, args.top)
    print(f"mask-layers: reading {args.after}")
    after = read_top(args.after, args.top)
    if before[0].dbu != after[0].dbu:
        fail(f"database units differ: {before[0].dbu} and {after[0].dbu}")
    dbu = before[0].dbu

    # Plant a fault in the after layout
    if args.plant:
        pair = next((p for p, n in names.items() if n == known[args.plant.lower()]), None)
        if pair is None:
            fail(f"{args.plant} names no single layer/datatype pair to plant on")
        layout, top = after
        centre = top.dbbox().center()
        square = db.DBox(centre.x - 0.1, centre.y - 0.1, centre.x + 0.1, centre.y + 0.1)
        top.shapes(layout.layer(*pair)).insert(square)
        print(f"mask-layers: planted a 0.2 x 0.2 um square on {args.plant} {pair[0]}/{pair[1]} at {centre}")

    # Compare layer by layer
    pairs = sorted({(info.layer, info.datatype) for layout, _ in (before, after)
                    for info in (layout.get_info(i) for i in layout.layer_indexes())})
    rows = []
    for pair in pairs:
        layer_start = time.time()
        name = names.get(pair, "")
        count_before, labels_before = layer_contents(*before, pair)
        count_after, labels_after = layer_contents(*after, pair)
        area = xor_area(before, after, pair, args.threads) * dbu * dbu
        label_changes = sum(((labels_before - labels_after) + (labels_after - labels_before)).values())
        differs = area > 0 or label_changes > 0 or (count_before > 0) != (count_after > 0)
        if not differs:
            state = "same"
        elif name in held or base_name(name) in held:
            state = "held"
        elif name in expected or base_name(name) in expected:
            state = "expected"
        else:
            state = "changed"
        rows.append((name or "unnamed", f"{pair[0]}/{pair[1]}", count_before, count_after,
                     f"{area:.4f}", label_changes, state))
        print(f"mask-layers: {rows[-1][0]} {rows[-1][1]}: {count_before} / {count_after} shapes, "
              f"xor {area:.4f} um2, {label_changes} labels differ, {state} "
              f"({time.time() - layer_start:.1f} s)")

    # Write and print the table
    header = ("layer", "gds", "shapes_before", "shapes_after", "xor_um2", "labels_differing", "state")
    lines = ["\t".join(str(field) for field in row) for row in [header] + rows]
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"mask-layers: labels compared by text and position; {args.table} written "
          f"in {time.time() - start:.0f} s")

    # Give the verdict
    unnamed = [row[1] for row in rows if row[0] == "unnamed" and (row[2] or row[3])]
    held_changed = [row[0] for row in rows if row[6] == "held"]
    changed = [row[0] for row in rows if row[6] in ("expected", "changed")]
    if unnamed or held_changed:
        problems = []
        if held_changed:
            problems.append(f"held layers changed: {' '.join(held_changed)}")
        if unnamed:
            problems.append(f"layers the map does not name: {' '.join(unnamed)}")
        fail("; ".join(problems))
    print(f"mask-layers: passed, changed layers: {' '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
