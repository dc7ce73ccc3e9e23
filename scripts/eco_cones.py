#!/usr/bin/env python3
"""Changed register cones between two synthesized netlists"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path


# Liberty cells

def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if opening != -1 and opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        body = text[start:position]
        sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
        pins = {}
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
            pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 20000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "input", function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    """Python expression of a Liberty function over the names in env, on bit vectors"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"env['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return result


# Netlists

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.readers = defaultdict(list)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            if statement.startswith(("input", "output")):
                kind, rest = statement.split(None, 1)
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = [plain(word) for word in (width.group(3) if width else rest).split(",")]
                for name in names:
                    bits = [name] if not width else [f"{name}[{bit}]" for bit in
                                                     range(min(int(width.group(1)), int(width.group(2))),
                                                           max(int(width.group(1)), int(width.group(2))) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco cones: {path} has an assign, which this reader does not follow: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco cones: unparsed statement in {path}: {statement[:80]}")
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if cell not in cells and not re.search(r"\(\s*\.", body):
                continue
            if cell not in cells:
                raise SystemExit(f"eco cones: {cell} of {name} is in no Liberty file")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", body):
                if net.startswith("{"):
                    items = [plain(item) for item in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                    for index, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - index}]"] = item
                    continue
                net = plain(net)
                if net:
                    pins[pin] = net
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = cells[cell]["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))


class Simulator:
    """Signatures of every net from random values at ports and register outputs"""

    def __init__(self, netlist, cells, samples, seed):
        self.netlist = netlist
        self.cells = cells
        self.samples = samples
        self.seed = seed
        self.mask = (1 << samples) - 1
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.samples)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"\d+'[bh]([01])", current)
            if constant:
                self.values[current] = self.mask if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current not in self.netlist.driver:
                if current in self.netlist.inputs:
                    self.values[current] = self.leaf(f"port:{current}")
                else:
                    self.values[current] = self.leaf(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            library = self.cells[cell]
            function = library["pins"][pin.split("[")[0]][1]
            if library["sequential"] or function is None:
                self.values[current] = self.leaf(f"{name}/{pin}")
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin, (direction, _) in library["pins"].items()
                       if direction == "input" and input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(compile_function(function), f"{cell}/{pin}", "eval")
            environment = {input_pin: self.values[pins[input_pin]]
                           for input_pin, (direction, _) in library["pins"].items() if direction == "input" and input_pin in pins}
            self.values[current] = eval(self.compiled[key], {"MASK": self.mask, "env": environment})
            stack.pop()
        return self.values[net]


# Compare and cut

def endpoints(netlist, cells):
    """Register, macro and clock-gate input pins and output ports, by a name common to both netlists"""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        library = cells[cell]
        if not library["sequential"] and not cell.startswith("fake"):
            continue
        for pin, net in pins.items():
            direction = library["pins"].get(pin.split("[")[0], ("input", None))[0]
            if direction == "input" and pin not in ("CLK", "clk", "rclk", "wclk", "SE", "SI"):
                points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[f"port:{port}"] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", help="netlist of the routed base, whose cells and nets the patch names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--samples", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True, help="cells and connections for the layout's ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the libraries and both netlists
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    print(f"eco cones: {len(cells)} library cells", flush=True)
    base = Netlist(args.base, cells)
    patched = Netlist(args.patched, cells)
    print(f"eco cones: {len(base.instances)} cells in {args.base}, {len(patched.instances)} in {args.patched}", flush=True)
    if base.inputs != patched.inputs or base.outputs != patched.outputs:
        raise SystemExit("eco cones: the two netlists have different ports")

    # Simulate both on the same random values at ports and register outputs
    base_sim = Simulator(base, cells, args.samples, args.seed)
    patched_sim = Simulator(patched, cells, args.samples, args.seed)
    base_points = endpoints(base, cells)
    patched_points = endpoints(patched, cells)
    removed = sorted(set(base_points) - set(patched_points))
    if removed:
        raise SystemExit(f"eco cones: the patched netlist lacks {len(removed)} endpoints, such as {removed[:4]}")
    changed = []
    for point, net in sorted(patched_points.items()):
        if point not in base_points:
            changed.append((point, "new"))
        elif patched_sim.value(net) != base_sim.value(base_points[point]):
            changed.append((point, "changed"))
    for net in base.driver:
        base_sim.value(net)
    for net in patched.driver:
        patched_sim.value(net)
    print(f"eco cones: {len(changed)} endpoints differ over {args.samples} random samples", flush=True)

    # Take the signals from the routed base, once its cones are seen to match the synthesized base
    if args.layout:
        layout = Netlist(args.layout, cells)
        layout_sim = Simulator(layout, cells, args.samples, args.seed)
        layout_points = endpoints(layout, cells)
        # Scan outputs are tied low in synthesis and joined to the chains in layout
        differing = [point for point in base_points
                     if not point.startswith("port:scan_out") and point in layout_points and layout_sim.value(layout_points[point]) != base_sim.value(base_points[point])]
        missing = [point for point in base_points if point not in layout_points]
        print(f"eco cones: {len(layout.instances)} cells in {args.layout}; {len(differing)} endpoints differ from "
              f"the synthesized base, {len(missing)} are missing", flush=True)
        if differing or missing:
            raise SystemExit(f"eco cones: the routed base does not match its synthesized netlist, "
                             f"first {(differing + missing)[:4]}")
        base, base_sim, base_points = layout, layout_sim, layout_points

    # Index the base's nets by signature, registers and ports first
    def rank(net):
        if net in base.inputs:
            return 0
        name, _ = base.driver[net]
        cell = base.instances[name][0]
        if cells[cell]["sequential"] or cell.startswith("fake"):
            return 0
        return 2 if cell.startswith(("BUF", "HB")) else 1

    by_signature = defaultdict(list)
    for net in list(base.driver) + sorted(base.inputs):
        if net in base.driver or net in base.inputs:
            by_signature[base_sim.values.get(net, base_sim.value(net))].append(net)
    for signature in by_signature:
        by_signature[signature].sort(key=lambda net: (rank(net), net))

    def base_reference(net):
        if net in base.inputs:
            return f"port:{net}"
        name, pin = base.driver[net]
        return f"pin:{name}/{pin}"

    # Cut each changed cone where it meets a signal that the base already has
    # New registers are taken whole, and their outputs are new nets.
    new_cells = {}
    references = {}
    stack = []
    for point, kind in changed:
        if point.startswith("port:"):
            raise SystemExit(f"eco cones: output {point} changed, which the ECO stage does not handle")
        name = point.rsplit("/", 1)[0]
        if kind == "new":
            new_cells[name] = patched.instances[name]
            for pin, net in patched.instances[name][1].items():
                if cells[patched.instances[name][0]]["pins"].get(pin, ("input", None))[0] == "input" and pin != "CLK":
                    stack.append(net)
        else:
            stack.append(patched_points[point])
    while stack:
        net = stack.pop()
        if net in references:
            continue
        constant = re.fullmatch(r"\d+'[bh]([01])", net)
        if constant:
            references[net] = f"const:{constant.group(1)}"
            continue
        signature = patched_sim.value(net)
        driver = patched.driver.get(net)
        if driver and driver[0] in new_cells and cells[patched.instances[driver[0]][0]]["sequential"]:
            references[net] = f"new:{net}"
            continue
        if signature in by_signature and not (driver and driver[0] in new_cells):
            candidates = by_signature[signature][:6]
            references[net] = "|".join([base_reference(candidate) for candidate in candidates] +
                                       [f"net:{candidate}" for candidate in candidates])
            continue
        if signature == 0 or signature == patched_sim.mask:
            references[net] = f"const:{1 if signature else 0}"
            continue
        if driver is None:
            raise SystemExit(f"eco cones: {net} has no driver and no match in the base")
        name, _ = driver
        cell, pins = patched.instances[name]
        if cells[cell]["sequential"] or cell.startswith("fake"):
            raise SystemExit(f"eco cones: register output {net} of {name} has no match in the base")
        references[net] = f"new:{net}"
        new_cells[name] = (cell, pins)
        for pin, input_net in pins.items():
            if cells[cell]["pins"].get(pin, ("input", None))[0] == "input":
                stack.append(input_net)

    # Estimate the base gates that only the old cones read
    dead = set()
    frontier = [base_points[point] for point, kind in changed if kind == "changed"]
    kept_nets = {choice.split(":", 1)[1] for reference in references.values() for choice in reference.split("|")
                 if choice.startswith("pin:")}
    while frontier:
        net = frontier.pop()
        driver = base.driver.get(net)
        if driver is None or driver[0] in dead:
            continue
        name, pin = driver
        cell, pins = base.instances[name]
        if cells[cell]["sequential"] or cell.startswith("fake") or f"{name}/{pin}" in kept_nets:
            continue
        readers = [reader for reader in base.readers[net] if reader[0] not in dead]
        changed_pins = {point for point, kind in changed}
        if any(f"{reader[0]}/{reader[1]}" not in changed_pins for reader in readers) or net in base.outputs:
            continue
        dead.add(name)
        for input_pin, input_net in pins.items():
            if cells[cell]["pins"].get(input_pin, ("input", None))[0] == "input":
                frontier.append(input_net)

    # Write the patch: new cells with their pins, then the rewired endpoints
    with open(args.patch, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py from the base's and the patched synthesized netlists\n")
        handle.write("# cell NAME MASTER PIN=REFERENCE...; rewire ENDPOINT REFERENCE; a reference lists its choices, the best first\n")
        for name in sorted(new_cells):
            cell, pins = new_cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                direction = cells[cell]["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    connections.append(f"{pin}=new:{net}")
                elif pin == "CLK":
                    connections.append(f"{pin}=clock")
                else:
                    connections.append(f"{pin}={references[net]}")
            handle.write(f"cell {name} {cell} {' '.join(connections)}\n")
        for point, kind in changed:
            if kind == "changed":
                handle.write(f"rewire {point} {references[patched_points[point]]}\n")

    # Report the changed cones
    registers = [point for point, kind in changed]
    by_cell = defaultdict(int)
    for name, (cell, _) in new_cells.items():
        by_cell[re.sub(r"_ASAP7.*", "", cell)] += 1
    with open(args.report, "w") as handle:
        handle.write(f"Endpoints whose next state differs ({len(changed)}):\n")
        for point, kind in changed:
            handle.write(f"  {kind:8s} {point}\n")
        handle.write(f"Cells to add: {len(new_cells)} "
                     f"({sum(1 for cell, _ in new_cells.values() if cells[cell]['sequential'])} registers)\n")
        handle.write("  " + ", ".join(f"{count} {cell}" for cell, count in sorted(by_cell.items())) + "\n")
        handle.write(f"Base cells that only the old cones read, to remove: {len(dead)}\n")
        for name in sorted(dead):
            handle.write(f"  {name} {base.instances[name][0]}\n")
        handle.write(f"Signals taken from the base: {sum(1 for r in references.values() if not r.startswith('new:'))}\n")
    print(Path(args.report).read_text(), end="")
    if not registers:
        sys.exit("eco cones: no endpoint differs, so there is nothing to patch")


if __name__ == "__main__":
    main()
