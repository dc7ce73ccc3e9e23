#!/usr/bin/env python3
"""Breakdown of the workload power"""

import argparse
import json
import math
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist, NetlistError  # noqa: E402

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("core_clk", "reg_clk")
CLOCK_TREE_NAMES = ("clkbuf_", "clkload", "clknet", "sram_clock_")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SCAN_BUFFER = re.compile(r"^scan_\w*buffer\w*$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
FLOP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
LAST_INDEX = re.compile(r"\[\d+\]$")
ALL_INDICES = re.compile(r"(\[\d+\])+$")
SUM_TOLERANCE_MW = 0.05
MACRO_TOLERANCE = 0.02
PREFIXES = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "k": 1e3}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
LIBERTY_TOKEN = re.compile(r'(?P<skip>/\*.*?\*/|\\\r?\n|\s+)|(?P<string>"(?:[^"\\]|\\.)*")'
                           r'|(?P<symbol>[{}();:,])|(?P<word>[^\s{}();:,"]+)', re.S)

started = time.monotonic()


class Failure(Exception):
    pass


def progress(message):
    print(f"power: [{time.monotonic() - started:5.1f} s] {message}", flush=True)


def mw(watts):
    return watts * 1e3


# Read the inputs

def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def read_report(folder):
    path = require(Path(folder) / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no 'figures'")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: missing figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_limits(path):
    path = require(path, "limits")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: not TOML ({error})")
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict) or not all(isinstance(value, (int, float)) for value in fixed.values()):
        raise Failure(f"{path}: no [power] macro_mw table of numbers")
    return {kind: float(value) for kind, value in fixed.items()}


