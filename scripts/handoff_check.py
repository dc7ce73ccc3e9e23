#!/usr/bin/env python3
"""Pins of the hand-off views: the LEF against the DEF, and each Liberty model against the netlist"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

FAULTS = ("lef-drop", "lef-layer", "lib-rename", "lib-width")


def lef_view(path, top):
    """Size and {pin: (direction, layers)} of the macro"""
    size = None
    pins = {}
    pin = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", set()]
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1].rstrip(";")
        elif pin and words[0] == "LAYER":
            pins[pin][1].add(words[1].rstrip(";"))
        elif words[:2] == ["END", pin]:
            pin = None
        elif words[:2] == ["END", top]:
            break
    if size is None:
        raise ValueError(f"{path} has no MACRO {top} with a SIZE")
    return size, {name: (direction, frozenset(layers)) for name, (direction, layers) in pins.items()}


def def_view(path):
    """Die size in um and {pin: (direction, layers)}, read up to the end of the pins"""
    units = None
    die = None
    pins = {}
    pin = None
    with path.open() as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the DIEAREA is no rectangle")
                die = numbers
            elif words[0] == "-" and pin is not None:
                pin = words[1]
                pins[pin] = ["", set()]
            elif words[0] == "PINS":
                pin = ""
            elif words[:2] == ["END", "PINS"]:
                break
            if pin:
                for option, value in re.findall(r"\+\s+(DIRECTION|LAYER)\s+(\S+)", line):
                    if option == "DIRECTION":
                        pins[pin][0] = value
                    else:
                        pins[pin][1].add(value)
    if units is None or die is None:
        raise ValueError(f"{path} gives no units or die area")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, {name: (direction, frozenset(layers)) for name, (direction, layers) in pins.items()}


def netlist_ports(path, top):
    """{port: (direction, msb, lsb)} of the top module, with msb and lsb None for a scalar"""
    text = path.read_text()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    header = text[start.start():text.find("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", header, re.M):
        direction, msb, lsb, name = match.groups()
        ports[name.lstrip("\\")] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    if not ports:
        raise ValueError(f"{path}: no ports in module {top}")
    return ports


def liberty_ports(path, top):
    """{port: (direction, msb, lsb)} of the cell, from its pins and buses"""
    types = {}
    ports = {}
    stack = []
    group = None
    for line in path.read_text().splitlines():
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        if opened:
            stack.append((opened.group(1), opened.group(2)))
            kind, name = stack[-1]
            if kind == "type":
                types[name] = {}
            elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2] == ("cell", top):
                ports[name] = {"kind": kind}
        elif stack:
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                kind, name = stack[-1]
                key, value = attribute.groups()
                if kind == "type":
                    types[name][key] = value
                elif kind in ("pin", "bus") and name in ports:
                    ports[name][key] = value
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    if not ports:
        raise ValueError(f"{path} has no cell {top} with pins")
    found = {}
    for name, attributes in ports.items():
        if attributes["kind"] == "bus":
            bus_type = types.get(attributes.get("bus_type", ""))
            if bus_type is None:
                raise ValueError(f"{path}: bus {name} names no type")
            msb, lsb = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            if int(bus_type["bit_width"]) != abs(msb - lsb) + 1:
                raise ValueError(f"{path}: type of bus {name} is {bus_type['bit_width']} bits wide from {msb} to {lsb}")
            found[name] = (attributes.get("direction", ""), msb, lsb)
        elif "[" not in name:
            found[name] = (attributes.get("direction", ""), None, None)
    return found


def width(msb, lsb):
    return 1 if msb is None else abs(msb - lsb) + 1


def compare_lef(lef, def_file, top):
    problems = []
    lef_size, lef_pins = lef_view(lef, top)
    def_size, def_pins = def_view(def_file)
    if any(abs(a - b) > 0.0015 for a, b in zip(lef_size, def_size)):
        problems.append(f"the LEF is {lef_size[0]} by {lef_size[1]} um, the DEF's die {def_size[0]} by {def_size[1]} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} is in the LEF and not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        (lef_direction, lef_layers), (def_direction, def_layers) = lef_pins[name], def_pins[name]
        if lef_direction != def_direction:
            problems.append(f"pin {name} is {lef_direction} in the LEF and {def_direction} in the DEF")
        if lef_layers != def_layers:
            problems.append(f"pin {name} is on {', '.join(sorted(lef_layers))} in the LEF "
                            f"and on {', '.join(sorted(def_layers))} in the DEF")
    print(f"handoff_check: {lef.name} against {def_file.name}: {lef_size[0]:g} by {lef_size[1]:g} um, "
          f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF")
    return problems


def compare_liberty(liberty, netlist, top, ports):
    problems = []
    model = liberty_ports(liberty, top)
    for name in sorted(set(ports) - set(model)):
        problems.append(f"{liberty.name}: port {name} of the netlist has no pin")
    for name in sorted(set(model) - set(ports)):
        problems.append(f"{liberty.name}: pin {name} is no port of the netlist")
    for name in sorted(set(model) & set(ports)):
        (direction, msb, lsb), (model_direction, model_msb, model_lsb) = ports[name], model[name]
        if direction != model_direction:
            problems.append(f"{liberty.name}: {name} is {model_direction}, and {direction} in the netlist")
        if (msb, lsb) != (model_msb, model_lsb):
            problems.append(f"{liberty.name}: {name} is {width(model_msb, model_lsb)} bits "
                            f"[{model_msb}:{model_lsb}], and {width(msb, lsb)} bits [{msb}:{lsb}] in the netlist")
    bits = sum(width(msb, lsb) for _, msb, lsb in ports.values())
    print(f"handoff_check: {liberty.name} against {netlist.name}: {len(model)} pins and buses, "
          f"{len(ports)} ports of {bits} bits")
    return problems


def inject(fault, lef, liberty, folder):
    """Copy the view that a fault touches and change one pin in the copy"""
    if fault.startswith("lef"):
        copy = folder / lef.name
        text = lef.read_text()
        pin = re.search(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?    USE SIGNAL ;\n(?:.*\n)*?  END \1\n", text, re.M)
        if not pin:
            raise ValueError(f"{lef} has no signal pin to change")
        if fault == "lef-drop":
            text = text[:pin.start()] + text[pin.end():]
            print(f"handoff_check: fault {fault}, pin {pin.group(1)} taken out of a copy of {lef.name}")
        else:
            block = re.sub(r"LAYER (\S+) ;", "LAYER M1 ;", pin.group(0))
            text = text[:pin.start()] + block + text[pin.end():]
            print(f"handoff_check: fault {fault}, pin {pin.group(1)} moved to M1 in a copy of {lef.name}")
        copy.write_text(text)
        return copy, liberty
    copy = folder / liberty.name
    text = liberty.read_text()
    if fault == "lib-rename":
        pin = re.search(r'^    pin\("([^"\[]+)"\)', text, re.M)
        if not pin:
            raise ValueError(f"{liberty} has no scalar pin to rename")
        text = text[:pin.start()] + f'    pin("{pin.group(1)}_renamed")' + text[pin.end():]
        print(f"handoff_check: fault {fault}, pin {pin.group(1)} renamed in a copy of {liberty.name}")
    else:
        bus = re.search(r'(type \("(\w+)"\) \{[^}]*?bit_width : )(\d+);([^}]*?bit_from : )(\d+);', text)
        if not bus:
            raise ValueError(f"{liberty} has no bus type to narrow")
        narrower = int(bus.group(5)) - 1
        text = (text[:bus.start()] + f"{bus.group(1)}{int(bus.group(3)) - 1};{bus.group(4)}{narrower};"
                + text[bus.end():])
        print(f"handoff_check: fault {fault}, bus {bus.group(2)} one bit narrower in a copy of {liberty.name}")
    copy.write_text(text)
    return lef, copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the hand-off folder")
    parser.add_argument("--top", default="quartzite_sgm")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--fault", choices=FAULTS, help="check a copy with one pin changed, which must fail")
    args = parser.parse_args()

    folder = args.folder
    lef = folder / f"{args.top}.lef"
    netlist = folder / f"{args.top}.v"
    libraries = [folder / f"{args.top}_{corner}.lib" for corner in args.corners]
    missing = [str(path) for path in [lef, netlist, folder / f"{args.top}.def", *libraries] if not path.is_file()]
    if missing:
        print(f"handoff_check: FAILED, missing {', '.join(missing)}")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        if args.fault:
            lef, changed = inject(args.fault, lef, libraries[0], Path(scratch))
            libraries[0] = changed
        try:
            problems = compare_lef(lef, folder / f"{args.top}.def", args.top)
            ports = netlist_ports(netlist, args.top)
            for liberty in libraries:
                problems += compare_liberty(liberty, netlist, args.top, ports)
        except (ValueError, KeyError) as error:
            problems = [str(error)]

    if problems:
        for problem in problems:
            print(f"handoff_check: {problem}")
        print(f"handoff_check: FAILED, {len(problems)} {'difference' if len(problems) == 1 else 'differences'}")
        return 1
    print("handoff_check: passed, the LEF agrees with the DEF and every model with the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
