#!/usr/bin/env python3
"""Layout pictures from a DEF."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

if "FLOW_HOME" not in os.environ:
    sys.exit("error: FLOW_HOME is not set, so the kit's LEF files can't be found")
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    *(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
    PLATFORM / "lef" / "fakeram_256x128.lef",
    PLATFORM / "lef" / "fakeram_256x64.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
]

# Supply straps would hide the cells
HIDDEN = ["Nets/Power", "Nets/Ground"]

# Units of the map and their colours; cells of no unit are grey
UNIT_COLOURS = {
    "u_fill": 0xe41a1c,
    "u_out": 0xff7f00,
    "u_volume": 0x4daf4a,
    "u_path_lr": 0x377eb8,
    "u_path_tl": 0x984ea3,
    "u_path_t": 0xf781bf,
    "u_path_tr": 0xa65628,
    "u_wta": 0xffff33,
    "u_region": 0x00ced1,
    "u_regs": 0x1e90ff,
}
OTHER_COLOUR = 0x808080
MACRO_COLOUR = 0xd0d0d0


def draw_layout(def_file, png_file, width):
    """Draw cells, macros, pins and wires as the place and route tool shows them."""
    commands = [f"read_lef {lef}" for lef in LEFS]
    commands.append(f"read_def {def_file.resolve()}")
    hidden = " ".join(f"-display_option {{{{{control}}} false}}" for control in HIDDEN)
    commands.append(f"save_image -width {width} {hidden} {png_file.resolve()}")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(commands) + "\n")
    try:
        if png_file.exists():
            png_file.unlink()
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name], env=environment,
                                capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script.name)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
    if result.returncode != 0 or errors or not png_file.is_file():
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"error: no picture written to {png_file} (exit {result.returncode})")


def read_sizes():
    """Read the width and height of every LEF macro, in microns."""
    sizes = {}
    for lef in LEFS[1:]:
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    """Read the die and the placed components of a DEF, in database units."""
    text = def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"error: {def_file} has no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
    return units, die, components


def unit_of(name):
    first = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    return first if first in UNIT_COLOURS else None


def cell_boxes(def_file):
    """Yield the name, master and box of every placed cell but the taps, in database units."""
    sizes = read_sizes()
    units, die, components = read_components(def_file)
    boxes = []
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith("TAPCELL"):
            continue
        w, h = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((name, master, (x, y, x + w, y + h)))
    return units, die, boxes


def draw_boxes(die, units, shapes, colours, png_file, width):
    """Draw boxes by kind, in the order of colours, each kind in its colour, on a white page."""
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    kinds = ["die", *colours]
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
    top.shapes(layers["die"]).insert(kdb.Box(*die))
    for kind, box in shapes:
        top.shapes(layers[kind]).insert(kdb.Box(*box))

    with tempfile.TemporaryDirectory() as folder:
        layout_file = Path(folder) / "picture.oas"
        layout.write(str(layout_file))
        view = klay.LayoutView()
        view.load_layout(str(layout_file), True)
        view.set_config("background-color", "#ffffff")
        view.max_hier()
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            kind = kinds[properties.source_layer - 1]
            colour = 0x000000 if kind == "die" else colours[kind]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if kind == "die" else 0
            node.next()
        view.zoom_fit()
        height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
        view.save_image(str(png_file), width, height)
    if not png_file.is_file():
        sys.exit(f"error: no picture written to {png_file}")


def draw_units(def_file, png_file, width):
    """Draw each cell as a box coloured by the unit that its name starts with."""
    units, die, boxes = cell_boxes(def_file)
    shapes = []
    counts = {}
    for name, master, box in boxes:
        kind = "macro" if master.startswith("fake") else (unit_of(name) or "other")
        counts[kind] = counts.get(kind, 0) + 1
        shapes.append((kind, box))
    colours = {"macro": MACRO_COLOUR, "other": OTHER_COLOUR, **UNIT_COLOURS}
    draw_boxes(die, units, shapes, colours, png_file, width)
    print("Cells by unit: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


# Kinds of ECO change and their colours; each changed cell is drawn as a square of this side
CHANGE_COLOURS = {"added": 0xe41a1c, "re-flavoured": 0x377eb8, "resized": 0xff7f00, "moved": 0x4daf4a}
CHANGE_MARK_UM = 1.6


def draw_changes(def_file, changes_file, png_file, width):
    """Draw the cells that an ECO changed, by kind, over the other cells in grey."""
    units, die, boxes = cell_boxes(def_file)
    changed = {}
    with changes_file.open() as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "instance"]:
            sys.exit(f"error: {changes_file} does not start with the columns kind and instance")
        for line in channel:
            kind, name = line.rstrip("\n").split("\t")[:2]
            if kind == "removed":
                continue
            if kind not in CHANGE_COLOURS:
                sys.exit(f"error: {changes_file} gives the unknown kind {kind}")
            changed[name] = kind
    half = round(CHANGE_MARK_UM * units / 2)
    shapes = []
    marks = []
    for name, master, box in boxes:
        if master.startswith("fake"):
            shapes.append(("macro", box))
        elif name in changed:
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            marks.append((changed.pop(name), (x - half, y - half, x + half, y + half)))
        elif not master.startswith("FILLER"):
            shapes.append(("other", box))
    if changed:
        sys.exit(f"error: {len(changed)} changed cells are not in {def_file}, such as {next(iter(changed))}")
    colours = {"macro": MACRO_COLOUR, "other": 0xe0e0e0, **CHANGE_COLOURS}
    draw_boxes(die, units, shapes + marks, colours, png_file, width)
    counts = {}
    for kind, _ in marks:
        counts[kind] = counts.get(kind, 0) + 1
    print("Changed cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


# Wires of the listed nets by layer, and the spare cells, used or free
NET_COLOURS = {"M2": 0x1e90ff, "M3": 0xe41a1c, "M4": 0x4daf4a, "spare": 0xa0a0ff, "used": 0x000000}
NET_WIRE_UM = 0.15


def net_wires(def_file, names):
    """Segments of the listed nets' routing, by layer, in database units."""
    text = def_file.read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    segments = []
    found = set()
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in names:
            continue
        found.add(match.group(1))
        for layer, points in re.findall(r"(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", statement):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            x, y = None, None
            for next_x, next_y in coordinates:
                next_x = x if next_x == "*" else int(next_x)
                next_y = y if next_y == "*" else int(next_y)
                if x is not None:
                    segments.append((layer, (min(x, next_x), min(y, next_y), max(x, next_x), max(y, next_y))))
                x, y = next_x, next_y
    missing = sorted(set(names) - found)
    if missing:
        sys.exit(f"error: {len(missing)} listed nets are not in {def_file}, such as {missing[0]}")
    return segments


