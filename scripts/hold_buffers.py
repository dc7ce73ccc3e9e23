#!/usr/bin/env python3
"""Hold buffers of a routed netlist by the pins that they pad"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
MACROS = ("fakeram_", "fakeregfile_")


def read_netlist(path):
    """Return instances as name -> (cell, {pin: [nets]})"""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [part.strip() for part in net.strip("{}").split(",")]
            else:
                pins[pin] = [net]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def classify(instances, prefix):
    sinks = collections.defaultdict(list)
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if not net:
                    continue
                if pin in OUTPUT_PINS or (cell.startswith(MACROS) and pin.endswith("_out")):
                    driven.setdefault(name, []).append(net)
                else:
                    sinks[net].append((name, cell, pin))

    def is_hold(name):
        return name.startswith(prefix)

    # Follow each chain of hold buffers to the pins that end it
    classes = collections.Counter()
    examples = {}
    for name in instances:
        if not is_hold(name):
            continue
        ends = set()
        seen = set()
        nets = list(driven.get(name, []))
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, cell, pin in sinks.get(net, []):
                if is_hold(sink):
                    nets.extend(driven.get(sink, []))
                elif cell.startswith(MACROS):
                    ends.add("SRAM input")
                elif cell.startswith("SDFH") and pin == "SI":
                    ends.add("scan shift input")
                elif cell.startswith("SDFH"):
                    ends.add("flip-flop data or enable")
                else:
                    ends.add("logic")
        if not ends:
            ends.add("output port")
        for kind in ("SRAM input", "scan shift input", "flip-flop data or enable", "logic", "output port"):
            if kind in ends:
                classes[kind] += 1
                examples.setdefault(kind, name)
                break
    return classes, examples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    parser.add_argument("--tsv", help="write the counts here")
    args = parser.parse_args()

    print(f"hold-buffers: reading {args.netlist}")
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"hold-buffers: no instance read from {args.netlist}")
    standard = [name for name, (cell, _) in instances.items()
                if not cell.startswith(MACROS) and not cell.startswith(("TAPCELL", "FILLER"))]
    classes, examples = classify(instances, args.prefix)
    total = sum(classes.values())
    print(f"hold-buffers: {total} of {len(standard)} standard cells ({100.0 * total / len(standard):.2f}%)")
    rows = [("class", "buffers", "share_pct", "example")]
    for kind, count in classes.most_common():
        rows.append((kind, str(count), f"{100.0 * count / total:.1f}", examples[kind]))
    for row in rows:
        print(f"  {row[0]:<26} {row[1]:>7} {row[2]:>9}  {row[3]}")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            for row in rows:
                handle.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
