#!/usr/bin/env python3
"""Floorplan and scan check of a placed quartzite_sgm."""

import argparse
import fnmatch
import os
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the base; a derivative gives its own utilization and aspect
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT = 1.944
ASPECT_TOLERANCE = 0.005
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# The router reaches cell pins through short pieces of M1
PIN_ACCESS_LAYERS = ["M1"]
CHAINS = [("core_clk", 7), ("reg_clk", 1)]
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
TAP_DISTANCE_UM = 30.0
SYNCHRONIZER_PATTERNS = ["*u_core_reset*", "*u_reg_reset*", "*sync*"]


def bits(name, width, descending=False):
    order = range(width - 1, -1, -1) if descending else range(width)
    return [f"{name}[{bit}]" for bit in order]


NORTH_WEST_PINS = ["cin_valid", "cin_ready", *bits("cin_data", 112)]
NORTH_EAST_PINS = ["res_valid", "res_ready", *bits("res_data", 144)]
WEST_PINS = ["reg_clk", "reg_rst_n", "reg_req", "reg_write", *bits("reg_addr", 8, True),
             *bits("reg_wdata", 32, True), "reg_ack", *bits("reg_rdata", 32, True),
             "core_clk", "core_rst_n", "scan_en", "scan_mode",
             *bits("scan_in", 8, True), *bits("scan_out", 8, True)]

DEFECTS = ["pin-order", "orientation", "halo", "utilization", "chain-clock", "chain-end", "layers", "region", "spares"]


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def read_settings(paths):
    """The flow's settings, a derivative's read after the base's."""
    if "FLOW_HOME" not in os.environ:
        sys.exit("error: FLOW_HOME is not set, so the flow's settings can't be read")
    interpreter = tkinter.Tcl()
    for path in paths:
        interpreter.eval(f"source {{{path}}}")
    settings = {}
    for name in ("core_utilization", "place_density", "macro_halo", "site", "signal_layers",
                 "clock_layers", "north_pin_layer", "west_pin_layer", "chain_clocks", "tap_distance",
                 "north_west_half", "north_east_half", "west_pins", "platform_dir", "macro_pin_track", "macro_masters"):
        settings[name] = interpreter.eval(f"set {name}")
    for name in ("north_west_half", "north_east_half", "west_pins", "chain_clocks", "macro_pin_track", "macro_masters"):
        settings[name] = list(interpreter.splitlist(settings[name]))

    # Spare groups, their kinds and targets
    settings["spare_pitch"] = interpreter.eval("set spare_pitch")
    if settings["spare_pitch"]:
        group = list(interpreter.splitlist(interpreter.eval("set spare_group")))
        settings["spare_kinds"] = {group[i]: (group[i + 1], int(group[i + 2])) for i in range(0, len(group), 3)}
        targets = list(interpreter.splitlist(interpreter.eval("set spare_targets")))
        settings["spare_targets"] = {targets[i]: list(interpreter.splitlist(targets[i + 1]))
                                     for i in range(0, len(targets), 2)}
        region_clocks = list(interpreter.splitlist(interpreter.eval("set spare_region_clocks")))
        settings["spare_region_clocks"] = {region_clocks[i]: list(interpreter.splitlist(region_clocks[i + 1]))
                                           for i in range(0, len(region_clocks), 2)}
        for name in ("spare_tie", "spare_region_minimum", "spare_target_groups", "spare_target_distance"):
            settings[name] = interpreter.eval(f"set {name}")
    return settings