def draw_nets(def_file, nets_file, spares_file, png_file, width, window, before_file):
    """Draw the listed nets' new wires over the cells in grey, with the spare cells marked."""
    units, die, boxes = cell_boxes(def_file)
    names = [line.split("\t")[0] for line in nets_file.read_text().splitlines() if line.strip()]
    used = set()
    if spares_file:
        lines = spares_file.read_text().splitlines()
        used = {line.split("\t")[2] for line in lines[1:] if line.strip()}
    half = round(NET_WIRE_UM * units / 2)
    shapes = []
    for name, master, box in boxes:
        if master.startswith("fake"):
            shapes.append(("macro", box))
        elif name in used:
            shapes.append(("used", box))
        elif name.startswith("spare_"):
            shapes.append(("spare", box))
        elif not master.startswith("FILLER"):
            shapes.append(("other", box))
    wires = net_wires(def_file, names)
    if before_file:
        before_names = set(re.findall(r"^\s*-\s+(\S+)", before_file.read_text(), re.M)) & set(names)
        old = set(net_wires(before_file, before_names))
        wires = [wire for wire in wires if wire not in old]
    for layer, (x1, y1, x2, y2) in wires:
        shapes.append((layer if layer in NET_COLOURS else "M4", (x1 - half, y1 - half, x2 + half, y2 + half)))
    frame = die
    if window:
        frame = [round(value * units) for value in window]
        shapes = [(kind, (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3])))
                  for kind, box in shapes
                  if box[2] > frame[0] and box[0] < frame[2] and box[3] > frame[1] and box[1] < frame[3]]
    colours = {"macro": MACRO_COLOUR, "other": 0xe0e0e0, **NET_COLOURS}
    draw_boxes(frame, units, shapes, colours, png_file, width)
    print(f"Nets: {len(names)} nets in {len(wires)} wire segments, {len(used)} spare cells used")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--units", action="store_true",
                        help="also draw a map of the units beside the picture, as NAME_units.png")
    parser.add_argument("--changes", type=Path,
                        help="also draw the cells of an ECO change list (changes.tsv), as NAME_changes.png")
    parser.add_argument("--nets", type=Path,
                        help="also draw the wires of the nets listed in this file, one name a line first, as NAME_nets.png")
    parser.add_argument("--spares", type=Path, help="spare cells that the ECO used (spares_used.tsv), marked in black")
    parser.add_argument("--before", type=Path, help="DEF before the ECO, whose wires of the same nets are left out")
    parser.add_argument("--window", type=float, nargs=4, metavar=("LLX", "LLY", "URX", "URY"),
                        help="draw the nets inside this window of the die, in um")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"error: no DEF at {args.def_file}")
    missing = [str(lef) for lef in LEFS if not lef.is_file()]
    if missing:
        sys.exit(f"error: missing LEF files: {' '.join(missing)}")
    args.png_file.parent.mkdir(parents=True, exist_ok=True)

    print(f"Drawing {args.def_file} into {args.png_file}", flush=True)
    draw_layout(args.def_file, args.png_file, args.width)
    print(f"Wrote {args.png_file}")
    if args.units:
        unit_file = args.png_file.with_name(args.png_file.stem + "_units.png")
        print(f"Drawing the units into {unit_file}", flush=True)
        draw_units(args.def_file, unit_file, args.width)
        print(f"Wrote {unit_file}")
    if args.changes:
        change_file = args.png_file.with_name(args.png_file.stem + "_changes.png")
        print(f"Drawing the changes of {args.changes} into {change_file}", flush=True)
        draw_changes(args.def_file, args.changes, change_file, args.width)
        print(f"Wrote {change_file}")
    if args.nets:
        net_file = args.png_file.with_name(args.png_file.stem + "_nets.png")
        print(f"Drawing the nets of {args.nets} into {net_file}", flush=True)
        draw_nets(args.def_file, args.nets, args.spares, net_file, args.width, args.window, args.before)
        print(f"Wrote {net_file}")


if __name__ == "__main__":
    main()