def read_instances(folder):
    path = require(Path(folder) / "power" / "instances.tsv", "instance power table")
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path}: missing column {', '.join(missing)}")
        where = [header.index(name) for name in COLUMNS]
        width = len(header)
        for number, line in enumerate(lines, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: cannot parse, the last line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise Failure(f"{path}:{number}: cannot parse, {len(fields)} fields where the header has {width}")
            name, cell, internal, switching, leakage, total = (fields[index] for index in where)
            try:
                values = (float(internal), float(switching), float(leakage), float(total))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse a power figure in {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: power figure not finite")
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, *values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(folder):
    """Toggles per second and duty of every pin and port, by plain name"""
    path = require(Path(folder) / "activity" / "activity.tcl", "activity file")
    activity = {}
    depth = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: cannot parse, the last line is cut short")

            # Skip the block that applies the array
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip() or line.startswith("#"):
                continue

            # Read one pin or port
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            try:
                toggles, duty = float(match[2]), float(match[3])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse the numbers in {line.strip()[:80]!r}")
            if toggles < 0 or not 0 <= duty <= 1:
                raise Failure(f"{path}:{number}: activity out of range in {line.strip()[:80]!r}")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (toggles, duty)
    if depth:
        raise Failure(f"{path}: unbalanced braces at the end")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# Read the macro Liberty

def liberty_statements(tokens, position, path):
    statements = []
    while position < len(tokens):
        kind, text = tokens[position]
        if text == "}":
            return statements, position + 1
        if kind != "word":
            raise Failure(f"{path}: unexpected '{text}'")
        name = text
        position += 1
        following = tokens[position][1] if position < len(tokens) else ""
        if following == ":":
            value = []
            position += 1
            while position < len(tokens) and tokens[position][1] != ";":
                value.append(tokens[position][1].strip('"'))
                position += 1
            statements.append(("attribute", name, " ".join(value)))
            position += 1
        elif following == "(":
            arguments = []
            position += 1
            while tokens[position][1] != ")":
                if tokens[position][1] != ",":
                    arguments.append(tokens[position][1].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position][1] == "{":
                body, position = liberty_statements(tokens, position + 1, path)
                statements.append(("group", name, arguments, body))
            else:
                if position < len(tokens) and tokens[position][1] == ";":
                    position += 1
                statements.append(("complex", name, arguments))
        else:
            raise Failure(f"{path}: cannot parse after '{name}'")
    return statements, position


def groups(body, name):
    return [statement for statement in body if statement[0] == "group" and statement[1] == name]


def attribute(body, name, default=None):
    for statement in body:
        if statement[0] == "attribute" and statement[1] == name:
            return statement[2]
    return default


def complex_attribute(body, name):
    for statement in body:
        if statement[0] == "complex" and statement[1] == name:
            return statement[2]
    return None


def unit_scale(text, unit, path):
    match = re.fullmatch(rf"\s*([\d.]*)\s*([kmunpf]?){unit}\s*", text or "", re.I)
    if not match:
        raise Failure(f"{path}: cannot read the unit '{text}'")
    return float(match[1] or 1) * PREFIXES[match[2].lower()]


def table_energy(group, path):
    values = [float(value) for text in complex_attribute(group[3], "values") or [] for value in text.split(",")]
    if not values:
        raise Failure(f"{path}: {group[1]} without values")
    return sum(values) / len(values), max(values) - min(values)


def read_liberty(path):
    """Pins of each macro cell with their energy per transition"""
    text = path.read_text()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.lastgroup != "skip":
            tokens.append((match.lastgroup, match.group()))
    try:
        statements, _ = liberty_statements(tokens, 0, path)
    except IndexError:
        raise Failure(f"{path}: cannot parse, it ends inside a group")
    cells = {}
    for library in groups(statements, "library"):
        body = library[3]
        volts = unit_scale(attribute(body, "voltage_unit"), "V", path)
        load_unit = complex_attribute(body, "capacitive_load_unit")
        if not load_unit or len(load_unit) != 2:
            raise Failure(f"{path}: no capacitive_load_unit")
        farads = float(load_unit[0]) * unit_scale(load_unit[1], "F", path)
        joules = volts * volts * farads
        leakage_unit = unit_scale(attribute(body, "leakage_power_unit"), "W", path)
        types = {}
        for group in groups(body, "type"):
            first = int(attribute(group[3], "bit_from"))
            last = int(attribute(group[3], "bit_to"))
            step = -1 if first > last else 1
            types[group[2][0]] = list(range(first, last + step, step))
        for cell in groups(body, "cell"):
            pins = {}
            for group in groups(cell[3], "pin") + groups(cell[3], "bus"):
                name = group[2][0]
                if group[1] == "bus":
                    bus_type = attribute(group[3], "bus_type")
                    if bus_type not in types:
                        raise Failure(f"{path}: bus {name} of unknown type {bus_type}")
                    bits = [f"{name}[{index}]" for index in types[bus_type]]
                else:
                    bits = [name]
                powers = []
                for power in groups(group[3], "internal_power"):
                    energies = []
                    for edge in ("rise_power", "fall_power"):
                        tables = groups(power[3], edge)
                        if tables:
                            value, spread = table_energy(tables[0], path)
                            if spread > 1e-3 * max(abs(value), 1e-30):
                                print(f"power: note: {path.name} {cell[2][0]}.{name} {edge} varies with slew, "
                                      f"its mean is used")
                            energies.append(value)
                        else:
                            energies.append(0.0)
                    powers.append((attribute(power[3], "when"), sum(energies) / 2 * joules))
                pins[name] = {"direction": attribute(group[3], "direction"),
                              "clock": attribute(group[3], "clock") == "true",
                              "bits": bits, "bus": group[1] == "bus", "powers": powers}
            leakage = float(attribute(cell[3], "cell_leakage_power", "0")) * leakage_unit
            cells[cell[2][0]] = {"pins": pins, "leakage": leakage, "file": path.name}
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


def read_macros(folder):
    paths = sorted((Path(folder) / "power").glob("macro*.lib"))
    if not paths:
        raise Failure(f"missing macro Liberty: no {Path(folder) / 'power' / 'macro*.lib'}")
    cells = {}
    for path in paths:
        cells.update(read_liberty(path))
    return cells


def condition_probability(expression, duty_of, where):
    """Chance that a 'when' holds, taking the pins as independent"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|*+()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take() if peek() else None
        if token == "!":
            return 1 - factor()
        if token == "(":
            value = either()
            if peek() != ")":
                raise Failure(f"{where}: cannot read when '{expression}'")
            take()
        elif token and re.match(r"[A-Za-z_]", token):
            value = duty_of(token)
        else:
            raise Failure(f"{where}: cannot read when '{expression}'")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = factor()
        while peek() in ("&", "*"):
            take()
            value *= factor()
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    value = either()
    if position != len(tokens):
        raise Failure(f"{where}: cannot read when '{expression}'")
    return value


# Model the netlist

class Design:
    """Instances of the netlist with the driver and loads of each net"""

    def __init__(self, path, macro_cells):
        try:
            netlist = Netlist(require(path, "netlist"))
        except NetlistError as error:
            raise Failure(str(error))
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for master, name, pins, _, _ in netlist.instances:
            if name in self.cells:
                raise Failure(f"{path}: instance {name} declared twice")
            self.cells[name] = master
            self.pins[name] = pins
            macro = macro_cells.get(master)
            for pin, bits in pins.items():
                if macro is not None:
                    if pin not in macro["pins"]:
                        raise Failure(f"{path}: {name} has pin {pin}, which {master} lacks")
                    output = macro["pins"][pin]["direction"] == "output"
                else:
                    output = pin in OUTPUT_PINS
                for position, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    if output:
                        self.drivers[bit] = (name, pin, position if len(bits) > 1 else None)
                    else:
                        self.loads[bit].append((name, pin))
        for port, (direction, bits) in netlist.ports.items():
            if direction == "input":
                for bit in bits:
                    self.drivers[bit] = (None, bit, None)
        del netlist

    def pin_key(self, instance, pin, position, macro_cells):
        if position is None:
            return f"{instance}.{pin}"
        bits = macro_cells[self.cells[instance]]["pins"][pin]["bits"]
        return f"{instance}.{bits[position]}"

    def net_activity(self, net, activity, macro_cells):
        """Activity of a net, at its driver or failing that at a load"""
        driver = self.drivers.get(net)
        keys = []
        if driver is not None:
            keys.append(driver[1] if driver[0] is None else self.pin_key(driver[0], driver[1], driver[2], macro_cells))
        keys += [f"{instance}.{pin}" for instance, pin in self.loads.get(net, [])]
        for key in keys:
            if key in activity:
                return key, activity[key]
        return None, None


def kind_of(cell, macro_cells):
    if cell in macro_cells:
        return "macro"
    base = cell.split("_ASAP7")[0]
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(FLOP_PREFIXES):
        return "flop"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


def trace_clocks(design, macro_cells):
    """Clock tree from the clock ports through buffers, inverters and clock gates"""
    tree = {}
    flops = {}
    macro_clocks = {}
    strays = defaultdict(int)
    pending = [(port, port, ()) for port in CLOCK_PORTS if port in design.drivers]
    seen = set()
    while pending:
        net, port, gates = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            kind = kind_of(cell, macro_cells)
            if kind in ("buffer", "inverter") and pin == "A":
                tree[instance] = (port, gates)
                for output in design.pins[instance].get("Y", []):
                    pending.append((output, port, gates))
            elif kind == "gate" and pin == "CLK":
                tree[instance] = (port, gates)
                for output in design.pins[instance].get("GCLK", []):
                    pending.append((output, port, gates + (instance,)))
            elif kind == "flop" and pin == "CLK":
                flops[instance] = (port, gates)
            elif kind == "macro" and macro_cells[cell]["pins"][pin]["clock"]:
                macro_clocks[(instance, pin)] = (port, gates)
            else:
                strays[f"{cell} pin {pin}"] += 1
    return tree, flops, macro_clocks, strays


# Break the power down

def register_of(instance):
    return LAST_INDEX.sub("", FLOP_SUFFIX.sub("", instance))


def array_of(instance):
    return ALL_INDICES.sub("", FLOP_SUFFIX.sub("", instance))


def check_totals(report, instances, fixed_mw, macro_cells):
    """Totals of the table and the fixed macro power against the report"""
    internal = mw(sum(row[1] for row in instances.values()))
    switching = mw(sum(row[2] for row in instances.values()))
    leakage = mw(sum(row[3] for row in instances.values()))
    total = mw(sum(row[4] for row in instances.values()))
    fixed = 0.0
    unknown = set()
    for cell, *_ in instances.values():
        if cell in macro_cells:
            if cell not in fixed_mw:
                unknown.add(cell)
            fixed += fixed_mw.get(cell, 0.0)
    problems = []
    for label, ours, theirs in (("internal", internal, report["internal_power_mw"]),
                                ("switching", switching, report["switching_power_mw"]),
                                ("leakage", leakage, report["leakage_power_mw"]),
                                ("table plus fixed macro power", total + fixed, report["power_mw"])):
        if abs(ours - theirs) > SUM_TOLERANCE_MW:
            problems.append(f"{label} {ours:.3f} mW against the report's {theirs:.3f} mW")
    if abs(internal + switching + leakage - total) > SUM_TOLERANCE_MW:
        problems.append(f"internal, switching and leakage add to {internal + switching + leakage:.3f} mW, "
                        f"total_w to {total:.3f} mW")
    if problems:
        raise Failure("totals do not add up: " + "; ".join(problems))
    return fixed, unknown


def analyse(signoff, netlist_path, limits_path, nets):
    signoff = Path(signoff)

    # Read the report, limits and Liberty
    progress(f"reading {signoff / 'report.json'}")
    report = read_report(signoff)
    fixed_mw = read_limits(limits_path)
    macro_cells = read_macros(signoff)
    progress(f"macro cells {', '.join(sorted(macro_cells))}; fixed power "
             f"{', '.join(f'{kind} {value:g} mW' for kind, value in sorted(fixed_mw.items()))}")

    # Read the instance table
    progress(f"reading {signoff / 'power' / 'instances.tsv'}")
    instances = read_instances(signoff)
    fixed_total, unknown = check_totals(report, instances, fixed_mw, macro_cells)
    for cell in sorted(unknown):
        print(f"power: note: the limits give {cell} no fixed power")
    progress(f"{len(instances):,} instances, {fixed_total:.1f} mW fixed macro power, totals agree with the report")

    # Read the activity
    progress(f"reading {signoff / 'activity' / 'activity.tcl'}")
    activity = read_activity(signoff)
    progress(f"{len(activity):,} pins and ports with activity")

    # Read the netlist
    progress(f"reading {netlist_path}")
    design = Design(netlist_path, macro_cells)
    progress(f"{len(design.cells):,} instances, {len(design.drivers):,} driven nets")
    lacking = [name for name in instances if name not in design.cells]
    if lacking:
        raise Failure(f"the netlist lacks {len(lacking)} instance(s) of instances.tsv, "
                      f"such as {', '.join(lacking[:5])}")
    unlisted = [name for name in design.cells if name not in instances]
    for name in unlisted[:5]:
        print(f"power: note: {name} of the netlist has no power in instances.tsv")
    mismatched = [name for name, row in instances.items() if design.cells[name] != row[0]]
    if mismatched:
        raise Failure(f"{len(mismatched)} instance(s) have another cell in the netlist, such as {mismatched[0]}: "
                      f"{design.cells[mismatched[0]]} against {instances[mismatched[0]][0]}")

    # Trace the clocks
    progress("tracing clock nets from " + ", ".join(CLOCK_PORTS))
    tree, flop_clocks, macro_clocks, strays = trace_clocks(design, macro_cells)
    progress(f"{len(tree)} clock tree cells, {len(flop_clocks):,} clocked flops, {len(macro_clocks)} macro clock pins")

    # Build the tables
    run = {"name": str(signoff), "report": report, "notes": []}
    if unlisted:
        run["notes"].append(f"{len(unlisted)} netlist instance(s) have no row in instances.tsv")
    for stray, count in sorted(strays.items()):
        run["notes"].append(f"clock reaches {count} {stray} (not traced further)")
    run["groups"] = group_table(report, instances, tree, macro_cells, fixed_mw)
    run["units"] = unit_table(report, instances, tree, macro_cells, fixed_mw)
    progress("adding up the macro pins from the Liberty and the activity")
    run["macros"], run["macro_kinds"], run["energies"] = macro_tables(instances, design, activity, macro_cells)
    progress("sorting the flops by clock gate and register")
    run["gates"], run["registers"], run["arrays"], flop_notes = gate_tables(instances, design, tree, flop_clocks,
                                                                            macro_clocks, macro_cells)
    run["notes"] += flop_notes
    run["nets"] = net_table(nets, design, activity, macro_cells)
    return run


def role_of(name, cell, tree, macro_cells):
    kind = kind_of(cell, macro_cells)
    if kind in ("buffer", "inverter") and name in tree:
        return "clock tree"
    if name.startswith(CLOCK_TREE_NAMES) and kind not in ("gate", "flop", "macro"):
        return "clock tree"
    return kind


def group_table(report, instances, tree, macro_cells, fixed_mw):
    dynamic = defaultdict(float)
    whole = defaultdict(float)
    leakage = 0.0
    fixed = 0.0

    # Sort each instance into a group
    for name, (cell, internal, switching, leak, total) in instances.items():
        kind = kind_of(cell, macro_cells)
        if kind == "macro":
            group = "macro model"
            fixed += fixed_mw.get(cell, 0.0)
        elif kind == "gate" or role_of(name, cell, tree, macro_cells) == "clock tree":
            group = "clock"
        elif kind == "flop":
            group = "sequential"
        else:
            group = "combinational"
        dynamic[group] += mw(internal + switching)
        whole[group] += mw(total)
        leakage += mw(leak)

    # Add the groups up against power_mw
    power = report["power_mw"]
    rows = [("macro, fixed", fixed), ("macro, model", dynamic["macro model"]), ("clock", dynamic["clock"]),
            ("sequential", dynamic["sequential"]), ("combinational", dynamic["combinational"]),
            ("leakage", leakage)]
    added = sum(value for _, value in rows)
    if abs(added - power) > SUM_TOLERANCE_MW:
        raise Failure(f"groups add to {added:.3f} mW, power_mw is {power:.3f} mW")
    table = {"title": "1. Power by group", "headers": ["group", "mW", "share"], "formats": ["text", "mw", "pct"],
             "rows": [[label, value, value / power] for label, value in rows]}
    table["rows"] += [None, ["sum of the groups", added, added / power], ["power_mw", power, 1.0],
                      ["difference", added - power, (added - power) / power]]

    # Compare with the report's groups
    checks = [("macro_power_mw", fixed + whole["macro model"], report["macro_power_mw"]),
              ("clock_power_mw", whole["clock"], report["clock_power_mw"]),
              ("sequential_power_mw", whole["sequential"], report["sequential_power_mw"]),
              ("combinational_power_mw", whole["combinational"], report["combinational_power_mw"])]
    table["notes"] = ["groups above leave out leakage, which has a row of its own; with their leakage:"]
    for figure, ours, theirs in checks:
        verdict = "agrees" if abs(ours - theirs) <= SUM_TOLERANCE_MW else "DIFFERS"
        table["notes"].append(f"  {figure:<24} {ours:9.3f} mW here, {theirs:9.3f} mW in the report, {verdict}")
    return table


def unit_of(name, cell, tree, macro_cells):
    role = role_of(name, cell, tree, macro_cells)
    if role == "clock tree":
        return "clock tree"
    if role == "physical":
        return "fill and tap cells"
    if "." not in name:
        if HOLD_BUFFER.match(name):
            return "hold buffers"
        if SCAN_BUFFER.match(name):
            return "scan buffers"
        return "top level"
    return name.split(".", 1)[0]


def unit_table(report, instances, tree, macro_cells, fixed_mw):
    parts = ("flip-flops", "clock gates", "logic", "macros")
    units = defaultdict(lambda: {"cells": 0, "flops": 0, **{part: 0.0 for part in parts}})

    # Sort each instance into its unit and part
    for name, (cell, _, _, _, total) in instances.items():
        unit = units[unit_of(name, cell, tree, macro_cells)]
        kind = kind_of(cell, macro_cells)
        unit["cells"] += 1
        if kind == "flop":
            unit["flops"] += 1
            unit["flip-flops"] += mw(total)
        elif kind == "gate":
            unit["clock gates"] += mw(total)
        elif kind == "macro":
            unit["macros"] += mw(total) + fixed_mw.get(cell, 0.0)
        else:
            unit["logic"] += mw(total)

    # Add the units up against power_mw
    power = report["power_mw"]
    rows = []
    for label, unit in units.items():
        total = sum(unit[part] for part in parts)
        rows.append([label, unit["cells"], unit["flops"], *(unit[part] for part in parts), total, total / power])
    rows.sort(key=lambda row: (row[0] in ("clock tree", "hold buffers", "scan buffers", "top level",
                                          "fill and tap cells"), -row[-2]))
    added = [sum(row[index] for row in rows) for index in range(1, 8)]
    if abs(added[-1] - power) > SUM_TOLERANCE_MW:
        raise Failure(f"units add to {added[-1]:.3f} mW, power_mw is {power:.3f} mW")
    return {"title": "2. Power by unit (macros include their fixed power)",
            "headers": ["unit", "cells", "flops", *(f"{part} mW" for part in parts), "total mW", "share"],
            "formats": ["text", "int", "int", "mw", "mw", "mw", "mw", "mw", "pct"],
            "rows": rows + [None, ["total", *added, added[-1] / power]], "notes": []}


def pin_kind(info):
    if info["clock"]:
        return None
    if info["direction"] != "input":
        return "outputs"
    return "bus inputs" if info["bus"] else "enables"


def macro_tables(instances, design, activity, macro_cells):
    rows = []
    kinds = defaultdict(lambda: {"count": 0, "toggles": 0.0, "power": 0.0, "energy": set()})

    # List the energies of the Liberty
    energies = []
    for cell, model in sorted(macro_cells.items()):
        for pin, info in sorted(model["pins"].items()):
            for when, energy in info["powers"]:
                energies.append(f"{cell} {pin}{' when ' + when if when else ''}: {energy * 1e12:.4g} pJ "
                                f"per {'edge' if info['clock'] else 'transition'} ({model['file']})")
    clock_names = sorted({pin for model in macro_cells.values() for pin, info in model["pins"].items()
                          if info["clock"]})
    parts = [*clock_names, "enables", "bus inputs", "outputs"]

    # Leave the bus inputs out of the check. The sign-off puts no internal power on the bits of a bus whose
    # Liberty gives it at the bus, and internal_w only matches without them.
    counted_parts = {*clock_names, "enables", "outputs"}

    for name in sorted(design.cells):
        cell = design.cells[name]
        model = macro_cells.get(cell)
        if model is None:
            continue
        connections = design.pins[name]

        # Look up each pin bit
        def bit_activity(pin, index):
            bits = connections.get(pin, [])
            if not bits or bits[index].startswith("'"):
                return (0.0, 1.0 if bits and bits[index] == "'1" else 0.0)
            key = f"{name}.{model['pins'][pin]['bits'][index]}"
            if key in activity:
                return activity[key]
            _, found = design.net_activity(bits[index], activity, macro_cells)
            if found is None:
                raise Failure(f"no activity for {key} or its net {bits[index]}")
            return found

        def duty_of(pin):
            if pin not in model["pins"] or len(model["pins"][pin]["bits"]) != 1:
                raise Failure(f"{name}: cannot read a when on {pin}")
            return bit_activity(pin, 0)[1]

        # Add up each pin kind
        by_part = defaultdict(float)
        toggles_by_part = defaultdict(float)
        for pin, info in model["pins"].items():
            if not info["powers"]:
                continue
            bits = connections.get(pin, [])
            if bits and len(bits) != len(info["bits"]):
                raise Failure(f"{name}.{pin}: {len(bits)} bits connected, {cell} has {len(info['bits'])}")
            part = pin_kind(info) or pin
            chances = [condition_probability(when, duty_of, f"{name}.{pin}") if when else 1.0
                       for when, _ in info["powers"]]
            for index in range(len(info["bits"])):
                toggles, _ = bit_activity(pin, index)
                toggles_by_part[part] += toggles
                for chance, (_, energy) in zip(chances, info["powers"]):
                    by_part[part] += energy * chance * toggles
            kinds[(cell, part)]["energy"].update(energy for _, energy in info["powers"])

        # Check against the table
        table_internal = instances[name][1]
        counted = sum(watts for part, watts in by_part.items() if part in counted_parts)
        every = sum(by_part.values())
        difference = (counted - table_internal) / table_internal if table_internal else float(counted > 0)
        if abs(difference) > MACRO_TOLERANCE:
            raise Failure(f"{name}: its pins add to {mw(counted):.4f} mW, instances.tsv has internal "
                          f"{mw(table_internal):.4f} mW ({difference:+.1%}, more than {MACRO_TOLERANCE:.0%})")
        for part, watts in by_part.items():
            kinds[(cell, part)]["power"] += watts
            kinds[(cell, part)]["toggles"] += toggles_by_part[part]
            kinds[(cell, part)]["count"] += 1
        rows.append([name, cell, *(mw(by_part.get(part, 0.0)) for part in parts), mw(counted), mw(table_internal),
                     difference, mw(every), (every - table_internal) / table_internal if table_internal else 0.0])

    # Total the instances
    if not rows:
        raise Failure("the netlist has no macro of the macro Liberty")
    if not any(row[2 + parts.index("outputs")] for row in rows):
        parts.remove("outputs")
        rows = [row[:2 + len(parts)] + row[3 + len(parts):] for row in rows]
    width = len(parts)
    totals = [sum(row[index] for row in rows) for index in range(2, 4 + width)]
    counted, table_internal = totals[-2], totals[-1]
    every = sum(row[5 + width] for row in rows)
    leakage = sum(mw(instances[row[0]][3]) for row in rows)
    liberty_leakage = sum(mw(macro_cells[row[1]]["leakage"]) for row in rows)
    table = {"title": "3a. Macro internal power by pin",
             "headers": ["macro", "cell", *(f"{part} mW" for part in parts), "counted mW", "internal_w mW",
                         "difference", "all pins mW", "all pins vs internal_w"],
             "formats": ["text", "text", *(["mw"] * width), "mw", "mw", "dpct", "mw", "dpct"],
             "rows": rows + [None, ["total", "", *totals, (counted - table_internal) / table_internal, every,
                                    (every - table_internal) / table_internal]],
             "notes": [f"counted: the clock pins and single-bit enables, within {MACRO_TOLERANCE:.0%} of internal_w "
                       f"in instances.tsv for every macro",
                       "the bus inputs (address, data, mask) carry their internal power at the bus in the Liberty, "
                       "and internal_w only matches",
                       f"without them, so the sign-off leaves out {every - counted:.3f} mW that the Liberty gives",
                       f"leakage_w of the macros {leakage:.3f} mW, cell_leakage_power of the Liberty "
                       f"{liberty_leakage:.3f} mW"]}

    # Sum per macro kind and per pin kind
    summary = []
    order = [*parts, "outputs"]
    for (cell, part), kind in sorted(kinds.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
        if not kind["count"]:
            continue
        energy = kind["power"] / kind["toggles"] if kind["toggles"] else max(kind["energy"], default=0.0)
        summary.append([cell, part, kind["count"], kind["toggles"] / kind["count"], energy * 1e12,
                        mw(kind["power"]), "yes" if part in counted_parts else "no"])
    by_part = defaultdict(lambda: [0, 0.0])
    for cell, part, count, _, _, power, _ in summary:
        by_part[part][0] += count
        by_part[part][1] += power
    summary.append(None)
    for part in parts:
        if part in by_part:
            count, power = by_part[part]
            summary.append(["all macros", part, count, None, None, power, "yes" if part in counted_parts else "no"])
    summary.append(["all macros", "counted pins", len(rows), None, None, counted, "yes"])
    summary.append(["all macros", "all pins", len(rows), None, None, every, ""])
    kinds_table = {"title": "3b. Macro internal power by macro kind and pin kind",
                   "headers": ["macro kind", "pin kind", "macros", "toggles/s per macro", "pJ per toggle", "mW",
                               "counted"],
                   "formats": ["text", "text", "int", "rate", "pj", "mw", "text"], "rows": summary,
                   "notes": ["toggles are edges at a clock pin and transitions summed over the bits elsewhere"]}
    return table, kinds_table, energies


def gate_tables(instances, design, tree, flop_clocks, macro_clocks, macro_cells):
    flops = [name for name, cell in design.cells.items() if kind_of(cell, macro_cells) == "flop"]
    flop_total = sum(mw(instances[name][4]) for name in flops)
    notes = []
    unclocked = [name for name in flops if name not in flop_clocks]
    if unclocked:
        notes.append(f"{len(unclocked)} flop(s) not reached from a clock port, such as {unclocked[0]}")

    # Count flops behind each gate
    rows = defaultdict(lambda: {"flops": 0, "power": 0.0, "macro pins": 0, "tree": 0.0, "gate": 0.0})
    for name in flops:
        port, gates = flop_clocks.get(name, ("none", ()))
        key = (port, gates[-1] if gates else "")
        rows[key]["flops"] += 1
        rows[key]["power"] += mw(instances[name][4])
    for (_, _), (port, gates) in macro_clocks.items():
        rows[(port, gates[-1] if gates else "")]["macro pins"] += 1
    for name, (port, gates) in tree.items():
        if kind_of(design.cells[name], macro_cells) == "gate":
            rows[(port, name)]["gate"] += mw(instances[name][4])
        else:
            rows[(port, gates[-1] if gates else "")]["tree"] += mw(instances[name][4])
    for port, gate in rows:
        if gate and tree[gate][1]:
            notes.append(f"{gate} sits behind {' and '.join(tree[gate][1])}")

    # Add up the gated rows
    table_rows = []
    gated = {"flops": 0, "power": 0.0, "macro pins": 0, "tree": 0.0, "gate": 0.0}
    for (port, gate), row in sorted(rows.items(), key=lambda item: (item[0][1] == "", item[0])):
        label = gate or "no gate"
        table_rows.append([label, port, row["flops"], row["power"], row["flops"] / len(flops) if flops else 0,
                           row["power"] / flop_total if flop_total else 0, row["macro pins"], row["tree"],
                           row["gate"]])
        if gate:
            for field in gated:
                gated[field] += row[field]
    table_rows.append(None)
    table_rows.append(["all behind a gate", "", gated["flops"], gated["power"],
                       gated["flops"] / len(flops) if flops else 0, gated["power"] / flop_total if flop_total else 0,
                       gated["macro pins"], gated["tree"], gated["gate"]])
    table_rows.append(["all flops", "", len(flops), flop_total, 1.0, 1.0, len(macro_clocks),
                       sum(mw(instances[name][4]) for name in tree
                           if kind_of(design.cells[name], macro_cells) != "gate"),
                       sum(mw(instances[name][4]) for name in tree
                           if kind_of(design.cells[name], macro_cells) == "gate")])
    gates_table = {"title": "4. Flops behind a clock gate",
                   "headers": ["gate", "port", "flops", "flops mW", "of flops", "of sequential", "macro clock pins",
                               "tree behind mW", "gate mW"],
                   "formats": ["text", "text", "int", "mw", "pct", "pct", "int", "mw", "mw"],
                   "rows": table_rows,
                   "notes": ["sequential power is the power of all flops; the tree behind is the clock buffers "
                             "and inverters that a gate drives, or for no gate, those it does not"]}

    # Group flops by register and by array
    def grouped(naming, title):
        registers = defaultdict(lambda: {"bits": 0, "power": 0.0, "gates": defaultdict(int)})
        for name in flops:
            register = registers[naming(name)]
            register["bits"] += 1
            register["power"] += mw(instances[name][4])
            gates = flop_clocks.get(name, ("none", ()))[1]
            register["gates"][gates[-1] if gates else "no"] += 1
        table = []
        for name, register in registers.items():
            gates = register["gates"]
            if len(gates) == 1:
                gate = next(iter(gates))
            else:
                gate = "mixed: " + ", ".join(f"{count} {gate}" for gate, count in sorted(gates.items()))
            table.append([name, register["bits"], register["power"], register["power"] / flop_total, gate])
        table.sort(key=lambda row: (-row[2], row[0]))
        return {"title": title, "headers": ["register", "flops", "mW", "of sequential", "gate"],
                "formats": ["text", "int", "mw", "pct", "text"], "rows": table, "notes": []}

    registers = grouped(register_of, "5. Flops by register, by power")
    arrays = grouped(array_of, "5b. Flops by register array (every trailing index removed), by power")
    return gates_table, registers, arrays, notes


def net_table(nets, design, activity, macro_cells):
    rows = []
    for net in nets:
        plain = net.lstrip("\\").strip()
        if plain not in design.drivers and plain not in design.loads:
            raise Failure(f"--net {net}: no such net in the netlist")
        _, found = design.net_activity(plain, activity, macro_cells)
        if found is None:
            raise Failure(f"--net {net}: no activity at its driver or loads")
        toggles, duty = found
        driver = design.drivers.get(plain)
        register = ""
        enable = duty
        if driver and driver[0] and kind_of(design.cells[driver[0]], macro_cells) == "flop":
            register = register_of(driver[0])
            if driver[1] == "QN":
                enable = 1 - duty
        source = "port" if driver and driver[0] is None else (f"{driver[0]}.{driver[1]}" if driver else "undriven")
        rows.append([plain, source, register, toggles, duty, enable, 1 - enable])
    return {"title": "6. Duty of enable nets",
            "headers": ["net", "driver", "register", "toggles/s", "net duty", "register duty", "clock off"],
            "formats": ["text", "text", "text", "rate", "duty", "duty", "pct"], "rows": rows,
            "notes": ["register duty is 1 - net duty where the net is a flop's QN; a gate on that enable keeps "
                      "the clock off for the last column's share of the time"]}


# Print and write the tables

def show(value, form):
    if value is None:
        return ""
    if form == "text":
        return str(value)
    if form == "int":
        return f"{value:,}"
    if form in ("mw", "pct", "dpct"):
        text = {"mw": f"{value:.3f}", "pct": f"{100 * value:.1f}%", "dpct": f"{100 * value:+.2f}%"}[form]
        return re.sub(r"^[-+](?=[0.]*%?$)", "", text)
    if form == "rate":
        return f"{value:.4g}"
    if form == "pj":
        return f"{value:.4f}"
    if form == "duty":
        return f"{value:.4f}"
    raise ValueError(form)


def render(table):
    cells = [[show(value, form) for value, form in zip(row, table["formats"])] if row else None
             for row in table["rows"]]
    widths = [max([len(header)] + [len(row[index]) for row in cells if row])
              for index, header in enumerate(table["headers"])]

    def line(values):
        parts = [values[0].ljust(widths[0])]
        for index, value in enumerate(values[1:], 1):
            left = table["formats"][index] == "text"
            parts.append(value.ljust(widths[index]) if left else value.rjust(widths[index]))
        return "  ".join(parts).rstrip()

    rule = "  ".join("-" * width for width in widths)
    text = [table["title"], "", line(table["headers"]), rule]
    text += [line(row) if row else rule for row in cells]
    text += table.get("notes", [])
    return "\n".join(text) + "\n"


def write_tsv(table, path):
    with open(path, "w") as handle:
        handle.write("\t".join(table["headers"]) + "\n")
        for row in table["rows"]:
            if row:
                handle.write("\t".join("" if value is None else (f"{value:.6g}" if isinstance(value, float)
                                                                 else str(value)) for value in row) + "\n")


def side_by_side(title, first, second, keys, values, difference_only=()):
    """Two runs of one table, row by row, with the difference"""
    index = {header: position for position, header in enumerate(first["headers"])}

    def keyed(table):
        return {tuple(row[index[key]] for key in keys): row for row in table["rows"] if row}

    old, new = keyed(first), keyed(second)

    # Merge the row orders, new rows after their neighbour
    order = [tuple(row[index[key]] for key in keys) if row else None for row in first["rows"]]
    previous = None
    for key in new:
        if key not in old:
            order.insert(order.index(previous) + 1 if previous is not None else 0, key)
        previous = key
    headers = list(keys)
    formats = [first["formats"][index[key]] for key in keys]
    for value in values:
        form = first["formats"][index[value]]
        if value in difference_only:
            headers.append(f"{value} change")
            formats.append(form)
        else:
            headers += [f"base {value}", f"other {value}", "change"]
            formats += [form, form, form]
    rows = []
    for key in order:
        if key is None:
            rows.append(None)
            continue
        row = list(key)
        for value in values:
            a = old[key][index[value]] if key in old else None
            b = new[key][index[value]] if key in new else None
            change = (b or 0) - (a or 0) if isinstance(a or b, (int, float)) else None
            row += [change] if value in difference_only else [a, b, change]
        rows.append(row)
    return {"title": title, "headers": headers, "formats": formats, "rows": rows, "notes": []}


def comparison(base, other):
    return [
        side_by_side("1. Power by group, base and other", base["groups"], other["groups"], ["group"], ["mW"]),
        side_by_side("2. Power by unit, base and other", base["units"], other["units"], ["unit"],
                     ["flops", "total mW", "flip-flops mW", "clock gates mW", "logic mW", "macros mW"],
                     difference_only=("flip-flops mW", "clock gates mW", "logic mW", "macros mW")),
        side_by_side("3. Macro internal power by kind, base and other", base["macro_kinds"], other["macro_kinds"],
                     ["macro kind", "pin kind"], ["macros", "mW"]),
        side_by_side("4. Flops behind a clock gate, base and other", base["gates"], other["gates"],
                     ["gate", "port"], ["flops", "flops mW", "tree behind mW", "gate mW"]),
    ]


def report_run(run, out, top):
    out.mkdir(parents=True, exist_ok=True)
    figures = run["report"]
    text = [f"Workload power of {run['name']}: {figures['power_mw']:.3f} mW over {figures['workload_ns']:.1f} ns, "
            f"{figures['power_mw'] * figures['workload_ns'] * 1e-3:.1f} nJ", ""]
    registers = dict(run["registers"], rows=run["registers"]["rows"][:top])
    registers["title"] += f", top {top} of {len(run['registers']['rows'])}"
    arrays = dict(run["arrays"], rows=run["arrays"]["rows"][:30])
    arrays["title"] += f", top 30 of {len(run['arrays']['rows'])}"

    # Render the tables
    for table in (run["groups"], run["units"], run["macros"], run["macro_kinds"]):
        text.append(render(table))
    text.append("Energies of the macro Liberty\n\n" + "\n".join(run["energies"]) + "\n")
    for table in (run["gates"], registers, arrays):
        text.append(render(table))
    if run["nets"]["rows"]:
        text.append(render(run["nets"]))
    if run["notes"]:
        text.append("Notes\n\n" + "\n".join(run["notes"]) + "\n")

    # Write them as TSV
    for key, file in (("groups", "groups"), ("units", "units"), ("macros", "macro_pins"),
                      ("macro_kinds", "macro_kinds"), ("gates", "gates"), ("registers", "registers"),
                      ("arrays", "arrays"), ("nets", "nets")):
        write_tsv(run[key], out / f"{file}.tsv")
    (out / "breakdown.txt").write_text("\n".join(text))
    return "\n".join(text)


# Break the inputs on purpose

def cut_mid_line(source, target):
    with open(source, "rb") as reader, open(target, "wb") as writer:
        writer.write(reader.read(int(source.stat().st_size * 0.6)))


def drop_last_lines(source, target):
    lines = source.read_text().splitlines(keepends=True)
    target.write_text("".join(lines[:-len(lines) // 100]))


def rename_leakage_column(source, target):
    with open(source) as reader, open(target, "w") as writer:
        writer.write(reader.readline().replace("leakage_w", "leak_w"))
        shutil.copyfileobj(reader, writer)


def garble_middle_line(source, target):
    lines = source.read_text().splitlines(keepends=True)
    lines.insert(len(lines) // 2, 'set "::so::activity(u_broken.Y)" {fast 0.5}\n')
    target.write_text("".join(lines))


def drop_clock_figure(source, target):
    report = json.loads(source.read_text())
    del report["figures"]["clock_power_mw"]
    target.write_text(json.dumps(report))


def lower_energies(source, target):
    """Scale every internal power table of the Liberty by 0.9"""
    def scaled(match):
        numbers = ", ".join(f"{0.9 * float(value):g}" for value in match[2].split(","))
        return f'{match[1]}"{numbers}"'
    text = re.sub(r'((?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*)"([^"]*)"', scaled, source.read_text())
    target.write_text(text)


def double_fixed_power(source, target):
    text = source.read_text()
    line = re.search(r"^macro_mw\s*=.*$", text, re.M)
    doubled = re.sub(r"=\s*([\d.]+)", lambda match: f"= {2 * float(match[1]):g}", line[0][line[0].index("{"):])
    target.write_text(text[:line.start()] + line[0][:line[0].index("{")] + doubled + text[line.end():])


def drop_first_flop(source, target):
    flop = re.compile(r"^\s*(?:SDF|DFF)\w*\s+\S+\s*\([^;]*;\n", re.M)
    target.write_text(flop.sub("", source.read_text(), count=1))


def self_test(args):
    """Run the script on broken copies of the inputs, one fault each, and expect each to stop it"""
    work = Path(args.out) / "self-test"
    shutil.rmtree(work, ignore_errors=True)
    signoff = Path(args.signoff).resolve()
    netlist = Path(args.netlist).resolve()
    limits = Path(args.limits).resolve()
    liberty = sorted((signoff / "power").glob("macro*.lib"))
    pieces = ["report.json", "power/instances.tsv", "activity/activity.tcl",
              *(str(path.relative_to(signoff)) for path in liberty)]
    cases = [
        ("activity file missing", "activity/activity.tcl", None, "missing activity file"),
        ("figure missing", "report.json", drop_clock_figure, "missing figure clock_power_mw"),
        ("column missing", "power/instances.tsv", rename_leakage_column, "missing column leakage_w"),
        ("instance table cut mid-line", "power/instances.tsv", cut_mid_line, "cannot parse"),
        ("instance table short of lines", "power/instances.tsv", drop_last_lines, "do not add up"),
        ("activity line garbled", "activity/activity.tcl", garble_middle_line, "cannot parse"),
        ("fixed macro power doubled", "limits", double_fixed_power, "do not add up"),
        ("netlist without a flop", "netlist", drop_first_flop, "the netlist lacks 1 instance"),
        ("macro energies lowered", pieces[-1], lower_energies, "instances.tsv has internal"),
    ]
    failures = 0
    for number, (label, piece, fault, expected) in enumerate(cases, 1):
        progress(f"self-test {number}/{len(cases)}: {label}")
        case = work / f"case{number}"

        # Link the inputs, breaking one
        for name in pieces:
            target = case / "signoff" / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if name != piece:
                target.symlink_to(signoff / name)
            elif fault:
                fault(signoff / name, target)
        inputs = {"netlist": (netlist, case / "final.v"), "limits": (limits, case / "limits.toml")}
        for name, (source, target) in inputs.items():
            if name == piece:
                fault(source, target)
            else:
                target.symlink_to(source)

        # Run and read the verdict
        result = subprocess.run([sys.executable, __file__, "--signoff", str(case / "signoff"),
                                 "--netlist", str(case / "final.v"), "--limits", str(case / "limits.toml"),
                                 "--out", str(case / "out")], capture_output=True, text=True)
        message = next((line for line in result.stdout.splitlines() if line.startswith("power: FAIL")), "")
        if result.returncode != 0 and expected in message:
            progress(f"self-test {number}/{len(cases)}: stopped, exit {result.returncode}, {message}")
        else:
            failures += 1
            progress(f"self-test {number}/{len(cases)}: NOT STOPPED as expected ('{expected}'), "
                     f"exit {result.returncode}, {message or 'no failure message'}")
        shutil.rmtree(case, ignore_errors=True)

    shutil.rmtree(work, ignore_errors=True)
    progress(f"self-test: {len(cases) - failures} of {len(cases)} broken inputs stopped the script")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Break the workload power of a sign-off run down by group, unit, "
                                                 "macro pin, clock gate and register.")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output folder")
    parser.add_argument("--netlist", default="build/flow/final.v", help="netlist of the layout")
    parser.add_argument("--limits", default="signoff/sgm.limits.toml", help="limits with [power] macro_mw")
    parser.add_argument("--out", default="build/power-breakdown/base", help="folder for the tables")
    parser.add_argument("--net", action="append", default=[], help="net whose duty to report (repeatable)")
    parser.add_argument("--top", type=int, default=60, help="registers to print")
    parser.add_argument("--compare", nargs=2, metavar=("SIGNOFF", "NETLIST"),
                        help="another run to set beside this one in tables 1 to 4, read with the same limits")
    parser.add_argument("--self-test", action="store_true",
                        help="feed broken copies of the inputs and check that each one stops the script")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args)
    try:

        # Break this run down
        run = analyse(args.signoff, args.netlist, args.limits, args.net)
        out = Path(args.out)
        text = report_run(run, out, args.top)

        # Set the other run beside it
        if args.compare:
            other = analyse(args.compare[0], args.compare[1], args.limits, [])
            report_run(other, out / "other", args.top)
            tables = comparison(run, other)
            (out / "compare").mkdir(parents=True, exist_ok=True)
            for table, file in zip(tables, ("groups", "units", "macro_kinds", "gates")):
                write_tsv(table, out / "compare" / f"{file}.tsv")
            heading = f"Base {run['name']} ({args.netlist}), other {other['name']} ({args.compare[1]})\n\n"
            compared = heading + "\n".join(render(table) for table in tables)
            (out / "compare" / "compare.txt").write_text(compared)
            text += "\n" + compared

    except (Failure, OSError) as failure:
        print(f"power: FAIL {failure}", flush=True)
        return 1
    print()
    print(text)
    progress(f"tables written to {args.out}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
