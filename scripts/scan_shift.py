#!/usr/bin/env python3
"""Scan shift through every chain of a netlist"""

import argparse
import json
import random
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.X | re.S)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.top = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []
        self._parse()

    def _fail(self, offset, what):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {what}")

    def _tokens(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self._fail(match.start(), f"unexpected character {match.group()!r}")
            tokens.append((kind, match.group(), match.start(), match.end()))
        tokens.append(("end", "", len(self.text), len(self.text)))
        return tokens

    def _parse(self):
        tokens = self._tokens()
        position = 0

        def peek():
            return tokens[position]

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token[1] != expected:
                self._fail(token[2], f"expected '{expected}', found '{token[1] or 'end of file'}'")
            position += 1
            return token

        def identifier():
            token = take()
            if token[0] == "escaped":
                return token[1][1:]
            if token[0] != "name":
                self._fail(token[2], f"expected a name, found '{token[1] or 'end of file'}'")
            return token[1]

        def integer():
            token = take()
            if token[0] != "number" or not token[1].isdigit():
                self._fail(token[2], f"expected an integer, found '{token[1]}'")
            return int(token[1])

        def span(first, last):
            step = -1 if first > last else 1
            return list(range(first, last + step, step))

        def constant(token):
            literal = token[1]
            if "'" not in literal:
                return [f"'{bit}" for bit in format(int(literal), "032b")]
            match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", literal)
            if match[2].lower() != "b":
                self._fail(token[2], f"only binary constants are read, found {literal}")
            digits = match[3].replace("_", "")
            width = int(match[1]) if match[1] else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{bit.lower()}" for bit in digits]

        def expression():
            token = peek()
            if token[1] == "{":
                take("{")
                bits = expression()
                while peek()[1] == ",":
                    take(",")
                    bits += expression()
                take("}")
                return bits
            if token[0] == "number":
                take()
                return constant(token)
            name = identifier()
            if peek()[1] == "[":
                take("[")
                first = integer()
                last = first
                if peek()[1] == ":":
                    take(":")
                    last = integer()
                take("]")
                return [f"{name}[{bit}]" for bit in span(first, last)]
            if name in self.buses:
                return [f"{name}[{bit}]" for bit in self.buses[name]]
            return [name]

        def declaration(keyword):
            bits = None
            if peek()[1] == "[":
                take("[")
                first = integer()
                take(":")
                last = integer()
                take("]")
                bits = span(first, last)
            names = [identifier()]
            while peek()[1] == ",":
                take(",")
                names.append(identifier())
            take(";")
            for name in names:
                if bits is not None:
                    self.buses[name] = bits
                if keyword != "wire":
                    expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    self.ports[name] = (keyword, expanded)

        while peek()[0] != "end":
            start = peek()[2]
            word = peek()[1]
            if word == "module":
                if self.top is not None:
                    self._fail(start, "a second module, and only flat netlists are read")
                take()
                self.top = identifier()
                take("(")
                while peek()[1] != ")":
                    identifier()
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
            elif word in ("input", "output", "inout", "wire"):
                take()
                declaration(word)
            elif word == "assign":
                take()
                target = expression()
                take("=")
                source = expression()
                take(";")
                if len(target) != len(source):
                    self._fail(start, "assign of unequal widths")
                self.assigns += list(zip(target, source))
            elif word == "endmodule":
                take()
            elif peek()[0] in ("name", "escaped") and self.top is not None:
                master = identifier()
                name = identifier()
                pins = {}
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    pins[pin] = [] if peek()[1] == ")" else expression()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                end = take(";")[3]
                self.instances.append((master, name, pins, start, end))
            else:
                self._fail(start, f"statement not understood, starting '{word}'")
        if self.top is None:
            raise NetlistError(f"{self.path}: no module")


def read_models(paths):
    """Pin order and directions of every module in the model files"""
    models = {}
    module = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
    item = re.compile(r"^(?:(input|output|inout)\b)?\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)$")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in module.finditer(text):
            order = []
            pins = {}
            direction = None
            for entry in (match.group(2) or "").split(","):
                found = item.match(entry.strip())
                if not found:
                    continue
                direction = found.group(1) or direction
                order.append(found.group(2))
                if found.group(1):
                    pins[found.group(2)] = direction
            for statement in match.group(3).split(";"):
                found = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?(.*)", statement, re.S)
                if found:
                    for pin in re.findall(r"\w+", found.group(2)):
                        pins.setdefault(pin, found.group(1))
            models.setdefault(match.group(1), (order, pins))
    return models


def base_model(master, models):
    if master in models:
        return master
    match = FLAVOUR.match(master)
    if match and f"{match['base']}_ASAP7_75t_R" in models:
        return f"{match['base']}_ASAP7_75t_R"
    return None


def kind_of(master):
    match = FLAVOUR.match(master)
    base = match["base"] if match else master
    for prefix, kind in (("SDFH", "flop"), ("ICG", "gate"), ("CKINV", "inverter"), ("INV", "inverter"),
                         ("BUF", "buffer"), ("HB", "buffer")):
        if base.startswith(prefix):
            return kind
    return "other"


class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.unknown_masters = set()
        for name, (direction, bits) in netlist.ports.items():
            if direction == "input":
                for bit in bits:
                    self.drivers[bit] = ("port", bit)
        for target, source in netlist.assigns:
            self._drive(target, ("assign", source))
        for index, (master, name, pins, _, _) in enumerate(netlist.instances):
            model = base_model(master, models)
            if model is None:
                self.unknown_masters.add(master)
                continue
            directions = models[model][1]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{name}: {master} has no pin {pin}")
                if directions[pin] == "output":
                    for bit in bits:
                        self._drive(bit, ("cell", index, pin))
        self.clock_cache = {}

    def _drive(self, bit, driver):
        if bit.startswith("'"):
            return
        if bit in self.drivers:
            raise NetlistError(f"net {bit} has two drivers")
        self.drivers[bit] = driver

    def pin_net(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def clock_of(self, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates"""
        seen = []
        while net not in self.clock_cache:
            seen.append(net)
            driver = self.drivers.get(net)
            if driver is None or len(seen) > 64:
                result = None
                break
            if driver[0] == "port":
                result = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            master = self.netlist.instances[driver[1]][0]
            kind = kind_of(master)
            if kind in ("buffer", "inverter"):
                net = self.pin_net(driver[1], "A")
            elif kind == "gate":
                net = self.pin_net(driver[1], "CLK")
            else:
                result = None
                break
            if net is None:
                result = None
                break
        else:
            result = self.clock_cache[net]
        for name in seen:
            self.clock_cache[name] = result
        return result

    def chain(self, scan_in, scan_out):
        """Flops from scan_in to scan_out, whether each stage inverts, and the inverters on the way"""
        flops = []
        stages = []
        inverters = 0
        pending = 0
        visited = set()
        net = scan_out
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver")
            if driver[0] == "port":
                if driver[1] != scan_in:
                    raise NetlistError(f"reaches port {driver[1]}, not {scan_in}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            index, pin = driver[1], driver[2]
            master, name = self.netlist.instances[index][:2]
            if index in visited:
                raise NetlistError(f"loops back to {name}")
            visited.add(index)
            kind = kind_of(master)
            if kind == "flop" and pin == "QN":
                if flops:
                    stages.append((1 + pending) % 2)
                flops.append(index)
                pending = 0
                net = self.pin_net(index, "SI")
            elif kind in ("buffer", "inverter"):
                inverters += kind == "inverter"
                pending += kind == "inverter"
                net = self.pin_net(index, "A")
            else:
                raise NetlistError(f"stops at {name} ({master}, pin {pin})")
            if net is None:
                raise NetlistError(f"{name} has no single-bit input to follow")
        if flops:
            stages.append((1 + pending) % 2)
        return flops[::-1], stages[::-1], inverters


def read_chain_list(path):
    """Chains as the layout flow lists them: clock, flop and stage inversion by position"""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(fields[index].isdigit() for index in (0, 2, 4)):
            raise NetlistError(f"{path}:{number}: line not understood")
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[2]) != len(chain) + 1:
            raise NetlistError(f"{path}:{number}: position {fields[2]} out of order")
        chain.append((fields[1], fields[3], int(fields[4])))
    return chains


def make_pattern(length, seed):
    """Walking one and walking zero, then pseudo-random bits"""
    bits = []
    for step in range(8):
        bits += [int(position == step) for position in range(8)]
    for step in range(8):
        bits += [int(position != step) for position in range(8)]
    generator = random.Random(seed)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits[:length]


def bits_literal(bits):
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def write_flavour_models(path, netlist, models):
    """Map each _L and _SL cell of the netlist onto its _R model, whose function is the same"""
    lines = ["// Flavour wrappers for the ASAP7 cell models", "`timescale 1ns/1ps", ""]
    masters = sorted({instance[0] for instance in netlist.instances})
    for master in masters:
        if master in models:
            continue
        model = base_model(master, models)
        if model is None:
            continue
        order, pins = models[model]
        lines.append(f"module {master} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {pins[pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in order)
        lines.append(f"  {model} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def write_testbench(path, netlist, chains, pattern_length, patterns, args, design):
    clocks = sorted({chain["clock"] for chain in chains})
    resets = [design["reset"]] + list(design.get("more_resets") or [])
    held = dict(item.split("=") for item in args.hold)
    offsets = {clock: 3.3 * number for number, clock in enumerate(clocks)}
    count = len(chains)

    lines = ["// Scan shift testbench", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int PATTERN = {pattern_length};")
    for number, chain in enumerate(chains):
        lines.append(f"  localparam int LENGTH_{number} = {len(chain['flops'])};")
        lines.append(f"  localparam bit INVERT_{number} = 1'b{chain['invert']};")
        lines.append(f"  localparam logic [PATTERN-1:0] BITS_{number} = {bits_literal(patterns[number])};")
    lines.append("")

    # Ports
    for name, (direction, bits) in netlist.ports.items():
        width = f"[{len(bits) - 1}:0] " if name in netlist.buses else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        else:
            value = "'0"
            for reset in resets:
                if reset["port"] == name:
                    value = "'1" if reset["active"] == "low" else "'0"
            if name in held:
                value = f"'{held[name]}"
            lines.append(f"  logic {width}{name} = {value};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in netlist.ports)
    lines.append(f"  {netlist.top} dut (\n{connections}\n  );")
    lines.append("")

    lines.append("  // Clocks")
    for clock in clocks:
        lines.append(f"  initial begin #{offsets[clock]:.1f}; forever #{args.period_ns / 2:g} {clock} = ~{clock}; end")
    lines.append("")

    lines.append("  int shifts [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int wrong [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("  bit [CHAINS-1:0] done = '0;")
    lines.append("  int failures = 0;")
    lines.append("")
    lines.append("  task automatic step(input int chain, input logic out, input int length, input logic invert,")
    lines.append("                      input logic [PATTERN-1:0] bits);")
    lines.append("    int shift;")
    lines.append("    logic expected;")
    lines.append("    shift = shifts[chain];")
    lines.append("    if (shift >= length && shift < length + PATTERN) begin")
    lines.append("      expected = bits[shift - length] ^ invert;")
    lines.append("      checked[chain]++;")
    lines.append("      if ($isunknown(out)) unknown[chain]++;")
    lines.append("      else if (out !== expected) wrong[chain]++;")
    lines.append("      if (out !== expected && wrong[chain] + unknown[chain] <= 5)")
    lines.append("        $display(\"[%0t] chain %0d after %0d shifts: scan out %b, expected %b\",")
    lines.append("                 $time, chain, shift, out, expected);")
    lines.append("    end")
    lines.append("    if (shift == length + PATTERN) done[chain] = 1'b1;")
    lines.append("  endtask")
    lines.append("")

    # Each chain shifts on its own clock, with scan_in driven and scan_out sampled on the falling edge
    lines.append("  // Shift and compare")
    for number, chain in enumerate(chains):
        clock = chain["clock"]
        scan_in = f"{args.scan_in}[{number}]"
        lines.append(f"  initial {scan_in} = BITS_{number}[0];")
        lines.append(f"  always @(posedge {clock}) shifts[{number}]++;")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    step({number}, {args.scan_out}[{number}], LENGTH_{number}, INVERT_{number}, BITS_{number});")
        lines.append(f"    {scan_in} <= shifts[{number}] < PATTERN ? BITS_{number}[shifts[{number}]] : 1'b0;")
        lines.append("  end")
    lines.append("")

    longest = max(len(chain["flops"]) for chain in chains)
    limit_ns = (longest + pattern_length + 20) * args.period_ns * 1.5
    lines.append("  // Finish when every chain is through, or at the time limit")
    lines.append("  initial begin")
    lines.append("    $display(\"scan: shifting %0d bits through %0d chains\", PATTERN, CHAINS);")
    lines.append("    fork")
    lines.append("      wait (&done);")
    lines.append(f"      #{limit_ns:.0f};")
    lines.append("    join_any")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $display(\"chain %0d: %0d shifts, %0d bits checked, %0d wrong, %0d unknown\",")
    lines.append("               chain, shifts[chain], checked[chain], wrong[chain], unknown[chain]);")
    lines.append("      if (!done[chain] || checked[chain] != PATTERN || wrong[chain] || unknown[chain]) failures++;")
    lines.append("    end")
    lines.append("    if (failures) begin")
    lines.append("      $display(\"SCAN SHIFT FAIL: %0d chains\", failures);")
    lines.append("      $error(\"scan shift failed\");")
    lines.append("    end else begin")
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def mutate(netlist, chains, how, out):
    """Write a netlist copy with one scan fault, for a run that must fail"""
    text = netlist.text

    # Pick the flops
    if how == "swap-si":
        flops = chains[0]
        targets = [flops[len(flops) // 3], flops[2 * len(flops) // 3]]
        pin = "SI"
    else:
        flops = chains[3 % len(chains)]
        targets = [flops[len(flops) // 2]]
        pin = "SE"
    names = [netlist.instances[index][1] for index in targets]
    pattern = re.compile(rf"\.{pin}\s*\(([^()]*)\)")

    # Read their pin text, then write it back exchanged or tied low
    found = []
    for index in targets:
        start, end = netlist.instances[index][3:5]
        match = pattern.search(text, start, end)
        if not match:
            raise NetlistError(f"cannot find pin {pin} of {netlist.instances[index][1]}")
        found.append(match)
    values = [match.group(1) for match in found]
    values = values[::-1] if how == "swap-si" else ["1'b0"]
    for match, value in sorted(zip(found, values), key=lambda item: -item[0].start()):
        text = text[:match.start(1)] + value + text[match.end(1):]

    path = out / f"{how}.v"
    path.write_text(text)
    detail = f"{pin} of {' and '.join(names)} {'swapped' if how == 'swap-si' else 'tied low'}"
    return path, detail


def parse_chains(text):
    chains = []
    for item in text.split(","):
        clock, count = item.split(":")
        chains += [clock] * int(count)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed or routed netlist")
    parser.add_argument("--design", default="design.json", help="design.json, for the resets and macros")
    parser.add_argument("--chains", default="core_clk:7,reg_clk:1", help="clock and count of the chains, in scan_in order")
    parser.add_argument("--cell-models", nargs="+", required=True, help="kit cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--out", required=True, help="build folder for the testbench and the log")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", nargs="*", default=["scan_en=1", "scan_mode=1"], help="ports held during shift")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--extra", type=int, default=100, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--chain-list", help="chain list written by the layout flow, to compare")
    parser.add_argument("--mutate", choices=["swap-si", "tie-se"], help="run on a copy with one scan fault")
    parser.add_argument("simulator", nargs="+", help="simulator command line, after --")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    clocks = parse_chains(args.chains)
    start = time.monotonic()

    # Read the netlist and the pin directions
    print(f"scan: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        models = read_models(args.cell_models + args.macro_models)
        tracer = Tracer(netlist, models)
    except (NetlistError, OSError) as error:
        sys.exit(f"scan: FAILED, {error}")
    print(f"scan: {len(netlist.instances)} instances, {len(netlist.ports)} ports")

    # Put one fault into a copy
    if args.mutate:
        try:
            chains = [tracer.chain(f"{args.scan_in}[{number}]", f"{args.scan_out}[{number}]")[0]
                      for number in range(len(clocks))]
            path, detail = mutate(netlist, chains, args.mutate, out)
        except NetlistError as error:
            sys.exit(f"scan: FAILED, no fault could be made: {error}")
        print(f"scan: fault '{args.mutate}' written to {path}: {detail}")
        netlist = Netlist(path)
        tracer = Tracer(netlist, models)

    failures = []
    widths = {len(netlist.ports.get(port, ("", []))[1]) for port in (args.scan_in, args.scan_out)}
    if widths != {len(clocks)}:
        failures.append(f"{args.scan_in} and {args.scan_out} are not both {len(clocks)} bits wide")
    unknown = sorted(tracer.unknown_masters - set(design.get("macros") or []))
    if unknown:
        failures.append(f"no model for {', '.join(unknown)}")

    # Trace every chain back from its scan_out bit
    chains = []
    for number, expected_clock in enumerate(clocks):
        try:
            flops, stages, inverters = tracer.chain(f"{args.scan_in}[{number}]", f"{args.scan_out}[{number}]")
        except NetlistError as error:
            failures.append(f"chain {number} cannot be traced: {error}")
            chains.append({"flops": [], "stages": [], "clock": expected_clock, "invert": 0, "inverters": 0,
                           "clocks": Counter()})
            continue
        found = Counter(tracer.clock_of(tracer.pin_net(index, "CLK")) for index in flops)
        chains.append({"flops": flops, "stages": stages, "clock": expected_clock, "inverters": inverters,
                       "invert": (len(flops) + inverters) % 2, "clocks": found})

    # Check the chains
    print(f"{'chain':>5}  {'clock':<10}  {'flops':>6}  {'inverters':>9}  {'out':<8}  clocks of the flops")
    for number, chain in enumerate(chains):
        found = ", ".join(f"{clock or 'none'} {count}" for clock, count in chain["clocks"].items())
        polarity = "inverted" if chain["invert"] else "true"
        print(f"{number:>5}  {chain['clock']:<10}  {len(chain['flops']):>6}  {chain['inverters']:>9}  {polarity:<8}  {found}")
        if not chain["flops"]:
            failures.append(f"chain {number} has no flops")
        elif set(chain["clocks"]) != {chain["clock"]}:
            failures.append(f"chain {number} is not on {chain['clock']} alone: {found}")
    for clock in sorted(set(clocks)):
        lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == clock]
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chains on {clock} are unbalanced: {min(lengths)} to {max(lengths)} flops")
    on_chains = Counter(index for chain in chains for index in chain["flops"])
    scan_flops = [index for index, instance in enumerate(netlist.instances) if kind_of(instance[0]) == "flop"]
    off_chains = [netlist.instances[index][1] for index in scan_flops if index not in on_chains]
    if off_chains:
        failures.append(f"{len(off_chains)} of {len(scan_flops)} scan flops are on no chain, "
                        f"for example {off_chains[0]}")
    print(f"scan: {sum(on_chains.values())} of {len(scan_flops)} scan flops on {len(chains)} chains, "
          f"traced in {time.monotonic() - start:.1f} s")

    # List the chains in the layout flow's format
    traced = []
    with open(out / "scan_chains.txt", "w") as listing:
        listing.write("# chain clock position flop inverted\n")
        for number, chain in enumerate(chains):
            for position, (index, stage) in enumerate(zip(chain["flops"], chain["stages"]), 1):
                name = netlist.instances[index][1]
                traced.append((number, chain["clock"], name, stage))
                listing.write(f"{number} {chain['clock']} {position} {name} {stage}\n")

    # Compare with the layout flow's list
    if args.chain_list:
        try:
            listed = read_chain_list(args.chain_list)
            expected = [(number, *entry) for number in sorted(listed) for entry in listed[number]]
        except (NetlistError, OSError) as error:
            failures.append(f"the chain list cannot be read: {error}")
            expected = None
        if expected is not None:
            differences = [(mine, theirs) for mine, theirs in zip(traced, expected) if mine != theirs]
            if differences or len(traced) != len(expected):
                first = differences[0] if differences else (len(traced), len(expected))
                failures.append(f"{len(differences)} positions and {len(traced)} against {len(expected)} "
                                f"entries differ from {args.chain_list}, first {first}")
            else:
                print(f"scan: all {len(expected)} positions agree with {args.chain_list}")
    else:
        print("scan: no chain list from the layout given, so none is compared")

    if failures:
        for failure in failures:
            print(f"scan: {failure}")
        sys.exit("scan: FAILED before simulation")

    # Write the testbench and the file list
    longest = max(len(chain["flops"]) for chain in chains)
    pattern_length = longest + args.extra
    patterns = [make_pattern(pattern_length, number + 1) for number in range(len(chains))]
    bench = out / "scan_shift_tb.sv"
    flavours = out / "cell_flavours.v"
    write_testbench(bench, netlist, chains, pattern_length, patterns, args, design)
    write_flavour_models(flavours, netlist, models)
    files = out / "files.f"
    library = [f"-v {Path(model).resolve()}" for model in args.cell_models + args.macro_models]
    files.write_text("\n".join(library + [str(flavours.resolve()), str(netlist.path.resolve()),
                                          str(bench.resolve())]) + "\n")

    # Simulate
    command = args.simulator + ["-f", str(files), "--top", "scan_shift_tb"]
    log = out / "simulation.log"
    print(f"scan: shifting a {pattern_length}-bit pattern through every chain, log in {log}")
    begin = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        text += f"\nscan: stopped after {args.timeout} s\n"
        code = -1
    except OSError as error:
        text, code = f"scan: the simulator did not start: {error}\n", -1
    log.write_text(" ".join(command) + "\n" + text)
    seconds = time.monotonic() - begin

    # Judge the run by its exit, its chain lines and its last line
    results = {}
    for match in re.finditer(r"^chain (\d+): (\d+) shifts, (\d+) bits checked, (\d+) wrong, (\d+) unknown", text, re.M):
        results[int(match[1])] = [int(value) for value in match.groups()[1:]]
    for line in text.splitlines():
        if line.startswith("[") and "scan out" in line:
            print(f"  {line}")
    print(f"{'chain':>5}  {'clock':<10}  {'length':>6}  {'checked':>7}  {'wrong':>5}  {'unknown':>7}")
    for number, chain in enumerate(chains):
        shifts, checked, wrong, unknowns = results.get(number, [0, 0, -1, -1])
        print(f"{number:>5}  {chain['clock']:<10}  {len(chain['flops']):>6}  {checked:>7}  {wrong:>5}  {unknowns:>7}")
        if number not in results:
            failures.append(f"chain {number} has no result line")
        elif checked != pattern_length or wrong or unknowns:
            failures.append(f"chain {number}: {checked} of {pattern_length} bits checked, {wrong} wrong, {unknowns} unknown")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if code != 0:
        failures.append(f"the simulator exited with {code}")
    if not lines or lines[-1] != "SCAN SHIFT PASS":
        failures.append(f"the last line is '{lines[-1] if lines else ''}', not SCAN SHIFT PASS")
    print(f"scan: simulated in {seconds:.0f} s")

    if failures:
        for failure in failures:
            print(f"scan: {failure}")
        sys.exit("scan: FAILED")
    print(f"scan: passed, {len(chains)} chains, longest {longest} flops")


if __name__ == "__main__":
    main()