def read_lef(paths):
    """Masters with their class, size in microns and pin directions; sites with their size."""
    masters, sites = {}, {}
    for path in paths:
        master, pin, site = None, None, None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}, "use": {}})
            elif words[0] == "SITE" and master is None:
                site = words[1]
            elif words[0] == "SIZE" and site and master is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif master is None:
                continue
            elif words[0] == "CLASS":
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                master["use"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["die"] = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x), int(y), int(count_x) * int(step_x) if int(count_x) > 1 else 0, int(y)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if match is None:
            sys.exit(f"error: {path} has no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    design["components"] = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(v) for v in halo.groups()) if halo else None,
        }
    design["pins"] = {}
    for statement in section("PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "special": "+ SPECIAL" in statement,
            "direction": direction.group(1) if direction else "",
        }
    design["nets"] = {}
    design["wire_layers"] = defaultdict(set)
    for statement in section("NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split(" + ", 1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][name] = members
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
            design["wire_layers"][name].add(layer)
    return design


class Netlist:
    """Connectivity of the DEF with the LEF's pin directions."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, members in design["nets"].items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters.get(self.design["components"][inst]["master"], {"pins": {}, "use": {}, "class": ""})

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, "")

    def signal_pins(self, inst, direction):
        master = self.master(inst)
        return [pin for pin, way in master["pins"].items()
                if way == direction and master["use"].get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]

    def is_flop(self, inst):
        return self.design["components"][inst]["master"].startswith("SDFH")

    def trace_back(self, net, through_gates=False):
        """Walk from a net to its source through buffers and inverters (and clock gates)."""
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return ("none", net)
            inst, pin = source
            if inst == "PIN":
                return ("port", pin)
            if self.is_flop(inst):
                return ("flop", inst)
            master_name = self.design["components"][inst]["master"]
            inputs = self.signal_pins(inst, "INPUT")
            if through_gates and master_name.startswith("ICG"):
                inputs = ["CLK"]
            if len(inputs) != 1 or (inst, inputs[0]) not in self.net_of:
                return ("cell", inst)
            net = self.net_of[(inst, inputs[0])]
        return ("loop", net)


def check_regions(check, args, settings, design, masters, units, site_width, row_height):
    """Planned density of each region against the placement density, and the density placed."""
    if not args.regions.is_file():
        check.report("regions", False, f"no region plan at {args.regions}")
        return
    lines = [line.split("\t") for line in args.regions.read_text().splitlines()]
    header, rows = lines[0], lines[1:]
    expected = ["region", "llx", "lly", "urx", "ury", "free_um2", "planned_um2", "density", "units"]
    if header != expected or not rows or any(len(row) != len(expected) for row in rows):
        check.report("regions", False, f"{args.regions} is not a region plan")
        return
    limit = float(settings["place_density"])
    placed_area = defaultdict(float)
    boxes = {row[0]: [round(float(v) * units) for v in row[1:5]] for row in rows}
    for c in design["components"].values():
        master = masters[c["master"]]
        if c["place"] is None or master["class"].startswith("BLOCK") or c["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = master["size"]
        x = c["place"][0] + width * units / 2
        y = c["place"][1] + height * units / 2
        for name, (llx, lly, urx, ury) in boxes.items():
            if llx <= x < urx and lly <= y < ury:
                placed_area[name] += width * height
                break
    for row in rows:
        name, free, planned, density = row[0], float(row[5]), float(row[6]), float(row[7])
        if args.inject == "region" and name == rows[-1][0]:
            planned, density = planned * 1.5, density * 1.5
        placed = placed_area[name] / free if free > 0 else 0.0
        check.report(f"region {name}", density <= limit,
                     f"planned {planned:.0f} of {free:.0f} um2, {density:.3f} against {limit}; "
                     f"placed {placed:.3f} in this layout ({row[8] or 'no unit'})")


def family(master):
    """A master's name without its drive, since repair may size a spare flop on a long scan hop"""
    return re.sub(r"x\d+(p\d+)?_", "_", master)


def check_spares(check, args, settings, design, netlist, units):
    """Spare groups: complete, in every region, beside their targets, and clocked as planned."""
    components = design["components"]
    groups = defaultdict(list)
    for name, component in components.items():
        match = re.match(r"^spare_(\d+)_", name)
        if match:
            groups[int(match.group(1))].append(name)
    if args.inject == "spares":
        dropped = sorted({g for g in groups if components[groups[g][0]]["place"][0] < min(
            c["place"][0] for c in components.values() if c["place"]) + 10 * units})
        for group in dropped:
            del groups[group]
    kinds = settings["spare_kinds"]
    expected = {kind: count for kind, (master, count) in kinds.items()}
    incomplete = []
    centres = {}
    for group, names in groups.items():
        found = defaultdict(int)
        for name in names:
            match = re.match(rf"^spare_{group}_([a-z0-9_]+)_(\d+)$", name)
            if match and family(components[name]["master"]) == family(kinds.get(match.group(1), ("",))[0]):
                found[match.group(1)] += 1
            elif name != f"spare_{group}_tie" or components[name]["master"] != settings["spare_tie"]:
                incomplete.append(name)
        gates_only = {kind: count for kind, count in expected.items() if not kind.endswith("flop")}
        if dict(found) not in (expected, gates_only):
            incomplete.append(f"spare_{group}")
        places = [components[name]["place"] for name in names]
        centres[group] = (sum(p[0] for p in places) / len(places) / units, sum(p[1] for p in places) / len(places) / units)
    cells = sum(len(names) for names in groups.values())
    flopless = sum(1 for names in groups.values() if not any(netlist.is_flop(name) for name in names))
    check.report("spare groups", groups and not incomplete,
                 f"{len(groups)} groups of {sum(expected.values()) + 1} cells, {flopless} of them without flops, "
                 f"{cells} cells in all, {len(incomplete)} wrong {incomplete[:3]}")

    # Count the groups in each region of the plan
    rows = [line.split("\t") for line in args.regions.read_text().splitlines()[1:]] if args.regions.is_file() else []
    minimum = int(settings["spare_region_minimum"])
    for row in rows:
        llx, lly, urx, ury = (float(value) for value in row[1:5])
        inside = [g for g, (x, y) in centres.items() if llx <= x < urx and lly <= y < ury]
        check.report(f"spares in {row[0]}", len(inside) >= minimum, f"{len(inside)} groups, at least {minimum}")

    # Count the groups beside each target
    distance = float(settings["spare_target_distance"])
    needed = int(settings["spare_target_groups"])
    for target, patterns in settings["spare_targets"].items():
        flops = [name for name in components
                 if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)]
        if not flops:
            check.report(f"spares beside {target}", False, f"no flop matches {patterns}")
            continue
        x = sum(components[f]["place"][0] for f in flops) / len(flops) / units
        y = sum(components[f]["place"][1] for f in flops) / len(flops) / units
        near = sorted(round(((cx - x) ** 2 + (cy - y) ** 2) ** 0.5, 1) for cx, cy in centres.values()
                      if ((cx - x) ** 2 + (cy - y) ** 2) ** 0.5 <= distance)
        check.report(f"spares beside {target}", len(near) >= needed,
                     f"{len(near)} groups within {distance:g} um of {len(flops)} flops at {x:.1f} {y:.1f}, at {near}")

    # Trace each spare flop's clock
    # A spare flop hangs on core_clk without passing a clock gate, or on reg_clk in a region
    # that the plan gives that clock.
    wrong = []
    for group, names in groups.items():
        for name in names:
            if not netlist.is_flop(name) or (name, "CLK") not in netlist.net_of:
                continue
            gated = netlist.trace_back(netlist.net_of[(name, "CLK")])
            region = next((row[0] for row in rows if float(row[1]) <= centres[group][0] < float(row[3])
                           and float(row[2]) <= centres[group][1] < float(row[4])), None)
            allowed = ["core_clk"] + [c for c in settings["spare_region_clocks"].get(region, []) if c != "core_clk"]
            if gated[0] != "port" or gated[1] not in allowed:
                wrong.append(f"{name} ({gated[0]} {gated[1]})")
    check.report("spare flop clocks", not wrong, f"{len(wrong)} on a gated leaf or a foreign clock {wrong[:3]}")


