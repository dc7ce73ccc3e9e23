#!/usr/bin/env python3
"""GDS of a routed block from its DEF and the cells' GDS."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def read_technology(lyt_file):
    """Read the database unit and the LEF/DEF layer map of a KLayout technology file."""
    root = ElementTree.parse(lyt_file).getroot()
    dbu = float(root.findtext("dbu"))
    layer_map = root.findtext("reader-options/lefdef/layer-map")
    if not layer_map:
        sys.exit(f"error: {lyt_file} has no LEF/DEF layer map")
    entries = re.findall(r"'([^']+)'", layer_map)
    return dbu, db.LayerMap.from_string("\n".join(entries))


def lef_macros(lef_files):
    """Name every MACRO of the LEF files."""
    names = set()
    for lef in lef_files:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no GDS")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    # Read the DEF with the layer map of the kit
    dbu, layer_map = read_technology(args.lyt)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = dbu
    config.layer_map = layer_map
    config.create_other_layers = False
    config.read_lef_with_def = False
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.routing_datatype = args.drawn_datatype
    config.special_routing_datatype = args.drawn_datatype
    config.via_geometry_datatype = args.drawn_datatype
    config.pins_datatype = args.pin_datatype
    layout = db.Layout()
    layout.dbu = dbu
    print(f"def_to_gds: reading {args.def_file}")
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: the DEF holds no cell {args.top}")

    # Empty the cells that the LEF views drew
    # Vias stay, since the DEF reader builds them as cells of their own.
    masters = lef_macros(args.lef[1:])
    placed = {cell.name for cell in layout.each_cell() if cell.name in masters}
    for name in placed:
        cell = layout.cell(name)
        cell.clear_shapes()
        cell.clear_insts()
    print(f"def_to_gds: {len(placed)} cell masters placed")

    # Read the layouts of the cells into those masters
    for gds in args.gds:
        print(f"def_to_gds: reading {gds}")
        layout.read(gds)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Fail on a placed cell without a layout
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    refused = [name for name in empty if not (allow_empty and allow_empty.fullmatch(name))]
    if refused:
        sys.exit(f"error: no layout for {len(refused)} cells: {' '.join(refused[:10])}")
    for name in empty:
        print(f"def_to_gds: {name} has no layout and stays a black box")

    # Copy the port shapes to drawn metal
    # The DEF reader puts ports only on the pin datatype, and wires must reach drawn metal.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        pins = db.Region(top.shapes(index))
        if pins.is_empty():
            continue
        top.shapes(layout.layer(info.layer, args.drawn_datatype)).insert(pins)
        copied += pins.count()
    print(f"def_to_gds: {copied} port shapes copied from datatype {args.pin_datatype} to {args.drawn_datatype}")

    # Write the stream
    args.output.parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False

    # Leave out the dates, so that the same layout always gives the same stream
    save.gds2_write_timestamps = False
    top.write(str(args.output), save)
    print(f"def_to_gds: wrote {args.output}")


if __name__ == "__main__":
    main()