def wrapper_of(name):
    return name[:max(name.rfind("."), name.rfind("/"))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, nargs="?", default=ROOT / "build" / "flow" / "place.def")
    parser.add_argument("--settings", type=Path, nargs="+", default=[ROOT / "flow" / "settings.tcl"],
                        help="the flow's settings files, in the order that the stages read them")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT, help="target in percent of the core")
    parser.add_argument("--aspect", type=float, default=ASPECT, help="target of the die's width over its height")
    parser.add_argument("--regions", type=Path,
                        help="the floorplan stage's region plan, whose planned densities are checked and whose "
                             "placed densities are measured in the DEF")
    parser.add_argument("--inject", choices=DEFECTS,
                        help="spoil the design or settings with one defect before checking, to see the check fail")
    args = parser.parse_args()

    check = Check()
    if not args.def_file.is_file():
        sys.exit(f"error: no DEF at {args.def_file}")
    settings = read_settings(args.settings)
    platform = Path(settings["platform_dir"])
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef",
            *(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
            *(platform / "lef" / f"{master}.lef" for master in settings["macro_masters"])]
    print(f"Reading {args.def_file}", flush=True)
    masters, sites = read_lef(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if unknown:
        sys.exit(f"error: masters missing from the LEF files: {unknown[:5]}")

    if args.inject == "pin-order":
        first, second = "cin_data[3]", "cin_data[4]"
        design["pins"][first]["place"], design["pins"][second]["place"] = \
            design["pins"][second]["place"], design["pins"][first]["place"]
    macros = sorted(name for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK"))
    if args.inject == "orientation":
        x, y, _ = components[macros[0]]["place"]
        components[macros[0]]["place"] = (x, y, "S")
    if args.inject == "halo":
        components[macros[-1]]["halo"] = None
    if args.inject == "layers":
        settings["signal_layers"] = "M2-M8"

    # Settings
    check.report("settings layers", settings["signal_layers"] == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}",
                 f"signals on {settings['signal_layers']}, clocks on {settings['clock_layers']}")
    clock_low, clock_high = settings["clock_layers"].split("-")
    pin_layers = {settings["north_pin_layer"], settings["west_pin_layer"], clock_low, clock_high}
    check.report("settings pin and clock layers", pin_layers <= set(SIGNAL_LAYERS), " ".join(sorted(pin_layers)))
    check.report("settings utilization", float(settings["core_utilization"]) == args.utilization,
                 f"{settings['core_utilization']}%")
    configured = [(clock, int(count)) for clock, count in zip(settings["chain_clocks"][::2], settings["chain_clocks"][1::2])]
    check.report("settings chains", configured == CHAINS, " ".join(f"{c} {n}" for c, n in configured))
    check.report("settings pin order",
                 settings["north_west_half"] == NORTH_WEST_PINS and settings["north_east_half"] == NORTH_EAST_PINS
                 and settings["west_pins"] == WEST_PINS, "north and west lists")
    check.report("settings tap distance", float(settings["tap_distance"]) <= TAP_DISTANCE_UM,
                 f"{settings['tap_distance']} um")

    # Core and utilization
    site_width, row_height = (round(v * units) for v in sites[settings["site"]])
    core = [min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
            max(r[1] + max(r[3], site_width) for r in design["rows"]), max(r[2] for r in design["rows"]) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for c in components.values():
        if c["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[c["master"]]["size"]
        used += width * height
    if args.inject == "utilization":
        used *= 1.2
    utilization = 100.0 * used / core_area
    check.report("utilization", abs(utilization - args.utilization) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.1f}% of a {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um core, "
                 f"target {args.utilization}%")
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.report("aspect", abs(aspect - args.aspect) <= ASPECT_TOLERANCE,
                 f"{aspect:.3f}:1 for a {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um die, "
                 f"target {args.aspect}:1")
    if args.regions:
        check_regions(check, args, settings, design, masters, units, site_width, row_height)

    # Macros
    halo_needed = round(float(settings["macro_halo"]) * units)
    macro_boxes = []
    for name in macros:
        c = components[name]
        master = masters[c["master"]]
        x, y, orient = c["place"]
        width, height = (round(v * units) for v in master["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        halo = c["halo"] or (0, 0, 0, 0)
        macro_boxes.append((name, box, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
        problems = []
        if orient not in MACRO_ORIENTATIONS:
            problems.append(f"orientation {orient}")
        # Rows in y, and the pin edge on its track in x, which a mirrored macro can't share
        # with the site grid
        track_offset, track_pitch = (round(float(v) * units) for v in settings["macro_pin_track"])
        pin_edge = x + width if orient in ("FN", "MY") else x
        if (y - core[1]) % row_height or (pin_edge - track_offset) % track_pitch:
            problems.append("off the placement grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append("outside the core")
        if min(halo) < halo_needed:
            problems.append(f"halo {halo}")
        check.report(f"macro {name}", not problems,
                     "; ".join(problems) or f"{MACRO_ORIENTATIONS[orient]} at {x / units:.3f} {y / units:.3f}, halo {halo[0] / units} um")
    intruders = []
    for name, c in components.items():
        if c["place"] is None or name in macros:
            continue
        x, y, _ = c["place"]
        width, height = (round(v * units) for v in masters[c["master"]]["size"])
        for macro, _, keep_out in macro_boxes:
            if x < keep_out[2] and x + width > keep_out[0] and y < keep_out[3] and y + height > keep_out[1]:
                intruders.append(f"{name} in {macro}")
    check.report("keep-outs", not intruders, f"{len(intruders)} cells inside macro halos {intruders[:3]}")

    # Pins
    ports = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    sides = defaultdict(list)
    for name, pin in ports.items():
        if pin["place"] is None:
            sides["unplaced"].append(name)
            continue
        x, y = pin["place"]
        side = min((abs(y - die[3]), "north"), (abs(y - die[1]), "south"), (abs(x - die[0]), "west"), (abs(x - die[2]), "east"))
        sides[side[1]].append(name)
    expected_ports = set(NORTH_WEST_PINS + NORTH_EAST_PINS + WEST_PINS)
    check.report("ports", set(ports) == expected_ports,
                 f"{len(ports)} ports, missing {sorted(expected_ports - set(ports))[:3]}, extra {sorted(set(ports) - expected_ports)[:3]}")
    north = sorted(sides["north"], key=lambda name: ports[name]["place"][0])
    west = sorted(sides["west"], key=lambda name: -ports[name]["place"][1])
    middle = (die[0] + die[2]) / 2
    halves = all(ports[n]["place"][0] < middle for n in NORTH_WEST_PINS if n in ports) and \
        all(ports[n]["place"][0] > middle for n in NORTH_EAST_PINS if n in ports)
    check.report("north pins", north == NORTH_WEST_PINS + NORTH_EAST_PINS and halves,
                 f"{len(north)} pins, {'in order' if north == NORTH_WEST_PINS + NORTH_EAST_PINS else 'out of order'}, "
                 f"{'streams in their halves' if halves else 'a stream outside its half'}")
    check.report("west pins", west == WEST_PINS, f"{len(west)} pins, {'in order' if west == WEST_PINS else 'out of order'}")
    check.report("east and south edges", not sides["east"] and not sides["south"] and not sides["unplaced"],
                 f"{len(sides['east'])} east, {len(sides['south'])} south, {len(sides['unplaced'])} unplaced")
    pin_layers = {pin["layer"] for pin in ports.values()}
    wire_layers = set()
    for net, layers in design["wire_layers"].items():
        if net not in ("VDD", "VSS"):
            wire_layers |= layers
    if args.inject == "layers":
        wire_layers.add("M8")
    check.report("routing layers", pin_layers <= set(SIGNAL_LAYERS) and wire_layers <= set(SIGNAL_LAYERS + PIN_ACCESS_LAYERS),
                 f"pins on {' '.join(sorted(pin_layers))}, signal wires on {' '.join(sorted(wire_layers)) or 'none yet'}")

    # Taps
    taps = defaultdict(list)
    cells = []
    for name, c in components.items():
        if c["place"] is None or name in macros:
            continue
        x, y, _ = c["place"]
        width = round(masters[c["master"]]["size"][0] * units)
        row = (y - core[1]) // row_height
        if masters[c["master"]]["class"] == "CORE WELLTAP":
            taps[row].append(x + width / 2)
        elif not c["master"].startswith(("FILLER", "DECAP")):
            cells.append((row, x + width / 2))
    worst = 0.0
    for row, centre in cells:
        wells = []
        for neighbour in (row - 1, row + 1):
            candidates = taps[row] + taps[neighbour]
            wells.append(min((abs(centre - t) for t in candidates), default=float("inf")))
        worst = max(worst, max(wells) / units)
    check.report("taps", worst <= TAP_DISTANCE_UM, f"farthest cell {worst:.1f} um from a tap along a well")

    # Scan chains
    netlist = Netlist(design, masters)
    flops = sorted(name for name in components if netlist.is_flop(name))
    clock_of = {}
    for flop in flops:
        kind, source = netlist.trace_back(netlist.net_of.get((flop, "CLK")), through_gates=True) \
            if (flop, "CLK") in netlist.net_of else ("none", "")
        clock_of[flop] = source if kind == "port" else f"({kind} {source})"
    first_stages = set()
    for flop in flops:
        if not any(fnmatch.fnmatchcase(flop.replace("\\", ""), p) for p in SYNCHRONIZER_PATTERNS):
            continue
        nets = [netlist.net_of.get((flop, "QN"))]
        for _ in range(3):
            following = []
            for net in filter(None, nets):
                for inst, pin in netlist.loads[net]:
                    if netlist.is_flop(inst):
                        if pin == "D" and inst != flop and wrapper_of(inst) == wrapper_of(flop):
                            first_stages.add(flop)
                    else:
                        following += [netlist.net_of.get((inst, out)) for out in netlist.signal_pins(inst, "OUTPUT")]
            nets = following
    if args.inject == "chain-clock":
        core_flop = next(f for f in flops if clock_of[f] == "core_clk")
        clock_of[core_flop] = "reg_clk"
    print(f"{len(flops)} scan flops, {len(first_stages)} synchronizer first stages", flush=True)

    chains = []
    bit = 0
    for clock, count in CHAINS:
        for _ in range(count):
            out_net = netlist.net_of.get(("PIN", f"scan_out[{bit}]"))
            members = []
            kind, source = netlist.trace_back(out_net) if out_net else ("none", "")
            while kind == "flop" and source not in members and len(members) <= len(flops):
                members.append(source)
                si_net = netlist.net_of.get((source, "SI"))
                kind, source = netlist.trace_back(si_net) if si_net else ("none", "")
            members.reverse()
            start_ok = kind == "port" and source == f"scan_in[{bit}]"
            chains.append((bit, clock, members, start_ok))
            bit += 1
    if args.inject == "chain-end":
        bit, clock, members, start_ok = chains[-1]
        moved = sorted(f for f in first_stages if f in members)[:1]
        chains[-1] = (bit, clock, [m for m in members if m not in moved] + moved, start_ok)
    check.report("chain count", len(chains) == sum(n for _, n in CHAINS) and all(c[2] for c in chains),
                 f"{sum(1 for c in chains if c[2])} chains traced from scan_out to scan_in")
    chained = set()
    for bit, clock, members, start_ok in chains:
        clocks = sorted({clock_of[m] for m in members})
        ends_on_first = bool(members) and members[-1] in first_stages
        chained.update(members)
        check.report(f"chain {bit}", start_ok and clocks == [clock] and not ends_on_first,
                     f"{len(members)} flops on {' '.join(clocks) or 'nothing'}"
                     f"{'' if start_ok else ', not fed from its scan_in'}"
                     f"{', ends on a synchronizer first stage' if ends_on_first else ''}")
    for clock, count in CHAINS:
        lengths = [len(c[2]) for c in chains if c[1] == clock]
        check.report(f"balance {clock}", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")
    missing = [f for f in flops if f not in chained]
    check.report("every flop chained", not missing, f"{len(missing)} left out {missing[:3]}")
    unenabled = [f for f in flops if (f, "SE") not in netlist.net_of
                 or netlist.trace_back(netlist.net_of[(f, "SE")]) != ("port", "scan_en")]
    check.report("scan enable", not unenabled, f"{len(unenabled)} flops not on scan_en {unenabled[:3]}")

    if settings["spare_pitch"]:
        check_spares(check, args, settings, design, netlist, units)

    print(f"{check.failures} failed" if check.failures else "floorplan check passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
